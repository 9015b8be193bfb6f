foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

# CELL AREA
# Standard cells that carry logic: no SRAMs, fill, taps or antenna diodes. Hold buffers
# are the cells that timing repair added for hold, which it names hold<N>, and the ECO's
# own, which it names eco_hold<N>.
set limit_pct $::env(HOLD_MAX_PCT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area == 0.0} {
  puts "FAIL no standard cells in $::env(HOLD_DEF)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cell area %.0f um2" $cell_area]
puts [format "hold buffers %d, %.0f um2" $hold_cells $hold_area]
dict for {name count} $hold_masters {
  puts "  $name $count"
}
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s hold-buffer area %.2f%% of cell area, limit %.1f%%" $verdict $share $limit_pct]
exit [expr {$verdict eq "FAIL"}]
