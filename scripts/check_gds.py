# Hand-off GDS check

import hashlib
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_shapes import Layout  # noqa: E402

# sky130 GDS layer numbers of the routing metals, with the pin and drawing datatypes
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20

failures = []


def verdict(condition, message):
    print(f"check_gds: {'pass' if condition else 'FAIL'} {message}", flush=True)
    if not condition:
        failures.append(message)


def setting(name):
    value = globals().get(name)
    if not value:
        print(f"check_gds: FAIL -rd {name}=... is missing", flush=True)
        sys.exit(1)
    return value


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


gds_path = setting("gds")
signed_path = setting("signed")
def_path = setting("def")
top_name = setting("top")
for path in (gds_path, signed_path, def_path):
    if not os.path.isfile(path):
        print(f"check_gds: FAIL no file {path}", flush=True)
        sys.exit(1)

# Compare with the GDS that sign-off's decks read
handoff, signed = digest(gds_path), digest(signed_path)
verdict(handoff == signed, f"sha256 {handoff[:16]} against the signed-off layout's {signed[:16]} ({signed_path})")

# Check the cell tree: one top, every cell drawn
layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [top_name], f"top cells {tops}, expected [{top_name}]")
top = layout.cell(top_name)
if top is None:
    print("check_gds: FAIL, no top cell")
    sys.exit(1)
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and (cell.is_ghost_cell() or cell.is_empty())]
used = {layout.cell(index).name for index in top.called_cells()}
verdict(not empty, f"{len(used)} cells under the top, none empty" + (f": {sorted(empty)[:5]}" if empty else ""))

# Compare the outline and the pins with the final DEF
design = Layout(def_path)
box = top.dbbox()
die = [value / design.dbu for value in design.die]
outline = [box.left, box.bottom, box.right, box.top]
verdict(all(abs(a - b) < 0.001 for a, b in zip(outline, die)),
        f"outline {outline} um against the DEF's die {die}")
missing = []
drawn = {}
for name, pin in sorted(design.pins.items()):
    for layer, rect in pin["shapes"]:
        region = pya.Region(pya.Box(*(round(value / design.dbu / layout.dbu) for value in rect)))
        for datatype in (PIN, DRAWING):
            if (layer, datatype) not in drawn:
                index = layout.find_layer(METAL_LAYERS[layer], datatype)
                drawn[(layer, datatype)] = pya.Region(top.shapes(index)) if index is not None else pya.Region()
            if not (region - drawn[(layer, datatype)]).is_empty():
                missing.append(f"{name} on {layer}/{datatype}")
verdict(not missing, f"every pin shape of the DEF drawn on its pin and drawing layer"
        + "".join(f"\n  {line}" for line in missing[:10]))

if failures:
    print(f"check_gds: FAIL, {len(failures)} misses", flush=True)
    sys.exit(1)
print("check_gds: PASS", flush=True)
