# hand-off views for the chip top, from the final database, and their read-back
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF).work
# release 2.4 hands off its own layout, whose abstract opens the whole keep-out square on M5 to M7
# but for the straps and their vias, with no clock net held there
HANDOFF_BUILD ?= $(V22_BUILD)
HANDOFF_WINDOW ?= flow/v2/window.tcl
HANDOFF_HELD ?= $(if $(filter $(WINDOW_BUILD),$(HANDOFF_BUILD)),$(WINDOW_PLAN)/held.txt)
HANDOFF_DATABASE = $(HANDOFF_BUILD)/6_final.odb
# the release whose abstract the hand-off is compared with
HANDOFF_RELEASE ?= 2.1
HANDOFF_MODES = func bist shift
HANDOFF_LIB_MODES = func shift
HANDOFF_CASES = tests/cases/handoff
HANDOFF_PYTHON = timeout 600 python3
HANDOFF_KLAYOUT = timeout 600 $(or $(PYTHON_EXE),python3)
PIN_MAP = doc/pin_map.rst

# a command that writes the scan chain file $(HANDOFF)/dsp_tile_scan.txt from $(HANDOFF_BUILD)/6_final.v
CHAIN_FILE_RULE ?=

.PHONY: handoff pin-map handoff-check handoff-check-bad handoff-check-views handoff-check-views-bad

# one session a view, with its log kept beside the views
VIEW_SESSION = BUILD=$(HANDOFF_BUILD) HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) SPEF=$(HANDOFF)/dsp_tile_max.spef $(LAYOUT) flow/views.tcl

# the parasitics come first, extracted from the final DEF as sign-off extracts them, and every
# later session reads them; the Liberty sessions read the constraints that the first sessions write
handoff: $(HANDOFF_DATABASE)
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	BUILD=$(HANDOFF_BUILD) DEF=$(HANDOFF_BUILD)/6_final.def SPEF=$(HANDOFF)/dsp_tile_max.spef \
	  $(EXTRACT) flow/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	cp $(HANDOFF)/dsp_tile_max.spef $(HANDOFF)/dsp_tile_min.spef
	for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_WORK)/sdc_$$mode.log; \
	  VIEW=sdc MODE=$$mode $(VIEW_SESSION) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h "^views:" $$log; \
	done
	for mode in $(HANDOFF_LIB_MODES); do for corner in ss ff; do \
	  log=$(HANDOFF_WORK)/lib_$${mode}_$$corner.log; \
	  VIEW=lib MODE=$$mode CORNER=$$corner $(VIEW_SESSION) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	VIEW=lef WINDOW=$(HANDOFF_WINDOW) WINDOW_HELD=$(HANDOFF_HELD) $(VIEW_SESSION) > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep -h "^views:" $(HANDOFF_WORK)/lef.log
	cp $(HANDOFF_BUILD)/6_final.gds $(HANDOFF)/dsp_tile.gds
	cp $(HANDOFF_BUILD)/6_final.v $(HANDOFF)/dsp_tile.v
	$(if $(strip $(CHAIN_FILE_RULE)),$(CHAIN_FILE_RULE),@echo "handoff: no scan chain file, CHAIN_FILE_RULE is empty")
	ls $(HANDOFF)

# the pin map of the documents, from the intended edges and layers and the positions in the abstract
pin-map:
	python3 scripts/handoff/pin_map.py --lef $(HANDOFF)/dsp_tile.lef --floorplan flow/floorplan.tcl \
	  --settings flow/settings.tcl --out $(PIN_MAP)

