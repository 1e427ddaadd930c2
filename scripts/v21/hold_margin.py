#!/usr/bin/env python3
import argparse
import math
import sys


class Failure(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        if source.readline().rstrip("\n").split("\t") != ["scene", "endpoint", "slack_ps"]:
            raise Failure(f"{path}: header is not scene endpoint slack_ps")
        for number, line in enumerate(source, 2):
            words = line.rstrip("\n").split("\t")
            try:
                slacks[(words[0], words[1])] = float(words[2])
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} not understood: {line.strip()}")
    if not slacks:
        raise Failure(f"{path} lists no endpoint")
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--earlier", required=True)
    parser.add_argument("--later", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--window", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        earlier = read_slacks(arguments.earlier)
        later = read_slacks(arguments.later)
        lines = [f"hold slack at FF, {arguments.label}",
                 f"earlier {arguments.earlier}, later {arguments.later}",
                 f"endpoints whose slack lies within {arguments.window:.0f} ps at either stage, per scene",
                 "scene       endpoints  mean   p50   p90   p95   p99  p99.9   max  gain max  worst endpoint"]
        summary = []
        for scene in sorted({key[0] for key in earlier} | {key[0] for key in later}):
            pairs = []
            for key in set(earlier) | set(later):
                if key[0] != scene:
                    continue
                if key not in earlier or key not in later:
                    # an endpoint beyond the report window at one stage moved by more than the window
                    value = earlier.get(key, later.get(key))
                    if value < arguments.window:
                        raise Failure(f"{key[1]} in {scene} is reported at one stage only, at {value:.1f} ps")
                    continue
                if min(earlier[key], later[key]) < arguments.window:
                    pairs.append((earlier[key] - later[key], key[1]))
            if not pairs:
                raise Failure(f"no endpoint of {scene} within {arguments.window:.0f} ps at both stages")
            losses = [loss for loss, _ in pairs]
            worst = max(pairs)
            summary.append((quantile(losses, 0.95), worst[0]))
            figures = [sum(losses) / len(losses)] + [quantile(losses, share) for share in (0.5, 0.9, 0.95, 0.99, 0.999)]
            lines.append(f"{scene:11s} {len(pairs):9d} " + " ".join(f"{value:5.2f}" for value in figures) +
                         f" {worst[0]:5.2f} {-min(losses):9.2f}  {worst[1]}")
        lines.append(f"loss in ps over the scenes: p95 {max(p95 for p95, _ in summary):.2f}, largest {max(top for _, top in summary):.2f}")
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    except (Failure, OSError) as error:
        print(f"FAIL hold margin: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
