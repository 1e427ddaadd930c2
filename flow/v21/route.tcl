source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $build/4_cts.odb

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# global route, repair on its wires, and again after legalizing
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners
repair_design_released {func shift}
repair_timing -setup -setup_margin $setup_margin
set hold_margin $route_hold_margin
repair_hold
detailed_placement
check_placement
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew
report_corners
report_design_area
puts "route: [llength [get_cells -quiet hold*]] hold cells"
write_db $build/5_1_grt.odb

# detailed routing only from a global route that nearly meets setup
set slack [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$slack < -$route_slack_limit} { error [format "route: setup misses by %.1f ps at global route, so detailed routing is not started" [expr {-$slack}]] }

detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
write_db $build/5_route.odb
