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
of each rail. The spare cells of release 1.1 are drawn in lime, and the 32 that release 1.2 uses in white. The routed picture with wires and straps is
doc/vtt_layout.png, and `make doc/vtt_floorplan.png` draws this one.

**Release 1.2: signed off.** Release 1.2 is commit a9062c6. It adds the
interrupt bit NOT_CONVERGED (IRQ_STATUS bit 2, with its enable in IRQ_ENABLE
bit 2), set with DONE when the record sent was not converged, and reads
0x5654_0003 from the ID register. It was made in metal only on release 1.1's
routed database: every cell of release 1.1, fillers and spares included,
stays in its place, 32 spare cells carry the change, and only Metal1 to
Metal5 and Via1 to Via4 change. `make signoff` from a clean checkout rebuilt
releases 1.0 and 1.1 to their DEFs, applied ECO 2, passed every own check and
the hand-off views' checks on the patched block, and ran the sign-off of
signoff/vtt-eco2.toml as a release (run R15, runs/r15_release_1_2.rst):

    PASS  frozen       6 of 6 items passed, 378 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 480 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt-eco2: 32 passed; not applicable: rebuilt, levels

Release 1.1 is commit f59810c (run R14, `SIGNOFF PASS vtt-eco1: 32 passed`)
and release 1.0 is commit c2589eb (run R13, `SIGNOFF PASS vtt: 31 passed`).
The RTL was frozen at commit 7ec19ea (LANES = 2, outline and supply taps in
the specification's RTL freeze section). One change came after freeze, the
minimum of used samples for convergence (design review row S5). Release
1.1's change was a set of patches in eco/ (design review rows E1 to E5), and
release 1.2's a second set in eco/eco2/ (rows F1 to F5); both stay in commit
a9062c6 with their sign-off configurations.

**Release 2.0: in progress, not signed off.** Release 2.0 is a new layout
of release 1.2's function with less power and fewer cells, on an outline of
its own (design review rows G1 to G5, run record R16). The main line now holds
release 1.2's function as plain sources, and the bench and the cases are
locked as release 1.2 signed them off. `make releases` rebuilds releases 1.0,
1.1 and 1.2 from commit a9062c6 and stops unless each final DEF equals the
released one (release 1.0 64d647bbbc474ba69244db8732fcda4b, 1.1
dc6d9fb995bd33fd79cd4cb6ef53896d, 1.2 dd56bb509b1d679864d475110da0555f; 4 min
46 s, run R16). The figures in Targets and results below are release 1.2's.

![Release 2.0 floorplan](doc/vtt_floorplan_2_0.png)

Release 2.0's latest layout (commit 1d83e43, run R16), with the lanes'
columns on the new 2,359.20 x 1,485.54 um die and the 83 spare clusters in
lime:

| target | limit | release 2.0, commit 1d83e43 | source |
| --- | --- | --- | --- |
| level-0 workload power | at most 80 mW (sign-off goal) | 44.4 mW: SRAMs 13.1, clock tree 8.9, flops 14.6, logic 7.7 (release 1.2 125.6 mW) | R16, sign-off `power`, `goals` |
| cell area | at most 1,150,000 um2 (sign-off goal) | 1,138,480 um2 (release 1.2 1,262,496); the first pass, commit 29ffb30, missed by 152 um2 | R16, sign-off `goals` |
| func setup | at least +0.40 ns (sign-off goal) | +0.534 ns; shift +1.068, capture +17.267 ns | R16, sign-off `slack`, `goals` |
| hold, fast corner | slack >= 0 in every mode | +0.101 ns func, +0.121 ns shift and capture | R16, sign-off `slack` |
| outline | 52% at 1.6:1, fixed at RTL freeze | core 2,339.04 x 1,462.86 um, 51.94%; die 3,504,686 um2, a sign-off goal | R16, `make check-floorplan`, sign-off `goals` |
| static IR drop | 1.6% at 1x power | 0.44% VDD, 0.43% VSS at 44.4 mW | R16, sign-off `ir` |
| clock insertion and skew | 3.0 ns, 0.6 ns | 2.54 ns, 0.289 ns | R16, sign-off `clocks` |
| scan enable changes | 9 ns stated in the integration notes | 8.221 ns needed slow, 6.550 ns fast; capture at 9 ns passes at both corners | R16, `make check-scan-en`, `scan-sim-final` |
| function | release 1.2's at every port in every cycle | locked bench 12/12; `make lockstep` 0 differences over 12 bench runs and 8 random seeds; `make equiv-gating` EQUIVALENT for the gating step; `make unit` 10/10 | R16 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; survivors 12, 92 and 110 proved (`make proof-mutants`) | R16 |
| global routing | no overflow before detailed routing | 5 gcell edges over by one track each, with free tracks; detailed route 0 violations; open | R16 |
| spare cells | 1 to 2%, every register within 120 um, a constant-1 source | 721 cells (1.04%) in 83 clusters with a tie-high each, 111.4 um at most (`make check-spares`) | R16 |

The whole sign-off (not a release) of the first pass, commit 29ffb30, passed
28 checks, DRC, LVS, equiv, rtl and gatesim among them, and failed the
cell-area goal by 152 um2 and the record of older figures (R16).

The steep-pose level-0 case (`tests/cases/steep`, a new window word at every
sample) takes 74.7 mW on this layout, the block's level-0 maximum, with a
static drop of 0.57% VDD and 0.54% VSS (sign-off `power` and `ir`, R16).

The whole sign-off (not a release) of this layout passed 29 checks, its six
goals, DRC, LVS, equiv, rtl and gatesim among them, and failed only the
record, whose figures are still release 1.0's (R16). Not run on release 2.0
yet: the release faults, the shift and capture power cases, the hand-off
views and the record and release runs.

### What changed since release 1.1

- IRQ_STATUS bit 2 NOT_CONVERGED (W1C) and IRQ_ENABLE bit 2, set in the same
  cycle as DONE for a record whose CONVERGED bit is 0, and the ID 0x5654_0003
  (interface specification, Registers). The patched bench checks the bit in
  every run, with each ending, W1C against the DONE edge, commands at the
  first edge after the interrupt and each reset alone; release 1.1's RTL
  fails all 12 runs (261 failed checks).
- A metal-only layout: 0 cells added, removed, resized or moved, base layers
  as released (sign-off `frozen` and the mask comparison), 88 nets rerouted.
  The three changed registers keep their release cones and hold cells, each
  joined at its D pin through one spare MUX2.
- The two new registers sit on spare flops off the chains; the tester masks
  the captures of `u_regs.irq` and `u_cfg_axil.rdata[2]`, which read them
  (integration notes, Release 1.2).

### What changed in release 1.1

- Record word 0 bits 2 (FEW_SAMPLES) and 3 (ITER_LIMIT), the ID 0x5654_0002,
  1,468 spare cells in 136 clusters, and 296 Metal5 links in the VDD grid
  (integration notes, Release 1.1).

## Targets and results

Only a `SIGNOFF PASS` of the sign-off command signs a target off. Every
figure below is release 1.2's and comes from run R15, the clean-checkout
`make signoff` of commit a9062c6, unless the source names another run.
Sign-off's figures are in runs/signoff.csv (name vtt-eco2; vtt-eco1 is
release 1.1's, vtt release 1.0's).

