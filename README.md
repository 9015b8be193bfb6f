# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block at 120 MHz with ten 512x64 single-port
SRAMs. After each arm or rover move the host writes a predicted affine pose
and the template's inverse Hessians over AXI4-Lite, then streams a 96x96
image window. The block builds a three-level pyramid, finds the coarse match
by NCC search, refines the pose by inverse-compositional Lucas-Kanade in two
lanes, and sends an 11-word result record with an interrupt. Scan shift is
staggered over four clock groups.

![Floorplan](doc/vtt_floorplan.png)

The floorplan as routed: lane 0's five SRAMs on the west edge and lane 1's
on the east, the template bank (T) at the south and window banks W0 to W3
above it, pins facing into 100 um channels (115 um between W2 and W3). The
cells between the columns and in the north strip are coloured by unit. Pins
are marked on the die edge by interface, with the five TopMetal1 supply taps
of each rail. The routed picture with wires and straps is
doc/vtt_layout.png, and `make doc/vtt_floorplan.png` draws this one.

**Release 1.0: signed off.** Release 1.0 is commit c2589eb. `make signoff`
from a clean checkout of it rebuilt the layout, passed every own check and
the hand-off views' checks, and ran the sign-off as a release, with every
planted fault caught (run R13, runs/r13_release.rst):

    PASS  faults       9 of 9 items passed, 461 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt: 31 passed; not applicable: frozen, rebuilt, levels

