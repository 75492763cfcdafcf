# Routed DEF to GDS

import os
import sys

import pya


# Stop with a message
# KLayout ends with status 0 and prints nothing when sys.exit is given a string, so the message
# is printed here and the status given as a number.
def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_path = os.path.abspath(setting("def"))
gds_path = os.path.abspath(setting("gds"))
top_name = setting("top")
lef_paths = [os.path.abspath(path) for path in setting("lefs").split()]
layout_paths = [os.path.abspath(path) for path in setting("layouts").split()]
for path in [def_path] + lef_paths + layout_paths:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Take the layer map from the platform
# The technology file names its LEF relative to the DEF's folder, which would drop every via
# of a DEF read from elsewhere, so the LEF list is replaced by absolute paths.
technology = pya.Technology()
technology.load(os.path.abspath(setting("lyt")))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layout_files = layout_paths

# Take every macro from its GDS
# The SRAM's LEF has no FOREIGN statement, and in the default mode the reader then draws the
# macro from its LEF pins instead of the kit's layout. Mode 2 uses the GDS cell of the same name.
config.macro_resolution_mode = 2
options.lefdef_config = config

# Read the DEF with the cells' and SRAMs' own layouts
print(f"def_to_gds: reading {def_path}", flush=True)
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_path}")

# Find cells without a layout
# A macro that no GDS provides comes out as an empty cell.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Copy the block's pin shapes to drawing metal
# The ports are written on the pin purpose (datatype 16) only, and a wire of the chip that ends
# on them would otherwise meet no metal.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(layer_index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"def_to_gds: {copied} pin shapes copied to drawing layers")

# Keep only what the top cell uses
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(gds_path)
print(f"def_to_gds: wrote {gds_path} with {layout.cells()} cells")
