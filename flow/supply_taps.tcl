# SUPPLY TAPS
# Each rail enters at five TopMetal1 taps, three on the north edge and two on the south.
# Their centres were fixed at RTL freeze, near a sixth, a half and five sixths of the
# width in the north and a quarter and three quarters in the south, each on the end of
# a grid strap. Positions are x in um.
set tap_length 5.0
set taps {
  VDD north {363.88 1195.48 1951.48} VDD south {590.68 1800.28}
  VSS north {401.68 1157.68 1989.28} VSS south {552.88 1762.48}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set length [expr {round($tap_length * $dbu)}]
set report [open $::env(REPORTS_DIR)/2_4_supply_taps.txt w]

# The grid builder makes a pin at every strap end; only the taps stay
set cleared [dict create]

foreach {net_name edge positions} $taps {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port ne "NULL" && ![dict exists $cleared $net_name]} {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    dict set cleared $net_name 1
  }
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }

  # Strap ends of this net that touch the edge
  set ends {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} {
        continue
      }
      if {($edge eq "north" && [$wire yMax] == [$die yMax]) || ($edge eq "south" && [$wire yMin] == [$die yMin])} {
        lappend ends [list [$wire xMin] [$wire xMax]]
      }
    }
  }

  set ends [lsort -unique $ends]
  foreach position $positions {
    set want [expr {round($position * $dbu)}]
    set found [lsearch -inline -all -index 0 -integer [lmap end $ends {
      list [expr {[lindex $end 0] + [lindex $end 1]}] {*}$end
    }] [expr {2 * $want}]]
    if {[llength $found] != 1} {
      utl::error FLW 950 "Supply taps: no $net_name strap ends on the $edge edge at x = $position um."
    }
    lassign [lindex $found 0] twice x0 x1
    if {$edge eq "north"} {
      set y0 [expr {[$die yMax] - $length}]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [expr {[$die yMin] + $length}]
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    puts $report [format "%s %s TopMetal1 %.3f %.3f %.3f %.3f" $net_name $edge \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
close $report
