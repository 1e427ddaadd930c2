#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hotspot"))
from power_map import COLUMNS, NUMBER, PHYSICAL, Failure

GENERATOR = "scripts/power_area/check.py"

# first match wins
CLASSES = [
    ("registers", "master", r"DFF|SDF|DHL|DLL|ASYNC"),
    ("clock gates", "master", r"ICG"),
    ("clock buffers", "clock", r"sram_clock_(buffer|delay)_"),
    ("hold buffers", "name", r"hold\d"),
    ("setup and slew repair", "name", r"(rebuffer|load_slew|remap|split|clone|wire|max_cap)\d"),
    ("port buffers", "name", r"(input|output)\d|port_buffer|pin_buffer|scan_out_gate_"),
    ("scan_en buffers", "name", r"scan_en_buffer_"),
    ("PE logic", "name", r"u_pe_[xy]\."),
    ("other logic", "name", r"u_\w+\.|_\d+_$|eco\d+_cell_\d"),
]
RULES = [(label, kind, re.compile(pattern)) for label, kind, pattern in CLASSES]
CLOCK_POWER = ("clock buffers", "clock gates")
LOGIC_POWER = ("PE logic", "other logic", "setup and slew repair", "port buffers", "scan_en buffers")

# setting, figure, unit, digits
BARS = [
    ("power_area_power_bar", "standard-cell power", " mW", 3),
    ("power_area_cell_bar", "standard cells", "", 0),
    ("power_area_wire_bar", "routed wire", " um", 0),
    ("power_area_clock_power_bar", "clock buffers and clock gates", " mW", 3),
    ("power_area_hold_cell_bar", "hold buffers", "", 0),
    ("power_area_logic_power_bar", "logic power", " mW", 3),
]

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES",
            "COMPONENTMASKSHIFT"}
