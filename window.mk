# release 1.2: an access window over the keep-out for the top's monitor, made in metal alone on
# the routed 1.1 database. Nets near the window are routed again around blockages that leave the
# straps, their vias and the clock wires where they are.
WINDOW_BUILD = build/window
WINDOW_PLAN = $(WINDOW_BUILD)/plan
WINDOW_START = $(ECO_BUILD)
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
WINDOW_PYTHON = timeout 1800 python3
WINDOW_KLAYOUT = timeout 1800 $(or $(PYTHON_EXE),python3)

.PHONY: window-plan window-trial window-layout window-finish window-check window-check-release-1.1 \
  window-check-bad window-changes window-skew window-slack window-ci

# nets to route again, clock nets held, blockages and the counts that size the window
$(WINDOW_BUILD)/plan.inputs: $(WINDOW_START)/6_final.odb flow/window.tcl scripts/window/plan.py scripts/window/defshapes.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(WINDOW_START)/6_final.def flow/window.tcl scripts/window/plan.py scripts/window/defshapes.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WINDOW_PLAN)/blockages.tcl: $(WINDOW_BUILD)/plan.inputs
	$(WINDOW_PYTHON) scripts/window/plan.py --def $(WINDOW_START)/6_final.def --tech-lef $(TECH_LEF) \
	  --window flow/window.tcl --out $(WINDOW_PLAN)

window-plan: $(WINDOW_PLAN)/blockages.tcl

# the trial on a copy of the 1.1 database: global route alone, with each net's slack before and after
window-trial: $(WINDOW_PLAN)/blockages.tcl
	rm -rf $(WINDOW_BUILD)/trial && mkdir -p $(WINDOW_BUILD)/trial
	BUILD=$(WINDOW_BUILD)/trial REPORT_DIR=$(WINDOW_BUILD)/trial START=$(WINDOW_START)/6_final.odb \
	  START_SPEF=$(WINDOW_START)/6_final.spef BLOCKAGES=$(WINDOW_PLAN)/blockages.tcl REROUTE=$(WINDOW_PLAN)/reroute.txt \
	  HELD=$(WINDOW_PLAN)/held.txt SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/window_trial.tcl > $(WINDOW_BUILD)/trial/run.log 2>&1 || { tail -20 $(WINDOW_BUILD)/trial/run.log; exit 1; }
	grep -h "^window:\|^timing\|GRT-9010" $(WINDOW_BUILD)/trial/run.log

# the change: the planned nets routed in a scratch design in which every other net is special
# wiring, since the router otherwise moves neighbours and clock nets far from the window, and in
# which guards on the tracks beside the clock wires that 1.1 leaves empty keep new wires from
# coupling to the clock; then their wiring put into the 1.1 DEF and the database read from it
$(WINDOW_BUILD)/route.inputs: $(WINDOW_PLAN)/blockages.tcl $(WINDOW_START)/6_final.odb flow/settings.tcl flow/window.tcl \
  flow/window_route.tcl flow/window_db.tcl scripts/window/hold_def.py scripts/window/splice_def.py scripts/window/clock_guard.py FORCE
	$(hash_inputs)

$(WINDOW_BUILD)/5_window.odb: $(WINDOW_BUILD)/route.inputs
	$(WINDOW_PYTHON) scripts/window/hold_def.py --def $(WINDOW_START)/6_final.def --tech-lef $(TECH_LEF) \
	  --route $(WINDOW_PLAN)/reroute.txt --out $(WINDOW_BUILD)/scratch.def
	$(WINDOW_PYTHON) scripts/window/clock_guard.py --def $(WINDOW_START)/6_final.def --tech-lef $(TECH_LEF) \
	  --out $(WINDOW_BUILD)/guards.tcl
	BUILD=$(WINDOW_BUILD) REPORT_DIR=$(WINDOW_BUILD) SCRATCH_DEF=$(WINDOW_BUILD)/scratch.def BLOCKAGES=$(WINDOW_PLAN)/blockages.tcl \
	  GUARDS=$(WINDOW_BUILD)/guards.tcl \
	  ROUTED_DEF=$(WINDOW_BUILD)/scratch_routed.def \
	  $(LAYOUT) flow/window_route.tcl > $(WINDOW_BUILD)/route.log 2>&1 || { tail -20 $(WINDOW_BUILD)/route.log; exit 1; }
	grep -h "^window:\|GRT-9010\|Number of violations" $(WINDOW_BUILD)/route.log | tail -6
	$(WINDOW_PYTHON) scripts/window/splice_def.py --start $(WINDOW_START)/6_final.def --routed $(WINDOW_BUILD)/scratch_routed.def \
	  --out $(WINDOW_BUILD)/5_window.def
	BUILD=$(WINDOW_BUILD) DEF=$(WINDOW_BUILD)/5_window.def \
	  $(LAYOUT) flow/window_db.tcl > $(WINDOW_BUILD)/db.log 2>&1 || { tail -20 $(WINDOW_BUILD)/db.log; exit 1; }

