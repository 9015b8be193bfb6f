include = "signoff/vtt.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by 2 outside the block and comes in on its own port, so the SDC declares it as a clock
# of its own in phase with clk_core, and the crossings between them are timed.
related_clocks = [["clk_core", "clk_cfg"]]

# The shift power case: -D power_mode=shift -D "power_run=test=shift,seed=2,cases=cases +period_ns=10"
# -D power_from=shift_start_ns -D power_to=shift_end_ns. The capture edge: -D power_mode=capture
# -D "power_run=test=shift,seed=2,cases=cases +period_ns=40" -D power_from=capture_start_ns -D power_to=capture_end_ns
[vars]
power_mode = "func"
power_run = "test=workload,seed=1,cases=cases"
power_from = "level0_start_ns"
power_to = "level0_end_ns"

[files]
synth = "build/vtt/synth/vtt.v"
def = "build/vtt/final/vtt.def"
gds = "build/vtt/final/vtt.gds"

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

# FAULTS
# Each of the project's own checks that the requirements name is shown failing once at a release, on a copy of the
# routed build with one real bad input planted. The chain and scan faults edit a netlist, the layout faults a DEF,
# the extracted parasitics or the GDS, and patches change the flow's settings and the RTL.

# Flop 201 of chain 5 takes flop 200's scan input, so one bit is shifted twice
[[fault]]
name = "scan_shift_repeated_bit"
build = "python3 tests/cases/faults/scan_link.py build/scan/sim-final/vtt.v build/vtt/scan/chains.txt --chain 5 --at 200 --repeat"
command = "make scan-sim-final"
says = "FAIL scan shift of"
needs = ["build/vtt/final/vtt.v", "build/scan/sim-final/vtt.v", "build/scan/sim-final/vtt.def", "build/scan/sim-final/*.sdf",
  "build/scan/sim-final/parasitics/*.spef"]
release = true

# A window SRAM of lane 1 with its enable tied high, so it is enabled in shift
[[fault]]
name = "sram_enabled_in_shift"
build = "python3 tests/cases/faults/sram_enable.py build/scan/sim-final/vtt.v 'g_lane[1].u_lane.g_bank[2].u_sram.u_mem'"
command = "make scan-sim-final"
says = "BENCH FAIL SRAM enable in shift"
needs = ["build/vtt/final/vtt.v", "build/scan/sim-final/vtt.v", "build/scan/sim-final/vtt.def", "build/scan/sim-final/*.sdf",
  "build/scan/sim-final/parasitics/*.spef"]
release = true

# Thirty flops of chain 6 cut out after its hundredth, closed on themselves
[[fault]]
name = "chain_cut_short"
build = "python3 tests/cases/faults/scan_link.py build/vtt/final/vtt.v build/vtt/scan/chains.txt --chain 6 --at 100 --cut 30"
command = "make check-chains CHAINS_STAGE=final"
says = "FAIL chain lengths"
needs = ["build/vtt/final/vtt.v"]
release = true

# The trunk's second segment with forty times its resistance and four times its capacitance, as a trunk
# routed on thin metal with a detour would have
[[fault]]
name = "clock_trunk_thin_wire"
build = "python3 tests/cases/faults/spef_fault.py build/vtt/final/parasitics/nominal.spef --net clk_core_trunk_1 --res 40 --cap 4"
command = "make check-clock"
says = "FAIL func slow: insertion delay"
needs = ["build/vtt/final/parasitics/*.spef"]
release = true

# 9,000 delay cells named as hold repair names them
[[fault]]
name = "hold_cells_over_limit"
build = "python3 tests/cases/faults/def_fault.py build/vtt/final/vtt.def hold 9000"
command = "make check-hold-area"
says = "FAIL hold-buffer area"
release = true

# The centre north VDD tap moved 40 um east of its frozen place
[[fault]]
name = "supply_tap_moved"
build = "python3 tests/cases/faults/def_fault.py build/vtt/final/vtt.def tap VDD 1 40"
command = "make check-taps"
says = "FAIL VDD north tap centred"
release = true

# Lane 0's first window SRAM turned from FS to N in the placed DEF
[[fault]]
name = "sram_flipped"
build = "python3 tests/cases/faults/def_fault.py build/vtt/place/vtt.def orient 'g_lane[0].u_lane.g_bank[0].u_sram.u_mem' N"
command = "make check-floorplan"
says = "FAIL west slot 1"
needs = ["build/vtt/floorplan/vtt.def", "build/vtt/place/vtt.def"]
release = true

# Signals routed up to TopMetal1, which carries the supply grid
[[fault]]
patch = "tests/cases/faults/routing_layer.patch"
command = "make check-floorplan"
says = "FAIL flow routes signals"
release = true

# Interrupt status and enable registers without their reset
[[fault]]
patch = "tests/cases/faults/irq_no_reset.patch"
command = "make xcheck"
says = "FAIL xcheck"
release = true

# A TopMetal2 strap over the middle of the die
[[fault]]
name = "topmetal2_strap"
build = "${PYTHON_EXE:-python3} tests/cases/faults/gds_topmetal2.py build/vtt/final/vtt.gds vtt"
command = "make check-gds"
says = "FAIL 1 shapes on TopMetal2"
release = true

# The lockstep comparison with release 2.0's RTL, seen failing on a planted difference in one
# record bit, over one bench run that reaches it
[[fault]]
patch = "tests/cases/faults/lockstep_difference.patch"
command = "make lockstep-bench-edges"
says = "BENCH FAIL lockstep"
release = true

# Spare cluster 41, at the west end of the north strip, taken out with its tie net. The registers it
# served are then up to 204 um from a cluster.
[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/cases/faults/def_fault.py build/vtt/final/vtt.def spares 41"
command = "make check-spares"
says = "FAIL registers within 120 um of a cluster centre"
release = true

# The lanes' held bits without their clear while the lane is idle. The bench target prints only the
# bench's own failures, so the assertion's line is taken from the run's log.
[[fault]]
patch = "tests/cases/faults/held_word_no_clear.patch"
command = "make bench-tracking || { grep -m 1 a_held_word build/bench/tracking.log; false; }"
says = "a_held_word: 'assert' failed"
release = true

# The sequencer's field gate without the update_start term of its enable, carried into the gating
# step's tree for the proof against release 1.2's RTL
[[fault]]
patch = "tests/cases/faults/gating_enable_term.patch"
command = "make equiv-gating GATING_CARRY_EDITS=1"
says = "Verdict: NOT-EQUIVALENT"
release = true

# RELEASE 3.0 TARGETS
# The 133 MHz grade: clk_core at 7.5 ns and clk_cfg, still clk_core divided by 2 at chip level, at 15 ns,
# both set in design.json
[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "period_clk_cfg_ns"
max = 15.0

# Power of the level-0 workload at 133 MHz, against release 2.0's 43.7 mW at 120 MHz (48.6 mW scaled)
[[goal]]
figure = "power_mw"
max = 56

[[goal]]
figure = "cell_area_um2"
max = 1170000

# Release 2.0's outline: a die of 2,359.20 x 1,485.54 um, from 52% starting utilization at 1.6:1 on
# its netlist (specification, RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 3504687

# RELEASE 2.0'S FOOTPRINT
# Release 3.0 is a drop-in for release 2.0's die and pins. The start is release 2.0's final DEF as
# make releases rebuilds it from its commit; the supply taps are held by make check-taps.
[frozen]
start = "build/releases/2.0/build/vtt/final/vtt.def"
keep = ["pins", "pin_order", "outline"]
