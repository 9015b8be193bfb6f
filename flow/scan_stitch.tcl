source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set groups 4
set chains_per_group 4
set tile_count 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ::scan_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::scan_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Scan flops clocked from a net, through clock gates, buffers and inverters
proc ::scan_clock_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[::scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    if {[[$inst getMaster] isSequential] && ![regexp {^sg13g2_slgcp} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[::scan_clock_flops [$output getNet]]
      }
    }
  }
  return $flops
}

# GROUP GATES
set group_nets [dict create]
foreach domain {core cfg} {
  for {set group 0} {$group < $groups} {incr group} {
    set gate [$block findInst "u_scan_groups.g_group\[$group\].u_${domain}_gate.u_gate"]
    if {$gate eq "NULL"} {
      utl::error FLW 903 "Scan stitch: no $domain gate for group $group."
    }
    dict set group_nets $domain $group [[$gate findITerm GCLK] getNet]
  }
}

# Whether a clock net reaches a macro, through clock gates, buffers and inverters
proc ::scan_clock_macros {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[$master isSequential] && ![regexp {^sg13g2_slgcp} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [::scan_clock_macros [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# SUBTREES
# A piece is a clock pin on a group net with the scan flops below it: a functional
# gate's CLK with its whole subtree, or an ungated flop's CLK. Gates with no scan flop
# below them stay where they are.
#
# No macro clock may hang below a group gate. The equivalence checker cannot take such a
# gate for an enable, so a flop moved onto or off it could not be proved equal in
# functional mode. The SRAM clock gates hang from the root clock for that reason.
set pieces {}
set flop_domain [dict create]
dict for {domain nets} $group_nets {
  dict for {group net} $nets {
    if {[::scan_clock_macros $net]} {
      utl::error FLW 940 "Scan stitch: $domain group $group has a macro clock below it."
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[::scan_flop $inst]} {
        set flops [list $inst]
      } elseif {[$master isBlock] || ([$master isSequential] && ![regexp {^sg13g2_slgcp} [$master getName]])} {
        continue
      } else {
        set flops {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend flops {*}[::scan_clock_flops [$output getNet]]
          }
        }
      }
      if {[llength $flops] == 0} {
        continue
      }
      lappend pieces [list $domain $group $iterm $flops]
      foreach flop $flops {
        dict set flop_domain $flop $domain
      }
    }
  }
}

set flop_total [dict size $flop_domain]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[::scan_flop $inst] && ![scan_excluded $inst]} {
    incr scan_flops
  }
}
if {$scan_flops != $flop_total} {
  utl::error FLW 904 "Scan stitch: $flop_total scan flops below the group gates, $scan_flops in the design."
}

# TILES
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set tile_width [expr {double([$die dx]) / $dbu / $tile_count}]
set tile_height [expr {double([$die dy]) / $dbu / $tile_count}]
set flop_place [dict create]
set flop_tile [dict create]
dict for {flop domain} $flop_domain {
  lassign [::scan_centre $flop] x y
  dict set flop_place $flop [list $x $y]
  set column [expr {min($tile_count - 1, int(($x - $die_x0) / $tile_width))}]
  set row [expr {min($tile_count - 1, int(($y - $die_y0) / $tile_height))}]
  dict set flop_tile $flop [expr {$row * $tile_count + $column}]
}

# GROUP QUOTAS
for {set group 0} {$group < $groups} {incr group} {
  set quota($group) [expr {$flop_total / $groups + ($group < $flop_total % $groups ? 1 : 0)}]
  set taken($group) 0
}
for {set tile 0} {$tile < $tile_count * $tile_count} {incr tile} {
  for {set group 0} {$group < $groups} {incr group} {
    set local($tile,$group) 0
  }
}

proc ::scan_take {piece group} {
  upvar taken taken local local flop_tile flop_tile assignment assignment
  incr taken($group) [llength [lindex $piece 3]]
  foreach flop [lindex $piece 3] {
    incr local([dict get $flop_tile $flop],$group)
  }
  lappend assignment $piece $group
}

