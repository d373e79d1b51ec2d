#!/usr/bin/env python3
"""Writes a copy of a GDS with one Metal3 shape of its top cell moved by one grid step, as a bad base."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
layer = layout.find_layer(30, 0)
shapes = top.shapes(layer)
shape = next(iter(shapes.each()))
shape.transform(db.Trans(0, False, 5, 0))
layout.write(sys.argv[2])
print(f"moved one Metal3 shape of {top.name} by 5 database units")
