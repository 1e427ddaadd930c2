proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the ASAP7 platform cannot be found" }
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21}
suppress_message STA 1212
set_thread_count 4

proc read_layout {def} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} { lappend lefs $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro $::macros { lappend lefs $::platform/lef/$macro.lef }
  foreach path [concat $lefs [list $def]] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  foreach lef $lefs { read_lef $lef }
  read_def $def
  return [ord::get_db_block]
}

proc read_timing {corner sdc spef} {
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} { lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro $::macros { lappend libs $::platform/lib/NLDM/$macro.lib }
  foreach path [concat $libs [list $sdc]] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  foreach lib $libs { read_liberty $lib }
  read_sdc $sdc

  if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    read_spef $spef
    puts "parasitics: $spef"
  } else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, as no SPEF was given"
  }

  set missing [clock_tree_problem]
  if {$missing eq ""} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated through the tree"
  } else {
    puts "clocks: ideal, since $missing"
  }
}

# the tree is missing while any clock sink hangs on the port's own net
proc clock_tree_problem {} {
  set port [[ord::get_db_block] findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return "there is no clk port with a net" }
  set sinks 0
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {![regexp {^(BUFx|INVx|CKINVDCx|HB\dxp)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks > 0} { return "$sinks clock pins hang on the clk port net, so there is no clock tree" }
  return ""
}
