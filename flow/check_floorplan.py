#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = 1.4
UTILIZATION = (0.40, 0.50)
KEEPOUT = 320.0
BANK_GAP = 60.0
WEST_STRIP = 40.0
TIE_STRIP = (14.0, 45.0)
CHANNEL = (190.0, 215.0)
MODEL_LIFT = 40.0
SIGNAL_LAYERS = ("met1", "met4")
CORE_CHAINS = 7
# a chain begins and ends within this Manhattan distance of its scan pins
CHAIN_END = 150.0
# buffers, inverters and the delay cells that repair puts on scan links of a routed layout; the
# scan shift check, not this one, shows that the data arrives uninverted
BUFFER = re.compile(r"__((clk)?(buf|inv)_\d+|bufbuf_\d+|dlygate4sd\d_\d|clkdlybuf4s\d+_\d|dlymetal6s\ds_\d)$")
TAP_OR_FILL = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__fakediode")

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special = []
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def _unescape(name):
        return name.replace("\\", "")

    def _components(self, body):
        for entry in body.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4))
            self.components[self._unescape(words[1])] = (words[2], location)

    def _pins(self, body):
        for entry in body.split(";\n"):
            name = re.search(r"^\s*- (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\w+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            if name and place:
                self.pins[self._unescape(name.group(1))] = (
                    float(place.group(1)) / self.dbu,
                    float(place.group(2)) / self.dbu,
                    layer.group(1) if layer else None,
                    use.group(1) if use else "SIGNAL",
                )

    def _nets(self, body):
        for entry in body.split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if not name:
                continue
            # connections come first; a routed layout's wires follow the first "+"
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            pins = [(self._unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            self.nets[self._unescape(name.group(1))] = pins

    def _blockages(self, body):
        for entry in body.split(";"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not box:
                continue
            layer = re.search(r"- LAYER (\w+)", entry)
            kind = "layer" if layer else ("soft" if "+ SOFT" in entry else "placement")
            coords = [float(v) / self.dbu for v in box.groups()]
            self.blockages.append((kind, layer.group(1) if layer else None, tuple(coords)))

    def _special(self, body):
        for layer, width, points in re.findall(r"(met\d) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d*]+)? \) ?)+)", body):
            half = float(width) / self.dbu / 2
            xy = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = xy[-1][0] if x == "*" else float(x) / self.dbu
                y = xy[-1][1] if y == "*" else float(y) / self.dbu
                xy.append((x, y))
            for (x0, y0), (x1, y1) in zip(xy, xy[1:]):
                self.special.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 0.01 and a[1] <= b[1] + 0.01 and a[2] >= b[2] - 0.01 and a[3] >= b[3] - 0.01


class Checker:
    def __init__(self, layout, settings, sizes):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.misses = []
        self.figures = []

    def miss(self, text):
        self.misses.append(text)

    def box(self, name):
        master, location = self.layout.components[name]
        width, height = self.sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(n for n, (m, _) in self.layout.components.items() if m == SRAM)

    def check_outline(self):
        x0, y0, x1, y1 = self.layout.die
        aspect = (x1 - x0) / (y1 - y0)
        self.figures.append("die %.1f x %.1f um, aspect %.3f" % (x1 - x0, y1 - y0, aspect))
        if abs(aspect - ASPECT) > 0.01 * ASPECT:
            self.miss("die aspect %.3f, not %.1f" % (aspect, ASPECT))

    def keepout_box(self):
        x0, y0, x1, y1 = self.layout.die
        return (x1 - KEEPOUT, y1 - KEEPOUT, x1, y1)

    def check_utilization(self):
        core = [float(v) for v in self.settings["CORE_AREA"].split()]
        keepout = self.keepout_box()
        lost = max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) * max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
        free = (core[2] - core[0]) * (core[3] - core[1]) - lost
        area = 0.0
        for master, location in self.layout.components.values():
            if location and not TAP_OR_FILL.search(master):
                width, height = self.sizes[master]
                area += width * height
        utilization = area / free
        self.figures.append("utilization %.1f %% of the core less the keep-out" % (100 * utilization))
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            self.miss("utilization %.1f %% outside %d to %d %%" % (100 * utilization, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))

    def check_keepout(self):
        keepout = self.keepout_box()
        for name, (master, location) in self.layout.components.items():
            if location and overlap(self.box(name), keepout):
                self.miss("%s lies in the keep-out" % name)
        hard = [b for kind, layer, b in self.layout.blockages if kind == "placement"]
        if not any(covers(b, keepout) for b in hard):
            self.miss("no placement blockage covers the keep-out")
        for layer in ("met1", "met2", "met3", "met4", "met5"):
            if self.routed:
                break
            if not any(covers(b, keepout) for kind, l, b in self.layout.blockages if l == layer):
                self.miss("no %s obstruction covers the keep-out" % layer)
        inner = (keepout[0] + 0.5, keepout[1] + 0.5, keepout[2], keepout[3])
        for layer, shape in self.layout.special:
            if overlap(shape, inner):
                self.miss("grid wire on %s at (%.1f %.1f) enters the keep-out" % (layer, shape[0], shape[1]))
                break

    def check_macros(self):
        macros = self.macros()
        if len(macros) != 10:
            self.miss("%d SRAM macros, not 10" % len(macros))
            return
        core = [float(v) for v in self.settings["CORE_AREA"].split()]
        boxes = {name: self.box(name) for name in macros}
        for name, box in boxes.items():
            if not covers(core, box):
                self.miss("%s lies outside the core" % name)
            for other, other_box in boxes.items():
                if other < name and overlap(box, other_box):
                    self.miss("%s overlaps %s" % (name, other))
        upper = [boxes["u_bank%d.u_macro" % i] for i in range(4)]
        lower = [boxes["u_bank%d.u_macro" % i] for i in range(4, 8)]
        for i in range(8):
            expected = "N" if i < 4 else "FS"
            orient = self.layout.components["u_bank%d.u_macro" % i][1][2]
            if orient != expected:
                self.miss("u_bank%d.u_macro is %s, not %s" % (i, orient, expected))
        for name in ("u_model_a.u_macro", "u_model_b.u_macro"):
            if self.layout.components[name][1][2] != "FS":
                self.miss("%s is not mirrored to face its port 0 north" % name)
            if abs(boxes[name][1] - core[1] - MODEL_LIFT) > 1.0:
                self.miss("%s stands %.1f um above the south edge, not %.0f" % (name, boxes[name][1] - core[1], MODEL_LIFT))
        for row in (upper, lower):
            if abs(row[0][0] - core[0] - WEST_STRIP) > 1.0:
                self.miss("bank row starts %.1f um from the west edge, not %.0f" % (row[0][0] - core[0], WEST_STRIP))
            for left, right in zip(row, row[1:]):
                if abs(right[0] - left[2] - BANK_GAP) > 1.0:
                    self.miss("banks %.1f um apart, not %.0f" % (right[0] - left[2], BANK_GAP))
        drop = core[3] - max(b[3] for b in upper)
        if not TIE_STRIP[0] <= drop <= TIE_STRIP[1]:
            self.miss("upper bank row top %.1f um below the north edge, not %.0f to %.0f" % ((drop,) + TIE_STRIP))
        channel = min(b[1] for b in upper) - max(b[3] for b in lower)
        self.figures.append("bank channel %.1f um" % channel)
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            self.miss("bank channel %.1f um, not about 200" % channel)

    def check_pins(self):
        x0, y0, x1, y1 = self.layout.die
        boxes = {name: self.box(name) for name in self.macros()} if len(self.macros()) == 10 else {}
        banks_bottom = min((b[1] for n, b in boxes.items() if n.startswith("u_bank")), default=y1)
        models_east = max((b[2] for n, b in boxes.items() if n.startswith("u_model")), default=x1)
        clk_y = self.layout.pins.get("clk", (0, 0))[1]
        rules = [
            (r"edge_", "west", lambda x, y: x <= x0 + 1 and y < banks_bottom),
            (r"pose_", "east", lambda x, y: x >= x1 - 1 and y < clk_y),
            (r"(clk|rst_n)$", "east below the keep-out", lambda x, y: x >= x1 - 1 and y1 - KEEPOUT - 100 <= y < y1 - KEEPOUT),
            (r"(h\w+)$", "south east of the model memories", lambda x, y: y <= y0 + 1 and x > models_east),
            (r"(scan_|test_mode)", "south, just east of the model memories",
             lambda x, y: y <= y0 + 1 and models_east < x < models_east + 80),
        ]
        for name, (x, y, layer, use) in sorted(self.layout.pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            if layer and not self.signal_layer(layer):
                self.miss("pin %s on %s, above the signal layers" % (name, layer))
            for pattern, side, rule in rules:
                if re.match(pattern, name):
                    if not rule(x, y):
                        self.miss("pin %s at (%.1f %.1f) is not %s" % (name, x, y, side))
                    break

    def signal_layer(self, layer):
        level = int(layer[3:]) if layer.startswith("met") else 0
        low, high = (int(l[3:]) for l in SIGNAL_LAYERS)
        return low <= level <= high

    def check_layers(self):
        setting = (self.settings.get("MIN_ROUTING_LAYER"), self.settings.get("MAX_ROUTING_LAYER"))
        if setting != SIGNAL_LAYERS:
            self.miss("signal layers %s to %s, not %s to %s" % (setting + SIGNAL_LAYERS))

    def check_chains(self):
        loads = defaultdict(list)
        driver = {}
        pins_of = defaultdict(dict)
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                pins_of[inst][pin] = net
        flops = {n for n, (m, _) in self.layout.components.items() if re.search(r"__s(e)?df", m)}
        if not flops:
            self.miss("no scan flip-flops")
            return
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                if pin in ("Q", "X", "Y", "GCLK", "LO", "HI"):
                    driver[net] = inst
                else:
                    loads[net].append((inst, pin))

        def follow(net):
            """Scan data loads of a net, through buffers that repair added."""
            found = []
            for inst, pin in loads[net]:
                if inst in flops and pin == "SCD":
                    found.append(inst)
                elif pin == "A" and BUFFER.search(self.layout.components[inst][0]):
                    found += follow(pins_of[inst].get("X") or pins_of[inst].get("Y"))
            return found

        def clock_port(inst):
            net = pins_of[inst].get("CLK") or pins_of[inst].get("CLK_N")
            for _ in range(64):
                ports = [p for i, p in self.layout.nets.get(net, []) if i == "PIN"]
                if ports:
                    return ports[0]
                source = driver.get(net)
                if source is None:
                    return None
                net = pins_of[source].get("CLK") or pins_of[source].get("A")
            return None

        def reaches_port(net, port, depth=16):
            if ("PIN", port) in self.layout.nets.get(net, []):
                return True
            if depth == 0:
                return False
            buffers = [i for i, p in loads[net] if p == "A" and BUFFER.search(self.layout.components[i][0])]
            return any(reaches_port(pins_of[b].get("X") or pins_of[b].get("Y"), port, depth - 1) for b in buffers)

        seen = set()
        lengths = []
        for chain in range(CORE_CHAINS + 1):
            port = "scan_in[%d]" % chain
            net = next((n for n, pins in self.layout.nets.items() if ("PIN", port) in pins), None)
            members = []
            while net is not None:
                following = follow(net)
                if len(following) > 1:
                    self.miss("chain %d forks after %s" % (chain, members[-1] if members else port))
                    break
                if not following:
                    break
                inst = following[0]
                if inst in seen:
                    self.miss("chain %d loops at %s" % (chain, inst))
                    break
                seen.add(inst)
                members.append(inst)
                net = pins_of[inst].get("Q")
            lengths.append(len(members))
            if not members:
                self.miss("chain %d is empty" % chain)
                continue
            if not reaches_port(net, "scan_out[%d]" % chain):
                self.miss("chain %d does not end at scan_out[%d]" % (chain, chain))
            for end, port in ((members[0], "scan_in[%d]" % chain), (members[-1], "scan_out[%d]" % chain)):
                location = self.layout.components[end][1]
                if port not in self.layout.pins or location is None:
                    self.miss("chain %d: no location for %s or %s" % (chain, end, port))
                    continue
                distance = abs(location[0] - self.layout.pins[port][0]) + abs(location[1] - self.layout.pins[port][1])
                if distance > CHAIN_END:
                    self.miss("chain %d: %s is %.0f um from %s" % (chain, end, distance, port))
            if re.search(r"sync\.stage1", members[-1]):
                self.miss("chain %d ends on the synchronizer stage %s" % (chain, members[-1]))
            wanted = "hclk" if chain == CORE_CHAINS else "clk"
            strays = [m for m in members if clock_port(m) != wanted]
            if strays:
                self.miss("chain %d holds %d flip-flops not on %s, such as %s" % (chain, len(strays), wanted, strays[0]))
        missing = flops - seen
        if missing:
            self.miss("%d scan flip-flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        self.figures.append("chains of %s flip-flops" % ", ".join(str(n) for n in lengths))

    def run(self):
        self.check_outline()
        self.check_layers()
        self.check_macros()
        self.check_keepout()
        self.check_pins()
        self.check_utilization()
        if self.routed:
            self.figures.append("routed layout: the keep-out's metal obstructions, which the final DEF leaves out, "
                                "and the scan chains, which make check-scan shifts through, are not checked here")
        else:
            self.check_chains()
        return self.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true",
                        help="a final routed DEF: leave out the metal obstructions and the scan chains")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef", SRAM + ".lef")]
    checker = Checker(Def(args.def_file), read_config(args.config), read_lef_sizes(lefs + args.lef))
    checker.routed = args.routed
    misses = checker.run()
    for figure in checker.figures:
        print(figure)
    for miss in misses:
        print("MISS: " + miss)
    print("floorplan check: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