COUNTED = ("VIAS", "COMPONENTS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
               "FREQUENCY", "SHIELDNET"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INTEGER = re.compile(r"-?\d+$")


def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Failure(f"no LEF in {lef_dir}")
    masters, vias = {}, set()
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                masters[macro] = {"class": None, "size": None, "outputs": set()}
            elif macro is None:
                if words[0] == "VIA" and len(words) > 1:
                    vias.add(words[1])
            elif words == ["END", macro]:
                macro = None
            elif words[0] == "CLASS" and pin is None and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or not NUMBER.match(words[1]) or not NUMBER.match(words[3]):
                    raise Failure(f"{path} line {number}: SIZE of {macro} not understood: {line.strip()}")
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin is not None and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[macro]["outputs"].add(pin)
    return paths, masters, vias


def read_power(path):
    table = {}
    with open(path) as source:
        # only the generated cases carry comment lines, and only above the header
        line, number = source.readline(), 1
        while line.startswith("#"):
            line, number = source.readline(), number + 1
        if line.rstrip("\n").split("\t") != COLUMNS:
            raise Failure(f"{path} line {number}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(source, number + 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or not all(NUMBER.match(word) for word in words[2:]):
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            if words[0] in table:
                raise Failure(f"{path} line {number}: {words[0]} listed twice")
            internal, switching, leakage, total = (float(word) for word in words[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: {words[0]} has parts that do not add up to its total")
            table[words[0]] = (words[1], internal, switching, leakage, total)
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_bars(path):
    values = {}
    names = [name for name, *_ in BARS]
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) < 2 or words[0] != "set" or not words[1].startswith("power_area_"):
            continue
        if words[1] not in names:
            raise Failure(f"{path} line {number}: unknown setting {words[1]}")
        if len(words) != 3 or not NUMBER.match(words[2]):
            raise Failure(f"{path} line {number}: {words[1]} is not set to a plain number: {line.strip()}")
        if words[1] in values:
            raise Failure(f"{path} line {number}: {words[1]} set twice")
        values[words[1]] = float(words[2])
    missing = [name for name in names if name not in values]
    if missing:
        raise Failure(f"{path} does not set {', '.join(missing)}")
    return values


def closing(tokens, start, where):
    if ")" not in tokens[start:start + 8]:
        raise Failure(f"{where}: no closing parenthesis after {' '.join(tokens[start:start + 8])}")
    return tokens.index(")", start)


def wire_length(tokens, start, vias, where):
    lengths = defaultdict(int)
    index = start
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] not in WIRING | {"NEW"}:
            raise Failure(f"{where}: wiring not understood at {' '.join(tokens[index:index + 6])}")
        layer = tokens[index + 1]
        index += 2
        last = None
        while index < len(tokens) and tokens[index] not in ("+", ";", "NEW"):
            word = tokens[index]
            if word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                index += 2
            elif word == "(":
                end = closing(tokens, index, where)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3) or not all(value == "*" or INTEGER.match(value) for value in values):
                    raise Failure(f"{where}: point not understood: {' '.join(tokens[index:end + 1])}")
                if last is None and "*" in values[:2]:
                    raise Failure(f"{where}: the first point of a path repeats a coordinate")
                point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
                if last is not None:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                index = end + 1
            elif word in ("RECT", "VIRTUAL"):
                count = 4 if word == "RECT" else 2
                values = tokens[index + 2:index + 2 + count]
                if tokens[index + 1] != "(" or tokens[index + 2 + count:index + 3 + count] != [")"] \
                        or not all(INTEGER.match(value) for value in values):
                    raise Failure(f"{where}: {word} not understood: {' '.join(tokens[index:index + 3 + count])}")
                # a virtual point joins the path without wire
                if word == "VIRTUAL":
                    last = (int(values[0]), int(values[1]))
                index += 3 + count
            elif word in vias:
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else 1
            else:
                raise Failure(f"{where}: unknown via or keyword {word}")
    return lengths, index


def read_net(tokens, vias, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Failure(f"{where} not understood: {' '.join(tokens[:12])}")
    connections, index = [], 2
    while tokens[index] == "(":
        end = closing(tokens, index, where)
        if end - index not in (3, 5) or (end - index == 5 and tokens[index + 3:end] != ["+", "SYNTHESIZED"]):
            raise Failure(f"{where}: connection not understood: {' '.join(tokens[index:end + 1])}")
        connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
        index = end + 1
    use, lengths, routed = "SIGNAL", defaultdict(int), False
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Failure(f"{where} not understood at {' '.join(tokens[index:index + 6])}")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            found, index = wire_length(tokens, index + 1, vias, where)
            for layer, length in found.items():
                lengths[layer] += length
            routed = True
        elif keyword in NET_OPTIONS:
            if keyword == "USE":
                use = tokens[index + 2]
            index += 3
        else:
            raise Failure(f"{where}: net option {keyword} not understood")
    return tokens[1].replace("\\", ""), use, connections, lengths, routed


def read_def(path, lef_vias):
    units, ended = None, False
    declared, counted = {}, {name: 0 for name in COUNTED}
    components, nets, vias = {}, [], set(lef_vias)
    section, tokens, first = None, [], 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in COUNTED:
                        if len(words) < 2 or not words[1].isdigit():
                            raise Failure(f"{path} line {number} not understood: {line.strip()}")
                        declared[section] = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if words == ["END", section]:
                if tokens:
                    raise Failure(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue
            if section not in COUNTED:
                continue

            # a statement may run over many lines
            if not tokens:
                first = number
            tokens += words
            if tokens[-1] != ";":
                continue
            counted[section] += 1
            where = f"{path} line {first}"
            if section == "VIAS":
                if tokens[0] != "-" or len(tokens) < 3:
                    raise Failure(f"{where} not understood: {' '.join(tokens[:8])}")
                vias.add(tokens[1])
            elif section == "COMPONENTS":
                if tokens[0] != "-" or len(tokens) < 4 or tokens[3] not in ("+", ";"):
                    raise Failure(f"{where} not understood: {' '.join(tokens[:12])}")
                if not {"PLACED", "FIXED", "COVER"} & set(tokens):
                    raise Failure(f"{where}: {tokens[1]} is not placed")
                components[tokens[1].replace("\\", "")] = tokens[2]
            else:
                nets.append(read_net(tokens, vias, where))
            tokens = []

    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    if not ended or section is not None:
        raise Failure(f"{path} ends before END DESIGN")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Failure(f"{path}: no {name} section")
    for name in COUNTED:
        if declared.get(name, 0) != counted[name]:
            raise Failure(f"{path}: {name} declares {declared.get(name, 0)} statements, {counted[name]} read")
    return units, components, nets, declared


def classify(name, master, clock_drivers):
    for label, kind, pattern in RULES:
        subject = master if kind == "master" else name
        if pattern.match(subject) or (kind == "clock" and name in clock_drivers):
            return label
    return None


def rule_text(kind, pattern):
    if kind == "master":
        return f"master ^({pattern.pattern})"
    if kind == "clock":
        return f"drives a net of USE CLOCK, or name ^({pattern.pattern})"
    return f"name ^({pattern.pattern})"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [bool(NUMBER.match(str(value))) for value in rows[0]] if rows else [False] * len(header)
    lines = []
    for row in [header] + rows:
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def power_row(label, cells, total_power):
    count, area, internal, switching, leakage, total = cells
    share = f"{100 * total / total_power:.1f}" if total_power > 0 else "-"
    return [label, count, f"{area:.2f}", f"{internal * 1e3:.4f}", f"{switching * 1e3:.4f}",
            f"{leakage * 1e3:.4f}", f"{total * 1e3:.4f}", share]


POWER_HEADER = ["cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "% power"]


def report(arguments):
    bars = read_bars(arguments.bars)
    power = read_power(arguments.power)
    lef_paths, masters, lef_vias = read_lefs(arguments.lef_dir)
    units, components, nets, declared = read_def(arguments.def_file, lef_vias)

    # power table against the layout
    for name, (cell, *parts) in power.items():
        if name not in components:
            raise Failure(f"{name} ({cell}) is in the power table but not in the DEF")
        if components[name] != cell:
            raise Failure(f"{name} is {cell} in the power table and {components[name]} in the DEF")
        if PHYSICAL.match(cell) and parts[3] != 0:
            raise Failure(f"{name} ({cell}) draws {parts[3]:.3g} W in the power table")
    unlisted = [name for name, cell in components.items() if name not in power and not PHYSICAL.match(cell)]
    if unlisted:
        raise Failure(f"DEF instances missing from the power table: {len(unlisted)}, such as {unlisted[0]}")
    unknown = sorted({cell for cell in components.values() if cell not in masters})
    if unknown:
        raise Failure(f"no LEF in {arguments.lef_dir} for {len(unknown)} masters, such as {unknown[0]}")

    # instances that drive a clock net
    clock_drivers = set()
    wire = {"SIGNAL": defaultdict(int), "CLOCK": defaultdict(int)}
    routed_nets = 0
    for net, use, connections, lengths, routed in nets:
        strangers = [instance for instance, _ in connections if instance != "PIN" and instance not in components]
        if strangers:
            raise Failure(f"net {net} connects {strangers[0]}, which COMPONENTS lacks")
        kind = "CLOCK" if use == "CLOCK" else "SIGNAL"
        for layer, length in lengths.items():
            wire[kind][layer] += length
        routed_nets += routed
        if use == "CLOCK":
            for instance, pin in connections:
                if instance != "PIN" and pin in masters[components[instance]]["outputs"]:
                    clock_drivers.add(instance)
    total_wire = sum(sum(lengths.values()) for lengths in wire.values()) / units
    if total_wire <= 0:
        raise Failure(f"{arguments.def_file}: no routed wire in NETS")

    # standard cells by class
    physical, macros = Counter(), []
    cells = []
    for name, cell in sorted(components.items()):
        if PHYSICAL.match(cell):
            physical[re.match(r"[A-Z]+", cell).group()] += 1
            continue
        if masters[cell]["class"] == "BLOCK":
            macros.append((name, cell, power[name][4]))
            continue
        label = classify(name, cell, clock_drivers)
        if label is None:
            raise Failure(f"no class rule takes {name} ({cell})")
        threshold = THRESHOLD.search(cell)
        if threshold is None:
            raise Failure(f"{name} ({cell}) has no threshold-voltage suffix _R, _L or _SL")
        size = masters[cell]["size"]
        if size is None:
            raise Failure(f"no LEF SIZE for {cell}")
        unit = name.split(".")[0] if "." in name else f"top level, {label}"
        prefix = re.match(r"\D*", name).group() if "." not in name else None
        cells.append((name, cell, label, unit, threshold.group(1), prefix, size[0] * size[1], *power[name][1:]))
    if not cells:
        raise Failure(f"{arguments.def_file}: no standard cell")

    def add(groups, key, row):
        group = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        group[0] += 1
        for index, value in enumerate(row[6:], 1):
            group[index] += value

    by_class, by_unit, by_threshold, by_master, by_prefix = {}, {}, {}, {}, {}
    for row in cells:
        add(by_class, row[2], row)
        add(by_unit, row[3], row)
        add(by_threshold, row[4], row)
        if row[2] == "clock buffers":
            add(by_master, row[1], row)
        if row[5] is not None:
            add(by_prefix, (row[5], row[2]), row)
    totals = [len(cells)] + [sum(row[index] for row in cells) for index in range(6, 11)]
    total_power = totals[5]

    def figure(labels, index):
        return sum(by_class.get(label, [0] * 6)[index] for label in labels)

    repair = Counter(row[5] for row in cells if row[2] == "setup and slew repair")
    figures = {
        "power_area_power_bar": total_power * 1e3,
        "power_area_cell_bar": len(cells),
        "power_area_wire_bar": total_wire,
        "power_area_clock_power_bar": figure(CLOCK_POWER, 5) * 1e3,
        "power_area_hold_cell_bar": figure(["hold buffers"], 0),
        "power_area_logic_power_bar": figure(LOGIC_POWER, 5) * 1e3,
    }

    label = f" on {arguments.name}" if arguments.name else ""
    lines = [f"generated by {GENERATOR}{label}",
             f"power table: {arguments.power}, {len(power)} instances",
             f"layout: {arguments.def_file}, {declared['COMPONENTS']} components, {declared['NETS']} nets, "
             f"{routed_nets} of them routed",
             f"LEF: {len(lef_paths)} files in {arguments.lef_dir}",
             f"bars: {arguments.bars}",
             "not read: SPECIALNETS (the power grid is left out of the wire length), PINS, BLOCKAGES, REGIONS "
             "and GROUPS",
             "",
             "class rules, first match wins (master or instance name from its start):"]
    lines += table(["class", "rule"], [[label, rule_text(kind, pattern)] for label, kind, pattern in RULES])
    lines += ["  a register or clock gate that drives a clock net stays in its own class",
              f"  logic power: {', '.join(LOGIC_POWER)}",
              "",
              f"standard cells: {len(cells)}, {total_power * 1e3:.3f} mW, {totals[1]:.2f} um2 "
              f"(fillers, taps, decaps and macros left out)",
              ""]
    class_rows = [power_row(label, by_class[label], total_power) for label, *_ in CLASSES if label in by_class]
    class_rows.append(power_row("all", totals, total_power))
    lines += ["by class:"] + table(["class"] + POWER_HEADER, class_rows) + [""]

    unit_rows = [power_row(unit, by_unit[unit], total_power) for unit in sorted(by_unit) if not unit.startswith("top")]
    unit_rows += [power_row(f"top level, {label}", by_unit[f"top level, {label}"], total_power)
                  for label, *_ in CLASSES if f"top level, {label}" in by_unit]
    lines += ["by unit (top-level cells by class):"] + table(["unit"] + POWER_HEADER, unit_rows) + [""]

    threshold_rows = [power_row(f"_{key}", by_threshold[key], total_power)
                      for key in ("R", "L", "SL") if key in by_threshold]
    lines += ["by threshold voltage:"] + table(["suffix"] + POWER_HEADER, threshold_rows) + [""]

    master_rows = [power_row(master, group, total_power) for master, group in sorted(by_master.items())]
    lines += ["clock buffers by master:"] + table(["master"] + POWER_HEADER, master_rows) + [""]

    prefix_rows = [[prefix, label, group[0], f"{group[5] * 1e3:.4f}"]
                   for (prefix, label), group in sorted(by_prefix.items())]
    lines += ["top-level instance names by prefix (the name up to its first digit):"]
    lines += table(["prefix", "class", "cells", "total mW"], prefix_rows) + [""]

    layers = sorted(set(wire["SIGNAL"]) | set(wire["CLOCK"]), key=lambda name: (len(name), name))
    wire_rows = [[layer, f"{wire['SIGNAL'][layer] / units:.1f}", f"{wire['CLOCK'][layer] / units:.1f}"]
                 for layer in layers]
    signal_wire, clock_wire = (sum(wire[kind].values()) / units for kind in ("SIGNAL", "CLOCK"))
    wire_rows.append(["all", f"{signal_wire:.1f}", f"{clock_wire:.1f}"])
    lines += ["routed wire of NETS in um (segment lengths between path points, vias and patches counted as 0):"]
    lines += table(["layer", "signal", "clock"], wire_rows) + [""]

    macro_power = sum(watts for *_, watts in macros)
    lines += [f"macros: {len(macros)}, {macro_power * 1e3:.3f} mW, an estimate on the fakeram's typical-only model, "
              "judged by no bar",
              "physical cells in the DEF: " + ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())),
              ""]

    misses = 0
    for name, text, unit, digits in BARS:
        value, bar = figures[name], bars[name]
        passed = round(value, digits) <= bar
        misses += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text} {value:.{digits}f}{unit}, "
                     f"bar {bar:.{digits}f}{unit}")
    lines += [f"      routed wire: signal {signal_wire:.0f} um, clock {clock_wire:.0f} um",
              f"      hold buffers: {figure(['hold buffers'], 0)} cells, "
              f"{figure(['hold buffers'], 5) * 1e3:.3f} mW",
              f"      setup and slew repair: {figure(['setup and slew repair'], 0)} cells ("
              + ", ".join(f"{count} {prefix}" for prefix, count in repair.most_common())
              + f"), {figure(['setup and slew repair'], 5) * 1e3:.3f} mW",
              f"      clock buffers: {figure(['clock buffers'], 0)} cells, "
              f"{figure(['clock buffers'], 5) * 1e3:.3f} mW",
              f"      registers: {figure(['registers'], 0)} cells, {figure(['registers'], 5) * 1e3:.3f} mW"]
    lines.append(f"power-area check{label}: " + (f"FAIL, {misses} of {len(BARS)} bars missed" if misses else "PASS"))
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, routed")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--bars", required=True, help="Tcl file that sets the power_area_* bars")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="", help="label of the layout in the report")
    arguments = parser.parse_args()

    try:
        lines, misses = report(arguments)
    except Exception as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        if isinstance(error, OSError):
            reason = f"cannot read {error.filename}"
        elif isinstance(error, Failure):
            reason = str(error)
        else:
            traceback.print_exc()
            reason = f"crashed: {type(error).__name__}: {error}"
        print(f"FAIL power-area check: {reason}")
        return 2
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
