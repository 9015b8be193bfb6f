lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan twins come in by the swap after the floorplan, clock gates only where the RTL places them,
# delay cells only from hold repair.
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Every kit flop has a reset pin, so each flop without a reset ties it high. Groups of
# eight share a buffer behind one tie cell, since the layout gives each tie load its own cell.
set_tie_cells -group 8

# REGISTERS
# Registers keep their names and polarity so that the sign-off structure check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top vtt -include rtl {*}$rtl_files
# The constraints source the sign-off procedures for their port budgets and read the period from design.json
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# Kit cells that the RTL places on clock paths stay as written, an always-open one included
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/vtt.v
