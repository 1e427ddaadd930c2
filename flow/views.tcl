source flow/settings.tcl
set_thread_count 4
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set work $::env(WORK)
set spef $::env(SPEF)

# register clock-pin latency at one corner, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clk arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# constraints of each mode at both corners, so that the reference pin of the port budgets sits
# at the mean clock arrival of each. The parasitics go in first because the pin is chosen while
# the constraints are read.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_corner_libraries
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  foreach corner {ss ff} { read_spef -corner $corner $spef }
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  set reference [lindex [at_mean_arrival clk] end]
  if {[llength [get_pins -quiet $reference]] != 1} { error "views: the port budgets of $mode have no reference pin" }
  set name [get_full_name $reference]
  set means {}
  set offsets {}
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    lappend means [format "%.1f ps at %s" $mean $corner]
    lappend offsets [format "%+.2f ps at %s" [expr {[clock_latency $reference $corner] - $mean}] $corner]
  }
  set arrival "mean arrival [join $means { and }], reference pin [join $offsets { and }] from it"
  puts "views: $mode budgets against $name, $arrival"

  # with both corners loaded, the driving cells name the slow library and each macro derate comes
  # twice, so the library is taken off and the copies dropped to keep the file good at either corner
  write_sdc $work/${design}_$mode.sdc
  set file [open $work/${design}_$mode.sdc]
  set lines {}
  set derates {}
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[string match set_timing_derate* $line]} {
      if {$line in $derates} continue
      lappend derates $line
    }
    lappend lines [regsub {^(set_driving_cell) -library \S+} $line {\1}]
  }
  close $file
  set note [list \
    "# port budgets count from the mean clock arrival at the registers, which $name stands for" \
    "# $arrival"]
  set file [open $handoff/${design}_$mode.sdc w]
  puts $file [join [linsert $lines 1 {*}$note] \n]
  close $file
}

# timing model of one mode at one corner, the only one loaded, since a second corner gives every
# arc its slow delays. The driving cells are taken out of the constraints because the top's own
# cells drive the ports and the clock port's cell would be counted into every arc.
if {$view eq "lib"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] $macro_libs] { read_liberty $lib }
  suppress_message STA 1122
  read_db $build/6_final.odb
  set ::clock_tree_built 1

  set file [open $handoff/${design}_$mode.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell}]
  close $file
  set model_sdc $work/${design}_${mode}_undriven.sdc
  set file [open $model_sdc w]
  puts $file [join $lines \n]
  close $file
  read_constraints $model_sdc
  read_spef $spef

  # a model can only turn the bound on the asynchronous inputs, a maximum delay that ignores clock
  # latency, into a setup check against their synchronizer's clock, about 200 ps optimistic at
  # SS, so it gives them no arc and the bound stays in the hand-off constraints
  set_false_path -from [get_ports {rst_n bist_start}]

  report_checks -path_delay min_max -format end -group_path_count 2
  write_timing_model -library_name ${design}_${mode}_$corner $handoff/${design}_${mode}_$corner.lib
}

