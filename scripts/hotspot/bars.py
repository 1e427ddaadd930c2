#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

from power_map import COLUMNS, LEVELS, NUMBER, PHYSICAL, Failure, read_sizes

GENERATOR = "scripts/hotspot/bars.py"
BIN = 5.0
SMALL_SHARE = 0.2
PES = [("PE X", "u_pe_x.", 0xff70ff), ("PE Y", "u_pe_y.", 0xffa030)]
SETTINGS = ("hotspot_share_radius", "hotspot_share_bar")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
COUNTED = ("COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "NETS")
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "RESET", "SCAN", "TIEOFF"}
SOURCES = {"DIST", "NETLIST", "TEST", "TIMING", "USER"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
RESERVED = {"(", ")", "+", ";", "-", "NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
COMPONENT = re.compile(r"- (\S+) (\S+)(?: .*)? ;$")
LOCATION = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])(?=[ ;])")
POINTS = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
REGION = re.compile(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)(?:\+ .*)?;$")


def read_power(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(source, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or not all(NUMBER.match(word) for word in words[2:]):
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            if words[0] in table:
                raise Failure(f"{path} line {number}: {words[0]} listed twice")
            table[words[0]] = (words[1], float(words[5]))
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_bars(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\S+)\s+(\S+)\s*$", line)
        if found and found.group(1) in SETTINGS:
            if not NUMBER.match(found.group(2)):
                raise Failure(f"{path}: {found.group(1)} is not a number: {found.group(2)}")
            values[found.group(1)] = float(found.group(2))
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Failure(f"{path} does not set {' and '.join(missing)}")
    radius, bar = values["hotspot_share_radius"], values["hotspot_share_bar"]
    if radius <= 0 or not 0 <= bar <= 100:
        raise Failure(f"{path}: radius {radius} um and bar {bar}% are out of range")
    return radius, bar


def read_pins(paths):
    pins, cell, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                cell, pin = words[1], None
                pins[cell] = {}
            elif words[:1] == ["PIN"] and cell and len(words) > 1:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and cell and pin:
                pins[cell][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = pin = None
    return pins


def read_settings(path, lef_dir):
    settings = open(path).read()
    macro_names = re.search(r"^set macros \{([^}]*)\}", settings, re.M)
    if not macro_names or "file join $platform/lef $macro.lef" not in settings:
        raise Failure(f"{path}: no macros and macro_lefs in the form platform/lef/NAME.lef")
    values = {}
    for name in ("core_margin", "keepout_size"):
        found = re.search(rf"^set {name} (\S+)\s*$", settings, re.M)
        if not found or not NUMBER.match(found.group(1)):
            raise Failure(f"{path}: no numeric {name}")
        values[name] = float(found.group(1))
    macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in macro_names.group(1).split()]
    cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef")))
    if not cell_lefs:
        raise Failure(f"no standard-cell LEF in {lef_dir}")
    return (read_sizes(macro_lefs), read_sizes(cell_lefs), read_pins(macro_lefs + cell_lefs), values["core_margin"],
            values["keepout_size"])


def integer(word, signed=True):
    return (word[1:] if signed and word.startswith("-") else word).isdigit()


def read_point(tokens, index):
    if tokens[index] != "(":
        raise ValueError
    index += 1
    for _ in range(2):
        if tokens[index] != "*" and not integer(tokens[index]):
            raise ValueError
        index += 1
    if tokens[index] != ")":
        if not integer(tokens[index]) and tokens[index] != "*":
            raise ValueError
        index += 1
    if tokens[index] != ")":
        raise ValueError
    return index + 1


def read_wiring(tokens, index):
    while True:
        if tokens[index] in RESERVED:
            raise ValueError
        index += 1
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] == "TAPERRULE":
            index += 2
        if tokens[index] == "STYLE":
            if not integer(tokens[index + 1], False):
                raise ValueError
            index += 2
        index = read_point(tokens, index)
        while tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                index = read_point(tokens, index)
            elif word == "MASK":
                if not integer(tokens[index + 1], False) or tokens[index + 2] in ("NEW", "+", ";"):
                    raise ValueError
                index += 2
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or \
                        not all(integer(value) for value in tokens[index + 2:index + 6]):
                    raise ValueError
                index += 7
            elif word == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or \
                        not all(integer(value) for value in tokens[index + 2:index + 4]):
                    raise ValueError
                index += 5
            elif word in RESERVED:
                raise ValueError
            else:
                # a via, which may carry an orientation
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
        if tokens[index] != "NEW":
            return index
        index += 1


def read_net(tokens):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";" or tokens[1] in RESERVED:
        raise ValueError
    index, use, connections = 2, None, []
    while tokens[index] == "(":
        instance, pin = tokens[index + 1], tokens[index + 2]
        if instance in RESERVED or instance == "*" or pin in RESERVED:
            raise ValueError
        if tokens[index + 3] == ")":
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            index += 6
        else:
            raise ValueError
        connections.append((instance.replace("\\", ""), pin.replace("\\", "")))
    while tokens[index] == "+":
        keyword, value = tokens[index + 1], tokens[index + 2]
        if keyword in WIRING:
            index = read_wiring(tokens, index + 2)
            continue
        if keyword == "USE" and value in USES:
            use = value
        elif not (keyword == "NONDEFAULTRULE" and value not in RESERVED or keyword == "SOURCE" and value in SOURCES
                  or keyword == "WEIGHT" and integer(value, False)):
            raise ValueError
        index += 3
    if index != len(tokens) - 1:
        raise ValueError
    return tokens[1].replace("\\", ""), use, connections


def read_def(path):
    units = die = None
    declared, counted = {}, {name: 0 for name in COUNTED}
    components, keepouts, regions, groups, clock_nets = {}, [], [], [], []
    section, statement, tokens, ended = None, "", [], False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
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
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in re.findall(r"-?\d+", line)]
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if words == ["END", section]:
                if statement or tokens:
                    raise Failure(f"{path} line {number}: {section} ends inside a statement: "
                                  f"{statement or ' '.join(tokens[:12])}")
                section = None
                continue
            if section not in COUNTED:
                continue

            # nets are read token by token, as their routing can run over thousands of lines
            if section == "NETS":
                tokens += words
                if not words[-1].endswith(";"):
                    continue
                counted[section] += 1
                try:
                    net = read_net(tokens)
                except (ValueError, IndexError):
                    raise Failure(f"{path} line {number} not understood: {' '.join(tokens[:40])}"
                                  f"{' ...' if len(tokens) > 40 else ''}")
                if net[1] == "CLOCK":
                    clock_nets.append((net[0], net[2]))
                tokens = []
                continue

            # a statement may run over several lines
            statement = f"{statement} {' '.join(words)}".strip()
            if not words[-1].endswith(";"):
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                found = COMPONENT.match(statement)
                if not found:
                    raise Failure(f"{path} line {number} not understood: {statement}")
                place = LOCATION.search(statement)
                if not place:
                    raise Failure(f"{path} line {number}: {found.group(1)} is not placed")
                name = found.group(1).replace("\\", "")
                components[name] = (found.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "BLOCKAGES":
                if not statement.startswith(("- LAYER ", "- PLACEMENT")) or "POLYGON" in statement:
                    raise Failure(f"{path} line {number} not understood: {statement}")
                if statement.startswith("- PLACEMENT"):
                    rectangles = POINTS.findall(statement)
                    if not rectangles:
                        raise Failure(f"{path} line {number} not understood: {statement}")
                    keepouts += [[int(value) for value in points] for points in rectangles]
            elif section == "GROUPS":
                parts = statement.split()
                if len(parts) < 3 or parts[0] != "-" or parts[-1] != ";":
                    raise Failure(f"{path} line {number} not understood: {statement}")
                ending = parts.index("+") if "+" in parts else len(parts) - 1
                groups.append((parts[1], [part.replace("\\", "") for part in parts[2:ending]]))
            else:
                found = REGION.match(statement)
                if not found:
                    raise Failure(f"{path} line {number} not understood: {statement}")
                corners = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
                regions += [(found.group(1), corners[index:index + 4]) for index in range(0, len(corners) - 3, 4)]
            statement = ""

    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if len(die) != 4:
        raise Failure(f"{path}: DIEAREA is not a rectangle")
    if not ended or section is not None:
        raise Failure(f"{path} ends before END DESIGN")
    for name in COUNTED:
        if name in ("COMPONENTS", "NETS") and name not in declared:
            raise Failure(f"{path}: no {name} section")
        if declared.get(name, 0) != counted[name]:
            raise Failure(f"{path}: {name} declares {declared[name]} statements, {counted[name]} read")
    if len(keepouts) != 1:
        raise Failure(f"{path}: {len(keepouts)} placement blockages, where the keep-out square should be alone")

    # database units from the die's lower-left corner
    def box(values):
        x = sorted([values[0] - die[0], values[2] - die[0]])
        y = sorted([values[1] - die[1], values[3] - die[1]])
        return db.Box(x[0], y[0], x[1], y[1])

    components = {name: (cell, x - die[0], y - die[1], orient) for name, (cell, x, y, orient) in components.items()}
    regions = [(name, box(values)) for name, values in regions]
    return units, box(die), components, box(keepouts[0]), regions, groups, clock_nets


def owner(name):
    return next((label for label, prefix, _ in PES if name.startswith(prefix)), None)


def clock_buffers(clock_nets, components, pins):
    fanout = {}
    for net, connections in clock_nets:
        drivers, sinks, ports = [], [], []
        for instance, pin in connections:
            if instance == "PIN":
                ports.append(f"port {pin}")
                continue
            if instance not in components:
                raise Failure(f"clock net {net}: {instance} is not in COMPONENTS")
            cell = components[instance][0]
            direction = pins.get(cell, {}).get(pin)
            if direction is None:
                raise Failure(f"clock net {net}: no direction for pin {pin} of {cell} in the LEFs")
            (drivers if direction == "OUTPUT" else sinks).append(instance)
        if len(drivers) > 1 or not drivers and not ports:
            raise Failure(f"clock net {net} has {len(drivers)} output pins on it and {len(ports)} ports")

        # a net driven from a port only starts the tree
        if drivers and not components[drivers[0]][0].startswith("ICG"):
            fanout.setdefault(drivers[0], []).extend(sinks + ports)

    reached = {}

    def reach(buffer, trail):
        if buffer in trail:
            raise Failure(f"clock buffers in a loop through {buffer}")
        if buffer not in reached:
            found = set()
            for sink in fanout[buffer]:
                found |= reach(sink, trail | {buffer}) if sink in fanout else {sink}
            reached[buffer] = found
        return reached[buffer]

    kinds = {}
    for buffer in fanout:
        owners = {owner(sink) for sink in reach(buffer, frozenset())}
        if owner(buffer):
            kinds[buffer] = "named"
        elif not owners:
            kinds[buffer] = "none"
        elif len(owners) == 1 and None not in owners:
            kinds[buffer] = owners.pop()
        elif {label for label, _, _ in PES} <= owners:
            kinds[buffer] = "both"
        else:
            kinds[buffer] = "outside"
    return kinds


def edges(low, high, anchor, step):
    first = anchor - ((anchor - low) // step) * step
    inner = list(range(first, high, step))
    return np.array(([low] if inner[:1] != [low] else []) + inner + [high])


def overlap(low, high, bounds):
    return np.clip(np.minimum(high[:, None], bounds[None, 1:]) - np.maximum(low[:, None], bounds[None, :-1]), 0, None)


def bin_power(boxes, values, x_edges, y_edges):
    x_share = overlap(boxes[:, 0], boxes[:, 2], x_edges) / (boxes[:, 2] - boxes[:, 0])[:, None]
    y_share = overlap(boxes[:, 1], boxes[:, 3], y_edges) / (boxes[:, 3] - boxes[:, 1])[:, None]
    return (x_share * values[:, None]).T @ y_share


def draw(path, die, keepout, centre, radius, macros, regions, x_edges, y_edges, density, small, peaks, hottest,
         caption):
    layout = db.Layout()
    top = layout.create_cell("hotspot_bars")
    generator = db.TextGenerator.default_generator()
    layers = {}

    def put(key, shape):
        layers.setdefault(key, len(layers) + 1)
        top.shapes(layout.layer(layers[key], 0)).insert(shape)

    def text(value, x, y, height=2.5):
        region = generator.text(value, layout.dbu, height / generator.dheight())
        region.move(round(x / layout.dbu), round(y / layout.dbu))
        put("backing", region.bbox().enlarged(300, 300))
        put("text", region)

    # bins and colour bar
    step = density.max() / len(LEVELS)
    for (column, row), value in np.ndenumerate(density):
        box = db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
        if small[column, row]:
            put("small", box)
        elif value > 0:
            put(min(int(value / step), len(LEVELS) - 1), box)
    bar_x, bar_y = die[2] + 8, 50.0
    for level in range(len(LEVELS)):
        put(level, db.DBox(bar_x, bar_y + level * 6, bar_x + 6, bar_y + level * 6 + 6))
    for level in range(len(LEVELS) + 1):
        text(f"{level * step * 1e3:.4f}", bar_x + 8, bar_y + level * 6 - 1.2)
    text("mW per um2", bar_x, bar_y + len(LEVELS) * 6 + 8)
    text("placeable", bar_x, bar_y + len(LEVELS) * 6 + 4)

    # outlines, peaks and legend
    put("die", db.DBox(*die))
    for box in macros:
        put("macro", box)
    for _, box in regions:
        put("region", box)
    put("keepout", db.DBox(*keepout))
    text("KEEP-OUT", keepout[0] + 1.0, centre[1] - 1.0, 2.0)
    put("circle", db.DPolygon.ellipse(db.DBox(centre[0] - radius, centre[1] - radius,
                                              centre[0] + radius, centre[1] + radius), 64))
    for (label, _, _), box in zip(PES, peaks):
        x, y = box.center().x, box.center().y
        put(label, box)
        put(f"{label} peak", db.DBox(x - 1.8, y - 0.3, x + 1.8, y + 0.3))
        put(f"{label} peak", db.DBox(x - 0.3, y - 1.8, x + 0.3, y + 1.8))
        text(f"{label} PEAK", box.right + 1.0, y + 0.5, 2.0)
    put("hottest", hottest)
    text("HOTTEST", hottest.left, hottest.top + 1.0, 2.0)
    legend = [(label, f"{label} peak") for label, _, _ in PES] + [("hottest", "hottest bin")]
    legend += [("macro", "macro"), ("region", "region"), ("keepout", "keep-out"),
               ("circle", f"{radius:.0f} um radius"), ("small", "under 5 um2")]
    legend = [(key, label) for key, label in legend if key in layers]
    for number, (key, label) in enumerate(legend):
        y = 4.0 + 6.0 * (len(legend) - 1 - number)
        put(key, db.DBox(bar_x, y, bar_x + 6, y + 3))
        text(label, bar_x + 8, y + 0.3)
    text(caption, 0, die[3] + 2.5, 2.0)

    view = lay.LayoutView()
    for key, value in (("background-color", "#0c0d0f"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    styles = [(level, colour, 0, 1) for level, colour in enumerate(LEVELS)]
    styles += [("small", 0x606060, 5, 1), ("die", 0xc0c0c0, 1, 2), ("macro", 0x40d0ff, 1, 2),
               ("region", 0x80ff80, 1, 1), ("keepout", 0xff4040, 1, 3), ("circle", 0xffffff, 1, 1)]
    styles += [(label, colour, 1, 3) for label, _, colour in PES]
    styles += [(f"{label} peak", colour, 0, 1) for label, _, colour in PES]
    styles += [("hottest", 0xffffff, 1, 3)]
    styles += [("backing", 0x000000, 0, 1), ("text", 0xffffff, 0, 1)]
    for key, colour, pattern, width in styles:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[key]}/0@{index + 1}"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    target = db.DBox(die[0] - 3, die[1] - 3, die[2] + 40, die[3] + 7)
    view.save_image_with_options(path, 1000, round(1000 * target.height() / target.width()), 0, 2, 0, target, False)


def report(arguments):
    radius, bar = read_bars(arguments.bars)
    table = read_power(arguments.power)
    macro_sizes, sizes, pins, core_margin, keepout_size = read_settings(arguments.settings, arguments.lef_dir)
    units, die, components, keepout, regions, groups, clock_nets = read_def(arguments.def_file)
    um = 1.0 / units
    if abs(keepout.width() * um - keepout_size) > um or abs(keepout.height() * um - keepout_size) > um:
        raise Failure(f"{arguments.def_file}: the placement blockage is {keepout.width() * um:.2f} x "
                      f"{keepout.height() * um:.2f} um, not the {keepout_size:.2f} um keep-out square")
    centre = ((keepout.left + keepout.right) * um / 2, (keepout.bottom + keepout.top) * um / 2)

    def sized(cell, orient):
        size = macro_sizes.get(cell, sizes.get(cell))
        if size is None:
            return None
        width, height = (round(value * units) for value in size)
        return (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)

    # macros from the layout, power table against the layout
    macros = []
    for name, (cell, x, y, orient) in components.items():
        if cell in macro_sizes:
            width, height = sized(cell, orient)
            macros.append((name, cell, db.Box(x, y, x + width, y + height)))
    names, boxes, power, absent = [], [], [], 0
    for name, (cell, watts) in table.items():
        if name not in components:
            # cells that draw nothing leave the bins unchanged
            if watts == 0:
                absent += 1
                continue
            raise Failure(f"{name} ({cell}, {watts * 1e3:.4f} mW) is in the power table but not in the layout")
        placed, x, y, orient = components[name]
        if placed != cell:
            raise Failure(f"{name} is {cell} in the power table and {placed} in the layout")
        if cell in macro_sizes:
            continue
        size = sized(cell, orient)
        if size is None:
            raise Failure(f"no LEF size for {cell} ({name})")
        names.append(name)
        boxes.append((x * um, y * um, (x + size[0]) * um, (y + size[1]) * um))
        power.append(watts)
    unlisted = [name for name, (cell, *_) in components.items() if name not in table and not PHYSICAL.match(cell)]
    if unlisted:
        raise Failure(f"layout instances missing from the power table: {len(unlisted)}, such as {unlisted[0]}")
    if not names:
        raise Failure(f"{arguments.power}: no standard cell of the layout")
    names, boxes, power = np.array(names), np.array(boxes), np.array(power)
    kinds = clock_buffers(clock_nets, components, pins)
    buffer_kind = np.array([kinds.get(name, "") for name in names])
    gained = [buffer_kind == label for label, _, _ in PES]
    masks = [np.char.startswith(names, prefix) | extra for (_, prefix, _), extra in zip(PES, gained)]
    for (label, prefix, _), mask in zip(PES, masks):
        if power[mask].sum() <= 0:
            raise Failure(f"no instance of {label} ({prefix}*) drawing power in the power table")

    # bins registered to the square's edges, in database units until the areas are taken
    step = round(BIN * units)
    x_cuts = edges(die.left, die.right, keepout.left, step)
    y_cuts = edges(die.bottom, die.top, keepout.bottom, step)
    margin = round(core_margin * units)
    core = db.Box(die.left + margin, die.bottom + margin, die.right - margin, die.top - margin)
    blocked = db.Region(keepout)
    for _, _, box in macros:
        blocked.insert(box)
    placeable_region = db.Region(core) - blocked
    placeable = np.zeros((len(x_cuts) - 1, len(y_cuts) - 1))
    for column, row in np.ndindex(placeable.shape):
        cut = db.Box(*(int(value) for value in (x_cuts[column], y_cuts[row], x_cuts[column + 1], y_cuts[row + 1])))
        placeable[column, row] = (placeable_region & db.Region(cut)).area() * um * um
    x_edges, y_edges = x_cuts * um, y_cuts * um
    small = placeable < SMALL_SHARE * BIN * BIN
    grid = bin_power(boxes, power, x_edges, y_edges)
    density = np.where(small, 0.0, grid / np.where(small, 1.0, placeable))
    held = small & (grid > 0)
    against = np.zeros(density.shape, bool)
    for column, row in np.ndindex(density.shape):
        cut = db.Box(*(int(value) for value in (x_cuts[column], y_cuts[row], x_cuts[column + 1], y_cuts[row + 1])))
        against[column, row] = cut.touches(keepout) and (cut & keepout).area() == 0

    middle = (boxes[:, :2] + boxes[:, 2:]) / 2
    near = np.hypot(middle[:, 0] - centre[0], middle[:, 1] - centre[1]) <= radius
    total = power.sum()
    lines = [f"generated by {GENERATOR} from {arguments.power} and {arguments.def_file}"]
    if arguments.estimate:
        lines.append("estimate: the power table comes from a placed trial, not from sign-off")
    lines += [f"power table: {len(table)} instances, {absent} not in the layout and drawing no power",
              f"bars: {arguments.bars}, share radius {radius:.1f} um, share bar {bar:.1f}%",
              f"keep-out square: ({keepout.left * um:.2f}, {keepout.bottom * um:.2f}) to "
              f"({keepout.right * um:.2f}, {keepout.top * um:.2f}) um, centre ({centre[0]:.2f}, {centre[1]:.2f}) um",
              f"core: ({core.left * um:.2f}, {core.bottom * um:.2f}) to ({core.right * um:.2f}, {core.top * um:.2f}) um",
              f"bins: {BIN:.2f} um, edges at x = {keepout.left * um:.2f} + {BIN:.0f}k and "
              f"y = {keepout.bottom * um:.2f} + {BIN:.0f}k um, {grid.shape[0]} x {grid.shape[1]} over the die, "
              f"partial at its edges",
              "placeable area of a bin: its area inside the core less the macros' boxes and the square",
              "density: standard-cell power, each cell's spread over its own box, per um2 placeable",
              f"left out of the peak search: {small.sum()} bins with under {SMALL_SHARE * BIN * BIN:.2f} um2 "
              f"placeable ({100 * SMALL_SHARE:.0f}% of a full bin), {held.sum()} of them holding standard-cell "
              f"power, the largest {grid[small].max(initial=0) * 1e3:.4f} mW"]
    lines += [f"region {name}: ({box.left * um:.2f}, {box.bottom * um:.2f}) to ({box.right * um:.2f}, "
              f"{box.top * um:.2f}) um" for name, box in regions]

    # cells that the layout tool adds to a group carry no PE prefix, so they count as top level
    position = {name: index for index, name in enumerate(names)}
    for group, members in groups:
        chosen = np.zeros(len(names), bool)
        for member in members:
            if "*" in member or "?" in member:
                chosen |= np.array([fnmatch.fnmatchcase(name, member) for name in names])
            elif member in position:
                chosen[position[member]] = True
        outside = chosen & ~masks[0] & ~masks[1]
        lines.append(f"group {group}: {chosen.sum()} standard cells, {power[chosen].sum() * 1e3:.3f} mW, "
                     f"{outside.sum()} of them outside u_pe_x.* and u_pe_y.*, {power[outside].sum() * 1e3:.3f} mW")

    # clock buffers by where their sinks lie
    clock_power = power[buffer_kind != ""].sum()
    lines += [f"clock nets (USE CLOCK): {len(clock_nets)}, clock buffers driving them (ICG* left out): "
              f"{(buffer_kind != '').sum()}, {clock_power * 1e3:.3f} mW"]
    for kind, text in [(label, f"sinks all in {label}, counted in {label}") for label, _, _ in PES] + \
                      [("both", "sinks in both PEs, counted in neither"),
                       ("outside", "sinks outside the PEs, counted in neither"),
                       ("none", "no sinks, counted in neither"),
                       ("named", "named inside a PE, counted by their name")]:
        chosen = buffer_kind == kind
        lines.append(f"  {text}: {chosen.sum()}, {power[chosen].sum() * 1e3:.4f} mW")
    lines += ["", f"standard cells: {len(names)} instances, {total * 1e3:.3f} mW"]

    # each PE on its own
    peaks, verdicts = [], []
    for (label, prefix, _), mask, extra in zip(PES, masks, gained):
        pe_power = power[mask].sum()
        pe_grid = bin_power(boxes[mask], power[mask], x_edges, y_edges)
        pe_density = np.where(small, -1.0, pe_grid / np.where(small, 1.0, placeable))
        column, row = np.unravel_index(np.argmax(pe_density), pe_density.shape)
        if pe_density[column, row] <= 0:
            raise Failure(f"all of {label}'s power lies in bins left out of the peak search")
        box = db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
        cut = db.Box(*(int(value) for value in (x_cuts[column], y_cuts[row], x_cuts[column + 1], y_cuts[row + 1])))
        away = np.hypot(box.center().x - centre[0], box.center().y - centre[1])
        touches = cut.touches(keepout) and (cut & keepout).area() == 0
        share = 100 * power[mask & near].sum() / pe_power
        # how far the best bin against the square stands above the best bin elsewhere
        best_against = pe_density[against & ~small].max(initial=0)
        best_elsewhere = pe_density[~against & ~small].max(initial=0)
        margin = (f"{best_against / best_elsewhere:.2f} times the best bin elsewhere "
                  f"({best_elsewhere * 1e3:.5f} mW/um2)" if best_elsewhere > 0 else "no PE power in any other bin")
        left_out = small & (pe_grid > 0)
        corners = f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um"
        peaks.append(box)
        lines += [f"{label} ({prefix}* and clock buffers with all sinks in it): {mask.sum()} instances, "
                  f"{pe_power * 1e3:.3f} mW, {100 * pe_power / total:.1f}% of standard-cell power",
                  f"  clock buffers counted by their sinks: {extra.sum()}, {power[extra].sum() * 1e3:.4f} mW, "
                  f"{100 * power[extra].sum() / pe_power:.1f}% of {label}",
                  f"  peak bin: {corners}, {pe_density[column, row] * 1e3:.5f} mW/um2, "
                  f"{pe_grid[column, row] * 1e3:.4f} mW over {placeable[column, row]:.2f} um2 placeable, "
                  f"centre {away:.1f} um from the square's centre",
                  f"  best bin against the square: {best_against * 1e3:.5f} mW/um2, {margin}",
                  f"  within {radius:.1f} um of the square's centre: {power[mask & near].sum() * 1e3:.4f} mW, "
                  f"{share:.1f}% of {label}",
                  f"  left out of the peak search: {left_out.sum()} bins holding {label} power, the largest "
                  f"{pe_grid[left_out].max(initial=0) * 1e3:.4f} mW"]
        place = "touches the keep-out square" if touches else "does not touch the keep-out square"
        verdicts.append((1, label, touches, f"peak bin {corners} {place}, centre {away:.1f} um from its centre"))
        under = "bar" if share >= bar else "under the bar of"
        verdicts.append((2, label, share >= bar, f"{share:.1f}% of {label} power within {radius:.1f} um of the "
                                                 f"square's centre, {under} {bar:.1f}%"))

    # hottest bin of all standard cells, reported without a bar
    column, row = np.unravel_index(np.argmax(density), density.shape)
    hottest = db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
    away = np.hypot(hottest.center().x - centre[0], hottest.center().y - centre[1])
    best_against = density[against & ~small].max(initial=0)
    if best_against > 0:
        ratio = (f"  {density[column, row] / best_against:.2f} times the best bin of all standard cells against the "
                 f"square ({best_against * 1e3:.5f} mW/um2), reported without a bar")
    else:
        ratio = "  no standard-cell power in any bin against the square, reported without a bar"
    inside = (overlap(boxes[:, 0], boxes[:, 2], x_edges[column:column + 2])[:, 0] *
              overlap(boxes[:, 1], boxes[:, 3], y_edges[row:row + 2])[:, 0] /
              np.prod(boxes[:, 2:] - boxes[:, :2], axis=1)) * power
    parts = [(label, inside[mask].sum()) for (label, _, _), mask in zip(PES, masks)]
    parts += [("clock buffers of neither PE", inside[(buffer_kind != "") & ~masks[0] & ~masks[1]].sum()),
              ("other cells", inside[(buffer_kind == "") & ~masks[0] & ~masks[1]].sum())]
    largest = int(np.argmax(inside))
    lines += ["", f"hottest bin of all standard cells: ({hottest.left:.2f}, {hottest.bottom:.2f}) to "
                  f"({hottest.right:.2f}, {hottest.top:.2f}) um, {density[column, row] * 1e3:.5f} mW/um2, "
                  f"{grid[column, row] * 1e3:.4f} mW over {placeable[column, row]:.2f} um2 placeable, "
                  f"centre {away:.1f} um from the square's centre",
              ratio,
              "  in it: " + ", ".join(f"{label} {value * 1e3:.4f} mW" for label, value in parts),
              f"  largest cell in it: {names[largest]} ({table[names[largest]][0]}), "
              f"{inside[largest] * 1e3:.4f} mW, counted in "
              f"{next((label for (label, _, _), mask in zip(PES, masks) if mask[largest]), 'neither PE')}"]

    lines += ["", "macros, estimates on the typical-only fakeram views, left out of the bins:"]
    macro_power = 0.0
    for name, cell, _ in sorted(macros):
        watts = table[name][1]
        macro_power += watts
        lines.append(f"  {name} ({cell}): {watts * 1e3:.3f} mW")
    lines += [f"  total: {macro_power * 1e3:.3f} mW", ""]

    misses = 0
    for number, label, passed, text in sorted(verdicts, key=lambda verdict: verdict[0]):
        lines.append(f"{'pass' if passed else 'FAIL'}  bar {number} {label}: {text}")
        misses += not passed
    lines.append("hotspot bars: PASS" if not misses else f"FAIL hotspot bars: {misses} miss{'es' if misses > 1 else ''}")

    caption = f"drawn by {GENERATOR} from {arguments.power}" + (", estimate" if arguments.estimate else "")
    picture = ((0.0, 0.0, die.width() * um, die.height() * um), (keepout.left * um, keepout.bottom * um,
               keepout.right * um, keepout.top * um), centre, radius, [box.to_dtype(um) for _, _, box in macros],
               [(name, box.to_dtype(um)) for name, box in regions], x_edges, y_edges, density, held, peaks, hottest,
               caption)
    return lines, picture, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv in the format of sign-off's power check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--bars", required=True, help="Tcl file setting hotspot_share_radius and hotspot_share_bar")
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--estimate", action="store_true", help="the power table comes from a placed trial")
    arguments = parser.parse_args()

    try:
        lines, picture, misses = report(arguments)
    except (Failure, OSError, ValueError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL hotspot bars: {f'cannot read {error.filename}' if isinstance(error, OSError) else error}")
        return 1
    draw(arguments.image, *picture)
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(f"picture: {arguments.image}")
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
