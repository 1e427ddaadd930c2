BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECKS_NETLIST ?= $(BUILD)/6_final.v
CHECKS_DEF ?= $(BUILD)/6_final.def
# the start of utilization is judged where every cell first has a place, before the tree and hold repair
CHECKS_PLACED_DEF ?= $(BUILD)/3_place.def
CHECKS_SPEF ?= $(BUILD)/6_final.spef
CHECKS_SPEF_FF ?= $(CHECKS_SPEF)
CHECKS_BIST_LOG ?= build/signoff/dsp_tile/bench/run.test=bist_pass.log
CHECKS_CASES = tests/cases/checks
CHECKS = scan_shift xprop_reset sram_margin slvt_share clock_skew bist_cycles chain_lengths chain_file utilization

# SIMULATE and CHECK_LAYOUT, from the tools include, run a four-state simulation of a top and a file list
# and a layout script
CHECK_PYTHON = timeout 1800 python3

.PHONY: checks checks-selftest check-inputs-missing check-clock_skew-ss check-clock_skew-ff chain-file \
  $(addprefix check-,$(CHECKS)) $(addprefix check-,$(addsuffix -bad,$(CHECKS)))

# the chain file is compared by the hand-off check, once the hand-off has written it
checks: $(addprefix check-,$(filter-out chain_file,$(CHECKS)))

checks-selftest: $(addprefix check-,$(addsuffix -bad,$(CHECKS))) check-inputs-missing

# a layout check, whose log keeps the tool's own notes
define checks_layout
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(2) $(CHECK_LAYOUT) scripts/checks/$(1).tcl > $(CHECKS_BUILD)/$(1)/$(3).log 2>&1; status=$$?; \
	  grep -v '^\[INFO\|^read ' $(CHECKS_BUILD)/$(1)/$(3).log; \
	  if [ $$status -eq 124 ]; then echo "FAIL $(1): time-out"; fi; exit $$status
endef

# a check on its bad input must fail and print every line of the case's expected.txt
define checks_expect_failure
	@mkdir -p $(CHECKS_BUILD)/bad
	@if $(3) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; then \
	  echo "check-$(1)-bad: the check passed on a bad input"; exit 1; fi; \
	test -s $(2) || { echo "check-$(1)-bad: $(2) is empty"; exit 1; }; \
	while read -r line; do \
	  grep -qF -- "$$line" $(CHECKS_BUILD)/bad/$(1).log || \
	    { echo "check-$(1)-bad: no line with '$$line' in $(CHECKS_BUILD)/bad/$(1).log"; exit 1; }; \
	done < $(2); \
	echo "check-$(1)-bad: $$(grep -m1 '^FAIL' $(CHECKS_BUILD)/bad/$(1).log)"
endef

# final layout
check-scan_shift:
	$(CHECK_PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/scan_shift \
	  --files $(CHECKS_BUILD)/scan_shift/files.f \
	  --simulator '$(call SIMULATE,scan_shift_tb,$(CHECKS_BUILD)/scan_shift/files.f)'

check-xprop_reset:
	$(CHECK_PYTHON) scripts/checks/xprop_reset.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/xprop_reset \
	  --files $(CHECKS_BUILD)/xprop_reset/files.f \
	  --simulator '$(call SIMULATE,xprop_reset_tb,$(CHECKS_BUILD)/xprop_reset/files.f)'

check-sram_margin:
	$(call checks_layout,sram_margin,DEF=$(CHECKS_DEF) SPEF=$(wildcard $(CHECKS_SPEF)) REPORT=$(CHECKS_BUILD)/sram_margin/margin.tsv,run)

check-slvt_share:
	$(CHECK_PYTHON) scripts/checks/slvt_share.py --netlist $(CHECKS_NETLIST)

check-clock_skew: check-clock_skew-ss check-clock_skew-ff

check-clock_skew-ss:
	$(call checks_layout,clock_skew,CORNER=SS DEF=$(CHECKS_DEF) SPEF=$(wildcard $(CHECKS_SPEF)) REPORT=$(CHECKS_BUILD)/clock_skew/ss.tsv,ss)

check-clock_skew-ff:
	$(call checks_layout,clock_skew,CORNER=FF DEF=$(CHECKS_DEF) SPEF=$(wildcard $(CHECKS_SPEF_FF)) REPORT=$(CHECKS_BUILD)/clock_skew/ff.tsv,ff)

check-bist_cycles:
	$(CHECK_PYTHON) scripts/checks/bist_cycles.py --log $(CHECKS_BIST_LOG)

check-chain_lengths:
	$(CHECK_PYTHON) scripts/checks/chain_lengths.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/chain_lengths

# the chain file of the hand-off against the final netlist, and the rule that writes it
CHECKS_CHAINS ?= $(or $(HANDOFF),build/handoff)/dsp_tile_scan.txt

check-chain_file:
	$(CHECK_PYTHON) scripts/checks/chain_file.py compare --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS)

chain-file:
	$(CHECK_PYTHON) scripts/checks/chain_file.py write --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS)

check-utilization:
	$(call checks_layout,utilization,DEF=$(CHECKS_PLACED_DEF) TOLERANCE_PCT=2,run)

