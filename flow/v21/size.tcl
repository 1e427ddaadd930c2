source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $build/5_route.odb
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

proc extract {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
  report_corners
  report_power -scene ss
}
extract 5_route

# LVT and SLVT cells whose worst setup slack lies well above the margin go to RVT, whose footprint
# and pins are the same, so no wire changes and the extracted parasitics still hold. The tool's
# power recovery was not used: on extracted wires it takes itself back whole, since the nets of
# the cells that it sizes lose their wires and their estimates end a few ps under its aim.
proc setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(L|SL)$} $master -> stem] || [$inst isDoNotTouch]} continue
  if {[string match ICG* $master] || [string match TAP* $master] || [string match FILL* $master]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  set rvt [[ord::get_db] findMaster ${stem}_R]
  if {$rvt eq "NULL"} continue
  if {[setup_slack $inst] < $size_setup_margin + $size_swap_reserve} continue
  dict set swapped [string map {\\ {}} [$inst getName]] [list $inst [$inst getMaster]]
}
dict for {name entry} $swapped { [lindex $entry 0] swapMaster [[ord::get_db] findMaster [regsub {_(L|SL)$} [[lindex $entry 1] getName] _R]] }
puts "size: [dict size $swapped] cells to RVT"

# cells on paths that now end under the margin go back, worst paths first
set restored 0
proc worst_setup {} { expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12} }
while {[worst_setup] < $size_setup_margin} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes ss -slack_max $size_setup_margin -group_path_count 200 -endpoint_path_count 1 -format full
  }
  set back 0
  foreach {-> name} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \(\S+\)$} $text] {
    set name [string map {\\ {}} $name]
    if {![dict exists $swapped $name]} continue
    lassign [dict get $swapped $name] inst master
    $inst swapMaster $master
    dict unset swapped $name
    incr back
  }
  if {!$back} { error "size: setup under $size_setup_margin ps on paths with no swapped cell" }
  incr restored $back
}
puts "size: $restored cells back to their first threshold voltage, [dict size $swapped] kept in RVT"
puts [format "size: worst setup slack %.1f ps at SS" [worst_setup]]
report_corners
report_power -scene ss
write_db $build/5_route_size.odb
