# PLACED TIMING
# Setup at the slow corner and hold at the fast one, with placement parasitics: first
# under the flow's constraints, which leave scan_en free, then in the functional mode.
estimate_parasitics -placement

proc report_placed_timing {mode} {
  set channel [open $::env(REPORTS_DIR)/3_5_place_timing_$mode.txt w]
  puts $channel [format "setup_wns_slow %.3f" [worst_slack -max -corner slow]]
  puts $channel [format "setup_tns_slow %.3f" [total_negative_slack -max -corner slow]]
  puts $channel [format "hold_wns_fast %.3f" [worst_slack -min -corner fast]]
  puts $channel [format "hold_tns_fast %.3f" [total_negative_slack -min -corner fast]]
  close $channel

  set paths $::env(REPORTS_DIR)/3_5_place_paths_$mode.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format short > $paths
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end >> $paths
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} >> $paths
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end >> $paths
}

report_placed_timing flow
set_case_analysis 0 [get_ports scan_en]
report_placed_timing func
unset_case_analysis [get_ports scan_en]
