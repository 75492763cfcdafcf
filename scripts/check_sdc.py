#!/usr/bin/env python3
"""Hand-off constraints check"""

import argparse
import json
import re
import sys
from pathlib import Path

import timing_session
from sdc_clocks import commands, words

# Commands that reach outside the file
OUTSIDE = ("source", "read_sdc", "read_verilog", "read_liberty", "read_spef", "exec", "open", "file", "load",
           "package", "namespace", "proc", "glob", "cd", "include")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--cell", help="name of the hand-off cell and its views, the design's by default")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE, kit and macro Liberty")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run on the same layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ns, against sign-off's slack")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    cell = args.cell or args.design
    libs = {}
    for entry in args.lib:
        corner, path = entry.split("=", 1)
        libs.setdefault(corner, []).append(path)
    failures = []
    rows = []

    def verdict(condition, message):
        print(f"check_sdc: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_sdc: FAIL sign-off's figures not read from {args.signoff}: {error}")
        sys.exit(1)
    handoff_set = {path.name for path in views.iterdir()} if views.is_dir() else set()

    for mode in args.mode:
        sdc = views / f"{cell}_{mode}.sdc"
        if not sdc.is_file():
            verdict(False, f"{mode}: no file {sdc}")
            continue

        # Look for anything that reaches outside the file
        reaching = []
        for command in commands(sdc.read_text()):
            tokens = words(command)
            if tokens[0] in OUTSIDE:
                target = Path(tokens[-1].strip("{}\"")).name
                if tokens[0] != "source" or target not in handoff_set:
                    reaching.append(command)
            elif re.search(r"(^|[\s{\"])(/|\.\./|\$|~)[\w./-]", command):
                reaching.append(command)
        verdict(not reaching, f"{mode}: {sdc.name} stands alone, reading no file outside the hand-off set"
                + "".join(f"\n  {line[:120]}" for line in reaching[:10]))

        # Check that it names no other cell
        designs = [tokens[1] for tokens in map(words, commands(sdc.read_text()))
                   if tokens[0] == "current_design" and len(tokens) > 1]
        verdict(all(name == cell for name in designs),
                f"{mode}: current_design {' '.join(designs) or 'not set'}, expected {cell} where set")

        # Read it with the netlist and parasitics in a clean session
        for corner in args.corner:
            spef = views / f"{cell}_{corner}.spef"
            netlist = views / f"{cell}.v"
            if corner not in libs or not spef.is_file() or not netlist.is_file():
                verdict(False, f"{mode} {corner}: missing Liberty, {spef.name} or {netlist.name}")
                continue
            try:
                results, messages = timing_session.run(args.work, f"sdc_{mode}_{corner}", libs[corner], netlist,
                                                       cell, sdc=sdc, spef=spef)
            except timing_session.SessionError as error:
                verdict(False, str(error))
                continue
            verdict(not messages, f"{mode} {corner}: read with no unmatched object and no warning"
                    + "".join(f"\n  {line}" for line in messages[:10]))

            # Compare the worst slack with sign-off's
            for side, name in (("max", "setup"), ("min", "hold")):
                key = f"{name}_slack_{mode}_{corner}_ns"
                own = results["worst"].get(side)
                theirs = figures.get(key)
                if own is None or theirs is None:
                    verdict(False, f"{mode} {corner} {name}: slack {own}, sign-off's {key} {theirs}")
                    continue
                difference = own - theirs
                rows.append((mode, corner, name, own, theirs, difference))
                verdict(abs(difference) <= args.tolerance,
                        f"{mode} {corner} {name}: {own:.4f} ns against sign-off's {theirs:.4f} ns"
                        f" ({difference * 1000:+.1f} ps, tolerance {args.tolerance * 1000:.0f} ps)")

    print("check_sdc: mode       corner        check  hand-off  sign-off  difference")
    for mode, corner, name, own, theirs, difference in rows:
        print(f"check_sdc: {mode:10} {corner:13} {name:5} {own:9.4f} {theirs:9.4f} {difference * 1000:+8.1f} ps")
    if failures:
        print(f"check_sdc: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_sdc: PASS")


if __name__ == "__main__":
    main()
