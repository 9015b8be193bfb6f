R17, release 3.0: the 133 MHz grade in release 2.0's footprint
===============================================================

Release 3.0 is release 2.0's function with ``clk_core`` at 7.5 ns
(133.3 MHz) and ``clk_cfg`` at 15 ns, laid out anew inside release 2.0's
die, pins and supply taps (design review rows H1 to H5). This record covers
the trial of release 2.0's RTL at 7.5 ns, the RTL and constraint changes,
the layout runs, the record run and the release run.

Settings
--------

The functional period is set once, in design.json. The constraints read it
there for func and for the flow's own mode, the bench gets it from sign-off
as ``+period_ns`` (and from ``tb/bench.mk`` in make), and the power window
follows from the bench's cycle count. Shift and capture keep 10 ns and
40 ns. ``make releases`` now also extracts commit 2fb612b and rebuilds
release 2.0's layout; it reached the released DEF (d3d93ce8...) in 2 min,
and that DEF is the start of release 3.0's ``[frozen]`` section (pins, pin
order, outline).

In the flow's own mode ``scan_en``'s paths to its logic loads are now
bounded by the 9 ns gap that the integration notes give the tester, not by
the period (case H1). ``make check-scan-en`` stays the gate on that gap.

Trial of release 2.0's RTL at 7.5 ns
------------------------------------

Before any RTL change, release 2.0's RTL (no file of ``rtl/`` differs from
commit 2fb612b) went through synthesis, placement, the clock tree, routing
and extraction at 7.5 ns in the kept footprint (commit 5a2bbd1 with the
tools commit 1dd15f1), with the SRAM clock pins ahead of their capture flops
(case H5).

The SRAM clocks are set by the clock script after the tree is built
(``flow/sram_clock.tcl``). Each SRAM's own clock gate is moved from its leaf
net to an earlier net of its branch, one tree level at a time, until the
SRAM clock pin leads the mean arrival of its 64 capture flops by at least
0.25 ns at the slow corner; a driver weaker than ``sg13g2_buf_8`` on the
chosen net is raised to it. In release 2.0's layout the SRAM clocks came
between 0.15 ns ahead of and 0.21 ns behind their capture flops, which is
why its read paths gave -0.16 ns when timed at 7.5 ns.

.. list-table:: SRAM clock lead over the capture flops after the move (placement parasitics, ns)
   :header-rows: 1

   * - bank
     - lane 0 slow
     - lane 0 fast
     - lane 1 slow
     - lane 1 fast
   * - template
     - 0.259
     - 0.132
     - 0.332
     - 0.131
   * - window 0
     - 0.170
     - 0.096
     - 0.251
     - 0.124
   * - window 1
     - 0.299
     - 0.159
     - 0.261
     - 0.142
   * - window 2
     - 0.215
     - 0.118
     - 0.257
     - 0.118
   * - window 3
     - 0.355
     - 0.156
     - 0.387
     - 0.175

Lane 0's window 0 ended at 0.170 ns: its move was judged alone, and a later
move raised a buffer that both branches share.

Sign-off's timing of the trial (``signoff run signoff/vtt.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed every item:

.. list-table:: Trial at 7.5 ns, sign-off's figures (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func
     - +0.026
     - +0.314
     - +1.650
     - +0.057
   * - shift
     - +1.014
     - +0.359
     - +1.791
     - +0.126
   * - capture
     - +18.396
     - +0.359
     - +19.199
     - +0.126

The worst func path is an SRAM read (lane 0 window 2, ``A_DOUT[57]`` into
its capture flop). The path classes at the slow corner, from the extracted
layout with the same constraints:

.. list-table:: Path classes of the trial, func slow (ns)
   :header-rows: 1

   * - class
     - worst slack
   * - SRAM reads into the capture flops, per bank
     - +0.026 to +0.189
   * - lane and NCC addresses into the SRAM pins
     - +1.435
   * - write data (pyramid writes) into the SRAM pins
     - +1.325
   * - enables into the SRAM pins
     - +1.605
   * - hold into the SRAM pins, fast corner
     - +0.188

