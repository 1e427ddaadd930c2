proc fail {message} {
  puts "FAIL liberty: $message"
  exit 1
}

foreach name {FLOW_HOME NETLIST SPEF SDC CORNER FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set figures $::env(FIGURES)
file delete $figures
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1122

# the kit's Liberty of the corner and the macros' typical Liberty, one corner a session as for the model
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} { lappend libs $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
  lappend libs $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21} { lappend libs $library/$macro.lib }
set spef_min [expr {[info exists ::env(SPEF_MIN)] ? $::env(SPEF_MIN) : ""}]
foreach path [concat $libs [list $::env(NETLIST) $::env(SDC) $::env(SPEF)] $spef_min] {
  if {![file readable $path]} { fail "cannot read $path" }
}
foreach lib $libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design dsp_tile

# The mode's constraints are read without driving cells, port delays and uncertainty, and every
# port gets a delay of 0 against clk. The arcs are then what the model should hold: times from
# the clk port edge, with the derates and exceptions of the mode but none of the budgets.
set file [open $::env(SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $file] \n] \
  {^\s*set_(driving_cell|input_delay|output_delay|clock_uncertainty|input_transition)\s}]
close $file
set measured [file join [file dirname $figures] [file rootname [file tail $figures]].sdc]
file mkdir [file dirname $figures]
set file [open $measured w]
puts $file [join $kept \n]
close $file
read_sdc $measured

# the model gives the asynchronous inputs no arc, since its setup check would count the
# synchronizer's clock latency that their bound ignores
set_false_path -from [get_ports {rst_n bist_start}]

set clock [get_clocks clk]
if {[llength $clock] != 1} { fail "the constraints define no clock clk" }
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not [get_ports -filter "direction == input"] $clock_port]
set outputs [get_ports -filter "direction == output"]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# a second point in the tables: a slew at every input, the clock included, and one load at every output
if {[info exists ::env(INPUT_SLEW_PS)] && $::env(INPUT_SLEW_PS) ne ""} {
  set_input_transition $::env(INPUT_SLEW_PS) [concat $clock_port $inputs]
}
if {[info exists ::env(OUTPUT_LOAD_FF)] && $::env(OUTPUT_LOAD_FF) ne ""} {
  set_load -pin_load $::env(OUTPUT_LOAD_FF) $outputs
}
if {$spef_min eq "" || $spef_min eq $::env(SPEF)} {
  read_spef $::env(SPEF)
} else {
  read_spef -max $::env(SPEF)
  read_spef -min $spef_min
}

# slews at the ports, which place each arc in its table
proc port_slew {port} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set rows {}
proc row {port kind edge side value related constrained load} {
  lappend ::rows [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.5f" [get_full_name $port] $kind $edge $side \
    $value $related $constrained $load]
}
set clock_slew [port_slew $clock_port]

# input checks, with the data edge at the port
foreach port $inputs {
  set data_slew [port_slew $port]
  foreach edge {rise fall} {
    foreach {side kind} {max setup min hold} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {[$end is_path_delay]} {
        # a bound such as set_max_delay -ignore_clock_latency counts from the port, not from a clock edge
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        set value [expr {$kind eq "setup" ? $arrival + $margin : $margin - $arrival}]
      } else {
        set slack [expr {[$end slack] * 1e12}]
        set value [expr {$kind eq "setup" ? [$end target_clk_time] * 1e12 - $slack : -$slack}]
      }
      row $port $kind $edge $side $value $clock_slew $data_slew 0
    }
  }
}

# The model keeps its delays underated, so that the top's derates apply to them once, while its
# setup and hold values already hold the block's derates. Delays are therefore read underated.
unset_timing_derate

# clock to output, early and late
foreach port $outputs {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach edge {rise fall} {
    foreach {side word} {max late min early} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {[$end startpoint_clock] eq "NULL"} continue
      row $port clock_to_output $edge $word [expr {[$end data_arrival_time] * 1e12}] $clock_slew 0 $load
    }
  }
}

# insertion delay from the clk port to the register and macro clock pins that the mode clocks,
# the falling edge counted from its own time in the waveform
foreach edge {rise fall} {
  set offset [expr {[[sta::find_clock clk] time $edge] * 1e12}]
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set max [get_property $pin arrival_max_$edge]
    set min [get_property $pin arrival_min_$edge]
    if {$max eq "" || abs($max) >= 1e20 || $min eq "" || abs($min) >= 1e20} continue
    lappend late [expr {$max - $offset}]
    lappend early [expr {$min - $offset}]
  }
  if {![llength $late]} { fail "no register clock pin has a clock arrival" }
  row $clock_port insertion $edge late [tcl::mathfunc::max {*}$late] $clock_slew 0 0
  row $clock_port insertion $edge early [tcl::mathfunc::min {*}$early] $clock_slew 0 0
}

set file [open $figures w]
puts $file "port\tarc\tedge\tside\tvalue_ps\trelated_slew_ps\tconstrained_slew_ps\tload_ff"
puts $file [join $rows \n]
close $file
puts "liberty: [llength $rows] flat arcs at $corner written to $figures"
