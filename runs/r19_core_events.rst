R19, release 3.2: core events through a core reset, and global routing
=====================================================================

Release 3.2 is release 3.1 with one RTL repair and two changes to the layout
flow, laid out anew in one run. The interrupt events DONE and PKT_ERR now
survive a core reset asserted in their first cycle, and global routing ends
8 gcell edges over the adjusted capacity by 8 tracks, where release 3.1's
tip ended 110 by 118.

Core events through a core reset
--------------------------------

Each core event that crosses to ``clk_cfg`` is held for two ``clk_core``
cycles so that one ``clk_cfg`` edge sees it. ``done_event`` in the result
output and ``pkt_error_event`` in the sequencer were reset synchronously by
the core reset, so a reset asserted in the first cycle of the pulse ended
it at the next ``clk_core`` edge. Where the pulse's one ``clk_cfg`` edge
fell in its second cycle, IRQ_STATUS never saw the event: a record taken
whole gave no DONE and no interrupt, and a discarded packet no PKT_ERR. With
the other parity, or the reset a cycle later, the bit was set.

Both event flops now have no reset. A pulse that has begun keeps its second
cycle through the core reset, and none begins in reset, since the result
output's ``res_tvalid`` and the sequencer's state are cleared
asynchronously there. NOT_CONVERGED follows DONE with the record's CONVERGED
bit, which the core reset does not clear, so it needs no change of its own.

The result output's and the sequencer's unit benches now hold the register
file on a ``clk_cfg`` of half rate and run each event with the core reset
2.5 ns (DONE) or 2 ns (PKT_ERR) into its first cycle, into its second or not
at all, on both ``clk_cfg`` parities, and once with the reset before the
edge that would begin a pulse:

