R16, release 2.0: power recovery, new outline, release
======================================================

Release 2.0 is release 1.2's function with clock gating and skipped SRAM
reads, laid out anew on an outline made for the smaller netlist (design
review rows G1 to G5). This record covers the RTL steps, the new outline,
the closure steps, the record run and the release run.

Sources
-------

The main line first took release 1.2's sources as its own (commit 789e257):
the RTL, bench, model, cases and unit benches with both ECOs' patches
applied, identical to release 1.2's patched copy. ``signoff lock`` passes,
and the locked bench passes on them with ``+cases=tests/cases``.
``make releases`` rebuilt releases 1.0, 1.1 and 1.2 from commit a9062c6 to
their final DEFs (64d647bb..., dc6d9fb9..., dd56bb50...) in 4 min 46 s.

The RTL then changed in two steps.

* Clock gating alone (commit e1fcb3c): 356 gates below the group gates, with
  their test enable on ``scan_en``, put 5,660 flops under enables equal to
  their old load conditions (register unit 287 gates by byte lane, AXI4-Lite
  3, pyramid 9, pixel input 3, result output 1, sequencer 2, NCC search 47,
  update unit 4). ``make equiv-gating`` proves it equal to release 1.2's RTL,
  register by register, with gates read as enables (EQUIVALENT, exit 0).
* The lanes' read rule (commit e023b0e): word ``wa + 1`` is read only at
  ``xi mod 8 = 7``, a bank is not read again for a word its capture flops
  hold, the held bits clear on the lane not busy, and each bank's capture
  flops take a gate enabled by a read in the cycle before. In the workload
  run's level-0 window each lane makes about 1,110 window reads where release
  1.2 made 12,288 (template reads 1,536 a lane, unchanged).

