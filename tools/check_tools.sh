#!/usr/bin/env bash
# the design tools come with the machine; stop early when one is absent
status=0
for tool in signoff verilator yosys openroad gatesyn laypnr eqcheck poppy; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
