# GDS top cell name

import os
import sys

import pya


# Stop with a message
# KLayout ends with status 0 when sys.exit is given a string, so the status is given as a number.
def fail(message):
    print(f"gds_rename: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


gds_path = setting("gds")
out_path = setting("out")
top_name = setting("top")
cell_name = setting("cell")
if not os.path.isfile(gds_path):
    fail(f"{gds_path} is missing")

# Find the one top cell
print(f"gds_rename: reading {gds_path}", flush=True)
layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops} in {gds_path}, expected [{top_name}]")
if layout.has_cell(cell_name):
    fail(f"{gds_path} holds a cell {cell_name} already")

# Rename it and write the layout
# The time stamps are left out, so that the same layout always gives the same file.
layout.cell(top_name).name = cell_name
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_path, options)
print(f"gds_rename: wrote {out_path} with top cell {cell_name} and {layout.cells()} cells", flush=True)
