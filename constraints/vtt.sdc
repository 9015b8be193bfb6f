# MODE
# Sign-off names the mode. Without it the file gives the layout flow's constraints, func timing with scan_en left free,
# so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}

# PERIODS
# The functional period is design.json's, which the bench, the power window and sign-off's clock entry also take. The
# flow runs elsewhere and names the file in VTT_DESIGN_JSON. Shift and capture run at the test controller's periods.
set design_file design.json
if {[info exists ::env(VTT_DESIGN_JSON)]} {
  set design_file $::env(VTT_DESIGN_JSON)
}
set design_channel [open $design_file]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"port": "clk_core",\s*"period_ns": ([0-9.]+)} $design_text -> func_period]} {
  error "no clk_core period in $design_file"
}
set core_period [dict get [list func $func_period flow $func_period shift 10.0 capture 40.0] $sdc_mode]
set test_mode [expr {$sdc_mode in {shift capture}}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by 2 at chip level and is declared on its own port in phase with clk_core. Its edge arrives
# 0 to 0.5 ns after clk_core's, and that window is given as source latency so both crossing directions are timed. A
# generated clock would not keep the window, because its source latency is measured from the master.
if {!$test_mode} {
  create_clock -name clk_cfg -period [expr {2 * $core_period}] [get_ports clk_cfg]
  set_clock_latency -source -min 0.0 [get_clocks clk_cfg]
  set_clock_latency -source -max 0.5 [get_clocks clk_cfg]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# scan_mode moves the cfg tree onto clk_core through the clock mux and bypasses both reset synchronizers
set_case_analysis $test_mode [get_ports scan_mode]

# scan_en is held low in func and high in shift. Capture times it as an input
if {$sdc_mode in {func shift}} {
  set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs] ;# pF

# PORT BUDGETS
# Each budget is the outside delay from the mean clock arrival at the port registers. The flow sources this file again
# after the tree with ::clock_tree_built set to 1, and the delays then take a reference pin at that mean.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
if {$test_mode} {
  set cfg_outside $core_outside
} else {
  set cfg_outside [at_mean_arrival clk_cfg]
}

proc port_budget {outside budget inputs outputs} {
  if {$inputs ne ""} {
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
  }
  if {$outputs ne ""} {
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
  }
}

# Pixel stream
port_budget $core_outside 3.3 {pix_tvalid pix_tdata[*] pix_tlast} {pix_tready}

# Result stream
port_budget $core_outside 4.2 {res_tready} {res_tvalid res_tdata[*] res_tlast}

# Register bus and interrupt. In shift and capture the cfg registers run on clk_core, so the bus is timed against it
set cfg_inputs {cfg_awvalid cfg_awaddr[*] cfg_awprot[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid
  cfg_araddr[*] cfg_arprot[*] cfg_rready}
port_budget $cfg_outside 7.5 $cfg_inputs {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
  cfg_rdata[*] cfg_rresp[*]}
port_budget $cfg_outside 4.2 {} {irq}

# Scan
port_budget $core_outside 5.0 {scan_mode scan_en scan_in[*]} {scan_out[*]}

# POSE REGISTERS
# In func the pose words reach the NCC search's position arithmetic over two clk_core cycles. Config writes are refused
# while the core is busy, so the pose holds still from before a search starts to its end, which the RTL asserts
# (a_pose_still). Only rst_cfg_n can move it during a search, and that run ends without a record. In shift scan_en holds
# every flop on its scan input, so these D paths are never captured there, and they keep the same two cycles. Capture
# times them in its single 40 ns cycle.
if {$sdc_mode in {func flow shift}} {
  set pose_registers [get_cells -quiet u_regs.group0_word*]
  set ncc_registers [get_cells -quiet u_ncc.*]
  if {[llength $pose_registers] > 0 && [llength $ncc_registers] > 0} {
    set_multicycle_path 2 -setup -end -from $pose_registers -to $ncc_registers
    set_multicycle_path 1 -hold -end -from $pose_registers -to $ncc_registers
  }
}

# In shift every scan flop takes SCD, because scan_en is held high, so a cfg input's path to a scan flop's D pin is
# never captured. Likewise every functional clock gate takes scan_en on SCE and stays open, so a cfg input's path to
# a gate's GATE pin decides no edge. The setup checks of both against the 10 ns shift period are dropped and their
# hold checks kept. The scan shift simulation asserts this by driving every functional input at random while each
# chain loads and unloads.
if {$sdc_mode eq "shift"} {
  set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*" *] \
    -filter "lib_pin_name == D"]
  set_false_path -setup -from [get_ports $cfg_inputs] -to $scan_data_pins
  set gate_enable_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*" *] \
    -filter "lib_pin_name == GATE"]
  if {[llength $gate_enable_pins] > 0} {
    set_false_path -setup -from [get_ports $cfg_inputs] -to $gate_enable_pins
  }
}

# In the layout flow's own mode, hold into and out of the lockup latches is not repaired before routing. Their half-period
# paths also set capture setup, and padding chosen on estimated wires with the flow's hold margin overshot: 0.25 ns of
# fast-corner hold slack in func cost 0.3 ns of capture setup at the slow corner. The flow's timing ECO repairs their
# hold in every mode on the extracted wires of the route. Sign-off's modes keep these checks.
#
# Nor does it repair scan_en's paths to the scan enables of flops and clock gates for setup. scan_en changes only in
# capture, whose 40 ns period leaves over 30 ns, while this mode times it at the functional period. The flow builds
# that tree by location and holds it dont_touch (scan_en_tree.tcl), sign-off's capture mode times it, and make
# check-scan-en holds its latency to the gap that the integration notes state.
#
# scan_en's logic loads (the group gates' enables, the SRAM enables, the ring) are bounded by that same 9 ns gap
# between the clk_core edges on either side of a scan_en change, not by the functional period, which no scan_en change
# meets. Left out, the logic behind them went unrepaired and needed a 10.5 ns gap (run R16). Timed at 7.5 ns, repair
# would chase about 0.6 ns on paths that only capture uses. The bound counts the port's 5 ns budget as the gap does.
if {$sdc_mode eq "flow"} {
  set scan_enable_pins [get_pins -quiet -of_objects [get_cells -hierarchical \
    -filter "ref_name =~ sg13g2_sdfrbpq_* || ref_name =~ sg13g2_slgcp_*" *] -filter "lib_pin_name == SCE"]
  if {[llength $scan_enable_pins] > 0} {
    set_false_path -setup -from [get_ports scan_en] -to $scan_enable_pins
  }
  set_max_delay 9.0 -from [get_ports scan_en]
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_false_path -hold -from $lockups
    set_false_path -hold -to $lockups
  }
}

# RESETS
# Both resets are asserted asynchronously. In func each port reaches the first stages of its synchronizer, and in shift and
# capture the bypass takes it to every clear of its domain. The path is bounded to one core period. Removal is not
# checked, because the release is resynchronized in func and set by the tester in shift and capture.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
