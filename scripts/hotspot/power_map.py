#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

BIN = 5.0
RADIUS = 10.0
GROUPS = [("PE X", "u_pe_x.", 0xff70ff), ("PE Y", "u_pe_y.", 0xffa030)]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LEVELS = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?$")
COMPONENT = re.compile(r"- (\S+) (\S+) (?:\+ (?:SOURCE|WEIGHT) \S+ )*"
                       r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (F?[NSEW]) ;$")
BLOCKAGE = re.compile(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


class Failure(Exception):
    pass


def read_power(path):
    table = {}
    with open(path) as source:
        if source.readline().split() != COLUMNS:
            raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(source, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or not NUMBER.match(words[5]):
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
            table[words[0]] = (words[1], float(words[5]))
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                if len(words) < 4 or not NUMBER.match(words[1]) or not NUMBER.match(words[3]):
                    raise Failure(f"{path}: SIZE of {name} not understood: {line.strip()}")
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = die = declared = None
    components, keepouts = {}, []
    section, statement = None, ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in re.findall(r"-?\d+", line)][:4]
                elif words[:1] in (["COMPONENTS"], ["BLOCKAGES"]):
                    section = words[0]
                    declared = int(words[1]) if section == "COMPONENTS" else declared
                elif words[:1] == ["NETS"]:
                    break
                continue
            if words == ["END", section]:
                section = None
                continue

            # a statement may run over several lines
            statement = f"{statement} {' '.join(words)}".strip()
            if not statement.endswith(";"):
                continue
            found = (COMPONENT if section == "COMPONENTS" else BLOCKAGE).match(statement)
            if section == "COMPONENTS" or statement.startswith("- PLACEMENT"):
                if not found:
                    raise Failure(f"{path} line {number} not understood: {statement}")
                if section == "COMPONENTS":
                    name, cell, x, y, orient = found.groups()
                    components[name.replace("\\", "")] = (cell, int(x), int(y), orient)
                else:
                    keepouts.append([int(value) for value in found.groups()])
            statement = ""
    if units is None or die is None or len(die) != 4 or declared is None:
        raise Failure(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} instances, {len(components)} read")
    if len(keepouts) != 1:
        raise Failure(f"{path}: {len(keepouts)} placement blockages, where the keep-out square should be alone")

    # microns from the die's lower-left corner
    for name, (cell, x, y, orient) in components.items():
        components[name] = (cell, (x - die[0]) / units, (y - die[1]) / units, orient)
    keepout = [(value - die[index % 2]) / units for index, value in enumerate(keepouts[0])]
    return [0.0, 0.0, (die[2] - die[0]) / units, (die[3] - die[1]) / units], components, keepout


def spread(low, high, count):
    first = np.floor(low / BIN).astype(int)
    for step in range(int(np.max(np.floor(high / BIN).astype(int) - first)) + 1):
        index = first + step
        overlap = np.clip(np.minimum(high, (index + 1) * BIN) - np.maximum(low, index * BIN), 0, None)
        yield np.clip(index, 0, count - 1), overlap / (high - low)


def bin_map(boxes, values, shape):
    grid = np.zeros(shape)
    for columns, x_share in spread(boxes[:, 0], boxes[:, 2], shape[0]):
        for rows, y_share in spread(boxes[:, 1], boxes[:, 3], shape[1]):
            np.add.at(grid, (columns, rows), values * x_share * y_share)
    return grid


def peak(grid):
    column, row = np.unravel_index(np.argmax(grid), grid.shape)
    return (column + 0.5) * BIN, (row + 0.5) * BIN, grid[column, row]


def draw(path, die, keepout, centre, macros, grid, regions, peaks, caption):
    layout = db.Layout()
    top = layout.create_cell("hotspot")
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
    step = grid.max() / len(LEVELS)
    for (column, row), value in np.ndenumerate(grid):
        if value > 0:
            level = min(int(value / step), len(LEVELS) - 1)
            put(level, db.DBox(column * BIN, row * BIN, min((column + 1) * BIN, die[2]), min((row + 1) * BIN, die[3])))
    bar_x, bar_y = die[2] + 8, 45.0
    for level in range(len(LEVELS)):
        put(level, db.DBox(bar_x, bar_y + level * 6, bar_x + 6, bar_y + level * 6 + 6))
    for level in range(len(LEVELS) + 1):
        text(f"{level * step * 1e3:.4f}", bar_x + 8, bar_y + level * 6 - 1.2)
    text("mW per", bar_x, bar_y + len(LEVELS) * 6 + 8)
    text("5 um bin", bar_x, bar_y + len(LEVELS) * 6 + 4)

    # outlines, peaks and legend
    put("die", db.DBox(*die))
    for x0, y0, x1, y1 in macros:
        put("macro", db.DBox(x0, y0, x1, y1))
    put("keepout", db.DBox(*keepout))
    text("KEEP-OUT", keepout[0] + 1.0, centre[1] - 1.0, 2.0)
    put("circle", db.DPolygon.ellipse(db.DBox(centre[0] - RADIUS, centre[1] - RADIUS,
                                              centre[0] + RADIUS, centre[1] + RADIUS), 64))
    for (label, _, _), mask, (x, y, _) in zip(GROUPS, regions, peaks):
        region = db.Region()
        for column, row in zip(*np.nonzero(mask)):
            region.insert(db.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN).to_itype(layout.dbu))
        put(label, region.merged())
        put(f"{label} peak", db.DBox(x - 1.8, y - 0.3, x + 1.8, y + 0.3))
        put(f"{label} peak", db.DBox(x - 0.3, y - 1.8, x + 0.3, y + 1.8))
        text(f"{label} PEAK", x + 2.5, y + 0.5, 2.0)
    legend = [(label, label) for label, _, _ in GROUPS]
    legend += [("macro", "macro"), ("keepout", "keep-out"), ("circle", f"{RADIUS:.0f} um radius")]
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
    styles += [("die", 0xc0c0c0, 1, 2), ("macro", 0x40d0ff, 1, 2), ("keepout", 0xff4040, 1, 3),
               ("circle", 0xffffff, 1, 1)]
    styles += [(label, colour, 1, 3) for label, _, colour in GROUPS]
    styles += [(f"{label} peak", colour, 0, 1) for label, _, colour in GROUPS]
    styles += [("backing", 0x000000, 0, 1), ("text", 0xffffff, 0, 1)]
    for key, colour, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[key]}/0@{index + 1}"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    target = db.DBox(die[0] - 3, die[1] - 3, die[2] + 40, die[3] + 7)
    view.save_image_with_options(path, 1000, round(1000 * target.height() / target.width()), 0, 2, 0, target, False)


