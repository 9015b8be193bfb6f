# Mudbank-VTT

Mudbank-VTT is the visual target tracker of the rover manipulation
processor: one flat IHP SG13G2 block with ten 512x64 single-port SRAMs, at
133.3 MHz since release 3.0 (releases up to 2.0 ran at 120 MHz). After each
arm or rover move the host writes a predicted affine pose and the template's
inverse Hessians over AXI4-Lite, then streams a 96x96 image window. The
block builds a three-level pyramid, finds the coarse match by NCC search,
refines the pose by inverse-compositional Lucas-Kanade in two lanes, and
sends an 11-word result record with an interrupt. Scan shift is staggered
over four clock groups.

![Floorplan](doc/vtt_floorplan.png)

Release 3.2's floorplan as routed, in release 2.0's die: lane 0's five SRAMs
at the west edge and lane 1's at the east, the template bank (T) at the
south and window banks W0 to W3 above it, pins facing into channels of 85,
100 and 130 um. The cells between the columns and in the north strip are
coloured by unit, and the 83 spare clusters are drawn in lime. Pins are
marked on the die edge by interface, with the five TopMetal1 supply taps of
each rail. The routed picture with wires and straps is doc/vtt_layout.png;
`make doc/vtt_floorplan.png doc/vtt_layout.png` draws both from the final
layout.

**Release 3.2: signed off.** Release 3.2 is release 3.1 with one RTL
repair, laid out anew in release 2.0's footprint with two changes to the
layout flow (run record R19, runs/r19_core_events.rst). Release 3.2 is
commit ae28bd7. `make signoff` from a clean checkout rebuilt releases 1.0
to 2.0 to their DEFs, built release 3.2's layout (final DEF
ad401299129e2f1c9d6baf65b4a7ee3e, the same as the record run's), passed
every own check and the hand-off views' checks, and ran the sign-off of
signoff/vtt.toml as a release with its shift, capture and steep-pose power
cases (run R19):

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vtt: 32 passed; not applicable: rebuilt, levels

The goals are release 3.0's: `clk_core` at 7.5 ns and `clk_cfg` at 15 ns,
level-0 power at most 56 mW, cell area at most 1,170,000 um2 and release
2.0's die area, with release 2.0's pins, pin order and outline frozen.
Global routing still ends over the adjusted capacity, 8 gcell edges by 8
tracks (What is open).

### What changed in release 3.2

- The DONE and PKT_ERR events, which cross to `clk_cfg` as two-cycle pulses,
  now keep their second cycle through a core reset. Before, a core reset
  asserted in the first cycle of a pulse whose one `clk_cfg` edge fell in
  the second made IRQ_STATUS miss the event and `irq` stay low, although the
  record had been taken whole (run R19 gives the failure). The result
  output's and the sequencer's unit benches cover both parities, and the
  lockstep comparison applies the same repair to release 2.0's copy.
- Layout flow: the pixel input's port buffers stand in the south channel for
  pins over lane 0's template bank and in the channel above window bank 0
  for the others, so that their nets share the narrow strip west of lane 0's
  column, and the placer's routability target is 0.9. Global routing ends 8
  gcell edges over by 8 tracks, where release 3.1's tip, laid out again,
  ended 110 by 118.
- No other change to the RTL, the constraints or the flow's settings. The
  ID stays 0x5654_0003.

### What changed in release 3.1

- `pix_tready` now also falls in the cycle after the last beat of a
  discarded template packet, so a template packet queued right behind it
  waits for the next TPL_LOAD and is then taken whole (run R18). A
  discarded window packet keeps `pix_tready` high.
- The routed timing ECO times each mode with exactly its own constraints.

### What changed in release 3.0

- Clocks: `clk_core` at 7.5 ns (133.3 MHz) and `clk_cfg` at 15 ns, set once
  in design.json, which the constraints, the bench and the power window
  take. Shift and capture keep 10 ns and 40 ns.
- Footprint: release 2.0's die, the same 249 pins at the same places and
  in the same order (placed from a table written from release 2.0's final
  DEF), the same ten supply taps. Sign-off's `frozen` check holds pins, pin
  order and outline to release 2.0's DEF, which `make releases` rebuilds.
  The chip re-times the block's boundary (integration notes, Release 3.2
  against release 2.0).
- SRAM reads: each SRAM's clock gate is moved up its branch of the tree
  after the tree is built, so that the SRAM clock comes ahead of its
  capture flops (a read has 0.2 ns at the estimate, no SRAM clock more than
  0.32 ns before the latest register clock); the read data nets are kept
  from repair. The trial of release 2.0's RTL at 7.5 ns met every mode this
  way, so the grade stays at 7.5 ns (run R17).
