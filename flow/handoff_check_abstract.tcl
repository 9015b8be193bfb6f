read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)

set master [[ord::get_db] findMaster vtt]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set supply_taps {VDD 5 VSS 5}

set failed 0
proc check {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failed
  }
}
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# PINS
set signal_pins {}
set off_edge {}
set off_layer {}
set supply_boxes {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [rect $box] x0 y0 x1 y1
      if {$supply} {
        dict lappend supply_boxes $name [list $layer [rect $box]]
        continue
      }
      if {$layer ni $routing_layers} {
        lappend off_layer "$name on $layer"
      }
      if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
        lappend off_edge "$name at [um $x0] [um $y0]"
      }
    }
  }
  if {!$supply} {
    lappend signal_pins $name
  }
}
check [expr {[llength $off_edge] == 0}] "[llength $signal_pins] signal pins, [llength $off_edge] shapes away from the die edge[examples $off_edge]"
check [expr {[llength $off_layer] == 0}] "[llength $off_layer] signal pin shapes off Metal1 to Metal5[examples $off_layer]"

dict for {net count} $supply_taps {
  set boxes [expr {[dict exists $supply_boxes $net] ? [dict get $supply_boxes $net] : {}}]
  set taps [lmap shape $boxes {
    lassign $shape layer box
    lassign $box x0 y0 x1 y1
    if {$layer ne $supply_layer || ($y0 > 0 && $y1 < $height)} {
      continue
    }
    format "%s %s-%s" [expr {$y0 == 0 ? "south" : "north"}] [um $x0] [um $x1]
  }]
  check [expr {[llength $taps] == $count && [llength $boxes] == $count}] \
    "$net: [llength $taps] of [llength $boxes] pin shapes are $supply_layer taps on the north or south edge, $count planned[examples $taps]"
}

# OBSTRUCTIONS
# Each routing layer must be closed over the whole die, so the chip routes no signal
# through the block.
set die [list 0 0 $width $height]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [rect $box]
}
foreach layer $routing_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  check [expr {$die in $boxes}] "$layer obstructed over the whole die (shapes: [llength $boxes])"
}

# Above TopMetal1 lies the chip's own metal
set high {}
set above 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$above} {
    lappend high [$layer getName]
  }
  if {[$layer getName] eq $supply_layer} {
    set above 1
  }
}
set shapes_above [lmap box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ni $high} continue
  [$box getTechLayer] getName
}]
dict for {net boxes} $supply_boxes {
  foreach shape $boxes {
    if {[lindex $shape 0] in $high} {
      lappend shapes_above "$net pin on [lindex $shape 0]"
    }
  }
}
check [expr {[llength $shapes_above] == 0}] "[llength $shapes_above] shapes on [join $high {, }][examples $shapes_above]"

# The supply taps lie under the TopMetal1 obstruction, as in the stock abstract. The
# chip lands on them from TopMetal2.
if {[dict exists $obstructions $supply_layer]} {
  set covered 0
  dict for {net boxes} $supply_boxes {
    foreach shape $boxes {
      foreach box [dict get $obstructions $supply_layer] {
        if {[overlaps [lindex $shape 1] $box]} {
          incr covered
          break
        }
      }
    }
  }
  puts "NOTE $supply_layer obstructions: [llength [dict get $obstructions $supply_layer]], holding $covered supply pin shapes"
}

# PINS AGAINST THE TIMING VIEW
set lib_pins {}
foreach port [get_lib_pins -of_objects [get_lib_cells */vtt]] {
  if {[get_property $port direction] in {input output}} {
    lappend lib_pins [get_name $port]
  }
}
set buses [lsort -unique [lmap name $lib_pins {
  if {![regexp {^(.+)\[\d+\]$} $name -> bus]} continue
  set bus
}]]
set lib_pins [lmap name $lib_pins {
  if {$name in $buses} continue
  set name
}]
set only_lef [lmap name $signal_pins { if {$name in $lib_pins} continue; set name }]
set only_lib [lmap name $lib_pins { if {$name in $signal_pins} continue; set name }]
check [expr {[llength $only_lef] == 0 && [llength $only_lib] == 0}] \
  "[llength $signal_pins] LEF pins and [llength $lib_pins] Liberty pins, [llength $only_lef] only in the LEF[examples $only_lef], [llength $only_lib] only in the Liberty[examples $only_lib]"

puts "abstract: [expr {$failed ? "FAIL" : "PASS"}], $failed failed"
exit [expr {$failed > 0}]
