import os
import sys

import klayout.db as db

# LAYERS
# TopMetal2 in every purpose, and TopVia2, which can only land on it. TopMetal1 must be present,
# which shows that the layer numbers match the stream.
TOPMETAL1 = 126
TOPVIA2 = 133
TOPMETAL2 = 134


def fail(message):
    print(f"TOPMETAL2 CHECK FAIL: {message}")
    sys.exit(1)


# LAYOUT
path = os.environ.get("CHECK_GDS", "")
if not os.path.isfile(path):
    fail(f"cannot read {path!r}")
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]

# SHAPES BY LAYER
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (TOPMETAL1, TOPVIA2, TOPMETAL2):
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            if count == 0:
                first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                first_cell = layout.cell(shapes.cell_index()).name
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = (count, first, first_cell)

print(f"top cell {top.name} in {path}")
print(f"{'layer':>8} {'shapes':>8}  first shape")
for (layer, datatype), (count, first, cell) in sorted(counts.items()):
    print(f"{layer:>4}/{datatype:<3} {count:>8}  {first} in {cell}")

# VERDICT
if not any(layer == TOPMETAL1 for layer, _ in counts):
    fail("no TopMetal1 shapes, so the layer numbers cannot be trusted")
drawn = sum(count for (layer, _), (count, _, _) in counts.items() if layer in (TOPVIA2, TOPMETAL2))
if drawn:
    fail(f"{drawn} shapes on TopMetal2 or TopVia2")
print("TOPMETAL2 CHECK PASS")
