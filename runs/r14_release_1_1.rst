R14, ECO 1 and release 1.1
==========================

R14 is the block's first change after release 1.0: record word 0 gains the
ending bits FEW_SAMPLES and ITER_LIMIT, the ID register reads 0x5654_0002,
and the layout gets spare cells and Metal5 links in its VDD grid. It was made
as an ECO on release 1.0's routed database, and signed off with
``signoff/vtt-eco1.toml``. Release 1.1 is commit f59810c.

How the ECO is kept
-------------------

Release 1.0's ``rtl/``, ``flow/``, ``constraints/``, ``tests/`` and
``signoff/vtt.toml`` stand as released. ``make`` rebuilds release 1.0's
layout from them and stops unless its DEF equals the release's (MD5
``64d647bbbc474ba69244db8732fcda4b``). Given a wrong checksum the step
printed ``FAIL the rebuilt base DEF differs from release 1.0's`` and stopped. The RTL, model, cases, bench and scan
bench changes are patches in ``eco/`` that ``make eco-src`` applies to a copy
in ``build/eco1/src/``, and ``eco/design.json`` describes that copy. The ECO
runs as stages on the routed database, each saving its database:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - patch
     - ``1_patch.odb``, ``2_route.odb``
     - adds the patch's cells, sweeps the old cones, places with every start
       cell locked, clock and scan links of the new registers, spare cells,
       fillers back where their sites stay free, incremental route
   * - timing
     - ``3_timing.odb``
     - extraction, repair of the patch's paths in each mode
   * - grid
     - ``4_grid.odb``
     - Metal5 links between the VDD straps of the logic column
   * - final
     - flow variant ``eco1``
     - the flow's final report and GDS merge

The patch
---------

A synthesis of the patched RTL differs from release 1.0's synthesized
netlist at eight register inputs: ``u_cfg_axil.rdata[0]`` and ``[1]`` (the
ID's low bits), ``u_result_out.res_tdata[2]`` and ``[3]``, and the data and
reset inputs of the two new registers. ``eco/patch_netlist.py`` copies their
cones from the new netlist and cuts them wherever a net carries the values of
a release net, each cut proved by Z3. The patched synthesized netlist has 88
cells more and 41 fewer than release 1.0's, and is sign-off's ``files.synth``.

The first layout failed gate simulation in every run (word 0 read
``00020002`` for ``0002000a``) and sign-off's ``equiv``::

    fail registers: 3 of 8738 registers' next states differ from the synthesised netlist:
      u_cfg_axil.rdata[0], u_sequencer.few_samples, u_sequencer.limit_reached

The cuts had named release nets by their synthesized names, and the routed
netlist carries 347 of 62,589 such names with the complement of their
synthesized function, where repair moved an inverter pair across the net
(``_001590_`` is ``!reg_addr[3]`` after synthesis and ``reg_addr[3]`` after
routing). A cut is now taken only where the routed netlist carries the same
values under that name, proved by Z3 as well, and the database commands name
nets only so.

Equivalence runs as a chain: the fresh synthesis of the patched RTL against
gatesyn's reference of it (guided by its own stages), the patched synthesized
netlist against that synthesis register by register, and the ECO's final
netlist against the patched one with scan held off (``make eco-equiv-synth
eco-equiv-final``, about two minutes each, all EQUIVALENT). A single proof
from the patched RTL to the patched netlist, with release 1.0's stages as
hints, had ended after 12 minutes with no answer.

Layout
------

The patch stage swept 45 start cells (41 gates of the old cones and 4 of
their repair buffers), placed 90 cells, hung ``few_samples`` and
``limit_reached`` on ``clknet_leaf_37__000643_`` and
``clknet_leaf_34__000643_`` (76 and 95 um from their buffers, 8 sinks each),
and linked them into chain 14 after ``u_update.pose[190]`` and ``[177]``
(547 flops; the chains now hold 544 to 547). Neither leaf was full (7 sinks
each before), so the clock tree gained no buffer, and each new flop took its
predecessor's ``scan_en`` net (``net19227`` with 7 loads, ``net14624`` with
8), so the ``scan_en`` tree gained none either. It placed the 136 spare clusters
(1,468 cells), put back 86,428 of the 88,934 fillers, and routed 228 touched
nets in one incremental session (0 violations).

The timing stage found func hold at -0.151 ns on ``rdata[0]``, whose new cone
no longer passes the old cone's hold buffers. It holds every release cell and
every net that no patch cell touches, so only the patch's paths are
repaired, to the release's worst sign-off slack of each mode: 7 fanout
buffers on cut nets that passed the limit of eight, 4 hold buffers and 7
setup buffers. A first version held only the cells, with margins read from
its own extraction, and left shift setup at +1.171 ns at sign-off: the
patched ``rdata[0]`` cone hung a long wire on a held NOR2 (``_100211_``,
78 fF, 1.0 ns slew) behind 1.2 ns of hold pads.

