# CAPTURE FLOPS ALONG THE PIN EDGES
# The SRAM's clock to output leaves about a nanosecond, so each flop that takes read
# data straight from a bank is held to the half of the channel in front of that bank's
# pins, in the eighth of the bank's width where its pin lies. Other cells may still use
# the same rows.
set capture_depth 18.0
set pin_keepout 1.0
set slices 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($capture_depth * $dbu)}]
set keepout [expr {round($pin_keepout * $dbu)}]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $depth}]
    set y1 [expr {[$box yMin] - $keepout}]
  } else {
    set y0 [expr {[$box yMax] + $keepout}]
    set y1 [expr {[$box yMax] + $depth}]
  }

  set slice_width [expr {[$box dx] / $slices}]
  set captures [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set slice [expr {min($slices - 1, (([$pin xMin] + [$pin xMax]) / 2 - [$box xMin]) / $slice_width)}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        dict lappend captures $slice $inst
      }
    }
  }

  set count 0
  dict for {slice insts} $captures {
    set x0 [expr {[$box xMin] + $slice * $slice_width}]
    set name "capture_[string map {\\ "" . _ [ _ ] ""} [$macro getName]]_$slice"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $slice_width}] $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
      incr count
    }
  }
  if {$count > 0} {
    utl::info FLW 920 "$count capture flops of [$macro getName] held along its pins."
  }
}
