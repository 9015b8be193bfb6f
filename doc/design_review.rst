Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each row gives the failing case, the fix now in the
specification, and the bench run or run record that covers it. Rows S1 to S3,
S5 and S6 come from a second review of the plan, and S4 from the review of
the change to the SRAM clocks before RTL freeze. S5 and S6 were answered
after RTL freeze. Rows E1 to E5 come from the review of the plan for the first
change after release 1.0 (the ending bits of the record and spare cells, made
as an ECO on the routed release), and are covered by release 1.1. Rows F1 to
F5 come from the review of the plan for the second change (the NOT_CONVERGED
interrupt and ID 0x5654_0003, made in metal only on release 1.1's spare
cells), and are covered by release 1.2. Rows G1 to G5 come from the review of
the plan for release 2.0 (release 1.2's function with clock gating and
skipped SRAM reads on a new layout), and are covered by release 2.0 (run
R16). Rows H1 to H5 come from the review of the plan for release 3.0
(release 2.0's function at 7.5 ns in release 2.0's footprint), and are
covered by release 3.0 (run R17).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A one-cycle core event launched on a ``clk_core`` edge that is also a
       ``clk_cfg`` edge is gone before the next ``clk_cfg`` edge, so about
       half the records raise no ``irq``. A one-cycle cfg strobe is seen
       twice by the core.
     - Core events are held exactly two ``clk_core`` cycles. Commands are
       toggles that the core edge-detects.
     - bench run ``test=phases``: records and packet errors ending on both
       ``clk_core`` phases, one START acting once
   * - R2
     - high
     - At an NCC offset of +8, or with about 9 degrees of rotation, level-2
       samples reach word 3 of a three-word row, which the bank map aliases to
       another row. LK at level 0 near x = 95 reads word 12, which aliases to
       the next row pair.
     - Each sample's neighbourhood is tested against its level before the
       address is formed. LK drops and counts samples outside, NCC never lets
       a candidate with a point outside win, columns past +8 are masked, and
       no read outside a level is issued.
     - bench run ``test=edges`` with the model's edge cases (NCC peak at each
       edge with rotation and scale, LK poses off each edge of each level)
   * - R3
     - high
     - ``rst_cfg_n`` alone during an update clears the inverse Hessian
       asynchronously while core flops capture it. ``rst_core_n`` alone
       clears ``busy`` asynchronously into the write-accept logic.
     - Cross-domain flops reset synchronously, but for the DONE and PKT_ERR
       event flops, which keep a begun event through a core reset. A cfg reset aborts the run and
       drops the rest of a packet. A core-ready bit makes the cfg side refuse
       commands.
     - bench run ``test=resets``: each reset alone and both, at their
       minimum length, at random cycles including the update turnaround and
       an AXI4-Lite write, with an access in the first cycle after release
   * - R4
     - high
     - On the first outline the channels held 45% of the free area but only
       the capture logic, so the spine was near 100% before the tree and
       repair.
     - Channels shrink to their pin-edge logic, the spare column height forms
       a north strip joined to the spine, and the floorplan check measures
       density by region.
     - region densities from the floorplan check on the first placement
       (runs/)
   * - R5
     - high
     - The die was sized on a netlist without scan flops. The swap adds about
       0.08 mm2, so the frozen outline would start near 59%.
     - Starting utilization is taken on the netlist that enters placement,
       with scan flops.
     - utilization from the floorplan check on the first placement (runs/)
   * - R6
     - medium
     - ``clk_cfg`` reaches its port up to 0.5 ns after ``clk_core``, but a
       generated clock with no offset times the crossings as aligned, so a
       short path passes at the block and fails on the chip.
     - The SDC gives ``clk_cfg`` a source latency window of 0 to 0.5 ns, and
       the integration notes require it of the chip.
     - sign-off timing of both directions at both corners
   * - R7
     - medium
     - A flat first NCC candidate (variance 0, numerator 0) makes every later
       compare 0 against 0, so the peak never moves. Ties make the winner
       depend on compare order.
     - A valid bit on the best, variance 0 never wins, ties keep the earlier
       candidate in raster order, and no valid candidate is flagged.
     - model and bench cases: flat first candidate, flat window, a tie within
       one pass, only negative correlation (``test=ncc``)
   * - R8
     - medium
     - In capture every group gate is open, so every flop is clocked on one
       edge, four times the per-edge charge of shift.
     - None in the design: the requirements give the rotation for shift and a
       single capture clock, whose average current equals shift's. The
       integration notes give the capture edge's charge.
     - the shift power case of run R10 (37.2 mW, 0.37 nJ a shift edge),
       with the capture edge estimated from it at about 1.5 nJ
   * - R9
     - medium
     - From the southwest corner to the northeast sinks is 3.0 to 3.5 mm. A
       stock tree gives 2.5 to 3.2 ns with derate, against 3.0 ns.
     - A placed trunk on Metal5 and Metal4 with a non-default rule, buffered
       about every 800 um, budgeted at 2.7 ns.
     - ``make check-clock`` at every corner and mode: run R07, and run R10
       on the frozen layout (at most 2.467 ns insertion, 0.258 ns skew)
   * - R10
     - medium
     - Clocking the SRAMs 0.2 to 0.4 ns early spends the skew budget twice,
       and SRAM input hold binds at the slow corner (``A_DIN`` about 0.99 ns).
     - SRAM clock pins are balanced inside the 0.4 ns skew budget, and SRAM
       input hold is budgeted at the slow corner within 5% hold-buffer area.
     - ``make check-hold-area`` and sign-off hold at the SRAM inputs, run
       R10: 0.78% hold-buffer area, worst SRAM input hold +0.294 ns slow and
       +0.078 ns fast, so on this layout the fast corner binds
   * - R11
     - medium
     - LANES chosen on the synthesis count can pick wrongly, since tree, hold
       and repair cells add 15% or more.
     - Each LANES candidate is compared after a trial placement with repair.
     - run record of both trial placements (runs/)
   * - S1
     - high
     - After a template load and a start both toggles are 1. ``rst_core_n``
       alone clears the core's copies, and at release it sees two new
       commands. ``rst_cfg_n`` alone returns the toggles to 0, which is also
       an edge.
     - While either domain is in reset, and in the first core cycle after,
       the core copies the toggles with commands suppressed. The cfg side
       answers command writes with SLVERR until the core is ready.
     - bench run ``test=resets``: a template load and a start, then each
       reset alone, then check that nothing starts
   * - S2
     - high
     - ``rst_core_n`` alone after 500 beats of a window packet. The DMA still
       holds 652 beats, which the core takes as the next template after a
       template load.
     - Each packet is checked for its exact length and discarded through its
       ``pix_tlast`` when wrong. A rest of exactly the expected length cannot
       be told apart, so the integration notes require the DMA to be reset
       with the core.
     - bench run ``test=resets``: core reset in mid-window, then a template
       load, the rest of the window, and a good template
   * - S3
     - medium
     - A cfg reset while the record is being sent, with ``res_tready`` low,
       drops ``res_tvalid`` without ``res_tlast``, and the receiver joins two
       records.
     - Once word 0 has been offered the record is finished, whatever the cfg
       side does. Only runs whose record has not begun are cancelled.
     - bench run ``test=resets``: cfg reset and ABORT after word 0 with
       ``res_tready`` low
   * - S4
     - medium
     - With the lanes' SRAM clock gates below core group gates 0 and 1, no
       flop can move onto or off those gates with the equivalence proof
       closed, so groups 1 and 3 never reach the west of the die (run R05).
       Moving the SRAM gates to the root clock must not let an SRAM clock in
       shift, nor skew the SRAM clock against its capture flops beyond the
       budget.
     - The SRAM clock gates take the root ``clk_core``. Their enable is
       still low while ``scan_en`` is high, so the memory clocks stop in
       shift whatever the ring does, and the tree balances the SRAM clock
       pins with the flops in func and capture.
     - run R10: every group spans the die, the stitched netlist proved
       equal; ``make check-clock`` with the SRAM pins (skew at most
       0.258 ns) and no SRAM clock in shift; bench run ``test=shift``
   * - S5
     - high
     - At level 0 a poorly conditioned step moves the translation to
       x = -60. With a near-identity matrix the next iteration samples
       x = -76 to -45, all outside the window: every sample is dropped, the
       six sums are 0, the increment is 0 and the convergence test passes, so
       the record says converged with a pose off the image.
     - An iteration converges only if it used at least ``MIN_USED`` samples,
       a quarter of its level's template (16, 64 and 256 at levels 2, 1 and
       0). One that passes the test with fewer ends the run with
       converged = 0.
     - bench run ``test=edges`` with the model's cases ``drop_off_level0``
       (a level-0 step throws the pose to x = -57), ``drop_level2_all`` and
       ``drop_all`` (off the window at level 2, before any level-0
       iteration), ``drop_used_min`` (exactly 16, 64 and 256 samples, converges)
       and ``drop_used_min_less_l2``, ``drop_used_min_less_l0`` (15 and 255
       samples, the run ends not converged)
   * - S6
     - high
     - Shift holds ``scan_en`` at 1 by case analysis, so its changes are
       timed only in capture, against 40 ns. The tester may move it up to
       5 ns after an edge and resume the 100 MHz shift clock 10 ns after
       the capture edge. Flops that see the change after the next edge
       capture instead of shifting or shift instead of capturing, and late
       group gates let extra groups pulse.
     - The integration notes state the least time between the ``clk_core``
       edges on either side of a ``scan_en`` change, 9 ns, from the tester's
       budget, the tree's latency at the slow corner and the ``SCE`` setup.
       On the run R12 layout the tree takes 2.176 ns and capture timing
       needs 8.115 ns (8.240 ns on the R11 layout).
     - ``make check-scan-en`` at both corners, ``make scan-sim-final``
       (load, capture and unload of the routed netlist with SDF at both
       corners, 9 ns after the capture edge, 8,078 bits against the 40 ns
       reference, no mismatch) and ``make scan-sim-se-short`` (7.0 ns gives
       2,138 mismatches), on the run R12 layout
   * - E1
     - high
     - The base was to be rebuilt from a git tag and the RTL edited in place.
       A clean checkout has no tag, and with ``rtl/`` changed, CI would place
       the new RTL from scratch, a layout that is never released.
     - Release 1.0's RTL, scripts and sign-off configuration stay as they
       are, and make rebuilds its database and stops unless the DEF equals
       the release's. RTL and test changes are patches in ``eco/`` applied to
       a copy, signed off by ``signoff/vtt-eco1.toml`` with the same limits.
     - run R14: ``make signoff`` from a clean checkout, base DEF MD5
       64d647bb... equal to release 1.0's
   * - E2
     - high
     - The patch sweeps the old cones of the changed registers and the timing
       ECO resizes and legalizes freely, so start cells are removed and moved
       and the frozen check fails.
     - Start cells are locked around every legalization, the timing ECO holds
       them and only adds buffers, and every removed start cell is written
       out by the patch stage and listed under ``except``.
     - sign-off ``frozen`` on the first patched DEF and in run R14 (0 moved,
       0 resized, 45 removed and listed), and its ``goals`` on these figures
   * - E3
     - high
     - The design is synthesized flat, so a fresh synthesis of the new RTL
       can restructure every cone, and equiv between the patched layout and
       it ends undecided, which fails.
     - The patched synthesized netlist (release netlist plus the changed
       cones, cut at proved nets of the release's) is ``files.synth``, and is
       proved against the new RTL through a fresh synthesis of it.
     - ``make eco-equiv-synth`` and ``eco-equiv-final``; sign-off ``equiv``
       and ``rtl`` in run R14
   * - E4
     - medium
     - A bench assertion on the SRAM enables cannot catch mutant 90: the bench
       may not reach inside the design and mutants run without assertions.
     - Mutant 90 stays proved. The rule that no SRAM is enabled in shift is
       asserted by the routed scan shift simulation.
     - ``make eco-scan-sim-final``, seen failing with one enable tied high
       (fault ``sram_enabled_in_shift``); ``make eco-proof-mutants``
   * - E5
     - high
     - The last iteration that the limit allows passes the test with too few
       samples: both "ended by the minimum-use rule" and "limit reached" hold,
       and either precedence fits "at most one bit".
     - FEW_SAMPLES when the last iteration passed the test with too few
       samples, ITER_LIMIT when it failed the test and was the last allowed,
       each a register set at the last update.
     - bench runs ``test=edges`` (``drop_used_min_less_l0_last``,
       ``drop_used_min_less_l1``, ``drop_off_level1``,
       ``drop_lost_zero_threshold``), ``test=tracking``
       (``limit_level1_last``, ``limit_level0_converged``) and ``test=meet``
       (ABORT and ``rst_cfg_n`` as the record begins), on the patched copy
   * - F1
     - high
     - The ID bit, the bit-2 read-back and the new ``irq`` term change the D
       cones of ``rdata[0]``, ``rdata[2]`` and ``irq``, which also carry
       ``clk_core`` to ``clk_cfg`` paths held by hold cells (0.55 ns
       requirement). A cone rebuilt from a fresh synthesis bypasses those
       cells, and the spare mix has no delay cell.
     - Every release cone and its hold cells stay. Each new term joins at the
       flop's D pin through a spare gate and taps existing nets after their
       hold cells (``done_event`` after its two delay cells). The patch script
       plans the hold of each ``clk_core`` tap against the north strip's
       spares before binding: ``converged`` gets XOR2, MUX2 and two inverter
       stages, each in a cluster of its own. No hold exception.
     - fast-corner hold of every new path in run R15 (+0.271 ns at worst);
       sign-off ``slack``
   * - F2
     - high
     - ECO 1's make file applies every ``eco/*.patch`` to release 1.1's copy,
       so an ECO 2 patch would either fail on the old ID or turn release
       1.1's copy into 1.2, and its DEF check would fail. Variables read in
       recipes can be redirected by a second make file.
     - ECO 2's patches, make file and scripts stand in ``eco/eco2/``, which
       that wildcard does not reach, with variables of their own (``ECO2_``)
       and flow variant ``eco2``. Release 1.1's final DEF is checked against
       its full MD5 before ECO 2 starts.
     - clean-checkout ``make signoff`` of run R15: DEFs of 1.0 and 1.1
       checked, then ECO 2
   * - F3
     - medium
     - A goal of nets rerouted at most the script's own count fails, because
       the incremental router also moves neighbouring nets.
     - The bound (88) is the frozen check's figure on the first patched DEF,
       against 59 nets that the patch stage touched.
     - ``frozen`` and ``goals`` on ``build/eco2/layout/2_route.def`` and at
       release (run R15)
   * - F4
     - high
     - Release 1.0's four-state fault patches the ``irq`` reset lines of
       ``rtl/vtt_regs.sv``, which ECO 2's RTL patch changes, so the fault's
       copy would reject a hunk and crash, which is no catch.
     - ECO 2's configuration plants its own fault, a patch applied after ECO
       2's own that removes the reset of the three-bit interrupt registers.
     - sign-off ``faults`` of ``signoff/vtt-eco2.toml`` (``make eco2-xcheck``
       fails), run R15
   * - F5
     - medium
     - Where no ``clk_cfg`` leaf near the spare flops has room, a spare BUF_4
       goes into the clock path, and the frozen ``clock_tree`` item fails on
       the buffer and on any sink moved behind it.
     - The patch stage writes every clock-tree change
       (``build/eco2/layout/clock_changes.txt``). Both new flops found leaves
       with room (7 and 8 sinks), so no tree cell changed, and ``except``
       lists the two new sinks.
     - ``frozen`` on the first patched DEF and at release (run R15)
   * - G1
     - high
     - Release 1.2's outline was kept for a smaller netlist. The floorplan
       check holds the netlist entering placement to 52% within one point,
       and the gated netlist starts at 46.3% in release 1.2's core.
     - The outline is made anew at 1.6:1 and 52% for release 2.0's netlist
       and fixed at its RTL freeze with the supply taps, pins on the same
       edges (specification, RTL freeze). Die area is a sign-off goal.
     - ``make check-floorplan`` (51.94%), ``make check-taps`` (10 of 10 at
       their frozen places), sign-off goal ``die_area_um2`` (3,504,686 um2,
       run R16)
   * - G2
     - high
     - With reads skipped, SRAM power follows the pose, and a steep rotation
       reads far more banks than the workload frame. The static-drop case at
       1.25x the typical workload no longer bounds level-0 power.
     - A third power case on a level-0 frame whose samples need a new window
       word at every sample (``tests/cases/steep``, 2.26 bank reads a sample
       against 0.36), run through sign-off's ``power`` and ``ir``. Its power is
       the block's level-0 maximum in the integration notes.
     - sign-off ``power`` and ``ir`` on the steep case (``STEEP_POWER`` in
       the Makefile): 74.1 mW, 0.67% ``VDD`` and 0.62% ``VSS`` on the final
       layout (run R16), against 43.7 mW for the workload; release 1.2 takes
       128.2 mW on the same case
   * - G3
     - high
     - A fresh flat synthesis of release 2.0 against release 1.2's patched
       netlist ends undecided, and an undecided point fails.
     - The clock gating step is proved RTL against RTL: release 1.2's promoted
       RTL (commit 789e257) against the changed RTL, clock gates read as
       enables. Netlist proofs stay within release 2.0's own chain.
     - ``make equiv-gating`` (EQUIVALENT, exit 0, register by register) on
       the gating step's commit e1fcb3c, in CI; ``make lockstep`` for the
       lanes' read rule, which is not gating alone
   * - G4
     - high
     - The worst setup paths are SRAM reads into capture flops. A MUX2 before
       D to hold a word costs about 0.28 ns, and an enable from the lane's
       reads alone would drop the NCC search's reads of lane 0's banks.
     - Nothing goes between ``A_DOUT`` and the capture flops. Each bank's
       capture flops take a clock gate enabled by a read, by the lane or the
       NCC search, in the cycle before (specification, Window banks, with the
       kit's statements of the macro's output hold).
     - sign-off ``slack`` (func setup +0.575 ns at the slow corner on the
       final layout, run R16; one of the five worst func setup paths is an
       SRAM read, at +0.673 ns); the locked bench's ncc run and
       ``make lockstep``
   * - G5
     - medium
     - Sign-off mutates without assertions and counts no extra bench at a
       release. Separate invalidation terms would mask each other, so a
       mutant that drops one changes no port and survives.
     - Held words are cleared by one term, the lane not busy. The mutants
       check runs on the first RTL of the change; each survivor is proved or
       caught by a unit bench, with bench and draw unchanged.
     - sign-off ``mutants`` on the gating commit (29/30, 17/20), on the
       lanes' commit and at the record run (29/30, 18/20); survivors and
       their proofs in the testbench notes, Mutants; the held-word
       assertion's release fault
   * - H1
     - high
     - The flow's own mode takes its period from the same setting and times
       ``scan_en``'s logic loads (group gate enables, SRAM enables, the ring)
       at the functional period. They need about 8.1 ns after a ``scan_en``
       change, so at 7.5 ns repair chases paths that only capture times, and
       left out the gap grows past the 9 ns given to the tester (10.5 ns in
       R16).
     - In the flow's own mode those paths are bounded by the 9 ns gap with a
       written reason (``set_max_delay 9.0`` from ``scan_en``), not by the
       period. ``make check-scan-en`` stays the gate.
     - ``make check-scan-en``: 8.634 ns needed at the slow corner and
       6.839 ns at the fast one, against 9 ns (run R17)
   * - H2
     - medium
     - A new tree on a new placement moves the boundary that a chip was timed
       on (insertion, port-register arrivals, input hold, clock-to-output),
       and supply current rises with the clock. Die, pins and taps alone do
       not make the block unchanged for the chip.
     - The claim is the footprint alone. The integration notes give each
       boundary figure and the supply current at 1.25x beside release 2.0's
       at both corners, and what a chip re-times.
     - ``make handoff`` and ``handoff-boundary`` (120 comparisons within
       20 ps of flat timing); integration notes, Release 3.0 against release
       2.0 (run R17)
   * - H3
     - high
     - The spine and the north strip stood at 73.6% and 73.4% of their free
       area against the floorplan check's 75%, while the plan allowed more
       cells at placement. Growth for timing could break the floorplan check
       unseen.
     - The whole floorplan check, region limits included, bounds the growth.
       The first 7.5 ns placement gives the room, and the RTL's timing changes
       are budgeted against it. The cell-area goal is 1,170,000 um2.
     - ``make check-floorplan`` on the placed database: 52.40% at entry,
       spine 74.5% and north strip 74.1% (trial 74.9% and 73.2%); sign-off
       goal ``cell_area_um2``; a corner-density trial that raised the spine
       to 75.4% was not kept (run R17)
   * - H4
     - high
     - The locked bench checks port relations to the exact cycle: a command
       acts three core cycles after its write address, DONE and ``irq`` on a
       planned ``clk_cfg`` edge, aborts and resets at fixed offsets. A
       register added on a crossing between the clocks fails it.
     - Those relations are fixed. Latency may move only inside spans that the
       bench measures as spans, named in the specification and aligned in
       the lockstep comparison. Release 3.0 moves none: the pose reaches the
       NCC search on asserted two-cycle paths, and the update unit's selects
       are registers loaded from the next step.
     - locked bench (twelve runs and the steep-pose run) at 7.5 ns;
       ``make lockstep`` against release 2.0's RTL on every output in every
       cycle; ``a_pose_still`` and ``a_operand_select`` in every bench run
   * - H5
     - high
     - The SRAM's derated clock-to-output (6.74 to 6.99 ns), the capture
       flop's setup (about 0.32 ns) and 0.25 ns uncertainty take 7.31 to
       7.56 ns, and release 2.0's layout gives a 7.694 ns minimum period.
       7.5 ns needs the SRAM clocks ahead, which raises skew and costs the
       paths into the SRAM pins.
     - A trial of release 2.0's RTL at 7.5 ns with the SRAM clocks ahead,
       before any RTL change. The clock script moves each SRAM's clock gate
       up its branch until the read has 0.2 ns at the estimate, within
       0.32 ns of the latest register clock. No setup goal beyond the
       requirements' margins.
     - trial in run R17 (func setup +0.026 ns, every mode passing, grade kept
       at 7.5 ns); sign-off ``slack`` on the release layout; ``make
       check-clock`` skew over every sink, SRAM clock pins included
