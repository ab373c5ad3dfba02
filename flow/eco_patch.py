#!/usr/bin/env python3
"""Functional ECO patch from two flat netlists.

Compares the routed database's netlist (--old) with the netlist synthesized from the new RTL
(--new), register by register, and writes the change that turns the first into the second: the new
registers, and for each register whose next state differs, the gates of its fan-in cone that the
old netlist lacks. Both netlists are simulated from the same random values on every register
output, macro output and input port, in functional mode (scan_en and test_mode low), and a net of
the new cone is taken from the old netlist wherever a net there has the same value in every
pattern. The simulation only proposes the reuse: the patched netlist must then be proved
equivalent to the new one.

    flow/eco_patch.py --old OLD.v --new NEW.v --lib A.lib --lib B.lib --patch PATCH.json --tcl PATCH.tcl
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 1024
# a net that takes either value in fewer patterns than this is never taken as matched, so rare
# functions such as wide decodes are copied rather than guessed
MIN_COUNT = 64
TIE_CELLS = ("sky130_fd_sc_hd__conb_1",)
HOLD_LOW = ("scan_en", "test_mode")


# liberty: pins, directions and functions of every cell

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        types = {}
        for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
            width = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
            if width:
                types[match.group(1)] = int(width.group(1))
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, cell_match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin_match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin_match.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                name = pin_match.group(2)
                if pin_match.group(1) == "bus":
                    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', pin_body)
                    cell["buses"][name] = types[bus_type.group(1)]
                if direction.group(1) == "input":
                    cell["inputs"].append(name)
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell["outputs"][name] = function.group(1) if function else None
            cells.setdefault(cell_match.group(1), cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group in Liberty")


def compile_function(function, inputs):
    """A Liberty function as a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()]", function)
    if re.sub(r"\s+", "", function) != "".join(tokens):
        raise ValueError("function not understood: %r" % function)
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = token not in "&|^*+)"
        if starts_operand and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZERO")
        else:
            if token not in inputs:
                raise ValueError("function %r names %s, not an input" % (function, token))
            out.append("v[%r]" % token)
        previous_operand = token not in "!&|^*+("
    return "".join(out)


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:#=]")


def parse_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = {}

    def net_name(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:], index + 1
        if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
            return "%s[%s]" % (token, tokens[index + 2]), index + 4
        return token, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            if token != "wire":
                if body[0] == "[":
                    high, low = int(body[1]), int(body[3])
                    for name in body[5:]:
                        if name != ",":
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports["%s[%d]" % (name.lstrip("\\"), bit)] = token
                else:
                    for name in body:
                        if name != ",":
                            ports[name.lstrip("\\")] = token
            position = end + 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise ValueError("%s: assign statements are not handled" % path)
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            if master not in cells and tokens[position + 2:position + 5] == ["(", ")", ";"]:
                # fill and tap cells: no pins, no logic
                position += 5
                continue
            if master not in cells:
                raise ValueError("%s: cell %s of %s is not in the libraries" % (path, master, name))
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                assert tokens[index] == ".", (path, name, tokens[index:index + 5])
                pin = tokens[index + 1]
                index += 3
                nets = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = net_name(index)
                        nets.append(net)
                    index += 1
                elif tokens[index] != ")":
                    net, index = net_name(index)
                    nets.append(net)
                assert tokens[index] == ")"
                index += 1
                width = cells[master]["buses"].get(pin)
                if width:
                    for offset, net in enumerate(nets):
                        pins["%s[%d]" % (pin, width - 1 - offset)] = net
                elif nets:
                    pins[pin] = nets[0]
            instances[name] = (master, pins)
            position = tokens.index(";", index) + 1
    return ports, instances


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = parse_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            if cell["sequential"] and "D" in pins and ("Q" in pins or "Q_N" in pins):
                self.registers[register_key(name)] = name

    def is_gate(self, instance):
        master = self.instances[instance][0]
        cell = self.cells[master]
        return not cell["sequential"] and not cell["buses"] and all(cell["outputs"].values())


