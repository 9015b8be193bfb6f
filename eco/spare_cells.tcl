# SETTINGS
# Each floorplan region gets its own grid of clusters at no more than this pitch, and
# every register must then lie within the reach of a cluster centre. A grid cell of
# 160 um leaves 113 um from its middle to a corner, and where the rows are full the
# flops pull a cluster up to about 20 um off its grid point. A cell is sought within the
# window around its grid point first, and the window doubles when that is full.
set pitch 160.0
set reach 120.0
set window 20.0
set max_window 160.0

# CLUSTER MIXES
# A metal-only fix mostly needs a state bit (two flops with reset), inverting gates from
# which any function can be built, a mux for a new select, an XOR or AOI to save a level
# and a buffer to drive a long net. The channel clusters serve the capture flops in front
# of the SRAM pins, where a fix is mostly one held or selected read bit and the buffer
# drives out of the channel, so they carry a single flop and no XOR or AOI.
set mixes {
  logic {sg13g2_dfrbp_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_buf_4 1
         sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2}
  channel {sg13g2_dfrbp_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
           sg13g2_inv_1 1}
}
set tie_master sg13g2_tielo

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The helpers read the rows, free sites and regions from their own namespace, since a
# flow hook sources this script inside a proc.
namespace eval spare {}

# START STATE
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 960 "The block already holds spare cells ([$inst getName])."
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 961 "Filler cells are still placed ([$inst getName]); remove them first."
  }
}

# ROWS
# Rows are cut around the SRAMs, so several rows can share a y.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  lappend rows [list $y $x [expr {$x + [$row getSiteCount] * $spacing}] $spacing [$row getOrient]]
}
set spare::rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set spare::row_ys [lmap row $spare::rows {lindex $row 0}]
set spare::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys $spare::row_ys
set row_height $spare::row_height

# Indices of the rows whose height overlaps y0 to y1
proc spare::rows_between {y0 y1} {
  variable row_ys
  variable row_height
  set first [expr {[lsearch -bisect -integer $row_ys [expr {$y0 - $row_height}]] + 1}]
  set last [lsearch -bisect -integer $row_ys [expr {$y1 - 1}]]
  set indices {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend indices $index
  }
  return $indices
}

# A box's span on every row that it touches, added to the dict named by spans_name
proc spare::add_span {spans_name box} {
  upvar $spans_name spans
  lassign $box x0 y0 x1 y1
  foreach index [rows_between $y0 $y1] {
    dict lappend spans $index [list $x0 $x1]
  }
}

proc spare::box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# KEEP-OUTS
# SRAMs and every placement blockage, soft ones included, close the sites under them.
# These alone give the open area that the grid of each region is laid over.
set closed [dict create]
foreach blockage [$block getBlockages] {
  spare::add_span closed [spare::box_of $blockage]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    spare::add_span closed [spare::box_of $inst]
  }
}

# CAPTURE REGIONS
# The capture flops' regions fill the rows of the SRAM channels that are not blocked,
# and the legalizer keeps every cell out of a region that is not in its group. A spare
# cell placed in a region therefore joins that region's group. A row that a region only
# partly covers takes no spare cell across the region.
set regions [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach index [spare::rows_between $y0 $y1] {
      set y [lindex $row_ys $index]
      set span [list [$box xMin] [$box xMax] [$group getName]]
      if {$y >= $y0 && $y + $row_height <= $y1} {
        dict lappend regions $index $span
      } else {
        dict lappend closed $index $span
      }
    }
  }
}

