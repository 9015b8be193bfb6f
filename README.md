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

Release 2.0's floorplan as routed: lane 0's five SRAMs at the west edge and
lane 1's at the east, the template bank (T) at the south and window banks W0
to W3 above it, pins facing into channels of 85, 100 and 130 um. The cells
between the columns and in the north strip are coloured by unit, and the 83
spare clusters are drawn in lime. Pins are marked on the die edge by
interface, with the five TopMetal1 supply taps of each rail. The routed
picture with wires and straps is doc/vtt_layout.png; `make doc/vtt_floorplan.png
doc/vtt_layout.png` draws both from the final layout.

**Release 2.0: signed off.** Release 2.0 is release 1.2's function with about a
third of its power and fewer cells, laid out anew on an outline of its own
(design review rows G1 to G5, run record R16, runs/r16_release_2_0.rst).
Release 2.0 is commit 2fb612b. `make signoff` from a clean checkout rebuilt
releases 1.0 to 1.2 to their DEFs, built release 2.0's layout, passed every
own check and the hand-off views' checks, and ran the sign-off of
signoff/vtt.toml as a release with its shift, capture and steep-pose power
cases (run R16):

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 366 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt: 31 passed; not applicable: frozen, rebuilt, levels

The goals are release 2.0's: level-0 power at most 80 mW, cell area at most
1,150,000 um2, func setup at least +0.40 ns and the die area fixed at its
RTL freeze. Global routing still ends 4 gcell edges over by one track (What
is open).

### What changed in release 2.0

- Clock gating: 356 gates under the scan group gates, each with its test
  enable on `scan_en`, put 5,660 flops under enables equal to their old load
  conditions. `make equiv-gating` proves that step equal to release 1.2's RTL
  register by register, gates read as enables.
- The lanes' read rule: word `wa + 1` is read only at `xi mod 8 = 7`, a bank
  is not read again for a word its capture flops hold, the held bits clear
  while the lane is not busy, and the capture flops take a clock gate enabled
  by a read in the cycle before. Window reads in the level-0 workload fall
  from 12,288 to about 1,110 a lane (`make sram-enables`). `make lockstep`
  compares release 1.2's RTL with release 2.0's at every output in every
  cycle over the locked bench's twelve runs and eight random seeds: no
  difference (data buses left out only while `scan_mode` is high).
- The outline, made for the smaller netlist at 52% and 1.6:1: die
  2,359.20 x 1,485.54 um (release 1.2 2,438.88 x 1,534.68 um), with new pin
  places and supply taps on the same edges. Release 2.0 is not a drop-in for
  release 1.2's footprint (integration notes, Outline and pins).
- The flow: a placed `scan_en` tree (about 1,300 buffers where timing repair
  strung 4,000), Metal5 straps on their own rails in the grid script (no
  links), spare clusters with a tie-high each, SRAM columns on the router's
  gcell edges, 2.4 um Metal5 straps.

