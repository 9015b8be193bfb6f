R13, release 1.0
================

R13 is the release run of the block: ``make signoff`` from a clean checkout,
which rebuilds the layout, runs the project's own checks and the hand-off
views with their checks, then ``signoff run signoff/vtt.toml --release`` and
the shift and capture power cases. A release run applies the release bars,
allows nothing open and plants the nine faults of ``signoff/vtt.toml`` that
are kept for a release, one in each copy of the build.

The layout is the one of R12. The clean checkout rebuilt it to the same
DEF byte for byte (MD5 ``64d647bbbc474ba69244db8732fcda4b``), so every
layout and timing figure of R12 stands and is measured again here.

What changed since R12
----------------------

* Nine release faults, one for each own check that the requirements name,
  and ``make signoff`` as the release run (own checks first, so that the
  fault copies find their inputs).
* The hand-off chain file names each chain's ports, and new checks hold the
  abstract to the DEF and GDS and the timing views to flat timing
  (``make handoff-boundary``).
* Bench run ``test=shift`` captures one 40 ns period after the last shift
  edge and prints the window, and the bench clock no longer runs 1 ps slow.
  The capture power case uses the window.

First attempt: record
---------------------

The clean checkout of fa7da11 passed every own check and the hand-off, then
failed the release run on one item::

    PASS  faults       9 of 9 items passed, 444 s
    FAIL  record       22 of 23 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_capture_end_ns, bench_capture_start_ns
    SIGNOFF FAIL vtt (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The bench's two new figures had no entry in the record. A release run may
not write the record, so a bench-only run with ``--record`` on the same
build wrote them (commit c2589eb). It also renewed the level-0 and shift
windows, which the 1 ps clock correction had moved by 39 to 43 ns. Every
other recorded figure lay within 2% of R12's.

Release run
-----------

The clean checkout of c2589eb ran ``make signoff`` in 48 minutes and ended
with exit status 0. Synthesis and the layout to GDS took 2 minutes, the own
checks and the hand-off views 16.5, the release run 19 and the shift and
capture power cases 5.5 and 5.3. The release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  slack        57 of 57 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  power        4 of 4 items passed, 398 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 624 s
    PASS  lvs          10 of 10 items passed, 625 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 461 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt: 31 passed; not applicable: frozen, rebuilt, levels

The other checks (design, size, placement, structure, antenna, grid, macros,
parasitics, crossings, electrical, corners, exceptions, clocks, sdc,
constrained) passed too. The figures equal R12's:

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R13
   * - setup slack, slow corner: func, shift, capture
     - +0.564, +1.317, +18.414 ns
     - +0.564, +1.317, +18.414 ns
   * - hold slack, fast corner: func, shift, capture
     - +0.113, +0.125, +0.125 ns
     - +0.113, +0.125, +0.125 ns
   * - workload power, IR drop ``VDD`` / ``VSS``
     - 125.5 mW, 1.201% / 1.023%
     - 125.6 mW, 1.201% / 1.023%
   * - shift power, IR drop
     - 37.3 mW, 0.463% / 0.369%
     - 37.3 mW, 0.463% / 0.369%
   * - capture period power, energy, IR drop
     - estimated from shift, about 1.5 nJ
     - 27.8 mW, 1.113 nJ, 0.323% / 0.266%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - global route overflow, DRC
     - 4, 0
     - 4, 0

Every own check passed: ``check-clock`` (2.371 ns slow and 1.060 ns fast
insertion, 0.165 ns skew), ``check-scan-en`` (8.115 ns needed of 9),
``check-hold-area`` (0.82%), ``check-gds``, ``check-taps``,
``check-floorplan`` (43 and 54 checks), ``xcheck``, ``scan-sim-final``
(17,436 bits and the capture's 8,078 bits without mismatch),
``scan-sim-se-short`` (2,138 mismatches at 7.0 ns, as it must), both
equivalence chains (EQUIVALENT, exit 0), ``handoff`` (every view written
and held to the layout) and ``handoff-boundary`` (120 comparisons within
20 ps), and ``check-chains`` on the final netlist (13 of 13).

Faults
------

Each fault is planted in a copy of the routed build and must make its check
fail with the text given. The clean copy of each command passed first.

.. list-table::
   :header-rows: 1

   * - fault
     - planted
     - check and text
   * - ``scan_shift_repeated_bit``
     - the routed netlist of the scan simulation, where flop 201 of chain 5
       shifts in the same bit as flop 200
     - ``make scan-sim-final``: ``FAIL scan shift of`` (549 mismatches on
       chain 5)
   * - ``chain_cut_short``
     - the final netlist, with 30 flops of chain 6 cut out of the chain
     - ``make check-chains CHAINS_STAGE=final``: ``FAIL chain lengths``
       (515 to 545 flops)
   * - ``clock_trunk_thin_wire``
     - the nominal extraction, with 40 times the resistance and 4 times the
       capacitance on the clock trunk's second segment
     - ``make check-clock``: ``FAIL func slow: insertion delay`` (6.785 ns)
   * - ``hold_cells_over_limit``
     - the final DEF, with 9,000 more delay cells named as hold repair names
       them
     - ``make check-hold-area``: ``FAIL hold-buffer area`` (11.35%)
   * - ``supply_tap_moved``
     - the final DEF, with the middle north ``VDD`` tap 40 um east
     - ``make check-taps``: ``FAIL VDD north tap centred``
   * - ``sram_flipped``
     - the placed DEF, with lane 0's window bank 0 in orientation N
     - ``make check-floorplan``: ``FAIL west slot 1``
   * - ``routing_layer``
     - ``flow/config.mk``, with signals routed up to TopMetal1
     - ``make check-floorplan``: ``FAIL flow routes signals``
   * - ``irq_no_reset``
     - the RTL, with the interrupt status and enable registers without reset
     - ``make xcheck``: ``FAIL xcheck`` (``irq`` unknown)
   * - ``topmetal2_strap``
     - the final GDS, with a 10 x 200 um TopMetal2 strap
     - ``make check-gds``: ``FAIL 1 shapes on TopMetal2``

The figures in parentheses come from the same faults run on the R12 build,
where the checks print them.

Not checked
-----------

* At a release of over 10,000 cells sign-off's DRC leaves out the kit's
  extra rules. The R12 run, which was not a release, ran them and passed.
* Sign-off's DRC notes that metal density was not checked. The block carries
  no metal fill, so the chip's fill and density check must cover it.
* DRC and LVS take the SRAM as the kit's black box.
