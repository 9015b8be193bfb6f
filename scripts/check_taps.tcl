foreach lef $::env(TAPS_LEFS) {
  read_lef $lef
}
read_def $::env(TAPS_DEF)

# PLAN
# Five taps a rail on TopMetal1: three on the north edge at a sixth, a half and five
# sixths of the die's width, two on the south edge at a quarter and three quarters. Each
# must be the end of one of its rail's straps, the strap nearest its place in the plan.
set tap_layer TopMetal1
set plan {north {0.1667 0.5 0.8333} south {0.25 0.75}}

# Tap centres fixed at RTL freeze, x in um, west to east
set frozen {
  VDD {north {363.88 1195.48 1951.48} south {590.68 1800.28}}
  VSS {north {401.68 1157.68 1989.28} south {552.88 1762.48}}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $tap_layer]
set failed 0
proc check {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failed
  }
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set port [$block findBTerm $rail]
  if {$net eq "NULL" || $port eq "NULL"} {
    check 0 "$rail has no net or no port"
    continue
  }

  # Strap ends of the rail on each edge
  set ends {north {} south {}}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {[$wire yMax] == [$die yMax]} {
        dict lappend ends north [list [$wire xMin] [$wire xMax]]
      }
      if {[$wire yMin] == [$die yMin]} {
        dict lappend ends south [list [$wire xMin] [$wire xMax]]
      }
    }
  }

  # Taps by edge
  set taps {north {} south {}}
  set stray 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        incr stray
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend taps north [list [$box xMin] [$box xMax]]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend taps south [list [$box xMin] [$box xMax]]
      } else {
        incr stray
      }
    }
  }
  check [expr {$stray == 0}] "$rail: $stray pin shapes off $tap_layer or away from the north and south edges"

  dict for {edge fractions} $plan {
    set found [lsort -integer -index 0 [dict get $taps $edge]]
    check [expr {[llength $found] == [llength $fractions]}] \
      "$rail: [llength $found] taps on the $edge edge, [llength $fractions] planned"
    foreach fraction $fractions tap $found frozen_x [dict get $frozen $rail $edge] {
      if {$tap eq ""} {
        break
      }
      lassign $tap x0 x1
      set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
      check [expr {$frozen_x ne "" && abs($centre - $frozen_x) < 0.005}] \
        [format "%s %s tap centred at x %.2f um, frozen at %s um" $rail $edge $centre $frozen_x]
      set on_strap [expr {[lsearch -exact [dict get $ends $edge] $tap] >= 0}]
      check $on_strap "$rail $edge tap at x [um $x0] to [um $x1] is the end of a $tap_layer strap of $rail"

      # The strap nearest the planned place
      set want [expr {[$die xMin] + $fraction * [$die dx]}]
      set nearest ""
      set best ""
      foreach end [dict get $ends $edge] {
        set distance [expr {abs(([lindex $end 0] + [lindex $end 1]) / 2.0 - $want)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $end
        }
      }
      check [expr {$nearest eq $tap}] [format "%s %s tap at %s of the width is the strap nearest %.4f (%s um)" \
        $rail $edge [format %.4f [expr {(($x0 + $x1) / 2.0 - [$die xMin]) / [$die dx]}]] $fraction [um $want]]
    }
  }
}

puts "taps: [expr {$failed == 0 ? "PASS" : "FAIL"}], $failed failed"
exit [expr {$failed > 0}]
