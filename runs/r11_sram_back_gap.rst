R11: SRAM back gap for NW.b1, whole sign-off
============================================

The DRC of R10 counted 1,040 NW.b1 markers, all in the two 1.44 um gaps
where window banks stand back to back. NW.b1 asks for 1.8 um of P-well
between N-wells of different nets, and the deck takes the edge N-wells of two
facing SRAMs for different nets. The floorplan now keeps at least 1.8 um
between facing backs, which the rows round up to 5.22 um. Each column grows
by 7.56 um, and the north strip shrinks by as much. Nothing else changed:
the RTL is that of commit 7ec19ea and the scripts those of commit bc5c5b0.

The layout
----------

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R11
   * - SRAM back gaps (um)
     - 1.44
     - 5.22
   * - global route overflow (tracks)
     - 34
     - 55
   * - placed utilization
     - 54.34%
     - 53.92%
   * - clock insertion, slow / fast (ns)
     - 2.467 / 1.087
     - 2.399 / 1.078
   * - clock skew, slow / fast (ns)
     - 0.258 / 0.174
     - 0.326 / 0.207
   * - hold cells
     - 846, 9,486 um2, 0.78%
     - 808, 8,796 um2, 0.73%
   * - shift power (mW), IR drop VDD / VSS
     - 37.2, 0.465% / 0.389%
     - 37.4, 0.454% / 0.365%

Skew is largest in func and capture at the slow corner, between the SRAM
clock pins (earliest, 2.072 ns) and the NCC picker's flops (latest,
2.399 ns). The scan groups still span the die (x 18 to 2,420 um in every
group).

Whole sign-off
--------------

``signoff run signoff/vtt.toml --record`` on 8 cores, in a clean worktree of
commit bc5c5b0 with a copy of this layout and the NW.b1 row taken off the
pending list.

The verdict is ``SIGNOFF PASS vtt: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, in 47 minutes. The record check wrote its
21 figures to runs/signoff.csv. DRC ran the kit's 862 rules with no marker,
and its well deck has no NW.b1 marker left.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func / shift / capture (ns)
     - +0.313 / +1.102 / +18.344
   * - hold slack, fast, func / shift / capture (ns)
     - +0.073 / +0.088 / +0.073
   * - hold slack at the SRAM inputs, slow (ns)
     - +0.223 (``A_DIN[50]`` of lane 0's window bank 0)
   * - clock latency, skew, port skew (sign-off, ns)
     - 2.392, 0.256, 0.151
   * - clock-pin slew at typical (ps)
     - 69.8, against 150
   * - workload power (mW)
     - 125.3 (macros 66.3, clock 17.1)
   * - IR drop, workload, VDD / VSS
     - 1.186% (14.2 mV) / 1.012% (12.1 mV), against 1.6%
   * - router violations, DRC markers, LVS
     - 0, 0, pass
   * - cells: synthesis, placed, logic
     - 68,653, 79,055, 63,218
   * - wire length (mm)
     - 4,934
   * - coverage, lines / branches
     - 99.6% / 99.5%
   * - mutants, all / control
     - 100% / 90%

Release run
-----------

``make signoff`` from a clean checkout of commit f8ce010 (68 minutes) rebuilt
the layout from the RTL, with a DEF identical to this run's, and gave
``SIGNOFF PASS vtt: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The record check passed its 23 items against runs/signoff.csv. The
shift power case, the clock, hold-buffer, GDS, tap, floorplan, four-state,
routed scan shift, chain and hand-off checks that the target runs all passed.

Own checks
----------

Each with exit 0 on this layout: ``make check-clock`` (figures above),
``check-hold-area``, ``check-gds``, ``check-taps`` (all ten taps at their
frozen centres), ``check-chains CHAINS_STAGE=final`` (11 of 11),
``check-floorplan`` (54 of 54, back gaps 5.22 um), ``scan-sim-final``
(17,436 bits, no mismatch, at both corners), ``handoff`` and
``equiv-place`` (three proofs, exit 0).

We also ran the kit's antenna deck made stricter, so that a diode does not
lower a gate's ratio, on this GDS in KLayout (17 minutes, one core). It
reported no marker. This deck is not part of sign-off, and we did not show
that it fails on a bad input.

Open
----

* Sign-off's ``rtl`` check passes with a note that 789 of its 29,090 compare
  points (among them lane 0's ``row_x`` bits) rest on 20,000 random cycles,
  not a proof. The project's own proof of the synthesized netlist against
  the RTL (``make equiv-place``, first step) closes with exit 0.
* The SPEF of the hand-off views is one nominal extraction scaled by 1.12 and
  0.88, as sign-off's own corners are.
