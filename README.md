# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block at 120 MHz with ten 512x64 single-port
SRAMs. After each arm or rover move the host writes a predicted affine pose
and the template's inverse Hessians over AXI4-Lite, then streams a 96x96
image window. The block builds a three-level pyramid, finds the coarse match
by NCC search, refines the pose by inverse-compositional Lucas-Kanade in two
lanes, and sends an 11-word result record with an interrupt. Scan shift is
staggered over four clock groups.

**Status: signed off.** The RTL was frozen at commit 7ec19ea (LANES = 2,
outline and supply taps in the specification's RTL freeze section), and one
change came after freeze: an iteration converges only with at least a
quarter of its level's samples used (design review row S5, commit cb49ac7).
`make signoff` from a clean checkout of commit d1ef959 rebuilt the layout
and gave `SIGNOFF PASS vtt: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` in 59 minutes, with the die area goal met and the
record written, and every project check passed: the shift power case, the
clock, scan enable, hold-buffer, GDS, tap, floorplan and chain checks, the
four-state check, the routed scan shift and capture simulations, the
equivalence proofs to the placed and routed netlists and the hand-off views
(run R12, runs/r12_closure.rst).

![Routed layout](doc/vtt_layout.png)

The routed layout: lane 0's five SRAMs on the west edge and lane 1's on the
east, pins facing into 100 um channels (115 um between window banks 2 and
3), the spine between the columns and the north strip above, TopMetal1
straps over the whole core.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Figures
marked R12 come from the clean-checkout `make signoff` of commit d1ef959
(runs/r12_closure.rst); sign-off's figures are in runs/signoff.csv.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | R12, bench `+test=workload`, sign-off goal |
| die area | at most 3,742,901 um2 (the frozen outline) | 3,742,900 um2, 2,438.88 x 1,534.68 um | R12, sign-off goal |
| func setup, slow corner | slack >= 0 at 8.333 ns | +0.564 ns | R12 |
| hold, fast corner | slack >= 0 in every mode | +0.113 ns func, +0.125 ns shift and capture (slow corner +0.300 ns) | R12 |
| shift and capture setup | slack >= 0 at 10 and 40 ns | +1.317 and +18.414 ns; shift drops setup from `cfg_` inputs to scan-flop `D` pins (doc/constraints.rst) | R12 |
| uncertainty, derates, port budgets | 0.25 / 0.05 ns, 5% OCV, pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | sign-off `sdc`, `constrained`, `exceptions` pass; port skew 0.083 ns | R12 |
| clock insertion delay | at most 3.0 ns | 2.371 ns slow, 1.060 ns fast, worst over all modes | R12, `make check-clock` |
| clock skew | at most 0.6 ns | 0.165 ns slow, 0.160 ns fast, worst over all modes, SRAM clock pins included | R12, `make check-clock` |
| clock-path slew | limited only if the SDC sets it | the SDC sets no clock-path limit; sign-off `clocks` passes its own (71.3 ps at typical, 150 ps allowed) | R12 |
| hold buffers | under 8% of cell area | 10,152 um2 (957 cells), 0.82% | R12, `make check-hold-area` |
| static IR drop per rail, workload | 2% at 1.25x power (1.6% at 1x) | 1.201% VDD, 1.023% VSS at 125.5 mW | R12 |
| static IR drop per rail, shift | 2% at 1.25x power (1.6% at 1x) | 0.463% VDD, 0.369% VSS at 37.3 mW | R12, shift power case |
| chain lengths | within 2% | 544 to 545 flops, 16 chains, 4 a group, each group across the die | R12, `make check-chains` |
| scan shift simulation | every chain loads and unloads on the final netlist | 17,436 bits, no mismatch, with SDF at both corners and random functional inputs | R12, `make scan-sim-final` |
| scan enable changes | edges around a change at least 9 ns apart (integration notes) | tree 2.176 ns slow, capture timing needs 8.115 ns; capture of 8,078 bits with 9 ns after the capture edge matches at both corners, 7.0 ns gives 2,138 mismatches | R12, `make check-scan-en`, `scan-sim-final`, `scan-sim-se-short` |
| four-state check | no control output unknown after reset | passes | R12, `make xcheck` |
| DRC, LVS | no violation | 0 markers; LVS passes | R12 |
| global routing | no overflow before detailed routing | 4 tracks over the adjusted capacity, each with free tracks left, at the corners of one channel mouth (reasons in the run record); router 0 violations | R12 |
| starting utilization | 52% at 1.6:1 | 52.0% on the frozen core of 2,418.72 x 1,512.00 um (51.6% by the floorplan check on the floorplan database) | R12, `make check-floorplan` |
| placed instances | about 32,000 (estimate) | 82,072 placed cells in the routed layout; 66,160 (LANES = 2) and 79,201 (LANES = 3) in the trial | R12, R04 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; the three survivors (14, 90, 105) are proved unable to change a port with `scan_en` at 0 (`make proof-mutants`, tb/README.rst) | R12 |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches | R12 |

## What is open

- The design is about two and a half times the estimate of 32,000 placed
  instances (82,072 placed cells), and its cells cover 1.24 mm2 against the
  plan's 0.70 mm2. LANES = 3 was larger still (R04).
- Global routing ends 4 tracks over the adjusted capacity (not 0), each on a
  gcell edge with free tracks left, where the gcell column straddles the
  edge of lane 0's window banks 2 and 3. Detailed routing and DRC are clean.
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are. The
  capture edge's charge in the integration notes is scaled from the shift
  power case, not simulated.
- Sign-off's `rtl` check passes with a note that 809 of 29,090 compare
  points rest on 20,000 random cycles rather than a proof. The project's own
  equivalence proofs of the synthesized, placed and routed netlists close.

## Layout of the repository

| folder | content |
| --- | --- |
| doc/ | specification (spec.rst), interface, unit interfaces, constraints, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level testbench |
| tests/ | generated cases, unit benches, scan shift and capture benches, mutant proofs |
| constraints/ | SDC of the three modes and the flow |
| flow/ | floorplan, pins, power grid, scan, placement, clock, routing and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Verilator, KLayout, SymbiYosys, and the IHP SG13G2 kit in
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
sign-off (recording its figures in runs/signoff.csv), its shift power case
and the project's own layout checks, the equivalence proofs of the placed
and routed netlists among them. `make proof-mutants` runs the proofs of the
surviving mutants (SymbiYosys for 90 and 105), and
`make handoff` writes and checks the hand-off views (GDS, netlist, LEF
abstract, Liberty for each mode and corner, SPEF, SDC, chain order and taps)
in build/vtt/handoff/.
