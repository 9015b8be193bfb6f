lassign $argv gates_file threads
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# REGISTERS
# Both sides are read alike, so that every register keeps its name and polarity and
# pairs with its namesake in the other one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Reads past the end of an array take a value fixed by the text, the same on both sides.
# Left free, each build may choose its own, and the proof would find them apart.
read_rtl -top vtt -undefined fixed {*}$rtl_files
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]

# GENERIC GATES
synthesize -dump blast=$gates_file -stop_after blast
