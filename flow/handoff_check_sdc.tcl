foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vtt
read_sdc $::env(CHECK_SDC)

set clocks [lmap clock [all_clocks] {
  format "%s %.3f ns" [get_name $clock] [get_property $clock period]
}]
puts "sdc $::env(CHECK_MODE): [join $clocks {, }]"
