#!/usr/bin/env python3
import argparse
import os
import sys

from power_map import read_sizes

GENERATOR = "scripts/hotspot/make_bars_case.py"
SITE, ROW, CORE = 54, 270, 2160
DIE = (162000, 125280)
SQUARE = (46500, 55140, 61500, 70140)
WEST_SHIFT = 10000

BARS_TCL = f"""\
# written by {GENERATOR}
set hotspot_share_radius 20.0
set hotspot_share_bar 40.0
"""

MACROS = [
    ("u_dm.g_bank\\[0\\].u_wrap.u_sram", "fakeram_256x64", 2160, 2160, 2.3e-3),
    ("u_pm.g_bank\\[3\\].u_wrap.u_sram", "fakeram_256x64", 127926, 81120, 2.3e-3),
    # right edge at x = 25.70 um leaves 0.80 um of the bin from 21.50 to 26.50 um placeable
    ("u_icache.u_tag.u_sram", "fakeram7_64x21", 20190, 32000, 2.3e-3),
]

# name stem, cell, box in database units, total watts, count
CLUSTERS = {
    "x": ("u_pe_x.u_mul.", "DFFHQNx1_ASAP7_75t_R", (41580, 70200, 46400, 75060), 1.0e-3, 40),
    "y": ("u_pe_y.u_mul.", "DFFHQNx1_ASAP7_75t_R", (61560, 50220, 66400, 55080), 1.0e-3, 40),
}
SPREADS = [
    ("u_pe_x.", "NAND2xp5_ASAP7_75t_R", (46500, 71280, 61500, 80000), 2.0e-3, 80),
    ("u_pe_x.", "INVx1_ASAP7_75t_R", (100000, 95000, 120000, 110000), 1.0e-3, 40),
    ("u_pe_y.", "NAND2xp5_ASAP7_75t_R", (46500, 45500, 61500, 54500), 2.0e-3, 80),
    ("u_pe_y.", "INVx1_ASAP7_75t_R", (90000, 15000, 120000, 30000), 1.0e-3, 40),
    ("u_seq.", "BUFx4_ASAP7_75t_R", (70000, 60000, 90000, 70000), 0.5e-3, 20),
]

# a hot PE Y cell in the sliver beside the cache tag macro, which the peak search must leave out
SLIVER = ("u_pe_y.u_alu._0900_", "NAND2xp5_ASAP7_75t_R", 25920, 36990, 0.3e-3)

