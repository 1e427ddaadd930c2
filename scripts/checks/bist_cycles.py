#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import CheckError, read_text

RUN = re.compile(r"BIST by (packet|pin): bist_done (\d+) cycles after the (request|edge)$")


def main():
    parser = argparse.ArgumentParser(description="BIST run length in the log of the bist_pass bench run")
    parser.add_argument("--log", default="build/signoff/dsp_tile/bench/run.test=bist_pass.log")
    parser.add_argument("--limit", type=int, default=6000, help="cycles")
    arguments = parser.parse_args()

    try:
        lines = [line.strip() for line in read_text(arguments.log).splitlines()]
        if not any(line.startswith("test bist_pass,") for line in lines):
            raise CheckError(f"{arguments.log} is not the log of a bist_pass run")
        runs = []
        for line in lines:
            match = RUN.match(line)
            if match:
                runs.append((match.group(1), int(match.group(2))))
            elif "bist_done" in line and "cycles" in line:
                raise CheckError(f"a line that the check does not read: {line}")
        if not runs:
            raise CheckError(f"{arguments.log} reports no finished BIST run")
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            raise CheckError(f"the bench run in {arguments.log} did not pass")
    except CheckError as error:
        print(f"FAIL bist_cycles: {error}")
        return 1

    for start, cycles in runs:
        print(f"BIST started by {start}: done after {cycles} cycles")
    longest = max(cycles for _, cycles in runs)
    if longest > arguments.limit:
        print(f"FAIL bist_cycles: a BIST run took {longest} cycles, above {arguments.limit}")
        return 1
    print(f"PASS bist_cycles: {len(runs)} BIST runs, the longest {longest} cycles, at most {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