# FREE SEGMENTS
# Each row less the spans taken on it, snapped inward to its sites and cut at the
# capture regions. A segment is {x0 x1 group}, where group names the region that holds it.
proc spare::free_segments {taken regions} {
  variable rows
  set segments [dict create]
  set index 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 spacing
    set pieces {}
    set position $row_x0
    set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach span [concat $spans [list [list $row_x1 $row_x1 {}]]] {
      lassign $span x0 x1
      set start [expr {$row_x0 + (($position - $row_x0 + $spacing - 1) / $spacing) * $spacing}]
      set end [expr {$row_x0 + (min($x0, $row_x1) - $row_x0) / $spacing * $spacing}]
      if {$end > $start} {
        lappend pieces [list $start $end]
      }
      set position [expr {max($position, $x1)}]
    }

    set labelled {}
    set inside [expr {[dict exists $regions $index] ? [lsort -integer -index 0 [dict get $regions $index]] : {}}]
    foreach piece $pieces {
      lassign $piece start end
      foreach span $inside {
        lassign $span x0 x1 group
        if {$x1 <= $start || $x0 >= $end} {
          continue
        }
        set cut [expr {$row_x0 + ($x0 - $row_x0) / $spacing * $spacing}]
        if {$cut > $start} {
          lappend labelled [list $start [expr {min($cut, $end)}] {}]
        }
        set from [expr {max($start, $row_x0 + (($x0 - $row_x0 + $spacing - 1) / $spacing) * $spacing)}]
        set to [expr {min($end, $row_x0 + ($x1 - $row_x0) / $spacing * $spacing)}]
        if {$to > $from} {
          lappend labelled [list $from $to $group]
        }
        set start [expr {max($start, $row_x0 + (($x1 - $row_x0 + $spacing - 1) / $spacing) * $spacing)}]
      }
      if {$end > $start} {
        lappend labelled [list $start $end {}]
      }
    }
    dict set segments $index $labelled
    incr index
  }
  return $segments
}

set open_segments [spare::free_segments $closed $regions]

set taken $closed
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    spare::add_span taken [spare::box_of $inst]
  }
}
set spare::free [spare::free_segments $taken $regions]
unset taken

# FLOORPLAN REGIONS
# The spine lies between the two SRAM columns, the north strip above them. A channel
# lies below each bank whose pins face down (R0), and is named by the window banks on
# either side, or south below the template bank. The gaps between two banks' backs are
# blocked.
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set columns [dict create]
set column_top $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [spare::box_of $inst] x0 y0 x1 y1
  dict lappend columns [expr {$x0 + $x1 < 2 * $core_middle ? "west" : "east"}] [list $y0 $x0 $x1 $y1 $inst]
  set column_top [expr {max($column_top, $y1)}]
}