``make lockstep`` compares release 1.2's RTL and the current RTL at every
output in every cycle over the locked bench's twelve runs and eight random
seeds of 1.5 million cycles: no difference (the data buses are left out only
while ``scan_mode`` is high). The unit benches pass (``make unit``).
Sign-off's mutants check gave 29/30 and 17/20 on the gating step and 29/30
and 18/20 on the read rule; the survivors 12, 92 and 110 are proved
(``make proof-mutants``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area with the SRAMs
   * - release 1.2 as promoted (789e257)
     - 68,656
     - 8,730
     - 2.483 mm2
   * - clock gating step (e1fcb3c)
     - 56,721
     - 8,730
     - 2.393 mm2
   * - with the read rule (sign-off ``size`` on 29ffb30)
     - 56,990
     - 8,748
     - 52,982 logic cells, buffers and ties aside

Power before the new outline
----------------------------

Each trial was laid out on release 1.2's outline with the flow of that day
and read by sign-off's ``power`` check in the workload run's level-0 window.

.. list-table::
   :header-rows: 1

   * - RTL
     - total (mW)
     - SRAMs
     - clock tree
     - flops
     - logic
   * - release 1.2, signed off (R15)
     - 125.6
     - 66.3
     - 17.2
     - 34.4
     - 7.7
   * - release 1.2 as promoted, fresh layout
     - 128.6
     - 66.3
     - 20.1
     - 34.5
     - 7.7
   * - clock gating step
     - 102.1
     - 66.3
     - 11.4
     - 16.9
     - 7.5
   * - with the read rule
     - 44.7
     - 13.1
     - 9.2
     - 14.6
     - 7.9

Outline and first pass
----------------------

On release 1.2's core the gated netlist started at 46.3% (floorplan check),
so the outline was made anew (commit 4d36bc2, the RTL freeze): core
2,339.04 x 1,462.86 um, die 2,359.20 x 1,485.54 um, 51.94%, with the taps on
the straps nearest their places. The same commit fixed the grid's Metal5
straps at source and built the scan enable tree by location. Each step below
is a whole ``make final`` on this machine (about 6 minutes at 8 threads);
cell area is ``make check-hold-area``'s, global routing is the flow's final
count of gcell edges over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - step
     - cell area (um2)
     - global route over
     - func setup, sign-off (ns)
   * - release 1.2 outline, gated RTL, scan_en repaired by timing repair
     - 1,157,047
     - not read
     - not run
   * - placed scan enable tree (1,307 buffers where repair strung about
       4,000), same outline
     - 1,146,971
     - not read
     - +0.390 (``slack`` only)
   * - new outline (freeze)
     - not read
     - not read
     - +0.621
   * - Metal5 straps on their own rails
     - 1,143,511
     - 13 edges
     - +0.621
   * - channels 85, 100 and 130 um (was 100, 100, 115)
     - 1,146,933
     - 7 edges
     - +0.511
   * - rail stacks kept 40 um off the columns' spine-side edges
     - 1,140,341
     - 4 edges
     - not run
   * - spares, shared SRAM ties (commit 29ffb30)
     - 1,149,793
     - 5 edges, 6 tracks
     - +0.444
   * - setup repair margin 0.15 ns before routing, scan_en's logic loads
       timed in the flow, spare flop with Q alone (commit 1d83e43)
     - 1,138,099
     - 5 edges
     - +0.534

Three steps were tried and dropped: the stack band on both sides of the
column edges (5 edges against 4), a hold repair margin of 0.10 ns in place of
0.15 (cell area 1,150,413, more hold cells) and power recovery. The flow's own
power recovery stops on a power report that wants one corner, and the same
repair called from the clock-tree hook upsized as much as it downsized. With
all of scan_en's setup left out of the flow's mode (commit 29ffb30), the logic
behind its loads went unrepaired and the group gates' enables needed a 10.5
ns gap; only the scan enables are left out again since commit 1d83e43.

The whole sign-off (not a release) of commit 29ffb30's layout passed 28
checks, DRC (33 min), LVS, equiv, rtl, gatesim (24 of 24), crossings,
antenna, structure, mutants and coverage among them, and failed two: the
cell-area goal, at 1,150,151.8 um2, and the record, whose figures are still
release 1.0's.

Sign-off on commit 1d83e43's layout (``--only size,placement,slack,power,ir,
clocks,routing,goals``): every check passes; ``goals`` passes its five
layout goals and reports the iteration goal as not measured, since the run
leaves out the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (1d83e43)
     - release 1.2 (R15)
   * - func / shift / capture setup, slow corner
     - +0.534 / +1.068 / +17.267 ns
     - +0.555 / +1.307 / +18.413 ns
   * - hold, fast corner, func / shift / capture
     - +0.101 / +0.121 / +0.121 ns
     - +0.112 / +0.125 / +0.125 ns
   * - level-0 power (SRAMs, clock tree, flops, logic)
     - 44.4 mW (13.1, 8.9, 14.6, 7.7)
     - 125.6 mW (66.3, 17.2, 34.4, 7.7)
   * - static drop, VDD / VSS
     - 0.44% / 0.43%
     - 0.98% / 1.02%
   * - clock latency, skew
     - 2.54 ns, 0.289 ns
     - 2.377 ns, 0.163 ns
   * - cell area (sign-off)
     - 1,138,480 um2
     - 1,262,496 um2
   * - die area
     - 3,504,686 um2
     - 3,742,900 um2

The whole sign-off (not a release) of commit 1d83e43's layout passed 29
checks, all six goals among them (iteration overhead 64 cycles, die area,
power 44.4 mW, cell area 1,138,480 um2, setup +0.534 ns), DRC (35 min), LVS,
equiv, rtl, gatesim, crossings and antenna, and failed only the record,
whose figures in runs/signoff.csv are still release 1.0's (a ``--record`` run
writes release 2.0's).

The steep-pose power case on the same layout (``power`` and ``ir`` with the
bench run ``+test=workload +seed=1 +cases=tests/cases/steep``, level 0 from
321,042 to 349,841 ns) passes: 74.7 mW (SRAMs 40.8, clock tree 9.5, flops
16.3, logic 8.1), static drop 0.57% VDD and 0.54% VSS against 1.6%.

