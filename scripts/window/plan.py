"""Plan of the access window on a routed DEF: the nets to route again, the clock nets held as they
are, the routing blockages of each window layer and the counts that size the window."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defshapes import Def  # noqa: E402


def read_window(path):
    text = Path(path).read_text()
    values = {}
    for name in ("window_box", "window_layers", "window_cut_layers", "window_spacing"):
        match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?\s*$", text, re.M)
        if not match:
            raise SystemExit(f"FAIL: {path} sets no {name}")
        values[name] = match.group(1).split()
    box = [float(value) for value in values["window_box"]]
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise SystemExit(f"FAIL: {path}: window_box must be x0 y0 x1 y1")
    return box, values["window_layers"], values["window_cut_layers"], float(values["window_spacing"][0])


def keepout(path):
    """The placement blockage of the DEF, which is the keep-out square."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("BLOCKAGES"):
                break
        for line in handle:
            if line.startswith("END BLOCKAGES"):
                break
            if "PLACEMENT" in line:
                return tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
    raise SystemExit(f"FAIL: {path} has no placement blockage for the keep-out")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def subtract(box, holes):
    """The box less the holes, as disjoint rectangles: cut on every hole edge, keep free cells,
    merge runs along x, then equal runs along y."""
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for hole in holes for v in (hole[0], hole[2])})
    ys = sorted({box[1], box[3]} | {min(max(v, box[1]), box[3]) for hole in holes for v in (hole[1], hole[3])})
    rows = []
    for y0, y1 in zip(ys, ys[1:]):
        runs = []
        for x0, x1 in zip(xs, xs[1:]):
            cell = (x0, y0, x1, y1)
            if any(overlaps(cell, hole) for hole in holes):
                continue
            if runs and runs[-1][1] == x0:
                runs[-1] = (runs[-1][0], x1)
            else:
                runs.append((x0, x1))
        rows.append((y0, y1, runs))
    rects = []
    open_runs = {}
    for y0, y1, runs in rows:
        next_open = {}
        for run in runs:
            if run in open_runs:
                next_open[run] = (open_runs.pop(run)[0], y1)
            else:
                next_open[run] = (y0, y1)
        for run, (start, end) in open_runs.items():
            rects.append((run[0], start, run[1], end))
        open_runs = next_open
    for run, (start, end) in open_runs.items():
        rects.append((run[0], start, run[1], end))
    return rects


