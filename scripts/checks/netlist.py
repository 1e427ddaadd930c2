import glob
import os
import re


class CheckError(Exception):
    pass


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    return os.path.join(home, "platforms", "asap7")


def default_lefs():
    lef = os.path.join(platform_dir(), "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    names += [f"{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x21")]
    return [os.path.join(lef, name) for name in names]


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}

    def buses(self):
        widths = {}
        for pin in self.pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                widths.setdefault(match.group(1), []).append(int(match.group(2)))
        return {base: sorted(indices, reverse=True) for base, indices in widths.items()}


class Library:
    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            self.read(path)
        self.bus_bits = {name: master.buses() for name, master in self.masters.items()}

    def read(self, path):
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                self.masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
        if not self.masters:
            raise CheckError(f"{path} defines no cell")

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"cell {name} is in none of the LEF files")
        return self.masters[name]


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", escaped)
            yield "name", escaped if plain else "\\" + escaped, match.start()
        elif name is not None:
            yield "name", name, match.start()
        elif constant is not None:
            yield "constant", constant, match.start()
        elif number is not None:
            yield "number", number, match.start()
        else:
            yield "symbol", symbol, match.start()


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit.lower()}" for bit in bits]


def reference(name):
    return name + " " if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    @property
    def plain(self):
        return self.name.lstrip("\\")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.text = read_text(path)
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.connect()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, offset, message):
        raise CheckError(f"{self.path}:{self.line_of(offset)}: {message}")

    def parse(self):
        statement = []
        modules = 0
        for token in tokens(self.text):
            if token[0] == "name" and token[1] == "endmodule" and not statement:
                continue
            statement.append(token)
            if token[1] == ";" and token[0] == "symbol":
                if statement[0][1] == "module":
                    modules += 1
                    if modules > 1:
                        self.fail(statement[0][2], "a second module; the checks read flat netlists only")
                self.statement(statement)
                statement = []
        if statement:
            self.fail(statement[0][2], "the netlist ends inside a statement")
        if self.name is None:
            raise CheckError(f"{self.path} holds no module")

    def statement(self, words):
        head = words[0][1]
        if head == "module":
            self.name = words[1][1]
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(words)
        elif head == "assign":
            self.assign(words)
        elif words[0][0] == "name" and len(words) > 3 and words[1][0] == "name" and words[2][1] == "(":
            self.instance(words)
        else:
            self.fail(words[0][2], f"a statement that the checks do not read, starting with '{head}'")

    def declaration(self, words):
        position = 1
        bits = None
        if words[position][1] == "[":
            if len(words) < position + 5 or words[position + 2][1] != ":" or words[position + 4][1] != "]":
                self.fail(words[0][2], "a range that the checks do not read")
            high, low = int(words[position + 1][1]), int(words[position + 3][1])
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            position += 5
        for kind, value, offset in words[position:-1]:
            if kind == "symbol" and value == ",":
                continue
            if kind != "name":
                self.fail(offset, f"unexpected '{value}' in a declaration")
            if bits is not None:
                self.ranges[value] = bits
            if words[0][1] != "wire":
                names = [f"{value}[{bit}]" for bit in bits] if bits is not None else [value]
                for name in names:
                    self.ports[name] = words[0][1]

    def expression(self, words, offset):
        if not words:
            return []
        if words[0][1] == "{":
            if words[-1][1] != "}":
                self.fail(offset, "an unclosed concatenation")
            bits = []
            part = []
            for word in words[1:-1] + [("symbol", ",", offset)]:
                if word[1] == "," and word[0] == "symbol":
                    bits += self.expression(part, offset)
                    part = []
                else:
                    part.append(word)
            return bits
        if words[0][0] == "constant":
            return constant_bits(words[0][1])
        if words[0][0] != "name":
            self.fail(offset, f"unexpected '{words[0][1]}' in a connection")
        name = words[0][1]
        if len(words) == 1:
            return [f"{name}[{bit}]" for bit in self.ranges[name]] if name in self.ranges else [name]
        values = [word[1] for word in words[1:]]
        if len(values) == 3 and values[0] == "[" and values[2] == "]":
            return [f"{name}[{values[1]}]"]
        if len(values) == 5 and values[0] == "[" and values[2] == ":" and values[4] == "]":
            high, low = int(values[1]), int(values[3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.fail(offset, f"a connection to {name} that the checks do not read")

    def assign(self, words):
        if "=" not in [word[1] for word in words]:
            self.fail(words[0][2], "an assign without '='")
        split = [word[1] for word in words].index("=")
        left = self.expression(words[1:split], words[0][2])
        right = self.expression(words[split + 1:-1], words[0][2])
        if len(left) != len(right):
            self.fail(words[0][2], "an assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, words):
        cell, name, offset = words[0][1], words[1][1], words[0][2]
        master = self.library.master(cell)
        buses = self.library.bus_bits[cell]
        body = words[3:-2]
        if words[-2][1] != ")":
            self.fail(offset, f"instance {name} does not close its connections")
        pins = {}
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                self.fail(offset, f"instance {name} has a connection that is not by name")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if end == len(body):
                    self.fail(offset, f"instance {name} does not close its connection to {pin}")
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[position + 3:end], offset)
            if pin in buses:
                if bits and len(bits) != len(buses[pin]):
                    self.fail(offset, f"{name}.{pin} has {len(bits)} bits, its cell {len(buses[pin])}")
                for index, bit in zip(buses[pin], bits):
                    pins[f"{pin}[{index}]"] = bit
            elif pin in master.pins:
                if len(bits) > 1:
                    self.fail(offset, f"{name}.{pin} is one bit wide and gets {len(bits)}")
                if bits:
                    pins[pin] = bits[0]
            else:
                self.fail(offset, f"{cell} has no pin {pin}")
            position = end + 1
        if name in self.instances:
            self.fail(offset, f"a second instance named {name}")
        self.instances[name] = Instance(cell, name, pins)

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance in self.instances.values():
            master = self.library.masters[instance.cell]
            for pin, net in list(instance.pins.items()):
                net = self.canonical(net)
                instance.pins[pin] = net
                if master.pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise CheckError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.library.masters[instance.cell]


def find_inputs(patterns):
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise CheckError(f"cannot read {pattern}: no such file")
        paths += matches
    return paths