# Subtrees go whole, largest first, each to the group with the fewest flops
set assignment {}
set subtrees {}
set ungated [dict create cfg {} core {}]
foreach piece $pieces {
  lassign $piece domain group iterm flops
  if {[llength $flops] > 1 || ![::scan_flop [$iterm getInst]]} {
    lappend subtrees $piece
  } else {
    dict lappend ungated $domain $piece
  }
}
foreach piece [lsort -command {apply {{a b} {
  expr {[llength [lindex $b 3]] - [llength [lindex $a 3]]}
}}} $subtrees] {
  set size [llength [lindex $piece 3]]
  set best -1
  for {set group 0} {$group < $groups} {incr group} {
    if {$taken($group) + $size <= $quota($group) && ($best < 0 || $taken($group) < $taken($best))} {
      set best $group
    }
  }
  if {$best < 0} {
    utl::error FLW 905 "Scan stitch: a subtree of $size flops fits into no group."
  }
  ::scan_take $piece $best
}

# Each group takes the ungated cfg flops in proportion to what it still needs, and core
# flops for the rest
set cfg_left [llength [dict get $ungated cfg]]
set both_need 0
for {set group 0} {$group < $groups} {incr group} {
  incr both_need [expr {$quota($group) - $taken($group)}]
}
set given 0
for {set group 0} {$group < $groups} {incr group} {
  set need [expr {$quota($group) - $taken($group)}]
  if {$group == $groups - 1} {
    set share(cfg,$group) [expr {$cfg_left - $given}]
  } else {
    set share(cfg,$group) [expr {$both_need > 0 ? $cfg_left * $need / $both_need : 0}]
  }
  incr given $share(cfg,$group)
  set share(core,$group) [expr {$need - $share(cfg,$group)}]
  if {$share(core,$group) < 0} {
    utl::error FLW 943 "Scan stitch: group $group would take more cfg flops than it needs."
  }
}

# Ungated flops are dealt tile by tile, one flop a tile in each round, each to the group
# with the fewest flops in that tile among the groups still short of their share. The
# rounds use up every share at about the same pace, so no group is left to the last tiles.
# The cfg flops go first, since two groups can be evened out with them alone.
foreach domain {cfg core} {
  set tile_pieces [dict create]
  foreach entry [lsort -real -index 1 [lmap piece [dict get $ungated $domain] {
    list $piece [lindex [dict get $flop_place [lindex $piece 3 0]] 0]
  }]] {
    set piece [lindex $entry 0]
    dict lappend tile_pieces [dict get $flop_tile [lindex $piece 3 0]] $piece
  }
  while {[dict size $tile_pieces] > 0} {
    foreach tile [lsort -integer [dict keys $tile_pieces]] {
      set queue [dict get $tile_pieces $tile]
      set best -1
      for {set group 0} {$group < $groups} {incr group} {
        if {$share($domain,$group) <= 0} {
          continue
        }
        if {$best < 0 || $local($tile,$group) < $local($tile,$best)
            || ($local($tile,$group) == $local($tile,$best) && $share($domain,$group) > $share($domain,$best))} {
          set best $group
        }
      }
      if {$best < 0} {
        utl::error FLW 944 "Scan stitch: no group left for a $domain flop."
      }
      incr share($domain,$best) -1
      ::scan_take [lindex $queue 0] $best
      if {[llength $queue] > 1} {
        dict set tile_pieces $tile [lrange $queue 1 end]
      } else {
        dict unset tile_pieces $tile
      }
    }
  }
}

# REASSIGNMENT
# A piece changes group by moving its clock pin to the other gate of its own domain
set moved 0
set group_flops [dict create]
foreach {piece group} $assignment {
  lassign $piece domain from iterm flops
  if {$group != $from} {
    $iterm disconnect
    $iterm connect [dict get $group_nets $domain $group]
    incr moved
  }
  foreach flop $flops {
    lassign [dict get $flop_place $flop] x y
    dict lappend group_flops $group [list $flop $x $y $domain]
  }
}
utl::info FLW 906 "Scan stitch: $moved clock pins moved between group gates."