Frozen check on the final layout (start: the rebuilt release DEF)::

    PASS  frozen       6 of 6 items passed
    cells_added 1576, cells_removed 45, cells_resized 0, cells_moved 0, nets_rerouted 1325

The check ran on the first patched DEF (``2_route.def``) too, where it failed
only on the entries that ``except`` did not list yet (46 swept cells and 224
clock-tree sinks: the two new registers and the 222 spare flops).

Static drop: the flow's figure against sign-off's
------------------------------------------------

The flow's final report on the rebuilt release read 7.35% on VDD and 2.54%
on VSS at 60.5 mW (worst VDD node on Metal1 at 1,628.80, 696.01 um, 88.2 mV);
sign-off reads 1.201% and 1.023% at 125.6 mW. Both feed the five taps of
each rail. The gap has two causes:

* The flow's analysis takes the layers' resistance from the database, which
  the platform's wire values set for signal wires of minimum width: Metal1
  at 1.367 ohm a square against the kit's 0.135, Via1 to Via4 at 2 ohm a cut
  against 20. With the kit's values its own figure falls to 1.87% and 1.26%.
  Power is not the cause: both put about 59 mW into the standard cells, and
  the workload's other 66 mW goes into the well-fed SRAM columns.
* A real weakness: no Metal5 VDD strap crosses the logic column, because the
  grid's second pass, at a 50.4 um pitch, never centres a VDD strap on a VDD
  rail, so every one would cross a VSS stack's landing and the grid builder
  left them all out. The column's VDD TopMetal1 straps meet only through the
  Metal1 rails, and every analysis puts the worst VDD node there.

Sign-off's analysis holds, since it reads the kit's resistance. The grid
stage adds 296 Metal5 links of 2 um between the 11 neighbouring VDD strap
pairs of the column, 0.3 um clear of every other shape:

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD before
     - VDD after
     - VSS after
   * - flow's final report (60.6 mW)
     - 7.35%
     - 3.53%
     - 2.55%
   * - sign-off, workload (125.6 mW)
     - 1.201%
     - 0.98%
     - 1.02%

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R13, release 1.0
     - R14, release 1.1
   * - setup func / shift / capture, slow corner
     - +0.564 / +1.317 / +18.414 ns
     - +0.559 / +1.318 / +18.414 ns
   * - hold func / shift / capture, fast corner
     - +0.113 / +0.125 / +0.125 ns
     - +0.112 / +0.125 / +0.125 ns
   * - hold, slow corner
     - +0.300 ns
     - +0.301 ns
   * - clock insertion and skew, slow corner
     - 2.371 ns, 0.165 ns
     - 2.377 ns, 0.163 ns
   * - hold buffers
     - 0.82% of cell area
     - 0.81%
   * - power, static drop, workload
     - 125.6 mW, 1.201% VDD, 1.023% VSS
     - 125.6 mW, 0.98% VDD, 1.02% VSS
   * - shift power case
     - 37.3 mW, 0.463%, 0.369%
     - 37.4 mW, 0.348%, 0.369%
   * - capture edge
     - 27.8 mW, 1.113 nJ, 0.323%, 0.266%
     - 27.9 mW, 1.114 nJ, 0.252%, 0.266%
   * - ``scan_en`` change, slow corner
     - 8.115 ns needed
     - 8.123 ns needed
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.6%, 99.5%
     - 29 of 30, 18 of 20; 99.8%, 99.8%

Only the VDD drop moved by more than 2%, by the grid links. The worst func
setup path is new: ``u_sequencer.level[1]`` to ``u_update.y[14]`` at +0.559
ns, 5 ps under the release's SRAM read path, because ``level`` now also
selects the limit compare of the new ITER_LIMIT cone.

The five worst paths of each mode (setup at the slow corner, hold at the
fast corner; start, end, slack in ns):

