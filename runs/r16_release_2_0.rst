R16, release 2.0: power recovery, new outline, first pass
=========================================================

Release 2.0 is release 1.2's function with clock gating and skipped SRAM
reads, laid out anew on an outline made for the smaller netlist (design
review rows G1 to G5). This record covers the work up to the first pass
through routing and the closure steps since. The record run and the release
run of release 2.0 are still to come, and will be added here with the five
worst paths of each mode.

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

Open
----

* Global routing ends 4 to 7 gcell edges over the adjusted capacity, one
  track each, with free tracks left, at the corners of lane 0's channel
  mouths where a gcell straddles the SRAM edge and above the columns' tops.
  The requirement is no overflow. Detailed routing ends with 0 violations.
  The gcells are 7.2 um from the die's origin, and the west column's east
  edge (794.56 um) and the east column's west edge (1,564.64 um) fall inside
  gcells, which leaves 11 to 13 vertical tracks there where a free gcell has
  about 22. Columns moved onto gcell edges are the next attempt.
* Not run on release 2.0 yet: the release faults, the shift and capture
  power cases, the
  hand-off views, the SRAM enables by bank for the power report, and the
  record and release runs.
