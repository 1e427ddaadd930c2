source flow/settings.tcl
source flow/window.tcl
source $::env(BLOCKAGES)
set_thread_count $route_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# every other net is special wiring here, so the router can move none of it
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr open }
}
puts "window: $open nets to route, [llength [$block getNets]] in all"

# each window layer blocked but for its straps, their vias and the held clock wires
set obstructions {}
foreach blockage $window_blockages {
  lassign $blockage layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
puts "window: [llength $obstructions] blockage rectangles on $window_layers"

# guards on the empty tracks beside the clock wires keep the new wires from coupling to them
if {[info exists ::env(GUARDS)] && $::env(GUARDS) ne ""} {
  source $::env(GUARDS)
  foreach guard $clock_guards {
    lassign $guard layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  puts "window: [llength $clock_guards] guards beside the clock wires"
}

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $::env(REPORT_DIR)/window_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORT_DIR)/5_window_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

set report [open $::env(REPORT_DIR)/5_window_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers} { error "window: $markers router markers in $::env(REPORT_DIR)/5_window_drc.rpt" }

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
write_def $::env(ROUTED_DEF)
