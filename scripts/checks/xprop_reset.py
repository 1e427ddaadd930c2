#!/usr/bin/env python3
import argparse
import os
import sys

from netlist import CheckError, read_text
from simulate import add_arguments, simulate


def main():
    parser = argparse.ArgumentParser(description="control outputs of a flat netlist after reset from an unknown start")
    add_arguments(parser, "build/checks/xprop_reset")
    arguments = parser.parse_args()

    try:
        text = read_text(arguments.netlist)
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_reset_tb.sv")
        simulate(arguments, text, bench, r"(in reset|after reset|unknown:|checked:)", "XPROP PASS")
    except CheckError as error:
        print(f"FAIL xprop_reset: {error}")
        return 1
    print("PASS xprop_reset: no control output is unknown from the second cycle of reset on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
