create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_output_delay 4000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_spare/CLK}] [get_ports {bist_done}]
