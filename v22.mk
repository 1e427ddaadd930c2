# the current release, 2.4 (2.3 and 2.2 before it): the RTL synthesized by the release script and laid out by
# the 2.1 flow, with the pins, pin order and outline of 2.1 and a hot-set core ranked again on this
# netlist
V22_BUILD = build/v22
V22_NETLIST = $(BUILD)/synth/synth.v
V22_HOT_CORE ?= flow/v22/hot_core.txt
V22_PLAN = $(V22_BUILD)/window_plan

.PHONY: v22-floorplan v22-place v22-cts v22-route v22-size v22-eco v22-ports v22-recover v22-finish

# floorplan as 2.0's, then the window's blockages and the hot-set regions
$(V22_BUILD)/floorplan.inputs: $(V22_NETLIST) flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v2/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/v2/pins.tcl flow/v2/window.tcl flow/v21/regions.tcl $(V22_HOT_CORE) scripts/window/plan.py \
  scripts/window/defshapes.py FORCE
	$(hash_inputs)

$(V22_BUILD)/2_floorplan.odb: $(V22_BUILD)/floorplan.inputs
	BUILD=$(V22_BUILD) NETLIST=$(V22_NETLIST) \
	  $(LAYOUT) flow/v2/floorplan.tcl > $(V22_BUILD)/floorplan.log 2>&1 || { tail -20 $(V22_BUILD)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan:" $(V22_BUILD)/floorplan.log
	$(WINDOW_PYTHON) scripts/window/plan.py --def $(V22_BUILD)/2_1_floorplan.def --tech-lef $(TECH_LEF) \
	  --window flow/v2/window.tcl --out $(V22_PLAN) > $(V22_BUILD)/window_plan.log 2>&1 || { tail -20 $(V22_BUILD)/window_plan.log; exit 1; }
	BUILD=$(V22_BUILD) BLOCKAGES=$(V22_PLAN)/blockages.tcl HOT_CORE=$(V22_HOT_CORE) \
	  $(LAYOUT) flow/v21/regions.tcl > $(V22_BUILD)/regions.log 2>&1 || { tail -20 $(V22_BUILD)/regions.log; exit 1; }
	grep -h "^regions:" $(V22_BUILD)/regions.log

v22-floorplan: $(V22_BUILD)/2_floorplan.odb

# placement by 2.0's script
$(V22_BUILD)/place.inputs: $(V22_BUILD)/2_floorplan.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/place.tcl flow/scan_stitch.tcl \
  $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/3_place.odb: $(V22_BUILD)/place.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc \
	  $(LAYOUT) flow/v2/place.tcl > $(V22_BUILD)/place.log 2>&1 || { tail -20 $(V22_BUILD)/place.log; exit 1; }
	grep -h "^scan:\|^worst slack\|^tns\|^Design area" $(V22_BUILD)/place.log

v22-place: $(V22_BUILD)/3_place.odb

# clock tree with hold repaired to 0 ps on placement estimates
$(V22_BUILD)/cts.inputs: $(V22_BUILD)/3_place.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/cts.tcl \
  flow/v21/scan_reorder.tcl tools/layout.mk $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/4_cts.odb: $(V22_BUILD)/cts.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CTS_ARGS="$(CTS_ARGS)" \
	  $(LAYOUT) flow/v21/cts.tcl > $(V22_BUILD)/cts.log 2>&1 || { tail -20 $(V22_BUILD)/cts.log; exit 1; }
	grep -h "^cts: [0-9]\|^cts: registers\|^scan:\|^timing\|^Design area" $(V22_BUILD)/cts.log

v22-cts: $(V22_BUILD)/4_cts.odb

# global route with hold repaired to the margin measured against extraction, then detailed route
$(V22_BUILD)/route.inputs: $(V22_BUILD)/4_cts.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/route.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/5_route.odb: $(V22_BUILD)/route.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/route.tcl > $(V22_BUILD)/route.log 2>&1 || { tail -20 $(V22_BUILD)/route.log; exit 1; }
	grep -h "^timing\|^Design area\|^route:\|^repair:" $(V22_BUILD)/route.log

v22-route: $(V22_BUILD)/5_route.odb

# cells on paths with slack sized down on the extracted wires, before the ECO's hold repair
$(V22_BUILD)/size.inputs: $(V22_BUILD)/5_route.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/size.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/5_route_size.odb: $(V22_BUILD)/size.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/size.tcl > $(V22_BUILD)/size.log 2>&1 || { tail -20 $(V22_BUILD)/size.log; exit 1; }
	grep -h "^size:\|^timing" $(V22_BUILD)/size.log

v22-size: $(V22_BUILD)/5_route_size.odb

# ECO on the sized database: early SRAM clock pins, then repair with the hold margin measured
# against sign-off
$(V22_BUILD)/eco.inputs: $(V22_BUILD)/5_route_size.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/eco.tcl flow/v21/size_down.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/5_2_eco.odb: $(V22_BUILD)/eco.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/eco.tcl > $(V22_BUILD)/eco.log 2>&1 || { tail -20 $(V22_BUILD)/eco.log; exit 1; }
	grep -h "^size:\|^eco: [0-9]\|^eco: .*hold cells\|^eco: .*delayed\|^timing" $(V22_BUILD)/eco.log

v22-eco: $(V22_BUILD)/5_2_eco.odb

# pin buffers by 2.0's script
$(V22_BUILD)/ports.inputs: $(V22_BUILD)/5_2_eco.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/ports.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/5_3_ports.odb: $(V22_BUILD)/ports.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v2/ports.tcl > $(V22_BUILD)/ports.log 2>&1 || { tail -20 $(V22_BUILD)/ports.log; exit 1; }
	grep -h "^ports:" $(V22_BUILD)/ports.log

v22-ports: $(V22_BUILD)/5_3_ports.odb

# setup recovered on the extracted wires to the sizing margin, in size and threshold voltage, with
# hold repaired behind it
$(V22_BUILD)/recover.inputs: $(V22_BUILD)/5_3_ports.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/recover.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/5_4_recover.odb: $(V22_BUILD)/recover.inputs
	BUILD=$(V22_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/recover.tcl > $(V22_BUILD)/recover.log 2>&1 || { tail -20 $(V22_BUILD)/recover.log; exit 1; }
	grep -h "^recover:\|^timing" $(V22_BUILD)/recover.log

v22-recover: $(V22_BUILD)/5_4_recover.odb

$(V22_BUILD)/finish.inputs: $(V22_BUILD)/5_4_recover.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V22_BUILD)/6_final.odb: $(V22_BUILD)/finish.inputs
	BUILD=$(V22_BUILD) ROUTED=$(V22_BUILD)/5_4_recover.odb SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(V22_BUILD)/finish.log 2>&1 || { tail -20 $(V22_BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(V22_BUILD)/finish.log

v22-finish: $(V22_BUILD)/6_final.odb

# the project's checks on the 2.2 layout
V22_CHECKS = BUILD=$(V22_BUILD) CHECKS_BUILD=build/checks-v22 CHECKS_PLACED_DEF=$(V22_BUILD)/3_place.def \
  CHECKS_BIST_LOG=build/signoff/dsp_tile_v22/bench/run.test=bist_pass.log
V22_SIGNOFF = build/signoff/dsp_tile_v22

.PHONY: v22-window-check v22-checks v22-ir-square v22-check-floorplan v22-hotspot-bars v22-ci

v22-window-check: $(V22_BUILD)/6_final.odb
	$(V2_WINDOW_CHECK) --def $(V22_BUILD)/6_final.def --gds $(V22_BUILD)/6_final.gds --reference $(V22_BUILD)/6_final.def

v22-checks: $(V22_BUILD)/6_final.odb
	$(MAKE) checks $(V22_CHECKS)

v22-ir-square:
	python3 scripts/v2/ir_square.py --ir-dir $(V22_SIGNOFF)/ir

v22-check-floorplan: $(V22_BUILD)/3_place.odb
	@mkdir -p $(V2_FLOORPLAN_LOGS)
	$(FLOORPLAN_CHECK) --def $(V22_BUILD)/3_place.def --global-def $(V22_BUILD)/3_1_global.def $(V2_FLOORPLAN_OPTIONS) \
	  > $(V2_FLOORPLAN_LOGS)/check_floorplan_v22.log 2>&1; status=$$?; cat $(V2_FLOORPLAN_LOGS)/check_floorplan_v22.log; exit $$status

# the hot-spot bars with PE clock buffers counted, on sign-off's power
v22-hotspot-bars:
	$(call hotspot_inputs,$(V22_BUILD)/6_final.def $(V22_SIGNOFF)/power/instances.tsv $(HOTSPOT_BARS))
	@mkdir -p $(V22_BUILD)/hotspot doc/images
	$(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_BARS) --power $(V22_SIGNOFF)/power/instances.tsv --def $(V22_BUILD)/6_final.def \
	  --out $(V22_BUILD)/hotspot/bars.txt --image doc/images/dsp_tile_hotspot_v22.png

# the checks of the 2.2 layout on bad inputs
v22-ci: hotspot-bars-bad power-area-bad clocktree-bad

# hold slack at FF, end point by end point, at one stage against the next: global route against
# extraction, and the layout tool's extraction against sign-off's parasitics
V22_HOLD = $(V22_BUILD)/hold
HOLD_SLACK = SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc WINDOW=80 $(LAYOUT) flow/v21/slack.tcl

.PHONY: v22-hold-margins
v22-hold-margins: $(V22_BUILD)/6_final.odb
	@mkdir -p $(V22_HOLD)
	BUILD=$(V22_HOLD) DB=$(V22_BUILD)/5_1_grt.odb PARASITICS=global_routing OUT=$(V22_HOLD)/grt.tsv $(HOLD_SLACK) > $(V22_HOLD)/grt.log 2>&1
	BUILD=$(V22_HOLD) DB=$(V22_BUILD)/5_route.odb PARASITICS=extraction OUT=$(V22_HOLD)/route.tsv $(HOLD_SLACK) > $(V22_HOLD)/route.log 2>&1
	BUILD=$(V22_HOLD) DB=$(V22_BUILD)/6_final.odb PARASITICS=extraction OUT=$(V22_HOLD)/final.tsv $(HOLD_SLACK) > $(V22_HOLD)/final.log 2>&1
	BUILD=$(V22_HOLD) DB=$(V22_BUILD)/6_final.odb PARASITICS=$(realpath $(V22_SIGNOFF))/parasitics/FF.spef OUT=$(V22_HOLD)/signoff.tsv \
	  $(HOLD_SLACK) > $(V22_HOLD)/signoff.log 2>&1
	python3 scripts/v21/hold_margin.py --earlier $(V22_HOLD)/grt.tsv --later $(V22_HOLD)/route.tsv \
	  --label "global route against extraction" --out $(V22_HOLD)/global_route.txt
	python3 scripts/v21/hold_margin.py --earlier $(V22_HOLD)/final.tsv --later $(V22_HOLD)/signoff.tsv \
	  --label "the layout tool's extraction against sign-off's parasitics" --out $(V22_HOLD)/signoff.txt

# the routed 2.2 layout with the macros and the keep-out named
.PHONY: image-v22
image-v22: $(V22_BUILD)/6_final.odb
	mkdir -p doc/images
	python3 flow/picture_routed.py --gds $(V22_BUILD)/6_final.gds --def $(V22_BUILD)/6_final.def \
	  --lef-dir $(PLATFORM)/lef --out doc/images/dsp_tile_v22_routed.png

# the ranked list of each hot set's hottest cells: a trial placed without it, its FIR power, and
# the cells of its hottest 5 um bins first
V22_TRIAL = $(V22_BUILD)-trial

.PHONY: v22-hot-core
v22-hot-core:
	$(MAKE) v2-trial-power V22_BUILD=$(V22_TRIAL) V22_HOT_CORE= TRIAL_BUILD=$(V22_TRIAL) TRIAL_OUT=$(V22_TRIAL)/trial_power \
	  TRIAL_DESIGN=design.json
	@mkdir -p $(dir $(V22_HOT_CORE))
	python3 scripts/hotspot/hot_core.py --power $(V22_TRIAL)/trial_power/instances.tsv --def $(V22_TRIAL)/3_place.def \
	  --lef-dir $(PLATFORM)/lef --out $(V22_HOT_CORE)

# equivalence with the RTL of the placed netlist, for CI, and of the final netlist, for sign-off
# (equiv_job in tools/tools.mk)
$(V22_BUILD)/equiv-place/pass: $(V22_BUILD)/3_place.odb $(RTL) $(BUILD)/synth/synth.v tools/tools.mk scripts/drop_port.py
	$(call equiv_job,$(realpath $(V22_BUILD))/equiv-place,$(V22_BUILD)/3_place.v)

$(V22_BUILD)/equiv/pass: $(V22_BUILD)/6_final.odb $(RTL) $(BUILD)/synth/synth.v tools/tools.mk scripts/drop_port.py
	$(call equiv_job,$(realpath $(V22_BUILD))/equiv,$(V22_BUILD)/6_final.v)

.PHONY: v22-place-equiv v22-equiv
v22-place-equiv: $(V22_BUILD)/equiv-place/pass
v22-equiv: $(V22_BUILD)/equiv/pass

# the delivered release through placement for CI: the floorplan check, the equivalence of the placed
# netlist with the RTL and the early sign-off on the placed DEF
.PHONY: v22-early
v22-early: $(V22_BUILD)/3_place.odb $(MODE_CONSTRAINTS) signoff/dsp_tile_v22.toml
	signoff run signoff/dsp_tile_v22.toml --early $(V22_BUILD)/3_place.def -j 4 --out build/signoff/v22-early
