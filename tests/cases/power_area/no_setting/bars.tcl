# written by scripts/power_area/make_case.py

# standard-cell power, mW
set power_area_power_bar 0.100

# standard cells as placed
set power_area_cell_bar 20

# total routed wire, um
set power_area_wire_bar 60

# clock buffers and gates, mW
set power_area_clock_power_bar 0.030

# logic and repair power, mW
set power_area_logic_power_bar 0.040
