"""Guards beside the clock wires for the window's route: on each routing layer, the track next to
every clock wire is blocked wherever the start layout leaves it empty, so that a net routed again
can lie beside a clock wire only where some wire lay before, and the clock nets' coupling stays
as it was."""
import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defshapes import Def  # noqa: E402

# the clock trunks run on M4 to M7; guards on M3 left a window corner short of tracks
LAYERS = ("M4", "M5", "M6", "M7")


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions.setdefault(layer, words[1])
    return directions


def read_tracks(def_path):
    tracks = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
            elif line.startswith("COMPONENTS"):
                break
    return tracks


def subtract(interval, taken):
    low, high = interval
    pieces = []
    for a, b in sorted(taken):
        if b <= low or a >= high:
            continue
        if a > low:
            pieces.append((low, a))
        low = max(low, b)
    if low < high:
        pieces.append((low, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--end-space", type=int, default=80, help="clearance along the track from other shapes, DB units")
    parser.add_argument("--shortest", type=int, default=100, help="shortest guard, DB units")
    args = parser.parse_args()

    design = Def(args.def_path, args.tech_lef)
    directions = read_directions(args.tech_lef)
    tracks = read_tracks(args.def_path)
    shapes = collections.defaultdict(list)
    clocks = collections.defaultdict(list)
    for net, use, special, layer, x0, y0, x1, y1 in design.shapes():
        if layer not in LAYERS:
            continue
        shapes[layer].append((x0, y0, x1, y1))
        if use == "CLOCK" and not special:
            clocks[layer].append((x0, y0, x1, y1))

    guards = []
    for layer in LAYERS:
        horizontal = directions.get(layer) == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        if (layer, axis) not in tracks:
            raise SystemExit(f"FAIL: the DEF has no {axis} tracks on {layer}")
        start, count, step = tracks[(layer, axis)]
        half = design.half_width(layer)
        space = half * 2
        # shapes by track index, as intervals along the track, over the tracks within spacing of
        # them and the next track out, which corner and end-of-line rules reach
        taken = collections.defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(shapes[layer]):
            low, high = (y0, y1) if horizontal else (x0, x1)
            along = (x0, x1) if horizontal else (y0, y1)
            first = max(0, (low - half - space - step - start) // step + 1)
            last = min(count - 1, -(-(high + half + space + step - start) // step) - 1)
            for index in range(first, last + 1):
                taken[index].append((along[0] - args.end_space, along[1] + args.end_space, number))
        for index in taken:
            taken[index].sort()
        longest = {index: max(b - a for a, b, _ in entries) for index, entries in taken.items()}
        starts = {index: [a for a, _, _ in entries] for index, entries in taken.items()}

        clock_numbers = {shape: number for number, shape in enumerate(shapes[layer])}
        wanted = collections.defaultdict(list)
        for shape in clocks[layer]:
            x0, y0, x1, y1 = shape
            low, high = (y0, y1) if horizontal else (x0, x1)
            along = (x0, x1) if horizontal else (y0, y1)
            if along[1] - along[0] < high - low:
                continue
            own = clock_numbers[shape]
            index = round(((low + high) // 2 - start) / step)
            inner = (along[0] + args.end_space, along[1] - args.end_space)
            for neighbour in (index - 1, index + 1):
                if not 0 <= neighbour < count or inner[1] - inner[0] < args.shortest:
                    continue
                entries = taken.get(neighbour, [])
                first = bisect.bisect_left(starts.get(neighbour, []), inner[0] - longest.get(neighbour, 0))
                last = bisect.bisect_right(starts.get(neighbour, []), inner[1])
                others = [(a, b) for a, b, number in entries[first:last] if number != own]
                wanted[neighbour].extend(subtract(inner, others))

        # guards from the clock wires on both sides of a track are merged
        for neighbour, pieces in wanted.items():
            track = start + neighbour * step
            merged = []
            for a, b in sorted(pieces):
                if merged and a <= merged[-1][1]:
                    merged[-1] = (merged[-1][0], max(merged[-1][1], b))
                else:
                    merged.append((a, b))
            for a, b in merged:
                if b - a < args.shortest:
                    continue
                if horizontal:
                    guards.append((layer, a, track - half, b, track + half))
                else:
                    guards.append((layer, track - half, a, track + half, b))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/window/clock_guard.py from {args.def_path}\n")
        handle.write("set clock_guards {\n")
        for guard in guards:
            handle.write("  {" + " ".join(str(value) for value in guard) + "}\n")
        handle.write("}\n")
    counts = collections.Counter(guard[0] for guard in guards)
    length = sum(max(g[3] - g[1], g[4] - g[2]) for g in guards) / design.dbu
    print(f"guards: {len(guards)} beside the clock wires, {length:.0f} um, "
          + ", ".join(f"{layer} {counts[layer]}" for layer in LAYERS))


if __name__ == "__main__":
    main()
