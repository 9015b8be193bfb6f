foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_DEF)

# LIMITS
# Spare cells against the design's own cells: standard cells of class CORE (logic,
# buffers, clock tree, ties), not fill, antenna diodes or SRAMs, and no spare among them
set reach 120.0
set share_min 1.0
set share_max 2.0

# Each cluster must hold exactly one of these mixes
set mixes {
  logic {sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
         sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2}
  channel {sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 1
           sg13g2_nor2_1 1 sg13g2_inv_1 2}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
proc check {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failed
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CELLS
set clusters [dict create]
set cluster_of [dict create]
set strays {}
set design_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^spare_c([0-9]+)_} $name -> number]} {
    dict lappend clusters $number $inst
    dict set cluster_of $name $number
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {[string match spare_* $name]} {
    lappend strays $name
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    incr design_cells
  }
}
set spare_cells [dict size $cluster_of]
check [expr {[llength $strays] == 0}] "[llength $strays] spare cells outside a cluster[expr {[llength $strays] ? " ([lindex $strays 0])" : ""}]"

# COUNT
set share [expr {$design_cells > 0 ? 100.0 * $spare_cells / $design_cells : 0.0}]
check [expr {$share >= $share_min && $share <= $share_max}] \
  [format "%d spare cells in %d clusters, %.2f%% of %d design cells, within %.0f%% to %.0f%%" \
    $spare_cells [dict size $clusters] $share $design_cells $share_min $share_max]
puts [format "spares: %d cells, %.1f um2" $spare_cells $spare_area]

# MIX
set by_kind [dict create]
set wrong {}
dict for {number members} $clusters {
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  set kind ""
  dict for {name mix} $mixes {
    if {[lsort -stride 2 -index 0 $found] eq [lsort -stride 2 -index 0 $mix]} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    lappend wrong "c$number ([lsort -stride 2 -index 0 $found])"
  } else {
    dict incr by_kind $kind
  }
}
set kinds [join [lmap {name mix} $mixes {expr {[dict exists $by_kind $name] ? "[dict get $by_kind $name] $name" : "0 $name"}}] ", "]
check [expr {[dict size $clusters] > 0 && [llength $wrong] == 0}] \
  "[expr {[dict size $clusters] - [llength $wrong]}] of [dict size $clusters] clusters hold a whole mix with its tie-low and tie-high ($kinds)"
foreach text [lrange $wrong 0 4] {
  puts "  cluster $text"
}

# REACH
# A cluster's centre is the mean of its cells' centres
set centres {}
dict for {number members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $number]
}

set registers 0
set farthest 0.0
set farthest_name ""
set beyond {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [dict exists $cluster_of [plain_name $inst]]} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [plain_name $inst]
  }
  if {$nearest > $reach} {
    lappend beyond [format "%s %.1f um" [plain_name $inst] $nearest]
  }
}
check [expr {$registers > 0 && [llength $centres] > 0 && [llength $beyond] == 0}] \
  [format "registers within %.0f um of a cluster centre: %d of %d%s" \
    $reach [expr {$registers - [llength $beyond]}] $registers \
    [expr {[llength $centres] > 0 ? [format ", farthest %.1f um (%s)" $farthest $farthest_name] : ""}]]
foreach text [lrange $beyond 0 4] {
  puts "  $text"
}

# TIES
# Every spare input is on a net whose one driver is a tie cell of its own cluster
set loose {}
dict for {number members} $clusters {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend loose "$pin on no net"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1
          || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]
          || ![dict exists $cluster_of [plain_name [lindex $drivers 0]]]
          || [dict get $cluster_of [plain_name [lindex $drivers 0]]] != $number} {
        lappend loose "$pin on [$net getName], not a tie net of cluster $number"
      }
    }
  }
}
check [expr {[llength $loose] == 0}] "[llength $loose] spare inputs not held by their cluster's tie cell"
foreach text [lrange $loose 0 4] {
  puts "  $text"
}

# OUTPUTS
# A tie cell's net may reach only inputs of its own cluster, every other output is open
set driving {}
dict for {number members} $clusters {
  foreach inst $members {
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
      set loads 0
      set foreign 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        incr loads
        set name [plain_name [$other getInst]]
        if {![dict exists $cluster_of $name] || [dict get $cluster_of $name] != $number} {
          incr foreign
        }
      }
      set ports [llength [$net getBTerms]]
      if {$ports > 0 || (!$tie && $loads > 0) || $foreign > 0} {
        lappend driving "$pin drives [expr {$loads + $ports}] pins on [$net getName]"
      }
    }
  }
}
check [expr {[llength $driving] == 0}] "[llength $driving] spare outputs driving pins outside their cluster's ties"
foreach text [lrange $driving 0 4] {
  puts "  $text"
}

puts "spares: [expr {$failed == 0 ? "all checks passed" : "$failed checks failed"}]"
exit [expr {$failed > 0}]
