R15, ECO 2 and release 1.2
==========================

R15 is the block's second change after release 1.0: IRQ_STATUS gains bit 2
NOT_CONVERGED with its enable in IRQ_ENABLE bit 2, and the ID register reads
0x5654_0003. It was made in metal only, on release 1.1's routed database and
its spare cells, and signed off with ``signoff/vtt-eco2.toml``. Release 1.2
is commit a9062c6.

How the ECO is kept
-------------------

Releases 1.0 and 1.1 stay buildable: ``make`` rebuilds release 1.0's layout
and checks its DEF (MD5 ``64d647bb...``), applies ECO 1 and checks release
1.1's final DEF against its full MD5 (``dc6d9fb995bd33fd79cd4cb6ef53896d``)
before ECO 2 starts. ECO 2's patches, make file, scripts, variables
(``ECO2_``) and flow variant (``eco2``) stand in ``eco/eco2/``, which ECO 1's
``eco/*.patch`` wildcard does not reach (design review F2). ``make eco2-src``
copies release 1.1's patched sources and applies ECO 2's patches after ECO
1's. ``make signoff-1.1`` runs release 1.1's sign-off as ``make
signoff-1.0`` runs 1.0's.

The RTL patch adds ``record_converged`` (the sent record's word 0 bit 0) to
the register unit, where ``not_converged_event = done_event &&
!record_converged`` joins the two-bit interrupt registers as bit 2. The
patched bench (12 runs, 16 items at sign-off) and the register unit bench
(11,057 checks) pass. On release 1.1's RTL the patched bench fails all 12
runs with 261 failed checks, 18 of them on the ID, and the unit bench does
not build there.

The spare-cell patch
--------------------

``eco/eco2/patch_spares.py`` simulates release 1.1's synthesized netlist and
the fresh synthesis of the patched RTL with the same values on every register
and port, and stops unless the changed register inputs are exactly the ones
of ``eco/eco2/terms.txt``: ``u_regs.irq``, ``u_cfg_axil.rdata[0]`` and
``rdata[2]`` joined at their D pins, and the two new registers. It then maps
the terms of the file:

* Every term, or part of one, that a net of the routed netlist carries (or
  complements) is tapped there once Z3 proves it, if the net has room under
  the fanout limit of eight. A decode of many inputs is never true on random
  values, so its candidates are the nets near its leaves whose cone has
  exactly its leaves. The address decodes of IRQ_STATUS and IRQ_ENABLE writes
  (``_002814_``, ``_002819_``), ``reg_read & low_block`` and others were
  tapped so. ``done_event`` is tapped after its two release hold cells
  (``net21620``).
* The rest is mapped onto NAND2, NOR2, INV, A21OI, MUX2 and XOR2 by the
  polarity of its inputs. Each release cone passes one MUX2 on its way to
  the D pin, which the term switches to a constant 1 from an inverter of the
  cluster's tie. The cone and its hold cells stay (design review F1).
* Hold of the ``clk_core`` taps is planned before binding from the fast
  corner's tables at 23 fF: ``converged`` (0.198 ns to its Q, 0.285 ns
  through the least added path) needs 0.55 ns and a 0.25 ns margin, and gets
  XOR2, MUX2 and two inverter stages, each in a cluster of its own.
* Each gate is bound to the nearest free spare of its kind, the D-pin gates
  first, and then moved while its connections shorten (11,786 um to 9,290
  um). The two new registers take the north strip's spare flops nearest to
  the registers they feed, each on the nearest clk_cfg leaf with room and a
  reset-tree net proved equal to its neighbour's reset.

The mapped next states equal the new synthesis in simulation of both
netlists, and the same gates under the same spare names patch release 1.1's
synthesized netlist (``files.synth``). Two first versions failed and were
mended: one took a logic net that computes the cfg reset as a new flop's
reset, which sign-off's ``equiv`` caught (``resets: 1 of 8730 registers'
resets and sets differ``), and one tapped a net that then drove 9 loads,
which ``electrical`` caught (``_062388_/Y 9 (at most 8)``). Reset taps are
now reset-tree nets proved by Z3, and taps keep room under the limit.

The patch uses 32 spares, 23 in the north strip and 9 in the spine: two
flops, six MUX2, one XOR2, eight NAND2, five NOR2 and ten inverters. Equivalence
runs as a chain, all EQUIVALENT (``make eco2-equiv-synth eco2-equiv-final``):
fresh synthesis against the patched RTL, the patched synthesized netlist
against it register by register (with the spare flops under the new
registers' names), and the final netlist against the patched one.

Layout
------

The patch stage reads release 1.1's ``6_final.odb``, moves the used spares'
pins off their tie nets, routes the 59 touched nets in one incremental
session (0 violations) and checks that no cell changed master or place. The
timing stage extracts the route and reports every mode at both corners
(fast-corner hold through the added terms +0.271 ns at worst, on
``converged`` to ``spare_c63_dfrbp_0``). The final report and GDS ran as
flow variant ``eco2``.

Two bindings came before the final one. The first bound every gate in the
north strip and joined each cone through two gates; sign-off read shift setup
at +1.037 ns on ``reg_addr[4]`` to ``rdata[0]``, whose release cone carries
1.4 ns of hold cells, against release 1.1's +1.318. With one MUX2 at each
join and the D-pin gates bound first it read +1.169; with the local moves the
final binding reads +1.307. The local moves had also shortened the hold
stages behind ``converged`` to +0.004 ns of hold in the timing stage, so the
stages now stay in clusters of their own.

Frozen check on the first patched DEF (``build/eco2/layout/2_route.def``,
start release 1.1's final DEF)::

    PASS  frozen       6 of 6 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 88

``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
pass, with ``except`` naming the two spare flops that joined leaves
``clknet_leaf_28__000652_`` (7 sinks) and ``clknet_leaf_17__000646_`` (8).
No tree cell changed (``build/eco2/layout/clock_changes.txt``). The goal on
nets rerouted is that figure, 88 (design review F3).

The mask comparison (``make eco2-masks``) of release 1.1's and 1.2's GDS::

    masks: PASS, base layers unchanged, masks of the change: Metal1 drawing (8/0), Metal2 drawing (10/0),
    Via1 drawing (19/0), Via2 drawing (29/0), Metal3 drawing (30/0), Via3 drawing (49/0), Metal4 drawing (50/0),
    Via4 drawing (66/0), Metal5 drawing (67/0)

It failed on a copy with one ``sg13g2_fill_8`` moved by 0.48 um (Activ,
GatPoly, Cont, pSD and NWell changed), which is the release fault
``filler_moved``.

Figures
-------

Sign-off's figures of the final layout (run R15's record run) against
release 1.1's (R14). No figure moved by more than 20 ps of slack or 2%:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R14)
     - release 1.2 (R15)
   * - func setup, slow corner
     - +0.559 ns
     - +0.555 ns
   * - shift setup, slow corner
     - +1.318 ns
     - +1.307 ns
   * - capture setup, slow corner
     - +18.414 ns
     - +18.413 ns
   * - hold, fast corner (func; shift and capture)
     - +0.112 ns; +0.125 ns
     - +0.112 ns; +0.125 ns
   * - hold, slow corner
     - +0.301 ns
     - +0.304 ns
   * - clock insertion, skew (slow corner, own check)
     - 2.377 ns, 0.163 ns
     - 2.377 ns, 0.163 ns
   * - hold cells
     - 0.81%
     - 0.81%
   * - static drop, workload
     - 0.98% VDD, 1.02% VSS at 125.6 mW
     - 0.98% VDD, 1.02% VSS at 125.6 mW
   * - placed cells, cell area
     - 83,603, 1.2625 mm2
     - 83,603, 1.2625 mm2
   * - shift power case
     - 37.4 mW; 0.348% VDD, 0.369% VSS
     - 37.5 mW; 0.35% VDD, 0.37% VSS
   * - capture power case
     - 27.9 mW, 1.114 nJ; 0.252% VDD, 0.266% VSS
     - 29.2 mW, 1.168 nJ; 0.25% VDD, 0.25% VSS

The capture case moved by 4.8%. Its window holds one capture edge of bench
run ``test=shift``, after 4,000 shift edges of random scan data. The patched
bench spends 133 ns more on register accesses before the shift
(``bench_shift_start_ns`` 70,628 to 70,762) and draws random idle values on
the AXI channels in every cycle, so it loads another pattern, and that
pattern's capture edge enables four SRAMs where release 1.1's enabled two::

    release 1.1: lane 0 bank 0 2.112 mW, lane 1 bank 0 2.127 mW, the other eight under 0.03 mW
    release 1.2: lane 0 bank 2 2.133, template 1.715; lane 1 bank 0 1.866, bank 2 2.121 mW

The SRAMs' share rises from 4.4 to 8.6 mW, the flops' falls from 13.1 to
10.9 mW and the clock tree's from 4.6 to 4.3 mW. The 32 used spares draw
0.003 mW in the window (0.006 mW in the workload).

The shift setup path is new: ``u_cfg_axil.reg_addr[4]`` to ``rdata[0]``,
through the ECO 1 cone, its four release hold cells (1.4 ns at the slow
corner) and the join MUX2 (``spare_c63_mux2_0``, 0.28 ns). Shift times this
``clk_cfg`` path at the 10 ns shift period.

The five worst paths of each mode (setup at the slow corner, hold at the
fast corner; start, end, slack in ns):

.. list-table::
   :header-rows: 1

   * - check
     - paths
   * - setup, func
     - ``u_sequencer.level[1]`` to ``u_update.y[14]`` +0.555; lane 0 bank 0
       to ``bank_read_data[61]`` +0.565; bank 3 to ``bank_read_data[229]``
       +0.569; bank 1 to ``bank_read_data[111]`` +0.571; bank 0 to
       ``bank_read_data[57]`` +0.572
   * - setup, shift
     - ``u_cfg_axil.reg_addr[4]`` to ``rdata[0]`` +1.307; ``rdata[13]`` to
       ``cfg_rdata[13]`` +1.314; ``rdata[28]`` +1.322; ``rdata[0]`` +1.328;
       ``rdata[24]`` +1.331
   * - setup, capture
     - ``scan_lockup_5_351`` to ``u_update.y[27]`` +18.413;
       ``scan_lockup_8_320`` to ``u_ncc.u_picker.peak_dy[1]`` +18.424;
       ``scan_lockup_13_353`` to ``u_result_out.res_tdata[1]`` +18.444;
       ``scan_lockup_4_310`` to ``u_ncc.u_picker.peak_var[24]`` +18.449;
       ``scan_lockup_3_417`` to ``u_update.u_multiplier.middle_sum[38]``
       +18.450
   * - hold, func
     - ``scan_lockup_2_349`` to ``u_ncc.row_x[26]`` +0.112;
       ``scan_lockup_1_273`` to ``u_ncc.u_picker.right_side[55]`` +0.116;
       ``scan_lockup_6_312`` to ``u_update.increment[3][29]`` +0.116;
       ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131
   * - hold, shift and capture
     - ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131;
       ``u_pyramid.line1[418]`` to ``line1[23]`` +0.135;
       ``u_pyramid.queue[114]`` to ``queue[74]`` +0.139;
       ``u_pyramid.part2[46]`` to ``part2[43]`` +0.141

Every path into the new registers and the joined D pins, func, fast corner
(the timing stage, on its own extraction; the worst path to each endpoint)::

    spare_c63_dfrbp_0/D (irq_status[2])     required 1.419   arrival 1.690   slack 0.271  from u_sequencer.converged
    spare_c63_dfrbp_1/D (irq_enable[2])     required 0.858   arrival 1.176   slack 0.318
    u_cfg_axil.rdata[2]/D                   required 1.353   arrival 1.732   slack 0.379
    u_cfg_axil.rdata[0]/D                   required 1.378   arrival 1.795   slack 0.417
    u_regs.irq/D                            required 0.786   arrival 1.285   slack 0.498

In every mode and at both corners the stage reads the paths through the added
terms at +0.271 ns of hold or more and +1.32 ns of setup or more.

Own checks of the patched block
-------------------------------

``make eco2-own-checks`` runs release 1.0's own checks on ECO 2's layout and
copy, and all pass: clock insertion and skew in every mode and corner (the
new sinks at 2.306 and 2.340 ns in func at the slow corner, 1.017 and 0.997
ns at the fast), ``scan_en`` tree (8.123 ns needed, 9 stated), hold-buffer
area (0.81%), GDS, taps, floorplan, four-state check, the routed scan shift at
both corners with the SRAM rule (393,780 enable and 262,520 clock samples, no
fault), capture at 9 ns and the short-gap run that must fail (2,132
mismatches), the chain check (544 to 547 flops; the two new registers listed
unscanned with the reason that the tester masks the captures of ``u_regs.irq``
and ``u_cfg_axil.rdata[2]``), the hand-off views and their boundary timing
(120 checks within 20 ps), the equivalence chain and the mask comparison.
Sign-off's mutants of ECO 2's draw catch 29 of 30 and 18 of 20; the survivors
14, 90 and 106 are release 1.1's, and ``make eco2-proof-mutants`` proves each
again on the patched copy.

Record and release run
----------------------

A ``--record`` run of ``signoff/vtt-eco2.toml`` on ECO 2's final layout
(commit c1df65c's sources), with the kit's extra DRC rules (drc 2,187 s),
passed every check (``SIGNOFF PASS vtt-eco2: 30 passed``; faults are planted
only at a release) and wrote the vtt-eco2 figures to ``runs/signoff.csv``
(commit e46af05). Before it, the two new faults were seen to fail by hand:
the four-state check on the copy with ``zz_irq_no_reset.patch`` printed
``FAIL xcheck`` (``irq x`` after reset), and the mask comparison of a GDS
with one filler moved printed ``masks: FAIL, layers other than metal and via
changed: Activ drawing, GatPoly drawing, Cont drawing, pSD drawing, NWell
drawing``. Given a wrong checksum, release 1.1's DEF check printed ``FAIL
the rebuilt release 1.1 DEF differs from the released one`` and stopped.

The clean checkout of a9062c6 ran ``make signoff`` in 55 minutes with exit
status 0. Release 1.0's synthesis and layout to GDS took 2.7 minutes and its
DEF equalled the release's (``PASS base DEF 64d647bb...``); ECO 1 to its
final GDS took 1.4 and its DEF equalled release 1.1's (``PASS release 1.1
DEF dc6d9fb9...``); ECO 2 to its final GDS took 1.1, and its DEF equals the
record run's (MD5 ``dd56bb509b1d679864d475110da0555f``). The own checks,
equivalence chain, mask comparison and hand-off took 17 minutes, the release
run 20.5, and the shift and capture power cases about 6 each. The release
run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  slack        57 of 57 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 259 s
    PASS  frozen       6 of 6 items passed, 378 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 752 s
    PASS  lvs          10 of 10 items passed, 773 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       11 of 11 items passed, 480 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt-eco2: 32 passed; not applicable: rebuilt, levels

The other checks (design, size, placement, structure, grid, antenna,
parasitics, macros, electrical, corners, crossings, exceptions, clocks, sdc,
constrained, routing) passed too. ``frozen`` held base layers, pins, pin
order, outline and clock tree (the two listed sinks), and ``goals`` read 0
cells added, removed, resized and moved and 88 nets rerouted. The faults are
release 1.1's on ECO 2's build (scan shift, SRAM enable in shift, chain cut,
clock trunk, hold cells, tap, SRAM orientation, routing layer, TopMetal2),
ECO 2's own four-state fault (design review F4) and the moved filler. The
shift and capture power cases passed power and ir with the figures above.
At a release, sign-off's DRC leaves out the kit's extra rules; they passed
in the record run. CI (``.ci/run``) passed on a clean clone of a9062c6 in
5.8 minutes.

Not run or open
---------------

* The items that release 1.1 left open stay open: the grid script itself,
  the flow's own drop report, metal density and fill, release 1.0's four
  overflow tracks, the views' estimates.
* The tester must mask the captures of ``u_regs.irq`` and
  ``u_cfg_axil.rdata[2]``, which read the two new registers without scan. No
  ATPG was run.
* ``make signoff-1.1`` and ``make signoff-1.0`` were not run for R15; the
  release run rebuilt both releases and checked their DEFs, which their own
  sign-off runs R13 and R14 had signed off.
* The terms of ``eco/eco2/terms.txt`` are written by hand from the RTL
  patch; the script checks them against the new synthesis by the changed
  points, simulation and the equivalence chain, but does not derive them.
