#!/usr/bin/env python3
"""Four-state reset simulation of the kedge_pte RTL: control outputs known after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HOOK = os.path.join(PROJECT, "tools/simulate.sh")
OUTPUTS = ["edge_ready", "pose_valid", "pose_last", "hreadyout", "hresp"]
MODELS = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sky130_fd_sc_hd__sdlclkp_4.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder for the file list and the log")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    with open(os.path.join(PROJECT, "design.json")) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for entry in args.replace:
        original, _, substitute = entry.partition("=")
        if original not in files:
            print("FAIL: %s is not a design file" % original)
            print("0 passed, %d failed" % (len(OUTPUTS) + 1))
            return 1
        files[files.index(original)] = os.path.abspath(substitute)
        print("using %s for %s" % (substitute, original))
    files = [os.path.join(PROJECT, path) for path in files + MODELS + ["tests/four_state/reset_tb.sv"]]

    missing = [path for path in files + [HOOK] if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing %s" % ", ".join(missing))
        print("0 passed, %d failed" % (len(OUTPUTS) + 1))
        return 1

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(args.work, "simulation.log")
    environment = dict(os.environ, SEED=str(args.seed), THREADS=str(args.threads))
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.run([HOOK, file_list, "reset_tb"], stdout=handle, stderr=subprocess.STDOUT,
                              env=environment, cwd=args.work).returncode
    elapsed = time.time() - started

    samples = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FOUR_STATE output (\w+) samples (\d+) unknown (\d+)", line)
            if match:
                samples[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("FOUR_STATE"):
                print(line.rstrip())
            if line.startswith("FOUR_STATE PASS") or "outputs unknown after reset" in line:
                ended = True

    passed = 0
    for name in OUTPUTS:
        if name not in samples:
            print("%-10s FAIL: not reported" % name)
            continue
        count, unknown = samples[name]
        if count and not unknown:
            passed += 1
            print("%-10s PASS: 0 or 1 at all %d samples" % (name, count))
        else:
            print("%-10s FAIL: unknown at %d of %d samples" % (name, unknown, count))

    # an exit of 1 is expected when an output was unknown, anything else is a fault of the run
    if ended and len(samples) == len(OUTPUTS) and (code == 0 or passed < len(OUTPUTS)):
        passed += 1
        print("%-10s PASS: ran to its end" % "run")
    else:
        print("%-10s FAIL: exit %d, see %s" % ("run", code, log))
    print("simulation %.0f s, log %s" % (elapsed, log))
    print("%d passed, %d failed" % (passed, len(OUTPUTS) + 1 - passed))
    return 0 if passed == len(OUTPUTS) + 1 else 1


if __name__ == "__main__":
    sys.exit(main())
