#!/usr/bin/env python3
"""Hand-off abstract"""

import argparse
import re
import sys
from pathlib import Path

from def_shapes import Layout


def layer_spacing(tech_lef):
    """Least spacing of each routing layer, in microns"""
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", Path(tech_lef).read_text(), re.M | re.S):
        if not re.search(r"TYPE ROUTING", body):
            continue
        body = re.sub(r"#.*", "", body)
        table = re.search(r"SPACINGTABLE.*?WIDTH 0 ([\d.]+)", body, re.S)
        plain = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if table:
            spacing[name] = float(table.group(1))
        elif plain:
            spacing[name] = float(plain.group(1))
    return spacing


def subtract(area, holes):
    """Rectangles that cover area less the holes, all as (x0, y0, x1, y1)"""
    holes = [(max(h[0], area[0]), max(h[1], area[1]), min(h[2], area[2]), min(h[3], area[3])) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    ys = sorted({area[1], area[3], *(h[1] for h in holes), *(h[3] for h in holes)})
    bands = []
    for y0, y1 in zip(ys, ys[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] < y1 and h[3] > y0)
        free = []
        x = area[0]
        for x0, x1 in cuts:
            if x0 > x:
                free.append((x, x0))
            x = max(x, x1)
        if x < area[2]:
            free.append((x, area[2]))
        # merge with the band below where the free spans repeat
        if bands and bands[-1][2] == free and bands[-1][1] == y0:
            bands[-1] = (bands[-1][0], y1, free)
        else:
            bands.append((y0, y1, free))
    return [(x0, y0, x1, y1) for y0, y1, free in bands for x0, x1 in free]


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, dbu, indent):
    return f"{indent}RECT {' '.join(microns(v, dbu) for v in rect)} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", help="name of the macro, the abstract's own by default")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    dbu = layout.dbu
    spacing = layer_spacing(args.tech)
    lines = Path(args.lef).read_text().splitlines()

    # Split the abstract into its head, pins, obstructions and tail
    pins = []
    head = []
    tail = []
    obstruction_layers = []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        end = lines.index(f"  END {name}", index)
        pins.append((name, lines[index:end + 1]))
        index = end + 1
    if index < len(lines) and lines[index].strip() == "OBS":
        end = lines.index("  END", index)
        obstruction_layers = [line.split()[1] for line in lines[index:end] if line.strip().startswith("LAYER")]
        index = end + 1
    tail = lines[index:]
    if not pins or not obstruction_layers or not any(line.startswith("END ") for line in tail):
        sys.exit(f"handoff_lef: {args.lef} is not an abstract with pins and obstructions")

    # Name the macro
    # The name stands on the MACRO, FOREIGN and END lines, and the GDS's top cell must take the same.
    macros = [line.split()[1] for line in head if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"handoff_lef: {args.lef} holds {len(macros)} macros, expected one")
    macro = macros[0]
    if args.cell and args.cell != macro:
        foreign = [index for index, line in enumerate(head) if line.startswith(f"  FOREIGN {macro} ")]
        ends = [index for index, line in enumerate(tail) if line == f"END {macro}"]
        if len(foreign) != 1 or len(ends) != 1:
            sys.exit(f"handoff_lef: {args.lef} lacks one FOREIGN and one END line of {macro}")
        head = [f"MACRO {args.cell}" if line == f"MACRO {macro}" else line for line in head]
        head[foreign[0]] = head[foreign[0]].replace(f"FOREIGN {macro} ", f"FOREIGN {args.cell} ", 1)
        tail[ends[0]] = f"END {args.cell}"
        print(f"handoff_lef: macro {macro} named {args.cell}")

    # Replace each supply pin's end stubs by the straps of its net
    # The chip's grid joins the straps, so the abstract gives them whole.
    out = list(head)
    supply_layers = set()
    signal_shapes = []
    for name, body in pins:
        text = "\n".join(body)
        if not re.search(r"USE (POWER|GROUND) ;", text):
            out.extend(body)
            signal_shapes.extend(layout.pins[name]["shapes"])
            continue
        layers = {layer for layer, _ in layout.pins[name]["shapes"]}
        straps = [rect for layer, rect in layout.straps.get(layout.pins[name]["net"], []) if layer in layers]
        if not straps:
            sys.exit(f"handoff_lef: no strap of {name} on {', '.join(sorted(layers))} in {args.def_file}")
        supply_layers |= layers
        out.extend(line for line in body if not re.match(r"\s+(PORT|LAYER|RECT|END)\b", line) or line.startswith("  END"))
        out.insert(len(out) - 1, "    PORT")
        for layer in sorted(layers):
            out.insert(len(out) - 1, f"      LAYER {layer} ;")
            for rect in sorted(rect for strap_layer, rect in layout.straps[layout.pins[name]["net"]] if strap_layer == layer):
                out.insert(len(out) - 1, rect_line(rect, dbu, "        "))
        out.insert(len(out) - 1, "    END")
        print(f"handoff_lef: {name} as {len(straps)} straps on {', '.join(sorted(layers))}")

    # Obstruct every layer below the straps, less each signal pin and its spacing
    die = layout.die
    out.append("  OBS")
    for layer in obstruction_layers:
        if layer in supply_layers:
            continue
        margin = round(spacing.get(layer, 0.0) * dbu)
        holes = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin) for l, r in signal_shapes if l == layer]
        rects = subtract(die, holes)
        out.append(f"    LAYER {layer} ;")
        out.extend(rect_line(rect, dbu, "     ") for rect in rects)
        if holes:
            print(f"handoff_lef: {layer} obstructed in {len(rects)} rectangles around {len(holes)} pins")
    out.append("  END")
    out.extend(tail)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"handoff_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
