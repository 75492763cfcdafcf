#!/usr/bin/env python3
"""Hand-off timing model check"""

import argparse
import re
import sys
from pathlib import Path

import timing_session
from liberty import read_liberty
from sdc_clocks import commands, objects, read_clocks, words

INSTANCE = "u_block"
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
INSIDE_ONLY = ("set_sense", "set_disable_inferred_clock_gating", "set_disable_timing")
BOUNDARY = ("set_case_analysis", "set_driving_cell", "set_load", "set_max_transition", "set_input_transition",
            "set_max_capacitance", "set_max_fanout")
CLOCK_SETTINGS = ("set_clock_uncertainty", "set_propagated_clock", "set_min_pulse_width", "set_clock_latency",
                  "set_clock_transition")


class ModelError(Exception):
    pass


def model_cell(text):
    """The model's library name and its one cell"""
    libraries = read_liberty(text).find("library")
    cells = libraries[0].find("cell") if len(libraries) == 1 else []
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cells, expected one library with one cell")
    return libraries[0].name, cells[0]


def model_ports(cell):
    """Ports of the model's cell: name to direction, with buses as (direction, high, low)"""
    ports = {}
    for bus in cell.find("bus"):
        bits = [int(re.search(r"\[(\d+)\]$", pin.name).group(1)) for pin in bus.find("pin")]
        ports[bus.name] = (bus.attributes.get("direction", ""), max(bits), min(bits))
    for pin in cell.find("pin"):
        ports[pin.name] = (pin.attributes.get("direction", ""), None, None)
    return ports


def clock_pins(cell):
    """Pins marked as clocks, and the generated_clock groups as pin to (master pin, division)"""
    marked = {pin.name for pin in cell.find("pin") if pin.attributes.get("clock") == "true"}
    generated = {}
    for group in cell.find("generated_clock"):
        pin = group.attributes.get("clock_pin")
        master = group.attributes.get("master_pin")
        if pin and master:
            generated[pin] = (master, int(group.attributes.get("divided_by", "1")))
    return marked, generated


