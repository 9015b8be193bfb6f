Integration notes
=================

These notes list what the chip must provide to Mudbank-VTT and what the
block hands over. The block's function and timing are in the specification
and the interface specification. They describe release 2.0, a new layout of
release 1.2's function with clock gating and skipped SRAM reads. The ports,
the registers (ID 0x5654_0003 included) and the port timing in every
functional cycle are release 1.2's (lockstep comparison with release 1.2,
testbench notes). The outline, the pin places and the supply taps are new,
so release 2.0 is not a drop-in for release 1.2's footprint.

Release 2.0 is commit 2fb612b, signed off in run R16 (``SIGNOFF PASS vtt:
31 passed``). Its figures below were measured on that commit's layout (final
DEF d3d93ce80b9384c7dd38c794e4b2eb3b), first set in the layout of commit
57a36ba, and the release run repeated every check behind them with the same
figures. The outline and the supply taps were fixed at the RTL freeze.
Releases 1.0 to 1.2 at the end gives what differs for a chip built around
their footprint.

Outline and pins
----------------

The die is 2,359.20 x 1,485.54 um with its origin at the southwest corner,
and the core runs from 10.08, 11.34 to 2,349.12, 1,474.20 um. Both were
fixed at release 2.0's RTL freeze (specification, RTL freeze). The 249
signal pins stand on three edges. Each is 0.2 um wide and 0.72 um deep on
the die edge. The table gives their pin centres as the final DEF of commit
57a36ba places them (R16).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - pin centres
   * - west
     - Metal5
     - ``pix_tdata[63:0]``, ``pix_tvalid``, ``pix_tready``, ``pix_tlast``
     - 67
     - y 264.18 to 319.62 um
   * - north
     - Metal4
     - the AXI4-Lite ports ``cfg_*``, ``res_tdata[31:0]``, ``res_tvalid``,
       ``res_tready``, ``res_tlast`` and ``irq``
     - 144
     - x 800.16 to 1,562.40 um
   * - south
     - Metal4
     - ``rst_core_n``, ``rst_cfg_n``, ``clk_core``, ``clk_cfg``
     - 4
     - x 96.48, 97.44, 98.40 and 99.36 um
   * - south
     - Metal4
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - 34
     - x 799.20 to 1,561.44 um

The pixel pins are fixed by the floorplan at a pitch of 0.84 um over lane
0's two lowest banks. The pin placer puts the others within their ranges,
the north pins and the scan pins over the spine between the two SRAM
columns, and interleaves the interfaces along each edge. The west column
spans x 14.72 to 799.20 um and the east one 1,562.40 to 2,346.88 um, so
that each column's spine-side edge lies on a gcell edge of the router. They
stand 4.64 um and 2.24 um off the core's west and east edges, and those
strips hold no cells. A pin can still move if the release layout differs
from this one, so the chip must take every pin's place from the abstract
of the release's hand-off, which the hand-off check holds to the DEF.