.. code-block:: text

    RTL of commit 6c6fea4 (release 3.1's tip), UNIT_RTL_DIR on a copy:
    FAIL ... word 10 on a clk_cfg edge, core reset in event cycle 1, CONVERGED 0: done_event low in its second cycle
    FAIL ... word 10 on a clk_cfg edge, core reset in event cycle 1, CONVERGED 0: IRQ_STATUS 000, expected 101
    FAIL ... template packet error begun on a clk_cfg edge, core reset in event cycle 1: IRQ_STATUS 000, expected 010
    unit-result_out 12 checks failed, unit-sequencer 16
    this RTL: make unit 10 of 10 pass

The unit benches raise ``clk_cfg`` in the same time step as ``clk_core``.
The chip lets ``clk_cfg`` lag by up to 0.5 ns, and with such a lag the
``clk_cfg`` edge just after the event's first ``clk_core`` edge falls in the
pulse's first cycle, so the failing parity is the other one; the benches do
not run with a lag, and the random lockstep bench, which does, meets no
reset in a pulse. The event flops start unknown until two ``clk_core``
edges into a reset, which the 8-cycle minimum covers; the bench's run from
unknown state in the four-state simulator (``make xcheck``, on the RTL)
passed.

A first form of the repair also gated the start of each pulse with the
synchronized reset. That gate can never change an output, since the
asynchronous reset already holds both events' sources low, and a bench run
with it removed passed, so it was left out.

Release 2.0's copy of both files, the reference of the lockstep comparison,
is the same as release 3.1's, so the comparison applies the same repair to
it (``tests/lockstep/reference_core_events.patch``, after the ready repair's
patch). None of the comparison's 20 runs asserts a core reset in either
cycle of any of their 962 DONE and 143 PKT_ERR pulses, so the comparison
cannot see the case. With a reset aimed at the first cycle in a scratch
copy of the random bench, the reference without the patch differed from
this RTL on ``irq`` (22,971 cycles on seed 1), and with it did not. That
copy is not part of the project.

Global routing
--------------

Release 3.1's tip, laid out again, ends global routing 110 gcell edges over
the adjusted capacity by 118 tracks (108 by 111 after the first route, which
R18 read from the congestion report as 99 by 111). The repair's netlist,
laid out with release 3.1's flow, ended 243 by 381, with the first route's
report showing 392 of its 819 tracks in the strip west of lane 0's column.

Two causes were found and mended:

- The pixel pins enter on Metal5 over lane 0's template bank and window bank
  0, and their 66 port buffers stood in the channel above window bank 0. Over
  the banks a net can turn only in the 14.7 um strip between the column and
  the die edge, which has 47 vertical tracks, and 63 port nets climbed it. A
  pin over the template bank now gets its buffer in the south channel and a
  pin over window bank 0 keeps it in the channel above (34 and 32), so each
  half of the strip carries about 33 nets. Each port net now has 374 to 483
  um of routed wire (with release 3.1's flow, up to 1,779 um on nets that
  went round by the channel's mouth), so the port buffers still stand near
  the pins, as the timing views' boundary check needs.
- The rest gathered in the strip above lane 1's column, where the register
  file's inverse Hessian words had been placed, 1 mm from the update unit.
  The placer's routability pass had stopped swelling cells with the top 1%
  of the die at 1.16 of its target, and its target is now 0.9.

.. list-table:: End of global routing, gcell edges over / tracks over
   :header-rows: 1

   * - netlist and flow
     - first route
     - final
   * - release 3.1's tip (6c6fea4)
     - 108 / 111
     - 110 / 118
   * - repair, release 3.1's flow
     - 286 / 819
     - 243 / 381
   * - repair, buffers split
     - 65 / 85
     - 60 / 83
   * - repair, buffers split, routability target 0.9
     - 65 / 79
     - 42 / 57
   * - this release (both, without the unneeded reset gate)
     - 10 / 10
     - 8 / 8

The "repair" rows ran on the first form of the repair, one gate larger.
Two other ideas failed and were dropped: a box for the register file at the
spine's north end, which the placer closes to all other cells, pushed the
NCC search and the update unit out of the spine, and global routing failed;
density caps of 50% over the strip above lane 1's column, or 55% over both
north strips, gave 3,079 edges over by 5,373 tracks and a failed route.

The last figure is below release 3.0's 26 by 28, but still not the
requirement's none, and a netlist change of a gate or two has moved it by
a factor of ten before.

Layout
------

The repair and both flow changes went into one run of the whole flow from
synthesis (commit afa0b87; tools/ is unchanged since release 3.0 but for
the log excerpt). It reached final DEF ad401299129e2f1c9d6baf65b4a7ee3e in
3 min 34 s on 8 threads, and ``make signoff SIGNOFF_RUN=--record`` rebuilt
the same DEF from the committed scripts. Synthesis gives 57,941 cells
(release 3.1: 57,780), and the routed wire is 4.65 m (4.57 m). The pixel
input buffers stand 34 in the south channel at y 54.8 um and 32 between
window banks 0 and 1 at y 537.9 um.

Global routing ends 8 gcell edges over by 8 tracks (log lines in
tools/logs/global_route_r19.txt). Each of the eight is one track over, on a
horizontal edge just above a column top where the north strip meets the
spine: six at lane 0's column (x 770 to 799 um, y 1,303 to 1,390 um) and
two at lane 1's (x 1,562 to 1,570 um). Detailed routing and the ECO's routes
end with no violation, and sign-off's DRC is clean.

The clock script moved the clock gates of all ten SRAMs up their branches
this time (``4_1_sram_clock.txt``), with leads of 0.131 to 0.256 ns at the
slow corner. The worst paths, routed and extracted:

.. code-block:: text

    func setup, slow:  +0.093  g_lane[0].u_lane.g_bank[2].u_sram.u_mem -> g_lane[0].u_lane.g_bank[2].captured[19]
                       +0.095  ... -> captured[17], captured[30]
    func hold, fast:   +0.136  u_regs.g_hinv[2].entry_word[437] -> scan_lockup_5_349
    shift setup, slow: +1.187  u_cfg_axil.rdata[20] -> cfg_rdata[20]
    capture setup:     +17.803 scan_lockup_11_479 -> g_lane[1].u_lane.g_bank[0].captured[29]

Record run
----------

``make signoff SIGNOFF_RUN=--record`` on commit afa0b87 (78 min): every own
check and the hand-off passed with no FAIL line, and sign-off gave
``SIGNOFF PASS vtt: 30 passed; not applicable: rebuilt, levels, faults,
record`` (DRC 2,169 s), with its figures in runs/signoff.csv. The shift,
capture and steep-pose power cases passed ``power`` and ``ir``. Static drop
is the worst node's drop over 1.2 V.

.. list-table:: Release 3.2 (R19) against release 3.1 (R18)
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.1
   * - func setup, slow corner
     - +0.093 ns
     - +0.085 ns
   * - hold, fast corner
     - +0.136 ns
     - +0.113 ns
   * - shift setup, capture setup
     - +1.187 ns, +17.803 ns
     - +1.244 ns, +17.735 ns
   * - level-0 workload power
     - 50.2 mW (goal at most 56)
     - 50.7 mW
   * - steep-pose, shift, capture power
     - 83.9, 36.5, 19.1 mW (0.766 nJ)
     - 84.3, 36.4, 25.9 mW (1.035 nJ)
   * - static drop, workload / steep / shift / capture, VDD and VSS
     - 0.52/0.55, 0.67/0.69, 0.35/0.31, 0.16/0.16 %
     - 0.50/0.60, 0.65/0.74, 0.36/0.34, 0.24/0.23 %
   * - cell area
     - 1.1569e+06 um2 (goal at most 1,170,000)
     - 1,150,620 um2
   * - clock insertion and skew, every sink (``make check-clock``)
     - 2.611 / 0.477 ns slow, 1.132 / 0.230 ns fast
     - 2.499 / 0.410 ns slow, 1.083 / 0.213 ns fast
   * - ``scan_en`` gap (``make check-scan-en``)
     - 8.639 ns slow, 6.760 ns fast
     - 8.539 ns slow, 6.768 ns fast
   * - hold buffers
     - 0.98%
     - 0.90%
   * - chains
     - 547 to 548 flops, 18 lockup latches
     - 547 to 548 flops, 22 lockup latches
   * - spare cells
     - 721 (1.06% of 68,273), 110.9 um at most
     - 721 (1.07% of 67,293), 111.0 um at most
   * - floorplan: netlist, spine, north strip
     - 52.49%, 74.5%, 74.2%
     - 52.36%, 74.9%, 73.1%
   * - end of global routing, edges and tracks over
     - 8, 8
     - 110, 118
   * - hand-off boundary (``make handoff-boundary``)
     - 120 of 120 within 20 ps
     - 120 of 120 within 20 ps

The capture case's window is the same 40 ns as R18's, and its power fell
from 25.9 to 19.1 mW. The bench loads the same random scan data, so with a
new netlist and chain order other flops toggle at the capture edge; no
other cause was looked for.

Function checks on this RTL: the locked bench's twelve runs and the steep
run inside sign-off's ``bench`` (16 of 16); ``make unit`` ten of ten;
``make lockstep`` against release 2.0's RTL with both repairs applied to its
copy, twelve bench runs and eight random seeds, no difference in any cycle
(23 min); mutants 29 of 30 and 18 of 20 with the same survivors (12, 92,
110), which ``make proof-mutants`` proved again on this RTL. CI (``.ci/run``
on a clean checkout, empty home) passed on commit 72e2a03 (20 min).

Release run
-----------

``make signoff`` from a clean checkout of commit ae28bd7, beside the
project's locked files: ``make releases`` rebuilt releases 1.0, 1.1, 1.2 and
2.0 to their DEFs, release 3.2 was built from its RTL to the record run's
final DEF (ad401299129e2f1c9d6baf65b4a7ee3e), every own check and the
hand-off passed with no FAIL line, and ``signoff run signoff/vtt.toml
--release`` gave:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  drc          3 of 3 items passed, 883 s
    PASS  goals        7 of 7 items passed
    PASS  faults       14 of 14 items passed, 524 s
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vtt: 32 passed; not applicable: rebuilt, levels

The shift, capture and steep-pose power cases passed ``power`` and ``ir``
with the record run's figures (36.45, 19.144 and 83.869 mW), and the run
ended with status 0 after 77 min. CI passed on commit ae28bd7 as well
(20 min).

What stays open: global routing ends 8 gcell edges over the adjusted
capacity; the SRAM lead is set on estimated wires, so the read and skew
margins are this route's; the update unit's registered selects rest on
their assertion and the lockstep comparison, not on the equivalence tool.
