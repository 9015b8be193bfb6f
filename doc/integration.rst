Integration notes
=================

These notes list what the chip must provide to Mudbank-VTT and what the
block hands over. The block's function and timing are in the specification
and the interface specification. They describe release 1.0, commit c2589eb,
whose clean-checkout sign-off is run R13. Its layout is the one of run R12,
rebuilt to the same DEF, so the figures named after R12 below hold for it
and were measured again in R13.

Release 1.1 changes the block only where the host reads it. Word 0 of the
result record gains the ending bits FEW_SAMPLES (bit 2) and ITER_LIMIT
(bit 3), and the ID register reads 0x5654_0002 in place of 0x5654_0001, so
host software can tell the releases apart (interface specification, Result
record and Registers). The ports, pins, outline, taps and clock tree are
those of release 1.0. The sections below give release 1.0's figures, and
Release 1.1 at the end lists what the ECO changed in the layout, the figures
that moved, and the spare cells.

Release 1.2 adds the interrupt bit NOT_CONVERGED (IRQ_STATUS bit 2, with its
enable in IRQ_ENABLE bit 2), set with DONE when the record sent was not
converged, and the ID register reads 0x5654_0003 (interface specification,
Registers). It was made in metal only on release 1.1's spare cells: every
cell of release 1.1, fillers and spares included, stays in its place, and
only the metal and via masks listed in Release 1.2 change.

Release 2.0, in progress, is a new layout of release 1.2's function with
clock gating and skipped SRAM reads. It has its own outline, pins and taps,
so it is not a drop-in for release 1.2's footprint. Release 2.0 at the end
gives what is known of it so far. The sections in between describe release
1.0's layout.

Clocks
------

* ``clk_core`` comes from the chip's clock spine at the southwest corner of
  the block, 120 MHz in functional mode, 100 MHz in shift and 25 MHz in
  capture.
* ``clk_cfg`` must be ``clk_core`` divided by 2 and in phase with it. Its
  rising edge must reach the block's port no earlier than the matching
  ``clk_core`` edge and at most 0.5 ns after it. The block's constraints time
  both crossing directions across this window, so a chip divider outside it
  breaks hold or setup between the domains.
* In shift and capture, ``clk_cfg`` is not used. The cfg tree runs from
  ``clk_core`` through the block's clock mux while ``scan_mode`` is 1.
* The block's trees of both clocks are balanced together, SRAM clock pins
  included. On the run R12 layout the insertion delay from the clock port is
  at most 2.371 ns at the slow corner and 1.060 ns at the fast corner, with
  at most 0.165 ns of skew, in every mode (``make check-clock``). The chip's
  tree sees the block's clock ports as sinks with that latency.

Resets
------

Both resets are asserted low and asynchronously, and each is released
through a two-stage synchronizer in its own domain. Each must stay low for at
least 8 ``clk_core`` cycles (4 ``clk_cfg`` cycles) with both clocks running,
which covers both synchronizers and the one-cycle command resynchronization
that follows them.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - the core to idle, template-valid and the record counter cleared,
       ``pix_tready`` and ``res_tvalid`` low. The registers keep their values,
       and the cfg side answers command writes with SLVERR until the core is
       ready again.
   * - ``rst_cfg_n``
     - 8 ``clk_core`` cycles
     - the registers to their reset values and the AXI4-Lite ready signals
       low. The core aborts its run without a record (a record already begun
       is finished, with the ending bits of its last iteration) and drops the
       rest of a window packet up to ``pix_tlast``.
   * - both
     - 8 ``clk_core`` cycles
     - every flop to its reset state

* The chip must reset the pixel DMA's stream whenever it resets the core.
  The block discards a packet of the wrong length, but the rest of a packet
  that has exactly the length of the next expected one cannot be told apart.
* No port accepts a transfer while the logic behind it is in reset. An
  access in the first cycle after a reset ends is served normally.

Test
----

