# reference model, its tests and the committed cases
.PHONY: model-check bench-ci fir-regs8

model-check:
	python3 -m pytest -p no:cacheprovider -q model
	python3 model/gen_cases.py --check

# lock, design description, bench and mutants of the sign-off command, on the RTL
bench-ci:
	signoff run signoff/dsp_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci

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
