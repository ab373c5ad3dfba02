#!/usr/bin/env python3
"""Write a copy of a netlist with one gate before a flip-flop changed to its dual, for the equivalence check to reject."""

import argparse
import re
import sys

CELL = "sky130_fd_sc_hd__"

DUALS = {"nand2": "nor2", "and2": "or2", "nand3": "nor3", "and3": "or3",
         "a21oi": "o21ai", "a21o": "o21a", "a22oi": "o22ai", "a22o": "o22a"}
DUALS.update({dual: base for base, dual in list(DUALS.items())})

INSTANCE = re.compile(r"^\s*(" + CELL + r"(\w+?)_(\d+))\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="u_pose_out.", help="instance prefix of the flip-flops to look behind")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = list(INSTANCE.finditer(text))
    drivers = {}
    for match in instances:
        for pin, net in PIN.findall(match.group(5)):
            if pin in ("X", "Y"):
                drivers[net.strip()] = match

    # the dual must be a cell of the library in the same drive strength, such as one the netlist uses
    masters = set(match.group(1) for match in instances)

    chosen = None
    for match in instances:
        if "df" not in match.group(2) or not match.group(4).lstrip("\\").startswith(args.prefix):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(5)))
        driver = drivers.get(pins.get("D"))
        if driver is not None and driver.group(2) in DUALS \
                and CELL + DUALS[driver.group(2)] + "_" + driver.group(3) in masters:
            chosen = driver
            flop = match.group(4)
            break
    if chosen is None:
        sys.exit("make_wrong_netlist.py: no flip-flop under %s has a gate with a dual before its D pin" % args.prefix)

    old_cell = chosen.group(1)
    new_cell = CELL + DUALS[chosen.group(2)] + "_" + chosen.group(3)
    start, end = chosen.span(1)
    text = text[:start] + new_cell + text[end:]
    note = "// written by tests/cases/make_wrong_netlist.py from %s: %s changed from %s to %s, before %s\n" % (
        args.netlist, chosen.group(4), old_cell, new_cell, flop)
    with open(args.output, "w") as handle:
        handle.write(note + text)
    sys.stdout.write(note[3:])


if __name__ == "__main__":
    main()