The RTL was frozen at commit 7ec19ea (LANES = 2, outline and supply taps in
the specification's RTL freeze section), and one change came after freeze:
an iteration converges only with at least a quarter of its level's samples
used (design review row S5, commit cb49ac7). The layout is the one signed
off in run R12 (commit d1ef959), rebuilt to the same DEF.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Every
figure below comes from run R13, the clean-checkout `make signoff` of
commit c2589eb, unless the source names another run. Sign-off's figures are
in runs/signoff.csv.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | R13, bench `+test=workload`, sign-off goal |
| die area | at most 3,742,901 um2 (the frozen outline) | 3,742,900 um2, 2,438.88 x 1,534.68 um | R13, sign-off goal |
| func setup, slow corner | slack >= 0 at 8.333 ns | +0.564 ns | R13 |
| hold, fast corner | slack >= 0 in every mode | +0.113 ns func, +0.125 ns shift and capture (slow corner +0.300 ns) | R13 |
| shift and capture setup | slack >= 0 at 10 and 40 ns | +1.317 and +18.414 ns; shift drops setup from `cfg_` inputs to scan-flop `D` pins (doc/constraints.rst) | R13 |
| uncertainty, derates, port budgets | 0.25 / 0.05 ns, 5% OCV, pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | sign-off `sdc`, `constrained`, `exceptions` pass; port skew 0.083 ns | R13 |
| clock insertion delay | at most 3.0 ns | 2.371 ns slow, 1.060 ns fast, worst over all modes | R13, `make check-clock` |
| clock skew | at most 0.6 ns | 0.165 ns slow, 0.160 ns fast, worst over all modes, SRAM clock pins included | R13, `make check-clock` |
| clock-path slew | limited only if the SDC sets it | the SDC sets no clock-path limit; sign-off `clocks` passes its own (71.3 ps at typical, 150 ps allowed) | R13 |
| hold buffers | under 8% of cell area | 10,152 um2 (957 cells), 0.82% | R13, `make check-hold-area` |
| static IR drop per rail, workload | 2% at 1.25x power (1.6% at 1x) | 1.201% VDD, 1.023% VSS at 125.6 mW | R13 |
| static IR drop per rail, shift | 2% at 1.25x power (1.6% at 1x) | 0.463% VDD, 0.369% VSS at 37.3 mW | R13, shift power case |
| capture edge | the integration notes give its charge | 1.113 nJ over the 40 ns capture period (27.8 mW), 0.93 nC at 1.2 V, 3.0 shift edges; IR drop 0.323% VDD, 0.266% VSS | R13, capture power case |
| chain lengths | within 2% | 544 to 545 flops, 16 chains, 4 a group, each group across the die | R13, `make check-chains` |
| scan shift simulation | every chain loads and unloads on the final netlist | 17,436 bits, no mismatch, with SDF at both corners and random functional inputs | R13, `make scan-sim-final` |
| scan enable changes | edges around a change at least 9 ns apart (integration notes) | tree 2.176 ns slow, capture timing needs 8.115 ns; capture of 8,078 bits with 9 ns after the capture edge matches at both corners, 7.0 ns gives 2,138 mismatches | R13, `make check-scan-en`, `scan-sim-final`, `scan-sim-se-short` |
| four-state check | no control output unknown after reset | passes | R13, `make xcheck` |
| no TopMetal2, routing layers | nothing on TopMetal2, signals on Metal1 to Metal5 | 0 TopMetal2 shapes in the GDS; no wire above Metal5 | R13, `make check-gds`, `check-floorplan`, sign-off `routing` |
| supply taps | five TopMetal1 taps per rail, three north and two south, at the frozen places | 10 of 10 at their places, each the end of a strap | R13, `make check-taps` |
| DRC, LVS | no violation | 0 markers; LVS passes | R13 (the kit's extra rules in R12) |
| global routing | no overflow before detailed routing | 4 tracks over the adjusted capacity, each with free tracks left, at the corners of one channel mouth (reasons in the R12 record); router 0 violations | R13 |
| starting utilization | 52% at 1.6:1 | 52.0% on the frozen core of 2,418.72 x 1,512.00 um (51.6% by the floorplan check on the floorplan database) | R13, `make check-floorplan` |
| placed instances | about 32,000 (estimate) | 82,072 placed cells in the routed layout; 66,160 (LANES = 2) and 79,201 (LANES = 3) in the trial | R13, R04 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; the three survivors (14, 90, 105) are proved unable to change a port with `scan_en` at 0 (`make proof-mutants`, tb/README.rst) | R13, proofs R12 |
| coverage | 90% lines and branches | 99.6% lines, 99.5% branches | R13 |
| hand-off views | GDS, netlist with chain and group order, abstract, timing views per mode, SPEF, SDC, taps | all written from the routed database and checked against the layout; the views' port timing within 15 ps of flat timing (120 comparisons) | R13, `make handoff`, `handoff-boundary` |
| release faults | each own check fails once on a planted fault | 9 of 9 caught | R13, sign-off `faults` |

## What is open

- The design is about two and a half times the estimate of 32,000 placed
  instances (82,072 placed cells), and its cells cover 1.24 mm2 against the
  plan's 0.70 mm2. LANES = 3 was larger still (R04).
- Global routing ends 4 tracks over the adjusted capacity (not 0), each on a
  gcell edge with free tracks left, where the gcell column straddles the
  edge of lane 0's window banks 2 and 3. Detailed routing and DRC are clean.
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are, so the
  fast-corner figures of the views are estimates. Paths through an SRAM rest
  on the SRAM's own Liberty views.
- The timing views are up to 15 ps optimistic at input hold per interface,
  and up to 70 ps on single ports with long port wires (`pix_tdata[28]`);
  reset inputs must not be timed from them (integration notes, Timing
  views).
- Sign-off's `rtl` check passes with a note that 809 of 29,090 compare
  points rest on 20,000 random cycles rather than a proof. The project's own
  equivalence proofs of the synthesized, placed and routed netlists close.
- At a release sign-off's DRC leaves out the kit's extra rules on a design
  of this size; they ran and passed in R12. Metal density is not checked, and
  the block carries no metal fill.

## Hand-off

`make handoff` writes the views of the routed block to build/vtt/handoff/:
the GDS, the final netlist with its scan chains, the chain and group order
with each chain's clock and scan ports, the LEF abstract, Liberty timing
views of func, shift and capture at the slow and fast corners (one corner a
session), the SPEF of both corners, the SDC of each mode and the TopMetal1
tap positions. It reads each view back and holds it to the layout, and
`make handoff-boundary` times each view against flat timing. The
integration notes (doc/integration.rst) give the clocks, resets, scan
protocol, supply and the figures of the views.

## Layout of the repository

| folder | content |
| --- | --- |
| doc/ | specification (spec.rst), interface, unit interfaces, constraints, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | top-level testbench |
| tests/ | generated cases, the release faults, unit benches, scan shift and capture benches, mutant proofs |
| constraints/ | SDC of the three modes and the flow |
| flow/ | floorplan, pins, power grid, scan, placement, clock, routing and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Verilator, KLayout, SymbiYosys, Python with NumPy,
ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in tools/README.rst.

## Test command

    make ci

This runs sign-off's lock, design, bench, coverage and mutants checks, the
flow through global placement with its checks and equivalence proofs,
detailed placement with the floorplan check, the scan chain check and the
scan shift simulation, and the early sign-off run on the placed design.
`.ci/run` installs what is missing and calls it.

Outside CI, `make signoff` rebuilds the layout to GDS, runs the project's
own checks and the hand-off, then the whole sign-off as a release run, which
plants the release faults of signoff/vtt.toml, and its shift and capture
power cases. It took 48 minutes for R13. `make signoff SIGNOFF_RUN=--record`
runs the sign-off without the release bars and writes runs/signoff.csv anew.
`make proof-mutants` runs the proofs of the surviving mutants (SymbiYosys
for 90 and 105).