* In shift and capture ``scan_mode`` is 1 and the reset ports act directly,
  bypassing the synchronizers. The test program should hold both resets high
  during shift.
* Shift runs at 100 MHz, and each of the four shift groups pulses at 25 MHz
  in rotation. A one-hot ring chooses the group. It starts on group 0 when
  ``rst_core_n`` is released and moves on at every ``clk_core`` edge while
  ``scan_en`` is 1, so shift edge n, counted from 0 after reset, clocks
  group n mod 4. The ring is on no chain and holds while ``scan_en`` is 0.
* Capture is one 25 MHz ``clk_core`` pulse with every group open, which
  ``scan_en`` at 0 gives. The capture edge follows the last shift edge by the
  capture period of 40 ns, the period to which capture is timed. The ring does
  not move on the capture edge, so the unload continues the rotation where the
  load left it.
* Capture clocks every flop on one edge. Sign-off's power check, run in the
  capture mode on the routed netlist over one 40 ns capture period of bench
  run ``test=shift`` (the capture edge after 4,000 shift edges with random
  scan data), gives 27.8 mW over the period, or 1.113 nJ. Leakage is 0.8 pJ
  of it, so the capture edge draws 1.112 nJ, 0.93 nC from the 1.2 V supply of
  the check's typical corner. A shift edge draws 0.373 nJ (37.3 mW at
  100 MHz), so a capture edge is 3.0 shift edges, not the 4 that the flop
  count alone suggests. Against a shift edge, the flops draw 2.6 times, the
  logic 2.1 times, the clock tree 3.7 times and the SRAMs 12.6 times as
  much. Averaged over the capture period the current is 23 mA, against
  31 mA in shift. The static IR drop of the capture period is
  0.323% on ``VDD`` and 0.266% on ``VSS``.
* The capture edge's charge depends on the pattern. On release 1.2 the same
  check reads 29.2 mW, or 1.168 nJ (run R15): the patched bench spends
  133 ns more on register accesses before the shift and draws random idle
  values on the AXI channels in every cycle, so it loads another random
  pattern, whose capture edge enables four SRAMs (about 2 mW each over the
  period) where the pattern above enabled two. The SRAMs' share rises from
  4.4 to 8.6 mW while the flops' falls from 13.1 to 10.9 mW. Its static IR
  drop is 0.25% on each rail.
* The chain and group order is handed over as ``chains.txt`` with the
  netlist. Each chain line gives the chain, its group, its clock port, its
  length in flops, its lockup latches and its ``scan_in`` and ``scan_out``
  ports, and the ordered flops and lockup latches follow it from
  ``scan_in`` to ``scan_out``. Chains 4g to 4g+3 belong to group g, and
  ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. The 16 chains
  hold 544 or 545 flops each.

Scan enable changes
~~~~~~~~~~~~~~~~~~~

``scan_en`` is held by case analysis in shift and in func, so its changes
are timed in capture alone, against the 40 ns period. The tester may move
``scan_en`` up to 5 ns after a ``clk_core`` edge (its input budget, counted
like every port budget from the mean clock arrival at the block's
registers) and may resume the 100 MHz shift clock 10 ns after the capture
edge. A flop that sees the change only after the next edge shifts where it
should capture or captures where it should shift. A late group gate lets
every group pulse on the first shift edge after capture.

The ``clk_core`` rising edges on either side of a ``scan_en`` change must
therefore be at least 9 ns apart at the block's port. The time is what
capture timing needs on every path from ``scan_en``: the tester's 5 ns after
the mean clock arrival at the block's registers, the tree to the load, the
load's setup and the 0.25 ns uncertainty, less the capture clock's arrival
at the load. On the run R11 layout the latest load was the ``SCE`` of
``u_regs.g_hinv[1].entry_word[422]``, 2.426 ns from the port, and the time
came to 8.240 ns, which we rounded up to 9 ns. The bound binds at the
rising change after the capture edge, where the tester's 10 ns shift period
meets it. At the falling change the 40 ns capture period is longer.

