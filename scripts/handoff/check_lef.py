#!/usr/bin/env python3
import argparse
import os
import re
import sys

from views import Abstract, ViewError, edge_of, read_pin_map, span_along

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "window"))
from defshapes import Def  # noqa: E402

TOLERANCE = 0.0005
BLOCKED = [f"M{index}" for index in range(1, 8)]
OPEN_AT_KEEPOUT = ["M1", "M2", "M3", "M4"]
TOP_LAYERS = ["M8", "M9"]
# share of the window that kept shapes may cover on one layer, where the straps alone take about
# 11% on M6 and M7
KEPT_SHARE = 0.25
# uncovered area below which a kept shape counts as covered, in um2
SLIVER = 1e-6
DEFAULT_TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))


def union_area(boxes, region):
    # area of the union of the boxes inside the region, slab by slab between their x edges
    boxes = [clip(box, region) for box in boxes]
    boxes = [box for box in boxes if area(box) > 0]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        covered = 0.0
        top = float("-inf")
        for y0, y1 in sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and x1 <= box[2]):
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        total += covered * (x1 - x0)
    return total


def read_window(path):
    # window box in um and its metal and cut layers, from the Tcl settings of the window
    if not os.path.isfile(path):
        raise ViewError(f"{path} does not exist")
    text = open(path).read()
    values = {}
    for name in ("window_box", "window_layers", "window_cut_layers"):
        match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?\s*$", text, re.M)
        if not match:
            raise ViewError(f"{path} sets no {name}")
        values[name] = match.group(1).split()
    box = tuple(float(value) for value in values["window_box"])
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise ViewError(f"{path}: window_box is not x0 y0 x1 y1")
    return box, values["window_layers"], values["window_cut_layers"]


def read_strap_widths(path):
    # widest power strap of each layer in the power grid script
    if not os.path.isfile(path):
        raise ViewError(f"{path} does not exist")
    widths = {}
    for match in re.finditer(r"add_pdn_stripe\b[^\n]*?-layer\s+(\S+)[^\n]*?-width\s+([0-9.]+)", open(path).read()):
        widths[match.group(1)] = max(widths.get(match.group(1), 0.0), float(match.group(2)))
    if not widths:
        raise ViewError(f"{path} gives no strap widths")
    return widths


def overlaps(box, region):
    return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]


def within(box, region):
    return (box[0] >= region[0] - TOLERANCE and box[1] >= region[1] - TOLERANCE
            and box[2] <= region[2] + TOLERANCE and box[3] <= region[3] + TOLERANCE)


def rect_text(box):
    return "(" + ", ".join(f"{value:g}" for value in box) + ")"


def window_faults(abstract, die, window, layers, cuts, strap_widths):
    # a window layer is obstructed all over the die but the window, inside which only the kept
    # shapes may lie: narrow ones, each no wider than the layer's strap, together under KEPT_SHARE
    faults = []
    shares = {}
    window_area = area(window)
    for layer in layers + cuts:
        boxes = abstract.obstructions.get(layer, [])
        if layer in layers:
            open_area = area(die) - window_area - union_area(boxes, die) + union_area(boxes, window)
            if open_area > 0.01:
                faults.append(f"{layer} leaves {open_area:.2f} um2 open outside the window")
        inside = []
        for box in boxes:
            if not overlaps(box, window):
                continue
            if not within(box, window):
                faults.append(f"{layer} obstruction {rect_text(box)} runs into the window from outside it")
                continue
            inside.append(box)
            limit = strap_widths.get(layer) if layer in layers else None
            narrow = min(box[2] - box[0], box[3] - box[1])
            if limit is not None and narrow > limit + TOLERANCE:
                faults.append(f"{layer} obstruction {rect_text(box)} in the window is {narrow:.3f} um wide, "
                              f"wider than the {limit:g} um strap")
        share = union_area(inside, window) / window_area
        if share > KEPT_SHARE:
            faults.append(f"{layer} obstructs {100 * share:.1f}% of the window, above {100 * KEPT_SHARE:.0f}%")
        shares[layer] = (len(inside), share)
    return faults, shares


def read_held(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} does not exist")
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise ViewError(f"{path} lists no net")
    return names


