#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist of kedge_pte."""

import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAINS = 8
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
MODELS = [os.path.join(PROJECT, "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")]
HOOK = os.path.join(PROJECT, "tools/simulate.sh")

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    """A flat structural netlist as written by the layout tool."""

    def __init__(self, path):
        with open(path) as handle:
            tokens = [token for token in VERILOG_TOKEN.findall(handle.read())
                      if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.widths = {}
        self.names = set()
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise ValueError("netlist: expected '%s', found '%s' near token %d" % (wanted, token, self.position))

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    def skip_statement(self):
        while self.next() != ";":
            pass

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        """The bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.next()
            result = []
            while True:
                result += self.expression()
                if self.next() == "}":
                    return result
        if token == ")":
            return []
        if re.match(r"\d+'", token):
            self.next()
            width = int(token.split("'")[0])
            return ["constant"] * width
        name = self.name()
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return self.bits(name, msb, lsb)
            self.expect("]")
            return ["%s[%d]" % (name, msb)]
        if name in self.widths:
            return self.bits(name, *self.widths[name])
        return [name]

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            self.names.add(name)
            if span:
                self.widths[name] = span
            if kind in ("input", "output", "inout"):
                for bit in (self.bits(name, *span) if span else [name]):
                    self.ports[bit] = kind
            if self.next() == ";":
                return

    def parse(self):
        self.expect("module")
        self.skip_statement()
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                cell = token
                instance = self.name()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.name()
                    self.expect("(")
                    pins[pin] = self.expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances.append((cell, instance, pins))
        if self.peek() == "module":
            raise ValueError("netlist: more than one module, a flat netlist is needed")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class Chains:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for index, (cell_name, _, pins) in enumerate(netlist.instances):
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = netlist.resolve(nets[0])
                if pin in cell.outputs:
                    self.drivers[net] = (index, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((index, pin))

    def net(self, index, pin):
        nets = self.netlist.instances[index][2].get(pin)
        return self.netlist.resolve(nets[0]) if nets and len(nets) == 1 else None

    def cell(self, index):
        return self.cells[self.netlist.instances[index][0]]

    def instance_name(self, index):
        return self.netlist.instances[index][1]

    def clock_source(self, net):
        for _ in range(200):
            if self.netlist.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven net %s" % net
            cell = self.cell(driver[0])
            if cell.buffer_kind():
                net = self.net(driver[0], cell.inputs[0])
            elif cell.gating:
                net = self.net(driver[0], cell.gate_pins["clock"])
            else:
                return "logic at %s" % self.instance_name(driver[0])
        return "a loop"

    def reach(self, starts):
        """Scan data pins and output ports reached from the nets through buffers and inverters."""
        ends = []
        seen = set()
        queue = list(starts)
        while queue:
            net, parity = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.netlist.ports.get(net) == "output":
                ends.append(("port", net, parity))
            for index, pin in self.loads.get(net, []):
                cell = self.cell(index)
                kind = cell.buffer_kind()
                if kind:
                    queue.append((self.net(index, cell.outputs[0]), parity ^ (kind == "inverter")))
                elif cell.is_scan_flop and pin == cell.scan_data:
                    ends.append(("flop", index, parity))
        return ends

    def trace(self, chain):
        result = {"chain": chain, "flops": [], "edges": [], "clocks": set(), "parity": 0, "error": None}
        port = "scan_in[%d]" % chain
        if self.netlist.ports.get(port) != "input":
            result["error"] = "no input port %s" % port
            return result
        starts = [(port, 0)]
        member = set()
        while True:
            ends = self.reach(starts)
            if len(ends) != 1:
                last = self.instance_name(result["flops"][-1]) if result["flops"] else port
                if not ends:
                    result["error"] = "ends after %s: nothing reached" % last
                else:
                    names = [end[1] if end[0] == "port" else self.instance_name(end[1]) for end in ends[:4]]
                    result["error"] = "forks after %s to %s" % (last, ", ".join(names))
                return result
            kind, target, parity = ends[0]
            if kind == "port":
                result["parity"] = parity
                if target != "scan_out[%d]" % chain:
                    result["error"] = "reaches %s instead of scan_out[%d]" % (target, chain)
                return result
            if target in member:
                result["error"] = "loops back to %s" % self.instance_name(target)
                return result
            member.add(target)
            cell = self.cell(target)
            clock_pin, rising = cell.clock()
            result["flops"].append(target)
            result["edges"].append(rising)
            result["clocks"].add(self.clock_source(self.net(target, clock_pin)))
            starts = [(self.net(target, pin), parity ^ inverted) for pin, inverted in cell.flop_outputs().items()]

    def flops(self):
        return [index for index, (name, _, _) in enumerate(self.netlist.instances)
                if name in self.cells and self.cells[name].is_flop]


def latency(edges):
    """Cycles from a bit driven at a quarter period to its sample just before a rising edge."""
    time_point = 0.25
    for rising in edges:
        if rising:
            time_point = math.floor(time_point) + 1.0
        else:
            time_point = math.floor(time_point - 0.5) + 1.5
    return math.floor(time_point)


def renamed_copy(netlist, source, target):
    """Copy the netlist with every instance that shares its name with a net renamed; returns the count."""
    clashes = set(name for _, name, _ in netlist.instances) & netlist.names
    pattern = re.compile(r"^(\s*\w+\s+)(\\\S+ |[A-Za-z_]\w*)(\s*\()")

    def rename(match):
        name = match.group(2)
        bare = name[1:-1] if name.startswith("\\") else name
        if bare not in clashes:
            return match.group(0)
        return "%s\\%s_cell %s" % (match.group(1), bare, match.group(3).lstrip())

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(pattern.sub(rename, line) if clashes and "(" in line else line)
    return len(clashes)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return process.returncode


def simulate(args, netlist, files, plusargs):
    """Build and run the testbench; returns the simulation log or None."""
    log = os.path.join(args.work, "simulation.log")
    if args.simulator == "verilator":
        if shutil.which("verilator") is None:
            print("FAIL: verilator is not on PATH")
            return None
        build = os.path.join(args.work, "verilator")
        # Verilator refuses an instance named like a net, which the layout tool writes for its own buffers
        copy = os.path.join(args.work, "netlist_verilator.v")
        clashes = renamed_copy(netlist, files[1], copy)
        if clashes:
            print("renamed %d instances that share a name with a net" % clashes)
            files = [files[0], copy] + files[2:]
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "--Mdir", build,
                   "-o", "scan_sim", "-j", str(args.threads), "--timescale", "1ns/1ps",
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
        if run(command + files, os.path.join(args.work, "build.log")) != 0:
            print("FAIL: the simulation did not build, see %s" % os.path.join(args.work, "build.log"))
            return None
        code = run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2",
                    "+verilator+seed+%d" % args.seed] + plusargs, log)
    else:
        if not os.access(HOOK, os.X_OK):
            print("FAIL: %s is missing" % HOOK)
            return None
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        environment = dict(os.environ, SEED=str(args.seed), THREADS=str(args.threads))
        with open(log, "w") as handle:
            code = subprocess.run([HOOK, file_list, "scan_tb"] + plusargs, stdout=handle,
                                  stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0:
        print("FAIL: the simulation exited with %d, see %s" % (code, log))
        return None
    return log


def read_trace(log):
    samples = {"clk": {}, "hclk": {}}
    done = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "SHIFT":
                samples[fields[1]][int(fields[2])] = (fields[3][::-1], fields[4][::-1])
            elif line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT ERROR"):
                print(line.rstrip())
    return samples if done else None


def compare(pattern, outputs, expected, parity):
    """Check that the output repeats the pattern after the expected cycles; returns a message or None."""
    cycles = len(pattern)
    if len(outputs) != cycles:
        return "%d of %d cycles sampled" % (len(outputs), cycles)
    unknown = [cycle for cycle in range(expected, cycles) if outputs[cycle] not in "01"]
    if unknown:
        return "unknown output from cycle %d (%d unknown samples)" % (unknown[0], len(unknown))
    mismatches = [cycle for cycle in range(expected, cycles) if int(outputs[cycle]) != pattern[cycle - expected] ^ parity]
    if not mismatches:
        return None
    found = [delay for delay in range(cycles - 64)
             if all(outputs[cycle] in "01" and int(outputs[cycle]) == pattern[cycle - delay] ^ parity
                    for cycle in range(delay, cycles))]
    if found:
        return "the pattern arrives after %d cycles" % found[0]
    return "wrong data from cycle %d (%d of %d samples), the pattern never arrives" % (
        mismatches[0], len(mismatches), cycles - expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder for models, logs and the simulation")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--model", action="append", default=None,
                        help="models of macros (default: the SRAM model of the testbench)")
    parser.add_argument("--simulator", choices=["four-state", "verilator"], default="four-state")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=300, help="cycles shifted past the longest chain")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    models = [os.path.abspath(path) for path in (args.model or MODELS)]

    for path in [args.netlist, args.liberty] + models:
        if not os.path.isfile(path):
            print("FAIL: %s is missing" % path)
            print("0 passed, %d failed" % (CHAINS + 1))
            return 1
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # netlist and chains
    try:
        cells = cell_models.load_cells(args.liberty)
        netlist = Netlist(args.netlist)
    except (ValueError, IndexError) as error:
        print("FAIL: %s" % error)
        print("0 passed, %d failed" % (CHAINS + 1))
        return 1
    chains = Chains(netlist, cells)
    traces = [chains.trace(chain) for chain in range(CHAINS)]
    chained = set(index for trace in traces for index in trace["flops"])
    outside = [index for index in chains.flops() if index not in chained]
    print("netlist %s: %d instances, %d flip-flops, %d outside the chains (%.0f s)" % (
        args.netlist, len(netlist.instances), len(chains.flops()), len(outside), time.time() - started))
    for index in outside[:5]:
        print("  outside: %s (%s)" % (chains.instance_name(index), netlist.instances[index][0]))

    for trace in traces:
        trace["expected"] = latency(trace["edges"])
        clocks = sorted(trace["clocks"])
        trace["clock"] = clocks[0] if len(clocks) == 1 else "clk"
        if len(clocks) > 1 and not trace["error"]:
            trace["error"] = "changes clock (%s)" % ", ".join(clocks)
        elif clocks and clocks[0] not in ("clk", "hclk") and not trace["error"]:
            trace["error"] = "clocked from %s" % clocks[0]

    # models, pattern and simulation
    used = set(cell for cell, _, _ in netlist.instances)
    defined = set()
    for path in models:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    empty = set(cell for cell, _, pins in netlist.instances if not pins and cell not in cells)
    unknown = used - set(cells) - defined - empty
    if unknown:
        print("FAIL: no model for %s" % ", ".join(sorted(unknown)))
        print("0 passed, %d failed" % (CHAINS + 1))
        return 1
    cell_file = os.path.join(args.work, "cells.v")
    cell_models.write_models(cells, (used & set(cells)) - defined, cell_file, empty)

    longest = max(trace["expected"] for trace in traces)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = os.path.join(args.work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    on_hclk = sum(1 << trace["chain"] for trace in traces if trace["clock"] == "hclk")

    files = [os.path.join(PROJECT, "tests/scan/scan_tb.sv"), os.path.abspath(args.netlist), cell_file] + models
    plusargs = ["+pattern=%s" % pattern_file, "+cycles=%d" % cycles, "+hclk_chains=%x" % on_hclk]
    simulation_start = time.time()
    log = simulate(args, netlist, files, plusargs)
    samples = read_trace(log) if log else None
    if log and samples is None:
        print("FAIL: the simulation ended early, see %s" % log)
    simulated = time.time() - simulation_start

    # results
    passed = 0
    print("%-6s %-5s %8s %8s  %s" % ("chain", "clock", "length", "latency", "result"))
    for trace in traces:
        chain = trace["chain"]
        problem = trace["error"]
        if not problem and samples is None:
            problem = "not simulated"
        if not problem:
            clock_samples = samples[trace["clock"]]
            outputs = "".join(clock_samples.get(cycle, ("", "?"))[1][chain:chain + 1] or "?"
                              for cycle in range(cycles))
            bits = [pattern[cycle][chain] for cycle in range(cycles)]
            problem = compare(bits, outputs, trace["expected"], trace["parity"])
        print("%-6d %-5s %8d %8d  %s" % (chain, trace["clock"], len(trace["flops"]), trace["expected"],
                                          "FAIL: " + problem if problem else "PASS"))
        if not problem:
            passed += 1
    checks = CHAINS + 1
    if outside:
        print("FAIL: %d flip-flops are on no chain" % len(outside))
    else:
        passed += 1
    print("shifted %d cycles, simulation %.0f s, total %.0f s" % (cycles, simulated, time.time() - started))
    print("%d passed, %d failed" % (passed, checks - passed))
    return 0 if passed == checks else 1


if __name__ == "__main__":
    sys.exit(main())
