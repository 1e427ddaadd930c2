REG_ENTRIES = 16
BUILD = build/flow
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7

RTL = rtl/dsp_pkg.sv $(filter-out rtl/dsp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = constraints/func.sdc constraints/ports.tcl
MODE_CONSTRAINTS = constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/ports.tcl
SLOW_LIBS = $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*))
SLOW_LIBS := $(filter-out %_FAKE.lib,$(SLOW_LIBS))
MACRO_LIBS = $(addprefix $(PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib fakeram7_64x21.lib)

comma = ,
space = $(empty) $(empty)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco finish timing signoff check-floorplan check-floorplan-bad equiv ci-flow ci power-sources image image-routed tool-versions FORCE

all: v22-place

include tools/tools.mk
include tools/layout.mk
-include checks.mk
include verify.mk
include eco.mk
include window.mk
include v2.mk
include v22.mk
include tools/eco.mk
include handoff.mk
include hotspot.mk
include power_area.mk
include clocktree.mk
include floorplan_v2.mk
include trialpower.mk

# the scan chain file of the hand-off, written from the final netlist
CHAIN_FILE_RULE = python3 scripts/checks/chain_file.py write --netlist $(HANDOFF_BUILD)/6_final.v --chains $(HANDOFF)/dsp_tile_scan.txt

# each stage keeps the hash of its inputs and of the settings that make passes to it beside its
# output, rewritten only when it changes, so that a stage reruns on new content and not on dates
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "REG_ENTRIES=$(REG_ENTRIES)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.inputs: $(RTL) tools/synth.tcl $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/synth/synth.v: $(BUILD)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_OUT=$(@D) THREADS=4 REG_ENTRIES=$(REG_ENTRIES) SDC=constraints/func.sdc RTL="$(RTL)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

synth: $(BUILD)/synth/synth.v

# floorplan: outline, macros, keep-out, taps, pins, scan flops and power grid
$(BUILD)/floorplan.inputs: $(BUILD)/synth/synth.v flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(hash_inputs)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	BUILD=$(BUILD) NETLIST=$(BUILD)/synth/synth.v \
	  $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan:" $(BUILD)/floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# placement: global placement, scan stitch, repair and detailed placement
$(BUILD)/place.inputs: $(BUILD)/2_floorplan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	BUILD=$(BUILD) SDC=constraints/func.sdc \
	  $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	grep -h "^scan:\|^worst slack\|^tns\|^Design area" $(BUILD)/place.log

place: $(BUILD)/3_place.odb

# clock tree: one tree for clk with the SRAMs hung on it, then setup and hold repair at SS and FF
$(BUILD)/cts.inputs: $(BUILD)/3_place.odb flow/settings.tcl flow/cts.tcl tools/layout.mk $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	BUILD=$(BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CTS_ARGS="$(CTS_ARGS)" \
	  $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	grep -h "^cts: [0-9]\|^timing\|^Design area" $(BUILD)/cts.log

cts: $(BUILD)/4_cts.odb

# routing: global route with repair on its wires, then detailed route
$(BUILD)/route.inputs: $(BUILD)/4_cts.odb flow/settings.tcl flow/route.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/5_route.odb: $(BUILD)/route.inputs
	BUILD=$(BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	grep -h "^timing\|^Design area\|^route:\|^repair:" $(BUILD)/route.log

route: $(BUILD)/5_route.odb

# ECO on the routed database for the last violations on extracted wires, taken into finishing with ECO=1
ECO ?= 0
ROUTED = $(if $(filter 1,$(ECO)),$(BUILD)/5_2_eco.odb,$(BUILD)/5_route.odb)

$(BUILD)/eco.inputs: $(BUILD)/5_route.odb flow/settings.tcl flow/eco.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/5_2_eco.odb: $(BUILD)/eco.inputs
	BUILD=$(BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep -h "^timing\|^eco:" $(BUILD)/eco.log

eco: $(BUILD)/5_2_eco.odb

# finishing: fill, final database, DEF, netlist, parasitics and the merged GDS
$(BUILD)/finish.inputs: $(ROUTED) flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(BUILD)/6_final.odb: $(BUILD)/finish.inputs
	BUILD=$(BUILD) ROUTED=$(ROUTED) SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(BUILD)/finish.log

finish: $(BUILD)/6_final.odb

# each mode's constraints at both corners on the final parasitics, one session per mode
MODES = func bist shift
TIMING_DATABASE ?= $(BUILD)/6_final.odb
TIMING_SPEF ?= $(BUILD)/6_final.spef

timing: $(addprefix timing-,$(MODES))

timing-%: $(TIMING_DATABASE)
	BUILD=$(BUILD) DATABASE=$(TIMING_DATABASE) SPEF=$(TIMING_SPEF) SDC=constraints/$*.sdc \
	  $(LAYOUT) flow/timing.tcl > $(BUILD)/timing_$*.log 2>&1 || { grep -h "^timing\|Error" $(BUILD)/timing_$*.log; exit 1; }
	grep -h "^timing" $(BUILD)/timing_$*.log

# sign-off of release 2.2: the command, the project's own checks, the floorplan, window, IR, hot-spot and
# power-and-area checks and the equivalence of the final netlist. RECORD=1 writes the run's figures to
# runs/signoff.csv, against which later runs are compared.
RECORD ?= 0
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)

# -k: each check runs, whatever an earlier one gave
signoff: $(V22_BUILD)/6_final.odb
	signoff run signoff/dsp_tile_v22.toml -j 4 $(SIGNOFF_RECORD); status=$$?; \
	  $(MAKE) -k checks $(V22_CHECKS) || status=1; \
	  $(MAKE) -k v22-check-floorplan v22-window-check v22-ir-square v22-hotspot-bars power-area || status=1; \
	  $(MAKE) v22-equiv || status=1; exit $$status

# the project's checks on the ECO and window layouts; utilization is judged where 1.0 placed every
# cell, since neither places cells of its own there
ECO_CHECKS = BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks-eco CHECKS_PLACED_DEF=$(BUILD)/3_place.def \
  CHECKS_BIST_LOG=build/signoff/dsp_tile_eco/bench/run.test=bist_pass.log
WINDOW_CHECKS = BUILD=$(WINDOW_BUILD) CHECKS_BUILD=build/checks-window CHECKS_PLACED_DEF=$(BUILD)/3_place.def \
  CHECKS_BIST_LOG=build/signoff/dsp_tile_window/bench/run.test=bist_pass.log

# the placed design against the floorplan and scan targets, and a bad case that must fail
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --global-def $(BUILD)/3_1_global.def --settings flow/settings.tcl \
	  --limits signoff/dsp_tile.limits.toml --lef $(PLATFORM)/lef

check-floorplan-bad:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --settings flow/settings.tcl \
	  --limits signoff/dsp_tile.limits.toml --lef $(PLATFORM)/lef > $(BUILD)/check_floorplan_bad.log
	grep "FAIL  u_dm.g_bank\[0\].u_wrap.u_sram and u_dm.g_bank\[2\].u_wrap.u_sram 0.020 um apart" $(BUILD)/check_floorplan_bad.log

# equivalence of the release 1.0 placed netlist with the RTL (tools/tools.mk)
$(BUILD)/equiv.inputs: $(BUILD)/3_place.odb $(RTL) tools/tools.mk scripts/drop_port.py FORCE
	$(hash_inputs)

equiv: $(BUILD)/equiv/pass

# the delivered release through placement: the floorplan check and its bad cases, the equivalence of
# the placed netlist with the RTL, and the early sign-off on the placed DEF (v22.mk)
ci-flow: v22-check-floorplan check-floorplan-bad v2-check-floorplan-bad v22-place-equiv v22-early

ci: model-check unit-benches bench-ci fir-regs8 start-meet-mutants start-meet-mutants-bad checks-selftest handoff-check-bad \
  ci-flow window-ci v2-ci v22-ci

# IR feed points at the crossings of the M7 straps with the top's assumed M8 straps
power-sources: $(BUILD)/3_place.odb
	python3 scripts/power_sources.py --def $(BUILD)/3_place.def --out signoff/dsp_tile_sources.toml

# picture of the placed design, drawn at a fine scale and then scaled down
image: $(BUILD)/3_place.odb
	mkdir -p doc/images
	DEF=$(BUILD)/3_place.def IMAGE=$(BUILD)/3_place.png BUILD=$(BUILD) \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/3_place.png 3 doc/images/dsp_tile_placed.png

# picture of the routed design with the macros and the keep-out named
image-routed: $(BUILD)/6_final.odb
	mkdir -p doc/images
	python3 flow/picture_routed.py --gds $(BUILD)/6_final.gds --def $(BUILD)/6_final.def \
	  --lef-dir $(PLATFORM)/lef --out doc/images/dsp_tile_routed.png
