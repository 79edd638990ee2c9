#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_assertion.py    registers reached by a reset that does not clear them
# ------------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import json
import re
import sys

# Cells whose output bit i depends on input bit i alone
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}

# Registers: (async control ports, data and enable ports)
REGISTERS = {
    "$dff":      ((), ("D",)),
    "$dffe":     ((), ("D", "EN")),
    "$sdff":     ((), ("D", "SRST")),
    "$sdffe":    ((), ("D", "EN", "SRST")),
    "$sdffce":   ((), ("D", "EN", "SRST")),
    "$adff":     (("ARST",), ("D",)),
    "$adffe":    (("ARST",), ("D", "EN")),
    "$aldff":    (("ALOAD",), ("D", "AD")),
    "$aldffe":   (("ALOAD",), ("D", "EN", "AD")),
    "$dffsr":    (("SET", "CLR"), ("D",)),
    "$dffsre":   (("SET", "CLR"), ("D", "EN")),
    "$dlatch":   ((), ("D", "EN")),
    "$adlatch":  (("ARST",), ("D", "EN")),
    "$dlatchsr": (("SET", "CLR"), ("D", "EN")),
}

COMBINATIONAL = {
    "$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$neg",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
}


def fail(message):
    print(f"reset-assertion: {message}")
    sys.exit(1)