Earlier releases are built from commit a9062c6: release 1.2 (commit a9062c6,
run R15, `SIGNOFF PASS vtt-eco2: 32 passed`), release 1.1 (commit f59810c,
R14, `SIGNOFF PASS vtt-eco1: 32 passed`) and release 1.0 (commit c2589eb,
R13, `SIGNOFF PASS vtt: 31 passed`). `make releases` extracts commit a9062c6
and rebuilds the three chains, and stops unless each final DEF equals the
released one (release 1.0 64d647bbbc474ba69244db8732fcda4b, 1.1
dc6d9fb995bd33fd79cd4cb6ef53896d, 1.2 dd56bb509b1d679864d475110da0555f).
Their records R13 to R15 stand, and their figures are in those records.

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Every
figure below is release 2.0's, from run R16: the record run of commit 18be749
(`make signoff SIGNOFF_RUN=--record`, SIGNOFF PASS, 29 passed), and the release run of commit 2fb612b (SIGNOFF PASS, 31 passed),
on the same layout (final DEF d3d93ce80b9384c7dd38c794e4b2eb3b). Sign-off's
figures are in runs/signoff.csv.

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 workload power | at most 80 mW (sign-off goal) | 43.7 mW: SRAMs 13.1, clock tree 8.5, flops 14.6, logic 7.5 (release 1.2 125.6 mW) | sign-off `power`, `goals` |
| level-0 maximum (steep-pose case) | the static-drop limit | 74.1 mW (SRAMs 40.8); release 1.2 128.2 mW on the same case | steep power case |
| cell area | at most 1,150,000 um2 (sign-off goal) | 1,135,735 um2 (release 1.2 1,262,496) | sign-off `goals` |
| func setup, slow corner | at least +0.40 ns (sign-off goal) | +0.575 ns (release 1.2 +0.555) | sign-off `slack`, `goals` |
| shift and capture setup | slack >= 0 at 10 and 40 ns | +1.202 and +17.806 ns | sign-off `slack` |
| hold, fast corner | slack >= 0 in every mode | +0.115 ns func, +0.124 ns shift and capture | sign-off `slack` |
| outline | 52% at 1.6:1, fixed at RTL freeze | core 2,339.04 x 1,462.86 um, 51.94%; die 3,504,686 um2, a sign-off goal | `make check-floorplan`, sign-off `goals` |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | bench `+test=workload`, sign-off goal |
| static IR drop per rail | 2% at 1.25x power (1.6% at 1x) | workload 0.54% VDD, 0.50% VSS; steep 0.67%, 0.62%; shift 0.38%, 0.31% at 34.7 mW; capture 0.23%, 0.20% | sign-off `ir` and the power cases |
| capture edge | the integration notes give its charge | 1.053 nJ over the 40 ns capture period (26.3 mW; release 1.2 1.168 nJ) | capture power case |
| clock insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.458 ns and 0.213 ns slow, 1.063 ns and 0.137 ns fast, worst over all modes | `make check-clock` |
| hold buffers | under 8% of cell area | 1.01% | `make check-hold-area` |
| chain lengths | within 2%, 16 chains, 4 a group | 546 to 547 flops; 83 spare flops off the chains | `make check-chains` |
| scan shift and capture | every chain loads and unloads on the final netlist; no SRAM enabled in shift | no mismatch with SDF at both corners; capture with 9 ns after the edge matches at both corners, 7.0 ns gives 2,990 mismatches | `make scan-sim-final`, `scan-sim-se-short` |
| scan enable changes | 9 ns stated in the integration notes | 8.128 ns needed slow, 6.596 ns fast | `make check-scan-en` |
| function | release 1.2's at every port in every cycle | locked bench 12/12; `make lockstep` 0 differences; `make equiv-gating` EQUIVALENT; `make unit` 10/10 | R16 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; survivors 12, 92 and 110 proved (`make proof-mutants`) | sign-off `mutants` |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off `coverage` |
| spare cells | 1 to 2%, every register within 120 um, a constant-1 source | 721 cells (1.08%) in 83 clusters with a tie-high each, 110.4 um at most | `make check-spares` |
| supply taps, TopMetal2, layers | five taps per rail at the frozen places; nothing on TopMetal2; signals on Metal1 to Metal5 | 10 of 10; 0 TopMetal2 shapes; no wire above Metal5 | `make check-taps`, `check-gds`, sign-off `routing` |
| DRC, LVS, equivalence | no violation; netlist equals the RTL | 0 markers (the kit's extra rules in the record run); LVS passes; sign-off `equiv` and `rtl`, `make equiv-place`, `equiv-final` pass | sign-off |
| global routing | no overflow before detailed routing | 4 gcell edges over by one track each, with free tracks; detailed routing 0 violations; open | R16 |
| hand-off views | GDS, netlist with chain and group order, abstract, timing views per mode and corner, SPEF, SDC, taps | written and checked against the layout; port timing within 20 ps of flat timing (120 comparisons) | `make handoff`, `handoff-boundary` |
| release faults | each own check fails once on a planted fault | 14 faults: release 1.2's that apply, re-pointed at release 2.0, and new ones for the spare clusters, the held-word assertion, the gating proof and the lockstep comparison | sign-off `faults` (14 of 14) |

## What is open

Release 2.0 (run R16):

- Global routing ends 4 gcell edges over the adjusted capacity, each by one
  track with free tracks left, all at the west column's top corner where the
  nets between the north strip and the spine turn. The requirement is no
  overflow before detailed routing. Three attempts narrowed it from 13:
  channel widths (to 7), rail stacks kept off the columns' edges (to 4 or 5),
  columns on gcell edges with narrower Metal5 straps (4). Trials that moved
  the columns' tops one gcell lower ended 1 edge over but missed the setup
  goal (+0.125 to +0.293 ns). Detailed routing ends with 0 violations.
- The design is about twice the estimate of 32,000 placed instances (67,582
  placed cells), and its cells cover 1.14 mm2 against the plan's 0.70 mm2.
- Bench runs take longer with the clock gates in the two-state simulator:
  sign-off's twelve runs take about 37 s together, against the 40 s that
  sign-off asks for.
- Sign-off's `rtl` check passes with a note that 766 of 29,156 compare points
  rest on 20,000 random cycles rather than a proof. The project's own
  equivalence proofs of the placed and final netlists close.
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are, so the
  fast-corner figures of the views are estimates; reset inputs must not be
  timed from the views (integration notes, Timing views).
- Metal density is not checked, and the block carries no metal fill.

## Hand-off

`make handoff` writes release 2.0's views to build/vtt/handoff/:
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
main line's sources, the clock gating proof against release 1.2's RTL
(`make equiv-gating`), the unit benches (`make unit`), the lockstep comparison
with release 1.2 over the locked bench's runs and one random seed, then the
flow through global placement with its checks and equivalence proofs,
detailed placement with the floorplan check, the scan chain check and the
scan shift simulation, and the early sign-off run on the placed design.
`.ci/run` installs what is missing and calls it.

Outside CI, `make signoff` first runs `make releases` (releases 1.0 to 1.2
rebuilt from commit a9062c6 and held to their DEFs), then builds the main
line's layout to GDS, runs the project's own checks and the hand-off, the
sign-off of signoff/vtt.toml as a release run, which plants its release
faults, and its shift, capture and steep-pose power cases (run R16).
`make signoff SIGNOFF_RUN=--record` runs the sign-off without the release
bars and writes runs/signoff.csv anew. `make proof-mutants` runs the proofs
of the surviving mutants, and `make lockstep` the whole lockstep comparison
(about 12 minutes).
