source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
source flow/v2/window.tcl
source $::env(BLOCKAGES)
read_libraries
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the window's layers blocked over the whole square but for the straps and their vias, before
# any signal or clock wire exists
foreach blockage $window_blockages {
  lassign $blockage layer xmin ymin xmax ymax
  odb::dbObstruction_create $block [$tech findLayer $layer] $xmin $ymin $xmax $ymax
}
puts "regions: [llength $window_blockages] window blockage rectangles on $window_layers"

# keep-out, and the band between the macro rows beside it
foreach blockage [$block getBlockages] { set keepout [$blockage getBBox] }
set square [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [lindex $square 1]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
  if {[$box yMin] >= [lindex $square 3]} { set band_top [expr {min($band_top, [$box yMin])}] }
}

# free area of a set of boxes: rows inside them, less fixed cells such as taps
proc free_area {boxes} {
  set area 0
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($xmax, [$row_box xMax]) - max($xmin, [$row_box xMin])}]
      set dy [expr {min($ymax, [$row_box yMax]) - max($ymin, [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy}] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
      set inst_box [$inst getBBox]
      set dx [expr {min($xmax, [$inst_box xMax]) - max($xmin, [$inst_box xMin])}]
      set dy [expr {min($ymax, [$inst_box yMax]) - max($ymin, [$inst_box yMin])}]
      if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
  }
  return $area
}

# the hottest cells of each hot set, by the FIR power of a placed trial, ranked in a list
set core_ranks {}
if {[info exists ::env(HOT_CORE)] && $::env(HOT_CORE) ne ""} {
  set list_file [open $::env(HOT_CORE)]
  foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict lappend core_ranks [lindex $line 0] [lindex $line 1]
  }
  close $list_file
}

proc area_of {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# a box less another, as up to four boxes
proc box_less {box hole} {
  lassign $box xmin ymin xmax ymax
  lassign $hole hxmin hymin hxmax hymax
  if {$hxmin >= $xmax || $hxmax <= $xmin || $hymin >= $ymax || $hymax <= $ymin} { return [list $box] }
  set pieces {}
  if {$hymin > $ymin} { lappend pieces [list $xmin $ymin $xmax $hymin] }
  if {$hymax < $ymax} { lappend pieces [list $xmin $hymax $xmax $ymax] }
  set low [expr {max($ymin, $hymin)}]
  set high [expr {min($ymax, $hymax)}]
  if {$hxmin > $xmin} { lappend pieces [list $xmin $low $hxmin $high] }
  if {$hxmax < $xmax} { lappend pieces [list $hxmax $low $xmax $high] }
  return $pieces
}

proc make_region {name boxes members free} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [area_of $members]
  puts [format "regions: %s %d cells, %.1f um2, in %.1f um2 free (%.1f%%), boxes %s" $name [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $area / $free}] \
    [lmap box $boxes { lmap value $box { format %.2f [expr {$value / double($dbu)}] } }]]
}

