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

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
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
