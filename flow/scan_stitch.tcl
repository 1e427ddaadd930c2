set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# flops whose D a net reaches directly or through buffers and inverters
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  foreach hop {1 2 3} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
          lappend found $inst
          continue
        }
        set inputs 0
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { incr inputs }
          if {[$pin isOutputSignal]} { set output [$pin getNet] }
        }
        if {$inputs == 1 && $output ne "NULL"} { lappend next $output }
      }
    }
    if {[llength $found]} break
    set nets $next
  }
  return $found
}

# each synchronizer's first stage goes straight ahead of its second, so that it feeds
# nothing else in any mode and never ends a chain
set second_stage {}
foreach port {rst_n bist_start} {
  set firsts [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $firsts] != 1} { error "scan: $port reaches [llength $firsts] flops, not one synchronizer" }
  set first [lindex $firsts 0]
  set seconds [flops_behind [[$first findITerm QN] getNet]]
  if {[llength $seconds] != 1} { error "scan: [$first getName] feeds [llength $seconds] flops, not one second stage" }
  dict set second_stage $first [lindex $seconds 0]
}

# flops in a serpentine over horizontal strips, two strips to a chain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops [list $inst {*}[centre $inst]] }
}
set core [$block getCoreArea]
set strips [expr {2 * $scan_chains}]
set strip_height [expr {double([$core dy]) / $strips}]
set ordered {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    if {min($strips - 1, int(($y - [$core yMin]) / $strip_height)) == $strip} { lappend members $flop }
  }
  set members [lsort -integer -index 1 $members]
  if {$strip % 2} { set members [lreverse $members] }
  lappend ordered {*}[lmap flop $members { lindex $flop 0 }]
}
set seconds [dict values $second_stage]
set kept {}
foreach flop $ordered { if {$flop ni $seconds} { lappend kept $flop } }
set ordered $kept
dict for {first second} $second_stage {
  set at [lsearch -exact $ordered $first]
  set ordered [linsert $ordered [expr {$at + 1}] $second]
}

# equal chains, each from scan_in[i] to scan_out[i] = scan_mode & tail
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [[ord::get_db] findMaster $scan_and_cell]
set total [llength $ordered]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  if {[dict exists $second_stage [lindex $ordered $last]]} { incr last }
  if {$chain > 0 && [dict exists $second_stage [lindex $ordered [expr {$first - 1}]]]} { incr first }
  set members [lrange $ordered $first $last]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # take off the constant that drives the port now
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set output [$driver getNet]
    set input NULL
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    set driver NULL
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} { set driver [driver_of $input] }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_mode
  [$gate findITerm B] connect $net
  [$gate findITerm Y] connect $out
  lassign [centre [lindex $members end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend lengths [llength $members]
}
puts "scan: chains of [lsort -integer -unique $lengths] flops, $total in all"

# scan enable tree: the loads are cut into groups of nearby pins, each behind a buffer,
# level by level up to the port
proc split_groups {pins fanout} {
  if {[llength $pins] <= $fanout} { return [list $pins] }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_groups [lrange $sorted $half end] $fanout]
}

set enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set loads [lmap iterm [$enable getITerms] { list $iterm {*}[centre [$iterm getInst]] }]
set level 0
set buffers 0
while {[llength $loads] > $scan_buffer_fanout} {
  set next {}
  foreach group [split_groups $loads $scan_buffer_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_[llength $next]"]
    set net [odb::dbNet_create $block "scan_en_${level}_[llength $next]"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm lx ly
      $iterm disconnect
      $iterm connect $net
      incr x $lx
      incr y $ly
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] {*}[centre $buffer]]
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan: scan_en drives $buffers buffers on $level levels"
