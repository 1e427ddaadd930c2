# standard-cell power and cells as placed against flow/v21/power_area.tcl, on the 2.4 layout
POWER_AREA_DEF ?= build/v22/6_final.def
POWER_AREA_POWER ?= build/signoff/dsp_tile_v22/power/instances.tsv
POWER_AREA_OUT ?= build/v22/power_area
POWER_AREA_BARS ?= flow/v21/power_area.tcl
POWER_AREA_V2_DEF ?= build/v2/6_final.def
POWER_AREA_V2_POWER ?= build/signoff/dsp_tile_v2/power/instances.tsv
POWER_AREA_DEV ?= build/power-area-checks
POWER_AREA_CASES = tests/cases/power_area
POWER_AREA_RUN = $(WINDOW_PYTHON) scripts/power_area/check.py --lef-dir $(PLATFORM)/lef

.PHONY: power-area power-area-release-2.0 power-area-bad

# layouts are never rebuilt from here
define power_area_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL power-area check: $$file is missing"; exit 1; }; done
endef

# name, exit status, command, expected lines
define power_area_expect
	@mkdir -p $(POWER_AREA_DEV)/bad
	@$(3) > $(POWER_AREA_DEV)/bad/$(1).log 2>&1; status=$$?; \
	  test $$status -eq $(2) || { cat $(POWER_AREA_DEV)/bad/$(1).log; echo "$(1): exit status $$status, not $(2)"; exit 1; }
	@test -s $(4) || { echo "$(1): $(4) is empty"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(POWER_AREA_DEV)/bad/$(1).log || { echo "$(1): no line with '$$line' in $(POWER_AREA_DEV)/bad/$(1).log"; exit 1; }; \
	done < $(4)
	@echo "$(1): exit status $(2) with the lines of $(4)"
endef

power-area:
	$(call power_area_inputs,$(POWER_AREA_DEF) $(POWER_AREA_POWER) $(POWER_AREA_BARS))
	@mkdir -p $(POWER_AREA_OUT)
	$(POWER_AREA_RUN) --bars $(POWER_AREA_BARS) --power $(POWER_AREA_POWER) --def $(POWER_AREA_DEF) \
	  --out $(POWER_AREA_OUT)/report.txt --name "release 2.4"

# release 2.0 must miss both main bars
power-area-release-2.0:
	$(call power_area_inputs,$(POWER_AREA_V2_DEF) $(POWER_AREA_V2_POWER) $(POWER_AREA_BARS))
	$(call power_area_expect,power-area-release-2.0,1,$(POWER_AREA_RUN) --bars $(POWER_AREA_BARS) \
	  --power $(POWER_AREA_V2_POWER) --def $(POWER_AREA_V2_DEF) --out $(POWER_AREA_DEV)/release_2.0.txt \
	  --name "release 2.0",tests/cases/power_area_release_2.0/expected.txt)

# the cases, for CI: a case folder holds only the inputs that differ from the passing tile
power_area_input = $(firstword $(wildcard $(POWER_AREA_CASES)/$(1)/$(2)) $(POWER_AREA_CASES)/$(2))
power_area_case = $(call power_area_expect,power-area-$(subst _,-,$(1)),$(2),$(POWER_AREA_RUN) \
  --bars $(call power_area_input,$(1),bars.tcl) --power $(call power_area_input,$(1),instances.tsv) \
  --def $(call power_area_input,$(1),dsp_tile.def) --out $(POWER_AREA_DEV)/bad/$(1).txt,$(POWER_AREA_CASES)/$(1)/expected.txt)

power-area-bad:
	$(call power_area_case,pass,0)
	$(call power_area_case,over_power,1)
	$(call power_area_case,over_cells,1)
	$(call power_area_case,missing_instance,2)
	$(call power_area_case,unparsed,2)
	$(call power_area_case,no_setting,2)
	$(call power_area_case,unclassified,2)
	$(call power_area_case,unrouted,2)
