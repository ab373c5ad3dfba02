#!/usr/bin/env python3
"""Copy a standalone hand-off SDC without the setup budget of edge_valid, which the hand-off check must reject."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    budget = re.compile(r"^set_input_delay .* -max \[get_ports \{edge_valid\}\]$")
    kept = []
    removed = 0
    with open(source) as lines:
        for line in lines:
            if budget.match(line.rstrip("\n")):
                removed += 1
            else:
                kept.append(line)
    if removed != 1:
        sys.exit("expected one setup budget of edge_valid in %s, found %d" % (source, removed))
    with open(target, "w") as output:
        output.writelines(kept)


if __name__ == "__main__":
    main()
