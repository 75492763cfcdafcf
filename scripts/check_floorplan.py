#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the specification
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.02
ASPECT_RATIO = 2.2
ASPECT_TOLERANCE = 0.01
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_CHANNEL = 60.0
SRAM_TOP_GRID = 6.9
SRAM_TOP_OFFSET = 0.8
SRAM_TOP_TOLERANCE = 0.05
SRAM_COLUMNS = {"u_de": 0, "u_dl": 1, "u_em": 2}
SRAM_ORIENTATIONS = {"0": "FS", "1": "N"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_CHAINS = 8
PIN_SIDES = [
    (r"rx_.*", "west"),
    (r"tx_.*", "east"),
    (r"aclk|arst_n|tdm_.*", "north"),
    (r"ref_clk|vrst_n|hclk|hresetn|hsel|hready|hwrite|haddr.*|htrans.*|hsize.*|hwdata.*"
     r"|hreadyout|hresp|hrdata.*|irq|scan_.*|test_mode", "south"),
]
SUPPLY_SIDES = {"west", "east"}
SUPPLY_LAYER = "met5"
TAP_CELLS = re.compile(r"__(tapvpwrvgnd|tap|fill|decap)_")
BUFFERS = re.compile(r"__(clk)?(buf|dlybuf|dlygate|dlymetal|bufbuf)[a-z0-9]*_[0-9]+$")
CLOCK_PASSERS = re.compile(r"__(clk)?(buf|inv|dlybuf|dlygate|dlymetal|bufinv|bufbuf)[a-z0-9]*_[0-9]+$")
CLOCK_GATES = re.compile(r"__s?dlclkp_")
FIRST_STAGE = re.compile(r"\.stage1(_reg)?\b")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"check_floorplan: {'pass' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES)\b.*?;\n(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    # A row of one site's height has no y step, so its height is the pitch between rows.
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, count_y, step_y / units))
    origins = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(origins, origins[1:])), default=0.0)
    rows = [(x0, y0, x1, y0 + count_y * (step_y if step_y > 0 else pitch)) for x0, y0, x1, count_y, step_y in rows]
    sections = def_sections(text)

    components = {}
    for item in sections.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in sections.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        body = match.group(3)
        ports = []
        for port in re.split(r"\+\s+PORT", body):
            layer = re.search(r"\+\s+LAYER\s+(\S+)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                ports.append((layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        }

    nets = {}
    routed_layers = defaultdict(set)
    for item in sections.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        body = match.group(2)
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            routed_layers[layer].add(match.group(1))

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections.get("BLOCKAGES", "")):
        blockages.append(tuple(float(v) / units for v in match.groups()))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "blockages": blockages}