set west_x1 [tcl::mathfunc::max {*}[lmap bank [dict get $columns west] {lindex $bank 2}]]
set east_x0 [tcl::mathfunc::min {*}[lmap bank [dict get $columns east] {lindex $bank 1}]]
set floorplan [dict create]
dict set floorplan spine [list $west_x1 $core_y0 $east_x0 $column_top]
dict set floorplan "north strip" [list $core_x0 $column_top $core_x1 $core_y1]
dict for {side banks} $columns {
  set below $core_y0
  set below_slot ""
  foreach bank [lsort -integer -index 0 $banks] {
    lassign $bank y0 x0 x1 y1 inst
    set slot [expr {[regexp {g_bank\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> number] ? $number : "template"}]
    if {[$inst getOrient] eq "R0"} {
      set name [expr {$below_slot eq "" ? "south channel" : "channel $below_slot-$slot"}]
      dict set floorplan "$side $name" [list $x0 $below $x1 $y0]
    }
    set below $y1
    set below_slot $slot
  }
}

set spare::floorplan $floorplan

proc spare::region_of {x y} {
  variable floorplan
  dict for {name box} $floorplan {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

# CLUSTER GRID
# The rows of a region that have open sites form bands: one in the spine and the north
# strip, and in a channel the capture rows in front of each bank, between which the
# channel is blocked. Each band is split into equal cells no larger than the pitch, and
# a cluster is placed at the middle of each.
set pitch_dbu [expr {round($pitch * $dbu)}]
set centres {}
dict for {name box} $floorplan {
  lassign $box x0 y0 x1 y1
  set bands {}
  foreach index [spare::rows_between $y0 $y1] {
    set y [lindex $row_ys $index]
    if {$y < $y0 || $y + $row_height > $y1} {
      continue
    }
    set open_x0 {}
    set open_x1 {}
    foreach segment [dict get $open_segments $index] {
      lassign $segment start end
      if {$end > $x0 && $start < $x1} {
        lappend open_x0 [expr {max($start, $x0)}]
        lappend open_x1 [expr {min($end, $x1)}]
      }
    }
    if {$open_x0 eq ""} {
      continue
    }
    set left [tcl::mathfunc::min {*}$open_x0]
    set right [tcl::mathfunc::max {*}$open_x1]
    set last [lindex $bands end]
    if {$last ne "" && [lindex $last 3] >= $y} {
      lset bands end [list [expr {min([lindex $last 0], $left)}] [lindex $last 1] \
        [expr {max([lindex $last 2], $right)}] [expr {$y + $row_height}]]
    } else {
      lappend bands [list $left $y $right [expr {$y + $row_height}]]
    }
  }

  set kind [expr {[string match *channel* $name] ? "channel" : "logic"}]
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    set columns_here [expr {max(1, int(ceil(double($bx1 - $bx0) / $pitch_dbu)))}]
    set rows_here [expr {max(1, int(ceil(double($by1 - $by0) / $pitch_dbu)))}]
    for {set j 0} {$j < $rows_here} {incr j} {
      for {set i 0} {$i < $columns_here} {incr i} {
        set x [expr {round($bx0 + ($i + 0.5) * ($bx1 - $bx0) / $columns_here)}]
        set y [expr {round($by0 + ($j + 0.5) * ($by1 - $by0) / $rows_here)}]
        lappend centres [list $x $y $name $kind]
      }
    }
  }
}

# PLACEMENT
# The free sites nearest the cluster's grid point, with no gap of one site left at
# either end, since the kit has a one-site filler but the legalizer may refuse the gap.
proc spare::nearest_site {width cx cy radius} {
  variable rows
  variable row_height
  variable free
  set best {}
  set best_distance Inf
  foreach index [rows_between [expr {$cy - $radius}] [expr {$cy + $radius}]] {
    lassign [lindex $rows $index] y row_x0 row_x1 spacing
    set dy [expr {$y + $row_height / 2.0 - $cy}]
    if {abs($dy) >= $best_distance} {
      continue
    }
    set number 0
    foreach segment [dict get $free $index] {
      lassign $segment start end
      if {$end - $start >= $width && $start < $cx + $radius && $end > $cx - $radius} {
        set wanted [expr {$row_x0 + round(($cx - $width / 2.0 - $row_x0) / $spacing) * $spacing}]
        set wanted [expr {min(max($wanted, $start), $end - $width)}]
        foreach x [list $wanted [expr {$wanted - $spacing}] [expr {$wanted + $spacing}] $start \
                     [expr {$start + 2 * $spacing}] [expr {$end - $width}] [expr {$end - $width - 2 * $spacing}]] {
          if {$x < $start || $x + $width > $end || $x - $start == $spacing || $end - $x - $width == $spacing} {
            continue
          }
          set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $number $x]
          }
        }
      }
      incr number
    }
  }
  return $best
}

set clusters {}
set number 0
foreach centre $centres {
  lassign $centre cx cy region kind
  incr number
  set mix [list $tie_master 1 {*}[dict get $mixes $kind]]
  set cells {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 962 "No library cell $master_name."
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master [$master getWidth] $k]
    }
  }

  # The largest cells go first, and each further cell is drawn to the middle of those
  # already placed, which keeps the cluster together where the flops found room.
  set members {}
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell master width k
    if {$members ne ""} {
      set cx [expr {round($sum_x / [llength $members])}]
      set cy [expr {round($sum_y / [llength $members])}]
    }
    set radius [expr {round($window * $dbu)}]
    while {[set site [spare::nearest_site $width $cx $cy $radius]] eq ""} {
      set radius [expr {2 * $radius}]
      if {$radius > $max_window * $dbu} {
        utl::error FLW 963 [format "No free site for %s within %.0f um of (%.1f, %.1f)." \
          [$master getName] $max_window [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      }
    }
    lassign $site index segment_number x
    lassign [lindex $spare::rows $index] y
    set segments [dict get $spare::free $index]
    lassign [lindex $segments $segment_number] start end group
    set rest {}
    if {$x > $start} {
      lappend rest [list $start $x $group]
    }
    if {$x + $width < $end} {
      lappend rest [list [expr {$x + $width}] $end $group]
    }
    dict set spare::free $index [lreplace $segments $segment_number $segment_number {*}$rest]

    if {[$master getName] eq $tie_master} {
      set name spare_c${number}_tie
    } else {
      set name spare_c${number}_[regsub {^sg13g2_(.*)_[0-9]+$} [$master getName] {\1}]_$k
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $spare::rows $index 4]
    $inst setLocation $x $y
    # Written as FIXED: a later legalization of the patch cells must not slide them
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
    }
    lappend members $inst
    set sum_x [expr {$sum_x + $x + $width / 2.0}]
    set sum_y [expr {$sum_y + $y + $row_height / 2.0}]
  }
  lappend clusters [list $number $region $members]
}

