import sys

import klayout.db as db

gds, output = sys.argv[1], sys.argv[2]

# layer numbers of the kit's layer table
layers = {"Metal1": (8, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
lines = [f"gds: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}), "
         f"{layout.cells()} cells"]
for name, (number, datatype) in layers.items():
    index = layout.find_layer(number, datatype)
    shapes = 0
    if index is not None:
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
    lines.append(f"gds: {name} ({number}/{datatype}) {shapes} shapes")
with open(output, "w") as report:
    report.write("\n".join(lines) + "\n")
