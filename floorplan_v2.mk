# release 2.0 floorplan check: the band density up to the north row, the cache pair under the third
# north pair and the hot-set regions, on top of the 1.0 targets
V2_BUILD ?= build/v2
V2_FLOORPLAN_LOGS = build/floorplan-v2
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits signoff/dsp_tile.limits.toml \
  --lef $(PLATFORM)/lef
V2_FLOORPLAN_OPTIONS = --whole-band --cache-under-pair 2 --regions
BAND_TOP_CASE = tests/cases/floorplan_band_top
REGIONS_CASE = tests/cases/floorplan_regions

.PHONY: v2-check-floorplan v2-check-floorplan-bad

v2-check-floorplan: $(V2_BUILD)/3_place.odb
	@mkdir -p $(V2_FLOORPLAN_LOGS)
	$(FLOORPLAN_CHECK) --def $(V2_BUILD)/3_place.def --global-def $(V2_BUILD)/3_1_global.def $(V2_FLOORPLAN_OPTIONS) \
	  > $(V2_FLOORPLAN_LOGS)/check_floorplan_v2.log 2>&1; status=$$?; cat $(V2_FLOORPLAN_LOGS)/check_floorplan_v2.log; exit $$status

# a check on its bad input must fail and print every line of the case's expected.txt
define floorplan_expect_failure
	@mkdir -p $(V2_FLOORPLAN_LOGS)
	@if $(2) > $(V2_FLOORPLAN_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): the check passed on a bad input"; exit 1; fi; \
	test -s $(3) || { echo "$(1): $(3) is empty"; exit 1; }; \
	while read -r line; do \
	  grep -qF -- "$$line" $(V2_FLOORPLAN_LOGS)/$(1).log || \
	    { echo "$(1): no line with '$$line' in $(V2_FLOORPLAN_LOGS)/$(1).log"; exit 1; }; \
	done < $(3); \
	echo "$(1): $$(grep -m1 '^FAIL  band density\|^FAIL  region' $(V2_FLOORPLAN_LOGS)/$(1).log)"
endef

# the band-top case fails with the whole band and passes the band density on the 1.0 bins, which end
# 7 um short of the north row
v2-check-floorplan-bad:
	$(call floorplan_expect_failure,floorplan_band_top,$(FLOORPLAN_CHECK) --def $(BAND_TOP_CASE)/placed.def \
	  --whole-band --cache-under-pair 2,$(BAND_TOP_CASE)/expected.txt)
	@$(FLOORPLAN_CHECK) --def $(BAND_TOP_CASE)/placed.def > $(V2_FLOORPLAN_LOGS)/floorplan_band_top_1.0.log 2>&1 || true
	@grep -qxF -f $(BAND_TOP_CASE)/expected_1.0.txt $(V2_FLOORPLAN_LOGS)/floorplan_band_top_1.0.log || \
	  { echo "floorplan_band_top: no line of $(BAND_TOP_CASE)/expected_1.0.txt in $(V2_FLOORPLAN_LOGS)/floorplan_band_top_1.0.log"; exit 1; }
	@echo "floorplan_band_top on the 1.0 bins: $$(cat $(BAND_TOP_CASE)/expected_1.0.txt)"
	$(call floorplan_expect_failure,floorplan_regions,$(FLOORPLAN_CHECK) --def $(REGIONS_CASE)/placed.def \
	  $(V2_FLOORPLAN_OPTIONS),$(REGIONS_CASE)/expected.txt)
