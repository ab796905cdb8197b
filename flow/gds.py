import pya

# INPUTS
# Given by -rd: def_file, gds_file, layer_map, and the space-separated lists lef_files and cell_gds_files.
# A fault raises an error, because only an uncaught error ends KLayout with a nonzero status.
lef_list = lef_files.split()
cell_gds_list = cell_gds_files.split()

# DEF WITH LEF VIEWS
# The LEF files are named in full, so the vias and cells do not depend on the folder of the DEF.
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.lef_files = lef_list
config.read_lef_with_def = False
config.produce_cell_outlines = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# KIT LAYOUTS
# Each cell that the DEF places takes the kit's layout in place of its LEF view: standard cells from the
# cell library, SRAMs from their own files.
library = pya.Layout()
for path in cell_gds_list:
    library.read(path)

missing = []
replaced = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)[:20]))

# TOPMETAL2
# The chip owns TopMetal2, so the block's own cell must hold nothing on it.
top_metal2 = layout.find_layer(134, 0)
pins_top_metal2 = layout.find_layer(134, 2)
shapes = 0
for layer in (top_metal2, pins_top_metal2):
    if layer is not None:
        shapes += top.shapes(layer).size()
if shapes:
    raise RuntimeError("%d shapes of the block lie on TopMetal2" % shapes)

# WRITE
layout.write(gds_file)
print("gds: %s with %d cells replaced by the kit's layouts" % (gds_file, replaced))