class Design:
    def __init__(self, path, top, clock_gate, constants):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if top not in data.get("modules", {}):
            fail(f"no module {top} in {path}")
        self.modules = data["modules"]
        module = self.modules[top]

        # Port bits and names
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.constant = {}
        for name, value in constants.items():
            if name not in self.ports:
                fail(f"no port {name} to hold at {value}")
            for bit in self.ports[name]:
                self.constant[bit] = value
        self.net_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.net_names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

        # Cells by kind
        self.logic = []
        self.elements = []
        self.gates = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in COMBINATIONAL:
                self.logic.append(cell)
            elif kind in REGISTERS:
                self.elements.append(self.register(name, cell))
            elif kind == "$memwr_v2":
                self.elements.append(self.memory_write(cell))
            elif kind == "$memrd_v2":
                self.memory_read(name, cell)
            elif kind == clock_gate:
                self.gates.append((name, cell))
            elif not kind.startswith("$") and kind in self.modules:
                self.elements.append(self.macro(name, cell))
            else:
                fail(f"cell {name} of type {kind} is not understood")

        self.propagate_constants()
        self.build_fanout()

    # --------------------------------------------------------------------------
    # Elements
    # --------------------------------------------------------------------------

    def register(self, name, cell):
        controls, inputs = REGISTERS[cell["type"]]
        links = cell["connections"]
        label = name[len("$driver$"):] if name.startswith("$driver$") else self.name_of(links["Q"])
        return {
            "name": label,
            "kind": "register",
            "controls": [bit for port in controls for bit in links[port]],
            "inputs": {port: links[port] for port in inputs},
            "clock": links.get("CLK", [None])[0],
            "outputs": links["Q"],
        }

    def memory_write(self, cell):
        links = cell["connections"]
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        return {
            "name": memory,
            "kind": "memory",
            "controls": [],
            "inputs": {port: links[port] for port in ("EN", "ADDR", "DATA")},
            "clock": links["CLK"][0],
            "outputs": [],
        }

    def memory_read(self, name, cell):
        links = cell["connections"]
        if int(cell["parameters"]["CLK_ENABLE"], 2):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            self.elements.append({
                "name": f"{memory} read port",
                "kind": "memory",
                "controls": links.get("ARST", []),
                "inputs": {port: links[port] for port in ("EN", "ADDR")},
                "clock": links["CLK"][0],
                "outputs": links["DATA"],
            })
        else:
            # An asynchronous read is logic from the address to the data
            self.logic.append({"type": "$memrd_v2", "connections": {"A": links["ADDR"], "Y": links["DATA"]}})

    def macro(self, name, cell):
        ports = self.modules[cell["type"]]["ports"]
        links = cell["connections"]
        return {
            "name": name,
            "kind": "macro",
            "controls": [],
            "inputs": {port: bits for port, bits in links.items() if ports[port]["direction"] == "input"},
            "clock": None,
            "outputs": [bit for port, bits in links.items() if ports[port]["direction"] != "input" for bit in bits],
        }

    def name_of(self, bits):
        names = [name for bit in bits for name in self.net_names.get(bit, [])]
        if not names:
            return f"net {bits[0]}"
        return re.sub(r"\[\d+\]$", "", max(names, key=lambda name: (name.count("."), -len(name))))

    # --------------------------------------------------------------------------
    # Constants held in functional mode
    # --------------------------------------------------------------------------

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constant.get(bit)

    def propagate_constants(self):
        changed = True
        while changed:
            changed = False
            for cell in self.logic:
                for bit, value in self.evaluate(cell):
                    if isinstance(bit, int) and self.constant.get(bit) is None:
                        self.constant[bit] = value
                        changed = True

    def evaluate(self, cell):
        kind = cell["type"]
        links = cell["connections"]
        out = links.get("Y", [])
        if kind == "$not":
            value = self.value(links["A"][0]) if len(links["A"]) == 1 else None
            return [(out[0], 1 - value)] if value is not None and len(out) == 1 else []
        if kind in ("$and", "$logic_and", "$or", "$logic_or") and len(links["A"]) == 1 and len(links["B"]) == 1:
            values = [self.value(links["A"][0]), self.value(links["B"][0])]
            dominant = 0 if kind in ("$and", "$logic_and") else 1
            if dominant in values:
                return [(out[0], dominant)] + [(bit, 0) for bit in out[1:]]
            if None not in values:
                return [(out[0], 1 - dominant)] + [(bit, 0) for bit in out[1:]]
        if kind == "$mux":
            select = self.value(links["S"][0])
            if select is not None:
                chosen = links["B"] if select else links["A"]
                return [(bit, self.value(source)) for bit, source in zip(out, chosen)
                        if self.value(source) is not None]
        return []

    # --------------------------------------------------------------------------
    # Combinational fan-out, bit by bit
    # --------------------------------------------------------------------------

    def build_fanout(self):
        self.fanout = collections.defaultdict(set)
        for cell in self.logic:
            for source, target in self.arcs(cell):
                if isinstance(source, int) and isinstance(target, int) and self.value(target) is None:
                    self.fanout[source].add(target)

    def arcs(self, cell):
        kind = cell["type"]
        links = cell["connections"]
        out = links["Y"]
        if kind in BITWISE:
            for name in ("A", "B"):
                bits = links.get(name, [])
                for index, target in enumerate(out):
                    if index < len(bits):
                        yield bits[index], target
                    elif bits and cell.get("parameters", {}).get(f"{name}_SIGNED", "0").strip("0"):
                        yield bits[-1], target
            return
        if kind == "$mux":
            select = self.value(links["S"][0])
            for index, target in enumerate(out):
                if select != 1:
                    yield links["A"][index], target
                if select != 0:
                    yield links["B"][index], target
                if select is None:
                    yield links["S"][0], target
            return
        if kind == "$pmux":
            width = len(out)
            cases = len(links["S"])
            for index, target in enumerate(out):
                yield links["A"][index], target
                for case in range(cases):
                    yield links["B"][case * width + index], target
                for bit in links["S"]:
                    yield bit, target
            return
        sources = [bit for port, bits in links.items() if port != "Y" for bit in bits]
        for target in out:
            for source in sources:
                yield source, target

    def reach(self, starts):
        seen = set(bit for bit in starts if isinstance(bit, int))
        work = list(seen)
        while work:
            bit = work.pop()
            for target in self.fanout.get(bit, ()):
                if target not in seen:
                    seen.add(target)
                    work.append(target)
        return seen

    # --------------------------------------------------------------------------
    # Reset reach
    # --------------------------------------------------------------------------

    def cleared_by(self, port):
        """Elements whose asynchronous clear the port reaches, and the bits its assertion moves"""
        cleared = set()
        starts = list(self.ports[port])
        while True:
            wave = self.reach(starts)
            newly = [index for index, element in enumerate(self.elements)
                     if index not in cleared and any(bit in wave for bit in element["controls"])]
            if not newly:
                return cleared, wave
            for index in newly:
                cleared.add(index)
                starts.extend(self.elements[index]["outputs"])

    def unharmed(self, index, cleared):
        """Cleared with the reset, or holding nothing that any reset defines"""
        return index in cleared or not self.elements[index]["controls"]

    def gate_is_safe(self, gate, cleared, seen=()):
        """A runt pulse does no harm where every load of the gated clock is unharmed"""
        gated = gate["connections"]["gated_clk"][0]
        loads = [index for index, element in enumerate(self.elements) if element["clock"] == gated]
        if not all(self.unharmed(index, cleared) for index in loads):
            return False
        for name, other in self.gates:
            if other["connections"]["clk"][0] == gated and name not in seen:
                if not self.gate_is_safe(other, cleared, seen + (name,)):
                    return False
        return True

    def uncleared_sinks(self, port):
        cleared, wave = self.cleared_by(port)
        found = collections.OrderedDict()
        unreset = set()
        for index, element in enumerate(self.elements):
            if index in cleared:
                continue
            pins = [pin for pin, bits in element["inputs"].items() if any(bit in wave for bit in bits)]
            if element["clock"] in wave:
                pins.append("CLK")
            if not pins:
                continue
            if not element["controls"]:
                unreset.add(element["name"])
                continue
            found.setdefault(element["name"], (element["kind"], set()))[1].update(pins)
        for name, gate in self.gates:
            if gate["connections"]["enable"][0] not in wave:
                continue
            if self.gate_is_safe(gate, cleared):
                unreset.add(name)
            else:
                found[name] = ("clock gate", {"enable"})
        return cleared, found, unreset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flattened design written by Yosys as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="reset input ports")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--clock-gate", default="clock_gate", help="clock gate wrapper, kept as a black box")
    parser.add_argument("--first-stage", nargs="*", default=[],
                        help="synchronizer first stages that may take a reset's assertion, as patterns")
    args = parser.parse_args()

    constants = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {entry} is not PORT=0 or PORT=1")
        constants[name] = int(value)
    try:
        design = Design(args.design, args.top, args.clock_gate, constants)
    except (KeyError, IndexError, ValueError) as error:
        fail(f"cannot follow {args.design}: {error!r}")

    for port in args.reset:
        if port not in design.ports:
            fail(f"no reset port {port} on {args.top}")
    matched = {pattern: 0 for pattern in args.first_stage}
    faults = 0

    for port in args.reset:
        cleared, found, unreset = design.uncleared_sinks(port)
        listed = []
        stages = 0
        for name, (kind, pins) in found.items():
            patterns = [pattern for pattern in args.first_stage if fnmatch.fnmatchcase(name, pattern)]
            for pattern in patterns:
                matched[pattern] += 1
            if kind == "register" and patterns:
                stages += 1
                continue
            listed.append(f"  {kind:<10}  {name} ({', '.join(sorted(pins))})")
        names = {design.elements[index]["name"] for index in cleared}
        print(f"{port}: clears {len(names)} registers and reaches {stages} synchronizer first stages, "
              f"{len(unreset)} registers, memories and clock gates without a reset, "
              f"and {len(listed)} sinks that it does not clear")
        for line in sorted(listed):
            print(line)
        faults += len(listed)

    unused = [pattern for pattern, count in matched.items() if count == 0]
    if unused:
        fail(f"first-stage patterns that match no reached register: {' '.join(unused)}")
    if faults:
        fail(f"{faults} registers or clock gates take a reset's assertion that does not clear them")
    print("reset-assertion: every register and clock gate that a reset's assertion reaches is cleared by it")


if __name__ == "__main__":
    main()
