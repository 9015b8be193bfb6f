#!/usr/bin/env python3

import argparse
import ast
import math
import os
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from patch_netlist import (Model, Netlist, balanced, escape, parse_function, prove_equal,  # noqa: E402
                           random_leaves, read_liberty, smt_text)

SPARE_TYPES = {
    'dfrbp': 'sg13g2_dfrbp_1', 'nand2': 'sg13g2_nand2_1', 'nor2': 'sg13g2_nor2_1', 'inv': 'sg13g2_inv_1',
    'mux2': 'sg13g2_mux2_1', 'xor2': 'sg13g2_xor2_1', 'a21oi': 'sg13g2_a21oi_1', 'buf': 'sg13g2_buf_4',
}
OUTPUT_PIN = {'nand2': 'Y', 'nor2': 'Y', 'inv': 'Y', 'mux2': 'X', 'xor2': 'X', 'a21oi': 'Y', 'buf': 'X',
              'dfrbp': 'Q'}
LEAF_LIMIT = 8


# TERMS FILE
def parse_expression(text):
    def convert(node):
        if isinstance(node, ast.Name):
            return ('name', node.id)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ('not', convert(node.operand))
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.BitAnd, ast.BitOr)):
            return ('and' if isinstance(node.op, ast.BitAnd) else 'or', convert(node.left), convert(node.right))
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == 'mux' \
                and len(node.args) == 3:
            return ('mux',) + tuple(convert(argument) for argument in node.args)
        raise SystemExit(f'FAIL unread term: {text}')
    return convert(ast.parse(text.strip(), mode='eval').body)


def read_terms(path):
    terms = {'q': {}, 'd': {}, 'new': {}, 'core': {}, 'term': {}, 'next': {}, 'join': {}}
    for line in open(path):
        line = line.split('#')[0].strip()
        if not line:
            continue
        kind, rest = line.split(None, 1)
        if kind in ('q', 'd'):
            name, instance = rest.split()
            terms[kind][name] = instance
        elif kind == 'new':
            name, register, like = rest.split()
            terms['new'][name] = (register, like)
        elif kind == 'core':
            name, hold = rest.split()
            terms['core'][name] = float(hold)
        elif kind in ('term', 'next', 'join'):
            name, expression = rest.split('=', 1)
            terms[kind][name.strip()] = parse_expression(expression)
        else:
            raise SystemExit(f'FAIL unknown line in {path}: {line}')
    return terms


