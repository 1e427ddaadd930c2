import os
import re
import shlex
import subprocess

from netlist import CheckError, find_inputs, platform_dir, read_text

MACRO_MODELS = ["tb/sram_fault_pkg.sv", "tb/models/*.sv"]


def add_arguments(parser, out):
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--cell-models", nargs="*")
    parser.add_argument("--macro-models", nargs="*", default=MACRO_MODELS)
    parser.add_argument("--out", default=out)
    parser.add_argument("--simulator", default="", help="command that runs the file list given by --files")
    parser.add_argument("--files", help="file list that the simulator command reads, default OUT/files.f")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")


def simulate(arguments, text, bench, pattern, verdict):
    if not arguments.simulator.strip():
        raise CheckError("no simulator command was given (--simulator)")
    stdcell = os.path.join(platform_dir(), "verilog", "stdcell")
    cell_models = find_inputs(arguments.cell_models or [os.path.join(stdcell, "asap7sc7p5t_*.v"),
                                                          os.path.join(stdcell, "empty.v")])
    macro_models = find_inputs(arguments.macro_models)
    read_text(bench)

    # the kit models the RVT cells only, and the other flavours share their function
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    copy = os.path.join(out, "netlist.v")
    with open(copy, "w") as target:
        target.write(re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text))
    files = arguments.files or os.path.join(out, "files.f")
    with open(files, "w") as listing:
        listing.write(f"+incdir+{out}\n")
        for path in macro_models + cell_models + [copy, bench]:
            listing.write(os.path.abspath(path) + "\n")

    log = os.path.join(out, "sim.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(arguments.simulator), stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {arguments.timeout} s; see {log}")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error.strerror}")
    lines = read_text(log).splitlines()
    for line in lines:
        if re.match(pattern, line):
            print(line)
    if result.returncode == 0 and verdict in lines:
        return
    failures = [line for line in lines if line.startswith(verdict.replace("PASS", "FAIL"))]
    if failures:
        raise CheckError(failures[0])
    tail = "\n".join(lines[-15:])
    raise CheckError(f"the simulation ended without a verdict (exit {result.returncode}); last lines of {log}:\n{tail}")
