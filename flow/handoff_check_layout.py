import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as kdb

ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
SUPPLY_USES = ("POWER", "GROUND")


def lef_words(path):
    with open(path) as stream:
        for line in stream:
            yield from line.split("#", 1)[0].split()


def read_tech_layers(path):
    """Layer names and types of the technology LEF, bottom up."""
    layers = []
    words = list(lef_words(path))
    for index, word in enumerate(words[:-3]):
        if word == "LAYER" and words[index + 2] == "TYPE":
            layers.append((words[index + 1], words[index + 3].rstrip(";")))
    return layers


class Abstract:
    """One macro of a LEF: size, pins as sets of (layer, rectangle) in microns, obstructions."""

    def __init__(self, path, macro):
        self.size = None
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = []
        self.unread = []
        words = list(lef_words(path))
        start = next((index for index in range(len(words) - 1)
                      if words[index] == "MACRO" and words[index + 1] == macro), None)
        if start is None:
            raise SystemExit(f"FAIL {path} has no macro {macro}")
        origin = (0.0, 0.0)
        index = start + 2
        pin = None
        layer = None
        while index < len(words) and not (words[index] == "END" and words[index + 1] == macro):
            word = words[index]
            if word == "SIZE":
                self.size = (float(words[index + 1]), float(words[index + 3]))
            elif word == "ORIGIN":
                origin = (float(words[index + 1]), float(words[index + 2]))
            elif word == "PIN":
                pin = words[index + 1]
                self.pins[pin] = set()
                index += 2
                continue
            elif word == "OBS":
                pin = None
            elif word == "END" and pin is not None and words[index + 1] == pin:
                pin = None
                index += 2
                continue
            elif word == "DIRECTION" and pin is not None:
                self.directions[pin] = words[index + 1]
            elif word == "USE" and pin is not None:
                self.uses[pin] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                values = words[index + 1:index + 7]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = (float(value) for value in values[:4])
                shape = (layer, min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                         max(x0, x1) + origin[0], max(y0, y1) + origin[1])
                if pin is None:
                    self.obstructions.append(shape)
                else:
                    self.pins[pin].add(shape)
            elif word in ("POLYGON", "VIA"):
                self.unread.append(f"{word} in {pin or 'OBS'}")
            index += 1


