create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_valid/CLK}] [get_ports {fab_wr_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_valid/CLK}] [get_ports {fab_wr_valid}]
set_input_delay 680.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_valid/CLK}] [get_ports {evt_halt}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_valid/CLK}] [get_ports {fab_rd_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_valid/CLK}] [get_ports {fab_rd_data[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_halt/CLK}] [get_ports {bist_done}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {bist_start}]] 1250.0000
