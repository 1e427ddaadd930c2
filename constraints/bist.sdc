create_clock -name clk -period 1250 [get_ports clk]

# BIST mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# bist mode holds bist_sel at 1 to time the BIST paths at speed, and its register keeps it inverted on QN
set_case_analysis 0 [get_pins {u_mbist.bist_sel$*/QN}]

source constraints/ports.tcl

# scan_in reaches only scan inputs, whose setup arc in the ASAP7 Liberty ignores scan_en, and shift mode times it
set_false_path -from [get_ports {scan_in[*]}]

# bist_done and bist_fail change only when a run starts or ends, which a bench assertion checks
set_multicycle_path 4 -setup -to [get_ports {bist_done bist_fail}]
set_multicycle_path 3 -hold -to [get_ports {bist_done bist_fail}]
