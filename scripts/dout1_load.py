#!/usr/bin/env python3
"""Load on each SRAM read-data pin: extracted wire and the pins it drives"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"dout1_load: FAIL, {message}")
    sys.exit(1)


def read_nets(def_file, macro):
    """Each dout1 pin's net and the instance pins on it"""
    text = Path(def_file).read_text()
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0], re.M))
    nets = {}
    section = text.split("\nNETS")[1].split("END NETS")[0]
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for inst, pin in pins:
            if re.fullmatch(r"dout1\[\d+\]", pin) and masters.get(inst) == macro:
                loads = [(masters.get(other), other_pin) for other, other_pin in pins if (other, other_pin) != (inst, pin)]
                nets[f"{inst}/{pin}"] = (match.group(1), loads)
    return nets


def read_spef_caps(spef_file, names):
    """Total capacitance of each named net in the SPEF, in fF"""
    text = Path(spef_file).read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not unit:
        fail(f"no *C_UNIT in {spef_file}")
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1000.0}[unit.group(2).upper()]
    name_map = {}
    for index, name in re.findall(r"^\*(\d+)\s+(\S+)", text.split("*NAME_MAP")[1].split("*PORTS")[0] if "*NAME_MAP" in text else "", re.M):
        name_map[f"*{index}"] = name
    caps = {}
    for net, total in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        name = name_map.get(net, net).replace("\\", "")
        if name in names:
            caps[name] = float(total) * scale
    return caps


def read_pin_caps(lib_files):
    """Input pin capacitance of every cell, in fF"""
    caps = {}
    for lib in lib_files:
        text = Path(lib).read_text()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()] if unit else 1000.0
        for cell_match in re.finditer(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            body = text[cell_match.end():text.find("\n    cell (", cell_match.end())]
            for pin, cap in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?capacitance\s*:\s*([\d.eE+-]+)', body):
                caps[(cell, pin)] = float(cap) * scale
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extracted wires at the slow corner")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--limit", type=float, required=True, help="the macro's largest dout1 load, fF")
    parser.add_argument("--planned", type=float, required=True, help="the plan's load of a dout1 net, fF")
    args = parser.parse_args()

    for path in [args.def_file, args.spef, *args.lib]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    print(f"dout1_load: reading {args.def_file} and {args.spef}")
    nets = read_nets(args.def_file, args.macro)
    if len(nets) != 192:
        fail(f"{len(nets)} dout1 nets found, 192 expected")
    wire = read_spef_caps(args.spef, {net for net, _ in nets.values()})
    pin_caps = read_pin_caps(args.lib)

    # A read-data bit that nothing reads has no load and no extracted wire
    loads = []
    unread = 0
    for pin, (net, sinks) in nets.items():
        if not sinks:
            unread += 1
            continue
        if net not in wire:
            fail(f"net {net} of {pin} is not in the SPEF")
        total = wire[net]
        for master, sink_pin in sinks:
            if (master, sink_pin) not in pin_caps:
                fail(f"no capacitance of {master}/{sink_pin} on {net}")
            total += pin_caps[(master, sink_pin)]
        loads.append((total, pin, net))
    loads.sort(reverse=True)
    over_plan = sum(1 for total, _, _ in loads if total > args.planned)
    for total, pin, net in loads[:3]:
        print(f"dout1_load: {pin} ({net}) {total:.2f} fF")
    print(f"dout1_load: {len(loads)} dout1 nets read, {unread} unread, worst {loads[0][0]:.2f} fF, {over_plan} over the planned "
          f"{args.planned} fF, limit {args.limit} fF")
    if loads[0][0] > args.limit:
        print("dout1_load: FAIL")
        sys.exit(1)
    print("dout1_load: PASS")


if __name__ == "__main__":
    main()