Clock tree (``make check-clock``, every sink with the SRAM clock pins):
insertion 2.586 ns and skew 0.513 ns at the slow corner, 1.115 ns and
0.276 ns at the fast one (limits 3.0 and 0.6). The skew holds the SRAM lead.
Sign-off's own clock skew, over the registers, is 0.235 ns.

Placement (``make check-floorplan`` on the placed database): the netlist
enters placement at 52.48% (52% plus or minus one point), the spine is at
74.9% of its free area and the north strip at 73.2% (limit 75%), so the
room left for the RTL's timing changes is about 1,000 um2 in the spine and
7,200 um2 in the north strip (case H3). Cell area 1,144,132 um2, hold
buffers 0.89%. Global routing ended 14 gcell edges over by one track each,
all with free tracks.

Before the tree, with ideal clocks at the placement stage, func setup was
-0.762 ns: the pose registers into the NCC search's position registers
(``u_regs.group0_word`` to ``u_ncc.pos_x``, ``pos_y`` and ``row_x``, -0.76
to -0.48 ns) and the update unit's step into the multiplier's operand
(``u_update.step`` to ``u_update.x``, -0.50 ns).

The SRAM reads meet 7.5 ns with the lead inside the 0.6 ns skew target, so
the grade stays at 7.5 ns.

RTL changes
-----------

The placement of the trial showed two long paths in the RTL, and both were
fixed at their cause (commit 3d7e7df):

* The NCC search's position registers (``start_x``, ``start_y``, ``pos_x``,
  ``pos_y``, ``row_x``) add the pose words from the register unit, which
  launch on ``clk_cfg`` up to 0.5 ns late from the north strip. Config writes
  are refused while the core is busy, so the pose holds still from before a
  search starts to its end. The path from ``u_regs.group0_word`` to
  ``u_ncc`` is a two-cycle path in func, in shift (where ``scan_en`` holds
  every flop on its scan input) and in the flow's own mode, and the RTL
  asserts the pose still from the start of a search to its end
  (``a_pose_still``), except within three cycles of ``rst_cfg_n``, after
  which the run ends without a record. No cell was added for it.
* The update unit decoded its step counter (``step % 6``, the phase, the
  Hessian word ``HINV_ORDER[step]``, the pose and increment selects) in front
  of the multiplier's operand registers. These selects are now registers of
  their own, loaded from the next step with the counter, and
  ``a_operand_select`` asserts them equal to their decode of ``step`` in
  every cycle. The schedule is unchanged.

No latency moved, so the lockstep comparison needs no alignment. The
equivalence tool was not used on the update change: the selects are new
registers, which a register-by-register proof cannot pair. Its assertion runs
in every bench run.

.. list-table:: Checks of the RTL change
   :header-rows: 1

   * - check
     - result
   * - locked bench, twelve runs and the steep-pose run, at 7.5 ns
     - all BENCH PASS; sign-off's ``bench``: 16 of 16 items, 23 s for the
       twelve runs
   * - unit benches (``make unit``)
     - ten of ten pass
   * - ``make lockstep-bench`` against release 2.0's RTL (2fb612b)
     - twelve of twelve, no difference on any output in any cycle
   * - ``make lockstep-random-1`` and ``-2`` (1.5 million cycles each)
     - no difference
   * - sign-off ``mutants``
     - 29 of 30 and 18 of 20 caught; survivors 12, 92 and 110, as before, are
       proved by ``make proof-mutants``
   * - iteration (``bench_iteration_cycles``)
     - 576 cycles, 64 over 1,024 / 2 (at most 96)
   * - SRAM reads in the level-0 window (``make sram-enables``)
     - 5,300 (workload) and 16,948 (steep), the same as release 2.0's at
       8.333 ns, bank by bank