# the views read back as the top would read them
handoff-check-views:
	@status=0; \
	$(HANDOFF_PYTHON) scripts/handoff/check_files.py --dir $(HANDOFF) || status=1; \
	$(HANDOFF_PYTHON) scripts/handoff/check_lef.py --lef $(HANDOFF)/dsp_tile.lef --pin-map $(PIN_MAP) \
	  $(if $(HANDOFF_WINDOW),--window $(HANDOFF_WINDOW) --def $(HANDOFF_BUILD)/6_final.def --tech-lef $(TECH_LEF)) \
	  $(if $(HANDOFF_HELD),--held $(HANDOFF_HELD)) || status=1; \
	$(HANDOFF_KLAYOUT) scripts/handoff/check_gds.py --gds $(HANDOFF)/dsp_tile.gds || status=1; \
	$(HANDOFF_PYTHON) scripts/checks/chain_file.py compare --netlist $(HANDOFF_BUILD)/6_final.v --chains $(HANDOFF)/dsp_tile_scan.txt || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_PYTHON) scripts/handoff/check_sdc.py --sdc $(HANDOFF)/dsp_tile_$$mode.sdc --netlist $(HANDOFF)/dsp_tile.v \
	    --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(HANDOFF_WORK)/check_sdc_$$mode || status=1; \
	done; \
	$(if $(filter $(BUILD),$(HANDOFF_BUILD)),,$(MAKE) handoff-compare-release || status=1;) \
	$(if $(HANDOFF_WINDOW),$(MAKE) handoff-check-top || status=1;) \
	exit $$status

# the abstract against that of an earlier release, as its own hand-off wrote it: outline and pins
# must be equal, obstructions too but inside the window, where each difference is listed. The
# abstracts of releases 2.1 and 1.1 are kept in tests/cases/handoff, since their databases are
# built only at the commit of their release.
RELEASE_1.1_LEF = tests/cases/handoff/scratch_top/release_1.1/dsp_tile.lef
RELEASE_2.1_LEF = tests/cases/handoff/release_2.1/dsp_tile.lef
RELEASE_LEF = $(RELEASE_$(HANDOFF_RELEASE)_LEF)

.PHONY: handoff-compare-release handoff-check-top
handoff-compare-release:
	@test -s "$(RELEASE_LEF)" || { echo "FAIL handoff-compare-release: no abstract of release $(HANDOFF_RELEASE)"; exit 1; }
	@echo "handoff-compare-release: against release $(HANDOFF_RELEASE)'s abstract $(RELEASE_LEF)"
	$(HANDOFF_PYTHON) scripts/handoff/compare_lef.py --release $(RELEASE_LEF) --lef $(HANDOFF)/dsp_tile.lef \
	  $(if $(HANDOFF_WINDOW),--window $(HANDOFF_WINDOW))

# a scratch top reads the abstract and a stand-in monitor in the keep-out, and routes the monitor's
# signals and supplies from M8; its wires are then checked against the tile's own shapes in the
# DEF. The same route on release 1.1's abstract must fail.
SCRATCH_TOP = $(HANDOFF_WORK)/scratch_top
SCRATCH_CASES = $(HANDOFF_CASES)/scratch_top
SCRATCH_ROUTE = timeout 1800 $(LAYOUT) scripts/window/scratch_top.tcl

handoff-check-top: $(RELEASE_1.1_LEF)
	@mkdir -p $(SCRATCH_TOP)
	BUILD=$(HANDOFF_BUILD) WINDOW=$(HANDOFF_WINDOW) TILE_LEF=$(HANDOFF)/dsp_tile.lef OUT_DEF=$(SCRATCH_TOP)/top.def \
	  $(SCRATCH_ROUTE) > $(SCRATCH_TOP)/top.log 2>&1 || { grep -h "FAIL\|rror" $(SCRATCH_TOP)/top.log; exit 1; }
	grep -h "^scratch_top:" $(SCRATCH_TOP)/top.log
	$(HANDOFF_PYTHON) scripts/window/top_shorts.py --top $(SCRATCH_TOP)/top.def --tile $(HANDOFF_BUILD)/6_final.def --tech-lef $(TECH_LEF)
	@if BUILD=$(HANDOFF_BUILD) WINDOW=$(HANDOFF_WINDOW) TILE_LEF=$(RELEASE_1.1_LEF) OUT_DEF=$(SCRATCH_TOP)/release_1.1.def \
	  $(SCRATCH_ROUTE) > $(SCRATCH_TOP)/release_1.1.log 2>&1; then \
	  echo "handoff-check-top: the monitor routes on release 1.1's abstract"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(SCRATCH_TOP)/release_1.1.log || \
	  { echo "handoff-check-top: no line with '$$line' in $(SCRATCH_TOP)/release_1.1.log"; exit 1; }; \
	done < $(SCRATCH_CASES)/release_1.1/expected.txt
	@echo "handoff-check-top: release 1.1's abstract fails: $$(grep -h '^FAIL' $(SCRATCH_TOP)/release_1.1.log | head -3 | tr '\n' ' ')"

