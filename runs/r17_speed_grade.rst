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
