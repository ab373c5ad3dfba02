#!/usr/bin/env python3
"""Print the outline, macro, pin and supply-feed tables of the integration notes from a DEF."""

import argparse
import re
import sys

GROUPS = [
    (r"edge_", "Edge stream"),
    (r"pose_", "Pose stream"),
    (r"(clk|rst_n)$", "Core clock and reset"),
    (r"h", "AHB-Lite, hclk, hresetn"),
    (r"(scan_|test_mode)", "Test"),
]

# pins of one group further apart than this start a new row of the edge table
RUN_GAP_UM = 20.0

EDGES = ["west", "east", "south", "north"]


def group_of(name):
    for pattern, label in GROUPS:
        if re.match(pattern, name):
            return label
    return "Other"


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def compress(names):
    """hwdata[0] .. hwdata[31] as hwdata[31:0], in the order the buses first appear."""
    buses = {}
    for name in names:
        base, bit = bus_key(name)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits = sorted(bits)
        ranges = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
            if bit is not None:
                start = previous = bit
        parts.append("%s[%s]" % (base, ", ".join(reversed(ranges))))
    return ", ".join("``%s``" % part for part in parts)


def read_def(path):
    design = {"pins": [], "macros": [], "rows": [], "blockages": [], "straps": {}}
    section = None
    pin = None
    net = None
    last = (None, None)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words:
                at = words.index("FIXED")
                master = words[2]
                if not master.startswith("sky130_fd_sc_"):
                    design["macros"].append((words[1], master, int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                    match = re.search(r"DIRECTION (\w+)", line)
                    pin["direction"] = match.group(1).lower() if match else ""
                    design["pins"].append(pin)
                elif words[0] == "+" and words[1] == "LAYER" and "layer" not in pin:
                    pin["layer"] = words[2]
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    pin["x"], pin["y"] = int(words[3]), int(words[4])
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words:
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design["blockages"].append(tuple(numbers[:4]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(met\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].setdefault(net, []).append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit("pin_table: %s has no %s" % (path, key.upper()))
    if not [pin for pin in design["pins"] if not pin["special"]]:
        sys.exit("pin_table: %s has no signal pins" % path)
    return design


def list_table(header, rows, title=None):
    out = [".. list-table::%s" % (" " + title if title else ""), "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - %s" % row[0])
        out.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return "\n".join(out) + "\n"


def um(value, dbu):
    return "%.2f" % (value / dbu)


def outline_table(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    if len(rows) < 2:
        sys.exit("pin_table: the DEF has too few rows to give the core")
    heights = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + pitch)
    table = [
        ["Die", "%s by %s um" % (um(x1 - x0, dbu), um(y1 - y0, dbu)), "(%s, %s) to (%s, %s)" % tuple(um(v, dbu) for v in (x0, y0, x1, y1))],
        ["Core", "%s by %s um" % (um(core[2] - core[0], dbu), um(core[3] - core[1], dbu)), "(%s, %s) to (%s, %s)" % tuple(um(v, dbu) for v in core)],
    ]
    for box in design["blockages"]:
        table.append(["Keep-out with halo", "%s by %s um" % (um(box[2] - box[0], dbu), um(box[3] - box[1], dbu)),
                      "(%s, %s) to (%s, %s)" % tuple(um(v, dbu) for v in box)])
    return list_table(["Item", "Size", "Corners"], table)


def macro_table(design, sizes):
    dbu = design["dbu"]
    table = []
    for name, master, x, y, orient in sorted(design["macros"], key=lambda m: (-m[3], m[2])):
        row = ["``%s``" % name, "(%s, %s)" % (um(x, dbu), um(y, dbu)), orient]
        if master in sizes:
            width, height = sizes[master]
            row.append("(%s, %s)" % (um(x + width * dbu, dbu), um(y + height * dbu, dbu)))
        table.append(row)
    header = ["Instance", "Origin (um)", "Orientation"] + (["Upper corner (um)"] if sizes else [])
    return list_table(header, table)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def pins_by_edge(design):
    edges = {edge: [] for edge in EDGES}
    for pin in design["pins"]:
        if pin["special"] or "x" not in pin:
            continue
        edge = edge_of(pin, design["die"])
        pin["along"] = pin["x"] if edge in ("south", "north") else pin["y"]
        edges[edge].append(pin)
    for pins in edges.values():
        pins.sort(key=lambda pin: pin["along"])
    return edges


def runs_of(pins, dbu):
    runs = []
    for pin in pins:
        label = group_of(pin["name"])
        if runs and runs[-1]["label"] == label and pin["along"] - runs[-1]["pins"][-1]["along"] <= RUN_GAP_UM * dbu:
            runs[-1]["pins"].append(pin)
        else:
            runs.append({"label": label, "pins": [pin]})
    return runs


def edge_table(edge, pins, dbu):
    axis = "x" if edge in ("south", "north") else "y"
    table = []
    for run in runs_of(pins, dbu):
        members = run["pins"]
        spacing = [b["along"] - a["along"] for a, b in zip(members, members[1:])]
        table.append([
            run["label"],
            compress([pin["name"] for pin in members]),
            str(len(members)),
            ", ".join(sorted({pin.get("layer", "?") for pin in members})),
            " to ".join(dict.fromkeys([um(members[0]["along"], dbu), um(members[-1]["along"], dbu)])),
            um(min(spacing), dbu) if spacing else "",
            "``%s``" % members[0]["name"],
            "``%s``" % members[-1]["name"],
        ])
    header = ["Group", "Pins", "Count", "Layer", "Span in %s (um)" % axis, "Minimum pitch (um)", "First", "Last"]
    return list_table(header, table, "%s edge" % edge.capitalize())


def spacing_table(edges, dbu):
    closest = {}
    for edge, pins in edges.items():
        for a, b in zip(pins, pins[1:]):
            layer = a.get("layer", "?")
            if b.get("layer", "?") != layer:
                continue
            gap = b["along"] - a["along"]
            entry = closest.setdefault(layer, {"gap": gap, "pairs": 0, "edges": []})
            if gap < entry["gap"]:
                entry.update(gap=gap, pairs=0, edges=[])
            if gap == entry["gap"]:
                entry["pairs"] += 1
                if edge not in entry["edges"]:
                    entry["edges"].append(edge)
    table = [[layer, um(entry["gap"], dbu), str(entry["pairs"]), ", ".join(entry["edges"])]
             for layer, entry in sorted(closest.items())]
    return list_table(["Layer", "Closest pitch (um)", "Pairs at that pitch", "Edges"], table, "Closest pins")


def order_table(edge, pins, dbu):
    axis = "x" if edge in ("south", "north") else "y"
    out = [".. csv-table:: %s edge, pin order" % edge.capitalize(),
           "   :header: \"%s (um)\", \"Pin\", \"Direction\"" % axis,
           "   :widths: 20, 40, 20",
           ""]
    for pin in pins:
        out.append("   %s, ``%s``, %s" % (um(pin["along"], dbu), pin["name"], pin["direction"]))
    return "\n".join(out) + "\n"


def feed_table(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    table = []
    for net in sorted(design["straps"]):
        horizontal = [s for s in design["straps"][net] if s[0] == "met5" and s[3] == s[5]]
        row = [net]
        pitches = set()
        for edge_x in (x0, x1):
            ends = sorted({s[3] for s in horizontal if edge_x in (s[2], s[4])})
            pitches.update(b - a for a, b in zip(ends, ends[1:]))
            row.append("%d, y %s to %s" % (len(ends), um(ends[0], dbu), um(ends[-1], dbu)) if ends else "none")
        row.append(", ".join(um(w, dbu) for w in sorted({s[1] for s in horizontal})))
        row.append(um(min(pitches), dbu) if pitches else "")
        table.append(row)
    return list_table(["Net", "met5 ends, west", "met5 ends, east", "Width (um)", "Pitch (um)"], table)


def lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF that gives the macro sizes")
    parser.add_argument("--section", choices=["outline", "macros", "pins", "order", "feeds", "all"], default="all")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = {}
    for path in args.lef:
        sizes.update(lef_sizes(path))
    edges = pins_by_edge(design)
    dbu = design["dbu"]

    blocks = []
    if args.section in ("outline", "all"):
        blocks.append(outline_table(design))
    if args.section in ("macros", "all"):
        blocks.append(macro_table(design, sizes))
    if args.section in ("pins", "all"):
        blocks.extend(edge_table(edge, edges[edge], dbu) for edge in EDGES if edges[edge])
        blocks.append(spacing_table(edges, dbu))
    if args.section in ("order", "all"):
        blocks.extend(order_table(edge, edges[edge], dbu) for edge in EDGES if edges[edge])
    if args.section in ("feeds", "all"):
        if not design["straps"]:
            sys.exit("pin_table: %s has no supply straps" % args.def_file)
        blocks.append(feed_table(design))
    print("\n".join(blocks), end="")


if __name__ == "__main__":
    main()
