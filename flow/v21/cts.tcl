source flow/settings.tcl
source flow/v2/settings.tcl
source flow/v21/settings.tcl
read_corner_libraries
read_db $build/3_place.odb
set block [ord::get_db_block]

# the regions have placed the hot sets; the tree builder and the later repairs keep their cells
# out of every region, which drew the root and trunk to the regions' edges, so the hot sets'
# regions go here and later legalization moves their cells only locally. The cores against the
# square (PE Y's with its second column) stay: without them, legalization after the tree and its
# repairs moved a fifth of the core's cells out and let repair and hold buffers in, which took
# the core bins from 1.41 times the best bin elsewhere on the trial to 1.04 at sign-off.
foreach group [$block getGroups] {
  if {![string match *_core* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
  if {![string match *_core* [$region getName]]} { odb::dbRegion_destroy $region }
}
puts "cts: regions kept [lmap region [$block getRegions] { $region getName }]"

read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# a buffer at every port that switches, between the pin and the logic
buffer_ports -inputs -outputs

# outputs that case analysis holds in func, such as scan_out, switch in shift and need one too
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal] || [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_net
  }
}
detailed_placement

# the SRAM clock pins leave the clock net, so that the tree builder does not give them a
# macro tree of their own, and come back below on buffers at the registers' level
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    dict lappend sram_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "cts: [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins taken off clk"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)

# the clock buffers whose sinks all lie in one PE, each in a 5 um bin of its own, roots of gated
# subtrees first, the bins registered to the keep-out square as the hot-spot map's are; a buffer
# takes a free bin against the square within two bins of its own, else the nearest free bin. The builder stacks the roots of
# a register file's subtrees at its middle, and four BUFx12 in one bin made a PE's hottest bin
# there on 2.0, away from the monitor; on the first 2.1 layout, with the roots alone spread, two
# multiplier leaves in one bin did the same.
proc pe_of_sinks {net} {
  set pes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]} {
      foreach pe [pe_of_sinks [[$inst findITerm Y] getNet]] { dict set pes $pe 1 }
    } elseif {[regexp {^(u_pe_[xy])\.} [string map {\\ {}} [$inst getName]] -> pe]} {
      dict set pes $pe 1
    } else {
      dict set pes other 1
    }
  }
  return [dict keys $pes]
}
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
foreach blockage [$block getBlockages] { set square [$blockage getBBox] }
set taken {}
set roots {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set root [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$root getMaster] getName] ni $clock_buffers} continue
    if {[llength [pe_of_sinks [[$root findITerm Y] getNet]]] != 1 || [pe_of_sinks [[$root findITerm Y] getNet]] eq "other"} continue
    lappend roots $root
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers || $inst in $roots} continue
  set pes [pe_of_sinks [[$inst findITerm Y] getNet]]
  if {[llength $pes] == 1 && $pes ne "other"} { lappend leaves $inst }
}
set roots [concat $roots $leaves]
proc bin_of {x y} {
  list [expr {int(floor(double($x - [$::square xMin]) / $::bin))}] [expr {int(floor(double($y - [$::square yMin]) / $::bin))}]
}
set spread 0
foreach root $roots {
  set box [$root getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [bin_of $x $y] column row

  # a free bin against the square within two of its own, else the nearest free bin
  set best {}
  for {set ring 0} {$ring <= 6} {incr ring} {
    if {$ring > 2 && [llength $best]} break
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || [dict exists $taken [list [expr {$column + $dx}] [expr {$row + $dy}]]]} continue
        set centre_x [expr {[$square xMin] + ($column + $dx) * $bin + $bin / 2}]
        set centre_y [expr {[$square yMin] + ($row + $dy) * $bin + $bin / 2}]
        set outside_x [expr {max([$square xMin] - $centre_x, $centre_x - [$square xMax])}]
        set outside_y [expr {max([$square yMin] - $centre_y, $centre_y - [$square yMax])}]
        if {$outside_x < 0 && $outside_y < 0} continue
        set against [expr {$outside_x < $bin && $outside_y < $bin}]
        set cost [expr {($against ? 0 : $bin * 100) + abs($centre_x - $x) + abs($centre_y - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost [expr {$column + $dx}] [expr {$row + $dy}] $centre_x $centre_y] }
      }
    }
  }
  if {![llength $best]} { error "cts: no free 5 um bin within six bins of [$root getName]" }
  lassign $best distance column_to row_to centre_x centre_y
  dict set taken [list $column_to $row_to] 1
  if {$column_to == $column && $row_to == $row} continue
  $root setLocation [expr {$centre_x - [[$root getMaster] getWidth] / 2}] [expr {$centre_y - [[$root getMaster] getHeight] / 2}]
  incr spread
}
puts "cts: [llength $roots] buffers with their sinks in one PE, roots of gated subtrees first, $spread moved to a 5 um bin of their own"

