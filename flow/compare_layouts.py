#!/usr/bin/env python3
"""Compare the macro placement and the met4 supply grid of two routed DEF files."""

import argparse
import collections
import os
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SUPPLIES = ("VDD", "VSS")
PLACEMENT = ("PLACED", "FIXED", "COVER", "UNPLACED")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "MASK", "STYLE")


class DefError(Exception):
    pass


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_lef(path, blocks, vias):
    macro = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                macro = via = None
            elif macro and words[0] == "CLASS":
                if len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                macro = None
            elif via and words[0] == "LAYER" and len(words) > 1:
                vias[via].add(words[1])


class Layout:
    def __init__(self, path, masters, lef_vias, supplies):
        self.path = path
        self.masters = masters
        self.supplies = supplies
        self.via_layers = dict(lef_vias)
        self.via_text = {}
        self.macros = {}
        self.supply_nets = set()
        self.wires = collections.Counter()
        self.vias = collections.Counter()
        self.declared = {}
        self.found = collections.Counter()

    def fail(self, message):
        raise DefError("%s: %s" % (self.path, message))

    # sections

    def read(self, layer):
        self.layer = layer
        if not os.path.isfile(self.path):
            self.fail("no such file")

        # only the head of the file is parsed, so a cut-off file is caught by its last line
        with open(self.path, "rb") as stream:
            stream.seek(max(0, os.path.getsize(self.path) - 4096))
            if b"END DESIGN" not in stream.read():
                self.fail("no END DESIGN at the end of the file")
        section = None
        done = set()
        with open(self.path, errors="replace") as stream:
            for line in stream:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                        section = words[0]
                        self.declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        self.statement = []
                        if section == "SPECIALNETS":
                            self.start_nets()
                    if done >= {"COMPONENTS", "SPECIALNETS"}:
                        break
                    continue
                if stripped == "END " + section:
                    if section == "SPECIALNETS":
                        self.end_nets()
                    elif self.statement:
                        self.fail("%s ends inside a statement" % section)
                    done.add(section)
                    section = None
                    continue
                if section == "SPECIALNETS":
                    for token in tokens_of(line):
                        self.net_token(token)
                else:
                    self.statement.extend(tokens_of(line))
                    if self.statement and self.statement[-1] == ";":
                        if section == "VIAS":
                            self.via_definition(self.statement)
                        else:
                            self.component(self.statement)
                        self.found[section] += 1
                        self.statement = []

        for section in ("COMPONENTS", "SPECIALNETS"):
            if section not in done:
                self.fail("no complete %s section" % section)
        for section, count in self.declared.items():
            if count is not None and section in done and count != self.found[section]:
                self.fail("%s declares %d entries but holds %d" % (section, count, self.found[section]))

        if not self.macros:
            self.fail("no macro among the components")
        for net in self.supplies:
            if net not in self.supply_nets:
                self.fail("no special net %s" % net)
        if not any(key[1] == self.layer for key in self.wires):
            self.fail("no %s wire on a supply net" % self.layer)

    def via_definition(self, words):
        if words[0] != "-" or len(words) < 3:
            self.fail("unreadable via definition: %s" % " ".join(words[:6]))
        name = words[1]
        layers = set()
        for index, word in enumerate(words[:-1]):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.add(words[index + 1])
        self.via_layers[name] = layers
        self.via_text[name] = " ".join(words[2:-1])

    def component(self, words):
        if words[0] != "-" or len(words) < 4:
            self.fail("unreadable component: %s" % " ".join(words[:6]))
        name, master = words[1], words[2]
        if master not in self.masters:
            return
        status = location = orient = None
        for index, word in enumerate(words):
            if word in PLACEMENT and words[index - 1] == "+":
                status = word
                if word != "UNPLACED":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        self.fail("unreadable location of %s" % name)
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
        self.macros[name] = (master, status, location, orient)

    # special nets, token by token, since one net can run to a hundred thousand lines

    def start_nets(self):
        self.net = None
        self.state = "between"
        self.plus = False
        self.wire = []

    def end_nets(self):
        if self.net is not None:
            self.fail("special net %s has no closing semicolon" % self.net)

    def net_token(self, token):
        if self.state == "between":
            if token != "-":
                self.fail("special nets: expected a net, found %s" % token)
            self.state = "name"
        elif self.state == "name":
            self.net = token
            self.use = None
            self.shapes = []
            self.state = "header"
        elif token == ";":
            self.flush_wire()
            self.close_net()
        elif self.plus:
            self.plus = False
            self.net_keyword(token)
        elif token == "+":
            self.plus = True
        elif self.state == "wire":
            if token == "NEW":
                self.flush_wire()
            else:
                self.wire.append(token)
        elif self.state == "use":
            self.use = token
            self.state = "attribute"
        elif self.state == "shield":
            self.state = "wire"

    def net_keyword(self, keyword):
        if self.state == "wire" and keyword in WIRE_OPTIONS:
            self.wire.extend(["+", keyword])
            return
        self.flush_wire()
        if keyword in WIRING:
            self.state = "shield" if keyword == "SHIELD" else "wire"
        elif keyword in ("RECT", "POLYGON", "VIA"):
            self.state = "wire"
            self.wire.append(keyword)
        elif keyword == "USE":
            self.state = "use"
        else:
            self.state = "attribute"

    def flush_wire(self):
        if self.wire:
            self.shapes.append(self.wire)
        self.wire = []

    def close_net(self):
        self.found["SPECIALNETS"] += 1
        if self.use in ("POWER", "GROUND") or self.net in self.supplies:
            self.supply_nets.add(self.net)
            for wire in self.shapes:
                self.routing(wire)
        self.net = None
        self.shapes = []
        self.state = "between"

    def point(self, words, index, last):
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            self.fail("net %s: unreadable point %s" % (self.net, " ".join(words[index:end + 1])))
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = None if len(values) == 2 else values[2]
        return (x, y), extension, end + 1

    def add_via(self, name, spot, shape, mask):
        if name not in self.via_layers:
            self.fail("net %s: via %s is defined neither in the DEF nor in a LEF given" % (self.net, name))
        if self.layer in self.via_layers[name]:
            self.vias[(self.net, name, spot, shape, mask)] += 1

    def add_wire(self, layer, width, points, shape, mask, style):
        if layer == self.layer:
            if len(points) == 2:
                points = sorted(points)
            self.wires[(self.net, layer, width, tuple(points), shape, mask, style)] += 1

    def routing(self, words):
        options = {}
        plain = []
        index = 0
        while index < len(words):
            if words[index] == "+":
                options[words[index + 1]] = words[index + 2]
                index += 3
            else:
                plain.append(words[index])
                index += 1
        shape = options.get("SHAPE")
        mask = options.get("MASK")
        style = options.get("STYLE")
        if len(plain) < 2:
            self.fail("net %s: unreadable wiring %s" % (self.net, " ".join(words)))

        if plain[0] == "RECT":
            corners = []
            index = 2
            for _ in range(2):
                corner, _, index = self.point(plain, index, (0, 0))
                corners.append(corner)
            self.add_wire(plain[1], "RECT", corners, shape, mask, style)
            return
        if plain[0] == "POLYGON":
            corners = []
            index = 2
            last = (0, 0)
            while index < len(plain):
                last, _, index = self.point(plain, index, last)
                corners.append(last)
            self.add_wire(plain[1], "POLYGON", corners, shape, mask, style)
            return
        if plain[0] == "VIA":
            name = plain[1]
            index = 2 if plain[2] == "(" else 3
            while index < len(plain):
                spot, _, index = self.point(plain, index, (0, 0))
                self.add_via(name, spot, shape, mask)
            return

        layer, width = plain[0], plain[1]
        last = None
        points = vias = 0
        index = 2
        while index < len(plain):
            word = plain[index]
            if word == "(":
                spot, _, index = self.point(plain, index, last or (0, 0))
                if last is not None:
                    self.add_wire(layer, width, [last, spot], shape, mask, style)
                last = spot
                points += 1
            elif word == "MASK":
                index += 2
            elif word == "DO":
                self.fail("net %s: via arrays are not read" % self.net)
            else:
                if last is None:
                    self.fail("net %s: via %s has no location" % (self.net, word))
                self.add_via(word, last, shape, mask)
                vias += 1
                others = self.via_layers[word] - {layer}
                metals = [name for name in others if name.startswith(("met", "li"))]
                if len(metals) == 1:
                    layer = metals[0]
                index += 1
        if points == 1 and not vias:
            self.add_wire(layer, width, [last], shape, mask, style)


