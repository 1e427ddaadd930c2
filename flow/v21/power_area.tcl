# standard-cell power, FIR workload, mW
set power_area_power_bar 10.20

# standard cells as placed
set power_area_cell_bar 39600

# the lever bars below were set from the 2.1 trial runs (runs/2026-12-22-v21-trial.rst) before the
# release layout run

# total routed wire, um: the floorplan stays 2.0's, and the trial layouts routed 460,309 to 460,813 um
set power_area_wire_bar 461000

# clock buffers and gates, mW: no tree setting that was tried drew less than 2.0's 1.905 mW with the
# clock-pin slew kept under 60 ps at TT, so the tree must not draw more
set power_area_clock_power_bar 1.91

# hold buffer cells: 1,727 to 1,731 in the trials with the measured margins
set power_area_hold_cell_bar 2000

# logic and repair power, mW: the threshold-voltage swap of the sizing stage took 2.0's 5.271 mW to
# 5.212 to 5.226 mW in the trials
set power_area_logic_power_bar 5.25
