name,figure,value
dsp_tile,bench_fir_macs_per_cycle,1.94
dsp_tile,synth_cells,32822
