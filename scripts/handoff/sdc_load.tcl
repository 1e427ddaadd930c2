foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "sdc_load: begin"
read_sdc $::env(SDC)
puts "sdc_load: end"

foreach port [get_ports *] {
  puts "sdc_load: port [get_full_name $port] [get_property $port direction]"
}
foreach clock [all_clocks] {
  puts "sdc_load: clock [get_name $clock] [get_property $clock period]"
}
