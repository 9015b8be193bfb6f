include = "signoff/vtt.limits.toml"
design = "eco/eco2/design.json"

# clk_cfg is clk_core divided by 2 outside the block and comes in on its own port, so the SDC declares it as a clock
# of its own in phase with clk_core, and the crossings between them are timed.
related_clocks = [["clk_core", "clk_cfg"]]

# Release 1.2: ECO 2, a metal-only change on release 1.1's routed database and its spare
# cells. The design is the copy of the RTL and bench with ECO 1's and ECO 2's patches, and
# files.synth is release 1.1's patched synthesized netlist with the same spare-cell terms as
# the layout. -D layout_def=build/eco2/layout/2_route.def points the frozen check at the
# first patched DEF.
#
# The shift power case: -D power_mode=shift -D "power_run=test=shift,seed=2 +period_ns=10"
# -D power_from=shift_start_ns -D power_to=shift_end_ns. The capture edge: -D power_mode=capture
# -D "power_run=test=shift,seed=2 +period_ns=40" -D power_from=capture_start_ns -D power_to=capture_end_ns
[vars]
power_mode = "func"
power_run = "test=workload,seed=1"
power_from = "level0_start_ns"
power_to = "level0_end_ns"
layout_def = "build/eco2/final/vtt.def"

[files]
synth = "build/eco2/synth-patched/vtt.v"
def = "$layout_def"
gds = "build/eco2/final/vtt.gds"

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
# Release 1.1's base layers stay: every cell in its place, fillers and spares included, so
# only metal and via masks change. The clock tree keeps its cells and places; the two spare
# flops that become registers join clk_cfg leaves as new sinks, which the patch stage writes
# to build/eco2/layout/clock_changes.txt.
[frozen]
start = "build/eco1/final/vtt.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c63_dfrbp_0", "spare_c63_dfrbp_1"]
reason = "the two spare flops that hold NOT_CONVERGED and its enable become clk_cfg sinks on leaves that had room"

# ECO TARGETS
# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router also moves neighbouring nets, so the bound on rerouted nets is the frozen
# check's own figure on the first patched DEF (build/eco2/layout/2_route.def): 88 nets,
# against the 59 that the patch stage touched.
[[goal]]
figure = "nets_rerouted"
max = 88

# FAULTS
# Release 1.1's faults, planted in copies of ECO 2's build, with the checks pointed at it by
# the eco2- targets of the make files. Release 1.0's four-state fault patches lines that
# ECO 2 changes, so ECO 2 has its own, planted in its patched copy, and one more for the
# mask comparison.
[[fault]]
name = "scan_shift_repeated_bit"
build = "python3 tests/cases/faults/scan_link.py build/eco2/scan/sim-final/vtt.v build/eco1/layout/chains.txt --chain 5 --at 200 --repeat"
command = "make eco2-scan-sim-final"
says = "FAIL scan shift of"
needs = ["build/eco2/final/vtt.v", "build/eco2/scan/sim-final/vtt.v", "build/eco2/scan/sim-final/vtt.def",
  "build/eco2/scan/sim-final/*.sdf", "build/eco2/scan/sim-final/parasitics/*.spef"]
release = true

[[fault]]
name = "sram_enabled_in_shift"
build = "python3 tests/cases/faults/sram_enable.py build/eco2/scan/sim-final/vtt.v 'g_lane[1].u_lane.g_bank[2].u_sram.u_mem'"
command = "make eco2-scan-sim-final"
says = "BENCH FAIL SRAM enable in shift"
needs = ["build/eco2/final/vtt.v", "build/eco2/scan/sim-final/vtt.v", "build/eco2/scan/sim-final/vtt.def",
  "build/eco2/scan/sim-final/*.sdf", "build/eco2/scan/sim-final/parasitics/*.spef"]
release = true

[[fault]]
name = "chain_cut_short"
build = "python3 tests/cases/faults/scan_link.py build/eco2/final/vtt.v build/eco1/layout/chains.txt --chain 6 --at 100 --cut 30"
command = "make eco2-check-chains"
says = "FAIL chain lengths"
needs = ["build/eco2/final/vtt.v"]
release = true

[[fault]]
name = "clock_trunk_thin_wire"
build = "python3 tests/cases/faults/spef_fault.py build/eco2/final/parasitics/nominal.spef --net clk_core_trunk_1 --res 40 --cap 4"
command = "make eco2-check-clock"
says = "FAIL func slow: insertion delay"
needs = ["build/eco2/final/parasitics/*.spef"]
release = true

[[fault]]
name = "hold_cells_over_limit"
build = "python3 tests/cases/faults/def_fault.py build/eco2/final/vtt.def hold 9000"
command = "make eco2-check-hold-area"
says = "FAIL hold-buffer area"
release = true

[[fault]]
name = "supply_tap_moved"
build = "python3 tests/cases/faults/def_fault.py build/eco2/final/vtt.def tap VDD 1 40"
command = "make eco2-check-taps"
says = "FAIL VDD north tap centred"
release = true

[[fault]]
name = "sram_flipped"
build = "python3 tests/cases/faults/def_fault.py build/vtt/place/vtt.def orient 'g_lane[0].u_lane.g_bank[0].u_sram.u_mem' N"
command = "make eco2-check-floorplan"
says = "FAIL west slot 1"
needs = ["build/vtt/floorplan/vtt.def", "build/vtt/place/vtt.def"]
release = true

[[fault]]
patch = "tests/cases/faults/routing_layer.patch"
command = "make eco2-check-floorplan"
says = "FAIL flow routes signals"
release = true

[[fault]]
patch = "tests/cases/faults/irq_no_reset_eco2.patch"
command = "make eco2-xcheck"
says = "FAIL xcheck"
release = true

[[fault]]
name = "topmetal2_strap"
build = "${PYTHON_EXE:-python3} tests/cases/faults/gds_topmetal2.py build/eco2/final/vtt.gds vtt"
command = "make eco2-check-gds"
says = "FAIL 1 shapes on TopMetal2"
release = true

[[fault]]
name = "filler_moved"
build = "${PYTHON_EXE:-python3} tests/cases/faults/gds_move_cell.py build/eco2/final/vtt.gds vtt 'sg13g2_fill_*'"
command = "make eco2-masks"
says = "masks: FAIL, layers other than metal and via changed"
needs = ["build/eco1/final/vtt.gds"]
release = true
