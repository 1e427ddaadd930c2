#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import CheckError, Library, Netlist, default_lefs

BUFFER = re.compile(r"(BUFx|HB\dxp)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
FLOP = re.compile(r"(DFF|SDF)")
LATCH = re.compile(r"(DHL|DLL)")
SYNC_FIRST_STAGES = ("u_reset_sync.meta", "u_mbist.u_start_sync.meta")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.links = []
        self.stages = []
        self.out_inversion = 0

    def tail_parities(self):
        parity = self.out_inversion
        tails = [0] * len(self.flops)
        for position in range(len(self.flops) - 1, -1, -1):
            tails[position] = parity
            parity ^= self.links[position] ^ self.stages[position]
        return tails

    def parity(self):
        return self.links[0] ^ self.stages[0] ^ self.tail_parities()[0]


def input_pins(netlist, instance):
    master = netlist.master(instance)
    return [pin for pin in instance.pins if master.pins[pin] != "OUTPUT"]


def source_of(netlist, net):
    inversion = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("none", net), inversion
        if driver[0] == "port":
            return driver, inversion
        instance, pin = driver
        if FLOP.match(instance.cell):
            return ("flop", instance, pin), inversion
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            inversion ^= 1 if INVERTER.match(instance.cell) else 0
            net = instance.pins[input_pins(netlist, instance)[0]]
            continue
        return ("cell", instance), inversion
    raise CheckError(f"the net {net} lies behind a loop of buffers")


def describe(source):
    if source[0] == "none":
        return f"the undriven net {source[1]}"
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "flop":
        return f"flop {source[1].plain}"
    return f"{source[1].cell} {source[1].plain}"


def trace(netlist, count):
    problems = []
    scan_flops = [instance for instance in netlist.instances.values()
                  if {"SI", "SE"} <= set(netlist.master(instance).pins)]
    heads = {}
    successors = {}
    for flop in scan_flops:
        if "SI" not in flop.pins:
            problems.append(f"flop {flop.plain} has no scan input")
            continue
        source, inversion = source_of(netlist, flop.pins["SI"])
        if source[0] == "port" and re.fullmatch(r"scan_in\[\d+\]", source[1]):
            key = int(source[1][8:-1])
            if key in heads:
                problems.append(f"{source[1]} feeds {heads[key][0].plain} and {flop.plain}")
            heads[key] = (flop, inversion)
        elif source[0] == "flop":
            key = source[1].name
            if key in successors:
                problems.append(f"flop {source[1].plain} feeds the scan inputs of {successors[key][0].plain} and {flop.plain}")
            successors[key] = (flop, inversion, source[2])
        else:
            problems.append(f"the scan input of {flop.plain} comes from {describe(source)}")

    tails = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        if port not in netlist.ports:
            problems.append(f"the netlist has no port {port}")
            continue
        source, inversion = source_of(netlist, netlist.canonical(port))
        if source[0] == "cell" and re.match(r"AND2x", source[1].cell):
            gate = source[1]
            data = []
            for pin in input_pins(netlist, gate):
                origin, hops = source_of(netlist, gate.pins.get(pin))
                if origin != ("port", "scan_mode"):
                    data.append((origin, hops))
            if len(data) != 1:
                problems.append(f"{port} leaves through {gate.plain}, whose inputs are not scan_mode and one flop")
                continue
            source, inversion = data[0][0], inversion ^ data[0][1]
        if source[0] != "flop":
            problems.append(f"{port} comes from {describe(source)}, not from a flop")
            continue
        tails[index] = (source[1], inversion, source[2])

    chains = []
    placed = {}
    for index in range(count):
        if index not in heads:
            problems.append(f"scan_in[{index}] reaches no scan flop")
            continue
        chain = Chain(index)
        flop, inversion = heads[index]
        while True:
            if flop.name in placed:
                problems.append(f"flop {flop.plain} lies on chains {placed[flop.name]} and {index}")
                break
            placed[flop.name] = index
            chain.flops.append(flop)
            chain.links.append(inversion)
            if index in tails and tails[index][0] is flop:
                chain.stages.append(1 if tails[index][2] == "QN" else 0)
                chain.out_inversion = tails[index][1]
                break
            if flop.name not in successors:
                chain.stages.append(0)
                problems.append(f"chain {index} stops at {flop.plain}, which feeds no scan input and not scan_out[{index}]")
                break
            following, inversion, pin = successors[flop.name]
            chain.stages.append(1 if pin == "QN" else 0)
            flop = following
        chains.append(chain)

    missing = [flop.plain for flop in scan_flops if flop.name not in placed]
    if missing:
        problems.append(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")
    unscanned = [instance.plain for instance in netlist.instances.values()
                 if (FLOP.match(instance.cell) or LATCH.match(instance.cell)) and instance not in scan_flops]
    return chains, problems, unscanned


def main():
    parser = argparse.ArgumentParser(description="scan chains of a flat netlist: count, lengths and ends")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--spread", type=float, default=0.05, help="longest over shortest, less one")
    parser.add_argument("--out", default="build/checks/chain_lengths")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, Library(arguments.lef or default_lefs()))
        chains, problems, unscanned = trace(netlist, arguments.chains)
    except CheckError as error:
        print(f"FAIL chain_lengths: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as table:
        table.write("chain\tposition\tflop\n")
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                table.write(f"{chain.index}\t{position}\t{flop.plain}\n")

    if unscanned:
        problems.append(f"{len(unscanned)} flops or latches have no scan input, such as {unscanned[0]}")
    lengths = [len(chain.flops) for chain in chains]
    for chain in chains:
        print(f"chain {chain.index:2d}: {len(chain.flops)} flops, {chain.flops[0].plain} to {chain.flops[-1].plain}")
    if len(chains) != arguments.chains:
        problems.append(f"{len(chains)} chains traced, {arguments.chains} expected")
    if lengths:
        spread = max(lengths) / min(lengths) - 1
        print(f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% (limit {100 * arguments.spread:.0f}%)")
        if spread > arguments.spread + 1e-9:
            problems.append(f"the longest chain is {100 * spread:.1f}% longer than the shortest")

    positions = {flop.name: (chain, position) for chain in chains for position, flop in enumerate(chain.flops)}
    for name in SYNC_FIRST_STAGES:
        stages = [instance for instance in netlist.instances.values() if re.match(re.escape(name) + r"\b", instance.plain)]
        if not stages:
            problems.append(f"no flop named {name} was found, so the chain ends cannot be judged")
        for stage in stages:
            if stage.name not in positions:
                continue
            chain, position = positions[stage.name]
            print(f"{stage.plain}: chain {chain.index}, flop {position + 1} of {len(chain.flops)}")
            if position == len(chain.flops) - 1:
                problems.append(f"chain {chain.index} ends on the synchronizer stage {stage.plain}")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL chain_lengths: {problems[0]}")
        return 1
    print(f"PASS chain_lengths: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
