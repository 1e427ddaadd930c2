# tool commands

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# the synthesis estimate line of a synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# four-state simulation of a testbench top from a file list: $(call SIMULATE,TOP,FILE_LIST)
SIMULATE = poppy sim -f $(2) --top $(1)

# the project's own layout checks, on a DEF and its parasitics
CHECK_LAYOUT = timeout 1800 laypnr -no_init -no_splash -threads 4 -exit

# pictures: laypnr accepts save_image without drawing (LPN-0004), so OpenROAD draws them
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# hand-off parasitics: laypnr's extraction of the final layout read func setup at SS 10.8 ps below
# sign-off's, whose OpenROAD extraction the hand-off must reproduce, so OpenROAD extracts them
EXTRACT = openroad -no_init -no_splash -threads 4 -exit

tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version

# equivalence of a netlist with the RTL, scan held off and the scan outputs taken off both sides,
# with the synthesis stages as hints (the checker refuses links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below): $(call equiv_job,FOLDER,NETLIST)
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in/net
	gatesyn ref --top dsp_tile $(addprefix --lib ,$(EQUIV_LIBS)) -G REG_ENTRIES=$(REG_ENTRIES) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) \
	  > $(1)/ref.log 2>&1
	python3 scripts/drop_port.py $(2) scan_out $(1)/in/net/dsp_tile.v
	cp -r $(BUILD)/synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net/dsp_tile.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dsp_tile'"; \
	  echo "verilog_design2_top: 'dsp_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep Verdict $(1)/run.log | tee $@
endef

# the release 1.0 placed netlist
$(BUILD)/equiv/pass: $(BUILD)/equiv.inputs
	$(call equiv_job,$(realpath $(BUILD))/equiv,$(BUILD)/3_place.v)

# the top-level bench in four states, with the kit's clock-gate cell model: $(call BENCH_SIM,TOP,FILE_LIST)
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SIM = poppy sim --threads 4 --timescale 1ns/1ps -f $(2) $(ICG_MODEL) --top $(1)
