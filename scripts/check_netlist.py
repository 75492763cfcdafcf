#!/usr/bin/env python3
"""Hand-off netlist and parasitics check"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import timing_session


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--proved", required=True, help="the netlist that sign-off wrote from the final DEF and proved")
    parser.add_argument("--top", required=True, help="the proved netlist's module")
    parser.add_argument("--cell", help="the hand-off netlist's module, the top by default")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, one for each corner")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE, cells and macros of a corner")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []

    def verdict(condition, message):
        print(f"check_netlist: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    # Compare the netlist with sign-off's by content
    for path in (args.netlist, args.proved):
        if not Path(path).is_file():
            print(f"check_netlist: FAIL no file {path}")
            sys.exit(1)
    cell = args.cell or args.top
    handoff_text = Path(args.netlist).read_bytes()
    proved_text = Path(args.proved).read_bytes()
    modules = [name.decode() for name in re.findall(rb"^module (\S+)", handoff_text, re.M)]
    verdict(modules == [cell], f"modules {modules} in {args.netlist}, expected [{cell}]")

    # A hand-off under a cell name of its own must be sign-off's netlist with the module renamed
    renamed = ""
    if cell != args.top:
        proved_text, count = re.subn(rb"^module " + re.escape(args.top.encode()) + rb" \(",
                                     f"module {cell} (".encode(), proved_text, flags=re.M)
        renamed = (f" with module {args.top} named {cell}" if count == 1
                   else f", which declares {args.top} {count} times")
    handoff, proved = digest(handoff_text), digest(proved_text)
    verdict(handoff == proved,
            f"netlist sha256 {handoff[:16]} against sign-off's {proved[:16]} ({args.proved}){renamed}")

    # Read each corner's parasitics onto the netlist
    # A driver without parasitics passes only where its pin joins no load (an unused output,
    # a tie cell's other half, an input port that nothing reads).
    libs = {}
    for entry in args.lib:
        corner, path = entry.split("=", 1)
        libs.setdefault(corner, []).append(path)
    for entry in args.spef:
        corner, spef = entry.split("=", 1)
        if not Path(spef).is_file():
            verdict(False, f"{corner}: no file {spef}")
            continue
        with open(spef) as stream:
            design = re.search(r'^\*DESIGN "([^"]*)"', "".join(stream.readline() for _ in range(20)), re.M)
        verdict(design and design.group(1) == cell,
                f"{corner}: *DESIGN {design.group(1) if design else 'missing'} in {spef}, expected {cell}")
        if corner not in libs:
            verdict(False, f"{corner}: no Liberty given")
            continue
        print(f"check_netlist: reading {spef} onto {args.netlist} at {corner}")
        try:
            results, messages = timing_session.run(args.work, f"annotation_{corner}", libs[corner], args.netlist,
                                                   cell, spef=spef, reports=["annotation"])
        except timing_session.SessionError as error:
            verdict(False, str(error))
            continue
        verdict(not messages, f"{corner}: {len(messages)} warnings or errors while reading" +
                "".join(f"\n  {line}" for line in messages[:10]))
        counts = results["annotation"]
        if "unannotated" not in counts:
            verdict(False, f"{corner}: the timer's annotation report was not read")
            continue
        loaded = [(pin, net, loads) for pin, net, loads in results["unannotated"] if loads > 0]
        unloaded = len(results["unannotated"]) - len(loaded)
        verdict(len(results["unannotated"]) == counts["unannotated"],
                f"{corner}: {counts['unannotated']} unannotated drivers listed and traced")
        verdict(not loaded, f"{corner}: {len(loaded)} unannotated drivers with loads, "
                f"{unloaded} without a load" + "".join(f"\n  {pin} on {net}, {loads} loads" for pin, net, loads in loaded[:10]))
        verdict(counts.get("partially_unannotated", 0) == 0,
                f"{corner}: {counts.get('partially_unannotated', 0)} partially annotated drivers")

    if failures:
        print(f"check_netlist: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_netlist: PASS")


if __name__ == "__main__":
    main()
