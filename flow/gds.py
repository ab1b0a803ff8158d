# Azulite-HLE GDS merge

import re
import sys

import pya

lef_files = lef_files.split()
cell_gds = cell_gds.split()
forbidden = {int(layer) for layer in top_layers.split()}

# Read the DEF through the seven-layer technology, taking the cells from their GDS
print("gds: reading %s" % def_file)
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cell_gds
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fail on a cell without layout, unless it is one that the kit ships without GDS
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
missing = sorted(name for name in empty if not re.fullmatch(allow_empty, name))
print("gds: %d cells, %d without layout: %s" % (top.child_cells(), len(empty), " ".join(sorted(empty))))
if missing:
    print("gds: ERROR cells without layout: %s" % " ".join(missing))
    sys.exit(1)

# Write the memories as empty cells of their own names
# The reader keeps them as ghost cells, which the stream would only reference, so the chip's merge would
# find no cell to replace.
for name in empty:
    layout.cell(name).ghost_cell = False
print("gds: %s written as empty cells" % " ".join(sorted(empty)))

# Fail on any shape above M7
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in forbidden:
        continue
    shapes = sum(1 for _ in top.begin_shapes_rec(layer_index))
    if shapes:
        print("gds: ERROR %d shapes on %d/%d" % (shapes, info.layer, info.datatype))
        sys.exit(1)
print("gds: no shape on GDS layers %s" % " ".join(top_layers.split()))

# Write the stream
layout.write(gds_out)
print("gds: wrote %s" % gds_out)
