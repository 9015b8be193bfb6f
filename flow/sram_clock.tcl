# SRAM CLOCKS AHEAD
# An SRAM read takes the macro's clock-to-output (6.74 to 6.99 ns at the slow corner with
# the late derate), the capture flop's setup and 0.25 ns of uncertainty, which leaves almost
# nothing of 7.5 ns for wire. Each SRAM's clock gate is therefore moved from its leaf net to
# an earlier net of its own branch, one tree level at a time from the nearest, until the
# read into its capture flops has sram_read_slack at the slow corner. No SRAM clock may come
# earlier than sram_clock_span before the latest register clock, so that every sink stays
# inside the 0.6 ns skew with room for what routing adds to the latest register clock
# (0.10 to 0.23 ns in run R17).
# Only buffer levels that the tree builder made are skipped, in pairs where they invert, and
# a driver weaker than sg13g2_buf_8 on the chosen net is raised to it, because it now also
# drives the wire to the gate. The paths into the SRAM pins (addresses, write data, enables)
# give up the lead; they had over 1.3 ns to spare in the trial at 7.5 ns. Buffers left
# without a load are removed.
set sram_read_slack 0.20
set sram_clock_span 0.32

set block [ord::get_db_block]

proc ::sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sram_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc ::sram_clock_pin {inst_name pin_name} {
  return [get_pins "[get_full_name [get_cells $inst_name]]/$pin_name"]
}

# Capture flops: the registers that the read data reaches, through buffers only
proc ::sram_clock_captures {inst} {
  set flops {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential]} {
        lappend flops [$load getName]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Worst read slack into the capture flops, and their mean clock arrival, both at the slow corner
proc ::sram_clock_read {flops} {
  set slack INF
  set total 0.0
  foreach flop $flops {
    set slack [expr {min($slack, [get_property [::sram_clock_pin $flop D] slack_max])}]
    set total [expr {$total + [get_property [::sram_clock_pin $flop CLK] arrival_max_rise]}]
  }
  return [list $slack [expr {$total / [llength $flops]}]]
}

# LATEST REGISTER CLOCK
# The tree's own arrivals: clk_cfg's 0 to 0.5 ns before the block is left out here, and the
# constraints are read again at the end.
set_clock_latency -source 0.0 [all_clocks]
set latest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set arrival [get_property [::sram_clock_pin [$inst getName] CLK] arrival_max_rise]
      if {$arrival ni {INF -INF}} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
}
set earliest [expr {$latest - $sram_clock_span}]

set report [open $::env(REPORTS_DIR)/4_1_sram_clock.txt w]
puts $report [format "read_slack_target %.3f latest_register_clock %.3f earliest_sram_clock %.3f" $sram_read_slack $latest $earliest]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set moved 0
set removed 0
foreach inst $srams {
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set gate [[::sram_clock_driver $clock_net] getInst]
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    utl::error FLW 941 "$name: A_CLK is driven by [$gate getName], not by its clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set flops [::sram_clock_captures $inst]
  if {[llength $flops] == 0} {
    utl::error FLW 942 "$name: no capture flop behind A_DOUT"
  }
  estimate_parasitics -placement
  lassign [::sram_clock_read $flops] slack capture
  set arrival [get_property [::sram_clock_pin $name A_CLK] arrival_max_rise]

  # Candidates up the branch: the input net of each tree buffer above the gate, where the
  # polarity is the leaf's
  set candidates {}
  set net [$gate_clock getNet]
  set inverted 0
  set levels 0
  while {1} {
    set driver [::sram_clock_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    if {[string match sg13g2_inv* [[$buffer getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[::sram_clock_input $buffer] getNet]
    incr levels
    if {!$inverted} {
      lappend candidates [list $net $levels]
    }
  }

  # Each candidate is tried in turn from the nearest. The first that gives the read slack is
  # kept, else the one with the best slack; none may bring the SRAM clock before the earliest.
  set from_net [$gate_clock getNet]
  set chosen ""
  set chosen_levels 0
  set chosen_slack $slack
  set chosen_arrival $arrival
  set chosen_master ""
  if {$slack < $sram_read_slack} {
    foreach candidate $candidates {
      lassign $candidate net levels
      set driver [[::sram_clock_driver $net] getInst]
      set old_master [$driver getMaster]
      set master $old_master
      if {[regexp {^sg13g2_buf_[124]$} [$old_master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
        $driver swapMaster $master
      }
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
      lassign [::sram_clock_read $flops] trial_slack _
      set trial_arrival [get_property [::sram_clock_pin $name A_CLK] arrival_max_rise]
      $gate_clock disconnect
      $gate_clock connect $from_net
      $driver swapMaster $old_master
      if {$trial_arrival < $earliest} {
        break
      }
      if {$trial_slack > $chosen_slack} {
        set chosen $net
        set chosen_levels $levels
        set chosen_slack $trial_slack
        set chosen_arrival $trial_arrival
        set chosen_master [$master getName]
      }
      if {$trial_slack >= $sram_read_slack} {
        break
      }
    }
  }

  if {$chosen ne ""} {
    set driver [[::sram_clock_driver $chosen] getInst]
    $driver swapMaster [[ord::get_db] findMaster $chosen_master]
    $gate_clock disconnect
    $gate_clock connect $chosen
    incr moved

    # Tree buffers left without a load go, up to the chosen net
    set net $from_net
    while {$net ne $chosen} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set buffer [[::sram_clock_driver $net] getInst]
      set next [[::sram_clock_input $buffer] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  puts $report [format "sram %s capture_flops %d capture_clock %.3f sram_clock %.3f read_slack %.3f levels %d sram_clock_after %.3f read_slack_after %.3f driver %s" \
    [get_full_name [get_cells $name]] [llength $flops] $capture $arrival $slack $chosen_levels $chosen_arrival $chosen_slack \
    $chosen_master]
}
utl::info FLW 940 "SRAM clocks: $moved clock gates moved up their branch, $removed tree buffers removed"

# Leads and read slacks with every move in, at the slow corner, and the leads at the fast one
estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set flops [::sram_clock_captures $inst]
  lassign [::sram_clock_read $flops] slack capture
  set fast_capture 0.0
  foreach flop $flops {
    set fast_capture [expr {$fast_capture + [get_property [::sram_clock_pin $flop CLK] arrival_min_rise]}]
  }
  set fast_capture [expr {$fast_capture / [llength $flops]}]
  set slow_lead [expr {$capture - [get_property [::sram_clock_pin $name A_CLK] arrival_max_rise]}]
  set fast_lead [expr {$fast_capture - [get_property [::sram_clock_pin $name A_CLK] arrival_min_rise]}]
  puts $report [format "lead %s slow %.3f fast %.3f read_slack %.3f" [get_full_name [get_cells $name]] $slow_lead $fast_lead $slack]
}
close $report
read_sdc $::env(VTT_SDC)
set_propagated_clock [all_clocks]
