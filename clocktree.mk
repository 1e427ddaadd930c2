# release 2.1: the clock tree measured, and hold cells counted by the endpoints they serve, before
# the tree is changed
CLOCKTREE_DEF ?= build/v22/6_final.def
CLOCKTREE_POWER ?= build/signoff/dsp_tile_v22/power/instances.tsv
CLOCKTREE_OUT ?= build/v22/clocktree
CLOCKTREE_CASES = tests/cases/clocktree
CLOCKTREE_PYTHON = timeout 1800 python3
CLOCKTREE_MEASURE = $(CLOCKTREE_PYTHON) scripts/clocktree/measure.py --lef-dir $(PLATFORM)/lef
CLOCKTREE_HOLD = $(CLOCKTREE_PYTHON) scripts/clocktree/hold_cells.py --lef-dir $(PLATFORM)/lef

.PHONY: clock-tree-report hold-cells-report clocktree-bad

# layouts are never rebuilt from here
define clocktree_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL clock tree: $$file is missing"; exit 1; }; done
endef

# name, command, expected lines; the command must pass
define clocktree_expect_pass
	@mkdir -p $(CLOCKTREE_OUT)/cases
	@$(2) > $(CLOCKTREE_OUT)/cases/$(1).log 2>&1 || { cat $(CLOCKTREE_OUT)/cases/$(1).log; echo "$(1): the check fails on a good input"; exit 1; }
	@test -s $(3) || { echo "$(1): $(3) is empty"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(CLOCKTREE_OUT)/cases/$(1).log || { echo "$(1): no line with '$$line' in $(CLOCKTREE_OUT)/cases/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "$(1): passes with the $$(wc -l < $(3)) expected lines"
endef

# name, command, expected lines; the command must fail
define clocktree_expect_failure
	@mkdir -p $(CLOCKTREE_OUT)/cases
	@if $(2) > $(CLOCKTREE_OUT)/cases/$(1).log 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; fi
	@test -s $(3) || { echo "$(1): $(3) is empty"; exit 1; }
	@while read -r line; do \
	  grep -qF -- "$$line" $(CLOCKTREE_OUT)/cases/$(1).log || { echo "$(1): no line with '$$line' in $(CLOCKTREE_OUT)/cases/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "$(1): fails with $$(grep -c '^FAIL' $(CLOCKTREE_OUT)/cases/$(1).log) FAIL lines"
endef

clock-tree-report:
	$(call clocktree_inputs,$(CLOCKTREE_DEF) $(CLOCKTREE_POWER))
	@mkdir -p $(CLOCKTREE_OUT)
	$(CLOCKTREE_MEASURE) --def $(CLOCKTREE_DEF) --power $(CLOCKTREE_POWER) --out $(CLOCKTREE_OUT)

hold-cells-report:
	$(call clocktree_inputs,$(CLOCKTREE_DEF))
	@mkdir -p $(CLOCKTREE_OUT)
	$(CLOCKTREE_HOLD) --def $(CLOCKTREE_DEF) --out $(CLOCKTREE_OUT)/hold_cells.txt

# the cases, for CI
clocktree-bad:
	$(call clocktree_expect_pass,clocktree-good,$(CLOCKTREE_MEASURE) --def $(CLOCKTREE_CASES)/good/dsp_tile.def \
	  --power $(CLOCKTREE_CASES)/instances.tsv --out $(CLOCKTREE_OUT)/cases/good,$(CLOCKTREE_CASES)/good/expected.txt)
	$(call clocktree_expect_pass,hold-cells-good,$(CLOCKTREE_HOLD) --def $(CLOCKTREE_CASES)/good/dsp_tile.def \
	  --out $(CLOCKTREE_OUT)/cases/good/hold_cells.txt,$(CLOCKTREE_CASES)/good/expected_hold.txt)
	$(call clocktree_expect_failure,clocktree-unparsed,$(CLOCKTREE_MEASURE) --def $(CLOCKTREE_CASES)/unparsed/dsp_tile.def \
	  --power $(CLOCKTREE_CASES)/instances.tsv --out $(CLOCKTREE_OUT)/cases/unparsed,$(CLOCKTREE_CASES)/unparsed/expected.txt)
	$(call clocktree_expect_failure,hold-cells-unparsed,$(CLOCKTREE_HOLD) --def $(CLOCKTREE_CASES)/unparsed/dsp_tile.def \
	  --out $(CLOCKTREE_OUT)/cases/unparsed/hold_cells.txt,$(CLOCKTREE_CASES)/unparsed/expected_hold.txt)
	$(call clocktree_expect_failure,clocktree-orphan,$(CLOCKTREE_MEASURE) --def $(CLOCKTREE_CASES)/orphan/dsp_tile.def \
	  --power $(CLOCKTREE_CASES)/instances.tsv --out $(CLOCKTREE_OUT)/cases/orphan,$(CLOCKTREE_CASES)/orphan/expected.txt)
	$(call clocktree_expect_failure,clocktree-missing,$(CLOCKTREE_MEASURE) --def $(CLOCKTREE_CASES)/good/dsp_tile.def \
	  --power $(CLOCKTREE_CASES)/missing/instances.tsv --out $(CLOCKTREE_OUT)/cases/missing,$(CLOCKTREE_CASES)/missing/expected.txt)
