# release 2.0: a derivative layout of the patched RTL with each PE's hot set in a region against
# the keep-out, the cache pair moved east, and the window's layers blocked over the whole square
# from the floorplan on
V2_BUILD = build/v2
V2_NETLIST = $(ECO_BUILD)/synth/synth.v
V2_PLAN = $(V2_BUILD)/window_plan
# the hottest cells of each hot set, ranked from the placed trial's power
V2_HOT_CORE ?= flow/v2/hot_core.txt

.PHONY: v2-synth v2-floorplan v2-place v2-cts v2-route v2-eco v2-ports v2-finish

# synthesis: the patched RTL by the release script, shared with the 1.1 change
v2-synth: $(V2_NETLIST)

# floorplan: outline, macros, keep-out, taps, pins, scan flops and grid, then the window's
# blockages from the grid as built and the hot-set regions
$(V2_BUILD)/floorplan.inputs: $(V2_NETLIST) flow/settings.tcl flow/v2/settings.tcl flow/v2/floorplan.tcl flow/scan_swap.tcl \
  flow/pdn.tcl flow/v2/pins.tcl flow/v2/window.tcl flow/v2/regions.tcl $(V2_HOT_CORE) scripts/window/plan.py scripts/window/defshapes.py FORCE
	$(hash_inputs)

