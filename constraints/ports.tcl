set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x21}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {fab_* evt_* scan_* bist_*} -filter "direction == input"]
set_load 4 [get_ports {fab_* scan_* bist_*} -filter "direction == output"]
set_load 8 [get_ports evt_* -filter "direction == output"]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set fabric_in [get_ports fab_* -filter "direction == input"]
set fabric_out [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$outside -max 500 $fabric_in
set_input_delay {*}$outside -min 0 $fabric_in
set_output_delay {*}$outside -max 500 $fabric_out
set_output_delay {*}$outside -min 0 $fabric_out

set event_in [get_ports evt_* -filter "direction == input"]
set event_out [get_ports evt_* -filter "direction == output"]
set_input_delay {*}$outside -max 680 $event_in
set_input_delay {*}$outside -min 0 $event_in
set_output_delay {*}$outside -max 680 $event_out
set_output_delay {*}$outside -min 0 $event_out

set test_in [get_ports {scan_en scan_mode scan_in[*]}]
set test_out [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$outside -max 4000 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 4000 $test_out
set_output_delay {*}$outside -min 0 $test_out

# rst_n and bist_start are asynchronous and enter through sync_2ff, so only their wire delay to the first stage is bounded
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n bist_start}]
set_false_path -hold -from [get_ports {rst_n bist_start}]
