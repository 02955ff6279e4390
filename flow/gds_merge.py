# GDS merge

import os
import re
import sys

import pya as db

# Allow the banks' placeholder cells, which are empty on purpose
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_.*")


# Stop with a reason
def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the DEF with the layer map and the LEF views, cells left empty
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
map_file = config.map_file
if map_file and not os.path.isabs(map_file):
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), map_file)
print(f"gds: reading {def_file} with {len(config.lef_files)} LEF files and {config.map_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"the DEF gave {len(top)} top cells")
top = top[0]

# Fill each cell with the kit's layout
for name in gds_files.split():
    print(f"gds: merging {name}")
    layout.read(name)

# Check that every placed cell has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Check that the signal vias came through
via1 = layout.find_layer(19, 0)
if via1 is None or top.begin_shapes_rec(via1).at_end():
    fail("no Via1 shape in the design, so the LEF vias were not found")

# Write the design's own cells alone
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file}, top cell {top.name}, {len(list(top.called_cells()))} cells below it")