# DEF PLACES
def read_places(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section, re.M):
        name = match.group(1).replace('\\', '')
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# FAST-CORNER DELAYS FOR THE HOLD PLAN
# The rise delay of each cell at an input slew of 0.1 ns and a load of 23 fF, the second
# point of the kit's tables, stands for a short connection between neighbouring cells.
def fast_delays(path, names):
    text = open(path).read()
    delays = {}
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            start = text.find(f'cell ({name})')
        body = text[start:start + 80000]
        match = re.search(r'cell_rise\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
        rows = re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', match.group(1), re.S).group(1))
        delays[name] = float(rows[1].split(',')[1])
    return delays


# SOLVER
def prove_term(model, net, tree, leaf_of, complement, budget_s=20):
    """True when the solver shows the net equal to the term (or its complement) for every leaf value."""
    leaves = {}
    definitions = []
    defined = {}

    def leaf_symbol(key):
        if key not in leaves:
            leaves[key] = f'l{len(leaves)}'
        return leaves[key]

    def define(root):
        stack = [root]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            symbol = f'n{len(defined)}'
            if current in model.inputs or current not in model.driver:
                definitions.append(f'(define-fun {symbol} () Bool {leaf_symbol(("port", current))})')
                defined[current] = symbol
                stack.pop()
                continue
            instance, pin = model.driver[current]
            cell, pins = model.netlist.instances[instance]
            info = model.cells[cell]
            function = info['pins'][pin][1] if pin in info['pins'] else None
            if info['sequential'] or function is None or function in ('IQ', 'IQN'):
                definitions.append(f'(define-fun {symbol} () Bool {leaf_symbol(("pin", instance, pin))})')
                defined[current] = symbol
                stack.pop()
                continue
            inputs = sorted(set(re.findall(r'[A-Za-z_]\w*', function)))
            missing = [pins[name] for name in inputs if pins[name] not in defined]
            if missing:
                stack.extend(missing)
                continue
            text = smt_text(parse_function(function), pins, lambda input_net: defined[input_net])
            definitions.append(f'(define-fun {symbol} () Bool {text})')
            defined[current] = symbol
            stack.pop()
        return defined[root]

    def term_text(node):
        kind = node[0]
        if kind == 'leaf':
            key = leaf_of(node[1])
            if key[0] == 'net':
                return define(key[1])
            return leaf_symbol(key)
        if kind == 'not':
            return f'(not {term_text(node[1])})'
        if kind == 'mux':
            return f'(ite {term_text(node[1])} {term_text(node[3])} {term_text(node[2])})'
        return f'({kind} {term_text(node[1])} {term_text(node[2])})'

    net_symbol = define(net)
    term = term_text(tree)
    if complement:
        term = f'(not {term})'
    lines = [f'(declare-const {symbol} Bool)' for symbol in leaves.values()] + definitions
    lines += [f'(assert (not (= {net_symbol} {term})))', '(check-sat)']
    result = subprocess.run(['z3', '-in', f'-T:{budget_s}'], input='\n'.join(lines), capture_output=True, text=True)
    return result.stdout.strip() == 'unsat'


# NETLIST SIDE
# One netlist (the routed one or the synthesized one) with its simulation, the nets that
# carry each signature, and the leaves of the terms file resolved to its nets
class Side:
    def __init__(self, name, path, cells, terms, leaf_values):
        self.name = name
        self.netlist = Netlist(path)
        self.cells = cells
        self.model = Model(self.netlist, cells, leaf_values, 1)
        for net in list(self.model.driver) + list(self.model.inputs):
            self.model.value(net)
        self.by_signature = {}
        for net, signature in self.model.values.items():
            if self.model.constant.get(net) is not None or not balanced(signature):
                continue
            self.by_signature.setdefault(signature.tobytes(), []).append(net)
        self.leaf_nets = {}
        for name_, instance in terms['q'].items():
            self.leaf_nets[name_] = self.pin_net(instance, 'Q')
        for name_, instance in terms['d'].items():
            self.leaf_nets[name_] = self.pin_net(instance, 'D')

    def pin_net(self, instance, pin):
        if instance not in self.netlist.instances:
            raise SystemExit(f'FAIL {instance} is not in the {self.name} netlist')
        return self.netlist.instances[instance][1][pin]

    def leaf_of_net(self, net):
        """The register output or port behind a net and the cells of one input in front of it."""
        for _ in range(40):
            if net in self.model.inputs or net not in self.model.driver:
                return ('port', net)
            instance, pin = self.model.driver[net]
            cell, pins = self.netlist.instances[instance]
            info = self.cells[cell]
            function = info['pins'][pin][1] if pin in info['pins'] else None
            if info['sequential'] or function is None or function in ('IQ', 'IQN'):
                return ('pin', instance, pin)
            inputs = [name for name, (direction, _) in info['pins'].items() if direction == 'input']
            if len(inputs) != 1:
                return ('net', net)
            net = pins[inputs[0]]
        return ('net', net)

    def cone_support(self, net, limit=64):
        support = set()
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            leaf = self.leaf_of_net(current)
            if leaf[0] != 'net':
                support.add(leaf)
                continue
            instance, pin = self.model.driver[current]
            cell, pins = self.netlist.instances[instance]
            for name, (direction, _) in self.cells[cell]['pins'].items():
                if direction == 'input' and name in pins:
                    work.append(pins[name])
        return support

    def support_candidates(self, support, depth=8):
        starts = set()
        for leaf in support:
            if leaf[0] == 'pin':
                starts.add(self.netlist.instances[leaf[1]][1][leaf[2]])
            else:
                starts.add(leaf[1])
        frontier = set(starts)
        seen = set(starts)
        for _ in range(depth):
            following = set()
            for net in frontier:
                for instance, pin in self.model.loads.get(net, []):
                    cell, pins = self.netlist.instances[instance]
                    info = self.cells[cell]
                    if info['sequential']:
                        continue
                    for name, (direction, _) in info['pins'].items():
                        if direction == 'output' and name in pins and pins[name] not in seen:
                            following.add(pins[name])
            seen |= following
            frontier = following
        return [net for net in sorted(seen) if self.cone_support(net) == support]

    def depth(self, net):
        """Cells of one input between the net and the first gate of more inputs or a register."""
        count = 0
        while net in self.model.driver and count < 20:
            instance, pin = self.model.driver[net]
            cell, pins = self.netlist.instances[instance]
            info = self.cells[cell]
            inputs = [name for name, (direction, _) in info['pins'].items() if direction == 'input']
            if info['sequential'] or len(inputs) != 1:
                break
            net = pins[inputs[0]]
            count += 1
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--terms', required=True)
    parser.add_argument('--old', required=True, help='synthesized netlist of release 1.1')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--routed', required=True, help='routed netlist of release 1.1')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of release 1.1')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--fast-lib', required=True)
    parser.add_argument('--north-y', type=float, required=True, help='lower edge of the north strip in um')
    parser.add_argument('--margin', type=float, default=0.2, help='hold plan margin in ns')
    parser.add_argument('--netlist', required=True, help='patched synthesized netlist to write')
    parser.add_argument('--names', required=True, help='new register names to write, spare and synthesis')
    parser.add_argument('--named-netlist', required=True,
                        help='the patched netlist with the new registers under the names of the new synthesis')
    parser.add_argument('--commands', required=True, help='database commands to write')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    terms = read_terms(arguments.terms)
    report = []
    leaf_values = random_leaves(2)

    # CHANGED POINTS
    # The release's and the changed RTL's synthesis are simulated with the same values on
    # every register output and input port. Each register input whose values differ must be
    # a new register or a join of the terms file, and no other may differ.
    old = Side('release synthesized', arguments.old, cells, terms, leaf_values)
    new = Netlist(arguments.new)
    new_model = Model(new, cells, leaf_values, 1)
    changed = set()
    added = set()
    for name, (cell, pins) in new.instances.items():
        info = cells[cell]
        if not info['sequential']:
            continue
        if name not in old.netlist.instances:
            added.add(name)
            continue
        old_pins = old.netlist.instances[name][1]
        for pin, net in pins.items():
            if pin in ('CLK', 'A_CLK', 'B_CLK') or info['pins'].get(pin, ('output',))[0] != 'input':
                continue
            if pin in old_pins and not np.array_equal(new_model.value(net), old.model.value(old_pins[pin])):
                changed.add(name)
    for direction, bit in new.port_bits():
        if direction == 'output' and not np.array_equal(new_model.value(bit), old.model.value(bit)):
            changed.add('port ' + bit)
    expected_added = {register for register, like in terms['new'].values()}
    expected_changed = set(terms['join'])
    report.append(f'new registers: {", ".join(sorted(added))}')
    report.append(f'changed registers: {", ".join(sorted(changed))}')
    if added != expected_added or changed != expected_changed:
        raise SystemExit('\n'.join(report + ['FAIL the changed points differ from the terms file']))

    # SIGNATURES OF THE TERMS
    # A new register's output is a leaf of its own; the release's leaves take their nets'
    # values in the netlist at hand.
    def leaf_key(side, name):
        if name in terms['new']:
            return ('pin', terms['new'][name][0], 'Q')
        if name in side.leaf_nets:
            return ('net', side.leaf_nets[name])
        raise SystemExit(f'FAIL unknown signal {name}')

    def expand(node, seen=()):
        kind = node[0]
        if kind == 'name':
            name = node[1]
            if name in terms['term']:
                if name in seen:
                    raise SystemExit(f'FAIL term {name} refers to itself')
                return ('term', name, expand(terms['term'][name], seen + (name,)))
            return ('leaf', name)
        return (kind,) + tuple(expand(part, seen) for part in node[1:])

    def strip(node):
        if node[0] == 'term':
            return strip(node[2])
        if node[0] == 'leaf':
            return node
        return (node[0],) + tuple(strip(part) for part in node[1:])

    def signature(side, node):
        kind = node[0]
        if kind == 'term':
            return signature(side, node[2])
        if kind == 'leaf':
            key = leaf_key(side, node[1])
            return side.model.values[key[1]] if key[0] == 'net' else leaf_values(key)
        values = [signature(side, part) for part in node[1:]]
        if kind == 'not':
            return ~values[0]
        if kind == 'and':
            return values[0] & values[1]
        if kind == 'or':
            return values[0] | values[1]
        return (values[0] & values[2]) | (~values[0] & values[1])

    # TAPS
    # A term, or any part of one, that a net of the netlist carries or complements is taken
    # from that net once the solver proves it. Of several such nets the one nearest to the
    # joined registers is taken, and for a clk_core signal the one with the most cells of
    # one input (hold cells, buffers) behind it.
    places = read_places(arguments.def_path)
    targets = [terms['new'][name][1] for name in terms['new']] + list(terms['join'])
    centre = (sum(places[name][0] for name in targets) / len(targets),
              sum(places[name][1] for name in targets) / len(targets))

    def leaf_names(node):
        if node[0] == 'leaf':
            return {('leaf', node[1])}
        parts = node[2:] if node[0] == 'term' else node[1:]
        return set().union(*(leaf_names(part) for part in parts))

    def node_support(side, node):
        if node[0] == 'leaf':
            key = leaf_key(side, node[1])
            return {side.leaf_of_net(key[1]) if key[0] == 'net' else key}
        parts = node[2:] if node[0] == 'term' else node[1:]
        return set().union(*(node_support(side, part) for part in parts))

    # A clk_core signal is tapped on its own, so that the hold plan's stages follow the tap
    def core_leaves(node):
        if node[0] == 'leaf':
            return {node[1]} & set(terms['core'])
        parts = node[2:] if node[0] == 'term' else node[1:]
        return set().union(*(core_leaves(part) for part in parts))

    def find_tap(side, node, where, want=None):
        if node[0] == 'leaf' and node[1] in terms['new']:
            return None
        if node[0] == 'leaf' and node[1] in terms['d']:
            return (side.leaf_nets[node[1]], False)
        if node[0] != 'leaf' and core_leaves(node):
            return None
        if any(key[1] in terms['new'] for key in leaf_names(node)):
            return None
        values = signature(side, node)
        found = []
        if balanced(values):
            for complement, key in ((False, values), (True, ~values)):
                if want is not None and complement != want:
                    continue
                for net in side.by_signature.get(key.tobytes(), []):
                    found.append((net, complement))
        else:
            # A decode of many inputs is almost never true on random values, so its
            # candidates are the nets near its leaves whose cone has exactly its leaves
            found = [(net, complement) for net in side.support_candidates(node_support(side, node))
                     for complement in (False, True) if want is None or complement == want]
        if not found:
            return None
        core = node[0] == 'leaf' and node[1] in terms['core']

        def rank(item):
            net, complement = item
            driver = side.model.driver.get(net)
            place = places.get(driver[0], where) if driver else where
            return (-side.depth(net) if core else 0, complement, distance(place, where))
        # A tap adds loads to its net, which must stay within the fanout limit of eight
        if side.name == 'routed':
            found = [item for item in found if len(side.model.loads.get(item[0], [])) <= LEAF_LIMIT - 2]
        for net, complement in sorted(found, key=rank)[:6]:
            if prove_term(side.model, net, strip(node), lambda name: leaf_key(side, name), complement):
                return (net, complement)
        return None

    # MAPPING
    # Each node becomes a net that carries it or its complement. AND and OR map to NAND2 or
    # NOR2 by the polarity of their inputs, an OR of an AND to A21OI, a select to MUX2, and
    # an inverter mends a polarity. A constant 1 would come from an inverter of the tie.
    class Mapping:
        def __init__(self, side, forced=None):
            self.side = side
            self.forced = forced
            self.gates = []         # (kind, {pin: reference}, output reference)
            self.memo = {}
            self.taps = {}
            self.count = 0
            self.stages = set()

        def fresh(self):
            self.count += 1
            return ('new', f'eco2_n{self.count}')

        def gate(self, kind, pins):
            output = self.fresh()
            self.gates.append((kind, pins, output))
            return output

        def invert(self, reference):
            key = ('inv', reference)
            if key not in self.memo:
                self.memo[key] = self.gate('inv', {'A': reference})
            return self.memo[key]

        def positive(self, node, where):
            reference, complement = self.map(node, where)
            return self.invert(reference) if complement else reference

        def map(self, node, where):
            key = repr(strip(node))
            if key in self.memo:
                return self.memo[key]
            result = self.build(node, where)
            self.memo[key] = result
            return result

        def build(self, node, where):
            kind = node[0]
            key = repr(strip(node))
            if self.forced is None:
                tap = find_tap(self.side, node, where)
                if tap is not None and find_tap(old, node, where, want=tap[1]) is None:
                    tap = None
            elif key in self.forced:
                tap = find_tap(self.side, node, where, want=self.forced[key][1])
                if tap is None:
                    raise SystemExit(f'FAIL the {self.side.name} netlist has no net for the tap {key[:100]}')
            else:
                tap = None
            if tap is not None:
                net, complement = tap
                reference = ('old', net)
                if node[0] == 'leaf' and node[1] in terms['core']:
                    reference = self.delay(node[1], reference)
                self.taps[repr(strip(node))] = (net, complement)
                return (reference, complement)
            if kind == 'term':
                return self.map(node[2], where)
            if kind == 'leaf':
                return (('register', node[1]), False)
            if kind == 'not':
                reference, complement = self.map(node[1], where)
                return (reference, not complement)
            if kind == 'mux':
                select, select_complement = self.map(node[1], where)
                when_0 = self.map(node[2], where)
                when_1 = self.map(node[3], where)
                if select_complement:
                    when_0, when_1 = when_1, when_0
                if when_0[1] == when_1[1]:
                    output = self.gate('mux2', {'S': select, 'A0': when_0[0], 'A1': when_1[0]})
                    return (output, when_0[1])
                return (self.gate('mux2', {'S': select, 'A0': self.positive_reference(when_0),
                                           'A1': self.positive_reference(when_1)}), False)
            first, second = node[1], node[2]
            if kind == 'or' and 'and' in (strip(first)[0], strip(second)[0]):
                product, other = (first, second) if strip(first)[0] == 'and' else (second, first)
                product = product[2] if product[0] == 'term' else product
                parts = [self.map(part, where) for part in product[1:]] + [self.map(other, where)]
                if not any(complement for reference, complement in parts):
                    pins = dict(zip(('A1', 'A2', 'B1'), (reference for reference, complement in parts)))
                    return (self.gate('a21oi', pins), True)
            left = self.map(first, where)
            right = self.map(second, where)
            if left[1] != right[1]:
                right = (self.invert(right[0]), not right[1])
            complement = left[1]
            if kind == 'and':
                if not complement:
                    return (self.gate('nand2', {'A': left[0], 'B': right[0]}), True)
                return (self.gate('nor2', {'A': left[0], 'B': right[0]}), False)
            if not complement:
                return (self.gate('nor2', {'A': left[0], 'B': right[0]}), True)
            return (self.gate('nand2', {'A': left[0], 'B': right[0]}), False)

        # A release cone ORed with a term passes one MUX2 on its way to the D pin: the term
        # selects a constant 1, which an inverter of the cluster's tie gives
        def join(self, node, where):
            if node[0] == 'or' and node[1][0] == 'leaf' and node[1][1] in terms['d']:
                cone = self.map(node[1], where)[0]
                select, complement = self.map(node[2], where)
                one = self.gate('inv', {'A': ('tie',)})
                if complement:
                    return self.gate('mux2', {'S': select, 'A0': one, 'A1': cone})
                return self.gate('mux2', {'S': select, 'A0': cone, 'A1': one})
            return self.positive(node, where)

        def positive_reference(self, item):
            reference, complement = item
            return self.invert(reference) if complement else reference

        def delay(self, name, reference):
            stages = self.side.plan.get(name, [])
            for kind in stages:
                self.stages.add(self.count + 1)
                if kind == 'xor2':
                    reference = self.gate('xor2', {'A': reference, 'B': ('tie',)})
                elif kind == 'mux2':
                    reference = self.gate('mux2', {'A0': reference, 'A1': ('tie',), 'S': ('tie',)})
                else:
                    reference = self.gate(kind, {'A': reference})
            return reference

    def map_side(side, plan, forced=None):
        side.plan = plan
        mapping = Mapping(side, forced)
        outputs = {}
        for name in terms['new']:
            outputs[('register', name)] = mapping.positive(expand(terms['next'][name]), centre)
        for instance, expression in terms['join'].items():
            outputs[('join', instance)] = mapping.join(expand(expression), places[instance])
        return mapping, outputs

    routed = Side('routed', arguments.routed, cells, terms, leaf_values)
    if routed.netlist.instances.keys() & {register for register, like in terms['new'].values()}:
        raise SystemExit('FAIL a new register is already in the routed netlist')

    # HOLD PLAN
    # Every path from a clk_core tap to a clk_cfg register must take the hold requirement
    # and a margin for clock skew at the fast corner. The plan adds spare stages behind the
    # tap, XOR2 and MUX2 first, since they give the most delay a cell.
    fast = fast_delays(arguments.fast_lib, list(SPARE_TYPES.values()) + ['sg13g2_sdfrbpq_1', 'sg13g2_dlygate4sd3_1',
                                                                         'sg13g2_dlygate4sd2_1', 'sg13g2_buf_1'])
    mapping, outputs = map_side(routed, {})

    def tap_delay(net):
        total = 0.0
        while net in routed.model.driver:
            instance, pin = routed.model.driver[net]
            cell, pins = routed.netlist.instances[instance]
            total += fast.get(cell, fast['sg13g2_buf_1'])
            info = cells[cell]
            if info['sequential']:
                break
            inputs = [name for name, (direction, _) in info['pins'].items() if direction == 'input']
            if len(inputs) != 1:
                break
            net = pins[inputs[0]]
        return total

    def shortest(reference, sink, gates):
        """Least count of added gates from a reference to the output reference sink."""
        loads = {}
        for kind, pins, output in gates:
            for pin, source in pins.items():
                loads.setdefault(source, []).append((kind, output))
        best = {}
        work = [(reference, 0.0)]
        while work:
            current, delay = work.pop()
            if current in best and best[current] <= delay:
                continue
            best[current] = delay
            for kind, output in loads.get(current, []):
                work.append((output, delay + fast[SPARE_TYPES[kind]]))
        return best.get(sink)

    plan = {}
    report.append('hold plan (fast corner, per-cell table delays at 0.1 ns slew and 23 fF):')
    for name, requirement in terms['core'].items():
        tap = mapping.taps.get(repr(('leaf', name)))
        if tap is None:
            raise SystemExit(f"FAIL clk_core signal {name} is not tapped: " + " ".join(mapping.taps))
        start = tap_delay(tap[0])
        least = None
        for key, output in outputs.items():
            path = shortest(('old', tap[0]), output, mapping.gates)
            if path is not None:
                least = path if least is None else min(least, path)
        need = requirement + arguments.margin - start - (least or 0.0)
        stages = []
        order = ['xor2', 'mux2', 'inv', 'inv', 'nor2', 'nor2']
        while need > 0:
            kind = order[len(stages) % len(order)]
            if kind in ('inv', 'nor2'):
                kind = 'inv'
            stages.append(kind)
            need -= fast[SPARE_TYPES[kind]]
        if stages.count('inv') % 2:
            stages.append('inv')
        plan[name] = stages
        report.append(f'  {name}: tap {tap[0]} {start:.3f} ns, least added path {least or 0:.3f} ns, '
                      f'requirement {requirement:.2f} + margin {arguments.margin:.2f} ns -> '
                      f'{len(stages)} stages {" ".join(stages) or "none"}')
    mapping, outputs = map_side(routed, plan)

    # The mapped gates, simulated on the routed netlist's values, must give the new
    # synthesis's next states of the new and joined registers
    def simulate(side, mapping, outputs):
        values = {}

        def value(reference):
            if reference[0] == 'old':
                return side.model.values[reference[1]] if reference[1] in side.model.values \
                    else side.model.value(reference[1])
            if reference[0] == 'tie':
                return np.zeros_like(leaf_values(('tie',)))
            if reference[0] == 'register':
                return leaf_values(('pin', terms['new'][reference[1]][0], 'Q'))
            return values[reference]
        functions = {'inv': lambda p: ~p['A'], 'buf': lambda p: p['A'], 'nand2': lambda p: ~(p['A'] & p['B']),
                     'nor2': lambda p: ~(p['A'] | p['B']), 'xor2': lambda p: p['A'] ^ p['B'],
                     'a21oi': lambda p: ~((p['A1'] & p['A2']) | p['B1']),
                     'mux2': lambda p: (p['S'] & p['A1']) | (~p['S'] & p['A0'])}
        for kind, pins, output in mapping.gates:
            values[output] = functions[kind]({pin: value(source) for pin, source in pins.items()})
        for key, reference in outputs.items():
            register = terms['new'][key[1]][0] if key[0] == 'register' else key[1]
            expected = new_model.value(new.instances[register][1]['D'])
            if not np.array_equal(value(reference), expected):
                raise SystemExit(f'FAIL the mapped next state of {register} differs from the new synthesis '
                                 f'in the {side.name} netlist')
        report.append(f'simulation: the mapped next states equal the new synthesis in the {side.name} netlist')

    simulate(routed, mapping, outputs)

    # Fanout of every tapped net after the patch; a joined D pin's net gives up its register
    added_loads = {}
    for kind, pins, output in mapping.gates:
        for pin, source in pins.items():
            if source[0] == 'old' and not source[1].startswith('spare_'):
                added_loads[source[1]] = added_loads.get(source[1], 0) + 1
    for instance in terms['join']:
        net = routed.netlist.instances[instance][1]['D']
        added_loads[net] = added_loads.get(net, 0) - 1
    for net, count in sorted(added_loads.items()):
        total = len(routed.model.loads.get(net, [])) + count
        if total > LEAF_LIMIT:
            raise SystemExit(f'FAIL tapped net {net} would drive {total} loads')
    report.append(f'fanout: {len(added_loads)} tapped nets, at most '
                  f'{max(len(routed.model.loads.get(net, [])) + count for net, count in added_loads.items())} loads')

    # BINDING
    # Each gate takes the nearest free spare of its kind to the mean place of the cells that
    # it joins, in order from the registers back to the taps, and the hold plan's stages take
    # spares of the north strip. The new registers take spare flops of the north strip
    # nearest to the registers that they feed.
    spares = {}
    for name, place in places.items():
        match = re.fullmatch(r'spare_c(\d+)_([a-z0-9]+)_(\d+)', name)
        if match:
            spares.setdefault(match.group(2), []).append((name, int(match.group(1)), place))
    used = set()

    def nearest(kind, where, north=False):
        options = [item for item in spares.get(kind, []) if item[0] not in used]
        if north:
            options = [item for item in options if item[2][1] >= arguments.north_y] or options
        if not options:
            raise SystemExit(f'FAIL no free spare {kind}')
        best = min(options, key=lambda item: distance(item[2], where))
        used.add(best[0])
        return best

    def driver_place(reference):
        if reference[0] == 'old' and reference[1] in routed.model.driver:
            return places.get(routed.model.driver[reference[1]][0])
        return None

    binding = {}
    register_spares = {}
    for name, (register, like) in terms['new'].items():
        loads = [places[instance] for instance in terms['join']]
        where = ((places[like][0] + sum(x for x, y in loads) / len(loads)) / 2,
                 (places[like][1] + sum(y for x, y in loads) / len(loads)) / 2)
        spare = nearest('dfrbp', where, north=True)
        register_spares[name] = spare
        binding[('register', name)] = spare
    output_place = {}
    for key, reference in outputs.items():
        if key[0] == 'join':
            output_place[reference] = places[key[1]]
        else:
            output_place[reference] = register_spares[key[1]][2]
    for _ in range(3):
        for kind, pins, output in reversed(mapping.gates):
            points = [output_place[output]] if output in output_place else []
            for pin, source in pins.items():
                place = driver_place(source) or output_place.get(source)
                if place:
                    points.append(place)
            if points:
                place = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                for pin, source in pins.items():
                    if source[0] == 'new':
                        output_place.setdefault(source, place)
                output_place[output] = output_place.get(output, place)
    # The gates at the joined D pins go first, since their wires add to the release cones'
    joins = {reference for key, reference in outputs.items() if key[0] == 'join'}
    order = [gate for gate in mapping.gates if gate[2] in joins]
    order += [gate for gate in reversed(mapping.gates) if gate[2] not in joins]
    for kind, pins, output in order:
        stage = int(output[1].rsplit('n', 1)[1]) in mapping.stages
        where = places[next(key[1] for key, reference in outputs.items() if reference == output)] \
            if output in joins else output_place.get(output, centre)
        binding[output] = nearest(kind, where, north=stage)

    # CLOCK AND RESET OF THE NEW REGISTERS
    # The clock comes from the nearest clk_cfg leaf with room, on any shift group's gate, since
    # every group gate is open in functional mode. The reset comes from the nearest net of the
    # reset tree that the solver proves equal to the reset of the register named like it, with
    # room. A logic net that computes the same function is not part of the tree.
    def root_of(net):
        for _ in range(30):
            if net not in routed.model.driver:
                return net
            instance, pin = routed.model.driver[net]
            cell, pins = routed.netlist.instances[instance]
            if 'GCLK' in pins or cells[cell]['sequential']:
                return net
            inputs = [p for p, (direction, _) in cells[cell]['pins'].items() if direction == 'input']
            net = pins[inputs[0]]
        return net

    clocks = {}
    resets = {}
    for name, (register, like) in terms['new'].items():
        spare, cluster, place = register_spares[name]
        like_pins = routed.netlist.instances[like][1]
        options = []
        for net in routed.model.driver:
            if not net.startswith('clknet_leaf_'):
                continue
            loads = routed.model.loads.get(net, [])
            taken = sum(1 for other, (clock_net) in clocks.items() if clock_net == net)
            root = root_of(net)
            gate = routed.model.driver.get(root, ('',))[0]
            if len(loads) + taken >= LEAF_LIMIT or '.u_cfg_gate.' not in gate:
                continue
            options.append((distance(places[routed.model.driver[net][0]], place), net, len(loads) + taken, root))
        if not options:
            raise SystemExit(f'FAIL no clk_cfg leaf has room for {register}')
        span, net, sinks, root = min(options)
        clocks[name] = net
        report.append(f'clock: {register} on {spare} takes {net} ({sinks} -> {sinks + 1} sinks, '
                      f'{span:.1f} um from its buffer, root {root})')
        reset_values = routed.model.values[like_pins['RESET_B']].tobytes()
        options = []
        for net in routed.by_signature.get(reset_values, []):
            loads = routed.model.loads.get(net, [])
            taken = sum(1 for other, reset_net in resets.items() if reset_net == net)
            if len(loads) + taken >= LEAF_LIMIT or net not in routed.model.driver:
                continue
            if not any(pin == 'RESET_B' for instance, pin in loads):
                continue
            if net != like_pins['RESET_B'] and not prove_equal((routed.model, routed.model), (net, like_pins['RESET_B'])):
                continue
            options.append((distance(places[routed.model.driver[net][0]], place), net, len(loads) + taken))
        if not options:
            raise SystemExit(f'FAIL no copy of the reset of {like} has room for {register}')
        span, net, loads = min(options)
        resets[name] = net
        report.append(f'reset: {register} takes {net} ({loads} -> {loads + 1} loads, {span:.1f} um from its driver)')

    # DATABASE COMMANDS
    # Spare pins are moved off their tie; an unused input of a used spare stays on it.
    def database_net(reference, cluster):
        if reference[0] == 'old':
            return ['old', reference[1]]
        if reference[0] == 'new':
            return ['new', reference[1]]
        if reference[0] == 'tie':
            return ['old', f'spare_c{cluster}_lo']
        if reference[0] == 'register':
            return ['new', f'eco2_{reference[1]}']
        raise SystemExit(f'FAIL reference {reference}')

    commands = []
    lines = ['used spares: cluster, function, spare, distance to the farthest cell it joins']
    for name, (register, like) in terms['new'].items():
        spare, cluster, place = register_spares[name]
        d_reference = outputs[('register', name)]
        commands.append(f'eco2_use {spare} {{D {{{" ".join(database_net(d_reference, cluster))}}} '
                        f'CLK {{old {clocks[name]}}} RESET_B {{old {resets[name]}}} Q {{new eco2_{name}}}}}')
        commands.append(f'eco2_clock {spare} {clocks[name]}')
        commands.append(f'eco2_register {spare} {{{register}}}')
    for kind, pins, output in mapping.gates:
        spare, cluster, place = binding[output]
        terms_text = ' '.join(f'{pin} {{{" ".join(database_net(source, cluster))}}}' for pin, source in pins.items())
        commands.append(f'eco2_use {spare} {{{terms_text} {OUTPUT_PIN[kind]} {{{" ".join(database_net(output, cluster))}}}}}')
    for instance in terms['join']:
        commands.append(f'eco2_join {{{instance}}} D {{{" ".join(database_net(outputs[("join", instance)], 0))}}}')

    # Distances, from each used spare to the placed cells on its nets
    netlist_nets = {}
    for kind, pins, output in mapping.gates:
        for reference in list(pins.values()) + [output]:
            netlist_nets.setdefault(reference, []).append(binding[output][0])
    for name in terms['new']:
        netlist_nets.setdefault(('register', name), []).append(register_spares[name][0])
        netlist_nets.setdefault(outputs[('register', name)], []).append(register_spares[name][0])
    for instance in terms['join']:
        netlist_nets.setdefault(outputs[('join', instance)], []).append(instance)
    by_region = {'north strip': 0, 'elsewhere': 0}
    for item in sorted(list(binding.values()), key=lambda item: (item[1], item[0])):
        spare, cluster, place = item
        far = 0.0
        for reference, members in netlist_nets.items():
            if spare not in members:
                continue
            others = [places[member] for member in members if member != spare and member in places]
            driver = driver_place(reference)
            if driver:
                others.append(driver)
            if reference[0] == 'old':
                others += [places[load] for load, pin in routed.model.loads.get(reference[1], []) if load in places][:8]
            far = max([far] + [distance(place, other) for other in others])
        function = re.fullmatch(r'spare_c\d+_([a-z0-9]+)_\d+', spare).group(1)
        region = 'north strip' if place[1] >= arguments.north_y else 'elsewhere'
        by_region[region] += 1
        lines.append(f'  c{cluster:<4} {function:<6} {spare:<24} {far:7.1f} um  {region}')
    report += lines
    report.append(f'spares used: {len(binding)} ({by_region["north strip"]} in the north strip, '
                  f'{by_region["elsewhere"]} elsewhere); gates {len(mapping.gates)}, registers {len(terms["new"])}')
    report.append('taps:')
    for key, (net, complement) in sorted(mapping.taps.items()):
        report.append(f'  {"~" if complement else " "}{net:<28} {key[:100]}')

    with open(arguments.commands, 'w') as channel:
        channel.write('\n'.join(commands) + '\n')

    # PATCHED SYNTHESIZED NETLIST
    # The same gates on the same spare names, with each tap resolved again, and proved, in
    # the release's synthesized netlist.
    synth_mapping, synth_outputs = map_side(old, plan, forced=mapping.taps)
    if [gate[0] for gate in synth_mapping.gates] != [gate[0] for gate in mapping.gates]:
        raise SystemExit('FAIL the synthesized netlist maps the terms to other gates than the routed one')
    simulate(old, synth_mapping, synth_outputs)
    text = open(arguments.old).read()
    module_end = text.rindex('endmodule')
    added = ['', '  // ECO 2 terms on spare cells']
    new_nets = set()

    def synth_net(reference, cluster):
        if reference[0] == 'old':
            return reference[1]
        if reference[0] == 'tie':
            return f'spare_c{cluster}_lo'
        name = reference[1] if reference[0] == 'new' else f'eco2_{reference[1]}'
        new_nets.add(name)
        return name
    ties = set()
    instances = []
    for (kind, pins, output), (routed_kind, routed_pins, routed_output) in zip(synth_mapping.gates, mapping.gates):
        spare, cluster, place = binding[routed_output]
        if ('tie',) in pins.values():
            ties.add(cluster)
        connections = ', '.join(f'.{pin}({escape(synth_net(source, cluster))})' for pin, source in pins.items())
        instances.append(f'  {SPARE_TYPES[kind]} {escape(spare)}({connections}, '
                         f'.{OUTPUT_PIN[kind]}({escape(synth_net(output, cluster))}));')
    names = []
    for name, (register, like) in terms['new'].items():
        spare, cluster, place = register_spares[name]
        like_pins = old.netlist.instances[like][1]
        d_net = synth_net(synth_outputs[('register', name)], cluster)
        instances.append(f'  sg13g2_dfrbp_1 {escape(spare)}(.CLK({escape(like_pins["CLK"])}), '
                         f'.RESET_B({escape(like_pins["RESET_B"])}), .D({escape(d_net)}), '
                         f'.Q({escape(synth_net(("register", name), cluster))}));')
        names.append(f'{spare} {register}')
    body = text[:module_end]
    for instance in terms['join']:
        d_net = synth_net(synth_outputs[('join', instance)], 0)
        pattern = re.compile(r'(\n\s*\w+\s+' + re.escape(escape(instance).strip()) + r'\s*\((?:[^;]*?))\.D\(([^()]*?)\)',
                             re.S)
        body, count = pattern.subn(lambda match: match.group(1) + f'.D({escape(d_net)})', body, count=1)
        if count != 1:
            raise SystemExit(f'FAIL D pin of {instance} not found in the synthesized netlist')
    for cluster in sorted(ties):
        instances.append(f'  sg13g2_tielo spare_c{cluster}_tie(.L_LO(spare_c{cluster}_lo));')
        new_nets.add(f'spare_c{cluster}_lo')
    # The new nets are declared ahead of every use, after the module's port list
    wires = [f'  wire {escape(name)};' for name in sorted(new_nets)]
    header_end = re.search(r'module\s+\w+\s*\(.*?\);', body, re.S).end()
    body = body[:header_end] + '\n' + '\n'.join(wires) + body[header_end:]
    with open(arguments.netlist, 'w') as channel:
        channel.write(body + '\n'.join(added + instances) + '\nendmodule\n')
    with open(arguments.names, 'w') as channel:
        channel.write('\n'.join(names) + '\n')

    # The register-by-register proof against the new synthesis pairs registers by name
    named = body + '\n'.join(added + instances) + '\nendmodule\n'
    for name, (register, like) in terms['new'].items():
        spare = register_spares[name][0]
        named, count = re.subn(r'(sg13g2_dfrbp_1 )' + re.escape(escape(spare)), lambda match: match.group(1) +
                               escape(register), named)
        if count != 1:
            raise SystemExit(f'FAIL {spare} not renamed')
    with open(arguments.named_netlist, 'w') as channel:
        channel.write(named)

    report.append(f'patched synthesized netlist: {len(instances)} instances added, '
                  f'{len(terms["join"])} D pins joined')
    with open(arguments.report, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
