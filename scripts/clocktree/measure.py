#!/usr/bin/env python3
import argparse
import collections
import math
import os
import statistics
import sys

from netlist import Design, Failure, is_macro, read_table

GENERATOR = "scripts/clocktree/measure.py"
PES = ("u_pe_x", "u_pe_y")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BIN = 5


class Tree:
    def __init__(self, design, clock):
        self.design = design
        self.buffers, self.gates = {}, {}
        self.sinks = []
        self.nets = {}
        self.children = collections.defaultdict(list)
        port_nets = [net.name for net in design.nets.values() if ("PIN", clock) in net.pins]
        if clock not in design.ports or len(port_nets) != 1:
            raise Failure(f"{design.path}: no net on port {clock}")
        self.root = port_nets[0]
        self.walk(self.root, f"port {clock}", 0, None, 0)
        self.check_reach(clock)

    def walk(self, net_name, driver, level, gate, gated):
        stack = [(net_name, driver, level, gate, gated)]
        while stack:
            net_name, driver, level, gate, gated = stack.pop()
            net = self.design.nets[net_name]
            if net_name in self.nets:
                raise Failure(f"clock net {net_name} is reached twice")
            if net.use != "CLOCK":
                raise Failure(f"net {net_name} in the tree of clk (driven by {driver}) is USE {net.use}, not CLOCK")
            self.nets[net_name] = (driver, level, gate, gated)
            for instance, pin in self.design.loads[net_name]:
                if instance == "PIN":
                    raise Failure(f"clock net {net_name} reaches output port {pin}")
                cell = self.design.components[instance][0]
                where = f"pin {pin} of {instance} ({cell}) on clock net {net_name}"
                if cell.startswith(("BUF", "INV")):
                    output = self.design.output_net(instance)
                    if output is None:
                        raise Failure(f"clock buffer {instance} ({cell}) drives no net")
                    self.buffers[instance] = {"level": level + 1, "gate": gate, "gated": gated, "net": output,
                                              "parent": driver}
                    self.children[driver].append(instance)
                    stack.append((output, instance, level + 1, gate, gated))
                elif cell.startswith("ICG"):
                    if pin != "CLK":
                        raise Failure(f"{where}: a clock gate takes the clock on CLK only")
                    output = self.design.net_of.get((instance, "GCLK"))
                    if output is None:
                        raise Failure(f"clock gate {instance} drives no net from GCLK")
                    self.gates[instance] = {"level": level, "gate": gate, "gated": gated, "net": output,
                                            "parent": driver}
                    self.children[driver].append(instance)
                    self.sinks.append((instance, pin, "clock gate", driver))
                    stack.append((output, instance, level, instance, gated + 1))
                elif self.design.is_flop(cell):
                    if pin != "CLK":
                        raise Failure(f"{where}: a register takes the clock on CLK only")
                    self.sinks.append((instance, pin, "register", driver))
                elif is_macro(cell):
                    self.sinks.append((instance, pin, "macro clock pin", driver))
                else:
                    raise Failure(f"{where}: not a buffer, inverter, clock gate, register or macro")

    def check_reach(self, clock):
        design = self.design
        unreached, stray = set(), []
        for net in design.nets.values():
            if net.use != "CLOCK" or net.name in self.nets:
                continue
            driver = design.driver[net.name]
            pins = [driver] * (driver is not None) + design.loads[net.name]
            found = {instance for instance, _ in pins
                     if instance != "PIN" and design.components[instance][0].startswith(("BUF", "INV"))}
            unreached |= found - set(self.buffers)
            if not found:
                stray.append(net.name)
        unreached |= {name for name in design.components
                      if name.startswith(("clkbuf", "sram_clock")) and name not in self.buffers}
        lines = []
        for name in sorted(unreached):
            cell = design.components[name][0]
            inputs = [design.net_of.get((name, pin)) for pin, (direction, _) in design.masters[cell].items()
                      if direction == "INPUT"]
            if not any(inputs):
                lines.append(f"buffer {name} ({cell}) has no driver path to {clock}: its input is not connected")
                continue
            driver = design.driver[inputs[0]]
            source = "nothing" if driver is None else " ".join(driver)
            lines.append(f"buffer {name} ({cell}) has no driver path to {clock}: "
                         f"its input net {inputs[0]} is driven by {source}")
        for name in stray:
            driver = design.driver[name]
            lines.append(f"clock net {name} (driven by {'nothing' if driver is None else ' '.join(driver)}) "
                         f"is not reached from {clock}")
        if lines:
            raise Failure("\n".join(lines))

    def below(self, node):
        nodes = []
        stack = list(self.children[node])
        while stack:
            child = stack.pop()
            nodes.append(child)
            stack.extend(self.children[child])
        under = set(nodes) | {node}
        sinks = [sink for sink in self.sinks if sink[3] in under]
        return nodes, sinks


