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
cell_name = globals().get("cell") or top_name
for path in (gds_path, signed_path, def_path):
    if not os.path.isfile(path):
        print(f"check_gds: FAIL no file {path}", flush=True)
        sys.exit(1)
layout = pya.Layout()
layout.read(gds_path)

# Compare with the GDS that sign-off's decks read
# A hand-off under a cell name of its own is that layout with the top renamed, so the two
# layouts are compared, cell by cell and shape by shape, with the signed-off top renamed alike.
if cell_name == top_name:
    handoff, signed = digest(gds_path), digest(signed_path)
    verdict(handoff == signed, f"sha256 {handoff[:16]} against the signed-off layout's {signed[:16]} ({signed_path})")
else:
    signed_layout = pya.Layout()
    signed_layout.read(signed_path)
    signed_tops = [cell.name for cell in signed_layout.top_cells()]
    differences = []
    if signed_tops == [top_name] and not signed_layout.has_cell(cell_name):
        signed_layout.cell(top_name).name = cell_name
        place = {}
        comparison = pya.LayoutDiff()
        comparison.on_begin_cell(lambda a, b: place.update(cell=(a or b).name, layer=""))
        comparison.on_begin_layer(lambda info, a, b: place.update(layer=f" on {info}"))
        for kind in ("inst", "box", "polygon", "path", "text", "edge"):
            getattr(comparison, f"on_begin_{kind}_differences")(lambda kind=kind: differences.append(
                f"{kind} differences in {place['cell']}{place['layer'] if kind != 'inst' else ''}"))
        for side, name in (("a", "the hand-off"), ("b", "the signed-off")):
            getattr(comparison, f"on_cell_in_{side}_only")(
                lambda cell, name=name: differences.append(f"cell {cell.name} in {name} layout only"))
        same = comparison.compare(layout, signed_layout)
    else:
        same = False
    verdict(same, f"layout equal to the signed-off layout's ({signed_path}, top cells {signed_tops}) with its top"
            f" {top_name} named {cell_name}" + "".join(f"\n  {line}" for line in differences[:10]))

# Check the cell tree: one top, every cell drawn
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [cell_name], f"top cells {tops}, expected [{cell_name}]")
top = layout.cell(cell_name)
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
