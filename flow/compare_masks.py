#!/usr/bin/env python3
"""Mask layers whose shapes differ between two GDS files of the same top cell.

    compare_masks.py BEFORE.gds AFTER.gds [--metal-only] [--top NAME]

Prints one line per layer that holds shapes in either file, with the area of the XOR of the two
layouts on that layer, and exits 1 if --metal-only is given and a layer outside the metal stack
(mcon, met1 to met5 and the vias between them, with their pin and label purposes) differs.
"""

import argparse
import sys

import klayout.db as db

# sky130 GDS layers of the interconnect above the local interconnect
METAL_STACK = {
    67: "mcon", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5",
}
VIAS = {(67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4"}
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (81, 4): "areaid.standardc", (236, 0): "prBoundary",
}


def layer_name(layer, datatype):
    if (layer, datatype) in VIAS:
        return VIAS[(layer, datatype)]
    if (layer, datatype) in NAMES:
        return NAMES[(layer, datatype)]
    if layer in METAL_STACK and layer != 67:
        purpose = {20: "", 16: ".pin", 5: ".label", 28: ".fill"}.get(datatype, ".%d" % datatype)
        return METAL_STACK[layer] + purpose
    return "%d/%d" % (layer, datatype)


def metal(layer, datatype):
    if (layer, datatype) in VIAS:
        return True
    return layer in METAL_STACK and layer != 67 and datatype in (20, 16, 5, 28)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("compare_masks: cannot read %s: %s" % (path, error))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit("compare_masks: %s has no top cell %s" % (path, top_name or ""))
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top")
    parser.add_argument("--metal-only", action="store_true")
    arguments = parser.parse_args()

    before, before_top = load(arguments.before, arguments.top)
    after, after_top = load(arguments.after, arguments.top)
    layers = {(info.layer, info.datatype) for info in before.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in after.layer_infos()}
    if not layers:
        sys.exit("compare_masks: no layers in either file")

    store = db.DeepShapeStore()
    changed = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6
        name = layer_name(layer, datatype)
        if area > 0:
            changed.append((name, metal(layer, datatype)))
            print("changed %-18s %d/%d  XOR area %.3f um2" % (name, layer, datatype, area))
        else:
            print("same    %-18s %d/%d" % (name, layer, datatype))

    base = [name for name, is_metal in changed if not is_metal]
    print("compare_masks: %d layers compared, %d changed%s"
          % (len(layers), len(changed), (": " + ", ".join(name for name, _ in changed)) if changed else ""))
    if arguments.metal_only and base:
        print("MASKS FAIL: layers below the metal stack changed: %s" % ", ".join(base))
        return 1
    if arguments.metal_only:
        print("MASKS PASS: only the metal stack changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
