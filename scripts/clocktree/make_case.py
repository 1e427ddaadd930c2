#!/usr/bin/env python3
import argparse
import os
import sys

GENERATOR = "scripts/clocktree/make_case.py"
DIE = (100000, 80000)

# name, master, x, y
CELLS = [
    ("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", 50000, 60000),
    ("clkbuf_1_0__f_clk", "BUFx8_ASAP7_75t_L", 30000, 40000),
    ("clkbuf_1_1__f_clk", "BUFx4_ASAP7_75t_L", 70000, 40000),
    ("sram_clock_buffer_0", "BUFx8_ASAP7_75t_L", 80000, 30000),
    ("clkbuf_0_u_pe_x_gclk", "BUFx4_ASAP7_75t_L", 30000, 20000),
    ("u_pe_x.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 30000, 30000),
    ("u_pe_x.r\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20000, 30000),
    ("u_pe_x.r\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20000, 35000),
    ("u_pe_x.r\\[2\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 25000, 30000),
    ("u_pe_x.g\\[0\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 26000, 10000),
    ("u_pe_x.g\\[1\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 34000, 10000),
    ("u_seq.s0$_DFF_P_", "SDFHx1_ASAP7_75t_R", 65000, 35000),
    ("u_seq.s1$_DFF_P_", "SDFHx1_ASAP7_75t_R", 70000, 35000),
    ("u_seq.s2$_DFF_P_", "SDFHx1_ASAP7_75t_R", 60000, 20000),
    ("u_seq._100_", "INVx1_ASAP7_75t_R", 66000, 38000),
    ("u_dm.u_sram", "fakeram_256x64", 75000, 0),
    ("hold1", "HB1xp67_ASAP7_75t_R", 60000, 60000),
    ("hold2", "HB2xp67_ASAP7_75t_R", 62000, 50000),
    ("hold3", "HB1xp67_ASAP7_75t_R", 22000, 32000),
    ("hold4", "HB1xp67_ASAP7_75t_R", 40000, 30000),
    ("hold5", "HB1xp67_ASAP7_75t_R", 40000, 70000),
    ("hold6", "HB1xp67_ASAP7_75t_R", 50000, 32000),
    ("hold7", "HB2xp67_ASAP7_75t_R", 64000, 36000),
    ("input7", "BUFx2_ASAP7_75t_R", 66000, 36000),
]
ORPHAN = ("clkbuf_2_0_orphan", "BUFx4_ASAP7_75t_L", 60000, 25000)

# internal and switching watts of the clock cells, other instances drawing 0.1 and 0.05 uW
POWER = {
    "clkbuf_0_clk": (4e-6, 6e-6),
    "clkbuf_1_0__f_clk": (2e-6, 3e-6),
    "clkbuf_1_1__f_clk": (2e-6, 3e-6),
    "sram_clock_buffer_0": (1e-6, 2e-6),
    "clkbuf_0_u_pe_x_gclk": (1e-6, 1e-6),
    "u_pe_x.u_gate.u_icg": (0.6e-6, 0.2e-6),
    "clkbuf_2_0_orphan": (1e-6, 1e-6),
}

# the clock paths add up to M2 22.5, M3 60.0, M4 64.0 and M5 40.0 um
CLOCK_NETS = [
    ("clk", ["( PIN clk )", "( clkbuf_0_clk A )"],
     ["M5 ( 50400 80000 ) ( * 60000 )", "M4 TAPER ( 50400 60000 ) RECT ( -12 -12 12 12 )",
      "M4 ( 50400 60000 ) VIA45"]),
    ("clknet_0_clk", ["( clkbuf_0_clk Y )", "( clkbuf_1_0__f_clk A )", "( clkbuf_1_1__f_clk A )"],
     ["M5 ( 50400 60000 ) ( * 40000 )", "M4 ( 30300 40000 0 ) ( 70200 * 0 )", "M4 ( 50400 40000 ) VIA45"]),
    ("clknet_1_0__f_clk", ["( clkbuf_1_0__f_clk Y )", "( u_pe_x.r\\[0\\]$_DFF_P_ CLK )",
                           "( u_pe_x.r\\[1\\]$_DFF_P_ CLK )", "( u_pe_x.r\\[2\\]$_DFF_P_ CLK )",
                           "( u_pe_x.u_gate.u_icg CLK )"],
     ["M3 ( 20500 30000 ) ( * 40000 )", "M2 ( 20500 30000 ) ( 30500 * )", "M2 ( 20500 35000 ) ( 25000 * )",
      "M2 ( 20500 30000 ) VIA23_1_3_36_36"]),
    ("u_pe_x.gclk", ["( u_pe_x.u_gate.u_icg GCLK )", "( clkbuf_0_u_pe_x_gclk A )"],
     ["M3 ( 30500 30000 ) ( * 20000 )"]),
    ("clknet_0_u_pe_x_gclk", ["( clkbuf_0_u_pe_x_gclk Y )", "( u_pe_x.g\\[0\\]$_DFFE_PP_ CLK )",
                              "( u_pe_x.g\\[1\\]$_DFFE_PP_ CLK )"],
     ["M2 ( 26500 10000 ) ( 34500 * )", "M3 ( 30200 20000 ) ( * 10000 )", "M2 ( 30200 10000 ) VIA23"]),
    ("clknet_1_1__f_clk", ["( clkbuf_1_1__f_clk Y )", "( sram_clock_buffer_0 A )", "( u_seq.s0$_DFF_P_ CLK )",
                           "( u_seq.s1$_DFF_P_ CLK )", "( u_seq.s2$_DFF_P_ CLK )"],
     ["M4 ( 60500 35000 ) ( 80300 * )", "M3 ( 80300 35000 ) ( * 30000 )", "M3 ( 60500 35000 ) ( * 20000 )"]),
    ("sram_clock_net_0", ["( sram_clock_buffer_0 Y )", "( u_dm.u_sram clk )"],
     ["M4 ( 80300 30000 ) ( 76000 * )", "M3 ( 76000 30000 ) ( * 20000 )", "M3 ( 76000 20000 ) VIA34 N"]),
]

SIGNAL_NETS = [
    ("din", ["( PIN din )", "( hold1 A )"]),
    ("n_hold1", ["( hold1 Y )", "( hold2 A )"]),
    ("n_hold2", ["( hold2 Y )", "( u_seq.s0$_DFF_P_ SI )"]),
    ("r0_q", ["( u_pe_x.r\\[0\\]$_DFF_P_ QN )", "( hold3 A )"]),
    ("n_hold3", ["( hold3 Y )", "( u_pe_x.r\\[1\\]$_DFF_P_ D )", "( u_pe_x.r\\[2\\]$_DFF_P_ SI )"]),
    ("r1_q", ["( u_pe_x.r\\[1\\]$_DFF_P_ QN )", "( hold4 A )"]),
    ("n_hold4", ["( hold4 Y )", "( u_dm.u_sram addr_in[0] )"]),
    ("r2_q", ["( u_pe_x.r\\[2\\]$_DFF_P_ QN )", "( hold5 A )"]),
    ("n_hold5", ["( hold5 Y )", "( PIN dout )"]),
    ("s1_q", ["( u_seq.s1$_DFF_P_ QN )", "( hold6 A )"]),
    ("n_hold6", ["( hold6 Y )", "( u_pe_x.u_gate.u_icg ENA )"]),
    ("s0_q", ["( u_seq.s0$_DFF_P_ QN )", "( hold7 A )"]),
    ("n_hold7", ["( hold7 Y )", "( input7 A )"]),
    ("n_input7", ["( input7 Y )", "( u_seq.s1$_DFF_P_ D )", "( u_seq._100_ A )"]),
    ("n_inverted", ["( u_seq._100_ Y )", "( u_seq.s0$_DFF_P_ D )"]),
]

PORTS = [("clk", "INPUT", 50400, 80000), ("din", "INPUT", 60000, 80000), ("dout", "OUTPUT", 40000, 80000)]


def clock_net(name, pins, paths):
    lines = [f"    - {name} {' '.join(pins)} + USE CLOCK + NONDEFAULTRULE CTS_NDR_0"]
    for index, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}")
    lines[-1] += " ;"
    return lines


def write_def(path, case):
    cells = list(CELLS) + ([ORPHAN] if case == "orphan" else [])
    clock_nets = [list(net) for net in CLOCK_NETS]
    if case == "orphan":
        # u_seq.s2 moves to a buffer whose input net has no driver
        clock_nets[5][1] = [pin for pin in clock_nets[5][1] if "s2" not in pin]
        clock_nets.append(("clknet_orphan", ["( clkbuf_2_0_orphan A )"], ["M3 ( 60200 25000 ) ( * 27000 )"]))
        clock_nets.append(("clknet_2_0_orphan", ["( clkbuf_2_0_orphan Y )", "( u_seq.s2$_DFF_P_ CLK )"],
                           ["M2 ( 60200 25000 ) ( 60700 * )"]))
    lines = [f"# written by {GENERATOR} ({case} case)", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN dsp_tile ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             "VIAS 1 ;",
             "    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) "
             "+ RECT V2 ( -9 -9 ) ( 9 9 ) ;",
             "END VIAS",
             "NONDEFAULTRULES 1 ;", "    - CTS_NDR_0", "      + LAYER M2 WIDTH 18 SPACING 36", "    ;",
             "END NONDEFAULTRULES",
             f"COMPONENTS {len(cells) + 1} ;"]
    for name, cell, x, y in cells:
        placed = "FIXED" if cell.startswith("fakeram") else "PLACED"
        lines.append(f"    - {name} {cell} + {placed} ( {x} {y} ) N ;")
    lines += ["    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1080 ) N ;", "END COMPONENTS",
              f"PINS {len(PORTS)} ;"]
    for name, direction, x, y in PORTS:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  "        + LAYER M5 ( -12 -42 ) ( 12 42 )", f"        + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"NETS {len(clock_nets) + len(SIGNAL_NETS)} ;"]
    for name, pins, paths in clock_nets:
        net = clock_net(name, pins, paths)
        if case == "unparsed" and name == "clknet_1_1__f_clk":
            net[0] = net[0].replace("( u_seq.s1$_DFF_P_ CLK )", "( u_seq.s1$_DFF_P_ CLK")
        lines += net
    for name, pins in SIGNAL_NETS:
        lines.append(f"    - {name} {' '.join(pins)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_power(path):
    rows = []
    for name, cell, *_ in CELLS + [ORPHAN]:
        internal, switching = POWER.get(name, (1e-7, 5e-8))
        rows.append((name.replace("\\", ""), cell, internal, switching))
    with open(path, "w") as target:
        target.write(f"# written by {GENERATOR}\n")
        target.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching in sorted(rows):
            target.write(f"{name}\t{cell}\t{internal:.6g}\t{switching:.6g}\t0.0\t{internal + switching:.6g}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/clocktree")
    arguments = parser.parse_args()

    for case in ("good", "unparsed", "orphan"):
        os.makedirs(os.path.join(arguments.out, case), exist_ok=True)
        write_def(os.path.join(arguments.out, case, "dsp_tile.def"), case)
    write_power(os.path.join(arguments.out, "instances.tsv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
