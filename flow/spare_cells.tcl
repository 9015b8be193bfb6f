# SETTINGS
# Every register must lie within the reach of a cluster centre. Each band of a region is
# cut into the fewest equal grid cells whose corners lie within the reach less the
# margin, which covers the legalizer's moves of a cluster's cells.
set reach 120.0
set margin 8.0

# CLUSTER MIXES
# Release 1.2's metal fix used flops, MUX2, XOR2, NAND2, NOR2 and inverters, and no
# buffer or AOI, so a cluster holds those, and two inverters make a buffer. The flop is
# over 40% of a cluster's area, so there is one a cluster, with Q alone. The channel clusters serve the
# capture flops in front of the SRAM pins, where a fix is mostly one held or selected
# read bit, so they carry no XOR. The tie-low holds the cluster's inputs, and the
# tie-high is the constant 1 that a fix may need.
set mixes {
  logic {sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
         sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2}
  channel {sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_dfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 1
           sg13g2_nor2_1 1 sg13g2_inv_1 2}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The helpers keep their state in a namespace, since the flow sources a hook inside a proc
namespace eval spare {}

# START STATE
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 970 "The block already holds spare cells ([$inst getName])."
  }
}

# ROWS
# Rows are cut around the SRAMs, so several rows can share a y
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

proc spare::add_span {spans_name x0 y0 x1 y1} {
  upvar $spans_name spans
  foreach index [rows_between $y0 $y1] {
    dict lappend spans $index [list $x0 $x1]
  }
}

# Open segments of every row, {x0 x1} snapped inward to the sites, less the spans taken
proc spare::open_segments {taken} {
  variable rows
  set segments [dict create]
  set index 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 spacing
    set pieces {}
    set position $row_x0
    set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      set start [expr {$row_x0 + (($position - $row_x0 + $spacing - 1) / $spacing) * $spacing}]
      set end [expr {$row_x0 + (min($x0, $row_x1) - $row_x0) / $spacing * $spacing}]
      if {$end > $start} {
        lappend pieces [list $start $end]
      }
      set position [expr {max($position, $x1)}]
    }
    dict set segments $index $pieces
    incr index
  }
  return $segments
}

# KEEP-OUTS
# SRAMs and hard blockages close their sites. The soft blockages over the channel middles
# stay open: global placement kept other logic out of them, and the legalizer does not
# read them, so a channel's clusters stand there without crowding the capture rows.
set closed [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  spare::add_span closed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    spare::add_span closed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set open_segments [spare::open_segments $closed]

# The legalizer keeps a cell out of any capture region whose group it is not in, so
# spare cells are placed outside the regions
set taken $closed
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    spare::add_span taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set spare::free [spare::open_segments $taken]
unset taken

# FLOORPLAN REGIONS
# The spine lies between the two SRAM columns, the north strip above them. A channel
# lies below each bank whose pins face down (R0) and is named by the window banks on
# either side, or south below the template bank.
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set columns [dict create]
set column_top $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box xMin] + [$box xMax] < 2 * $core_middle ? "west" : "east"}]
  dict lappend columns $side [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $inst]
  set column_top [expr {max($column_top, [$box yMax])}]
}
if {[dict size $columns] != 2} {
  utl::error FLW 971 "Spare cells need an SRAM column on each side, found [dict keys $columns]."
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

# Fewest grid cells over a band whose half-diagonal stays within the radius: {columns rows}
proc spare::grid {width height radius} {
  set best {}
  for {set columns 1} {$best eq "" || $columns < [lindex $best 0] * [lindex $best 1]} {incr columns} {
    set half_width [expr {$width / 2.0 / $columns}]
    if {$half_width >= $radius} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / 2.0 / sqrt($radius ** 2 - $half_width ** 2) - 1e-9)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  return $best
}

# CLUSTER GRID
# The rows of a region that have open sites form its bands: one in the spine, the north
# strip and each channel. A cluster goes to the middle of each grid cell.
set radius [expr {($reach - $margin) * $dbu}]
set centres {}
set grids {}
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
    lassign [spare::grid [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] $radius] columns_here rows_here
    lappend grids [format "%s %dx%d over %.1f x %.1f um" $name $columns_here $rows_here \
      [expr {($bx1 - $bx0) / double($dbu)}] [expr {($by1 - $by0) / double($dbu)}]]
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
# A cluster's cells stand side by side on the free row nearest its grid point, centred
# on it, over whatever global placement put there. The detailed placer legalizes them
# with the rest. Returns {row index, x} or an empty list.
proc spare::run_site {width cx cy} {
  variable rows
  variable row_height
  variable free
  set best {}
  set best_distance Inf
  set index 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 spacing
    set dy [expr {abs($y + $row_height / 2.0 - $cy)}]
    if {$dy < $best_distance} {
      foreach segment [dict get $free $index] {
        lassign $segment start end
        if {$end - $start < $width} {
          continue
        }
        set x [expr {$row_x0 + round(($cx - $width / 2.0 - $row_x0) / $spacing) * $spacing}]
        set x [expr {min(max($x, $start), $end - $width)}]
        set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x]
        }
      }
    }
    incr index
  }
  return $best
}

