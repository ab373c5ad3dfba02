#!/usr/bin/env python3
"""Write floorplan_bad.def, which flow/check_floorplan.py must reject."""

import os

DIE = (3531.42, 2529.60)
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def main():
    # bank 3 in the keep-out, bank 5 not mirrored, the edge stream on the east edge, no scan chains
    macros = []
    for column in range(4):
        x = 50.12 + column * 743.10
        macros.append(("u_bank%d.u_macro" % column, x, 1695.66, "N"))
        macros.append(("u_bank%d.u_macro" % (column + 4), x, 1074.66, "FS"))
    macros = [(name, 3000.0, 2100.0, "N") if name == "u_bank3.u_macro" else entry
              for entry in macros for name in [entry[0]]]
    macros = [(name, x, y, "N") if name == "u_bank5.u_macro" else (name, x, y, orient)
              for name, x, y, orient in macros]
    macros.append(("u_model_a.u_macro", 691.54, 50.88, "FS"))
    macros.append(("u_model_b.u_macro", 1434.64, 50.88, "FS"))
    pins = [("edge_valid", DIE[0], 850.0, "met3"), ("clk", DIE[0], 2100.0, "met3"), ("hclk", 2500.0, 0.0, "met2")]

    lines = ["# written by tests/cases/make_floorplan_bad.py",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kedge_pte ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (round(DIE[0] * 1000), round(DIE[1] * 1000)),
             "COMPONENTS %d ;" % len(macros)]
    for name, x, y, orient in macros:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, SRAM, round(x * 1000), round(y * 1000), orient))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, x, y, layer in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT")
        lines.append("        + LAYER %s ( -70 -70 ) ( 70 70 )" % layer)
        lines.append("        + PLACED ( %d %d ) N ;" % (round(x * 1000), round(y * 1000)))
    lines.append("END PINS")
    lines.append("END DESIGN")
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_bad.def")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
