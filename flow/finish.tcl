source flow/settings.tcl
set_thread_count $route_threads
read_corner_libraries
read_db $::env(ROUTED)
set block [ord::get_db_block]

# fill every row, taps stay
filler_placement $fill_cells
global_connect
check_placement

# nothing unplaced or unrouted
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { error "finish: [$inst getName] is not placed" }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { error "finish: [$net getName] has no wire" }
}

# the database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/6_final.v

# parasitics and timing on them at both corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_clock_skew
report_clock_skew -hold
foreach corner {ss ff} {
  set figures {}
  foreach side {max min} { lappend figures [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}] }
  puts [format "timing func %s: setup %.1f ps, hold %.1f ps" $corner {*}$figures]
}

# slew on every net, the test pins released as sign-off sees them
unset_case_analysis [get_ports {scan_en scan_mode}]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
puts -nonewline $electrical
puts "electrical: [regexp -all {VIOLATED} $electrical] pins over the slew or capacitance limit with the test pins released"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# GDS from the cells' own layout, the macros as black boxes
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd design=$design -rd tech_file=$klayout_tech -rd lef_files=$lefs \
  -rd def_file=$build/6_final.def -rd gds_files=$gds_files -rd allow_empty=fake.* \
  -rd out_file=$build/6_final.gds -r flow/merge_gds.py >@ stdout 2>@ stderr
