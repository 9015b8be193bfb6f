R18, release 3.1: the ready repair and the ECO's mode constraints
=================================================================

Release 3.1 is release 3.0 with two repairs, laid out anew in one run: the
pixel input lowers ``pix_tready`` after a discarded template packet, and
the routed timing ECO times each mode with exactly that mode's constraints.
Nothing else changes in the RTL, the constraints or the flow's settings.

Ready after a discarded template packet
---------------------------------------

With the host's next template packet queued right behind a template packet
whose ``pix_tlast`` came early (beat 1, 2 or 3) or late (beat 673), the
pixel input took beats 0 and 1 of the queued packet in the two cycles after
the bad packet's last beat. The next TPL_LOAD then took the other 670 beats
as a template, discarded them for their length and set PKT_ERR again, and
template-valid stayed clear.

``pix_tready`` is a register loaded from the mode, and only the last beat of
a good packet held it low. After a discarded template packet the mode stays
at template until the sequencer has seen the registered ``pkt_done`` and
gone back to idle, two cycles later. The last beat of any template packet
that is not being dropped now holds ready low as a good last beat does
(``template_last`` in ``vtt_pixel_in``). A discarded window packet keeps
ready high, since the run still waits for its window.

The pixel input's unit bench drives the mode with the sequencer's timing
and queues a good template packet behind one whose ``pix_tlast`` comes on
beat 0, 1, 2, 3 or 673, with ``pix_tvalid`` held high:

.. code-block:: text

    release 3.0's RTL (commit c7481d4), make unit-pixel_in with UNIT_RTL_DIR on a copy:
    %Error: ... template ended on beat 0, next packet queued: beat 0 of the waiting packet taken in cycle 1 after the bad packet
    %Error: ... template ended on beat 0, next packet queued: beat 1 of the waiting packet taken in cycle 2 after the bad packet
    %Error: ... template beats forwarded 670, expected 672
    this RTL:
    template ended on beat 673, next packet queued: waiting packet taken whole at the next load
    PASS vtt_pixel_in

Its bad-template cases now also want ready low while the mode is still set,
which the old RTL fails first (``template short: ready after a discarded
template packet while mode is still set``). Release 2.0's RTL, the
reference of the lockstep comparison, has the same code, so the comparison
applies the same repair to its copy
(``tests/lockstep/reference_template_ready.patch``) and still compares
every output in every cycle.

The ECO's constraints by mode
-----------------------------

The ECO's mode reader took back the case analysis and the exceptions that
start on inputs or touch the lockup latches, then read the next mode's
constraints over the last. The two-cycle pose paths into the NCC search
(func and shift) start on registers, so they stayed in capture, and every
capture pass of both rounds timed them over two 40 ns periods. ``clk_cfg``
also stayed in shift and capture. The reader now also takes back the pose
exception and deletes ``clk_cfg``, and checks each reading: the clocks, and
how many periods the worst pose path gets, with its required time in the
log. On release 2.0's routed database:

.. code-block:: text

    old reader, capture:  u_ncc.pos_y[34]/D  required 80.95 ns  (two 40 ns periods)
    new reader, capture:  u_ncc.pos_y[34]/D  required 40.95 ns  (one period)
    old reader with the check: [ERROR FLW-0953] Timing ECO, capture: clocks clk_cfg clk_core, the mode gives clk_core.
    ... with clk_cfg deleted only: [ERROR FLW-0956] Timing ECO, capture: pose paths timed over 2 cycles, the mode gives 1.

The ECO log of this run, the same in each of the eight readings of each mode
over both rounds:

.. code-block:: text

    [INFO FLW-0955] Timing ECO, func: pose to NCC search required at 16.52 ns, 2 period(s) of 7.5 ns.
    [INFO FLW-0955] Timing ECO, capture: pose to NCC search required at 41.58 ns, 1 period(s) of 40.0 ns.
    [INFO FLW-0955] Timing ECO, shift: pose to NCC search required at 21.58 ns, 2 period(s) of 10.0 ns.

The pose paths have over 30 ns to spare in capture either way, so the ECO
repaired nothing that it had missed before. The fix makes each pass time
what sign-off times.

Layout
------

Both repairs went into one run of the whole flow from synthesis (commit
cdb776b; tools/ is unchanged since release 3.0). It reached final DEF
7371a26027d45321cc323f6d112bea20 in 4 min 40 s, and ``make signoff
SIGNOFF_RUN=--record`` rebuilt the same DEF from the committed scripts.
Synthesis gives 57,780 cells (release 3.0: 57,942), and the routed wire is
4.57 m (4.66 m).

Global routing ends 110 gcell edges over the adjusted capacity by 118 tracks
(release 3.0: 26 by 28), in the router's last count of the stage; the first
route ended 108 by 111, and 73 of its tracks lay within the 200 um square at
x 700 to 800 um, y 400 to 600 um, where the pixel input buffers in lane 0's
channel meet the spine beside window bank 0's capture flops. (This record
first gave 99 by 111, counting the first route's congestion report; run R19
corrected it.) Detailed routing and the ECO's routes end with no violation,
and sign-off's DRC is clean. The overflow stays open as before.

