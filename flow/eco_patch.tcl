source flow/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $::env(START)
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers

# start cells and their places, fill apart
set start_places {}
set start_fill {}
foreach inst [$block getInsts] {
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict set start_fill [$inst getName] $entry
  } else {
    dict set start_places [$inst getName] $entry
  }
}

# the patch's cells and connections, and the dead logic taken out
global_route -start_incremental
source $::env(EDIT)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $start_fill [$inst getName]]} { lappend added $inst }
}
puts "eco: [llength $added] cells added, [expr {[dict size $start_places] + [dict size $start_fill] - [llength [$block getInsts]] + [llength $added]}] removed"

# each new cell starts at the centre of the cells that it connects to
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { error "eco: [$inst getName] connects to no placed cell" }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# fill comes out, start cells are locked, and only the new cells are legalized
foreach name [dict keys $start_fill] { odb::dbInst_destroy [$block findInst $name] }
set start_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# electrical repair of the patch's nets on placement estimates, start cells untouched
set_dont_use $dont_use
dict for {name status} $start_status { [$block findInst $name] setDoNotTouch 1 }
estimate_parasitics -placement
repair_design_released {func shift}
detailed_placement
check_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { lappend added $inst }
}
puts "eco: [llength $added] cells added with repair"
set report [open $::env(REPORT_DIR)/cells_added.txt w]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $added] {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $report

# start fill goes back where no new cell stands
set boxes [lmap inst $added { $inst getBBox }]
set refilled 0
set displaced {}
dict for {name entry} $start_fill {
  lassign $entry master x y orient
  set master_cell [[ord::get_db] findMaster $master]
  set x_max [expr {$x + [$master_cell getWidth]}]
  set y_max [expr {$y + [$master_cell getHeight]}]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set fill [odb::dbInst_create $block $master_cell $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus PLACED
  incr refilled
}
puts "eco: $refilled fill cells back in place, [llength $displaced] taken out for new cells"
set report [open $::env(REPORT_DIR)/fill_removed.txt w]
puts $report [join [lsort $displaced] \n]
close $report

# start cells must stand exactly where they stood
set moved 0
dict for {name entry} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $entry} { incr moved }
}
if {$moved} { error "eco: $moved start cells moved or changed" }

# the wires of every net with a new, removed or moved pin are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name [split [string trim [read [open $::env(REWIRED)]]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set report [open $::env(REPORT_DIR)/nets_routed.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners
detailed_route -output_drc $build/5_eco_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
write_db $build/5_eco.odb
