#!/usr/bin/env python3

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 32
CONSTANT_WORDS = np.uint64(0xFFFFFFFFFFFFFFFF)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find('{', index)
                next_close = text.find('}', index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body)) \
                or 'state_function' in body
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('\n    pin')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = body[bus.end():bus.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                width = re.search(r'bus_type\s*:\s*"?(\w+)', bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            cells[name] = {'pins': pins, 'sequential': sequential or len(pins) > 20}
    return cells


def compile_function(expression):
    text = expression.strip()
    if text in ('0', '1'):
        return None, int(text)
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
    return compile(text.strip(), expression, 'eval'), names


def parse_function(expression):
    """A Liberty function as a nested tuple: ('not', x), ('and', a, b), ('or', ...), ('xor', ...)."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()]', expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            inner = either()
            take()
            return inner
        if token in ('0', '1'):
            return ('const', token == '1')
        return ('pin', token)

    def both():
        terms = [primary()]
        while peek() == '*':
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ('and',) + tuple(terms)

    def differ():
        terms = [both()]
        while peek() == '^':
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ('xor',) + tuple(terms)

    def either():
        terms = [differ()]
        while peek() == '+':
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else ('or',) + tuple(terms)

    return either()


def smt_text(tree, pins, symbol):
    kind = tree[0]
    if kind == 'pin':
        return symbol(pins[tree[1]])
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_text(tree[1], pins, symbol)})'
    parts = ' '.join(smt_text(part, pins, symbol) for part in tree[1:])
    return f'({kind} {parts})'


def prove_equal(models, nets, budget_s=20):
    """True when the solver shows the two nets equal for every value of their cones' leaves."""
    leaves = {}
    definitions = []
    defined = set()

    def leaf_symbol(key):
        if key not in leaves:
            leaves[key] = f'l{len(leaves)}'
        return leaves[key]

    def define(side, model, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if (side, net) in defined:
                stack.pop()
                continue
            symbol = f'{side}{abs(hash(net))}'
            if net in model.inputs or net not in model.driver:
                definitions.append(f'(define-fun {symbol} () Bool {leaf_symbol(("port", net))})')
                defined.add((side, net))
                stack.pop()
                continue
            instance, pin = model.driver[net]
            cell, pins = model.netlist.instances[instance]
            info = model.cells[cell]
            function = info['pins'][pin][1] if pin in info['pins'] else None
            if info['sequential'] or function is None or function in ('IQ', 'IQN'):
                definitions.append(f'(define-fun {symbol} () Bool {leaf_symbol(("pin", instance, pin))})')
                defined.add((side, net))
                stack.pop()
                continue
            tree = parse_function(function)
            inputs = sorted(set(re.findall(r'[A-Za-z_]\w*', function)))
            missing = [pins[name] for name in inputs if (side, pins[name]) not in defined]
            if missing:
                stack.extend(missing)
                continue
            text = smt_text(tree, pins, lambda input_net: f'{side}{abs(hash(input_net))}')
            definitions.append(f'(define-fun {symbol} () Bool {text})')
            defined.add((side, net))
            stack.pop()
        return f'{side}{abs(hash(root))}'

    first = define('o', models[0], nets[0])
    second = define('n', models[1], nets[1])
    lines = [f'(declare-const {symbol} Bool)' for symbol in leaves.values()]
    lines += definitions
    lines += [f'(assert (not (= {first} {second})))', '(check-sat)']
    result = subprocess.run(['z3', '-in', f'-T:{budget_s}'], input='\n'.join(lines), capture_output=True, text=True)
    return result.stdout.strip() == 'unsat'


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = []             # (direction, name, width or None)
        self.header = ''
        self.instances = {}         # name -> (cell, {pin: net})
        self.order = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        module = re.search(r'module\s+(\w+)\s*\((.*?)\);', text, re.S)
        self.name = module.group(1)
        self.port_order = [name.strip() for name in module.group(2).split(',')]
        body = text[module.end():text.rindex('endmodule')]
        statements = body.split(';')
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
            if declaration:
                kind = declaration.group(1)
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in declaration.group(5).split(','):
                    name = name.strip()
                    if name and kind != 'wire':
                        self.ports.append((kind, name, width))
                continue
            instance = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
            if not instance:
                raise SystemExit('unread statement: ' + statement[:120])
            cell, name, connections = instance.groups()
            name = name[1:] if name.startswith('\\') else name
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', connections):
                net = net.strip()
                if net.startswith('{'):
                    parts = [part.strip() for part in net.strip('{} ').split(',')]
                    for index, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{index}]'] = part[1:] if part.startswith('\\') else part
                    continue
                if net.startswith('\\'):
                    net = net[1:]
                if net:
                    pins[pin] = net
            self.instances[name] = (cell, pins)
            self.order.append(name)

    def port_bits(self):
        bits = []
        for direction, name, width in self.ports:
            if width is None:
                bits.append((direction, name))
            else:
                high, low = width
                for index in range(min(high, low), max(high, low) + 1):
                    bits.append((direction, f'{name}[{index}]'))
        return bits


def escape(name):
    if re.fullmatch(r'[A-Za-z_][\w]*', name):
        return name
    if re.fullmatch(r'[A-Za-z_]\w*\[\d+\]', name):
        return name
    return '\\' + name + ' '


# SIMULATION
class Model:
    def __init__(self, netlist, cells, leaves, rng_seed):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_values = leaves
        for name, (cell, pins) in netlist.instances.items():
            info = cells[cell]
            for pin, net in pins.items():
                direction = info['pins'].get(pin, ('input', None))[0] if pin in info['pins'] else \
                    info['pins'].get(re.sub(r'\[\d+\]$', '', pin), ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs = {bit for direction, bit in netlist.port_bits() if direction == 'input'}
        self.outputs = {bit for direction, bit in netlist.port_bits() if direction == 'output'}
        self.values = {}
        self.constant = {}

    def leaf_key(self, net):
        if net in self.inputs:
            return ('port', net)
        instance, pin = self.driver[net]
        return ('pin', instance, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver:
                key = ('port', current) if current in self.inputs else ('undriven', current)
                self.values[current] = self.leaf_values(key)
                self.constant[current] = None
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            info = self.cells[cell]
            function = info['pins'][pin][1] if pin in info['pins'] else None
            if info['sequential'] or function is None or function in ('IQ', 'IQN'):
                self.values[current] = self.leaf_values(('pin', instance, pin))
                self.constant[current] = None
                stack.pop()
                continue
            code, names = compile_function(function)
            if code is None:
                fill = CONSTANT_WORDS if names == 1 else np.uint64(0)
                self.values[current] = np.full(WORDS, fill, dtype=np.uint64)
                self.constant[current] = names
                stack.pop()
                continue
            missing = [pins[name] for name in names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, scope)
            constants = [self.constant[pins[name]] for name in names]
            self.constant[current] = None
            if all(constant is not None for constant in constants):
                self.constant[current] = int(self.values[current][0] & np.uint64(1))
            stack.pop()
        return self.values[net]


def random_leaves(seed):
    cache = {}

    def leaf(key):
        if key not in cache:
            digest = hashlib.sha256(repr((seed,) + key).encode()).hexdigest()
            generator = np.random.default_rng(int(digest[:16], 16))
            cache[key] = generator.integers(0, 1 << 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
                generator.integers(0, 2, size=WORDS, dtype=np.uint64)
        return cache[key]
    return leaf


def balanced(signature):
    ones = sum(bin(int(word)).count('1') for word in signature)
    total = 64 * WORDS
    return min(ones, total - ones) >= 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist of the released RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--routed', help='routed netlist, whose nets the database commands must name')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--netlist', required=True, help='patched synthesized netlist to write')
    parser.add_argument('--commands', help='database commands to write')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    leaf = random_leaves(1)
    old_model = Model(old, cells, leaf, 1)
    new_model = Model(new, cells, leaf, 1)
    report = []

    # CHANGED POINTS
    # Both netlists are simulated with the same random values on every register output,
    # input port and macro output. An input of a register, macro or clock gate, or an output
    # port, whose values differ is a changed point. It gets the new netlist's fan-in cone,
    # cut wherever a net carries the values of an old net, which the solver then proves.
    # The equivalence checker proves the result; the random values only choose the cuts.
    def points(netlist, model):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            info = cells[cell]
            if not info['sequential']:
                continue
            for pin, net in pins.items():
                base = re.sub(r'\[\d+\]$', '', pin)
                direction = info['pins'].get(pin, info['pins'].get(base, ('input', None)))[0]
                if direction == 'input' and base not in ('CLK', 'A_CLK', 'B_CLK'):
                    found[(name, pin)] = net
        for bit in model.outputs:
            found[('port', bit)] = bit
        return found

    old_points = points(old, old_model)
    new_points = points(new, new_model)
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        if not np.array_equal(new_model.value(net), old_model.value(old_points[key])):
            changed.append(key)
    added_registers = sorted({key[0] for key in changed if key[0] not in old.instances and key[0] != 'port'})
    removed_registers = sorted(name for name, (cell, pins) in old.instances.items()
                               if cells[cell]['sequential'] and name not in new.instances)
    report.append(f'changed points: {len(changed)}')
    for key in changed:
        report.append(f'  {key[0]} {key[1]}')
    report.append(f'added registers: {len(added_registers)}')
    for name in added_registers:
        report.append(f'  {name} {new.instances[name][0]}')
    if removed_registers:
        report.append(f'removed registers: {len(removed_registers)}')
        for name in removed_registers:
            report.append(f'  {name}')
        raise SystemExit('\n'.join(report + ['FAIL the patch removes registers, which this script does not handle']))

    # CUTS
    # A net of the old netlist stands for a new net whose values it equals on every pattern.
    # Constant nets are matched only to structurally constant ones, and nets with fewer than
    # eight ones or zeros in all patterns not at all, since random values cannot tell such
    # nets apart.
    for net in list(old_model.driver) + list(old_model.inputs):
        old_model.value(net)
    by_signature = {}
    for net, signature in old_model.values.items():
        if old_model.constant.get(net) is not None or not balanced(signature):
            continue
        by_signature.setdefault(signature.tobytes(), []).append(net)
    old_constant = {}
    for net, constant in old_model.constant.items():
        if constant is not None and net in old_model.driver:
            old_constant.setdefault(constant, net)

    # Nets of the routed netlist. Repair renames and restructures: a net may keep its name
    # and carry the complement, behind a pair of inverters that moved. A cut must name a net
    # of the routed netlist that carries the same values as the old net, by name or behind a
    # buffer of the synthesized netlist, and the solver proves the two equal.
    routed_model = None
    if arguments.routed:
        routed = Netlist(arguments.routed)
        routed_model = Model(routed, cells, leaf, 1)
    buffer_cells = {name for name, info in cells.items() if any(
        function == 'A' for direction, function in info['pins'].values())}

    def routed_name(net):
        if routed_model is None:
            return net
        start = net
        while net not in routed_model.driver and net not in routed_model.inputs:
            instance, pin = old_model.driver.get(net, (None, None))
            if instance is None or old.instances[instance][0] not in buffer_cells:
                return None
            net = old.instances[instance][1]['A']
        if not np.array_equal(routed_model.value(net), old_model.value(start)):
            return None
        if net not in routed_model.inputs and not prove_equal((old_model, routed_model), (start, net)):
            return None
        return net
    routed_name_of = {}

    new_cells = {}
    rejected = []
    unavailable = []
    cut = {}
    copied_nets = {}

    def source(net):
        """The old net or the copied net that carries the new net's values."""
        if net in cut:
            return cut[net]
        if net in copied_nets:
            return copied_nets[net]
        signature = new_model.value(net)
        constant = new_model.constant.get(net)
        if constant is not None:
            cut[net] = ('constant', constant)
            return cut[net]
        if net in new_model.inputs:
            cut[net] = ('net', net)
            return cut[net]
        instance, pin = new_model.driver[net]
        cell, pins = new.instances[instance]
        if cells[cell]['sequential']:
            if instance in old.instances:
                old_net = old.instances[instance][1].get(pin)
                if old_net is None:
                    raise SystemExit(f'FAIL register {instance} has no {pin} in the old netlist')
                if routed_name(old_net) is None:
                    raise SystemExit(f'FAIL the routed netlist lacks the output {old_net} of register {instance}')
                routed_name_of[old_net] = routed_name(old_net)
                cut[net] = ('net', old_net)
            else:
                cut[net] = ('net', net)
            return cut[net]
        for match in by_signature.get(signature.tobytes(), [])[:4] if balanced(signature) else []:
            if routed_name(match) is None:
                unavailable.append((net, match))
                continue
            routed_name_of[match] = routed_name(match)
            if prove_equal((old_model, new_model), (match, net)):
                cut[net] = ('net', match)
                return cut[net]
            rejected.append((net, match))
        copied_nets[net] = ('net', arguments.prefix + net)
        new_cells[instance] = None
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                source(input_net)
        return copied_nets[net]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    for key in changed:
        if key[0] == 'port':
            source(key[1])
            continue
        instance, pin = key
        source(new.instances[instance][1][pin])
    for name in added_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if cells[cell]['pins'].get(base, ('input',))[0] == 'input':
                source(net)

    # PATCHED NETLIST
    def mapped(net):
        kind, name = (cut.get(net) or copied_nets.get(net))
        if kind == 'constant':
            return old_constant[name]
        return name

    patched = dict(old.instances)
    order = list(old.order)
    added = []
    for instance in new.order:
        if instance in new_cells or instance in added_registers:
            cell, pins = new.instances[instance]
            info = cells[cell]
            connections = {}
            for pin, net in pins.items():
                base = re.sub(r'\[\d+\]$', '', pin)
                if info['pins'].get(base, ('input',))[0] == 'output':
                    connections[pin] = net if instance in added_registers else mapped(net)
                elif base in ('CLK',) and instance in added_registers:
                    connections[pin] = clock_net(old, new, old_model, new_model, net)
                else:
                    connections[pin] = mapped(net)
            name = instance if instance in added_registers else arguments.prefix + instance
            patched[name] = (cell, connections)
            order.append(name)
            added.append(name)

    # Changed register inputs and output ports
    outputs_moved = {}
    for key in changed:
        if key[0] == 'port':
            outputs_moved[key[1]] = mapped(key[1]) if key[1] in copied_nets or key[1] in cut else key[1]
            continue
        instance, pin = key
        if instance in added_registers:
            continue
        cell, pins = patched[instance]
        pins = dict(pins)
        pins[pin] = mapped(new.instances[instance][1][pin])
        patched[instance] = (cell, pins)
    if outputs_moved:
        raise SystemExit('FAIL an output port changed without a register, which this script does not handle')

    # SWEEP
    # Old gates whose outputs no longer reach a load
    load_count = defaultdict(int)
    for name, (cell, pins) in patched.items():
        info = cells[cell]
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if info['pins'].get(base, ('input',))[0] != 'output':
                load_count[net] += 1
    for direction, bit in old.port_bits():
        if direction == 'output':
            load_count[bit] += 1
    driver_of = {}
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if cells[cell]['pins'].get(base, ('input',))[0] == 'output':
                driver_of[net] = name
    removed = []
    work = [old.instances[instance][1][pin] for instance, pin in changed
            if instance != 'port' and instance not in added_registers]
    while work:
        net = work.pop()
        name = driver_of.get(net)
        if name is None or name not in patched or name in added:
            continue
        cell, pins = patched[name]
        info = cells[cell]
        if info['sequential']:
            continue
        outputs = [output for pin, output in pins.items()
                   if info['pins'].get(re.sub(r'\[\d+\]$', '', pin), ('input',))[0] == 'output']
        if any(load_count[output] for output in outputs):
            continue
        del patched[name]
        removed.append(name)
        for pin, input_net in pins.items():
            if input_net not in outputs:
                load_count[input_net] -= 1
                work.append(input_net)
    order = [name for name in order if name in patched]

    write_netlist(old, patched, order, arguments.netlist)

    report.append(f'cells added: {len(added)}')
    cell_counts = defaultdict(int)
    for name in added:
        cell_counts[patched[name][0]] += 1
    for cell, count in sorted(cell_counts.items()):
        report.append(f'  {cell} {count}')
    report.append(f'cells removed: {len(removed)}')
    for name in sorted(removed):
        report.append(f'  {name} {old.instances[name][0]}')
    report.append(f'cuts that random values suggested and the solver refuted: {len(rejected)}')
    for net, match in rejected:
        report.append(f'  {net} {match}')
    report.append(f'cuts whose values the routed netlist does not carry under that name: {len(unavailable)}')
    for net, match in unavailable:
        report.append(f'  {net} {match}')
    reused = sorted({value[1] for value in cut.values() if value[0] == 'net'})
    report.append(f'old nets reused: {len(reused)}')
    for net in reused:
        report.append(f'  {net}')

    if arguments.commands:
        write_commands(arguments, old, patched, added, added_registers, removed, changed, mapped, new, cells,
                       old_constant, routed_name_of)
    open(arguments.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))


def clock_net(old, new, old_model, new_model, net):
    """The old net driven by the same clock gate or port as the new register's clock."""
    if net in new_model.inputs:
        return net
    instance, pin = new_model.driver[net]
    if instance not in old.instances:
        raise SystemExit(f'FAIL the clock of an added register comes from {instance}, which the old netlist lacks')
    return old.instances[instance][1][pin]


def write_netlist(old, instances, order, path):
    nets = set()
    for name in order:
        nets.update(instances[name][1].values())
    port_names = {name for direction, name, width in old.ports}
    bits = {bit for direction, bit in old.port_bits()}
    lines = [f'module {old.name}({", ".join(old.port_order)});']
    for direction, name, width in old.ports:
        range_text = f'[{width[0]}:{width[1]}] ' if width else ''
        lines.append(f'  {direction} {range_text}{name};')
    for net in sorted(nets - bits):
        lines.append(f'  wire {escape(net)};')
    for name in order:
        cell, pins = instances[name]
        grouped = {}
        for pin, net in pins.items():
            bus = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
            if bus:
                grouped.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            else:
                grouped[pin] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = ', '.join(escape(net[index]) for index in sorted(net, reverse=True))
                connections.append(f'.{pin}({{ {bits} }})')
            else:
                connections.append(f'.{pin}({escape(net)})')
        connections = ',\n    '.join(connections)
        lines.append(f'  {cell} {escape(name)} (\n    {connections}\n  );')
    lines.append('endmodule')
    open(path, 'w').write('\n'.join(lines) + '\n')


def write_commands(arguments, old, patched, added, added_registers, removed, changed, mapped, new, cells,
                   old_constant, routed_name_of):
    """Commands for the routed database. Old nets are named as the synthesized netlist names
    them, with the driving pin, so that the database can find the net where repair renamed it."""
    constant_value = {net: value for value, net in old_constant.items()}
    new_nets = set()
    for name in added:
        new_nets.update(patched[name][1].values())
    old_driver = {}
    for name, (cell, pins) in old.instances.items():
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            if cells[cell]['pins'].get(base, ('input',))[0] == 'output':
                old_driver[net] = (name, pin)
    lines = []

    def reference(net):
        if net in constant_value:
            return f'{{constant {constant_value[net]}}}'
        if net in old_driver:
            instance, pin = old_driver[net]
            return f'{{old {{{routed_name_of.get(net, net)}}} {{{instance}}} {pin}}}'
        if any(net == bit for direction, bit in old.port_bits()):
            return f'{{port {{{net}}}}}'
        return f'{{new {{{net}}}}}'

    for name in added:
        cell, pins = patched[name]
        info = cells[cell]
        terms = []
        for pin, net in pins.items():
            base = re.sub(r'\[\d+\]$', '', pin)
            direction = info['pins'].get(base, ('input',))[0]
            if name in added_registers and base == 'CLK':
                terms.append(f'{pin} {{clock {{{net}}}}}')
            elif direction == 'output':
                terms.append(f'{pin} {{new {{{net}}}}}')
            else:
                terms.append(f'{pin} {reference(net)}')
        lines.append(f'eco_add_cell {{{name}}} {cell} {{{" ".join(terms)}}}')
    for key in changed:
        instance, pin = key
        if instance in added_registers or instance == 'port':
            continue
        net = patched[instance][1][pin]
        lines.append(f'eco_connect {{{instance}}} {pin} {reference(net)}')
    for name in added_registers:
        lines.append(f'eco_register {{{name}}}')
    open(arguments.commands, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
