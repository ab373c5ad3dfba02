#!/bin/sh
# four-state simulation: simulate.sh FILELIST TOP [+PLUSARG ...], with SEED and THREADS from the environment
set -e

if ! command -v poppy > /dev/null; then
    echo "simulate.sh: poppy is not on PATH" >&2
    exit 127
fi

files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "${SEED:-1}" --threads "${THREADS:-4}" "$@"
