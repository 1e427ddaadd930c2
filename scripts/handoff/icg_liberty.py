#!/usr/bin/env python3
import argparse
import os
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's sequential Liberty without the condition on the clock-gate arcs.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        try:
            with open(path) as source:
                lines = source.readlines()
        except OSError as error:
            print(f"FAIL icg_liberty: cannot read {path}: {error}")
            sys.exit(1)
        kept = [line for line in lines if line.strip() != CONDITION]
        dropped = len(lines) - len(kept)
        if dropped == 0:
            print(f"FAIL icg_liberty: {path} has no clock-gate arc condition to drop")
            sys.exit(1)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as copy:
            copy.writelines(kept)
        print(f"icg_liberty: {os.path.basename(path)}, {dropped} conditions dropped")


if __name__ == "__main__":
    main()
