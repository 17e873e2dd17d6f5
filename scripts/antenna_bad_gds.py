#!/usr/bin/env python3
"""Write a GDS with one gate whose poly joins a large Metal1 plate and no diode."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])


def box(layer, datatype, x0, y0, x1, y1):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


# Gate: poly across an active strip, then out to a contact on field oxide
box(1, 0, 0.0, 0.0, 1.0, 0.5)
box(5, 0, 0.4, -0.3, 0.53, 2.0)
box(5, 0, 0.3, 1.6, 0.63, 2.0)
box(6, 0, 0.38, 1.71, 0.54, 1.87)
# Metal1 plate of 100 um2 on the contact
box(8, 0, 0.2, 1.6, 10.2, 11.6)
layout.write(sys.argv[1])