After the change, placement at the slow corner with ideal clocks gave func
setup -0.137 ns (within 5% of the period), from -0.762 ns in the trial. The
netlist entered placement at 52.40%, and the placed spine and north strip
stood at 74.6% and 74.0% of their free area.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - func setup, slow (sign-off)
     - skew, every sink (``make check-clock``)
     - note
   * - r3
     - RTL change, SRAM lead 0.30 to 0.42 ns at the estimate
     - +0.001 ns
     - 0.706 ns
     - shift setup -1.725 ns: the pose paths had only one cycle there
   * - r4
     - tree built from size 4 cells up, two-cycle pose paths in shift
     - reads +0.004 to +0.265 ns (own timing script, not sign-off)
     - 0.645 ns
     - cfg branch's latest clock 2.795 to 2.648 ns; SRAM leads up to 0.50 ns
   * - r5
     - SRAM moves judged by read slack and by the latest register clock
     - -0.093 ns
     - 0.520 ns
     - reads behind two size 1 buffers; a rerouted sequencer net
   * - r6
     - read nets kept from repair, timing ECO in two rounds
     - +0.164 ns
     - 0.550 ns
     - sign-off's timing passes in every mode (commit 0497aa7)
   * - r7
     - release 2.0's pins from a table, pixel input buffers in lane 0's
       channel at its west end
     - not run
     - 0.674 ns
     - a spare cluster moved 44 um east, five capture flops 135 um from a
       centre
   * - r8
     - pixel buffers east of that cluster, SRAM clocks within 0.37 ns of the
       latest register clock
     - not run
     - 0.606 ns (capture), 0.591 ns (func)
     - routing added 0.17 ns to the latest register clock
   * - r9, r10
     - SRAM clocks within 0.32 ns of the latest register clock
     - +0.109 ns
     - 0.464 ns (func), 0.476 ns (capture)
     - sign-off's ``parasitics`` found one net open that the router's check
       did not
   * - r11
     - nets left open by the sign-off extraction routed again in the ECO
     - +0.109 ns
     - 0.464 ns, 0.476 ns
     - the record layout (commit 57191f7)

In r3 the SRAM moves aimed at a lead measured late at both ends. The setup
check takes the capture clock early and loses reconvergence credit where the
SRAM branch leaves the tree higher up, so a late lead of 0.28 ns gave as
little as +0.004 ns. From r5 the clock script judges each move by the read's
own slack (0.2 ns at the estimate) and keeps every SRAM clock within 0.45 ns
of the latest register clock. In r5 the worst read came through two size 1
buffers (0.22 ns) that repair had put on the one-load net from ``A_DOUT`` to
its capture flop; in r6 those nets are kept from repair. The timing ECO now
runs twice, the second time on the extraction of the first round's route,
because a rerouted net took a detour (a size 1 NOR driving 74 fF, 1.16 ns)
into the sequencer's ``busy`` flop.

The first full sign-off of r6 passed every check but ``frozen`` and
``record``. DRC passed after 1,895 s. ``frozen`` found 159 pins moved: the
IO placer had put the north and south pins by the placement. From commit
c15ad02 every signal pin is placed from a table written from release 2.0's
final DEF.

Global routing, a fourth attempt
--------------------------------

R16 left global routing 4 gcell edges over, after three attempts on the
channels, the rails and the column edges. On the 7.5 ns layouts it ended 11
to 14 edges over (one track each, all with free tracks), most of them above
the west column's inner top corner, where the north strip's NCC nets turn
down past the column into the spine. The fourth attempt held cells within
60 um of each column's inner top corner to half density (a partial placement
blockage). Global routing then ended 8 and 9 edges over, but the displaced
cells went into the spine, which rose to 75.4% of its free area against the
floorplan check's 75%, so it was not kept. The record layout, with the pixel
buffers in lane 0's channel, ends 26 gcell edges over by 28 tracks, all with
free tracks, and detailed routing ends with no violation.

Boundary views and the pixel pins
---------------------------------

The own checks of r6's layout failed one item: ``make handoff-boundary``
found ``pix_tvalid``'s input hold at the slow corner 21.1 ps better in the
timing view than in flat timing (0.5275 against 0.5064 ns), over the 20 ps
that the check allows. The port's buffer stood about 1 mm from its pin,
beside the pixel input's logic in the spine, so the chip's driver saw the
whole Metal5 wire over lane 0's banks, which the view lumps into the pin.
From commit d776cd7 the placement stage moves the 66 pixel input buffers
into the channel between lane 0's first two window banks, the nearest rows
to the pins, and the long wire lies behind them. On the record layout all
120 comparisons agree within 20 ps, and the pixel inputs within 5 ps.