def wrapper(ports, cell, top):
    """A top that only instantiates the model"""
    names = sorted(ports)
    lines = [f"module {top} ({', '.join(names)});"]
    for name in names:
        direction, high, low = ports[name]
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} {INSTANCE} (\n    {connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def object_list(items):
    parts = [f"[get_{kind}s {{{name}}}]" for kind, name in items]
    return parts[0] if len(parts) == 1 else "[list " + " ".join(parts) + "]"


def context_constraints(text, references):
    """The mode's port budgets and clocks, placed at the model's pins

    Clocks made inside the block are gone. The forwarded clocks' master, made inside from a
    clock port, is made at the model's pin of that port, because the model's checks of the
    registers on that master are taken from that pin. A budget against a register's clock pin
    gets that pin's arrival as a number.
    """
    clocks = read_clocks(text)
    lines = []
    kept = set()
    for clock in clocks.values():
        if not clock.generated and clock.target_kind == "port":
            lines.append(clock.command)
            kept.add(clock.name)
    for clock in clocks.values():
        if not clock.generated or clock.target_kind != "port":
            continue
        root, _ = clock.root(clocks)
        master = clock.master_clock(clocks)
        if root is None or master is None:
            raise ModelError(f"{clock.name} does not lead back to a clock port")
        if master.generated:
            master_root, master_divide = master.root(clocks)
            if master.name not in kept:
                lines.append(f"create_generated_clock -name {master.name} -source [get_ports {{{master_root.target}}}]"
                             f" -master_clock [get_clocks {{{master_root.name}}}] -divide_by {master_divide}"
                             f" [get_pins {{{INSTANCE}/{master_root.target}}}]")
                kept.add(master.name)
            source = f"[get_pins {{{INSTANCE}/{master_root.target}}}]"
        else:
            source = f"[get_ports {{{master.target}}}]"
        lines.append(f"create_generated_clock -name {clock.name} -source {source} -master_clock"
                     f" [get_clocks {{{master.name}}}] -divide_by {clock.divide} [get_ports {{{clock.target}}}]")
        kept.add(clock.name)

    dropped = {}
    for command in commands(text):
        tokens = words(command)
        head = tokens[0]
        found = objects(command)
        inner = [name for kind, name in found if kind in ("pin", "cell", "net", "lib_cell")]
        if head in ("create_clock", "create_generated_clock", "current_design") or head in INSIDE_ONLY:
            if head in INSIDE_ONLY:
                dropped[head] = dropped.get(head, 0) + 1
            continue
        if head in ("set_input_delay", "set_output_delay"):
            lines.append(port_budget(tokens, references))
        elif head == "set_timing_derate":
            # The model's delay arcs are nominal and its check arcs derated already, so the
            # design's derates stay and those of inner cells go.
            if found:
                dropped[head] = dropped.get(head, 0) + 1
            else:
                lines.append(command)
        elif head in BOUNDARY:
            if inner:
                raise ModelError(f"a boundary setting names inner objects: {command}")
            lines.append(command)
        elif head in CLOCK_SETTINGS:
            named = [name for kind, name in found if kind == "clock"] or [tokens[-1]]
            if inner:
                raise ModelError(f"a clock setting names inner objects: {command}")
            if all(name in kept for name in named):
                lines.append(command)
            else:
                dropped[head] = dropped.get(head, 0) + 1
        elif head in EXCEPTIONS:
            rebuilt = exception(tokens, kept)
            if rebuilt:
                lines.append(rebuilt)
            else:
                dropped[head] = dropped.get(head, 0) + 1
        else:
            raise ModelError(f"no rule for '{head}' in the context constraints")
    return "\n".join(lines) + "\n", dropped


def port_budget(tokens, references):
    """An input or output delay with its reference pin turned into the pin's clock arrival"""
    tokens = list(tokens)
    if "-reference_pin" not in tokens:
        return " ".join(tokens)
    index = tokens.index("-reference_pin")
    pin = objects(tokens[index + 1])[0][1]
    del tokens[index:index + 2]
    clock = objects(tokens[tokens.index("-clock") + 1])[0][1]
    if (pin, clock) not in references:
        raise ModelError(f"no arrival of {clock} at {pin}")
    early, late = references[(pin, clock)]
    late_side = "-max" in tokens
    value = float(tokens[1])
    # The timer takes the late arrival for setup and the early one for hold, at inputs and
    # outputs alike.
    arrival = late if late_side else early
    value += arrival if tokens[0] == "set_input_delay" else -arrival
    tokens[1] = f"{value:.6f}"
    return " ".join(tokens)


def exception(tokens, kept):
    """An exception with clocks that the context lacks left out, or None if nothing is left"""
    out = [tokens[0]]
    index = 1
    while index < len(tokens) - (0 if tokens[0] == "set_false_path" else 1):
        word = tokens[index]
        if word in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            items = objects(tokens[index + 1])
            if any(kind not in ("clock", "port") for kind, _ in items):
                return None
            items = [(kind, name) for kind, name in items if kind != "clock" or name in kept]
            if not items:
                return None
            out += [word, object_list(items)]
            index += 2
        else:
            out.append(word)
            index += 1
    out += tokens[index:]
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="name of the block")
    parser.add_argument("--cell", help="name of the model's cell and of the views, the block's by default")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE, kit and macro Liberty")
    parser.add_argument("--clocks", nargs="+", required=True, help="input ports that must be model clocks")
    parser.add_argument("--forwarded", nargs="+", required=True, help="outputs that must be generated clocks")
    parser.add_argument("--tolerance", type=float, required=True, help="ns, between model and flat port slack")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    cell_name = args.cell or args.design
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = {}
    for entry in args.lib:
        corner, path = entry.split("=", 1)
        libs.setdefault(corner, []).append(path)
    failures = []
    summary = []

    def verdict(condition, message):
        print(f"check_liberty: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)
        return condition

    netlist = views / f"{cell_name}.v"
    for mode in args.mode:
        sdc = views / f"{cell_name}_{mode}.sdc"
        for corner in args.corner:
            model = views / f"{cell_name}_{mode}_{corner}.lib"
            spef = views / f"{cell_name}_{corner}.spef"
            label = f"{mode} {corner}"
            missing = [str(path) for path in (model, sdc, netlist, spef) if not path.is_file()]
            if missing or corner not in libs:
                verdict(False, f"{label}: missing {', '.join(missing) or 'Liberty of the corner'}")
                continue
            text = model.read_text()
            sdc_text = sdc.read_text()

            # Check the clock pins and the forwarded clocks
            try:
                library, cell = model_cell(text)
                ports = model_ports(cell)
                marked, generated = clock_pins(cell)
                clocks = read_clocks(sdc_text)
            except (ModelError, ValueError, AttributeError) as error:
                verdict(False, f"{label}: {model} not read: {error}")
                continue
            expected_library = f"{cell_name}_{mode}_{corner}"
            verdict(cell.name == cell_name and library == expected_library,
                    f"{label}: cell {cell.name} in library {library}, expected {cell_name} in {expected_library}")
            inputs = [name for name in args.clocks if ports.get(name, ("",))[0] == "input" and name in marked]
            verdict(len(inputs) == len(args.clocks), f"{label}: clock inputs {' '.join(inputs)} of {' '.join(args.clocks)}")
            for name in args.forwarded:
                expected = None
                for clock in clocks.values():
                    if clock.generated and clock.target == name and clock.target_kind == "port":
                        root, divide = clock.root(clocks)
                        expected = (root.target if root else None, divide)
                verdict(ports.get(name, ("",))[0] == "output" and name in marked and expected is not None
                        and generated.get(name) == expected,
                        f"{label}: {name} is a generated clock output of {generated.get(name)}, the constraints give {expected}")

            # Time the flat netlist with the mode's constraints
            references = set()
            for command in commands(sdc_text):
                tokens = words(command)
                if "-reference_pin" in tokens:
                    references.add(objects(tokens[tokens.index("-reference_pin") + 1])[0][1])
            try:
                flat, flat_messages = timing_session.run(work, f"flat_{mode}_{corner}", libs[corner], netlist,
                                                         cell_name, sdc=sdc, spef=spef, reports=["ports"],
                                                         reference_pins=references)
            except timing_session.SessionError as error:
                verdict(False, str(error))
                continue

            # Time the model in a wrapper with the same port budgets
            top = f"{cell_name}_context"
            (work / f"{top}.v").write_text(wrapper(ports, cell_name, top))
            try:
                context, dropped = context_constraints(sdc_text, flat["references"])
            except (ModelError, ValueError) as error:
                verdict(False, f"{label}: context constraints not made: {error}")
                continue
            context_sdc = work / f"context_{mode}_{corner}.sdc"
            context_sdc.write_text(f"# Context of {cell_name} in {mode}, written by check_liberty from {sdc.name}\n"
                                   + context)
            print(f"check_liberty: {label}: context constraints in {context_sdc}, left out "
                  + ", ".join(f"{count} {head}" for head, count in sorted(dropped.items())))
            try:
                model_results, model_messages = timing_session.run(
                    work, f"context_{mode}_{corner}", [libs[corner][0], model], work / f"{top}.v", top,
                    sdc=context_sdc, reports=["ports"])
            except timing_session.SessionError as error:
                verdict(False, str(error))
                continue
            verdict(not model_messages, f"{label}: the timer reads the model and the context without a warning"
                    + "".join(f"\n  {line}" for line in model_messages[:10]))

            # Compare each port's slack with the flat one without reconvergence credit
            # A path that a path delay exception bounds is listed, not compared: the model's arcs
            # hold the inner clock latency, which such a bound with -ignore_clock_latency leaves out.
            worst = 0.0
            worst_port = "-"
            worst_credit = 0.0
            differing = []
            bounded = []
            compared = 0
            for port, flat_port in sorted(flat["ports"].items()):
                model_port = model_results["ports"].get(port)
                if model_port is None:
                    differing.append(f"{port}: not a port of the context")
                    continue
                for side in ("max", "min"):
                    flat_side, model_side = flat_port.get(side), model_port.get(side)
                    a, b = flat_side["without_crpr"], model_side["slack"]
                    if flat_side["bound"]:
                        bounded.append(f"{port} {side}: flat {flat_side['slack']}, model {b}")
                        continue
                    if a is None and b is None:
                        continue
                    if a is None or b is None:
                        differing.append(f"{port} {side}: flat {a}, model {b}")
                        continue
                    compared += 1
                    worst_credit = max(worst_credit, flat_side["slack"] - a)
                    if abs(a - b) > worst:
                        worst, worst_port = abs(a - b), f"{port} {side}"
                    if abs(a - b) > args.tolerance:
                        differing.append(f"{port} {side}: flat {a:.4f}, model {b:.4f} ns")
            verdict(compared > 0 and not differing,
                    f"{label}: {compared} port slacks of the model within {args.tolerance} ns of the flat netlist's"
                    f" without reconvergence credit, largest difference {worst:.4f} ns ({worst_port})"
                    + "".join(f"\n  {line}" for line in differing[:12])
                    + (f"\n  and {len(differing) - 12} more" if len(differing) > 12 else ""))
            print(f"check_liberty: {label}: the model lacks up to {worst_credit:.4f} ns of reconvergence credit;"
                  f" {len(bounded)} port sides under path delay bounds not compared"
                  + "".join(f"\n  {line}" for line in bounded))
            summary.append((mode, corner, flat["worst"]["max"], flat["worst"]["min"],
                            model_results["worst"]["max"], model_results["worst"]["min"], worst))

    # Report the context slack against the flat block's
    print("check_liberty: mode       corner        flat setup  flat hold  context setup  context hold  largest port difference")
    for mode, corner, flat_setup, flat_hold, setup, hold, worst in summary:
        print(f"check_liberty: {mode:10} {corner:13} {flat_setup!s:>10} {flat_hold!s:>10} {setup!s:>14} {hold!s:>13}"
              f" {worst:10.4f}")
    if failures:
        print(f"check_liberty: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_liberty: PASS")


if __name__ == "__main__":
    main()
