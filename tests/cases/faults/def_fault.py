#!/usr/bin/env python3
import argparse
import re
import sys


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def component(text, name):
    match = re.search(r"^    - " + re.escape(escape(name)) + r" (\S+) .*?;$", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} is not a component")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    actions = parser.add_subparsers(dest="action", required=True)
    orient = actions.add_parser("orient", help="give a component another orientation")
    orient.add_argument("name")
    orient.add_argument("orientation")
    tap = actions.add_parser("tap", help="move one port of a supply pin along x")
    tap.add_argument("net")
    tap.add_argument("port", type=int)
    tap.add_argument("shift_um", type=float)
    hold = actions.add_parser("hold", help="add delay cells named as hold repair names them")
    hold.add_argument("count", type=int)
    hold.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    spares = actions.add_parser("spares", help="take one spare cluster's cells and tie nets out")
    spares.add_argument("cluster", type=int)
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    if arguments.action == "orient":
        match = component(text, arguments.name)
        line = match.group(0)
        changed = re.sub(r"\) (N|S|E|W|FN|FS|FE|FW) ;$", f") {arguments.orientation} ;", line)
        if changed == line:
            sys.exit(f"{arguments.name} keeps its orientation")
        text = text.replace(line, changed, 1)
        print(f"{arguments.name}: {line.split()[-2]} -> {arguments.orientation}")

    elif arguments.action == "tap":
        pin = re.search(r"^    - " + arguments.net + r" \+ NET " + arguments.net + r" \+ SPECIAL.*?;$", text, re.M | re.S)
        if not pin:
            sys.exit(f"no supply pin {arguments.net}")
        places = list(re.finditer(r"\+ FIXED \( (-?\d+) (-?\d+) \)", pin.group(0)))
        place = places[arguments.port]
        x = int(place.group(1)) + round(arguments.shift_um * units)
        block = pin.group(0)
        block = block[:place.start()] + f"+ FIXED ( {x} {place.group(2)} )" + block[place.end():]
        text = text.replace(pin.group(0), block, 1)
        print(f"{arguments.net} port {arguments.port}: x {int(place.group(1)) / units} -> {x / units} um")

    elif arguments.action == "hold":
        header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
        end = text.index("END COMPONENTS")
        die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
        width = int(die.group(3))
        lines = []
        for index in range(arguments.count):
            x = 20000 + (index * 6000) % (width - 40000)
            y = 40000 + 3780 * (index * 6000 // (width - 40000))
            lines.append(f"    - hold{900000 + index} {arguments.cell} + SOURCE TIMING + PLACED ( {x} {y} ) N ;\n")
        text = text[:end] + "".join(lines) + text[end:]
        count = int(header.group(1)) + arguments.count
        text = text[:header.start()] + f"COMPONENTS {count} ;" + text[header.end():]
        print(f"{arguments.count} cells {arguments.cell} added, {count} components")

    elif arguments.action == "spares":
        prefix = f"spare_c{arguments.cluster}_"
        start = text.index("\nCOMPONENTS ")
        end = text.index("END COMPONENTS")
        cells = re.findall(r"^    - " + prefix + r"\S+ .*?;\n", text[start:end], re.M)
        if not cells:
            sys.exit(f"no cluster {arguments.cluster}")
        section = re.sub(r"^    - " + prefix + r"\S+ .*?;\n", "", text[start:end], flags=re.M)
        section = re.sub(r"^COMPONENTS (\d+) ;$", lambda count: f"COMPONENTS {int(count.group(1)) - len(cells)} ;",
                         section, count=1, flags=re.M)
        text = text[:start] + section + text[end:]

        # The cluster's tie nets go with it, and no other net may reach its cells
        start = text.index("\nNETS ")
        end = text.index("END NETS")
        section = text[start:end]
        dropped = []
        for net in re.findall(r"^    - \S+ .*?;\n", section, re.M | re.S):
            inside = [name.startswith(prefix) for name in re.findall(r"\( (\S+) \S+ \)", net.split(" + ")[0])]
            if any(inside) and not all(inside):
                sys.exit(f"net {net.split()[1]} leaves cluster {arguments.cluster}")
            if any(inside):
                dropped.append(net)
        for net in dropped:
            section = section.replace(net, "", 1)
        section = re.sub(r"^NETS (\d+) ;$", lambda count: f"NETS {int(count.group(1)) - len(dropped)} ;",
                         section, count=1, flags=re.M)
        text = text[:start] + section + text[end:]
        print(f"cluster {arguments.cluster}: {len(cells)} cells and {len(dropped)} nets taken out")

    with open(arguments.def_file, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
