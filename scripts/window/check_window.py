#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defshapes  # noqa: E402

WINDOW_VARIABLES = ("window_box", "window_layers", "window_cut_layers")
STRAP_USES = ("POWER", "GROUND")
LISTED_POLYGONS = 20


def read_window(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for match in re.finditer(r"^\s*set\s+(window_\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.MULTILINE):
        values[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(3)).split()
    missing = [name for name in WINDOW_VARIABLES if name not in values]
    if missing:
        raise ValueError(f"{path} does not set {', '.join(missing)}")
    try:
        box = [Fraction(value) for value in values["window_box"]]
    except ValueError:
        raise ValueError(f"{path}: window_box {' '.join(values['window_box'])} is not four numbers") from None
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise ValueError(f"{path}: window_box {' '.join(values['window_box'])} is not x0 y0 x1 y1 with x0 < x1, y0 < y1")
    layers = values["window_layers"] + values["window_cut_layers"]
    if not values["window_layers"] or not values["window_cut_layers"]:
        raise ValueError(f"{path}: window_layers or window_cut_layers is empty")
    return box, layers


def read_held(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            if len(words) > 1:
                raise ValueError(f"{path} line {number}: '{line.strip()}' is not one net name")
            names.extend(words)
    return set(names)


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for argument in re.findall(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^']*)'", argument):
            match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)\s*/\s*(\d+)\s*", entry)
            if match is None:
                raise ValueError(f"{path}: cannot read the layer map entry '{entry}'")
            name, pair = match.group(1), (int(match.group(2)), int(match.group(3)))
            if numbers.setdefault(name, pair) != pair:
                raise ValueError(f"{path}: {name} is mapped to {numbers[name]} and to {pair}")
    if not numbers:
        raise ValueError(f"{path} holds no layer map")
    return numbers


def limits(box, dbu):
    # integer bounds for a shape that overlaps the window with positive area
    x0, y0, x1, y1 = (value * dbu for value in box)
    return math.floor(x0) + 1, math.floor(y0) + 1, math.ceil(x1) - 1, math.ceil(y1) - 1


def inside(rect, bounds):
    return rect[0] <= bounds[2] and rect[2] >= bounds[0] and rect[1] <= bounds[3] and rect[3] >= bounds[1]


def um_text(rect, dbu):
    digits = max(3, math.ceil(math.log10(dbu)))
    x0, y0, x1, y1 = (f"{value / dbu:.{digits}f}" for value in rect)
    return f"({x0}, {y0}) to ({x1}, {y1}) um"


def window_shapes(design, layers, bounds, keep):
    """Shapes on the checked layers inside the window, and the use of every routed net."""
    found = []
    nets = {}
    for shape in design.shapes():
        nets[shape[0]] = shape[1]
        if shape[3] in layers and inside(shape[4:], bounds) and keep(shape):
            found.append(shape)
    for section in ("SPECIALNETS", "NETS"):
        if section not in design.sections_seen:
            raise ValueError(f"{design.path} has no {section} section")
    return found, nets


def exact(rect, dbu):
    return tuple(Fraction(value, dbu) for value in rect)


def check_def(arguments, box, layers, held):
    """DEF part: its lines, and per layer in microns the allowed shapes and the straps alone."""
    lines = []
    design = defshapes.Def(arguments.def_path, arguments.tech_lef)
    unknown = [layer for layer in layers if layer not in design.order]
    if unknown:
        return [f"FAIL def: the technology LEF has no layer {', '.join(unknown)}"], None, None
    bounds = limits(box, design.dbu)
    shapes, nets = window_shapes(design, layers, bounds, lambda shape: True)

    if not os.path.samefile(arguments.reference, arguments.def_path):
        reference = defshapes.Def(arguments.reference, arguments.tech_lef)
        reference_shapes, _ = window_shapes(reference, layers, limits(box, reference.dbu),
                                            lambda shape: shape[0] in held)
        reference_dbu = reference.dbu
    else:
        reference_shapes = [shape for shape in shapes if shape[0] in held]
        reference_dbu = design.dbu
    kept = defaultdict(set)
    for net, _, _, layer, *rect in reference_shapes:
        kept[net].add((layer, exact(rect, reference_dbu)))

    for net in sorted(held):
        if net not in nets:
            lines.append(f"FAIL def: held net {net} has no wiring in the DEF")
        elif nets[net] != "CLOCK":
            lines.append(f"FAIL def: held net {net} is USE {nets[net]}, not a clock net")

    violations = defaultdict(int)
    matched = defaultdict(int)
    straps = defaultdict(int)
    allowed = defaultdict(list)
    strap_rects = defaultdict(list)
    present = defaultdict(set)
    for net, use, special, layer, *rect in shapes:
        if special and use in STRAP_USES:
            straps[layer] += 1
            allowed[layer].append(exact(rect, design.dbu))
            strap_rects[layer].append(exact(rect, design.dbu))
            continue
        # a held clock may come back as special wiring
        if net in held and use == "CLOCK":
            key = (layer, exact(rect, design.dbu))
            present[net].add(key)
            if key in kept[net]:
                matched[layer] += 1
                allowed[layer].append(key[1])
                continue
            lines.append(f"FAIL def: {net} {layer} {um_text(rect, design.dbu)}, held but not in the reference")
        else:
            lines.append(f"FAIL def: {net} {layer} {um_text(rect, design.dbu)}")
        violations[layer] += 1

    missing = 0
    for net in sorted(kept):
        for layer, rect in sorted(kept[net] - present[net]):
            text = um_text([float(value * design.dbu) for value in rect], design.dbu)
            lines.append(f"FAIL def: held net {net} lacks its reference {layer} {text}")
            missing += 1

    for layer in layers:
        lines.append(f"def {layer}: {violations[layer]} signal shapes, {matched[layer]} held clock shapes, "
                     f"{straps[layer]} strap shapes inside the window")
    total = sum(violations.values())
    if any(line.startswith("FAIL") for line in lines):
        lines.append(f"FAIL def: {total} signal shapes inside the window, {missing} held shapes missing, "
                     f"{len(held)} held nets listed")
    else:
        lines.append(f"PASS def: no signal shape inside the window, {sum(matched.values())} held clock shapes "
                     f"equal the reference, {len(held)} held nets listed")
    return lines, allowed, strap_rects


def region_of(db, layout, rects):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(layout.dbu))
    return region.merged()


def check_gds(arguments, box, layers, allowed, strap_rects):
    import klayout.db as db

    lines = []
    numbers = read_layer_map(arguments.lyt)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return [f"FAIL gds: {arguments.gds} cannot be read: {error}"]
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"FAIL gds: {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), expected one"]
    top = tops[0]

    window = db.DBox(*(float(value) for value in box)).to_itype(layout.dbu)
    window_region = db.Region(window)
    total_drawn = 0
    leftover_count = 0
    faults = 0
    for layer in layers:
        if layer not in numbers:
            lines.append(f"FAIL gds: the layer map has no {layer}")
            faults += 1
            continue
        pairs = [numbers[name] for name in (layer, layer + ".PIN") if name in numbers]
        drawn = db.Region()
        drawing = db.Region()
        for pair in pairs:
            index = layout.find_layer(*pair)
            if index is None:
                continue
            region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window_region
            drawn += region
            if pair == numbers[layer]:
                drawing = region
        drawn.merge()

        left = (drawn - region_of(db, layout, allowed.get(layer, []))).merged()
        lost = (region_of(db, layout, strap_rects.get(layer, [])) & window_region) - drawing
        area = drawn.area() * layout.dbu ** 2
        total_drawn += drawn.count()
        polygons = sorted((polygon for polygon in left.each() if polygon.area() > 0),
                          key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
        leftover_count += len(polygons)
        for polygon in polygons[:LISTED_POLYGONS]:
            bbox = polygon.bbox().to_dtype(layout.dbu)
            lines.append(f"FAIL gds: {layer} ({bbox.left:.4f}, {bbox.bottom:.4f}) to ({bbox.right:.4f}, {bbox.top:.4f}) um, "
                         f"{polygon.area() * layout.dbu ** 2:.6f} um2 outside the straps and held clocks")
        if len(polygons) > LISTED_POLYGONS:
            lines.append(f"FAIL gds: {layer} has {len(polygons) - LISTED_POLYGONS} more such polygons")
        if not lost.is_empty():
            faults += 1
            lines.append(f"FAIL gds: {layer} lacks {lost.area() * layout.dbu ** 2:.6f} um2 of the DEF's straps "
                         f"inside the window, so the layer map or the GDS is wrong")
        pair_text = ", ".join(f"{number}/{datatype}" for number, datatype in pairs)
        lines.append(f"gds {layer} ({pair_text}): {area:.6f} um2 drawn, "
                     f"{left.area() * layout.dbu ** 2:.6f} um2 in {len(polygons)} polygons outside the straps and "
                     f"held clocks")
    if total_drawn == 0:
        faults += 1
        lines.append(f"FAIL gds: no shape on {' '.join(layers)} inside the window, although the straps must be "
                     f"there, so the layer map or the GDS is wrong")
    if leftover_count or faults:
        lines.append(f"FAIL gds: {leftover_count} polygons inside the window outside the straps and held clocks, "
                     f"{faults} other faults")
    else:
        lines.append("PASS gds: every shape inside the window lies on a strap or a held clock shape")
    return lines


def main():
    parser = argparse.ArgumentParser(description="No tile signal shape on the access window's layers inside it")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", help="KLayout technology file that holds the DEF layer map, by default the "
                                      "kit's under $FLOW_HOME")
    parser.add_argument("--reference", required=True, help="DEF of the release whose clock shapes are held")
    parser.add_argument("--held", help="held clock nets, one name a line")
    arguments = parser.parse_args()

    if arguments.lyt is None:
        if not os.environ.get("FLOW_HOME"):
            print("FAIL window: no --lyt given and FLOW_HOME is not set, so the GDS layers are unknown")
            return 1
        arguments.lyt = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")

    paths = [arguments.def_path, arguments.gds, arguments.window, arguments.tech_lef, arguments.lyt,
             arguments.reference] + ([arguments.held] if arguments.held else [])
    absent = [path for path in paths if not os.path.isfile(path)]
    for path in absent:
        print(f"FAIL window: {path} does not exist")
    if absent:
        return 1
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("FAIL window: the klayout module cannot be imported, so the GDS cannot be read")
        return 1

    try:
        box, layers = read_window(arguments.window)
        held = read_held(arguments.held) if arguments.held else set()
    except ValueError as error:
        print(f"FAIL window: {error}")
        return 1
    print(f"window ({float(box[0]):g}, {float(box[1]):g}) to ({float(box[2]):g}, {float(box[3]):g}) um "
          f"on {' '.join(layers)}")

    try:
        lines, allowed, strap_rects = check_def(arguments, box, layers, held)
    except (ValueError, IndexError, KeyError) as error:
        lines, allowed, strap_rects = [f"FAIL def: cannot read the DEF: {error}"], None, None
    for line in lines:
        print(line)
    failed = lines[-1].startswith("FAIL")
    if allowed is None:
        print("FAIL gds: not checked, because the DEF part could not run")
        print("FAIL window")
        return 1

    try:
        lines = check_gds(arguments, box, layers, allowed, strap_rects)
    except ValueError as error:
        lines = [f"FAIL gds: {error}"]
    for line in lines:
        print(line)
    failed = failed or lines[-1].startswith("FAIL")
    print("FAIL window" if failed else "PASS window")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
