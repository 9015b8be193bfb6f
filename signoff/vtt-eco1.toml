include = "signoff/vtt.limits.toml"
design = "eco/design.json"

# clk_cfg is clk_core divided by 2 outside the block and comes in on its own port, so the SDC declares it as a clock
# of its own in phase with clk_core, and the crossings between them are timed.
related_clocks = [["clk_core", "clk_cfg"]]

# Release 1.1: ECO 1 on release 1.0's routed database. The design is the patched copy of the
# RTL and bench that make builds from eco/, and files.synth is release 1.0's synthesized
# netlist with the same cone patch as the layout. -D layout_def=build/eco1/layout/2_route.def
# points the frozen check at the first patched DEF.
#
# The shift power case: -D power_mode=shift -D "power_run=test=shift,seed=2 +period_ns=10"
# -D power_from=shift_start_ns -D power_to=shift_end_ns. The capture edge: -D power_mode=capture
# -D "power_run=test=shift,seed=2 +period_ns=40" -D power_from=capture_start_ns -D power_to=capture_end_ns
[vars]
power_mode = "func"
power_run = "test=workload,seed=1"
power_from = "level0_start_ns"
power_to = "level0_end_ns"
layout_def = "build/eco1/final/vtt.def"

[files]
synth = "build/eco1/synth-patched/vtt.v"
def = "$layout_def"
gds = "build/eco1/final/vtt.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vtt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtt.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vtt.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside pins, each released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses both synchronizers, so in test the reset ports reach every flop clear directly and the tester sets them"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between the core and cfg domains, on the scan path alone"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "AXI4-Lite protection bits are accepted and ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits select nothing"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of both response fields is always 0"

# POWER
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# FROZEN LAYOUT
# Every start cell keeps its place, and the pins, outline and clock tree stay as released.
# The ECO script writes the start cells that it removes (build/eco1/layout/removed.txt and
# timing_changed.txt), each listed here.
[frozen]
start = "build/vtt/final/vtt.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# The 45 gates and buffers of the four changed registers' old cones that nothing else reads, swept by
# the patch stage; the two new registers and the spare flops, which join the clock tree's
# sink list though the spares' clock pins are tied low
except = [
  "u_sequencer.few_samples$_DFFE_PP_", "u_sequencer.limit_reached$_DFFE_PP_", "spare_*",
  "_062392_", "_062393_", "_062498_", "_062509_", "_062512_", "_062517_", "_062872_", "_062873_", "_062928_",
  "_062929_", "_063875_", "_063876_", "_063956_", "_071056_", "_071057_", "_071274_", "_071406_", "_071407_",
  "_071408_", "_071596_", "_072552_", "_072553_", "_077882_", "_081813_", "_082069_", "_082070_", "_082074_",
  "_082075_", "_082878_", "_082879_", "_084815_", "_084816_", "_091798_", "_091799_", "_091800_", "_091801_",
  "_094492_", "_094532_", "_094533_", "_097706_", "_104215_", "rebuffer18262", "rebuffer25853",
  "rebuffer25854", "rebuffer9390"
]
reason = "a functional ECO: the old cones of the changed registers are swept, and new registers and spare cells are added"

# ECO TARGETS
# The frozen check's figures held to the ECO's own counts: the patch adds 88 cells of the
# changed cones, two tie cells, 1,468 spare cells and at most 18 buffers of the timing
# stage, and sweeps 45 cells of the old cones. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 1576

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# Release 1.0's faults, planted in copies of the patched block's build, with the checks
# pointed at it by the eco- targets of the Makefile, and one more for the rule that no SRAM
# is enabled in shift, which the patched scan bench asserts.
[[fault]]
name = "scan_shift_repeated_bit"
build = "python3 tests/cases/faults/scan_link.py build/eco1/scan/sim-final/vtt.v build/eco1/layout/chains.txt --chain 5 --at 200 --repeat"
command = "make eco-scan-sim-final"
says = "FAIL scan shift of"
needs = ["build/eco1/final/vtt.v", "build/eco1/scan/sim-final/vtt.v", "build/eco1/scan/sim-final/vtt.def",
  "build/eco1/scan/sim-final/*.sdf", "build/eco1/scan/sim-final/parasitics/*.spef"]
release = true

[[fault]]
name = "sram_enabled_in_shift"
build = "python3 tests/cases/faults/sram_enable.py build/eco1/scan/sim-final/vtt.v 'g_lane[1].u_lane.g_bank[2].u_sram.u_mem'"
command = "make eco-scan-sim-final"
says = "BENCH FAIL SRAM enable in shift"
needs = ["build/eco1/final/vtt.v", "build/eco1/scan/sim-final/vtt.v", "build/eco1/scan/sim-final/vtt.def",
  "build/eco1/scan/sim-final/*.sdf", "build/eco1/scan/sim-final/parasitics/*.spef"]
release = true

[[fault]]
name = "chain_cut_short"
build = "python3 tests/cases/faults/scan_link.py build/eco1/final/vtt.v build/eco1/layout/chains.txt --chain 6 --at 100 --cut 30"
command = "make eco-check-chains"
says = "FAIL chain lengths"
needs = ["build/eco1/final/vtt.v"]
release = true

[[fault]]
name = "clock_trunk_thin_wire"
build = "python3 tests/cases/faults/spef_fault.py build/eco1/final/parasitics/nominal.spef --net clk_core_trunk_1 --res 40 --cap 4"
command = "make eco-check-clock"
says = "FAIL func slow: insertion delay"
needs = ["build/eco1/final/parasitics/*.spef"]
release = true

[[fault]]
name = "hold_cells_over_limit"
build = "python3 tests/cases/faults/def_fault.py build/eco1/final/vtt.def hold 9000"
command = "make eco-check-hold-area"
says = "FAIL hold-buffer area"
release = true

[[fault]]
name = "supply_tap_moved"
build = "python3 tests/cases/faults/def_fault.py build/eco1/final/vtt.def tap VDD 1 40"
command = "make eco-check-taps"
says = "FAIL VDD north tap centred"
release = true

[[fault]]
name = "sram_flipped"
build = "python3 tests/cases/faults/def_fault.py build/vtt/place/vtt.def orient 'g_lane[0].u_lane.g_bank[0].u_sram.u_mem' N"
command = "make eco-check-floorplan"
says = "FAIL west slot 1"
needs = ["build/vtt/floorplan/vtt.def", "build/vtt/place/vtt.def"]
release = true

[[fault]]
patch = "tests/cases/faults/routing_layer.patch"
command = "make eco-check-floorplan"
says = "FAIL flow routes signals"
release = true

[[fault]]
patch = "tests/cases/faults/irq_no_reset.patch"
command = "make eco-xcheck"
says = "FAIL xcheck"
release = true

[[fault]]
name = "topmetal2_strap"
build = "${PYTHON_EXE:-python3} tests/cases/faults/gds_topmetal2.py build/eco1/final/vtt.gds vtt"
command = "make eco-check-gds"
says = "FAIL 1 shapes on TopMetal2"
release = true
