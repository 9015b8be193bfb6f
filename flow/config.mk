export DESIGN_NAME = vtt
export DESIGN_NICKNAME = vtt
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
export FLOW_SCRIPTS

# NETLIST AND CONSTRAINTS
# VTT_NETLIST and VTT_SDC come from the project's Makefile.
export SYNTH_NETLIST_FILES = $(VTT_NETLIST)
export SDC_FILE = $(VTT_SDC)
export VERILOG_FILES = $(VTT_NETLIST)

# LIBRARIES
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*

# FLOORPLAN
# The outline comes from the netlist in the floorplan hook, so neither DIE_AREA nor
# CORE_UTILIZATION is set here.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Synthesis buffers go before placement, and no timing repair runs on a netlist without places
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_taps.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(VTT_SCAN_CHAINS)
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_DENSITY = 0.64
# The placer's routability pass swells cells until the routes it estimates reach this
# share of capacity. At its default of 1.0 it stopped with the top 1% of the die at 1.16
# of that, and global routing ended 60 gcell edges over by 83 tracks, most of them where
# the register file crowded the strip above lane 1's column. At 0.9 it ended 42 by 57
# on the same netlist (run R19).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# Timing-driven placement weights nets only, and keeps none of its trial repairs
export GPL_KEEP_OVERFLOW = 0
# scan_en gets a buffer tree by location before any repair, then the spare clusters go
# in at their grid points for the detailed placer to legalize
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
# Repair keeps a margin on the estimated wires, which take sign-off's corner spread of the
# extraction (parasitics.tcl). The timing ECO after detailed routing closes the rest, to its
# own margins, so the setup margin before routing buys only area: 0.25 ns gave 3,800 um2
# more cells than 0.15 (run R16).
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.15
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# CLOCK TREE
# The pre hook ties the SRAMs' constant pins in place and builds the clock trunks and the
# hub. The tree builder grows the rest at IHP's fanout limit of 8. Its own skew estimate
# came out 0.1 to 0.2 ns under the extracted one, so -max_skew is 0.15 ns against the
# planned 0.4. Size 1 and 2 cells drove the cfg branch's long leaf wires, which came out
# 0.13 ns later routed than estimated (run R17), so the tree is built from size 4 up.
# Timing is repaired in the post hook, after the constraints are read again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# ROUTING
# Decap cells break Metal1 spacing (M1.b) in IHP's rules, so only fill cells are placed.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# The timing ECO repairs each sign-off mode on the extracted wires and routes the touched nets
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