def layout_window_shapes(def_path, tech_lef, window, layers):
    # routed shapes of the DEF on the given layers that reach into the window, in um, as
    # (net, special, layer, box), and the names of every routed regular net
    if not os.path.isfile(def_path):
        raise ViewError(f"{def_path} does not exist")
    if not os.path.isfile(tech_lef):
        raise ViewError(f"{tech_lef} does not exist")
    layout = Def(def_path, tech_lef)
    shapes = []
    nets = set()
    counts = {"SPECIALNETS": 0, "NETS": 0}
    for net, _, special, layer, x0, y0, x1, y1 in layout.shapes():
        counts["SPECIALNETS" if special else "NETS"] += 1
        if not special:
            nets.add(net)
        box = (x0 / layout.dbu, y0 / layout.dbu, x1 / layout.dbu, y1 / layout.dbu)
        if layer in layers and overlaps(box, window):
            shapes.append((net, special, layer, box))
    for section, count in counts.items():
        if count == 0:
            raise ViewError(f"{def_path} has no shape in its {section} section")
    return shapes, nets


def uncovered(box, boxes):
    return area(box) - union_area([other for other in boxes if overlaps(other, box)], box)


def layout_faults(abstract, window, layers, cuts, shapes, nets, held, def_name):
    # inside the window the abstract keeps exactly the supplies' straps and vias and the held
    # nets' wires, and the layout has no other net's shape there
    faults = []
    allowed = {}
    others = {}
    for net, special, layer, box in shapes:
        if special or net in held:
            allowed.setdefault(layer, []).append((net, clip(box, window)))
        else:
            others.setdefault(net, []).append((layer, box))
    for name in held:
        if name not in nets:
            faults.append(f"held net {name} is not routed in {def_name}")
    for net in sorted(others):
        found = sorted({layer for layer, _ in others[net]})
        count = len(others[net])
        faults.append(f"{def_name} has {count} shape{'' if count == 1 else 's'} of {net} on {', '.join(found)} in the window, "
                      f"a net that is not held")
    if not any(special for _, special, layer, _ in shapes if layer in layers):
        faults.append(f"{def_name} has no strap on {', '.join(layers)} in the window")

    for layer in layers + cuts:
        inside = [box for box in abstract.obstructions.get(layer, []) if within(box, window) and area(box) > 0]
        boxes = [box for _, box in allowed.get(layer, [])]
        for box in inside:
            if uncovered(box, boxes) > SLIVER:
                crossed = sorted({net for net, shapes in others.items()
                                  for other_layer, other in shapes if other_layer == layer and overlaps(other, box)})
                what = "strap, strap via or held clock wire" if held else "strap or strap via"
                faults.append(f"{layer} obstruction {rect_text(box)} in the window is no {what} of {def_name}"
                              + (f", it lies on {', '.join(crossed)}" if crossed else ""))
        for net, box in allowed.get(layer, []):
            if area(box) > 0 and uncovered(box, inside) > SLIVER:
                faults.append(f"{layer} shape {rect_text(box)} of {net} in the window is not obstructed in the abstract")
    return faults


