set step $::env(BOUNDARY_STEP)
set work $::env(BOUNDARY_WORK)

# PORT INTERFACES
# A data port belongs to the interface of its name's prefix and direction, so pix_tdata[3]
# is "pix in" and pix_tready "pix out". Clock ports are left out, also where a mode does
# not clock them.
proc interfaces {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || [string match clk_* $name] || $direction ni {input output}} {
      continue
    }
    if {$name in $::constant_ports} {
      continue
    }
    regexp {^([a-z]+)} $name -> prefix
    set direction [dict get {input in output out} $direction]
    dict lappend found "$prefix $direction" $port
  }
  return $found
}

# Worst slack and its port over every timed path from or to the ports, empty where none is timed
proc worst {ports direction delay} {
  set worst {}
  set from [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach path [find_timing_paths $from $ports -path_delay $delay] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set pin [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

proc figures {} {
  report_worst_slack -max
  report_worst_slack -min
  set found {}
  dict for {interface ports} [interfaces] {
    dict set found $interface [list setup [worst $ports [lindex $interface 1] max] \
      hold [worst $ports [lindex $interface 1] min]]
  }
  return $found
}

# Ports held by case analysis in the mode have no timed path, and a path search from
# scan_mode, which selects clocks, did not end at the fast corner in shift mode, so they
# are left out of the interfaces
proc constant_ports {sdc} {
  set found {}
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend found {*}$names
    }
  }
  close $in
  return $found
}

proc write_figures {file figures} {
  set out [open $file w]
  puts $out $figures
  close $out
}

proc read_figures {file} {
  set in [open $file]
  set figures [read $in]
  close $in
  return $figures
}

if {$step ne "table"} {
  set mode $::env(BOUNDARY_MODE)
  set corner $::env(BOUNDARY_CORNER)
  set name ${mode}_$corner
}

# FLAT
# Sign-off's own reading of the routed block. The budgets and their reference pins are
# written out with the arrival of the clock at each reference pin, for the top to use.
if {$step eq "flat"} {
  foreach lef $::env(BOUNDARY_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
  }
  read_def $::env(BOUNDARY_DEF)
  read_spef $::env(BOUNDARY_SPEF)

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(BOUNDARY_SDC)
  set_propagated_clock [all_clocks]

  # A load set by the SDC is timed only once the parasitics are read again
  read_spef $::env(BOUNDARY_SPEF)

  write_sdc -digits 6 $work/flat_$name.sdc
  set ::constant_ports [constant_ports $work/flat_$name.sdc]
  set slacks [figures]
  set references {}
  foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival [get_name $clock]] end]
    dict set references [get_full_name $pin] \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  write_figures $work/flat_$name.txt [list references $references slacks $slacks]
  dict for {pin times} $references {
    puts [format "reference %s: %.4f to %.4f ns" $pin {*}$times]
  }
  exit
}

