# CFG TRUNK MIRROR
# The tree builder times the cfg branch from clk_core through the mux, and balances it with
# cells between the clk_core trunk and the mux's A1. In func clk_cfg enters at A0 and would
# miss them, 0.26 ns early at the slow corner, so the same cells are copied in front of A0.
# Both copies are kept from sizing.
set block [ord::get_db_block]
set mux [$block findInst u_cfg_clock_mux.u_mux]
set chain {}
set net [[$mux findITerm A1] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match clk_core_trunk_buf_* [$driver getName]]} {
    break
  }
  lappend chain $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}

set load [$mux findITerm A0]
set copies {}
set index 0
foreach cell $chain {
  set copy [odb::dbInst_create $block [$cell getMaster] clk_cfg_balance_buf_$index]
  set copy_net [odb::dbNet_create $block clk_cfg_balance_$index]
  $copy_net setSigType CLOCK
  set feed [$load getNet]
  $load disconnect
  $load connect $copy_net
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $feed
      set load $iterm
    }
  }
  lassign [$cell getLocation] x y
  $copy setLocation $x [expr {$y + [[$cell getMaster] getHeight]}]
  $copy setPlacementStatus PLACED
  lappend copies [$copy getName] [$cell getName]
  incr index
}
if {[llength $copies] > 0} {
  set_dont_touch [get_cells $copies]
  detailed_placement
}
global_connect
utl::info FLW 933 "Clock mux: [llength $chain] cells of the A1 side copied in front of A0"

# TIMING BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which only the built
# tree gives, so the constraints are read again before the repair. The flow drops SDC_FILE
# after synthesis and passes the file as VTT_SDC.
set ::clock_tree_built 1
read_sdc $::env(VTT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sram_clock.tcl

# SETUP AND HOLD
# Hold is repaired at both corners with HOLD_SLACK_MARGIN, because the SRAM data inputs need
# about a nanosecond of hold at the slow corner as well as the fast one's.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set channel [open $::env(REPORTS_DIR)/4_1_cts_timing.txt w]
puts $channel [format "setup_wns_slow %.3f" [worst_slack -max -corner slow]]
puts $channel [format "setup_tns_slow %.3f" [total_negative_slack -max -corner slow]]
puts $channel [format "hold_wns_slow %.3f" [worst_slack -min -corner slow]]
puts $channel [format "hold_wns_fast %.3f" [worst_slack -min -corner fast]]
puts $channel [format "hold_tns_fast %.3f" [total_negative_slack -min -corner fast]]
close $channel
report_clock_skew > $::env(REPORTS_DIR)/4_1_cts_skew.txt
