# TIMING ECO ON THE ROUTED DESIGN
# The repairs before routing see func timing on estimated wires. Sign-off times three
# modes on the extraction, scaled by 1.12 and 0.88 at the slow and fast corners. Paths
# that only shift and capture make tight (the cfg read data at the 10 ns shift period,
# half-period paths through lockup latches at the 40 ns capture period) and the last
# func paths are repaired here on the extracted wires of this route, one mode at a time.
# The touched nets lose their wires and are routed again.
set eco_setup_margin {func 0.45 capture 18.6 shift 1.3}
set ::eco_hold_margin 0.1

# REPAIRS BY MODE
# Each mode's constraints are read over the last, after everything that only some modes
# give is taken back: the case analysis on scan_mode and scan_en, the exceptions from the
# inputs (shift's cfg setup exception, flow's scan_en bound), those of the lockup latches,
# the two-cycle pose paths into the NCC search (func, flow and shift) and clk_cfg, which
# the test modes do not have. Clocks, delays and derates are replaced by the new reading.
proc read_mode {mode} {
  catch {unset_case_analysis [get_ports {scan_mode scan_en}]}
  unset_path_exceptions -from [all_inputs]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    unset_path_exceptions -from $lockups
    unset_path_exceptions -to $lockups
  }
  set pose [get_cells -quiet u_regs.group0_word*]
  set search [get_cells -quiet u_ncc.*]
  if {[llength $pose] > 0 && [llength $search] > 0} {
    unset_path_exceptions -setup -from $pose -to $search
    unset_path_exceptions -hold -from $pose -to $search
  }
  if {[llength [get_clocks -quiet clk_cfg]] > 0} {
    delete_clock [get_clocks clk_cfg]
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VTT_SDC)
  set_propagated_clock [all_clocks]
  check_mode $mode $pose $search
}

# The worst pose path into the search shows how many clk_core cycles the mode gives it:
# two in func and shift, one in capture. A leftover exception or clock stops the ECO.
proc check_mode {mode pose search} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set expected [expr {$mode eq "func" ? {clk_cfg clk_core} : {clk_core}}]
  if {$clocks ne $expected} {
    utl::error FLW 953 "Timing ECO, $mode: clocks $clocks, the mode gives $expected."
  }
  set paths [find_timing_paths -from $pose -to $search -path_delay max -corner slow]
  if {[llength $paths] == 0} {
    utl::error FLW 954 "Timing ECO, $mode: no timed path from the pose registers into the NCC search."
  }
  set period [get_property [get_clocks clk_core] period]
  set required [get_property [lindex $paths 0] required]
  set cycles [expr {round($required / $period)}]
  set given [expr {$mode eq "capture" ? 1 : 2}]
  utl::info FLW 955 "Timing ECO, $mode: pose to NCC search required at [format %.2f $required] ns,\
    $cycles period(s) of [format %.1f $period] ns."
  if {$cycles != $given} {
    utl::error FLW 956 "Timing ECO, $mode: pose paths timed over $cycles cycles, the mode gives $given."
  }
}

proc repair_hold {} {
  foreach mode {func capture shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $::eco_hold_margin
  }
}

# ROUNDS
# The touched nets are routed anew, and a rerouted wire can come out longer than its estimate
# (a detour put 1.2 ns on one sequencer path in run R17), so the whole repair runs twice, the
# second time on the extraction of the first round's route.
foreach round {1 2} {
  # PARASITICS
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/5_2_eco_nominal.spef
  write_spef $nominal
  set channel [open $nominal]
  set spef [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $spef
    regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled
    set channel [open $::env(RESULTS_DIR)/5_2_eco_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_$corner.spef
  }
  unset spef scaled

  # Where every cell stood, to find the nets whose pins change
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental

  # Hold comes first and once more at the end. Flow-mode hold, with func clocks and
  # scan_en free, padded the scan paths out of lockup latches, which in shift and capture
  # hold by half a period and in func are cut off by scan_en; setup repair in capture may
  # take that padding back.
  repair_hold
  foreach mode {func capture shift} {
    read_mode $mode
    repair_timing -setup -setup_margin [dict get $eco_setup_margin $mode] -skip_pin_swap
  }
  repair_hold

  # LOCKUP LATCH PADDING
  # Hold repair pads the scan paths out of the lockup latches with large delay cells. These
  # half-period paths set capture setup, and a delay cell costs about 2.4 times at the slow
  # corner what it gives at the fast one, so each pad becomes the smallest cell with which
  # hold keeps the margin in every mode.
  set pad_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set pads {}
  foreach inst [get_cells -quiet hold*] {
    set input [get_pins -quiet [get_full_name $inst]/A]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      if {[string match scan_lockup_* [get_full_name $driver]]} {
        lappend pads [get_full_name $inst]
      }
    }
  }
  set pad_slack [dict create]
  foreach mode {func capture shift} {
    read_mode $mode
    foreach pad $pads {
      set original [get_property [get_cells $pad] ref_name]
      foreach master $pad_masters {
        replace_cell [get_cells $pad] [lindex [get_lib_cells */$master] 0]
        set worst 1e9
        foreach corner {fast slow} {
          set ends [find_timing_paths -through [get_pins $pad/X] -path_delay min -corner $corner]
          if {[llength $ends] > 0} {
            set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}]
          }
        }
        if {![dict exists $pad_slack $pad $master] || $worst < [dict get $pad_slack $pad $master]} {
          dict set pad_slack $pad $master $worst
        }
      }
      replace_cell [get_cells $pad] [lindex [get_lib_cells */$original] 0]
    }
  }
  set shrunk 0
  foreach pad $pads {
    set original [get_property [get_cells $pad] ref_name]
    foreach master $pad_masters {
      if {[dict get $pad_slack $pad $master] >= $::eco_hold_margin} {
        if {$master ne $original} {
          replace_cell [get_cells $pad] [lindex [get_lib_cells */$master] 0]
          incr shrunk
        }
        break
      }
    }
  }
  utl::info FLW 951 "Timing ECO round $round: $shrunk of [llength $pads] lockup latch pads made smaller."
  unset ::env(SIGNOFF_MODE)

  detailed_placement
  check_placement -verbose

  # ROUTING OF THE TOUCHED NETS
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 950 "Timing ECO round $round: [dict size $touched] nets touched, $cleared wires cleared."

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
}

# OPENS SEEN BY EXTRACTION
# On one route the sign-off extraction could not join one pin of a net to the rest of its
# wire, where the router's own check found nothing (run R17). The route is extracted as
# sign-off extracts it, and a net left open there loses its wire and is routed again.
set project [file dirname $::env(FLOW_SCRIPTS)]
set opens_def $::env(RESULTS_DIR)/5_2_opens.def
set opens_spef $::env(RESULTS_DIR)/5_2_opens.spef
for {set pass 1} {$pass <= 2} {incr pass} {
  write_def $opens_def
  set ::env(EXTRACT_LEFS) [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF) $opens_def
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF) $opens_spef
  exec openroad -exit -no_init $project/scripts/extract.tcl > $::env(RESULTS_DIR)/5_2_opens.log 2>@1
  set opens [exec python3 $project/scripts/spef_opens.py $opens_spef 2>@1]
  set names [lrange [split [string trim $opens] \n] 0 end-1]
  utl::info FLW 952 "Extraction check $pass: [llength $names] open nets [lrange $names 0 9]"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_opens_drc.rpt -verbose 1
}