# the clock tree, placed alike in every tile: the hot leaf buffer sits alone in the bin from
# (136.50, 35.14) to (141.50, 40.14) um, denser than either PE's cluster
CLOCK_CELLS = [
    ("clkbuf_1_0__f_clk", "BUFx12f_ASAP7_75t_R", 138024, 37260, "N", 1.5e-3),
    ("clkbuf_1_1__f_clk", "BUFx4_ASAP7_75t_R", 67014, 52380, "N", 20e-6),
    ("u_pe_x.u_rf.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 38016, 72090, "FS", 10e-6),
    ("clkbuf_0_u_pe_x_u_rf__0100_", "BUFx4_ASAP7_75t_R", 36018, 72090, "FS", 10e-6),
]
ACCUMULATOR = "u_pe_x.acc\\[0\\]$_DFF_P_"


def snap(value, step, origin=0):
    return origin + -(-(value - origin) // step) * step


def fill(stem, cell, box, watts, count, widths, first):
    x0, y0, x1, y1 = box
    width = round(widths[cell] * 1000)
    rows = list(range(snap(y0, ROW, CORE), y1 - ROW + 1, ROW))
    columns = max(1, -(-count // len(rows)))
    pitch = (x1 - x0 - width) // max(1, columns - 1) // SITE * SITE
    cells = []
    for index in range(count):
        row, column = divmod(index, columns)
        if row >= len(rows):
            raise ValueError(f"{stem} cells do not fit in {box}")
        x = snap(x0, SITE) + column * pitch
        cells.append((f"{stem}_{first + index:04d}_", cell, x, rows[row], "N" if row % 2 else "FS", watts / count))
    return cells


def design(shift, widths):
    cells = []
    for key, (stem, cell, box, watts, count) in CLUSTERS.items():
        moved = shift if key == "x" else 0
        cells += fill(stem, cell, (box[0] - moved, box[1], box[2] - moved, box[3]), watts, count, widths, 1)
    for number, (stem, cell, box, watts, count) in enumerate(SPREADS):
        cells += fill(stem, cell, box, watts, count, widths, 1000 * (number + 1))
    cells.append((*SLIVER[:4], "N", SLIVER[4]))
    cells.append((ACCUMULATOR, "DFFHQNx1_ASAP7_75t_R", 110000, 112050, "N", 2.0e-6))
    cells.append(("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 80000, 75060, "N", 40e-6))
    cells.append(("rebuffer7", "BUFx4_ASAP7_75t_R", 40500, 72090, "N", 20e-6))
    return cells + CLOCK_CELLS


def clock_nets(cells, leaves):
    registers = {stem: [name for name, *_ in cells if name.startswith(stem)]
                 for stem in ("u_pe_x.u_mul.", "u_pe_y.u_mul.")}
    lines = ["    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;",
             "    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( clkbuf_1_1__f_clk A ) + USE CLOCK",
             "      + ROUTED M2 ( 80522 75195 ) ( * 72225 ) VIA23",
             "      NEW M3 ( 80522 72225 ) ( 67284 * 18 )",
             "      NEW M2 ( 67284 52515 ) RECT ( -9 -23 9 -5 )",
             "      NEW M1 ( 67284 52515 ) VIA12 ;"]
    for number, sinks in enumerate(leaves):
        pins = [f"( {name} CLK )" for stem in sinks for name in (registers.get(stem) or [stem])]
        lines.append(f"    - clknet_1_{number}__leaf_clk ( clkbuf_1_{number}__f_clk Y ) {' '.join(pins[:8])}")
        lines += [f"      {' '.join(pins[index:index + 8])}" for index in range(8, len(pins), 8)]
        lines.append("      + USE CLOCK ;")
    lines += ["    - u_pe_x.u_rf._0100_ ( u_pe_x.u_rf.u_gate.u_icg GCLK ) ( clkbuf_0_u_pe_x_u_rf__0100_ A )",
              "      + USE CLOCK ;",
              f"    - clknet_0_u_pe_x_u_rf__0100_ ( clkbuf_0_u_pe_x_u_rf__0100_ Y ) ( {ACCUMULATOR} CLK )",
              "      + USE CLOCK ;"]
    return lines


def write_def(path, cells, leaves=None):
    physical = [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 30024, CORE + index * ROW, "N", 0.0) for index in range(4)]
    physical += [("FILLER_0_1", "FILLER_ASAP7_75t_R", 30132, CORE, "N", 0.0),
                 ("DECAP_0_2", "DECAPx2_ASAP7_75t_R", 30132, CORE + ROW, "FS", 0.0)]
    lines = [f"# written by {GENERATOR}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_tile ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             "REGIONS 2 ;",
             "    - pe_x_hot ( 31500 70140 ) ( 46500 85140 ) + TYPE FENCE ;",
             "    - pe_y_hot ( 61500 40140 ) ( 76500 55140 ) + TYPE FENCE ;",
             "END REGIONS",
             f"COMPONENTS {len(MACROS) + len(cells) + len(physical)} ;"]
    for name, cell, x, y, _ in MACROS:
        lines.append(f"    - {name} {cell} + FIXED ( {x} {y} ) N ;")
    for index, (name, cell, x, y, orient, _) in enumerate(cells):
        if name.startswith("u_seq.") and index % 2:
            lines += [f"    - {name} {cell}", f"      + SOURCE TIMING + PLACED ( {x} {y} ) {orient} ;"]
        else:
            fixed = "FIXED" if ".u_mul." in name and index % 5 == 0 else "PLACED"
            lines.append(f"    - {name} {cell} + {fixed} ( {x} {y} ) {orient} ;")
    for name, cell, x, y, orient, _ in physical:
        lines.append(f"    - {name} {cell} + SOURCE DIST + FIXED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    square = "( {} {} ) ( {} {} )".format(*SQUARE)
    around = "( {} {} ) ( {} {} )".format(SQUARE[0] - 2000, SQUARE[1] - 2000, SQUARE[2] + 2000, SQUARE[3] + 2000)
    blockages = [f"    - LAYER {layer} RECT {square} ;" for layer in ("M1", "M2", "M3", "M4")]
    blockages += [f"    - LAYER {layer} RECT {around} ;" for layer in ("M5", "M6", "M7")]
    blockages.append(f"    - PLACEMENT RECT {square} ;")
    lines += [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]
    nets = [f"    - n_0001 ( {cells[0][0]} QN ) ( {cells[1][0]} D ) ;"] + (clock_nets(cells, leaves) if leaves else [])
    lines += [f"NETS {sum(line.startswith('    - ') for line in nets)} ;"] + nets + ["END NETS",
              "GROUPS 2 ;", "    - pe_x_hot u_pe_x.u_mul.* rebuffer7 + REGION pe_x_hot ;",
              "    - pe_y_hot u_pe_y.u_mul.*", "      + REGION pe_y_hot ;", "END GROUPS", "END DESIGN"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return physical


def write_broken(path):
    lines = [f"# written by {GENERATOR}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN dsp_tile ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             "COMPONENTS 2 ;",
             "    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 80000 75060 ) N ;",
             "    - u_pe_x.u_mul._0001_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 70200 ) FS ;",
             "END COMPONENTS",
             "NETS 2 ;",
             "    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;",
             # a shielded clock net, which the check does not read and so must refuse
             "    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_pe_x.u_mul._0001_ CLK ) + SHIELDNET VSS + USE CLOCK ;",
             "END NETS",
             "END DESIGN"]
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_power(path, cells, physical):
    rows = [(name.replace("\\", ""), cell, watts) for name, cell, _, _, _, watts in cells]
    rows += [(name.replace("\\", ""), cell, watts) for name, cell, _, _, watts in MACROS]
    rows += [(name, cell, 0.0) for name, cell, *_ in physical if name.startswith("TAP_")]
    # drawing nothing and left out of the layout, which the check tolerates
    rows.append(("u_seq._0999_", "INVx1_ASAP7_75t_R", 0.0))
    with open(path, "w") as target:
        target.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, watts in sorted(rows):
            parts = [0.45 * watts, 0.5 * watts, 0.05 * watts]
            target.write("\t".join([name, cell] + [f"{value:.6g}" for value in parts + [sum(parts)]]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out", default="tests/cases/hotspot_bars")
    arguments = parser.parse_args()

    widths = {cell: size[0] for cell, size in read_sizes([os.path.join(arguments.lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef")]).items()}
    for folder in ("corners", "west", "clock", "shared", "nets"):
        os.makedirs(os.path.join(arguments.out, folder), exist_ok=True)
    cells = design(0, widths)
    physical = write_def(os.path.join(arguments.out, "corners", "dsp_tile.def"), cells)
    write_def(os.path.join(arguments.out, "west", "dsp_tile.def"), design(WEST_SHIFT, widths))

    # same placement, with the hot leaf buffer clocking one PE or both
    write_def(os.path.join(arguments.out, "clock", "dsp_tile.def"), cells,
              [["u_pe_x.u_mul.", "u_pe_x.u_rf.u_gate.u_icg"], ["u_pe_y.u_mul."]])
    write_def(os.path.join(arguments.out, "shared", "dsp_tile.def"), cells,
              [["u_pe_x.u_mul.", "u_pe_y.u_mul."], ["u_pe_x.u_rf.u_gate.u_icg"]])
    write_broken(os.path.join(arguments.out, "nets", "dsp_tile.def"))
    write_power(os.path.join(arguments.out, "instances.tsv"), cells, physical)
    with open(os.path.join(arguments.out, "bars.tcl"), "w") as target:
        target.write(BARS_TCL)
    return 0


if __name__ == "__main__":
    sys.exit(main())
