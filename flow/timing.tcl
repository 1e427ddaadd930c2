source flow/settings.tcl
read_corner_libraries
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

foreach corner {ss ff} {
  set figures {}
  foreach side {max min} { lappend figures [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}] }
  puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" [file rootname [file tail $::env(SDC)]] $corner {*}$figures]
}
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -scenes ss -group_path_count 3 -format end

# hold must be met at both corners in every mode, setup at SS
set misses {}
foreach corner {ss ff} {
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
  if {$hold < 0} { lappend misses [format "hold %.1f ps at %s" $hold $corner] }
}
set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$setup < 0} { lappend misses [format "setup %.1f ps at ss" $setup] }
if {[llength $misses]} { error "timing: [file rootname [file tail $::env(SDC)]] misses [join $misses {, }]" }
puts "timing: [file rootname [file tail $::env(SDC)]] meets setup at ss and hold at ss and ff"
