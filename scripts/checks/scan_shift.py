#!/usr/bin/env python3
import argparse
import os
import sys

from chain_lengths import trace
from netlist import CheckError, Library, Netlist, default_lefs, reference
from simulate import add_arguments, simulate


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_header(path, netlist, chains):
    longest = max(len(chain.flops) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
        "localparam bit PARITY [CHAINS] = '{" + ", ".join(f"1'b{chain.parity()}" for chain in chains) + "};",
    ]
    for name, values in (("TAIL", [chain.tail_parities() for chain in chains]),
                         ("STAGE", [chain.stages for chain in chains])):
        padded = [list(value) + [0] * (longest - len(value)) for value in values]
        lines.append(f"localparam bit [MAX_LENGTH-1:0] {name} [CHAINS] = '{{"
                     + ", ".join(f"{longest}'b{bits(value)}" for value in padded) + "};")

    lines.append("")
    lines.append("task automatic sample(output logic [MAX_LENGTH-1:0] state [CHAINS], "
                 "output logic [MAX_LENGTH-1:0] inputs [CHAINS], output logic [MAX_LENGTH-1:0] clocks [CHAINS]);")
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            output = "QN" if chain.stages[position] else "Q"
            lines.append(f"  state[{chain.index}][{position}] = {probe(flop.pins.get(output))};")
            lines.append(f"  inputs[{chain.index}][{position}] = {probe(flop.pins.get('D'))};")
            lines.append(f"  clocks[{chain.index}][{position}] = {probe(flop.pins.get('CLK'))};")
    lines.append("endtask")

    # the macro models start empty, and unknown read data would reach the BIST checkers at the capture edge
    lines.append("")
    lines.append("task automatic clear_macros();")
    for instance in netlist.instances.values():
        master = netlist.master(instance)
        if master.kind != "BLOCK":
            continue
        macro = "dut." + reference(instance.name)
        lines.append(f"  foreach ({macro}.mem[word]) {macro}.mem[word] = '0;")
        for bus in sorted(netlist.library.bus_bits[instance.cell]):
            if master.pins[f"{bus}[0]"] == "OUTPUT":
                lines.append(f"  {macro}.{bus} = '0;")
    lines.append("endtask")
    with open(path, "w") as header:
        header.write("\n".join(lines) + "\n")


def probe(net):
    if net is None:
        return "1'bz"
    if net.startswith("1'b"):
        return net
    return "dut." + reference(net)


def main():
    parser = argparse.ArgumentParser(description="scan shift and capture through every chain of a flat netlist")
    add_arguments(parser, "build/checks/scan_shift")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--chains", type=int, default=12)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, Library(arguments.lef or default_lefs()))
        chains, problems, unscanned = trace(netlist, arguments.chains)
        if problems:
            raise CheckError(problems[0])
        if len(chains) != arguments.chains:
            raise CheckError(f"{len(chains)} chains traced, {arguments.chains} expected")
        if unscanned:
            print(f"note: {len(unscanned)} flops or latches have no scan input and are not shifted here")
        os.makedirs(arguments.out, exist_ok=True)
        write_header(os.path.join(arguments.out, "scan_chains.svh"), netlist, chains)
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
        simulate(arguments, netlist.text, bench, r"(load|second load|capture|unload|chain \d+|design)", "SCAN PASS")
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    lengths = [len(chain.flops) for chain in chains]
    print(f"PASS scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift, capture and unload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
