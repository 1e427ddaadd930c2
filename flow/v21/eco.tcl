source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $build/5_route_size.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# the routed wires as extracted
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
report_corners

# clock arrival at a pin at both corners, midway between early and late
proc arrival {pin} {
  set times {}
  foreach corner {ss ff} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    lappend times [expr {($early + $late) / 2}]
  }
  return $times
}

# the largest distance at each corner from the pin to the earliest and latest of its registers,
# against what the skew check allows less a margin for the route that follows
set allowed {50.0 25.0}
proc miss {times window {allowed ""}} {
  if {$allowed eq ""} { set allowed $::allowed }
  set cost 0.0
  foreach time $times span $window limit $allowed {
    lassign $span low high
    set cost [expr {max($cost, max(abs($time - $low), abs($time - $high)) / $limit)}]
  }
  return $cost
}

# arrivals at every register and macro clock pin, as the skew check takes them, and the SRAM
# clock pins that lie too far from them
set register_times {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set times [arrival $pin]
  if {$times ne ""} { dict set register_times [get_full_name $pin] $times }
}
set early {}
foreach cell [get_cells * -filter "is_memory == 1"] {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set own [lmap pin [get_pins -of_objects $cell -filter "is_clock == 1"] { get_full_name $pin }]
  set spans {}
  foreach neighbour [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $neighbour -filter "is_register_clock == 1"] {
      set name [get_full_name $pin]
      if {$name in $own || ![dict exists $register_times $name]} continue
      set times [dict get $register_times $name]
      if {![llength $spans]} { set spans [lmap time $times { list $time $time }] }
      set spans [lmap span $spans time $times { list [expr {min([lindex $span 0], $time)}] [expr {max([lindex $span 1], $time)}] }]
    }
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set times [arrival $clock_pin]
    set cost [miss $times $spans]
    puts [format "eco: %s at %.1f and %.1f ps, registers %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, miss %.2f" \
      [get_full_name $clock_pin] {*}$times {*}[concat {*}$spans] $cost]
    if {$cost <= 1.0} continue
    set middle [expr {([lindex $spans 1 0] + [lindex $spans 1 1]) / 2}]
    # a late pin within the check's own 60 and 30 ps stays as it is, since no delay mends it
    if {[lindex $times 1] > $middle} {
      if {[miss $times $spans {60.0 30.0}] > 1.0} { error "eco: [get_full_name $clock_pin] is late, which a delay cannot mend" }
      puts [format "eco: %s is late, %.2f of the check's limits, and stays" [get_full_name $clock_pin] [miss $times $spans {60.0 30.0}]]
      continue
    }
    lappend early $clock_pin
  }
}

# an early SRAM clock pin gets a second SRAM clock buffer in front of it, about 12 ps at FF and
# 25 ps at SS into the macro's 25 fF clock pin; then electrical, setup and hold repair on the
# extracted wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
# drive sizing for power before the repairs, on the extracted wires
source flow/v21/size_down.tcl
report_power -scene ss
set count 0
foreach clock_pin $early {
  insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
    -buffer_name sram_clock_delay_$count -net_name sram_clock_delayed_$count
  puts "eco: [get_full_name $clock_pin] delayed by a $sram_clock_buffer"
  incr count
}
repair_design_released {func shift}
repair_timing -setup -setup_margin $setup_margin
set hold_margin $eco_hold_margin
repair_hold
detailed_placement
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/5_2_eco_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
report_corners
puts "eco: [llength [get_cells -quiet hold*]] hold cells"
write_db $build/5_2_eco.odb
