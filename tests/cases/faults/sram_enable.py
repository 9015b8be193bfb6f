#!/usr/bin/env python3
import argparse
import re
import sys


def instance(text, name):
    match = re.search(r"^ (\S+) \\?" + re.escape(name) + r" +\((.*?)\);$", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} is not an instance")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\((.*?)\)(?=,|$)", match.group(2), re.S)
    if not found:
        sys.exit(f"no pin {pin} on {match.group(0)[:80]}")
    return found


def connect(text, name, pin, net):
    match = instance(text, name)
    found = pin_net(match, pin)
    start = match.start(2) + found.start(1)
    end = match.start(2) + found.end(1)
    return text[:start] + net + text[end:]


def driver(text, net, pin):
    at = text.find(f".{pin}({net})")
    if at < 0:
        sys.exit(f"nothing drives {net} from a pin {pin}")
    start = text.rfind("\n ", 0, at)
    while text[start + 2] == " ":
        start = text.rfind("\n ", 0, start)
    return instance(text, text[start + 2:at].split()[1].lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sram", help="instance name of the memory, without the escape")
    parser.add_argument("--clock", action="store_true",
                        help="take A_CLK from ahead of the memory's clock gate instead of tying A_MEN high")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    memory = instance(text, arguments.sram)
    if not memory.group(1).startswith("RM_IHPSG13_"):
        sys.exit(f"{arguments.sram} is a {memory.group(1)}, not a memory")

    if arguments.clock:
        gated = pin_net(memory, "A_CLK").group(1).strip()
        gate = driver(text, gated, "GCLK")
        clock = pin_net(gate, "CLK").group(1).strip()
        text = connect(text, arguments.sram, "A_CLK", clock)
        print(f"{arguments.sram}: A_CLK moved from {gated} to {clock}, ahead of its gate")
    else:
        # A tie cell of its own drives the enable, so no other load changes
        net = "sram_enable_fault"
        text = connect(text, arguments.sram, "A_MEN", net)
        memory = instance(text, arguments.sram)
        tie = f" wire {net};\n sg13g2_tiehi {net}_tie (.L_HI({net}));\n"
        text = text[:memory.start()] + tie + text[memory.start():]
        print(f"{arguments.sram}: A_MEN tied high by {net}_tie")

    with open(arguments.netlist, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