Own checks on commit 1d83e43's layout: ``check-floorplan`` 43/43 and 54/54,
``check-spares`` all pass (721 cells, 9,712.5 um2), ``check-hold-area``
0.98%, ``check-scan-en`` 8.221 ns slow and 6.550 ns fast against the 9 ns
stated, ``scan-sim-final`` (shift at both corners, no mismatch; the
functional gates' GATE checks, 8 and 13, counted apart; capture at 9 ns at
both corners). On commit 29ffb30's layout: ``check-clock`` 2.572 ns and
0.234 ns, ``check-chains`` 546 to 547 flops, ``equiv-place`` and
``equiv-final`` EQUIVALENT, ``xcheck`` passes.

The picture of commit 1d83e43's layout is ``doc/vtt_floorplan_2_0.png``.

Global routing at the column edges
----------------------------------

The gcells are 7.2 um squares from the die's origin, and on commit 1d83e43's
layout the west column's east edge (794.56 um) and the east column's west
edge (1,564.64 um) fell inside gcells, which kept 11 to 13 of their 22
vertical tracks. Of its five edges over, one was such a gcell at lane 0's
channel 2-3 mouth and four were horizontal, over the west column's top corner
and the east column's, in gcells that the Metal5 straps narrow. Each trial
below is a whole layout from the floorplan on, with the flow's count at the
end of global routing and sign-off's func setup at the slow corner
(``--only size,placement,slack``).

.. list-table::
   :header-rows: 1

   * - trial
     - edges over
     - where
     - func setup (ns)
   * - commit 1d83e43
     - 5
     - lane 0's channel 2-3 mouth (vertical), over both columns' tops
     - +0.534
   * - A: columns on gcell edges, stack 6.66 um down so the tops lie on
       1,296.0 um (south channel 80.3 um)
     - 1
     - lane 0's channel 2-3 mouth (horizontal)
     - +0.125
   * - B: as A, channel 2-3 137.5 um, tops on 1,303.2 um
     - 9
     - over both columns' tops
     - +0.499
   * - C: as A, channel 2-3 137.0 um, back gaps 2.0 um off the rows, tops
       on 1,296.0 um
     - 6
     - lane 0's channel 2-3 mouth, spine gcells under Metal5 straps
     - +0.168
   * - D: commit 1d83e43 with Metal5 straps 2.4 um wide (4.8 before)
     - 4
     - over the west column's top corner (3), lane 0's mouth (1)
     - +0.589
   * - E: D with the columns on gcell edges (commits 67d2954, 57a36ba)
     - 4
     - over the west column's top corner
     - +0.575
   * - F: E with back gaps of 2.0 um off the rows and the tops moved up
       0.9 um onto 1,296.0 um
     - 1
     - lane 0's channel 2-3 mouth, in the spine
     - +0.293

Columns on gcell edges take the overflow off the straddled gcells in every
trial, and narrower Metal5 straps give the gcells over the tops their tracks
back (static drop 0.54% VDD and 0.50% VSS at 43.7 mW on trial E, against
0.44% and 0.43%). With the tops on 1,296.0 um, one gcell lower, the corner
clears and one edge is left at the mouth, but setup falls to +0.125 to
+0.293 ns in all three trials, against +0.499 to +0.589 ns in the four with
the tops at 1,302.7 to 1,303.2 um. The worst paths are the same in all of
them, the register unit's pose words into the NCC search's position
arithmetic (``u_regs.group0_word`` to ``u_ncc.pos_y`` and ``u_ncc.start_y``,
about 40 levels), and in trial A timing repair at global routing stopped at
-0.412 ns against its 0.15 ns margin. The setup goal of 0.40 ns rules those
trials out, so the layout is trial E: 4 edges over by one track each, all
with free tracks, at the west column's top corner, and detailed routing with
0 violations.

Record run
----------

