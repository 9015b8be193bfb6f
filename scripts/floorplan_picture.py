import argparse
import collections
import re

import numpy as np

# GROUPS
# Name, colour and the instance prefixes of each group of standard cells. Cells that
# match no prefix are left for the connectivity pass below.
UNITS = [
    ("lane 0", "#3a6fd0", ("g_lane[0].",)),
    ("lane 1", "#22a6b3", ("g_lane[1].",)),
    ("NCC search", "#ec7d2d", ("u_ncc.",)),
    ("pyramid, pixel input", "#4ba446", ("u_pyramid.", "u_pixel_in.")),
    ("update", "#8d5ac8", ("u_update.",)),
    ("sequencer, result", "#d1ad00", ("u_sequencer.", "u_result_out.")),
    ("registers, AXI4-Lite", "#dc5a96", ("u_regs.", "u_cfg_axil.")),
    ("clock tree", "#1c1c1c", ("clkbuf_", "clk_core_", "clk_cfg_", "u_cfg_clock_mux",
                               "u_core_reset_sync.", "u_cfg_reset_sync.", "u_scan_groups.")),
]
ADDED = ("FILLER_", "ANTENNA_", "rebuffer", "fanout", "load_slew", "hold", "input", "output",
         "scan_lockup")
ADDED_MACROS = ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_fill_", "sg13g2_antennanp")
ADDED_NAME = "added by the flow"
ADDED_COLOUR = "#cfcfcf"
SPARE_PREFIX = "spare_"
SPARE_NAME = "spare cells"
SPARE_COLOUR = "#a8e10c"
USED_NAME = "spare cells in use"
USED_COLOUR = "#ffffff"
EMPTY_COLOUR = "#ffffff"
SRAM_FILL = "#eceef2"
INK = "#303030"

# Nets wider than this (clocks, resets, scan enable) say nothing about a cell's unit
MAX_FANOUT = 40

# Pin marks by interface: name pattern, legend text and colour
INTERFACES = [
    (r"pix_", "pix_", "#4ba446"),
    (r"cfg_", "cfg_", "#dc5a96"),
    (r"res_|irq", "res_, irq", "#d1ad00"),
    (r"scan_", "scan_", "#8b5a2b"),
    (r"clk_|rst_", "clock, reset", "#1c1c1c"),
]
SUPPLY_COLOURS = {"VDD": "#e02020", "VSS": "#2050e0"}


