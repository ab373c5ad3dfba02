#!/usr/bin/env python3
"""Write layouts_base.def, layouts_bad.def and layouts_no_grid.def for flow/compare_layouts.py."""

import os

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS = [
    ("u_bank0.u_macro", 50140, 1757760, "N"),
    ("u_bank1.u_macro", 793040, 1757760, "N"),
    ("u_bank2.u_macro", 1536400, 1757760, "N"),
    ("u_bank3.u_macro", 2279300, 1757760, "N"),
    ("u_bank4.u_macro", 50140, 1136760, "FS"),
    ("u_bank5.u_macro", 793040, 1136760, "FS"),
    ("u_bank6.u_macro", 1536400, 1136760, "FS"),
    ("u_bank7.u_macro", 2279300, 1136760, "FS"),
    ("u_model_a.u_macro", 712540, 50880, "FS"),
    ("u_model_b.u_macro", 1455440, 50880, "FS"),
]
CELLS = [
    ("u_bank0_u_macro_dout0_0_buffer28163", "sky130_fd_sc_hd__buf_1", 187680, 1751680, "FN"),
    ("u_dt.row_q_3_", "sky130_fd_sc_hd__sdfxtp_1", 412620, 1652640, "N"),
    ("u_gather.lane_q_0_", "sky130_fd_sc_hd__sdfxtp_1", 1840080, 1655360, "FS"),
]
VIAS = [
    "via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170"
    "  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5",
    "via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200"
    "  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4",
    "via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800"
    "  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1",
]
SITE = 460
ROW = 2720
STRAP_BOTTOM = 13360
STRAP_TOP = 2206160
STRAP_PITCH = 54280
MET5_Y = (1071680, 1180480, 1289280)


def grid(net, first_x, via_y, rail_y, shortened):
    lines = ["    - %s ( PIN %s ) ( * %s ) + USE %s" % (net, net, "VPWR" if net == "VDD" else "VGND",
                                                      "POWER" if net == "VDD" else "GROUND")]
    wires = []
    straps = [first_x + index * 2 * STRAP_PITCH for index in range(3)]
    for x in straps:
        for y in MET5_Y:
            wires.append("met4 0 + SHAPE STRIPE ( %d %d ) via5_6_1600_3200_2_1_1600_1600" % (x, y))
        wires.append("met3 0 + SHAPE STRIPE ( %d %d ) via4_5_1600_480_1_4_400_400" % (x, via_y))
    for x in straps:
        top = STRAP_TOP - ROW if shortened and x == straps[1] else STRAP_TOP
        wires.append("met4 1600 + SHAPE STRIPE ( %d %d ) ( %d %d )" % (x, STRAP_BOTTOM, x, top))
    for y in MET5_Y:
        wires.append("met5 3200 + SHAPE STRIPE ( 0 %d ) ( 3531420 %d )" % (y, y))
    wires.append("met1 480 + SHAPE FOLLOWPIN ( 10120 %d ) ( 3521300 %d )" % (rail_y, rail_y))
    wires.append("met1 0 + SHAPE STRIPE ( %d %d ) via2_3_1600_480_1_5_320_320" % (straps[0], rail_y))
    lines.append("      + ROUTED " + wires[0])
    lines += ["      NEW " + wire for wire in wires[1:]]
    lines.append("    ;")
    return lines


def layout(macros, cells, specialnets):
    lines = ["# written by tests/cases/make_layouts_bad.py",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kedge_pte ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 3531420 2529600 ) ;",
             "VIAS %d ;" % len(VIAS)]
    lines += ["    - %s ;" % via for via in VIAS]
    lines.append("END VIAS")
    lines.append("COMPONENTS %d ;" % (len(macros) + len(cells)))
    for name, master, x, y, orient in cells:
        lines.append("    - %s %s + SOURCE TIMING + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient))
    for name, x, y, orient in macros:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, SRAM, x, y, orient))
    lines.append("END COMPONENTS")
    lines.append("SPECIALNETS %d ;" % len(specialnets))
    for net in specialnets:
        lines += net
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    folder = os.path.dirname(os.path.abspath(__file__))

    def write(name, text):
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)

    write("layouts_base.def", layout(MACROS, CELLS, [grid("VDD", 28980, 10880, 10880, False),
                                                    grid("VSS", 28980 + STRAP_PITCH, 13600, 13600, False)]))

    # bank 5 one site east and the middle VSS strap one row short, with a moved cell and rail that
    # the comparison must ignore
    macros = [(name, x + SITE, y, orient) if name == "u_bank5.u_macro" else (name, x, y, orient)
              for name, x, y, orient in MACROS]
    cells = [(name, master, x + 4 * SITE, y, orient) if name == "u_dt.row_q_3_" else (name, master, x, y, orient)
             for name, master, x, y, orient in CELLS]
    write("layouts_bad.def", layout(macros, cells, [grid("VDD", 28980, 10880, 16320, False),
                                                   grid("VSS", 28980 + STRAP_PITCH, 13600, 13600, True)]))

    # supply nets with rails alone give nothing to compare
    rails = [["    - %s ( PIN %s ) + USE %s" % (net, net, use),
              "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 %d ) ( 3521300 %d )" % (y, y),
              "    ;"] for net, use, y in (("VDD", "POWER", 10880), ("VSS", "GROUND", 13600))]
    write("layouts_no_grid.def", layout(MACROS, CELLS, rails))


if __name__ == "__main__":
    main()
