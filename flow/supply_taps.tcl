# SUPPLY TAPS
# Each rail enters at five TopMetal1 taps: three on the north edge at a sixth, a half
# and five sixths of the width, two on the south edge at a quarter and three quarters.
set tap_length 5.0
set taps {
  VDD north {0.1667 0.5 0.8333} VDD south {0.25 0.75}
  VSS north {0.1667 0.5 0.8333} VSS south {0.25 0.75}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set length [expr {round($tap_length * $dbu)}]
set report [open $::env(REPORTS_DIR)/2_4_supply_taps.txt w]

# The grid builder makes a pin at every strap end; only the taps stay
set cleared [dict create]

foreach {net_name edge fractions} $taps {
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

  foreach fraction $fractions {
    set want [expr {[$die xMin] + $fraction * [$die dx]}]
    set best [lindex [lsort -real -index 0 [lmap end $ends {
      list [expr {abs(([lindex $end 0] + [lindex $end 1]) / 2.0 - $want)}] {*}$end
    }]] 0]
    lassign $best distance x0 x1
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