# a buffer whose bin lies in a core joins the core's group, since legalization keeps every cell
# outside a group out of its region: on the 2.2 layout it pushed the PE clock buffers that the
# rule had put against the square into the next bins, two into one, which made PE Y's peak there
set joined 0
foreach root $roots {
  set box [$root getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} { set inside 1 }
    }
    if {!$inside} continue
    [$block findGroup [$region getName]] addInst $root
    incr joined
    break
  }
}
puts "cts: $joined of them joined the group of the core that holds their bin"
detailed_placement

# scan chains ordered by the tree's nets
source flow/v21/scan_reorder.tcl

# clock arrival at a pin at both corners, midway between early and late; empty where case
# analysis stops the clock
proc arrival {pin} {
  set times {}
  foreach corner {ss ff} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    lappend times [expr {($early + $late) / 2}]
  }
  return $times
}

# tree nets with no clock gate above them, each with its arrival and driver location
proc gated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $::clock_net} { return 0 }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [concat $::clock_buffers $::clock_root_buffer]} { return 1 }
  }
}

estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer] || [gated $inst]} continue
  set box [$inst getBBox]
  lappend taps [list [[$inst findITerm Y] getNet] [arrival [get_pins [$inst getName]/Y]] [$box xMin] [$box yMin]]
}

# register arrival that the SRAMs aim at, at each corner
set arrivals {}
set register_times {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  set times [arrival $pin]
  if {$times eq ""} continue
  lappend arrivals $times
  dict set register_times [get_full_name $pin] $times
}
set target [lmap index {0 1} { expr {[tcl::mathop::+ {*}[lmap times $arrivals { lindex $times $index }]] / [llength $arrivals]} }]
puts [format "cts: registers clocked at %.1f ps at SS and %.1f ps at FF on average" {*}$target]

# each SRAM aims between the earliest and the latest arrival, at each corner, of the registers
# that drive its inputs or capture its outputs, which is the skew that the check measures;
# the mean serves an SRAM with none
set windows {}
foreach cell [get_cells * -filter "is_memory == 1"] {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set spans {}
  foreach neighbour [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $neighbour -filter "is_register_clock == 1"] {
      set name [get_full_name $pin]
      if {![dict exists $register_times $name]} continue
      set times [dict get $register_times $name]
      if {![llength $spans]} { set spans [lmap time $times { list $time $time }] }
      set spans [lmap span $spans time $times { list [expr {min([lindex $span 0], $time)}] [expr {max([lindex $span 1], $time)}] }]
    }
  }
  if {![llength $spans]} { set spans [lmap time $target { list $time $time }] }
  dict set windows [string map {\\ {}} [get_full_name $cell]] $spans
  puts [format "cts: %s aims between %.1f and %.1f ps at SS, %.1f and %.1f ps at FF" [get_full_name $cell] {*}[concat {*}$spans]]
}

# how far arrivals at both corners lie from the farthest register of the window, against the
# skew allowed at each, 60 ps at SS and 30 ps at FF
proc miss {times window} {
  set cost 0.0
  foreach time $times span $window allowed {60.0 30.0} {
    lassign $span low high
    set cost [expr {max($cost, max(abs($time - $low), abs($time - $high)) / $allowed)}]
  }
  return $cost
}

# the miss of arrivals at the pin once the chain below has put up to three more buffers in
# front of the SRAM's own, each about 25 ps at SS and 12 ps at FF, while the pin is early
proc chained_miss {times window} {
  set cost [miss $times $window]
  for {set count 1} {$count <= 3} {incr count} {
    set cost [expr {min($cost, [miss [lmap time $times delay {25.0 12.0} { expr {$time + $count * $delay} }] $window])}]
  }
  return $cost
}

# the tree nets within reach of a point, nearest first, each with its distance in microns
proc candidate_taps {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near {}
  foreach tap $::taps {
    lassign $tap net times tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$distance <= 80.0} { lappend near [list $distance $net] }
  }
  if {![llength $near]} { error "cts: no tree net within reach of ($x, $y)" }
  lsort -real -index 0 $near
}

