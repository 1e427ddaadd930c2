"""SRAM clock-pin arrival and skew of two layouts, from the skew check's tables at each corner."""
import argparse
import csv
import sys
from pathlib import Path

# the two extractions of the same 1.1 layout, the layout tool's and OpenROAD's, put the SRAM clock
# pins up to 4.9 ps apart, so a change under 2 ps is within what extraction can tell, while new
# wires beside the clock wires moved them by 5.6 ps in the first window route
NOISE_PS = 2.0


def read(folder, corner):
    path = Path(folder) / f"{corner}.tsv"
    if not path.is_file():
        raise SystemExit(f"FAIL no table {path}")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[row["macro"]] = (float(row["arrival_ps"]), float(row["skew_ps"]))
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"FAIL cannot read a row of {path}: {row}")
    if not rows:
        raise SystemExit(f"FAIL {path} lists no macro")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    failures = 0
    for corner in ("ss", "ff"):
        before, after = read(args.before, corner), read(args.after, corner)
        if set(before) != set(after):
            print(f"FAIL {corner}: the macros differ: {sorted(set(before) ^ set(after))}")
            failures += 1
            continue
        worst = (0.0, 0.0)
        for macro in sorted(before):
            arrival = after[macro][0] - before[macro][0]
            skew = after[macro][1] - before[macro][1]
            worst = (max(worst[0], abs(arrival)), max(worst[1], abs(skew)))
            if abs(arrival) > NOISE_PS or abs(skew) > NOISE_PS:
                print(f"FAIL {corner} {macro}: arrival {before[macro][0]:.2f} -> {after[macro][0]:.2f} ps, "
                      f"skew {before[macro][1]:.2f} -> {after[macro][1]:.2f} ps")
                failures += 1
        print(f"{corner}: {len(before)} macros, insertion delay within {worst[0]:.2f} ps and skew within "
              f"{worst[1]:.2f} ps of the start (largest skew {max(v[1] for v in before.values()):.2f} -> "
              f"{max(v[1] for v in after.values()):.2f} ps)")
    print("FAIL" if failures else "PASS", f"SRAM clock pins against the start, {NOISE_PS} ps allowed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
