#!/usr/bin/env python3
"""Routed length of the vclk tree's nets by layer, from a DEF"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pattern", default=r"^(vclk_level[0-9]+_[0-9]+_out|vclk_root.*)$")
parser.add_argument("--worst", type=int, default=8)
args = parser.parse_args()

# Sum each segment's length by layer
path = Path(args.def_file)
if not path.exists():
    sys.exit(f"clock_wire_layers: FAIL, missing {path}")
pattern = re.compile(args.pattern)
segment = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?\( (\d+) (\d+) [^)]*\) \( (\S+) (\S+)")
lengths = {}
current = None
in_nets = False
units = None
for line in path.open():
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    if line.startswith("    - "):
        name = line.split()[1]
        current = name if pattern.match(name) else None
        if current:
            lengths[current] = {}
        continue
    if current is None:
        continue
    match = segment.search(line)
    if match:
        layer, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        lengths[current][layer] = lengths[current].get(layer, 0.0) + length
if units is None or not lengths:
    sys.exit(f"clock_wire_layers: FAIL, no units or no matching nets in {path}")

# Report the totals and the nets with most wire on met1 and met2
layers = sorted({layer for net in lengths.values() for layer in net})
totals = {layer: sum(net.get(layer, 0.0) for net in lengths.values()) for layer in layers}
print(f"clock_wire_layers: {len(lengths)} nets in {path.name}, um by layer: "
      + ", ".join(f"{layer} {totals[layer]:.0f}" for layer in layers))
lower = sorted(lengths.items(), key=lambda item: -(item[1].get("met1", 0.0) + item[1].get("met2", 0.0)))
for name, net in lower[: args.worst]:
    print(f"  {name:24} " + " ".join(f"{layer} {net.get(layer, 0.0):6.0f}" for layer in layers))
