import os
import re


class ViewError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


class Abstract:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise ViewError(f"{path} does not exist")
        self.path = path
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.parse(open(path).read())

    def parse(self, text):
        words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for statement in line.split(";"):
                if statement.strip():
                    words.append((number, statement.split()))
        pin = None
        in_port = False
        in_obs = False
        layer = None
        macros = 0
        for number, statement in words:
            keyword = statement[0]
            if keyword == "MACRO":
                macros += 1
                self.name = statement[1]
            elif keyword == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise ViewError(f"line {number}: SIZE not understood")
                self.size = (float(statement[1]), float(statement[3]))
            elif keyword == "PIN":
                pin = Pin(statement[1])
                self.pins[pin.name] = pin
            elif keyword == "DIRECTION" and pin:
                pin.direction = statement[1]
            elif keyword == "USE" and pin:
                pin.use = statement[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
                pin = None
            elif keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                values = statement[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise ViewError(f"line {number}: RECT not understood")
                box = tuple(float(value) for value in values)
                if in_obs:
                    self.obstructions.setdefault(layer, []).append(box)
                elif in_port and pin:
                    pin.shapes.append((layer, box))
                else:
                    raise ViewError(f"line {number}: RECT outside a port or an obstruction")
            elif keyword in ("POLYGON", "PATH", "VIA"):
                raise ViewError(f"line {number}: {keyword} shapes are not read")
            elif keyword == "END":
                if len(statement) == 1:
                    if in_port:
                        in_port = False
                    elif in_obs:
                        in_obs = False
                elif pin and statement[1] == pin.name:
                    pin = None
        if macros != 1:
            raise ViewError(f"{self.path} holds {macros} macros, not one")
        if self.size is None:
            raise ViewError(f"{self.path} gives no SIZE")


def edge_of(box, width, height, tolerance=0.0005):
    # the edge that a pin shape touches, or None
    x0, y0, x1, y1 = box
    touches = []
    if abs(y1 - height) <= tolerance:
        touches.append("north")
    if abs(y0) <= tolerance:
        touches.append("south")
    if abs(x0) <= tolerance:
        touches.append("west")
    if abs(x1 - width) <= tolerance:
        touches.append("east")
    return touches[0] if len(touches) == 1 else None


def span_along(edge, box):
    x0, y0, x1, y1 = box
    return (x0, x1) if edge in ("north", "south") else (y0, y1)


def read_pin_map(path):
    # {port: (edge, layer, low, high)} from the per-port table of the pin map
    if not os.path.isfile(path):
        raise ViewError(f"{path} does not exist")
    rows = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^``(\S+)``\s+(in|out)\s+(north|south|east|west)\s+(M\d+)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
        if not match:
            continue
        port, _, edge, layer, low, high = match.groups()
        if port in rows:
            raise ViewError(f"{path} line {number}: {port} is listed twice")
        rows[port] = (edge, layer, float(low), float(high))
    if not rows:
        raise ViewError(f"{path} has no port rows")
    return rows
