# release 2.0: the hot-spot bars on the PE power near the keep-out square. Bar 1 wants each PE's
# peak bin against the square, bar 2 a share of each PE's power within the radius of its centre.
V2_BUILD ?= build/v2
HOTSPOT_V2_POWER ?= build/signoff/dsp_tile_v2/power/instances.tsv
HOTSPOT_BARS ?= flow/v2/hotspot.tcl
HOTSPOT_TRIAL_POWER ?= $(V2_BUILD)/trial_power/instances.tsv
HOTSPOT_REL12_DEF ?= build/window/6_final.def
HOTSPOT_REL12_POWER ?= build/signoff/dsp_tile_window/power/instances.tsv
HOTSPOT_DEV ?= build/hotspot-checks
HOTSPOT_CASES = tests/cases/hotspot_bars
HOTSPOT_BARS_RUN = $(WINDOW_PYTHON) scripts/hotspot/bars.py --settings flow/settings.tcl --lef-dir $(PLATFORM)/lef

.PHONY: hotspot-bars hotspot-bars-trial hotspot-bars-release-1.2 hotspot-bars-bad

# layouts are never rebuilt from here
define hotspot_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL hotspot bars: $$file is missing"; exit 1; }; done
endef

define hotspot_expect_failure
	@mkdir -p $(HOTSPOT_DEV)/bad
	@if $(2) > $(HOTSPOT_DEV)/bad/$(1).log 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; fi
	@test -s $(3) || { echo "$(1): $(3) is empty"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(HOTSPOT_DEV)/bad/$(1).log || { echo "$(1): no line with '$$line' in $(HOTSPOT_DEV)/bad/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "$(1): fails with $$(grep -c '^FAIL' $(HOTSPOT_DEV)/bad/$(1).log) FAIL lines"
endef

define hotspot_expect_pass
	@mkdir -p $(HOTSPOT_DEV)/bad
	@$(2) > $(HOTSPOT_DEV)/bad/$(1).log 2>&1 || { cat $(HOTSPOT_DEV)/bad/$(1).log; echo "$(1): the case fails"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(HOTSPOT_DEV)/bad/$(1).log || { echo "$(1): no line with '$$line' in $(HOTSPOT_DEV)/bad/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "$(1): passes"
endef

hotspot-bars:
	$(call hotspot_inputs,$(V2_BUILD)/6_final.def $(HOTSPOT_V2_POWER) $(HOTSPOT_BARS))
	@mkdir -p $(V2_BUILD)/hotspot doc/images
	$(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_BARS) --power $(HOTSPOT_V2_POWER) --def $(V2_BUILD)/6_final.def \
	  --out $(V2_BUILD)/hotspot/bars.txt --image doc/images/dsp_tile_hotspot_v2.png

# power of the placed trial, so an estimate: the share is reported whatever the bar
hotspot-bars-trial:
	$(call hotspot_inputs,$(V2_BUILD)/3_place.def $(HOTSPOT_TRIAL_POWER) $(HOTSPOT_BARS))
	@mkdir -p $(V2_BUILD)/hotspot
	$(HOTSPOT_BARS_RUN) --estimate --bars $(HOTSPOT_BARS) --power $(HOTSPOT_TRIAL_POWER) --def $(V2_BUILD)/3_place.def \
	  --out $(V2_BUILD)/hotspot/trial_bars.txt --image $(V2_BUILD)/hotspot/trial_bars.png

# release 1.2's layout must miss the bars
hotspot-bars-release-1.2:
	$(call hotspot_inputs,$(HOTSPOT_REL12_DEF) $(HOTSPOT_REL12_POWER) $(HOTSPOT_BARS))
	@mkdir -p $(HOTSPOT_DEV)/release_1.2
	$(call hotspot_expect_failure,hotspot-bars-release-1.2,$(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_BARS) \
	  --power $(HOTSPOT_REL12_POWER) --def $(HOTSPOT_REL12_DEF) --out $(HOTSPOT_DEV)/release_1.2/bars.txt \
	  --image $(HOTSPOT_DEV)/release_1.2/bars.png,tests/cases/hotspot_bars_release_1.2/expected.txt)

# the cases, for CI
HOTSPOT_CASE_RUN = $(HOTSPOT_BARS_RUN) --bars $(HOTSPOT_CASES)/bars.tcl

hotspot-bars-bad:
	$(call hotspot_expect_pass,hotspot-bars-corners,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/instances.tsv \
	  --def $(HOTSPOT_CASES)/corners/dsp_tile.def --out $(HOTSPOT_DEV)/bad/corners.txt --image $(HOTSPOT_DEV)/bad/corners.png,\
	  $(HOTSPOT_CASES)/corners/expected.txt)
	$(call hotspot_expect_failure,hotspot-bars-west,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/instances.tsv \
	  --def $(HOTSPOT_CASES)/west/dsp_tile.def --out $(HOTSPOT_DEV)/bad/west.txt --image $(HOTSPOT_DEV)/bad/west.png,\
	  $(HOTSPOT_CASES)/west/expected.txt)
	$(call hotspot_expect_failure,hotspot-bars-missing,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/missing/instances.tsv \
	  --def $(HOTSPOT_CASES)/corners/dsp_tile.def --out $(HOTSPOT_DEV)/bad/missing.txt --image $(HOTSPOT_DEV)/bad/missing.png,\
	  $(HOTSPOT_CASES)/missing/expected.txt)

	$(call hotspot_expect_failure,hotspot-bars-clock,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/instances.tsv \
	  --def $(HOTSPOT_CASES)/clock/dsp_tile.def --out $(HOTSPOT_DEV)/bad/clock.txt --image $(HOTSPOT_DEV)/bad/clock.png,\
	  $(HOTSPOT_CASES)/clock/expected.txt)
	$(call hotspot_expect_pass,hotspot-bars-shared,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/instances.tsv \
	  --def $(HOTSPOT_CASES)/shared/dsp_tile.def --out $(HOTSPOT_DEV)/bad/shared.txt --image $(HOTSPOT_DEV)/bad/shared.png,\
	  $(HOTSPOT_CASES)/shared/expected.txt)
	$(call hotspot_expect_failure,hotspot-bars-nets,$(HOTSPOT_CASE_RUN) --power $(HOTSPOT_CASES)/instances.tsv \
	  --def $(HOTSPOT_CASES)/nets/dsp_tile.def --out $(HOTSPOT_DEV)/bad/nets.txt --image $(HOTSPOT_DEV)/bad/nets.png,\
	  $(HOTSPOT_CASES)/nets/expected.txt)
