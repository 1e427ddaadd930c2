source flow/settings.tcl
source flow/v2/settings.tcl
read_libraries
read_db $build/2_floorplan.odb

read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# scan_en keeps its loads until the stitch builds its tree by location. The placer's own buffering
# of the regions' longer nets is not kept, since it took the placed cells 1.2 points further from
# the 52% start than release 1.0; the repair below buffers what timing needs.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

unset_dont_touch [get_nets scan_en]
source flow/scan_stitch.tcl
write_def $build/3_1_global.def

estimate_parasitics -placement
repair_design_released {}
repair_timing -setup
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $tap_cell] $build/3_place.v

check_endpoints
