#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py    functional patch from the base to the patched netlist
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------


def read_liberty(path):
    """Output functions, input pins and kind of every cell."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        cell = {'outputs': {}, 'inputs': [], 'kind': 'logic'}
        if re.search(r'\bff\s*\(', body):
            cell['kind'] = 'flop'
        elif 'clock_gating_integrated_cell' in body or re.search(r'\blatch\s*\(', body):
            cell['kind'] = 'gate'
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if not direction:
                continue
            if direction.group(1) == 'output':
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split('pin (')[0])
                cell['outputs'][pin.group(1)] = function.group(1) if function else None
            else:
                cell['inputs'].append(pin.group(1))
        cells[name] = cell
    return cells


COMPILED = {}


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over pin signatures."""
    key = (expression, tuple(inputs))
    if key not in COMPILED:
        COMPILED[key] = compile_expression(expression, inputs)
    return COMPILED[key]


def compile_expression(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!^*&+|()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == '(':
            inner = either()
            take()
            result = f'({inner})'
        elif token == '!':
            result = f'(MASK ^ {atom()})'
        elif token == '1':
            result = 'MASK'
        elif token == '0':
            result = '0'
        elif token in inputs:
            result = f'v["{token}"]'
        else:
            raise SystemExit(f'eco_patch: unknown name {token} in {expression}')
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    def exclusive():
        result = atom()
        while peek() == '^':
            take()
            result = f'({result} ^ {atom()})'
        return result

    def both():
        result = exclusive()
        while peek() in ('*', '&'):
            take()
            result = f'({result} & {exclusive()})'
        return result

    def either():
        result = both()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {both()})'
        return result

    code = either()
    if position != len(tokens):
        raise SystemExit(f'eco_patch: cannot read function {expression}')
    return eval('lambda v: ' + code, {'MASK': MASK})


def function_tree(expression):
    """A Liberty function as nested tuples: ('and', a, b), ('or', ...), ('xor', ...),
    ('not', a), ('pin', name) and ('const', 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!^*&+|()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == '(':
            result = either()
            take()
        elif token == '!':
            result = ('not', atom())
        elif token in ('0', '1'):
            result = ('const', int(token))
        else:
            result = ('pin', token)
        while peek() == "'":
            take()
            result = ('not', result)
        return result

    def chain(operator, symbols, inner):
        def parse():
            result = inner()
            while peek() in symbols:
                take()
                result = (operator, result, inner())
            return result
        return parse

    exclusive = chain('xor', ('^',), atom)
    both = chain('and', ('*', '&'), exclusive)
    either = chain('or', ('+', '|'), both)
    return either()


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        body = text[text.index(');') + 2:]
        for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);', body, re.M):
            for name in names.split(','):
                name = net_name(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ('input', 'output', 'wire', 'module', 'assign'):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)', pins):
                if net.startswith('{'):
                    # A bus is listed from its most significant bit down
                    bits = [net_name(bit) for bit in re.findall(r'\\\S+\s|[^,\s{}]+', net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
                else:
                    connections[pin] = net_name(net)
            self.instances[name] = (master, connections)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                # Macro pins count as loads, so that nothing on them is swept
                for pin, net in connections.items():
                    self.loads[net].append((name, pin))
                continue
            for pin, net in connections.items():
                if pin in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Macro outputs are the macro's nets that no cell drives
        self.macro_source = {}
        for name, (master, connections) in self.instances.items():
            if master not in self.library:
                for pin, net in connections.items():
                    if net not in self.driver and net not in CONSTANTS and net not in self.inputs:
                        self.macro_source[net] = f'macro:{name}:{pin}'

    def kind(self, instance):
        master = self.instances[instance][0]
        cell = self.library.get(master)
        return cell['kind'] if cell else 'macro'


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

def source_signature(key, seed):
    generator = random.Random(f'{seed}:{key}')
    return generator.getrandbits(PATTERNS)


def simulate(netlist, held, seed):
    """Signature of every net, with registers, macros and inputs as random sources."""
    signature = dict(CONSTANTS)
    for port in netlist.inputs:
        signature[port] = held.get(port, source_signature('port:' + port, seed))
    compiled = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind in ('flop', 'gate'):
            for pin in netlist.library[master]['outputs']:
                if pin in pins:
                    value = source_signature(f'{kind}:{name}', seed)
                    signature[pins[pin]] = MASK ^ value if pin == 'Q_N' else value
    for net, key in netlist.macro_source.items():
        signature[net] = source_signature(key, seed)

    def inputs_of(net):
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        return [pins[p] for p in netlist.library[master]['inputs'] if p in pins]

    def compute(net):
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        cell = netlist.library[master]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(cell['outputs'][pin], cell['inputs'])
        values = {p: signature.get(pins.get(p), 0) for p in cell['inputs']}
        return compiled[key](values) & MASK

    # Depth-first, each net once, so that logic with many reconverging paths
    # is evaluated in time linear in its size
    def evaluate(net):
        if net in signature:
            return signature[net]
        if net not in netlist.driver:
            signature[net] = 0
            return 0
        active = {net}
        stack = [(net, iter(inputs_of(net)))]
        while stack:
            current, pending = stack[-1]
            for child in pending:
                if child in signature or child in active:
                    continue
                if child not in netlist.driver:
                    signature[child] = 0
                    continue
                active.add(child)
                stack.append((child, iter(inputs_of(child))))
                break
            else:
                stack.pop()
                active.discard(current)
                signature[current] = compute(current)
        return signature[net]

    for net in list(netlist.driver):
        evaluate(net)
    for net in netlist.loads:
        evaluate(net)
    return signature


def is_spare(instance):
    """Spare cells of the base, which a functional patch leaves as they are"""
    return instance.startswith('spare_')


def endpoints(netlist):
    """Functional endpoints by name: register D, clock-gate enable, macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if is_spare(name):
            continue
        kind = netlist.kind(name)
        if kind == 'flop' and 'D' in pins:
            points[f'{name}/D'] = (name, 'D')
        elif kind == 'gate' and 'GATE' in pins:
            points[f'{name}/GATE'] = (name, 'GATE')
        elif kind == 'macro':
            for pin, net in pins.items():
                if net in netlist.driver:
                    points[f'{name}/{pin}'] = (name, pin)
    for port in netlist.outputs:
        points[f'port:{port}'] = (None, port)
    return points


