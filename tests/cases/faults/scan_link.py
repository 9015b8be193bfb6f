#!/usr/bin/env python3
import argparse
import re
import sys


def chain_flops(path, chain):
    flops, current = [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif current == chain and words[:1] == ["flop"]:
                flops.append(words[2])
    if not flops:
        sys.exit(f"chain {chain} has no flops in {path}")
    return flops


def instance(text, name):
    match = re.search(r"^ \S+ \\?" + re.escape(name) + r" +\((.*?)\);$", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} is not an instance")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\((.*?)\)(?=,|$)", match.group(1), re.S)
    if not found:
        sys.exit(f"no pin {pin} on {match.group(0)[:80]}")
    return found


def connect(text, name, pin, net):
    match = instance(text, name)
    found = pin_net(match, pin)
    start = match.start(1) + found.start(1)
    end = match.start(1) + found.end(1)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--at", type=int, required=True, help="position of the flop on the chain, from scan_in")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, help="flops taken off the chain after that position")
    fault.add_argument("--repeat", action="store_true", help="the next flop shifts in the same bit as this one")
    arguments = parser.parse_args()

    flops = chain_flops(arguments.chains, arguments.chain)
    with open(arguments.netlist) as stream:
        text = stream.read()
    first = flops[arguments.at]
    scan_in = pin_net(instance(text, first), "SCD").group(1)

    if arguments.repeat:
        second = flops[arguments.at + 1]
        text = connect(text, second, "SCD", scan_in)
        print(f"chain {arguments.chain}: {second} shifts in {scan_in.strip()}, as {first} does")
    else:
        # The cut-out flops close on themselves, so the chain still runs from port to port
        resume = flops[arguments.at + arguments.cut]
        last = flops[arguments.at + arguments.cut - 1]
        last_out = pin_net(instance(text, last), "Q").group(1)
        text = connect(text, resume, "SCD", scan_in)
        text = connect(text, first, "SCD", last_out)
        print(f"chain {arguments.chain}: {arguments.cut} flops from {first} cut out, {resume} shifts in {scan_in.strip()}")

    with open(arguments.netlist, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