On the signed-off layout (run R12) the tree has 2,989 buffers and inverters
and 8,753 loads: the ``SCE`` pins of the 8,718 scan flops, 13 clock gate
pins (three functional gates and the ten SRAM gates) and 22 logic inputs
that form the group enables, the ring's next state and the SRAM enables.

.. list-table::
   :header-rows: 1

   * - corner
     - latest load
     - earliest load
     - least time between edges in capture timing
   * - slow
     - 2.176 ns, ``SCE`` of ``u_regs.g_hinv[0].entry_word[165]``
     - 0.416 ns
     - 8.115 ns, at ``A_MEN`` of lane 1's window bank 0 (0.600 ns setup)
   * - fast
     - 0.959 ns, same pin
     - 0.184 ns
     - 6.509 ns, at ``A_MEN`` of lane 1's window bank 1

``make check-scan-en`` measures the tree of the routed layout at both
corners and fails if capture timing needs more than ``SCAN_EN_GAP_NS``
(9 ns). ``make scan-sim-final`` also loads every chain of the routed
netlist, captures and unloads it with SDF at both corners. ``scan_en``
moves at the end of the tester's budget, 7.232 ns (slow) and 5.993 ns
(fast) after the edge at the port, and the first shift edge follows the
capture edge by 9 ns. The expected unload comes from the same netlist at
the slow corner with 40 ns on both sides of the capture edge, the timing
that sign-off covers, and the fast corner gives the same unload under it.
On run R12 all 8,078 compared bits matched at both corners. The other 640
bits are the flops that capture SRAM read data, which is x because no SRAM
word was written. ``make scan-sim-se-short`` cuts the time after the capture
edge to 7.0 ns and passes only if the unload then differs. On run R12 it
gave 2,138 mismatches.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Supply enters
at five TopMetal1 taps per rail, three on the north edge and two on the
south. Each tap is 10 um wide and 5 um deep on the die edge and is the end of
one of its rail's TopMetal1 straps. The abstract carries the taps as the
block's supply pins. The positions were fixed at RTL freeze and are measured
from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, tap centres (x)
     - south edge, tap centres (x)
   * - ``VDD``
     - 439.48, 1,195.48, 2,027.08 um
     - 590.68, 1,800.28 um
   * - ``VSS``
     - 401.68, 1,233.28, 2,064.88 um
     - 628.48, 1,838.08 um

The chip lands on the taps from TopMetal2. TopMetal2 is the chip's, and the
block draws nothing on it. ``make check-taps`` holds each tap to its frozen
place and to the end of a strap.

Static IR drop was computed by sign-off with the taps as the only feed
points, on the signed-off layout of run R12. The limit is 2% of the supply at
1.25 times the power, which is 1.6% at the power below, since the drop is
linear in current. The chip's own grid drop adds to these figures, so the
chip's budget must leave room for them.

.. list-table::
   :header-rows: 1

   * - case
     - power
     - drop on ``VDD``
     - drop on ``VSS``
   * - both lanes iterating at level 0 (bench run ``test=workload``)
     - 125.5 mW
     - 1.201%
     - 1.023%
   * - shift at 100 MHz with random scan data (bench run ``test=shift``)
     - 37.3 mW
     - 0.463%
     - 0.369%

Hand-off views
--------------

