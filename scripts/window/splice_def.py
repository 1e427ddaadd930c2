"""The start DEF with the wiring of the nets routed in the scratch DEF put in place of their own."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from changes import net_statements  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True, help="scratch DEF whose regular nets were routed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = net_statements(args.routed)
    start = net_statements(args.start)
    for name, statement in routed.items():
        if name not in start:
            raise SystemExit(f"FAIL: routed net {name} is not in {args.start}")
        if "+ ROUTED" not in statement:
            raise SystemExit(f"FAIL: net {name} has no wiring in {args.routed}")
        connections = lambda text: sorted(text.split("+", 1)[0].split()[2:])  # noqa: E731
        if connections(statement) != connections(start[name]):
            raise SystemExit(f"FAIL: net {name} has other connections in {args.routed}")

    lines = []
    replaced = 0
    with open(args.start) as handle:
        section = False
        statement = []
        for line in handle:
            if line.startswith("NETS "):
                section = True
                lines.append(line)
                continue
            if section and line.startswith("END NETS"):
                section = False
            if not section:
                lines.append(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = statement[0].split()[1]
                if name in routed:
                    lines.append(routed[name])
                    replaced += 1
                else:
                    lines.extend(statement)
                statement = []
    if replaced != len(routed):
        raise SystemExit(f"FAIL: {replaced} of {len(routed)} routed nets put in place")
    Path(args.out).write_text("".join(lines))
    print(f"splice: wiring of {replaced} nets put into {args.out}")


if __name__ == "__main__":
    main()
