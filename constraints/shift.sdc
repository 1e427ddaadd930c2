create_clock -name clk -period 10000 [get_ports clk]

# scan mode, with scan_en free so that shift, capture and the scan enable paths are all timed
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.tcl