$(V2_BUILD)/2_floorplan.odb: $(V2_BUILD)/floorplan.inputs
	BUILD=$(V2_BUILD) NETLIST=$(V2_NETLIST) \
	  $(LAYOUT) flow/v2/floorplan.tcl > $(V2_BUILD)/floorplan.log 2>&1 || { tail -20 $(V2_BUILD)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan:" $(V2_BUILD)/floorplan.log
	$(WINDOW_PYTHON) scripts/window/plan.py --def $(V2_BUILD)/2_1_floorplan.def --tech-lef $(TECH_LEF) \
	  --window flow/v2/window.tcl --out $(V2_PLAN) > $(V2_BUILD)/window_plan.log 2>&1 || { tail -20 $(V2_BUILD)/window_plan.log; exit 1; }
	BUILD=$(V2_BUILD) BLOCKAGES=$(V2_PLAN)/blockages.tcl HOT_CORE=$(V2_HOT_CORE) \
	  $(LAYOUT) flow/v2/regions.tcl > $(V2_BUILD)/regions.log 2>&1 || { tail -20 $(V2_BUILD)/regions.log; exit 1; }
	grep -h "^regions:" $(V2_BUILD)/regions.log

v2-floorplan: $(V2_BUILD)/2_floorplan.odb

# placement with the regions, scan stitch by location, repair and detailed placement
$(V2_BUILD)/place.inputs: $(V2_BUILD)/2_floorplan.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/place.tcl flow/scan_stitch.tcl \
  $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/3_place.odb: $(V2_BUILD)/place.inputs
	BUILD=$(V2_BUILD) SDC=constraints/func.sdc \
	  $(LAYOUT) flow/v2/place.tcl > $(V2_BUILD)/place.log 2>&1 || { tail -20 $(V2_BUILD)/place.log; exit 1; }
	grep -h "^scan:\|^worst slack\|^tns\|^Design area" $(V2_BUILD)/place.log

v2-place: $(V2_BUILD)/3_place.odb

# clock tree with the SRAMs hung on it and setup and hold repair at SS and FF, as the release
# builds it once the regions are taken off; the window's blockages stay
$(V2_BUILD)/cts.inputs: $(V2_BUILD)/3_place.odb flow/settings.tcl flow/v2/cts.tcl tools/layout.mk $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/4_cts.odb: $(V2_BUILD)/cts.inputs
	BUILD=$(V2_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CTS_ARGS="$(CTS_ARGS)" \
	  $(LAYOUT) flow/v2/cts.tcl > $(V2_BUILD)/cts.log 2>&1 || { tail -20 $(V2_BUILD)/cts.log; exit 1; }
	grep -h "^cts: [0-9]\|^timing\|^Design area" $(V2_BUILD)/cts.log

v2-cts: $(V2_BUILD)/4_cts.odb

# global route with repair, then detailed route, by the release's script
$(V2_BUILD)/route.inputs: $(V2_BUILD)/4_cts.odb flow/settings.tcl flow/route.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/5_route.odb: $(V2_BUILD)/route.inputs
	BUILD=$(V2_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/route.tcl > $(V2_BUILD)/route.log 2>&1 || { tail -20 $(V2_BUILD)/route.log; exit 1; }
	grep -h "^timing\|^Design area\|^route:\|^repair:" $(V2_BUILD)/route.log

v2-route: $(V2_BUILD)/5_route.odb

# ECO on the routed database: SRAM clock pins that the routed wires leave early against their
# registers get a delay buffer, then setup and hold repair on the extracted wires
$(V2_BUILD)/eco.inputs: $(V2_BUILD)/5_route.odb flow/settings.tcl flow/v2/eco.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/5_2_eco.odb: $(V2_BUILD)/eco.inputs
	BUILD=$(V2_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v2/eco.tcl > $(V2_BUILD)/eco.log 2>&1 || { tail -20 $(V2_BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing" $(V2_BUILD)/eco.log

v2-eco: $(V2_BUILD)/5_2_eco.odb

# inputs whose nets run far from their pins get a buffer at the pin, so that the hand-off's timing
# models of those ports agree with flat timing; only the new buffers move
$(V2_BUILD)/ports.inputs: $(V2_BUILD)/5_2_eco.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/ports.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/5_3_ports.odb: $(V2_BUILD)/ports.inputs
	BUILD=$(V2_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v2/ports.tcl > $(V2_BUILD)/ports.log 2>&1 || { tail -20 $(V2_BUILD)/ports.log; exit 1; }
	grep -h "^ports:" $(V2_BUILD)/ports.log

v2-ports: $(V2_BUILD)/5_3_ports.odb

# fill, final database, DEF, netlist, parasitics and the merged GDS, by the release's script
$(V2_BUILD)/finish.inputs: $(V2_BUILD)/5_3_ports.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V2_BUILD)/6_final.odb: $(V2_BUILD)/finish.inputs
	BUILD=$(V2_BUILD) ROUTED=$(V2_BUILD)/5_3_ports.odb SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(V2_BUILD)/finish.log 2>&1 || { tail -20 $(V2_BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(V2_BUILD)/finish.log

v2-finish: $(V2_BUILD)/6_final.odb

# no tile signal shape on the window's layers over the whole square, in the DEF and the GDS, and
# no clock net held; the same box on the 1.1 layout must fail
V2_WINDOW_CHECK = $(WINDOW_CHECK) --window flow/v2/window.tcl

.PHONY: v2-window-check v2-window-check-release-1.1 v2-checks v2-ci

v2-window-check: $(V2_BUILD)/6_final.odb
	$(V2_WINDOW_CHECK) --def $(V2_BUILD)/6_final.def --gds $(V2_BUILD)/6_final.gds --reference $(V2_BUILD)/6_final.def

v2-window-check-release-1.1: $(ECO_BUILD)/6_final.odb
	$(call window_expect_failure,v2-window-check-release-1.1,$(V2_WINDOW_CHECK) --def $(ECO_BUILD)/6_final.def \
	  --gds $(ECO_BUILD)/6_final.gds --reference $(ECO_BUILD)/6_final.def,tests/cases/window_v2_release_1.1/expected.txt)

# the project's checks on the 2.0 layout, utilization where 2.0 places every cell
V2_CHECKS = BUILD=$(V2_BUILD) CHECKS_BUILD=build/checks-v2 CHECKS_PLACED_DEF=$(V2_BUILD)/3_place.def \
  CHECKS_BIST_LOG=build/signoff/dsp_tile_v2/bench/run.test=bist_pass.log

v2-checks: $(V2_BUILD)/6_final.odb
	$(MAKE) checks $(V2_CHECKS)

# the 2.0 checks on bad inputs
v2-ci: hotspot-bars-bad v2-check-floorplan-bad v2-ir-square-bad

# the ranked list of each hot set's hottest cells: a trial placed without it, its FIR power, and
# the cells of its hottest 5 um bins first
V2_TRIAL = $(V2_BUILD)-trial

.PHONY: v2-hot-core
v2-hot-core:
	$(MAKE) v2-trial-power V2_BUILD=$(V2_TRIAL) V2_HOT_CORE=
	python3 scripts/hotspot/hot_core.py --power $(V2_TRIAL)/trial_power/instances.tsv --def $(V2_TRIAL)/3_place.def \
	  --lef-dir $(PLATFORM)/lef --out $(V2_HOT_CORE)

# the signal pins of the rebuilt 1.2 final DEF, whose shapes and order 2.0 keeps
.PHONY: v2-pins
v2-pins: $(WINDOW_BUILD)/6_final.odb
	python3 scripts/v2/pins.py --def $(WINDOW_BUILD)/6_final.def --out flow/v2/pins.tcl

# static IR drop of each rail from sign-off's voltages, with the worst cell beside the square
V2_IR = build/signoff/dsp_tile_v2/ir

.PHONY: v2-ir-square v2-ir-square-bad
v2-ir-square:
	python3 scripts/v2/ir_square.py --ir-dir $(V2_IR)

v2-ir-square-bad:
	$(call window_expect_failure,v2-ir-square-bad,python3 scripts/v2/ir_square.py --ir-dir tests/cases/ir_square,\
	  tests/cases/ir_square/expected.txt)

# the routed 2.0 layout with the macros and the keep-out named
.PHONY: image-v2
image-v2: $(V2_BUILD)/6_final.odb
	mkdir -p doc/images
	python3 flow/picture_routed.py --gds $(V2_BUILD)/6_final.gds --def $(V2_BUILD)/6_final.def \
	  --lef-dir $(PLATFORM)/lef --out doc/images/dsp_tile_v2_routed.png