# BOUNDARY
# The view is the one instance of a top whose ports carry its pin names
if {$step eq "model"} {
  foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(BOUNDARY_VIEW)
  set view [lindex [get_lib_cells */vtt] 0]

  set scalars {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $view] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.+)\[(\d+)\]$} [get_name $pin] -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set scalars [get_name $pin] $direction
    }
  }
  set declarations [lmap {port direction} $scalars {
    if {[dict exists $buses $port]} {
      set bits [dict get $buses $port]
      format "  %s \[%d:%d\] %s;" $direction [tcl::mathfunc::max {*}$bits] [tcl::mathfunc::min {*}$bits] $port
    } else {
      format "  %s %s;" $direction $port
    }
  }]
  set ports [dict keys $scalars]
  set top $work/top_$name.v
  set out [open $top w]
  puts $out "module vtt_top ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  vtt u_vtt ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design vtt_top

  # The flat session's SDC is read command by command. A port budget loses its reference
  # pin, which lies inside the block, and takes that pin's clock arrival into its value
  # instead. The clock's source latency is left out of the arrival, since the timer adds
  # it at the top's port again. Commands on other inner pins or cells are dropped.
  set references [dict get [read_figures $work/flat_$name.txt] references]
  set source_latency {}
  set in [open $work/flat_$name.sdc]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set command ""
  set dropped {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    if {$command eq "" || [string index $command 0] eq "#" || [string match "current_design *" $command]} {
      set command ""
      continue
    }
    if {[regexp {^set_clock_latency -source -(min|max) (\S+) \[get_clocks \{(\S+)\}\]$} $command -> side time clock]} {
      dict set source_latency $clock $side $time
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $command \
          -> verb direction budget head pin tail]} {
      if {![dict exists $references $pin]} {
        error "reference pin $pin has no recorded clock arrival"
      }
      regexp {\-clock \[get_clocks \{(\S+)\}\]} $head -> clock
      set side [expr {[string match "*-max*" $head] ? "max" : "min"}]

      # Flat timing takes the reference pin's late arrival for a -max budget and its early
      # one for -min, on inputs and outputs alike. The top adds the source latency of the
      # launch edge to an input and of the capture edge to an output.
      lassign [dict get $references $pin] early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set latency_side [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
      if {[dict exists $source_latency $clock $latency_side]} {
        set arrival [expr {$arrival - [dict get $source_latency $clock $latency_side]}]
      }
      set budget [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      set command "$verb $budget $head$tail"
    } elseif {[regexp {get_pins|get_cells|get_nets} $command]} {
      lappend dropped [lindex [split $command] 0]
      set command ""
      continue
    }
    eval $command
    set command ""
  }
  puts "commands on inner objects dropped: [llength $dropped] [lsort -unique $dropped]"

  set ::constant_ports [constant_ports $work/flat_$name.sdc]
  write_figures $work/model_$name.txt [list slacks [figures]]
  exit
}

# TABLE
# Each boundary slack is held against the flat one of the same mode, corner, interface and
# check. The reset inputs are shown but not judged, because the view folds the clock's
# insertion delay into their recovery arcs while the constraints bound the reset path with
# the clock latency ignored.
set tolerance $::env(BOUNDARY_TOLERANCE)
set not_judged {{rst in}}
set rows 0
set failed 0
set layout "%-8s %-6s %-9s %-6s %9s %9s %9s  %-7s %s"
puts [format $layout mode corner interface check flat boundary diff verdict "worst port, flat / boundary"]
foreach mode $::env(BOUNDARY_MODES) {
  foreach corner $::env(BOUNDARY_CORNERS) {
    set flat [dict get [read_figures $work/flat_${mode}_$corner.txt] slacks]
    set model [dict get [read_figures $work/model_${mode}_$corner.txt] slacks]
    foreach interface [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
      foreach check {setup hold} {
        set slacks {}
        set ports {}
        foreach figures [list $flat $model] {
          set worst {- -}
          if {[dict exists $figures $interface $check] && [dict get $figures $interface $check] ne ""} {
            set worst [dict get $figures $interface $check]
            lset worst 0 [format %.4f [lindex $worst 0]]
          }
          lappend slacks [lindex $worst 0]
          lappend ports [lindex $worst 1]
        }
        lassign $slacks flat_slack model_slack
        set diff -
        if {$slacks eq {- -}} {
          set verdict untimed
        } elseif {"-" in $slacks} {
          set verdict FAIL
        } else {
          set diff [format %+.4f [expr {$model_slack - $flat_slack}]]
          if {$interface in $not_judged} {
            set verdict note
          } elseif {$diff > $tolerance} {
            set verdict FAIL
          } else {
            set verdict pass
          }
        }
        incr rows
        if {$verdict eq "FAIL"} {
          incr failed
        }
        if {$verdict eq "untimed"} {
          set ports {}
        }
        puts [format $layout $mode $corner $interface $check $flat_slack $model_slack $diff $verdict [join $ports " / "]]
      }
    }
  }
}

if {$failed} {
  puts "FAIL boundary timing: $failed of $rows checks optimistic by more than $tolerance ns or timed on one side only"
  exit 1
}
puts "PASS boundary timing: $rows checks, none optimistic by more than $tolerance ns against flat timing"
