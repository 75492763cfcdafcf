#!/usr/bin/env python3
"""Utilization at the first placement."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|tap|fill|decap)_")


def fail(message):
    print(f"utilization: {message}")
    print("utilization: FAIL")
    sys.exit(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name is not None:
                sizes[name] = float(fields[1]) * float(fields[3])
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--target", type=float, default=45.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    sizes = macro_sizes(args.lef)
    text = Path(args.def_file).read_text()
    print(f"utilization: reading {args.def_file}")

    # Core from the rows
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    # A row of one site's height has no y step, so its height is the pitch between rows.
    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count_x) * int(step_x) / units, y, int(count_y), int(step_y) / units))
    if len(rows) < 2:
        fail("fewer than two rows in the DEF")
    origins = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(origins, origins[1:]))
    rows = [(x0, y0, x1, y0 + count_y * (step_y if step_y > 0 else pitch)) for x0, y0, x1, _, count_y, step_y in rows]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[3] for row in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Cell and SRAM area
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail("no COMPONENTS section in the DEF")
    cell_area = sram_area = 0.0
    cells = srams = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        if PHYSICAL_ONLY.search(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if master == args.sram:
            sram_area += sizes[master]
            srams += 1
        else:
            cell_area += sizes[master]
            cells += 1
    utilization = 100 * (cell_area + sram_area) / core_area

    print(f"utilization: core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um = {core_area:.0f} um2")
    print(f"utilization: {cells} standard cells {cell_area:.0f} um2, {srams} SRAMs {sram_area:.0f} um2")
    print(f"utilization: {utilization:.2f}% against {args.target:.0f}% +/- {args.tolerance:.0f} points")
    if srams == 0 or abs(utilization - args.target) > args.tolerance:
        fail(f"{utilization:.2f}% is outside {args.target - args.tolerance:.0f} to {args.target + args.tolerance:.0f}%")
    print("utilization: PASS")


if __name__ == "__main__":
    main()
