import os

import klayout.db as db

# A copy of the layout with one 10 um square of TopMetal2 at the origin of its top cell,
# on which the TopMetal2 check must fail.
layout = db.Layout()
layout.read(os.environ["CHECK_GDS"])
top = layout.top_cells()[0]
top.shapes(layout.layer(134, 0)).insert(db.DBox(0, 0, 10, 10))
layout.write(os.environ["FAULT_GDS"])