In r9 sign-off's ``parasitics`` check found net ``_004286_`` with one pin
apart from the rest of its extracted wire, in all three corners, and the
project's own extraction (``scripts/extract.tcl``) gave the same, while the
router's wiring check found no fault. From commit 57191f7 the timing ECO ends
by extracting the route as sign-off does, listing every net whose resistors
do not join all its pins (``scripts/spef_opens.py``, which listed exactly
this net on r9's extraction), and routing those nets again, twice at most.
On r11 it found the one net, routed it again, and found none after.

Record run
----------

``signoff run signoff/vtt.toml --record`` on r11 (commit 57191f7):
``SIGNOFF PASS vtt: 30 passed; not applicable: rebuilt, levels, faults,
record``, DRC passing after 1,828 s. Its figures are in runs/signoff.csv.
Every own check of ``make own-checks`` passed on the same layout, and the
fourteen release faults, planted on copies of it from a copy of the
configuration without the release bar, were each caught (14 of 14, 400 s).

.. list-table:: Release 3.0's record layout against release 2.0 (sign-off's figures)
   :header-rows: 1

   * - figure
     - release 3.0 (R17)
     - release 2.0 (R16)
   * - ``clk_core`` period
     - 7.5 ns
     - 8.333 ns
   * - func setup, slow corner
     - +0.109 ns
     - +0.575 ns
   * - hold, fast corner
     - +0.128 ns
     - +0.115 ns
   * - level-0 workload power
     - 50.1 mW (goal at most 56)
     - 43.7 mW
   * - steep-pose power
     - 83.8 mW
     - 74.1 mW
   * - shift power
     - 36.3 mW
     - 34.7 mW
   * - capture period energy
     - 1.083 nJ (27.1 mW)
     - 1.053 nJ (26.3 mW)
   * - static drop, workload / steep / shift / capture, VDD and VSS
     - 0.51/0.53, 0.66/0.67, 0.40/0.32, 0.24/0.24 %
     - 0.54/0.50, 0.67/0.62, 0.38/0.31, 0.23/0.20 %
   * - cell area
     - 1,149,200 um2 (goal at most 1,170,000)
     - 1,135,735 um2
   * - clock insertion and skew, every sink (``make check-clock``)
     - 2.547 / 0.476 ns slow, 1.114 / 0.250 ns fast
     - 2.458 / 0.213 ns slow, 1.063 / 0.137 ns fast
   * - ``scan_en`` gap (``make check-scan-en``)
     - 8.634 ns slow, 6.839 ns fast
     - 8.128 ns slow, 6.596 ns fast
   * - hold buffers
     - 1.00%
     - 1.01%
   * - chains
     - 547 to 548 flops
     - 546 to 547 flops
   * - spare cells
     - 721 (1.07%), 114.7 um at most
     - 721 (1.08%), 110.4 um at most
   * - placed regions (spine, north strip)
     - 74.5%, 74.1%
     - 73.6%, 73.4%

Power by group and SRAM reads
-----------------------------

``make sram-enables`` runs the locked bench's level-0 workload and the
steep-pose set for release 2.0's RTL (commit 2fb612b) at 8.333 ns and for
``rtl/`` at 7.5 ns, from the same bench run. Both make the same reads, bank
by bank, in the six level-0 iterations of the window (3,456 cycles: 28.8 us
at 120 MHz, 25.9 us at 133 MHz):

.. list-table::
   :header-rows: 1

   * - SRAM reads
     - workload, 2.0 and 3.0
     - steep, 2.0 and 3.0
   * - template bank, each lane
     - 1,536
     - 1,536
   * - lane 0 window banks 0 / 1 / 2 / 3
     - 314 / 245 / 323 / 242
     - 1,741 / 1,732 / 1,741 / 1,732
   * - lane 1 window banks 0 / 1 / 2 / 3
     - 343 / 209 / 342 / 210
     - 1,740 / 1,725 / 1,740 / 1,725
   * - all ten
     - 5,300
     - 16,948

``make sram-enables-fault`` still fails the count on the template-read fault
(3,072 reads a lane), as it must.

Power by group from sign-off's ``power`` (typical corner, func, the same
bench run and window in both releases; release 2.0's from R16, release 3.0's
from the release run):

