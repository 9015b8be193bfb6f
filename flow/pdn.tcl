# SUPPLY NETS
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Supply enters at five taps a rail, so the current spreads along the TopMetal1 straps
# and across the Metal5 ones. At 2.2 and 1.6 um they dropped 3.3% of VDD, and at 10 and
# 4.8 um 1.15%. The stacks from the rails up to TopMetal1 keep to eight cuts across,
# because full-width stacks closed Metal2 to Metal5 under the straps to signals.
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# SRAM GRID
# The macro's supply pins run upright on Metal4. VDD! covers only the bottom 39 um and
# VDDARRAY! the rest, so straps every 12.6 um meet both in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.2 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# METAL5 STRAPS
# The channel repair fails while the core grid holds Metal5 straps parallel to the
# rails, so they go onto the finished grid in a second pass, which the flow builds
# after this script. Its TopMetal1 straps lie on those of the first and add no
# shapes. Over the SRAMs its Metal5 straps run between those of the SRAM grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 4.8 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid straps -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
