#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# glitch_power.py    replay plan and power with glitches of a level
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

import power_groups

# Port check, relative rate (and one toggle over the run besides) and duty
PORT_RATE_LIMIT = 0.01
PORT_DUTY_LIMIT = 0.01

# The replay without glitches must bracket sign-off's activity in the same
# tool between its two models of SRAM read data, widened by the port limit.
ACTIVITY_LIMIT  = PORT_RATE_LIMIT

# Switching and leakage on sign-off's own activity and parasitics
ENGINE_LIMIT    = 0.005

# Most clock edges that a replay with glitches plays
SAMPLED_EDGES   = 4096

# scan_out follows the scan chains in the netlist and is tied low in the RTL
UNCHECKED_PORTS = re.compile(r"scan_out\b")

CLASS_GROUPS = {
    "register": "sequential", "spare register": "sequential", "sram": "macro",
    "clock buffer or inverter": "clock", "clock gate": "clock",
}
GROUPS = ["clock", "sequential", "combinational", "macro"]

# Share of the release 1.7 glitch power that a level may keep
GLITCH_SHARE    = 0.5

# Header generator states in the frame file
STATE_START     = 1
STATE_HEADER    = 2
STATE_BODY      = 3


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path, what):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"{what} {path} can't be read ({error.strerror})")


# ------------------------------------------------------------------------------
# Port VCD
# ------------------------------------------------------------------------------

TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def read_vcd_header(lines, path):
    scale = None
    signals = {}
    for number, line in enumerate(lines):
        match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)", line)
        if match:
            scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        match = re.match(r"\$var \w+ (\d+) (\S+) (\S+)", line)
        if match:
            signals[match.group(2)] = (match.group(3), int(match.group(1)))
        if line.startswith("$enddefinitions"):
            if scale is None or not signals:
                fail(f"VCD {path} has no timescale or no signal")
            return scale, signals, number + 1
    fail(f"VCD {path} has no end of definitions")


def port_activity(path):
    lines = read_lines(path, "VCD")
    scale, signals, start = read_vcd_header(lines, path)
    value, since, toggles, high = {}, {}, collections.Counter(), collections.Counter()
    now = 0.0

    def change(name, bit):
        old = value.get(name)
        if old == "1":
            high[name] += now - since[name]
        if old in ("0", "1") and bit in ("0", "1") and old != bit:
            toggles[name] += 1
        value[name] = bit
        since[name] = now

    for number, line in enumerate(lines[start:], start=start + 1):
        if not line or line.startswith("$"):
            continue
        head = line[0]
        if head == "#":
            now = int(line[1:]) * scale
        elif head in "01xzXZ":
            name, width = signals.get(line[1:].strip(), (None, 0))
            if name is None:
                fail(f"VCD line {number} names no signal: {line!r}")
            change(name, head.lower())
        elif head == "b":
            fields = line[1:].split()
            if len(fields) != 2 or fields[1] not in signals:
                fail(f"VCD line {number} can't be read: {line!r}")
            name, width = signals[fields[1]]
            bits = fields[0].lower()
            bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")
            for index in range(width):
                change(f"{name}[{width - 1 - index}]" if width > 1 else name, bits[index])
        else:
            fail(f"VCD line {number} can't be read: {line!r}")
    for name, bit in value.items():
        if bit == "1":
            high[name] += now - since[name]
    if now <= 0:
        fail(f"VCD {path} holds no time")
    return {name: (toggles[name] / now * 1e9, high[name] / now) for name in value}, now


def signoff_ports(path, ports):
    activity = {}
    for line in read_lines(path, "sign-off activity"):
        match = re.match(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}', line)
        if match:
            name = match.group(1).replace("\\", "")
            if name.split("[")[0] in ports:
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

