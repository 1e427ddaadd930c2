#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from pathlib import Path


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text near: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError("the Liberty text ends inside a group")
        position += 1
        return stream[position - 1]

    def parse_body(group):
        nonlocal position
        while True:
            kind, value = take()
            if kind == "symbol" and value == "}":
                return
            if kind != "word":
                raise ValueError(f"unexpected '{value}' in group {group.kind}")
            name = value
            kind, value = take()
            if value == ":":
                words = []
                while True:
                    kind, value = take()
                    if value == ";":
                        break
                    if kind == "symbol" and value == "}":
                        position -= 1
                        break
                    words.append(value)
                group.attributes[name] = " ".join(words)
            elif value == "(":
                args = []
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(value)
                if position < len(stream) and stream[position] == ("symbol", "{"):
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ("symbol", ";"):
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected '{value}' after {name}")

    kind, value = take()
    if value != "library":
        raise ValueError("the file does not start with a library group")
    if take()[1] != "(":
        raise ValueError("the library group has no name")
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    if take()[1] != "{":
        raise ValueError("the library group does not open")
    library = Group("library", args)
    parse_body(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        if group.name() == "scalar":
            self.variables, self.axes = [], []
        elif template is None:
            raise ValueError(f"table template {group.name()} is not defined")
        else:
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            self.axes = []
            for key in ("index_1", "index_2")[: len(self.variables)]:
                source = group.attributes.get(key, template.attributes.get(key))
                if source is None:
                    raise ValueError(f"table {group.kind} has no {key}")
                self.axes.append(numbers(source))
        self.values = numbers(group.attributes.get("values", []))
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if len(self.values) != size:
            raise ValueError(f"table {group.kind} holds {len(self.values)} values for {size} places")

    def lookup(self, point):
        if not self.axes:
            return self.values[0]
        places = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise ValueError(f"no value for table variable {variable}")
            places.append(bracket(axis, point[variable]))
        if len(places) == 1:
            (low, high, weight), = places
            return self.values[low] * (1 - weight) + self.values[high] * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = places
        width = len(self.axes[1])

        def at(row, column):
            return self.values[row * width + column]

        near = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
        far = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
        return near * (1 - row_weight) + far * row_weight


def bracket(axis, value):
    # linear between the two nearest points, and beyond either end along the last two
    if len(axis) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    low = high - 1
    return low, high, (value - axis[low]) / (axis[high] - axis[low])


TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}


def units(library):
    time = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
    capacitance = tuple(item.strip().lower() for item in library.attributes.get("capacitive_load_unit", ["1", "pf"]))
    if time not in TIME_UNITS or capacitance not in CAPACITANCE_UNITS:
        raise ValueError(f"units {time} and {capacitance} are not read")
    return TIME_UNITS[time], CAPACITANCE_UNITS[capacitance]


def model_arcs(library, capacitances, clock):
    # tables by (port, arc, edge, side), and each pin's own capacitance into capacitances
    templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"the model holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    for pin in pins:
        port = pin.name()
        capacitances[port] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            if kind not in ("min_clock_tree_path", "max_clock_tree_path") and related != clock:
                arcs[(port, kind, related, "")] = None
            elif kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                side = "max" if check == "setup" else "min"
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(port, check, edge, side)] = tables[f"{edge}_constraint"]
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[(port, "clock_to_output", edge, side)] = tables[f"cell_{edge}"]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "early" if kind.startswith("min") else "late"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arcs[(port, "insertion", edge, side)] = tables[f"cell_{edge}"]
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                arcs[(port, kind, related, "")] = None
    return arcs


def main():
    parser = argparse.ArgumentParser(description="port arcs of a block timing model against flat timing of the same ports")
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--flat", required=True, help="flat arcs written by liberty_flat.tcl")
    parser.add_argument("--label", default="", help="mode and corner, for the messages")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    options = parser.parse_args()
    label = f" at {options.label}" if options.label else ""

    def fail(message):
        print(f"FAIL liberty{label}: {message}")

    try:
        library = parse_liberty(Path(options.liberty).read_text())
        time_unit, capacitance_unit = units(library)
        capacitances = {}
        arcs = model_arcs(library, capacitances, options.clock)
        with open(options.flat, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
        return 1
    if not rows:
        fail(f"{options.flat} holds no flat arc")
        return 1
    if not arcs:
        fail(f"{options.liberty} holds no port arc")
        return 1

    failures = 0
    compared = 0
    worst = (0.0, None)
    seen = set()
    for row in rows:
        try:
            key = (row["port"], row["arc"], row["edge"], row["side"])
            flat = float(row["value_ps"])
            related = float(row["related_slew_ps"])
            constrained = float(row["constrained_slew_ps"])
            load = float(row["load_ff"])
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable flat line: {row}")
            failures += 1
            continue
        seen.add(key)
        table = arcs.get(key)
        name = f"{key[1]} {key[2]} {key[3]} at {key[0]}"
        if table is None:
            fail(f"{name}: the model has no such arc, flat {flat:.2f} ps")
            failures += 1
            continue
        # the load axis is the whole net, so the port's own capacitance in the model adds to the top's load
        point = {
            "input_net_transition": related / time_unit,
            "related_pin_transition": related / time_unit,
            "constrained_pin_transition": constrained / time_unit,
            "total_output_net_capacitance": (load / capacitance_unit) + capacitances.get(key[0], 0.0),
        }
        try:
            model = table.lookup(point) * time_unit
        except ValueError as error:
            fail(f"{name}: {error}")
            failures += 1
            continue
        compared += 1
        difference = model - flat
        allowed = max(options.tolerance_ps, abs(flat) * options.tolerance_pct / 100)
        if abs(difference) > allowed:
            fail(f"{name}: model {model:.2f} ps, flat {flat:.2f} ps, off by {difference:+.2f} ps")
            failures += 1
        elif abs(difference) >= worst[0]:
            worst = (abs(difference), name)

    for key in sorted(set(arcs) - seen):
        fail(f"{key[1]} {key[2]} {key[3]} at {key[0]}: in the model but not timed flat")
        failures += 1

    print(f"liberty{label}: {compared} arcs compared, {failures} failures, "
          f"largest difference within the tolerance {worst[0]:.2f} ps ({worst[1]})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