# TIES
# Every input of a cluster, the flops' D, CLK and RESET_B included, is held low by the
# cluster's own tie cell, so the spare flops sit in reset off the clock tree. Outputs
# stay open.
foreach cluster $clusters {
  lassign $cluster number region members
  set tie [$block findInst spare_c${number}_tie]
  set net [odb::dbNet_create $block spare_c${number}_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}

# SUPPLIES
global_connect
set unpowered 0
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        incr unpowered
      }
    }
  }
}
if {$unpowered > 0} {
  utl::error FLW 964 "$unpowered supply pins of spare cells are not on a supply net."
}

# The repair steps remove and resize cells without loads unless they are left alone
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    $inst setDoNotTouch 1
  }
  [$block findNet spare_c[lindex $cluster 0]_lo] setDoNotTouch 1
}

# REACH
# Each register's distance to the nearest cluster centre, the mean of its cells'
# centres. Spare flops are not registers of the design.
proc spare::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set cluster_centres {}
set spread 0.0
foreach cluster $clusters {
  set points [lmap inst [lindex $cluster 2] {spare::centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  lappend cluster_centres [list $x $y [lindex $cluster 0]]
}

set registers 0
set farthest 0.0
set farthest_register ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [spare::centre $inst] x y
  set nearest Inf
  foreach point $cluster_centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [list [$inst getName] [spare::region_of $x $y]]
  }
}

# REPORT
set by_type [dict create]
set by_region [dict create]
set cell_total 0
foreach cluster $clusters {
  lassign $cluster number region members
  dict incr by_region $region 0
  foreach inst $members {
    dict incr by_type [[$inst getMaster] getName]
    lassign [spare::centre $inst] x y
    dict incr by_region [spare::region_of $x $y]
    incr cell_total
  }
}
set clusters_by_region [dict create]
foreach cluster $clusters {
  dict incr clusters_by_region [lindex $cluster 1]
}
set placed_cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    incr placed_cells
  }
}

utl::info FLW 965 [format "%d spare clusters, %d spare cells, %.2f%% of %d placed cells." \
  [llength $clusters] $cell_total [expr {100.0 * $cell_total / $placed_cells}] $placed_cells]
puts [format "  %-28s %6s" "cell" "count"]
foreach {master count} [lsort -stride 2 -index 0 $by_type] {
  puts [format "  %-28s %6d" $master $count]
}
puts [format "  %-28s %8s %6s" "region" "clusters" "cells"]
dict for {region box} $floorplan {
  set clusters_here [expr {[dict exists $clusters_by_region $region] ? [dict get $clusters_by_region $region] : 0}]
  set cells_here [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
  puts [format "  %-28s %8d %6d" $region $clusters_here $cells_here]
}
if {[dict exists $by_region other]} {
  utl::error FLW 966 "[dict get $by_region other] spare cells lie outside the floorplan regions."
}

set farthest [expr {$farthest / $dbu}]
utl::info FLW 967 [format "Largest distance from a register to a cluster centre %.1f um (%s, %s) over %d registers, reach %.0f um; cells lie within %.1f um of their cluster centre." \
  $farthest {*}$farthest_register $registers $reach [expr {$spread / $dbu}]]
if {$farthest > $reach} {
  utl::error FLW 968 [format "Register %s lies %.1f um from the nearest spare cluster, beyond %.0f um." \
    [lindex $farthest_register 0] $farthest $reach]
}

check_placement
