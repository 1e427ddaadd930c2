#!/usr/bin/env python3
import argparse
import os
import sys

GENERATOR = "scripts/power_area/make_case.py"
MACRO = "u_dm.g_bank\\[0\\].u_wrap.u_sram"

BARS = {
    "power_area_power_bar": ("standard-cell power, mW", "0.100"),
    "power_area_cell_bar": ("standard cells as placed", "20"),
    "power_area_wire_bar": ("total routed wire, um", "60"),
    "power_area_clock_power_bar": ("clock buffers and gates, mW", "0.030"),
    "power_area_hold_cell_bar": ("hold buffer cells", "2"),
    "power_area_logic_power_bar": ("logic and repair power, mW", "0.040"),
}

# name, master, microwatts, one of each class and each top-level prefix
CELLS = [
    ("u_pe_x.acc\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 12.0),
    ("u_seq.pc\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10.0),
    ("u_pe_x.u_regfile.clock_gate", "ICGx1_ASAP7_75t_R", 3.0),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 14.0),
    ("sram_clock_buffer_0", "BUFx8_ASAP7_75t_L", 9.0),
    ("hold1", "HB1xp67_ASAP7_75t_R", 0.5),
    ("rebuffer2", "BUFx2_ASAP7_75t_R", 4.0),
    ("load_slew3", "BUFx2_ASAP7_75t_R", 2.0),
    ("remap4", "AND2x2_ASAP7_75t_R", 1.5),
    ("input1", "BUFx2_ASAP7_75t_R", 0.5),
    ("output2", "BUFx2_ASAP7_75t_R", 0.5),
    ("port_buffer3", "BUFx2_ASAP7_75t_R", 0.25),
    ("scan_out_gate_0", "AND2x2_ASAP7_75t_R", 0.05),
    ("scan_en_buffer_0_0", "BUFx4_ASAP7_75t_R", 0.2),
    ("u_pe_x._0100_", "NAND2xp5_ASAP7_75t_R", 8.0),
    ("u_pe_y._0101_", "INVx1_ASAP7_75t_SL", 6.0),
    ("u_seq._0200_", "INVx1_ASAP7_75t_R", 3.0),
    ("_0300_", "INVx1_ASAP7_75t_L", 1.0),
]
EXTRA_REGISTERS = [(f"u_seq.pc\\[{index}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.0) for index in (1, 2, 3)]
STRANGER = ("mystery5", "BUFx2_ASAP7_75t_R", 1.0)
PHYSICAL = [("TAP_0", "TAPCELL_ASAP7_75t_R"), ("FILLER_0_1", "FILLER_ASAP7_75t_R"),
            ("DECAP_0_2", "DECAPx2_ASAP7_75t_R")]

# clock nets 24 um, signal nets 30 um
NETS = [
    ("clk", "CLOCK", ["PIN clk", "clkbuf_0_clk A"], ["M4 ( 1000 2000 ) ( 5000 * )"]),
    ("clknet_0_clk", "CLOCK",
     ["clkbuf_0_clk Y", "u_pe_x.u_regfile.clock_gate CLK", "u_seq.pc\\[0\\]$_DFF_P_ CLK", "sram_clock_buffer_0 A"],
     ["M5 ( 5000 2000 ) ( * 8000 )", "M4 ( 5000 8000 ) ( 9000 * )", "M4 ( 5000 8000 ) VIA45"]),
    ("u_pe_x.u_regfile.gclk", "CLOCK", ["u_pe_x.u_regfile.clock_gate GCLK", "u_pe_x.acc\\[0\\]$_DFF_P_ CLK"],
     ["M3 ( 9000 8000 ) ( * 10000 ) ( 11000 * )"]),
    ("sram_clock_0", "CLOCK", ["sram_clock_buffer_0 Y", f"{MACRO} clk"], ["M4 ( 9000 2000 ) ( 15000 * )"]),
    ("net1", "SIGNAL", ["input1 Y", "hold1 A"],
     ["M2 ( 1000 4000 ) ( 3000 * ) RECT ( 0 -9 20 9 )", "M1 ( 1000 4000 ) VIA12"]),
    ("net2", "SIGNAL", ["hold1 Y", "u_pe_x._0100_ A"],
     ["M3 TAPER ( 3000 4000 ) ( * 9000 )", "M2 ( 3000 4000 ) VIA23"]),
    ("u_pe_x.sum", "SIGNAL", ["u_pe_x._0100_ Y", "rebuffer2 A"],
     ["M5 ( 3000 9000 ) ( 8000 * ) MASK 1 VIA56 ( * 12000 )"]),
    ("net4", "SIGNAL", ["rebuffer2 Y", "u_pe_x.acc\\[0\\]$_DFF_P_ D"], ["M2 ( 8000 12000 ) ( 11000 * )"]),
    ("net5", "SIGNAL", ["load_slew3 Y", "remap4 A", "u_pe_y._0101_ A"],
     ["M4 ( 12000 12000 ) ( * 16000 ) VIRTUAL ( 14000 16000 ) ( 16000 * )"]),
    ("scan_en", "SCAN", ["PIN scan_en", "scan_en_buffer_0_0 A"], ["M6 ( 16000 1000 ) ( * 7000 )"]),
    ("net7", "SIGNAL", ["u_seq._0200_ Y"], []),
]


def write_def(path, cells, routed=True):
    components = [(name, master, "PLACED") for name, master, _ in cells]
    components += [(MACRO, "fakeram_256x64", "FIXED")] + [(name, master, "FIXED") for name, master in PHYSICAL]
    lines = [f"# written by {GENERATOR}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN dsp_tile ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
             "VIAS 1 ;", "    - VIA56_1_2 + RECT M5 ( -12 -40 12 40 ) + RECT M6 ( -16 -40 16 40 ) "
             "+ RECT V5 ( -12 -12 12 12 ) ;", "END VIAS",
             f"COMPONENTS {len(components)} ;"]
    for index, (name, master, status) in enumerate(components):
        x, y = 2160 + 1080 * (index % 20), 2160 + 270 * (index // 20)
        if master.startswith("fakeram"):
            x, y = 30000, 10000
        if index == 3:
            lines += [f"    - {name} {master}", f"      + SOURCE TIMING + {status} ( {x} {y} ) N ;"]
        else:
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {'FS' if index % 2 else 'N'} ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 2000 ) N ;",
              "    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN + PLACED ( 16000 0 ) N ;",
              "END PINS", f"NETS {len(NETS)} ;"]
    for name, use, connections, paths in NETS:
        lines.append(f"    - {name} " + " ".join(f"( {pin} )" for pin in connections) + f" + USE {use}")
        if routed and paths:
            paths = [path.replace("VIA56", "VIA56_1_2") for path in paths]
            lines += [f"      + ROUTED {paths[0]}"] + [f"      NEW {path}" for path in paths[1:]]
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_power(path, cells, extra_rows=(), scale=None):
    rows = []
    for name, master, microwatts in cells:
        watts = microwatts * 1e-6 * (scale or {}).get(master[:4], 1.0)
        rows.append((name.replace("\\", ""), master, [0.4 * watts, 0.55 * watts, 0.05 * watts, watts]))
    rows.append((MACRO.replace("\\", ""), "fakeram_256x64", [1.5e-3, 0.5e-3, 0.1e-3, 2.1e-3]))
    rows.append(("TAP_0", "TAPCELL_ASAP7_75t_R", [0.0] * 4))
    lines = [f"# written by {GENERATOR}", "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += ["\t".join([name, master] + [f"{value:.6g}" for value in values])
              for name, master, values in sorted(rows)]
    lines += list(extra_rows)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_bars(path, left_out=()):
    lines = [f"# written by {GENERATOR}"]
    for name, (comment, value) in BARS.items():
        if name not in left_out:
            lines += ["", f"# {comment}", f"set {name} {value}"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/power_area")
    arguments = parser.parse_args()

    def folder(name):
        path = os.path.join(arguments.out, name)
        os.makedirs(path, exist_ok=True)
        return path

    # the passing tile, shared by every case that does not replace a file
    write_def(os.path.join(folder(""), "dsp_tile.def"), CELLS)
    write_power(os.path.join(folder(""), "instances.tsv"), CELLS)
    write_bars(os.path.join(folder(""), "bars.tcl"))

    write_power(os.path.join(folder("over_power"), "instances.tsv"), CELLS, scale={"SDFH": 3.0})
    write_def(os.path.join(folder("over_cells"), "dsp_tile.def"), CELLS + EXTRA_REGISTERS)
    write_power(os.path.join(folder("over_cells"), "instances.tsv"), CELLS + EXTRA_REGISTERS)
    write_power(os.path.join(folder("missing_instance"), "instances.tsv"),
                CELLS + [("u_seq._0999_", "INVx1_ASAP7_75t_R", 0.0)])
    write_power(os.path.join(folder("unparsed"), "instances.tsv"), CELLS,
                extra_rows=["u_seq._0201_\tINVx1_ASAP7_75t_R\t1e-07\t2e-07\tn/a\t3e-07"])
    write_bars(os.path.join(folder("no_setting"), "bars.tcl"), left_out=("power_area_hold_cell_bar",))
    write_def(os.path.join(folder("unclassified"), "dsp_tile.def"), CELLS + [STRANGER])
    write_power(os.path.join(folder("unclassified"), "instances.tsv"), CELLS + [STRANGER])
    write_def(os.path.join(folder("unrouted"), "dsp_tile.def"), CELLS, routed=False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
