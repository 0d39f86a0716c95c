#!/usr/bin/env python3
# Copy of a GDS with one wire of the top cell moved, for the negative test of gds_layer_diff.py
#   $PYTHON_EXE scripts/break_gds.py IN.gds OUT.gds LAYER/DATATYPE

import sys

import klayout.db as db

source, target, layer = sys.argv[1:4]
number, datatype = (int(field) for field in layer.split("/"))
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"break_gds: {source} has no layer {layer}")

# The longest wire is taken, since a short one may lie wholly under other shapes of its layer.
wires = [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
if not wires:
    sys.exit(f"break_gds: the top cell of {source} has no shape on {layer}")
wire = max(wires, key=lambda shape: max(shape.bbox().width(), shape.bbox().height()))
before = wire.dbbox()
offset = db.DVector(0.01, 0.01)
wire.transform(db.DTrans(offset))
layout.write(target)
print(f"moved {layer} {before} by {offset} um in {top.name}")