def describe_wire(key):
    net, layer, width, points, shape, mask, style = key
    text = "%s %s %s" % (net, layer, width)
    if shape:
        text += " " + shape
    if mask:
        text += " MASK " + mask
    if style:
        text += " STYLE " + style
    return text + " " + " ".join("( %d %d )" % point for point in points)


def describe_via(key):
    net, name, spot, shape, mask = key
    text = "%s %s" % (net, name)
    if shape:
        text += " " + shape
    if mask:
        text += " MASK " + mask
    return text + " ( %d %d )" % spot


def describe_macro(entry):
    master, status, location, orient = entry
    if location is None:
        return "%s %s" % (master, status)
    return "%s %s ( %d %d ) %s" % (master, status, location[0], location[1], orient)


def compare_counts(kind, describe, first, second, labels):
    lines = []
    for key in sorted(set(first) | set(second), key=describe):
        if first[key] == second[key]:
            continue
        if not second[key]:
            where = "only in %s" % labels[0]
        elif not first[key]:
            where = "only in %s" % labels[1]
        else:
            where = "%d in %s, %d in %s" % (first[key], labels[0], second[key], labels[1])
        lines.append("%s %s: %s" % (kind, describe(key), where))
    return lines


def compare(first, second, labels):
    lines = []
    for name in sorted(set(first.macros) | set(second.macros)):
        if name not in second.macros:
            lines.append("macro %s: only in %s" % (name, labels[0]))
        elif name not in first.macros:
            lines.append("macro %s: only in %s" % (name, labels[1]))
        elif first.macros[name] != second.macros[name]:
            lines.append("macro %s: %s %s, %s %s" % (name, labels[0], describe_macro(first.macros[name]),
                                                    labels[1], describe_macro(second.macros[name])))

    for net in sorted(first.supply_nets ^ second.supply_nets):
        where = labels[0] if net in first.supply_nets else labels[1]
        lines.append("supply net %s: only in %s" % (net, where))

    lines += compare_counts("wire", describe_wire, first.wires, second.wires, labels)
    lines += compare_counts("via", describe_via, first.vias, second.vias, labels)

    used = {key[1] for key in first.vias} | {key[1] for key in second.vias}
    for name in sorted(used):
        if first.via_text.get(name) != second.via_text.get(name):
            lines.append("via definition %s: differs" % name)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="The exit status is 0 when nothing differs, "
                                     "1 when something does, and 2 when a file cannot be read or gives nothing "
                                     "to compare.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("revised", help="DEF of the layout that must keep the base's macros and grid")
    parser.add_argument("--labels", nargs=2, default=["base", "eco"], metavar=("BASE", "REVISED"))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose CLASS BLOCK macros are compared and whose vias are known")
    parser.add_argument("--master", action="append", default=[SRAM], help="a further macro master")
    parser.add_argument("--layer", default="met4", help="grid layer to compare")
    parser.add_argument("--supply", nargs="+", default=list(SUPPLIES), help="special nets that must be present")
    args = parser.parse_args()

    masters = set(args.master)
    lef_vias = {}
    layouts = []
    try:
        for path in args.lef:
            if not os.path.isfile(path):
                raise DefError("%s: no such file" % path)
            read_lef(path, masters, lef_vias)
        for path in (args.base, args.revised):
            layout = Layout(path, masters, lef_vias, set(args.supply))
            layout.read(args.layer)
            layouts.append(layout)
    except (DefError, ValueError, IndexError, OSError) as error:
        print("compare_layouts: cannot compare: %s" % error)
        return 2

    lines = compare(layouts[0], layouts[1], args.labels)
    for line in lines:
        print(line)
    base = layouts[0]
    print("compare_layouts: %d macros, %d %s wires and %d vias to %s on %s compared, %d differences"
          % (len(base.macros), sum(base.wires.values()), args.layer, sum(base.vias.values()), args.layer,
             " and ".join(sorted(base.supply_nets)), len(lines)))
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
