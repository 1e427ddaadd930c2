#!/usr/bin/env python3
"""Picture of the ECO layout: the routed metal dimmed, macros and keep-out named, and each cell
that the ECO added marked."""

import argparse
import importlib.util
import os
import sys

import klayout.db as db
import klayout.lay as lay

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'picture_routed.py')
spec = importlib.util.spec_from_file_location('picture_routed', FLOW)
routed = importlib.util.module_from_spec(spec)
spec.loader.exec_module(routed)

MARK_LAYER = db.LayerInfo(1005, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--cells', required=True, help='cells_added.txt of the ECO layout stage')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1000)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.cells):
        sys.exit(f'picture_eco: {arguments.cells} does not exist')
    marks = []
    for line in open(arguments.cells):
        words = line.split()
        if len(words) != 4:
            sys.exit(f'picture_eco: line not understood in {arguments.cells}: {line.strip()}')
        marks.append((float(words[2]), float(words[3])))
    if not marks:
        sys.exit(f'picture_eco: {arguments.cells} lists no cell')

    units, die, components, blockages = routed.read_def(arguments.def_file)
    macros = [(name, cell, x, y) for name, cell, x, y in components if routed.label_of(name)]
    sizes = {cell: routed.macro_size(arguments.lef_dir, cell) for _, cell, _, _ in macros}

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)

    def box_of(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    for name, cell, x, y in macros:
        width, height = sizes[cell]
        box = box_of(x, y, x + width * units, y + height * units)
        top.shapes(layout.layer(routed.MACRO_LAYER)).insert(box)
        routed.add_label(top, layout, routed.label_of(name), box, 3.0 if box.width() * layout.dbu > 12 else 2.4)
    for x0, y0, x1, y1 in blockages:
        box = box_of(x0, y0, x1, y1)
        top.shapes(layout.layer(routed.KEEPOUT_LAYER)).insert(box)
        routed.add_label(top, layout, 'keep-out', box, 2.0)

    # each new cell as a square of 1.6 um, large enough to see at the picture's scale
    half = 0.8
    for x, y in marks:
        top.shapes(layout.layer(MARK_LAYER)).insert(db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config('background-color', '#0c0d0f')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('inst-visible', 'false')
    view.set_config('ghost-cells-visible', 'false')
    index = view.show_layout(layout, False)
    view.max_hier_levels = 99
    view.clear_layers()

    def show(source, colour, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f'{source}@{index + 1}'
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for source, colour in routed.METALS:
        show(source, colour, 0)
    show(f'{routed.MACRO_LAYER.layer}/{routed.MACRO_LAYER.datatype}', 0x40d0ff, 1, 3)
    show(f'{routed.KEEPOUT_LAYER.layer}/{routed.KEEPOUT_LAYER.datatype}', 0xff4040, 1, 3)
    show(f'{MARK_LAYER.layer}/{MARK_LAYER.datatype}', 0xffe040, 0, 1)
    show(f'{routed.BACKING_LAYER.layer}/{routed.BACKING_LAYER.datatype}', 0x000000, 0)
    show(f'{routed.TEXT_LAYER.layer}/{routed.TEXT_LAYER.datatype}', 0xffffff, 0)

    target = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, target, False)
    print(f'picture: {arguments.out} {arguments.width}x{height}, {len(marks)} ECO cells marked')


if __name__ == '__main__':
    main()
