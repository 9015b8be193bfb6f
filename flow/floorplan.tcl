source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# UTILIZATION
# Utilization is taken on the netlist that enters placement, so each flop that the
# swap will replace counts at the area of its scan twin. The outline that this target
# gives is reported beside the frozen one.
set target_utilization 0.52
set aspect_ratio 1.6

set block [ord::get_db_block]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set tie_area 0.0
set swapped 0
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # The floorplan step gives each load of a tie cell a tie cell of its own
  if {[$master getName] in $tie_masters} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 2}]
        set tie_area [expr {$tie_area + $loads * $area}]
      }
    }
  }
  set twin [scan_twin $master]
  if {$twin ne "" && ![scan_excluded $inst]} {
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    incr swapped
  }
}

set core_area [expr {($cell_area + $scan_area + $tie_area) / $target_utilization + $macro_area}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# FROZEN OUTLINE
# Fixed at RTL freeze, from the target above on that netlist. The margins are whole
# sites and rows, so that the rows fill the core exactly.
set ::env(CORE_AREA) "10.080 11.340 2349.120 1474.200"
set ::env(DIE_AREA) "0.000 0.000 2359.200 1485.540"
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set utilization [expr {($cell_area + $scan_area + $tie_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]

set report [open $::env(REPORTS_DIR)/2_1_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_swaps %d" $swapped]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "tie_area_um2 %.1f" $tie_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "target_utilization %.3f" $target_utilization]
puts $report [format "sized_core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization %.4f" $utilization]
puts $report "core_area $::env(CORE_AREA)"
puts $report "die_area $::env(DIE_AREA)"
close $report
utl::info FLW 901 [format "Outline: frozen core %s at %.1f%% utilization, %.0f x %.0f um by the target, for %.0f um2 of cells, %d scan swaps (+%.0f um2), tie cells (+%.0f um2) and %.0f um2 of macros" \
  $::env(CORE_AREA) [expr {100 * $utilization}] $core_width $core_height $cell_area $swapped $scan_area $tie_area $macro_area]
