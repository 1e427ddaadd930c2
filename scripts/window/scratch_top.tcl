# settings.tcl reads BUILD, which this session does not use
if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/eco }
source flow/settings.tcl
source [expr {[info exists ::env(WINDOW)] && $::env(WINDOW) ne "" ? $::env(WINDOW) : "flow/window.tcl"}]
set_thread_count 4

proc fail {message} {
  puts "FAIL scratch_top: $message"
  exit 1
}

foreach name {TILE_LEF OUT_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set tile_lef $::env(TILE_LEF)
set out_def $::env(OUT_DEF)
set monitor_lef [expr {[info exists ::env(MONITOR_LEF)] ? $::env(MONITOR_LEF) : "scripts/window/monitor_standin.lef"}]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "[file rootname $out_def]_drc.rpt"}]
foreach path [concat [list $tech_lef $tile_lef $monitor_lef] $cell_lefs $macro_lefs] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# libraries, tile and monitor
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_lef $tile_lef
read_lef $monitor_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::dbu)} }
set tile_master [$db findMaster $design]
set monitor_master [$db findMaster monitor_standin]
if {$tile_master eq "NULL"} { fail "$tile_lef has no macro $design" }
if {$monitor_master eq "NULL"} { fail "$monitor_lef has no macro monitor_standin" }

# top on the tile's outline
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip scratch_top]
$block setDieArea [odb::new_Rect 0 0 [$tile_master getWidth] [$tile_master getHeight]]
source $platform/openRoad/make_tracks.tcl

set tile [odb::dbInst_create $block $tile_master u_tile]
$tile setOrigin 0 0
$tile setPlacementStatus FIRM

# the origin lies on the M4 and M5 tracks, and the pins (x 52.5 um, y 57.66 to 61.74 um) fall
# between the straps in the window, M5 at 51.0 and 56.4 um, M6 at 56.5 and 61.9 um and M7 at
# 47.1 and 56.9 um, where every release has them
set monitor_x 49.5
set monitor_y 55.5
lassign $window_box window_x0 window_y0 window_x1 window_y1
set monitor_x1 [expr {$monitor_x + [$monitor_master getWidth] / double($dbu)}]
set monitor_y1 [expr {$monitor_y + [$monitor_master getHeight] / double($dbu)}]
if {$monitor_x < $window_x0 || $monitor_y < $window_y0 || $monitor_x1 > $window_x1 || $monitor_y1 > $window_y1} {
  fail "the monitor ($monitor_x, $monitor_y) to ($monitor_x1, $monitor_y1) does not fit in the window $window_box"
}
set monitor [odb::dbInst_create $block $monitor_master u_monitor]
$monitor setOrigin [to_dbu $monitor_x] [to_dbu $monitor_y]
$monitor setPlacementStatus FIRM

# one top port a net, an M8 shape straight over its monitor pin on the nearest M8 track, so that
# the route must drop through M5 to M7 inside the window. VDD and VSS are routed as signal nets,
# apart from the tile's own supply pins, which stay unconnected. The router refuses a supply pin on
# a signal net and routes no supply net that is not special, so the monitor's supply pins are
# turned into signal pins in this session only.
set m8 [$tech findLayer M8]
set m8_tracks [[$block findTrackGrid $m8] getGridY]
set m8_half [expr {[$m8 getWidth] / 2}]
proc nearer {target a b} { expr {abs($a - $target) - abs($b - $target)} }
set net_names {}
foreach mterm [$monitor_master getMTerms] {
  set name [$mterm getName]
  $mterm setSigType SIGNAL
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$monitor findITerm $name] connect $net
  set pin [[$monitor findITerm $name] getBBox]
  set track [lindex [lsort -integer -command [list nearer [$pin yCenter]] $m8_tracks] 0]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INOUT
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $m8 [$pin xMin] [expr {$track - $m8_half}] [$pin xMax] [expr {$track + $m8_half}]
  $bpin setPlacementStatus FIRM
  lappend net_names $name
}
puts "scratch_top: tile [file tail $tile_lef], monitor at ($monitor_x, $monitor_y), [llength $net_names] nets with ports on M8"

# routing
set_routing_layers -signal M4-M8
if {[catch {global_route -congestion_report_file [file rootname $out_def]_congestion.rpt -verbose} message]} {
  fail "global route: $message"
}
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1} message]} {
  fail "detailed route: $message"
}
write_def $out_def

# router markers
if {![file readable $drc_report]} { fail "the router wrote no report $drc_report" }
set file [open $drc_report]
set markers {}
foreach line [split [read $file] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    dict incr markers $type
  } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
    fail "cannot read the line '$line' of $drc_report"
  }
}
close $file
set marker_count [tcl::mathop::+ 0 {*}[dict values $markers]]
puts "scratch_top: $marker_count router markers in $drc_report"
set failures {}
dict for {type count} $markers { lappend failures "$count router markers of type $type" }

# metal of a net as {layer x0 y0 x1 y1} boxes, each via as one group of boxes
proc net_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set bbox [$via getBBox]
    set dx [expr {[$shape xMin] - [$bbox xMin]}]
    set dy [expr {[$shape yMin] - [$bbox yMin]}]
    set group {}
    foreach box [$via getBoxes] {
      lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    lappend groups $group
  }
  return $groups
}

proc touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc root {array_name index} {
  upvar $array_name parent
  while {$parent($index) != $index} { set index $parent($index) }
  return $index
}

# groups joined by touching metal of one layer, as a component number a group
proc components {groups} {
  set count [llength $groups]
  for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          if {[touch $a $b]} { set joined 1; break }
        }
        if {$joined} break
      }
      if {$joined} { set parent([root parent $i]) [root parent $j] }
    }
  }
  set result {}
  for {set index 0} {$index < $count} {incr index} { lappend result [root parent $index] }
  return $result
}

# every net joins its monitor pin on M4 to its port on M8 through its own metal
set origin [$monitor getLocation]
set joined 0
foreach name $net_names {
  set net [$block findNet $name]
  set ends {}
  foreach mpin [[$monitor_master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend ends monitor [list [[$box getTechLayer] getName] [expr {[$box xMin] + [lindex $origin 0]}] \
        [expr {[$box yMin] + [lindex $origin 1]}] [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
    }
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ends port [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set groups [net_groups $net]
  if {![llength $groups]} {
    lappend failures "$name has no wire"
    continue
  }
  set roots [components $groups]
  set reached {monitor {} port {}}
  foreach {end box} $ends {
    foreach group $groups root $roots {
      foreach shape $group {
        if {[touch $shape $box]} { dict lappend reached $end $root }
      }
    }
  }
  set common {}
  foreach root [lsort -unique [dict get $reached monitor]] {
    if {$root in [dict get $reached port]} { lappend common $root }
  }
  if {![llength [dict get $reached monitor]]} {
    lappend failures "$name has no wire on its monitor pin"
  } elseif {![llength [dict get $reached port]]} {
    lappend failures "$name has no wire on its M8 port"
  } elseif {![llength $common]} {
    lappend failures "$name leaves its monitor pin and its M8 port unjoined"
  } else {
    incr joined
  }
}
puts "scratch_top: $joined of [llength $net_names] nets join their monitor pin and their M8 port"

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL scratch_top: $failure" }
  exit 1
}
puts "PASS scratch_top: [llength $net_names] nets routed through the window, no router marker"