``make handoff`` collects the views of the routed block in
``build/vtt/handoff/`` and checks them. It takes them from the layout
flow's final database and ``build/vtt/final/``, so it first brings the
layout, the extraction and the tap check up to date. On a routed layout the
step itself takes about a minute. ``HANDOFF_ODB``, ``HANDOFF_FINAL`` (the
folder of ``vtt.def``, ``vtt.v``, ``vtt.gds`` and ``parasitics/``),
``HANDOFF_CHAINS`` and ``HANDOFF_DIR`` point it at another layout. The
logs and check reports stand in ``work/`` below the hand-off folder.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``vtt.gds``
     - layout, merged with the cells' and the SRAM's GDS
     - the layout flow's final stream, copied
   * - ``vtt.v``
     - final netlist with the scan chains and lockup latches, without fill
       cells
     - the layout flow's final netlist, copied
   * - ``chains.txt``
     - chain and group order with each chain's clock and scan ports, as
       described under Test
     - the scan stitch's order after global placement, each chain line with
       the ports that the chain reaches in the final netlist
   * - ``vtt.lef``
     - abstract with 249 signal pins at the die edge (Metal4 on the north
       and south edges, Metal5 on the west edge), five TopMetal1 taps per
       rail, and obstructions over the whole die on Metal1 to TopMetal1
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - ``vtt_slow.spef``, ``vtt_fast.spef``
     - parasitics for the slow (max) and fast (min) corner
     - one nominal extraction with IHP's OpenRCX rules, its capacitance
       scaled by 1.12 and 0.88
   * - ``vtt_func.sdc``, ``vtt_shift.sdc``, ``vtt_capture.sdc``
     - constraints of each mode as sign-off reads them
     - ``constraints/vtt.sdc`` read with ``SIGNOFF_MODE`` set and the tree
       built, then ``write_sdc``
   * - ``vtt_MODE_CORNER.lib``
     - timing views for the modes func, shift and capture at the corners
       slow and fast
     - ``write_timing_model`` with the corner's parasitics
   * - ``taps.txt``
     - supply tap positions as the tap check found them
     - ``make check-taps``

The SPEF corners scale capacitance only, since the extraction has a single
nominal corner. Resistance is the same in both files. The written SDC files
are self-contained. Their port budgets take the reference pin that
sign-off's mean-arrival rule picks at the slow corner, which can differ from
the fast corner's pick by a few picoseconds of clock arrival.

TopMetal1 is obstructed over the whole die, taps included, because the
block's straps cover it. The chip joins the taps from TopMetal2 and routes
nothing over the block on TopMetal1 or below.

Every view is read back and held to the layout:

* The abstract must have the DEF's die size and every signal and supply pin
  of the DEF with the same layer and rectangle, and no other. Every shape of
  the GDS on Metal1 to TopMetal1 must lie inside the abstract's obstructions
  and pins on its layer, and neither has a shape on TopVia2 or TopMetal2.
  The abstract's pins must also be the timing views' pins.
* The chain file is held to the netlist: each chain is traced from its
  ``scan_in`` port, and its group, clock port, length, lockup latches,
  ``scan_out`` port and the order of its flops must be the file's.
* ``taps.txt`` is the tap check's report, which holds each tap to its frozen
  place and to the end of a TopMetal1 strap of its rail.
* Each mode's SDC must read onto the netlist without a warning.

Timing views
~~~~~~~~~~~~

Each view is written from the routed database with its corner's
parasitics and propagated clocks, in a session that loads only that
corner. With both corners loaded, the fast view took the slow corner's
minimum period (9.54 ns for 3.65 ns on ``clk_cfg`` in func). Such a view
can also carry the slow clock-to-output, which hides hold misses at the
top. The views are written from a run-time copy of the constraints
without ``set_driving_cell``, because the model would count the input
driver into every arc. The source latency of ``clk_cfg`` is set to 0 for the
views, since its 0 to 0.5 ns window lies outside the block and is the
chip's to time.

Delay arcs carry no derate, so the chip's 5% cell derate gives back the
block's own figures, as the boundary timing below shows. Setup and hold arcs
already contain the block's derates. Early clock-to-output stands in a timing group of its own, which
OpenSTA takes for hold.

The model cannot state an exception that ends on inner pins. In shift the
constraints drop setup from the ``cfg_`` inputs to the scan flops' D pins,
and those inputs have no other setup path, so the views give them a false
setup path from the port, which the model keeps. Any input without a true
setup path is treated so in every mode. The shift views therefore time setup
at 85 of the 154 data inputs, and keep hold at the ``cfg_`` inputs as the
constraints do.

