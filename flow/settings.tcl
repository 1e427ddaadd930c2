set design dsp_tile
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count 6

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform/lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21}
set macro_lefs [lmap macro $macros { file join $platform/lef $macro.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [lmap macro $macros { file join $platform/lib/NLDM $macro.lib }]
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_FF_nldm_211120.lib.gz]]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect_ratio 1.3
set core_margin 2.16
set macro_channel 14.0
set macro_halo 1.08
set keepout_size 15.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# scan
set scan_chains 12
set scan_cells {}
foreach vt {R L SL} {
  foreach drive {1 2 3} { lappend scan_cells DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt }
}
set scan_and_cell AND2x2_ASAP7_75t_R
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_buffer_fanout 24

# placement
set place_density 0.60
set band_density_limit 0.65
set place_seed 1
set signal_layers M2-M7

# clock tree and repair, times in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_buffer BUFx8_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 25
set slew_margin 10

# routing
set route_threads 8
set route_seed 1
set route_iterations 64
set layer_adjustment 0.25
set route_slack_limit 25

# finishing
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set rc_rules $platform/rcx_patterns.rules
# the technology LEF gives the cuts no resistance, so extraction takes the kit's via figures
# in ohms, as the platform's RC settings give them in kilohms
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set gds_files [lmap vt {R L SL} { file join $platform/gds asap7sc7p5t_28_${vt}_220121a.gds }]
set klayout_tech $platform/KLayout/asap7.lyt

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

# both timing corners, macros by their typical view in each
proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  define_corners ss ff
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner ss $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner ff $lib }
  # the kit's FF view of XOR2 and XNOR2 lacks arcs of the SS view, which the timer notes at each update
  suppress_message STA 1122
}

# constraints, failing on any name in them that matches nothing
proc read_constraints {sdc} {
  with_output_to_variable log { read_sdc $sdc }
  puts -nonewline $log
  if {[regexp {WARNING STA-} $log]} { error "$sdc names something that does not exist" }
}

# every endpoint timed, by a clock or by a bound, but for scan inputs and registers whose data
# or clock case analysis stops in this mode, which shift mode times
proc check_endpoints {} {
  with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach name [regexp -all -inline -line {^  \S+$} $setup_log] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
      lappend open $name
      continue
    }
    set pin [get_pins $name]
    set clock_pin [get_pins -quiet [file dirname $name]/CLK]
    if {[string match */SI $name] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[llength $clock_pin] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} continue
    if {![llength [find_timing_paths -to $pin]]} { lappend open $name }
  }
  if {[llength $open]} { error "[llength $open] unconstrained endpoints, such as [lindex $open 0]" }
}

# func and shift modes at both corners behind the built tree, so that repair sees the scan paths
# between gated and free branches that only shift mode clocks. bist times a subset of func's paths.
proc read_modes {func_sdc shift_sdc} {
  set ::clock_tree_built 1
  set_mode func
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene ss_shift -mode shift -liberty [concat $::slow_libs $::macro_libs]
  define_scene ff_shift -mode shift -liberty [concat $::fast_libs $::macro_libs]
  read_constraints $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# the timer gives no transition on nets that case analysis holds constant, such as the inverted
# scan_mode tree, while sign-off holds every net to the slew limit, so electrical repair runs with
# the test pins released in each named mode (none: the current one) and held again after it
proc repair_design_released {modes} {
  set held {}
  foreach mode [expr {[llength $modes] ? $modes : {{}}}] {
    if {$mode ne ""} { set_mode $mode }
    foreach port [get_ports {scan_en scan_mode}] {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value ni {0 1}} continue
      lappend held [list $mode $port $value]
      unset_case_analysis $port
    }
  }
  if {[llength $modes]} { set_mode [lindex $modes 0] }
  repair_design -slew_margin $::slew_margin
  foreach entry $held {
    lassign $entry mode port value
    if {$mode ne ""} { set_mode $mode }
    set_case_analysis $value $port
  }
  if {[llength $modes]} { set_mode [lindex $modes 0] }
  puts "repair: [llength $held] test pins released for electrical repair"
}

# the delay cells, which the dont_use list bars, are freed for hold repair alone, because other
# repairs size untimed constant nets such as the scan_mode tree down to them, and sign-off still
# holds those nets to the slew limit
proc repair_hold {} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::delay_cells
}

# worst and total negative slack in each scene
proc report_corners {} {
  foreach scene [sta::get_scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "timing %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" [sta::scene_mode_name $scene] [$scene name] {*}$figures]
  }
}
