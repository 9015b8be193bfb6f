# LIMITS
# The outline is sized so that the netlist entering placement, scan flops included,
# fills 52% of the core less the SRAMs. It is snapped to whole rows and sites and kept
# at 1.6:1, which moves the figure by a few tenths of a point, so a point either way
# is allowed. More than that means the netlist changed after the outline was made.
set target_utilization 52.0
set utilization_tolerance 1.0
set aspect_ratio 1.6
set aspect_tolerance 0.02
# Pin channels are 100 um, 130 um between window banks 2 and 3 and 85 um south of the
# template banks, plus the row snap
set channel_range {80.0 140.0}
# Facing SRAM backs keep the N-well space of the kit's NW.b1 and are then snapped to a row
set back_gap_range {1.8 6.0}
# Release 2.0's 52% outline leaves 171.5 um above the columns for the register unit and the north pins
set north_strip_min 160.0
# A column stands against its die edge, off it by less than one of the router's 7.2 um
# gcells so that its spine-side edge lies on a gcell edge
set gcell 7.2
set corner_reach 100.0
# Every region keeps room for the clock tree, hold buffers and later repair. The placed
# database already holds the scan enable tree (about 19,000 um2, 1.3 points of the spine
# and north strip), which timing repair added later before release 2.0, and the 52%
# outline of the smaller netlist leaves the spine and north strip at about 73% while the
# channels stay under 17%.
set region_density_max 75.0
set top_signal_layer Metal5
set unscanned_patterns {*reset_sync.* u_scan_groups.ring*}

set passed 0
set failed 0
proc check {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file

# OUTLINE
check [expr {abs($core_width / $core_height - $aspect_ratio) <= $aspect_tolerance}] \
  [format "core %.1f x %.1f um, ratio %.3f, long side east-west" $core_width $core_height [expr {$core_width / $core_height}]]

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"

set columns [dict create]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 - $core_x0 > -0.001 && $x0 - $core_x0 < $gcell} {
    dict lappend columns west $inst
  } elseif {$core_x1 - $x1 > -0.001 && $core_x1 - $x1 < $gcell} {
    dict lappend columns east $inst
  } else {
    check 0 "[plain_name $inst] stands against neither the west nor the east edge"
  }
}

set stack_order {template N window0 FS window1 N window2 FS window3 N}
set column_top $core_y0
set channels {}
foreach {side lane} {west 0 east 1} {
  if {![dict exists $columns $side]} {
    check 0 "no SRAM column on the $side edge"
    continue
  }
  set banks [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} [dict get $columns $side]]
  check [expr {[llength $banks] == 5}] "$side column holds [llength $banks] SRAMs"

  set below $core_y0
  set index 0
  foreach bank $banks {slot orient} $stack_order {
    if {$bank eq ""} {
      break
    }
    set name [plain_name $bank]
    regexp {lane\[([0-9]+)\]\.(.*)$} $name -> bank_lane rest
    if {[regexp -nocase {tpl|template} $rest]} {
      set found template
    } else {
      regexp {.*\[([0-9]+)\]} $rest -> window
      set found window$window
    }
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    set gap [expr {$y0 - $below}]
    check [expr {$bank_lane == $lane && $found eq $slot && [$bank getOrient] eq [expr {$orient eq "N" ? "R0" : "MX"}]}] \
      "$side slot $index: $name is lane $bank_lane $found, [$bank getOrient], wanted lane $lane $slot $orient"
    if {$orient eq "N"} {
      lassign $channel_range low high
      check [expr {$gap >= $low && $gap <= $high}] [format "%s: pin channel below %s is %.1f um" $side $found $gap]
      lappend channels [dict get {template "south channel" window1 "channel 0-1" window3 "channel 2-3"} $slot] \
        [list $x0 $below $x1 $y0] $side
    } else {
      lassign $back_gap_range low high
      check [expr {$gap >= $low && $gap <= $high}] [format "%s: back gap below %s is %.2f um" $side $found $gap]
    }
    set below $y1
    incr index
  }
  set column_top [expr {max($column_top, $below)}]
}
set north_strip [expr {$core_y1 - $column_top}]
check [expr {$north_strip >= $north_strip_min}] [format "north strip %.1f um high" $north_strip]

# KEEP-OUTS
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard_blockages [box_um [$blockage getBBox]]
  }
}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set strip [list $x0 [expr {$y0 - 0.5}] $x1 $y0]
  } else {
    set strip [list $x0 $y1 $x1 [expr {$y1 + 0.5}]]
  }
  set covered 0.0
  foreach box $hard_blockages {
    set covered [expr {$covered + [overlap $strip $box]}]
  }
  check [expr {$covered >= 0.99 * ($x1 - $x0) * 0.5}] "keep-out along the pin edge of [plain_name $inst]"
}

# SUPPLY TAPS AND TOPMETAL2
foreach net_name {VDD VSS} {
  set north 0
  set south 0
  set port [$block findBTerm $net_name]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        lassign [box_um $box] x0 y0 x1 y1
        if {abs($y1 - $die_y1) < 0.01} {
          incr north
        } elseif {abs($y0 - $die_y0) < 0.01} {
          incr south
        }
      }
    }
  }
  check [expr {$north == 3 && $south == 2}] "$net_name taps on TopMetal1: $north north, $south south"
}
set topmetal2 [regexp -all -line {^(?!TRACKS).*\mTopMetal2\M} $def_text]
check [expr {$topmetal2 == 0}] "$topmetal2 lines with TopMetal2 shapes"

