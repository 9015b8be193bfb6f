# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block at 120 MHz with ten 512x64 single-port
SRAMs. After each arm or rover move the host writes a predicted affine pose
and the template's inverse Hessians over AXI4-Lite, then streams a 96x96
image window. The block builds a three-level pyramid, finds the coarse match
by NCC search, refines the pose by inverse-compositional Lucas-Kanade in two
lanes, and sends an 11-word result record with an interrupt. Scan shift is
staggered over four clock groups.

**Status: not signed off.** The design is placed; clock tree, routing, GDS
and the sign-off run are in progress. RTL freeze has not been declared.

![Placed layout](doc/vtt_place.png)

The placed layout (run R03): lane 0's five SRAMs on the west edge, lane 1's
on the east, the spine between them and the north strip above.

## Targets and results

Figures come from the runs in runs/ and from the bench on commit
8221f03 (the layout figures were reproduced there by `make ci` on a clean checkout). Only a `SIGNOFF PASS` of the sign-off command signs a target off;
no whole sign-off run has been made yet.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | bench `+test=workload` |
| func setup, slow corner | WNS >= 0 at 8.333 ns | +0.062 ns after placement, ideal clocks | R03 |
| hold, fast corner | WNS >= 0 | -0.431 ns after placement, no hold repair yet | R03 |
| setup and hold uncertainty | 0.25 / 0.05 ns, all modes | in the SDC of every mode; early check passes `sdc` | `make early` |
| port budgets | pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | in the SDC at the mean clock arrival; early check passes | `make early` |
| clock insertion delay | at most 3.0 ns | not built yet | |
| clock skew | at most 0.6 ns | not built yet | |
| hold buffers | under 8% of cell area | not built yet | |
| static IR drop per rail | 2% at 1.25x power (1.6% at 1x) | not run yet | |
| chain lengths | within 2% | chains not stitched yet | |
| starting utilization | 52% at 1.6:1 | 51.50%, core 2,430.24 x 1,519.56 um | R03 |
| placed instances | about 32,000 (estimate) | 66,160 (LANES = 2), 79,201 (LANES = 3) | R04 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |

## What is open

- Clock tree, routing, GDS, scan chain stitching, the scan shift simulation
  on the final netlist and the whole sign-off run (in signoff/pending where
  a check already knows the miss).
- The design is about twice the size of the estimate: 1.14 mm2 of cells, so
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
detailed placement with the floorplan check, and the early sign-off run on
the placed design. `.ci/run` installs what is missing and calls it.
