#!/usr/bin/env python3
"""Static IR drop of each rail from sign-off's voltage of each instance, with the worst instance
beside the keep-out square, against the 3% limit of the supply."""
import argparse
import csv
import os
import sys

PHYSICAL = ("FILLER", "TAP", "PHY_EDGE", "DECAP")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("--square", nargs=4, type=float, default=[46.5, 55.14, 61.5, 70.14])
    parser.add_argument("--beside", type=float, default=5.0, help="um from the square's edges")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    x0, y0, x1, y1 = arguments.square
    failed = False
    for net, ideal in (("VDD", arguments.supply), ("VSS", 0.0)):
        path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
        try:
            with open(path) as source:
                rows = csv.reader(source)
                if next(rows, None) != COLUMNS:
                    print(f"FAIL ir_square: {path} does not start with {','.join(COLUMNS)}")
                    return 1
                worst = near = None
                count = 0
                for number, row in enumerate(rows, 2):
                    if len(row) != 6:
                        print(f"FAIL ir_square: {path} line {number} not understood")
                        return 1
                    drop = abs(float(row[5]) - ideal)
                    x, y = float(row[3]), float(row[4])
                    count += 1
                    if worst is None or drop > worst[0]:
                        worst = (drop, row[0], x, y)
                    if not row[0].startswith(PHYSICAL) and x0 - arguments.beside <= x <= x1 + arguments.beside and \
                            y0 - arguments.beside <= y <= y1 + arguments.beside and (near is None or drop > near[0]):
                        near = (drop, row[0], x, y)
        except (OSError, ValueError) as error:
            print(f"FAIL ir_square: cannot read {path}: {error}")
            return 1
        if worst is None or near is None:
            print(f"FAIL ir_square: {path} has no instance{'' if worst is None else ' beside the square'}")
            return 1
        for label, (drop, name, x, y) in (("worst", worst), ("worst beside the square", near)):
            percent = 100 * drop / arguments.supply
            status = "pass " if percent <= arguments.limit_pct else "FAIL "
            failed |= percent > arguments.limit_pct
            print(f"{status} {net} {label}: {drop * 1e3:.2f} mV ({percent:.2f}%) at {name} ({x:.2f}, {y:.2f}) um, "
                  f"limit {arguments.limit_pct:.0f}%")
        print(f"{net}: {count} instance supply pins read")
    print("FAIL ir_square: a drop above the limit" if failed else "PASS ir_square: both rails within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
