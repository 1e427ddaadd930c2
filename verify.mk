# reference model, its tests and the committed cases
.PHONY: model-check bench-ci fir-regs8

model-check:
	python3 -m pytest -p no:cacheprovider -q model
	python3 model/gen_cases.py --check

# lock, design description, bench, coverage and mutants of the sign-off command, on the RTL
bench-ci:
	signoff run signoff/dsp_tile_v22.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# hand-made mutants of the RUN against BIST start interlock, each of which the start_meet run must
# catch, and a change that no test can catch, on which the check must fail
START_MEET_MUTANTS = python3 scripts/eco/mutants.py --design design.json --tree . --simulator '$(call BENCH_SIM,tb,FILES.f)'
START_MEET_OUT = build/start-meet-mutants

.PHONY: start-meet-mutants start-meet-mutants-bad
start-meet-mutants:
	$(START_MEET_MUTANTS) --mutants tests/cases/eco_mutants/mutants.txt --out $(START_MEET_OUT)

start-meet-mutants-bad:
	@mkdir -p $(START_MEET_OUT)-bad
	@if $(START_MEET_MUTANTS) --mutants tests/cases/eco_mutants/harmless.txt --out $(START_MEET_OUT)-bad \
	  > $(START_MEET_OUT)-bad/run.log 2>&1; then echo "start-meet-mutants-bad: the check passed on a harmless change"; exit 1; fi
	@grep -qF -f tests/cases/eco_mutants/expected.txt $(START_MEET_OUT)-bad/run.log || \
	  { echo "start-meet-mutants-bad: no line of tests/cases/eco_mutants/expected.txt in $(START_MEET_OUT)-bad/run.log"; exit 1; }
	@echo "start-meet-mutants-bad: $$(grep -m1 '^FAIL' $(START_MEET_OUT)-bad/run.log)"

# the FIR workload on a copy of the RTL built with REG_ENTRIES = 8, outside the sign-off bench
REGS8 = build/regs8

fir-regs8:
	rm -rf $(REGS8) && mkdir -p $(REGS8)/rtl
	cp rtl/*.sv $(REGS8)/rtl/
	sed -i 's/parameter int REG_ENTRIES = 16/parameter int REG_ENTRIES = 8/' $(REGS8)/rtl/dsp_tile.sv
	grep -q "parameter int REG_ENTRIES = 8" $(REGS8)/rtl/dsp_tile.sv
	python3 -c "import json; d = json.load(open('design.json')); \
	  print('\n'.join([f.replace('rtl/', '$(REGS8)/rtl/') for f in d['files']] + d['bench']['files']))" > $(REGS8)/files.f
	$(call BENCH_SIM,tb,$(REGS8)/files.f) +test=fir +period_ns=1.25 > $(REGS8)/fir.log 2>&1 || { tail -20 $(REGS8)/fir.log; exit 1; }
	grep -q "REG_ENTRIES = 8" $(REGS8)/fir.log
	grep "FIGURE fir_macs_per_cycle" $(REGS8)/fir.log
	tail -1 $(REGS8)/fir.log | grep -qx "BENCH PASS"

# unit benches of the PE, the sequencer with cache and address generators, and the memory side
UNIT = build/unit
PE_UNIT = rtl/dsp_pkg.sv rtl/clock_gate.sv rtl/pe_regfile.sv rtl/pe_mul.sv rtl/pe_shift.sv rtl/pe_alu.sv rtl/pe.sv tb/pe_unit_tb.sv
SEQ_UNIT = tb/sram_fault_pkg.sv rtl/dsp_pkg.sv rtl/clock_gate.sv rtl/seq_pc_stack.sv rtl/seq_loop_stack.sv rtl/seq.sv \
  rtl/icache.sv rtl/dag.sv rtl/sram_64x21.sv rtl/sram_64x64_1r1w.sv tb/models/fakeram7_64x21.sv tb/models/fakeregfile_64x64.sv \
  tb/seq_unit_tb.sv
MEM_UNIT = rtl/dsp_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/sram_256x64.sv rtl/sram_64x21.sv rtl/sram_64x64_1r1w.sv \
  rtl/dm_ctrl.sv rtl/pm_ctrl.sv rtl/fab.sv rtl/mbist_march.sv rtl/mbist.sv tb/sram_fault_pkg.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_64x21.sv tb/models/fakeregfile_64x64.sv tb/mem_unit_tb.sv

.PHONY: unit-benches unit-pe unit-seq unit-mem

unit-benches: unit-pe unit-seq unit-mem

unit-pe unit-seq unit-mem: unit-%:
	@mkdir -p $(UNIT)
	@printf '%s\n' $($(shell echo $* | tr a-z A-Z)_UNIT) > $(UNIT)/$*.f
	@$(call BENCH_SIM,$*_unit_tb,$(UNIT)/$*.f) > $(UNIT)/$*.log 2>&1 || { tail -20 $(UNIT)/$*.log; exit 1; }
	@grep -i "pass" $(UNIT)/$*.log | tail -2