.. list-table::
   :header-rows: 1

   * - check
     - paths
   * - setup, func
     - ``u_sequencer.level[1]`` to ``u_update.y[14]`` +0.559; lane 0 bank 0
       to ``bank_read_data[61]`` +0.565; bank 3 to ``bank_read_data[229]``
       +0.569; bank 1 to ``bank_read_data[111]`` +0.571; bank 0 to
       ``bank_read_data[57]`` +0.572
   * - setup, shift
     - ``u_cfg_axil.rdata[13]`` to ``cfg_rdata[13]`` +1.318; ``rdata[28]``
       +1.325; ``rdata[0]`` +1.329; ``rdata[24]`` +1.334; ``rdata[18]``
       +1.339
   * - setup, capture
     - ``scan_lockup_5_351`` to ``u_update.y[27]`` +18.414;
       ``scan_lockup_8_320`` to ``u_ncc.u_picker.peak_dy[1]`` +18.425;
       ``scan_lockup_13_353`` to ``u_result_out.res_tdata[1]`` +18.446;
       ``scan_lockup_3_417`` to ``u_update.u_multiplier.middle_sum[38]``
       +18.450; ``scan_lockup_4_310`` to ``u_ncc.u_picker.peak_var[24]``
       +18.451
   * - hold, func
     - ``scan_lockup_2_349`` to ``u_ncc.row_x[26]`` +0.112;
       ``scan_lockup_6_312`` to ``u_update.increment[3][29]`` +0.115;
       ``scan_lockup_1_273`` to ``u_ncc.u_picker.right_side[55]`` +0.116;
       ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131
   * - hold, shift and capture
     - ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131;
       ``u_pyramid.line1[418]`` to ``line1[23]`` +0.135;
       ``u_pyramid.queue[114]`` to ``queue[74]`` +0.139;
       ``u_pyramid.part2[46]`` to ``part2[43]`` +0.141

Own checks of the patched block
-------------------------------

``make eco-own-checks`` runs release 1.0's own checks on the patched layout
with the patched benches, and all pass: clock insertion and skew in every
mode and corner (222 spare flops noted with tied clock pins), ``scan_en``
tree, hold-buffer area, GDS, taps, floorplan (on the base's floorplan and
placement, which the frozen check holds the ECO to), four-state check, the
routed scan shift at both corners with the SRAM rule (6,564 shift edges,
393,780 enable and 262,520 clock samples, no fault), capture at 9 ns and the
short-gap run that must fail (2,132 mismatches), the chain check (544 to 547
flops, 222 spare flops listed as unscanned), the hand-off views and their
boundary timing (120 comparisons within 20 ps), and the equivalence chain.
The surviving mutants of the patched RTL's own draw are release 1.0's three,
renumbered (14, 90, 106), and ``make eco-proof-mutants`` proves each again
on the patched copy.

The SRAM rule's assertion was seen to fail on a copy of the routed netlist
with one enable tied high (``BENCH FAIL SRAM enable in shift at 110.000 ns``)
and with one SRAM clock moved ahead of its gate; the first is the release
fault ``sram_enabled_in_shift``.

Record and release run
----------------------

A ``--record`` run of ``signoff/vtt-eco1.toml`` on the patched layout
(commit 00687a3's sources) passed every check with the kit's extra DRC
rules (drc 2,071 s) and wrote the vtt-eco1 figures to ``runs/signoff.csv``
(commit d78fb2a). The first clean checkout of that commit stopped at once::

    make: *** No rule to make target '/base.txt', needed by 'signoff'.  Stop.

because ``eco/eco1.mk``, which sets ``ECO_DIR``, was included after the
target that names it (fixed in cad989b, which changes no build input).

The clean checkout of cad989b then ran ``make signoff`` in 51 minutes with
exit status 0 and ``SIGNOFF PASS vtt-eco1: 32 passed``. The configuration
still lacked the ECO's own targets, so goals on the frozen check's figures
followed (commit f59810c: at most 1,576 cells added, 45 removed, 0 resized,
0 moved, the patch's own counts), and the release run was repeated.

The clean checkout of f59810c ran ``make signoff`` in 54 minutes with exit
status 0. Release 1.0's synthesis and layout to GDS took 2.2 minutes and its
DEF equalled the release's (``PASS base DEF 64d647bb...``); the ECO stages to
the final GDS 1.2; the own checks, equivalence chain and hand-off 16; the
release run 23.5; the shift and capture power cases 5.6 and 5.2. The ECO's
final DEF equals the one of the record run and of the cad989b run (MD5
``dc6d9fb9...``). The release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        57 of 57 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  frozen       6 of 6 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  rtl          7 of 7 items passed, 754 s
    PASS  lvs          10 of 10 items passed, 784 s
    PASS  drc          3 of 3 items passed, 827 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 514 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vtt-eco1: 32 passed; not applicable: rebuilt, levels

The other checks (design, size, placement, structure, grid, antenna, macros,
parasitics, electrical, corners, crossings, exceptions, clocks, sdc,
constrained, routing) passed too. The shift and capture power cases passed
power and ir with the figures above. At a release, sign-off's DRC leaves out
the kit's extra rules; they passed in the record run.

Not run or open
---------------

* The proper grid fix belongs in ``flow/pdn.tcl`` (Metal5 straps centred on
  their own rails); release 1.0's sources stay as they are, so the links are
  an ECO stage. The two solvers still differ by 0.3 points on equal inputs.
* The flow's final report keeps the database's layer resistance, so its drop
  is read as a relative map only.
* Metal density is not checked and the block carries no metal fill; the spare
  cells' outputs are open, as spares are.