class Netlist:
    """Connectivity of the DEF: drivers and loads of each net."""

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.pin_net[("PIN", pin)] = net
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.macros.get(self.master(inst), {}).get("pins", {}).get(pin, "INPUT")

    def clock_root(self, inst, pin):
        seen = set()
        while (inst, pin) not in seen:
            seen.add((inst, pin))
            net = self.pin_net.get((inst, pin))
            if net is None or net not in self.driver:
                return None
            driver = self.driver[net]
            if driver[0] == "PIN":
                return driver
            master = self.master(driver[0])
            if CLOCK_GATES.search(master):
                inst, pin = driver[0], "CLK"
            elif CLOCK_PASSERS.search(master):
                inst, pin = driver[0], "A"
            else:
                return driver
        return None

    def next_links(self, net):
        """Scan inputs and scan output ports that a net reaches through plain buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif BUFFERS.search(self.master(inst)) and pin == "A":
                    for out_pin in ("X",):
                        out_net = self.pin_net.get((inst, out_pin))
                        if out_net:
                            queue.append(out_net)
        return found


def side_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings (Tcl), a later file overriding an earlier one")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--utilization", type=float, default=100 * UTILIZATION,
                        help="utilization at the first placement, percent of the core")
    parser.add_argument("--max-die-area", type=float, help="largest die area, um2")
    parser.add_argument("--aspect-range", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="die width over height")
    args = parser.parse_args()

    check = Check()
    settings = {}
    for path in args.settings:
        print(f"check_floorplan: reading {path}")
        settings.update(read_settings(path))
    target = args.utilization / 100
    print(f"check_floorplan: reading {len(args.lef)} LEF files")
    macros = read_lefs(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    components = layout["components"]
    die = layout["die"]

    # Flow settings
    def setting(name):
        if name not in settings:
            check.expect(False, f"setting {name} is missing")
            return None
        return settings[name]

    value = setting("core_utilization")
    check.expect(value is not None and abs(float(value) - target) < 1e-6,
                 f"setting core_utilization {value} is {target:g}")
    value = setting("aspect_ratio")
    check.expect(value is not None and abs(float(value) - ASPECT_RATIO) < 1e-6,
                 f"setting aspect_ratio {value} is {ASPECT_RATIO}")
    value = setting("sram_channel_min")
    check.expect(value is not None and float(value) >= SRAM_CHANNEL,
                 f"setting sram_channel_min {value} is at least {SRAM_CHANNEL}")
    value = setting("signal_layers")
    check.expect(value == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
                 f"setting signal_layers {value} is {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    value = setting("scan_chain_count")
    check.expect(value is not None and int(value) == SCAN_CHAINS, f"setting scan_chain_count {value} is {SCAN_CHAINS}")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"die {width:.2f} x {height:.2f} um is {ASPECT_RATIO}:1 west to east ({width / height:.3f})")
    if args.max_die_area is not None:
        check.expect(width * height <= args.max_die_area,
                     f"die area {width * height:.0f} um2 is at most {args.max_die_area:.0f} um2")
    if args.aspect_range is not None:
        low, high = args.aspect_range
        check.expect(low <= width / height <= high, f"die width over height {width / height:.3f} is {low} to {high}")
    check.expect(len(layout["rows"]) > 0, f"{len(layout['rows'])} rows")
    if not layout["rows"]:
        return check.failures
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[3] for r in layout["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    cell_area = 0.0
    sram_area = 0.0
    unplaced = 0
    for name, component in components.items():
        if component["master"] not in macros:
            check.expect(False, f"{name}: master {component['master']} not in the LEF files")
            continue
        size = macros[component["master"]]["size"]
        if component["status"] == "UNPLACED":
            unplaced += 1
        if component["master"] == SRAM_MASTER:
            sram_area += size[0] * size[1]
        elif not TAP_CELLS.search(component["master"]):
            cell_area += size[0] * size[1]
    utilization = (cell_area + sram_area) / core_area
    check.expect(unplaced == 0, f"{unplaced} unplaced instances")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, "
                 f"core {core_area:.0f} um2) within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # SRAM placement
    sram_size = macros.get(SRAM_MASTER, {}).get("size", (0.0, 0.0))
    srams = {}
    for name, component in components.items():
        if component["master"] != SRAM_MASTER:
            continue
        box = (component["x"] or 0.0, component["y"] or 0.0,
               (component["x"] or 0.0) + sram_size[0], (component["y"] or 0.0) + sram_size[1])
        srams[name] = box
        match = re.search(r"(u_de|u_dl|u_em)([01])\.macro$", name)
        check.expect(match is not None, f"SRAM {name} is named for a column and row")
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"SRAM {name} is fixed ({component['status']})")
        if match:
            expected = SRAM_ORIENTATIONS[match.group(2)]
            check.expect(component["orient"] == expected, f"SRAM {name} orientation {component['orient']} is {expected}")
        edges = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        for side, gap in edges.items():
            check.expect(gap >= SRAM_CHANNEL, f"SRAM {name} is {gap:.2f} um from the core's {side} edge")
        top_offset = (box[3] - SRAM_TOP_OFFSET) % SRAM_TOP_GRID
        top_offset = min(top_offset, SRAM_TOP_GRID - top_offset)
        check.expect(top_offset <= SRAM_TOP_TOLERANCE,
                     f"SRAM {name} top edge {box[3]:.2f} um is {SRAM_TOP_OFFSET} um above a multiple of {SRAM_TOP_GRID} um")
    check.expect(len(srams) == 6, f"{len(srams)} SRAMs")
    names = sorted(srams)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = srams[first], srams[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            check.expect(max(gap_x, gap_y) >= SRAM_CHANNEL,
                         f"SRAMs {first} and {second} are {max(gap_x, gap_y):.2f} um apart")
    for name, box in srams.items():
        match = re.search(r"(u_de|u_dl|u_em)([01])\.macro$", name)
        if not match:
            continue
        for other, other_box in srams.items():
            other_match = re.search(r"(u_de|u_dl|u_em)([01])\.macro$", other)
            if not other_match or other == name:
                continue
            if SRAM_COLUMNS[match.group(1)] < SRAM_COLUMNS[other_match.group(1)]:
                check.expect(box[2] < other_box[0], f"SRAM {name} lies west of {other}")
            if match.group(1) == other_match.group(1) and match.group(2) == "0" and other_match.group(2) == "1":
                check.expect(box[1] > other_box[3], f"SRAM {name} lies north of {other}")
    channel_blockages = 0
    for first in names:
        for second in names:
            a, b = srams[first], srams[second]
            if a[2] < b[0] and abs(a[1] - b[1]) < 1.0:
                covered = any(x0 >= a[2] - 1.0 and x1 <= b[0] + 1.0 and y0 <= a[1] + 1.0 and y1 >= a[3] - 1.0
                              for x0, y0, x1, y1 in layout["blockages"])
                nearest = min((o for o in names if srams[o][0] > a[2] and abs(srams[o][1] - a[1]) < 1.0),
                              key=lambda o: srams[o][0])
                if nearest == second:
                    channel_blockages += 1
                    check.expect(covered, f"channel between {first} and {second} has a soft blockage")
    check.expect(channel_blockages == 4, f"{channel_blockages} channels between SRAM columns")

    # Pin sides
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            sides = {side_of(x, y, die) for _, x, y in pin["ports"]}
            layers = {layer for layer, _, _ in pin["ports"]}
            check.expect(bool(pin["ports"]) and sides <= SUPPLY_SIDES and layers == {SUPPLY_LAYER},
                         f"supply pin {name}: {len(pin['ports'])} shapes on {sorted(layers)} at {sorted(sides)}")
            continue
        if not pin["ports"]:
            check.expect(False, f"pin {name} is not placed")
            continue
        layer, x, y = pin["ports"][0]
        expected = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        side = side_of(x, y, die)
        if expected is None:
            check.expect(False, f"pin {name} has no side in the plan")
        elif side != expected:
            check.expect(False, f"pin {name} is on the {side} edge, not the {expected}")
        if layer not in SIGNAL_LAYERS:
            check.expect(False, f"pin {name} is on {layer}")
    print(f"check_floorplan: {len(layout['pins'])} pins looked at")
    # ref_clk is in line with the channel beside DL1 that the settings name (west unless given)
    ref_clk = layout["pins"].get("ref_clk")
    channel = settings.get("ref_clk_channel", "west")
    if channel not in ("west", "east"):
        check.expect(False, f"setting ref_clk_channel {channel} is west or east")
    pair = (("u_deembed_fifo.u_de1.macro", "u_video_delay_line.u_dl1.macro") if channel == "west"
            else ("u_video_delay_line.u_dl1.macro", "u_embed_fifo.u_em1.macro"))
    west_of, east_of = srams.get(pair[0]), srams.get(pair[1])
    if ref_clk and ref_clk["ports"] and west_of and east_of:
        x = ref_clk["ports"][0][1]
        check.expect(west_of[2] < x < east_of[0], f"ref_clk at x {x:.2f} um lies in the channel {channel} of DL1")
    else:
        check.expect(False, f"ref_clk and the SRAMs {pair[0]} and {pair[1]} are found")

    # Routing layers
    high = sorted(layer for layer, routed in layout["routed_layers"].items() if layer not in SIGNAL_LAYERS and routed)
    check.expect(not high, f"signal nets routed only on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} {high or ''}")

    # Scan chains
    netlist = Netlist(layout, macros)
    scan_flops = {name for name, c in components.items() if "SCD" in macros.get(c["master"], {}).get("pins", {})}
    chained = {}
    chains = 0
    for bit in range(SCAN_CHAINS):
        port = f"scan_in[{bit}]"
        net = netlist.pin_net.get(("PIN", port))
        if net is None:
            check.expect(False, f"{port} drives no net")
            continue
        chain = []
        end = None
        while True:
            links = netlist.next_links(net)
            if len(links) != 1:
                check.expect(False, f"chain from {port} forks or stops after {len(chain)} flops ({len(links)} links)")
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in chained or inst in chain:
                check.expect(False, f"chain from {port} meets {inst} twice")
                break
            chain.append(inst)
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                check.expect(False, f"chain from {port} stops at {inst}, whose Q drives nothing")
                break
        if end is None:
            continue
        chains += 1
        for inst in chain:
            chained[inst] = bit
        roots = {netlist.clock_root(inst, "CLK_N" if "CLK_N" in macros[netlist.master(inst)]["pins"] else "CLK")
                 for inst in chain}
        check.expect(end.startswith("scan_out["), f"chain from {port} ends at {end}")
        check.expect(len(roots) == 1, f"chain {port} -> {end}: {len(chain)} flops on {len(roots)} clock root(s)")
        check.expect(bool(chain) and not FIRST_STAGE.search(chain[-1]),
                     f"chain {port} ends on {chain[-1] if chain else 'nothing'}, no synchronizer first stage")
    check.expect(chains == SCAN_CHAINS, f"{chains} chains stitched")
    missing = sorted(scan_flops - set(chained))
    check.expect(not missing, f"{len(scan_flops)} scan flops on a chain{', not ' + ', '.join(missing[:5]) if missing else ''}")

    return check.failures


if __name__ == "__main__":
    try:
        failures = main()
    except (OSError, ValueError, KeyError, AttributeError, StopIteration) as error:
        print(f"check_floorplan: FAIL the check could not run: {error!r}")
        sys.exit(1)
    if failures:
        print(f"check_floorplan: {failures} failures")
        sys.exit(1)
    print("check_floorplan: PASS")
