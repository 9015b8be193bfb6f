#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

TEMPLATE_SIZE = 32  # level-0 template edge, entries
ENTRIES_PER_WORD = 2

ACCESS = re.compile(r"^SRAM (\S+) \S*g_lane\[(\d+)\]\.u_lane\.(?:g_bank\[(\d)\]\.u_sram|u_template)\.u_access (read|write)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
PERIOD = re.compile(r" clk_core (\d+) ps ")


def read_run(path):
    figures = {}
    accesses = []
    period_ns = None
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = ACCESS.match(line)
            if match:
                time, lane, bank, kind = match.groups()
                accesses.append((float(time), int(lane), "template" if bank is None else f"bank {bank}", kind))
                continue
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
                continue
            match = PERIOD.search(line)
            if match and period_ns is None:
                period_ns = int(match.group(1)) / 1000.0
            if line == "BENCH PASS":
                passed = True
    return figures, accesses, period_ns, passed


def template_reads(lane, lanes, iterations):
    rows = (lane + 1) * TEMPLATE_SIZE // lanes - lane * TEMPLATE_SIZE // lanes
    return iterations * rows * TEMPLATE_SIZE // ENTRIES_PER_WORD


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the level-0 window of workload runs, by bank")
    parser.add_argument("runs", nargs="+", metavar="NAME=LOG", help="column name and bench log")
    args = parser.parse_args()

    failed = False
    columns = []
    for run in args.runs:
        name, _, path = run.partition("=")
        figures, accesses, period_ns, passed = read_run(path)
        missing = [f for f in ("level0_start_ns", "level0_end_ns", "iteration_cycles", "lanes") if f not in figures]
        if not passed or missing or period_ns is None:
            print(f"FAIL {name}: {path} has no BENCH PASS, clock period or figures {' '.join(missing)}")
            failed = True
            continue

        start = figures["level0_start_ns"]
        end = figures["level0_end_ns"]
        lanes = int(figures["lanes"])
        iterations = round((end - start) / (figures["iteration_cycles"] * period_ns))
        counts = Counter((lane, bank, kind) for time, lane, bank, kind in accesses if start <= time < end)
        columns.append((name, counts))
        print(f"{name}: window {start:.1f} to {end:.1f} ns, {iterations} level-0 iterations, "
              f"{len(accesses)} SRAM accesses in the run")

        # Template bank check
        for lane in range(lanes):
            expected = template_reads(lane, lanes, iterations)
            counted = counts[(lane, "template", "read")]
            verdict = "PASS" if counted == expected else "FAIL"
            failed |= counted != expected
            print(f"{verdict} {name}: lane {lane} template reads {counted}, expected {expected}")

    if not columns:
        return 1

    lanes = 1 + max((key[0] for _, counts in columns for key in counts), default=0)
    banks = ["template"] + [f"bank {b}" for b in range(4)]
    header = f"{'SRAM':<18}" + "".join(f"{name + ' read':>18}{'write':>8}" for name, _ in columns)
    print()
    print(header)
    for lane in range(lanes):
        for bank in banks:
            row = f"{'lane %d %s' % (lane, bank):<18}"
            for _, counts in columns:
                row += f"{counts[(lane, bank, 'read')]:>18}{counts[(lane, bank, 'write')]:>8}"
            print(row)
    for lane in range(lanes):
        row = f"{'lane %d window' % lane:<18}"
        for _, counts in columns:
            reads = sum(counts[(lane, bank, "read")] for bank in banks[1:])
            writes = sum(counts[(lane, bank, "write")] for bank in banks[1:])
            row += f"{reads:>18}{writes:>8}"
        print(row)
    row = f"{'all ten':<18}"
    for _, counts in columns:
        row += f"{sum(v for k, v in counts.items() if k[2] == 'read'):>18}"
        row += f"{sum(v for k, v in counts.items() if k[2] == 'write'):>8}"
    print(row)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
