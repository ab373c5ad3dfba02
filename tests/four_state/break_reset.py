#!/usr/bin/env python3
"""Copy an RTL file with the reset of one register removed, as a bad input for the four-state check."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file, for example rtl/pte_pose_out.v")
    parser.add_argument("register", help="register whose reset assignment is removed, for example valid_q")
    parser.add_argument("folder", help="build folder for the copy, never rtl/")
    args = parser.parse_args()

    if os.path.abspath(args.folder) == os.path.abspath(os.path.dirname(args.source)):
        print("the copy must not replace %s" % args.source)
        return 1
    with open(args.source) as handle:
        lines = handle.readlines()

    # the assignment to go is the register's first one inside a reset branch
    kept = []
    removed = []
    in_reset = False
    assignment = re.compile(r"^\s*%s\s*<=" % re.escape(args.register))
    for line in lines:
        if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif re.search(r"\bend\s+else\b", line):
            in_reset = False
        if in_reset and not removed and assignment.match(line):
            removed.append(line.strip())
            continue
        kept.append(line)
    if not removed:
        print("no reset assignment of %s in %s" % (args.register, args.source))
        return 1

    os.makedirs(args.folder, exist_ok=True)
    target = os.path.join(args.folder, os.path.basename(args.source))
    with open(target, "w") as handle:
        handle.writelines(kept)
    print("wrote %s without '%s'" % (target, removed[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
