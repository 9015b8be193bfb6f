foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# CONSTRAINTS OF THE MODE
set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is the tree's own: the 0 to 0.5 ns window of clk_cfg outside the block is left out.
set_clock_latency -source 0.0 [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# SINKS
# Register clock pins and the SRAMs' clock pins, each with its late and early arrival of the
# rising edge
set max_latency $::env(CLOCK_MAX_LATENCY)
set max_skew $::env(CLOCK_MAX_SKEW)
set label "$::env(CLOCK_MODE) $::env(CLOCK_CORNER)"

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend sinks $pin
  }
}
set flops [llength $sinks]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
set macro_pins [expr {[llength $sinks] - $flops}]

set late {}
set early {}
set stopped_flops {}
set stopped_macros {}
set spare_flops {}
set by_clock [dict create]
set index 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-INF" || $arrival eq "INF" || [get_property $pin clocks] eq ""} {
    if {$index < $flops} {
      if {[string match spare_* [get_full_name $pin]]} {
        lappend spare_flops [get_full_name $pin]
      } else {
        lappend stopped_flops [get_full_name $pin]
      }
    } else {
      lappend stopped_macros [get_full_name $pin]
    }
  } else {
    lappend late [list $arrival [get_full_name $pin]]
    lappend early [get_property $pin arrival_min_rise]
    dict lappend by_clock [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] +] $arrival
  }
  incr index
}

# FIGURES
set failures 0
if {[llength $late] == 0} {
  puts "FAIL $label: no clocked sink among [llength $sinks]"
  exit 1
}
set late [lsort -real -index 0 $late]
lassign [lindex $late 0] first first_pin
lassign [lindex $late end] last last_pin
set skew [expr {$last - $first}]
set window [expr {$last - [tcl::mathfunc::min {*}$early]}]

puts [format "sinks %s: %d registers, %d SRAM clock pins, %d clocked" $label $flops $macro_pins [llength $late]]
puts [format "earliest %s: %.3f ns at %s" $label $first $first_pin]
puts [format "latest %s: %.3f ns at %s" $label $last $last_pin]
puts [format "ocv_window %s: %.3f ns (latest late against earliest early arrival)" $label $window]

# Spare flops that a metal fix put on the tree, each with its own arrival
foreach item $late {
  lassign $item arrival name
  if {[string match spare_* $name]} {
    puts [format "spare sink %s: %.3f ns at %s" $label $arrival $name]
  }
}

foreach clock [dict keys $by_clock] {
  set times [dict get $by_clock $clock]
  puts [format "clock %s %s: %d sinks, %.3f to %.3f ns" $label $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {[llength $stopped_flops] > 0} {
  puts "FAIL $label: [llength $stopped_flops] register clock pins carry no clock, [lrange $stopped_flops 0 4]"
  incr failures
}
# Spare flops wait for a metal fix with every input tied, their clock pins included
if {[llength $spare_flops] > 0} {
  puts "NOTE $label: [llength $spare_flops] spare flops with tied clock pins left out"
}
if {[llength $stopped_macros] > 0} {
  puts "NOTE $label: [llength $stopped_macros] SRAM clock pins carry no clock in this mode"
}
set verdict [expr {$last <= $max_latency ? "PASS" : "FAIL"}]
puts [format "%s %s: insertion delay %.3f ns, limit %.3f" $verdict $label $last $max_latency]
if {$verdict eq "FAIL"} {
  incr failures
}
set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
puts [format "%s %s: skew %.3f ns, limit %.3f" $verdict $label $skew $max_skew]
if {$verdict eq "FAIL"} {
  incr failures
}
exit [expr {$failures > 0}]
