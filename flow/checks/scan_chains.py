#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py    trace scan chains through a flat netlist
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader

CLOCKS = ["core_clk", "conv_clk"]
CLOCK_DEPTH = 64


class Tracer:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.drivers = {}
        for name, (cell_name, connections) in design.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            for pin in cell.outputs:
                net = design.pin_net(name, pin)
                if net is not None:
                    self.drivers[net] = (name, pin)
        self.scan_outputs = {design.net(port): port for port, direction in design.ports.items()
                             if direction == "output" and port.startswith("scan_out[")}

    def cell(self, instance):
        return self.cells.get(self.design.instances[instance][0])

    def reached(self, net, inverted):
        """Scan data pins and scan outputs that net reaches through buffers and inverters"""
        found, stack, seen = [], [(net, inverted)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inverted))
            for instance, pin in self.design.loads.get(net, []):
                cell = self.cell(instance)
                if cell is None:
                    continue
                if pin == cell.scan_in:
                    found.append(("flop", instance, inverted))
                follows = cell.follows()
                if follows and pin == follows[0]:
                    output = self.design.pin_net(instance, follows[1])
                    if output is not None:
                        stack.append((output, inverted ^ follows[2]))
        return found

    def clock_root(self, instance):
        """Clock port behind a register, through buffers, inverters and clock gates"""
        net = self.design.pin_net(instance, self.cell(instance).clock)
        for _ in range(CLOCK_DEPTH):
            if net is None:
                return None
            if self.design.ports.get(net) == "input":
                return net
            if net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            cell = self.cell(driver)
            follows = cell.follows()
            if follows and pin == follows[1]:
                net = self.design.pin_net(driver, follows[0])
            elif pin == cell.gate_output:
                net = self.design.pin_net(driver, cell.gate_clock)
            else:
                return None
        return None

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], the chain's inversion and its faults"""
        start = self.design.net(f"scan_in[{index}]")
        target = f"scan_out[{index}]"
        flops, seen = [], set()
        found = self.reached(start, False)
        while True:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            if not found:
                return flops, False, f"breaks {where}"
            if len(found) > 1:
                names = ", ".join(name for _, name, _ in found[:4])
                return flops, False, f"branches {where} to {names}"
            kind, name, inverted = found[0]
            if kind == "port":
                if name != target:
                    return flops, inverted, f"ends at {name} instead of {target}"
                return flops, inverted, None
            if name in seen:
                return flops, inverted, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            cell = self.cell(name)
            found = []
            for pin, pin_inverts in cell.scan_out.items():
                net = self.design.pin_net(name, pin)
                if net is not None:
                    found.extend(self.reached(net, inverted ^ pin_inverts))


def read_chain_file(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[5]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(reader.plain(fields[0]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="turtledove_exc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="CLOCK:COUNT ... in scan_in order")
    parser.add_argument("--chain-file")
    parser.add_argument("--package", required=True)
    arguments = parser.parse_args()

    design = reader.Netlist(arguments.netlist, arguments.top)
    cells = reader.read_liberty(arguments.liberty)
    tracer = Tracer(design, cells)

    planned = []
    for entry in arguments.plan.split():
        clock, count = entry.split(":")
        planned.extend([clock] * int(count))

    # ------------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------------

    faults = []
    chains = []
    for index, clock in enumerate(planned):
        flops, inverted, fault = tracer.chain(index)
        roots = {tracer.clock_root(flop) for flop in flops}
        root = roots.pop() if len(roots) == 1 else None
        if fault:
            faults.append(f"chain {index} {fault} ({len(flops)} flops traced)")
        elif not flops:
            faults.append(f"chain {index} holds no flop")
        elif root is None:
            faults.append(f"chain {index} mixes clocks or has an untraced clock")
        elif root != clock:
            faults.append(f"chain {index} is on {root}, {clock} planned")
        chains.append((index, root or "?", flops, inverted))

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverts':<7}  first and last flop")
    for index, root, flops, inverted in chains:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "-"
        print(f"{index:>5}  {root:<9} {len(flops):>6}  {'yes' if inverted else 'no':<7}  {ends}")

    # ------------------------------------------------------------------------------
    # Coverage
    # ------------------------------------------------------------------------------

    on_chain = {flop for _, _, flops, _ in chains for flop in flops}
    scan_flops = [name for name, (cell, _) in design.instances.items()
                  if cells.get(cell) is not None and cells[cell].scan_in]
    left_out = sorted(set(scan_flops) - on_chain)
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")
    if left_out:
        faults.append(f"{len(left_out)} scan flops are on no chain, such as {', '.join(left_out[:3])}")

    # ------------------------------------------------------------------------------
    # Stitching record
    # ------------------------------------------------------------------------------

    if arguments.chain_file:
        recorded = read_chain_file(arguments.chain_file)
        if sorted(recorded) != list(range(len(planned))):
            faults.append(f"{arguments.chain_file} lists chains {sorted(recorded)}")
        for index, root, flops, _ in chains:
            entry = recorded.get(index)
            if entry is None:
                continue
            if entry["length"] != len(flops) or entry["flops"] != flops:
                difference = next((position for position, (a, b) in
                                   enumerate(zip(entry["flops"], flops)) if a != b),
                                  min(len(flops), len(entry["flops"])))
                faults.append(f"chain {index} has {len(flops)} flops, the stitching record "
                              f"{entry['length']}, first difference at position {difference}")
            if entry["clock"] != root:
                faults.append(f"chain {index} is on {root}, the stitching record says {entry['clock']}")
        print(f"stitching record {arguments.chain_file} compared")

    # ------------------------------------------------------------------------------
    # Package for the testbench
    # ------------------------------------------------------------------------------

    def values(items):
        return "'{" + ", ".join(str(item) for item in items) + "}"

    with open(arguments.package, "w") as package:
        package.write(f"// Generated by flow/checks/scan_chains.py from {arguments.netlist}\n")
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = {values(len(c[2]) for c in chains)};\n")
        package.write(f"  localparam bit CHAIN_INVERTS [CHAINS] = {values(int(c[3]) for c in chains)};\n")
        package.write(f"  localparam int CHAIN_CLOCK [CHAINS] = "
                      f"{values(CLOCKS.index(c[1]) if c[1] in CLOCKS else 0 for c in chains)};\n")
        package.write("endpackage\n")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"{len(faults)} scan chain faults in {arguments.netlist}")
    print(f"{len(chains)} chains traced in {arguments.netlist}")


if __name__ == "__main__":
    main()
