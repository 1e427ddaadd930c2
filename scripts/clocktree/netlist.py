import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hotspot"))
from power_map import COLUMNS, COMPONENT, NUMBER, Failure, read_sizes  # noqa: E402

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PORT = re.compile(r"- (\S+) \+ NET (\S+) (?:\+ SPECIAL )?\+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU) ")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS", "GCELLGRID",
          "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
            "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "FILLS", "SLOTS", "STYLES"}
READ = ("VIAS", "COMPONENTS", "PINS", "NETS")


class Net:
    __slots__ = ("name", "use", "pins", "wire", "vias", "line")

    def __init__(self, name, line):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.wire = {}
        self.vias = 0
        self.line = line


class Design:
    """Instances, ports and nets of a DEF, with pin directions from the cell and macro LEFs."""

    def __init__(self, def_path, lef_dir):
        self.path = def_path
        self.masters, self.vias = read_lefs(lef_dir)
        self.sizes = read_sizes(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))))
        self.units = self.die = None
        self.components, self.ports, self.nets = {}, {}, {}
        self.layers = {f"M{index}" for index in range(1, 10)} | {"Pad"}
        self.read()
        self.connect()

    def fail(self, number, text):
        raise Failure(f"{self.path} line {number} not understood: {text[:200]}")

    def read(self):
        declared, section, parts, first = {}, None, [], 0
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
                    elif words[0] in SECTIONS:
                        section = words[0]
                        if section in READ:
                            declared[section] = int(words[1])
                    elif words[0] not in HEADER and words != ["END", "DESIGN"]:
                        self.fail(number, line.strip())
                    continue
                if words == ["END", section]:
                    if parts:
                        self.fail(first, " ".join(parts))
                    section = None
                    continue
                if section not in READ:
                    continue
                if not parts:
                    first = number
                parts.append(line.strip())
                if not parts[-1].endswith(";"):
                    continue
                statement = " ".join(parts)
                parts = []
                if section == "VIAS":
                    self.vias.add(statement.split()[1])
                elif section == "COMPONENTS":
                    found = COMPONENT.match(statement)
                    if not found:
                        self.fail(first, statement)
                    name, cell, x, y, orient = found.groups()
                    self.components[unescape(name)] = [cell, int(x), int(y), orient]
                elif section == "PINS":
                    found = PORT.match(statement)
                    if not found:
                        self.fail(first, statement)
                    self.ports[unescape(found.group(1))] = (unescape(found.group(2)), found.group(3), statement)
                else:
                    try:
                        self.read_net(statement, first)
                    except (IndexError, ValueError):
                        self.fail(first, statement)
        if section is not None or parts:
            raise Failure(f"{self.path}: ends inside the {section} section")
        if self.units is None or self.die is None or len(self.die) != 4:
            raise Failure(f"{self.path}: no UNITS or DIEAREA")
        for section, table in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.nets)):
            if section not in declared:
                raise Failure(f"{self.path}: no {section} section")
            if declared[section] != len(table):
                raise Failure(f"{self.path}: {section} declares {declared[section]}, {len(table)} read")

    def read_net(self, statement, number):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            self.fail(number, statement)
        net = Net(unescape(words[1]), number)
        if net.name in self.nets:
            raise Failure(f"{self.path} line {number}: net {net.name} given twice")
        index, end = 2, len(words) - 1
        while index < end and words[index] == "(":
            if index + 3 >= end or words[index + 3] != ")":
                self.fail(number, statement)
            instance, pin = words[index + 1], words[index + 2]
            net.pins.append(("PIN" if instance == "PIN" else unescape(instance), unescape(pin)))
            index += 4
        while index < end:
            if words[index] != "+" or index + 1 >= end:
                self.fail(number, statement)
            keyword = words[index + 1]
            if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT") and index + 2 < end:
                if keyword == "USE":
                    net.use = words[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED"):
                index = self.read_wiring(net, words, index + 2, end, number, statement)
            else:
                self.fail(number, statement)
        self.nets[net.name] = net

    def read_wiring(self, net, words, index, end, number, statement):
        # a via ends its path
        while True:
            layer = words[index] if index < end else None
            if layer not in self.layers:
                self.fail(number, statement)
            index += 1
            if words[index] == "TAPER":
                index += 1
            elif words[index] in ("TAPERRULE", "STYLE"):
                index += 2
            last = None
            while index < end and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    close = index + 3 if words[index + 3] == ")" else index + 4
                    values = words[index + 1:index + 3]
                    if words[close] != ")" or any(value != "*" and not NUMBER.match(value) for value in values):
                        self.fail(number, statement)
                    if close == index + 4 and not words[index + 3].isdigit():
                        self.fail(number, statement)
                    if last is None and "*" in values:
                        self.fail(number, statement)
                    point = tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(values))
                    if last is not None:
                        if point[0] != last[0] and point[1] != last[1]:
                            self.fail(number, statement)
                        net.wire[layer] = net.wire.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point
                    index = close + 1
                elif word == "MASK" and words[index + 1].isdigit():
                    index += 2
                elif word == "RECT" and last is not None:
                    if words[index + 1] != "(" or words[index + 6] != ")" or \
                            not all(NUMBER.match(value) for value in words[index + 2:index + 6]):
                        self.fail(number, statement)
                    index += 7
                elif word in self.vias and last is not None:
                    net.vias += 1
                    index += 2 if index + 1 < end and words[index + 1] in ORIENTS else 1
                    if index < end and words[index] not in ("NEW", "+"):
                        self.fail(number, statement)
                else:
                    self.fail(number, statement)
            if index >= end or words[index] == "+":
                return index
            index += 1

    def connect(self):
        self.driver, self.loads, self.net_of = {}, {}, {}
        for net in self.nets.values():
            drivers, loads = [], []
            for instance, pin in net.pins:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise Failure(f"{self.path} line {net.line}: net {net.name} names port {pin}, which PINS lacks")
                    (drivers if self.ports[pin][1] == "INPUT" else loads).append((instance, pin))
                    continue
                direction = self.direction(instance, pin, net)
                (drivers if direction == "OUTPUT" else loads).append((instance, pin))
                self.net_of[(instance, pin)] = net.name
            if len(drivers) > 1:
                raise Failure(f"net {net.name} has {len(drivers)} drivers: {drivers}")
            self.driver[net.name] = drivers[0] if drivers else None
            self.loads[net.name] = loads

    def direction(self, instance, pin, net):
        if instance not in self.components:
            raise Failure(f"{self.path} line {net.line}: net {net.name} names instance {instance}, "
                          "which COMPONENTS lacks")
        cell = self.components[instance][0]
        if cell not in self.masters:
            raise Failure(f"no LEF for {cell} ({instance})")
        if pin not in self.masters[cell]:
            raise Failure(f"{cell} has no pin {pin} in its LEF ({instance}, net {net.name})")
        direction = self.masters[cell][pin][0]
        if direction not in ("INPUT", "OUTPUT"):
            raise Failure(f"pin {pin} of {cell} is {direction} ({instance}, net {net.name})")
        return direction

    def centre(self, instance):
        # microns from the die's lower-left corner
        if instance == "PIN":
            raise Failure("a port has no instance centre")
        cell, x, y, orient = self.components[instance]
        if cell not in self.sizes:
            raise Failure(f"no LEF size for {cell} ({instance})")
        width, height = self.sizes[cell] if orient in ("N", "S", "FN", "FS") else self.sizes[cell][::-1]
        return (x - self.die[0]) / self.units + width / 2, (y - self.die[1]) / self.units + height / 2

    def port_location(self, port):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", self.ports[port][2])
        if not found:
            raise Failure(f"{self.path}: port {port} is not placed")
        return (int(found.group(1)) - self.die[0]) / self.units, (int(found.group(2)) - self.die[1]) / self.units

    def location(self, instance, pin):
        return self.port_location(pin) if instance == "PIN" else self.centre(instance)

    def output_net(self, instance):
        cell = self.components[instance][0]
        outputs = [pin for pin, (direction, _) in self.masters[cell].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise Failure(f"{instance} ({cell}) has {len(outputs)} outputs in its LEF")
        return self.net_of.get((instance, outputs[0]))

    def is_flop(self, cell):
        pins = self.masters.get(cell, {})
        return not cell.startswith("ICG") and pins.get("CLK", ("", ""))[1] == "CLOCK"


def unescape(name):
    return name.replace("\\", "")


def is_macro(cell):
    return cell.startswith(MACRO_PREFIXES)


def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Failure(f"no LEF in {lef_dir}")
    masters, vias = {}, set()
    for path in paths:
        macro = pin = None
        pins = {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and macro is None and len(words) >= 2:
                vias.add(words[1])
            elif words[0] == "MACRO":
                macro, pins = words[1], {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL"]
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
            elif macro and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                found = {name: tuple(value) for name, value in pins.items()}
                if macro in masters and masters[macro] != found:
                    raise Failure(f"{path}: {macro} has other pins than in an earlier LEF")
                masters[macro] = found
                macro = None
    return masters, vias


def read_table(path):
    table = {}
    with open(path) as source:
        lines = enumerate(source, 1)
        number, line = next(lines, (1, ""))
        while line.startswith("#"):
            number, line = next(lines, (number + 1, ""))
        if line.split() != COLUMNS:
            raise Failure(f"{path} line {number}: header is not {' '.join(COLUMNS)}")
        for number, line in lines:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or not all(NUMBER.match(word) for word in words[2:]):
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            if words[0] in table:
                raise Failure(f"{path} line {number}: {words[0]} listed twice")
            table[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[5]))
    if not table:
        raise Failure(f"{path} lists no instance")
    return table
