#!/usr/bin/env python3
import argparse
import re

# Scales the wire resistance and ground capacitance of some nets in a SPEF, in place
parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--net", action="append", required=True)
parser.add_argument("--res", type=float, default=1.0)
parser.add_argument("--cap", type=float, default=1.0)
arguments = parser.parse_args()

with open(arguments.spef) as stream:
    lines = stream.readlines()

codes = {}
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[1] in arguments.net:
        codes[words[0]] = words[1]
    if line.startswith("*PORTS"):
        break
missing = set(arguments.net) - set(codes.values())
if missing:
    raise SystemExit(f"not in the name map: {', '.join(sorted(missing))}")

section = None
changed = 0
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        net = codes.get(words[1])
        section = "net" if net else None
        if net:
            lines[index] = f"*D_NET {words[1]} {float(words[2]) * arguments.cap:g}\n"
    elif section and line.startswith("*CAP"):
        section = "cap"
    elif section and line.startswith("*RES"):
        section = "res"
    elif section and line.startswith("*END"):
        section = None
    elif section == "cap" and len(words) == 3:
        lines[index] = f"{words[0]} {words[1]} {float(words[2]) * arguments.cap:g}\n"
        changed += 1
    elif section == "res" and len(words) == 4:
        lines[index] = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * arguments.res:g}\n"
        changed += 1

with open(arguments.spef, "w") as stream:
    stream.writelines(lines)
print(f"{len(codes)} nets, {changed} values scaled: resistance x{arguments.res:g}, capacitance x{arguments.cap:g}")