# each check on a bad input must fail with the lines of the case's expected.txt
define handoff_expect_failure
	@mkdir -p $(dir $(HANDOFF_WORK)/bad/$(1))
	@if $(2) > $(HANDOFF_WORK)/bad/$(1).log 2>&1; then \
	  echo "handoff-check-bad: $(1) passed on a bad input"; exit 1; fi; \
	test -s $(HANDOFF_CASES)/$(1)/expected.txt || { echo "handoff-check-bad: $(HANDOFF_CASES)/$(1)/expected.txt is empty"; exit 1; }; \
	while read -r line; do \
	  grep -qF -- "$$line" $(HANDOFF_WORK)/bad/$(1).log || \
	    { echo "handoff-check-bad: no line with '$$line' in $(HANDOFF_WORK)/bad/$(1).log"; exit 1; }; \
	done < $(HANDOFF_CASES)/$(1)/expected.txt; \
	echo "handoff-check-bad: $(1) fails with $$(grep -c '^FAIL' $(HANDOFF_WORK)/bad/$(1).log) FAIL lines"
endef

handoff-check-views-bad:
	$(call handoff_expect_failure,files,$(HANDOFF_PYTHON) scripts/handoff/check_files.py --dir $(HANDOFF_CASES)/files)
	$(call handoff_expect_failure,lef,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py \
	  --lef $(HANDOFF_CASES)/lef/dsp_tile.lef --pin-map $(HANDOFF_CASES)/lef/pin_map.rst)
	$(call handoff_expect_failure,gds,$(HANDOFF_KLAYOUT) scripts/handoff/check_gds.py --gds $(HANDOFF_CASES)/gds/dsp_tile.txt)
	$(call handoff_expect_failure,sdc,$(HANDOFF_PYTHON) scripts/handoff/check_sdc.py --sdc $(HANDOFF_CASES)/sdc/dsp_tile_func.sdc \
	  --netlist $(HANDOFF_CASES)/sdc/netlist.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(HANDOFF_WORK)/bad/sdc)
	$(call handoff_expect_failure,sdc_pin,$(HANDOFF_PYTHON) scripts/handoff/check_sdc.py --sdc $(HANDOFF_CASES)/sdc_pin/dsp_tile_func.sdc \
	  --netlist $(HANDOFF_CASES)/sdc_pin/netlist.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(HANDOFF_WORK)/bad/sdc_pin)
	$(call handoff_expect_failure,pin_map,$(HANDOFF_PYTHON) scripts/handoff/pin_map.py --lef $(HANDOFF_CASES)/lef/dsp_tile.lef \
	  --out $(HANDOFF_WORK)/bad/pin_map.rst)
	$(call handoff_expect_failure,lef_compare,$(HANDOFF_PYTHON) scripts/handoff/compare_lef.py \
	  --release $(HANDOFF_CASES)/lef_compare/release.lef --lef $(HANDOFF_CASES)/lef_compare/dsp_tile.lef)
	$(call handoff_expect_failure,lef_window,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py --lef $(HANDOFF_CASES)/lef_window/dsp_tile.lef \
	  --pin-map $(HANDOFF_CASES)/lef_window/pin_map.rst --window $(HANDOFF_CASES)/lef_window/window.tcl \
	  --def $(HANDOFF_CASES)/lef_window/tile.def --tech-lef $(TECH_LEF))
	$(call handoff_expect_failure,lef_window_clock,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py \
	  --lef $(HANDOFF_CASES)/lef_window_clock/dsp_tile.lef --pin-map $(HANDOFF_CASES)/lef_window_clock/pin_map.rst \
	  --window $(HANDOFF_CASES)/lef_window_clock/window.tcl --def $(HANDOFF_CASES)/lef_window_clock/tile.def --tech-lef $(TECH_LEF))
	$(call handoff_expect_failure,lef_window_held,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py \
	  --lef $(HANDOFF_CASES)/lef_window_held/dsp_tile.lef --pin-map $(HANDOFF_CASES)/lef_window_held/pin_map.rst \
	  --window $(HANDOFF_CASES)/lef_window_held/window.tcl --def $(HANDOFF_CASES)/lef_window_held/tile.def --tech-lef $(TECH_LEF) \
	  --held $(HANDOFF_CASES)/lef_window_held/held.txt)
	$(call handoff_expect_failure,lef_compare_window,$(HANDOFF_PYTHON) scripts/handoff/compare_lef.py \
	  --release $(HANDOFF_CASES)/lef_compare_window/release.lef --lef $(HANDOFF_CASES)/lef_compare_window/dsp_tile.lef \
	  --window $(HANDOFF_CASES)/lef_compare_window/window.tcl)
	$(call handoff_expect_failure,scratch_top/release_1.1,BUILD=$(ECO_BUILD) TILE_LEF=$(SCRATCH_CASES)/release_1.1/dsp_tile.lef \
	  OUT_DEF=$(HANDOFF_WORK)/bad/scratch_top.def $(SCRATCH_ROUTE))
	$(call handoff_expect_failure,scratch_top/shorts,$(HANDOFF_PYTHON) scripts/window/top_shorts.py \
	  --top $(SCRATCH_CASES)/shorts/top.def --tile $(SCRATCH_CASES)/shorts/tile.def --tech-lef $(TECH_LEF))
	$(call handoff_expect_failure,scratch_top/missing,$(HANDOFF_PYTHON) scripts/window/top_shorts.py \
	  --top $(SCRATCH_CASES)/missing/top.def --tile $(SCRATCH_CASES)/shorts/tile.def --tech-lef $(TECH_LEF))
	$(call handoff_expect_failure,missing,$(HANDOFF_PYTHON) scripts/handoff/check_files.py --dir $(HANDOFF_WORK)/none)
	$(call handoff_expect_failure,missing,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py \
	  --lef $(HANDOFF_WORK)/none.lef --pin-map $(HANDOFF_WORK)/none.rst)
	$(call handoff_expect_failure,missing,$(HANDOFF_PYTHON) scripts/handoff/check_lef.py --lef $(HANDOFF_CASES)/lef_window_clock/dsp_tile.lef \
	  --pin-map $(HANDOFF_CASES)/lef_window_clock/pin_map.rst --window $(HANDOFF_CASES)/lef_window_clock/window.tcl \
	  --def $(HANDOFF_WORK)/none.def --tech-lef $(TECH_LEF))
	$(call handoff_expect_failure,missing,$(HANDOFF_KLAYOUT) scripts/handoff/check_gds.py --gds $(HANDOFF_WORK)/none.gds)
	$(call handoff_expect_failure,missing,$(HANDOFF_PYTHON) scripts/handoff/compare_lef.py \
	  --release $(HANDOFF_WORK)/none.lef --lef $(HANDOFF_WORK)/none.lef)
	$(call handoff_expect_failure,missing,$(HANDOFF_PYTHON) scripts/handoff/check_sdc.py --sdc $(HANDOFF_WORK)/none.sdc \
	  --netlist $(HANDOFF_WORK)/none.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --work $(HANDOFF_WORK)/bad/none)

