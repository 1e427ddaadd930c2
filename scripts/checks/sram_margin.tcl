set check sram_margin
source [file join [file dirname [info script]] layout.tcl]

set def [argument DEF build/flow/6_final.def]
set sdc [argument SDC constraints/func.sdc]
set spef [argument SPEF ""]
set limit [argument LIMIT_PS 25]
set report [argument REPORT build/checks/sram_margin/margin.tsv]

read_layout $def
read_timing SS $sdc $spef

set cells [get_cells * -filter "is_memory == 1"]
if {[llength $cells] == 0} { fail "the design has no memory macro" }

# setup slack at every macro pin, and the worst into and out of each macro
file mkdir [file dirname $report]
set table [open $report w]
puts $table "macro\tpin\tdirection\tslack_ps"
set problems {}
set worst 1e30
set timed 0
set constants 0
set opens 0
puts [format "%-32s %-22s %9s %-22s %9s" macro "worst input" "slack" "worst output" "slack"]
foreach cell $cells {
  set name [get_full_name $cell]
  set worst_in [list none 1e30]
  set worst_out [list none 1e30]
  set constant 0
  set open 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      puts $table [join [list $name $pin_name $direction unconnected] "\t"]
      incr open
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $table [join [list $name $pin_name $direction constant] "\t"]
      incr constant
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 1e29} {
      puts $table [join [list $name $pin_name $direction untimed] "\t"]
      lappend problems "$name/$pin_name has no timed path"
      continue
    }
    puts $table [join [list $name $pin_name $direction [format %.1f $slack]] "\t"]
    incr timed
    if {$direction eq "input"} {
      if {$slack < [lindex $worst_in 1]} { set worst_in [list $pin_name $slack] }
    } elseif {$slack < [lindex $worst_out 1]} {
      set worst_out [list $pin_name $slack]
    }
  }
  foreach side [list $worst_in $worst_out] direction {input output} {
    lassign $side pin_name slack
    if {$pin_name eq "none"} {
      lappend problems "$name has no timed $direction pin"
    } elseif {$slack < $limit} {
      lappend problems [format "%s/%s has %.1f ps" $name $pin_name $slack]
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "%-32s %-22s %9.1f %-22s %9.1f" $name {*}$worst_in {*}$worst_out]
  incr constants $constant
  incr opens $open
}
close $table

puts "pins: $timed timed, $constants held constant, $opens unconnected, each listed in $report"
puts "these figures rest on the typical-only Liberty of the fakeram macros and are estimates"
if {[llength $problems]} {
  foreach problem $problems { puts "  $problem" }
  fail "[llength $problems] macro pins below $limit ps or untimed, such as [lindex $problems 0]"
}
puts [format "PASS sram_margin: %d macros, worst slack %.1f ps against %s ps (estimate)" [llength $cells] $worst $limit]
