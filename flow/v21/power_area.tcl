# standard-cell power, FIR workload, mW
set power_area_power_bar 10.20

# standard cells as placed
set power_area_cell_bar 39600

# total routed wire, um
set power_area_wire_bar 461000

# clock buffers and gates, mW
set power_area_clock_power_bar 1.91

# hold buffer cells
set power_area_hold_cell_bar 4450

# logic and repair power, mW
set power_area_logic_power_bar 5.28
