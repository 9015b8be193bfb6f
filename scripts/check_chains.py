#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CHAINS = 16
GROUPS = 4
TOLERANCE = 0.02
GROUP_GATE = re.compile(r"u_scan_groups\.g_group\[(\d)\]\.u_(core|cfg)_gate\.u_gate$")
SYNCHRONIZER_FIRST_STAGES = ["u_core_reset_sync.stage[0]*", "u_cfg_reset_sync.stage[0]*"]
UNSCANNED = ["*reset_sync.*", "u_scan_groups.ring*"]
SPARE_PREFIX = "spare_"
SPARE_REASON = "spare cell, tied inputs, not on the clock tree"
TIE = re.compile(r"^sg13g2_tie(lo|hi)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP = re.compile(r"^sg13g2_dll")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_|inv_|dlygate4sd\d_)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp|mux2)_")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")
SCAN_MODE = "scan_mode"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read_liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = []
        stream = list(tokens(open(path).read()))
        self.parse(stream)

    @staticmethod
    def expression(stream, index):
        """One connection: a name, a bit of a bus, a constant or a concatenation."""
        kind, value = stream[index]
        if value == "{":
            depth = 0
            while True:
                if stream[index][1] == "{":
                    depth += 1
                elif stream[index][1] == "}":
                    depth -= 1
                    if depth == 0:
                        return None, index + 1
                index += 1
        if kind == "constant":
            return "const:" + value, index + 1
        name = value
        index += 1
        if index < len(stream) and stream[index][1] == "[":
            name += "[" + stream[index + 1][1] + "]"
            index += 3
        return name, index

    def parse(self, stream):
        index = 0
        while index < len(stream):
            kind, value = stream[index]
            if value in ("module", "endmodule"):
                while index < len(stream) and stream[index][1] != ";" and value == "module":
                    index += 1
                index += 1
                continue
            if value in ("input", "output", "wire", "inout"):
                direction = value
                index += 1
                width = None
                if stream[index][1] == "[":
                    width = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        name = stream[index][1]
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if direction == "input":
                            self.inputs.update(bits)
                        elif direction == "output":
                            self.outputs.update(bits)
                    index += 1
                index += 1
                continue
            if value == "assign":
                left, index = self.expression(stream, index + 1)
                right, index = self.expression(stream, index + 1)
                self.assigns.append((left, right))
                index += 1
                continue
            cell = value
            name = stream[index + 1][1]
            index += 3
            connections = {}
            while stream[index][1] != ")":
                if stream[index][1] == ".":
                    pin = stream[index + 1][1]
                    net, index = self.expression(stream, index + 3) if stream[index + 3][1] != ")" else (None, index + 3)
                    connections[pin] = net
                    index += 1
                else:
                    index += 1
            index += 2
            self.cells[name] = cell
            self.pins[name] = connections


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.alias = {}
        for left, right in netlist.assigns:
            if left and right:
                self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in netlist.pins.items():
            cell = netlist.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.canonical(net)
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = defaultdict(list)
        for port in netlist.outputs:
            self.port_of[self.canonical(port)].append(port)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        return None if net is None else self.canonical(net)

    def cell(self, instance):
        return self.netlist.cells[instance]

    def output_of(self, instance):
        for pin in self.netlist.pins[instance]:
            if pin in self.outputs.get(self.cell(instance), ()):
                return self.net(instance, pin)
        return None

    def scan_successors(self, net, inverted=False, depth=0):
        """Scan data pins, lockup latches and scan ports that a net reaches through buffers."""
        found = []
        if depth > 64:
            return found
        for port in self.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in self.loads.get(net, []):
            cell = self.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("lockup", instance, inverted))
            elif PASS_THROUGH.match(cell) and pin == "A":
                following = self.output_of(instance)
                if following:
                    found.extend(self.scan_successors(following, inverted ^ cell.startswith("sg13g2_inv_"), depth + 1))
        return found

    def clock_root(self, net, depth=0):
        """The group gate, and its domain, at the root of a clock net."""
        if net is None or depth > 64 or net not in self.driver:
            return None
        instance, _ = self.driver[net]
        match = GROUP_GATE.match(instance)
        if match:
            return match.group(2), int(match.group(1))
        cell = self.cell(instance)
        if not CLOCK_PASS.match(cell):
            return None
        for pin in ("CLK", "A", "A1"):
            if pin in self.netlist.pins[instance]:
                return self.clock_root(self.net(instance, pin), depth + 1)
        return None

    def source_port(self, net, depth=0):
        """The input port behind a net and its buffers."""
        if net is None or depth > 16:
            return None
        if net in self.netlist.inputs:
            return net
        if net not in self.driver:
            return None
        instance, _ = self.driver[net]
        if not self.cell(instance).startswith("sg13g2_buf_"):
            return None
        return self.source_port(self.net(instance, "A"), depth + 1)

    def shift_clock(self, net, depth=0):
        """The clock port that reaches a net with scan_mode at 1."""
        if net is None or depth > 64:
            return None
        if net in self.netlist.inputs:
            return net
        if net not in self.driver:
            return None
        instance, _ = self.driver[net]
        cell = self.cell(instance)
        if CLOCK_MUX.match(cell):
            if self.source_port(self.net(instance, "S")) != SCAN_MODE:
                return None
            return self.shift_clock(self.net(instance, "A1"), depth + 1)
        if not CLOCK_PASS.match(cell):
            return None
        for pin in ("CLK", "A"):
            if pin in self.netlist.pins[instance]:
                return self.shift_clock(self.net(instance, pin), depth + 1)
        return None

    def tied(self, instance):
        """Whether every input of an instance is a constant or the output of a tie cell."""
        inputs = [pin for pin in self.netlist.pins[instance] if pin not in self.outputs.get(self.cell(instance), ())]
        for pin in inputs:
            net = self.net(instance, pin)
            if net is None:
                return False
            if net.startswith("const:"):
                continue
            driver = self.driver.get(net)
            if driver is None or not TIE.match(self.cell(driver[0])):
                return False
        return bool(inputs)

    def tied_high(self, net, depth=0):
        if net is None or depth > 16 or net not in self.driver:
            return False
        instance, pin = self.driver[net]
        cell = self.cell(instance)
        if cell.startswith("sg13g2_tiehi"):
            return True
        if cell.startswith("sg13g2_buf_"):
            return self.tied_high(self.net(instance, "A"), depth + 1)
        return False