The target reads each mode's two views back into OpenSTA, as the one
instance of a top with 20 fF on every output and both clocks propagated.
Every output's early and late clock-to-output and every clock's minimum
period must be shorter in the fast view than in the slow one. The views of
the run R12 layout gave these figures. Setup and hold are the times that an
input must be stable before and after the clock edge at the block's clock
port.

.. list-table::
   :header-rows: 1

   * - view
     - clock-to-output
     - largest setup
     - largest hold
     - minimum period
   * - func slow
     - 2.793 to 3.963 ns
     - 3.888 ns (``cfg_awvalid``)
     - 1.636 ns (``pix_tlast``)
     - 7.770 ns ``clk_core``, 7.622 ns ``clk_cfg``
   * - func fast
     - 1.193 to 1.560 ns
     - 1.496 ns (``cfg_awvalid``)
     - 0.714 ns (``pix_tdata[8]``)
     - 3.081 ns ``clk_core``, 3.028 ns ``clk_cfg``
   * - shift and capture slow
     - 2.793 to 3.963 ns
     - 5.286 ns (``rst_cfg_n``)
     - 1.636 ns (``pix_tlast``)
     - 7.622 ns (shift), 7.770 ns (capture) ``clk_core``
   * - shift and capture fast
     - 1.193 to 1.560 ns
     - 1.869 ns (``rst_cfg_n``)
     - 0.714 ns (``pix_tdata[8]``)
     - 3.081 ns ``clk_core``

The hold figures follow from the tree's insertion delay of about 2 ns at the
slow corner. An input must stay stable that long after the clock edge at
the block's port, which the chip's own hold repair has to provide.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean clock arrival at the
port registers. The SDC takes a register whose arrival is that mean as the
reference pin of every input and output delay. A chip that times the block
by its views must add these arrivals to the budgets at the block's ports.
They include the 5% derates, and ``clk_cfg``'s exclude its 0 to 0.5 ns source
window.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_core`` early, late
     - ``clk_cfg`` early, late
   * - func, slow
     - 2.057, 2.273 ns
     - 2.084, 2.305 ns
   * - func, fast
     - 0.885, 0.978 ns
     - 0.915, 1.012 ns
   * - shift and capture, slow
     - 2.066, 2.284 ns
     - (on ``clk_core``)
   * - shift and capture, fast
     - 0.894, 0.988 ns
     - (on ``clk_core``)

Boundary timing against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-boundary`` times each mode at each corner twice, one corner
to a session: flat on the routed DEF with the corner's SPEF, as sign-off
does, and through the mode's timing view as the one instance of a top with
the same clocks, ``clk_cfg`` window, uncertainty, derates, port budgets
(their reference arrivals folded into the delays), drivers and loads. It
compares the worst setup and hold slack of each interface (``pix``,
``res``, ``cfg``, ``irq`` and ``scan`` inputs and outputs) and fails where
the view is more than 20 ps optimistic, or where an interface is timed on
one side only. The flat session reproduces sign-off's figures of run R12
(setup +0.564 ns func, +1.317 ns shift, +18.41 ns capture, fast hold
+0.11 ns func and +0.13 ns in test).

On the R12 views all 120 comparisons pass. Outputs agree within 2 ps. Input
setup is up to 14 ps pessimistic and input hold up to 15 ps optimistic in
the view, because the top's driver sees a view pin's capacitance, port wire
included, as one lumped load, which the wire's resistance shields in flat
timing. The worst rows at the slow corner in func:

.. list-table::
   :header-rows: 1

   * - interface
     - setup flat, view
     - hold flat, view
   * - ``pix`` in
     - 1.643, 1.629 ns
     - 0.491, 0.506 ns
   * - ``res`` in
     - 1.453, 1.439 ns
     - 0.520, 0.533 ns
   * - ``cfg`` in
     - 2.231, 2.232 ns
     - 1.153, 1.150 ns
   * - ``scan`` out
     - 1.152, 1.151 ns
     - 0.585, 0.586 ns
   * - ``res`` out
     - 2.481, 2.480 ns
     - 0.735, 0.736 ns

