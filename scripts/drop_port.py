#!/usr/bin/env python3
import re
import sys


def drop_port(text, port):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    if port not in names:
        raise SystemExit(f"drop_port: {port} is no port of the netlist")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ");"
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"drop_port: no declaration of output {port}")
    return header + body


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_port.py NETLIST PORT OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[3], "w") as target:
        target.write(drop_port(text, sys.argv[2]))


if __name__ == "__main__":
    main()
