# Scan chains ordered again once the clock tree is built, each chain's flops grouped by the tree
# net that clocks them. The stitch after global placement orders flops by location alone, so
# neighbours in a chain often hang on different leaves or different gated subtrees, and every
# shift path whose capture clock comes later than its launch clock needs hold cells: on the 2.2
# layout 1,400 of the 2,180 hold cells ended at scan inputs. Within one leaf the two clocks are
# the same net. Each chain keeps its flops, its first and its last flop. From the first flop, the
# group with the flop nearest to the last one placed comes next, and inside a group each flop is
# followed by the nearest flop left, so the chain stays about as short as the stitch made it:
# ordering the groups by their mean place in the stitched chain instead took the scan links from
# 12,915 to 26,807 um, flop to flop, on a 2.3 trial, and the layout drew 0.16 mW more. A
# synchronizer's first stage stays right ahead of its second. Buffers and inverters that drove
# only a scan input are removed.

proc reorder_single_input {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$inputs != 1 || $output eq "NULL"} { return NULL }
  return $output
}

proc reorder_input_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
  return NULL
}

proc reorder_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# the flop whose QN reaches a net through buffers and inverter pairs, with the cells passed, or
# an empty list where the net comes from elsewhere (a port or its buffer)
proc reorder_source {net} {
  set passed {}
  set inversions 0
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      if {[[$driver getMTerm] getName] ne "QN"} { return {} }
      if {$inversions % 2} { error "scan: an odd number of inverters between [$inst getName]/QN and a scan input" }
      return [list $inst $passed]
    }
    if {[reorder_single_input $inst] eq "NULL" || ![regexp {^(BUF|HB|INV)} $master]} { return {} }
    if {[string match INV* $master]} { incr inversions }
    lappend passed $inst
    set net [reorder_input_net $inst]
    if {$net eq "NULL"} { return {} }
  }
}

set reorder_block [ord::get_db_block]

# predecessor of each flop in its chain
set flops {}
set predecessor {}
set successor {}
foreach inst [$reorder_block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lappend flops $inst
  set source [reorder_source [[$inst findITerm SI] getNet]]
  if {[llength $source]} {
    set before [lindex $source 0]
    if {[dict exists $successor $before]} { error "scan: [$before getName] feeds two scan inputs" }
    dict set predecessor $inst $before
    dict set successor $before $inst
  }
}

# synchronizer first stages, by the D of their second stage: a flop whose QN reaches the D of its
# chain successor through buffers alone, with its own D reached from a port
set glued {}
foreach port {rst_n bist_start} {
  set net [[$reorder_block findBTerm $port] getNet]
  set first NULL
  for {set hop 0} {$hop < 4 && $first eq "NULL"} {incr hop} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} { set first $inst; break }
      set output [reorder_single_input $inst]
      if {$output ne "NULL"} { set next [$output getNet] }
    }
    if {$first eq "NULL"} { set net $next }
    if {$net eq "NULL"} break
  }
  if {$first eq "NULL"} { error "scan: no synchronizer behind $port" }
  if {![dict exists $successor $first]} { error "scan: the synchronizer [$first getName] ends a chain" }
  dict set glued $first [dict get $successor $first]
}

# chains from their heads
set chains {}
foreach inst $flops {
  if {[dict exists $predecessor $inst]} continue
  set chain [list $inst]
  while {[dict exists $successor [lindex $chain end]]} { lappend chain [dict get $successor [lindex $chain end]] }
  lappend chains $chain
}
if {[llength $chains] != $scan_chains} { error "scan: [llength $chains] chains found, not $scan_chains" }
if {[tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]] != [llength $flops]} { error "scan: not every flop lies on a chain" }

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set changed 0
set removed 0
set transitions_before 0
set transitions_after 0
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set inner [lrange $chain 1 end-1]
  set seconds [dict values $glued]

  # units: a flop, or a synchronizer's two stages together
  set units {}
  set index 0
  foreach inst $inner {
    incr index
    if {$inst in $seconds} {
      set first [lindex [dict keys [dict filter $glued value $inst]] 0]
      if {$first ni $inner} { error "scan: the synchronizer [$first getName] stands at an end of its chain" }
      continue
    }
    if {[dict exists $glued $inst]} {
      if {[dict get $glued $inst] ni $inner} { error "scan: the synchronizer [$inst getName] stands at an end of its chain" }
      lappend units [list $index $inst [dict get $glued $inst]]
    } else {
      lappend units [list $index $inst]
    }
  }
  set placed [concat {*}[lmap unit $units { lrange $unit 1 end }]]
  if {[llength $placed] != [llength $inner]} { error "scan: the chain of [$head getName] lost flops in its new order" }

  # groups by clock net; from the head, the group with the nearest flop comes next, and inside a
  # group each unit is followed by the nearest unit left
  set groups {}
  foreach unit $units {
    dict lappend groups [clock_net_of [lindex $unit 1]] $unit
  }
  set new [list $head]
  set here [reorder_centre $head]
  while {[dict size $groups]} {
    set best {}
    dict for {net members} $groups {
      foreach unit $members {
        set distance [reorder_distance $here [reorder_centre [lindex $unit 1]]]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net $unit] }
      }
    }
    lassign $best distance net unit
    set members [dict get $groups $net]
    dict unset groups $net
    while {1} {
      set members [lsearch -all -inline -not -exact $members $unit]
      lappend new {*}[lrange $unit 1 end]
      set here [reorder_centre [lindex $unit end]]
      if {![llength $members]} break
      set unit [lindex $members 0]
      set nearest [reorder_distance $here [reorder_centre [lindex $unit 1]]]
      foreach member $members {
        set distance [reorder_distance $here [reorder_centre [lindex $member 1]]]
        if {$distance < $nearest} { set nearest $distance; set unit $member }
      }
    }
  }
  lappend new $tail

  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[clock_net_of [lindex $chain $i]] ne [clock_net_of [lindex $chain [expr {$i - 1}]]]} { incr transitions_before }
    if {[clock_net_of [lindex $new $i]] ne [clock_net_of [lindex $new [expr {$i - 1}]]]} { incr transitions_after }
  }

  # each scan input to its new predecessor's QN net
  for {set i 1} {$i < [llength $new]} {incr i} {
    set inst [lindex $new $i]
    set before [lindex $new [expr {$i - 1}]]
    if {[dict get $predecessor $inst] eq $before} continue
    set si [$inst findITerm SI]
    set old [$si getNet]
    set source [reorder_source $old]
    $si disconnect
    # the buffers and inverters that now drive nothing, nearest the scan input first
    foreach cell [lindex $source 1] {
      set output [reorder_single_input $cell]
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
    }
    set qn [[$before findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $reorder_block "[$before getName]_scan"]
      [$before findITerm QN] connect $qn
    }
    $si connect $qn
    incr changed
  }
}

# the flops' QN nets that now drive nothing
set dropped 0
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    [$inst findITerm QN] disconnect
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "scan: chains ordered by clock net, [llength $chains] chains of [join [lsort -integer -unique [lmap chain $chains { llength $chain }]] { }] flops; clock-net changes along the chains $transitions_before before and $transitions_after after; $changed scan inputs moved, $removed buffers and inverters removed, $dropped unused QN nets removed"