# the macro columns' edges beside a channel, from the PM banks above the band
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "regions: no macro $name" }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# each hot set in a region of a slab of the band beside the square and a strip along one more of
# its sides, the slab widened until the cells fill the region's free area at the region density.
# With a ranked list, the hottest cells fill the ring of 5 um bins along those two sides at
# hot_core_density, so that the hot spot's peak lies against the square rather than wherever the
# placer puts the densest cells of a uniform region; where a hot set takes a second column, the
# next cells of the list fill it, so that more of the bins within the share radius hold the
# hottest cells rather than any of the set.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin [expr {5 * $dbu}]
lassign $square square_xmin square_ymin square_xmax square_ymax
foreach {group_name prefixes side strip} $hot_sets {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} { error "regions: no cell of $prefixes" }
  set strip_box [dict get [dict create \
    north [list $square_xmin $square_ymax $square_xmax $band_top] \
    south [list $square_xmin $band_bottom $square_xmax $square_ymin]] $strip]

  set core_name [string map {_hot _core} $group_name]
  set holes {}
  if {[dict exists $core_ranks $core_name]} {
    if {$side eq "west"} {
      set column [list [expr {$square_xmin - $bin}] [expr {$square_ymin - $bin}] $square_xmin [expr {$square_ymax + $bin}]]
    } else {
      set column [list $square_xmax [expr {$square_ymin - $bin}] [expr {$square_xmax + $bin}] [expr {$square_ymax + $bin}]]
    }
    if {$strip eq "north"} {
      set row [list $square_xmin $square_ymax $square_xmax [expr {$square_ymax + $bin}]]
    } else {
      set row [list $square_xmin [expr {$square_ymin - $bin}] $square_xmax $square_ymin]
    }
    set rings [list [list $core_name [list $column $row]]]

    # a second column of bins beside the core's column, for the hot sets named in
    # hot_core_second_column, whose bins' centres lie within 18 um of the square's centre, inside
    # the hot-spot share radius; it is filled at hot_core_second_density, under the core's
    # density, so that the 10 um bins across both columns stay within the band's 65% limit
    if {$core_name in $hot_core_second_column} {
      if {$side eq "west"} {
        set column [list [expr {$square_xmin - 2 * $bin}] [expr {$square_ymin - $bin}] [expr {$square_xmin - $bin}] [expr {$square_ymax + $bin}]]
      } else {
        set column [list [expr {$square_xmax + $bin}] [expr {$square_ymin - $bin}] [expr {$square_xmax + 2 * $bin}] [expr {$square_ymax + $bin}]]
      }
      lappend rings [list ${core_name}2 [list $column]]
    }

    set by_name {}
    foreach inst $members { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
    set in_core {}
    # cells that the trial's placement repair made are not in the netlist yet
    set absent 0
    set ranked [dict get $core_ranks $core_name]
    set next 0
    foreach ring $rings {
      lassign $ring ring_name ring_boxes
      set ring_free [free_area $ring_boxes]
      set ring_density [expr {$ring_name eq $core_name ? $hot_core_density : $hot_core_second_density}]
      set core {}
      set core_area 0
      while {$core_area < $ring_density * $ring_free && $next < [llength $ranked]} {
        set name [lindex $ranked $next]
        incr next
        if {![dict exists $by_name $name]} {
          incr absent
          continue
        }
        set inst [dict get $by_name $name]
        lappend core $inst
        dict set in_core $inst 1
        set core_area [expr {$core_area + [area_of [list $inst]]}]
      }
      if {$core_area < $ring_density * $ring_free} { error "regions: the ranked list of $core_name is too short for $ring_name" }
      puts "regions: $ring_name takes [llength $core] cells of the ranked list of $core_name"
      make_region $ring_name $ring_boxes $core $ring_free
      lappend holes {*}$ring_boxes
    }
    if {$absent > 0.05 * [dict size $in_core]} { error "regions: $absent cells of the ranked list of $core_name are not in the netlist" }
    puts "regions: $core_name, $absent cells of its ranked list absent from the netlist"
    set rest {}
    foreach inst $members { if {![dict exists $in_core $inst]} { lappend rest $inst } }
    set members $rest
  }

  set target [expr {[area_of $members] / $region_density}]
  set core_xmin [[$block getCoreArea] xMin]
  set core_xmax [[$block getCoreArea] xMax]
  set width 0
  while 1 {
    set width [expr {$width + 10 * $site_width}]
    if {$side eq "west"} {
      set slab [list [expr {max($core_xmin, $square_xmin - $width)}] $band_bottom $square_xmin $band_top]
    } else {
      set slab [list $square_xmax $band_bottom [expr {min($core_xmax, $square_xmax + $width)}] $band_top]
    }
    set boxes [list $slab $strip_box]
    foreach hole $holes {
      set boxes [concat {*}[lmap box $boxes { box_less $box $hole }]]
    }
    set free [free_area $boxes]
    if {$free >= $target} break
    if {[lindex $slab 0] == $core_xmin || [lindex $slab 2] == $core_xmax} break
  }

  # a set that the band cannot hold takes the rows of a channel nearest the band for the rest
  if {$free < $target} {
    if {![dict exists $hot_set_channels $group_name]} { error "regions: $group_name does not fit beside the square" }
    lassign [dict get $hot_set_channels $group_name] left right
    set channel_xmin [lindex [macro_box $left] 2]
    set channel_xmax [lindex [macro_box $right] 0]
    set band_boxes $boxes
    set height 0
    while {$free < $target} {
      set height [expr {$height + $dbu}]
      if {$height > 40 * $dbu} { error "regions: $group_name does not fit in the band and its channel" }
      set boxes [concat $band_boxes [list [list $channel_xmin [expr {$band_bottom - $height}] $channel_xmax $band_bottom] \
                   [list $channel_xmin $band_top $channel_xmax [expr {$band_top + $height}]]]]
      set free [free_area $boxes]
    }
  }
  make_region $group_name $boxes $members $free
}

# cells of a unit by name prefix
proc unit_cells {prefix} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend members $inst }
  }
  if {![llength $members]} { error "regions: no cell of $prefix" }
  return $members
}

# band budget: its free area against the cells that the regions hold in it
set band [list [[$block getCoreArea] xMin] $band_bottom [[$block getCoreArea] xMax] $band_top]
set band_free [free_area [list $band]]
puts [format "regions: band %.1f um2 free, %.1f um2 at the %.0f%% limit" [expr {$band_free / $dbu / $dbu}] \
  [expr {$band_free * $band_density_limit / $dbu / $dbu}] [expr {100 * $band_density_limit}]]

# PE X's register file in the west channel's rows nearest the band, above and below it, grown
# until they hold it at the region density; the band beside the square is the hot set's
foreach {group_name prefix left right} $gathered_units {
  set members [unit_cells $prefix]
  set channel_xmin [lindex [macro_box $left] 2]
  set channel_xmax [lindex [macro_box $right] 0]
  set target [expr {[area_of $members] / $region_density}]
  set height 0
  while 1 {
    set height [expr {$height + $dbu}]
    set boxes [list [list $channel_xmin [expr {$band_bottom - $height}] $channel_xmax $band_bottom] \
                 [list $channel_xmin $band_top $channel_xmax [expr {$band_top + $height}]]]
    set free [free_area $boxes]
    if {$free >= $target} break
    if {$height > 40 * $dbu} { error "regions: $group_name does not fit in the channel" }
  }
  make_region $group_name $boxes $members $free
}

# units moved in from the east row end, each into a box of the band
foreach {group_name prefix xmin ymin xmax ymax} $moved_units {
  set members [unit_cells $prefix]
  set box [lmap value [list $xmin $ymin $xmax $ymax] { expr {round($value * $dbu)} }]
  set free [free_area [list $box]]
  if {[area_of $members] > $band_density_limit * $free} { error "regions: $group_name does not fit in its box" }
  make_region $group_name [list $box] $members $free
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
