#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

LIBRARY = "sky130_fd_sc_hd__"

# role: cell, input pins, output pins
MIX = {
    "tie": ("conb_1", (), ("HI", "LO")),
    "inv_a": ("inv_2", ("A",), ("Y",)),
    "inv_b": ("inv_2", ("A",), ("Y",)),
    "nand2": ("nand2_1", ("A", "B"), ("Y",)),
    "nor2": ("nor2_1", ("A", "B"), ("Y",)),
    "ao21": ("a21o_1", ("A1", "A2", "B1"), ("X",)),
    "mux2": ("mux2_1", ("A0", "A1", "S"), ("X",)),
    "buf": ("buf_2", ("A",), ("X",)),
    "flop": ("sdfrtp_1", ("D", "SCD", "SCE", "RESET_B", "CLK"), ("Q",)),
}
CELLS = {LIBRARY + cell: (inputs, outputs) for cell, inputs, outputs in MIX.values()}
EXPECTED = Counter(LIBRARY + cell for cell, _, _ in MIX.values())
TIE = LIBRARY + "conb_1"
FLOP = LIBRARY + "sdfrtp_1"
FLOP_LINKS = ("SCD", "SCE", "RESET_B", "CLK")

SPACING = 250.0
SHARE = (0.5, 2.0)
GRID = 240.0
GROUP = 16
REACH = 100.0
UNITS = ("u_regs.", "u_cdc.", "u_seq.", "u_pose_out.")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
NOT_COUNTED = re.compile(r"__(tapvpwrvgnd|fill|decap)_\d+$")
SCAN_FLOP = re.compile(r"__s\w*df\w*_\d+$")
REPAIR_BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
CLOCK_BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLIP_FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")
DIODE = re.compile(r"__(fake)?diode_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
CHECKED_PINS = {pin for inputs, outputs in CELLS.values() for pin in inputs + outputs}


def plural(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.sections = set()
        with open(path) as handle:
            self.read(handle)
        for needed in ("UNITS", "DIEAREA", "COMPONENTS", "NETS"):
            if needed not in self.sections:
                raise DefError("no %s in %s" % (needed, path))
        self.pins_of = defaultdict(dict)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.pins_of[inst][pin] = net

    def statements(self, handle, section):
        tokens = []
        first = None
        number = self.number
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if first is None and words[:2] == ["END", section]:
                self.number = number
                return
            for word in words:
                if first is None:
                    first = number
                if word == ";":
                    yield first, tokens
                    tokens = []
                    first = None
                else:
                    tokens.append(word)
        raise DefError("line %d: no END %s" % (number, section))

    def read(self, handle):
        self.number = 0
        for line in handle:
            self.number += 1
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if len(words) < 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise DefError("line %d: cannot read UNITS" % self.number)
                self.dbu = float(words[3])
                self.sections.add(keyword)
            elif keyword == "DIEAREA":
                self.read_die(line, handle)
            elif keyword in ("COMPONENTS", "NETS"):
                if self.dbu is None or (keyword == "COMPONENTS" and self.die is None):
                    raise DefError("line %d: %s ahead of UNITS or DIEAREA" % (self.number, keyword))
                if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                    raise DefError("line %d: cannot read the %s header" % (self.number, keyword))
                if keyword in self.sections:
                    raise DefError("line %d: a second %s section" % (self.number, keyword))
                declared = int(words[1])
                reader = self.read_components if keyword == "COMPONENTS" else self.read_nets
                count = reader(handle)
                if count != declared:
                    raise DefError("%s declares %d entries, %d read" % (keyword, declared, count))
                self.sections.add(keyword)

    def read_die(self, line, handle):
        text = line
        while ";" not in text:
            more = handle.readline()
            if not more:
                raise DefError("line %d: DIEAREA has no end" % self.number)
            self.number += 1
            text += more
        numbers = re.findall(r"-?\d+", text.split(";")[0])
        if self.dbu is None or len(numbers) < 4 or len(numbers) % 2:
            raise DefError("line %d: cannot read DIEAREA" % self.number)
        values = [float(value) / self.dbu for value in numbers]
        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        self.sections.add("DIEAREA")

    def read_components(self, handle):
        count = 0
        for number, tokens in self.statements(handle, "COMPONENTS"):
            if len(tokens) < 3 or tokens[0] != "-":
                raise DefError("line %d: cannot read the component %s" % (number, " ".join(tokens[:3])))
            name = tokens[1].replace("\\", "")
            status = None
            location = None
            for index, token in enumerate(tokens):
                if token != "+" or index + 1 >= len(tokens):
                    continue
                word = tokens[index + 1]
                if word == "UNPLACED":
                    status = word
                elif word in ("PLACED", "FIXED", "COVER"):
                    place = tokens[index + 2:index + 7]
                    if len(place) < 5 or place[0] != "(" or place[3] != ")":
                        raise DefError("line %d: cannot read the placement of %s" % (number, name))
                    try:
                        location = (float(place[1]) / self.dbu, float(place[2]) / self.dbu)
                    except ValueError:
                        raise DefError("line %d: cannot read the placement of %s" % (number, name))
                    status = word
            if name in self.components:
                raise DefError("line %d: component %s given twice" % (number, name))
            self.components[name] = (tokens[2], status, location)
            count += 1
        return count

    def read_nets(self, handle):
        count = 0
        tokens = []
        first = None
        wiring = False
        number = self.number
        for line in handle:
            number += 1
            # routing takes most of the lines, and only its closing ';' matters
            if wiring and ";" not in line:
                continue
            words = line.split()
            if not words:
                continue
            if first is None and words[:2] == ["END", "NETS"]:
                self.number = number
                return count
            for word in words:
                if first is None:
                    first = number
                if word == ";":
                    self.add_net(first, tokens)
                    count += 1
                    tokens = []
                    first = None
                    wiring = False
                elif not wiring:
                    if word == "+" and tokens.count("(") == tokens.count(")"):
                        wiring = True
                    else:
                        tokens.append(word)
        raise DefError("line %d: no END NETS" % number)

    def add_net(self, number, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError("line %d: cannot read the net %s" % (number, " ".join(tokens[:2])))
        name = tokens[1].replace("\\", "")
        if name == "MUSTJOIN":
            raise DefError("line %d: MUSTJOIN nets are not read" % number)
        pins = []
        index = 2
        while index < len(tokens):
            group = tokens[index:index + 4]
            if len(group) < 4 or group[0] != "(":
                raise DefError("line %d: cannot read the connections of net %s" % (number, name))
            if group[3] == ")":
                index += 4
            elif group[3] == "+" and tokens[index + 4:index + 6] == ["SYNTHESIZED", ")"]:
                index += 6
            else:
                raise DefError("line %d: cannot read the connections of net %s" % (number, name))
            inst = group[1].replace("\\", "")
            pin = group[2].replace("\\", "")
            if inst == "*":
                # a wildcard on a pin that the check follows would hide connections
                if pin in CHECKED_PINS:
                    raise DefError("line %d: net %s joins every %s pin" % (number, name, pin))
                continue
            pins.append((inst, pin))
        if name in self.nets:
            raise DefError("line %d: net %s given twice" % (number, name))
        self.nets[name] = pins


class UsedError(Exception):
    pass


def read_used(path):
    with open(path) as handle:
        data = json.load(handle)
    if not isinstance(data, dict) or set(data) != {"spares"} or not isinstance(data["spares"], list):
        raise UsedError("expected an object whose one key, spares, holds a list")
    used = []
    for index, entry in enumerate(data["spares"]):
        if not isinstance(entry, dict) or set(entry) != {"name", "pins"}:
            raise UsedError("entry %d does not hold exactly a name and pins" % index)
        name, pins = entry["name"], entry["pins"]
        if not isinstance(name, str) or not isinstance(pins, dict) or not pins:
            raise UsedError("entry %d needs a name and at least one pin" % index)
        if not all(isinstance(pin, str) and isinstance(net, str) for pin, net in pins.items()):
            raise UsedError("entry %d (%s) gives a pin without a net name" % (index, name))
        used.append((name.replace("\\", ""), {pin: net.replace("\\", "") for pin, net in pins.items()}))
    return used


class Checker:
    def __init__(self, layout, spacing, share, clock_port, grid, group, reach, used=None):
        self.layout = layout
        self.spacing = spacing
        self.share = share
        self.clock_port = clock_port
        self.grid = grid
        self.group = group
        self.reach = reach
        self.used_list = used
        self.used = {}
        self.misses = []
        self.figures = []
        self.lines = []
        self.spares = {name: entry for name, entry in layout.components.items() if name.startswith("spare_")}
        self.clusters = defaultdict(list)
        self.centres = {}
        self.branches = {}
        self.groups = 0
        self.percent = None
        self.diodes = set()
        self.worst = None

    def miss(self, text):
        self.misses.append(text)

    def cell(self, inst):
        return self.layout.components[inst][0] if inst in self.layout.components else None

    def net(self, inst, pin):
        return self.layout.pins_of.get(inst, {}).get(pin)

    def pins(self, net):
        """The pins of a net less antenna diodes, which load a net but are no logic."""
        pins = []
        for inst, pin in self.layout.nets[net]:
            if pin == "DIODE" and DIODE.search(self.cell(inst) or ""):
                self.diodes.add((inst, net))
            else:
                pins.append((inst, pin))
        return pins

    def others(self, net, inst, pin):
        return [entry for entry in self.pins(net) if entry != (inst, pin)]

    def is_tie_input(self, inst, pin):
        if inst not in self.spares:
            return False
        cell = self.spares[inst][0]
        if cell == FLOP:
            return pin == "D"
        return cell in CELLS and pin in CELLS[cell][0]

    def is_tie_output(self, inst, pin):
        return self.cell(inst) == TIE and pin in ("HI", "LO")

    def driver(self, net, inst, pin):
        for other, other_pin in self.others(net, inst, pin):
            if other == "PIN" or other_pin in OUTPUT_PINS:
                return other, other_pin
        return None

    @staticmethod
    def describe(pins):
        return ", ".join("%s %s" % pin for pin in pins)

    @staticmethod
    def cluster_of(name):
        match = SPARE_NAME.match(name)
        return "spare_%s_%s" % match.group(1, 2) if match else None

    def check_names(self):
        if not self.spares:
            self.miss("no instance named spare_*")
        for name in sorted(self.spares):
            cluster = self.cluster_of(name)
            if cluster is None:
                self.miss("%s does not follow spare_<row>_<column>_<role>" % name)
                continue
            self.clusters[cluster].append(name)

    def read_used(self):
        if not self.used_list:
            self.miss("the list of used spares names none")
        for name, pins in self.used_list:
            cell = self.cell(name)
            self.lines.append("used %s %s: %s" % (name, cell or "(no instance)",
                                                  ", ".join("%s %s" % item for item in sorted(pins.items()))))
            if name in self.used:
                self.miss("%s is listed twice as used" % name)
            elif cell is None:
                self.miss("used spare %s is not in the layout" % name)
            elif name not in self.spares or cell not in CELLS or self.cluster_of(name) is None:
                self.miss("%s (%s) is listed as used but is no spare" % (name, cell))
            else:
                self.used[name] = pins

    def check_placement(self):
        x0, y0, x1, y1 = self.layout.die
        for name in sorted(self.spares):
            cell, status, location = self.spares[name]
            if status not in ("PLACED", "FIXED"):
                self.miss("%s is %s" % (name, (status or "without placement").lower()))
            elif not (x0 <= location[0] < x1 and y0 <= location[1] < y1):
                self.miss("%s at (%.2f %.2f) lies outside the die" % (name, location[0], location[1]))

    def check_mix(self):
        for cluster in sorted(self.clusters):
            found = Counter(self.spares[name][0] for name in self.clusters[cluster])
            for cell in sorted(set(found) | set(EXPECTED)):
                if found[cell] != EXPECTED[cell]:
                    self.miss("cluster %s holds %d %s, not %d" % (cluster, found[cell], cell, EXPECTED[cell]))

    def check_pins(self):
        tie_nets = set()
        for name in sorted(self.spares):
            cell = self.spares[name][0]
            if cell not in CELLS:
                continue
            inputs, outputs = CELLS[cell]
            for pin in sorted(self.layout.pins_of.get(name, {})):
                if pin not in inputs + outputs:
                    self.miss("%s %s is connected, which a spare %s never is" % (name, pin, cell))
            if name in self.used:
                continue
            tied = ("D",) if cell == FLOP else inputs
            for pin in tied:
                net = self.net(name, pin)
                if net is None:
                    self.miss("%s %s is open" % (name, pin))
                    continue
                if any(self.is_tie_output(*entry) for entry in self.pins(net)):
                    tie_nets.add(net)
                else:
                    driver = self.driver(net, name, pin)
                    source = "%s %s" % driver if driver else "nothing"
                    self.miss("%s %s is on net %s, driven by %s, not by a tie cell" % (name, pin, net, source))
            if cell == FLOP:
                continue
            for pin in outputs:
                net = self.net(name, pin)
                if net is None:
                    continue
                if cell == TIE:
                    tie_nets.add(net)
                    continue
                loads = self.others(net, name, pin)
                if loads:
                    self.miss("%s %s drives %s" % (name, pin, self.describe(loads)))

        for net in sorted(tie_nets):
            pins = self.pins(net)
            strays = [entry for entry in pins if not self.is_tie_input(*entry) and not self.is_tie_output(*entry)]
            if strays:
                self.miss("tie net %s also reaches %s" % (net, self.describe(strays)))
            ties = [entry for entry in pins if self.is_tie_output(*entry)]
            if len(ties) > 1:
                self.miss("tie net %s is driven by %d tie outputs (%s)" % (net, len(ties), self.describe(ties)))

    def check_flops(self):
        buffered = 0
        buffers = 0
        for name in sorted(self.spares):
            if self.spares[name][0] != FLOP:
                continue
            for pin in FLOP_LINKS:
                net = self.net(name, pin)
                if net is None:
                    self.miss("%s %s is open" % (name, pin))
                elif self.driver(net, name, pin) is None:
                    self.miss("%s %s is on net %s, which nothing drives" % (name, pin, net))
            self.check_clock(name)
            if "Q" in self.used.get(name, {}):
                continue
            path = self.check_link(name)
            if path:
                buffered += 1
                buffers += len(path)
        self.figures.append("%d spare scan links pass through repair buffers, %d in all" % (buffered, buffers))
        branches = Counter("ungated" if branch == "ungated" else "gated" for branch in self.branches.values())
        self.figures.append("%d spare flip-flops on ungated clk leaves, %d behind clock gates, %d not traced"
                            % (branches["ungated"], branches["gated"],
                               sum(1 for cell, _, _ in self.spares.values() if cell == FLOP) - len(self.branches)))

    def check_link(self, flop):
        """The repair buffers between a spare flop's Q and its next link, which must be an SCD pin."""
        path = []
        inst, pin = flop, "Q"
        while True:
            net = self.net(inst, pin)
            if net is None:
                self.miss("%s Q is open" % flop)
                return path
            loads = self.others(net, inst, pin)
            if len(loads) != 1:
                self.miss("%s Q reaches %d pins on net %s (%s), not one" % (flop, len(loads), net,
                                                                           self.describe(loads) or "none"))
                return path
            inst, pin = loads[0]
            cell = self.cell(inst) or ""
            if pin == "SCD" and SCAN_FLOP.search(cell):
                return path
            if pin == "A" and REPAIR_BUFFER.search(cell) and inst not in self.spares and len(path) < 8:
                path.append(inst)
                pin = "X"
                continue
            self.miss("%s Q reaches %s %s on net %s, not the SCD pin of a flip-flop" % (flop, inst, pin, net))
            return path

    def check_clock(self, flop):
        leaf = self.net(flop, "CLK")
        gates = []
        inst, pin = flop, "CLK"
        for _ in range(64):
            net = self.net(inst, pin)
            driver = self.driver(net, inst, pin) if net else None
            if driver is None:
                if inst != flop:
                    self.miss("%s: the clock stops at %s %s" % (flop, inst, pin))
                self.lines.append("clock %s: not traced" % flop)
                return
            inst, pin = driver
            if inst == "PIN":
                break
            cell = self.cell(inst) or ""
            if CLOCK_GATE.search(cell):
                gates.append(inst)
                pin = "CLK"
            elif CLOCK_BUFFER.search(cell):
                pin = "A"
            else:
                self.miss("%s is clocked through %s (%s), which is no clock buffer, inverter or clock gate"
                          % (flop, inst, cell))
                self.lines.append("clock %s: not traced" % flop)
                return
        else:
            self.miss("%s: no clock port within 64 clock cells" % flop)
            self.lines.append("clock %s: not traced" % flop)
            return
        if pin != self.clock_port:
            self.miss("%s is clocked from port %s, not %s" % (flop, pin, self.clock_port))
            self.lines.append("clock %s: not traced" % flop)
            return

        registers = [inst for inst, pin in self.pins(leaf) if pin == "CLK" and inst not in self.spares
                     and FLIP_FLOP.search(self.cell(inst) or "")]
        branch = " behind ".join(gates) if gates else "ungated"
        self.branches[flop] = branch
        self.lines.append("clock %s: branch %s, leaf net %s with %s"
                          % (flop, branch, leaf, plural(len(registers), "core flip-flop")))
        if not registers:
            self.miss("%s CLK is on net %s, which clocks no core flip-flop" % (flop, leaf))

    def find_centres(self):
        for cluster, names in self.clusters.items():
            points = [self.spares[name][2] for name in names if self.spares[name][1] in ("PLACED", "FIXED")]
            if points:
                self.centres[cluster] = (sum(p[0] for p in points) / len(points),
                                         sum(p[1] for p in points) / len(points))

    def check_spacing(self):
        centres = self.centres
        if len(centres) < 2:
            if self.spares:
                self.miss("%d placed spare clusters, too few to space" % len(centres))
            return
        worst = 0.0
        for cluster, (x, y) in sorted(centres.items()):
            nearest, gap = min(((other, abs(x - ox) + abs(y - oy)) for other, (ox, oy) in centres.items()
                                if other != cluster), key=lambda entry: entry[1])
            worst = max(worst, gap)
            if gap > self.spacing:
                self.miss("cluster %s stands %.1f um from the nearest, %s" % (cluster, gap, nearest))
        self.figures.append("nearest cluster at most %.1f um away (Manhattan, between the mean origins of the "
                            "clusters' cells)" % worst)
        self.worst = worst

    def cluster_branch(self, cluster):
        flop = cluster + "_flop"
        if self.cell(flop) != FLOP:
            return None
        return self.branches.get(flop)

    def register_branch(self, flop):
        """The clock gates between a core flip-flop and the clock port, or None off that tree."""
        gates = []
        inst, pin = flop, "CLK"
        for _ in range(64):
            net = self.net(inst, pin)
            driver = self.driver(net, inst, pin) if net else None
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                if pin != self.clock_port:
                    return None
                return " behind ".join(gates) if gates else "ungated"
            cell = self.cell(inst) or ""
            if CLOCK_GATE.search(cell):
                gates.append(inst)
                pin = "CLK"
            elif CLOCK_BUFFER.search(cell):
                pin = "A"
            else:
                return None
        return None

    def check_groups(self):
        members = defaultdict(list)
        unplaced = Counter()
        for name, (cell, status, location) in self.layout.components.items():
            if name in self.spares or not FLIP_FLOP.search(cell):
                continue
            for unit in UNITS:
                if name.startswith(unit):
                    if status in ("PLACED", "FIXED"):
                        members[unit].append((location[0], location[1], self.register_branch(name)))
                    else:
                        unplaced[unit] += 1

        for unit in UNITS:
            if unplaced[unit]:
                self.miss("%d flip-flops of %s have no placement to bin" % (unplaced[unit], unit))
            if not members[unit]:
                if not unplaced[unit]:
                    self.miss("no flip-flop is named %s*" % unit)
                continue
            bins = defaultdict(list)
            for x, y, branch in members[unit]:
                bins[(int(x // self.grid), int(y // self.grid))].append((x, y, branch))
            groups = [key for key in sorted(bins) if len(bins[key]) >= self.group]
            for key in groups:
                self.check_group(unit, key, bins[key])
            self.figures.append("%s: %s, %d of them in %s" % (
                unit, plural(len(members[unit]), "flip-flop"), sum(len(bins[key]) for key in groups),
                plural(len(groups), "register group")))
        self.figures.append("register groups are bins (column,row) of %.0f um from (0,0) holding %d or more of "
                            "a unit's flip-flops, each within %.0f um of a cluster with an ungated flip-flop where "
                            "the group holds an ungated clk register, else with a flip-flop on a branch of the "
                            "group's registers (Euclidean, from the mean origin of the group's flip-flops to that "
                            "of the cluster's cells)" % (self.grid, self.group, self.reach))

    def check_group(self, unit, key, points):
        self.groups += 1
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        group = "%s bin (%d,%d) of %d flip-flops at (%.1f %.1f)" % (unit, key[0], key[1], len(points), x, y)
        ranked = sorted((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in self.centres.items())
        if not ranked:
            self.lines.append("group %s: no spare cluster" % group)
            self.miss("group %s has no spare cluster" % group)
            return
        near = [entry for entry in ranked if entry[0] <= self.reach]
        branches = {point[2] for point in points if point[2]}
        if "ungated" in branches or not branches:
            wanted = {"ungated"}
        else:
            wanted = branches
        ungated = [entry for entry in near if self.cluster_branch(entry[1]) in wanted]
        distance, cluster = (ungated or ranked)[0]
        branch = self.cluster_branch(cluster) or "not traced"
        self.lines.append("group %s: cluster %s at %.1f um, branch %s" % (group, cluster, distance, branch))
        if not near:
            self.miss("group %s has no spare cluster within %.0f um, the nearest is %s at %.1f um"
                      % (group, self.reach, cluster, distance))
        elif not ungated and wanted == {"ungated"}:
            self.miss("group %s has no ungated spare flip-flop within %.0f um, %s at %.1f um is %s"
                      % (group, self.reach, cluster, distance,
                         "behind " + branch if branch != "not traced" else "not traced"))
        elif not ungated:
            self.miss("group %s has no spare flip-flop on its branch (%s) within %.0f um, %s at %.1f um is %s"
                      % (group, ", ".join(sorted(wanted)), self.reach, cluster, distance, branch))

    def tie_nets_of(self, cluster):
        tie = cluster + "_tie"
        if self.cell(tie) != TIE:
            return set()
        listed = self.used.get(tie, {})
        return {self.net(tie, pin) for pin in ("HI", "LO") if pin not in listed and self.net(tie, pin)}

    def check_used(self):
        for cluster in sorted({self.cluster_of(name) for name in self.used}):
            if not self.tie_nets_of(cluster):
                self.miss("cluster %s has lost its tie driver, %s_tie drives no net" % (cluster, cluster))

        for name in sorted(self.used):
            pins = self.used[name]
            cell = self.spares[name][0]
            inputs, outputs = CELLS[cell]
            for pin in sorted(pins):
                if pin not in inputs + outputs:
                    self.miss("%s %s is listed as used, but a %s has no such pin" % (name, pin, cell))
                    continue
                actual = self.net(name, pin)
                if actual != pins[pin]:
                    self.miss("used spare %s %s is on %s, not on net %s as listed"
                              % (name, pin, "net " + actual if actual else "no net", pins[pin]))

            cluster = self.cluster_of(name)
            ties = self.tie_nets_of(cluster)
            for pin in ("D",) if cell == FLOP else inputs:
                if pin in pins:
                    continue
                net = self.net(name, pin)
                if net not in ties:
                    self.miss("used spare %s %s is not listed, but is on %s, off the tie net of cluster %s"
                              % (name, pin, "net " + net if net else "no net", cluster))

            if cell == FLOP:
                self.check_used_flop(name, pins)
                continue
            for pin in [pin for pin in outputs if pin in pins] or outputs:
                net = self.net(name, pin)
                if net is None:
                    self.miss("used spare %s %s is open" % (name, pin))
                elif not self.others(net, name, pin):
                    self.miss("used spare %s %s drives nothing on net %s" % (name, pin, net))

    def check_used_flop(self, flop, pins):
        inst, pin = flop, "SCD"
        for _ in range(8):
            net = self.net(inst, pin)
            driver = self.driver(net, inst, pin) if net else None
            if driver is None:
                if inst != flop:
                    self.miss("used flip-flop %s: the scan input stops at %s %s" % (flop, inst, pin))
                break
            inst, pin = driver
            cell = self.cell(inst) or ""
            if inst == "PIN" and pin.startswith("scan_in"):
                break
            if pin == "Q" and SCAN_FLOP.search(cell) and inst not in self.spares:
                break
            if pin == "X" and REPAIR_BUFFER.search(cell) and inst not in self.spares:
                pin = "A"
                continue
            self.miss("used flip-flop %s SCD comes from %s %s, not from a scan chain link" % (flop, inst, pin))
            break
        else:
            self.miss("used flip-flop %s: no chain link within 8 repair buffers of SCD" % flop)

        if "Q" not in pins:
            return
        links = []
        loads = []
        frontier = [(flop, "Q")]
        for _ in range(8):
            following = []
            for inst, pin in frontier:
                net = self.net(inst, pin)
                if net is None:
                    if inst == flop:
                        self.miss("used flip-flop %s Q is open" % flop)
                    continue
                for load in self.others(net, inst, pin):
                    cell = self.cell(load[0]) or ""
                    if load[1] == "SCD" and SCAN_FLOP.search(cell):
                        links.append(load)
                    elif load[1] == "A" and REPAIR_BUFFER.search(cell) and load[0] not in self.spares:
                        following.append((load[0], "X"))
                    else:
                        loads.append(load)
            frontier = following
            if not frontier:
                break
        if frontier:
            self.miss("used flip-flop %s Q passes more than 8 repair buffers" % flop)
        if len(links) != 1:
            self.miss("used flip-flop %s Q reaches %d scan inputs (%s), not one chain link"
                      % (flop, len(links), self.describe(links) or "none"))
        if not loads:
            self.miss("used flip-flop %s Q reaches no functional load" % flop)

    def check_share(self):
        placed = sum(1 for cell, status, _ in self.layout.components.values()
                     if cell.startswith(LIBRARY) and status in ("PLACED", "FIXED") and not NOT_COUNTED.search(cell))
        if placed == 0:
            self.miss("no placed standard cells")
            return
        self.percent = 100.0 * len(self.spares) / placed
        self.figures.append("%d spare instances against %d placed standard cells without taps, fill and decap: "
                            "%.2f %%" % (len(self.spares), placed, self.percent))
        if not self.share[0] <= self.percent <= self.share[1]:
            self.miss("spares are %.2f %% of the cells, outside %.1f to %.1f %%" % ((self.percent,) + self.share))

    def run(self):
        self.check_names()
        self.figures.append("%d spare instances in %d clusters" % (len(self.spares), len(self.clusters)))
        if self.used_list is not None:
            self.read_used()
        self.check_placement()
        self.check_mix()
        self.check_pins()
        self.check_flops()
        self.find_centres()
        self.check_spacing()
        self.check_groups()
        if self.used_list is not None:
            self.check_used()
        self.check_share()
        self.figures.append("%d antenna diodes on the nets followed, not counted as loads" % len(self.diodes))
        return self.misses


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--spacing", type=float, default=SPACING, help="largest gap to the nearest cluster, um")
    parser.add_argument("--share", type=float, nargs=2, default=SHARE, metavar=("LOW", "HIGH"),
                        help="spare share of the placed cells, percent")
    parser.add_argument("--clock", default="clk", help="clock port of the spare flip-flops")
    parser.add_argument("--grid", type=float, default=GRID, help="bin size for register groups, um")
    parser.add_argument("--group", type=int, default=GROUP, help="flip-flops that make a bin a register group")
    parser.add_argument("--reach", type=float, default=REACH,
                        help="largest distance from a register group to an ungated spare flip-flop's cluster, um")
    parser.add_argument("--used", metavar="FILE", help="JSON list of the spares that a metal-only change uses")
    args = parser.parse_args()
    if args.grid <= 0 or args.group < 1 or args.reach < 0:
        parser.error("--grid and --group must be positive and --reach not negative")

    used = None
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, UnicodeDecodeError, ValueError, UsedError) as error:
            print("MISS: cannot read %s: %s" % (args.used, error))
            print("SPARES FAIL: %s unread" % args.used)
            return 2
    try:
        layout = Layout(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, DefError) as error:
        print("MISS: cannot read %s: %s" % (args.def_file, error))
        print("SPARES FAIL: %s unread" % args.def_file)
        return 2

    checker = Checker(layout, args.spacing, tuple(args.share), args.clock, args.grid, args.group, args.reach, used)
    misses = checker.run()
    for line in checker.lines:
        print(line)
    for figure in checker.figures:
        print(figure)
    for miss in misses:
        print("MISS: " + miss)
    summary = "%d spares in %d clusters" % (len(checker.spares), len(checker.clusters))
    if checker.percent is not None:
        summary += ", %.2f %% of the cells" % checker.percent
    if checker.worst is not None:
        summary += ", nearest cluster at most %.1f um" % checker.worst
    summary += ", %s" % plural(checker.groups, "register group")
    if used is not None:
        summary += ", %s" % plural(len(used), "used spare")
    if misses:
        print("SPARES FAIL: %d misses, %s" % (len(misses), summary))
        return 1
    print("SPARES PASS: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
