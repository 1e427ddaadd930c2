#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# M5, M6 and M7 with their cuts, drawn bottom to top
LAYERS = [
    ("M5", (50, 0), 0xc060b0),
    ("V5", (55, 0), 0xffffff),
    ("M6", (60, 0), 0x5078e0),
    ("V6", (65, 0), 0xffffff),
    ("M7", (70, 0), 0xe08040),
]
MARGIN_UM = 4.0
OUTLINE = db.LayerInfo(1001, 0)
TEXT = db.LayerInfo(1002, 0)


def fail(message):
    sys.exit(f"FAIL picture_window: {message}")


def read_window(path):
    text = open(path).read()
    found = re.search(r"^set window_box \{([^}]*)\}", text, re.M)
    if not found:
        fail(f"{path} sets no window_box")
    return [float(value) for value in found.group(1).split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of release 1.1")
    parser.add_argument("--after", required=True, help="GDS of release 1.2")
    parser.add_argument("--window", required=True)
    parser.add_argument("--square", default="46.5 55.14 61.5 70.14")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = read_window(arguments.window)
    square = [float(value) for value in arguments.square.split()]
    view_box = db.DBox(square[0] - MARGIN_UM, square[1] - MARGIN_UM, square[2] + MARGIN_UM, square[3] + MARGIN_UM)
    shift = view_box.width() + 3.0

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("window")
    for panel, (path, title) in enumerate(((arguments.before, "RELEASE 1.1"), (arguments.after, "RELEASE 1.2"))):
        source = db.Layout()
        source.read(path)
        source_top = source.top_cell()
        move = db.DCplxTrans(1.0, 0, False, panel * shift, 0)
        clip = db.Region(view_box.to_itype(source.dbu))
        for name, (number, datatype), _ in LAYERS:
            index = source.find_layer(number, datatype)
            if index is None:
                fail(f"no layer {name} ({number}/{datatype}) in {path}")
            region = db.Region(source_top.begin_shapes_rec(index)) & clip
            if region.is_empty():
                fail(f"no {name} shapes in the view of {path}")
            target = picture.layer(number, datatype)
            top.shapes(target).insert(region.transformed(db.ICplxTrans(source.dbu / picture.dbu)), move.to_itrans(picture.dbu))
        outline = picture.layer(OUTLINE)
        for box in (db.DBox(x0, y0, x1, y1), db.DBox(*square)):
            frame = db.Region(box.to_itype(picture.dbu)) - db.Region(box.enlarged(-0.08, -0.08).to_itype(picture.dbu))
            top.shapes(outline).insert(frame.transformed(move.to_itrans(picture.dbu)))
        generator = db.TextGenerator.default_generator()
        label = generator.text(title, picture.dbu, 1.2 / generator.dheight())
        where = db.DCplxTrans(1.0, 0, False, view_box.left + panel * shift, view_box.top + 0.6)
        top.shapes(picture.layer(TEXT)).insert(label.transformed(where.to_itrans(picture.dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#0c0d0f")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier_levels = 99
    view.clear_layers()

    def show(number, datatype, colour, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for _, (number, datatype), colour in LAYERS:
        show(number, datatype, colour, 0)
    show(OUTLINE.layer, OUTLINE.datatype, 0xf0f020, 0)
    show(TEXT.layer, TEXT.datatype, 0xffffff, 0)
    view.zoom_box(db.DBox(view_box.left - 1, view_box.bottom - 1, view_box.right + shift + 1, view_box.top + 3))
    view.save_image(arguments.out, 1200, 560)


if __name__ == "__main__":
    main()
