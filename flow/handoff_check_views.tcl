set mode $::env(CHECK_MODE)
read_liberty $::env(CHECK_SLOW_LIB)
set slow_cell [get_lib_cells vtt_${mode}_slow/vtt]

# WRAPPER
# The model is timed as the one instance of a top whose ports carry its pin names
set scalars {}
set buses {}
foreach port [get_lib_pins -of_objects $slow_cell] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(.+)\[(\d+)\]$} [get_name $port] -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set scalars [get_name $port] $direction
  }
}
set declarations {}
dict for {name direction} $scalars {
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
}
set names [dict keys $scalars]
set file [open $::env(CHECK_TOP) w]
puts $file "module vtt_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  vtt u_vtt ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $::env(CHECK_TOP)
link_design vtt_top

# CONSTRAINTS
# Both clocks get one long period and the same edges, so setup is the period less the
# slack and hold the negated hold slack, whichever clock an input is checked against.
set period 100.0
set clocks {}
foreach name {clk_core clk_cfg} {
  create_clock -name $name -period $period [get_ports $name]
  lappend clocks $name
}
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in $clocks} {
    continue
  }
  set port
}]
set_input_delay 0.0 -clock clk_core $data_inputs
set_output_delay 0.0 -clock clk_core [all_outputs]
set_load 0.020 [all_outputs] ;# pF

# FIGURES
# Early and late clock-to-output of each output, setup and hold of each input. The timer
# crashes on an arrival asked for before its first search, so a report comes first.
proc figures {corner} {
  puts "== $corner"
  report_checks -path_delay min_max -format end
  set found {output {} setup {} hold {} period {}}
  with_output_to_variable text { report_check_types -min_period -verbose -digits 4 -max_count 10 }
  foreach {-> pin period} [regexp -all -inline {Pin: u_vtt/(\S+)\s+\S+\s+period\s+-?([0-9.]+)\s+min period} $text] {
    dict set found period $pin $period
  }
  foreach pin [get_pins u_vtt/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set times [lmap key {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        get_property $pin $key
      }]
      if {[llength [lsearch -all -not -regexp $times {^-?[0-9.]+(e-?[0-9]+)?$}]] > 0} {
        continue
      }
      lassign $times early_rise early_fall late_rise late_fall
      dict set found output $name [list [expr {min($early_rise, $early_fall)}] [expr {max($late_rise, $late_fall)}] {*}$times]
    } elseif {$direction eq "input" && $name ni $::clocks} {
      set setup_slack [get_property $pin slack_max]
      set hold_slack [get_property $pin slack_min]
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
        dict set found setup $name [expr {$::period - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
        dict set found hold $name [expr {-$hold_slack}]
      }
    }
  }
  return $found
}

# The name and figure of the least or greatest entry, at index of each figure list
proc extreme {figures index order} {
  set ranked [lsort -real -$order -index 1 [lmap {name values} $figures { list $name [lindex $values $index] }]]
  lreverse [lindex $ranked end]
}

proc summary {corner found} {
  set outputs [dict get $found output]
  set all_outputs [llength [get_pins -filter "direction == output" u_vtt/*]]
  set all_inputs [expr {[llength [get_pins -filter "direction == input" u_vtt/*]] - [llength $::clocks]}]
  if {[dict size $outputs] == 0} {
    puts "FAIL $::mode $corner: no output has a clock-to-output arc"
    incr ::failed
    return
  }
  lassign [extreme $outputs 0 decreasing] early early_name
  lassign [extreme $outputs 1 increasing] late late_name
  puts [format "clock-to-output %s %s: %d of %d outputs, earliest %.3f ns (%s), latest %.3f ns (%s)" \
    $::mode $corner [dict size $outputs] $all_outputs $early $early_name $late $late_name]
  foreach check {setup hold} {
    set inputs [dict get $found $check]
    if {[dict size $inputs] > 0} {
      lassign [extreme $inputs 0 increasing] time name
      puts [format "%s %s %s: %d of %d inputs, largest %.3f ns (%s)" \
        $check $::mode $corner [dict size $inputs] $all_inputs $time $name]
    }
  }
  dict for {clock period} [dict get $found period] {
    puts [format "minimum period %s %s: %s %.3f ns" $::mode $corner $clock $period]
  }
}

set failed 0
set slow [figures slow]
summary slow $slow

read_liberty $::env(CHECK_FAST_LIB)
replace_cell [get_cells u_vtt] [get_lib_cells vtt_${mode}_fast/vtt]
set fast [figures fast]
summary fast $fast

# SLOW AGAINST FAST
# Every early and late clock-to-output, rising and falling, and every minimum period must
# be shorter in the fast view. A view written with both corners loaded takes some of them
# from the slow one. Rise and fall are compared on their own, since a slow falling arc
# can hide behind a faster rising one in the earliest figure.
set outputs [dict keys [dict get $slow output]]
if {[lsort $outputs] ne [lsort [dict keys [dict get $fast output]]]} {
  puts "FAIL $mode: the views time different outputs"
  incr failed
}
set slower {}
foreach name $outputs {
  if {![dict exists $fast output $name]} {
    continue
  }
  foreach index {2 3 4 5} side {"early rise" "early fall" "late rise" "late fall"} {
    set slow_time [lindex [dict get $slow output $name] $index]
    set fast_time [lindex [dict get $fast output $name] $index]
    if {$fast_time >= $slow_time} {
      lappend slower [format "%s %s %.3f >= %.3f" $name $side $fast_time $slow_time]
    }
  }
}
if {[llength $slower] > 0} {
  puts "FAIL $mode: fast clock-to-output not below slow at [llength $slower] arcs, [lrange $slower 0 4]"
  incr failed
} else {
  puts "PASS $mode: fast clock-to-output below slow at all [llength $outputs] outputs, early and late, rise and fall"
}

set periods [dict get $slow period]
set longer {}
dict for {clock period} $periods {
  if {![dict exists $fast period $clock] || [dict get $fast period $clock] >= $period} {
    lappend longer $clock
  }
}
if {[dict size $periods] == 0 || [llength $longer] > 0} {
  puts "FAIL $mode: fast minimum period not below slow for [expr {[dict size $periods] ? $longer : {any clock}}]"
  incr failed
} else {
  puts "PASS $mode: fast minimum period below slow for [join [dict keys $periods] { and }]"
}
exit [expr {$failed > 0}]
