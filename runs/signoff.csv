name,figure,value
dsp_tile,bench_fir_macs_per_cycle,1.94
dsp_tile,cell_area_um2,5657.96
dsp_tile,core_area_um2,19073
dsp_tile,die_area_um2,20295.4
dsp_tile,excepted_endpoints,36
dsp_tile,exceptions,14
dsp_tile,hold_slack_ns,0.019505
dsp_tile,max_delays_ns,1.25
dsp_tile,multicycles,7
dsp_tile,period_ns,1.25
dsp_tile,power_mw,52.8675
dsp_tile,setup_slack_ns,0.04922
dsp_tile,synth_cells,33047
dsp_tile,timed_endpoints,36857
dsp_tile,wire_length_um,387373
