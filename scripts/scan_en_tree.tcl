set corner $::env(SCAN_EN_CORNER)

# INPUTS
# A missing or unreadable file ends the run with a FAIL line rather than a tool error
proc read_or_fail {command file} {
  global corner
  if {![file readable $file]} {
    puts "FAIL scan_en $corner: cannot read $file"
    exit 1
  }
  if {[catch {$command $file} message]} {
    puts "FAIL scan_en $corner: $command $file: $message"
    exit 1
  }
}

foreach lef $::env(SCAN_EN_LEFS) {
  read_or_fail read_lef $lef
}
foreach lib $::env(SCAN_EN_LIBS) {
  read_or_fail read_liberty $lib
}
read_or_fail read_def $::env(SCAN_EN_DEF)

# BUFFER TREE
# Every input pin reached through buffers, inverters and delay cells is a load of the tree
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL scan_en $corner: no scan_en port with a net in $::env(SCAN_EN_DEF)"
  exit 1
}

set tree_cells 0
set loads {}
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName] $master]
    }
  }
}
if {[llength $loads] == 0} {
  puts "FAIL scan_en $corner: scan_en drives no load through its tree"
  exit 1
}

# TIMING
# scan_en changes are timed in capture alone
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
read_or_fail read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
read_or_fail read_spef $::env(SCAN_EN_SPEF)

# TIMED ENDPOINTS
# Pins with a setup check that scan_en reaches, through the tree and any logic after it.
# The least time between the clk_core edges on either side of a scan_en change is the
# capture period less the worst of their slacks. No path is searched from scan_en: once
# scan_en gates clocks ahead of the ports' reference pin, as it does through the
# functional clock gates' test enables, such a search never ends. A scan enable takes
# nothing but scan_en, so its own slack is the path's. Behind a logic load the check pins
# are found by walking the logic to the first register, clock gate or macro, and their
# slack counts every path into them, scan_en's among them, which can only overstate the gap.
proc ::check_pins_after {inst depth} {
  set pins {}
  if {$depth > 20} {
    return $pins
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [$iterm getInst]
      set master [$next getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
        lappend pins [list [$next getName] [[$iterm getMTerm] getName] [$master getName]]
      } else {
        lappend pins {*}[::check_pins_after $next [expr {$depth + 1}]]
      }
    }
  }
  return $pins
}

set period [get_property [get_clocks clk_core] period]
set checked {}
set check_pins {}
foreach load $loads {
  lassign $load inst_name pin_name master
  if {$pin_name eq "SCE" || [[[$block findInst $inst_name] getMaster] isSequential]} {
    lappend check_pins $load
  } else {
    lappend check_pins {*}[::check_pins_after [$block findInst $inst_name] 0]
  }
}
foreach check_pin [lsort -unique $check_pins] {
  lassign $check_pin inst_name pin_name master
  set pin [get_pins -quiet "[get_full_name [get_cells $inst_name]]/$pin_name"]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack in {INF -INF}} {
    continue
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  dict lappend checked "$master/$pin_name" [list $slack $arrival [get_full_name $pin] $pin]
}
if {[dict size $checked] == 0} {
  puts "FAIL scan_en $corner: no timed endpoint behind scan_en"
  exit 1
}

# Arrivals from here on are measured from the port's own, which holds the tester's budget and
# the clock arrival that the budget counts from
set port_pin [sta::get_port_pin [get_ports scan_en]]
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]

set worst {}
dict for {kind ends} $checked {
  set ends [lsort -real -index 0 $ends]
  lassign [lindex $ends 0] slack _ name
  set latest [expr {[tcl::mathfunc::max {*}[lmap end $ends {lindex $end 1}]] - $port_late}]
  puts [format "endpoint %s %s: %d pins, latest on the worst paths %.3f ns, worst slack %.3f ns at %s" \
    $corner $kind [llength $ends] $latest $slack $name]
  lappend worst [lindex $ends 0]
}
lassign [lindex [lsort -real -index 0 $worst] 0] slack _ worst_endpoint worst_pin
sta::redirect_string_begin
report_checks -to $worst_pin -path_delay max -digits 3
set report [sta::redirect_string_end]
if {[regexp {(-?[0-9.]+)\s+\S+\s+library setup time} $report -> setup]} {
  set setup [expr {abs($setup)}]
} else {
  set setup nan
}
puts $report

# LOADS
proc load_class {pin_name master} {
  if {[string match sg13g2_sdf* $master] && $pin_name eq "SCE"} {
    return scan_flop
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return clock_gate
  }
  return logic
}

set rows {}
set unreached {}
foreach load $loads {
  lassign $load inst_name pin_name master
  set pin [get_pins -quiet "[get_full_name [get_cells $inst_name]]/$pin_name"]
  set times {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend times [get_property $pin $property]
  }
  if {"INF" in $times || "-INF" in $times} {
    lappend unreached "$inst_name/$pin_name"
    continue
  }
  lassign $times max_rise max_fall min_rise min_fall
  set late [expr {max($max_rise, $max_fall) - $port_late}]
  set early [expr {min($min_rise, $min_fall) - $port_early}]
  lappend rows [list $late $early [load_class $pin_name $master] [get_full_name $pin] $master]
}
if {[llength $rows] == 0} {
  puts "FAIL scan_en $corner: none of [llength $loads] loads has an arrival"
  exit 1
}

foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row late early class name master
  puts [format "load %s: %.3f %.3f ns %s %s (%s)" $corner $late $early $class $name $master]
}

# SUMMARY
set rows [lsort -real -index 0 $rows]
puts [format "tree %s: %d buffers and inverters, %d loads" $corner $tree_cells [llength $loads]]
foreach class {scan_flop clock_gate logic} {
  set members [lsearch -all -inline -index 2 $rows $class]
  if {[llength $members] == 0} {
    puts "class $corner $class: none"
    continue
  }
  set last [lindex $members end]
  set first [lindex [lsort -real -index 1 $members] 0]
  puts [format "class %s %s: %d loads, max %.3f ns at %s, min %.3f ns at %s" $corner $class [llength $members] \
    [lindex $last 0] [lindex $last 3] [lindex $first 1] [lindex $first 3]]
}
set last [lindex $rows end]
set first [lindex [lsort -real -index 1 $rows] 0]
puts [format "latency %s: max %.3f ns at %s (%s), min %.3f ns at %s (%s)" $corner [lindex $last 0] [lindex $last 3] \
  [lindex $last 2] [lindex $first 1] [lindex $first 3] [lindex $first 2]]
puts [format "launch %s: %.3f ns after the clk_core edge, the latest that scan_en reaches the port" $corner $port_late]
puts [format "setup %s: %.3f ns at %s" $corner $setup $worst_endpoint]
set gap [expr {$period - $slack}]
puts [format "gap %s: %.3f ns between clk_core edges, capture slack %.3f ns against %.3f ns at %s" $corner $gap $slack \
  $period $worst_endpoint]

set failures 0
if {[llength $unreached] > 0} {
  puts "FAIL scan_en $corner: [llength $unreached] loads without an arrival, [lrange $unreached 0 4]"
  incr failures
}
if {[info exists ::env(SCAN_EN_GAP)] && $::env(SCAN_EN_GAP) ne ""} {
  set verdict [expr {$gap <= $::env(SCAN_EN_GAP) ? "PASS" : "FAIL"}]
  puts [format "%s scan_en %s: %.3f ns needed, %.3f ns stated" $verdict $corner $gap $::env(SCAN_EN_GAP)]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
exit [expr {$failures > 0}]
