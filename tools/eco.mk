# the functional difference of the patch: eqcheck compares the release's synthesized netlist with
# that of the patched RTL, register by register, and lists every point that differs. Exit 1 (not
# equivalent) is the expected answer; 0 means that the patch changes nothing, anything else no answer.
ECO_POINTS_DIR = $(realpath $(ECO_BUILD))/points

$(ECO_BUILD)/points/report.json: $(BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v
	rm -rf $(ECO_POINTS_DIR) && mkdir -p $(ECO_POINTS_DIR)/in
	cp $(BUILD)/synth/synth.v $(ECO_POINTS_DIR)/in/release.v
	cp $(ECO_BUILD)/synth/synth.v $(ECO_POINTS_DIR)/in/patched.v
	{ echo "input_paths: ['in/release.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'dsp_tile'"; \
	  echo "verilog_design2_top: 'dsp_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "max_reported_differences: 20000"; \
	  echo "report_json: 'points.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_POINTS_DIR)/job.yaml
	cd $(ECO_POINTS_DIR) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@case $$(cat $(ECO_POINTS_DIR)/exit_code) in \
	  1) grep -h "Verdict\|points that differ" $(ECO_POINTS_DIR)/run.log | cut -c1-200 ;; \
	  0) echo "eco points: the patched RTL synthesizes to the release's function"; exit 1 ;; \
	  *) tail -5 $(ECO_POINTS_DIR)/run.log; echo "eco points: no answer"; exit 1 ;; \
	esac
	cp $(ECO_POINTS_DIR)/points.json $@

# a final netlist against the patched RTL, scan held off and the scan outputs taken off both sides,
# with the stages of both syntheses as hints: $(call eco_equiv_job,FOLDER,NETLIST)
define eco_equiv_job
	rm -rf $(1) && mkdir -p $(1)/in/net
	gatesyn ref --top dsp_tile $(addprefix --lib ,$(EQUIV_LIBS)) -G REG_ENTRIES=$(REG_ENTRIES) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(ECO_RTL) \
	  > $(1)/ref.log 2>&1
	python3 scripts/drop_port.py $(2) scan_out $(1)/in/net/dsp_tile.v
	cp -r $(ECO_BUILD)/synth/stages $(1)/in/stages
	cp -r $(BUILD)/synth/stages $(1)/in/stages_release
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
	  echo "hints: ['in/stages', 'in/stages_release']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
endef

# the ECO's final netlist (release 1.1) and the window's (release 1.2)
ECO_EQUIV_DIR = $(realpath $(ECO_BUILD))/equiv

$(ECO_BUILD)/equiv/pass: $(ECO_BUILD)/6_final.odb $(BUILD)/synth/synth.v tools/eco.mk scripts/drop_port.py
	$(call eco_equiv_job,$(ECO_EQUIV_DIR),$(ECO_BUILD)/6_final.v)
	grep Verdict $(ECO_EQUIV_DIR)/run.log | tee $@

eco-equiv: $(ECO_BUILD)/equiv/pass

WINDOW_EQUIV_DIR = $(realpath $(WINDOW_BUILD))/equiv

$(WINDOW_BUILD)/equiv/pass: $(WINDOW_BUILD)/6_final.odb $(BUILD)/synth/synth.v tools/eco.mk scripts/drop_port.py
	$(call eco_equiv_job,$(WINDOW_EQUIV_DIR),$(WINDOW_BUILD)/6_final.v)
	grep Verdict $(WINDOW_EQUIV_DIR)/run.log | tee $@

window-equiv: $(WINDOW_BUILD)/equiv/pass

# release 2.0's final netlist, a new synthesis of the patched RTL laid out again
V2_EQUIV_DIR = $(realpath $(V2_BUILD))/equiv

$(V2_BUILD)/equiv/pass: $(V2_BUILD)/6_final.odb $(BUILD)/synth/synth.v tools/eco.mk scripts/drop_port.py
	$(call eco_equiv_job,$(V2_EQUIV_DIR),$(V2_BUILD)/6_final.v)
	grep Verdict $(V2_EQUIV_DIR)/run.log | tee $@

v2-equiv: $(V2_BUILD)/equiv/pass
