"""Nets whose wiring differs between two routed DEFs of the same netlist, with their lengths. Fails
if a clock net, or a net that the plan holds, changed, or if a net was added or removed."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defshapes import Def  # noqa: E402


def net_statements(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            raise SystemExit(f"FAIL: {path} has no NETS section")
        statement = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                words = text.split()
                if words[0] != "-":
                    raise SystemExit(f"FAIL: {path}: cannot read the net statement '{text[:80]}'")
                nets[words[1]] = text
                statement = []
        else:
            raise SystemExit(f"FAIL: {path} has no end of its NETS section")
    return nets


def length_um(design, text):
    """Routed length: the long side less the width of each wire rectangle on a routing layer."""
    total = 0
    for _, _, _, layer, x0, y0, x1, y1 in design._net_shapes(" ".join(text.split("\n")), False):
        if design.types.get(layer) != "ROUTING":
            continue
        long_side, short_side = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
        total += long_side - short_side
    return total / design.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reroute", required=True, help="nets that the plan routes again")
    parser.add_argument("--held", required=True, help="nets that the plan holds")
    parser.add_argument("--out", required=True, help="table of the changed nets")
    args = parser.parse_args()

    start = net_statements(args.start)
    final = net_statements(args.final)
    reroute, held = (set(line.strip() for line in Path(path).read_text().splitlines()
                         if line.strip() and not line.startswith("#")) for path in (args.reroute, args.held))
    design = Def(args.start, args.tech_lef)
    failures = []
    for name in sorted(set(start) ^ set(final)):
        failures.append(f"FAIL net {name} is only in {'the start' if name in start else 'the final DEF'}")

    rows = []
    clock_nets = 0
    for name in sorted(set(start) & set(final)):
        before, after = start[name], final[name]
        clock = "+ USE CLOCK" in before
        clock_nets += clock
        if before == after:
            continue
        kind = "routed again" if name in reroute else "neighbour"
        if clock or name in held:
            failures.append(f"FAIL clock or held net {name} has new wiring")
            kind = "clock"
        rows.append((name, kind, length_um(design, before), length_um(design, after)))
    missing = sorted(name for name in reroute if name in start and start[name] == final.get(name))

    with open(args.out, "w") as handle:
        handle.write("net\tkind\tlength_before_um\tlength_after_um\n")
        for name, kind, before, after in rows:
            handle.write(f"{name}\t{kind}\t{before:.2f}\t{after:.2f}\n")
    again = [row for row in rows if row[1] == "routed again"]
    neighbours = [row for row in rows if row[1] == "neighbour"]
    print(f"changes: {len(rows)} nets with new wiring, {len(again)} of the {len(reroute)} planned and "
          f"{len(neighbours)} neighbours moved by the router")
    print(f"changes: length of the planned nets {sum(r[2] for r in again):.1f} -> {sum(r[3] for r in again):.1f} um, "
          f"of the neighbours {sum(r[2] for r in neighbours):.1f} -> {sum(r[3] for r in neighbours):.1f} um")
    print(f"changes: {clock_nets} clock nets and {len(held)} held nets, "
          f"{sum(1 for r in rows if r[1] == 'clock')} of them with new wiring")
    if missing:
        print(f"changes: {len(missing)} planned nets kept their wiring, such as {missing[0]}")
    for line in failures:
        print(line)
    print("FAIL" if failures else "PASS", "wiring changes against the start")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
