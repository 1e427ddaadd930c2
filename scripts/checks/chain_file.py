#!/usr/bin/env python3
import argparse
import os
import sys

from chain_lengths import source_of, describe, trace
from netlist import CheckError, Library, Netlist, default_lefs, read_text

SCAN_ENABLE = "scan_en"
HEADER = """\
# scan chains of {design}, from {netlist}
# shift with scan_mode and {enable} high, one bit per rising edge of clk, from scan_in[n] to scan_out[n]
# cell columns: position from scan_in, instance, cell, scan output pin, inversion from scan_in
# to the cell, inversion from the cell to scan_out
"""


class Cell:
    def __init__(self, name, master, pin, inward, outward):
        self.name = name
        self.master = master
        self.pin = pin
        self.inward = inward
        self.outward = outward

    def fields(self):
        return (self.name, self.master, self.pin, self.inward, self.outward)


class ScanChain:
    def __init__(self, index, scan_in, scan_out, inversion):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.inversion = inversion
        self.cells = []


def from_netlist(netlist, count):
    chains, problems, _ = trace(netlist, count)
    for chain in chains:
        for flop in chain.flops:
            source, inversion = source_of(netlist, flop.pins.get("SE"))
            if source != ("port", SCAN_ENABLE) or inversion:
                problems.append(f"the scan enable of {flop.plain} comes from {describe(source)}"
                                + (" through an inversion" if inversion else ""))
    if problems:
        raise CheckError(f"{problems[0]} ({len(problems)} problems in the chains of the netlist)")
    if len(chains) != count:
        raise CheckError(f"{len(chains)} chains traced, {count} expected")

    result = []
    for chain in chains:
        tails = chain.tail_parities()
        scan_chain = ScanChain(chain.index, f"scan_in[{chain.index}]", f"scan_out[{chain.index}]",
                               chain.links[0] ^ chain.stages[0] ^ tails[0])
        inward = 0
        for position, flop in enumerate(chain.flops):
            inward ^= chain.links[position]
            pin = "QN" if chain.stages[position] else "Q"
            scan_chain.cells.append(Cell(flop.plain, flop.cell, pin, inward, chain.stages[position] ^ tails[position]))
            inward ^= chain.stages[position]
        result.append(scan_chain)
    return result


def write(path, design, netlist_name, chains):
    lines = [HEADER.format(design=design, netlist=netlist_name, enable=SCAN_ENABLE).rstrip("\n")]
    lines.append(f"design {design}")
    lines.append(f"scan_enable {SCAN_ENABLE}")
    lines.append(f"chains {len(chains)}")
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain.index} {chain.scan_in} {chain.scan_out} length {len(chain.cells)} "
                     f"inversion {chain.inversion}")
        for position, cell in enumerate(chain.cells):
            lines.append(f"{position} {cell.name} {cell.master} {cell.pin} {cell.inward} {cell.outward}")
        lines.append("end")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def bit(word, path, number):
    if word not in ("0", "1"):
        raise CheckError(f"{path}:{number}: '{word}' is not an inversion of 0 or 1")
    return int(word)


def read(path):
    design = enable = None
    count = None
    chains = []
    chain = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if chain is not None:
            if words == ["end"]:
                if len(chain.cells) != chain.length:
                    raise CheckError(f"{where}: chain {chain.index} lists {len(chain.cells)} cells and gives "
                                     f"a length of {chain.length}")
                chain = None
                continue
            if len(words) != 6 or not words[0].isdigit():
                raise CheckError(f"{where}: a cell line that does not read as position, instance, cell, pin "
                                 f"and two inversions")
            if int(words[0]) != len(chain.cells):
                raise CheckError(f"{where}: cell position {words[0]} follows {len(chain.cells) - 1}")
            cell = Cell(words[1], words[2], words[3], bit(words[4], path, number), bit(words[5], path, number))
            if cell.inward ^ cell.outward != chain.inversion:
                raise CheckError(f"{where}: the inversions of {cell.name} do not add up to the chain's")
            chain.cells.append(cell)
        elif words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "scan_enable" and len(words) == 2:
            enable = words[1]
        elif words[0] == "chains" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        elif (words[0] == "chain" and len(words) == 8 and words[1].isdigit() and words[4] == "length"
              and words[5].isdigit() and words[6] == "inversion"):
            chain = ScanChain(int(words[1]), words[2], words[3], bit(words[7], path, number))
            chain.length = int(words[5])
            chains.append(chain)
        else:
            raise CheckError(f"{where}: a line that the chain file does not hold: {line.strip()}")
    if chain is not None:
        raise CheckError(f"{path}: chain {chain.index} has no end line")
    for name, value in (("design", design), ("scan_enable", enable), ("chains", count)):
        if value is None:
            raise CheckError(f"{path}: no {name} line")
    if count != len(chains):
        raise CheckError(f"{path}: {len(chains)} chains listed after a count of {count}")
    return design, enable, chains


