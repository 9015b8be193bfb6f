include = "signoff/vtt.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by 2 outside the block and comes in on its own port, so the SDC declares it as a clock
# of its own in phase with clk_core, and the crossings between them are timed.
related_clocks = [["clk_core", "clk_cfg"]]

# The shift power case: -D power_mode=shift -D "power_run=test=shift,seed=2 +period_ns=10"
# -D power_from=shift_start_ns -D power_to=shift_end_ns
[vars]
power_mode = "func"
power_run = "test=workload,seed=1"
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
