#!/usr/bin/env python3
import argparse
import sys

from check_chains import Design, Netlist, read_liberty_outputs, trace_chains

CHAIN_FORMAT = "# chain CHAIN group GROUP clock CLOCK length FLOPS lockups LATCHES"
PORT_FORMAT = " scan_in PORT scan_out PORT"


def main():
    parser = argparse.ArgumentParser(
        description="Write the hand-off chain file: the stitch file with each chain's scan ports traced in a netlist.")
    parser.add_argument("stitch", help="chain file of the scan stitch")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # TRACE
    design = Design(Netlist(arguments.netlist), read_liberty_outputs(arguments.lib))
    traced, outputs, breaks = trace_chains(design)
    ports_of = {order[0][1]: (f"scan_in[{chain}]", outputs[chain])
                for chain, order in traced.items() if order and outputs[chain]}

    # A chain takes the ports of the trace that starts on its first flop. Where the
    # netlist starts no chain there, no file is written.
    lines = open(arguments.stitch).read().splitlines()
    written = []
    faults = []
    if not any(line.startswith(CHAIN_FORMAT) for line in lines):
        faults.append(f"{arguments.stitch} has no format line '{CHAIN_FORMAT}'")
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith(CHAIN_FORMAT):
            line = CHAIN_FORMAT + PORT_FORMAT
        elif words and words[0] == "chain":
            following = lines[index + 1].split() if index + 1 < len(lines) else []
            first = following[-1] if following and following[0] in ("flop", "lockup") else None
            if first in ports_of:
                fields = words[:words.index("scan_in")] if "scan_in" in words else words
                line = " ".join(fields) + " scan_in {} scan_out {}".format(*ports_of[first])
            else:
                faults.append(f"chain {words[1]} starts on {first}, which no scan_in reaches")
        written.append(line + "\n")

    if breaks or faults:
        for text in breaks + faults:
            print(text, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.writelines(written)
    print(f"{arguments.output}: {sum(line.startswith('chain ') for line in written)} chains with their scan ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