def report(arguments):
    table = read_power(arguments.power)
    settings = open(arguments.settings).read()
    macro_names = re.search(r"^set macros \{([^}]*)\}", settings, re.M)
    if not macro_names or "file join $platform/lef $macro.lef" not in settings:
        raise Failure(f"{arguments.settings}: no macros and macro_lefs in the form platform/lef/NAME.lef")
    macro_sizes = read_sizes([os.path.join(arguments.lef_dir, f"{name}.lef") for name in macro_names.group(1).split()])
    cell_lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_*.lef")))
    if not cell_lefs:
        raise Failure(f"no standard-cell LEF in {arguments.lef_dir}")
    sizes = read_sizes(cell_lefs)
    die, components, keepout = read_def(arguments.def_file)
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)

    # boxes of the power table's instances
    names, boxes, power, macros, macro_lines, absent = [], [], [], [], [], 0
    for name, (cell, watts) in table.items():
        if name not in components:
            # cells that draw nothing leave the map unchanged
            if watts == 0:
                absent += 1
                continue
            raise Failure(f"{name} ({cell}, {watts * 1e3:.4f} mW) is in the power table but not in the layout")
        placed, x, y, orient = components[name]
        if placed != cell:
            raise Failure(f"{name} is {cell} in the power table and {placed} in the layout")
        size = macro_sizes.get(cell, sizes.get(cell))
        if size is None:
            raise Failure(f"no LEF size for {cell} ({name})")
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        if cell in macro_sizes:
            macros.append((x, y, x + width, y + height))
            macro_lines.append(f"  {name} ({cell}): {watts * 1e3:.3f} mW, estimate")
            continue
        names.append(name)
        boxes.append((x, y, x + width, y + height))
        power.append(watts)
    unlisted = [name for name, (cell, *_) in components.items() if name not in table and not PHYSICAL.match(cell)]
    if unlisted:
        raise Failure(f"layout instances missing from the power table: {len(unlisted)}, such as {unlisted[0]}")

    names, boxes, power = np.array(names), np.array(boxes), np.array(power)
    shape = (int(np.ceil(die[2] / BIN)), int(np.ceil(die[3] / BIN)))
    middle = (boxes[:, :2] + boxes[:, 2:]) / 2
    distance = np.hypot(middle[:, 0] - centre[0], middle[:, 1] - centre[1])
    area = np.prod(boxes[:, 2:] - boxes[:, :2], axis=1) * (power > 0)
    total = power.sum()
    masks = [np.char.startswith(names, prefix) for _, prefix, _ in GROUPS]
    for (label, prefix, _), mask in zip(GROUPS, masks):
        if power[mask].sum() <= 0:
            raise Failure(f"no instance of {label} ({prefix}*) drawing power in the power table")
    pe_total = sum(power[mask].sum() for mask in masks)
    tops = np.array([name.split(".")[0] if "." in name else "top level" for name in names])
    loose = (tops == "top level") & (power > 0)

    def place(x, y, value):
        away = np.hypot(x - centre[0], y - centre[1])
        return f"centre ({x:.1f}, {y:.1f}) um, {value * 1e3:.4f} mW, {away:.1f} um from the square's centre"

    lines = [f"generated by scripts/hotspot/power_map.py from {arguments.power} and {arguments.def_file}",
             f"power table: {len(table)} instances, {absent} not in the layout and drawing no power",
             f"bins: {BIN:.2f} um squares from the die's lower-left corner (0, 0), {shape[0]} x {shape[1]} over "
             f"{die[2]:.2f} x {die[3]:.2f} um, the last column and row partial",
             f"keep-out square: ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um, "
             f"centre ({centre[0]:.2f}, {centre[1]:.2f}) um, from which distances are taken",
             f"near the square: cell centre within {RADIUS:.1f} um of its centre",
             "PE region in the picture: bins where the PE has over half the area of cells drawing power",
             "",
             f"standard cells: {len(names)} instances, {total * 1e3:.3f} mW",
             f"top-level cells drawing power: {loose.sum()}, {power[loose].sum() * 1e3:.3f} mW",
             f"PE X and PE Y: {pe_total * 1e3:.3f} mW, {100 * pe_total / total:.1f}% of standard-cell power"]

    # each PE on its own
    regions, peaks = [], []
    for (label, prefix, _), mask in zip(GROUPS, masks):
        group = power[mask].sum()
        peaks.append(peak(bin_map(boxes[mask], power[mask], shape)))
        regions.append(bin_map(boxes[mask], area[mask], shape) > bin_map(boxes, area, shape) / 2)
        near = power[mask & (distance <= RADIUS)].sum()
        named = loose & (np.char.find(names, prefix.replace(".", "_")) >= 0)
        lines += [f"{label} ({prefix}*): {mask.sum()} instances, {group * 1e3:.3f} mW, "
                  f"{100 * group / total:.1f}% of standard-cell power",
                  f"  peak bin: {place(*peaks[-1])}",
                  f"  near the square: {near * 1e3:.4f} mW, {100 * near / group:.1f}% of {label}, "
                  f"{100 * near / pe_total:.1f}% of PE X and PE Y",
                  f"  left out: {named.sum()} top-level cells named after its nets, "
                  f"{power[named].sum() * 1e3:.4f} mW"]

    # overall peak and what fills it
    grid = bin_map(boxes, power, shape)
    x, y, value = peak(grid)
    inside = (np.floor(middle[:, 0] / BIN) == np.floor(x / BIN)) & (np.floor(middle[:, 1] / BIN) == np.floor(y / BIN))
    parts = {key: power[inside & (tops == key)].sum() for key in set(tops[inside])}
    largest = max(parts, key=parts.get)
    lines += [f"standard-cell peak bin: {place(x, y, value)}, "
              f"{100 * parts[largest] / sum(parts.values()):.0f}% of it from {largest} cells (by cell centre)",
              "",
              "macros, estimates on the typical-only fakeram Liberty, left out of the map:"] + macro_lines
    lines.append(f"  total: {sum(watts for _, (cell, watts) in table.items() if cell in macro_sizes) * 1e3:.3f} mW")
    caption = f"drawn by scripts/hotspot/power_map.py from {arguments.power}"
    return lines, (die, keepout, centre, macros, grid, regions, peaks, caption)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()

    try:
        lines, picture = report(arguments)
    except (Failure, OSError, ValueError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL power_map: {f'cannot read {error.filename}' if isinstance(error, OSError) else error}")
        return 1
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    draw(arguments.image, *picture)
    print(f"picture: {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
