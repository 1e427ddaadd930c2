#!/usr/bin/env python3
import argparse
import os
import sys

from chain_lengths import trace
from netlist import CheckError, Library, Netlist, default_lefs, reference
from simulate import add_arguments, simulate


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_header(path, netlist, chains, captures):
    longest = max(len(chain.flops) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CAPTURES = {captures};",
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

    lines.append("")
    lines.append("string flop_names [CHAINS][MAX_LENGTH];")
    lines.append("")
    lines.append("task automatic name_flops();")
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            lines.append(f'  flop_names[{chain.index}][{position}] = "{quoted(flop.plain)}";')
    lines.append("endtask")

    # every macro word and read port goes unknown, as on a tester after power-up
    lines.append("")
    lines.append("task automatic unknown_macros();")
    macros = 0
    for instance in netlist.instances.values():
        master = netlist.master(instance)
        if master.kind != "BLOCK":
            continue
        macros += 1
        macro = "dut." + reference(instance.name)
        lines.append(f"  foreach ({macro}.mem[word]) {macro}.mem[word] = 'x;")
        for bus in sorted(netlist.library.bus_bits[instance.cell]):
            if master.pins[f"{bus}[0]"] == "OUTPUT":
                lines.append(f"  {macro}.{bus} = 'x;")
    lines.append("endtask")
    with open(path, "w") as header:
        header.write("\n".join(lines) + "\n")
    return macros


def quoted(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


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
    parser.add_argument("--macros", type=int, default=14, help="macros expected in the netlist")
    parser.add_argument("--captures", type=int, default=32, help="capture cycles, each after a new random load")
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
        macros = write_header(os.path.join(arguments.out, "scan_chains.svh"), netlist, chains, arguments.captures)
        if macros != arguments.macros:
            raise CheckError(f"{macros} macros found, {arguments.macros} expected")
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
        simulate(arguments, netlist.text, bench, r"(load|second load|captures|unloads|chain \d+|design)", "SCAN PASS")
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    lengths = [len(chain.flops) for chain in chains]
    print(f"PASS scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift, capture "
          f"{arguments.captures} times with {macros} macros unknown, and unload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