# timing read-back: each timing model's port arcs against flat timing of the hand-off netlist, and a
# session of each mode and corner from the hand-off files alone against the sign-off figures
SIGNOFF_REPORT ?= build/signoff/dsp_tile_v22/report.json
HANDOFF_TIMING = $(HANDOFF_WORK)/timing
HANDOFF_TIMING_CASES = tests/cases/handoff_timing
HANDOFF_PARASITICS = SPEF=$(HANDOFF)/dsp_tile_max.spef SPEF_MIN=$(HANDOFF)/dsp_tile_min.spef
HANDOFF_FLAT = timeout 900 $(LAYOUT)
# the layout tool times a port budget against its reference pin on the early clock path with
# reconvergence credit, where sign-off takes the late path, so the slack sessions run in OpenSTA
HANDOFF_STA = timeout 1800 sta -no_init -no_splash -threads 4 -exit
HANDOFF_SEQ_LIBERTY = $(HANDOFF_WORK)/liberty
LIBERTY_READS = $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,ss ff,$(HANDOFF_TIMING)/flat_$(mode)_$(corner).tsv))
SLACK_READS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_TIMING)/slack_$(mode)_$(corner).tsv))

.PHONY: handoff-check-timing handoff-check-timing-bad

# flat arcs of one mode and corner at two points of the tables: the slews and loads of the mode's
# constraints, then 40 ps at every input and 20 fF at every output
$(HANDOFF_TIMING)/flat_%.tsv: $(HANDOFF)/dsp_tile.v $(HANDOFF)/dsp_tile_max.spef scripts/handoff/liberty_flat.tcl
	@mkdir -p $(@D)
	NETLIST=$(HANDOFF)/dsp_tile.v $(HANDOFF_PARASITICS) SDC=$(HANDOFF)/dsp_tile_$(word 1,$(subst _, ,$*)).sdc \
	  CORNER=$(word 2,$(subst _, ,$*)) FIGURES=$(@D)/flat_$*_slewed.tsv INPUT_SLEW_PS=40 OUTPUT_LOAD_FF=20 \
	  $(HANDOFF_FLAT) scripts/handoff/liberty_flat.tcl > $(@D)/flat_$*_slewed.log 2>&1 \
	  || { grep -h "^FAIL\|Error" $(@D)/flat_$*_slewed.log; exit 1; }
	NETLIST=$(HANDOFF)/dsp_tile.v $(HANDOFF_PARASITICS) SDC=$(HANDOFF)/dsp_tile_$(word 1,$(subst _, ,$*)).sdc \
	  CORNER=$(word 2,$(subst _, ,$*)) FIGURES=$@ \
	  $(HANDOFF_FLAT) scripts/handoff/liberty_flat.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { grep -h "^FAIL\|Error" $(@D)/flat_$*.log; exit 1; }

