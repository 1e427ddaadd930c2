proc fail {message} {
  puts "FAIL trial_power: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

# inputs
set database [setting DATABASE]
set sdc [setting SDC constraints/func.sdc]
set vcd [setting VCD]
set scope [setting VCD_SCOPE tb/dut]
set table_path [setting TABLE]
set least_share [setting MIN_ANNOTATED_PCT 90]
foreach path [list $database $sdc $vcd] {
  if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
}
if {[file size $vcd] == 0} { fail "$vcd is empty" }
lassign [setting VCD_WINDOW] begin end
if {![string is entier -strict $begin] || ![string is entier -strict $end] || $end <= $begin} {
  fail "VCD_WINDOW must be two increasing times in the dump's own steps, not '$::env(VCD_WINDOW)'"
}

set_thread_count 4
set platform [setting FLOW_HOME]/platforms/asap7
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21}

# typical libraries, the macros by their only view
set libs {}
foreach flavour {RVT LVT SLVT} {
  lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_TT_nldm_*.lib.gz]]
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $macros { lappend libs $platform/lib/NLDM/$macro.lib }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $database

# func constraints, which hold scan_en and scan_mode at 0
with_output_to_variable log { read_sdc $sdc }
puts -nonewline $log
if {[regexp {WARNING STA-} $log]} { fail "$sdc names something that the placed design lacks" }

# placement parasitics; the estimate does nothing but warn when it finds no wire values
source $platform/setRC.tcl
with_output_to_variable log { estimate_parasitics -placement }
puts -nonewline $log
if {[regexp {WARNING} $log]} { fail "estimate_parasitics warned, so the wires may have no parasitics" }

# activity of the FIR kernel's span, each net's toggles given to every pin on it
if {[catch { read_vcd -scope $scope -nets -begin_time $begin -end_time $end $vcd } message]} {
  fail "read_vcd of $vcd: $message"
}

# share of the standard-cell outputs that the dump reached
set cells [get_cells *]
set outputs 0
set annotated 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {$master in $macros || [get_lib_cells -quiet */$master] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr outputs
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
  }
}
if {$outputs == 0} { fail "the placed design has no connected standard-cell output" }
set share [expr {100.0 * $annotated / $outputs}]
puts [format "trial_power: %d of %d standard-cell output pins annotated from the dump (%.2f%%)" \
  $annotated $outputs $share]
if {$share < $least_share} {
  fail [format "%.2f%% of the standard-cell output pins annotated from the dump (%d of %d), %s%% required" \
    $share $annotated $outputs $least_share]
}

# power of each instance
with_output_to_variable report { report_power -instances $cells -digits 9 }
set power [dict create]
foreach line [split $report \n] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
    dict set power [lindex $line 4] [lrange $line 0 3]
  }
}

file mkdir [file dirname $table_path]
set table [open $table_path.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set rows 0
# Before the clock tree a clock gate drives its whole gated clock net, whose switching power the
# tree's buffers draw at sign-off, outside the PE: on the first trial two multiplier gates drew
# 113 uW this way against 2.6 uW at sign-off, more than any 5 um bin. A clock gate's row keeps its
# internal and leakage power, and the net's switching power is only counted in the log.
set gated_nets 0.0
set gates 0
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $power $name]} {
    set values [dict get $power $name]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
      lassign $values internal switching leakage
      set gated_nets [expr {$gated_nets + $switching}]
      incr gates
      set values [list $internal 0.0 $leakage [expr {$internal + $leakage}]]
    }
  } elseif {[get_lib_cells -quiet */$master] eq ""} {
    # taps and other cells without a Liberty view draw nothing
    set values {0.0 0.0 0.0 0.0}
  } else {
    fail "report_power gives no figures for $name ($master)"
  }
  puts $table [join [list [string map {\\ {}} $name] $master {*}$values] \t]
  set total [expr {$total + [lindex $values 3]}]
  incr rows
}
close $table
file rename -force $table_path.new $table_path
puts [format "trial_power: %d clock gates, %.3f mW of switching on their gated clock nets left out of their rows" \
  $gates [expr {$gated_nets * 1e3}]]
if {$gates == 0} { fail "no clock gate among the instances, so the gated clock nets' power was not found" }
puts [format "trial_power: %d instances, %.3f mW in all, written to %s" $rows [expr {$total * 1e3}] $table_path]
