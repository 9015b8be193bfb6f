# SCAN ENABLE TREE
# scan_en reaches every scan flop and functional clock gate. Left to timing repair, which
# times it at the functional period, the net took about 4,000 buffers. The tree is built here
# instead, after global placement and before any repair: the loads are split in halves across
# their longer side until each group is small enough, a buffer drives each group from its
# centroid, and the buffers are grouped the same way level by level up to the input. The tree
# is held dont_touch, and make check-scan-en measures its latency.
# Fanout and cell by level from the loads up. The leaves drive eight scan enables each,
# and the three levels above them spread over ever larger parts of the die.
set level_fanouts {8 8 8 6}
set level_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree {}

# ROOT
# Port buffering may have put one buffer behind the port; the tree hangs from its output
set root_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set root_master sg13g2_buf_16
if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  $port_buffer swapMaster [$db findMaster $root_master]
  lappend tree $port_buffer

  # Beside the pin, so that the outside driver sees a short net
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - [[$port_buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - [[$port_buffer getMaster] getHeight]))}]
  $port_buffer setLocation $x $y
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
}

proc ::scan_en_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each node is {x y item}, where item is an ITerm at the leaves or an instance above them
proc ::scan_en_split {nodes fanout} {
  if {[llength $nodes] <= $fanout} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $nodes]
  # Halves keep whole groups of the fanout where they can, so that few groups are short
  set groups [expr {([llength $nodes] + $fanout - 1) / $fanout}]
  set half [expr {(($groups + 1) / 2) * $fanout}]
  if {$half >= [llength $nodes]} {
    set half [expr {[llength $nodes] / 2}]
  }
  return [concat [::scan_en_split [lrange $sorted 0 $half-1] $fanout] \
    [::scan_en_split [lrange $sorted $half end] $fanout]]
}

proc ::scan_en_level {values level} {
  return [lindex $values [expr {min($level, [llength $values] - 1)}]]
}

# One branch from the root: buffers level by level over the loads, then its top nodes
# joined to the root net
proc ::scan_en_branch {branch loads fanouts masters root_net} {
  upvar tree tree buffers buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set nodes {}
  foreach iterm $loads {
    lappend nodes [list {*}[::scan_en_centre $iterm] $iterm]
  }
  set level 0
  while {[llength $nodes] > [::scan_en_level $fanouts $level]} {
    set fanout [::scan_en_level $fanouts $level]
    set master [$db findMaster [::scan_en_level $masters $level]]
    set next {}
    set group_index 0
    foreach group [::scan_en_split $nodes $fanout] {
      set x [expr {round(1.0 * [::tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group])}]
      set y [expr {round(1.0 * [::tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group])}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      set name "scan_en_${branch}_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType SIGNAL
      [$buffer findITerm X] connect $net
      foreach node $group {
        set item [lindex $node 2]
        set pin [expr {$level == 0 ? $item : [$item findITerm A]}]
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend next [list $x $y $buffer]
      incr group_index
      incr buffers
    }
    set nodes $next
    incr level
  }
  foreach node $nodes {
    set item [lindex $node 2]
    set pin [expr {$level == 0 ? $item : [$item findITerm A]}]
    $pin disconnect
    $pin connect $root_net
  }
  return $level
}

# BRANCHES
# The scan enables of flops and clock gates take the deep tree. The few logic loads (the
# group gates' enables, the SRAM enables and the ring) face capture's earliest clocks, so
# they get a short branch of their own, and the repair still times the logic after it.
set enable_pins {}
set logic_pins {}
foreach iterm $loads {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend enable_pins $iterm
  } else {
    lappend logic_pins $iterm
  }
}
set buffers 0
set enable_levels [::scan_en_branch tree $enable_pins $level_fanouts $level_masters $root_net]
set logic_levels [::scan_en_branch logic $logic_pins {4} {sg13g2_buf_8} $root_net]
utl::info FLW 965 [format "Scan enable tree: %d buffers, %d levels to %d scan enables, %d levels to %d logic loads." \
  $buffers $enable_levels [llength $enable_pins] $logic_levels [llength $logic_pins]]

# Held only once every pin is joined, since a dont_touch instance takes no new connection
foreach item [concat $tree [list $root_net [[$block findBTerm scan_en] getNet]]] {
  $item setDoNotTouch 1
}