def read_macros(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    nets = []
    section = None
    statement = None
    collecting = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # COMPONENTS and PINS
            # Statements run to the semicolon, and a pin can have several ports.
            if section in ("COMPONENTS", "PINS"):
                if words[0] == "-":
                    statement = words
                else:
                    statement += words
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        components.append(parse_component(statement, units))
                    else:
                        pins.append(parse_pin(statement, units))
                continue

            # NETS
            # Only the connections are wanted, which come before the first '+'.
            if words[0] == "-":
                nets.append([])
                words = words[2:]
                collecting = True
            if collecting:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        collecting = False
                        words = words[:index]
                        break
                for index in range(0, len(words) - 3, 4):
                    if words[index] == "(" and words[index + 1] != "PIN":
                        nets[-1].append(words[index + 1])
    return die, components, pins, nets


def parse_component(words, units):
    name, macro = words[1], words[2]
    x = y = None
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / units
            y = float(words[index + 3]) / units
            orient = words[index + 5]
    return name, macro, x, y, orient


def parse_pin(words, units):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = []
    layer = box = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            box = [float(words[index + step]) / units for step in (3, 4, 7, 8)]
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(" and box:
            x = float(words[index + 2]) / units
            y = float(words[index + 3]) / units
            ports.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return name, use, ports


def clean(name):
    return name.replace("\\", "")


def group_of(name, macro):
    if name.startswith(SPARE_PREFIX):
        return SPARE_NAME
    if macro.startswith(ADDED_MACROS) or name.startswith(ADDED):
        return ADDED_NAME
    for unit, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def label_by_connection(groups, nets, skip):
    # Synthesis flattens the block and numbers most gates, and the flow renames the
    # gates it remaps. Such a cell takes the unit most of its wired neighbours have,
    # one ring of neighbours at a time, outward from the named flops and SRAMs.
    neighbours = collections.defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= MAX_FANOUT:
            members = [member for member in members if member not in skip]
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    labels = {name: unit for name, unit in groups.items() if unit and unit != ADDED_NAME}
    frontier = {other for name in labels for other in neighbours[name] if other not in labels}
    close_calls = 0
    while frontier:
        found = {}
        for name in frontier:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            (unit, count), = votes.most_common(1)
            found[name] = unit
            close_calls += count < 0.6 * sum(votes.values())
        labels.update(found)
        frontier = {other for name in found for other in neighbours[name] if other not in labels}
    return labels, close_calls


def floorplan_regions(die, srams, sizes):
    """The spine between the SRAM columns, the north strip above them and the channel below
    each bank whose pins face down, named by the window banks on either side."""
    middle = (die[0] + die[2]) / 2
    columns = collections.defaultdict(list)
    for name, macro, x, y, orient in srams:
        width, tall = sizes[macro]
        side = "west" if x + width / 2 < middle else "east"
        window = re.search(r"g_bank\[(\d+)\]", clean(name))
        columns[side].append((y, x, x + width, y + tall, orient, window.group(1) if window else "template"))
    top = max(bank[3] for banks in columns.values() for bank in banks)
    west = max(bank[2] for bank in columns["west"])
    east = min(bank[1] for bank in columns["east"])
    regions = {"spine": (west, die[1], east, top), "north strip": (die[0], top, die[2], die[3])}
    for side, banks in columns.items():
        below, below_slot = die[1], None
        for y0, x0, x1, y1, orient, slot in sorted(banks):
            if orient == "N":
                name = "south channel" if below_slot is None else f"channel {below_slot}-{slot}"
                regions[f"{side} {name}"] = (x0, below, x1, y0)
            below, below_slot = y1, slot
    return regions


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "other"


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--raster", required=True, help="cell raster written as PPM")
    parser.add_argument("--overlay", required=True, help="drawing written as MVG, which includes the raster")
    parser.add_argument("--used", help="file of spare cells that an ECO uses, a name on each line")
    options = parser.parse_args()
    used = set(open(options.used).read().split()) if options.used else set()

    sizes, blocks = read_macros(options.lef)
    die, components, pins, nets = read_def(options.def_file)

    # CELL GROUPS
    srams = [entry for entry in components if entry[1] in blocks]
    sram_names = {entry[0] for entry in srams}
    groups = {name: group_of(clean(name), macro) for name, macro, *_ in components}
    skip = {name for name, unit in groups.items() if unit in ("clock tree", SPARE_NAME)}
    labels, close_calls = label_by_connection(groups, nets, skip)
    unnamed = [name for name, unit in groups.items() if unit is None]
    for name in unnamed:
        groups[name] = labels.get(name, ADDED_NAME)
    print(f"cells {len(components)}, SRAMs {len(srams)}, nets {len(nets)}")
    print(f"cells labelled by connection {len(unnamed)}, "
          f"unreached {sum(name not in labels for name in unnamed)}, close votes {close_calls}")
    for unit, count in collections.Counter(groups.values()).most_common():
        print(f"  {unit:24s} {count}")

    # SPARE CELLS BY REGION
    spares = [entry for entry in components if groups[entry[0]] == SPARE_NAME and entry[2] is not None]
    regions = floorplan_regions(die, srams, sizes)
    cells_in = collections.Counter()
    clusters_in = collections.defaultdict(set)
    for name, macro, x, y, orient in spares:
        width, tall = sizes[macro]
        region = region_of(regions, x + width / 2, y + tall / 2)
        cells_in[region] += 1
        cluster = re.match(rf"{SPARE_PREFIX}c(\d+)_", clean(name))
        if cluster:
            clusters_in[region].add(cluster.group(1))
    print(f"spare cells {len(spares)}, clusters {len(set().union(*clusters_in.values()))}")
    for region in list(regions) + (["other"] if cells_in["other"] else []):
        print(f"  {region:24s} {cells_in[region]:5d} cells {len(clusters_in[region]):4d} clusters")

    # SCALE
    margin = 16
    scale = (options.width - 2 * margin) / (die[2] - die[0])
    die_width = round((die[2] - die[0]) * scale)
    die_height = round((die[3] - die[1]) * scale)
    entries = ([(unit, hue, "box") for unit, hue, _ in UNITS]
               + [(ADDED_NAME, ADDED_COLOUR, "box"), ("SRAM", SRAM_FILL, "box")]
               + ([(SPARE_NAME, SPARE_COLOUR, "box")] if spares else [])
               + ([(USED_NAME, USED_COLOUR, "box")] if used else [])
               + [(text + " pins", hue, "tick") for _, text, hue in INTERFACES]
               + [(f"{name} tap", hue, "box") for name, hue in SUPPLY_COLOURS.items()])
    columns = 6
    legend_top = margin + die_height + margin + 4
    height = legend_top + 18 * -(-len(entries) // columns) + 4

    def to_pixel(x, y):
        return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale

    # CELL RASTER
    # Cells are painted on a grid four times finer than the picture. Each pixel takes the
    # group with the most area in the 3 x 3 pixels around it, which shows regions rather
    # than single rows and blends no colours.
    names = ["empty", ADDED_NAME] + [unit for unit, _, _ in UNITS]
    index_of = {name: index for index, name in enumerate(names)}
    fine = 4
    grid = np.zeros((die_height * fine, die_width * fine), dtype=np.uint8)
    step = scale * fine
    for name, macro, x, y, orient in components:
        if name in sram_names or x is None or macro not in sizes or groups[name] == SPARE_NAME:
            continue
        width, tall = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int(round((x - die[0]) * step))
        right = max(left + 1, int(round((x + width - die[0]) * step)))
        top = int(round((die[3] - y - tall) * step))
        bottom = max(top + 1, int(round((die[3] - y) * step)))
        grid[top:bottom, left:right] = index_of[groups[name]]
    samples = grid.reshape(die_height, fine, die_width, fine).transpose(0, 2, 1, 3)
    samples = samples.reshape(die_height, die_width, fine * fine)
    counts = np.stack([(samples == index).sum(axis=2) for index in range(len(names))])
    padded = np.pad(counts, ((0, 0), (1, 1), (1, 1)))
    counts = sum(padded[:, row:row + die_height, column:column + die_width]
                 for row in range(3) for column in range(3))
    # Empty area counts half, or the sparse rows in the SRAM channels would vanish
    counts[0] //= 2
    winner = counts.argmax(axis=0)
    palette = np.array([colour(EMPTY_COLOUR), colour(ADDED_COLOUR)] + [colour(hue) for _, hue, _ in UNITS],
                       dtype=np.uint8)
    picture = np.full((height, options.width, 3), 255, dtype=np.uint8)
    picture[margin:margin + die_height, margin:margin + die_width] = palette[winner]
    with open(options.raster, "wb") as raster:
        raster.write(b"P6 %d %d 255\n" % (options.width, height))
        raster.write(picture.tobytes())

    # OVERLAY
    draw = [f"viewbox 0 0 {options.width} {height}",
            f"image over 0,0 {options.width},{height} '{options.raster}'",
            "font 'DejaVu-Sans'", "stroke-antialias 0"]

    # Die outline
    draw += ["fill none", f"stroke '{INK}'", "stroke-width 1",
             f"rectangle {margin - 0.5},{margin - 0.5} {margin + die_width - 0.5},{margin + die_height - 0.5}"]

    # SRAMs by lane and bank
    draw += ["font-size 12", "text-antialias 1", "text-anchor middle"]
    for name, macro, x, y, orient in srams:
        width, tall = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, top = to_pixel(x, y + tall)
        right, bottom = to_pixel(x + width, y)
        text = clean(name)
        lane = re.search(r"g_lane\[(\d+)\]", text).group(1)
        bank = re.search(r"g_bank\[(\d+)\]", text)
        label = f"L{lane} " + (f"W{bank.group(1)}" if bank else "T")
        draw += [f"fill '{SRAM_FILL}'", f"stroke '{INK}'",
                 f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}",
                 f"fill '{INK}'", "stroke none",
                 f"text {(left + right) / 2:.0f},{(top + bottom) / 2 + 5:.0f} '{label}'"]

    # Signal pins as ticks outside the edge, supply taps as squares across it
    tick = margin - 5
    marks = collections.Counter()
    taps = []
    for name, use, ports in pins:
        for layer, x0, y0, x1, y1 in ports:
            (left, top), (right, bottom) = to_pixel(x0, y1), to_pixel(x1, y0)
            middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
            if use in ("POWER", "GROUND"):
                taps += [f"fill '{SUPPLY_COLOURS[name]}'", f"stroke '{INK}'",
                         f"rectangle {middle_x - 5:.0f},{middle_y - 5:.0f} {middle_x + 5:.0f},{middle_y + 5:.0f}"]
                marks[f"{name} tap on {layer}"] += 1
                continue
            interface, hue = next(((text, hue) for pattern, text, hue in INTERFACES if re.match(pattern, name)),
                                  ("other", INK))
            if middle_x < margin + 2:
                line, side = (margin - 1 - tick, middle_y, margin - 1, middle_y), "west"
            elif middle_x > margin + die_width - 2:
                line, side = (margin + die_width, middle_y, margin + die_width + tick, middle_y), "east"
            elif middle_y < margin + 2:
                line, side = (middle_x, margin - 1 - tick, middle_x, margin - 1), "north"
            else:
                line, side = (middle_x, margin + die_height, middle_x, margin + die_height + tick), "south"
            marks[f"{interface} pin on the {side} edge"] += 1
            draw += [f"stroke '{hue}'", "line {:.0f},{:.0f} {:.0f},{:.0f}".format(*line)]
    draw += taps
    for mark, count in sorted(marks.items()):
        print(f"  {mark:32s} {count}")

    # Spare cells over the raster, at least two pixels each so that every cluster shows
    # and the ones in use drawn last, five pixels each, white and outlined
    draw += [f"fill '{SPARE_COLOUR}'", "stroke none"]
    for name, macro, x, y, orient in spares:
        if clean(name) in used:
            continue
        width, tall = sizes[macro]
        left, top = to_pixel(x, y + tall)
        right, bottom = to_pixel(x + width, y)
        draw.append(f"rectangle {left:.1f},{top:.1f} {max(right, left + 2):.1f},{max(bottom, top + 2):.1f}")
    in_use = [entry for entry in spares if clean(entry[0]) in used]
    if len(in_use) != len(used):
        raise SystemExit(f"{len(used) - len(in_use)} spare cells in use are not in the DEF")
    draw += [f"fill '{USED_COLOUR}'", f"stroke '{INK}'", "stroke-width 1"]
    for name, macro, x, y, orient in in_use:
        width, tall = sizes[macro]
        left, top = to_pixel(x, y + tall)
        right, bottom = to_pixel(x + width, y)
        draw.append(f"rectangle {left:.1f},{top:.1f} {max(right, left + 5):.1f},{max(bottom, top + 5):.1f}")
    draw += ["stroke none"]
    print(f"spare cells in use {len(in_use)}")

    # LEGEND
    draw += ["stroke-width 1", "font-size 11", "text-anchor start"]
    for number, (text, hue, mark) in enumerate(entries):
        x = margin + (options.width - 2 * margin) // columns * (number % columns)
        y = legend_top + 18 * (number // columns)
        if mark == "box":
            draw += [f"fill '{hue}'", f"stroke '{INK}'", f"rectangle {x},{y} {x + 10},{y + 10}"]
        else:
            draw += ["fill none", f"stroke '{hue}'", "stroke-width 3",
                     f"line {x + 5},{y} {x + 5},{y + 10}", "stroke-width 1"]
        draw += [f"fill '{INK}'", "stroke none", f"text {x + 15},{y + 10} '{text}'"]

    with open(options.overlay, "w") as overlay:
        overlay.write("\n".join(draw) + "\n")


if __name__ == "__main__":
    main()
