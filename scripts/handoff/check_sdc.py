#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# external delay of each port group against the mean clock arrival, ps, with 0 as the least
BUDGETS = [("fab_*", 500.0), ("evt_*", 680.0), ("scan_*", 4000.0), ("bist_done", 4000.0), ("bist_fail", 4000.0)]
# asynchronous inputs, bounded by a maximum delay instead
BOUNDED = {"rst_n": 1250.0, "bist_start": 1250.0}
TOLERANCE = 0.001
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_load.tcl")


def commands(text):
    # (line number, command) with continuation lines joined and comments left out
    joined = []
    start = None
    parts = []
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        parts.append(line.rstrip("\\").strip())
        if not line.rstrip().endswith("\\"):
            joined.append((start, " ".join(parts)))
            start = None
            parts = []
    if parts:
        joined.append((start, " ".join(parts)))
    return joined


def objects(command, kind):
    names = []
    for group in re.findall(rf"\[{kind}\s+(\{{[^}}]*\}}|\S+?)\]", command):
        names += group.strip("{}").split()
    return names


def main():
    parser = argparse.ArgumentParser(description="hand-off SDC: self-contained, read alone by the timer, budgets on every port")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="dsp_tile")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()
    label = f"sdc {os.path.basename(arguments.sdc)}"

    for path in [arguments.sdc, arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            print(f"FAIL {label}: {path} does not exist")
            return 1
    faults = []

    # the file alone, with nothing sourced or loaded from outside
    text = open(arguments.sdc).read()
    parsed = commands(text)
    for number, command in parsed:
        match = re.search(r"(^|\[|;)\s*(source|package|load|exec|open)\b|at_mean_arrival|mean_clock_arrival", command)
        if match:
            faults.append(f"line {number} reaches outside the file: {command[:100]}")

    # a fresh timing session with the netlist and the slow libraries
    os.makedirs(arguments.work, exist_ok=True)
    environment = dict(os.environ, LIBERTY=" ".join(arguments.liberty), NETLIST=arguments.netlist,
                       TOP=arguments.top, SDC=arguments.sdc)
    log_path = os.path.join(arguments.work, "sdc_load.log")
    try:
        run = subprocess.run([arguments.timer, "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION],
                             env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {label}: the timer did not run: {error}")
        return 1
    output = run.stdout + run.stderr
    open(log_path, "w").write(output)
    if "sdc_load: end" not in output or run.returncode != 0:
        faults.append(f"the timer did not read it (exit {run.returncode})")
        reading = output.split("sdc_load: begin", 1)[-1]
        faults += [f"the timer reports {line.strip()}" for line in reading.splitlines() if re.search(r"error|warning", line, re.I)][:5]
        for fault in faults:
            print(f"FAIL {label}: {fault}")
        print(f"note: the timer's log is {log_path}")
        return 1
    reading = output.split("sdc_load: begin", 1)[1].split("sdc_load: end", 1)[0]
    for line in reading.splitlines():
        if re.search(r"warning|error", line, re.I):
            faults.append(f"the timer reports {line.strip()}")
    ports = dict(re.findall(r"^sdc_load: port (\S+) (\S+)$", output, re.M))
    clocks = re.findall(r"^sdc_load: clock (\S+) (\S+)$", output, re.M)
    if not ports:
        print(f"FAIL {label}: the session listed no port")
        return 1
    if [name for name, _ in clocks] != ["clk"]:
        faults.append(f"clocks {', '.join(name for name, _ in clocks) or 'none'}, expected clk alone")

    # budgets on every port, against clk and the one reference pin
    delays = {}
    references = set()
    bounded = {}
    for number, command in parsed:
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            values = re.findall(r"(?:^|\s)(-?\d+(?:\.\d*)?)(?=\s|$)", command.split(None, 1)[1])
            port_names = objects(command, "get_ports")
            clock = objects(command, "get_clocks")
            if len(values) != 1 or not port_names:
                faults.append(f"line {number} not understood: {command[:100]}")
                continue
            if clock != ["clk"] or "-clock_fall" in command:
                faults.append(f"line {number} counts from {clock or 'no clock'}, not the rise of clk")
            reference = objects(command, "get_pins")
            references.add(reference[0] if len(reference) == 1 and "-reference_pin" in command else None)
            sides = [side for side in ("min", "max") if f"-{side}" in command.split()] or ["min", "max"]
            for port in port_names:
                for side in sides:
                    delays.setdefault((port, side), []).append((word, float(values[0])))
        elif word == "set_max_delay" and "-from" in command:
            values = re.findall(r"\s(\d+(?:\.\d*)?)\s*$", command)
            for port in objects(command.split("-from", 1)[1].split("-to", 1)[0], "get_ports"):
                if values:
                    bounded[port] = float(values[0])

    if None in references:
        faults.append("a port delay has no reference pin, so it counts from the clock source")
    if len(references - {None}) > 1:
        faults.append(f"port delays name {len(references - {None})} reference pins, expected one")
    for port, direction in sorted(ports.items()):
        if port == "clk":
            continue
        if port in BOUNDED:
            if abs(bounded.get(port, -1) - BOUNDED[port]) > TOLERANCE:
                faults.append(f"{port} has no set_max_delay of {BOUNDED[port]:g} ps")
            continue
        budget = next((value for pattern, value in BUDGETS if fnmatch.fnmatchcase(port, pattern)), None)
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        if budget is None:
            faults.append(f"{port} has no budget in this check")
            continue
        for side, expected in (("max", budget), ("min", 0.0)):
            found = delays.get((port, side), [])
            if not found:
                faults.append(f"{port} has no {command} -{side}")
            elif any(word != command or abs(value - expected) > TOLERANCE for word, value in found):
                got = ", ".join(f"{word} {value:g}" for word, value in found)
                faults.append(f"{port} -{side} is {got} ps, the budget is {expected:g}")

    for fault in faults:
        print(f"FAIL {label}: {fault}")
    if faults:
        return 1
    reference = next(iter(references))
    print(f"PASS {label}: read alone by the timer, {len(ports) - 1 - len(BOUNDED)} ports with budgets against "
          f"{reference}, {', '.join(BOUNDED)} bounded, clk period {float(clocks[0][1]):g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