def threshold(cell):
    suffix = cell.rsplit("_", 1)[-1]
    if suffix not in VT:
        raise Failure(f"no threshold voltage for {cell}")
    return VT[suffix]


def short(cell):
    return f"{cell.split('_')[0]}_{cell.rsplit('_', 1)[-1]}"


def unit(instance):
    return instance.split(".")[0] if "." in instance else "top level"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def mw(value):
    return f"{value * 1e3:.4f}"


def table_lines(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if index == 0 or isinstance(value, str) and not value[:1].isdigit()
                 else str(value).rjust(width) for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def drives(sinks):
    units = collections.Counter(unit(instance) for instance, _, kind, _ in sinks if kind != "macro clock pin")
    macros = sum(1 for sink in sinks if sink[2] == "macro clock pin")
    if not units:
        return f"macros only ({plural(macros, 'clock pin')})"
    if len(units) == 1:
        name = next(iter(units))
        text = f"one PE ({name})" if name in PES else f"one unit ({name})"
    else:
        named = ", ".join(f"{name} {count}" for name, count in units.most_common(3))
        more = f", {len(units) - 3} more" if len(units) > 3 else ""
        text = f"several units ({named}{more})"
    return text + (f" and {plural(macros, 'macro clock pin')}" if macros else "")


def report(arguments):
    design = Design(arguments.def_file, arguments.lef_dir)
    table = read_table(arguments.power)
    tree = Tree(design, arguments.clock)

    def power(instance):
        cell = design.components[instance][0]
        if instance not in table:
            raise Failure(f"{instance} ({cell}) is not in the power table {arguments.power}")
        if table[instance][0] != cell:
            raise Failure(f"{instance} is {table[instance][0]} in the power table and {cell} in the layout")
        return table[instance][1:]

    def wire(net_name):
        return sum(design.nets[net_name].wire.values()) / design.units

    buffers, gates = tree.buffers, tree.gates
    for name, info in buffers.items():
        info["cell"] = design.components[name][0]
        info["vt"] = threshold(info["cell"])
        info["power"] = power(name)
        info["wire"] = wire(info["net"])
        info["fanout"] = len(design.loads[info["net"]])
    for name, info in gates.items():
        info["power"] = power(name)
        info["wire"] = wire(info["net"])
    sinks_of = collections.defaultdict(list)
    for sink in tree.sinks:
        sinks_of[sink[3]].append(sink)
    kinds = collections.Counter(sink[2] for sink in tree.sinks)
    buffer_total = [sum(info["power"][index] for info in buffers.values()) for index in range(3)]
    gate_total = [sum(info["power"][index] for info in gates.values()) for index in range(3)]

    lines = [f"generated by {GENERATOR} from {arguments.def_file} and {arguments.power}",
             f"clock: port {arguments.clock}, traced through buffers, inverters and clock gates (CLK to GCLK)",
             "power: from the table above, estimates, since the SRAM macros have typical-only models",
             "level: buffers and inverters on the path from the port, this one included; a clock gate adds no level",
             "gated: clock gates on the path from the port",
             "",
             "totals",
             f"  clock buffers and inverters: {len(buffers)} ("
             + ", ".join(f"{short(cell)} {count}" for cell, count in
                         sorted(collections.Counter(info["cell"] for info in buffers.values()).items())) + ")",
             f"  clock-buffer power: {mw(buffer_total[2])} mW (internal {mw(buffer_total[0])}, "
             f"switching {mw(buffer_total[1])})",
             f"  clock gates: {len(gates)}, {mw(gate_total[2])} mW (internal {mw(gate_total[0])}, "
             f"switching {mw(gate_total[1])})",
             f"  sinks: {len(tree.sinks)} (registers {kinds['register']}, clock gates {kinds['clock gate']}, "
             f"macro clock pins {kinds['macro clock pin']})",
             f"  clock nets: {len(tree.nets)}, wire {sum(wire(name) for name in tree.nets):.1f} um"]

    # per level, with the clock gates after the level that feeds them
    groups = collections.defaultdict(list)
    for name, info in buffers.items():
        groups[(info["gated"], info["level"], "buffers")].append(info | {"name": name})
    for name, info in gates.items():
        groups[(info["gated"], info["level"], "gates")].append(info | {"name": name})
    rows = [["port", "-", "-", "-", "-", "-", "-", "-", "-", f"{wire(tree.root):.1f}"]]
    for (gated, level, kind), members in sorted(groups.items()):
        cells = collections.Counter(short(design.components[info["name"]][0]) for info in members)
        vts = collections.Counter(threshold(design.components[info["name"]][0]) for info in members)
        roots = sum(1 for info in members if info["parent"] in gates)
        rows.append([str(level) if kind == "buffers" else f"gates after {level}", gated, len(members),
                     roots if kind == "buffers" and gated else "-",
                     ", ".join(f"{vt} {count}" for vt, count in sorted(vts.items())),
                     ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())),
                     *(mw(sum(info["power"][index] for info in members)) for index in range(3)),
                     f"{sum(info['wire'] for info in members):.1f}"])
    lines += ["", "levels (roots: buffers driven by a clock gate; wire: routed length of the clock nets that the row "
                  "drives, the port's row being the net from clk)"]
    lines += table_lines(["level", "gated", "cells", "roots", "threshold", "masters", "internal_mW", "switching_mW",
                          "total_mW", "wire_um"], rows)

    # wire by layer
    layers, vias = collections.Counter(), 0
    for name in tree.nets:
        layers.update(design.nets[name].wire)
        vias += design.nets[name].vias
    total = sum(layers.values())
    if total == 0:
        raise Failure(f"{arguments.def_file}: the clock nets have no routed wire")
    lines += ["", f"clock wire by layer (routed segments of the {len(tree.nets)} clock nets; {vias} vias)"]
    lines += table_lines(["layer", "wire_um", "share"],
                         [[layer, f"{layers[layer] / design.units:.1f}", f"{100 * layers[layer] / total:.1f}%"]
                          for layer in sorted(layers, key=lambda name: (len(name), name))]
                         + [["total", f"{total / design.units:.1f}", "100.0%"]])

    # leaf clusters
    leaves = sorted(name for name in buffers if sinks_of[name])
    if not leaves:
        raise Failure("no clock buffer drives a sink")
    counts = [len(sinks_of[name]) for name in leaves]
    spans = {}
    for name in leaves:
        net = buffers[name]["net"]
        points = [design.centre(name)] + [design.location(*pin) for pin in design.loads[net]]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        spans[name] = max(xs) - min(xs) + max(ys) - min(ys)
    direct = [name for name in gates if sinks_of[name]]
    lines += ["", f"leaf clusters: {len(leaves)} leaf buffers (buffers that drive a sink), "
                  f"{sum(counts)} sinks; {len(direct)} clock gates drive sinks with no buffer between",
              f"  sinks per leaf buffer: min {min(counts)}, median {statistics.median(counts):g}, max {max(counts)}",
              "  histogram of sinks per leaf buffer:"]
    for low in range(1, max(counts) + 1, BIN):
        number = sum(1 for count in counts if low <= count < low + BIN)
        lines.append(f"    {low:3d} to {low + BIN - 1:3d}: {number:4d} {'#' * math.ceil(number / 4)}")
    halves = sorted(spans.values())
    lines += [f"  leaf net bounding-box half-perimeter (driver and load centres): min {halves[0]:.1f} um, "
              f"median {statistics.median(halves):.1f} um, max {halves[-1]:.1f} um, every net in leaf_nets.tsv",
              "  ten largest:"]
    rows = [[name, buffers[name]["net"], short(buffers[name]["cell"]), buffers[name]["level"],
             buffers[name]["gate"] or "-", len(sinks_of[name]), f"{spans[name]:.1f}"]
            for name in sorted(leaves, key=lambda name: -spans[name])[:10]]
    lines += table_lines(["buffer", "net", "master", "level", "gate", "sinks", "hpwl_um"], rows)
    with open(os.path.join(arguments.out, "leaf_nets.tsv"), "w") as target:
        target.write(f"# generated by {GENERATOR} from {arguments.def_file}\n")
        target.write("buffer\tnet\tmaster\tlevel\tgate\tsinks\thpwl_um\n")
        for name in leaves:
            info = buffers[name]
            target.write(f"{name}\t{info['net']}\t{info['cell']}\t{info['level']}\t{info['gate'] or '-'}\t"
                         f"{len(sinks_of[name])}\t{spans[name]:.2f}\n")

    # gated subtrees
    rows, worst = [], {}
    for gate, info in gates.items():
        nodes, sinks = tree.below(gate)
        roots = [child for child in tree.children[gate] if child in buffers]
        distances = []
        for root in roots or [gate]:
            _, under = tree.below(root)
            if not under:
                raise Failure(f"clock gate {gate}: {root} drives no sink")
            points = [design.centre(instance) for instance, *_ in under]
            x, y = design.centre(root)
            middle_x = sum(point[0] for point in points) / len(points)
            middle_y = sum(point[1] for point in points) / len(points)
            distances.append((math.hypot(x - middle_x, y - middle_y), root))
        worst[gate] = max(distances)
        subtree_power = sum(buffers[node]["power"][2] for node in nodes if node in buffers)
        x, y = design.centre(gate)
        rows.append([gate, f"({x:.1f}, {y:.1f})",
                     ", ".join(f"{root} {short(buffers[root]['cell'])}" for root in roots)
                     or "none (gate drives sinks)",
                     ", ".join(f"{distance:.1f}" for distance, _ in distances), len(sinks),
                     sum(1 for node in nodes if node in buffers), mw(subtree_power)])
    order = sorted(range(len(rows)), key=lambda index: -worst[rows[index][0]][0])
    lines += ["", f"gated subtrees: {plural(len(gates), 'clock gate')}, sorted by the largest distance from a root "
                  "buffer to the centroid of the sinks under it (cell centres)"]
    lines += table_lines(["clock gate", "gate_um", "root buffers", "root_to_centroid_um", "sinks", "buffers",
                          "buffer_mW"], [rows[index] for index in order])

    # hottest buffers
    rows = []
    for name in sorted(buffers, key=lambda name: -buffers[name]["power"][2])[:10]:
        info = buffers[name]
        _, sinks = tree.below(name)
        x, y = design.centre(name)
        rows.append([name, f"({x:.1f}, {y:.1f})", short(info["cell"]), info["level"], info["fanout"],
                     mw(info["power"][2]), drives(sinks)])
    lines += ["", "ten most powerful clock buffers (fan-out: loads on the output net; drives: the sinks under it)"]
    lines += table_lines(["buffer", "centre_um", "master", "level", "fanout", "total_mW", "drives"], rows)

    with open(os.path.join(arguments.out, "buffers.tsv"), "w") as target:
        target.write(f"# generated by {GENERATOR} from {arguments.def_file} and {arguments.power}\n")
        target.write("buffer\tmaster\tthreshold\tlevel\tgated\tgate\tx_um\ty_um\tfanout\tsinks\t"
                     "internal_w\tswitching_w\ttotal_w\twire_um\n")
        for name in sorted(buffers):
            info = buffers[name]
            x, y = design.centre(name)
            target.write("\t".join(str(value) for value in [
                name, info["cell"], info["vt"], info["level"], info["gated"], info["gate"] or "-", f"{x:.3f}",
                f"{y:.3f}", info["fanout"], len(sinks_of[name]), *(f"{value:.6g}" for value in info["power"]),
                f"{info['wire']:.3f}"]) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, help="folder for report.txt, leaf_nets.tsv and buffers.tsv")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    target = os.path.join(arguments.out, "report.txt")
    try:
        lines = report(arguments)
    except (Failure, OSError, ValueError) as error:
        for name in ("report.txt", "leaf_nets.tsv", "buffers.tsv"):
            if os.path.exists(os.path.join(arguments.out, name)):
                os.remove(os.path.join(arguments.out, name))
        text = f"cannot read {error.filename}" if isinstance(error, OSError) else str(error)
        for line in text.splitlines():
            print(f"FAIL clock tree: {line}")
        return 2
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