Release 2.0 keeps release 1.2's edges for every interface, but nothing
else of its footprint:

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
   * - ``pix_`` pins, west edge (y)
     - 264.18 to 319.62 um
     - 279.30 to 334.74 um
   * - north pins (x)
     - 800.16 to 1,562.40 um
     - 795.36 to 1,644.00 um, in another order
   * - scan pins, south edge (x)
     - 799.20 to 1,561.44 um
     - 795.36 to 1,644.00 um, in another order
   * - clock and reset pins, south edge (x)
     - 96.48 to 99.36 um
     - the same
   * - ``VDD`` taps, north / south (x of centre)
     - 363.88, 1,195.48, 1,951.48 / 590.68, 1,800.28 um
     - 439.48, 1,195.48, 2,027.08 / 590.68, 1,800.28 um
   * - ``VSS`` taps, north / south (x of centre)
     - 401.68, 1,157.68, 1,989.28 / 552.88, 1,762.48 um
     - 401.68, 1,233.28, 2,064.88 / 628.48, 1,838.08 um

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
  included, with the group gates and the functional clock gates inside
  them. On commit 57a36ba's layout (R16) the insertion delay from the clock
  port is at most 2.458 ns at the slow corner and 1.063 ns at the fast
  corner in every mode, with at most 0.213 ns of skew at the slow corner and
  0.137 ns at the fast one (``make check-clock``). The chip's tree sees the
  block's clock ports as sinks with that latency.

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
* Below the group gates stand 377 functional clock gates, each the kit's
  latch-based ``sg13g2_slgcp_1`` with its test enable ``SCE`` on
  ``scan_en``. In shift every functional gate is therefore open, and each
  flop shifts with its group whatever its functional enable. In capture
  ``scan_en`` is 0 and each gate follows its functional enable as it stands
  at the capture edge, since the gate's latch is open while ``clk_core`` is
  low. A flop whose gate is shut keeps its loaded value. The pattern
  generator must model the gates from the netlist, each as a load enable of
  the flops below it, or its expected captures will be wrong for those
  flops.
* The chain and group order is handed over as ``chains.txt`` with the
  netlist. Each chain line gives the chain, its group, its clock port, its
  length in flops, its lockup latches and its ``scan_in`` and ``scan_out``
  ports, and the ordered flops and lockup latches follow it from
  ``scan_in`` to ``scan_out``. Chains 4g to 4g+3 belong to group g, and
  ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. On commit
  57a36ba's layout (R16) the 16 chains hold 546 or 547 flops each, 8,740 in
  all, with 26 lockup latches.
* Every register is on a chain except the ring, the four reset synchronizer
  stages and the 83 spare flops. The two registers that release 1.2 put on
  spare flops (``u_regs.irq_status[2]`` and ``u_regs.irq_enable[2]``) are
  ordinary scan flops here, so the tester masks no capture.
* Sign-off's power check, run in the capture mode on the routed netlist over
  one 40 ns capture period of bench run ``test=shift`` (the capture edge
  after 4,000 shift edges with random scan data), gives 26.3 mW over the
  period, or 1.053 nJ, on commit 57a36ba's layout (R16). Leakage is 0.8 pJ
  of it, so the capture edge draws 1.052 nJ, 0.88 nC from the 1.2 V supply
  of the check's typical corner. A shift edge draws 0.347 nJ (34.7 mW at
  100 MHz), so a capture edge is 3.0 shift edges. Averaged over the capture
  period the current is 22 mA, against 29 mA in shift. The charge depends
  on the pattern, and Power below gives both cases with their IR drop.

Scan enable changes
~~~~~~~~~~~~~~~~~~~

``scan_en`` is held by case analysis in shift and in func, so its changes
are timed in capture alone, against the 40 ns period. The tester may move
``scan_en`` up to 5 ns after a ``clk_core`` edge (its input budget, counted
like every port budget from the mean clock arrival at the block's
registers) and may resume the 100 MHz shift clock 10 ns after the capture
edge. A flop or clock gate that sees the change only after the next edge
shifts where it should capture or captures where it should shift. A late
group gate lets every group pulse on the first shift edge after capture.

The ``clk_core`` rising edges on either side of a ``scan_en`` change must
therefore be at least 9 ns apart at the block's port. The time is what
capture timing needs on every path from ``scan_en``: the tester's 5 ns after
the mean clock arrival at the block's registers, the tree to the load, the
load's setup and the 0.25 ns uncertainty, less the capture clock's arrival
at the load. We set it at release 1.0, where the layout of run R11 needed
8.240 ns, and rounded it up to 9 ns. The bound binds at the rising change
after the capture edge, where the tester's 10 ns shift period meets it. At
the falling change the 40 ns capture period is longer.

