#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="worst slack of sessions on the hand-off files against the sign-off figures")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--figures", required=True, nargs="+", help="files written by timing_session.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    options = parser.parse_args()

    def fail(message):
        print(f"FAIL timing: {message}")

    try:
        with open(options.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the sign-off figures in {options.report}: {error}")
        return 1

    measured = {}
    failures = 0
    for path in options.figures:
        try:
            with open(path) as file:
                lines = [line.rstrip("\n") for line in file if line.strip()]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
            failures += 1
            continue
        if not lines:
            fail(f"{path} is empty")
            failures += 1
        for line in lines:
            fields = line.split("\t")
            try:
                mode, corner, check, slack = fields[0], fields[1].upper(), fields[2], float(fields[3])
            except (IndexError, ValueError):
                fail(f"unreadable line in {path}: {line}")
                failures += 1
                continue
            measured[(mode, corner, check)] = (slack, fields[4] if len(fields) > 4 else "")

    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off ps':>12} {'hand-off ps':>12} {'difference':>11}")
    for mode in options.modes:
        for corner in options.corners:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                name = f"{check} slack of {mode} at {corner}"
                if key not in figures:
                    fail(f"{name}: sign-off gives no figure {key}")
                    failures += 1
                    continue
                if (mode, corner, check) not in measured:
                    fail(f"{name}: no hand-off session gives it")
                    failures += 1
                    continue
                try:
                    reference = float(figures[key]) * 1000
                except (TypeError, ValueError):
                    fail(f"{name}: sign-off figure {key} is not a number")
                    failures += 1
                    continue
                slack, path = measured[(mode, corner, check)]
                slack *= 1000
                difference = slack - reference
                print(f"{mode:6} {corner:6} {check:6} {reference:12.2f} {slack:12.2f} {difference:+11.2f}")
                if abs(difference) > options.tolerance_ps:
                    fail(f"{name}: hand-off {slack:.2f} ps, sign-off {reference:.2f} ps, "
                         f"off by {difference:+.2f} ps ({path})")
                    failures += 1

    print(f"timing: {failures} failures against {options.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
