#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from defshapes import Def

METALS = ["M4", "M5", "M6", "M7", "M8"]
CUTS = ["V4", "V5", "V6", "V7"]


class CheckError(Exception):
    pass


def lef_tokens(path):
    """Words of a LEF, a quoted property string as one word, comments left out."""
    with open(path) as handle:
        text = handle.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if not token.startswith("#")]


def read_rules(path, layers):
    """Minimum spacing, width table and cut spacing of each named layer, in microns."""
    rules = {}
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        # a layer's definition, not a via's "LAYER name ;"
        if tokens[index] == "LAYER" and tokens[index + 1] in layers and tokens[index + 2] != ";":
            name = tokens[index + 1]
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise CheckError(f"{path}: layer {name} has no END")
            rules[name] = layer_rules(name, tokens[index + 2:end])
            index = end + 2
        else:
            index += 1
    missing = [name for name in layers if name not in rules]
    if missing:
        raise CheckError(f"{path} has no layer {', '.join(missing)}")
    return rules


def layer_rules(name, tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    rule = {"type": None, "spacing": None, "table": None}
    for words in statements:
        if not words:
            continue
        if words[0] == "TYPE":
            rule["type"] = words[1]
        elif words[0] == "SPACING" and len(words) == 2:
            rule["spacing"] = float(words[1])
        elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
            rule["table"] = spacing_table(name, words[2:])
        elif words[0] == "PROPERTY" and words[1] == "LEF58_SPACINGTABLE" and rule["spacing"] is None:
            match = re.search(r"\bDEFAULT\s+([\d.]+)", words[2])
            if match:
                rule["spacing"] = float(match.group(1))
    if rule["type"] == "ROUTING" and rule["spacing"] is None and rule["table"] is None:
        raise CheckError(f"layer {name} has neither SPACING nor SPACINGTABLE")
    if rule["type"] == "CUT" and rule["spacing"] is None:
        raise CheckError(f"cut layer {name} has no spacing")
    return rule


def spacing_table(name, words):
    lengths = []
    index = 0
    while index < len(words) and words[index] != "WIDTH":
        lengths.append(float(words[index]))
        index += 1
    rows = []
    while index < len(words):
        if words[index] != "WIDTH":
            raise CheckError(f"cannot read the SPACINGTABLE of {name} at '{words[index]}'")
        values = [float(value) for value in words[index + 1:index + 2 + len(lengths)]]
        if len(values) != len(lengths) + 1:
            raise CheckError(f"a WIDTH row of the SPACINGTABLE of {name} is short")
        rows.append((values[0], values[1:]))
        index += 2 + len(lengths)
    if not lengths or not rows:
        raise CheckError(f"the SPACINGTABLE of {name} is empty")
    return lengths, rows


def required_spacing(rule, width, run):
    """Spacing in microns that the wider width and the parallel run length call for."""
    need = rule["spacing"] or 0.0
    if rule["table"]:
        lengths, rows = rule["table"]
        column = max(index for index, length in enumerate(lengths) if index == 0 or run > length)
        row = max(index for index, (limit, _) in enumerate(rows) if index == 0 or width > limit)
        need = max(need, rows[row][1][column])
    return need


def largest_spacing(rule):
    values = [rule["spacing"] or 0.0]
    if rule["table"]:
        values += [value for _, row in rule["table"][1] for value in row]
    return max(values)


def tile_offset(top_path, tile_design):
    """Origin of the tile's instance in the top, which must be unrotated."""
    with open(top_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{top_path} has no COMPONENTS section")
    found = []
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) >= 3 and words[0] == "-" and words[2] == tile_design:
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status is None:
                raise CheckError(f"{words[1]} is not placed in {top_path}")
            position = words.index(status)
            x, y, orient = int(words[position + 1]), int(words[position + 2]), words[position + 3]
            if orient != "N":
                raise CheckError(f"{words[1]} is placed {orient} in {top_path}; only N is read")
            found.append((words[1], x, y))
    if len(found) != 1:
        raise CheckError(f"{top_path} holds {len(found)} instances of {tile_design}, not one")
    return found[0]


def design_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path} has no DESIGN line")


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    run = max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))
    if dx and dy:
        return math.hypot(dx, dy), run
    return max(dx, dy), run


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description="routed wires of a top against the tile's own shapes")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--tile", required=True, help="final DEF of the tile")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    try:
        for path in (arguments.top, arguments.tile, arguments.tech_lef):
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
        rules = read_rules(arguments.tech_lef, METALS + CUTS)
        top = Def(arguments.top, arguments.tech_lef)
        tile = Def(arguments.tile, arguments.tech_lef)
        if top.dbu != tile.dbu:
            raise CheckError(f"the top has {top.dbu} and the tile {tile.dbu} database units a micron")
        instance, offset_x, offset_y = tile_offset(arguments.top, design_name(arguments.tile))

        top_shapes = [shape for shape in top.shapes(("NETS",)) if shape[3] in rules]
        if not top_shapes:
            raise CheckError(f"{arguments.top} has no regular wire on {METALS[0]} to {METALS[-1]} or {CUTS[0]} to {CUTS[-1]}")

        # tile shapes near the top's, moved into the top
        reach = round(max(largest_spacing(rule) for rule in rules.values()) * top.dbu)
        bounds = {}
        for _, _, _, layer, x0, y0, x1, y1 in top_shapes:
            box = bounds.get(layer, (x0, y0, x1, y1))
            bounds[layer] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        near = {layer: [] for layer in bounds}
        counts = {"SPECIALNETS": 0, "NETS": 0}
        for section in counts:
            for net, _, _, layer, x0, y0, x1, y1 in tile.shapes((section,)):
                counts[section] += 1
                box = bounds.get(layer)
                x0, y0, x1, y1 = x0 + offset_x, y0 + offset_y, x1 + offset_x, y1 + offset_y
                if box and x1 >= box[0] - reach and x0 <= box[2] + reach and y1 >= box[1] - reach and y0 <= box[3] + reach:
                    near[layer].append((net, (x0, y0, x1, y1)))
        for section, count in counts.items():
            if count == 0:
                raise CheckError(f"{arguments.tile} has no shape in its {section} section")
    except (CheckError, ValueError, OSError, KeyError, IndexError) as error:
        print(f"FAIL top_shorts: {error}")
        return 1

    def um(box):
        return "(" + " ".join(f"{value / top.dbu:.3f}" for value in box) + ")"

    shorts = 0
    spacings = 0
    for net, _, _, layer, x0, y0, x1, y1 in top_shapes:
        mine = (x0, y0, x1, y1)
        rule = rules[layer]
        for other_net, other in near[layer]:
            distance, run = gap(mine, other)
            if distance == 0:
                shorts += 1
                print(f"short {layer}: top net {net} {um(mine)} with tile net {other_net} {um(other)}")
                continue
            if rule["type"] == "CUT":
                need = rule["spacing"]
            else:
                need = required_spacing(rule, max(width(mine), width(other)) / top.dbu, run / top.dbu)
            if distance < round(need * top.dbu):
                spacings += 1
                print(f"spacing {layer}: top net {net} {um(mine)} {distance / top.dbu:.3f} um from tile net "
                      f"{other_net} {um(other)}, {need:.3f} um needed")

    print(f"top_shorts: {len(top_shapes)} top shapes of {arguments.top} against {counts['SPECIALNETS']} special and "
          f"{counts['NETS']} regular shapes of {arguments.tile} ({instance} at {offset_x / top.dbu:g}, {offset_y / top.dbu:g} um), "
          f"{sum(len(value) for value in near.values())} of them near")
    print("top_shorts: checked against the minimum spacing and width table of each metal layer and the cut spacing "
          "of each via layer")
    print("top_shorts: not checked are end-of-line, corner and cut-class rules, and the tile's pins and obstructions")
    if shorts or spacings:
        print(f"FAIL top_shorts: {shorts} shorts and {spacings} spacing violations with the tile")
        return 1
    print("PASS top_shorts: no short or spacing violation with the tile")
    return 0


if __name__ == "__main__":
    sys.exit(main())