class Simulator:
    def __init__(self, netlist, seed_values):
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.compiled = {}

    def source(self, key):
        if key not in self.seed_values:
            digest = hashlib.sha256(key.encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            words = generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2)
            words ^= generator.integers(0, 2, size=WORDS, dtype=np.uint64)
            # a quarter of the words lean towards 0 and a quarter towards 1, so that wide
            # decodes and rare enables are reached too
            low = generator.integers(0, 2 ** 63, size=WORDS // 4, dtype=np.uint64)
            low &= generator.integers(0, 2 ** 63, size=WORDS // 4, dtype=np.uint64)
            words[: WORDS // 4] = low
            high = generator.integers(0, 2 ** 63, size=WORDS // 4, dtype=np.uint64)
            high |= generator.integers(0, 2 ** 63, size=WORDS // 4, dtype=np.uint64)
            words[WORDS // 4: WORDS // 2] = high
            self.seed_values[key] = words
        return self.seed_values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in self.netlist.ports:
                    if current in HOLD_LOW:
                        self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                    else:
                        self.values[current] = self.source("port:" + current)
                else:
                    self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            if not self.netlist.is_gate(instance):
                if cell["sequential"] and pin == "Q_N":
                    self.values[current] = ~self.source("reg:" + register_key(instance))
                elif cell["sequential"] and pin == "Q":
                    self.values[current] = self.source("reg:" + register_key(instance))
                else:
                    self.values[current] = self.source("cell:%s:%s" % (register_key(instance), pin))
                stack.pop()
                continue
            missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values.get(pins.get(name), None) for name in cell["inputs"]}
            for name, value in inputs.items():
                if value is None:
                    inputs[name] = np.zeros(WORDS, dtype=np.uint64)
            code = self.compiled.get((master, pin))
            if code is None:
                expression = compile_function(cell["outputs"][pin], cell["inputs"])
                code = compile(expression, master, "eval")
                self.compiled[(master, pin)] = code
            ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
            self.values[current] = eval(code, {"ONES": ones, "ZERO": np.zeros(WORDS, dtype=np.uint64)},
                                        {"v": inputs}).astype(np.uint64)
            stack.pop()
        return self.values[net]


def tcl(value):
    """A value as a Tcl list or dict, every leaf in braces."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (key, tcl(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise ValueError("name not expressible in Tcl braces: %r" % text)
    return "{%s}" % text


def active(array):
    """Whether a net takes each value often enough for its values to identify it."""
    ones = int(np.unpackbits(array.view(np.uint8)).sum())
    return MIN_COUNT <= ones <= WORDS * 64 - MIN_COUNT


def fingerprint(array):
    return hashlib.blake2b(array.tobytes(), digest_size=16).digest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--tcl")
    parser.add_argument("--check", action="store_true",
                        help="only compare the registers' next states, and fail on any difference")
    parser.add_argument("--register", action="append", default=[], metavar="OLD=NEW",
                        help="a register of the old netlist that stands for a differently named one of the new")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    seeds = {}
    old_sim = Simulator(old, seeds)
    new_sim = Simulator(new, seeds)
    for pair in arguments.register:
        old_key, _, new_key = pair.partition("=")
        if old_key not in old.registers or new_key not in new.registers:
            sys.exit("eco_patch: no register %s in the old netlist or %s in the new one" % (old_key, new_key))
        old.registers[new_key] = old.registers.pop(old_key)
        seeds["reg:" + old_key] = new_sim.source("reg:" + new_key)

    # next state of every register, on its functional data input
    changed = []
    added = []
    for key, instance in sorted(new.registers.items()):
        data = new.instances[instance][1]["D"]
        if key not in old.registers:
            added.append(key)
            continue
        old_data = old.instances[old.registers[key]][1]["D"]
        if fingerprint(new_sim.value(data)) != fingerprint(old_sim.value(old_data)):
            changed.append(key)
    dropped = sorted(key for key in set(old.registers) - set(new.registers) if not key.startswith("spare_"))
    if arguments.check:
        print("eco_patch: check of %s against %s: %d registers differ, %d missing, %d extra"
              % (arguments.old, arguments.new, len(changed), len(added), len(dropped)))
        for key in changed + added + dropped:
            print("eco_patch: differs %s" % key)
        sys.exit(1 if changed or added or dropped else 0)
    if dropped:
        sys.exit("eco_patch: registers of the old netlist missing from the new one: %s" % ", ".join(dropped[:10]))

    # the old nets that the change may read: register outputs, and the nets of the old next-state
    # cones of the changed registers. A net of the same function elsewhere in the old netlist
    # (another register's load multiplexer, say) would tie the new logic to a distant, late path.
    cone = set()
    stack = [old.instances[old.registers[key]][1]["D"] for key in changed]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = old.driver.get(net)
        if driver is None or not old.is_gate(driver[0]):
            continue
        master, pins = old.instances[driver[0]]
        stack.extend(pins[name] for name in cells[master]["inputs"] if name in pins)

    # those nets, by their values and by their inverse
    table = {}
    ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
    for net in sorted(old.driver):
        instance, pin = old.driver[net]
        master = old.instances[instance][0]
        if cells[master]["sequential"] and pin not in ("Q", "Q_N"):
            continue
        if not cells[master]["sequential"] and net not in cone:
            continue
        value = old_sim.value(net)
        if not active(value):
            continue
        table.setdefault(fingerprint(value), []).append([net, False])
        table.setdefault(fingerprint(value ^ ones), []).append([net, True])

    # the new cones, built from old nets where they exist
    new_cells = []
    new_nets = {}
    registers = []
    connects = []

    def realize(net):
        if net in new_nets:
            return new_nets[net]
        value = new_sim.value(net)
        driver = new.driver.get(net)
        if driver is not None:
            instance, pin = driver
            key = register_key(instance)
            if key in added:
                result = {"register": key, "pin": pin}
                new_nets[net] = result
                return result
        candidates = table.get(fingerprint(value)) if active(value) else None
        if candidates:
            plain = [name for name, inverted in candidates if not inverted]
            if plain:
                result = {"old": plain}
            else:
                result = {"old_inverted": [name for name, inverted in candidates]}
            new_nets[net] = result
            return result
        if driver is not None and new.instances[driver[0]][0] in TIE_CELLS:
            result = {"constant": int(driver[1] == "HI")}
            new_nets[net] = result
            return result
        if driver is None or not new.is_gate(driver[0]):
            raise SystemExit("eco_patch: net %s of the new netlist has no counterpart and no gate to copy" % net)
        instance, pin = driver
        master, pins = new.instances[instance]
        connections = {}
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = realize(pins[input_pin])
        name = "eco_c1_%d" % len(new_cells)
        new_cells.append({"name": name, "master": master, "from": instance, "inputs": connections,
                          "output": pin})
        result = {"cell": name, "pin": pin}
        new_nets[net] = result
        return result

    for key in added:
        instance = new.registers[key]
        master, pins = new.instances[instance]
        registers.append({"name": instance, "key": key, "master": master,
                          "data": realize(pins["D"]),
                          "q_net": pins["Q"],
                          "reset_pin": "SET_B" if "SET_B" in pins else ("RESET_B" if "RESET_B" in pins else None)})
    for key in changed:
        instance = new.registers[key]
        connects.append({"register": old.registers[key], "data": realize(new.instances[instance][1]["D"])})

    # leaf nets of the clock, reset and scan-enable trees, by the pins that they serve, for the
    # new registers and the spare flip-flops to join
    def tree_nets(pin_names, value=None):
        found = []
        for net, loads in old.loads.items():
            if net not in old.driver and net not in old.ports:
                continue
            serves = [1 for instance, pin in loads
                      if pin in pin_names and cells[old.instances[instance][0]]["sequential"]]
            if not serves:
                continue
            if value is not None and fingerprint(old_sim.value(net)) != value:
                continue
            found.append(net)
        return sorted(found)

    for register in registers:
        pins = new.instances[register["name"]][1]
        register["clock"] = tree_nets(("CLK",), fingerprint(new_sim.value(pins["CLK"])))
        register["reset"] = tree_nets((register["reset_pin"],), fingerprint(new_sim.value(pins[register["reset_pin"]])))
        if not register["clock"] or not register["reset"]:
            sys.exit("eco_patch: no clock or reset net found for %s" % register["name"])
    core_reset = fingerprint(new_sim.value(new.instances[new.registers[added[0]]][1]["RESET_B" if "RESET_B" in
                                           new.instances[new.registers[added[0]]][1] else "SET_B"]))

    patch = {
        "ungated_clock": tree_nets(("CLK",), fingerprint(old_sim.value("clk"))),
        "core_reset": tree_nets(("RESET_B",), core_reset),
        "scan_enable": tree_nets(("SCE",)),
        "changed_registers": [old.registers[key] for key in changed],
        "added_registers": registers,
        "cells": new_cells,
        "connects": connects,
        "words": WORDS,
    }
    json.dump(patch, open(arguments.patch, "w"), indent=1)
    with open(arguments.tcl, "w") as out:
        out.write("# generated by flow/eco_patch.py from %s and %s\n" % (arguments.old, arguments.new))
        for key in ("ungated_clock", "core_reset", "scan_enable", "changed_registers"):
            out.write("set eco_%s %s\n" % (key, tcl(patch[key])))
        out.write("set eco_registers %s\n" % tcl(registers))
        out.write("set eco_cells %s\n" % tcl(new_cells))
        out.write("set eco_connects %s\n" % tcl(connects))
    print("eco_patch: %d registers changed, %d added, %d gates to add" % (len(changed), len(added), len(new_cells)))
    for key in changed:
        print("eco_patch: changed %s" % key)
    masters = defaultdict(int)
    for cell in new_cells:
        masters[cell["master"]] += 1
    for master, count in sorted(masters.items()):
        print("eco_patch: add %4d %s" % (count, master))


if __name__ == "__main__":
    main()
