proc fail {message} {
  puts "FAIL timing: $message"
  exit 1
}

foreach name {FLOW_HOME NETLIST SPEF SDC MODE CORNER FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
file delete $::env(FIGURES)
suppress_msg 1212

# the kit's Liberty of the corner and the macros' typical Liberty
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} { lappend libs $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
  lappend libs $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  # OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1 while the
  # gate's CLK to GCLK arc keeps its condition, so the registers behind the scan clock gates
  # would go untimed in shift mode: a copy without that condition is read where one is given
  if {[info exists ::env(SEQ_LIBERTY)] && $::env(SEQ_LIBERTY) ne ""} {
    lappend libs $::env(SEQ_LIBERTY)/$seq
  } else {
    lappend libs $library/$seq
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21} { lappend libs $library/$macro.lib }
set spef_min [expr {[info exists ::env(SPEF_MIN)] ? $::env(SPEF_MIN) : ""}]
foreach path [concat $libs [list $::env(NETLIST) $::env(SDC) $::env(SPEF)] $spef_min] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# hand-off files only
foreach lib $libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design dsp_tile
read_sdc $::env(SDC)
if {$spef_min eq "" || $spef_min eq $::env(SPEF)} {
  read_spef $::env(SPEF)
} else {
  read_spef -max $::env(SPEF)
  read_spef -min $spef_min
}

set lines {}
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack eq "" || abs($slack) >= 1e29} { fail "no $check path is timed in $mode at $corner" }
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} { fail "no worst $check path in $mode at $corner" }
  set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  lappend lines [format "%s\t%s\t%s\t%.6f\t%s" $mode $corner $check [expr {$slack * 1e9}] $path]
  puts [format "timing %s %s %s: %.2f ps, %s" $mode $corner $check [expr {$slack * 1e12}] $path]
}

file mkdir [file dirname $::env(FIGURES)]
set file [open $::env(FIGURES) w]
puts $file [join $lines \n]
close $file
