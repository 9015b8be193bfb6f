# SRAM TIES
# The SRAMs' tied inputs (BIST port, bit mask, A_DLY) came from shared tie buffers placed
# anywhere, and each took a track through the mouth of its pin channel, which the signals
# of two banks already fill. Tied SRAM pins get tie cells in front of them instead, and the
# tie cells and buffers left without loads are removed. A tie cell serves the pins of one
# value that lie within 24 um along the edge, so that a bit slice's two BIST pins share
# one and its neighbours' join it: one a pin took 2,070 tie cells, 15,000 um2.
set pin_keepout 1.0
set tie_gap 1.0
set tie_span 24.0
set tie_high_master sg13g2_tiehi
set tie_high_port L_HI
set tie_low_master sg13g2_tielo
set tie_low_port L_LO

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Constant on a net, through buffers and inverters back to a tie cell, or an empty string
proc net_constant {net tie_high tie_low} {
  set driver [net_driver $net]
  if {$driver eq "" || [$net getBTerms] ne ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $tie_high} {
    return 1
  }
  if {$master eq $tie_low} {
    return 0
  }
  set cell [lindex [get_lib_cells $master] 0]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set value [net_constant [$iterm getNet] $tie_high $tie_low]
      if {$value eq "" || [get_property $cell is_buffer]} {
        return $value
      }
      return [expr {1 - $value}]
    }
  }
  return ""
}

# The rows in front of the pins belong to the capture regions, and the legalizer moves
# cells that are not members out of them, so each tie joins the region it stands in.
proc join_region {block inst x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

set ties 0
set tied_pins 0
set old_drivers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # Tied pins of the macro by value, west to east
  set tied {0 {} 1 {}}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set value [net_constant $net $tie_high_master $tie_low_master]
    if {$value eq ""} {
      continue
    }
    lappend old_drivers [[net_driver $net] getInst]
    set pin [$iterm getBBox]
    dict lappend tied $value [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] $iterm]
  }

  # The tie cell stands in the row in front of its pins, outside the keep-out
  if {[$macro getOrient] eq "R0"} {
    set y [expr {double([$box yMin]) / $dbu - $pin_keepout - $tie_gap - $row_height}]
  } else {
    set y [expr {double([$box yMax]) / $dbu + $pin_keepout + $tie_gap}]
  }
  set macro_name [string map {\\ "" . _ [ _ ] ""} [$macro getName]]
  dict for {value pins} $tied {
    set groups {}
    set group {}
    foreach pin [lsort -real -index 0 $pins] {
      if {[llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $tie_span} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
    set master [expr {$value ? $tie_high_master : $tie_low_master}]
    set port [expr {$value ? $tie_high_port : $tie_low_port}]
    foreach group $groups {
      set name "${macro_name}_tie${value}_$ties"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $tie_net
      foreach pin $group {
        [lindex $pin 1] disconnect
        [lindex $pin 1] connect $tie_net
        incr tied_pins
      }
      set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      join_region $block $tie {*}$location
      # Held, or timing repair gives every pin a tie cell of its own again
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      incr ties
    }
  }
}

# Drivers left without loads go, back along the chains they ended
set removed 0
set queue [lsort -unique $old_drivers]
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads > 0} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {[set driver [net_driver $net]] ne ""} {
      lappend queue [$driver getInst]
    }
  }
}
global_connect
utl::info FLW 935 "SRAM ties: $tied_pins tied pins on $ties tie cells, $removed cells left without loads removed"
