source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# SCAN FLOP SWAP
# Each plain flop becomes its scan twin under the same name. SCE goes to the scan_en
# net. SCD takes the flop's own Q until the chains are stitched after global placement,
# which holds the flop in shift and needs no tie cells.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swaps {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne "" && ![scan_excluded $inst]} {
    lappend swaps $inst $twin
  }
}

foreach {inst twin} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set q [[$scan_flop findITerm Q] getNet]
  if {$q ne "NULL"} {
    [$scan_flop findITerm SCD] connect $q
  }
}

utl::info FLW 902 "Scan swap: [expr {[llength $swaps] / 2}] flops replaced by their scan twins."

# The swap made new instances, so exceptions that name registers lost them. The constraints
# are read again for the stages up to the tree.
read_sdc $::env(VTT_SDC)