We know of these limits of the views:

* Per port, input hold can be more optimistic than the worst of its
  interface shows. On ``pix_tdata[28]``, whose port wire is 0.238 pF, the
  view read 70 ps optimistic at the slow corner and 36 ps at the fast one.
  The chip should keep that margin on input hold into the block, or time the
  ports flat.
* The reset inputs must not be timed from the views. The view folds the
  clock's insertion delay into the recovery arcs, while the constraints bound
  each reset port by one core period from the port with the clock's latency
  ignored, so the view reads 2.0 ns (slow) and 0.9 ns (fast) optimistic
  there. The check reports these rows and does not judge them.
* Every fast-corner figure rests on the scaled SPEF corner (the nominal
  extraction with 0.88 of its capacitance and the same resistance), and
  every figure on a path through an SRAM rests on the SRAM's own Liberty
  views (the fast view is at -55 C against -40 C for the cells). Both are
  estimates of the silicon corners.
* The SDC files are written by the layout tool, whose mean-arrival pick can
  differ from sign-off's by one register, 1 ps of arrival or less.

Release 1.1
-----------

Release 1.1 was made as an ECO on release 1.0's routed database, not as a new
layout: ``make`` rebuilds release 1.0 from its unchanged sources, checks its
DEF against the release's, and then runs the ECO stages of ``eco/``. The
hand-off of release 1.1 stands in ``build/eco1/handoff/`` and has the same
files and checks as release 1.0's (``make eco-handoff``,
``eco-handoff-boundary``). Sign-off's frozen check holds the patched layout to
release 1.0's: no start cell moved or resized, pins, pin order, outline and
clock tree as released.

What changed in the layout:

* The four changed registers' old input cones lost 45 cells, and 88 cells and
  two tie cells of the new cones were placed in free sites. The registers
  ``u_sequencer.few_samples`` and ``u_sequencer.limit_reached`` are new scan
  flops on ``clk_core`` group 3, on leaves ``clknet_leaf_37__000643_`` and
  ``clknet_leaf_34__000643_`` (each now 8 sinks), and follow
  ``u_update.pose[190]`` and ``u_update.pose[177]`` in chain 14, which grows
  to 547 flops. ``chains.txt`` of the hand-off gives the new order.
* The timing ECO added 18 buffers and sized no release cell.
* 296 Metal5 links of 2 um join neighbouring VDD TopMetal1 straps over the
  logic column, where the grid had no Metal5 VDD strap. They lower the
  workload's worst VDD drop from 1.201% to 0.98%.
* 136 clusters of spare cells, below.

Figures of release 1.1 that differ from release 1.0's by more than a
rounding step (run R14):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - func setup, slow corner
     - +0.564 ns
     - +0.559 ns (``u_sequencer.level[1]`` to ``u_update.y[14]``)
   * - hold, fast corner
     - +0.113 ns
     - +0.112 ns
   * - clock insertion, slow corner
     - 2.371 ns
     - 2.377 ns
   * - clock skew, slow corner
     - 0.165 ns
     - 0.163 ns
   * - static drop, workload
     - 1.201% VDD, 1.023% VSS
     - 0.98% VDD, 1.02% VSS
   * - static drop, shift
     - 0.463% VDD, 0.369% VSS
     - 0.348% VDD, 0.369% VSS
   * - static drop, capture edge
     - 0.323% VDD, 0.266% VSS
     - 0.252% VDD, 0.266% VSS (27.9 mW, 1.114 nJ over the 40 ns period)

Spare cells
~~~~~~~~~~~

