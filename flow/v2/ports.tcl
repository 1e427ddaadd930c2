source flow/settings.tcl
source flow/v2/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $build/5_2_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# An input whose net runs far from its pin to its first cell makes the hand-off's timing model
# of that port differ from flat timing at a slewed input (about 3 ps on a port net of 67 to 86 um
# against 0.7 ps on nets up to 33 um). Such a port gets a buffer at its pin, so that the long wire
# lies behind a cell whose tables the model holds. The clock port is left to the tree.
set die [$block getDieArea]
set inset [expr {round($port_buffer_inset * $dbu)}]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "ports: no place for [[$iterm getInst] getName] on [$bterm getName]" }
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set farthest [expr {$farthest / double($dbu)}]
  if {$farthest <= $port_net_limit} continue
  set x [expr {min(max($pin_x, [$die xMin] + $inset), [$die xMax] - $inset) / double($dbu)}]
  set y [expr {min(max($pin_y, [$die yMin] + $inset), [$die yMax] - $inset) / double($dbu)}]
  set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location [list $x $y] \
    -buffer_name pin_buffer -net_name pin_net
  puts [format "ports: %s ran %.1f um to its farthest load, buffer placed at (%.2f, %.2f) um" \
    [$bterm getName] $farthest $x $y]
  incr count
}
puts "ports: $count inputs buffered at their pins, limit $port_net_limit um"

# only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# the wires of every net whose cells changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ports: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/5_3_ports_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
write_db $build/5_3_ports.odb
