# release 2.2: the RTL in rtl/ laid out by the 2.1 flow in 2.1's slot of the top, judged against the
# same limits
include = ["signoff/dsp_tile.limits.toml", "signoff/dsp_tile_sources.toml"]
name = "dsp_tile_v22"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/v22/6_final.def"
gds = "build/v22/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shifts through the reset synchronizer, whose first stage feeds only its second stage"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, synchronized by u_reset_sync; bist holds scan_en and scan_mode at 0 as func does"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous BIST start pin, synchronized by u_mbist.u_start_sync"

# IR estimate: each 256x64 macro at 3.0 mW accessed every cycle, its Liberty giving about 2.3 mW of it;
# the small macros keep their Liberty figures, which lie above the 1 mW estimate
[power]
macro_mw.fakeram_256x64 = 0.7

# a new layout in the slot of release 2.1: the frame of the 2.1 final DEF (its die area, rows, pins
# and macros) is the start, and its pins, their order and the outline are kept
[frozen]
start = "signoff/dsp_tile_v21_frame.def"
keep = ["pins", "pin_order", "outline"]