Each cluster holds the cells that a metal-only fix most often needs: flops
with reset for a state bit, NAND2, NOR2 and inverters to build any function,
a MUX2 for a select, a BUF_4 for a long net, and XOR2 and A21OI for parity and
compare logic. The 54 clusters of the spine and the 32 of the north strip hold
13 cells each (two ``sg13g2_dfrbp_1``, two each of ``nand2_1``, ``nor2_1`` and
``inv_1``, and one each of ``mux2_1``, ``buf_4``, ``xor2_1``, ``a21oi_1`` and
the tie). The 50 clusters in the SRAM channels hold 7 (one flop, ``mux2_1``,
``buf_4``, ``nand2_1``, ``nor2_1``, ``inv_1`` and the tie), because the
channels have room only in their capture rows.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - cells
   * - spine
     - 54
     - 702
   * - north strip
     - 32
     - 416
   * - west and east south channels
     - 5 each
     - 35 each
   * - west and east channels 0-1
     - 10 each
     - 70 each
   * - west and east channels 2-3
     - 10 each
     - 70 each

That is 1,468 cells, 1.79% of the placed cells. Every input of a cluster,
the flops' ``D``, ``CLK`` and ``RESET_B`` included, is tied low through the
cluster's one ``sg13g2_tielo`` (net ``spare_c<N>_lo``), and every output is
open. The spare flops are therefore on no clock tree and in no chain, and the
chain and clock checks list them as such. Every register lies within 120 um
of a cluster centre (115.5 um at most, ``u_ncc.sum_it[56]`` in the north
strip). The spares are FIXED in the DEF, and the floorplan picture of the
README draws them. A fix that uses a spare disconnects its inputs from the tie
net, and a spare flop then needs a clock from the nearest leaf of its domain.

Release 1.2
-----------

Release 1.2 was made as a metal-only ECO on release 1.1's routed database.
``make`` rebuilds release 1.0, checks its DEF, applies ECO 1 and checks
release 1.1's DEF against its own MD5 before ECO 2 starts. ECO 2's patches,
make file and scripts stand in ``eco/eco2/``. The hand-off stands in
``build/eco2/handoff/`` with the same files and checks as before
(``make eco2-handoff``, ``eco2-handoff-boundary``). Sign-off's frozen check
holds the patched layout to release 1.1's base layers (the same cells in the
same places, fill too), pins, pin order, outline and clock tree.

What changed in the layout:

* 32 spare cells now carry logic: the two new registers
  (``u_regs.irq_status[2]`` on ``spare_c63_dfrbp_0`` and
  ``u_regs.irq_enable[2]`` on ``spare_c63_dfrbp_1``) and 30 gates. Each of
  the three changed registers (``u_regs.irq``, ``u_cfg_axil.rdata[0]`` and
  ``rdata[2]``) keeps its release cone and hold cells, which now reach its
  D pin through one spare MUX2 that the new term switches to a constant 1.
* ``spare_c63_dfrbp_0`` joins clk_cfg leaf ``clknet_leaf_28__000652_`` (now
  7 sinks) and ``spare_c63_dfrbp_1`` leaf ``clknet_leaf_17__000646_`` (now
  8). No clock-tree cell was added or moved. Their resets come from the
  cfg reset tree, nets ``net15141`` (7 loads) and ``net22057`` (5 loads).
* The new terms read ``converged`` of the sequencer through four spare
  stages (XOR2, MUX2 and two inverters) that give the ``clk_core`` to
  ``clk_cfg`` crossing its 0.55 ns hold requirement, and ``done_event``
  after its two release hold cells.
* 59 nets were touched and 88 rerouted (the router moved neighbours too).
  The masks of the change are Metal1 to Metal5 and Via1 to Via4. No base
  layer (wells, implants, active, poly, contact) changes, which
  ``make eco2-masks`` shows by comparing the two GDS files layer by layer.

The two new registers are spare flops without scan and on no chain. In test
they take ``rst_cfg_n`` like every cfg flop, and no chain reads them in
shift. In capture, ``u_regs.irq`` and ``u_cfg_axil.rdata[2]`` read them, so
the tester must mask the captures of those two scan flops. The chain check
lists both with this reason, and the routed scan shift and capture
simulations pass with them in the netlist.