def free_tracks(shapes, layer, axis, start, step, low, high, span, half, spacing):
    """Tracks of a layer between low and high whose whole run over span is free of any shape."""
    taken = []
    for shape in shapes.get(layer, []):
        along = (shape[0], shape[2]) if axis == "y" else (shape[1], shape[3])
        across = (shape[1], shape[3]) if axis == "y" else (shape[0], shape[2])
        if along[0] < span[1] and along[1] > span[0]:
            taken.append(across)
    free = total = 0
    track = start + max(0, -(-(low - start) // step)) * step
    while track <= high:
        total += 1
        if not any(a < track + half + spacing and b > track - half - spacing for a, b in taken):
            free += 1
        track += step
    return free, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    box_um, layers, cuts, spacing_um = read_window(args.window)
    design = Def(args.def_path, args.tech_lef)
    dbu = design.dbu
    window = tuple(round(value * dbu) for value in box_um)
    spacing = round(spacing_um * dbu)
    square = keepout(args.def_path)
    near = grow(window, spacing)
    band = (square[0] - 12000, square[1] - 12000, square[2] + 12000, square[3] + 12000)

    crossing = {layer: set() for layer in layers + cuts}
    in_square = {layer: set() for layer in layers}
    near_nets = {}
    kept = {layer: [] for layer in layers}
    shapes_by_layer = {}
    clocks = set()
    for net, use, special, layer, x0, y0, x1, y1 in design.shapes():
        if layer not in layers and layer not in cuts:
            continue
        shape = (x0, y0, x1, y1)
        if not overlaps(shape, band):
            continue
        if layer in layers:
            shapes_by_layer.setdefault(layer, []).append(shape)
        if use == "CLOCK":
            clocks.add(net)
        if special:
            if layer in layers and overlaps(shape, near):
                kept[layer].append(shape)
            continue
        if layer in layers and overlaps(shape, square):
            in_square[layer].add(net)
        if overlaps(shape, near):
            near_nets.setdefault(net, []).append((layer, shape))
            if overlaps(shape, window):
                crossing[layer].add(net)

    held = sorted(net for net in near_nets if net in clocks)
    reroute = sorted(net for net in near_nets if net not in clocks)
    for net in held:
        for layer, shape in near_nets[net]:
            if layer in layers:
                kept[layer].append(shape)

    # each layer's blockage is the window less the kept shapes, each grown by the spacing
    blockages = []
    for layer in layers:
        holes = [grow(shape, spacing) for shape in kept[layer]]
        for rect in subtract(window, holes):
            blockages.append((layer,) + rect)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "held.txt").write_text("".join(f"{net}\n" for net in held))
    (out / "reroute.txt").write_text("".join(f"{net}\n" for net in reroute))
    with open(out / "blockages.tcl", "w") as handle:
        handle.write(f"# generated by scripts/window/plan.py from {args.def_path} and {args.window}\n")
        handle.write("set window_blockages {\n")
        for layer, x0, y0, x1, y1 in blockages:
            handle.write(f"  {{{layer} {x0} {y0} {x1} {y1}}}\n")
        handle.write("}\n")

    # counts for the window's size: nets on each layer against the free tracks beside it
    lines = [f"keep-out square {' '.join(f'{value / dbu:.3f}' for value in square)} um",
             f"window {' '.join(f'{value:.3f}' for value in box_um)} um, "
             f"{(box_um[2] - box_um[0]):.2f} x {(box_um[3] - box_um[1]):.2f} um, spacing {spacing_um} um"]
    for layer in layers:
        lines.append(f"{layer}: {len(in_square[layer])} signal nets in the square, {len(crossing[layer])} in the window, "
                     f"{len(kept[layer])} kept shapes within the spacing")
    for layer in cuts:
        lines.append(f"{layer}: {len(crossing[layer])} signal nets with a via in the window")
    lines.append(f"nets within {spacing_um} um of the window: {len(near_nets)}, of which {len(reroute)} routed again "
                 f"and {len(held)} clock nets held")
    tracks = {"M5": ("x", 12, 48, 12), "M6": ("y", 16, 64, 16), "M7": ("x", 16, 64, 16)}
    strip = 11000
    for layer in layers:
        axis, start, step, half = tracks[layer]
        if axis == "y":
            span = (window[0] - spacing, window[2] + spacing)
            north = free_tracks(shapes_by_layer, layer, axis, start, step, window[3] + spacing, window[3] + strip, span, half, 24)
            south = free_tracks(shapes_by_layer, layer, axis, start, step, window[1] - strip, window[1] - spacing, span, half, 24)
            lines.append(f"{layer} tracks free over the window's width: north strip {north[0]} of {north[1]}, "
                         f"south strip {south[0]} of {south[1]}")
        else:
            span = (window[1] - spacing, window[3] + spacing)
            west = free_tracks(shapes_by_layer, layer, axis, start, step, window[0] - strip, window[0] - spacing, span, half, 24)
            east = free_tracks(shapes_by_layer, layer, axis, start, step, window[2] + spacing, window[2] + strip, span, half, 24)
            lines.append(f"{layer} tracks free over the window's height: west {west[0]} of {west[1]}, "
                         f"east {east[0]} of {east[1]}")
    lines.append(f"blockage rectangles: " + ", ".join(f"{layer} {sum(1 for b in blockages if b[0] == layer)}" for layer in layers))

    # room for the top inside the window: the blocked area of each layer, its tracks clear over
    # the whole window, and the area clear on every layer at once, where a via stack can stand
    common = [window]
    for layer in layers:
        rects = [b[1:] for b in blockages if b[0] == layer]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / dbu ** 2
        axis, start, step, half = tracks[layer]
        inside = {layer: [grow(shape, spacing) for shape in kept[layer]]}
        if axis == "y":
            clear = free_tracks(inside, layer, "y", start, step, window[1] + half, window[3] - half, (window[0], window[2]), half, 0)
        else:
            clear = free_tracks(inside, layer, "x", start, step, window[0] + half, window[2] - half, (window[1], window[3]), half, 0)
        lines.append(f"{layer} inside the window: {area:.1f} um2 open to the top, {clear[0]} of {clear[1]} tracks clear "
                     f"across it")
        common = [(max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
                  for a in common for b in rects if overlaps(a, b)]
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in common) / dbu ** 2
    lines.append(f"open on {', '.join(layers)} at once: {area:.1f} um2 in {len(common)} rectangles")
    with open(out / "open.txt", "w") as handle:
        handle.write("# x0 y0 x1 y1 in um, open on every window layer\n")
        for x0, y0, x1, y1 in sorted(common, key=lambda r: (r[1], r[0])):
            handle.write(f"{x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}\n")
    lines.append("held clock nets: " + " ".join(held))
    (out / "counts.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not blockages:
        raise SystemExit("FAIL: the window leaves no blockage")


if __name__ == "__main__":
    main()