window-layout: $(WINDOW_BUILD)/5_window.odb

# fill (already in every row), final database, netlist, parasitics and GDS, by the release's script
$(WINDOW_BUILD)/finish.inputs: $(WINDOW_BUILD)/5_window.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(WINDOW_BUILD)/6_final.odb: $(WINDOW_BUILD)/finish.inputs
	BUILD=$(WINDOW_BUILD) ROUTED=$(WINDOW_BUILD)/5_window.odb SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(WINDOW_BUILD)/finish.log 2>&1 || { tail -20 $(WINDOW_BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(WINDOW_BUILD)/finish.log

window-finish: $(WINDOW_BUILD)/6_final.odb

# no tile signal shape in the window on its layers and their cuts, in the DEF and in the GDS
WINDOW_CHECK = $(WINDOW_KLAYOUT) scripts/window/check_window.py --tech-lef $(TECH_LEF)

window-check: $(WINDOW_BUILD)/6_final.odb
	$(WINDOW_CHECK) --window flow/window.tcl --def $(WINDOW_BUILD)/6_final.def --gds $(WINDOW_BUILD)/6_final.gds \
	  --reference $(WINDOW_START)/6_final.def --held $(WINDOW_PLAN)/held.txt

# the same check on the 1.1 layout must fail, with the lines of the case
WINDOW_CASES = tests/cases/window
define window_expect_failure
	@mkdir -p $(WINDOW_BUILD)/bad
	@if $(2) > $(WINDOW_BUILD)/bad/$(1).log 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; fi
	@test -s $(3) || { echo "$(1): $(3) is empty"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(WINDOW_BUILD)/bad/$(1).log || { echo "$(1): no line with '$$line' in $(WINDOW_BUILD)/bad/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "$(1): fails with $$(grep -c '^FAIL' $(WINDOW_BUILD)/bad/$(1).log) FAIL lines"
endef

window-check-release-1.1: $(WINDOW_PLAN)/blockages.tcl
	$(call window_expect_failure,window-check-release-1.1,$(WINDOW_CHECK) --window flow/window.tcl --def $(WINDOW_START)/6_final.def \
	  --gds $(WINDOW_START)/6_final.gds --reference $(WINDOW_START)/6_final.def --held $(WINDOW_PLAN)/held.txt,\
	  tests/cases/window_release_1.1/expected.txt)

# every net with new wiring against the 1.1 DEF, failing on any clock net
window-changes: $(WINDOW_BUILD)/6_final.odb
	$(WINDOW_PYTHON) scripts/window/changes.py --start $(WINDOW_START)/6_final.def --final $(WINDOW_BUILD)/6_final.def \
	  --tech-lef $(TECH_LEF) --reroute $(WINDOW_PLAN)/reroute.txt --held $(WINDOW_PLAN)/held.txt \
	  --out $(WINDOW_BUILD)/changes.tsv

# SRAM clock-pin arrival and skew of 1.2 against 1.1, from the project's skew check on each layout
window-skew: $(WINDOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory check-clock_skew BUILD=$(WINDOW_START) CHECKS_BUILD=build/checks-1.1
	$(MAKE) --no-print-directory check-clock_skew BUILD=$(WINDOW_BUILD) CHECKS_BUILD=build/checks-window
	$(WINDOW_PYTHON) scripts/window/compare_skew.py --before build/checks-1.1/clock_skew --after build/checks-window/clock_skew

# slack of the planned nets on the final parasitics, for the record
window-slack: $(WINDOW_BUILD)/6_final.odb
	DATABASE=$(WINDOW_BUILD)/6_final.odb SPEF=$(WINDOW_BUILD)/6_final.spef NETS=$(WINDOW_PLAN)/reroute.txt \
	  OUT=$(WINDOW_BUILD)/slack_after.tsv SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc BUILD=$(WINDOW_BUILD) \
	  $(LAYOUT) flow/window_slack.tcl > $(WINDOW_BUILD)/slack_after.log 2>&1 || { tail -20 $(WINDOW_BUILD)/slack_after.log; exit 1; }
	grep -h "^timing" $(WINDOW_BUILD)/slack_after.log

# the checks on small bad inputs, for CI
WINDOW_CASE_RUN = $(WINDOW_CHECK) --window $(WINDOW_CASES)/window.tcl --reference $(WINDOW_CASES)/reference.def
WINDOW_CASE_GOOD = --def $(WINDOW_CASES)/good/dsp_tile.def --gds $(WINDOW_CASES)/good/dsp_tile.txt --held $(WINDOW_CASES)/good/held.txt

window-check-bad:
	@mkdir -p $(WINDOW_BUILD)/bad
	$(WINDOW_CASE_RUN) $(WINDOW_CASE_GOOD) > $(WINDOW_BUILD)/bad/window-check-good.log 2>&1 || \
	  { cat $(WINDOW_BUILD)/bad/window-check-good.log; echo "window-check-bad: the good case fails"; exit 1; }
	$(call window_expect_failure,window-check-bad,$(WINDOW_CASE_RUN) --def $(WINDOW_CASES)/bad.def --gds $(WINDOW_CASES)/bad.txt \
	  --held $(WINDOW_CASES)/held.txt,$(WINDOW_CASES)/expected.txt)
	$(call window_expect_failure,window-check-settings,$(WINDOW_CASE_RUN) $(WINDOW_CASE_GOOD) \
	  --window $(WINDOW_CASES)/window_tcl/window.tcl,$(WINDOW_CASES)/window_tcl/expected.txt)
	$(call window_expect_failure,window-check-layer-map,$(WINDOW_CASE_RUN) $(WINDOW_CASE_GOOD) \
	  --lyt $(WINDOW_CASES)/layer_map/shifted.lyt,$(WINDOW_CASES)/layer_map/expected.txt)
	$(call window_expect_failure,window-check-no-nets,$(WINDOW_CASE_RUN) $(WINDOW_CASE_GOOD) \
	  --def $(WINDOW_CASES)/no_nets/dsp_tile.def,$(WINDOW_CASES)/no_nets/expected.txt)
	$(call window_expect_failure,window-check-missing,$(WINDOW_CASE_RUN) $(WINDOW_CASE_GOOD) \
	  --gds $(WINDOW_CASES)/missing/none.gds,$(WINDOW_CASES)/missing/expected.txt)
	$(call window_expect_failure,window-changes-bad,$(WINDOW_PYTHON) scripts/window/changes.py --start $(WINDOW_CASES)/reference.def \
	  --final $(WINDOW_CASES)/bad.def --tech-lef $(TECH_LEF) --reroute tests/cases/window_changes/reroute.txt \
	  --held $(WINDOW_CASES)/held.txt --out $(WINDOW_BUILD)/bad/changes.tsv,tests/cases/window_changes/expected.txt)
	$(call window_expect_failure,window-skew-bad,$(WINDOW_PYTHON) scripts/window/compare_skew.py \
	  --before tests/cases/window_skew/before --after tests/cases/window_skew/after,tests/cases/window_skew/expected.txt)

# the window and power-map checks on bad inputs
window-ci: window-check-bad hotspot-bad

# standard-cell power density of the FIR workload on the window's layout, from the per-instance
# power of sign-off's power check, and the picture of it
HOTSPOT_POWER = build/signoff/dsp_tile_window/power/instances.tsv

.PHONY: hotspot hotspot-bad
hotspot: $(WINDOW_BUILD)/6_final.odb
	@mkdir -p $(WINDOW_BUILD)/hotspot doc/images
	$(WINDOW_PYTHON) scripts/hotspot/power_map.py --power $(HOTSPOT_POWER) --def $(WINDOW_BUILD)/6_final.def \
	  --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef --out $(WINDOW_BUILD)/hotspot/power_map.txt \
	  --image doc/images/dsp_tile_hotspot.png

hotspot-bad:
	$(call window_expect_failure,hotspot-bad,$(WINDOW_PYTHON) scripts/hotspot/power_map.py \
	  --power tests/cases/hotspot/instances.tsv --def tests/cases/hotspot/placed.def --settings flow/settings.tcl \
	  --lef-dir $(PLATFORM)/lef --out $(WINDOW_BUILD)/bad/hotspot.txt --image $(WINDOW_BUILD)/bad/hotspot.png,\
	  tests/cases/hotspot/expected.txt)

# the record's table of the nets routed again
WINDOW_NETS_RECORD = runs/2026-12-21-window-nets.tsv
.PHONY: window-record
window-record: window-changes window-slack
	$(WINDOW_PYTHON) scripts/window/record.py --changes $(WINDOW_BUILD)/changes.tsv --before $(WINDOW_BUILD)/trial/slack_before.tsv \
	  --trial $(WINDOW_BUILD)/trial/slack_global.tsv --after $(WINDOW_BUILD)/slack_after.tsv --out $(WINDOW_NETS_RECORD)

# M5 to M7 around the keep-out, release 1.1 beside release 1.2, with the window outlined
.PHONY: image-window
image-window: $(WINDOW_BUILD)/6_final.odb
	mkdir -p doc/images
	$(WINDOW_KLAYOUT) scripts/window/picture_window.py --before $(WINDOW_START)/6_final.gds --after $(WINDOW_BUILD)/6_final.gds \
	  --window flow/window.tcl --out doc/images/dsp_tile_window.png
