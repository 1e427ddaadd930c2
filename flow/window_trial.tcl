source flow/settings.tcl
source flow/window.tcl
source $::env(BLOCKAGES)
set_thread_count $route_threads
read_corner_libraries
read_db $::env(START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers

set reroute [split [string trim [read [open $::env(REROUTE)]]] \n]
set held [split [string trim [read [open $::env(HELD)]]] \n]
foreach name [concat $reroute $held] {
  if {[$block findNet $name] eq "NULL"} { error "window: no net $name in the start database" }
}
foreach name $held {
  if {[[$block findNet $name] getSigType] ne "CLOCK"} { error "window: held net $name is not a clock net" }
}

# worst setup and hold slack of each net to be routed again, at its driver, in the timer's ps
proc net_slacks {names file} {
  set out [open $file w]
  puts $out "net\tsetup_ps\thold_ps"
  foreach name $names {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {![llength $driver]} { set driver [get_ports -quiet -of_objects [get_nets $name]] }
    set setup [get_property [lindex $driver 0] slack_max]
    set hold [get_property [lindex $driver 0] slack_min]
    puts $out [format "%s\t%s\t%s" $name \
      [expr {[string is double -strict $setup] ? [format %.1f $setup] : "none"}] \
      [expr {[string is double -strict $hold] ? [format %.1f $hold] : "none"}]]
  }
  close $out
}

# the start's own parasitics give the slack before
dict for {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }
read_spef $::env(START_SPEF)
net_slacks $reroute $::env(REPORT_DIR)/slack_before.tsv
report_corners

# each window layer blocked but for its straps, their vias and the held clock wires
set obstructions {}
foreach blockage $window_blockages {
  lassign $blockage layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
puts "window: [llength $obstructions] blockage rectangles on $window_layers"

# the wires of every net near the window are routed again, clock nets untouched
global_route -start_incremental
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "window: [llength $reroute] nets routed again, [llength $held] clock nets held"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing
net_slacks $reroute $::env(REPORT_DIR)/slack_global.tsv
report_corners

write_db $::env(REPORT_DIR)/window_global.odb