# bad inputs
check-scan_shift-bad:
	$(call checks_expect_failure,scan_shift,$(CHECKS_CASES)/scan_shift/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_CASES)/scan_shift/netlist.v --macros 0 \
	  --out $(CHECKS_BUILD)/bad/scan_shift --files $(CHECKS_BUILD)/bad/scan_shift/files.f \
	  --simulator '$(call SIMULATE,scan_shift_tb,$(CHECKS_BUILD)/bad/scan_shift/files.f)')
	$(call checks_expect_failure,scan_shift_macro,$(CHECKS_CASES)/scan_shift_macro/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_CASES)/scan_shift_macro/netlist.v --macros 1 \
	  --out $(CHECKS_BUILD)/bad/scan_shift_macro --files $(CHECKS_BUILD)/bad/scan_shift_macro/files.f \
	  --simulator '$(call SIMULATE,scan_shift_tb,$(CHECKS_BUILD)/bad/scan_shift_macro/files.f)')

check-xprop_reset-bad:
	$(call checks_expect_failure,xprop_reset,$(CHECKS_CASES)/xprop_reset/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/xprop_reset.py --netlist $(CHECKS_CASES)/xprop_reset/netlist.v \
	  --out $(CHECKS_BUILD)/bad/xprop_reset --files $(CHECKS_BUILD)/bad/xprop_reset/files.f \
	  --simulator '$(call SIMULATE,xprop_reset_tb,$(CHECKS_BUILD)/bad/xprop_reset/files.f)')

check-sram_margin-bad:
	$(call checks_expect_failure,sram_margin,$(CHECKS_CASES)/sram_margin/expected.txt,\
	  DEF=$(CHECKS_CASES)/sram_margin/placed.def SDC=$(CHECKS_CASES)/sram_margin/tight.sdc \
	  REPORT=$(CHECKS_BUILD)/bad/sram_margin.tsv $(CHECK_LAYOUT) scripts/checks/sram_margin.tcl)

check-slvt_share-bad:
	$(call checks_expect_failure,slvt_share,$(CHECKS_CASES)/slvt_share/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/slvt_share.py --netlist $(CHECKS_CASES)/slvt_share/netlist.v)

check-clock_skew-bad:
	$(call checks_expect_failure,clock_skew,$(CHECKS_CASES)/clock_skew/expected.txt,\
	  DEF=$(CHECKS_CASES)/clock_skew/placed.def REPORT=$(CHECKS_BUILD)/bad/clock_skew.tsv \
	  $(CHECK_LAYOUT) scripts/checks/clock_skew.tcl)

check-bist_cycles-bad:
	$(call checks_expect_failure,bist_cycles,$(CHECKS_CASES)/bist_cycles/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/bist_cycles.py --log $(CHECKS_CASES)/bist_cycles/run.log)

check-chain_lengths-bad:
	$(call checks_expect_failure,chain_lengths,$(CHECKS_CASES)/chain_lengths/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/chain_lengths.py --netlist $(CHECKS_CASES)/chain_lengths/netlist.v \
	  --out $(CHECKS_BUILD)/bad/chain_lengths)

check-chain_file-bad:
	$(call checks_expect_failure,chain_file,$(CHECKS_CASES)/chain_file/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/chain_file.py compare --netlist $(CHECKS_CASES)/chain_file/netlist.v \
	  --chains $(CHECKS_CASES)/chain_file/dsp_tile_scan.txt)

check-utilization-bad:
	$(call checks_expect_failure,utilization,$(CHECKS_CASES)/utilization/expected.txt,\
	  DEF=$(CHECKS_CASES)/utilization/placed.def $(CHECK_LAYOUT) scripts/checks/utilization.tcl)

# every check fails when its input is missing
CHECKS_MISSING = $(CHECKS_BUILD)/missing/none
check-inputs-missing:
	$(call checks_expect_failure,missing_netlist,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/chain_lengths.py --netlist $(CHECKS_MISSING).v --out $(CHECKS_BUILD)/missing)
	$(call checks_expect_failure,missing_slvt,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/slvt_share.py --netlist $(CHECKS_MISSING).v)
	$(call checks_expect_failure,missing_scan,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_MISSING).v --out $(CHECKS_BUILD)/missing)
	$(call checks_expect_failure,missing_chain_netlist,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/chain_file.py compare --netlist $(CHECKS_MISSING).v \
	  --chains $(CHECKS_CASES)/chain_file/dsp_tile_scan.txt)
	$(call checks_expect_failure,missing_chains,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/chain_file.py compare --netlist $(CHECKS_CASES)/chain_file/netlist.v \
	  --chains $(CHECKS_MISSING).txt)
	$(call checks_expect_failure,missing_xprop,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/xprop_reset.py --netlist $(CHECKS_MISSING).v --out $(CHECKS_BUILD)/missing)
	$(call checks_expect_failure,missing_log,$(CHECKS_CASES)/missing/expected.txt,\
	  $(CHECK_PYTHON) scripts/checks/bist_cycles.py --log $(CHECKS_MISSING).log)
	$(call checks_expect_failure,missing_margin,$(CHECKS_CASES)/missing/expected.txt,\
	  DEF=$(CHECKS_MISSING).def $(CHECK_LAYOUT) scripts/checks/sram_margin.tcl)
	$(call checks_expect_failure,missing_skew,$(CHECKS_CASES)/missing/expected.txt,\
	  DEF=$(CHECKS_MISSING).def $(CHECK_LAYOUT) scripts/checks/clock_skew.tcl)
	$(call checks_expect_failure,missing_utilization,$(CHECKS_CASES)/missing/expected.txt,\
	  DEF=$(CHECKS_MISSING).def $(CHECK_LAYOUT) scripts/checks/utilization.tcl)

