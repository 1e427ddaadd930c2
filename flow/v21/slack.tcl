source flow/settings.tcl
read_corner_libraries
read_db $::env(DB)
read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# parasitics as the stage that is measured sees them
set source $::env(PARASITICS)
switch -glob -- $source {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $rc_rules
    write_spef $::env(OUT).spef
    read_spef $::env(OUT).spef
  }
  *.spef { read_spef $source }
  default { error "hold_slack: parasitics $source not understood" }
}

# hold slack at FF, or setup slack at SS, at every endpoint within the window
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "hold"}]
set delay [dict get {hold min setup max} $check]
set scenes [dict get {hold {ff ff_shift} setup {ss}} $check]
set out [open $::env(OUT) w]
puts $out "scene\tendpoint\tslack_ps"
foreach scene $scenes {
  with_output_to_variable text {
    report_checks -path_delay $delay -format end -scenes $scene -group_path_count 1000000 -slack_max $::env(WINDOW) -digits 3
  }
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
      puts $out "$scene\t$pin\t$slack"
      incr count
    } elseif {[regexp {^(\S+) \((input|output)\)} $line -> pin]} {
      error "hold_slack: port line not parsed: $line"
    }
  }
  if {!$count} { error "hold_slack: no endpoint within $::env(WINDOW) ps in $scene" }
  puts "slack: $check $scene $count endpoints within $::env(WINDOW) ps"
}
close $out
