foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS OF THE MODE
# The SDC is a copy without set_driving_cell, which the model would count into every arc
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree alone. The 0 to 0.5 ns window of clk_cfg lies outside the
# block and is the chip's to time.
set_clock_latency -source 0 [all_clocks]

# A load set by the SDC is timed only once the parasitics are read again
read_spef $::env(VIEWS_SPEF)

# Exceptions that end on inner pins do not reach the model, such as the false setup
# paths from the cfg inputs to the scan flops' D pins in shift. An input whose every
# setup path is false gets a false setup path from the port alone, which the model keeps.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set untimed {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports && [llength [find_timing_paths -from $port -path_delay max]] == 0} {
    set_false_path -setup -from $port
    lappend untimed [get_full_name $port]
  }
}
puts "inputs without a true setup path: [llength $untimed], [join $untimed { }]"

# MODEL
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name vtt_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER) -cell_name vtt $::env(VIEWS_OUT)
