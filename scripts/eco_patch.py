#!/usr/bin/env python3
"""Change list of a functional ECO on a routed layout.

Compares the synthesized netlists of the frozen RTL and of the patched RTL under the same random
values of every register output and input port, finds the endpoints (register inputs and output
ports) whose function changed, and the registers that are new or changed type. Each such endpoint
gets the patched netlist's fan-in cone in the layout: a gate whose function some net of the layout
already computes is not copied, and every other gate is added. The gates that the change leaves
without a load are removed. New flops are scan flops on a leaf of their clock's tree, stitched
into a chain of their own clock domain next to the nearest flop of that chain.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
import eco_netlist as en  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
WIRE_CAP_PF_PER_UM = 0.00025
LOAD_SHARE = 0.6


def fail(message):
    print(f"eco_patch: {message}")
    print("eco_patch: FAIL")
    sys.exit(1)


def endpoint_values(netlist, cells, values, driver):
    """Endpoint key -> net, for every sequential input pin and output port"""
    points = {}
    for name, (master, connections) in netlist.insts.items():
        if not en.is_sequential(cells, master):
            continue
        cell = cells[master]
        for pin, net in connections.items():
            if pin in cell.outputs or re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                continue
            points[("reg", en.register_base(name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("out", port)] = port
    return points


def signature(array):
    return array.tobytes()


def read_def_locations(path):
    """Instance -> (x, y, width guess ignored) from a DEF's COMPONENTS, in DEF units"""
    locations = {}
    units = None
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations, units


