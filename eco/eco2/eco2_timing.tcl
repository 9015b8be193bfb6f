# Timing of the patched route in every sign-off mode and corner, on this route's extraction
# scaled as sign-off scales it. The change is metal only, so this stage repairs nothing: it
# reports, and fails where a path through the added terms misses hold or setup.
set work $::env(ECO2_WORK)
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $work/2_route.odb
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $work/3_nominal.spef
write_spef $nominal
set channel [open $nominal]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $spef
  regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled
  set channel [open $work/3_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $work/3_$corner.spef
}
unset spef scaled

# MODES
proc read_mode {mode} {
  catch {unset_case_analysis [get_ports {scan_mode scan_en}]}
  unset_path_exceptions -from [all_inputs]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    unset_path_exceptions -from $lockups
    unset_path_exceptions -to $lockups
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VTT_SDC)
  set_propagated_clock [all_clocks]
}

# The used spares and the registers whose D pins they feed
set channel [open $work/used.txt]
set used [split [string trim [read $channel]] \n]
close $channel
set spare_flops [lsearch -all -inline -glob $used spare_*_dfrbp_*]
set joined {}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$inst getName] ni $used && [[$inst getMaster] isSequential]} {
        lappend joined "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
set endpoints [concat [lmap name $spare_flops {get_pins $name/D}] [lmap pin $joined {get_pins $pin}]]
set through [lmap name $used {get_cells $name}]

set failed 0
foreach mode {func shift capture} {
  read_mode $mode
  foreach corner {slow fast} {
    foreach {check kind} {max setup min hold} {
      # One path a group comes back, so the least of them is the worst
      set slacks [lmap path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
        get_property $path slack
      }]
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      set slacks [lmap path [find_timing_paths -path_delay $check -corner $corner -through $through \
        -group_path_count 1] {get_property $path slack}]
      set new_worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      puts [format "%-8s %-5s %-6s worst %8s   through the added terms %8s" $mode $corner $kind $worst $new_worst]
      if {$new_worst ne "none" && $new_worst < 0} {
        set failed 1
      }
    }
  }
}

# Every path into the new registers and the joined D pins at the fast corner, in func
read_mode func
puts "PATHS THROUGH THE ADDED TERMS, FUNC, FAST CORNER"
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3
report_checks -path_delay min -corner fast -through $through -group_path_count 3 -fields {slew cap} -digits 3
report_checks -path_delay max -corner slow -through $through -group_path_count 3 -digits 3
unset ::env(SIGNOFF_MODE)
if {$failed} {
  puts "FAIL a path through the added terms misses its check"
  exit 1
}
puts "PASS every path through the added terms meets setup and hold in each mode at both corners"
