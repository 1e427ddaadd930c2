#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LABELS = [
    (re.compile(r"u_dm\.g_bank\[(\d+)\]\.u_wrap\.u_sram$"), "DM {0}"),
    (re.compile(r"u_pm\.g_bank\[(\d+)\]\.u_wrap\.u_sram$"), "PM {0}"),
    (re.compile(r"u_icache\.u_data\.u_sram$"), "cache data"),
    (re.compile(r"u_icache\.u_tag\.u_sram$"), "cache tag"),
]

# drawn bottom to top, dark so that the names stand out
METALS = [
    ("20/0", 0x283848),
    ("30/0", 0x28402e),
    ("40/0", 0x4a4028),
    ("50/0", 0x4a2e44),
    ("60/0", 0x303a66),
    ("70/0", 0x583420),
]

MACRO_LAYER = db.LayerInfo(1001, 0)
KEEPOUT_LAYER = db.LayerInfo(1002, 0)
BACKING_LAYER = db.LayerInfo(1003, 0)
TEXT_LAYER = db.LayerInfo(1004, 0)


def fail(message):
    sys.exit(f"picture_routed: {message}")


def read_def(path):
    units = None
    die = None
    components = []
    blockages = []
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue

            # statements may run over several lines
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.replace("\\", "").split()
            statement = ""
            if section == "COMPONENTS":
                for keyword in ("FIXED", "PLACED"):
                    if keyword in words:
                        at = words.index(keyword)
                        components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3])))
            elif "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                blockages.append([int(words[at + index]) for index in (2, 3, 6, 7)])
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, components, blockages


def macro_size(lef_dir, name):
    path = os.path.join(lef_dir, name + ".lef")
    try:
        with open(path) as source:
            text = source.read()
    except OSError:
        fail(f"no LEF for macro {name} in {lef_dir}")
    found = re.search(r"MACRO\s+" + name + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"no SIZE for macro {name} in {path}")
    return float(found.group(1)), float(found.group(2))


def label_of(name):
    for pattern, text in LABELS:
        found = pattern.match(name)
        if found:
            return text.format(*found.groups())
    return None


def add_label(cell, layout, text, box, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    size = region.bbox()
    margin = int(0.4 * height / layout.dbu)
    centre = box.center()
    if size.width() + 2 * margin <= box.width():
        turn = db.Trans.R0
    elif size.width() + 2 * margin <= box.height():
        turn = db.Trans.R90
    else:
        # too small for its name, which then goes to its left
        turn = db.Trans.R0
        centre = db.Point(box.left - margin - size.width() // 2, centre.y)
    move = db.Trans(-size.center().x, -size.center().y)
    region.transform(db.Trans(turn, db.Vector(centre.x, centre.y)) * move)
    cell.shapes(layout.layer(TEXT_LAYER)).insert(region)
    cell.shapes(layout.layer(BACKING_LAYER)).insert(region.bbox().enlarged(margin, margin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    # macros and keep-out from the DEF
    units, die, components, blockages = read_def(arguments.def_file)
    macros = [(name, cell, x, y) for name, cell, x, y in components if label_of(name)]
    unnamed = sorted(name for name, cell, _, _ in components if cell.startswith("fake") and not label_of(name))
    if unnamed:
        fail(f"macro instances without a label: {' '.join(unnamed)}")
    if not macros:
        fail(f"no macro instances in {arguments.def_file}")
    if not blockages:
        fail(f"no placement blockage in {arguments.def_file}")
    sizes = {cell: macro_size(arguments.lef_dir, cell) for _, cell, _, _ in macros}

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    for source, _ in METALS:
        number, datatype = map(int, source.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None or top.bbox_per_layer(index).empty():
            fail(f"no shapes on {source} in {arguments.gds}")

    def box_of(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    # the macros in the GDS must sit where the DEF puts them, or the two are from different runs
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            width, height = sizes[name]
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            placed.setdefault(name, []).append(outline.to_itype(layout.dbu))

    if sum(len(boxes) for boxes in placed.values()) != len(macros):
        fail(f"{len(macros)} macros in the DEF, {sum(len(boxes) for boxes in placed.values())} in the GDS")
    for name, cell, x, y in macros:
        width, height = sizes[cell]
        box = box_of(x, y, x + width * units, y + height * units)
        if box not in placed.get(cell, []):
            fail(f"{name} ({cell}) at {box} in the DEF has no instance there in the GDS")
        top.shapes(layout.layer(MACRO_LAYER)).insert(box)
        add_label(top, layout, label_of(name), box, 3.0 if box.width() * layout.dbu > 12 else 2.4)

    for x0, y0, x1, y1 in blockages:
        box = box_of(x0, y0, x1, y1)
        top.shapes(layout.layer(KEEPOUT_LAYER)).insert(box)
        add_label(top, layout, "keep-out", box, 2.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#0c0d0f")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier_levels = 99
    view.clear_layers()

    def show(source, colour, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # later layers are drawn over earlier ones
    for source, colour in METALS:
        show(source, colour, 0)
    show(f"{MACRO_LAYER.layer}/{MACRO_LAYER.datatype}", 0x40d0ff, 1, 3)
    show(f"{KEEPOUT_LAYER.layer}/{KEEPOUT_LAYER.datatype}", 0xff4040, 1, 3)
    show(f"{BACKING_LAYER.layer}/{BACKING_LAYER.datatype}", 0x000000, 0)
    show(f"{TEXT_LAYER.layer}/{TEXT_LAYER.datatype}", 0xffffff, 0)

    # oversampling of 2 smooths the names; 3 pushes the file past 400 kB
    target = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print(f"picture: {arguments.out} {arguments.width}x{height}, {len(macros)} macros, {len(blockages)} keep-out")


if __name__ == "__main__":
    main()