def read_chains(path):
    """Chain lines with or without their scan_in and scan_out ports, and each chain's order."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            fields = dict(zip(words[0::2], words[1::2]))
            current = {"group": int(fields["group"]), "clock": fields.get("clock"),
                       "length": int(fields["length"]), "lockups": int(fields["lockups"]),
                       "scan_in": fields.get("scan_in"), "scan_out": fields.get("scan_out"), "order": []}
            chains[int(fields["chain"])] = current
        elif words[0] == "flop":
            current["order"].append(("flop", words[1], words[2]))
        elif words[0] == "lockup":
            current["order"].append(("lockup", None, words[1]))
    return chains


def trace_chains(design):
    """Each chain from scan_in[i] to the scan output that it reaches, or the reason it breaks."""
    traced = {}
    outputs = {}
    breaks = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design.canonical(port)
        order = []
        seen = set()
        inverted = False
        end = None
        while True:
            successors = design.scan_successors(net, inverted)
            if len(successors) != 1:
                what = "nothing" if not successors else ", ".join(name for _, name, _ in successors[:4])
                last = order[-1][1] if order else port
                breaks.append(f"chain {chain} after {last} reaches {what}")
                order = None
                break
            kind, name, inverted = successors[0]
            if kind == "port":
                end = name
                if inverted:
                    breaks.append(f"chain {chain} is inverted at {name}")
                break
            if name in seen:
                breaks.append(f"chain {chain} loops at {name}")
                order = None
                break
            seen.add(name)
            order.append((kind, name))
            net = design.net(name, "Q")
        traced[chain] = order
        outputs[chain] = end
    return traced, outputs, breaks


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and hold them to the scan rules.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--chains", help="chain file to hold to the netlist, the stitch's or the hand-off's")
    parser.add_argument("--ports", action="store_true", help="the chain file must state each chain's scan ports")
    parser.add_argument("--unscanned", help="file of flops kept off the chains, a line each: name, then the reason")
    arguments = parser.parse_args()

    results = []

    def check(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    design = Design(Netlist(arguments.netlist), read_liberty_outputs(arguments.lib))
    cells = design.netlist.cells

    # TRACE
    traced, scan_outputs, breaks = trace_chains(design)
    for text in breaks[:10]:
        print("  " + text)
    check(not breaks, f"{CHAINS - len(breaks)} of {CHAINS} chains traced from scan_in to scan_out")
    if breaks:
        print(f"{len(results)} checks: {sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    crossed = [f"chain {chain} ends on {port}" for chain, port in scan_outputs.items()
               if port != f"scan_out[{chain}]"]
    for text in crossed[:10]:
        print("  " + text)
    check(not crossed, f"{CHAINS - len(crossed)} of {CHAINS} chains end on the scan_out of their own index")

    # LENGTHS
    lengths = {chain: sum(kind == "flop" for kind, _ in order) for chain, order in traced.items()}
    shortest, longest = min(lengths.values()), max(lengths.values())
    check(longest <= shortest * (1 + TOLERANCE),
          f"chain lengths {shortest} to {longest} flops, within {TOLERANCE:.0%}")

    # COVERAGE
    chained = [name for order in traced.values() for kind, name in order if kind == "flop"]
    scan_flops = [name for name, cell in cells.items() if SCAN_FLOP.match(cell)]

    # Spare flops stay off the chains only while every input is held by a tie cell.
    # A spare that has been wired into the logic counts as a plain flop.
    spares = [name for name, cell in cells.items() if PLAIN_FLOP.match(cell) and name.startswith(SPARE_PREFIX)]
    idle_spares = {name for name in spares if design.tied(name)}
    for name in sorted(idle_spares):
        print(f"NOTE unscanned {name}: {SPARE_REASON}")
    listed = {}
    if arguments.unscanned:
        for line in open(arguments.unscanned):
            if line.strip():
                name, reason = line.strip().split(None, 1)
                listed[name] = reason
    for name, reason in sorted(listed.items()):
        if name not in cells:
            print(f"  {name} is listed as unscanned but is not in the netlist")
        print(f"NOTE unscanned {name}: {reason}")
    check(all(name in cells for name in listed), f"{len(listed)} listed unscanned flops in the netlist")
    plain = [name for name, cell in cells.items()
             if PLAIN_FLOP.match(cell) and name not in idle_spares and name not in listed
             and not any(fnmatch.fnmatchcase(name, p) for p in UNSCANNED)]
    for name in plain[:10]:
        print(f"  {name} is a plain flop outside the chains"
              + (", a spare with an input that no tie cell holds" if name.startswith(SPARE_PREFIX) else ""))
    check(len(chained) == len(set(chained)) == len(scan_flops) and not plain,
          f"{len(set(chained))} of {len(scan_flops)} scan flops on the chains, {len(plain)} flops left plain, "
          f"{len(idle_spares)} spare flops off the chains")
    off_rule = [name for name in chained if any(fnmatch.fnmatchcase(name, p) for p in UNSCANNED)]
    check(not off_rule, f"{len(off_rule)} synchronizer or ring flops on the chains")

    # GROUPS
    group_of = {}
    domain_of = {}
    unrooted = []
    for name in chained:
        root = design.clock_root(design.net(name, "CLK"))
        if root is None:
            unrooted.append(name)
        else:
            domain_of[name], group_of[name] = root
    check(not unrooted, f"{len(unrooted)} chained flops whose clock does not come from a group gate"
          + (f" (first {unrooted[0]})" if unrooted else ""))

    chain_group = {}
    mixed = []
    for chain, order in traced.items():
        groups = {group_of.get(name) for kind, name in order if kind == "flop"}
        if len(groups) == 1:
            chain_group[chain] = groups.pop()
        else:
            mixed.append(chain)
    check(not mixed, f"{len(mixed)} chains with flops of more than one group")
    per_group = defaultdict(list)
    for chain, group in chain_group.items():
        per_group[group].append(chain)
    check(sorted(per_group) == list(range(GROUPS)) and all(len(c) == CHAINS // GROUPS for c in per_group.values()),
          "chains per group: " + ", ".join(f"{g}: {len(per_group[g])}" for g in range(GROUPS)))
    flops_per_group = [sum(1 for name in chained if group_of.get(name) == g) for g in range(GROUPS)]
    check(max(flops_per_group) <= min(flops_per_group) * (1 + TOLERANCE),
          "flops per group " + " ".join(str(count) for count in flops_per_group) + f", within {TOLERANCE:.0%}")

    # SHIFT CLOCK
    clock_of = {}
    chain_clock = {}
    for chain, order in traced.items():
        clocks = set()
        for kind, name in order:
            if name not in clock_of:
                clock_of[name] = design.shift_clock(design.net(name, "CLK" if kind == "flop" else "GATE_N"))
            clocks.add(clock_of[name])
        chain_clock[chain] = clocks.pop() if len(clocks) == 1 else None
    unclocked = [chain for chain, clock in chain_clock.items() if clock is None]
    shift_clocks = sorted({clock for clock in chain_clock.values() if clock})
    check(not unclocked and len(shift_clocks) == 1,
          f"{CHAINS - len(unclocked)} of {CHAINS} chains shift on one clock port ({', '.join(shift_clocks)})"
          + (f", not chain {unclocked[0]}" if unclocked else ""))

    # LOCKUPS
    latch_faults = []
    latch_count = 0
    for chain, order in traced.items():
        previous = None
        pending = None
        for kind, name in order:
            if kind == "lockup":
                latch_count += 1
                if pending is not None or previous is None:
                    latch_faults.append(f"{name} does not stand between two flops")
                pending = name
                if not design.tied_high(design.net(name, "RESET_B")):
                    latch_faults.append(f"{name} has RESET_B not tied high")
                continue
            if previous is not None:
                crossing = domain_of.get(previous) != domain_of.get(name)
                if crossing and pending is None:
                    latch_faults.append(f"chain {chain} goes from {previous} to {name} without a lockup latch")
                if pending is not None:
                    gate = design.clock_root(design.net(pending, "GATE_N"))
                    if gate != (domain_of.get(previous), group_of.get(previous)):
                        latch_faults.append(f"{pending} is not clocked by the launching flop's group gate")
            previous = name
            pending = None
    for text in latch_faults[:10]:
        print("  " + text)
    check(not latch_faults, f"{latch_count} lockup latches, every domain change behind one")

    # CHAIN ENDS
    ends = [order[i][1] for order in traced.values() for i in (0, -1)]
    first_stages = [name for name in ends
                    if any(fnmatch.fnmatchcase(name, p) for p in SYNCHRONIZER_FIRST_STAGES)]
    check(not first_stages, f"{len(first_stages)} chain ends on a synchronizer's first stage")

    # HAND-OFF
    if arguments.chains:
        handed = read_chains(arguments.chains)
        differences = [f"chain {chain} is not in the netlist" for chain in sorted(set(handed) - set(range(CHAINS)))]
        agreeing = 0
        for chain in range(CHAINS):
            entry = handed.get(chain)
            if entry is None:
                differences.append(f"chain {chain} missing")
                continue
            found = len(differences)
            netlist = {"group": chain_group.get(chain), "clock": chain_clock[chain], "length": lengths[chain],
                       "lockups": sum(kind == "lockup" for kind, _ in traced[chain]),
                       "scan_in": f"scan_in[{chain}]", "scan_out": scan_outputs[chain]}
            if not arguments.ports and entry["scan_in"] is None and entry["scan_out"] is None:
                del netlist["scan_in"], netlist["scan_out"]
            fields = [f"{field} {'absent' if entry[field] is None else entry[field]} in the file, "
                      f"{'none' if value is None else value} in the netlist"
                      for field, value in netlist.items() if entry[field] != value]
            if fields:
                differences.append(f"chain {chain}: " + "; ".join(fields))
            order = [(kind, domain_of.get(name) if kind == "flop" else None, name) for kind, name in traced[chain]]
            if entry["order"] != order:
                position = next((index for index, (a, b) in enumerate(zip(entry["order"], order)) if a != b),
                                min(len(entry["order"]), len(order)))
                items = [" ".join(word for word in (side[position] if position < len(side) else ("end",)) if word)
                         for side in (entry["order"], order)]
                differences.append(f"chain {chain}: item {position} is {items[0]} in the file, "
                                   f"{items[1]} in the netlist")
            agreeing += len(differences) == found
        for text in differences[:10]:
            print("  " + text)
        check(not differences, f"hand-off file agrees with the netlist on {agreeing} of {CHAINS} chains"
              + (", ports included" if arguments.ports else ""))

    for chain in range(CHAINS):
        print(f"NOTE chain {chain}: group {chain_group.get(chain)}, {lengths[chain]} flops, "
              f"{sum(kind == 'lockup' for kind, _ in traced[chain])} lockup latches")
    print(f"{len(results)} checks: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
