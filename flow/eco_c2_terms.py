#!/usr/bin/env python3
"""Nets of stepping C1's routed netlist that stepping C2's flag reads.

Each term is a function of a few registers of the sequencer, the edge input, the output stage and the
register page.
Every register output is given the same random values as in the ECO patch, every net near those
registers is simulated, and a net whose values equal the term's in every pattern is taken. Of a
buffer tree carrying the term, the root is named, since the connect step finds its copies itself.
A term with no net, or with two roots that carry equally many copies, stops the step.

    flow/eco_c2_terms.py --netlist C1.v --lib A.lib --lib B.lib --tcl TERMS.tcl
"""

import argparse
import sys

import numpy as np

from eco_patch import Netlist, Simulator, WORDS, liberty_cells

DEPTH = 8


def bits(simulator, name, width):
    return [simulator.source("reg:%s[%d]" % (name, bit)) for bit in range(width)]


def equals(words, value):
    ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
    result = ones.copy()
    for bit, word in enumerate(words):
        result &= word if (value >> bit) & 1 else ~word
    return result


def at_least(left, right):
    """left >= right for two unsigned words given bit by bit, least significant first."""
    ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
    greater = np.zeros(WORDS, dtype=np.uint64)
    equal = ones.copy()
    for a, b in zip(reversed(left), reversed(right)):
        greater |= equal & a & ~b
        equal &= ~(a ^ b)
    return greater | equal


def terms(simulator):
    state = bits(simulator, "u_seq.state", 3)
    phase = bits(simulator, "u_seq.phase", 5)
    count = bits(simulator, "u_edge_in.count", 2)
    head_first = simulator.source("reg:u_edge_in.head[8]")
    passes = bits(simulator, "u_seq.passes", 8)
    min_iter = bits(simulator, "u_regs.min_iter_w", 8)
    valid = simulator.source("reg:u_pose_out.valid_q")
    beat_valid = count[0] | count[1]
    return {
        "take": equals(state, 4) & ~valid,
        "dt_start": equals(state, 1) & beat_valid & head_first,
        "state_iterate": equals(state, 3),
        "phase_solve_wait": equals(phase, 12),
        "min_reached": at_least(passes, min_iter),
    }


def support(netlist):
    names = ["u_seq.state[%d]" % bit for bit in range(3)] + ["u_seq.phase[%d]" % bit for bit in range(5)]
    names += ["u_edge_in.count[0]", "u_edge_in.count[1]", "u_edge_in.head[8]", "u_pose_out.valid_q"]
    names += ["u_seq.passes[%d]" % bit for bit in range(8)] + ["u_regs.min_iter_w[%d]" % bit for bit in range(8)]
    nets = []
    for name in names:
        instance = netlist.registers.get(name)
        if instance is None:
            raise ValueError("no register %s in the netlist" % name)
        pins = netlist.instances[instance][1]
        for pin in ("Q", "Q_N"):
            if pin in pins:
                nets.append(pins[pin])
    return nets


def near_nets(netlist, starts):
    """Nets driven by gates within DEPTH levels of the starting nets."""
    seen = set(starts)
    wave = list(starts)
    for _ in range(DEPTH):
        following = []
        for net in wave:
            for instance, _pin in netlist.loads.get(net, []):
                if not netlist.is_gate(instance):
                    continue
                master, pins = netlist.instances[instance]
                for pin, out in pins.items():
                    if pin in netlist.cells[master]["outputs"] and out not in seen:
                        seen.add(out)
                        following.append(out)
        wave = following
    return seen


def single_input_sources(netlist, net, levels=4):
    """Nets reached backwards from a net through buffers and inverters."""
    reached = []
    for _ in range(levels):
        driver = netlist.driver.get(net)
        if driver is None or not netlist.is_gate(driver[0]):
            break
        master, pins = netlist.instances[driver[0]]
        inputs = netlist.cells[master]["inputs"]
        if len(inputs) != 1 or inputs[0] not in pins:
            break
        net = pins[inputs[0]]
        reached.append(net)
    return reached


def tree(netlist, net, levels=6):
    """Nets reached forwards from a net through buffers and inverters."""
    reached = []
    wave = [net]
    for _ in range(levels):
        following = []
        for current in wave:
            for instance, _pin in netlist.loads.get(current, []):
                master, pins = netlist.instances[instance]
                cell = netlist.cells[master]
                if not netlist.is_gate(instance) or len(cell["inputs"]) != 1:
                    continue
                for pin, out in pins.items():
                    if pin in cell["outputs"]:
                        following.append(out)
        reached += following
        wave = following
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, liberty_cells(args.lib))
    simulator = Simulator(netlist, {})
    wanted = terms(simulator)
    candidates = near_nets(netlist, support(netlist))
    found = {name: [] for name in wanted}
    for net in sorted(candidates):
        if net not in netlist.driver:
            continue
        value = simulator.value(net)
        for name, target in wanted.items():
            if np.array_equal(value, target):
                found[name].append(net)

    lines = []
    failed = False
    for name, nets in found.items():
        matched = set(nets)
        roots = [net for net in nets if not matched.intersection(single_input_sources(netlist, net))]
        # synthesis can form a term more than once; the root whose buffer tree carries the most
        # copies is the term's own net, the others are shared logic that happens to equal it
        copies = {root: len(matched.intersection(tree(netlist, root))) for root in roots}
        ranked = sorted(roots, key=lambda root: -copies[root])
        print("eco_c2_terms: %s: %d nets, roots %s" % (name, len(nets), " ".join(
            "%s (%d copies)" % (root, copies[root]) for root in ranked) or "none"))
        if not ranked or (len(ranked) > 1 and copies[ranked[0]] == copies[ranked[1]]):
            failed = True
            continue
        lines.append("set eco_term(%s) {%s}" % (name, ranked[0]))
    if failed:
        print("eco_c2_terms: every term needs one root net that carries the most copies")
        return 1
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
