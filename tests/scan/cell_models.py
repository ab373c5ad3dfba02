"""Behavioural Verilog models of standard cells, built from their Liberty functions."""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1
        else:
            raise ValueError("%s: cannot parse near token %d (%s)" % (path, position, name))
    return root


class Cell:
    """What the checks need of one cell: pin directions, function and sequential behaviour."""

    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.scan_data = None
        self.scan_enable = None
        self.gating = group.attributes.get("clock_gating_integrated_cell")
        self.gate_pins = {}
        for pin in group.children("pin"):
            name = pin.args[0]
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
            else:
                continue
            if "function" in pin.attributes:
                self.functions[name] = pin.attributes["function"]
            nextstate = pin.attributes.get("nextstate_type")
            if nextstate == "scan_in":
                self.scan_data = name
            elif nextstate == "scan_enable":
                self.scan_enable = name
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get("clock_gate_%s_pin" % role) == "true":
                    self.gate_pins[role] = name
        flops = group.children("ff")
        self.flop = flops[0] if flops else None
        latches = group.children("latch")
        self.latch = latches[0] if latches else None

    @property
    def is_flop(self):
        return self.flop is not None

    @property
    def is_scan_flop(self):
        return self.flop is not None and self.scan_data is not None and self.scan_enable is not None

    def clock(self):
        """The clock pin and whether the flop takes the rising edge."""
        clocked_on = self.flop.attributes["clocked_on"].replace(" ", "")
        if clocked_on.startswith("!"):
            return clocked_on[1:], False
        return clocked_on, True

    def flop_outputs(self):
        """Output pins that show the state, with True where they show it inverted."""
        state, inverse = self.flop.args[0], self.flop.args[1]
        found = {}
        for pin, function in self.functions.items():
            function = function.replace(" ", "")
            if function in (state, "(%s)" % state):
                found[pin] = False
            elif function in (inverse, "(%s)" % inverse, "!" + state):
                found[pin] = True
        return found

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell that is either, else None."""
        if self.flop or self.latch or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        pin = self.inputs[0]
        if function == pin:
            return "buffer"
        if function in ("!" + pin, "!(%s)" % pin, pin + "'"):
            return "inverter"
        return None


def load_cells(path):
    library = parse_liberty(path)
    cells = {}
    for top in library.groups:
        for group in top.children("cell"):
            cells[group.args[0]] = Cell(group)
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()'])")


def verilog_expression(function):
    """A Liberty function in Verilog: '!' and postfix quote are NOT, '&', '*' and a space are AND, '|' and '+' OR."""
    parts = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot translate Liberty function '%s'" % function)
        token = match.group(1)
        position = match.end()
        operand_start = token[0].isalnum() or token[0] == "_" or token in ("(", "!")
        if parts and operand_start and (parts[-1] not in ("~", "&", "|", "^", "(")):
            parts.append("&")
        if token == "!":
            parts.append("~")
        elif token in ("*", "&"):
            parts.append("&")
        elif token in ("+", "|"):
            parts.append("|")
        elif token == "'":
            parts[-1] = "~" + parts[-1]
        elif token in ("0", "1"):
            parts.append("1'b" + token)
        else:
            parts.append(token)
    return " ".join(parts)


def async_control(expression):
    """The pin and active level of a one-literal clear or preset such as '!RESET_B'."""
    text = expression.replace(" ", "").strip("()")
    if re.fullmatch(r"![A-Za-z_][A-Za-z0-9_]*", text):
        return text[1:], 0
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return text, 1
    raise ValueError("asynchronous control '%s' is not a single pin" % expression)


# flip-flops update in the non-blocking region and the clock tree is continuous assignments,
# so a netlist with clock buffers and clock gates shifts without races at zero delay
def flop_body(cell):
    flop = cell.flop
    state, inverse = flop.args[0], flop.args[1]
    clock, rising = cell.clock()
    events = ["%s %s" % ("posedge" if rising else "negedge", clock)]
    branches = []
    for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if attribute in flop.attributes:
            pin, level = async_control(flop.attributes[attribute])
            events.append("%s %s" % ("posedge" if level else "negedge", pin))
            branches.append((pin, level, value))
    if len(branches) == 2:
        raise ValueError("%s: flip-flops with both clear and preset are not modelled" % cell.name)

    lines = ["    reg %s;" % state, "    wire %s;" % inverse, "",
             "    assign %s = ~%s;" % (inverse, state), "",
             "    always @(%s) begin" % " or ".join(events)]
    keyword = "if"
    for pin, level, value in branches:
        lines.append("        %s (%s === 1'b%d)" % (keyword, pin, level))
        lines.append("            %s <= %s;" % (state, value))
        # an unknown clear or preset leaves the state unknown, as the cell would
        lines.append("        else if (%s !== 1'b%d)" % (pin, 1 - level))
        lines.append("            %s <= 1'bx;" % state)
        keyword = "else if"
    if branches:
        lines.append("        else")
    lines.append("            %s <= %s;" % (state, verilog_expression(flop.attributes["next_state"])))
    lines.append("    end")
    return lines


def latch_body(cell):
    latch = cell.latch
    state, inverse = latch.args[0], latch.args[1]
    if "clear" in latch.attributes or "preset" in latch.attributes:
        raise ValueError("%s: latches with clear or preset are not modelled" % cell.name)
    return ["    reg %s;" % state, "    wire %s;" % inverse, "",
            "    assign %s = ~%s;" % (inverse, state), "",
            "    always @(*) begin",
            "        if (%s)" % verilog_expression(latch.attributes["enable"]),
            "            %s = %s;" % (state, verilog_expression(latch.attributes["data_in"])),
            "    end"]


def gate_body(cell):
    pins = cell.gate_pins
    clock = pins["clock"]
    enable = pins["enable"]
    test = pins.get("test")
    if cell.gating in ("latch_posedge", "latch_posedge_precontrol", "latch_posedge_postcontrol"):
        latched = "%s | %s" % (enable, test) if test and cell.gating.endswith("precontrol") else enable
        opened = "enable_latch | %s" % test if test and cell.gating.endswith("postcontrol") else "enable_latch"
        return ["    reg enable_latch;", "",
                "    // the latch is open while the clock is low, so the enable is held through the high phase",
                "    always @(%s) begin" % " or ".join([clock, enable] + ([test] if test else [])),
                "        if (!%s)" % clock,
                "            enable_latch = %s;" % latched,
                "    end", "",
                "    assign %s = %s & (%s);" % (pins["out"], clock, opened)]
    raise ValueError("%s: clock gate type %s is not modelled" % (cell.name, cell.gating))


def module_text(cell):
    ports = ["    input  wire %s" % pin for pin in cell.inputs]
    if cell.gating:
        body = gate_body(cell)
        ports += ["    output wire %s" % pin for pin in cell.outputs]
    else:
        body = []
        if cell.flop:
            body = flop_body(cell)
        elif cell.latch:
            body = latch_body(cell)
        ports += ["    output wire %s" % pin for pin in cell.outputs]
        assigns = ["    assign %s = %s;" % (pin, verilog_expression(cell.functions[pin]))
                   for pin in cell.outputs if pin in cell.functions]
        missing = [pin for pin in cell.outputs if pin not in cell.functions]
        if missing:
            raise ValueError("%s: output %s has no function" % (cell.name, ", ".join(missing)))
        if body and assigns:
            body.append("")
        body += assigns
    lines = ["module %s (" % cell.name, ",\n".join(ports), ");", ""] + body + ["", "endmodule", ""]
    if not ports:
        lines = ["module %s;" % cell.name, "endmodule", ""]
    return "\n".join(lines)


def write_models(cells, names, path, empty=()):
    """Write models of the named cells to path; names in empty get a module without ports."""
    with open(path, "w") as handle:
        handle.write("// written by tests/scan/cell_models.py from the Liberty functions\n\n")
        for name in sorted(names):
            handle.write(module_text(cells[name]))
            handle.write("\n")
        for name in sorted(empty):
            handle.write("module %s;\nendmodule\n\n" % name)