- RTL: the pose reaches the NCC search on two-cycle paths, asserted still
  through a search (`a_pose_still`), and the update unit's operand selects
  are registers loaded from the next step (`a_operand_select`). No port
  moves: `make lockstep` compares release 2.0's RTL with this one at every
  output in every cycle.
- Flow: a tree of size 4 cells and up, the flow's own `scan_en` bound of
  9 ns, the pixel input buffers in the channel nearest the pixel pins, a
  timing ECO in two rounds that also routes again any net that the sign-off
  extraction leaves open.

Earlier releases are built from their own commits: release 3.1 (commit
70eff10, run R18, `SIGNOFF PASS vtt: 32 passed`), release 3.0 (commit
f59916b, run R17, `SIGNOFF PASS vtt: 32 passed`), release 2.0 (commit
2fb612b, run R16, `SIGNOFF PASS vtt: 31 passed`), and releases 1.2, 1.1 and
1.0 (commits a9062c6, f59810c, c2589eb, runs R15, R14, R13). `make releases`
extracts commit a9062c6 and rebuilds the chain of releases 1.0 to 1.2, and
extracts commit 2fb612b and rebuilds release 2.0, and stops unless each
final DEF equals the released one (release 1.0
64d647bbbc474ba69244db8732fcda4b, 1.1 dc6d9fb995bd33fd79cd4cb6ef53896d, 1.2
dd56bb509b1d679864d475110da0555f, 2.0 d3d93ce80b9384c7dd38c794e4b2eb3b).
Their records R13 to R18 stand.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Every
figure below is release 3.2's, from run R19: the record run of commit
afa0b87 (`make signoff SIGNOFF_RUN=--record`, SIGNOFF PASS, 30 passed),
with the own checks and power cases of the same layout (final DEF
ad401299129e2f1c9d6baf65b4a7ee3e). Sign-off's figures are in
runs/signoff.csv. Release 3.1's figures are in R18, release 3.0's in R17,
release 2.0's in R16 and in the integration notes.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clock | `clk_core` 7.5 ns, `clk_cfg` 15 ns (sign-off goals) | 7.5 and 15.0 ns in every func run; shift 10 ns, capture 40 ns | sign-off `goals`, `bench` |
| func setup and hold | slack >= 0 at both corners with 250 ps and 5% OCV | setup +0.093 ns slow; hold +0.136 ns fast (the worst over all modes) | sign-off `slack` |
| shift and capture | slack >= 0 at both corners | setup and hold pass at 10 and 40 ns | sign-off `slack` |
| level-0 workload power | at most 56 mW (sign-off goal) | 50.2 mW (release 2.0 43.7 mW at 120 MHz) | sign-off `power`, `goals` |
| level-0 maximum (steep-pose case) | the static-drop limit | 83.9 mW (release 2.0 74.1 mW) | steep power case |
| cell area | at most 1,170,000 um2 (sign-off goal) | 1.1569e+06 um2 in sign-off (1,156,589 um2 in `make check-hold-area`) | sign-off `goals` |
| footprint | release 2.0's die, pins, pin order and taps | no change found; die 3,504,686 um2; 10 of 10 taps | sign-off `frozen`, `goals`, `make check-taps` |
| floorplan | netlist at 52% within 1 point; regions at most 75% | 52.49%; spine 74.5%, north strip 74.2% | `make check-floorplan` |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | sign-off goal |
| static IR drop per rail | 2% at 1.25x power (1.6% at 1x) | workload 0.52% VDD, 0.55% VSS; steep 0.67%, 0.69%; shift 0.35%, 0.31% at 36.5 mW; capture 0.16%, 0.16% | sign-off `ir` and the power cases |
| capture edge | the integration notes give its charge | 0.766 nJ over the 40 ns capture period (19.1 mW) | capture power case |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns over every sink, SRAM clock pins and their lead included | 2.611 ns and 0.477 ns slow, 1.132 ns and 0.230 ns fast, worst over all modes | `make check-clock` |
| hold buffers | under 8% of cell area | 0.98% | `make check-hold-area` |
| chain lengths | within 2%, 16 chains, 4 a group | 547 to 548 flops | `make check-chains` |
| scan shift and capture | every chain loads and unloads on the final netlist; no SRAM enabled in shift | no mismatch with SDF at both corners; capture at the stated gap matches, 7.2 ns gives 2,557 mismatches | `make scan-sim-final`, `scan-sim-se-short` |
| scan enable changes | 9 ns stated in the integration notes | 8.639 ns needed slow, 6.760 ns fast | `make check-scan-en` |
| function | release 2.0's at every port in every cycle, `pix_tready` after a discarded template packet and the events through a core reset aside | locked bench 12/12 and the steep run; `make lockstep` against release 2.0 with both repairs 0 differences; `make unit` 10/10 | R19 |
| mutants | 85% and 70% | 29 of 30, 18 of 20; survivors 12, 92 and 110 proved (`make proof-mutants`) | sign-off `mutants` |
| bench time | sign-off's twelve runs under 40 s | 27 s | sign-off `bench` |
| spare cells | 1 to 2%, every register within 120 um, a constant-1 source | 721 cells (1.06%) in 83 clusters with a tie-high each, 110.9 um at most | `make check-spares` |
| DRC, LVS, equivalence | no violation; netlist equals the RTL | DRC 0 (2,169 s in the record run, 883 s in the release run); LVS passes; sign-off `equiv` and `rtl`, `make equiv-place`, `equiv-final` pass | sign-off |
| global routing | no overflow before detailed routing | 8 gcell edges over by 8 tracks at the end of global routing (release 3.1: 110 by 118); detailed routing 0 violations; open | R19, tools/logs/global_route_r19.txt |
| hand-off views | GDS, netlist with chain and group order, abstract, timing views per mode and corner, SPEF, SDC, taps | written and checked against the layout; port timing within 20 ps of flat timing (120 comparisons) | `make handoff`, `handoff-boundary` |
| release faults | each own check fails once on a planted fault | 14 of 14 in the release run | sign-off `faults` |

