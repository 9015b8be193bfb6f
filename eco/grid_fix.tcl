# METAL5 LINKS BETWEEN VDD STRAPS
# Over the rows, every Metal5 VDD strap of the grid's second pass would have crossed the
# Metal5 landing of a VSS stack, because the 50.4 um pitch never puts a VDD strap on a
# VDD rail, so the grid builder left them all out. There the VDD TopMetal1 straps are
# tied to one another only through the Metal1 rails. Each pair of neighbouring VDD
# straps with no Metal5 between them gets links of Metal5 in corridors that no other
# shape uses, with a TopVia1 array under both straps. Cells and signal wires stay as
# they are.
set net_name VDD
set link_layer_name Metal5
set strap_layer_name TopMetal1
set link_width 2.0
set link_pitch 25.2 ;# least distance between links of one pair
set clearance 0.3   ;# Metal5 spacing is 0.24 um beside wires over 0.39 um wide

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
set link_layer [$tech findLayer $link_layer_name]
set strap_layer [$tech findLayer $strap_layer_name]
set width [expr {round($link_width * $dbu)}]
set pitch [expr {round($link_pitch * $dbu)}]
set gap [expr {round($clearance * $dbu)}]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

# STRAPS AND EXISTING LINKS
set straps {}
set links {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    if {$layer eq $strap_layer && [$box getDY] > [$box getDX]} {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } elseif {$layer eq $link_layer && [$box getDX] > [$box getDY]} {
      lappend links [list [$box xMin] [$box xMax]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]

set pairs {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set left_centre [expr {([lindex $left 0] + [lindex $left 1]) / 2}]
  set right_centre [expr {([lindex $right 0] + [lindex $right 1]) / 2}]
  set linked 0
  foreach link $links {
    if {[lindex $link 0] <= $left_centre && [lindex $link 1] >= $right_centre} {
      set linked 1
      break
    }
  }
  if {!$linked} {
    lappend pairs [list $left $right]
  }
}
utl::info FLW 970 "[llength $straps] $net_name straps on $strap_layer_name, [llength $pairs] neighbouring pairs with no $link_layer_name between them."

# VIA UNDER A STRAP
# The grid builder's array of the link's height and the strap's width
set strap_width [expr {[lindex $straps 0 1] - [lindex $straps 0 0]}]
set link_via ""
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $link_layer || [$via getTopLayer] ne $strap_layer} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $link_layer && [$box getDY] == $width && [$box getDX] <= $strap_width} {
      set link_via $via
    }
  }
}
if {$link_via eq ""} {
  utl::error FLW 971 "No $link_layer_name to $strap_layer_name via $link_width um high in the block."
}

# OBSTACLES ON THE LINK LAYER
# Every shape on it but the links' own: signal wires and their vias, the grid's wires
# and via landings of both nets, pins, blockages and cell shapes.
proc via_landings {tech_via block_via place layer} {
  set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
  lassign $place x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

set obstacles {}
foreach other [$block getNets] {
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend obstacles {*}[via_landings [$box getTechVia] [$box getBlockVia] [$box getViaXY] $link_layer]
      } elseif {[$box getTechLayer] eq $link_layer} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$other getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set piece [$shape cget -shape]
      if {[$piece isVia]} {
        lappend obstacles {*}[via_landings [$piece getTechVia] [$piece getVia] [$piece getViaXY] $link_layer]
      } elseif {[$piece getTechLayer] eq $link_layer} {
        lappend obstacles [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $link_layer} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[$box getTechLayer] eq $link_layer} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Cells with shapes on the link layer count with their whole outline
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set on_layer 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $link_layer} {
      set on_layer 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $link_layer} {
          set on_layer 1
        }
      }
    }
  }
  if {$on_layer} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
utl::info FLW 972 "[llength $obstacles] shapes on $link_layer_name."

# CORRIDORS
# A link runs from the outer edge of one strap to the outer edge of the next. Its centre
# may lie where no obstacle comes within the clearance of its band.
proc snap {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

set swire [odb::dbSWire_create $net ROUTED]
set total 0
foreach pair $pairs {
  lassign $pair left right
  set x0 [lindex $left 0]
  set x1 [lindex $right 1]
  set y_low [expr {max([lindex $left 2], [lindex $right 2], [$core yMin])}]
  set y_high [expr {min([lindex $left 3], [lindex $right 3], [$core yMax])}]

  # Centres that each obstacle rules out
  set blocked {}
  set reach [expr {$width / 2 + $gap}]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox1 + $gap <= $x0 || $ox0 - $gap >= $x1} {
      continue
    }
    lappend blocked [list [expr {$oy0 - $reach}] [expr {$oy1 + $reach}]]
  }
  set blocked [lsort -integer -index 0 $blocked]

  # Lowest free centre first, then the next one at least a link pitch above
  set centres {}
  set next [snap [expr {$y_low + $width / 2}] $grid]
  set top [expr {$y_high - $width / 2}]
  foreach span $blocked {
    lassign $span low high
    while {$next <= $top && $next < $low} {
      lappend centres $next
      set next [snap [expr {$next + $pitch}] $grid]
    }
    if {$next <= $high} {
      set next [snap [expr {$high + 1}] $grid]
    }
  }
  while {$next <= $top} {
    lappend centres $next
    set next [snap [expr {$next + $pitch}] $grid]
  }

  set left_centre [expr {($x0 + [lindex $left 1]) / 2}]
  set right_centre [expr {([lindex $right 0] + $x1) / 2}]
  foreach y $centres {
    odb::dbSBox_create $swire $link_layer $x0 [expr {$y - $width / 2}] $x1 [expr {$y + $width / 2}] STRIPE
    odb::dbSBox_create $swire $link_via $left_centre $y STRIPE
    odb::dbSBox_create $swire $link_via $right_centre $y STRIPE
  }
  incr total [llength $centres]
  utl::info FLW 973 [format "%s straps at x %.2f and %.2f um: %d links." $net_name \
    [expr {double($left_centre) / $dbu}] [expr {double($right_centre) / $dbu}] [llength $centres]]
}
utl::info FLW 974 "$total $link_layer_name links of $link_width um added to $net_name."