def compare(design, enable, listed, netlist, traced):
    differences = []
    if design != netlist.name:
        differences.append(f"design {design} in the file, {netlist.name} in the netlist")
    if enable != SCAN_ENABLE:
        differences.append(f"scan enable {enable} in the file, {SCAN_ENABLE} in the netlist")
    found = {chain.index: chain for chain in traced}
    compared = set()
    for chain in listed:
        if chain.index in compared:
            differences.append(f"chain {chain.index} is listed twice in the file")
            continue
        compared.add(chain.index)
        if chain.index not in found:
            differences.append(f"chain {chain.index} is not in the netlist")
            continue
        actual = found.pop(chain.index)
        for what, expected, seen in (("scan input", chain.scan_in, actual.scan_in),
                                     ("scan output", chain.scan_out, actual.scan_out),
                                     ("length", len(chain.cells), len(actual.cells)),
                                     ("inversion", chain.inversion, actual.inversion)):
            if expected != seen:
                differences.append(f"chain {chain.index}: {what} {expected} in the file, {seen} in the netlist")
        for position, (expected, seen) in enumerate(zip(chain.cells, actual.cells)):
            if expected.name != seen.name:
                differences.append(f"chain {chain.index}, cell {position}: {expected.name} in the file, "
                                   f"{seen.name} in the netlist")
                continue
            for what, left, right in zip(("cell", "pin", "inversion from scan_in", "inversion to scan_out"),
                                         expected.fields()[1:], seen.fields()[1:]):
                if left != right:
                    differences.append(f"chain {chain.index}, cell {position} ({expected.name}): {what} {left} "
                                       f"in the file, {right} in the netlist")
    for index in sorted(found):
        differences.append(f"chain {index} of the netlist is not in the file")
    return differences


def main():
    parser = argparse.ArgumentParser(description="write the scan chain file of a flat netlist, or compare one with it")
    parser.add_argument("action", choices=("write", "compare"))
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--chains", required=True, help="chain file to write or to compare")
    parser.add_argument("--count", type=int, default=12, help="scan chains expected")
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, Library(arguments.lef or default_lefs()))
        traced = from_netlist(netlist, arguments.count)
        if arguments.action == "write":
            os.makedirs(os.path.dirname(os.path.abspath(arguments.chains)), exist_ok=True)
            write(arguments.chains, netlist.name, os.path.basename(arguments.netlist), traced)
            lengths = [len(chain.cells) for chain in traced]
            print(f"PASS chain_file: {arguments.chains} lists {len(traced)} chains of {min(lengths)} to "
                  f"{max(lengths)} cells")
            return 0
        design, enable, listed = read(arguments.chains)
        differences = compare(design, enable, listed, netlist, traced)
    except CheckError as error:
        print(f"FAIL chain_file: {error}")
        return 1

    for difference in differences[:40]:
        print(f"  {difference}")
    if differences:
        print(f"FAIL chain_file: {differences[0]} ({len(differences)} differences)")
        return 1
    cells = sum(len(chain.cells) for chain in listed)
    print(f"PASS chain_file: {len(listed)} chains and {cells} cells of {arguments.chains} match the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
