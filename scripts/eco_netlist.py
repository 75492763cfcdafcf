"""Gate-level netlists for functional ECOs: reading, cell functions and random simulation"""

import re
import zlib
from pathlib import Path

import numpy as np

from liberty import read_liberty

WORDS = 4096


class NetlistError(ValueError):
    pass


# Flat gate-level Verilog
# One module, port declarations with optional ranges, wires, and cell instances with named
# connections. Escaped names end at white space.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    def __init__(self):
        self.top = ""
        self.ports = {}
        self.port_order = []
        self.insts = {}

    def net_pins(self):
        """net -> [(instance, pin)]"""
        pins = {}
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                pins.setdefault(net, []).append((name, pin))
        return pins


def _name(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    text = Path(path).read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("//")]
    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise NetlistError(f"{path}: expected '{value}' at token {index}, found '{tokens[index]}'")
        index += 1

    def read_net():
        nonlocal index
        token = tokens[index]
        index += 1
        if re.fullmatch(r"\d+'[bh].*", token):
            value = token.split("'")[1][1:]
            if value not in ("0", "1"):
                raise NetlistError(f"{path}: constant {token} is not 0 or 1")
            return "1'b" + value
        name = _name(token)
        if tokens[index] == "[" and not token.startswith("\\"):
            bit = tokens[index + 1]
            expect_close = tokens[index + 2]
            if expect_close != "]":
                raise NetlistError(f"{path}: part select on {name} is not read")
            index += 3
            return f"{name}[{bit}]"
        return name

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            netlist.top = _name(tokens[index + 1])
            index = tokens.index(";", index) + 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            while True:
                name = _name(tokens[index])
                index += 1
                if token != "wire":
                    bits = [name] if width is None else [f"{name}[{b}]" for b in range(min(width), max(width) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = token
                        netlist.port_order.append(bit)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif token == "endmodule":
            index += 1
        elif token == "assign":
            raise NetlistError(f"{path}: assign statements are not read")
        else:
            cell = token
            name = _name(tokens[index + 1])
            index += 2
            expect("(")
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    index += 1
                    nets = []
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        nets.append(read_net())
                    index += 1
                    for position, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - position}]"] = net
                else:
                    connections[pin] = read_net()
                expect(")")
            expect(")")
            expect(";")
            if name in netlist.insts:
                raise NetlistError(f"{path}: instance {name} twice")
            netlist.insts[name] = (cell, connections)
    if not netlist.insts:
        raise NetlistError(f"{path}: no instance read")
    return netlist


# Cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()
        self.area = 0.0
        self.pin_cap = {}
        self.max_cap = {}


def _compile(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if not re.fullmatch(r"[\sv\[\]'\w&|^~()]*", expression):
        raise NetlistError(f"function '{function}' is not read")
    return compile(expression, function, "eval")


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(Path(path).read_text(), str(path))
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group.name)
                cell.area = float(group.attributes.get("area", 0))
                cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable")
                                       or "clock_gating_integrated_cell" in group.attributes)
                pins = list(group.find("pin"))
                if group.find("bus") or group.find("memory"):
                    cell.sequential = True
                for bus in group.find("bus"):
                    if bus.attributes.get("direction") == "output":
                        cell.outputs[bus.name] = None
                for pin in pins:
                    direction = pin.attributes.get("direction")
                    if pin.attributes.get("clock") == "true":
                        cell.clock_pins.add(pin.name)
                    if "capacitance" in pin.attributes:
                        cell.pin_cap[pin.name] = float(pin.attributes["capacitance"])
                    if "max_capacitance" in pin.attributes:
                        cell.max_cap[pin.name] = float(pin.attributes["max_capacitance"])
                    if direction == "input":
                        cell.inputs.append(pin.name)
                    elif direction == "output":
                        function = pin.attributes.get("function")
                        cell.outputs[pin.name] = _compile(function) if function else None
                if any(code is None for code in cell.outputs.values()):
                    cell.sequential = True
                cells[cell.name] = cell
    return cells


def is_sequential(cells, master):
    cell = cells.get(master)
    return cell is None or cell.sequential


def register_base(name):
    """A register's name without the synthesis suffix ($_DFF...), as both netlists share it"""
    return name.split("$")[0]


def leaf_key(netlist, cells, net, driver):
    """Key of a net that starts a cone, or None for a combinational net"""
    if net in ("1'b0", "1'b1"):
        return ("const", net)
    if driver is None:
        if netlist.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)
    inst, pin = driver
    master = netlist.insts[inst][0]
    if is_sequential(cells, master):
        return ("reg", register_base(inst), pin)
    cell = cells[master]
    if not cell.inputs:
        return ("const", "1'b1" if cell.outputs.get(pin) and "HI" in pin else "1'b0")
    return None


def drivers(netlist, cells):
    found = {}
    for name, (master, connections) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            raise NetlistError(f"{name}: no cell {master} in the libraries")
        for pin, net in connections.items():
            if pin in cell.outputs or re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                if net in found:
                    raise NetlistError(f"net {net} has two drivers")
                found[net] = (name, pin)
    return found


def leaf_values(key):
    """Random words of a leaf, the same in every netlist"""
    if key[0] == "const":
        return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF if key[1] == "1'b1" else 0), dtype=np.uint64)
    seed = zlib.crc32(repr(key).encode())
    return np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)


def simulate(netlist, cells):
    """Values of every net under random leaves, and each net's leaf key or None"""
    driver = drivers(netlist, cells)
    values = {}
    keys = {}
    pending = {}
    readers = {}
    for name, (master, connections) in netlist.insts.items():
        if is_sequential(cells, master):
            continue
        cell = cells[master]
        inputs = [connections[pin] for pin in cell.inputs if pin in connections]
        pending[name] = len(set(inputs))
        for net in set(inputs):
            readers.setdefault(net, []).append(name)
    all_nets = set(driver) | {net for _, c in netlist.insts.values() for net in c.values()} | set(netlist.ports)
    ready = []
    for net in all_nets:
        key = leaf_key(netlist, cells, net, driver.get(net))
        if key is not None:
            keys[net] = key
            values[net] = leaf_values(key)
            ready.append(net)
    queue = list(ready)
    while queue:
        net = queue.pop()
        for name in readers.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                master, connections = netlist.insts[name]
                cell = cells[master]
                v = {pin: values[connections[pin]] for pin in cell.inputs if pin in connections}
                for pin, code in cell.outputs.items():
                    if pin in connections:
                        out = connections[pin]
                        values[out] = np.asarray(eval(code, {}, {"v": v}), dtype=np.uint64)
                        keys[out] = None
                        queue.append(out)
    loops = [name for name, count in pending.items() if count > 0]
    if loops:
        raise NetlistError(f"{len(loops)} gates on a combinational loop or undriven input, such as {loops[:3]}")
    return values, keys, driver
