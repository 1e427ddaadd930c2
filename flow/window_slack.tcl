source flow/settings.tcl
read_corner_libraries
read_db $::env(DATABASE)
read_modes $::env(SDC) $::env(SHIFT_SDC)
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
read_spef $::env(SPEF)
report_corners

# worst setup and hold slack of each listed net at its driver, in the timer's ps
set out [open $::env(OUT) w]
puts $out "net\tsetup_ps\thold_ps"
foreach name [split [string trim [read [open $::env(NETS)]]] \n] {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {![llength $driver]} { set driver [get_ports -quiet -of_objects [get_nets $name]] }
  if {![llength $driver]} { error "window: net $name has no driver" }
  set figures {}
  foreach side {slack_max slack_min} {
    set value [get_property [lindex $driver 0] $side]
    lappend figures [expr {[string is double -strict $value] ? [format %.1f $value] : "none"}]
  }
  puts $out "$name\t[join $figures \t]"
}
close $out
