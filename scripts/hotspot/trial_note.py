#!/usr/bin/env python3
import argparse
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = {"fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x21"}
GROUPS = [("PE X", "u_pe_x."), ("PE Y", "u_pe_y.")]
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SHARE = re.compile(r"trial_power: (\d+) of (\d+) standard-cell output pins annotated from the dump \((\S+)%\)$")
GATES = re.compile(r"trial_power: (\d+) clock gates, (\S+) mW of switching on their gated clock nets left out of their rows$")
SPAN = re.compile(r"trial_activity: BENCH PASS, (\S+) MACs per cycle, span (\S+) to (\S+) ns \((\d+) cycles\)")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_table(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: the header is not {' '.join(COLUMNS)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            values = [float(word) for word in words[2:]]
        except ValueError:
            values = []
        if len(words) != 6 or len(values) != 4:
            raise Failure(f"{path} line {number} not understood: {line}")
        if words[0] in table:
            raise Failure(f"{path} lists {words[0]} twice")
        table[words[0]] = (words[1], values)
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_components(path):
    components, inside = {}, False
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words == ["END", "COMPONENTS"]:
            return components
        elif inside and words[:1] == ["-"] and len(words) > 2:
            components[words[1].replace("\\", "")] = words[2]
    raise Failure(f"{path} has no complete COMPONENTS section")


def totals(table):
    sums = {label: 0.0 for label, _ in GROUPS}
    sums.update({"macros": 0.0, "rest": 0.0, "all": 0.0})
    for name, (cell, values) in table.items():
        label = next((label for label, prefix in GROUPS if name.startswith(prefix)), None)
        if cell in MACROS:
            label = "macros"
        sums[label or "rest"] += values[3]
        sums["all"] += values[3]
    return sums


def find(lines, pattern, path):
    for line in lines:
        match = pattern.search(line)
        if match:
            return match.groups()
    raise Failure(f"{path} lacks the line that {pattern.pattern} matches")


def run(arguments):
    table = read_table(arguments.table)
    components = read_components(arguments.def_file)
    absent = [name for name in table if name not in components]
    if absent:
        raise Failure(f"{len(absent)} instances of the table are not in {arguments.def_file}, such as {absent[0]}")
    unlisted = [name for name, cell in components.items() if name not in table and not PHYSICAL.match(cell)]
    if unlisted:
        raise Failure(f"{len(unlisted)} instances of {arguments.def_file} are not in the table, such as {unlisted[0]}")
    annotated, outputs, share = find(read_lines(arguments.power_log), SHARE, arguments.power_log)
    gates, gated_mw = find(read_lines(arguments.power_log), GATES, arguments.power_log)
    figure, begin, end, cycles = find(read_lines(arguments.sim_log), SPAN, arguments.sim_log)
    sums = totals(table)

    rows = [(label, sums[label]) for label in [label for label, _ in GROUPS] + ["macros", "rest", "all"]]
    reference = totals(read_table(arguments.reference)) if arguments.reference else None
    lines = ["============ ==========" + (" ============ =====" if reference else "")]
    lines.append(f"{'Group':12} {'Trial mW':>10}" + (f" {'Reference mW':>12} {'Ratio':>5}" if reference else ""))
    lines.append(lines[0])
    for label, watts in rows:
        line = f"{label:12} {watts * 1e3:10.3f}"
        if reference:
            ratio = watts / reference[label] if reference[label] else float("nan")
            line += f" {reference[label] * 1e3:12.3f} {ratio:5.2f}"
        lines.append(line)
    lines.append(lines[0])
    print("\n".join(lines))

    with open(arguments.out, "w") as note:
        note.write(f"""Trial power of the placed design
================================

``instances.tsv`` gives the FIR power of each of the {len(table)} instances of
the placed design, in the columns of sign-off's power table. It is an estimate
for the floorplan trial. Sign-off measures power on the final netlist only.

:Database: ``{arguments.database}``
:Netlist: ``{arguments.netlist}``
:Span: {begin} to {end} ns, {cycles} cycles at {figure} MACs per cycle
:Annotated: {annotated} of {outputs} standard-cell output pins ({share}%)

The figures differ from sign-off's in these respects:

- The wires are priced by placement parasitics (estimate_parasitics
  -placement with the platform's RC values), before the clock tree, hold
  repair and routing.
- The activity comes from the simulator's four-state run of the bench's FIR
  test on the placed netlist with the kit's cell models, read only over the
  kernel's steady part, from the rise of ``evt_event[0]`` to the rise of
  ``evt_event[1]``. Nets that stay unknown in that span count as quiet.
- The power is the layout tool's, at the typical corner (TT libraries of the
  RVT, LVT and SLVT cells).
- The SRAM macros have a typical-only Liberty view.
- Before the clock tree each of the {gates} clock gates drives its whole gated
  clock net, which the tree's buffers drive at sign-off. The switching power
  of those nets, {gated_mw} mW, is left out of the gates' rows.

{chr(10).join(lines)}

This file is written by ``scripts/hotspot/trial_note.py``.
""")


def main():
    parser = argparse.ArgumentParser(description="totals and note of a trial power table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF of the table's database")
    parser.add_argument("--database", required=True, help="named in the note")
    parser.add_argument("--netlist", required=True, help="named in the note")
    parser.add_argument("--power-log", required=True)
    parser.add_argument("--sim-log", required=True, help="the output of trial_activity.py")
    parser.add_argument("--reference", help="a power table in the same columns to compare with")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Failure as error:
        print(f"FAIL trial_note: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
