# functional ECO on the routed release 1.0 database: the patch in eco/ applied to a copy of the
# tree, the patched RTL synthesized, its changed cones brought into the 1.0 final database, routed
# incrementally and finished as 1.0 was
ECO_BUILD = build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCH = eco/run_bist_interlock.patch
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL))
ECO_SOURCES = $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv tb/pending model/*.py tests/cases/README.rst)) design.json

.PHONY: eco-tree eco-synth eco-plan eco-layout eco-finish eco-equiv eco-bench eco-bench-release-1.0 eco-ci eco-frozen

# the patched copy, with a design description whose paths lead into it. The bench reads its cases
# from the project's tests/cases, which holds the new run's outcomes too, and the copy's cases are
# only there for the patched generator's check.
$(ECO_BUILD)/tree.inputs: $(ECO_PATCH) $(ECO_SOURCES) scripts/eco/design_json.py FORCE
	$(hash_inputs)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/tree.inputs
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests design.json $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH)
	python3 scripts/eco/design_json.py --tree $(ECO_TREE) --out $@

eco-tree: $(ECO_BUILD)/design.json

# synthesis of the patched RTL by the release script and settings
$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/design.json tools/synth.tcl $(CONSTRAINTS) FORCE
	@mkdir -p $(@D)
	@{ echo "REG_ENTRIES=$(REG_ENTRIES)"; sha256sum $(ECO_RTL) tools/synth.tcl $(CONSTRAINTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_OUT=$(@D) THREADS=4 REG_ENTRIES=$(REG_ENTRIES) SDC=constraints/func.sdc RTL="$(ECO_RTL)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

eco-synth: $(ECO_BUILD)/synth/synth.v

# the points whose function the patch changes, found by comparing the two synthesized netlists
# (ECO_POINTS in tools/eco.mk), and the cells, connections and dead logic of the change
$(ECO_BUILD)/plan.inputs: $(ECO_BUILD)/points/report.json $(BUILD)/6_final.odb scripts/eco/plan.py scripts/eco/netlist.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_BUILD)/points/report.json $(BUILD)/6_final.v $(ECO_BUILD)/synth/synth.v \
	  scripts/eco/plan.py scripts/eco/netlist.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/plan/edit.tcl: $(ECO_BUILD)/plan.inputs
	@mkdir -p $(@D)
	python3 scripts/eco/plan.py --start $(BUILD)/6_final.v --new $(ECO_BUILD)/synth/synth.v \
	  --points $(ECO_BUILD)/points/report.json --platform $(PLATFORM) \
	  --tcl $@ --plan $(@D)/plan.json --nets $(@D)/nets.txt

eco-plan: $(ECO_BUILD)/plan/edit.tcl

# the change on the routed 1.0 database: new cells in free sites with every start cell in place,
# electrical repair on the new nets, and the touched nets routed again
$(ECO_BUILD)/eco.inputs: $(ECO_BUILD)/plan/edit.tcl $(BUILD)/6_final.odb flow/settings.tcl flow/eco_patch.tcl $(MODE_CONSTRAINTS) FORCE
	$(hash_inputs)

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/eco.inputs
	BUILD=$(ECO_BUILD) START=$(BUILD)/6_final.odb EDIT=$(ECO_BUILD)/plan/edit.tcl REWIRED=$(ECO_BUILD)/plan/nets.txt \
	  REPORT_DIR=$(ECO_BUILD) SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	  $(LAYOUT) flow/eco_patch.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing\|^repair:" $(ECO_BUILD)/eco.log

eco-layout: $(ECO_BUILD)/5_eco.odb

# fill, final database, netlist, parasitics and GDS, by the release's finishing script
$(ECO_BUILD)/finish.inputs: $(ECO_BUILD)/5_eco.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py $(CONSTRAINTS) FORCE
	$(hash_inputs)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/finish.inputs
	BUILD=$(ECO_BUILD) ROUTED=$(ECO_BUILD)/5_eco.odb SDC=constraints/func.sdc \
	  $(LAYOUT) flow/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	grep -h "^timing\|^electrical:\|^merge:" $(ECO_BUILD)/finish.log

eco-finish: $(ECO_BUILD)/6_final.odb

# the frozen check's list of start cells that the ECO removes, from the plan
signoff/dsp_tile_eco_frozen.toml: $(ECO_BUILD)/plan/edit.tcl scripts/eco/frozen_toml.py
	python3 scripts/eco/frozen_toml.py --plan $(ECO_BUILD)/plan/plan.json --start $(BUILD)/6_final.def --out $@

# the committed list against the one that the plan gives now
eco-frozen: $(ECO_BUILD)/plan/edit.tcl
	python3 scripts/eco/frozen_toml.py --plan $(ECO_BUILD)/plan/plan.json --start $(BUILD)/6_final.def \
	  --out $(ECO_BUILD)/dsp_tile_eco_frozen.toml
	diff signoff/dsp_tile_eco_frozen.toml $(ECO_BUILD)/dsp_tile_eco_frozen.toml

# the patched bench runs from the patched copy, as sign-off's ECO configuration runs them
eco-bench: $(ECO_BUILD)/design.json
	signoff run signoff/dsp_tile_eco.toml --only lock,design,bench -j 4 --out build/signoff/eco-ci

# the new run on the release 1.0 RTL must fail, at the offsets where 1.0 lets the core and BIST
# start together or drops the RUN
ECO_OLD = $(ECO_BUILD)/release-1.0
eco-bench-release-1.0: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_OLD)
	python3 -c "import json; d = json.load(open('$(ECO_BUILD)/design.json')); \
	  print('\n'.join([f.replace('$(ECO_TREE)/', '') for f in d['files']] + d['bench']['files']))" > $(ECO_OLD)/files.f
	@if $(call BENCH_SIM,tb,$(ECO_OLD)/files.f) +test=start_meet +period_ns=1.25 > $(ECO_OLD)/start_meet.log 2>&1; then \
	  echo "eco-bench-release-1.0: the new run passed on the release 1.0 RTL"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(ECO_OLD)/start_meet.log || \
	    { echo "eco-bench-release-1.0: no line with '$$line' in $(ECO_OLD)/start_meet.log"; exit 1; }; \
	done < tests/cases/start_meet_release_1.0/expected.txt
	@echo "eco-bench-release-1.0: the new run fails on the release 1.0 RTL with $$(grep -c 'FAIL' $(ECO_OLD)/start_meet.log) FAIL lines"

eco-ci: eco-bench eco-bench-release-1.0 eco-model-check eco-unit-benches eco-mutants eco-mutants-bad

# hand-made mutants of the new logic, each of which the new run must catch, and a change that no
# test can catch, on which the check must fail
ECO_MUTANTS = python3 scripts/eco/mutants.py --design $(ECO_BUILD)/design.json --tree $(ECO_TREE) \
  --simulator '$(call BENCH_SIM,tb,FILES.f)'
.PHONY: eco-mutants eco-mutants-bad
eco-mutants: $(ECO_BUILD)/design.json
	$(ECO_MUTANTS) --mutants tests/cases/eco_mutants/mutants.txt --out $(ECO_BUILD)/mutants

eco-mutants-bad: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/mutants_bad
	@if $(ECO_MUTANTS) --mutants tests/cases/eco_mutants/harmless.txt --out $(ECO_BUILD)/mutants_bad \
	  > $(ECO_BUILD)/mutants_bad/run.log 2>&1; then echo "eco-mutants-bad: the check passed on a harmless change"; exit 1; fi
	@grep -qF -f tests/cases/eco_mutants/expected.txt $(ECO_BUILD)/mutants_bad/run.log || \
	  { echo "eco-mutants-bad: no line of tests/cases/eco_mutants/expected.txt in $(ECO_BUILD)/mutants_bad/run.log"; exit 1; }
	@echo "eco-mutants-bad: $$(grep -m1 '^FAIL' $(ECO_BUILD)/mutants_bad/run.log)"

# the unit benches on the patched copy
ECO_UNIT = $(ECO_BUILD)/unit
.PHONY: eco-unit-benches
eco-unit-benches: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_UNIT)
	@for unit in pe seq mem; do \
	  case $$unit in pe) files="$(PE_UNIT)" ;; seq) files="$(SEQ_UNIT)" ;; mem) files="$(MEM_UNIT)" ;; esac; \
	  printf '$(ECO_TREE)/%s\n' $$files > $(ECO_UNIT)/$$unit.f; \
	  $(call BENCH_SIM,$${unit}_unit_tb,$(ECO_UNIT)/$$unit.f) > $(ECO_UNIT)/$$unit.log 2>&1 || \
	    { tail -20 $(ECO_UNIT)/$$unit.log; exit 1; }; \
	  echo "$$unit: $$(grep -i pass $(ECO_UNIT)/$$unit.log | tail -1)"; \
	done

# the reference model of the patched copy and its cases
.PHONY: eco-model-check
eco-model-check: $(ECO_BUILD)/design.json
	cd $(ECO_TREE) && python3 -m pytest -p no:cacheprovider -q model
	python3 $(ECO_TREE)/model/gen_cases.py --check

# the list of what the ECO changed, for the run record
ECO_CHANGES = runs/2026-12-21-eco-changes.txt
.PHONY: eco-changes
eco-changes: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco/changes.py --plan $(ECO_BUILD)/plan/plan.json --reports $(ECO_BUILD) \
	  --start-def $(BUILD)/6_final.def --final-def $(ECO_BUILD)/6_final.def --out $(ECO_CHANGES)

# picture of the ECO layout with the new cells marked
.PHONY: image-eco
image-eco: $(ECO_BUILD)/6_final.odb
	mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) scripts/eco/picture_eco.py --gds $(ECO_BUILD)/6_final.gds --def $(ECO_BUILD)/6_final.def \
	  --lef-dir $(PLATFORM)/lef --cells $(ECO_BUILD)/cells_added.txt --out doc/images/dsp_tile_eco.png
