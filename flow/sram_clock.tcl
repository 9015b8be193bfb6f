# SRAM CLOCKS AHEAD
# An SRAM read takes the macro's clock-to-output (6.74 to 6.99 ns at the slow corner with
# the late derate), the capture flop's setup and 0.25 ns of uncertainty, which leaves almost
# nothing of 7.5 ns for wire. Each SRAM's clock gate is therefore moved from its leaf net to
# an earlier net of its own branch, so that the SRAM clock pin leads the mean arrival of its
# capture flops by at least sram_clock_lead at the slow corner. Only buffer levels that the
# tree builder made are skipped, in pairs where they invert. The paths into the SRAM pins
# (addresses, write data, enables) give up that time; they had over 1.3 ns to spare in the
# trial at 7.5 ns. Buffers left without a load are removed.
set sram_clock_lead 0.25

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

proc ::sram_clock_arrival {inst_name pin_name kind} {
  set pin [get_pins "[get_full_name [get_cells $inst_name]]/$pin_name"]
  return [get_property $pin $kind]
}

# Capture flops: the registers that the read data reaches, through buffers only
proc ::sram_clock_captures {inst} {
  set clocks {}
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
        lappend clocks [get_pins "[get_full_name [get_cells [$load getName]]]/CLK"]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

proc ::sram_clock_mean {pins kind} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $kind]}]
  }
  return [expr {$total / [llength $pins]}]
}

set report [open $::env(REPORTS_DIR)/4_1_sram_clock.txt w]
puts $report [format "lead_target %.3f" $sram_clock_lead]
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

  set capture_clocks [::sram_clock_captures $inst]
  if {[llength $capture_clocks] == 0} {
    utl::error FLW 942 "$name: no capture flop behind A_DOUT"
  }
  set capture_slow [::sram_clock_mean $capture_clocks arrival_max_rise]
  set capture_fast [::sram_clock_mean $capture_clocks arrival_min_rise]
  set sram_slow [::sram_clock_arrival $name A_CLK arrival_max_rise]
  set sram_fast [::sram_clock_arrival $name A_CLK arrival_min_rise]
  set lead [expr {$capture_slow - $sram_slow}]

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

  # Each candidate is tried in turn, from the nearest, with a weak driver raised to the trunk's
  # buffer because it now also drives the wire to the gate. The first that gives the lead is
  # kept, else the one with the largest lead.
  set from_net [$gate_clock getNet]
  set chosen ""
  set chosen_levels 0
  set chosen_lead $lead
  set chosen_master ""
  if {$lead < $sram_clock_lead} {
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
      set trial [expr {[::sram_clock_mean $capture_clocks arrival_max_rise] - [::sram_clock_arrival $name A_CLK arrival_max_rise]}]
      $gate_clock disconnect
      $gate_clock connect $from_net
      $driver swapMaster $old_master
      if {$trial > $chosen_lead} {
        set chosen $net
        set chosen_levels $levels
        set chosen_lead $trial
        set chosen_master [$master getName]
      }
      if {$trial >= $sram_clock_lead} {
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
  puts $report [format "sram %s gate %s capture_flops %d capture_slow %.3f sram_slow %.3f capture_fast %.3f sram_fast %.3f lead %.3f levels %d lead_after %.3f driver %s" \
    $name [$gate getName] [llength $capture_clocks] $capture_slow $sram_slow $capture_fast $sram_fast $lead $chosen_levels \
    $chosen_lead $chosen_master]
}
utl::info FLW 940 "SRAM clocks: $moved clock gates moved up their branch, $removed tree buffers removed"

# Arrivals with the new connections, at both corners
estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set capture_clocks [::sram_clock_captures $inst]
  set capture_slow [::sram_clock_mean $capture_clocks arrival_max_rise]
  set capture_fast [::sram_clock_mean $capture_clocks arrival_min_rise]
  set sram_slow [::sram_clock_arrival $name A_CLK arrival_max_rise]
  set sram_fast [::sram_clock_arrival $name A_CLK arrival_min_rise]
  puts $report [format "lead %s slow %.3f fast %.3f" $name [expr {$capture_slow - $sram_slow}] [expr {$capture_fast - $sram_fast}]]
}
close $report
