#!/usr/bin/env python3
"""Generated clock outputs of a hand-off timing model"""

import argparse
import re
import sys
from pathlib import Path

from sdc_clocks import read_clocks


def closing_brace(text, opening):
    """Index of the line start of the brace that closes the one at opening"""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text.rindex("\n", 0, index) + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model written by the timer")
    parser.add_argument("--sdc", required=True, help="the mode's constraints as the timer wrote them")
    parser.add_argument("--forwarded", required=True, help="the timer's delays of those clocks from their sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", help="name of the model's cell, the timer's by default")
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    clocks = read_clocks(Path(args.sdc).read_text())
    cells = re.findall(r'^  cell \("?([^")]+)"?\) \{\n', text, re.M)
    if len(cells) != 1:
        sys.exit(f"handoff_liberty: {args.lib} holds {len(cells)} cells, expected one")

    # Name the cell and its library
    # The library's name begins with the cell's, so that a set of models of two cells keeps both.
    if args.cell and args.cell != cells[0]:
        library = re.search(r'^library \(([^)]+)\) \{\n', text, re.M)
        if not library or not library.group(1).startswith(f"{cells[0]}_"):
            sys.exit(f"handoff_liberty: the library of {args.lib} is not named after its cell {cells[0]}")
        library_name = args.cell + library.group(1)[len(cells[0]):]
        text = text[:library.start(1)] + library_name + text[library.end(1):]
        text = re.sub(rf'^  cell \("?{re.escape(cells[0])}"?\) \{{\n', f'  cell ("{args.cell}") {{\n', text,
                      count=1, flags=re.M)
        print(f"handoff_liberty: cell {cells[0]} named {args.cell}, library {library_name}")

    # Describe each clock that leaves on an output port
    # The model writer marks such a pin as a clock but gives no source, so a generated_clock
    # group names the input pin of its master and the division.
    groups = []
    for clock in clocks.values():
        if not clock.generated or clock.target_kind != "port":
            continue
        root, divide = clock.root(clocks)
        if root is None:
            sys.exit(f"handoff_liberty: {clock.name} does not lead back to a clock port")
        pin = re.search(rf'^    pin\("{re.escape(clock.target)}"\) \{{\n((?:      \w+ : [^\n]*\n)*)', text, re.M)
        if not pin or "direction : output;" not in pin.group(1) or "clock : true;" not in pin.group(1):
            sys.exit(f"handoff_liberty: {clock.target} is not an output clock pin of the model")
        groups.append(f"    generated_clock ({clock.name}) {{\n"
                      f"      clock_pin : \"{clock.target}\";\n"
                      f"      master_pin : {root.target};\n"
                      f"      divided_by : {divide};\n"
                      f"    }}\n")
        print(f"handoff_liberty: {clock.target} generated from {root.target}, divided by {divide}")
    if not groups:
        sys.exit(f"handoff_liberty: {args.sdc} creates no clock on an output port")

    # Give a clock that passes a register an arc from its master pin
    # Its register toggles on the master's rising edge, so the arc is rising_edge. The model's
    # delays are nominal, and early values stand in a group with an sdf_cond, as the writer does.
    # The tables are indexed by the slew at the master pin and the output's whole load, which
    # counts the pin's own capacitance as the writer's tables do.
    measured = {}
    for line in Path(args.forwarded).read_text().splitlines():
        port, master, slew, load, *values = line.split()
        grid = measured.setdefault(port, {"master": master, "points": {}})
        if master != grid["master"]:
            sys.exit(f"handoff_liberty: {port} measured from {grid['master']} and {master} in {args.forwarded}")
        grid["points"][(float(slew), float(load))] = [float(value) for value in values]
    templates = ""
    for clock in clocks.values():
        if not clock.generated or clock.target_kind != "port":
            continue
        root, _ = clock.root(clocks)
        start = text.index(f'    pin("{clock.target}") {{')
        end = closing_brace(text, text.index("{", start))
        if re.search(rf'related_pin : "{re.escape(root.target)}";', text[start:end]):
            continue
        grid = measured.get(clock.target)
        if grid is None:
            sys.exit(f"handoff_liberty: no measured delay of {clock.target} in {args.forwarded}")
        if grid["master"] != root.target:
            sys.exit(f"handoff_liberty: {clock.target} measured from {grid['master']}, its clock comes from {root.target}")
        slews = sorted({slew for slew, _ in grid["points"]})
        loads = sorted({load for _, load in grid["points"]})
        if len(grid["points"]) != len(slews) * len(loads):
            sys.exit(f"handoff_liberty: {clock.target} is not measured at every slew and load in {args.forwarded}")
        capacitances = [float(value) for value in
                        re.findall(r"^      (?:rise_|fall_)?capacitance : ([\d.]+);", text[start:end], re.M)]
        if not capacitances:
            sys.exit(f"handoff_liberty: {clock.target} has no capacitance in {args.lib}")
        own = max(capacitances)

        # Write a template and the tables over it
        template = f"forwarded_{clock.target}"
        templates += (f"  lu_table_template({template}) {{\n"
                      f"    variable_1 : input_net_transition;\n"
                      f"    variable_2 : total_output_net_capacitance;\n"
                      f"    index_1(\"{','.join(f'{slew:g}' for slew in slews)}\");\n"
                      f"    index_2(\"{','.join(f'{own + load:.6g}' for load in loads)}\");\n"
                      f"  }}\n")

        def table(kind, column):
            rows = ",\\\n".join(
                " \"" + ",".join(f"{grid['points'][(slew, load)][column]:.5f}" for load in loads) + "\""
                for slew in slews)
            return f"        {kind}({template}) {{\n          values(\\\n{rows});\n        }}\n"

        arcs = ""
        for condition, rise, fall in (('        sdf_cond : "1\'b1";\n', 0, 2), ("", 1, 3)):
            arcs += (f"      timing() {{\n        related_pin : \"{root.target}\";\n        timing_type : rising_edge;\n"
                     f"{condition}"
                     + table("cell_rise", rise) + table("rise_transition", 4)
                     + table("cell_fall", fall) + table("fall_transition", 5)
                     + "      }\n")
        text = text[:end] + arcs + text[end:]
        low = grid["points"][(slews[0], loads[0])]
        high = grid["points"][(slews[-1], loads[-1])]
        print(f"handoff_liberty: {clock.target} gets rising_edge arcs from {root.target} over {len(slews)} slews"
              f" and {len(loads)} loads, rise {low[0]:.3f} to {low[1]:.3f} ns at {slews[0]:g} ns and {loads[0]:g} pF,"
              f" {high[0]:.3f} to {high[1]:.3f} ns at {slews[-1]:g} ns and {loads[-1]:g} pF")

    # Place the templates after the writer's own
    if templates:
        last = list(re.finditer(r"^  lu_table_template\(", text, re.M))[-1]
        after = closing_brace(text, text.index("{", last.start()))
        after = text.index("\n", after) + 1
        text = text[:after] + templates + text[after:]

    anchor = re.search(r'^  cell \("?[^")]+"?\) \{\n', text, re.M)
    text = text[:anchor.end()] + "".join(groups) + text[anchor.end():]
    Path(args.out).write_text(text)
    print(f"handoff_liberty: wrote {args.out}")


if __name__ == "__main__":
    main()
