#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

ASPECT_RATIO = 1.3
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
PIN_SIDES = [
    ("fab_*", "north", {"M5", "M7"}),
    ("clk", "north", {"M5", "M7"}),
    ("rst_n", "north", {"M5", "M7"}),
    ("evt_*", "west", {"M4", "M6"}),
    ("scan_*", "south", {"M5", "M7"}),
    ("bist_*", "south", {"M5", "M7"}),
]
SOUTH_ROW = ["u_dm.g_bank[0]", "u_dm.g_bank[1]", "u_dm.g_bank[2]", "u_dm.g_bank[3]", "u_dm.g_bank[4]", "u_dm.g_bank[5]"]
NORTH_ROW = ["u_pm.g_bank[0]", "u_pm.g_bank[1]", "u_pm.g_bank[2]", "u_pm.g_bank[3]", "u_dm.g_bank[6]", "u_dm.g_bank[7]"]
CACHE = ["u_icache.u_data.u_sram", "u_icache.u_tag.u_sram"]
CACHE_TAG, CACHE_DATA = CACHE[1], CACHE[0]
BIN = 10.0
ROW_HEIGHT = 0.27
CHAIN_SPREAD = 0.05


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_wide_spacing(lef_dir, layer):
    # the largest entry of the layer's spacing table, the rule between wide shapes such as the
    # macros' whole-area obstructions
    paths = glob.glob(os.path.join(lef_dir, "*tech*.lef"))
    if len(paths) != 1:
        raise SystemExit(f"FAIL  {len(paths)} technology LEFs in {lef_dir}, one expected")
    with open(paths[0]) as source:
        text = source.read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.M | re.S)
    table = re.search(r"SPACINGTABLE(.*?);", block.group(1), re.S) if block else None
    if not table:
        raise SystemExit(f"FAIL  no spacing table for {layer} in {paths[0]}")
    values = [float(value) for value in re.findall(r"WIDTH\s+\S+\s+([\d.]+)", table.group(1))]
    if not values:
        raise SystemExit(f"FAIL  the spacing table of {layer} in {paths[0]} has no entries")
    return max(values)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        design["components"][unescape(words[1])] = (words[2], location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        design["pins"][unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "net": unescape(net.group(1)) if net else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][unescape(words[1])] = [(unescape(owner), pin) for owner, pin in connections]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            kind = re.search(r"- (PLACEMENT(?! \+ SOFT)|LAYER (\S+))", entry)
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if kind and box:
                layer = kind.group(2) if kind.group(2) else "placement"
                design["blockages"].append((layer, [int(value) / units for value in box.groups()]))
    return design


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def box_of(location, size, orient):
    x, y = location[0], location[1]
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return [x, y, x + width, y + height]


def check_outline(design, settings, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    failures.check(abs(width / height - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
                   f"outline {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {ASPECT_RATIO}:1, wide east-west")
    margin = float(settings["core_margin"])
    return [x0 + margin, y0 + margin, x1 - margin, y1 - margin]


def check_keepout(design, settings, core, sizes, failures):
    x0, y0, x1, y1 = design["die"]
    size = float(settings["keepout_size"])
    placements = [box for layer, box in design["blockages"] if layer == "placement"]
    failures.check(len(placements) == 1, f"{len(placements)} hard placement blockage, one keep-out expected")
    if not placements:
        return None
    box = placements[0]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    failures.check(abs(box[2] - box[0] - size) < 0.01 and abs(box[3] - box[1] - size) < 0.01,
                   f"keep-out {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um against {size} x {size}")
    failures.check(abs(centre[0] - (x1 - x0) / 3) < 0.1 and abs(centre[1] - (y1 - y0) / 2) < 0.1,
                   f"keep-out centre ({centre[0]:.2f}, {centre[1]:.2f}) against a third of the width and half the height "
                   f"({(x1 - x0) / 3:.2f}, {(y1 - y0) / 2:.2f})")
    layers = {layer for layer, other in design["blockages"] if layer != "placement" and other == box}
    failures.check(layers == KEEPOUT_LAYERS, f"keep-out routing blockages on {', '.join(sorted(layers)) or 'no layer'} "
                   f"({', '.join(sorted(KEEPOUT_LAYERS))} expected)")
    inside = [name for name, (master, location) in design["components"].items()
              if location and master in sizes and overlap(box_of(location, sizes[master], location[2]), box) > 1e-6]
    failures.check(not inside, f"{len(inside)} cells in the keep-out" + (f", such as {inside[0]}" if inside else ""))
    rows = [row for row in design["rows"] if row[0] < box[2] - 1e-6 and row[2] > box[0] + 1e-6 and box[1] - 1e-6 < row[1] < box[3] - 1e-6]
    failures.check(not rows, f"{len(rows)} rows cross the keep-out")
    return box


def check_pins(design, failures):
    x0, y0, x1, y1 = design["die"]
    for pattern, side, layers in PIN_SIDES:
        names = [name for name in design["pins"] if re.fullmatch(pattern.replace("*", ".*") + r"(\[\d+\])?", name)]
        wrong = []
        for name in names:
            pin = design["pins"][name]
            x, y = pin["at"]
            on_side = {"north": abs(y - y1) < 1, "south": abs(y - y0) < 1, "west": abs(x - x0) < 1, "east": abs(x - x1) < 1}[side]
            if not on_side or pin["layer"] not in layers:
                wrong.append(name)
        failures.check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge on {'/'.join(sorted(layers))}"
                       + (f", {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))
    centre = (x0 + x1) / 2
    for name in ("clk", "rst_n"):
        if name not in design["pins"]:
            failures.check(False, f"{name} has no pin")
            continue
        x = design["pins"][name]["at"][0]
        failures.check(abs(x - centre) <= 3.0, f"{name} at x = {x:.2f} um, within 3 um of the north centre {centre:.2f}")


def check_macros(design, settings, core, sizes, spacing, failures):
    macros = {}
    for name, (master, location) in design["components"].items():
        if master.startswith("fake"):
            macros[name] = (master, location)
    failures.check(len(macros) == 14, f"{len(macros)} macros, 14 expected")
    boxes = {name: box_of(location, sizes[master], location[2]) for name, (master, location) in macros.items()}
    names = sorted(boxes)
    close = []
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            across = max(b[0] - a[2], a[0] - b[2])
            along = max(b[1] - a[3], a[1] - b[3])
            gap = max(across, along)
            if gap < spacing - 1e-6:
                close.append(f"{name} and {other} {gap:.3f} um apart")
    for text in close:
        failures.check(False, f"{text}, {spacing:.3f} um of M4 wide-metal spacing needed")
    if not close:
        failures.check(True, f"every two macros at least {spacing:.3f} um apart")
    channel = float(settings["macro_channel"])
    for row, y_expected, label in ((SOUTH_ROW, core[1], "south"), (NORTH_ROW, None, "north")):
        placed = []
        for bank in row:
            name = bank + ".u_wrap.u_sram"
            if name not in macros:
                failures.check(False, f"{name} is missing")
                return None
            master, location = macros[name]
            placed.append((name, box_of(location, sizes[master], location[2]), location[2]))
        if label == "south":
            south_boxes = [box for _, box, _ in placed]
        else:
            north_boxes = [box for _, box, _ in placed]
        flush = [box[1] for _, box, _ in placed] if label == "south" else [box[3] for _, box, _ in placed]
        edge = core[1] if label == "south" else core[3]
        failures.check(all(abs(value - edge) < 0.01 for value in flush), f"{label} row flush with the {label} core edge")
        order = [name for name, _, _ in sorted(placed, key=lambda item: item[1][0])]
        failures.check(order == [name for name, _, _ in placed], f"{label} row holds {', '.join(b.split('.')[0] + b[b.index('['):b.index(']') + 1] for b in row)} from west to east")
        failures.check(abs(placed[0][1][0] - core[0]) < 0.06, f"{label} row starts at the west core edge")
        for pair in range(3):
            west, east = placed[2 * pair], placed[2 * pair + 1]
            gap = east[1][0] - west[1][2]
            failures.check(west[2] == "FN" and east[2] == "N",
                           f"{label} pair {pair}: {west[0]} {west[2]}, {east[0]} {east[2]}, MY and R0 expected")
            failures.check(channel - 1e-6 <= gap <= channel + 0.1, f"{label} pair {pair}: channel {gap:.3f} um against {channel}")
    band = (max(box[3] for box in south_boxes), min(box[1] for box in north_boxes))
    for name in CACHE:
        if name not in macros:
            failures.check(False, f"{name} is missing")
            continue
        master, location = macros[name]
        box = box_of(location, sizes[master], location[2])
        failures.check(band[0] - 1e-6 <= box[1] and box[3] <= band[1] + 1e-6 and location[2] in ("N", "FN"),
                       f"{name} in the middle band, {location[2]}")
    illegal = [name for name, (master, location) in macros.items() if location[2] not in ("N", "FN")]
    failures.check(not illegal, "every macro R0 or MY" + (f", not {illegal[0]}" if illegal else ""))
    return band


def macro_gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def check_cache_pair(design, settings, core, band, keepout, sizes, spacing, pair, failures):
    boxes = {}
    for name in (CACHE_TAG, CACHE_DATA, NORTH_ROW[2 * pair] + ".u_wrap.u_sram", NORTH_ROW[2 * pair + 1] + ".u_wrap.u_sram"):
        master, location = design["components"].get(name, (None, None))
        if not location or master not in sizes:
            failures.check(False, f"{name} is missing or not placed")
            return
        boxes[name] = (box_of(location, sizes[master], location[2]), location[2])
    (tag, tag_orient), (data, data_orient) = boxes[CACHE_TAG], boxes[CACHE_DATA]
    channel = float(settings["macro_channel"])
    gap = data[0] - tag[2]
    failures.check(tag_orient == "FN" and data_orient == "N" and gap > 0,
                   f"cache pair: {CACHE_TAG} {tag_orient}, {CACHE_DATA} {data_orient} to its east, MY and R0 expected")
    failures.check(channel - 1e-6 <= gap <= channel + 0.1, f"cache pair: channel {gap:.3f} um against {channel}")

    west, east = (boxes[NORTH_ROW[2 * pair + side] + ".u_wrap.u_sram"][0] for side in (0, 1))
    span = (min(tag[0], data[0]), max(tag[2], data[2]))
    failures.check(west[0] - 1e-6 <= span[0] and span[1] <= east[2] + 1e-6,
                   f"cache pair from x = {span[0]:.3f} to {span[1]:.3f} um, under north pair {pair} ({west[0]:.3f} to {east[2]:.3f})")

    # the macros may sit up to a row lower, where their y is snapped to a grid
    tops = [band[1] - box[3] for box in (tag, data)]
    failures.check(all(spacing - 1e-6 <= top <= spacing + ROW_HEIGHT + 1e-6 for top in tops),
                   f"cache tops {tops[0]:.3f} and {tops[1]:.3f} um below the north row, {spacing:.3f} to "
                   f"{spacing + ROW_HEIGHT:.3f} um expected")
    failures.check(all(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
                       for box in (tag, data)), "cache pair within the core")
    if keepout:
        distance = min(macro_gap(tag, keepout), macro_gap(data, keepout))
        failures.check(distance >= spacing - 1e-6, f"cache pair {distance:.3f} um from the keep-out, {spacing:.3f} um needed")


def check_density(design, core, band, keepout, sizes, limit, failures, whole_band=False):
    columns = int((core[2] - core[0]) // BIN)
    rows = int((band[1] - band[0]) // BIN)
    if whole_band:
        # partial bins against the east core edge and the north row
        columns += core[0] + columns * BIN < core[2] - 1e-6
        rows += band[0] + rows * BIN < band[1] - 1e-6
    blocked = [[0.0] * columns for _ in range(rows)]
    cells = [[0.0] * columns for _ in range(rows)]
    bins = [[[core[0] + c * BIN, band[0] + r * BIN, min(core[0] + (c + 1) * BIN, core[2]), min(band[0] + (r + 1) * BIN, band[1])]
             for c in range(columns)] for r in range(rows)]
    areas = [[(box[2] - box[0]) * (box[3] - box[1]) if whole_band else BIN * BIN for box in line] for line in bins]
    for name, (master, location) in design["components"].items():
        if not location or master not in sizes:
            continue
        box = box_of(location, sizes[master], location[2])
        if box[3] <= band[0] or box[1] >= band[1]:
            continue
        target = blocked if master.startswith("fake") else cells
        first_column = max(0, int((box[0] - core[0]) // BIN))
        first_row = max(0, int((box[1] - band[0]) // BIN))
        for r in range(first_row, min(rows, int((box[3] - band[0]) // BIN) + 1)):
            for c in range(first_column, min(columns, int((box[2] - core[0]) // BIN) + 1)):
                target[r][c] += overlap(box, bins[r][c])
    worst = (0.0, None)
    for r in range(rows):
        for c in range(columns):
            free = areas[r][c] - blocked[r][c] - (overlap(keepout, bins[r][c]) if keepout else 0.0)
            if free > 0.25 * areas[r][c] and cells[r][c] / free > worst[0]:
                worst = (cells[r][c] / free, bins[r][c])
    total_free = sum(areas[r][c] - blocked[r][c] for r in range(rows) for c in range(columns)) - (overlap(keepout, [core[0], band[0], core[2], band[1]]) if keepout else 0)
    total_cells = sum(map(sum, cells))
    if whole_band:
        if worst[1] is None:
            failures.check(False, "band density: no bin of the band has a quarter of its area free")
            return
        box = worst[1]
        failures.check(worst[0] <= limit, f"band density {100 * total_cells / total_free:.1f}% from the south row to the north row, "
                       f"{100 * worst[0]:.1f}% in the fullest bin ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
                       f"limit {100 * limit:.0f}%")
        return
    failures.check(worst[0] <= limit, f"band density {100 * total_cells / total_free:.1f}% over the band, "
                   f"{100 * worst[0]:.1f}% in the fullest {BIN:.0f} um bin at ({worst[1][0]:.0f}, {worst[1][1]:.0f}), limit {100 * limit:.0f}%")


def read_regions(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regions, groups, unparsed = {}, {}, []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if not section:
        return None, None, []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", entry)
        kind = re.search(r"\+ TYPE (\S+)", entry)
        if words[0] != "-" or len(words) < 2 or not points or len(points) % 2:
            unparsed.append(" ".join(words))
            continue
        corners = [(int(x) / units, int(y) / units) for x, y in points]
        boxes = [[min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])] for a, b in zip(corners[::2], corners[1::2])]
        regions[unescape(words[1])] = {"boxes": boxes, "type": kind.group(1) if kind else "none"}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            unparsed.append(" ".join(words))
            continue
        patterns = []
        for word in words[2:]:
            if word == "+":
                break
            patterns.append(unescape(word))
        region = re.search(r"\+ REGION (\S+)", entry)
        groups[unescape(words[1])] = {"patterns": patterns, "region": unescape(region.group(1)) if region else None}
    return regions, groups, unparsed


def covered_area(boxes, holes=()):
    # area inside the boxes and outside the holes, on the grid of all their edges
    xs = sorted({value for box in boxes for value in (box[0], box[2])} | {value for hole in holes for value in (hole[0], hole[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])} | {value for hole in holes for value in (hole[1], hole[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes) and not any(h[0] < x < h[2] and h[1] < y < h[3] for h in holes):
                area += (x1 - x0) * (y1 - y0)
    return area


def area_in(box, region_boxes):
    if any(b[0] <= box[0] and box[2] <= b[2] and b[1] <= box[1] and box[3] <= b[3] for b in region_boxes):
        return (box[2] - box[0]) * (box[3] - box[1])
    clipped = [[max(box[0], b[0]), max(box[1], b[1]), min(box[2], b[2]), min(box[3], b[3])] for b in region_boxes]
    return covered_area([b for b in clipped if b[0] < b[2] and b[1] < b[3]])


def members_of(patterns, names):
    members = set()
    for pattern in patterns:
        if "*" in pattern or "%" in pattern:
            expression = re.compile("".join(".*" if char == "*" else "." if char == "%" else re.escape(char) for char in pattern))
            members.update(name for name in names if expression.fullmatch(name))
        elif pattern in names:
            members.add(pattern)
    return members


def check_regions(design, path, keepout, sizes, limit, failures):
    regions, groups, unparsed = read_regions(path)
    if regions is None:
        failures.check(False, f"no REGIONS section in {path}")
        return
    for text in unparsed:
        failures.check(False, f"regions: unparsed entry '{text[:80]}'")
    failures.check(bool(groups), f"{len(regions)} regions and {len(groups)} groups in {path}")
    components = design["components"]
    macros = [box_of(location, sizes[master], location[2]) for master, location in components.values()
              if location and master.startswith("fake") and master in sizes]
    holes = macros + ([keepout] if keepout else [box for layer, box in design["blockages"] if layer == "placement"])
    placed = {name: box_of(location, sizes[master], location[2]) for name, (master, location) in components.items()
              if location and master in sizes and not master.startswith("fake")}
    unknown = sorted(name for name, (master, _) in components.items() if master not in sizes)
    failures.check(not unknown, f"{len(unknown)} components of a master without a LEF size" + (f", such as {unknown[0]}" if unknown else ""))

    members = {}
    for group, entry in sorted(groups.items()):
        found = members_of(entry["patterns"], components)
        if entry["region"] is None:
            failures.check(False, f"group {group}: no REGION")
        else:
            failures.check(entry["region"] in regions, f"group {group}: region {entry['region']}"
                           + ("" if entry["region"] in regions else ", not in the REGIONS section"))
        failures.check(bool(found), f"group {group}: {len(found)} components for {len(entry['patterns'])} names")
        if entry["region"] in regions:
            members.setdefault(entry["region"], set()).update(found)

    print(f"      {'region':<12} {'type':<6} {'boxes':>5}  {'area um2':>9}  {'placeable um2':>13}  {'members':>7}  "
          f"{'member um2':>10}  {'density':>7}  {'outside':>7}  {'non-member um2':>14}")
    results = []
    for region, entry in sorted(regions.items()):
        boxes = entry["boxes"]
        inside = members.get(region, set())
        area = covered_area(boxes)
        placeable = covered_area(boxes, holes)
        member_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in inside if components[name][0] in sizes)
        outside = sorted(name for name in inside
                         if name not in placed or area_in(placed[name], boxes) < (placed[name][2] - placed[name][0]) * (placed[name][3] - placed[name][1]) - 1e-6)
        bounds = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        others = sum(area_in(box, boxes) for name, box in placed.items()
                     if name not in inside and overlap(box, bounds) > 0)
        density = member_area / placeable if placeable > 0 else float("inf")
        print(f"      {region:<12} {entry['type']:<6} {len(boxes):>5}  {area:>9.2f}  {placeable:>13.2f}  {len(inside):>7}  "
              f"{member_area:>10.2f}  {100 * density:>6.1f}%  {len(outside):>7}  {others:>14.2f}")
        results.append((region, boxes, inside, outside, density))
    for region, boxes, inside, outside, density in results:
        for box in boxes:
            print(f"      {region} box ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
    for region, boxes, inside, outside, density in results:
        failures.check(bool(inside), f"region {region}: {len(inside)} members")
        failures.check(not outside, f"region {region}: {len(inside) - len(outside)} of {len(inside)} members inside"
                       + (f", {outside[0]} outside" if outside else ""))
        failures.check(density <= limit, f"region {region}: density {100 * density:.1f}%, limit {100 * limit:.0f}%")


def report_cache_channel(design, sizes, failures):
    boxes = []
    for name in (CACHE_TAG, CACHE_DATA):
        master, location = design["components"].get(name, (None, None))
        if not location or master not in sizes:
            failures.check(False, f"cache channel: {name} is missing or not placed")
            return
        boxes.append(box_of(location, sizes[master], location[2]))
    west, east = sorted(boxes)
    channel = [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]
    if channel[0] >= channel[2] or channel[1] >= channel[3]:
        failures.check(False, "cache channel: the cache macros do not face each other")
        return
    count = area = cache_count = cache_area = 0
    for name, (master, location) in design["components"].items():
        if not location or master not in sizes or master.startswith(("fake", "TAPCELL")):
            continue
        box = box_of(location, sizes[master], location[2])
        if channel[0] <= (box[0] + box[2]) / 2 < channel[2] and channel[1] <= (box[1] + box[3]) / 2 < channel[3]:
            count += 1
            area += sizes[master][0] * sizes[master][1]
            if name.startswith("u_icache."):
                cache_count += 1
                cache_area += sizes[master][0] * sizes[master][1]
    share = f"{cache_count} ({100 * cache_count / count:.0f}%, {cache_area:.2f} um2)" if count else "0"
    print(f"      cache channel ({channel[0]:.3f}, {channel[1]:.3f}) to ({channel[2]:.3f}, {channel[3]:.3f}): "
          f"{count} cells other than taps, {area:.2f} um2, {share} of them under u_icache")


def check_utilization(design, core, keepout, sizes, target, failures):
    macro_area = 0.0
    cell_area = 0.0
    for master, location in design["components"].values():
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    share = cell_area / free
    failures.check(target <= share <= target + 0.10,
                   f"cells take {100 * share:.1f}% of the core outside macros and keep-out, {100 * target:.0f}% planned at the floorplan")


def check_chains(design, settings, failures):
    count = int(settings["scan_chains"])
    readers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            readers.setdefault(net, []).append((owner, pin))
            net_of[(owner, pin)] = net

    def master(owner):
        return design["components"].get(owner, ("",))[0]

    def next_stop(net, chain):
        # the scan input or the scan_out gate behind a net, through buffers and inverters that repair added
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in readers.get(net, []):
                if pin == "SI":
                    return "flop", owner
                if master(owner).startswith("AND2") and pin in ("A", "B"):
                    out = net_of.get((owner, "Y"))
                    if out and ("PIN", f"scan_out[{chain}]") in readers.get(out, []):
                        return "end", owner
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master(owner)):
                    out = net_of.get((owner, "Y"))
                    if out:
                        nets.append(out)
        return None, None

    lengths = []
    for chain in range(count):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        kind = None
        visited = set()
        while net and length <= len(design["components"]):
            kind, owner = next_stop(net, chain)
            if kind != "flop" or owner in visited:
                break
            visited.add(owner)
            length += 1
            net = net_of.get((owner, "QN"))
        failures.check(kind == "end" and length > 0,
                       f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}] through an AND with scan_mode")
        lengths.append(length)
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        failures.check(spread <= CHAIN_SPREAD,
                       f"{count} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%, limit {100 * CHAIN_SPREAD:.0f}%")


def check_layers(settings, limits, failures):
    low, high = settings["signal_layers"].split("-")
    top = limits.get("routing", {}).get("top_layer")
    failures.check(high == top and int(low[1:]) >= 1, f"signal layers {low} to {high}, top layer {top} in the limits")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF of dsp_tile and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--global-def", help="the design at global placement, for the band density")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--whole-band", action="store_true",
                        help="density bins up to the north row and the east core edge, partial bins at both")
    parser.add_argument("--cache-under-pair", type=int, choices=range(3), metavar="PAIR",
                        help="the cache pair face to face under this pair of the north row, tag MY on the west")
    parser.add_argument("--regions", action="store_true",
                        help="report and check the placed design's REGIONS and GROUPS and the cells in the cache channel")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    core = check_outline(design, settings, failures)
    keepout = check_keepout(design, settings, core, sizes, failures)
    check_pins(design, failures)
    spacing = read_wide_spacing(args.lef, "M4")
    band = check_macros(design, settings, core, sizes, spacing, failures)
    if args.cache_under_pair is not None:
        if band:
            check_cache_pair(design, settings, core, band, keepout, sizes, spacing, args.cache_under_pair, failures)
        else:
            failures.check(False, "cache pair: no macro rows to place it against")
    if keepout:
        check_utilization(design, core, keepout, sizes, float(settings["utilization"]), failures)
    if band:
        spread = read_def(args.global_def) if args.global_def else design
        check_density(spread, core, band, keepout, sizes, float(settings["band_density_limit"]), failures, args.whole_band)
    elif args.whole_band:
        failures.check(False, "band density: no macro rows to bound the band")
    if args.regions:
        check_regions(design, args.def_file, keepout, sizes, float(settings["band_density_limit"]), failures)
        report_cache_channel(design, sizes, failures)
    check_chains(design, settings, failures)
    check_layers(settings, limits, failures)
    print(f"{len(failures.items)} failed")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