def scan_twin(master):
    match = re.fullmatch(PREFIX + r"(df[rs]?tp|dfxtp|dfrtn|dfbbn)_(\d+)", master)
    if not match:
        return None
    kind, drive = match.groups()
    twin = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfrtn": "sdfrtn"}.get(kind)
    return f"{PREFIX}{twin}_{drive}" if twin else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the layout: scan_in scan_out domain length")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco2", help="name prefix of added gates and nets")
    parser.add_argument("--scan-out", default="scan_out", help="output ports that the layout's scan chains drive")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = en.read_cells(args.lib)
    frozen = en.read_verilog(args.frozen)
    patched = en.read_verilog(args.patched)
    layout = en.read_verilog(args.layout)
    locations, units = read_def_locations(args.def_file)
    if frozen.port_order != patched.port_order or set(frozen.ports) != set(layout.ports):
        fail("the ports of the netlists differ")

    values = {}
    keys = {}
    drivers = {}
    points = {}
    for label, netlist in (("frozen", frozen), ("patched", patched), ("layout", layout)):
        values[label], keys[label], drivers[label] = en.simulate(netlist, cells)
        points[label] = endpoint_values(netlist, cells, values[label], drivers[label])

    def where(inst):
        if inst in locations:
            return locations[inst]
        fail(f"no location of {inst}")

    def single_input(master):
        cell = cells.get(master)
        return cell is not None and not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1

    def buffer_cell(master):
        if not single_input(master):
            return False
        cell = cells[master]
        code = next(iter(cell.outputs.values()))
        ones = np.full(1, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        return bool(np.asarray(eval(code, {}, {"v": {cell.inputs[0]: ones}}), dtype=np.uint64)[0] == ones[0])

    # Registers by name
    def registers(netlist):
        found = {}
        for name, (master, _) in netlist.insts.items():
            if en.is_sequential(cells, master):
                found[en.register_base(name)] = (name, master)
        return found

    regs = {label: registers(n) for label, n in (("frozen", frozen), ("patched", patched), ("layout", layout))}
    missing = sorted(set(regs["frozen"]) - set(regs["layout"]))
    if missing:
        fail(f"registers of the frozen netlist missing in the layout: {missing[:5]}")

    # The layout must compute what the frozen netlist does at every functional endpoint.
    # Scan pins and clock pins are the layout's own.
    differ = []
    for key, net in points["frozen"].items():
        if key[0] == "reg" and key[2] in cells[frozen.insts[regs["frozen"][key[1]][0]][0]].clock_pins:
            continue
        if key[0] == "out" and re.fullmatch(re.escape(args.scan_out) + r"(\[\d+\])?", key[1]):
            continue
        other = points["layout"].get(key)
        if other is None:
            differ.append(key)
        elif signature(values["frozen"][net]) != signature(values["layout"][other]):
            differ.append(key)
    if differ:
        fail(f"{len(differ)} endpoints of the layout differ from the frozen netlist, such as {differ[:5]}")

    # Registers added, removed or of another type
    def kind(master):
        return re.sub(r"_\d+$", "", master.replace(PREFIX, "").replace("sdf", "df"))

    added_regs = sorted(set(regs["patched"]) - set(regs["frozen"]))
    removed_regs = sorted(set(regs["frozen"]) - set(regs["patched"]))
    retyped = sorted(base for base in set(regs["patched"]) & set(regs["frozen"])
                     if kind(regs["patched"][base][1]) != kind(regs["frozen"][base][1]))
    if removed_regs:
        fail(f"the patch removes registers {removed_regs}; this script adds and retypes only")

    # Changed endpoints
    changed = []
    for key, net in sorted(points["patched"].items()):
        if key[0] == "reg" and (key[1] in added_regs or key[1] in retyped):
            master = patched.insts[regs["patched"][key[1]][0]][0]
            if key[2] in cells[master].clock_pins:
                continue
            changed.append(key)
            continue
        if key[0] == "reg" and key[2] in cells[patched.insts[regs["patched"][key[1]][0]][0]].clock_pins:
            continue
        old = points["frozen"].get(key)
        if old is None or signature(values["frozen"][old]) != signature(values["patched"][net]):
            changed.append(key)

    # Functions that the layout already computes, by their random words
    layout_nets = {}
    equivalent = defaultdict(list)
    for net, array in values["layout"].items():
        if keys["layout"].get(net) is not None and keys["layout"][net][0] == "undriven":
            continue
        if net in layout.ports and layout.ports[net] == "output":
            continue
        layout_nets.setdefault(signature(array), net)
        equivalent[signature(array)].append(net)

    # Where a leaf of the patched netlist is in the layout
    layout_pins = layout.net_pins()

    def logic_side(net):
        """The layout net that an input port's buffers lead to, for new loads"""
        seen = 0
        while True:
            loads = [(i, p) for i, p in layout_pins.get(net, []) if drivers["layout"].get(net) != (i, p)]
            if len(loads) == 1:
                inst, pin = loads[0]
                master = layout.insts[inst][0]
                if buffer_cell(master) and inst not in frozen.insts:
                    net = layout.insts[inst][1]["X"]
                    seen += 1
                    if seen > 8:
                        fail(f"a chain of buffers from {net} does not end")
                    continue
            return net

    new_cells = {}
    new_nets = set()
    connections = []
    counter = [0]
    built = {}

    def layout_reg_net(base, pin):
        name, master = regs["layout"][base]
        net = layout.insts[name][1].get(pin)
        if net is None:
            fail(f"{name}.{pin} is not connected in the layout")
        return net

    def build(net):
        """The layout net that carries the patched netlist's net"""
        if net in built:
            return built[net]
        key = keys["patched"].get(net)
        result = None
        if key is not None:
            if key[0] == "port":
                result = logic_side(net)
            elif key[0] == "reg":
                base, pin = key[1], key[2]
                if base in added_regs:
                    result = net
                else:
                    result = layout_reg_net(base, pin)
            elif key[0] == "const":
                found = layout_nets.get(signature(values["patched"][net]))
                if found is None:
                    fail(f"no tie net for {key[1]} in the layout")
                result = found
            else:
                fail(f"net {net} of the patched netlist is undriven")
        else:
            found = layout_nets.get(signature(values["patched"][net]))
            if found is not None:
                result = found
            else:
                inst, out_pin = drivers["patched"][net]
                master, pins = patched.insts[inst]
                counter[0] += 1
                name = f"{args.prefix}_{counter[0]}"
                result = f"{args.prefix}_net_{counter[0]}"
                new_cells[name] = (master, inst)
                new_nets.add(result)
                for pin in cells[master].inputs:
                    connections.append((name, pin, build(pins[pin])))
                connections.append((name, out_pin, result))
        built[net] = result
        return result

    # Registers: new and retyped flops become scan flops of the patched netlist's type
    flops = {}
    removed = []
    plain = []
    for base in added_regs + retyped:
        name, master = regs["patched"][base]
        twin = scan_twin(master)
        if base in retyped and "SCD" not in layout.insts[regs["layout"][base][0]][1]:
            # A flop that the layout keeps off the scan chains stays plain.
            twin = master
            plain.append(name)
        if twin is None:
            fail(f"{name} ({master}) has no scan twin")
        flops[base] = (name, twin, master)
        if base in retyped:
            old_name, old_master = regs["layout"][base]
            removed.append((old_name, old_master, "retyped register"))

    # Endpoints
    endpoint_lines = []
    for key in changed:
        if key[0] == "reg":
            base, pin = key[1], key[2]
            net = points["patched"][key]
            target = build(net)
            inst = flops[base][0] if base in flops else regs["layout"][base][0]
            endpoint_lines.append((inst, pin, target, key))
        else:
            port = key[1]
            target = build(port)
            # The port's driver in the layout, behind its output buffers
            net = port
            inst, pin = drivers["layout"][net]
            while inst not in frozen.insts and buffer_cell(layout.insts[inst][0]):
                net = layout.insts[inst][1]["A"]
                load = (inst, "A")
                inst, pin = drivers["layout"][net]
            endpoint_lines.append((load[0], load[1], target, key))

    # Flops' own pins: clock, scan enable, scan data and output
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            chains[fields[0]] = (fields[2], int(fields[3]))
    def scan_source(net):
        """The flop or scan input port behind a scan data net, through the layout's buffers"""
        for _ in range(16):
            source = drivers["layout"].get(net)
            if source is None:
                if layout.ports.get(net) == "input":
                    return net
                fail(f"scan data net {net} has no driver")
            inst = source[0]
            if en.is_sequential(cells, layout.insts[inst][0]):
                return inst
            if not single_input(layout.insts[inst][0]):
                fail(f"scan data net {net} is driven by {inst}, not a buffer")
            net = layout.insts[inst][1][cells[layout.insts[inst][0]].inputs[0]]
        fail(f"scan data net {net} passes too many buffers")

    # Chains, traced back from each scan output port
    scan_successor = {}
    chain_of = {}
    scan_in_net = {}
    for port in chains:
        index = re.fullmatch(r"scan_in\[(\d+)\]", port).group(1)
        domain, length = chains[port]
        current = scan_source(f"scan_out[{index}]")
        successor = f"scan_out[{index}]"
        count = 0
        while current != port:
            if current in layout.ports:
                fail(f"chain {index} starts at {current}, not {port}")
            if current in chain_of:
                fail(f"{current} lies on two chains")
            chain_of[current] = (index, domain)
            scan_successor[current] = successor
            successor = current
            count += 1
            current = scan_source(layout.insts[current][1]["SCD"])
        scan_successor[port] = successor
        if count != length:
            fail(f"chain {index} holds {count} flops in the layout, the report says {length}")

    traced = {f"scan_in[{v[0]}]" for v in chain_of.values()}
    if traced != set(chains):
        fail(f"chains {sorted(set(chains) - traced)} of the report are not found in the layout")

    flop_lines = []
    stitch_lines = []
    lengths = {index: chains[f"scan_in[{index}]"][1] for index in {v[0] for v in chain_of.values()}}
    for base, (name, twin, master) in sorted(flops.items()):
        if base in retyped:
            old_name = regs["layout"][base][0]
            old_pins = layout.insts[old_name][1]
            for pin in ("CLK", "SCD", "SCE", "Q"):
                if pin in old_pins:
                    flop_lines.append((name, pin, old_pins[pin], "as the flop it replaces"))
                elif name not in plain:
                    fail(f"{old_name} has no pin {pin}")
            continue
        # The domain: the chain of the flops whose outputs the new flop's function reads
        # and whose clock it shares in the patched netlist
        clock = patched.insts[name][1]["CLK"]
        peers = [n for n, (m, p) in patched.insts.items() if p.get("CLK") == clock and en.register_base(n) in regs["layout"]
                 and regs["layout"][en.register_base(n)][0] in chain_of]
        if not peers:
            fail(f"{name}: no flop of the layout shares its clock")
        peer_layout = [regs["layout"][en.register_base(n)][0] for n in peers]
        domains = {chain_of[p][1] for p in peer_layout}
        if len(domains) != 1:
            fail(f"{name}: its clock's flops lie in chains of {sorted(domains)}")
        flop_lines.append((name, "clock domain", domains.pop(), ""))
        flops[base] = (name, twin, master, peer_layout)

    # Placement: each new cell beside the layout pins that it connects, new neighbours averaged in
    position = {}
    attached = defaultdict(set)
    for inst, pin, net in connections:
        attached[inst].add(net)
    net_pins = defaultdict(list)
    for inst, pin, net in connections:
        net_pins[net].append(inst)
    for inst, pin, net, key in endpoint_lines:
        net_pins[net].append(inst)
    layout_net_insts = defaultdict(list)
    for name, (master, pins) in layout.insts.items():
        for pin, net in pins.items():
            layout_net_insts[net].append(name)

    movable = list(new_cells) + [flops[b][0] for b in flops if b not in retyped]
    for base in retyped:
        position[flops[base][0]] = where(regs["layout"][base][0])
    for _ in range(30):
        for inst in movable:
            points_xy = []
            nets = set(attached.get(inst, set()))
            for other, pin, net, key in endpoint_lines:
                if other == inst:
                    nets.add(net)
            wide = {net for net in nets if len(layout_net_insts.get(net, [])) > 16
                    or (keys["layout"].get(net) is not None and keys["layout"][net][0] == "const")}
            if wide != nets:
                nets = nets - wide
            for net in nets:
                for other in layout_net_insts.get(net, []):
                    if other in locations:
                        points_xy.append(locations[other])
                for other in net_pins.get(net, []):
                    if other != inst and other in position:
                        points_xy.append(position[other])
            if points_xy:
                position[inst] = (sum(p[0] for p in points_xy) / len(points_xy),
                                  sum(p[1] for p in points_xy) / len(points_xy))
    for inst in movable:
        if inst not in position:
            fail(f"{inst} connects to nothing placed")

    # New flops: a leaf of their clock with load to spare, and the nearest flop of their chain
    clock_loads = defaultdict(int)
    for name, (master, pins) in layout.insts.items():
        if "CLK" in pins and en.is_sequential(cells, master):
            clock_loads[pins["CLK"]] += 1
    for base, entry in sorted(flops.items()):
        if base in retyped:
            continue
        name, twin, master, peer_layout = entry
        x, y = position[name]
        leaves = {layout.insts[p][1]["CLK"] for p in peer_layout}
        leaf_distance = {}
        for leaf in leaves:
            driver = drivers["layout"].get(leaf)
            if driver is None:
                continue
            dx, dy = where(driver[0])
            leaf_distance[leaf] = math.hypot(dx - x, dy - y)
        spare = min(clock_loads[leaf] for leaf in leaf_distance)
        candidates = sorted(leaf_distance, key=lambda leaf: (clock_loads[leaf] > spare + 2, leaf_distance[leaf]))
        leaf = candidates[0]
        clock_loads[leaf] += 1
        flop_lines.append((name, "CLK", leaf, f"hclk leaf of {clock_loads[leaf] - 1} flops"))
        # the scan enable of the chain's flops
        nearest = min((p for p in chain_of if chain_of[p][1] == chain_of[peer_layout[0]][1] and p in layout.insts),
                      key=lambda p: math.hypot(where(p)[0] - x, where(p)[1] - y))
        previous_q = layout.insts[nearest][1]["Q"]
        successor = scan_successor[nearest]
        if successor.startswith("scan_out["):
            fail(f"{nearest} ends its chain; the new flop would end it instead")
        flop_lines.append((name, "SCE", layout.insts[nearest][1]["SCE"], f"scan enable of {nearest}"))
        flop_lines.append((name, "SCD", previous_q, f"after {nearest} in chain {chain_of[nearest][0]}"))
        flop_lines.append((name, "Q", patched.insts[name][1]["Q"], "new net"))
        new_nets.add(patched.insts[name][1]["Q"])
        stitch_lines.append((successor, "SCD", patched.insts[name][1]["Q"], f"{name} now precedes it"))
        scan_successor[name] = successor
        scan_successor[nearest] = name
        chain_of[name] = chain_of[nearest]
        lengths[chain_of[nearest][0]] += 1

    # Each new pin reads the nearest of the layout's nets that carry its function
    # (the same register output behind buffers, or a tie), so that no wire crosses the die.
    def driver_xy(net):
        source = drivers["layout"].get(net)
        if source is None or source[0] not in locations:
            return None
        return locations[source[0]]

    def pin_distance(net, xy, pin):
        """Distance from xy to the nearest load of the net on a pin of the same name, else to any of its cells"""
        loads = [(i, p) for i, p in layout_pins.get(net, []) if drivers["layout"].get(net) != (i, p) and i in locations]
        same = [locations[i] for i, p in loads if p == pin]
        spots = same or [locations[i] for i in layout_net_insts.get(net, []) if i in locations]
        if not spots:
            return (2, math.inf)
        return (0 if same else 1, min(math.hypot(x - xy[0], y - xy[1]) for x, y in spots))

    def nearest_equivalent(net, xy, pin):
        candidates = [n for n in equivalent.get(signature(values["layout"][net]), []) if driver_xy(n) is not None]
        if not candidates or net in new_nets:
            return net
        return min(candidates, key=lambda n: (*pin_distance(n, xy, pin), n))

    rebound = 0
    for index, (inst, pin, net) in enumerate(connections):
        if pin in cells[new_cells[inst][0]].inputs and net in values["layout"]:
            better = nearest_equivalent(net, position[inst], pin)
            if better != net:
                connections[index] = (inst, pin, better)
                rebound += 1
    for index, (inst, pin, net, key) in enumerate(endpoint_lines):
        if net in values["layout"] and inst in position:
            better = nearest_equivalent(net, position[inst], pin)
            if better != net:
                endpoint_lines[index] = (inst, pin, better, key)
                rebound += 1

    # Drive strength of each added gate for its estimated load: the wire by the half perimeter
    # of its pins' box and the pins' capacitance, kept to a share of the cell's limit, since the
    # copied gates come at the size that synthesis chose for wires it could not see.
    def xy_of(inst):
        return position.get(inst) or locations.get(inst)

    resized = []
    for name, (master, source) in sorted(new_cells.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        out_pins = [(i, p, n) for i, p, n in connections if i == name and p in cells[master].outputs]
        if len(out_pins) != 1:
            continue
        net = out_pins[0][2]
        loads = [(i, p) for i, p, n in connections if n == net and i != name]
        loads += [(i, p) for i, p, n, key in endpoint_lines if n == net]
        spots = [xy_of(name)] + [xy_of(i) for i, p in loads if xy_of(i) is not None]
        width = (max(x for x, y in spots) - min(x for x, y in spots)) / (units or 1000)
        height = (max(y for x, y in spots) - min(y for x, y in spots)) / (units or 1000)
        load_cap = WIRE_CAP_PF_PER_UM * (width + height)
        for inst, pin in loads:
            if inst in new_cells:
                load_master = new_cells[inst][0]
            elif inst in layout.insts:
                load_master = layout.insts[inst][0]
            else:
                load_master = next(entry[1] for entry in flops.values() if entry[0] == inst)
            load_cap += cells[load_master].pin_cap.get(pin, 0.0)
        family = re.sub(r"_\d+$", "", master)
        sizes = sorted((int(c.rsplit("_", 1)[1]), c) for c in cells if re.fullmatch(re.escape(family) + r"_\d+", c))
        chosen = master
        for size, candidate in sizes:
            if size < int(master.rsplit("_", 1)[1]):
                continue
            limit = cells[candidate].max_cap.get(out_pins[0][1])
            chosen = candidate
            if limit is not None and load_cap <= LOAD_SHARE * limit:
                break
        if chosen != master:
            new_cells[name] = (chosen, source)
            resized.append((name, master, chosen, load_cap))

    # Gates left without a load
    loads = defaultdict(int)
    for name, (master, pins) in layout.insts.items():
        for pin, net in pins.items():
            if drivers["layout"].get(net) != (name, pin):
                loads[net] += 1
    for port, direction in layout.ports.items():
        if direction == "output":
            loads[port] += 1
    for inst, pin, net, key in endpoint_lines:
        if inst in layout.insts:
            old = layout.insts[inst][1].get(pin)
            if old is not None:
                loads[old] -= 1
        loads[net] += 1
    for inst, pin, net in connections:
        if pin in cells[new_cells[inst][0]].inputs:
            loads[net] += 1
    for name, pin, net, note in flop_lines + stitch_lines:
        if pin in ("SCD", "SCE", "CLK"):
            loads[net] += 1
    for name, pin, net, note in stitch_lines:
        if name in layout.insts:
            loads[layout.insts[name][1][pin]] -= 1
    for base in retyped:
        old_name = regs["layout"][base][0]
        for pin, net in layout.insts[old_name][1].items():
            if drivers["layout"].get(net) != (old_name, pin):
                loads[net] -= 1
    dead = []
    queue = [net for net, count in loads.items() if count <= 0]
    removed_names = {r[0] for r in removed}
    while queue:
        net = queue.pop()
        driver = drivers["layout"].get(net)
        if driver is None or loads[net] > 0:
            continue
        inst = driver[0]
        master, pins = layout.insts[inst]
        if inst in removed_names or en.is_sequential(cells, master) or not cells[master].inputs:
            continue
        outputs = [n for p, n in pins.items() if p in cells[master].outputs]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed_names.add(inst)
        dead.append((inst, master, "no load after the change"))
        for pin, n in pins.items():
            if pin in cells[master].inputs:
                loads[n] -= 1
                if loads[n] <= 0:
                    queue.append(n)
    removed.extend(sorted(dead))

    # Write the change list
    out = []
    out.append(f"# {args.title}")
    out.append(f"# Generated by scripts/eco_patch.py from {args.patched}, {args.frozen} and {args.layout}; do not edit.")
    out.append("# Lines: remove INSTANCE MASTER | add INSTANCE MASTER X Y (um) | connect INSTANCE PIN NET | chain INDEX LENGTH")
    out.append("")
    out.append(f"# Endpoints whose function changes ({len(changed)})")
    for inst, pin, target, key in endpoint_lines:
        out.append(f"#   {' '.join(str(k) for k in key)} -> {inst}/{pin}")
    touched = set()
    final_connections = [(i, p, n) for i, p, n in connections]
    final_connections += [(i, p, n) for i, p, n, key in endpoint_lines]
    final_connections += [(i, p, n) for i, p, n, note in flop_lines + stitch_lines if p != "clock domain"]
    for inst, pin, net in final_connections:
        touched.add(net)
        if inst in layout.insts and pin in layout.insts[inst][1]:
            touched.add(layout.insts[inst][1][pin])
    for inst, master, reason in removed:
        touched.update(layout.insts[inst][1].values())
    touched = {n for n in touched if not n.startswith("1'b")}
    out.append(f"# Cells removed {len(removed)}, added {len(flops) + len(new_cells)}; nets whose wiring changes {len(touched)}")
    out.append(f"# Registers added: {', '.join(added_regs) or 'none'}")
    out.append(f"# Registers of another type: {', '.join(retyped) or 'none'}")
    out.append("")
    out.append("# Removed cells")
    for inst, master, reason in removed:
        out.append(f"remove {inst} {master.replace(PREFIX, '')}  # {reason}")
    scale = units or 1000
    out.append("")
    out.append("# Added flops, scan twins of the patched netlist's flops")
    for base, entry in sorted(flops.items()):
        name, twin = entry[0], entry[1]
        x, y = position[name]
        out.append(f"add {name} {twin.replace(PREFIX, '')} {x / scale:.2f} {y / scale:.2f}  # {entry[2].replace(PREFIX, '')} in the patched netlist")
    out.append("")
    out.append("# Added gates, copied from the patched netlist; a larger size where the estimated load asks for it")
    for name, (master, source) in sorted(new_cells.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        x, y = position[name]
        note = ""
        for item in resized:
            if item[0] == name:
                note = f", {item[1].replace(PREFIX, '')} there, {item[3] * 1000:.1f} fF estimated"
        out.append(f"add {name} {master.replace(PREFIX, '')} {x / scale:.2f} {y / scale:.2f}  # {source}{note}")
    out.append("")
    out.append("# Connections of the added gates")
    for inst, pin, net in connections:
        out.append(f"connect {inst} {pin} {net}")
    out.append("")
    out.append("# Flops' clock, scan and output pins")
    final = {}
    for name, pin, net, note in flop_lines + stitch_lines:
        if pin != "clock domain":
            final[(name, pin)] = (net, note)
    written = set()
    for name, pin, net, note in flop_lines + stitch_lines:
        if pin == "clock domain":
            out.append(f"# {name}: {net} domain")
            continue
        if (name, pin) in written:
            continue
        written.add((name, pin))
        net, note = final[(name, pin)]
        if pin == "SCD" and name in scan_successor:
            source = [p for p, q in scan_successor.items() if q == name]
            note = f"scan chain {chain_of[name][0]}: after {source[0]}" if source else note
        out.append(f"connect {name} {pin} {net}" + (f"  # {note}" if note else ""))
    out.append("")
    out.append("# Endpoints to the new functions")
    for inst, pin, target, key in endpoint_lines:
        out.append(f"connect {inst} {pin} {target}")
    out.append("")
    out.append("# Scan chains after the change: chain INDEX LENGTH")
    for index in sorted(lengths, key=int):
        out.append(f"chain {index} {lengths[index]}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(flops)} flops added ({len(retyped)} retyped), "
          f"{len(new_cells)} gates added, {len(removed)} cells removed, written to {args.out}")


if __name__ == "__main__":
    main()
