# SRAM COLUMNS
# Lane 0 stands against the west edge and lane 1 against the east, pushed south. From
# the south each column holds the template bank with its pins down into the south
# channel, then window banks 0 and 1 facing each other across a channel, then banks 2
# and 3 the same. The spare height above forms the north strip.
# The pins of two banks leave a channel through its mouth on Metal1, Metal3 and Metal5
# alone, because Metal4 over the banks is taken by their supply pins and obstructions.
# At 40 um about 390 nets met 212 tracks there and global routing failed, and 100 um routes.
# The channel between window banks 2 and 3 is the busiest: about 1,070 nets leave lane 0's
# (950 lane 1's), and at 100 um its mouth ended global routing 61 tracks over the adjusted
# capacity. At 115 um the whole die ended 4 over, none of them in a channel (R12). On
# release 2.0's narrower outline 115 um left 13 over at lane 0's mouth, so it is 130 um,
# and the south channel, whose one bank sends half the nets of a shared channel, gives
# up the 15 um at 85 um.
# The middle of each channel, beyond the rows of the capture regions, is a soft
# blockage, so that global placement puts no further logic there to add nets to the mouth.
# Two facing backs stand at least 1.8 um apart, the kit's NW.b1 space between N-wells
# of different nets. The SRAM layout's N-wells reach its edge, and the deck takes those
# of two banks for different nets, so at 1.44 um every back gap gave 520 markers (R10).
set south_channel 85.0
set channel 100.0
set upper_channel 130.0
set back_gap 1.8
set pin_keepout 1.0
set capture_rows 18.0
# The router's gcells are 7.2 um squares from the die's origin. A gcell that a column's
# spine-side edge cuts keeps 11 to 13 of its 22 vertical tracks, and global routing
# ended over there at lane 0's channel mouths (run R16). Each column therefore stands
# off its die edge by less than a gcell, so that that edge lies on a gcell edge, and
# the strip left at the die edge is a hard placement blockage.
set gcell 7.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc row_ceiling {y origin pitch} {
  return [expr {$origin + ceil(($y - $origin) / $pitch - 1e-6) * $pitch}]
}

# Banks are told apart by their instance path: the generate index of the lane, a
# template bank by name, and a window bank by the last index in its path.
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {lane\[([0-9]+)\]\.(.*)$} $name -> lane rest]} {
    utl::error FLW 910 "SRAM $name belongs to no lane."
  }
  if {[regexp -nocase {tpl|template} $rest]} {
    set slot template
  } elseif {[regexp {.*\[([0-9]+)\]} $rest -> index]} {
    set slot window$index
  } else {
    utl::error FLW 911 "SRAM $name is neither a template nor a window bank."
  }
  dict set banks $lane $slot $inst
}

# Orientation and the gap below each bank: pins down is R0, pins up is MX
set stack {
  template R0 channel
  window0  MX back
  window1  R0 channel
  window2  MX back
  window3  R0 channel
}

set keepout [expr {round($pin_keepout * $dbu)}]
dict for {lane slots} $banks {
  if {[dict size $slots] != 5} {
    utl::error FLW 912 "Lane $lane has [dict size $slots] SRAMs, not 5."
  }
  set y $core_y0
  foreach {slot orient gap} $stack {
    set inst [dict get $slots $slot]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set top $y
    set width_here [expr {$gap ne "channel" ? $back_gap : ($slot eq "window3" ? $upper_channel : ($slot eq "template" ? $south_channel : $channel))}]
    set y [row_ceiling [expr {$y + $width_here}] $core_y0 $row_height]
    if {$lane == 0} {
      set x [expr {ceil(($core_x0 + $width) / $gcell - 1e-6) * $gcell - $width}]
      set strip [list $core_x0 $x]
    } else {
      set x [expr {floor(($core_x1 - $width) / $gcell + 1e-6) * $gcell}]
      set strip [list [expr {$x + $width}] $core_x1]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 913 [format "%s: lane %d %s at (%.2f, %.2f) %s" [$inst getName] $lane $slot $x $y $orient]

    # KEEP-OUTS
    # A strip along the pin edge keeps the pins reachable, and the gap between two
    # backs takes no cells.
    set box [$inst getBBox]
    lassign $strip strip_x0 strip_x1
    if {$strip_x1 - $strip_x0 > 0.001} {
      odb::dbBlockage_create $block [expr {round($strip_x0 * $dbu)}] [expr {round($top * $dbu)}] \
        [expr {round($strip_x1 * $dbu)}] [expr {[$box yMax] + ($orient eq "R0" ? 0 : $keepout)}]
    }
    if {$gap eq "back"} {
      odb::dbBlockage_create $block [$box xMin] [expr {round($top * $dbu)}] [$box xMax] [$box yMin]
    }
    if {$orient eq "R0"} {
      odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
    } else {
      odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
    }
    if {$gap eq "channel"} {
      set low [expr {$top + ($slot eq "template" ? 0.0 : $capture_rows)}]
      set high [expr {$y - $capture_rows}]
      set middle [odb::dbBlockage_create $block [$box xMin] [expr {round($low * $dbu)}] [$box xMax] [expr {round($high * $dbu)}]]
      $middle setSoft
    }
    set y [expr {$y + $height}]
  }
}
