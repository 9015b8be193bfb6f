# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block at 120 MHz with ten 512x64 single-port
SRAMs. After each arm or rover move the host writes a predicted affine pose
and the template's inverse Hessians over AXI4-Lite, then streams a 96x96
image window. The block builds a three-level pyramid, finds the coarse match
by NCC search, refines the pose by inverse-compositional Lucas-Kanade in two
lanes, and sends an 11-word result record with an interrupt. Scan shift is
staggered over four clock groups.

**Status: signed off.** The RTL is frozen at commit 7ec19ea
(LANES = 2, outline and supply taps in the specification's RTL freeze
section). The whole sign-off of the layout built by the scripts of commit
bc5c5b0 passed all 29 checks that apply, in every mode at both corners, and
the project's own layout checks passed on the same layout, the scan shift
simulation of the routed netlist among them. `make signoff` from a clean
checkout of commit f8ce010 rebuilt the same layout (identical DEF) and gave
`SIGNOFF PASS vtt: 30 passed`, the record check included, and every project
check passed, in 68 minutes.

![Routed layout](doc/vtt_layout.png)

The routed layout: lane 0's five SRAMs on the west edge and lane 1's on the
east, pins facing into 100 um channels, the spine between the columns and
the north strip above, TopMetal1 straps over the whole core.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Figures
marked R11 come from the whole sign-off run and the layout checks on the
layout built by the scripts of commit bc5c5b0 from the RTL of commit 7ec19ea
(runs/r11_sram_back_gap.rst); sign-off's figures are in runs/signoff.csv.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | bench `+test=workload`, sign-off goal passes |
| func setup, slow corner | slack >= 0 at 8.333 ns | +0.313 ns | R11 |
| hold, fast corner, every mode | slack >= 0 | +0.073 ns (slow corner +0.223 ns) | R11 |
| shift and capture setup | slack >= 0 at 10 and 40 ns | +1.102 and +18.344 ns; shift drops setup from `cfg_` inputs to scan-flop `D` pins (doc/constraints.rst) | R11 |
| uncertainty, derates, port budgets | 0.25 / 0.05 ns, 5% OCV, pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | sign-off `sdc`, `constrained`, `exceptions` pass; port skew 0.151 ns | R11 |
| clock insertion delay | at most 3.0 ns | 2.399 ns slow, 1.078 ns fast, worst over all modes | R11, `make check-clock` |
| clock skew | at most 0.6 ns | 0.326 ns slow, 0.207 ns fast, worst over all modes, SRAM clock pins included | R11, `make check-clock` |
| clock-path slew | limited only if the SDC sets it | the SDC sets no clock-path limit; sign-off `clocks` passes its own (69.8 ps at typical, 150 ps allowed) | R11 |
| hold buffers | under 8% of cell area | 8,796 um2 (808 cells), 0.73% | R11, `make check-hold-area` |
| static IR drop per rail, workload | 2% at 1.25x power (1.6% at 1x) | 1.186% VDD, 1.012% VSS at 125.3 mW | R11 |
| static IR drop per rail, shift | 2% at 1.25x power (1.6% at 1x) | 0.454% VDD, 0.365% VSS at 37.4 mW | R11, shift power case |
| chain lengths | within 2% | 544 to 545 flops, 16 chains, 4 a group, each group across the die | R11, `make check-chains` |
| scan shift simulation | every chain loads and unloads on the final netlist | 17,436 bits, no mismatch, with SDF at both corners and random functional inputs | R11, `make scan-sim-final` |
| four-state check | no control output unknown after reset | passes | R10, `make xcheck` |
| DRC, LVS | no violation | 0 markers of 862 rules; LVS passes | R11 |
| starting utilization | 52% at 1.6:1 | 52.0% on the frozen core of 2,418.72 x 1,512.00 um (51.5% by the floorplan check on the floorplan database) | R11, `make check-floorplan` |
| placed instances | about 32,000 (estimate) | 79,055 placed cells in the routed layout; 66,160 (LANES = 2) and 79,201 (LANES = 3) in the trial | R11, R04 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 100% and 90% | R11 |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches | R11 |

## What is open

- The design is about two and a half times the estimate of 32,000 placed
  instances (79,055 placed cells), and its cells cover 1.20 mm2 against the
  plan's 0.70 mm2. LANES = 3 was larger still (R04).
- Two mutants of the 20 control mutants survive; neither changes a port,
  and tb/README.rst gives the reasoning and the proof.
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are. The
  capture edge's charge in the integration notes is scaled from the shift
  power case, not simulated.
- Sign-off's `rtl` check passes with a note that 789 of 29,090 compare
  points rest on 20,000 random cycles rather than a proof. The project's own
  equivalence proof of the synthesized netlist against the RTL closes.

## Layout of the repository

| folder | content |
| --- | --- |
| doc/ | specification (spec.rst), interface, unit interfaces, constraints, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level testbench |
| tests/ | generated cases, unit benches |
| constraints/ | SDC of the three modes and the flow |
| flow/ | floorplan, pins, power grid, scan, placement, clock, routing and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Verilator, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in tools/README.rst.

## Test command

    make ci

This runs sign-off's lock, design, bench, coverage and mutants checks, the
flow through global placement with its checks and equivalence proofs,
detailed placement with the floorplan check, the scan chain check and the
scan shift simulation, and the early sign-off run on the placed design.
`.ci/run` installs what is missing and calls it.

Outside CI, `make signoff` rebuilds the layout to GDS and runs the whole
sign-off, its shift power case and the project's own layout checks, and
`make handoff` writes and checks the hand-off views (GDS, netlist, LEF
abstract, Liberty for each mode and corner, SPEF, SDC, chain order and taps)
in build/vtt/handoff/.
