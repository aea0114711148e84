#!/usr/bin/env python3
import sys

import klayout.db as db

# a copy of a GDS with one box added to the top cell on one layer, where that layer is empty
if len(sys.argv) != 5:
    sys.exit("usage: add_shape.py SOURCE.gds TARGET.gds LAYER/DATATYPE X0,Y0,X1,Y1 (um)")
source, target, layer, corners = sys.argv[1:]
number, datatype = (int(part) for part in layer.split("/"))
x0, y0, x1, y1 = (float(part) for part in corners.split(","))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(number, datatype)
box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
if not top.begin_shapes_rec_touching(index, box).at_end():
    sys.exit(f"{layer} already has a shape at {corners}")
top.shapes(index).insert(box)
layout.write(target)
print(f"added a {layer} box at {corners} um to {target}")
