import argparse
import sys

import klayout.db as kdb


def layer_number(map_file, name):
    """GDS layer of a routing layer's drawn shapes, from the platform's layer map."""
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
                return int(fields[2])
    raise SystemExit(f"FAIL {name} is not in {map_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a cell that must come with its own layout")
    parser.add_argument("--forbidden", default="TopMetal2", help="layer that must hold no shape")
    parser.add_argument("--drawn", default="TopMetal1", help="layer that must hold shapes, to show the lookup works")
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.gds)
    failed = 0

    def check(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [options.top], f"top cells {', '.join(tops)}, wanted {options.top}")
    top = layout.cell(options.top)
    if top is None:
        return 1

    # SRAM LAYOUT
    # The merge replaces each macro's abstract with its own GDS cell, which then holds
    # shapes on its device layers, not only pins and obstructions.
    for name in options.macro:
        cell = layout.cell(name)
        if cell is None:
            check(False, f"{name} is not in the GDS")
            continue
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        shapes = sum(1 for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end())
        check(placed > 0, f"{name} is placed {placed} times in {options.top}")
        check(shapes >= 10, f"{name} has shapes on {shapes} layers")

    # LAYERS
    for name, wanted in ((options.forbidden, False), (options.drawn, True)):
        number = layer_number(options.map, name)
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != number:
                continue
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        if wanted:
            check(count > 0, f"{count} shapes on {name} (GDS layer {number})")
        else:
            check(count == 0, f"{count} shapes on {name} (GDS layer {number})")

    print(f"gds: {'PASS' if failed == 0 else 'FAIL'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
