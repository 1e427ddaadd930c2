# reference model, its tests and the committed cases
.PHONY: model-check bench-ci fir-regs8

model-check:
	python3 -m pytest -p no:cacheprovider -q model
	python3 model/gen_cases.py --check

# lock, design description, bench, coverage and mutants of the sign-off command, on the RTL
bench-ci:
	signoff run signoff/dsp_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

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