| target | limit | measured | source |
| --- | --- | --- | --- |
| level-0 iteration | at most 1024/LANES + 96 = 608 cycles | 576 cycles (overhead 64) | R15, bench `+test=workload`, sign-off goal |
| die area | at most 3,742,901 um2 (the frozen outline) | 3,742,900 um2, 2,438.88 x 1,534.68 um | R15, sign-off goal |
| func setup, slow corner | slack >= 0 at 8.333 ns | +0.555 ns (release 1.1 +0.559, release 1.0 +0.564) | R15 |
| hold, fast corner | slack >= 0 in every mode | +0.112 ns func, +0.125 ns shift and capture (slow corner +0.304 ns); paths through ECO 2's terms +0.271 ns | R15 |
| shift and capture setup | slack >= 0 at 10 and 40 ns | +1.307 and +18.413 ns (release 1.1 +1.318 and +18.414); shift drops setup from `cfg_` inputs to scan-flop `D` pins (doc/constraints.rst) | R15 |
| uncertainty, derates, port budgets | 0.25 / 0.05 ns, 5% OCV, pix 3.3, res and irq 4.2, cfg 7.5, scan 5.0 ns | sign-off `sdc`, `constrained`, `exceptions` pass | R15 |
| clock insertion delay | at most 3.0 ns | 2.377 ns slow, 1.064 ns fast, worst over all modes; ECO 2's two new sinks at 2.306 and 2.340 ns (func, slow) | R15, `make eco2-check-clock` |
| clock skew | at most 0.6 ns | 0.163 ns slow, 0.161 ns fast, worst over all modes, SRAM clock pins included | R15, `make eco2-check-clock` |
| clock-path slew | limited only if the SDC sets it | the SDC sets no clock-path limit; sign-off `clocks` passes its own | R15 |
| hold buffers | under 8% of cell area | 0.81% | R15, `make eco2-check-hold-area` |
| static IR drop per rail, workload | 2% at 1.25x power (1.6% at 1x) | 0.98% VDD, 1.02% VSS at 125.6 mW (release 1.0 1.201%, 1.023%) | R15 |
| static IR drop per rail, shift | 2% at 1.25x power (1.6% at 1x) | 0.35% VDD, 0.37% VSS at 37.5 mW | R15, shift power case |
| capture edge | the integration notes give its charge | 1.168 nJ over the 40 ns capture period (29.2 mW), with four SRAMs enabled by the bench's random pattern (release 1.1's pattern enabled two: 1.114 nJ); IR drop 0.25% VDD, 0.25% VSS | R15, capture power case |
| chain lengths | within 2% | 544 to 547 flops, 16 chains, 4 a group, each group across the die; 220 spare flops and ECO 2's two registers listed as unscanned | R15, `make eco2-check-chains` |
| scan shift simulation | every chain loads and unloads on the final netlist | no mismatch with SDF at both corners; no SRAM enabled or clocked in shift (393,780 enable and 262,520 clock samples) | R15, `make eco2-scan-sim-final` |
| scan enable changes | edges around a change at least 9 ns apart (integration notes) | capture timing needs 8.123 ns; capture with 9 ns after the capture edge matches at both corners, 7.0 ns gives 2,132 mismatches | R15, `make eco2-check-scan-en`, `eco2-scan-sim-final`, `eco2-scan-sim-se-short` |
| four-state check | no control output unknown after reset | passes on ECO 2's RTL | R15, `make eco2-xcheck` |
| no TopMetal2, routing layers | nothing on TopMetal2, signals on Metal1 to Metal5 | 0 TopMetal2 shapes in the GDS; no wire above Metal5 | R15, `make eco2-check-gds`, sign-off `routing` |
| supply taps | five TopMetal1 taps per rail, three north and two south, at the frozen places | 10 of 10 at their places, each the end of a strap | R15, `make eco2-check-taps` |
| DRC, LVS | no violation | 0 markers; LVS passes | R15 (the kit's extra rules in the record run of R15) |
| ECO 1 frozen layout (release 1.1) | start cells, pins, pin order, outline and clock tree as released; goals from the ECO's own counts (at most 1,576 added, 45 removed, 0 resized, 0 moved) | 0 moved, 0 resized, 45 removed (listed), 1,576 added, 1,325 nets rerouted | R14, sign-off `frozen` and `goals` |
| ECO 2 metal-only layout (release 1.2) | base layers (every cell, fill too), pins, pin order, outline and clock tree as in release 1.1; 0 cells added, removed, resized or moved; nets rerouted at most the first patched DEF's 88 | 0 added, 0 removed, 0 resized, 0 moved, 88 nets rerouted on the first patched DEF and at the final layout; two new clock sinks listed | R15, sign-off `frozen` and `goals` |
| ECO 2 masks | no base layer changes | wells, implants, active, poly and contact unchanged; Metal1 to Metal5 and Via1 to Via4 change | R15, `make eco2-masks` |
| ECO equivalence | patched RTL to final netlist | proved in three steps (`make eco2-equiv-synth`, `eco2-equiv-final`); sign-off `equiv` and `rtl` pass | R15 |
| spare cells | 1 to 2% of the cells, every register near a cluster | 1,468 cells (1.79%) in 136 clusters, every register within 120 um (115.5 um at most); ECO 2 uses 32 (23 in the north strip, 9 in the spine), 1,436 left | R14 patch stage, R15 |
| global routing | no overflow before detailed routing | release 1.0: 4 tracks over the adjusted capacity with free tracks left (R12); the ECO's incremental global route, 25 over after its first pass, rerouted them with their neighbours and reported no edge left over; router 0 violations | R12, R14 |
| starting utilization | 52% at 1.6:1 | 52.0% on the frozen core of 2,418.72 x 1,512.00 um | R13, `make check-floorplan` |
| placed instances | about 32,000 (estimate) | 83,603 placed cells, as in release 1.1 (82,072 in release 1.0) | R15 |
| LANES | 2 to 3 | 2 | R04 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 on ECO 2's RTL; the survivors (14, 90, 106) are proved unable to change a port (`make eco2-proof-mutants`, tb/README.rst) | R15 |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | R15 |
| hand-off views | GDS, netlist with chain and group order, abstract, timing views per mode, SPEF, SDC, taps | all written from ECO 2's database and checked against the layout; port timing within 20 ps of flat timing (120 comparisons) | R15, `make eco2-handoff`, `eco2-handoff-boundary` |
| release faults | each own check fails once on a planted fault | 11 of 11 caught: release 1.1's on ECO 2's build with ECO 2's own four-state fault, and a moved filler for the mask comparison | R15, sign-off `faults` |

## What is open

Release 2.0 (run R16):

- Global routing ends a few gcell edges over the adjusted capacity (5 on
  commit 1d83e43's layout, between 4 and 13 over the closure steps), each by
  one track with free tracks left, at the corners of lane 0's channel mouths
  and above the columns' tops, where a gcell straddles an SRAM edge. The
  requirement is no overflow before detailed routing. Widening channel 2-3
  to 130 um and keeping rail stacks off the columns' edges brought it from
  13 to 4 or 5; detailed routing ends with 0 violations.
- Not run yet on commit 1d83e43's layout: the release faults, the shift and
  capture power cases, the hand-off views,
  the SRAM enables by bank for the power report, and the record and release
  runs.
- Bench runs take longer with 395 clock gates in Verilator: sign-off's twelve
  runs take about 37 s together (10 s before the gating), against the 40 s
  that sign-off asks for, and a lockstep random seed 80 to 100 s.

Release 1.2:

- The design is about two and a half times the estimate of 32,000 placed
  instances (83,603 placed cells with the spares), and its cells cover
  1.26 mm2 against the plan's 0.70 mm2. LANES = 3 was larger still (R04).
- Release 1.0's global routing ended 4 tracks over the adjusted capacity
  (not 0), each on a gcell edge with free tracks left, where the gcell column
  straddles the edge of lane 0's window banks 2 and 3. Detailed routing and
  DRC are clean.
- The power grid's second pass of releases 1.0 to 1.2 builds no Metal5 VDD
  strap over the logic column (its 50.4 um pitch never centres one on a VDD
  rail), and release 1.1 mends it with Metal5 links in an ECO stage. Release
  2.0's grid script is fixed at source (specification, Floorplan).
- The flow's own final report reads the database's layer resistance, which
  the platform sets for minimum-width signal wires (Metal1 ten times the
  kit's), and gives 3.53% VDD and 2.55% VSS on the patched block (7.35% and
  2.54% on release 1.0). Sign-off's 0.98% and 1.02% stand; the flow's figure
  is read as a relative map (run R14).
- The hand-off SPEF of both corners is one nominal extraction with its
  capacitance scaled by 1.12 and 0.88, as sign-off's own corners are, so the
  fast-corner figures of the views are estimates. Paths through an SRAM rest
  on the SRAM's own Liberty views.
- The timing views are up to 15 ps optimistic at input hold per interface,
  and up to 70 ps on single ports with long port wires (`pix_tdata[28]`);
  reset inputs must not be timed from them (integration notes, Timing
  views).
- Sign-off's `rtl` check passes with a note that 804 of 29,102 compare
  points rest on 20,000 random cycles rather than a proof (R15). The
  project's own equivalence proofs of the patched synthesized and final
  netlists close.
- At a release sign-off's DRC leaves out the kit's extra rules on a design
  of this size; they ran and passed in R15's record run. Metal density is not
  checked, and the block carries no metal fill.
- Release 1.2's two new registers are spare flops without scan. The tester
  must mask the captures of `u_regs.irq` and `u_cfg_axil.rdata[2]`, which
  read them; no ATPG run shows the effect on fault coverage.

## Hand-off

`make eco2-handoff` writes release 1.2's views to build/eco2/handoff/,
`make eco-handoff` release 1.1's to build/eco1/handoff/, and `make handoff`
release 1.0's to build/vtt/handoff/:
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
faults, and its shift, capture and steep-pose power cases. It has not been
run on release 2.0. `make signoff SIGNOFF_RUN=--record` runs the sign-off without the release
bars and writes runs/signoff.csv anew. `make proof-mutants` runs the proofs
of the surviving mutants, and `make lockstep` the whole lockstep comparison
(about 12 minutes).