# the abstract blocks every layer in use over the whole die but leaves the keep-out open on
# the layers that the layout keeps clear there, metal below M5 and the implants, for the top's monitor
if {$view eq "lef"} {
  read_libraries
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] { expr {$value / $dbu} }] x0 y0 x1 y1
  # the window's blockages of release 2.0 are obstructions too, but each covers only part of the
  # square, so only a layer blocked over the whole keep-out is opened here
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend layers [$box getTechLayer]
    }
  }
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

  # access window: the die less the window on each window layer, and inside it the shapes that
  # stay there, written at their own size because the kit's USEMINSPACING OBS OFF already makes
  # the top's router keep the wide-metal spacing from them
  if {[info exists ::env(WINDOW)] && $::env(WINDOW) ne ""} {
    source $::env(WINDOW)
    lassign [lmap value $window_box { expr {round($value * $dbu)} }] wx0 wy0 wx1 wy1
    lassign [lmap value [list $wx0 $wy0 $wx1 $wy1] { expr {$value / $dbu} }] ux0 uy0 ux1 uy1

    # held clock nets; without a list no regular net may have a shape in the window
    set held {}
    if {[info exists ::env(WINDOW_HELD)] && $::env(WINDOW_HELD) ne ""} {
      set file [open $::env(WINDOW_HELD)]
      set held [lsearch -all -inline -not [split [read $file] \n] {}]
      close $file
      foreach name $held {
        if {[$block findNet $name] eq "NULL"} { error "views: held net $name is not in the database" }
      }
    }

    # window layers, and the cut layers that the abstract obstructs over the whole die
    set window_opened {}
    foreach layer [concat $window_layers $window_cut_layers] {
      set whole "LAYER $layer ;\n     RECT  0 0 [format %g $width] [format %g $height] ;"
      if {[string first $whole $text] >= 0} {
        lappend window_opened $layer
      } elseif {$layer in $window_layers} {
        error "views: $layer has no whole-die obstruction to open at the window"
      }
    }

    # only wires and vias are read, which holds while the keep-out keeps every instance out
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
        error "views: instance [$inst getName] lies over the window, whose abstract leaves its shapes out"
      }
    }

    # shapes inside the window: special wires and via arrays, then the regular nets' wires and vias
    set found {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
          foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
            lappend found [list {} [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} continue
      set box [$wire getBBox]
      if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {![$shape isVia]} {
          lappend found [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend found [list [$net getName] [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }

    # clipped to the window; a shape of a net that is not held is an error, since the abstract
    # would show the top open metal over it
    set kept [dict create]
    set left_shapes 0
    set left_nets {}
    foreach entry $found {
      lassign $entry name layer sx0 sy0 sx1 sy1
      if {$layer ni $window_opened || $sx1 <= $wx0 || $sx0 >= $wx1 || $sy1 <= $wy0 || $sy0 >= $wy1} continue
      if {$name ne "" && $name ni $held} {
        incr left_shapes
        if {$name ni $left_nets} { lappend left_nets $name }
        continue
      }
      dict lappend kept $layer [list [expr {max($sx0, $wx0)}] [expr {max($sy0, $wy0)}] [expr {min($sx1, $wx1)}] [expr {min($sy1, $wy1)}]]
    }

    # shapes that another kept shape contains are dropped, mostly via enclosures on their strap
    set counts {}
    foreach layer $window_opened {
      set boxes [lsort -unique [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : {}}]]
      set written {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set inside 0
        foreach other $boxes {
          lassign $other ox0 oy0 ox1 oy1
          if {$other ne $box && $ox0 <= $bx0 && $oy0 <= $by0 && $bx1 <= $ox1 && $by1 <= $oy1} { set inside 1; break }
        }
        if {!$inside} { lappend written $box }
      }
      set lines [list "LAYER $layer ;" \
        "     RECT  0 0 $width $uy0 ;" "     RECT  0 $uy1 $width $height ;" \
        "     RECT  0 $uy0 $ux0 $uy1 ;" "     RECT  $ux1 $uy0 $width $uy1 ;"]
      foreach box [lsort -index 1 -integer [lsort -index 0 -integer $written]] {
        lappend lines "     RECT  [join [lmap value $box { expr {$value / $dbu} }]] ;"
      }
      set whole "LAYER $layer ;\n     RECT  0 0 [format %g $width] [format %g $height] ;"
      set text [string map [list $whole [join $lines \n]] $text]
      lappend counts "$layer [llength $written]"
    }
  }

  set file [open $handoff/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "views: keep-out ($x0, $y0) to ($x1, $y1) open on [join $opened {, }]"
  if {[info exists window_opened]} {
    puts "views: window ($ux0, $uy0) to ($ux1, $uy1) open but for kept shapes, [join $counts {, }]"
    set kept_nets [expr {[llength $held] ? "the supplies and [llength $held] held clock nets" : "the supplies alone"}]
    puts "views: window shapes kept of $kept_nets, $left_shapes shapes of [llength $left_nets] other nets left out"
    if {$left_shapes} { error "views: [llength $left_nets] nets that are not held have shapes in the window, such as [lindex $left_nets 0]" }
  }
}
