#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys

VIEWS = ["dsp_tile.gds", "dsp_tile.lef", "dsp_tile.v", "dsp_tile_max.spef", "dsp_tile_min.spef",
         "dsp_tile_func.sdc", "dsp_tile_bist.sdc", "dsp_tile_shift.sdc",
         "dsp_tile_func_ss.lib", "dsp_tile_func_ff.lib", "dsp_tile_shift_ss.lib", "dsp_tile_shift_ff.lib",
         "dsp_tile_scan.txt"]


def main():
    parser = argparse.ArgumentParser(description="every hand-off view present and not empty")
    parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.dir):
        print(f"FAIL files: {arguments.dir} does not exist")
        return 1
    faults = []
    for name in VIEWS:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
    for fault in faults:
        print(f"FAIL files: {fault}")
    if faults:
        return 1
    spef = [os.path.join(arguments.dir, f"dsp_tile_{side}.spef") for side in ("max", "min")]
    if filecmp.cmp(*spef, shallow=False):
        print("note: dsp_tile_max.spef and dsp_tile_min.spef are the same extraction, since the kit has one set of RC rules")
    print(f"PASS files: {len(VIEWS)} views in {arguments.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
