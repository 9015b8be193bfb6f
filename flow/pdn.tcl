# SUPPLY NETS
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Supply enters at five taps a rail, so the current spreads along the TopMetal1 straps
# and across the Metal5 ones. At 2.2 and 1.6 um they dropped 3.3% of VDD, and at 10 and
# 4.8 um 1.15%, at release 1.0's power. Release 2.0 draws about a third of that, so its
# Metal5 straps are 2.4 um, which leaves more Metal5 tracks to the nets that turn round
# the columns' tops (run R16). The stacks from the rails up to TopMetal1 keep to eight
# cuts across, because full-width stacks closed Metal2 to Metal5 under the straps to
# signals.
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# SRAM GRID
# The macro's supply pins run upright on Metal4. VDD! covers only the bottom 39 um and
# VDDARRAY! the rest, so straps every 12.6 um meet both in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.2 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# METAL5 STRAPS
# The channel repair fails while the core grid holds Metal5 straps parallel to the
# rails, so they go onto the finished grid in a second pass, which the flow builds
# after this script. Its TopMetal1 straps lie on those of the first and add no
# shapes. Over an SRAM a strap that meets an SRAM grid strap of the other net is cut
# back to the spine.
# The grid builder drops a Metal5 strap that crosses a rail stack of the other net,
# so every strap lies on a rail of its own net. The rails alternate row by row, so
# the pitch is 14 rows with VSS 7 rows above VDD, and the first VDD strap lies on
# the lowest VDD rail.
set strap_width 2.4
set strap_pitch 52.92
set strap_apart 26.46

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set rail_layer [$tech findLayer Metal1]
set strap_layer [$tech findLayer Metal5]
set top_layer [$tech findLayer TopMetal1]

proc rails {net} {
  set rails {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $::rail_layer && [$wire getDX] > [$wire getDY]} {
        lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      }
    }
  }
  return $rails
}

set vdd_rails [rails [$block findNet VDD]]
if {[llength $vdd_rails] == 0} {
  utl::error FLW 960 "Power grid: no VDD rails on Metal1 after the first pass."
}
set core_y0 [[$block getCoreArea] yMin]
set vdd_first [tcl::mathfunc::min {*}[lmap rail $vdd_rails {lindex $rail 0}]]
set vdd_offset [expr {double($vdd_first - $core_y0) / $dbu}]

# RAIL STACKS UNDER THE STRAPS
# The grid builder takes the TopVia1 of a rail stack for an obstruction, makes no
# via from a strap that lies over it, and then drops a strap over the rows as
# unconnected. Those vias are removed, and the strap's via array takes their place.
# In the channels beside the SRAMs they stay, so the builder cuts the straps back to
# the spine and leaves Metal5 there to the nets that leave the channel mouths.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

proc in_channel {x y} {
  foreach macro $::macros {
    lassign $macro x0 x1 top
    if {$x >= $x0 && $x <= $x1 && $y < $top} {
      return 1
    }
  }
  return 0
}

set pitch [expr {round($strap_pitch * $dbu)}]
set removed 0
foreach {name first} [list VDD $vdd_first VSS [expr {$vdd_first + round($strap_apart * $dbu)}]] {
  set net [$block findNet $name]
  set rails [rails $net]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      if {[$via getBottomLayer] ne $strap_layer || [$via getTopLayer] ne $top_layer
          || ($y - $first) % $pitch != 0 || [in_channel $x $y]} {
        continue
      }
      foreach rail $rails {
        lassign $rail rail_y rail_x0 rail_x1
        if {$rail_y == $y && $x >= $rail_x0 && $x <= $rail_x1} {
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 961 [format "Power grid: first Metal5 VDD strap %.2f um above the core, %d rail stack vias to TopMetal1 removed under the straps." $vdd_offset $removed]

# RAIL STACKS BESIDE THE COLUMNS
# The channel mouths send their nets round the columns' spine-side edges, where the
# gcells that hold the SRAM edge have few tracks left. A TopMetal1 strap within 40 um of
# that edge takes more of them with its rail stacks, and global routing ended there 7
# tracks over (4 without them; run R16). Those stacks are left out, and the rails beside
# the columns are fed by the next straps, 37.8 um on, and through the Metal5 straps.
set stack_reach 40.0
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set core_box [$block getCoreArea]
  if {[$box xMin] + [$box xMax] < [$core_box xMin] + [$core_box xMax]} {
    lappend bands [list [$box xMax] [expr {[$box xMax] + round($stack_reach * $dbu)}]]
  } else {
    lappend bands [list [expr {[$box xMin] - round($stack_reach * $dbu)}] [$box xMin]]
  }
}
set bands [lsort -unique $bands]
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
set column_top [expr {$column_top + round($stack_reach * $dbu)}]
set left_out 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      lassign [$wire getViaXY] x y
      if {$y > $column_top} {
        continue
      }
      foreach band $bands {
        if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
          odb::dbSBox_destroy $wire
          incr left_out
          break
        }
      }
    }
  }
}
utl::info FLW 962 "Power grid: $left_out rail stack vias left out within $stack_reach um of the SRAM columns' spine-side edges."

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_apart - $strap_width}] -offset $vdd_offset -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