class Placement:
    """Die area and pins of a DEF, read up to the end of its PINS section."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.unread = []
        section = []
        in_pins = False
        with open(path) as stream:
            for line in stream:
                if in_pins:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        self.unread.append("DIEAREA is not a rectangle")
                    self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("PINS "):
                    in_pins = True
        for statement in " ".join(section).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                self.read_pin(words)

    def read_pin(self, words):
        name = words[1]
        ports = []
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "+" and following == "PORT":
                port = {"boxes": [], "placement": None}
                ports.append(port)
            elif word == "+" and following == "DIRECTION":
                self.directions[name] = words[index + 2]
            elif word == "+" and following == "USE":
                self.uses[name] = words[index + 2]
            elif word == "+" and following == "LAYER":
                if port is None:
                    port = {"boxes": [], "placement": None}
                    ports.append(port)
                values = words[index + 3:]
                values = values[values.index("("):]
                x0, y0, x1, y1 = (int(values[position]) for position in (1, 2, 5, 6))
                port["boxes"].append((words[index + 2], kdb.Box(x0, y0, x1, y1)))
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"boxes": [], "placement": None}
                    ports.append(port)
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                rotation, mirror = ORIENTATIONS[orientation]
                port["placement"] = kdb.Trans(rotation, mirror, x, y)
            elif word == "+" and following in ("POLYGON", "VIA"):
                self.unread.append(f"{following} in pin {name}")
            index += 1
        shapes = set()
        for port in ports:
            if port["placement"] is None:
                self.unread.append(f"pin {name} has a port without a placement")
                continue
            for layer, box in port["boxes"]:
                placed = box.transformed(port["placement"])
                shapes.add((layer, placed.left, placed.bottom, placed.right, placed.top))
        self.pins[name] = shapes


def read_layer_map(path):
    numbers = defaultdict(set)
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit():
                numbers[fields[0]].add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Hold a block's LEF abstract to its DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="placement", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--macro", default="vtt")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest layer that the block may use")
    options = parser.parse_args()
    started = time.monotonic()

    failed = 0

    def check(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok

    def examples(items):
        return ": " + ", ".join(str(item) for item in list(items)[:5]) if items else ""

    abstract = Abstract(options.lef, options.macro)
    placement = Placement(options.placement)
    check(not abstract.unread and not placement.unread,
          f"LEF and DEF read, {len(abstract.unread) + len(placement.unread)} statements not understood"
          + examples(abstract.unread + placement.unread))

    # DIE AREA
    units = placement.units
    die_x, die_y = placement.die[0], placement.die[1]

    def to_def(shape):
        layer, *corners = shape
        return (layer,) + tuple(round(value * units) + (die_x, die_y)[position % 2]
                                for position, value in enumerate(corners))

    width, height = (round(value * units) for value in abstract.size)
    die_width, die_height = placement.die[2] - die_x, placement.die[3] - die_y
    check((width, height) == (die_width, die_height),
          f"LEF size {abstract.size[0]:g} by {abstract.size[1]:g} um, DEF die area "
          f"{die_width / units:g} by {die_height / units:g} um")

    # SIGNAL PINS
    def signals(pins, uses):
        return {name for name in pins if uses.get(name, "SIGNAL") not in SUPPLY_USES}

    lef_signals = signals(abstract.pins, abstract.uses)
    def_signals = signals(placement.pins, placement.uses)
    only_def = sorted(def_signals - lef_signals)
    only_lef = sorted(lef_signals - def_signals)
    check(not only_def and not only_lef,
          f"{len(def_signals)} DEF signal pins and {len(lef_signals)} LEF signal pins, {len(only_def)} only in the "
          f"DEF{examples(only_def)}, {len(only_lef)} only in the LEF{examples(only_lef)}")
    common = sorted(def_signals & lef_signals)
    moved = [name for name in common if placement.pins[name] != {to_def(shape) for shape in abstract.pins[name]}]
    check(not moved, f"{len(common) - len(moved)} of {len(common)} signal pins with the same layers and rectangles "
          f"in both{examples(moved)}")
    turned = [name for name in common if placement.directions.get(name) != abstract.directions.get(name)]
    check(not turned, f"{len(common) - len(turned)} of {len(common)} signal pins with the same direction"
          f"{examples(turned)}")

    # SUPPLY PINS
    lef_supplies = {name for name in abstract.pins if name not in lef_signals}
    def_supplies = {name for name in placement.pins if name not in def_signals}
    for name in sorted(lef_supplies | def_supplies):
        in_def = placement.pins.get(name, set())
        in_lef = {to_def(shape) for shape in abstract.pins.get(name, set())}
        layers = sorted({shape[0] for shape in in_def | in_lef})
        check(in_def == in_lef and placement.uses.get(name) == abstract.uses.get(name),
              f"{name}: {len(in_def)} DEF special pin ports and {len(in_lef)} LEF ports on {', '.join(layers)}, "
              f"{len(in_def - in_lef)} only in the DEF, {len(in_lef - in_def)} only in the LEF, "
              f"use {placement.uses.get(name)} and {abstract.uses.get(name)}")

    # GDS AGAINST THE ABSTRACT
    tech_layers = read_tech_layers(options.tech_lef)
    names = [name for name, _ in tech_layers]
    if options.top_layer not in names:
        raise SystemExit(f"FAIL {options.top_layer} is not in {options.tech_lef}")
    top_index = names.index(options.top_layer)
    first_metal = next(index for index, (_, kind) in enumerate(tech_layers) if kind == "ROUTING")
    metals = [name for name, kind in tech_layers[first_metal:top_index + 1] if kind == "ROUTING"]
    above = [name for name, kind in tech_layers[top_index + 1:] if kind in ("ROUTING", "CUT")]
    numbers = read_layer_map(options.map)

    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.cell(options.macro)
    check(top is not None, f"GDS top cell {options.macro} of {', '.join(c.name for c in layout.top_cells())}")
    if top is None:
        print(f"layout: FAIL, {failed} failed")
        return 1
    scale = 1 / (layout.dbu * units)

    def to_gds(shape):
        _, *corners = to_def(shape)
        return kdb.Box(*(round(value * scale) for value in corners))

    # Only shapes under the gaps of the allowed area can lie outside it, so the gaps are
    # split into boxes and only the shapes under each box are fetched from the cell tree.
    # A boolean over all 24 million flattened metal shapes took about three minutes.
    lef_shapes = [(shape, "obstruction") for shape in abstract.obstructions] + \
        [(shape, "pin") for shapes in abstract.pins.values() for shape in shapes]
    for layer in metals:
        allowed = kdb.Region()
        obstructions = pins = 0
        for shape, kind in lef_shapes:
            if shape[0] == layer:
                allowed.insert(to_gds(shape))
                obstructions += kind == "obstruction"
                pins += kind == "pin"
        allowed.merge()
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers[layer]]
        extent = kdb.Box()
        for index in indexes:
            extent += top.bbox_per_layer(index)
        frame = (extent + allowed.bbox()).enlarged(1, 1)
        gaps = kdb.Region(frame) - allowed
        outside = kdb.Region()
        for polygon in gaps.each():
            for piece in polygon.decompose_trapezoids():
                for index in indexes:
                    nearby = kdb.Region(top.begin_shapes_rec_overlapping(index, piece.bbox()))
                    outside += nearby & kdb.Region(piece)
        outside.merge()
        where = [f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                 f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}" for box in
                 (polygon.bbox() for polygon in outside.each())]
        reach = (f"shapes within {extent.left * layout.dbu:.2f} {extent.bottom * layout.dbu:.2f} "
                 f"{extent.right * layout.dbu:.2f} {extent.top * layout.dbu:.2f}" if not extent.empty()
                 else "no shapes")
        check(outside.is_empty() and bool(numbers[layer]),
              f"{layer} (GDS {', '.join(str(n) for n in sorted(numbers[layer]))}): {reach}, "
              f"{outside.count()} areas outside the LEF's {obstructions} obstructions and {pins} pin shapes"
              f"{examples(where)}")

    # ABOVE THE TOP LAYER
    drawn = defaultdict(int)
    for index in layout.layer_indexes():
        layer = next((name for name in above if layout.get_info(index).layer in numbers[name]), None)
        if layer is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                drawn[layer] += 1
                iterator.next()
    abstract_above = [shape[0] for shape, _ in lef_shapes if shape[0] in above]
    counts = [f"{name} {count}" for name, count in sorted(drawn.items())]
    check(not drawn, f"{sum(drawn.values())} GDS shapes on {', '.join(above)}{examples(counts)}")
    check(not abstract_above, f"{len(abstract_above)} LEF shapes on {', '.join(above)}{examples(abstract_above)}")

    print(f"layout: {'FAIL' if failed else 'PASS'}, {failed} failed, {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