# ROUTING LAYERS
set config_file [open $::env(CHECK_CONFIG)]
set config [read $config_file]
close $config_file
regexp -line {^export MAX_ROUTING_LAYER *= *(\S+)} $config -> max_layer
regexp -line {^export MIN_ROUTING_LAYER *= *(\S+)} $config -> min_layer
check [expr {$min_layer eq "Metal1" && $max_layer eq $top_signal_layer}] "flow routes signals on $min_layer to $max_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_signals 0
regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $def_text -> nets_text
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets_text] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    incr high_signals
  }
}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signals
      }
    }
  }
}
check [expr {$high_signals == 0}] "$high_signals signal shapes above $top_signal_layer"

# SCAN
proc unscanned {inst} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Source of a pin behind buffers and inverters: a port name or an instance pin, and
# whether an odd number of inverters lies between
proc source_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none "" $inverted]
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list pin $driver $inverted]
    }
  }
  return [list none "" $inverted]
}

# A spare flop stays off the chains while a tie cell holds every input
proc idle_spare {inst} {
  if {![string match spare_* [plain_name $inst]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [source_of $iterm] kind source
    if {$kind ne "pin" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
set unscanned_flops 0
set loose_enables 0
set held 0
set chained 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
    if {[source_of [$inst findITerm SCE]] ne [list port scan_en 0]} {
      incr loose_enables
    }
    lassign [source_of [$inst findITerm SCD]] kind source inverted
    if {$kind eq "pin" && [$source getInst] eq $inst} {
      incr held
    } elseif {$kind eq "pin" || ($kind eq "port" && [string match scan_in* $source])} {
      incr chained
    }
  } elseif {[regexp {^sg13g2_dfr} $master]} {
    if {[unscanned $inst]} {
      incr unscanned_flops
    } elseif {[idle_spare $inst]} {
      incr spare_flops
    } else {
      incr plain_flops
    }
  }
}
check [expr {$scan_flops > 0 && $plain_flops == 0}] \
  "$scan_flops scan flops, $plain_flops plain flops to be scanned, $unscanned_flops left off the chains by rule, $spare_flops tied spare flops"
check [expr {$loose_enables == 0}] "$loose_enables scan flops whose SCE does not come from scan_en"
if {$held == $scan_flops} {
  puts "NOTE chains not stitched yet: every SCD holds its own flop"
} else {
  check [expr {$chained == $scan_flops}] "$chained scan flops on chains, $held still holding themselves"
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [overlap [box_um [$inst getBBox]] [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
if {$stage eq "floorplan"} {
  check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%%, target %.0f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
  puts "[expr {$passed + $failed}] checks: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
puts [format "NOTE placed utilization %.2f%%" $utilization]

# PIN SIDES
set west_top $core_y0
set west_bottom $core_y1
if {[dict exists $columns west]} {
  foreach bank [dict get $columns west] {
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    set west_bottom [expr {min($west_bottom, $y0)}]
    set west_top [expr {max($west_top, $y1)}]
  }
}
set spine_x0 [expr {$core_x0 + ($core_x1 - $core_x0) / 2}]
set spine_x1 $spine_x0
if {[dict exists $columns west] && [dict exists $columns east]} {
  set spine_x0 [um [[[lindex [dict get $columns west] 0] getBBox] xMax]]
  set spine_x1 [um [[[lindex [dict get $columns east] 0] getBBox] xMin]]
}

set misplaced {}
set unplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[[$port getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[string match pix_* $name]} {
    set ok [expr {abs($x0 - $die_x0) < 0.01 && $layer eq "Metal5" && $y >= $west_bottom && $y <= $west_top}]
  } elseif {[regexp {^(cfg_|res_|irq$)} $name]} {
    set ok [expr {abs($y1 - $die_y1) < 0.01 && $x >= $spine_x0 && $x <= $spine_x1}]
  } elseif {[string match scan_* $name]} {
    set ok [expr {abs($y0 - $die_y0) < 0.01}]
  } elseif {[regexp {^(clk_|rst_)} $name]} {
    set ok [expr {$x - $die_x0 <= $corner_reach && $y - $die_y0 <= $corner_reach}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced [format "%s (%s at %.1f, %.1f)" $name $layer $x $y]
  }
}
check [expr {$unplaced == 0}] "$unplaced signal ports without a pin"
check [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# PLACEMENT AND REGION DENSITY
set overlapping 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach other [concat $hard_blockages [lmap macro $macros {box_um [$macro getBBox]}]] {
    if {[overlap $box $other] > 0} {
      incr overlapping
      break
    }
  }
}
check [expr {$overlapping == 0}] "$overlapping cells on an SRAM or a keep-out"

set regions [dict create]
dict set regions spine [list $spine_x0 $core_y0 $spine_x1 $column_top]
dict set regions north [list $core_x0 $column_top $core_x1 $core_y1]
foreach {name box side} $channels {
  dict set regions "$side $name" $box
}
set blocked [concat $hard_blockages [lmap macro $macros {box_um [$macro getBBox]}]]
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $blocked {
    set free [expr {$free - [overlap $region $box]}]
  }
  set used 0.0
  foreach inst $cells {
    set used [expr {$used + [overlap $region [box_um [$inst getBBox]]]}]
  }
  set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  check [expr {$density <= $region_density_max}] [format "region %s: %.1f%% of %.0f um2 free" $name $density $free]
}

puts "[expr {$passed + $failed}] checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
