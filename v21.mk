# release 2.1: release 2.0's netlist laid out again for power and area, with the same pins, pin order
# and outline; its stages read their own scripts in flow/v21, so the 2.0 build is unchanged
V21_BUILD = build/v21
V21_PLAN = $(V21_BUILD)/window_plan

.PHONY: v21-floorplan v21-place v21-cts v21-route v21-size v21-eco v21-ports v21-finish

# floorplan as 2.0's, then the hot-set regions and the units that 2.1 gathers or moves in
$(V21_BUILD)/floorplan.inputs: $(V2_NETLIST) flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v2/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/v2/pins.tcl flow/v2/window.tcl flow/v21/regions.tcl $(V2_HOT_CORE) scripts/window/plan.py \
  scripts/window/defshapes.py FORCE
	$(hash_inputs)

$(V21_BUILD)/2_floorplan.odb: $(V21_BUILD)/floorplan.inputs
	BUILD=$(V21_BUILD) NETLIST=$(V2_NETLIST) \
	  $(LAYOUT) flow/v2/floorplan.tcl > $(V21_BUILD)/floorplan.log 2>&1 || { tail -20 $(V21_BUILD)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan:" $(V21_BUILD)/floorplan.log
	$(WINDOW_PYTHON) scripts/window/plan.py --def $(V21_BUILD)/2_1_floorplan.def --tech-lef $(TECH_LEF) \
	  --window flow/v2/window.tcl --out $(V21_PLAN) > $(V21_BUILD)/window_plan.log 2>&1 || { tail -20 $(V21_BUILD)/window_plan.log; exit 1; }
	BUILD=$(V21_BUILD) BLOCKAGES=$(V21_PLAN)/blockages.tcl HOT_CORE=$(V2_HOT_CORE) \
	  $(LAYOUT) flow/v21/regions.tcl > $(V21_BUILD)/regions.log 2>&1 || { tail -20 $(V21_BUILD)/regions.log; exit 1; }
	grep -h "^regions:" $(V21_BUILD)/regions.log

v21-floorplan: $(V21_BUILD)/2_floorplan.odb

# placement by 2.0's script
$(V21_BUILD)/place.inputs: $(V21_BUILD)/2_floorplan.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/place.tcl flow/scan_stitch.tcl \
  $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/3_place.odb: $(V21_BUILD)/place.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc \
	  $(LAYOUT) flow/v2/place.tcl > $(V21_BUILD)/place.log 2>&1 || { tail -20 $(V21_BUILD)/place.log; exit 1; }
	grep -h "^scan:\|^worst slack\|^tns\|^Design area" $(V21_BUILD)/place.log

v21-place: $(V21_BUILD)/3_place.odb

# clock tree in RVT with hold repaired to 0 ps on placement estimates
$(V21_BUILD)/cts.inputs: $(V21_BUILD)/3_place.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/cts.tcl \
  tools/layout.mk $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/4_cts.odb: $(V21_BUILD)/cts.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc CTS_ARGS="$(CTS_ARGS)" \
	  $(LAYOUT) flow/v21/cts.tcl > $(V21_BUILD)/cts.log 2>&1 || { tail -20 $(V21_BUILD)/cts.log; exit 1; }
	grep -h "^cts: [0-9]\|^cts: registers\|^timing\|^Design area" $(V21_BUILD)/cts.log

v21-cts: $(V21_BUILD)/4_cts.odb

# global route with hold repaired to the margin measured against extraction, then detailed route
$(V21_BUILD)/route.inputs: $(V21_BUILD)/4_cts.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/route.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/5_route.odb: $(V21_BUILD)/route.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/route.tcl > $(V21_BUILD)/route.log 2>&1 || { tail -20 $(V21_BUILD)/route.log; exit 1; }
	grep -h "^timing\|^Design area\|^route:\|^repair:" $(V21_BUILD)/route.log

v21-route: $(V21_BUILD)/5_route.odb

# cells on paths with slack sized down on the extracted wires, before the ECO's hold repair
$(V21_BUILD)/size.inputs: $(V21_BUILD)/5_route.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/size.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/5_route_size.odb: $(V21_BUILD)/size.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/size.tcl > $(V21_BUILD)/size.log 2>&1 || { tail -20 $(V21_BUILD)/size.log; exit 1; }
	grep -h "^size:\|^timing" $(V21_BUILD)/size.log

v21-size: $(V21_BUILD)/5_route_size.odb

# ECO on the sized database: early SRAM clock pins, then repair with the hold margin measured
# against sign-off
$(V21_BUILD)/eco.inputs: $(V21_BUILD)/5_route_size.odb flow/settings.tcl flow/v2/settings.tcl flow/v21/settings.tcl flow/v21/eco.tcl flow/v21/size_down.tcl \
  $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/5_2_eco.odb: $(V21_BUILD)/eco.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v21/eco.tcl > $(V21_BUILD)/eco.log 2>&1 || { tail -20 $(V21_BUILD)/eco.log; exit 1; }
	grep -h "^size:\|^eco: [0-9]\|^eco: .*hold cells\|^eco: .*delayed\|^timing" $(V21_BUILD)/eco.log

v21-eco: $(V21_BUILD)/5_2_eco.odb

# pin buffers by 2.0's script
$(V21_BUILD)/ports.inputs: $(V21_BUILD)/5_2_eco.odb flow/settings.tcl flow/v2/settings.tcl flow/v2/ports.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/5_3_ports.odb: $(V21_BUILD)/ports.inputs
	BUILD=$(V21_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/v2/ports.tcl > $(V21_BUILD)/ports.log 2>&1 || { tail -20 $(V21_BUILD)/ports.log; exit 1; }
	grep -h "^ports:" $(V21_BUILD)/ports.log

v21-ports: $(V21_BUILD)/5_3_ports.odb

$(V21_BUILD)/finish.inputs: $(V21_BUILD)/5_3_ports.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(V21_BUILD)/6_final.odb: $(V21_BUILD)/finish.inputs
	BUILD=$(V21_BUILD) ROUTED=$(V21_BUILD)/5_3_ports.odb SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(V21_BUILD)/finish.log 2>&1 || { tail -20 $(V21_BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(V21_BUILD)/finish.log

v21-finish: $(V21_BUILD)/6_final.odb

# the checks of 2.0 on the 2.1 layout
V21_CHECKS = BUILD=$(V21_BUILD) CHECKS_BUILD=build/checks-v21 CHECKS_PLACED_DEF=$(V21_BUILD)/3_place.def \
  CHECKS_BIST_LOG=build/signoff/dsp_tile_v21/bench/run.test=bist_pass.log
V21_SIGNOFF = build/signoff/dsp_tile_v21

.PHONY: v21-window-check v21-checks v21-ir-square v21-check-floorplan v21-hotspot-bars hotspot-bars-release-2.0 v21-ci

v21-window-check: $(V21_BUILD)/6_final.odb
	$(V2_WINDOW_CHECK) --def $(V21_BUILD)/6_final.def --gds $(V21_BUILD)/6_final.gds --reference $(V21_BUILD)/6_final.def

v21-checks: $(V21_BUILD)/6_final.odb
	$(MAKE) checks $(V21_CHECKS)

v21-ir-square:
	python3 scripts/v2/ir_square.py --ir-dir $(V21_SIGNOFF)/ir

v21-check-floorplan: $(V21_BUILD)/3_place.odb
	@mkdir -p $(V2_FLOORPLAN_LOGS)
	$(FLOORPLAN_CHECK) --def $(V21_BUILD)/3_place.def --global-def $(V21_BUILD)/3_1_global.def $(V2_FLOORPLAN_OPTIONS) \
	  > $(V2_FLOORPLAN_LOGS)/check_floorplan_v21.log 2>&1; status=$$?; cat $(V2_FLOORPLAN_LOGS)/check_floorplan_v21.log; exit $$status

# the hot-spot bars with PE clock buffers counted, on sign-off's power
v21-hotspot-bars:
	$(call hotspot_inputs,$(V21_BUILD)/6_final.def $(V21_SIGNOFF)/power/instances.tsv $(HOTSPOT_BARS))
	@mkdir -p $(V21_BUILD)/hotspot doc/images
	$(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_BARS) --power $(V21_SIGNOFF)/power/instances.tsv --def $(V21_BUILD)/6_final.def \
	  --out $(V21_BUILD)/hotspot/bars.txt --image doc/images/dsp_tile_hotspot_v21.png

# release 2.0 misses bar 1 for both PEs once their clock buffers count
hotspot-bars-release-2.0:
	$(call hotspot_inputs,$(V2_BUILD)/6_final.def $(HOTSPOT_V2_POWER) $(HOTSPOT_BARS))
	@mkdir -p $(HOTSPOT_DEV)/release_2.0
	$(call hotspot_expect_failure,hotspot-bars-release-2.0,$(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_BARS) \
	  --power $(HOTSPOT_V2_POWER) --def $(V2_BUILD)/6_final.def --out $(HOTSPOT_DEV)/release_2.0/bars.txt \
	  --image $(HOTSPOT_DEV)/release_2.0/bars.png,tests/cases/hotspot_bars_release_2.0/expected.txt)

# the 2.1 configuration's lock, design and bench, and the 2.1 checks on bad inputs
v21-ci: hotspot-bars-bad power-area-bad clocktree-bad $(ECO_BUILD)/design.json
	signoff run signoff/dsp_tile_v21.toml --only lock,design,bench -j 4 --out build/signoff/v21-ci

# hold slack at FF, end point by end point, at one stage against the next: global route against
# extraction, and the layout tool's extraction against sign-off's parasitics
V21_HOLD = $(V21_BUILD)/hold
HOLD_SLACK = SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc WINDOW=80 $(LAYOUT) flow/v21/slack.tcl

.PHONY: v21-hold-margins
v21-hold-margins: $(V21_BUILD)/6_final.odb
	@mkdir -p $(V21_HOLD)
	BUILD=$(V21_HOLD) DB=$(V21_BUILD)/5_1_grt.odb PARASITICS=global_routing OUT=$(V21_HOLD)/grt.tsv $(HOLD_SLACK) > $(V21_HOLD)/grt.log 2>&1
	BUILD=$(V21_HOLD) DB=$(V21_BUILD)/5_route.odb PARASITICS=extraction OUT=$(V21_HOLD)/route.tsv $(HOLD_SLACK) > $(V21_HOLD)/route.log 2>&1
	BUILD=$(V21_HOLD) DB=$(V21_BUILD)/6_final.odb PARASITICS=extraction OUT=$(V21_HOLD)/final.tsv $(HOLD_SLACK) > $(V21_HOLD)/final.log 2>&1
	BUILD=$(V21_HOLD) DB=$(V21_BUILD)/6_final.odb PARASITICS=$(realpath $(V21_SIGNOFF))/parasitics/FF.spef OUT=$(V21_HOLD)/signoff.tsv \
	  $(HOLD_SLACK) > $(V21_HOLD)/signoff.log 2>&1
	python3 scripts/v21/hold_margin.py --earlier $(V21_HOLD)/grt.tsv --later $(V21_HOLD)/route.tsv \
	  --label "global route against extraction" --out $(V21_HOLD)/global_route.txt
	python3 scripts/v21/hold_margin.py --earlier $(V21_HOLD)/final.tsv --later $(V21_HOLD)/signoff.tsv \
	  --label "the layout tool's extraction against sign-off's parasitics" --out $(V21_HOLD)/signoff.txt

# the routed 2.1 layout with the macros and the keep-out named
.PHONY: image-v21
image-v21: $(V21_BUILD)/6_final.odb
	mkdir -p doc/images
	python3 flow/picture_routed.py --gds $(V21_BUILD)/6_final.gds --def $(V21_BUILD)/6_final.def \
	  --lef-dir $(PLATFORM)/lef --out doc/images/dsp_tile_v21_routed.png