def logic_loop(netlist):
    """One loop through logic cells as a list of nets, or an empty list."""
    state = {}
    for start in list(netlist.driver):
        if start in state:
            continue
        path = [start]
        state[start] = 'open'
        stack = [iter(logic_inputs(netlist, start))]
        while stack:
            for child in stack[-1]:
                if state.get(child) == 'open':
                    return path[path.index(child):] + [child]
                if child in state:
                    continue
                state[child] = 'open'
                path.append(child)
                stack.append(iter(logic_inputs(netlist, child)))
                break
            else:
                stack.pop()
                state[path.pop()] = 'done'
    return []


def logic_inputs(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None or netlist.kind(driver[0]) != 'logic':
        return []
    master, pins = netlist.instances[driver[0]]
    return [pins[p] for p in netlist.library[master]['inputs'] if p in pins]


def endpoint_net(netlist, point):
    instance, pin = point
    if instance is None:
        return pin
    return netlist.instances[instance][1].get(pin)

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Cones above this many cells (arithmetic, in practice) are left to the
# equivalence check of the whole netlist.
CONE_LIMIT = 1500

# Fanout limit of the library, which a reused net must keep
FANOUT_LIMIT = 8
BUFFER = 'sg13g2_buf_1'

# Depth from an endpoint within which a net may be substituted
SUBSTITUTION_DEPTH = 6


def cone_size(netlist, net, limit):
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        driver = netlist.driver.get(current)
        if driver is None or driver[0] in seen or netlist.kind(driver[0]) != 'logic':
            continue
        seen.add(driver[0])
        master, pins = netlist.instances[driver[0]]
        stack.extend(pins[p] for p in netlist.library[master]['inputs'] if p in pins)
    return len(seen)



class Prover:
    """Proves a base net equal to a target net over their cones, cut at registers,
    clock gates, macros and ports, which both netlists share by name."""

    def __init__(self, base, target, held, budget=20000):
        from pysat.solvers import Solver
        self.solver_class = Solver
        self.netlists = {'base': base, 'target': target}
        self.held = held
        self.budget = budget
        self.trees = {}
        self.cache = {}
        self.undecided = 0

    def source_key(self, netlist, net):
        if net in CONSTANTS:
            return None
        if net in netlist.inputs:
            return 'port:' + net
        driver = netlist.driver.get(net)
        if driver is None:
            return netlist.macro_source.get(net, 'free:' + net)
        instance, pin = driver
        kind = netlist.kind(instance)
        if kind == 'logic':
            return None
        return f'{kind}:{instance}:{pin}'

    def encoder(self):
        """Clause builder over both netlists, with shared sources"""
        variables = {}
        clauses = []
        counter = [0]

        def new_variable():
            counter[0] += 1
            return counter[0]

        true = new_variable()
        clauses.append([true])

        def encode(netlist_name, net):
            netlist = self.netlists[netlist_name]
            literal = {}

            def leaf(current):
                """The literal of a net that no logic cell drives, or None."""
                if current in CONSTANTS:
                    return true if CONSTANTS[current] else -true
                if current in netlist.inputs and current in self.held:
                    return true if self.held[current] else -true
                source = self.source_key(netlist, current)
                if source is None:
                    return None
                if source.startswith('free:'):
                    source = f'free:{netlist_name}:{current}'
                if source.endswith(':Q_N'):
                    base_source = source[:-4] + ':Q'
                    if base_source not in variables:
                        variables[base_source] = new_variable()
                    return -variables[base_source]
                if source not in variables:
                    variables[source] = new_variable()
                return variables[source]

            def cell_inputs(current):
                instance, pin = netlist.driver[current]
                master, pins = netlist.instances[instance]
                return [pins[p] for p in netlist.library[master]['inputs'] if p in pins]

            def cell(current):
                instance, pin = netlist.driver[current]
                master, pins = netlist.instances[instance]
                tree_key = (master, pin)
                if tree_key not in self.trees:
                    self.trees[tree_key] = function_tree(netlist.library[master]['outputs'][pin])

                def build(node):
                    kind = node[0]
                    if kind == 'pin':
                        return literal.get(pins.get(node[1]), -true)
                    if kind == 'const':
                        return true if node[1] else -true
                    if kind == 'not':
                        return -build(node[1])
                    left = build(node[1])
                    right = build(node[2])
                    out = new_variable()
                    if kind == 'and':
                        clauses.extend([[-out, left], [-out, right], [out, -left, -right]])
                    elif kind == 'or':
                        clauses.extend([[out, -left], [out, -right], [-out, left, right]])
                    else:
                        clauses.extend([[-out, left, right], [-out, -left, -right],
                                        [out, -left, right], [out, left, -right]])
                    return out

                return build(self.trees[tree_key])

            # Depth-first, each net once, so that a cone with many reconverging
            # paths is encoded in time linear in its size.
            value = leaf(net)
            if value is not None:
                return value
            active = {net}
            stack = [(net, iter(cell_inputs(net)))]
            while stack:
                current, pending = stack[-1]
                for child in pending:
                    if child in literal or child in active:
                        continue
                    value = leaf(child)
                    if value is not None:
                        literal[child] = value
                        continue
                    active.add(child)
                    stack.append((child, iter(cell_inputs(child))))
                    break
                else:
                    stack.pop()
                    active.discard(current)
                    literal[current] = cell(current)
            return literal[net]

        return encode, new_variable, clauses

    def solve(self, clauses):
        """True if satisfiable, False if not, None if the budget ran out"""
        with self.solver_class(name='cd15', bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            return solver.solve_limited()

    def equal(self, base_net, target_net):
        key = (base_net, target_net)
        if key in self.cache:
            return self.cache[key]
        encode, new_variable, clauses = self.encoder()
        left = encode('base', base_net)
        right = encode('target', target_net)
        difference = new_variable()
        clauses.extend([[-difference, left, right], [-difference, -left, -right],
                        [difference, -left, right], [difference, left, -right], [difference]])
        answer = self.solve(clauses)
        if answer is None:
            self.undecided += 1
            result = False
        else:
            result = not answer
        self.cache[key] = result
        return result


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------


class Patch:
    """Edits of the base netlist that give every endpoint its patched function."""

    def __init__(self, base, target, base_signature, target_signature, prefix, scan_map, prover):
        self.prover = prover
        self.base = base
        self.target = target
        self.base_signature = base_signature
        self.target_signature = target_signature
        self.prefix = prefix
        self.scan_map = scan_map
        self.by_signature = collections.defaultdict(list)
        for net, value in base_signature.items():
            if net in CONSTANTS:
                continue
            if net in base.inputs or (net in base.driver and not is_spare(base.driver[net][0])):
                self.by_signature[value].append(net)
        self.realized = {}
        self.extra_loads = collections.Counter()
        self.reused = set()
        self.base_pins = {name: dict(pins) for name, (master, pins) in base.instances.items()}
        self.added = []
        self.new_registers = []
        self.rewired = []
        self.modified = []
        self.count = 0
        self.avoid = set()
        self.edit_count = 0
        self.fanout_index = None

    def fresh(self, kind):
        self.count += 1
        return f'{self.prefix}_{kind}_{self.count}'

    def existing(self, target_net, count=1):
        candidates = set(self.by_signature.get(self.target_signature[target_net], []))
        if not candidates:
            return None

        # A net that the target's loads of the same name use in the base comes
        # first, so that a new register takes its neighbours' branch of a reset
        # or enable tree. Otherwise the least loaded copy serves.
        hinted = collections.Counter()
        for instance, pin in self.target.loads.get(target_net, []):
            if instance in self.base_pins:
                net = self.base_pins[instance].get(pin)
                if net in candidates:
                    hinted[net] += 1

        def load(net):
            return len(self.base.loads.get(net, [])) + self.extra_loads[net]

        ordered = [net for net, _ in hinted.most_common()]
        ordered += sorted(candidates - set(ordered), key=lambda net: (load(net), net))
        ordered = [net for net in ordered if net not in self.avoid]
        for net in ordered[:8]:
            if load(net) + count > FANOUT_LIMIT:
                continue
            if self.prover.equal(net, target_net):
                self.reused.add(net)
                return net
        return None

    def same(self, base_net, target_net):
        if self.base_signature.get(base_net) != self.target_signature.get(target_net):
            return False
        return self.prover.equal(base_net, target_net)

    def connect(self, instance, pin, net):
        master, pins = self.base.instances[instance]
        pins[pin] = net
        self.extra_loads[net] += 1
        self.edit_count += 1

    def fanout(self, pins):
        """Nets that the given load pins reach through logic in the edited base."""
        if self.fanout_index is None or self.fanout_index[0] != (self.edit_count, len(self.base.instances)):
            loads = collections.defaultdict(list)
            for name, (master, connections) in self.base.instances.items():
                cell = self.base.library.get(master)
                if cell is None or cell['kind'] != 'logic':
                    continue
                for pin, net in connections.items():
                    if pin not in cell['outputs']:
                        loads[net].append(name)
            self.fanout_index = ((self.edit_count, len(self.base.instances)), loads)
        loads = self.fanout_index[1]
        reached = set()
        stack = [instance for instance, pin in pins]
        seen = set()
        while stack:
            instance = stack.pop()
            if instance in seen or instance not in self.base.instances:
                continue
            seen.add(instance)
            master, connections = self.base.instances[instance]
            cell = self.base.library.get(master)
            if cell is None or cell['kind'] != 'logic':
                continue
            for pin, net in connections.items():
                if pin in cell['outputs'] and net not in reached:
                    reached.add(net)
                    stack.extend(loads.get(net, []))
        return reached

    def realize(self, target_net, count=1):
        """A base net with the target net's function, copying its cone where needed."""
        if target_net in CONSTANTS:
            return target_net
        if target_net in self.realized and self.realized[target_net] in self.avoid:
            del self.realized[target_net]
        if target_net in self.realized:
            net = self.realized[target_net]
            if not net.startswith(self.prefix) and len(self.base.loads.get(net, [])) + self.extra_loads[net] + count > FANOUT_LIMIT:
                del self.realized[target_net]
            else:
                return net
        found = self.existing(target_net, count)
        if found is not None:
            self.realized[target_net] = found
            return found
        instance, pin = self.target.driver[target_net]
        master, pins = self.target.instances[instance]
        kind = self.target.kind(instance)
        if kind != 'logic' and instance in self.base_pins:
            # A register or clock gate of the base at its fanout limit drives
            # the new loads through a buffer
            source = self.base_pins[instance][pin]
            new_net = self.fresh('net')
            name = self.fresh('cell')
            self.added.append((name, BUFFER))
            self.base.instances[name] = (BUFFER, {'A': source, 'X': new_net})
            self.extra_loads[source] += 1
            self.realized[target_net] = new_net
            return new_net
        new_net = self.fresh('net')
        self.realized[target_net] = new_net
        if kind == 'flop':
            # A new register keeps its name and becomes a scan flop. Its
            # clock and scan pins are left to the layout script.
            scan_master = self.scan_map.get(master, master)
            self.new_registers.append(instance)
            self.added.append((instance, scan_master))
            self.base.instances[instance] = (scan_master, {'Q': new_net})
            for input_pin, input_net in pins.items():
                if input_pin in ('Q', 'Q_N', 'CLK'):
                    continue
                self.connect(instance, input_pin, self.realize(input_net))
            return new_net
        if kind != 'logic':
            raise SystemExit(f'eco_patch: no base net for {target_net}, driven by {kind} {instance}')
        name = self.fresh('cell')
        self.added.append((name, master))
        self.base.instances[name] = (master, {pin: new_net})
        for input_pin in self.target.library[master]['inputs']:
            if input_pin in pins:
                self.connect(name, input_pin, self.realize(pins[input_pin]))
        return new_net

    def feeds_reused(self, net):
        """True when the net lies in the cone of a base net that the patch reuses."""
        if not hasattr(self, 'reused_cone'):
            self.reused_cone = set()
            self.reused_done = set()
        for reused in list(self.reused - self.reused_done):
            self.reused_done.add(reused)
            stack = [reused]
            while stack:
                current = stack.pop()
                if current in self.reused_cone:
                    continue
                self.reused_cone.add(current)
                driver = self.base.driver.get(current)
                if driver and self.base.kind(driver[0]) == 'logic':
                    master, pins = self.base.instances[driver[0]]
                    stack.extend(pins[p] for p in self.base.library[master]['inputs'] if p in pins)
        return net in self.reused_cone

    def levels(self):
        """Logic depth of every base net from the sources."""
        level = {}

        def inputs_of(net):
            driver = self.base.driver.get(net)
            if driver is None or self.base.kind(driver[0]) != 'logic':
                return None
            master, pins = self.base.instances[driver[0]]
            return [pins[p] for p in self.base.library[master]['inputs'] if p in pins]

        # Depth-first, each net once. A net met again while its own inputs are
        # still open would be a loop through logic, and counts as a source.
        for net in list(self.base.driver) + list(self.base.loads):
            if net in level:
                continue
            inputs = inputs_of(net)
            if inputs is None:
                level[net] = 0
                continue
            active = {net}
            stack = [(net, inputs, iter(inputs))]
            while stack:
                current, current_inputs, pending = stack[-1]
                for child in pending:
                    if child in level or child in active:
                        continue
                    child_inputs = inputs_of(child)
                    if child_inputs is None:
                        level[child] = 0
                        continue
                    active.add(child)
                    stack.append((child, child_inputs, iter(child_inputs)))
                    break
                else:
                    level[current] = 1 + max([level.get(n, 0) for n in current_inputs] or [0])
                    active.discard(current)
                    stack.pop()
        return level

    def rectify(self, requests):
        """Moves load pins to nets of the wanted function, editing cells in place where
        every load of a net wants the same new function."""
        level = self.levels()
        while requests:
            net = max(requests, key=lambda n: (level.get(n, 0), n))
            wanted = requests.pop(net)
            remaining = {}
            for target_net, pins in wanted.items():
                if self.same(net, target_net):
                    continue
                # A net in the fanout of the pins would close a loop
                self.avoid = self.fanout(pins)
                found = self.existing(target_net, len(pins))
                self.avoid = set()
                if found is not None:
                    for instance, pin in pins:
                        self.connect(instance, pin, found)
                        self.rewired.append((instance, pin, found))
                    continue
                remaining[target_net] = pins
            if not remaining:
                continue
            driver = self.base.driver.get(net)
            loads = set(self.base.loads.get(net, []))
            # A cell is edited in place only when it feeds no net that the patch
            # already reuses, since that net was proved equal with the cell as
            # it was.
            if (len(remaining) == 1 and driver and self.base.kind(driver[0]) == 'logic'
                    and not self.feeds_reused(net)):
                target_net, pins = next(iter(remaining.items()))
                target_driver = self.target.driver.get(target_net)
                base_master, base_pins = self.base.instances[driver[0]]
                if (target_driver and set(pins) == loads
                        and self.target.instances[target_driver[0]][0] == base_master
                        and target_driver[1] == driver[1]):
                    target_pins = self.target.instances[target_driver[0]][1]
                    self.modified.append(driver[0])
                    for input_pin in self.base.library[base_master]['inputs']:
                        if input_pin not in base_pins:
                            continue
                        input_target = target_pins[input_pin]
                        if input_target in CONSTANTS:
                            if base_pins[input_pin] != input_target:
                                raise SystemExit(f'eco_patch: constant pin {driver[0]}/{input_pin}')
                            continue
                        requests.setdefault(base_pins[input_pin], {}).setdefault(input_target, []).append(
                            (driver[0], input_pin))
                    continue
            for target_net, pins in remaining.items():
                self.avoid = self.fanout(pins)
                new_net = self.realize(target_net, len(pins))
                self.avoid = set()
                for instance, pin in pins:
                    self.connect(instance, pin, new_net)
                    self.rewired.append((instance, pin, new_net))

    def substitute(self, changed, points):
        """Moves the loads of one base net that feed only changed endpoints to a new
        function, where that alone gives those endpoints their patched function.
        Repeated while it fixes any endpoint."""
        base = self.base
        target_of = {points[key]: target_net for key, point, target_net in changed}
        endpoint_pins = {point for point in target_of}
        level = self.levels()
        base_known = set(self.base_signature.values())
        new_functions = [net for net, value in self.target_signature.items()
                         if net in self.target.driver and value not in base_known
                         and self.target.kind(self.target.driver[net][0]) in ('logic', 'flop')]

        # Endpoints that each cell reaches through logic
        reach = {}

        def reached(instance):
            if instance in reach:
                return reach[instance]
            order = [instance]
            seen = {instance}
            found = set()
            while order:
                current = order.pop()
                if base.kind(current) != 'logic':
                    continue
                master, pins = base.instances[current]
                for pin, net in pins.items():
                    if pin not in base.library[master]['outputs']:
                        continue
                    for load in base.loads.get(net, []):
                        if load in endpoint_pins:
                            found.add(load)
                        elif load[0] not in seen and base.kind(load[0]) == 'logic':
                            seen.add(load[0])
                            order.append(load[0])
                        elif base.kind(load[0]) != 'logic':
                            found.add(('outside', load[0]))
            reach[instance] = found
            return found

        def evaluate(overlay, instances):
            for instance in sorted(instances, key=lambda name: level.get(
                    next(iter(n for p, n in base.instances[name][1].items()
                              if p in base.library[base.instances[name][0]]['outputs'])), 0)):
                master, pins = base.instances[instance]
                cell = base.library[master]
                values = {p: overlay.get(pins[p], self.base_signature.get(pins[p], 0))
                          for p in cell['inputs'] if p in pins}
                for pin in cell['outputs']:
                    if pin in pins:
                        overlay[pins[pin]] = compile_function(cell['outputs'][pin], cell['inputs'])(values) & MASK

        # Cone of the changed endpoints in the base
        cone = set()
        stack = [base.instances[i][1][p] for i, p in endpoint_pins]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = base.driver.get(net)
            if driver and base.kind(driver[0]) == 'logic':
                master, pins = base.instances[driver[0]]
                stack.extend(pins[p] for p in base.library[master]['inputs'] if p in pins)

        fixed_total = 0
        while True:
            wrong = {point for point, target_net in target_of.items()
                     if self.base_signature.get(base.instances[point[0]][1][point[1]])
                     != self.target_signature[target_net]}
            if not wrong:
                break
            # Candidates lie near one wrong endpoint
            first = sorted(wrong)[0]
            near = {}
            stack = [(base.instances[first[0]][1][first[1]], 0)]
            while stack:
                net, depth = stack.pop()
                if net in near and near[net] <= depth:
                    continue
                near[net] = depth
                driver = base.driver.get(net)
                if depth < SUBSTITUTION_DEPTH and driver and base.kind(driver[0]) == 'logic':
                    master, pins = base.instances[driver[0]]
                    stack.extend((pins[p], depth + 1) for p in base.library[master]['inputs'] if p in pins)
            best = None
            for net in sorted(near):
                pins = [load for load in base.loads.get(net, [])
                        if base.kind(load[0]) == 'logic' and reached(load[0])
                        and reached(load[0]) <= endpoint_pins] + \
                       [load for load in base.loads.get(net, []) if load in wrong]
                if not pins:
                    continue
                value = self.base_signature.get(net, 0)
                nearest = sorted(new_functions, key=lambda t: bin(value ^ self.target_signature[t]).count('1'))[:3]
                for candidate in nearest:
                    overlay = {}
                    touched = set()
                    for instance, pin in pins:
                        if (instance, pin) in endpoint_pins:
                            continue
                        touched.add(instance)
                    # Forward closure inside the logic that reaches only changed endpoints
                    closure = set(touched)
                    order = list(touched)
                    while order:
                        current = order.pop()
                        master, cell_pins = base.instances[current]
                        for pin, output in cell_pins.items():
                            if pin in base.library[master]['outputs']:
                                for load in base.loads.get(output, []):
                                    if base.kind(load[0]) == 'logic' and load[0] not in closure:
                                        closure.add(load[0])
                                        order.append(load[0])
                    substituted = dict()
                    for instance, pin in pins:
                        substituted[(instance, pin)] = self.target_signature[candidate]

                    def value_of(instance, pin, net):
                        return substituted.get((instance, pin), overlay.get(net, self.base_signature.get(net, 0)))

                    for instance in sorted(closure, key=lambda name: level.get(
                            next(iter(n for p, n in base.instances[name][1].items()
                                      if p in base.library[base.instances[name][0]]['outputs'])), 0)):
                        master, cell_pins = base.instances[instance]
                        cell = base.library[master]
                        values = {p: value_of(instance, p, cell_pins[p]) for p in cell['inputs'] if p in cell_pins}
                        for pin in cell['outputs']:
                            if pin in cell_pins:
                                overlay[cell_pins[pin]] = compile_function(cell['outputs'][pin], cell['inputs'])(values) & MASK
                    fixed = 0
                    broken = 0
                    for point in endpoint_pins:
                        instance, pin = point
                        net_at = base.instances[instance][1][pin]
                        now = substituted.get(point, overlay.get(net_at, self.base_signature.get(net_at)))
                        before = self.base_signature.get(net_at)
                        goal = self.target_signature[target_of[point]]
                        if now == goal and before != goal:
                            fixed += 1
                        elif now != goal and before == goal:
                            broken += 1
                    score = fixed - broken
                    if score > 0 and (best is None or score > best[0]):
                        best = (score, net, candidate, pins, dict(overlay), dict(substituted))
            if best is None:
                # Left to the cone copy
                target_of.pop(first)
                endpoint_pins.discard(first)
                continue
            score, net, candidate, pins, overlay, substituted = best
            self.avoid = self.fanout(pins)
            new_net = self.realize(candidate, len(pins))
            self.avoid = set()
            for instance, pin in pins:
                self.connect(instance, pin, new_net)
                self.rewired.append((instance, pin, new_net))
            # Signatures of the substituted region follow the edit
            self.base_signature.update(overlay)
            self.base_signature[new_net] = self.target_signature[candidate]
            fixed_total += score
            print(f'substituted {net} by {candidate} on {len(pins)} pins, {score} endpoints fixed')
        return fixed_total

    def sweep(self):
        """Logic cells left without a load, removed until none is left."""
        removed = []
        while True:
            self.base.index()
            dead = []
            for name, (master, pins) in self.base.instances.items():
                if self.base.kind(name) != 'logic' or is_spare(name):
                    continue
                outputs = [net for pin, net in pins.items() if pin in self.base.library[master]['outputs']]
                if outputs and all(not self.base.loads.get(net) and net not in self.base.outputs for net in outputs):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                del self.base.instances[name]
            removed.extend(dead)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--base', required=True, help='netlist of the routed base')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--hold', default='scan_en=0')
    parser.add_argument('--scan-map', default='')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--out', required=True, help='the patch in JSON')
    parser.add_argument('--edits', required=True, help='the patch as lines for the layout script')
    parser.add_argument('--frozen', required=True, help='exceptions of the frozen comparison, in TOML')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--endpoints', help='endpoints known to change, one a line')
    parser.add_argument('--unchecked', default='', help='outputs that the patched netlist leaves open')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    original = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    target = Netlist(arguments.patched, library)
    held = {}
    for item in filter(None, arguments.hold.split(',')):
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0
    scan_map = dict(item.split(':') for item in arguments.scan_map.split())

    base_signature = simulate(base, held, arguments.seed)
    target_signature = simulate(target, held, arguments.seed)
    base_points = endpoints(base)
    target_points = endpoints(target)

    # Endpoints whose function changed, and new registers
    changed = []
    new_points = []
    for key, point in sorted(target_points.items()):
        target_net = endpoint_net(target, point)
        if key not in base_points:
            new_points.append((key, point))
            continue
        base_net = endpoint_net(base, base_points[key])
        if base_signature.get(base_net) != target_signature.get(target_net):
            changed.append((key, base_points[key], target_net))
    # Equal signatures can hide a change that random patterns seldom reach.
    # Such endpoints come from the equivalence check of an earlier round.
    if arguments.endpoints:
        known = {key for key, _, _ in changed}
        for line in open(arguments.endpoints):
            key = line.strip()
            if not key or key.startswith('#') or key in known:
                continue
            if key not in target_points or key not in base_points:
                print(f'eco_patch: no endpoint {key}')
                sys.exit(1)
            changed.append((key, base_points[key], endpoint_net(target, target_points[key])))
            known.add(key)
    prover = Prover(base, target, held)

    unmatched = [key for key in sorted(set(base_points) - set(target_points))
                 if not key.endswith('/A_CLK') and not key.startswith('port:')]
    foreign = [key for key, point in new_points if point[0] is None or target.kind(point[0]) != 'flop']
    if unmatched or foreign:
        print('endpoints without a counterpart: ' + ' '.join(unmatched + foreign))
        sys.exit(1)

    print(f'changed endpoints      {len(changed)}')
    for key, _, _ in changed:
        print(f'  {key}')
    unchecked = arguments.unchecked.split()
    ports = [key for key, point, _ in changed if point[0] is None
             and not any(key.startswith(f'port:{port}[') or key == f'port:{port}' for port in unchecked)]
    changed = [item for item in changed if item[1][0] is not None]
    if ports:
        print('output ports changed: ' + ' '.join(ports))
        sys.exit(1)

    patch = Patch(base, target, base_signature, target_signature, arguments.prefix, scan_map, prover)
    for key, point in new_points:
        patch.realize(target.instances[point[0]][1]['Q'])
    patch.substitute(changed, {key: point for key, point, _ in changed})
    base.index()
    prover.cache.clear()
    requests = {}
    for key, point, target_net in changed:
        base_net = endpoint_net(base, point)
        requests.setdefault(base_net, {}).setdefault(target_net, []).append(point)
    patch.rectify(requests)
    removed = patch.sweep()
    loop = logic_loop(base)

    # The edited base must give every endpoint its patched function, with
    # another set of random patterns
    check_base = simulate(base, held, arguments.seed + 1)
    check_target = simulate(target, held, arguments.seed + 1)
    base_points = endpoints(base)
    failures = [key for key, point in target_points.items()
                if check_base.get(endpoint_net(base, base_points[key])) != check_target.get(endpoint_net(target, point))
                and not any(key.startswith(f'port:{port}[') or key == f'port:{port}' for port in unchecked)]
    # A cell kept in the base whose pins changed
    edits = []
    for name, (master, pins) in base.instances.items():
        if name in original and original[name][1] != pins:
            for pin, net in sorted(pins.items()):
                if original[name][1].get(pin) != net:
                    edits.append({'instance': name, 'pin': pin, 'net': net})
    added_names = {name for name, _ in patch.added}
    result = {
        'changed_endpoints': [key for key, _, _ in changed],
        'new_registers': patch.new_registers,
        'added': [{'name': name, 'master': master, 'pins': base.instances[name][1]}
                  for name, master in patch.added if name in base.instances],
        'edits': [edit for edit in edits if edit['instance'] not in added_names],
        'removed': removed,
        'modified_in_place': patch.modified,
        'check_failures': failures,
    }
    json.dump(result, open(arguments.out, 'w'), indent=1)

    # Exceptions of the frozen comparison with the base: the new registers
    # join the clock tree as sinks, and the cells that the patch left without
    # a load are removed
    with open(arguments.frozen, 'w') as frozen:
        frozen.write('# Written by flow/eco_patch.py from the clip-guard patch of the routed base\n\n')
        frozen.write('[frozen]\n')
        frozen.write('except = [\n')
        for name in patch.new_registers + removed:
            frozen.write(f'  "{name}",\n')
        frozen.write(']\n')
        frozen.write('reason = "the new CLIP_GUARD registers are new sinks of existing ungated core_clk '
                     'leaves, and the cells that the patch left without a load are removed from '
                     'their places"\n')

    # The same edits as plain lines for the layout script, in the order in
    # which they apply: cells removed, cells added, then every pin connection
    with open(arguments.edits, 'w') as edits:
        for name in removed:
            edits.write(f'remove {name}\n')
        for item in result['added']:
            kind = 'register' if item['name'] in patch.new_registers else 'cell'
            edits.write(f'add {kind} {item["name"]} {item["master"]}\n')
        for item in result['added']:
            for pin, net in sorted(item['pins'].items()):
                edits.write(f'connect {item["name"]} {pin} {net}\n')
        for edit in result['edits']:
            edits.write(f'connect {edit["instance"]} {edit["pin"]} {edit["net"]}\n')
    print(f'new registers          {len(patch.new_registers)}')
    print(f'cells added            {len(result["added"])}')
    print(f'cells edited in place  {len(set(patch.modified))}')
    print(f'pins moved             {len(result["edits"])}')
    print(f'cells removed          {len(removed)}')
    print(f'endpoints still wrong  {len(failures)}')
    for key in failures[:20]:
        print(f'  {key}')
    if loop:
        print('loop through logic     ' + ' '.join(loop[:12]))
    if failures or loop:
        sys.exit(1)


if __name__ == '__main__':
    main()
