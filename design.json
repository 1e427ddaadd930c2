{
 "top": "dsp_tile",
 "files": [
  "rtl/dsp_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x64_1r1w.sv",
  "rtl/sram_64x21.sv",
  "rtl/pe_regfile.sv",
  "rtl/pe_mul.sv",
  "rtl/pe_shift.sv",
  "rtl/pe_alu.sv",
  "rtl/pe.sv",
  "rtl/dag.sv",
  "rtl/seq_pc_stack.sv",
  "rtl/seq_loop_stack.sv",
  "rtl/seq.sv",
  "rtl/icache.sv",
  "rtl/dm_ctrl.sv",
  "rtl/pm_ctrl.sv",
  "rtl/fab.sv",
  "rtl/mbist_march.sv",
  "rtl/mbist.sv",
  "rtl/dsp_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tb",
  "files": [
   "tb/sram_fault_pkg.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeregfile_64x64.sv",
   "tb/models/fakeram7_64x21.sv",
   "tb/tb_pkg.sv",
   "tb/tb_fabric.sv",
   "tb/tb_pin_check.sv",
   "tb/tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=fir",
   "+test=random",
   "+test=directed",
   "+test=irq_halt",
   "+test=dma",
   "+test=bist_pass",
   "+test=bist_fail",
   "+test=reset",
   "+test=overlay",
   "+test=csr",
   "+test=start_meet"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/spitfire.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeram7_64x21"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fir_macs_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}