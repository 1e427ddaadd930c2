set check utilization
source [file join [file dirname [info script]] layout.tcl]

set def [argument DEF build/flow/6_final.def]
set target [argument TARGET_PCT 52]
set tolerance [argument TOLERANCE_PCT 1]

set block [read_layout $def]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { fail "$def has no rows, so it has no core area" }
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc clip {box} {
  lassign $box x0 y0 x1 y1
  lassign $::core_box cx0 cy0 cx1 cy1
  list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
}

# area that a set of rectangles covers, overlaps counted once
proc covered {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
          set area [expr {$area + double($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

set macro_boxes {}
set cell_area 0.0
set cells 0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    dict incr excluded [$master getType]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {[$blockage isSoft]} {
    puts [format "note: the placement blockage at (%.2f, %.2f) is soft" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}
if {[llength $keepout_boxes] == 0} { fail "$def has no placement blockage, so the keep-out is missing" }

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set macro_area [expr {[covered $macro_boxes] / ($dbu * $dbu)}]
set blocked_area [expr {[covered [concat $macro_boxes $keepout_boxes]] / ($dbu * $dbu)}]
set keepout_area [expr {$blocked_area - $macro_area}]
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "core %.1f um2, macros %.1f um2 (%d), keep-out %.1f um2, free %.1f um2" \
  $core_area $macro_area [llength $macro_boxes] $keepout_area $free_area]
puts [format "standard cells %.1f um2 (%d cells)" $cell_area $cells]
dict for {type count} $excluded { puts "excluded: $count cells of class $type" }
puts [format "utilization %.1f%% against the %s%% start" $utilization $target]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% lies %.1f points from the %s%% start, beyond the %s allowed" \
    $utilization [expr {abs($utilization - $target)}] $target $tolerance]
}
puts [format "PASS utilization: %.1f%%, within %s points of %s%%" $utilization $tolerance $target]
