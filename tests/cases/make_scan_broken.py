#!/usr/bin/env python3
"""Write scan_broken.v, a stitched netlist with eight chains, four of them broken, which tests/scan must reject."""

import os

PORTS = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "hclk", 1), ("input", "hresetn", 1),
         ("input", "edge_valid", 1), ("output", "edge_ready", 1), ("input", "edge_first", 1),
         ("input", "edge_flags", 8), ("output", "pose_valid", 1), ("input", "pose_ready", 1),
         ("output", "pose_last", 1), ("output", "pose_data", 32), ("input", "hsel", 1), ("input", "haddr", 13),
         ("input", "htrans", 2), ("input", "hwrite", 1), ("input", "hsize", 3), ("input", "hwdata", 32),
         ("input", "hready", 1), ("output", "hreadyout", 1), ("output", "hrdata", 32), ("output", "hresp", 1),
         ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 8), ("output", "scan_out", 8)]

CELL = "sky130_fd_sc_hd__"


def instance(cell, name, pins):
    connections = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in pins)
    return " %s%s %s (%s);" % (CELL, cell, name, connections)


def main():
    lines = ["// written by tests/cases/make_scan_broken.py",
             "// chain 1: SCD of chain1_flop3 tied low, so the chain ends at chain1_flop2",
             "// chain 3: SCE of chain3_flop2 tied low, so that flip-flop loads its D input",
             "// chain 5: RESET_B of chain5_flop1 tied low, so that flip-flop stays 0",
             "// chain 6: its clock gate has a test enable tied low, so the chain is never clocked",
             "module kedge_pte (%s);" % ", ".join(name for _, name, _ in PORTS)]
    for direction, name, width in PORTS:
        lines.append(" %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))

    cells = [instance("conb_1", "tie", [("HI", "one"), ("LO", "zero")]),
             instance("buf_4", "scan_enable_buffer", [("A", "scan_en"), ("X", "scan_enable")]),
             instance("mux2_1", "reset_bypass", [("A0", "zero"), ("A1", "rst_n"), ("S", "test_mode"),
                                                 ("X", "core_reset_n")]),
             instance("clkbuf_4", "clock_buffer", [("A", "clk"), ("X", "core_clk")]),
             instance("sdlclkp_4", "clock_gate", [("CLK", "clk"), ("GATE", "zero"), ("SCE", "scan_enable"),
                                                  ("GCLK", "gated_clk")]),
             instance("sdlclkp_4", "stopped_gate", [("CLK", "clk"), ("GATE", "zero"), ("SCE", "zero"),
                                                    ("GCLK", "stopped_clk")])]
    wires = ["one", "zero", "scan_enable", "core_reset_n", "core_clk", "gated_clk", "stopped_clk"]

    for chain in range(8):
        length = 6 + chain
        clock = {5: "gated_clk", 6: "stopped_clk", 7: "hclk"}.get(chain, "core_clk")
        reset = "hresetn" if chain == 7 else "core_reset_n"
        previous = "scan_in[%d]" % chain
        for position in range(length):
            name = "chain%d_flop%d" % (chain, position)
            q = name + "_q"
            d = name + "_d"
            wires += [q, d]
            cells.append(instance("inv_1", name + "_toggle", [("A", q), ("Y", d)]))
            scan_data = previous
            if chain == 1 and position == 3:
                scan_data = "zero"
            scan_enable = "zero" if chain == 3 and position == 2 else "scan_enable"
            pins = [("CLK", clock), ("D", d), ("SCD", scan_data), ("SCE", scan_enable)]
            kind = position % 3
            if kind == 1:
                pins.append(("RESET_B", "zero" if chain == 5 and position == 1 else reset))
                cells.append(instance("sdfrtp_1", name, pins + [("Q", q)]))
            elif kind == 2:
                pins.append(("SET_B", reset))
                cells.append(instance("sdfstp_1", name, pins + [("Q", q)]))
            else:
                cells.append(instance("sdfxtp_1", name, pins + [("Q", q)]))

            # chain 4 passes one stage through an inverter, chain 2 through a buffer
            previous = q
            if chain in (2, 4) and position == 2:
                previous = name + "_link"
                wires.append(previous)
                cell = "inv_2" if chain == 4 else "buf_1"
                output = "Y" if chain == 4 else "X"
                cells.append(instance(cell, name + "_link_cell", [("A", q), (output, previous)]))
        cells.append(instance("buf_2", "scan_out_buffer_%d" % chain, [("A", previous), ("X", "scan_out[%d]" % chain)]))

    # a functional output on a chain, which the trace must not take for a scan output
    cells.append(instance("buf_1", "edge_ready_buffer", [("A", "chain0_flop0_q"), ("X", "edge_ready")]))

    lines += [" wire %s;" % wire for wire in wires]
    lines += [""] + cells + ["endmodule"]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_broken.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % path)


if __name__ == "__main__":
    main()
