#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("pattern", help="cell name pattern, for example 'sg13g2_fill_*'")
    parser.add_argument("--shift", type=float, default=0.48, help="move along x in um, one site by default")
    parser.add_argument("--index", type=int, default=0, help="which match, counted from the lower left")
    parser.add_argument("--output", help="write here instead of over the input")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")

    # Candidates in row order, so the same database always gives the same instance
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    matches = [inst for inst in top.each_inst() if fnmatch.fnmatchcase(names[inst.cell_index], arguments.pattern)]
    if len(matches) <= arguments.index:
        sys.exit(f"{len(matches)} instances of {arguments.pattern} in {arguments.top}")
    matches.sort(key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x, names[inst.cell_index]))
    inst = matches[arguments.index]

    before = inst.dcplx_trans.disp
    inst.transform(kdb.DTrans(arguments.shift, 0.0))
    layout.write(arguments.output or arguments.gds)
    print(f"{names[inst.cell_index]} at ({before.x:.3f}, {before.y:.3f}) um moved by {arguments.shift} um in x, "
          f"{len(matches)} matches of {arguments.pattern}")


if __name__ == "__main__":
    main()