def main():
    parser = argparse.ArgumentParser(description="abstract of the tile against the frozen outline and the pin map")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-map", required=True)
    parser.add_argument("--width", type=float, default=162.00)
    parser.add_argument("--height", type=float, default=125.28)
    parser.add_argument("--keepout-size", type=float, default=15.0)
    parser.add_argument("--window", help="window settings: the window layers are open over the window but for kept shapes")
    parser.add_argument("--pdn", default="flow/pdn.tcl", help="power grid script, for the strap widths (with --window)")
    parser.add_argument("--def", dest="layout", help="final DEF of the layout, whose straps and vias the window keeps "
                        "(with --window)")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF)
    parser.add_argument("--held", help="clock nets held in the window, one a line, whose wires it keeps too")
    arguments = parser.parse_args()

    try:
        abstract = Abstract(arguments.lef)
        pin_map = read_pin_map(arguments.pin_map)
        window = window_layers = cut_layers = None
        held = []
        if arguments.held and not arguments.window:
            raise ViewError("--held needs --window")
        if arguments.window:
            window, window_layers, cut_layers = read_window(arguments.window)
            strap_widths = read_strap_widths(arguments.pdn)
            for layer in window_layers:
                if layer not in strap_widths:
                    raise ViewError(f"{arguments.pdn} gives no strap on {layer}")
            if not arguments.layout:
                raise ViewError("--window needs --def, the layout whose straps and vias the window keeps")
            if arguments.held:
                held = read_held(arguments.held)
            shapes, nets = layout_window_shapes(arguments.layout, arguments.tech_lef, window, window_layers + cut_layers)
    except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL lef: {error}")
        return 1

    faults = []
    width, height = abstract.size
    if abs(width - arguments.width) > TOLERANCE or abs(height - arguments.height) > TOLERANCE:
        faults.append(f"outline {width:.3f} x {height:.3f} um, frozen die {arguments.width:.2f} x {arguments.height:.2f} um")

    # signal pins against the pin map
    signals = {name: pin for name, pin in abstract.pins.items() if pin.use == "SIGNAL"}
    for name in sorted(set(pin_map) - set(signals)):
        faults.append(f"{name} is in the pin map but not in the abstract")
    for name in sorted(set(signals) - set(pin_map)):
        faults.append(f"{name} is in the abstract but not in the pin map")
    for name in sorted(set(signals) & set(pin_map)):
        edge, layer, low, high = pin_map[name]
        pin = signals[name]
        if not pin.shapes:
            faults.append(f"{name} has no shape")
        for shape_layer, box in pin.shapes:
            found = edge_of(box, arguments.width, arguments.height)
            start, end = span_along(edge, box)
            if found != edge:
                faults.append(f"{name} lies on the {found or 'no'} edge, the pin map gives {edge}")
            elif shape_layer != layer:
                faults.append(f"{name} is on {shape_layer}, the pin map gives {layer}")
            elif start < low - TOLERANCE or end > high + TOLERANCE:
                faults.append(f"{name} spans {start:.3f} to {end:.3f} um on the {edge} edge, the pin map gives {low:.3f} to {high:.3f}")

    # supplies on M7 alone
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pins = [pin for pin in abstract.pins.values() if pin.use == use]
        if [pin.name for pin in pins] != [net]:
            names = ", ".join(pin.name for pin in pins) or "none"
            faults.append(f"{use.lower()} pins {names}, expected {net} alone")
            continue
        layers = pins[0].layers()
        if layers != ["M7"]:
            faults.append(f"{net} has shapes on {', '.join(layers) or 'no layer'}, expected M7 alone")

    # obstructions over the die, open at the keep-out below M5
    die = (0.0, 0.0, arguments.width, arguments.height)
    keepout_x = round((arguments.width / 3 - arguments.keepout_size / 2) * 1000) / 1000
    keepout_y = round((arguments.height / 2 - arguments.keepout_size / 2) * 1000) / 1000
    keepout = (keepout_x, keepout_y, keepout_x + arguments.keepout_size, keepout_y + arguments.keepout_size)
    outside = area(die) - area(keepout)
    for layer in BLOCKED:
        boxes = abstract.obstructions.get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}")
            continue
        if window and layer in window_layers:
            continue
        covered = union_area(boxes, die)
        inside = union_area(boxes, keepout)
        if layer in OPEN_AT_KEEPOUT:
            if inside > 0:
                faults.append(f"{layer} obstructs {inside:.2f} um2 of the keep-out, which must be open")
            if covered - inside < outside - 0.01:
                faults.append(f"{layer} leaves {outside - covered + inside:.2f} um2 open outside the keep-out")
        else:
            if inside < area(keepout) - 0.01:
                faults.append(f"{layer} leaves {area(keepout) - inside:.2f} um2 of the keep-out open, which must be blocked")
            if covered < area(die) - 0.01:
                faults.append(f"{layer} leaves {area(die) - covered:.2f} um2 of the die open")
    for layer in TOP_LAYERS:
        if layer in abstract.obstructions or any(layer in pin.layers() for pin in abstract.pins.values()):
            faults.append(f"the abstract has shapes on {layer}, which the top keeps")

    # window layers, and the window's cut layers where the abstract obstructs them
    window_found = []
    if window:
        cuts = [layer for layer in cut_layers if layer in abstract.obstructions]
        window_found, shares = window_faults(abstract, die, window, window_layers, cuts, strap_widths)
        def_name = os.path.basename(arguments.layout)
        window_found += layout_faults(abstract, window, window_layers, cuts, shapes, nets, held, def_name)

    for fault in faults + window_found:
        print(f"FAIL lef: {fault}")
    if not faults:
        print(f"PASS lef: {width:.2f} x {height:.2f} um, {len(signals)} signal pins as in the pin map, "
              f"VDD and VSS on M7, M1 to M7 obstructed, keep-out ({keepout[0]:g}, {keepout[1]:g}) to "
              f"({keepout[2]:g}, {keepout[3]:g}) open on M1 to M4")
    if window and not window_found:
        kept = ", ".join(f"{layer} {count} ({100 * share:.1f}%)" for layer, (count, share) in shares.items())
        print(f"PASS lef: window ({window[0]:g}, {window[1]:g}) to ({window[2]:g}, {window[3]:g}) open but for "
              f"kept shapes, {kept}, cut layers obstructed: {', '.join(cuts) or 'none'}")
        nets_kept = f"and the wires of {len(held)} held net{'' if len(held) == 1 else 's'}" if held else "alone, no held net"
        print(f"PASS lef: window against {def_name}: the supplies' straps and vias {nets_kept}, each kept shape "
              f"on them and each of them obstructed, no other net in the window")
    return 1 if faults or window_found else 0


if __name__ == "__main__":
    sys.exit(main())
