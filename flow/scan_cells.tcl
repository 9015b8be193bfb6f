# Flops left off the chains: the reset synchronizer stages and the group ring
set ::scan_exclude_patterns {*reset_sync.* u_scan_groups.ring*}

# Scan twin of a plain flop master, or an empty string
proc scan_twin {master} {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sg13g2_s$base]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan_excluded {inst} {
  set name [$inst getName]
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
