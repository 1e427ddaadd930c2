source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $build/5_3_ports.odb
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# The ECO's route of the nets that drive sizing and hold repair changed took setup slack below
# what their estimates gave: on the 2.2 netlist the worst path fell from 24.2 ps to 2.9 ps, and
# the cache tag's read path into the register files' clock gates to 18.1 ps, under the SRAM
# margin. Cells on paths under the sizing margin are sized again on the extracted wires, in size
# and threshold voltage only, and hold is repaired behind them; only their nets are routed again.
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_3_ports.spef
read_spef $build/5_3_ports.spef
report_corners

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $size_setup_margin -sequence {size vt_swap}
set hold_margin $eco_hold_margin
repair_hold
detailed_placement
check_placement

# the wires of every net whose cells changed or moved are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "recover: $changed cells changed or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/5_4_recover_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_4_recover.spef
read_spef $build/5_4_recover.spef
report_corners
puts "recover: [llength [get_cells -quiet hold*]] hold cells"
write_db $build/5_4_recover.odb
