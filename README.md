# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block at 120 MHz with ten 512x64 single-port
SRAMs. After each arm or rover move the host writes a predicted affine pose
and the template's inverse Hessians over AXI4-Lite, then streams a 96x96
image window. The block builds a three-level pyramid, finds the coarse match
by NCC search, refines the pose by inverse-compositional Lucas-Kanade in two
lanes, and sends an 11-word result record with an interrupt. Scan shift is
staggered over four clock groups.

**Status: not signed off.** The design is routed to GDS and has had two
whole sign-off runs. The second (R09), on the committed power grid, passed 26
checks and failed on shift setup, one DRC rule and the record. RTL freeze has
not been declared.

![Routed layout](doc/vtt_layout.png)

The routed layout: lane 0's five SRAMs on the west edge and lane 1's on the
east, pins facing into 100 um channels, the spine between the columns and
the north strip above, TopMetal1 straps over the whole core.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Figures
marked R09 come from the whole sign-off run on the layout built by the
scripts of commit 0dcf5e9 (10 um TopMetal1 and 4.8 um Metal5 straps); R08 is
the run before, on 2.2 and 1.6 um straps. Placement figures come from R03 and
R05, bench figures from commit 0dcf5e9.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | bench `+test=workload`, sign-off goal passes |
| func setup, slow corner | slack >= 0 at 8.333 ns | +0.152 ns | R09 |
| func hold, fast corner | slack >= 0 | +0.087 ns (slow corner +0.326 ns) | R09 |
| shift setup, slow corner | slack >= 0 at 10 ns | -2.962 ns, on `cfg_` inputs | R09, pending |
| shift hold, capture setup | slack >= 0 | +0.108 ns fast, +17.60 ns | R09 |
| uncertainty, derates, port budgets | 0.25 / 0.05 ns, 5% OCV, pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | sign-off `sdc`, `constrained`, `exceptions` pass | R09 |
| clock insertion delay | at most 3.0 ns | 2.188 ns slow, 0.973 ns fast, worst over all modes | R09, `make check-clock` |
| clock skew | at most 0.6 ns | 0.270 ns slow, 0.168 ns fast, worst over all modes | R09, `make check-clock` |
| hold buffers | under 8% of cell area | 8,760 um2 (819 cells), 0.73% | R09, `make check-hold-area` |
| static IR drop per rail, workload | 2% at 1.25x power (1.6% at 1x) | 1.16% (13.9 mV) at 121.3 mW; 3.32% on the R08 grid | R09 |
| static IR drop, shift | 1.6% at 1x | not run yet | |
| chain lengths | within 2% | 544 to 545 flops, 16 chains, 4 a group | R05, `make check-chains` |
| scan shift simulation | every chain loads and unloads | passes on the placed netlist; not yet on the final one | R05, `make scan-sim` |
| DRC, LVS | no violation | LVS passes; DRC fails NW.b1 with 1,040 markers, all inside the SRAM footprints (a `tool:` row; `make check-gds` stands in) | R09, pending |
| starting utilization | 52% at 1.6:1 | 51.5%, core 2,419.2 x 1,512.0 um | R05 |
| placed instances | about 32,000 (estimate) | 66,160 (LANES = 2), 79,201 (LANES = 3) | R04 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | R09 |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches | R09 |

## What is open

- Shift setup on the `cfg_` inputs, DRC rule NW.b1 and the sign-off
  record, all in signoff/pending with their figures. The shift misses come
  from about 2.6 ns of hold cells that func hold at the fast corner needs on
  the same paths, so the constraints of shift need a decision, not a layout
  change.
- The shift IR case, the scan shift simulation on the final netlist, and
  RTL freeze.
- The scan groups: lanes stay on the group gates the RTL gives them, so
  groups 1 and 3 do not reach the west of the die (R05).
- The design is about twice the size of the estimate: 1.20 mm2 of cells, so
  the 52% rule gives a larger core than the plan's 2,130 x 1,330 um.
- The two surviving mutants change nothing at the ports; tb/README.rst
  gives the reasoning and the proof.

## Layout of the repository

| folder | content |
| --- | --- |
| doc/ | specification (spec.rst), interface, unit interfaces, constraints, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level testbench |
| tests/ | generated cases, unit benches |
| constraints/ | SDC of the three modes and the flow |
| flow/ | floorplan, pins, power grid, scan, placement hooks |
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
`make signoff` rebuilds the layout to GDS and runs the whole sign-off with
the project's own checks; it runs outside CI. `.ci/run` installs what is missing and calls it.
