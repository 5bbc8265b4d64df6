"""Write a copy of a GDS with one more shape in a named cell: the bad input
on which the engine's GDS stage (flow/stream_gds.py) must fail, since that
cell then differs from the kit's cell of its name.

usage: gds_add_shape.py IN.gds OUT.gds CELL LAYER/DATATYPE
"""
import sys

import klayout.db as db

source, target, cell_name, layer = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(cell_name):
    sys.exit(f"gds_add_shape: {source} has no cell {cell_name}")
number, datatype = (int(part) for part in layer.split("/"))
cell = layout.cell(cell_name)
box = cell.bbox()
cell.shapes(layout.layer(number, datatype)).insert(db.Box(box.left, box.bottom, box.left + 100, box.bottom + 100))
layout.write(target)
print(f"gds_add_shape: {target} has one more shape on {layer} in {cell_name}")