def frame_windows(path):
    changes = []
    for number, line in enumerate(read_lines(path, "frame file"), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"frame file line {number} can't be read: {line!r}")
        if fields[1] == "x":
            continue
        try:
            changes.append((float(fields[0]), int(fields[1])))
        except ValueError:
            fail(f"frame file line {number} can't be read: {line!r}")
    headers = [time for time, state in changes if state == STATE_HEADER]
    bodies = [time for time, state in changes if state == STATE_BODY]
    starts = [time for time, state in changes if state == STATE_START]
    # The second frame is the first one sent while the next buffer is filled
    if len(headers) < 2 or len(bodies) < 2 or len(starts) < 2:
        fail(f"frame file {path} holds fewer than two whole frames")
    header = (headers[1], min(time for time in bodies if time > headers[1]))
    body = (header[1], min(time for time in starts if time > header[1]))
    return {"header": header, "body": body}


def write_window(source, target, end_ns, hold_ns=None):
    lines = read_lines(source, "VCD")
    scale, signals, start = read_vcd_header(lines, source)
    names = {name: code for code, (name, width) in signals.items()}
    for port in ("core_clk", "conv_clk", "core_rst_n", "conv_rst_n"):
        if port not in names:
            fail(f"VCD {source} has no port {port}")
    clocks = {names["core_clk"], names["conv_clk"]}
    end = round(end_ns / scale)
    hold = None if hold_ns is None else round(hold_ns / scale)
    held = False
    with open(target, "w") as output:
        output.write("\n".join(lines[:start]) + "\n")
        for line in lines[start:]:
            if line.startswith("#"):
                time = int(line[1:])
                if time > end:
                    break
                # Both resets are asserted from the window on, so the logic
                # stays still and adds no glitch while the clocks run on.
                if hold is not None and time > hold and not held:
                    output.write(f"#{hold + 1}\n0{names['core_rst_n']}\n0{names['conv_rst_n']}\n")
                    held = True
            elif held and line and not line.startswith("$"):
                code = line[1:].strip() if line[0] in "01xzXZ" else line.split()[-1]
                if code not in clocks:
                    continue
            output.write(line + "\n")
        output.write(f"#{end}\n")


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def prepare(arguments):
    os.makedirs(f"{arguments.out}/runs", exist_ok=True)

    # Port check
    activity, end_ns = port_activity(arguments.vcd)
    ports = {name.split("[")[0] for name in activity}
    reference = signoff_ports(arguments.activity, ports)
    rows = []
    failures = []
    worst = (0.0, "")
    for name in sorted(set(activity) | set(reference)):
        if name not in activity or name not in reference:
            failures.append(f"{name} is only in {'the VCD' if name in activity else 'sign-off'}")
            continue
        rate, duty = activity[name]
        signoff_rate, signoff_duty = reference[name]
        allowed = PORT_RATE_LIMIT * signoff_rate + 1e9 / end_ns
        checked = not UNCHECKED_PORTS.match(name)
        off = abs(rate - signoff_rate) > allowed or abs(duty - signoff_duty) > PORT_DUTY_LIMIT
        if checked and signoff_rate > 0:
            worst = max(worst, (abs(rate - signoff_rate) / signoff_rate, name))
        if checked and off:
            failures.append(f"{name} toggles {rate:.6g}/s at duty {duty:.4f}, sign-off {signoff_rate:.6g}/s at {signoff_duty:.4f}")
        if off or not checked:
            rows.append([name, f"{rate:.6g}", f"{signoff_rate:.6g}", f"{duty:.4f}", f"{signoff_duty:.4f}",
                         "checked" if checked else "not checked"])
    lines = [f"Ports of {arguments.vcd} against {arguments.activity}", ""]
    lines.append(f"{len(activity)} port bits over {end_ns:.3f} ns, worst checked rate {100 * worst[0]:.2f} % ({worst[1]})")
    lines.append("")
    if rows:
        lines += power_groups.table("Ports off the limits or left out",
                                    ["port", "rate /s", "sign-off /s", "duty", "sign-off duty", ""], rows)
    open(f"{arguments.out}/ports.txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail(f"{len(failures)} ports differ from sign-off's activity, first {failures[0]}")

    # SRAM read data
    pins = []
    for number, line in enumerate(read_lines(arguments.macro_counts, "SRAM count"), start=1):
        fields = line.split("\t")
        match = re.match(r"[^.]+\.dut\.(.+)\.read_data$", fields[0])
        if len(fields) != 5 or not match:
            fail(f"SRAM count line {number} can't be read: {line!r}")
        bit, toggles, high_ns, run_ns = int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4])
        pins.append(f"{match.group(1)}/A_DOUT[{bit}]\t{toggles / run_ns * 1e9:.6g}\t{high_ns / run_ns:.6f}")
    if not pins:
        fail(f"SRAM count {arguments.macro_counts} is empty")
    open(f"{arguments.out}/sram_pins.tsv", "w").write("\n".join(pins) + "\n")

    # Windows and jobs
    windows = frame_windows(arguments.frames)
    jobs = [["ref_signoff", "activity", arguments.activity, "1", arguments.signoff_spef, "counted"],
            ["ref_views", "activity", arguments.activity, "1", arguments.spef, "counted"],
            [f"full_free_{arguments.seeds[0]}", "plain", arguments.vcd, arguments.seeds[0], arguments.spef, "free"]]
    for seed in arguments.seeds:
        for mode in ("glitch", "plain"):
            jobs.append([f"full_{mode}_{seed}", mode, arguments.vcd, seed, arguments.spef, "counted"])
    window_lines = []
    for window, (begin, end) in windows.items():
        write_window(arguments.vcd, f"{arguments.out}/{window}.vcd", end)
        write_window(arguments.vcd, f"{arguments.out}/{window}_hold.vcd", end, begin)
        window_lines.append(f"{window}\t{begin:.3f}\t{end:.3f}")
        for vcd in (window, f"{window}_hold"):
            for mode in ("glitch", "plain"):
                jobs.append([f"{vcd}_{mode}_{arguments.seeds[0]}", mode, f"{arguments.out}/{vcd}.vcd",
                             arguments.seeds[0], arguments.spef, "counted"])
    open(f"{arguments.out}/windows.tsv", "w").write("\n".join(window_lines) + "\n")
    open(f"{arguments.out}/jobs.txt", "w").write("\n".join(" ".join(job) for job in jobs) + "\n")
    print(f"{len(jobs)} replays planned, windows: " +
          ", ".join(f"{name} {begin / 1e3:.2f} to {end / 1e3:.2f} us" for name, (begin, end) in windows.items()))


