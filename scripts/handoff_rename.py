#!/usr/bin/env python3
"""Hand-off netlist, parasitics and constraints under a cell name"""

import argparse
import re
import sys
from pathlib import Path


def rename(source, target, line, design, cell):
    """Copy source to target with the one line that names the design naming the cell"""
    data = source.read_bytes()
    pattern = re.compile(line.format(name=re.escape(design)).encode(), re.M)
    found = pattern.findall(data)
    if len(found) != 1:
        sys.exit(f"handoff_rename: {source} holds {len(found)} lines like {line.format(name=design)!r}, expected one")
    data = pattern.sub(lambda match: match.group(0).replace(design.encode(), cell.encode()), data)

    # Any other mention of the design would be a view that still names the old cell
    left = re.findall(rb"^.*\b" + re.escape(design.encode()) + rb"\b.*$", data, re.M)
    left = [text for text in left if not text.startswith((b"#", b"//", b"/*"))]
    if left:
        sys.exit(f"handoff_rename: {source} names {design} also in {left[0][:100].decode(errors='replace')!r}")
    target.write_bytes(data)
    print(f"handoff_rename: {target.name} from {source.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the name that the views carry")
    parser.add_argument("--cell", required=True, help="the name that they must carry")
    parser.add_argument("--views", required=True, help="folder of the design's views")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = [(".v", r"^module {name} \(")]
    jobs += [(f"_{corner}.spef", r'^\*DESIGN "{name}"$') for corner in args.corner]
    jobs += [(f"_{mode}.sdc", r"^current_design {name}$") for mode in args.mode]
    for suffix, line in jobs:
        source = views / f"{args.design}{suffix}"
        if not source.is_file():
            sys.exit(f"handoff_rename: no file {source}")
        rename(source, out / f"{args.cell}{suffix}", line, args.design, args.cell)


if __name__ == "__main__":
    main()