Figures of release 1.2 against release 1.1 (run R15). No figure moved by more
than 20 ps of slack or 2%:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - func setup, slow corner
     - +0.559 ns
     - +0.555 ns (same path)
   * - shift setup, slow corner
     - +1.318 ns
     - +1.307 ns (``reg_addr[4]`` to ``rdata[0]`` through its join)
   * - hold, fast corner
     - +0.112 ns
     - +0.112 ns; new paths +0.271 ns at worst
   * - capture setup, slow corner
     - +18.414 ns
     - +18.413 ns
   * - clock insertion and skew, slow corner
     - 2.377 ns, 0.163 ns
     - 2.377 ns, 0.163 ns; new sinks at 2.306 and 2.340 ns
   * - static drop, workload
     - 0.98% VDD, 1.02% VSS
     - 0.98% VDD, 1.02% VSS at 125.6 mW

Spares left
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - used
     - left
   * - spine
     - 9
     - 693 of 702
   * - north strip
     - 23
     - 393 of 416
   * - SRAM channels
     - 0
     - 350 of 350

The used cells are two flops, six MUX2, one XOR2, eight NAND2, five NOR2
and ten inverters (``build/eco2/patch/report.txt`` gives each with its
cluster and distance). The floorplan picture of the README draws them in
white.

Release 2.0
-----------

Release 2.0 is not signed off yet. This section gives the values fixed at its
RTL freeze and the figures of its latest layout (commit 1d83e43, run R16).
The hand-off views and the capture charge will be given with the release run.

The function, the ports and the registers are release 1.2's, ID
0x5654_0003 included. Port timing is unchanged at every port in every
functional cycle (lockstep comparison with release 1.2, testbench notes).

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 1.2
   * - die
     - 2,359.20 x 1,485.54 um
     - 2,438.88 x 1,534.68 um
   * - core
     - 10.08, 11.34 to 2,349.12, 1,474.20 um
     - 10.08, 11.34 to 2,428.80, 1,523.34 um
   * - ``VDD`` taps, north / south (x of centre)
     - 363.88, 1,195.48, 1,951.48 / 590.68, 1,800.28 um
     - 439.48, 1,195.48, 2,027.08 / 590.68, 1,800.28 um
   * - ``VSS`` taps, north / south (x of centre)
     - 401.68, 1,157.68, 1,989.28 / 552.88, 1,762.48 um
     - 401.68, 1,233.28, 2,064.88 / 628.48, 1,838.08 um

Pins keep their edges: the pixel stream on the west, AXI4-Lite, results and
the interrupt on the north, the test ports on the south, clocks and resets
within 100 um of the southwest corner, where the clock spine enters. Their
places along the edges follow the new outline and are given by the abstract
of the release.

Power of the level-0 workload on that layout (sign-off ``power`` on the bench
run ``test=workload``, the window of release 1.2's 125.6 mW): 44.4 mW, of
which 13.1 mW in the SRAMs, 8.9 mW in the clock tree, 14.6 mW in the flops
and 7.7 mW in other logic. Static drop at that power 0.44% on ``VDD`` and
0.43% on ``VSS``. ``scan_en`` changes need 8.221 ns between the clock edges
around them at the slow corner and 6.550 ns at the fast one, within the 9 ns
that Scan enable changes states. Level-0 power now follows the pose, since a bank
is read only for a word it does not hold: a steep rotation (case set
``tests/cases/steep``) needs 2.26 bank reads a sample against 0.36 in the
workload frame. Its level-0 window (bench run ``+test=workload +seed=1
+cases=tests/cases/steep``, 321,042 to 349,841 ns) takes 74.7 mW, of which
40.8 mW in the SRAMs, 9.5 mW in the clock tree, 16.3 mW in the flops and
8.1 mW in other logic, with a static drop of 0.57% on ``VDD`` and 0.54% on
``VSS``. That is the block's level-0 maximum; 44.4 mW is its typical level-0
power.

