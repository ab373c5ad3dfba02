#!/usr/bin/env python3
"""Writes the removed cells of stepping C1's functional ECO into the except list of its sign-off
configuration, after the fixed names (the new registers and the spare cells).

    flow/frozen_except.py --logic eco_c1_logic.txt --config signoff/kedge_pte_c1.toml [--check]

With --check it only compares, and exits 1 if the configuration's list differs.
"""

import argparse
import re
import sys

FIXED = ["u_regs.min_iter_q*", "u_regs.min_iter_w*", "spare_*"]
WIDTH = 100


def removed_cells(path):
    names = []
    for line in open(path):
        match = re.match(r"removed: (\S+) ", line)
        if match:
            names.append(match.group(1))
    if not names:
        raise ValueError("%s lists no removed cell" % path)
    return names


def render(names):
    lines = ["except = ["]
    line = "   "
    for name in ['"%s"' % item for item in FIXED + names]:
        if len(line) + len(name) + 2 > WIDTH:
            lines.append(line.rstrip())
            line = "   "
        line += " %s," % name
    lines.append(line.rstrip().rstrip(","))
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--logic", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        text = open(args.config).read()
    except OSError as error:
        print("frozen_except: %s" % error)
        return 2
    pattern = re.compile(r"^except = \[\n.*?^\]", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        print("frozen_except: %s has no single except list" % args.config)
        return 2
    try:
        wanted = render(removed_cells(args.logic))
    except (OSError, ValueError) as error:
        print("frozen_except: %s" % error)
        return 2
    if args.check:
        same = pattern.search(text).group(0) == wanted
        print("frozen_except: %s %s the ECO's removed cells" % (args.config, "lists" if same else "does not list"))
        return 0 if same else 1
    with open(args.config, "w") as handle:
        handle.write(pattern.sub(lambda match: wanted, text))
    print("frozen_except: %d removed cells written to %s" % (len(wanted.split('"')) // 2 - len(FIXED), args.config))
    return 0


if __name__ == "__main__":
    sys.exit(main())
