source flow/settings.tcl
set view $::env(VIEW)
set handoff $::env(HANDOFF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# one corner to a session, since a second one loaded gives a timing model its slow delays
if {$view eq "lib"} {
  set corner $::env(CORNER)
  set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] { read_liberty $lib }
  suppress_message STA 1122
} else {
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# constraints of each mode as the layout resolves them, port budgets against this tree
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  write_sdc $handoff/${design}_$mode.sdc
}

# the top's own cells drive the ports, so the model is written without the driving cells of the
# mode's constraints, which would be counted into every arc
if {$view eq "lib"} {
  set sdc [open $handoff/${design}_func.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell}]
  close $sdc
  set model_sdc [file join $build views_func_undriven.sdc]
  set sdc [open $model_sdc w]
  puts $sdc [join $lines \n]
  close $sdc
  read_sdc $model_sdc
  read_spef $build/6_final.spef
  report_checks -path_delay min_max -format end -group_path_count 2
  write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
}

# the abstract blocks every layer in use over the whole die but leaves the keep-out open on
# the layers that the layout keeps clear there, metal below M5 and the implants, for the top's monitor
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] { expr {$value / $dbu} }] x0 y0 x1 y1
  set layers {}
  foreach obstruction [$block getObstructions] { lappend layers [[$obstruction getBBox] getTechLayer] }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} { lappend layers $layer }
  }
  set layers [lmap layer $layers { $layer getName }]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]
  set file [open $handoff/$design.lef]
  set text [read $file]
  close $file
  set opened {}
  foreach layer $layers {
    set whole "LAYER $layer ;\n     RECT  0 0 [format %g $width] [format %g $height] ;"
    set around [join [list "LAYER $layer ;" \
      "     RECT  0 0 $width $y0 ;" "     RECT  0 $y1 $width $height ;" \
      "     RECT  0 $y0 $x0 $y1 ;" "     RECT  $x1 $y0 $width $y1 ;"] \n]
    if {[string first $whole $text] < 0} continue
    set text [string map [list $whole $around] $text]
    lappend opened $layer
  }
  if {![llength $opened]} { error "views: the abstract has no whole-die obstruction to open at the keep-out" }
  set file [open $handoff/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "views: keep-out ($x0, $y0) to ($x1, $y1) open on [join $opened {, }]"
}
