#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SPAN = re.compile(r"TRIAL window (begin|end) (\d+) ps$")
FIGURE = re.compile(r"FIGURE fir_macs_per_cycle (\S+)$")
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
PICOSECONDS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def file_list(arguments, design, netlist):
    bench = design["bench"]["files"]
    for path in bench + arguments.cell_models + [arguments.window]:
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}: no such file")
    if not re.search(rf"^\s*module\s+{re.escape(design['top'])}\b", netlist, re.M):
        raise Failure(f"{arguments.netlist} holds no module {design['top']}")

    # the kit models the RVT cells only, and the other flavours share their function
    copy = os.path.join(arguments.out, "netlist.v")
    with open(copy, "w") as target:
        target.write(re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", netlist))
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as listing:
        for path in arguments.cell_models + [copy] + bench + [arguments.window]:
            listing.write(os.path.abspath(path) + "\n")
    return files


def dump_header(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"the simulator wrote no dump to {path}")
    header, signals = [], 0
    with open(path) as dump:
        for line in dump:
            header.append(line)
            signals += line.lstrip().startswith("$var")
            if "$enddefinitions" in line:
                break
        else:
            raise Failure(f"{path} ends before $enddefinitions")
    scale = TIMESCALE.search(" ".join(header))
    if not scale:
        raise Failure(f"{path} has no $timescale that can be read")
    return int(scale.group(1)) * PICOSECONDS[scale.group(2)], signals


def run(arguments):
    design = json.loads(read_text(arguments.design))
    netlist = read_text(arguments.netlist)
    os.makedirs(arguments.out, exist_ok=True)
    files = file_list(arguments, design, netlist)
    dump = os.path.join(arguments.out, "fir.vcd")
    if os.path.exists(dump):
        os.remove(dump)

    period = design["clocks"][0]["period_ns"]
    command = shlex.split(arguments.simulator) + ["+test=fir", f"+period_ns={period}", f"+trial_vcd={dump}"]
    log = os.path.join(arguments.out, "sim.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {arguments.timeout} s; see {log}")
    except OSError as error:
        raise Failure(f"the simulator did not start: {error.strerror}")

    lines = read_text(log).splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines:
        tail = "\n".join(lines[-15:])
        raise Failure(f"the FIR test did not pass on {arguments.netlist} (exit {result.returncode}); "
                      f"last lines of {log}:\n{tail}")
    span = dict(match.groups() for match in map(SPAN.match, lines) if match)
    figure = [match.group(1) for match in map(FIGURE.match, lines) if match]
    if set(span) != {"begin", "end"} or not figure:
        raise Failure(f"{log} lacks the FIR kernel's span or figure, so evt_event never rose twice")
    begin, end = int(span["begin"]), int(span["end"])
    cycles = (end - begin) / (period * 1000)

    # the power run reads the span in the dump's own steps
    step, signals = dump_header(dump)
    if begin % step or end % step or end <= begin:
        raise Failure(f"the span {begin} to {end} ps is not a whole number of the dump's {step} ps steps")
    with open(os.path.join(arguments.out, "window.txt"), "w") as window:
        window.write(f"{begin // step} {end // step}\n")
    size = os.path.getsize(dump) / 2**20
    print(f"trial_activity: BENCH PASS, {figure[0]} MACs per cycle, span {begin / 1000:.3f} to {end / 1000:.3f} ns "
          f"({cycles:.0f} cycles), {signals} signals in {dump} ({size:.0f} MiB)")


def main():
    parser = argparse.ArgumentParser(description="FIR test on a placed netlist, its nets dumped over the kernel")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design description whose bench is run")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--window", required=True, help="module that the bench binds to dump the kernel's span")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs OUT/files.f")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Failure as error:
        print(f"FAIL trial_activity: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
