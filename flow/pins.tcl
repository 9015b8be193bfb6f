# PINS
# Release 3.0 keeps release 2.0's pins, so that a chip built for release 2.0 takes it
# unchanged. Every signal pin is placed where release 2.0's final layout has it, from
# the table written from that DEF (make pin-table). Release 2.0 chose
# them by side: pixel pins from the west on Metal5 over lane 0's two lowest banks, the
# register bus, results and interrupt north over the spine, scan south, and the clocks
# and resets within 100 um of the southwest corner, where the chip's clock spine ends.
set table [open $::env(FLOW_SCRIPTS)/pins_release_2_0.txt]
set placed 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

set ports [llength [lmap port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set port
}]]
if {$placed != $ports} {
  utl::error FLW 903 "Pins: $placed placed from the table, $ports signal ports in the design"
}
utl::info FLW 903 "Pins: $placed signal pins at release 2.0's places"