# ------------------------------------------------------------------------------
# Netlist cones
# ------------------------------------------------------------------------------

def read_directions(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in read_lines(path, "LEF"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no output pin in the LEF files")
    return outputs


def bus_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def cones(def_path, lef_paths, rows):
    components, nets, pin_net = power_groups.read_def(def_path)
    clock_nets = power_groups.trace_clocks(components, nets, pin_net)
    outputs = read_directions(lef_paths)
    missing = [inst for inst in rows if inst not in components]
    if missing:
        fail(f"{len(missing)} instances of the replay are not in the DEF, first {missing[0]}")
    classes = {inst: power_groups.classify(inst, components[inst], components, clock_nets, pin_net)
               for inst in rows}

    # Nets driven by each cell and the loads of each net
    loads = collections.defaultdict(list)
    driven_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            cell = components.get(inst)
            if inst == "PIN":
                continue
            if cell is None:
                fail(f"net {net} names {inst}, which the DEF does not place")
            if pin in outputs.get(cell, ()) or pin.split("[")[0] in outputs.get(cell, ()):
                driven_nets[inst].append(net)
            else:
                loads[net].append((inst, pin))

    def is_logic(inst):
        return CLASS_GROUPS.get(classes.get(inst, "other logic"), "combinational") == "combinational"

    # Endpoints reached from each logic cell, found without recursion
    port_nets = {net for net, connections in nets.items() if any(inst == "PIN" for inst, _ in connections)}
    reach = {}
    for root in rows:
        if not is_logic(root) or root in reach:
            continue
        stack = [(root, False)]
        while stack:
            inst, done = stack.pop()
            if inst in reach:
                continue
            fanout = [(load, pin) for net in driven_nets[inst] for load, pin in loads[net]]
            if not done:
                stack.append((inst, True))
                stack.extend((load, False) for load, _ in fanout if is_logic(load) and load not in reach)
                continue
            ends = set()
            for load, pin in fanout:
                if is_logic(load):
                    ends |= reach.get(load, frozenset())
                else:
                    ends.add(bus_of(load))
            for net in driven_nets[inst]:
                if net in port_nets:
                    ends.add("port " + bus_of(next(pin for i, pin in nets[net] if i == "PIN")))
            reach[inst] = frozenset(ends)

    # Logic depth from registers, ports and SRAMs
    depth = {}
    inputs_of = collections.defaultdict(list)
    for inst, driven in driven_nets.items():
        for net in driven:
            for load, _ in loads[net]:
                inputs_of[load].append(inst)
    for root in rows:
        if not is_logic(root) or root in depth:
            continue
        stack = [(root, False)]
        while stack:
            inst, done = stack.pop()
            if inst in depth:
                continue
            sources = [source for source in inputs_of[inst] if is_logic(source)]
            if not done:
                stack.append((inst, True))
                stack.extend((source, False) for source in sources if source not in depth)
                continue
            depth[inst] = 1 + max((depth.get(source, 0) for source in sources), default=0)
    return classes, reach, depth, components, inputs_of


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def attribute(per_instance, classes, reach):
    by_group = collections.Counter()
    by_unit = collections.Counter()
    by_bus = collections.Counter()
    bus_cells = collections.defaultdict(list)
    for inst, power in per_instance.items():
        group = CLASS_GROUPS.get(classes[inst], "combinational")
        by_group[group] += power
        if group == "combinational" and reach.get(inst):
            ends = reach[inst]
            for end in ends:
                by_bus[end] += power / len(ends)
                bus_cells[end].append(inst)
        else:
            by_bus["clock tree" if group == "clock" else bus_of(inst)] += power
    for bus, power in by_bus.items():
        unit = "top level" if bus.startswith("port ") or bus == "clock tree" else power_groups.unit_of(bus + ".")
        by_unit[unit] += power
    return by_group, by_unit, by_bus, bus_cells


def read_instances(path):
    rows = power_groups.read_table(path)
    total = [0.0] * 4
    for _, values in rows.values():
        for index in range(4):
            total[index] += values[index]
    return rows, total


def sample_of(path, pattern):
    for line in read_lines(path, "replay log"):
        if pattern in line:
            match = re.search(r"(\d+) of (\d+)", line)
            if not match:
                fail(f"replay log {path} has an unparsed line: {line!r}")
            return int(match.group(1)), int(match.group(2))
    fail(f"replay log {path} has no line with {pattern!r}")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def summary(arguments):
    jobs = {}
    for number, line in enumerate(read_lines(f"{arguments.out}/jobs.txt", "job list"), start=1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"job list line {number} can't be read: {line!r}")
        jobs[fields[0]] = fields
    results = {name: read_instances(f"{arguments.out}/runs/{name}.tsv") for name in jobs}
    windows = {}
    for line in read_lines(f"{arguments.out}/windows.tsv", "window list"):
        name, begin, end = line.split("\t")
        windows[name] = (float(begin), float(end))

    try:
        figures = json.load(open(f"{arguments.signoff_run}/report.json"))["figures"]
        signoff = {key: figures[f"{key}power_mw"] * 1e-3 for key in ("", "internal_", "switching_", "leakage_")}
    except (OSError, ValueError, KeyError) as error:
        fail(f"sign-off report {arguments.signoff_run}/report.json can't be read ({error})")

    lines = [f"Glitch power of {arguments.level}", ""]
    failures = []

    # Agreement without glitches
    _, own = results["ref_signoff"]
    _, views = results["ref_views"]
    plain_rows, plain = results[f"full_plain_{arguments.seeds[0]}"]
    for index, key in ((1, "switching_"), (2, "leakage_")):
        if abs(own[index] - signoff[key]) > ENGINE_LIMIT * signoff[key]:
            failures.append(f"{key}power on sign-off's own activity and parasitics is {milliwatts(own[index])} mW, "
                            f"sign-off {milliwatts(signoff[key])} mW")
    engine = signoff[""] - own[3]
    parasitics = views[3] - own[3]
    activity = plain[3] - views[3]
    _, free = results[f"full_free_{arguments.seeds[0]}"]
    low = min(plain[3], free[3]) - ACTIVITY_LIMIT * views[3]
    high = max(plain[3], free[3]) + ACTIVITY_LIMIT * views[3]
    if not low <= views[3] <= high:
        failures.append(f"sign-off's activity in the same tool, {milliwatts(views[3])} mW, is outside the replay's "
                        f"band of {milliwatts(low)} to {milliwatts(high)} mW")

    # Class by class for the engine term
    signoff_rows = power_groups.read_table(f"{arguments.signoff_run}/power/instances.tsv")
    own_rows, _ = results["ref_signoff"]
    classes, reach, depth, components, inputs_of = cones(arguments.defs, arguments.lef, plain_rows)
    engine_by_group = collections.Counter()
    for inst, (cell, values) in signoff_rows.items():
        if inst not in own_rows:
            fail(f"instance {inst} of sign-off's table is not in the replay's")
        engine_by_group[CLASS_GROUPS.get(classes[inst], "combinational")] += values[0] - own_rows[inst][1][0]

    rows = [
        ["sign-off figure", milliwatts(signoff[""]), "", ""],
        ["sign-off activity and parasitics, layout tool", milliwatts(own[3]), milliwatts(-engine),
         "internal power, " + ", ".join(f"{group} {milliwatts(-engine_by_group[group])}" for group in GROUPS)],
        ["sign-off activity, hand-off parasitics", milliwatts(views[3]), milliwatts(parasitics), "wire capacitance"],
        [f"replay without glitches, draw {arguments.seeds[0]}", milliwatts(plain[3]), milliwatts(activity),
         f"SRAM read data as counted, {100 * activity / views[3]:+.2f} %"],
        ["the same, SRAM outputs left to the tool", milliwatts(free[3]), milliwatts(free[3] - views[3]),
         f"random SRAM read data, {100 * (free[3] - views[3]) / views[3]:+.2f} %"],
    ]
    lines += power_groups.table("Without glitches against sign-off (mW)", ["run", "mW", "step", "cause"], rows)
    lines.append(f"band of the replay {milliwatts(low)} to {milliwatts(high)} mW (SRAM read data models and "
                 f"{100 * ACTIVITY_LIMIT:.0f} % for the ports), sign-off's activity {milliwatts(views[3])} mW")
    lines.append("")

    # Draws over the whole test
    draw_rows = []
    glitches = []
    per_instance = collections.Counter()
    for seed in arguments.seeds:
        glitch_rows, with_glitch = results[f"full_glitch_{seed}"]
        plain_rows_seed, without = results[f"full_plain_{seed}"]
        played, edges = sample_of(f"{arguments.out}/runs/full_glitch_{seed}.log", arguments.sample_line)
        glitch = with_glitch[3] - without[3]
        glitches.append(glitch)
        for inst, (cell, values) in glitch_rows.items():
            per_instance[inst] += (values[3] - plain_rows_seed[inst][1][3]) / len(arguments.seeds)
        draw_rows.append([seed, milliwatts(without[3]), milliwatts(with_glitch[3]), milliwatts(glitch),
                          f"{100 * glitch / without[3]:.1f}", played, edges, math.ceil(edges / SAMPLED_EDGES)])
    mean = sum(glitches) / len(glitches)
    lines += power_groups.table("Glitch power over the whole test, by draw (mW)",
                                ["draw", "without", "with", "glitch", "%", "edges played", "edges", "one in"],
                                draw_rows)
    lines.append(f"glitch power {milliwatts(mean)} mW, spread {milliwatts(min(glitches))} to "
                 f"{milliwatts(max(glitches))} mW over {len(glitches)} draws")
    lines.append(f"sign-off figure with glitches {milliwatts(signoff[''] + mean)} mW "
                 f"({milliwatts(signoff[''] + min(glitches))} to {milliwatts(signoff[''] + max(glitches))})")
    lines.append("")

    # Frame windows
    window_rows = []
    for window, (begin, end) in windows.items():
        seed = arguments.seeds[0]
        power = {}
        for vcd in (window, f"{window}_hold"):
            power[vcd] = results[f"{vcd}_glitch_{seed}"][1][3] - results[f"{vcd}_plain_{seed}"][1][3]
        played, edges = sample_of(f"{arguments.out}/runs/{window}_glitch_{seed}.log", arguments.sample_line)
        held_played, held_edges = sample_of(f"{arguments.out}/runs/{window}_hold_glitch_{seed}.log",
                                            arguments.sample_line)
        if (played, edges) != (held_played, held_edges):
            failures.append(f"the {window} window and its held copy replay different edges")
        # Both files play the same edges with the same draws up to the window,
        # so their difference holds the window's glitches alone. Each power is
        # over the whole file and is scaled to the window.
        glitch = (power[window] - power[f"{window}_hold"]) * end / (end - begin)
        window_rows.append([window, f"{begin / 1e3:.2f}", f"{end / 1e3:.2f}", milliwatts(glitch), seed])
    lines += power_groups.table("Glitch power of frame windows (mW)",
                                ["window", "from us", "to us", "glitch", "draw"], window_rows)
    frame = sum(float(row[3]) * (float(row[2]) - float(row[1])) for row in window_rows)
    frame /= sum(float(row[2]) - float(row[1]) for row in window_rows)
    lines.append(f"glitch power over the frame {milliwatts(frame * 1e-3)} mW, "
                 f"sign-off figure with it {milliwatts(signoff[''] + frame * 1e-3)} mW")
    lines.append("")

    # Groups and units
    by_group, by_unit, by_bus, bus_cells = attribute(per_instance, classes, reach)
    lines += power_groups.table("Glitch power by group, mean of the draws (mW)", ["group", "mW", "%"],
                                [[group, milliwatts(by_group[group]), f"{100 * by_group[group] / mean:.1f}"]
                                 for group in GROUPS])
    lines += power_groups.table("Glitch power by unit, logic by the registers it feeds (mW)", ["unit", "mW", "%"],
                                [[unit, milliwatts(power), f"{100 * power / mean:.1f}"]
                                 for unit, power in by_unit.most_common()])

    signoff_power = {inst: values[3] for inst, (cell, values) in signoff_rows.items()}
    _, signoff_units, _, _ = attribute(signoff_power, classes, reach)
    lines += power_groups.table("Sign-off's figure by unit, logic by the registers it feeds (mW)",
                                ["unit", "mW", "%"],
                                [[unit, milliwatts(power), f"{100 * power / signoff['']:.1f}"]
                                 for unit, power in signoff_units.most_common()])

    bus_rows = []
    for bus, power in by_bus.most_common(arguments.top):
        cells = bus_cells.get(bus, [])
        kinds = collections.Counter(re.sub(r"^sg13g2_|_\d+$", "", components[cell]) for cell in cells)
        deepest = max((depth.get(cell, 0) for cell in cells), default=0)
        bus_rows.append([bus, milliwatts(power), len(cells), deepest,
                         " ".join(f"{kind} {count}" for kind, count in kinds.most_common(4))])
    lines += power_groups.table("Buses with the most glitch power, with the logic that feeds them",
                                ["bus", "mW", "cells", "depth", "most used cells"], bus_rows)

    figures = {"level": arguments.level, "signoff_mw": signoff[""] * 1e3, "glitch_mw": mean * 1e3,
               "with_glitch_mw": (signoff[""] + mean) * 1e3}
    json.dump(figures, open(f"{arguments.out}/figures.json", "w"), indent=1)
    target_lines, target_failures = check_targets(figures, arguments.targets, arguments.pending)
    lines += target_lines
    failures += target_failures

    open(f"{arguments.out}/summary.txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

def read_pending(path):
    rows = {}
    if path is None:
        return rows
    for number, line in enumerate(read_lines(path, "pending list"), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if not fields[0].endswith((".glitch_power", ".glitch_with")):
            continue
        if len(fields) != 2:
            fail(f"pending list line {number} has no reason: {line!r}")
        rows[fields[0]] = fields[1].strip()
    return rows


# A missed target that the pending list names as LEVEL.glitch_power or
# LEVEL.glitch_with stays open instead of failing, and a listed target that
# is met fails, so that its row is removed.
def check_targets(figures, path, pending_path=None):
    try:
        targets = tomllib.load(open(path, "rb"))[figures["level"]]
        release = float(targets["release_glitch_mw"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"glitch targets of {figures['level']} can't be read from {path} ({error!r})")
    pending = read_pending(pending_path)
    checks = [("glitch_power", "glitch power", figures["glitch_mw"], GLITCH_SHARE * release,
               f"{GLITCH_SHARE:.0%} of {release:.3f} mW")]
    if "with_glitch_max_mw" in targets:
        checks.append(("glitch_with", "sign-off figure with glitches", figures["with_glitch_mw"],
                       float(targets["with_glitch_max_mw"]), ""))
    rows = []
    failures = []
    opened = []
    for key, name, measured, bound, source in checks:
        row_key = f"{figures['level']}.{key}"
        if measured <= bound:
            verdict = "met"
            if row_key in pending:
                failures.append(f"{name} {measured:.3f} mW is within {bound:.3f} mW, but the pending list "
                                f"still lists {row_key}")
        elif row_key in pending:
            verdict = "open"
            opened.append(f"OPEN: {name} {measured:.3f} mW is above {bound:.3f} mW, listed as {row_key}: "
                          f"{pending[row_key]}")
        else:
            verdict = "missed"
            failures.append(f"{name} {measured:.3f} mW is above {bound:.3f} mW")
        rows.append([name, f"{measured:.3f}", f"{bound:.3f}", verdict, source])
    lines = power_groups.table("Targets (mW)", ["figure", "measured", "limit", "verdict", "from"], rows)
    return lines + opened, failures


def limits(arguments):
    try:
        figures = json.load(open(arguments.figures))
    except (OSError, ValueError) as error:
        fail(f"figures {arguments.figures} can't be read ({error})")
    lines, failures = check_targets(figures, arguments.targets, arguments.pending)
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    opened = sum(line.startswith("OPEN:") for line in lines)
    print(f"glitch targets of {figures['level']}: {opened} open on the pending list, the others met")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("prepare")
    plan.add_argument("--vcd", required=True)
    plan.add_argument("--macro-counts", required=True)
    plan.add_argument("--frames", required=True)
    plan.add_argument("--activity", required=True)
    plan.add_argument("--spef", required=True)
    plan.add_argument("--signoff-spef", required=True)
    plan.add_argument("--seeds", nargs="+", required=True)
    plan.add_argument("--out", required=True)
    report = commands.add_parser("summary")
    report.add_argument("--level", required=True)
    report.add_argument("--signoff-run", required=True)
    report.add_argument("--defs", required=True)
    report.add_argument("--lef", nargs="+", required=True)
    report.add_argument("--seeds", nargs="+", required=True)
    report.add_argument("--sample-line", required=True)
    report.add_argument("--top", type=int, default=5)
    report.add_argument("--targets", required=True)
    report.add_argument("--pending")
    report.add_argument("--out", required=True)
    bounds = commands.add_parser("limits")
    bounds.add_argument("--figures", required=True)
    bounds.add_argument("--targets", required=True)
    bounds.add_argument("--pending")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    elif arguments.command == "limits":
        limits(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
