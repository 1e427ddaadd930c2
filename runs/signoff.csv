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
dsp_tile_eco,bench_fir_macs_per_cycle,1.94
dsp_tile_eco,cell_area_um2,5659.74
dsp_tile_eco,core_area_um2,19073
dsp_tile_eco,die_area_um2,20295.4
dsp_tile_eco,excepted_endpoints,36
dsp_tile_eco,exceptions,14
dsp_tile_eco,hold_slack_ns,0.019685
dsp_tile_eco,max_delays_ns,1.25
dsp_tile_eco,multicycles,7
dsp_tile_eco,period_ns,1.25
dsp_tile_eco,power_mw,52.8711
dsp_tile_eco,setup_slack_ns,0.049314
dsp_tile_eco,synth_cells,33065
dsp_tile_eco,timed_endpoints,36857
dsp_tile_eco,wire_length_um,389968
dsp_tile_v2,bench_fir_macs_per_cycle,1.94
dsp_tile_v2,cell_area_um2,5806.34
dsp_tile_v2,core_area_um2,19073
dsp_tile_v2,die_area_um2,20295.4
dsp_tile_v2,excepted_endpoints,44
dsp_tile_v2,exceptions,14
dsp_tile_v2,hold_slack_ns,0.026366
dsp_tile_v2,max_delays_ns,1.25
dsp_tile_v2,multicycles,7
dsp_tile_v2,period_ns,1.25
dsp_tile_v2,power_mw,53.2821
dsp_tile_v2,setup_slack_ns,0.064207
dsp_tile_v2,synth_cells,33065
dsp_tile_v2,timed_endpoints,36857
dsp_tile_v2,wire_length_um,460932
dsp_tile_v21,bench_fir_macs_per_cycle,1.94
dsp_tile_v21,cell_area_um2,5519.94
dsp_tile_v21,core_area_um2,19073
dsp_tile_v21,die_area_um2,20295.4
dsp_tile_v21,excepted_endpoints,44
dsp_tile_v21,exceptions,14
dsp_tile_v21,hold_slack_ns,0.013402
dsp_tile_v21,max_delays_ns,1.25
dsp_tile_v21,multicycles,7
dsp_tile_v21,period_ns,1.25
dsp_tile_v21,power_mw,52.9232
dsp_tile_v21,setup_slack_ns,0.027619
dsp_tile_v21,synth_cells,33065
dsp_tile_v21,timed_endpoints,36857
dsp_tile_v21,wire_length_um,462953
dsp_tile_v22,bench_fir_macs_per_cycle,1.94
dsp_tile_v22,cell_area_um2,5491.99
dsp_tile_v22,core_area_um2,19073
dsp_tile_v22,die_area_um2,20295.4
dsp_tile_v22,excepted_endpoints,40
dsp_tile_v22,exceptions,14
dsp_tile_v22,hold_slack_ns,0.012645
dsp_tile_v22,max_delays_ns,1.25
dsp_tile_v22,multicycles,7
dsp_tile_v22,period_ns,1.25
dsp_tile_v22,power_mw,52.8471
dsp_tile_v22,setup_slack_ns,0.036856
dsp_tile_v22,synth_cells,33213
dsp_tile_v22,timed_endpoints,37038
dsp_tile_v22,wire_length_um,442902
dsp_tile_window,bench_fir_macs_per_cycle,1.94
dsp_tile_window,cell_area_um2,5659.74
dsp_tile_window,core_area_um2,19073
dsp_tile_window,die_area_um2,20295.4
dsp_tile_window,excepted_endpoints,36
dsp_tile_window,exceptions,14
dsp_tile_window,hold_slack_ns,0.019502
dsp_tile_window,max_delays_ns,1.25
dsp_tile_window,multicycles,7
dsp_tile_window,period_ns,1.25
dsp_tile_window,power_mw,52.9379
dsp_tile_window,setup_slack_ns,0.034109
dsp_tile_window,synth_cells,33065
dsp_tile_window,timed_endpoints,36857
dsp_tile_window,wire_length_um,393230
