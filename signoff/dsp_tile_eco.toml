# release 1.1: the ECO on the routed 1.0 database, judged against the same limits
include = ["signoff/dsp_tile.limits.toml", "signoff/dsp_tile_sources.toml", "signoff/dsp_tile_eco_frozen.toml"]
name = "dsp_tile_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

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
model = ["build/eco/tree/tb/sram_fault_pkg.sv", "build/eco/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/tree/tb/sram_fault_pkg.sv", "build/eco/tree/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/eco/tree/tb/sram_fault_pkg.sv", "build/eco/tree/tb/models/fakeram7_64x21.sv"]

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

# bounds on the change, set from the plan of the patch before the layout run: the plan brings in
# 201 cells of the patched cones and sweeps 187 start cells that they leave unread; electrical
# repair of the new nets may add up to 5% in buffers, and no start cell may move
[[goal]]
figure = "cells_added"
max = 211

[[goal]]
figure = "cells_removed"
max = 187

[[goal]]
figure = "cells_moved"
max = 0

# the ECO routes again the nets of its own cells and those that lost a pin, 380 in a trial of the
# layout stage; the router may also move the wires of neighbours, allowed up to as many again
[[goal]]
figure = "nets_rerouted"
max = 760