On commit 57a36ba's layout (R16) the tree has 1,317 buffers and inverters
and 9,145 loads: the ``SCE`` pins of the 8,740 scan flops and of the 377
functional clock gates, the ``GATE`` pins of the ten SRAM clock gates and
18 logic inputs, the group enables and the ring's next state among them.

.. list-table::
   :header-rows: 1

   * - corner
     - latest load
     - earliest load
     - least time between edges in capture timing
   * - slow
     - 2.146 ns, ``SCE`` of ``g_lane[0].u_lane.g_bank[3].captured[37]``
     - 0.524 ns
     - 8.128 ns, at ``GATE`` of group gate 3 of ``clk_core``
   * - fast
     - 1.084 ns, ``SCE`` of ``g_lane[0].u_lane.g_bank[3].captured[37]``
     - 0.241 ns
     - 6.596 ns, at ``SCE`` of ``g_lane[0].u_lane.g_bank[3].captured[45]``

``make check-scan-en`` measures the tree of the routed layout at both
corners and fails if capture timing needs more than ``SCAN_EN_GAP_NS``
(9 ns). ``make scan-sim-final`` also loads every chain of the routed
netlist, captures and unloads it with SDF at both corners. ``scan_en``
moves at the end of the tester's budget, 7.366 ns (slow) and 5.985 ns
(fast) after the edge at the port on commit 57a36ba's layout, and the first
shift edge follows the capture edge by 9 ns. The expected unload comes from
the same netlist at the slow corner with 40 ns on both sides of the capture
edge, the timing that sign-off covers, and the fast corner gives the same
unload under it. On that layout (R16) the shift of all 16 chains compared
17,480 bits without a mismatch at both corners, and the capture compared
8,228 bits without a mismatch at both corners. The other 512 bits are x in
the expected unload and are not compared. The routed shift counts the
timing checks on the functional gates' ``GATE`` pins apart from the others
(22 at the slow corner, 6 at the fast one), since ``SCE`` holds those gates
open in shift. ``make scan-sim-se-short`` repeats the capture at the slow
corner with the first shift edge 7 ns after the capture edge and passes only
if the unload then mismatches. On that layout 2,990 bits mismatch.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Supply enters
at five TopMetal1 taps per rail, three on the north edge and two on the
south. Each tap is 10 um wide and 5 um deep on the die edge and is the end of
one of its rail's TopMetal1 straps. The abstract carries the taps as the
block's supply pins. The positions were fixed at release 2.0's RTL freeze and
are measured from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - rail
     - north edge, tap centres (x)
     - south edge, tap centres (x)
   * - ``VDD``
     - 363.88, 1,195.48, 1,951.48 um
     - 590.68, 1,800.28 um
   * - ``VSS``
     - 401.68, 1,157.68, 1,989.28 um
     - 552.88, 1,762.48 um

The chip lands on the taps from TopMetal2. TopMetal2 is the chip's, and the
block draws nothing on it. ``make check-taps`` holds each tap to its frozen
place and to the end of a strap. On commit 57a36ba's DEF every tap stands at
its frozen centre (R16).

Level-0 power follows the pose, since a bank is read only for a word that
its capture flops do not hold. The workload frame needs 0.36 bank reads a
sample, and a steep rotation (case set ``tests/cases/steep``) needs 2.26,
a new window word at every sample. The workload's level-0 window is the
block's typical power, and the steep case is its level-0 maximum. Both were
measured by sign-off's power check on commit 57a36ba's layout (R16), as were
the shift and capture cases of the Test section, with the static IR drop
that sign-off's IR check computes at that power with the taps as the only
feed points. The IR limit is 2% of the supply at 1.25 times the power, which
is 1.6% at the power in the table, since the drop is linear in current. The
chip's own grid drop adds to these figures, so the chip's budget must leave
room for them.