``make signoff SIGNOFF_RUN=--record`` on commit 18be749 (layout of trial E)
rebuilt the layout to the same DEF as the trial (MD5 d3d93ce8...), ran the
own checks and the sign-off, and wrote runs/signoff.csv (commit a4d3eae):
``SIGNOFF PASS vtt: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, DRC 1,902 s with the kit's extra rules. Every own check
passed but the boundary timing, whose path search from ``scan_mode`` in
shift mode at the fast corner had not ended after 15 minutes and was
stopped. The boundary script now leaves out the ports that a mode holds by
case analysis, which have no timed path (commit 18be749), and the whole
comparison then passed in 4.5 minutes on the same views (120 comparisons,
none optimistic by more than 20 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (record run)
     - release 1.2 (R15)
   * - func / shift / capture setup, slow corner
     - +0.575 / +1.202 / +17.806 ns
     - +0.555 / +1.307 / +18.413 ns
   * - hold, fast corner, func / shift / capture
     - +0.115 / +0.124 / +0.124 ns
     - +0.112 / +0.125 / +0.125 ns
   * - level-0 power (SRAMs, clock tree, flops, logic)
     - 43.7 mW (13.1, 8.5, 14.6, 7.5)
     - 125.6 mW (66.3, 17.2, 34.4, 7.7)
   * - static drop at 1x, VDD / VSS
     - 0.54% / 0.50%
     - 0.98% / 1.02%
   * - steep-pose level-0 power, drop
     - 74.1 mW, 0.67% / 0.62%
     - 128.2 mW, not run
   * - shift power, drop
     - 34.7 mW, 0.38% / 0.31%
     - 37.5 mW, 0.35% / 0.37%
   * - capture period (40 ns)
     - 1.053 nJ, 26.3 mW, 0.23% / 0.20%
     - 1.168 nJ, 29.2 mW, 0.25% / 0.25%
   * - clock latency, skew (sign-off ``clocks``)
     - 2.50 ns, 0.169 ns
     - 2.377 ns, 0.163 ns
   * - insertion, skew (``make check-clock``, worst mode)
     - 2.458 ns, 0.213 ns slow; 1.063 ns, 0.137 ns fast
     - 2.377 ns, 0.163 ns slow
   * - cell area (sign-off), placed cells
     - 1,135,735 um2, 67,582
     - 1,262,496 um2, 83,603
   * - hold buffers
     - 1.01% of cell area
     - 0.81%
   * - die area
     - 3,504,686 um2
     - 3,742,900 um2
   * - global routing, edges over at its end
     - 4, one track each
     - 4 tracks (release 1.0)

The static-drop limit is 2% at 1.25 times each case's power, which sign-off
reads as 1.6% at its own power. The shift case runs the bench's staggered
shift at 10 ns (``test=shift``, four groups a quarter period apart, as in
release 1.2), and the capture case is one 40 ns period after the last shift
edge, with the SRAMs that the random pattern enables. Own checks on the same
layout: ``check-floorplan`` 43/43 and 54/54 (spine 73.6%, north strip 73.4%
of their free area), ``check-spares`` (721 cells in 83 clusters, 1.08%,
every register within 110.4 um), ``check-hold-area`` 1.01%,
``check-scan-en`` 8.128 ns slow and 6.596 ns fast against 9 ns,
``scan-sim-final`` (shift at both corners, capture at 9 ns at both corners),
``scan-sim-se-short`` (7.0 ns gives 2,990 mismatches), ``check-chains``
(16 chains of 546 or 547 flops), ``equiv-place`` and ``equiv-final``
EQUIVALENT, ``xcheck``, ``check-taps``, ``check-gds``, the hand-off views'
checks and ``sram-enables``.

Five worst paths of each mode (sign-off's reports, setup at the slow corner,
hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns)
     - from, to
   * - func setup
     - +0.575, +0.642, +0.644, +0.648, +0.673
     - ``u_regs.group0_word[129]`` to ``u_ncc.start_y[34]``;
       ``u_update.step[2]`` to ``u_update.y[23]``; ``group0_word[129]`` to
       ``u_ncc.start_y[36]`` and ``[35]``; lane 1's bank 0 SRAM to
       ``captured[7]``
   * - func hold
     - +0.115, +0.124, +0.128, +0.131, +0.132
     - into and out of scan lockup latches (``scan_lockup_14_337`` to
       ``u_update.increment[0][11]``, ``u_regs.g_hinv[0].entry_word[322]``
       to ``scan_lockup_6_340``, ``u_ncc.pos_x[6]``, ``u_ncc.row_x[12]`` and
       ``u_ncc.u_picker.right_side[75]`` to the next lockups)
   * - shift setup
     - +1.202, +1.266, +1.270, +1.272, +1.273
     - ``u_cfg_axil.rdata[17]``, ``[18]``, ``[24]``, ``[29]`` and
       ``bvalid`` to their ports
   * - shift hold
     - +0.124, +0.128, +0.131, +0.132, +0.137
     - the four lockup paths of func, then ``u_update.u_multiplier.y_middle[14]``
       to ``y_middle[11]``
   * - capture setup
     - +17.806, +18.226, +18.329, +18.367, +18.374
     - lockup latches to ``captured[17]`` of lane 1's bank 1, ``captured[11]``
       of bank 2, ``u_update.sum[68]``, ``u_ncc.start_x[2]`` and ``[17]``
   * - capture hold
     - as shift
     - as shift

One of the five worst func setup paths is an SRAM read into its capture
flops (lane 1's bank 0, +0.673 ns), against four of five in release 1.2; the
capture flops take the read data straight from ``A_DOUT`` (design review
row G4).

Power by group and SRAM enables
-------------------------------

``make sram-enables`` runs the locked bench's level-0 workload
(``+test=workload +seed=1``) on the locked cases and on the steep-pose set,
for release 1.2's RTL (``rtl/`` of commit 789e257) and for ``rtl/``, in the
four-state simulator, with a monitor bound into every ``vtt_sram`` that
prints each rising ``A_CLK`` with ``A_MEN`` high and its ``A_WEN``. The
script counts the edges inside the level-0 window that the run prints
(3,456 cycles, six level-0 iterations). No SRAM is written in the window.

.. list-table::
   :header-rows: 1

   * - SRAM reads
     - workload, 1.2
     - workload, 2.0
     - steep, 1.2
     - steep, 2.0
   * - template bank, each lane
     - 1,536
     - 1,536
     - 1,536
     - 1,536
   * - lane 0 window banks 0 / 1 / 2 / 3
     - 3,072 each
     - 314 / 245 / 323 / 242
     - 3,072 each
     - 1,741 / 1,732 / 1,741 / 1,732
   * - lane 1 window banks 0 / 1 / 2 / 3
     - 3,072 each
     - 343 / 209 / 342 / 210
     - 3,072 each
     - 1,740 / 1,725 / 1,740 / 1,725
   * - all ten
     - 27,648
     - 5,300
     - 27,648
     - 16,948

Each lane reads its template bank once a word for two samples,
6 x 16 x 32 / 2 = 1,536 times in the window, and the script fails unless it
counts that on both lanes. ``make sram-enables-fault`` applies
``tests/power/template_every_sample.patch`` (a template read for every
sample, with which the bench still passes) and passes only because the count
then fails with 3,072 reads a lane. The simulator's window starts 86 cycles
(workload) and 10 cycles (steep) after sign-off's, since the bench's random
draws differ between the simulators, and both hold the same six iterations.
Sign-off's own activity of each ``A_MEN`` pin gives the same counts.

Power by group from sign-off's ``power`` (typical corner, func, the same
bench run and window for both releases; leakage, 0.02 mW, lies inside the
groups):

.. list-table::
   :header-rows: 1

   * - mW
     - workload, 1.2
     - workload, 2.0
     - steep, 1.2
     - steep, 2.0
   * - SRAMs
     - 66.28
     - 13.10
     - 66.34
     - 40.84
   * - clock tree
     - 17.16
     - 8.51
     - 17.15
     - 9.06
   * - flops
     - 34.45
     - 14.58
     - 35.86
     - 16.28
   * - logic
     - 7.75
     - 7.53
     - 8.81
     - 7.88
   * - total
     - 125.63
     - 43.72
     - 128.17
     - 74.07

Release 1.2's workload column is R15's record run; its steep column was
measured with ``signoff run signoff/vtt-eco2.toml --only power`` and the
steep plusargs on a copy of release 1.2's tree as ``make releases`` rebuilds
it (final DEF dd56bb50..., the steep set copied into its tests/cases/steep).
Release 2.0's columns are the record run's workload and steep cases. The
SRAM power follows the reads: each SRAM took 0.050 mW plus 68.5 pJ a read
within 0.009 mW in all forty SRAM figures of commit 1d83e43's runs.

Release faults
--------------

Every fault of release 1.2 that still applies was checked on release 2.0's
build, each on its own copy, failing with its text while the same command
passed on the clean copy: scan shift with a repeated bit (chain 5: 551
mismatches), an SRAM enabled in shift, chain 6 cut 30 flops short (516 to
547), the clock trunk on thin wire (7.287 ns), 9,000 hold cells (12.30%), a
VDD tap moved 40 um, lane 0's bank 0 flipped, signals routed to TopMetal1,
the interrupt registers without reset on release 2.0's RTL (``xcheck``), a
TopMetal2 strap and the lockstep difference (19 differences). Three patches
were re-based on the new sources. New faults: a spare cluster taken out
(``check-spares``: 8,660 of 8,748 registers within 120 um, 8,652 on the
final layout), the held bits without their clear (the bench's
``a_held_word`` assertion fails in ``bench-tracking``) and the sequencer's
field gate without one term of its enable (``equiv-gating`` NOT-EQUIVALENT,
reaching the proof through ``GATING_CARRY_EDITS``). Sign-off's ``faults``
check over all fourteen, on a copy of the configuration without the release
bar and on commit 1d83e43's build, passed in 506 s; the release run plants
them in the final build.

Hand-off
--------

``make handoff`` writes the views in 1 min 42 s and checks them: the
abstract against itself, the Liberty views, the DEF (size, 249 pins, taps)
and the GDS (no shape outside the abstract on Metal1 to TopMetal1, nothing
on TopVia2 or TopMetal2); the chain file against the final netlist, ports
included; the SDC of each mode; and each timing view in a session of its own
corner, the fast view's clock-to-output held below the slow view's at each
of early and late, rise and fall. A view written with both corners loaded
failed that check (its minimum periods came from the slow corner).

Release run
-----------

``make signoff`` ran twice from clean clones of commit 2fb612b. The first
clone stood where the locked files were out of reach, so its ``lock`` read
N/A (``SIGNOFF PASS vtt: 30 passed; not applicable: lock, frozen, rebuilt,
levels``, exit 0, 53 minutes). The second stood beside them and is the
release run: it rebuilt releases 1.0, 1.1 and 1.2 to their DEFs (``PASS base
DEF 64d647bb...``, ``PASS release 1.1 DEF dc6d9fb9...``, ``PASS release 1.2
DEF dd56bb50...``), synthesized and laid out release 2.0 to the record run's
DEF (d3d93ce8...), passed every own check and the hand-off, boundary timing
included, and ran the sign-off as a release, then its shift, capture and
steep-pose power cases, all passing. Exit 0.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  slack        57 of 57 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  ir           2 of 2 items passed, 549 s
    PASS  routing      6 of 6 items passed, 679 s
    PASS  lvs          10 of 10 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 711 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 366 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt: 31 passed; not applicable: frozen, rebuilt, levels

The other checks (design, size, placement, structure, antenna, grid,
macros, parasitics, electrical, corners, crossings, exceptions, clocks, sdc,
constrained) passed too. Every figure equals the record run's. At a release
the DRC leaves out the kit's extra rules on a design of this size; they ran
and passed in the record run. The faults' copies lack the build's files of
over 1 MB that a fault does not name (sign-off's note), and each fault
names what it needs.

Open
----

* Global routing ends 4 gcell edges over the adjusted capacity, one track
  each with free tracks left, all at the west column's top corner, where the
  nets between the north strip and the spine turn. The requirement is no
  overflow before detailed routing; detailed routing ends with 0 violations.
  Three different attempts in this release narrowed it from 13: the channel
  widths (13 to 7), rail stacks kept off the columns' spine-side edges (7 to
  4 or 5), and columns on gcell edges with narrower Metal5 straps (4, table
  above). The trials that cleared the corner by moving the columns' tops one
  gcell lower ended 1 edge over but missed the setup goal (+0.125 to +0.293
  ns), so 4 is the best figure with every goal met.
* Bench runs take longer with the clock gates in the two-state simulator:
  sign-off's twelve runs take about 37 s together, against the 40 s that
  sign-off asks for.