.. list-table::
   :header-rows: 1

   * - mW
     - workload, 2.0 at 120 MHz
     - workload, 3.0 at 133 MHz
     - steep, 2.0
     - steep, 3.0
   * - SRAMs
     - 13.10
     - 14.56
     - 40.84
     - 45.37
   * - clock tree
     - 8.51
     - 10.09
     - 9.06
     - 10.75
   * - flops
     - 14.58
     - 16.32
     - 16.28
     - 18.16
   * - logic
     - 7.53
     - 9.18
     - 7.88
     - 9.52
   * - total
     - 43.72
     - 50.15
     - 74.07
     - 83.80

The SRAMs scale with the clock (the same reads in 10% less time). The clock
tree grows by 19%, more than the clock's 11%, since it is built of size 4
cells and up, and the logic by 22% with the timing repair at 7.5 ns.

Worst paths
-----------

Five worst paths of each mode in the release run's sign-off reports (setup
at the slow corner, hold at the fast corner), beside release 2.0's at
8.333 ns (R16):

.. list-table::
   :header-rows: 1

   * - mode, check
     - release 3.0 at 7.5 ns: slack (ns), from, to
     - release 2.0 at 8.333 ns (R16)
   * - func setup
     - +0.108, +0.114, +0.116, +0.116, +0.116: SRAM reads of lane 0's banks 1
       and 0 into ``captured[63]``, ``[10]``, ``[21]``, ``[8]``, ``[15]``
     - +0.575 to +0.673: the pose words into ``u_ncc.start_y``, the update
       unit's step into ``u_update.y``, one SRAM read
   * - func hold
     - +0.128, +0.132, +0.133, +0.136, +0.136: ``last_addr[8]`` of lane 0's
       read address to ``u_pixel_in.window``, ``b0_dy[3]`` to
       ``u_ncc.template[113]``, ``g_hinv[0].entry_word[204]`` to a lockup
       latch, the multiplier's ``middle_sum[9]`` to ``product[20]``,
       ``valid[6]`` to ``u_pixel_in.row[5]``
     - +0.115 to +0.132, into and out of lockup latches
   * - shift setup
     - +1.162, +1.171, +1.173, +1.174, +1.174: ``reg_addr[3]`` to
       ``rdata[14]`` in the AXI4-Lite slave, then ``rst_cfg_n`` to
       ``g_hinv[0]`` words
     - +1.202 to +1.273, the cfg read data to its ports
   * - shift hold
     - as func hold
     - +0.124 to +0.137, lockup paths and the multiplier
   * - capture setup
     - +18.282, +18.289, +18.324, +18.347, +18.348: lockup latches to
       ``u_update.pose[166]``, ``low_sum[47]``, ``res_tdata[13]``,
       ``u_update.x[24]`` and ``right_side[59]``
     - +17.806 to +18.374, lockup latches to capture flops and NCC
       registers
   * - capture hold
     - as func hold
     - as shift

At 7.5 ns every one of the five worst func setup paths is an SRAM read
(release 2.0: one of five), as the plan expected: the grade is set by the
macro's clock-to-output, and the SRAM clock lead is what leaves them +0.108
to +0.116 ns. The NCC start and update paths that set release 2.0's margin
are no longer among them.

Release run
-----------

``make signoff`` from a clean checkout of commit f59916b, beside the
project's locked files: ``make releases`` rebuilt releases 1.0, 1.1, 1.2 and
2.0 to their DEFs (64d647bb..., dc6d9fb9..., dd56bb50..., d3d93ce8...),
release 3.0 was built from its RTL to the record run's final DEF
(8be4f502ed465b7c6278014550f2222a), every own check and the hand-off passed
with no FAIL line, and ``signoff run signoff/vtt.toml --release`` gave:

::

    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed, 732 s
    PASS  frozen       3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       14 of 14 items passed, 393 s
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vtt: 32 passed; not applicable: rebuilt, levels

The shift, capture and steep-pose power cases passed ``power`` and ``ir``.
CI (``.ci/run`` on a clean checkout, empty home) passed on the same commit.

What stays open: global routing ends 26 gcell edges over the adjusted
capacity (four attempts in R16 and R17); the SRAM lead is set on estimated
wires, so the read and skew margins are this route's; the update unit's
registered selects rest on their assertion and the lockstep comparison,
not on the equivalence tool.
