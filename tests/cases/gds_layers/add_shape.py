#!/usr/bin/env python3
import sys

import klayout.db as db

# add_shape.py IN OUT LAYER/DATATYPE X1 Y1 X2 Y2, the box in um in the top cell
source, target, layer, *corners = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
number, datatype = (int(value) for value in layer.split("/"))
top.shapes(layout.layer(number, datatype)).insert(db.DBox(*(float(value) for value in corners)))
layout.write(target)