The clock script moved the clock gates of eight SRAMs. For lane 1's window
banks 2 and 3 no net up the branch gave a better read without bringing the
SRAM clock more than 0.32 ns before the latest register clock, so their
gates stay on their leaf nets with +0.054 and +0.032 ns at the estimate
(``4_1_sram_clock.txt``). Routed and extracted, their reads are the worst
func paths:

.. code-block:: text

    func setup, slow:  +0.085  g_lane[1].u_lane.g_bank[3].u_sram.u_mem -> g_lane[1].u_lane.g_bank[3].captured[23]
                       +0.087  ... -> captured[54]
                       +0.089  ... -> captured[38]
    func hold, fast:   +0.113  scan_lockup_2_400 -> u_ncc.row_y[2]
                       +0.136  u_sequencer.cmd_seen[0] -> scan_lockup_5_192
    shift setup, slow: +1.244  u_cfg_axil.rdata[31] -> cfg_rdata[31]
    capture setup:     +17.735 scan_lockup_13_314 -> u_ncc.u_picker.product[71]

Record run
----------

``make signoff SIGNOFF_RUN=--record`` on commit cdb776b (71 min): every own
check and the hand-off passed with no FAIL line, and sign-off gave
``SIGNOFF PASS vtt: 30 passed; not applicable: rebuilt, levels, faults,
record`` (DRC 2,039 s), with its figures in runs/signoff.csv (commit
70eff10). The shift, capture and steep-pose power cases passed ``power``
and ``ir``. Static drop is the worst node's drop over 1.2 V.

.. list-table:: Release 3.1 (R18) against release 3.0 (R17)
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.0
   * - func setup, slow corner
     - +0.085 ns
     - +0.109 ns
   * - hold, fast corner
     - +0.113 ns
     - +0.128 ns
   * - shift setup, capture setup
     - +1.244 ns, +17.735 ns
     - +1.162 ns, +18.282 ns
   * - level-0 workload power
     - 50.7 mW (goal at most 56)
     - 50.1 mW
   * - steep-pose, shift, capture power
     - 84.3, 36.4, 25.9 mW (1.035 nJ)
     - 83.8, 36.3, 27.1 mW (1.083 nJ)
   * - static drop, workload / steep / shift / capture, VDD and VSS
     - 0.50/0.60, 0.65/0.74, 0.36/0.34, 0.24/0.23 %
     - 0.51/0.53, 0.66/0.67, 0.40/0.32, 0.24/0.24 %
   * - cell area
     - 1,150,620 um2 (goal at most 1,170,000)
     - 1,149,200 um2
   * - clock insertion and skew, every sink (``make check-clock``)
     - 2.499 / 0.410 ns slow, 1.083 / 0.213 ns fast
     - 2.547 / 0.476 ns slow, 1.114 / 0.250 ns fast
   * - ``scan_en`` gap (``make check-scan-en``)
     - 8.539 ns slow, 6.768 ns fast
     - 8.634 ns slow, 6.839 ns fast
   * - hold buffers
     - 0.90%
     - 1.00%
   * - chains
     - 547 to 548 flops, 22 lockup latches
     - 547 to 548 flops, 28 lockup latches
   * - spare cells
     - 721 (1.07% of 67,293), 111.0 um at most
     - 721 (1.07% of 67,118), 114.7 um at most
   * - floorplan: netlist, spine, north strip
     - 52.36%, 74.9%, 73.1%
     - 52.40%, 74.5%, 74.1%
   * - global routing overflow
     - 110 edges, 118 tracks
     - 26 edges, 28 tracks
   * - hand-off boundary (``make handoff-boundary``)
     - 120 of 120 within 20 ps
     - 120 of 120 within 20 ps

Function checks on this RTL: the locked bench's twelve runs and the steep
run inside sign-off's ``bench`` (16 of 16, 24 s in the CI set alone);
``make unit`` ten of ten; ``make lockstep`` against release 2.0's RTL with
the repair applied to its copy, twelve bench runs and eight random seeds,
no difference in any cycle; mutants 29 of 30 and 18 of 20 with the same
survivors (12, 92, 110).

Release run
-----------

``make signoff`` from a clean checkout of commit 70eff10, beside the
project's locked files: ``make releases`` rebuilt releases 1.0, 1.1, 1.2 and
2.0 to their DEFs, release 3.1 was built from its RTL to the record run's
final DEF (7371a26027d45321cc323f6d112bea20), every own check and the
hand-off passed with no FAIL line, and ``signoff run signoff/vtt.toml
--release`` gave:

::

    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed, 766 s
    PASS  frozen       3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       14 of 14 items passed, 512 s
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vtt: 32 passed; not applicable: rebuilt, levels

The shift, capture and steep-pose power cases passed ``power`` and ``ir``
with the record run's figures (36.351, 25.886 and 84.253 mW), and the run
ended with status 0 after 76 min. CI (``.ci/run`` on a clean checkout,
empty home) passed on commit 817d9fa, which differs from 70eff10 only in
documents (20 min).

What stays open: global routing ends 110 gcell edges over the adjusted
capacity; the SRAM lead is set on estimated wires, so the read and skew
margins are this route's; the update unit's registered selects rest on
their assertion and the lockstep comparison, not on the equivalence tool.
