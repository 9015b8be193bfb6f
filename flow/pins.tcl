# PIN SIDES
# Pixel pins enter from the west on Metal5, so that they cross lane 0's template and
# first window bank towards the pixel input. The register bus, the result stream and
# the interrupt leave north over the spine, scan south, and the clocks and resets sit
# within 100 um of the southwest corner, where the chip's clock spine ends.
set corner_reach 100.0
set pixel_pitch 0.84

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# The spine lies between the west and the east column of SRAMs
set spine_x0 $die_x0
set spine_x1 $die_x1
set west_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$x1 < ($die_x0 + $die_x1) / 2} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
    lappend west_banks [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
}

# Pixel pins over the two lowest banks of lane 0, two Metal5 tracks apart
set west_banks [lsort -real -index 0 $west_banks]
set pixel_low [lindex $west_banks 0 0]
set pixel_high [lindex $west_banks 1 1]
set pixel_pins [lsort -dictionary [lmap port [$block getBTerms] {
  set name [$port getName]
  if {![string match pix_* $name]} continue
  set name
}]]
set track [[[ord::get_db_tech] findLayer Metal5] getPitch]
set track [expr {double($track) / $dbu}]
set span [expr {[llength $pixel_pins] * $pixel_pitch}]
set y [expr {round((($pixel_low + $pixel_high - $span) / 2) / $track) * $track}]
foreach name $pixel_pins {
  place_pin -pin_name $name -layer Metal5 -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y + $pixel_pitch}]
}

set north {}
set south {}
set corner {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(cfg_|res_|irq$)} $name]} {
    lappend north $name
  } elseif {[string match scan_* $name]} {
    lappend south $name
  } elseif {[regexp {^(clk_|rst_)} $name]} {
    lappend corner $name
  }
}

set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $corner -region [format "bottom:%.2f-%.2f" $die_x0 [expr {$die_x0 + $corner_reach}]]
