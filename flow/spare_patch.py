#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_patch.py    successor hold mapped onto spare cells
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import MASK, Netlist, compile_function, Prover, endpoint_net, endpoints, is_spare, read_liberty, simulate  # noqa: E402

# Layers that the change may route on; every other layer is held
LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}

# Fanout limit of the sign-off constraints
MAX_FANOUT = 8


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Layout facts from the DEF
# ------------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    layers = {}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", match.group(2)))
        used |= {via.split("_")[0] for via in re.findall(r"\) (Via\w+|TopVia\w+)", match.group(2))}
        layers[match.group(1).replace("\\", "")] = used
    return places, layers


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ------------------------------------------------------------------------------
# Nets found by function
# ------------------------------------------------------------------------------

class Finder:
    def __init__(self, base, target, base_signature, target_signature):
        self.base = base
        self.target = target
        self.base_signature = base_signature
        self.target_signature = target_signature

    def register(self, netlist, prefix):
        found = [name for name in netlist.instances if name.startswith(prefix) and netlist.kind(name) == "flop"]
        if len(found) != 1:
            raise Fault(f"{len(found)} registers named {prefix}*")
        return found[0]

    def fanin(self, netlist, net, depth):
        nets = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = netlist.driver.get(current)
                if driver is None or netlist.kind(driver[0]) != "logic":
                    continue
                for pin, other in netlist.instances[driver[0]][1].items():
                    if other != current and other not in nets and pin in netlist.library[netlist.instances[driver[0]][0]]["inputs"]:
                        nets.append(other)
                        following.append(other)
            frontier = following
        return nets

    def base_equal(self, value):
        return [net for net, signature in self.base_signature.items()
                if signature == value and (net in self.base.driver or net in self.base.inputs)
                and not is_spare(self.base.driver.get(net, ("",))[0])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed ECO revision")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the twice-patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO revision")
    parser.add_argument("--hold", default="scan_en=0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    target = Netlist(args.patched, library)
    held = {}
    for item in filter(None, args.hold.split(",")):
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    base_signature = simulate(base, held, args.seed)
    target_signature = simulate(target, held, args.seed)
    finder = Finder(base, target, base_signature, target_signature)
    places, wire_layers = read_def(args.def_file)

    def pins(netlist, instance):
        return netlist.instances[instance][1]

    def value(net):
        return base_signature[net]

    # --------------------------------------------------------------------------
    # Attach points of the ECO revision
    # --------------------------------------------------------------------------

    write_phase = pins(base, finder.register(base, "u_adapt_engine.u_loop.loop_write$"))["Q"]
    block_start = pins(base, finder.register(base, "u_adapt_engine.block_start$"))["Q"]
    guard_registers = [finder.register(base, f"u_control.clip_guard[{bit}]$") for bit in range(5)]
    guard_enable = pins(base, guard_registers[4])["Q"]
    guard_reset = pins(base, guard_registers[4])["RESET_B"]
    loop_reset = pins(base, finder.register(base, "u_adapt_engine.u_loop.loop_write$"))["RESET_B"]

    # Table write enable of the ECO revision: write_phase & ~(enable & clipped).
    # The patch makes it either in one gate behind the enable, with an input
    # of the inverted write phase, or as an AND of the write phase with the
    # own skip ~(enable & clipped) of the gate behind the enable.
    def outputs(instance):
        master, connections = base.instances[instance]
        return [connections[pin] for pin in library[master]["outputs"] if pin in connections]

    def inputs(instance):
        master, connections = base.instances[instance]
        return [(pin, connections[pin]) for pin in library[master]["inputs"] if pin in connections]

    table_write = None
    own_skip = None
    for load, _ in base.loads[guard_enable]:
        if base.kind(load) != "logic":
            continue
        for net in outputs(load):
            for _, other in inputs(load):
                if other in (guard_enable, write_phase):
                    continue
                if value(net) == value(write_phase) & ~(value(guard_enable) & value(other)) & MASK:
                    table_write = net
                    clipped = other
                    write_gate_cell = load
            if table_write is not None or value(net) | value(guard_enable) != MASK:
                continue
            for second, _ in base.loads[net]:
                if base.kind(second) != "logic":
                    continue
                for output in outputs(second):
                    if value(output) == value(write_phase) & value(net):
                        table_write = output
                        own_skip = net
                        clipped = net
                        write_gate_cell = second
    if table_write is None:
        raise Fault("no net of the ECO revision is its table write enable")

    # The gate's input that carries the write phase, inverted in the one-gate
    # form, takes the successor term, which keeps the late compare off the
    # new cells
    # In the AND form the own-skip input takes it instead where the write
    # phase's net has wires above Metal3, which a metal-only change keeps.
    block_pin = None
    skip_pin = False
    block_value = value(write_phase) if own_skip else MASK & ~value(write_phase)
    for pin, net in inputs(write_gate_cell):
        if value(net) == block_value:
            block_pin = (pin, net)
    if block_pin is None:
        raise Fault(f"{write_gate_cell} has no input of the write phase")
    if own_skip and not wire_layers.get(block_pin[1], set()) <= LOW_LAYERS:
        for pin, net in inputs(write_gate_cell):
            if net == own_skip:
                block_pin = (pin, net)
                skip_pin = True
    if not wire_layers.get(block_pin[1], set()) <= LOW_LAYERS:
        raise Fault(f"{block_pin[1]} has wires on {sorted(wire_layers[block_pin[1]] - LOW_LAYERS)}")

    # Load enable of CLIP_GUARD: D follows Q whenever it is 0. A write is too
    # rare for random patterns, so each candidate is judged by SAT.
    prover = Prover(base, target, held)

    def unsatisfiable(build):
        encode, new_variable, clauses = prover.encoder()
        build(encode, new_variable, clauses)
        answer = prover.solve(clauses)
        if answer is None:
            raise Fault("a SAT query ran out of budget")
        return not answer

    def differs(encode, new_variable, clauses, left, right):
        out = new_variable()
        clauses.extend([[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]])
        return out

    guard_data = [pins(base, name)["D"] for name in guard_registers]
    guard_outputs = [pins(base, name)["Q"] for name in guard_registers]
    load_enable = None
    qualified = []
    # Either polarity of a net can be the enable, since the patch may keep
    # only its complement
    def polar(encode, net, inverted):
        literal = encode("base", net)
        return -literal if inverted else literal

    for net in finder.fanin(base, guard_data[4], 4):
        if net in (guard_data[4], guard_outputs[4]) or net in CONSTANT_NAMES:
            continue
        for inverted in (False, True):

            def held_low(encode, new_variable, clauses, net=net, inverted=inverted):
                enable = polar(encode, net, inverted)
                change = [differs(encode, new_variable, clauses, encode("base", data), encode("base", output))
                          for data, output in zip(guard_data, guard_outputs)]
                clauses.append([-enable])
                clauses.append(change)

            def loads_data(encode, new_variable, clauses, net=net, inverted=inverted):
                clauses.append([polar(encode, net, inverted)])
                clauses.append([differs(encode, new_variable, clauses, encode("base", guard_data[4]),
                                        encode("base", guard_outputs[4]))])
                # Satisfiable means the register can load while the enable is 1
                clauses.append([new_variable()])

            if unsatisfiable(held_low) and not unsatisfiable(loads_data):
                qualified.append((net, inverted))

    # The enable itself implies every other net that qualifies, such as the
    # address decode in front of it
    def implies(first, second):
        def build(encode, new_variable, clauses):
            clauses.append([polar(encode, *first)])
            clauses.append([-polar(encode, *second)])
        return unsatisfiable(build)

    load_inverted = False
    for candidate in qualified:
        if all(implies(candidate, other) for other in qualified if other != candidate):
            load_enable, load_inverted = candidate
            break
    if load_enable is None:
        raise Fault(f"no load enable of CLIP_GUARD among {qualified}")

    # New registers of the twice-patched netlist
    successor_register = finder.register(target, "u_control.clip_guard[5]$")
    previous_register = finder.register(target, "u_adapt_engine.u_loop.previous_skip$")

    # CLIP_GUARD write data bit 5, from the patched register's cone
    successor_q_target = pins(target, successor_register)["Q"]
    successor_d_target = pins(target, successor_register)["D"]
    proven = []
    for net in finder.fanin(target, successor_d_target, 5):
        signature = target_signature.get(net, -1)
        for candidate in finder.base_equal(signature) + finder.base_equal(MASK ^ signature):
            if candidate in (load_enable, successor_q_target):
                continue

            def mux_differs(encode, new_variable, clauses, candidate=candidate):
                select = polar(encode, load_enable, load_inverted)
                data = encode("base", candidate)
                hold = encode("target", successor_q_target)
                mux = new_variable()
                clauses.extend([[-mux, -select, data], [-mux, select, hold], [mux, -select, -data], [mux, select, -hold]])
                clauses.append([differs(encode, new_variable, clauses, mux, encode("target", successor_d_target))])

            if candidate not in proven and unsatisfiable(mux_differs):
                proven.append(candidate)
        if len(proven) >= 6:
            break
    # A net without wires above Metal3 takes the new load on the lower layers
    # alone, so it comes first
    low = [net for net in proven if wire_layers.get(net, set()) <= LOW_LAYERS]
    write_data = (low or proven or [None])[0]
    if write_data is None:
        raise Fault("no net of the ECO revision carries CLIP_GUARD write data bit 5")

    # Read data bit 5 of the status slot and the CLIP_GUARD address decode
    slot = finder.register(base, "u_control.spare_data[5]$")
    slot_target = finder.register(target, "u_control.spare_data[5]$")
    read_base = pins(base, slot)["D"]
    read_target = pins(target, slot_target)["D"]
    decode = None
    slot_zero = pins(base, finder.register(base, "u_control.spare_data[0]$"))["D"]
    for net in finder.fanin(base, slot_zero, 3):
        if net in CONSTANT_NAMES or net == slot_zero:
            continue

        def read_differs(encode, new_variable, clauses, net=net):
            term = new_variable()
            decode_literal = encode("base", net)
            bit = encode("target", successor_q_target)
            clauses.extend([[-term, decode_literal], [-term, bit], [term, -decode_literal, -bit]])
            old_read = encode("base", read_base)
            read = new_variable()
            clauses.extend([[read, -term], [read, -old_read], [-read, term, old_read]])
            clauses.append([differs(encode, new_variable, clauses, read, encode("target", read_target))])

        if unsatisfiable(read_differs):
            decode = net
            break
    if decode is None:
        raise Fault("no CLIP_GUARD read decode found")

    # One input of the read multiplexer's last stage takes the new term
    read_driver, _ = base.driver[read_base]
    # The input's forcing value sets the read multiplexer's output to 1
    # Buffers in front of the register are passed, so that the new term
    # enters the multiplexer's own last gate, preferably at an input that
    # forces it at 0
    read_output = read_base
    while True:
        master, connections = base.instances[read_driver]
        cell_inputs = [pin for pin in library[master]["inputs"] if pin in connections]
        function = library[master]["outputs"][base.driver[read_output][1]]
        if len(cell_inputs) != 1 or function.strip() != cell_inputs[0]:
            break
        feed = connections[cell_inputs[0]]
        if len(base.loads[feed]) != 1 or feed not in base.driver or base.kind(base.driver[feed][0]) != "logic":
            break
        read_output = feed
        read_driver = base.driver[feed][0]
    read_input = None
    read_force = None
    read_master = base.instances[read_driver][0]
    for force in (0, MASK):
        for pin in library[read_master]["inputs"]:
            net = pins(base, read_driver).get(pin)
            if net is None or len(base.loads[net]) != 1 or not wire_layers.get(net, set()) <= LOW_LAYERS:
                continue
            values = {other: value(pins(base, read_driver)[other])
                      for other in library[read_master]["inputs"] if other in pins(base, read_driver)}
            values[pin] = force
            output = compile_function(library[read_master]["outputs"][base.driver[read_output][1]],
                                      library[read_master]["inputs"])(values) & MASK
            if output == MASK and read_input is None:
                read_input = (pin, net)
                read_force = force
    if read_input is None:
        raise Fault(f"no single-load input of {read_driver} below Metal4 forces it to 1")

    # --------------------------------------------------------------------------
    # Spare clusters
    # --------------------------------------------------------------------------

    clusters = collections.defaultdict(dict)
    for name in base.instances:
        match = re.match(r"^(spare_dense_\d+)_(\w+?)_(\d+)$", name) or re.match(r"^(spare_dense_\d+)_(\w+)$", name)
        if match:
            clusters[match.group(1)][name] = base.instances[name][0]

    def centre(cluster):
        cells = [places[name] for name in clusters[cluster]]
        return (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))

    def nearest(point, taken):
        ranked = sorted((distance(centre(cluster), point), cluster) for cluster in clusters if cluster not in taken)
        if not ranked:
            raise Fault("no dense spare cluster left")
        return ranked[0][1]

    control_point = places[guard_registers[4]]
    loop_point = places[write_gate_cell]
    control_cluster = nearest(control_point, set())
    loop_cluster = nearest(loop_point, {control_cluster})
    # The own-skip NAND2 loads the late clip compare, so it takes the free
    # NAND2 nearest that net's driver
    skip_cluster = nearest(places[base.driver[clipped][0]], {loop_cluster})
    # The read-back gates split a late net of the status read multiplexer,
    # so they take the cluster nearest its gate, and the register's output
    # makes the long way there
    read_cluster = nearest(places[read_driver], {loop_cluster})

    # --------------------------------------------------------------------------
    # Edits
    # --------------------------------------------------------------------------

    edits = []
    new_nets = []
    used = []
    added_loads = collections.Counter()

    def cell(cluster, kind, index=0):
        name = f"{cluster}_{kind}_{index}"
        if name not in base.instances:
            raise Fault(f"no spare {name}")
        used.append(name)
        return name

    def net(name):
        new_nets.append(name)
        edits.append(("net", name))
        return name

    # Logic behind the two edited gates, which no new cell may read
    downstream = set()
    frontier = [output for cell_name in (write_gate_cell, read_driver) for output in outputs(cell_name)]
    while frontier:
        current = frontier.pop()
        if current in downstream:
            continue
        downstream.add(current)
        for load, _ in base.loads.get(current, []):
            if base.kind(load) == "logic":
                frontier.extend(outputs(load))

    # A new load joins an existing net only where the net's wires stay below
    # Metal4 and its driver has room under the fanout limit, so another net
    # hands the load to the nearest copy of its function that meets both
    def room(net_name):
        return len(base.loads.get(net_name, [])) + added_loads[net_name] < MAX_FANOUT

    def tap(instance, target_net):
        if target_net not in base.driver or target_net in new_nets:
            return target_net
        if wire_layers.get(target_net, set()) <= LOW_LAYERS and room(target_net):
            return target_net
        copies = [other for other in finder.base_equal(value(target_net))
                  if other != target_net and other not in downstream and other in wire_layers
                  and wire_layers[other] <= LOW_LAYERS and room(other)
                  and base.driver.get(other, ("",))[0] in places]
        copies.sort(key=lambda other: (distance(places[base.driver[other][0]], places[instance]), other))
        for other in copies[:8]:

            def copy_differs(encode, new_variable, clauses, other=other):
                clauses.append([differs(encode, new_variable, clauses, encode("base", target_net),
                                        encode("base", other))])

            if unsatisfiable(copy_differs):
                return other
        return target_net

    # CLIP_GUARD's write data comes from the packet path in the control
    # unit's west part. Where every pin of that net lies more than 300 um from
    # the new register, the free spare buffer nearest the net's closest pin
    # drives the long branch, which the net's own inverter could not
    def drive(instance, target_net):
        if target_net not in base.driver or target_net in new_nets or instance not in places:
            return target_net
        ends = [base.driver[target_net][0]] + [load for load, _ in base.loads.get(target_net, [])]
        ends = [end for end in ends if end in places]
        if not ends:
            return target_net
        closest = min(ends, key=lambda end: distance(places[end], places[instance]))
        if distance(places[closest], places[instance]) <= 300 * 1000:
            return target_net
        buffers = [name for name in base.instances if re.match(r"^spare_(dense|sparse)_\d+_buffer_\d+$", name)
                   and name not in used and name in places]
        if not buffers:
            return target_net
        buffer = min(buffers, key=lambda name: (distance(places[name], places[closest]), name))
        used.append(buffer)
        driven = net(f"spare_drive_{len(new_nets)}")
        added_loads[target_net] += 1
        edits.append(("connect", buffer, "A", target_net))
        edits.append(("connect", buffer, "X", driven))
        return driven

    # A net whose driver lies more than 200 um from a small spare gate enters
    # through its cluster's own buffer, whose larger input keeps the long
    # wire's antenna ratio in bounds on the lower layers
    def shield(cluster, instance, target_net):
        buffer = f"{cluster}_buffer_0"
        driver = base.driver.get(target_net, ("",))[0]
        if buffer in used or buffer not in base.instances or driver not in places or instance not in places:
            return target_net
        if distance(places[driver], places[instance]) <= 200 * 1000:
            return target_net
        used.append(buffer)
        shielded = net(f"spare_shield_{len(new_nets)}")
        source = tap(buffer, target_net)
        added_loads[source] += 1
        edits.append(("connect", buffer, "A", source))
        edits.append(("connect", buffer, "X", shielded))
        return shielded

    def connect(instance, pin, target_net):
        source = tap(instance, target_net)
        if base.instances[instance][1].get(pin) != source:
            added_loads[source] += 1
        edits.append(("connect", instance, pin, source))

    successor_flop = cell(control_cluster, "register")
    read_mux = cell(control_cluster, "mux2")
    read_inverter = cell(read_cluster, "inverter", 0 if read_force == 0 else 1)
    read_gate = cell(read_cluster, "aoi21")
    successor_q = pins(base, successor_flop)["Q"]

    previous_flop = cell(loop_cluster, "register")
    if own_skip:
        write_inverter = cell(loop_cluster, "inverter", 1)
    else:
        hold_nand = cell(loop_cluster, "nand2")
    block_gate = cell(loop_cluster, "aoi21")
    previous_inverter = cell(loop_cluster, "inverter", 0)
    hold_mux = cell(loop_cluster, "mux2")
    clear_gate = cell(loop_cluster, "nor2")
    if not own_skip:
        skip_nand = cell(skip_cluster, "nand2")
    previous_q = pins(base, previous_flop)["Q"]

    # CLIP_GUARD bit 5
    connect(read_mux, "S", load_enable)
    write_source = drive(read_mux, tap(read_mux, write_data))
    connect(read_mux, "A0", write_source if load_inverted else successor_q)
    connect(read_mux, "A1", successor_q if load_inverted else write_source)
    connect(read_mux, "X", net("spare_successor_next"))
    connect(successor_flop, "D", "spare_successor_next")
    connect(successor_flop, "RESET_B", guard_reset)

    # Read-back of bit 5
    input_pin, input_net = read_input
    if read_force == 0:
        connect(read_inverter, "A", input_net)
        connect(read_inverter, "Y", net("spare_read_term_n"))
        connect(read_gate, "A1", decode)
        connect(read_gate, "A2", successor_q)
        connect(read_gate, "B1", "spare_read_term_n")
        connect(read_gate, "Y", net("spare_read_term"))
    else:
        connect(read_gate, "A1", decode)
        connect(read_gate, "A2", successor_q)
        connect(read_gate, "B1", input_net)
        connect(read_gate, "Y", net("spare_read_term_n"))
        connect(read_inverter, "A", "spare_read_term_n")
        connect(read_inverter, "Y", net("spare_read_term"))
    connect(read_driver, input_pin, "spare_read_term")

    # Previous pair's own skip, held outside the write phase and cleared at
    # block start: next = ~block_start & (write_phase ? own : previous)
    if own_skip:
        own_skip_n = own_skip
    else:
        connect(skip_nand, "A", guard_enable)
        connect(skip_nand, "B", clipped)
        connect(skip_nand, "Y", net("spare_own_skip_n"))
        own_skip_n = "spare_own_skip_n"
    connect(previous_inverter, "A", previous_q)
    connect(previous_inverter, "Y", net("spare_previous_n"))
    connect(hold_mux, "S", write_phase)
    connect(hold_mux, "A0", "spare_previous_n")
    connect(hold_mux, "A1", own_skip_n)
    connect(hold_mux, "X", net("spare_previous_held_n"))
    connect(clear_gate, "A", shield(loop_cluster, clear_gate, block_start))
    connect(clear_gate, "B", "spare_previous_held_n")
    connect(clear_gate, "Y", net("spare_previous_next"))
    connect(previous_flop, "D", "spare_previous_next")
    connect(previous_flop, "RESET_B", loop_reset)

    # Table write enable held low by the successor rule: the write phase at
    # the ECO revision's gate becomes write_phase & ~(bit 5 & previous), or
    # its inverse in the one-gate form
    if skip_pin:
        connect(write_inverter, "A", own_skip)
        connect(write_inverter, "Y", net("spare_own_skip"))
        connect(block_gate, "A1", successor_q)
        connect(block_gate, "A2", previous_q)
        connect(block_gate, "B1", "spare_own_skip")
        connect(block_gate, "Y", net("spare_skip_pass_n"))
        connect(write_gate_cell, block_pin[0], "spare_skip_pass_n")
    elif own_skip:
        connect(write_inverter, "A", write_phase)
        connect(write_inverter, "Y", net("spare_write_phase_n"))
        connect(block_gate, "A1", successor_q)
        connect(block_gate, "A2", previous_q)
        connect(block_gate, "B1", "spare_write_phase_n")
        connect(block_gate, "Y", net("spare_write_pass"))
        connect(write_gate_cell, block_pin[0], "spare_write_pass")
    else:
        connect(hold_nand, "A", successor_q)
        connect(hold_nand, "B", previous_q)
        connect(hold_nand, "Y", net("spare_successor_hold_n"))
        connect(block_gate, "A1", write_phase)
        connect(block_gate, "A2", "spare_successor_hold_n")
        connect(block_gate, "Y", net("spare_write_block"))
        connect(write_gate_cell, block_pin[0], "spare_write_block")

    # --------------------------------------------------------------------------
    # Proof by simulation on the edited netlist
    # --------------------------------------------------------------------------

    before = {name: dict(connections) for name, (_, connections) in base.instances.items()}
    for edit in edits:
        if edit[0] == "connect":
            _, instance, pin, target_net = edit
            base.instances[instance][1][pin] = target_net
    renamed = {successor_flop: successor_register, previous_flop: previous_register}
    for old, new in renamed.items():
        base.instances[new] = base.instances.pop(old)
    base.index()

    # Every endpoint behind an edited pin is proved equal by SAT, because
    # random patterns seldom write CLIP_GUARD. Endpoints that the edits do not
    # reach keep the ECO revision's logic, which may differ from the new
    # synthesis where the RTL leaves a value free.
    touched = {edit[3] for edit in edits if edit[0] == "connect"}
    reached = set()
    frontier = list(touched)
    for _ in range(40):
        following = []
        for current in frontier:
            for load, pin in base.loads.get(current, []):
                if base.kind(load) != "logic":
                    reached.add((load, pin))
                    continue
                for output in library[base.instances[load][0]]["outputs"]:
                    net = base.instances[load][1].get(output)
                    if net and net not in touched:
                        touched.add(net)
                        following.append(net)
        frontier = following
    reached = {(renamed.get(instance, instance), pin) for instance, pin in reached}
    prover = Prover(base, target, held)
    base_points = endpoints(base)
    target_points = endpoints(target)
    proved = 0
    for key, point in base_points.items():
        if point not in reached or key not in target_points:
            continue
        if not prover.equal(endpoint_net(base, point), endpoint_net(target, target_points[key])):
            raise Fault(f"{key} not proved equal to the patched netlist")
        proved += 1
    untouched = []
    for key, point in base_points.items():
        if point in reached or key not in target_points or key.startswith("port:scan_out"):
            continue
        if base_signature.get(endpoint_net(base, point)) != target_signature.get(endpoint_net(target, target_points[key])):
            untouched.append(key)
    for spare, register in renamed.items():
        base.instances[spare] = base.instances.pop(register)
    base.index()

    # --------------------------------------------------------------------------
    # Nets by routing need
    # --------------------------------------------------------------------------

    changed = collections.defaultdict(lambda: {"gained": [], "lost": []})
    for name, connections in before.items():
        for pin, old in connections.items():
            new = base.instances[name][1].get(pin)
            if old != new:
                changed[old]["lost"].append(f"{name}/{pin}")
                changed[new]["gained"].append(f"{name}/{pin}")
    # The used spare registers' outputs take the RTL registers' names, by
    # which the comparison with the RTL pairs them; the cells keep theirs.
    net_names = {pins(base, successor_flop)["Q"]: pins(target, successor_register)["Q"],
                 pins(base, previous_flop)["Q"]: pins(target, previous_register)["Q"]}
    for old_name, new_name in net_names.items():
        edits.append(("rename", old_name, new_name))
    with open(args.nets, "w") as report:
        report.write("# net kind driver/pin new-load-pins: route is the whole net, branch a new branch from the driver\n")
        for name in sorted(changed):
            entry = changed[name]
            driver = base.driver.get(name)
            if name in new_nets:
                kind = "route"
            elif entry["lost"]:
                if not wire_layers.get(name, set()) <= LOW_LAYERS:
                    raise Fault(f"{name} loses loads but has wires on {sorted(wire_layers[name] - LOW_LAYERS)}")
                kind = "route"
            else:
                kind = "branch"
            driver_pin = f"{driver[0]}/{driver[1]}" if driver else "-"
            report.write(f"{net_names.get(name, name)} {kind} {driver_pin} {' '.join(entry['gained']) or '-'}\n")
    with open(args.edits, "w") as out:
        for edit in edits:
            out.write(" ".join(edit) + "\n")
    with open(args.used, "w") as out:
        for name in used:
            out.write(f"{name} {renamed.get(name, 'logic')}\n")

    print(f"table write enable     {table_write}")
    print(f"CLIP_GUARD load enable {'~' if load_inverted else ''}{load_enable}")
    print(f"write data bit 5       {write_data}")
    print(f"read decode            {decode}")
    print(f"read multiplexer input {read_driver}/{input_pin} ({input_net})")
    print(f"table write gate       {write_gate_cell}/{block_pin[0]} ({block_pin[1]})")
    print(f"clusters               {control_cluster} (control), {loop_cluster} (loop), {skip_cluster} (own skip), "
          f"{read_cluster} (read-back)")
    print(f"spare cells used       {len(used)}")
    print(f"nets changed           {len(changed)}")
    print(f"endpoints behind the edits proved by SAT {proved}")
    print(f"endpoints outside the edits that differ from the new synthesis {len(untouched)}")
    for key in untouched:
        print(f"  {key}")


CONSTANT_NAMES = {"1'b0", "1'b1"}

if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"ECO-FAIL {fault}")
        sys.exit(1)