# run-time copies of the kit's sequential Liberty without the condition on the clock-gate arcs,
# under which OpenSTA leaves the registers behind a held scan clock gate untimed
$(HANDOFF_SEQ_LIBERTY)/done: scripts/handoff/icg_liberty.py
	$(HANDOFF_PYTHON) scripts/handoff/icg_liberty.py --out $(@D) \
	  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib)
	touch $@

$(HANDOFF_TIMING)/slack_%.tsv: $(HANDOFF)/dsp_tile.v $(HANDOFF)/dsp_tile_max.spef scripts/handoff/timing_session.tcl \
  $(HANDOFF_SEQ_LIBERTY)/done
	@mkdir -p $(@D)
	SEQ_LIBERTY=$(HANDOFF_SEQ_LIBERTY) NETLIST=$(HANDOFF)/dsp_tile.v $(HANDOFF_PARASITICS) SDC=$(HANDOFF)/dsp_tile_$(word 1,$(subst _, ,$*)).sdc \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FIGURES=$@ \
	  $(HANDOFF_STA) scripts/handoff/timing_session.tcl > $(@D)/slack_$*.log 2>&1 \
	  || { grep -h "^FAIL\|Error" $(@D)/slack_$*.log; exit 1; }

handoff-check-timing: $(LIBERTY_READS) $(SLACK_READS)
	@status=0; \
	for mode in $(HANDOFF_LIB_MODES); do for corner in ss ff; do for point in "" _slewed; do \
	  $(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py --liberty $(HANDOFF)/dsp_tile_$${mode}_$$corner.lib \
	    --flat $(HANDOFF_TIMING)/flat_$${mode}_$$corner$$point.tsv --label "$$mode $$corner$$point" || status=1; \
	done; done; done; \
	$(HANDOFF_PYTHON) scripts/handoff/timing_compare.py --report $(SIGNOFF_REPORT) --figures $(SLACK_READS) \
	  --modes $(HANDOFF_MODES) || status=1; \
	exit $$status

# a read-back on a bad input must fail and print each line of the case's expected.txt:
# $(call timing_expect_failure,LOG,CASE,COMMAND)
define timing_expect_failure
	@mkdir -p $(HANDOFF_TIMING)/bad
	@if $(3) > $(HANDOFF_TIMING)/bad/$(1).log 2>&1; then \
	  echo "handoff-check-timing-bad: $(1) passed on a bad input"; exit 1; fi; \
	test -s $(HANDOFF_TIMING_CASES)/$(2)/expected.txt || { echo "handoff-check-timing-bad: $(2) has no expected.txt"; exit 1; }; \
	while read -r line; do \
	  grep -qF -- "$$line" $(HANDOFF_TIMING)/bad/$(1).log || \
	    { echo "handoff-check-timing-bad: no line with '$$line' in $(HANDOFF_TIMING)/bad/$(1).log"; exit 1; }; \
	done < $(HANDOFF_TIMING_CASES)/$(2)/expected.txt; \
	echo "handoff-check-timing-bad: $(1) fails with $$(grep -c '^FAIL' $(HANDOFF_TIMING)/bad/$(1).log) FAIL lines"
endef

# bad inputs, and sessions whose inputs are missing
handoff-check-timing-bad:
	$(call timing_expect_failure,liberty_arc,liberty_arc,$(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py \
	  --liberty $(HANDOFF_TIMING_CASES)/liberty_arc/model.lib --flat $(HANDOFF_TIMING_CASES)/liberty_arc/flat.tsv --label "func SS")
	$(call timing_expect_failure,timing_slack,timing_slack,$(HANDOFF_PYTHON) scripts/handoff/timing_compare.py \
	  --report $(HANDOFF_TIMING_CASES)/timing_slack/report.json --figures $(HANDOFF_TIMING_CASES)/timing_slack/slack.tsv)
	$(call timing_expect_failure,missing_flat,missing,NETLIST=$(HANDOFF_WORK)/none.v SPEF=$(HANDOFF_WORK)/none.spef \
	  SDC=$(HANDOFF_WORK)/none.sdc CORNER=ss FIGURES=$(HANDOFF_TIMING)/bad/flat.tsv $(HANDOFF_FLAT) scripts/handoff/liberty_flat.tcl)
	$(call timing_expect_failure,missing_slack,missing,NETLIST=$(HANDOFF_WORK)/none.v SPEF=$(HANDOFF_WORK)/none.spef \
	  SDC=$(HANDOFF_WORK)/none.sdc MODE=func CORNER=ss FIGURES=$(HANDOFF_TIMING)/bad/slack.tsv \
	  $(HANDOFF_STA) scripts/handoff/timing_session.tcl)
	$(call timing_expect_failure,missing_report,missing,$(HANDOFF_PYTHON) scripts/handoff/timing_compare.py \
	  --report $(HANDOFF_WORK)/none.json --figures $(HANDOFF_WORK)/none.tsv)

# every read-back, and every read-back on its bad inputs
handoff-check: handoff-check-views handoff-check-timing

handoff-check-bad: handoff-check-views-bad handoff-check-timing-bad