.. list-table::
   :header-rows: 1

   * - case
     - power
     - SRAMs, clock tree, flops, logic
     - drop on ``VDD``
     - drop on ``VSS``
   * - typical: both lanes iterating at level 0 (bench run ``test=workload``)
     - 43.7 mW
     - 13.1, 8.5, 14.6, 7.5 mW
     - 0.54%
     - 0.50%
   * - maximum: steep pose at level 0 (bench run ``+test=workload +seed=1
       +cases=tests/cases/steep``, 321,042 to 349,841 ns)
     - 74.1 mW
     - 40.8, 9.1, 16.3, 7.9 mW
     - 0.67%
     - 0.62%
   * - shift: bench run ``test=shift`` at 100 MHz with random scan data
     - 34.7 mW
     - 1.3, 5.1, 19.3, 9.0 mW
     - 0.38%
     - 0.31%
   * - capture: one 40 ns capture period of bench run ``test=shift`` at
       25 MHz
     - 26.3 mW
     - 12.8, 2.4, 6.4, 4.7 mW
     - 0.23%
     - 0.20%

Release 1.2 took 125.6 mW in the workload's window and 37.3 mW in shift.

Hand-off views
--------------

``make handoff`` collects the views of the routed block in
``build/vtt/handoff/`` and checks them. It takes them from the layout
flow's final database and ``build/vtt/final/``, so it first brings the
layout, the extraction and the tap check up to date. On commit 1d83e43's
layout the step took 1 min 42 s from an empty folder, 80 s of it for the
six timing views and 12 s for the checks. ``HANDOFF_ODB``,
``HANDOFF_FINAL`` (the folder of ``vtt.def``, ``vtt.v``, ``vtt.gds`` and
``parasitics/``), ``HANDOFF_CHAINS`` and ``HANDOFF_DIR`` point it at another
layout. The logs and check reports stand in ``work/`` below the hand-off
folder.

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

On commit 57a36ba's layout (R16) every one of these checks passes: 249 of
249 signal pins and the five taps of each rail agree between the DEF and
the abstract, no GDS shape on Metal1 to TopMetal1 lies outside the abstract,
the 249 abstract pins are the 249 Liberty pins, 16 of 16 chains agree with
the netlist, and the three SDC files read without a warning.

Timing views
~~~~~~~~~~~~

Each view is written from the routed database with its corner's
parasitics and propagated clocks, in a session that loads only that
corner. With both corners loaded, the fast view takes the slow corner's
minimum period. On commit 1d83e43's layout such a func view gave 8.878 ns
for 3.326 ns on ``clk_cfg`` and 7.728 ns for 3.193 ns on ``clk_core``, and
the check below fails on it. Such a view can also carry the slow
clock-to-output, which hides hold misses at the top. The views are written
from a run-time copy of the constraints without ``set_driving_cell``,
because the model would count the input driver into every arc. The source
latency of ``clk_cfg`` is set to 0 for the views, since its 0 to 0.5 ns
window lies outside the block and is the chip's to time.

Delay arcs carry no derate, so the chip's 5% cell derate gives back the
block's own figures, as the boundary timing below shows. Setup and hold arcs
already contain the block's derates. Early clock-to-output stands in a
timing group of its own, which OpenSTA takes for hold.

The model cannot state an exception that ends on inner pins. In shift the
constraints drop setup from the ``cfg_`` inputs to the scan flops' D pins,
and those inputs have no other setup path, so the views give them a false
setup path from the port, which the model keeps. Any input without a true
setup path is treated so in every mode. The shift views therefore time setup
at 85 of the 154 data inputs, and keep hold at the ``cfg_`` inputs as the
constraints do.

The target reads each mode's two views back into OpenSTA, as the one
instance of a top with 20 fF on every output and both clocks propagated.
Every output's early and late clock-to-output, rising and falling, and every
clock's minimum period must be shorter in the fast view than in the slow
one. Rise and fall are compared apart, because a fast view with the slow
falling arcs at one output keeps its earliest figure from the rising arc.
On commit 1d83e43's layout a fast func view whose ``irq`` fell 3.100 ns
after the clock, against 3.096 ns in the slow view, failed the check,
although its earliest and latest figures at ``irq`` lay below the slow
view's.