for {set group 0} {$group < $groups} {incr group} {
  set members [dict get $group_flops $group]
  set xs [lmap item $members {lindex $item 1}]
  set ys [lmap item $members {lindex $item 2}]
  set cfg_count [llength [lsearch -all -index 3 $members cfg]]
  set quarters [lrepeat 4 0]
  foreach item $members {
    set quarter [expr {([lindex $item 1] - $die_x0 >= $tile_width * $tile_count / 2) +
                       2 * ([lindex $item 2] - $die_y0 >= $tile_height * $tile_count / 2)}]
    lset quarters $quarter [expr {[lindex $quarters $quarter] + 1}]
  }
  utl::info FLW 907 [format "Scan group %d: %d flops (%d cfg), x %.0f to %.0f um, y %.0f to %.0f um, SW SE NW NE %s." \
    $group [llength $members] $cfg_count [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [join $quarters " "]]
}

# CHAIN ORDER
# A list of {inst x y domain} in bands across an axis, each band walked the other way
# from the one before
proc ::scan_serpentine {items axis ascending first_ascending} {
  if {[llength $items] == 0} {
    return {}
  }
  set along [expr {$axis eq "x" ? 1 : 2}]
  set across [expr {$axis eq "x" ? 2 : 1}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set band [expr {max(10.0, sqrt($width * $height / [llength $items]))}]
  set low [tcl::mathfunc::min {*}[lmap item $items {lindex $item $along}]]

  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int(([lindex $item $along] - $low) / $band)}] $item
  }
  set order {}
  set forward $first_ascending
  foreach key [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index $across \
      [dict get $bands $key]]
    set forward [expr {!$forward}]
  }
  return $order
}

# Core flops of a strip go north in its west half and come back south in its east half.
# The strip's cfg flops, which lie mostly in the north strip, are taken as one stretch
# between the two halves, so a chain changes domain at most twice.
set chains {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lsort -real -index 1 [dict get $group_flops $group]]
  set count [llength $members]
  set start 0
  for {set strip 0} {$strip < $chains_per_group} {incr strip} {
    set length [expr {$count / $chains_per_group + ($strip < $count % $chains_per_group ? 1 : 0)}]
    set slice [lrange $members $start [expr {$start + $length - 1}]]
    incr start $length

    set core [lsearch -all -inline -index 3 $slice core]
    set cfg [lsearch -all -inline -index 3 $slice cfg]
    set half [expr {[llength $core] / 2}]
    set order [concat \
      [::scan_serpentine [lrange $core 0 [expr {$half - 1}]] y 1 1] \
      [::scan_serpentine $cfg x 1 0] \
      [::scan_serpentine [lrange $core $half end] y 0 1]]
    lappend chains [list [expr {$group * $chains_per_group + $strip}] $group $order]
  }
}

# STITCHING
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

proc ::scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[::scan_plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set lockups 0
set chain_lockups [dict create]
foreach chain $chains {
  lassign $chain index group order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  set previous ""
  set previous_domain ""
  set position 0
  dict set chain_lockups $index 0
  foreach item $order {
    lassign $item flop x y domain

    # A lockup latch, open while the launching clock is low, holds the last bit of one
    # domain through the edge at which the other domain's first flop captures
    if {$previous ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_${index}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set release [odb::dbNet_create $block "${name}_reset_n"]
      set held [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $release
      [$latch findITerm RESET_B] connect $release
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      ::scan_place_at $latch $x $y
      ::scan_place_at $tie $x $y
      set previous_net $held
      incr lockups
      dict incr chain_lockups $index
    }

    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [::scan_output_net $flop Q]
    set previous $flop
    set previous_domain $domain
    incr position
  }

  # The RTL ties scan_out low through a buffer. The buffer now takes the last flop, and
  # the tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    ::scan_place_at $buffer $x $y
  }
}

# The latches, their ties and any new buffer take the supplies by the grid's rules
global_connect

# HAND-OFF
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
utl::info FLW 908 "Scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches."

file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
set out [open $::env(SCAN_CHAINS_FILE) w]
puts $out "# Mudbank-VTT scan chains, each listed from scan_in to scan_out"
puts $out "# Shift with scan_mode 1 and scan_en 1 on clk_core. From reset the groups pulse in the"
puts $out "# order 0 1 2 3, one group on each clk_core edge. Lockup latches take no shift."
puts $out "# chain CHAIN group GROUP clock CLOCK length FLOPS lockups LATCHES"
puts $out "#   flop DOMAIN NAME | lockup NAME"
foreach chain $chains {
  lassign $chain index group order
  puts $out "chain $index group $group clock clk_core length [llength $order] lockups [dict get $chain_lockups $index]"
  set previous_domain ""
  set position 0
  foreach item $order {
    lassign $item flop x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      puts $out "  lockup scan_lockup_${index}_$position"
    }
    puts $out "  flop $domain [::scan_plain_name $flop]"
    set previous_domain $domain
    incr position
  }
}
close $out
