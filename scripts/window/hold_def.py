"""Scratch DEF for routing a few nets with every other wire held: each held net is written as a
special net, its wires, patches and vias as special wiring, so that the router keeps them as they
are, and the nets to route again keep their connections but lose their wiring."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defshapes import NUMBER, Def  # noqa: E402


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def special_wiring(design, net, words):
    """Special wiring lines for a regular net's wiring, with explicit end extensions."""
    lines = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+":
            index += 1
        elif words[index] == "NEW":
            index += 1
        else:
            index += 1
            continue
        layer = words[index]
        index += 1
        half = design.half_width(layer)
        points = []
        while index < len(words) and words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                last = points[-1] if points else (0, 0, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) > 2 else half))
                index = end + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:index + 6])
                x, y, _ = points.pop()
                x0, y0, x1, y1 = x + dx0, y + dy0, x + dx1, y + dy1
                # a patch becomes a wire of its own size; one of odd width becomes two wires one
                # unit narrower and one unit apart, whose union is the patch
                horizontal = x1 - x0 >= y1 - y0
                low, high = (y0, y1) if horizontal else (x0, x1)
                width = high - low
                centres = [(low + high) // 2] if width % 2 == 0 else [low + (width - 1) // 2, low + (width + 1) // 2]
                width -= width % 2
                for centre in centres:
                    if horizontal:
                        lines.append(f"NEW {layer} {width} ( {x0} {centre} 0 ) ( {x1} * 0 )")
                    else:
                        lines.append(f"NEW {layer} {width} ( {centre} {y0} 0 ) ( * {y1} 0 )")
                index += 7
            elif word in design.vias:
                x, y, _ = points[-1]
                lines.append(f"NEW {layer} 0 ( {x} {y} ) {word}")
                index += 1
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "MASK", "STYLE"):
                index += 2
            elif NUMBER.match(word):
                index += 1
            else:
                raise SystemExit(f"FAIL: cannot read '{word}' in the wiring of net {net}")
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            lines.append(f"NEW {layer} {2 * half} ( {xa} {ya} {ea} ) ( {xb} {yb} {eb} )")
    if lines:
        lines[0] = "+ ROUTED" + lines[0][3:]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", required=True, help="nets to route again, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Def(args.def_path, args.tech_lef)
    route = set(Path(args.route).read_text().split())
    text = Path(args.def_path).read_text()
    head, rest = text.split("\nSPECIALNETS ", 1)
    special_count, rest = rest.split(" ;\n", 1)
    special_body, rest = rest.split("END SPECIALNETS\n", 1)
    middle, rest = re.split(r"^NETS ", rest, maxsplit=1, flags=re.M)
    _, rest = rest.split(" ;\n", 1)
    nets_body, tail = rest.split("END NETS\n", 1)

    statements = []
    current = []
    for line in nets_body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current:
        raise SystemExit("FAIL: the NETS section ends inside a statement")

    held, free = [], []
    found = set()
    for statement in statements:
        words = tokens(statement)
        name = words[1]
        if name in route:
            found.add(name)
            cut = statement.split("+", 1)[0]
            attributes = re.findall(r"\+ (?:USE \S+|NONDEFAULTRULE \S+)", statement)
            free.append(cut.rstrip() + " " + " ".join(attributes) + " ;\n")
            continue
        routed = [i for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER") and words[i - 1] == "+"]
        connections = statement.split("+", 1)[0].rstrip()
        use = re.search(r"\+ USE (\S+)", statement)
        lines = special_wiring(design, name, words[routed[0] - 1:]) if routed else []
        held.append(connections + (f" + USE {use.group(1).rstrip(';')}" if use else "") + "\n"
                    + "".join(f"      {line}\n" for line in lines) + "    ;\n")
    missing = route - found
    if missing:
        raise SystemExit(f"FAIL: {len(missing)} nets to route are not in the DEF, such as {sorted(missing)[0]}")

    with open(args.out, "w") as handle:
        handle.write(head)
        handle.write(f"\nSPECIALNETS {int(special_count) + len(held)} ;\n")
        handle.write(special_body)
        handle.writelines(held)
        handle.write("END SPECIALNETS\n")
        handle.write(middle)
        handle.write(f"NETS {len(free)} ;\n")
        handle.writelines(free)
        handle.write("END NETS\n")
        handle.write(tail)
    print(f"hold: {len(held)} nets held as special wiring, {len(free)} left to route")


if __name__ == "__main__":
    main()