The views of commit 57a36ba's layout (R16) gave these figures. Setup and
hold are the times that an input must be stable before and after the clock
edge at the block's clock port. Clock-to-output covers 91 of the 93
outputs, since ``cfg_bresp[0]`` and ``cfg_rresp[0]`` are constant.

.. list-table::
   :header-rows: 1

   * - view
     - clock-to-output
     - largest setup
     - largest hold
     - minimum period
   * - func slow
     - 2.913 to 3.842 ns
     - 3.419 ns (``cfg_awvalid``)
     - 1.687 ns (``scan_in[6]``)
     - 7.694 ns ``clk_core``, 7.819 ns ``clk_cfg``
   * - func fast
     - 1.224 to 1.570 ns
     - 1.394 ns (``cfg_awvalid``)
     - 0.738 ns (``pix_tdata[11]``)
     - 3.174 ns ``clk_core``, 3.102 ns ``clk_cfg``
   * - shift and capture slow
     - 2.913 to 3.842 ns
     - 5.777 ns (``rst_cfg_n``)
     - 1.687 ns (``scan_in[6]``)
     - 7.694 ns ``clk_core``
   * - shift and capture fast
     - 1.224 to 1.570 ns
     - 2.105 ns (``rst_cfg_n``)
     - 0.738 ns (``pix_tdata[11]``)
     - 3.174 ns ``clk_core``

The hold figures follow from the tree's insertion delay of about 2.5 ns at
the slow corner. An input must stay stable that long after the clock edge
at the block's port, which the chip's own hold repair has to provide.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean clock arrival at the
port registers. The SDC takes a register whose arrival is that mean as the
reference pin of every input and output delay. A chip that times the block
by its views must add these arrivals to the budgets at the block's ports.
They include the 5% derates, and ``clk_cfg``'s exclude its 0 to 0.5 ns source
window. The figures are those of commit 57a36ba's layout (R16).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_core`` early, late
     - ``clk_cfg`` early, late
   * - func, slow
     - 2.135, 2.360 ns
     - 2.139, 2.366 ns
   * - func, fast
     - 0.916, 1.012 ns
     - 0.913, 1.010 ns
   * - shift and capture, slow
     - 2.139, 2.364 ns
     - (on ``clk_core``)
   * - shift and capture, fast
     - 0.916, 1.013 ns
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
one side only. On commit 57a36ba's layout (R16) it took about 4.5 min, and
the flat sessions reproduce sign-off's figures of that layout: setup
+0.58 ns func, +1.20 ns shift and +17.81 ns capture, fast hold +0.11 ns func
and +0.12 ns in test, against sign-off's +0.575, +1.202, +17.806, +0.115 and
+0.124 ns.

On those views all 120 comparisons pass. Outputs agree within 3 ps. Input
setup is up to 17 ps pessimistic and input hold up to 14 ps optimistic in
the view, because the top's driver sees a view pin's capacitance, port wire
included, as one lumped load, which the wire's resistance shields in flat
timing. The worst rows at the slow corner in func:

.. list-table::
   :header-rows: 1

   * - interface
     - setup flat, view
     - hold flat, view
   * - ``pix`` in
     - 1.390, 1.373 ns
     - 0.508, 0.522 ns
   * - ``scan`` in
     - 1.691, 1.689 ns
     - 0.497, 0.504 ns
   * - ``res`` in
     - 2.199, 2.197 ns
     - 0.565, 0.567 ns
   * - ``cfg`` in
     - 2.654, 2.647 ns
     - 1.169, 1.170 ns
   * - ``scan`` out
     - 1.367, 1.365 ns
     - 0.643, 0.644 ns

We know of these limits of the views:

* Per port, input hold can be more optimistic than the worst of its
  interface shows. Timed port by port in func, the view reads 41 of the
  ``pix_`` inputs more than 20 ps optimistic at input hold at the slow
  corner and 21 at the fast one, and no other data input. The worst is
  ``pix_tdata[42]``, whose port wire is 0.20 pF before the corner's scaling,
  at 62 ps (slow) and 35 ps (fast). The chip should keep that margin on
  input hold into the block, or time the ports flat.
* The reset inputs must not be timed from the views. The view folds the
  clock's insertion delay into the recovery arcs, while the constraints bound
  each reset port by one core period from the port with the clock's latency
  ignored, so the view reads 2.1 ns (slow) and 0.9 ns (fast) optimistic
  there. The check reports these rows and does not judge them.
* Every fast-corner figure rests on the scaled SPEF corner (the nominal
  extraction with 0.88 of its capacitance and the same resistance), and
  every figure on a path through an SRAM rests on the SRAM's own Liberty
  views (the fast view is at -55 C against -40 C for the cells). Both are
  estimates of the silicon corners.
* The SDC files are written by the layout tool, whose mean-arrival pick can
  differ from sign-off's by one register. On commit 57a36ba's layout (R16)
  it does so in every mode at the slow corner, by 2 ps of arrival or less.

Spare cells
-----------

83 clusters of spare cells stand in a grid over the spine (40), the north
strip (17) and the middles of the SRAM channels (26: four in each south
channel, four in each channel between window banks 0 and 1, five in each
between banks 2 and 3), so that every register lies within 120 um of a
cluster centre. Release 1.2's metal fix used flops, MUX2, XOR2, NAND2, NOR2
and inverters and no buffer or AOI, so the clusters hold those. Each holds a
``sg13g2_tielo``, a ``sg13g2_tiehi`` as a constant-1 source for a fix, one
``sg13g2_dfrbpq_1`` (a flop with reset and Q alone), one each of
``mux2_1``, ``nand2_1`` and ``nor2_1``, and two ``inv_1``, which also make a
buffer. The 57 clusters of the spine and the north strip add an
``xor2_1``. A channel fix is mostly one held or selected read bit in front
of an SRAM pin, so the channels' clusters carry none.

On commit 57a36ba's layout (R16, ``make check-spares``) that is 721 cells of
9,712.5 um2, 1.08% of the design's cells, and the farthest register
(``u_pyramid.level0_data[22]``) lies 110.4 um from its cluster's centre.
Every input of a cluster, the flop's ``D``, ``CLK`` and ``RESET_B``
included, is tied low through the cluster's tie-low (net
``spare_c<N>_lo``), and every output, the tie-high's included, is open. The
spare flops are therefore held in reset on no clock tree and in no chain,
and the chain and clock checks list them as such. A fix that uses a spare
disconnects its inputs from the tie net, and a spare flop then needs a clock
from the nearest leaf of its domain.

Releases 1.0 to 1.2
-------------------

Releases 1.0 (commit c2589eb), 1.1 (f59810c) and 1.2 (a9062c6) share one
layout: release 1.0's, with release 1.1 made as an ECO on it and release
1.2 as a metal-only ECO on release 1.1's spare cells. Their outline, pins,
taps and clock tree are release 1.0's, and the table under Outline and pins
gives where release 2.0 differs, so a chip must place the block anew for
release 2.0.

The integration notes of release 1.2 (commit a9062c6) give that layout's
figures, among them its hand-off views, clock and scan enable timing, the
capture charge, the static IR drop and the ECOs' spare cells. The target
``make releases`` rebuilds the three releases from commit a9062c6 and checks
each final DEF against the released one. Release 1.1 added the ending bits
FEW_SAMPLES and ITER_LIMIT to record word 0 and read 0x5654_0002 from the ID
register. Release 1.2 added the interrupt bit NOT_CONVERGED and reads
0x5654_0003, which release 2.0 keeps (interface specification, Registers).
