#!/usr/bin/env python3
"""Rise and fall edges of the clock cells"""

import argparse
import os
import re
import sys
from pathlib import Path

from liberty import LibertyError, read_liberty

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
PREFIX = "sky130_fd_sc_hd__"
CELLS = ("clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 "
         "clkinvlp_2 clkinvlp_4 buf_8 buf_12 buf_16 inv_8 inv_12 inv_16 nand2_1 nand2_2 nand2_4 nand2_8 "
         "dlclkp_1 dlclkp_2 dlclkp_4 sdlclkp_1 sdlclkp_2 sdlclkp_4 dfxtp_1 dfxtp_2 dfxtp_4 "
         "clkdlybuf4s50_1 clkdlybuf4s50_2").split()
SLEWS = (0.05, 0.1, 0.2, 0.4, 0.8)
LOADS = (5, 10, 20, 40, 80, 150)
PAIR_LOADS = (20, 40, 80, 150, 250, 400)
PAIR_WIRE = 5.0
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def library_path(directory, corner):
    return Path(directory) / f"{PREFIX}{CORNERS[corner]}.lib"


def cell_text(text, name, path):
    """The text of one cell group, found by matching its braces"""
    start = text.find(f'cell ("{PREFIX}{name}")')
    if start < 0:
        raise LibertyError(f"{path.name}: no cell {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise LibertyError(f"{path.name}: cell {name} is not closed")


def parse_cell(text, where):
    root = read_liberty(text, where)
    if len(root.groups) != 1:
        raise LibertyError(f"{where}: {len(root.groups)} groups where one cell was expected")
    return root.groups[0]


def numbers(items, where):
    values = []
    for item in items:
        for field in item.split(","):
            try:
                values.append(float(field))
            except ValueError:
                raise LibertyError(f"{where}: '{field.strip()}' is not a number")
    return values


class Table:
    def __init__(self, group, where):
        self.where = where
        for key in ("index_1", "index_2", "values"):
            if key not in group.lists:
                raise LibertyError(f"{where}: no {key}")
        self.slews = numbers(group.lists["index_1"], where)
        self.loads = numbers(group.lists["index_2"], where)
        self.rows = [numbers([row], where) for row in group.lists["values"]]

        # Check the table's shape before it is trusted
        for axis in (self.slews, self.loads):
            if len(axis) < 2 or any(b <= a for a, b in zip(axis, axis[1:])):
                raise LibertyError(f"{where}: index is not rising: {axis}")
        if len(self.rows) != len(self.slews) or any(len(row) != len(self.loads) for row in self.rows):
            shape = "x".join(str(len(row)) for row in self.rows)
            raise LibertyError(f"{where}: values {len(self.rows)} rows ({shape}) for a "
                               f"{len(self.slews)}x{len(self.loads)} index")

    def __call__(self, slew, load):
        """Bilinear in the table, extended along the edge segments outside it"""
        def segment(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        row, u = segment(self.slews, slew)
        column, v = segment(self.loads, load)
        corners = [self.rows[row + i][column + j] for i in (0, 1) for j in (0, 1)]
        return ((1 - u) * (1 - v) * corners[0] + (1 - u) * v * corners[1]
                + u * (1 - v) * corners[2] + u * v * corners[3])


class Arc:
    """One timing arc, input pin to output pin, with loads in fF and times in ns"""

    def __init__(self, cell, name, pin, output, timing, where):
        self.cell = name
        self.pin = pin.name
        self.output = output.name
        self.sense = timing.attributes.get("timing_sense", "")
        self.kind = timing.attributes.get("timing_type", "combinational")
        self.capacitance = float(pin.attributes.get("capacitance", "nan")) * 1000
        self.rise_capacitance = float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", "nan"))) * 1000
        self.fall_capacitance = float(pin.attributes.get("fall_capacitance", pin.attributes.get("capacitance", "nan"))) * 1000
        self.tables = {}
        for key in TABLES:
            groups = timing.find(key)
            if len(groups) != 1:
                raise LibertyError(f"{where}: {len(groups)} {key} tables")
            self.tables[key] = Table(groups[0], f"{where} {key}")
        if self.kind == "rising_edge":
            self.inverting = None
        elif self.sense in ("positive_unate", "negative_unate") and self.kind == "combinational":
            self.inverting = self.sense == "negative_unate"
        else:
            raise LibertyError(f"{where}: arc {self.sense} {self.kind} is not handled")

    def edge(self, output_edge, slew, load):
        """Delay and output slew of an output edge ('rise' or 'fall'), in ns"""
        return (self.tables[f"cell_{output_edge}"](slew, load / 1000),
                self.tables[f"{output_edge}_transition"](slew, load / 1000))

    def source(self, output_edge):
        """The input edge that makes the given output edge"""
        if self.inverting is None:
            return "rise"
        if self.inverting:
            return "fall" if output_edge == "rise" else "rise"
        return output_edge


def read_arc(text, name, path, pin_name=None):
    cell = parse_cell(cell_text(text, name, path), f"{path.name} {name}")
    pins = {pin.name: pin for pin in cell.find("pin")}
    if pin_name is None:
        pin_name = "CLK" if "CLK" in pins else "A"
    if pin_name not in pins:
        raise LibertyError(f"{path.name} {name}: no input pin {pin_name}")
    for output in cell.find("pin"):
        if output.attributes.get("direction") != "output":
            continue
        arcs = [timing for timing in output.find("timing")
                if timing.attributes.get("related_pin") == pin_name
                and timing.attributes.get("timing_type", "combinational") in ("combinational", "rising_edge")]
        # Take the arc without a condition where the cell has several
        arcs.sort(key=lambda timing: "when" in timing.attributes)
        if arcs:
            where = f"{path.name} {name} {pin_name}->{output.name}"
            return Arc(cell, name, pins[pin_name], output, arcs[0], where)
    raise LibertyError(f"{path.name} {name}: no delay arc from {pin_name}")


class Library:
    def __init__(self, directory, corner):
        self.corner = corner
        self.path = library_path(directory, corner)
        if not self.path.is_file():
            raise LibertyError(f"no Liberty file {self.path}")
        print(f"reading {self.path}", file=sys.stderr)
        self.text = self.path.read_text()
        self.arcs = {}

    def arc(self, name, pin=None):
        key = (name, pin)
        if key not in self.arcs:
            self.arcs[key] = read_arc(self.text, name, self.path, pin)
        return self.arcs[key]


def split_stage(spec):
    """'cell[.pin]:load' where load is fF or 'wire+Nx', N copies of the next stage's input"""
    match = re.fullmatch(r"([\w]+?)(?:\.(\w+))?:([\d.]+)(?:\+([\d.]+)x)?", spec)
    if not match:
        raise LibertyError(f"stage '{spec}' is not cell[.pin]:load[+Nx]")
    name, pin, wire, copies = match.groups()
    return name, pin, float(wire), float(copies) if copies else 0.0


def chain(library, specs, slew):
    """Both source edges through the stages, as rows per stage"""
    stages = [split_stage(spec) for spec in specs]
    arcs = [library.arc(name, pin) for name, pin, _, _ in stages]
    edges = {"rise": ("rise", 0.0, slew), "fall": ("fall", 0.0, slew)}
    rows = []
    for index, ((name, pin, wire, copies), arc) in enumerate(zip(stages, arcs)):
        if arc.inverting is None:
            raise LibertyError(f"{name}: clock-to-output arcs start only from a rising clock edge")
        if copies and index + 1 == len(arcs):
            raise LibertyError(f"{name}: last stage has no next stage for {copies:g}x")
        load = wire + (copies * arcs[index + 1].capacitance if copies else 0.0)
        row = {"cell": name, "pin": arc.pin, "load": load}
        for source, (direction, arrival, edge_slew) in edges.items():
            output = direction if not arc.inverting else ("fall" if direction == "rise" else "rise")
            delay, output_slew = arc.edge(output, edge_slew, load)
            edges[source] = (output, arrival + delay, output_slew)
            row[output] = (delay, output_slew)
        rise_arrival = next(arrival for direction, arrival, _ in edges.values() if direction == "rise")
        fall_arrival = next(arrival for direction, arrival, _ in edges.values() if direction == "fall")
        row["stage_high"] = row["fall"][0] - row["rise"][0]
        row["high"] = fall_arrival - rise_arrival
        row["inverted"] = edges["rise"][0] == "fall"
        rows.append(row)
    return rows


def print_chain(library, specs, slew, out):
    rows = chain(library, specs, slew)
    out.write(f"{library.corner}: input slew {slew * 1000:.0f} ps on both edges\n")
    out.write(f"  {'stage':<22} {'load fF':>7} {'rise ps':>8} {'fall ps':>8} {'rise slew':>9} "
              f"{'fall slew':>9} {'stage dH':>8} {'high ps':>8}\n")
    for row in rows:
        label = f"{row['cell']}.{row['pin']}" + (" (inv)" if row["inverted"] else "")
        out.write(f"  {label:<22} {row['load']:7.1f} {row['rise'][0] * 1000:8.1f} {row['fall'][0] * 1000:8.1f} "
                  f"{row['rise'][1] * 1000:9.1f} {row['fall'][1] * 1000:9.1f} {row['stage_high'] * 1000:+8.1f} "
                  f"{row['high'] * 1000:+8.1f}\n")
    return rows


def grid(out, title, loads, slews, value):
    if title:
        out.write(f"    {title}\n")
    out.write("    slew ns \\ load fF" + "".join(f"{load:>12g}" for load in loads) + "\n")
    for slew in slews:
        out.write(f"    {slew:>17g}" + "".join(f"{value(slew, load):>12}" for load in loads) + "\n")


def print_cell(arc, out):
    rise_from, fall_from = arc.source("rise"), arc.source("fall")
    kind = {None: "clock to output", True: "inverting", False: "non-inverting"}[arc.inverting]
    out.write(f"  {arc.cell} {arc.pin}->{arc.output} ({kind}, output rise from {arc.pin} {rise_from}, "
              f"fall from {arc.pin} {fall_from}); {arc.pin} cap {arc.capacitance:.2f} fF "
              f"(rise {arc.rise_capacitance:.2f}, fall {arc.fall_capacitance:.2f})\n")

    def delays(slew, load):
        return f"{arc.edge('rise', slew, load)[0] * 1000:.0f}/{arc.edge('fall', slew, load)[0] * 1000:.0f}"

    def difference(slew, load):
        return f"{(arc.edge('rise', slew, load)[0] - arc.edge('fall', slew, load)[0]) * 1000:+.1f}"

    def slews(slew, load):
        return f"{arc.edge('rise', slew, load)[1] * 1000:.0f}/{arc.edge('fall', slew, load)[1] * 1000:.0f}"

    grid(out, "delay rise/fall ps", LOADS, SLEWS, delays)
    grid(out, "rise minus fall delay ps", LOADS, SLEWS, difference)
    grid(out, "output slew rise/fall ps", LOADS, SLEWS, slews)


def print_pairs(library, names, out):
    out.write(f"  inverter pairs: second stage loaded as given, first by the second's input and "
              f"{PAIR_WIRE:g} fF of wire; high-phase change in ps\n")
    for name in names:
        out.write(f"    {name}\n")
        grid(out, "", PAIR_LOADS, SLEWS, lambda slew, load: f"{chain(library, [f'{name}:{PAIR_WIRE}+1x', f'{name}:{load}'], slew)[-1]['high'] * 1000:+.1f}")


def command_table(arguments):
    out = sys.stdout
    if arguments.out:
        out = open(arguments.out, "w")
        out.write("# generated by scripts/clock_cell_edges.py: python3 scripts/clock_cell_edges.py "
                  + " ".join(sys.argv[1:]) + "\n")
    names = arguments.cells or CELLS
    for corner in arguments.corner or list(CORNERS):
        library = Library(arguments.lib_dir, corner)
        out.write(f"\n{corner} ({library.path.name})\n")
        present = []
        for spec in names:
            name, _, pin = spec.partition(".")
            try:
                arc = library.arc(name, pin or None)
            except LibertyError as error:
                # Skip names missing from the default list only
                if arguments.cells or "no cell" not in str(error):
                    raise
                out.write(f"  {name}: not in this library, skipped\n")
                continue
            print_cell(arc, out)
            present.append(name)
            print(f"{corner}: {name}", file=sys.stderr)
        inverters = [name for name in present if arc_inverting(library, name)]
        if inverters and not arguments.no_pairs:
            print_pairs(library, inverters, out)
    print("table: done", file=sys.stderr)


def arc_inverting(library, name):
    arc = library.arc(name)
    return arc.inverting and name.startswith(("clkinv", "inv"))


def command_chain(arguments):
    worst = 0.0
    for corner in arguments.corner or list(CORNERS):
        library = Library(arguments.lib_dir, corner)
        rows = print_chain(library, arguments.stages, arguments.slew, sys.stdout)
        worst = max(worst, abs(rows[-1]["high"]))
    print(f"worst high-phase change {worst * 1000:.1f} ps")


def command_pair(arguments):
    for corner in arguments.corner or list(CORNERS):
        library = Library(arguments.lib_dir, corner)
        name, pin, wire, _ = split_stage(arguments.stage)
        specs = [f"{name}:{arguments.wire}+1x", f"{name}:{wire}"]
        print_chain(library, specs, arguments.slew, sys.stdout)


def main():
    parser = argparse.ArgumentParser(description="Rise and fall delays of clock cells from the kit's Liberty files")
    parser.add_argument("--lib-dir", default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="delays, rise-fall difference and slews over a grid")
    table.add_argument("--corner", action="append", choices=list(CORNERS))
    table.add_argument("--cells", nargs="+", help="cell[.pin] names without the library prefix")
    table.add_argument("--no-pairs", action="store_true")
    table.add_argument("--out")

    stages = commands.add_parser("chain", help="both edges through a list of stages")
    stages.add_argument("--corner", action="append", choices=list(CORNERS))
    stages.add_argument("--slew", type=float, default=0.1, help="input slew in ns")
    stages.add_argument("stages", nargs="+", help="cell[.pin]:load fF, or cell:wire+Nx for N next-stage inputs")

    pair = commands.add_parser("pair", help="two equal inverters")
    pair.add_argument("--corner", action="append", choices=list(CORNERS))
    pair.add_argument("--slew", type=float, default=0.1)
    pair.add_argument("--wire", type=float, default=PAIR_WIRE, help="wire between the two, fF")
    pair.add_argument("stage", help="cell:load of the second inverter")

    arguments = parser.parse_args()
    try:
        {"table": command_table, "chain": command_chain, "pair": command_pair}[arguments.command](arguments)
    except LibertyError as error:
        print(f"clock_cell_edges: {error}", file=sys.stderr)
        print("clock_cell_edges: FAIL", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
