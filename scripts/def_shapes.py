"""Die, pins and supply straps of a DEF"""

import re
from pathlib import Path

# DEF orientation to a transform of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class Layout:
    """Shapes in database units, as (x0, y0, x1, y1) with x0 < x1 and y0 < y1"""

    def __init__(self, path):
        self.text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        self.pins = self.read_pins()
        self.straps = self.read_straps()

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return match.group(1)

    def read_pins(self):
        """Each pin's direction, use and shapes as (layer, rectangle)"""
        pins = {}
        for item in self.section("PINS").split(";"):
            head = re.match(r"\s*- (\S+) \+ NET (\S+)", item)
            if not head:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            use = re.search(r"\+ USE (\w+)", item)
            shapes = []
            for port in re.split(r"\+ PORT\b", item):
                layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if layers and not place:
                    raise ValueError(f"pin {head.group(1)} has a shape without a place")
                for layer, *corners in layers:
                    x0, y0, x1, y1 = (int(value) for value in corners)
                    turn = ORIENTATIONS[place.group(3)]
                    px, py = int(place.group(1)), int(place.group(2))
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
            pins[head.group(1)] = {
                "net": head.group(2),
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }
        return pins

    def read_straps(self):
        """Straight supply wires with a width, per net, as (layer, rectangle)"""
        straps = {}
        for item in self.section("SPECIALNETS").split(";"):
            head = re.match(r"\s*- (\S+)", item)
            if not head:
                continue
            shapes = []
            for segment in re.split(r"\b(?:ROUTED|NEW) ", item)[1:]:
                layer, width = segment.split()[:2]
                width = int(width)
                if width == 0:
                    continue
                wire = re.match(r"\S+ \d+(?: \+ \w+ \w+)* \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$", segment)
                if not wire:
                    raise ValueError(f"net {head.group(1)}: unread wire '{segment.strip()}'")
                x0, y0, x1, y1 = wire.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = width // 2
                if y0 == y1:
                    shapes.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                elif x0 == x1:
                    shapes.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                else:
                    raise ValueError(f"net {head.group(1)}: a diagonal wire on {layer}")
            straps[head.group(1)] = shapes
        return straps
