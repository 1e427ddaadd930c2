set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# slow corner, RVT first, macros last
foreach vt {RVT LVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty [lmap macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x21} { file join $platform/lib/NLDM $macro.lib }]

# scan flops come in after the floorplan, and DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# registers keep their names and values for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units keep their names for placement by region, logic is optimised across them
set_keep_hierarchy -all -across

read_slang -top dsp_tile -G REG_ENTRIES=$::env(REG_ENTRIES) {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -provable -stages $out/stages
report_results
write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.txt

# cells by unit, the macro wrappers apart
set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {[regexp {u_wrap|u_icache.u_(data|tag)} $name]} { set unit wrappers }
  if {![string match u_* $unit] && $unit ne "wrappers"} { set unit top }
  dict incr units $unit
}
set report [open $out/units.tsv w]
puts $report "unit\tcells"
dict for {unit count} [lsort -stride 2 $units] { puts $report "$unit\t$count" }
set total 0
foreach count [dict values $units] { incr total $count }
puts $report "total\t$total"
close $report
