set check clock_skew
source [file join [file dirname [info script]] layout.tcl]

set corner [argument CORNER SS]
set def [argument DEF build/flow/6_final.def]
set sdc [argument SDC constraints/func.sdc]
set spef [argument SPEF ""]
set limit [argument LIMIT_PS [expr {$corner eq "FF" ? 30 : 60}]]
set report [argument REPORT build/checks/clock_skew/[string tolower $corner].tsv]

read_layout $def
set missing [clock_tree_problem]
if {$missing ne ""} { fail "at $corner, $missing" }
read_timing $corner $sdc $spef

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# insertion delay at the register and macro clock pins that case analysis leaves running
set arrivals {}
set stopped 0
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr stopped
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) >= 1e29} { fail "no clock arrival at [get_full_name $pin]" }
  dict set arrivals [get_full_name $pin] $arrival
}
if {[dict size $arrivals] == 0} { fail "no register clock pin is timed" }
set values [dict values $arrivals]
puts [format "insertion delay at %s: %.1f to %.1f ps over %d clock pins, spread %.1f ps" $corner \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
puts "$stopped register clock pins are held constant in this mode"

# each macro against the registers that drive its inputs or capture its outputs
file mkdir [file dirname $report]
set table [open $report w]
puts $table "macro\tclock_pin\tarrival_ps\tregisters\tworst_register\tskew_ps"
set problems {}
foreach cell [get_cells * -filter "is_memory == 1"] {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set neighbours [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set own [get_property $clock_pin arrival_max_rise]
    set skew 0.0
    set farthest none
    set count 0
    foreach neighbour $neighbours {
      foreach pin [get_pins -of_objects $neighbour -filter "is_register_clock == 1"] {
        set name [get_full_name $pin]
        if {$name eq [get_full_name $clock_pin] || ![dict exists $arrivals $name]} continue
        incr count
        set difference [expr {abs([dict get $arrivals $name] - $own)}]
        if {$difference > $skew} {
          set skew $difference
          set farthest $name
        }
      }
    }
    set macro_pin [get_full_name $clock_pin]
    puts [format "%-36s %8.1f ps, %4d registers, skew %6.1f ps to %s" $macro_pin $own $count $skew $farthest]
    puts $table [join [list [get_full_name $cell] $macro_pin $own $count $farthest $skew] "\t"]
    if {$count == 0} { lappend problems "$macro_pin has no register on its paths" }
    if {$skew > $limit} { lappend problems [format "%s is %.1f ps from %s" $macro_pin $skew $farthest] }
  }
}
close $table

if {[llength $problems]} {
  foreach problem $problems { puts "  $problem" }
  fail "at $corner, [llength $problems] macro clock pins beyond $limit ps or unjudged, such as [lindex $problems 0]"
}
puts "PASS clock_skew: at $corner every macro clock pin lies within $limit ps of its registers"
