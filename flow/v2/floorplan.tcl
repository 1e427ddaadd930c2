source flow/settings.tcl
source flow/v2/settings.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macros by master and name
set dm_banks {}
set pm_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^u_dm\.g_bank\[(\d+)\]\.u_wrap\.u_sram$} $name -> bank]} { dict set dm_banks $bank $inst }
  if {$master eq "fakeram_256x64" && [regexp {^u_pm\.g_bank\[(\d+)\]\.u_wrap\.u_sram$} $name -> bank]} { dict set pm_banks $bank $inst }
  if {$master eq "fakeregfile_64x64" && $name eq "u_icache.u_data.u_sram"} { set cache_data $inst }
  if {$master eq "fakeram7_64x21" && $name eq "u_icache.u_tag.u_sram"} { set cache_tag $inst }
}
if {[dict size $dm_banks] != 8 || [dict size $pm_banks] != 4 || ![info exists cache_data] || ![info exists cache_tag]} {
  error "floorplan: expected 8 DM banks, 4 PM banks and both cache macros"
}

# cell area as placed, flops counted at the size of their scan twins
set scan_twin [dict create {*}$scan_cells]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} { set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]] }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# outline on a 2.16 um step, a whole number of rows and of M4 tracks, with the die at the aspect ratio
set step 2.16
set core_area [expr {$macro_area + $keepout_size ** 2 + $cell_area / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $step) * $step}]
set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $step) * $step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# macro rows, three face-to-face pairs from the west edge, pins into the channel
set site_width 0.054
set bank_master [[dict get $dm_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_offset [expr {ceil(($bank_width + $macro_channel) / $site_width) * $site_width}]
# the macros' obstructions are wide metal, so neighbours keep the wide-metal spacing of their top
# obstruction layer, M4, whose rule for wide shapes is three times the minimum
set obstruction_layer [[ord::get_db_tech] findLayer M4]
set macro_spacing [expr {[$obstruction_layer getSpacing [$bank_master getWidth] [$bank_master getHeight]] / double($dbu)}]
set pair_pitch [expr {ceil(($pair_offset + $bank_width + $macro_spacing) / $site_width) * $site_width}]
set south_row [list [dict get $dm_banks 0] [dict get $dm_banks 1] [dict get $dm_banks 2] [dict get $dm_banks 3] [dict get $dm_banks 4] [dict get $dm_banks 5]]
set north_row [list [dict get $pm_banks 0] [dict get $pm_banks 1] [dict get $pm_banks 2] [dict get $pm_banks 3] [dict get $dm_banks 6] [dict get $dm_banks 7]]
set north_y [expr {$y1 - $bank_height}]
foreach row [list $south_row $north_row] y [list $y0 $north_y] {
  foreach {west east} $row pair {0 1 2} {
    set x [expr {$x0 + $pair * $pair_pitch}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $pair_offset}] $y] -orientation R0 -exact
  }
}
set row_end [expr {$x0 + 3 * $pair_pitch}]
puts [format "floorplan: macros %.3f um apart at least, pair pitch %.3f um" $macro_spacing $pair_pitch]

# cache macros face to face under the third north pair, their channel below that pair's channel,
# so that the band beside the keep-out is free for the PEs' hot sets
set data_master [$cache_data getMaster]
set tag_master [$cache_tag getMaster]
set third_east [expr {$x0 + 2 * $pair_pitch + $pair_offset}]
set data_x [expr {ceil(($third_east + $macro_spacing) / $site_width) * $site_width}]
set tag_x [expr {floor(($data_x - $macro_channel - [$tag_master getWidth] / double($dbu)) / $site_width) * $site_width}]
# M4 pins on track, the wide-metal spacing below the north row
set data_y [expr {floor(($north_y - $macro_spacing - [$data_master getHeight] / double($dbu)) / 0.048) * 0.048}]
set tag_y [expr {floor(($north_y - $macro_spacing - [$tag_master getHeight] / double($dbu)) / 0.048) * 0.048}]
place_macro -macro_name [$cache_data getName] -location [list $data_x $data_y] -orientation R0 -exact
place_macro -macro_name [$cache_tag getName] -location [list $tag_x $tag_y] -orientation MY -exact
puts [format "floorplan: cache tag at x %.3f um, cache data at x %.3f um" $tag_x $data_x]
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM } }

# keep-out for the top's monitor, a third of the width in and centred vertically
set keepout_x [expr {$die_width / 3.0 - $keepout_size / 2}]
set keepout_y [expr {$die_height / 2.0 - $keepout_size / 2}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# rows stop at the keep-out
lassign $keepout keepout_xmin keepout_ymin keepout_xmax keepout_ymax
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ymin || [$box yMin] >= $keepout_ymax || [$box xMax] <= $keepout_xmin || [$box xMin] >= $keepout_xmax} continue
  set name [$row getName]
  set row_site [$row getSite]
  set site_dbu [$row getSpacing]
  set orient [$row getOrient]
  set west_sites [expr {($keepout_xmin - [$box xMin]) / $site_dbu}]
  set east_x [expr {[$box xMin] + (($keepout_xmax - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_dbu }
  if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $row_site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_dbu }
}

# taps, then one in each short row beside a macro that the tool leaves bare
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} { dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tx [dict get $taps_by_row [$box yMin]] { if {$tx >= [$box xMin] && $tx < [$box xMax]} { set covered 1 } }
  }
  if {$covered} continue
  set site_dbu [[$row getSite] getWidth]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [expr {[$box xMin] + ([$box dx] / 2 / $site_dbu) * $site_dbu}] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
puts "floorplan: $added taps added in short rows"

# pins exactly as release 1.2 has them, since the top's slot is unchanged
source flow/v2/pins.tcl
set tech [ord::get_db_tech]
foreach pin $frozen_pins {
  lassign $pin name layer xmin ymin xmax ymax
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: no port $name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $xmin $ymin $xmax $ymax
  $bpin setPlacementStatus PLACED
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} { error "floorplan: port [$bterm getName] has no pin" }
}
puts "floorplan: [llength $frozen_pins] pins as release 1.2 places them"

source flow/scan_swap.tcl

# the grid's via stacks keep the wide-metal spacing from the keep-out's M3 and M4 obstructions,
# because the top's monitor fills them with metal of its own
set keepout_margin [expr {round($macro_spacing * $dbu)}]
set margins {}
foreach layer {M3 M4} {
  lappend margins [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$keepout_xmin - $keepout_margin}] [expr {$keepout_ymin - $keepout_margin}] \
    [expr {$keepout_xmax + $keepout_margin}] [expr {$keepout_ymax + $keepout_margin}]]
}
source flow/pdn.tcl
foreach obstruction $margins { odb::dbObstruction_destroy $obstruction }

# macros legal: inside the core, on the grid, R0 or MY, the spacing apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
set spacing_dbu [expr {round($macro_spacing * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "floorplan: $name lies outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "floorplan: $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { error "floorplan: $name is placed [$inst getOrient]" }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] + $spacing_dbu && [$other xMin] < [$box xMax] + $spacing_dbu
        && [$box yMin] < [$other yMax] + $spacing_dbu && [$other yMin] < [$box yMax] + $spacing_dbu} {
      error "floorplan: $name lies within $macro_spacing um of another macro"
    }
  }
  lappend placed $box
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
