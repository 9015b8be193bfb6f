foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
# Constraints that match nothing show as warnings of the timer, which the make rule reads
read_sdc $::env(CHECK_SDC)

set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY
# Cells are not on their rows before legalization, so the grid is checked as a
# floorplan, and every supply pin for a net of its own.
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
      if {$loose_supplies <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "$net: $message"
  }
}

puts "[llength $macros] macros checked, $faults faults"
exit [expr {$faults > 0}]
