#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

TOLERANCE = 0.0005
MACROS = {"fakeram_256x64": 12, "fakeregfile_64x64": 1, "fakeram7_64x21": 1}


def main():
    parser = argparse.ArgumentParser(description="GDS of the tile: top cell, die box and the macros as black boxes")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dsp_tile")
    parser.add_argument("--width", type=float, default=162.00)
    parser.add_argument("--height", type=float, default=125.28)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"FAIL gds: {arguments.gds} does not exist")
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL gds: {arguments.gds} cannot be read: {error}")
        return 1

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        faults.append(f"no cell named {arguments.top}")
    else:
        box = top.dbbox()
        if max(abs(box.left), abs(box.bottom), abs(box.right - arguments.width), abs(box.top - arguments.height)) > TOLERANCE:
            faults.append(f"die box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
                          f"expected (0, 0) to ({arguments.width:g}, {arguments.height:g})")
        for name, expected in MACROS.items():
            cell = layout.cell(name)
            if cell is None:
                faults.append(f"no macro cell {name}")
                continue
            placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            if placed != expected:
                faults.append(f"{name} has {placed} instances in {arguments.top}, expected {expected}")
            if not cell.is_empty() or cell.child_cells() > 0:
                faults.append(f"{name} holds shapes or cells, expected a black box")

    for fault in faults:
        print(f"FAIL gds: {fault}")
    if faults:
        return 1
    print(f"PASS gds: top cell {arguments.top}, die (0, 0) to ({arguments.width:g}, {arguments.height:g}) um, "
          f"{sum(MACROS.values())} macros as empty cells {', '.join(MACROS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