# each SRAM gets a buffer beside its clock pin, on the tree net within reach that brings the pin
# nearest its window once the chain below is counted. Each tap is tried: the buffer stands beside
# the pin, so the wire from the tap runs the whole distance, and a delay taken for the buffer
# alone misjudges a far tap. On the first 2.3 layout, a choice made from the buffer's delay took
# DM bank 0 to a tap 74.5 um away, whose wire made the 25 and 12 ps taken for the buffer into 61
# and 36 ps, and the pin came 67.5 ps after its earliest register at SS at the ECO stage, where
# the chain mends only an early pin. All SRAMs try their n-th nearest tap together, and each
# keeps the tap whose measured arrivals miss least, with a tenth of the miss limit for each 80 um.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set buffers {}
set count 0
dict for {inst pins} $sram_clock_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  set window [dict get $windows [string map {\\ {}} [$inst getName]]]
  set candidates [candidate_taps $x $y]
  [$buffer findITerm A] connect [lindex $candidates 0 1]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer [lindex $pins 0] $x $y $window $candidates]
  incr count
}
set trials [tcl::mathfunc::max {*}[lmap entry $buffers { llength [lindex $entry 5] }]]
set kept {}
for {set trial 0} {$trial < $trials} {incr trial} {
  foreach entry $buffers {
    lassign $entry buffer pin x y window candidates
    if {$trial >= [llength $candidates]} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidates $trial 1]
  }
  estimate_parasitics -placement
  foreach entry $buffers {
    lassign $entry buffer pin x y window candidates
    if {$trial >= [llength $candidates]} continue
    lassign [lindex $candidates $trial] distance tap
    set times [arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    set cost [expr {[chained_miss $times $window] + 0.1 * $distance / 80.0}]
    if {![dict exists $kept $buffer] || $cost < [lindex [dict get $kept $buffer] 0]} {
      dict set kept $buffer [list $cost $tap $distance $times]
    }
  }
}
puts "cts: [llength $buffers] SRAM clock buffers, each with up to $trials taps tried"

# each buffer keeps the tap that brought it nearest
dict for {buffer choice} $kept {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $choice 1]
  puts [format "cts: %s on %s, %.1f um away, %.1f and %.1f ps before the chain" [$buffer getName] \
    [[lindex $choice 1] getName] [lindex $choice 2] {*}[lindex $choice 3]]
}

# An SRAM whose pin is still early at either corner gets up to three more buffers in front of
# its own, each kept only while it brings the pin nearer its window. On the 2.2 netlist the tree
# came out a level deeper, and the PM banks and DM banks 0 and 1 were clocked 40 to 65 ps before
# the earliest register of their windows.
set chained 0
foreach entry $buffers {
  lassign $entry buffer pin x y window
  set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set step [expr {[$buffer_master getWidth] * ($x < [[[$pin getInst] getBBox] xMin] ? -1 : 1)}]
  for {set count 1} {$count <= 3} {incr count} {
    estimate_parasitics -placement
    set times [arrival [get_pins $pin_name]]
    if {[lindex $times 0] >= [lindex $window 0 0] && [lindex $times 1] >= [lindex $window 1 0]} break
    set cost [miss $times $window]
    set tap [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block $buffer_master sram_clock_chain_$chained]
    set net [odb::dbNet_create $block sram_clock_chained_$chained]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $delay setLocation [expr {$x + $count * $step}] $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    if {[miss [arrival [get_pins $pin_name]] $window] >= $cost} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      break
    }
    set buffer $delay
    incr chained
  }
}
puts "cts: $chained buffers chained in front of SRAM clock buffers"
estimate_parasitics -placement
foreach entry $buffers {
  set pin [lindex $entry 1]
  puts [format "cts: %s/%s clocked at %.1f ps at SS and %.1f ps at FF" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    {*}[arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]]
}
detailed_placement

# port budgets from the mean arrival of the built tree
read_modes $::env(SDC) $::env(SHIFT_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_corners

# repair at both corners
repair_design_released {func shift}
repair_timing -setup -setup_margin $setup_margin
set hold_margin $cts_hold_margin
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_corners
report_design_area
report_power -scene ss
puts "cts: [llength [get_cells -quiet hold*]] hold cells, [llength [get_cells -quiet clkbuf*]] tree buffers"
write_db $build/4_cts.odb
