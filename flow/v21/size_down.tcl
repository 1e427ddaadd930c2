# drive-strength sizing on extracted wires, sourced by the ECO stage after it has recorded every
# cell's master and place and started incremental global routing, so that the nets of each cell
# sized here are routed again. In each of size_drive_steps passes, a logic cell whose worst
# setup slack at SS lies at least size_swap_reserve above size_setup_margin takes the next
# smaller drive of its family in the same threshold voltage, if that master has the same pins and
# is no wider, and keeps it unless its net's slew then comes within size_slew_guard of the limit.
# The cells on paths that then end under the margin go back to their first drive, worst paths
# first. Clock, register, clock-gate, hold, port and scan_en cells keep their drive.
proc drive_of {text} {
  if {[regexp {^p(\d+)$} $text -> fraction]} { return [expr "0.$fraction"] }
  if {[regexp {^(\d+)p(\d+)$} $text -> whole fraction]} { return [expr "$whole.$fraction"] }
  return $text
}

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

# masters of each family and threshold voltage by drive
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(.+?)x((?:p\d+)|(?:\d+(?:p\d+)?))_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem drive vt]} continue
    dict lappend families "$stem $vt" [list [drive_of $drive] $master]
  }
}
dict for {key entries} $families { dict set families $key [lsort -real -index 0 $entries] }

proc smaller_master {master} {
  if {![regexp {^(.+?)x((?:p\d+)|(?:\d+(?:p\d+)?))_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem drive vt]} { return "" }
  set drive [drive_of $drive]
  set pins [pin_names $master]
  set best ""
  foreach entry [dict get $::families "$stem $vt"] {
    lassign $entry other candidate
    if {$other >= $drive} break
    if {[pin_names $candidate] ne $pins || [$candidate getWidth] > [$master getWidth]} continue
    set best $candidate
  }
  return $best
}

proc worst_output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# the Liberty's max_transition of the cells, in ps
set max_slew_ps 320.0
set size_slew_guard 0.3

# a cell whose net now reaches a slew within size_slew_guard of the limit at any load goes back,
# since the ECO's route can add to the slew that the extracted wires give
proc net_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach load [concat [list $pin] [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc sizable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE|HB)} $name]} { return 0 }
  if {[regexp {^(hold\d|sram_clock_|scan_en_buffer_|input\d|output\d|port_buffer|pin_buffer)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# each pass takes one drive step; a cell keeps its first master in the record, to which the
# setup repair below returns it
set downsized {}
set candidates [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[sizable $inst] ? $inst : ""} }] {}]
for {set pass 1} {$pass <= $size_drive_steps} {incr pass} {
  set step {}
  foreach inst $candidates {
    set master [$inst getMaster]
    set smaller [smaller_master $master]
    if {$smaller eq ""} continue
    # an untimed cell, such as one on the scan_mode tree that case analysis holds, keeps its drive,
    # since sign-off holds its net to the slew limit with the test pins released
    set slack [worst_output_slack $inst]
    if {$slack > 1e6 || $slack < $size_setup_margin + $size_swap_reserve} continue
    dict set step [string map {\\ {}} [$inst getName]] [list $inst $master]
  }
  dict for {name entry} $step { [lindex $entry 0] swapMaster [smaller_master [lindex $entry 1]] }
  set slew_back 0
  dict for {name entry} $step {
    lassign $entry inst master
    if {[net_slew $inst] <= $max_slew_ps * (1.0 - $size_slew_guard)} {
      if {![dict exists $downsized $name]} { dict set downsized $name [list $inst $master] }
      continue
    }
    $inst swapMaster $master
    incr slew_back
  }
  puts "size: pass $pass, [expr {[dict size $step] - $slew_back}] cells one drive smaller, $slew_back kept for slew"
}

set restored 0
proc worst_setup {} { expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12} }
while {[worst_setup] < $size_setup_margin} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes ss -slack_max $size_setup_margin -group_path_count 200 -endpoint_path_count 1 -format full
  }
  set back 0
  foreach {-> name} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \(\S+\)$} $text] {
    set name [string map {\\ {}} $name]
    if {![dict exists $downsized $name]} continue
    lassign [dict get $downsized $name] inst master
    $inst swapMaster $master
    dict unset downsized $name
    incr back
  }
  # what is left under the margin has no drive-sized cell on its path; the ECO's setup repair
  # below takes it at its own margin
  if {!$back} {
    regexp -line {^Endpoint: (\S+)} $text -> endpoint
    puts "size: paths under the margin with no drive-sized cell, the worst to $endpoint"
    break
  }
  incr restored $back
}
puts "size: $restored cells back to their drive, [dict size $downsized] kept smaller"
puts [format "size: worst setup slack %.1f ps at SS after drive sizing" [worst_setup]]
