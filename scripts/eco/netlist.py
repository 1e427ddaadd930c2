"""Flat gate netlists: reading, pin directions from Liberty, and cone signatures."""

import gzip
import hashlib
import re


def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def _name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(');') + 2:]
        for match in re.finditer(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', body, re.M):
            kind, width, names = match.groups()
            for name in names.split(','):
                name = _name(name)
                if width:
                    high, low = (int(x) for x in re.findall(r'\d+', width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = kind
                else:
                    self.ports[name] = kind
        if re.search(r'^\s*assign\s', body, re.M):
            raise ValueError(f'{path}: continuous assignments are not read')
        cell_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        pin_re = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)')
        for match in cell_re.finditer(body):
            master, name, pins = match.groups()
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            connections = {}
            for pin, net in pin_re.findall(pins):
                if net.startswith('{'):
                    bits = [_name(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f'{pin}[{index}]'] = bit
                elif net:
                    connections[pin] = _name(net)
            self.cells[_name(name)] = (master, connections)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise ValueError(f'{path}: no Liberty cell {master} for {name}')
            for pin, net in connections.items():
                if pins.get(pin, pins.get(pin.split('[')[0])) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver.setdefault(port, ('<port>', port))


def is_combinational(master):
    return not re.match(r'(DFF|SDF|ICG|DHL|DLL|ASYNC|fake|TIE)', master)


TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}


def cell_function(master):
    """The logic function of a kit cell, without its drive strength and threshold flavour."""
    return re.sub(r'x\d*p?\d*f?$', '', master.split('_ASAP7')[0])


def signatures(netlist, sequential_name=None):
    """A hash for each net: ports, state outputs and constants by name, gates by type and inputs."""
    sequential_name = sequential_name or (lambda cell, pin: f'{cell}/{pin}')
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        if net in ('1\'b0', '1\'h0', '1\'b1', '1\'h1'):
            return 'const:' + net[-1]
        driver = netlist.driver.get(net)
        if driver is None:
            memo[net] = 'undriven:' + net
            return memo[net]
        cell, pin = driver
        if cell == '<port>':
            memo[net] = 'port:' + pin
            return memo[net]
        master, connections = netlist.cells[cell]
        if master.startswith('TIEHI'):
            memo[net] = 'const:1'
            return memo[net]
        if master.startswith('TIELO'):
            memo[net] = 'const:0'
            return memo[net]
        if not is_combinational(master):
            memo[net] = 'state:' + sequential_name(cell, pin)
            return memo[net]
        function = cell_function(master)
        if function in TRANSPARENT or function == 'INV':
            input_pin = [p for p in connections if netlist.directions[master].get(p) != 'output'][0]
            inner = connections[input_pin]
            if function == 'INV':
                inner_driver = netlist.driver.get(inner)
                if inner_driver is None or inner_driver[0] == '<port>' or \
                        cell_function(netlist.cells[inner_driver[0]][0]) != 'INV':
                    inner = None
                else:
                    inner_master, inner_connections = netlist.cells[inner_driver[0]]
                    inner = [net for pin, net in inner_connections.items()
                             if netlist.directions[inner_master].get(pin) != 'output'][0]
            if inner is not None:
                memo[net] = signature(inner)
                return memo[net]
        memo[net] = None
        parts = [function, pin]
        for input_pin in sorted(connections):
            if netlist.directions[master].get(input_pin) == 'output':
                continue
            parts.append(input_pin + '=' + signature(connections[input_pin]))
        memo[net] = hashlib.sha1('|'.join(parts).encode()).hexdigest()[:16]
        return memo[net]

    import sys
    sys.setrecursionlimit(100000)
    return signature
