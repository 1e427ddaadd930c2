# FIR power of each instance of a placed design, an estimate for the 2.0 floorplan trial
V2_BUILD ?= build/v2
TRIAL_BUILD ?= $(V2_BUILD)
TRIAL_OUT ?= $(V2_BUILD)/trial_power
TRIAL_DESIGN ?= $(ECO_BUILD)/design.json
TRIAL_SIM = $(TRIAL_OUT)/sim
TRIAL_CASE = tests/cases/trial_power

# BENCH_SIM brings the sequential cells' model itself
TRIAL_STDCELL = $(PLATFORM)/verilog/stdcell
TRIAL_CELL_MODELS = $(filter-out $(ICG_MODEL),$(wildcard $(TRIAL_STDCELL)/asap7sc7p5t_*.v)) $(TRIAL_STDCELL)/empty.v

.PHONY: v2-trial-power v2-trial-power-bad

v2-trial-power: $(TRIAL_OUT)/instances.tsv

# the bench of the RTL that the netlist is synthesized from, on the netlist that placement writes
# beside its database
$(TRIAL_SIM)/fir.vcd: $(TRIAL_BUILD)/3_place.odb $(TRIAL_DESIGN) scripts/hotspot/trial_activity.py \
  scripts/hotspot/trial_window.sv
	@mkdir -p $(@D)
	python3 scripts/hotspot/trial_activity.py --netlist $(TRIAL_BUILD)/3_place.v --design $(TRIAL_DESIGN) \
	  --cell-models $(TRIAL_CELL_MODELS) --window scripts/hotspot/trial_window.sv --out $(@D) \
	  --simulator '$(call BENCH_SIM,tb,$(@D)/files.f)' > $(@D)/activity.log 2>&1 || { cat $(@D)/activity.log; exit 1; }
	cat $(@D)/activity.log

$(TRIAL_OUT)/instances.tsv: $(TRIAL_SIM)/fir.vcd $(TRIAL_BUILD)/3_place.odb flow/v2/trial_power.tcl \
  scripts/hotspot/trial_note.py $(CONSTRAINTS)
	DATABASE=$(TRIAL_BUILD)/3_place.odb SDC=constraints/func.sdc VCD=$(TRIAL_SIM)/fir.vcd \
	  VCD_WINDOW="$$(cat $(TRIAL_SIM)/window.txt)" TABLE=$@ \
	  $(CHECK_LAYOUT) flow/v2/trial_power.tcl > $(TRIAL_OUT)/power.log 2>&1 || \
	  { grep -h "^FAIL\|Error" $(TRIAL_OUT)/power.log; exit 1; }
	grep -h "^trial_power:" $(TRIAL_OUT)/power.log
	python3 scripts/hotspot/trial_note.py --table $@ --def $(TRIAL_BUILD)/3_place.def --database $(TRIAL_BUILD)/3_place.odb \
	  --netlist $(TRIAL_BUILD)/3_place.v --power-log $(TRIAL_OUT)/power.log --sim-log $(TRIAL_SIM)/activity.log \
	  --out $(TRIAL_OUT)/NOTE.rst

# the power run must fail on a missing dump, an empty one and one of the clock alone
v2-trial-power-bad: $(TRIAL_BUILD)/3_place.odb
	@mkdir -p $(TRIAL_OUT)/bad
	@test -s $(TRIAL_CASE)/expected.txt || { echo "v2-trial-power-bad: $(TRIAL_CASE)/expected.txt is empty"; exit 1; }
	@rm -f $(TRIAL_OUT)/bad/run.log
	@for dump in none empty clock_only; do \
	  if DATABASE=$< VCD=$(TRIAL_CASE)/$$dump.vcd VCD_WINDOW="0 2500" TABLE=$(TRIAL_OUT)/bad/instances.tsv \
	    $(CHECK_LAYOUT) flow/v2/trial_power.tcl >> $(TRIAL_OUT)/bad/run.log 2>&1; then \
	    echo "v2-trial-power-bad: the power run passed on $(TRIAL_CASE)/$$dump.vcd"; exit 1; fi; \
	done
	@while read -r line; do \
	  grep -qF -- "$$line" $(TRIAL_OUT)/bad/run.log || \
	    { echo "v2-trial-power-bad: no line with '$$line' in $(TRIAL_OUT)/bad/run.log"; exit 1; }; \
	done < $(TRIAL_CASE)/expected.txt
	@grep "^FAIL" $(TRIAL_OUT)/bad/run.log | sed 's/^/v2-trial-power-bad: /'
