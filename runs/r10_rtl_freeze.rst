R10: SRAM clocks on the root, shift exception, RTL freeze
=========================================================

R09 left three things open on the scan side: shift setup failed by
-2.962 ns on the ``cfg_`` inputs, scan groups 1 and 3 did not reach the west
of the die, and the scan shift simulation had not run on the routed netlist.
This run takes the RTL of commit 7ec19ea and the scripts of commit 1f6ff52 to
GDS and through the whole sign-off, and is the layout of the RTL freeze.

SRAM clocks and the scan groups
-------------------------------

The SRAM clock gates of each lane hung below core group gate 0 or 1. The
equivalence proof cannot take a group gate with a macro clock below it for an
enable, so the scan step kept both lanes on the groups that the RTL gave them
(R05). The lanes now take the root ``clk_core`` for their SRAM gates, which
stay shut in shift. The scan step deals every subtree and flop, and stops if
it finds a macro clock below a group gate.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - of them cfg
     - x span (um)
     - SW / SE / NW / NE
   * - 0
     - 2,180
     - 446
     - 18 to 2,420
     - 290 / 68 / 1,277 / 545
   * - 1
     - 2,180
     - 516
     - 18 to 2,420
     - 634 / 510 / 432 / 604
   * - 2
     - 2,179
     - 516
     - 19 to 2,420
     - 319 / 901 / 384 / 575
   * - 3
     - 2,179
     - 911
     - 18 to 2,420
     - 675 / 76 / 593 / 835

Every group spans the die in both directions (y 13 to 1,521 um). 4,316 clock
pins moved, the 16 chains hold 544 or 545 flops, and there are 30 lockup
latches. ``make equiv-place`` proved all three steps with exit 0: the
synthesized netlist against the RTL, the stitched one against the synthesized
one with registers free, and the placed one register by register. The
stitched step had ended with no answer in every attempt of R05 that moved a
flop onto or off those two gates.

Groups 0 and 3 are thin in the southeast quarter, where the whole lane 1
subtrees went to groups 1 and 2. The requirement is a span of the die, which
holds, and the shift power case below shows no hot spot (0.47% drop).

Shift exception
---------------

In shift the ports keep their 7.5 ns budget against a 10 ns period, and the
``cfg_`` paths carry about 2.6 ns of hold cells that func needs at the fast
corner. Those paths end on the ``D`` pins of scan flops, which take ``SCD``
in shift, so the shift mode now drops their setup check and keeps the hold
check. The scan shift bench drives every functional input at random on
every cycle while the chains shift. A copy of the routed netlist in which one
flop's ``SCE`` was made ``scan_en and not cfg_wvalid`` passed the old bench
and failed the new one with 276 mismatches.

Outline and taps
----------------

The floorplan scripts now hold the outline and the taps as the numbers in the
specification's RTL freeze section. A second build with those scripts gave
the same DEF and netlist, checksum for checksum, as the build that sized the
outline from the netlist (utilization 52.0% on the frozen core).

Whole sign-off
--------------

The run (``signoff run signoff/vtt.toml --record``, 8 cores) was made in a
clean worktree of commit 1f6ff52 holding a copy of this layout, where the
lock check found no locked copy and reported N/A. Every check up to DRC
passed: design, size, bench, placement, grid, structure, antenna, coverage,
crossings, macros, equiv, parasitics, electrical, corners, slack (57 of 57
items, every mode and corner), exceptions, clocks, sdc, constrained, power,
lvs, routing, rtl, ir, gatesim and mutants. We stopped the run in DRC after
29 minutes, once its well deck had reported NW.b1 and the front, back and
four of the five extra decks had finished clean, so goals and the record were
not judged and runs/signoff.csv was not written.

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R10
   * - func setup slack, slow (ns)
     - +0.152
     - +0.331
   * - hold slack, worst mode, fast (ns)
     - +0.087
     - +0.054
   * - shift setup slack, slow (ns)
     - -2.962
     - met (see the slack items)
   * - clock insertion, slow / fast (ns)
     - 2.188 / 0.973
     - 2.467 / 1.087
   * - clock skew, slow / fast (ns)
     - 0.270 / 0.168
     - 0.258 / 0.174
   * - hold cells, share of cell area
     - 0.73%
     - 0.78% (846 cells, 9,486 um2)
   * - workload power (mW), IR drop VDD / VSS
     - 121.3, 1.16% / 1.05%
     - 125.8, 1.23% / 1.08%
   * - shift power (mW), IR drop VDD / VSS
     - not run
     - 37.2, 0.465% / 0.389%
   * - global route overflow (tracks)
     - 6
     - 34
   * - DRC
     - NW.b1, 1,040 markers
     - NW.b1, 1,040 markers (wells deck)

