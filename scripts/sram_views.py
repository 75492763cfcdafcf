#!/usr/bin/env python3
"""SRAM run-time views"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="kit LEF of the SRAM")
parser.add_argument("--lib", required=True, help="kit Liberty of the SRAM")
parser.add_argument("--out", required=True, help="folder for the copies")
parser.add_argument("--gate-area", type=float, default=0.06)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Give each input pin a gate area
# The kit's LEF states none, so antenna checks and repair would pass over these nets.
lef_lines = []
inputs = 0
for line in Path(args.lef).read_text().splitlines():
    lef_lines.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = line[: len(line) - len(line.lstrip())]
        lef_lines.append(f"{indent}ANTENNAGATEAREA {args.gate_area} ;")
        inputs += 1
if inputs == 0:
    sys.exit("sram_views: no input pin found in " + args.lef)
lef_out = out / Path(args.lef).name
lef_out.write_text("\n".join(lef_lines) + "\n")
print(f"sram_views: {lef_out} with a gate area on {inputs} input pins")

# Drop the pin slew limit
# No cell of the library drives 0.04 ns, so repair would stop on it. The SDC's limit holds instead.
lib_text = Path(args.lib).read_text()
lib_out_text, limits = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", lib_text, flags=re.M)
if limits == 0:
    sys.exit("sram_views: no 0.04 ns slew limit found in " + args.lib)
lib_out = out / Path(args.lib).name
lib_out.write_text(lib_out_text)
print(f"sram_views: {lib_out} without {limits} pin slew limits")
