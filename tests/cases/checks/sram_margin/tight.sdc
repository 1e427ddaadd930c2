create_clock -name clk -period 190 [get_ports clk]
