#!/usr/bin/env python3
"""Hand-off abstract check"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from def_shapes import Layout
from handoff_lef import layer_spacing


def read_macro(path, dbu):
    """SIZE, ORIGIN, pins and obstructions of the one macro of a LEF, in database units"""
    text = re.sub(r"#.*", "", Path(path).read_text())
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]

    def units(value):
        return round(float(value) * dbu)

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN (\S+)", body, re.M)
    macro = {
        "name": name,
        "foreign": foreign.group(1) if foreign else None,
        "size": (units(size.group(1)), units(size.group(2))) if size else None,
        "origin": (units(origin.group(1)), units(origin.group(2))) if origin else (0, 0),
        "pins": {},
        "obstructions": {},
    }
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        macro["pins"][pin] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body, units),
        }
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        for layer, rect in shapes(obstruction.group(1), units):
            macro["obstructions"].setdefault(layer, []).append(rect)
    return macro


def shapes(body, units):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if words[1] == "MASK":
                words = words[2:]
            x0, y0, x1, y1 = (units(value) for value in words[1:5])
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[:1] in (["POLYGON"], ["PATH"]):
            raise ValueError(f"only rectangles are read, found '{line.strip()}'")
    return found


def uncovered(area, rects):
    """Pieces of area that no rectangle covers, as rectangles of the grid their edges make"""
    xs = sorted({area[0], area[2], *(r[0] for r in rects), *(r[2] for r in rects)})
    ys = sorted({area[1], area[3], *(r[1] for r in rects), *(r[3] for r in rects)})
    xs = [x for x in xs if area[0] <= x <= area[2]]
    ys = [y for y in ys if area[1] <= y <= area[3]]
    pieces = []
    for y0, y1 in zip(ys, ys[1:]):
        row = [r for r in rects if r[1] <= y0 and r[3] >= y1]
        for x0, x1 in zip(xs, xs[1:]):
            if not any(r[0] <= x0 and r[2] >= x1 for r in row):
                pieces.append((x0, y0, x1, y1))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen die in microns, if the block has one")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that must be obstructed")
    parser.add_argument("--reader", default="openroad", help="tool that must read the abstract")
    parser.add_argument("--cell", help="name of the macro, the DEF's design by default")
    parser.add_argument("--beside", nargs="+", default=[], help="abstracts of other blocks to read in the same session")
    args = parser.parse_args()

    failures = []

    def verdict(condition, message):
        print(f"check_lef: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    for path in (args.lef, args.def_file, args.tech, *args.beside):
        if not Path(path).is_file():
            print(f"check_lef: FAIL no file {path}")
            sys.exit(1)
    try:
        layout = Layout(args.def_file)
        macro = read_macro(args.lef, layout.dbu)
    except ValueError as error:
        print(f"check_lef: FAIL {error}")
        sys.exit(1)
    dbu = layout.dbu

    def um(value):
        return f"{value / dbu:.3f}"

    # Check the macro's name
    design = re.search(r"^DESIGN (\S+) ;", layout.text, re.M)
    cell = args.cell or (design.group(1) if design else None)
    verdict(cell and macro["name"] == cell and macro["foreign"] == cell,
            f"MACRO {macro['name']} with FOREIGN {macro['foreign']}, expected {cell}")

    # Read the abstract in the layout tool
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "read.tcl"
        script.write_text(f"read_lef {{{args.tech}}}\nread_lef {{{args.lef}}}\n"
                          f"puts \"read [[[ord::get_db] findMaster {macro['name']}] getName]\"\n")
        result = subprocess.run([args.reader, "-no_init", "-exit", str(script)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    problems = [line for line in output.splitlines() if re.search(r"\b(WARNING|ERROR|Error)\b", line)]
    verdict(result.returncode == 0 and f"read {macro['name']}" in output and not problems,
            f"{args.reader} reads {args.lef} without a warning" + "".join(f"\n  {line}" for line in problems[:10]))

    # Read it beside the other abstracts in one session
    # The reader keeps a second macro of a name that it holds already, and says nothing, so every
    # macro of the session is listed and each name must come once.
    if args.beside:
        with tempfile.TemporaryDirectory() as folder:
            script = Path(folder) / "read_beside.tcl"
            lines = [f"read_lef {{{path}}}" for path in (args.tech, *args.beside, args.lef)]
            lines += ["foreach lib [[ord::get_db] getLibs] {", "  foreach master [$lib getMasters] {",
                      '    puts "macro [$lib getName] [$master getName]"', "  }", "}"]
            script.write_text("\n".join(lines) + "\n")
            result = subprocess.run([args.reader, "-no_init", "-exit", str(script)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        problems = [line for line in output.splitlines() if re.search(r"\b(WARNING|ERROR|Error)\b", line)]
        names = [line.split()[2] for line in output.splitlines() if line.startswith("macro ")]
        repeated = sorted({name for name in names if names.count(name) > 1})
        verdict(result.returncode == 0 and macro["name"] in names and not repeated and not problems,
                f"{args.reader} reads {args.lef} beside {' '.join(args.beside)}: {len(names)} macros"
                + (f", {' '.join(repeated)} more than once" if repeated else ", each name once")
                + "".join(f"\n  {line}" for line in problems[:10]))

    # Compare the size with the die
    die = layout.die
    die_size = (die[2] - die[0], die[3] - die[1])
    size = f"SIZE {um(macro['size'][0]) if macro['size'] else '-'} x {um(macro['size'][1]) if macro['size'] else '-'}"
    if args.die:
        frozen = (round(args.die[0] * dbu), round(args.die[1] * dbu))
        verdict(macro["size"] == die_size == frozen,
                f"{size} um, DEF die {um(die_size[0])} x {um(die_size[1])}, frozen {um(frozen[0])} x {um(frozen[1])}")
    else:
        verdict(macro["size"] == die_size, f"{size} um, DEF die {um(die_size[0])} x {um(die_size[1])}")
    offset = (die[0] - macro["origin"][0], die[1] - macro["origin"][1])

    def placed(rect):
        return (rect[0] + offset[0], rect[1] + offset[1], rect[2] + offset[0], rect[3] + offset[1])

    # Compare every signal pin with the DEF
    supply_uses = {"POWER", "GROUND"}
    def_signals = {name for name, pin in layout.pins.items() if pin["use"] not in supply_uses}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in supply_uses}
    verdict(def_signals == lef_signals,
            f"{len(lef_signals)} signal pins in the abstract, {len(def_signals)} in the DEF"
            + (f", missing {sorted(def_signals - lef_signals)[:10]}" if def_signals - lef_signals else "")
            + (f", extra {sorted(lef_signals - def_signals)[:10]}" if lef_signals - def_signals else ""))
    mismatched = []
    for name in sorted(def_signals & lef_signals):
        lef_pin, def_pin = macro["pins"][name], layout.pins[name]
        lef_shapes = sorted((layer, placed(rect)) for layer, rect in lef_pin["shapes"])
        if lef_pin["direction"] != def_pin["direction"] or lef_shapes != sorted(def_pin["shapes"]):
            mismatched.append(f"{name}: {lef_pin['direction']} {lef_shapes} against "
                              f"{def_pin['direction']} {sorted(def_pin['shapes'])}")
    verdict(not mismatched, f"{len(def_signals & lef_signals) - len(mismatched)} signal pins with the DEF's direction,"
            f" layer, shape and place" + "".join(f"\n  {line}" for line in mismatched[:10]))

    # Compare the supply pins with the grid's straps
    supply_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] in supply_uses}
    verdict(supply_pins and set(supply_pins) == {n for n, p in macro["pins"].items() if p["use"] in supply_uses},
            f"supply pins {sorted(supply_pins)} in both")
    for name, def_pin in sorted(supply_pins.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            continue
        layers = {layer for layer, _ in lef_pin["shapes"]}
        straps = sorted((layer, rect) for layer, rect in layout.straps.get(def_pin["net"], []) if layer in layers)
        lef_shapes = sorted((layer, placed(rect)) for layer, rect in lef_pin["shapes"])
        verdict(lef_pin["use"] == def_pin["use"] and lef_shapes == straps and straps,
                f"{name} ({lef_pin['use']}): {len(lef_shapes)} shapes on {', '.join(sorted(layers))} against "
                f"{len(straps)} straps of special net {def_pin['net']} there")
        stubs = [rect for _, rect in def_pin["shapes"] if not any(inside(rect, s) for _, s in straps)]
        verdict(not stubs, f"{name}: each of the DEF's {len(def_pin['shapes'])} pin shapes lies on a strap")

    # Check the obstructions: everything but each signal pin and its spacing
    spacing = layer_spacing(args.tech)
    for layer in args.obstruct:
        rects = [placed(rect) for rect in macro["obstructions"].get(layer, [])]
        margin = round(spacing.get(layer, 0.0) * dbu)
        pins = [rect for name in lef_signals for pin_layer, rect in layout.pins[name]["shapes"] if pin_layer == layer]
        access = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin) for r in pins]
        open_pieces = uncovered(die, rects)
        stray = [piece for piece in open_pieces if not any(inside(piece, hole) for hole in access)]
        verdict(rects and not stray, f"{layer}: {len(rects)} obstructions leave open only pin access "
                f"({len(pins)} pins, {spacing.get(layer, 0.0)} um spacing)"
                + "".join(f"\n  open at {[um(v) for v in piece]}" for piece in stray[:5]))
        blocked = [pin for pin in access if any(overlaps(pin, rect) for rect in rects)]
        verdict(not blocked, f"{layer}: no obstruction within spacing of a pin"
                + "".join(f"\n  at {[um(v) for v in pin]}" for pin in blocked[:5]))
    supply_shapes = [shape for name in supply_pins for shape in macro["pins"].get(name, {"shapes": []})["shapes"]]
    for layer in sorted(set(macro["obstructions"]) - set(args.obstruct)):
        covered = [rect for pin_layer, rect in supply_shapes
                   if pin_layer == layer and any(overlaps(rect, other) for other in macro["obstructions"][layer])]
        verdict(not covered, f"{layer}: obstructions leave the supply pins free")

    if failures:
        print(f"check_lef: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_lef: PASS")


if __name__ == "__main__":
    main()