The whole tree arrives about 0.28 ns later than in R09 (func slow: earliest
sink 2.209 ns, latest 2.467 ns). The SRAM clock pins now hang one gate level
above the flops, which the tree builder has to balance, but we have not traced
where the extra delay sits. The insertion stays within 3.0 ns at every corner
and mode.

Shift power case
----------------

``signoff run ... --only power,ir`` with the shift run of the testbench at
10 ns (``-D "power_run=test=shift,seed=2 +period_ns=10"``), counted over its
4,000 shift cycles with random scan data: 37.2 mW, of which 5.0 mW clock and
20.0 mW sequential, and a drop of 5.58 mV (0.465%) on VDD and 4.67 mV
(0.389%) on VSS against 1.6%. Sign-off reads the clock period over the whole
run, and the first try, with the frame before the shift at 8.333 ns, failed
on the period (8.62 ns measured). The energy over the window is 1.49 uJ for
4,000 edges, 0.37 nJ a shift edge.

Own checks
----------

On the routed layout, each with exit 0:

* ``make check-clock``: insertion at most 2.467 ns slow and 1.087 ns fast,
  skew at most 0.258 ns slow and 0.174 ns fast, over func, shift and capture.
  In shift the 10 SRAM clock pins carry no clock.
* ``make check-hold-area``: 0.78% of 1,208,839 um2.
* ``make check-gds``: one top cell, 10 SRAMs merged, no TopMetal2 shape.
* ``make check-taps``: ten taps on strap ends, each at its frozen centre.
* ``make check-chains CHAINS_STAGE=final``: 11 of 11. The first try traced
  only 3 of 16 chains, because the check's pattern did not take the hold
  delay cells (``dlygate4sd*``) on scan links as buffers; the pattern was
  fixed.
* ``make check-floorplan``: 54 of 54; starting utilization 51.48% at the
  floorplan stage, placed 54.34%, spine 66.3% and north strip 66.6% free.
* ``make scan-sim-final``: SDF of the shift mode at both corners, 17,436
  bits compared on 16 chains in 6,540 shift edges, no mismatch, in 30 s
  (fast) and 38 s (slow).
* ``make xcheck``: no unknown control output after reset. A copy of the RTL
  in which ``u_pixel_in.dropping`` lost its reset failed it with
  ``unknown control output: pix_tready x``.
* ``make handoff``: the abstract, the six timing views written one corner a
  session, the SDC of each mode, SPEF, chains and taps, with their checks.

Open
----

* NW.b1, 1,040 markers. The pending row had put them inside the SRAM
  footprints, where the kit's SRAM layout holds empty placeholder cells. Of
  the 3,104 marker shapes of the deck, 2,064 do lie inside the footprints,
  and sign-off leaves those out, but the 1,040 that it counts lie in the two
  1.44 um gaps where window banks stand back to back (y 304.74 to 306.18 and
  792.36 to 793.8 um), 520 in each. The deck takes the edge N-wells of two
  facing banks for different nets, which must stand 1.8 um apart. The back
  gap is now at least 1.8 um (run R11).
* The extra0 DRC deck of this layout did not finish, and the record was not
  written.
