import sys

import klayout.db as kdb

# A TopMetal2 strap, 10 x 200 um, drawn in the top cell over the middle of the die
path, top_name = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(path)
top = layout.cell(top_name)
box = top.bbox()
x = box.center().x
strap = kdb.DBox(0, 0, 10.0, 200.0).moved(layout.dbu * x, layout.dbu * box.center().y)
top.shapes(layout.layer(134, 0)).insert(strap)
layout.write(path)
print(f"TopMetal2 strap {strap} added to {top_name}")
