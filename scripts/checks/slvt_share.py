#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import CheckError, Library, Netlist, default_lefs

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EXCLUDED = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of a flat netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, Library(arguments.lef or default_lefs()))
        counts = {flavour: 0 for flavour in FLAVOURS.values()}
        excluded = {}
        for instance in netlist.instances.values():
            kind = netlist.master(instance).kind
            if kind.startswith(EXCLUDED):
                excluded[kind] = excluded.get(kind, 0) + 1
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell)
            if not match:
                raise CheckError(f"{instance.plain} is a {instance.cell}, whose threshold flavour is unknown")
            counts[FLAVOURS[match.group(1)]] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{arguments.netlist} holds no standard cell")
    except CheckError as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    for flavour, count in counts.items():
        print(f"{flavour:5s} {count:7d} cells  {100.0 * count / total:5.1f}%")
    for kind, count in sorted(excluded.items()):
        print(f"excluded: {count} cells of class {kind}")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit:
        print(f"FAIL slvt_share: SLVT is {share:.1f}% of {total} standard cells, above {arguments.limit:g}%")
        return 1
    print(f"PASS slvt_share: SLVT is {share:.1f}% of {total} standard cells, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