set clusters {}
set number 0
foreach centre $centres {
  lassign $centre cx cy region kind
  incr number
  set cells {}
  set width 0
  foreach {master_name count} [dict get $mixes $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 972 "No library cell $master_name."
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master $k]
      incr width [$master getWidth]
    }
  }

  set site [spare::run_site $width $cx $cy]
  if {$site eq ""} {
    utl::error FLW 973 [format "No free row for spare cluster %d near (%.1f, %.1f)." \
      $number [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  lassign $site index x
  lassign [lindex $spare::rows $index] y row_x0 row_x1 spacing orient

  set members {}
  foreach cell $cells {
    lassign $cell master k
    set base [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] {}] {}]
    set name [expr {[string match sg13g2_tie* [$master getName]] ? "spare_c${number}_$base" : "spare_c${number}_${base}_$k"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
    incr x [$master getWidth]
  }
  lappend clusters [list $number $region $kind $members]
}

# TIES
# Every input of a cluster, the flop's D, CLK and RESET_B included, is held low by the
# cluster's tie-low, so the spare flop sits in reset off the clock tree. The tie-high
# and every other output stay open.
foreach cluster $clusters {
  lassign $cluster number region kind members
  set net [odb::dbNet_create $block spare_c${number}_lo]
  $net setSigType SIGNAL
  [[$block findInst spare_c${number}_tielo] findITerm L_LO] connect $net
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
  foreach inst [lindex $cluster 3] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        incr unpowered
      }
    }
  }
}
if {$unpowered > 0} {
  utl::error FLW 974 "$unpowered supply pins of spare cells are not on a supply net."
}

# HOLDS
# Repair would remove or resize cells without loads, so the spares and their tie nets are
# dont_touch. The flops are not: a dont_touch flop stops the clock tree builder
# (ODB-0370), and with its clock pin on a tie net no repair step sees a path through it.
foreach cluster $clusters {
  lassign $cluster number region kind members
  foreach inst $members {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet spare_c${number}_lo] setDoNotTouch 1
}

# REPORT
set by_type [dict create]
set by_region [dict create]
set spare_count 0
set spare_area 0.0
foreach cluster $clusters {
  lassign $cluster number region kind members
  dict incr by_region $region
  foreach inst $members {
    set master [$inst getMaster]
    dict incr by_type [$master getName]
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set design_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    incr design_cells
  }
}

foreach line $grids {
  puts "  grid $line"
}
puts [format "  %-24s %8s" region clusters]
dict for {region count} $by_region {
  puts [format "  %-24s %8d" $region $count]
}
puts [format "  %-24s %8s" cell count]
foreach {master count} [lsort -stride 2 -index 0 $by_type] {
  puts [format "  %-24s %8d" $master $count]
}
utl::info FLW 975 [format "%d spare clusters, %d spare cells of %.0f um2, %.2f%% of the %d cells placed so far." \
  [llength $clusters] $spare_count $spare_area [expr {100.0 * $spare_count / $design_cells}] $design_cells]