## What is open

Release 3.2 (run R19):

- Global routing ends 8 gcell edges over the adjusted capacity by 8
  tracks, in the router's last count of the stage (the first route ended
  10 by 10); the requirement is no overflow before detailed routing. Every
  one of the eight is a single track, on horizontal edges just above the
  column tops where the north strip meets the spine: six at lane 0's
  column and two at lane 1's. Release 2.0's three attempts (channel widths,
  rail stacks, columns on gcell edges) left 4 there, and trials that moved
  the column tops one gcell lower ended 1 over but missed the setup goal.
  Release 3.1's layout ended 110 by 118, and this release's two changes
  (the pixel buffers split between two channels, the placer's routability
  target) brought it to 8; a netlist change of a gate or two has moved the
  figure by a factor of ten before. Detailed routing ends with 0
  violations.
- The SRAM clock lead is set at the tree stage on estimated wires, and
  routing moves the latest register clock, so the skew margin (0.477 ns
  against 0.6) and the read margin (+0.093 ns) are the figures of this
  route only. The worst reads are lane 0's window bank 2.
- The update unit's register change is not proved by the equivalence tool:
  its selects are new registers, which a register-by-register proof cannot
  pair. The assertion `a_operand_select` and the lockstep comparison cover
  it.
- The design is about twice the estimate of 32,000 placed instances (68,273
  design cells), and its cells cover 1.16 mm2.
- Sign-off's `rtl` check passes with a note that some compare points rest on
  random cycles rather than a proof. The project's own equivalence proofs
  of the placed and final netlists close.
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are, so the
  fast-corner figures of the views are estimates; reset inputs must not be
  timed from the views (integration notes, Timing views).
- Metal density is not checked, and the block carries no metal fill.

## Hand-off

`make handoff` writes release 3.2's views to build/vtt/handoff/:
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
| tb/ | top-level testbench (locked) |
| tests/ | generated cases, the release faults, unit benches, scan shift and capture benches, mutant proofs |
| constraints/ | SDC of the three modes and the flow |
| flow/ | floorplan, pins, power grid, scan, placement, clock, routing and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration (vtt.toml), locked limits, pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts, Verilator, KLayout, SymbiYosys, Z3, Python with NumPy,
ImageMagick, and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis, place-and-route, simulation and equivalence tools
and their versions are listed in tools/README.rst.

## Test command

    make ci

This runs sign-off's lock, design, bench, coverage and mutants checks of the
main line's sources, the clock gating proof of release 2.0's gating step
against release 1.2's RTL (`make equiv-gating`), the unit benches (`make
unit`), the lockstep comparison with release 2.0 over the locked bench's
runs and one random seed, then the
flow through global placement with its checks and equivalence proofs,
detailed placement with the floorplan check, the scan chain check and the
scan shift simulation, and the early sign-off run on the placed design.
`.ci/run` installs what is missing and calls it.

Outside CI, `make signoff` first runs `make releases` (releases 1.0 to 1.2
rebuilt from commit a9062c6 and release 2.0 from commit 2fb612b, each held
to its DEF), then builds the main
line's layout to GDS, runs the project's own checks and the hand-off, the
sign-off of signoff/vtt.toml as a release run, which plants its release
faults, and its shift, capture and steep-pose power cases (run R19).
`make signoff SIGNOFF_RUN=--record` runs the sign-off without the release
bars and writes runs/signoff.csv anew. `make proof-mutants` runs the proofs
of the surviving mutants, and `make lockstep` the whole lockstep comparison
(about 34 minutes).
