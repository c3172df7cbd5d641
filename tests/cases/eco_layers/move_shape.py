import sys

import klayout.db as db

source, copy, layer_name, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
layer, datatype = (int(field) for field in layer_name.split("/"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
shapes = top.shapes(layout.layer(layer, datatype))

# The first wire of the top cell on the layer is moved north, as a metal ECO would move it.
for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
    before = shape.dbbox()
    shape.transform(db.DTrans(0, shift_um))
    print(f"move_shape: {layer_name} shape at {before} of {top.name} moved by {shift_um} um")
    break
else:
    sys.exit(f"move_shape: {top.name} holds no shape on {layer_name}")

layout.write(copy)
