# WIRE PARASITICS
# Sign-off reads IHP's nominal extraction with its capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one. The estimates take the same spread, so that repair aims
# at what sign-off sees. With the platform's values alone, an update path estimated at
# +0.44 ns after routing read +0.12 ns at sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $channel] \n]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
      set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
  }
}
