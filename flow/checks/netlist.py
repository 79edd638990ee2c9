# ------------------------------------------------------------------------------
# netlist.py    flat Verilog netlist and Liberty pin reader
# ------------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = {}
        self.clock = None
        self.gate_clock = None
        self.gate_output = None

    def follows(self):
        """(input, output, inverts) for a buffer or an inverter, else None"""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        output, function = next(iter(self.outputs.items()))
        function = re.sub(r"[\s()]", "", function)
        if function == pin:
            return pin, output, False
        if function in (f"!{pin}", f"{pin}'"):
            return pin, output, True
        return None


def groups(text, kind):
    """(name, body) of each 'kind (name) { ... }' group, outermost only"""
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    braces = re.compile(r"[{}]")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        for brace in braces.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        yield match.group(1), text[match.end():brace.start()]
        position = brace.end()


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
            functional = body[:test.start()] if test else body
            for pin, pin_body in groups(functional, "pin"):
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = attribute(pin_body, "function") or ""
                if attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell.gate_clock = pin
                if attribute(pin_body, "clock_gate_out_pin") == "true":
                    cell.gate_output = pin
            for _, ff_body in groups(functional, "ff"):
                cell.clock = attribute(ff_body, "clocked_on")
            if test:
                for pin, pin_body in groups(body[test.start():], "pin"):
                    kind = attribute(pin_body, "signal_type")
                    if kind == "test_scan_in":
                        cell.scan_in = pin
                    elif kind == "test_scan_enable":
                        cell.scan_enable = pin
                    elif kind == "test_scan_out":
                        cell.scan_out[pin] = False
                    elif kind == "test_scan_out_inverted":
                        cell.scan_out[pin] = True
            cells[name] = cell
    return cells


def plain(name):
    """Net or instance name without Verilog or DEF escapes"""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path, top=None):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        self.parse(tokens, top)
        self.index()

    # ------------------------------------------------------------------------------
    # Parsing
    # ------------------------------------------------------------------------------

    def parse(self, tokens, top):
        position, found = 0, False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = plain(tokens[position + 1])
            end = tokens.index("endmodule", position)
            if top is None or name == top:
                self.module(tokens[position:end])
                found = True
                break
            position = end + 1
        if not found:
            raise ValueError(f"module {top} not found")

    def module(self, tokens):
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "supply0", "supply1", "tri", "reg"):
                continue
            elif head == "assign":
                self.assign(statement[1:])
            elif len(statement) > 2:
                self.instance(statement)

    def declare(self, statement):
        direction, rest = statement[0], statement[1:]
        width = None
        if rest and rest[0] == "wire":
            rest = rest[1:]
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = plain(name)
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def expression(self, tokens):
        """Bits of a connection, most significant first; None for a constant bit"""
        bits, position = [], 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token or token.isdigit():
                bits.append(None)
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                inside = tokens[position + 2:close]
                position = close + 1
                if ":" in inside:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = 1 if lsb >= msb else -1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    bits.append(f"{name}[{inside[0]}]")
                continue
            bits.append(name)
            position += 1
        return bits

    def assign(self, tokens):
        equal = tokens.index("=")
        left = self.expression(tokens[:equal])
        right = self.expression(tokens[equal + 1:])
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self, statement):
        cell, position = statement[0], 1
        if statement[position] == "#":
            depth, position = 0, position + 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = plain(statement[position])
        body = statement[position + 2:-1]
        connections, index = {}, 0
        while index < len(body):
            if body[index] == "." and index + 2 < len(body):
                pin = body[index + 1]
                depth, start = 1, index + 3
                end = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                connections[pin] = self.expression(body[start:end - 1])
                index = end
            else:
                index += 1
        self.instances[name] = (cell, connections)

    # ------------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------------

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, connections) in self.instances.items():
            for pin, bits in connections.items():
                if len(bits) != 1 or bits[0] is None:
                    continue
                net = self.net(bits[0])
                self.pins[(name, pin)] = net
                self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.net(port)] = ("port", port)

    def pin_net(self, instance, pin):
        return self.pins.get((instance, pin))
