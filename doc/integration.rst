Integration notes
=================

These notes list what the chip must provide to Mudbank-VTT and what the
block hands over. The block's function and timing are in the specification
and the interface specification. They describe release 3.2, which is release
3.1's function with one repair to the core events, laid out anew inside
release 2.0's footprint. ``clk_core`` runs at 7.5 ns (133.3 MHz) and
``clk_cfg`` at 15 ns (66.7 MHz). The ports, the registers (ID 0x5654_0003
included) and the port timing in every functional cycle are release 2.0's,
with two exceptions. ``pix_tready`` also falls in the cycle after the last
beat of a discarded template packet (interface specification, Packets on
``pix_``), and a DONE or PKT_ERR event that has begun keeps its second
``clk_core`` cycle through a core reset, so that IRQ_STATUS still takes it
(specification, Resets). The lockstep comparison with release 2.0 applies
both repairs to release 2.0's copy and compares every output in every cycle
(testbench notes, Lockstep comparison).

Release 3.2 is a drop-in for release 2.0's footprint: the same die, the same
249 signal pins at the same places and in the same order, and the same ten
supply taps. The claim is the footprint alone. The clock tree, the timing
views and the supply current are new, and a chip built around release 2.0
re-times the block's boundary from the figures of this release. The
section Release 3.2 against release 2.0 sets them side by side.

Release 3.2 is commit ae28bd7, signed off in run R19 (``SIGNOFF PASS vtt:
32 passed`` in the release run, which rebuilt the layout from a clean
checkout). The
figures below were measured on its layout, the record layout of run R19
(final DEF ad401299129e2f1c9d6baf65b4a7ee3e). Releases 1.0 to 1.2 at the end
gives what differs for a chip built around their footprint.

Outline and pins
----------------

The die is 2,359.20 x 1,485.54 um with its origin at the southwest corner,
and the core runs from 10.08, 11.34 to 2,349.12, 1,474.20 um. Both were
fixed at release 2.0's RTL freeze (specification, RTL freeze). The 249
signal pins stand on three edges. Each is 0.2 um wide and 0.72 um deep on
the die edge.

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

The layout flow places every signal pin from a table written from release
2.0's final DEF (``flow/pins_release_2_0.txt``, made by ``make pin-table``),
with its layer, centre and size. The pixel pins stand at a pitch of 0.84 um
over lane 0's two lowest banks, and the north pins and the scan pins over
the spine between the two SRAM columns, with the interfaces interleaved
along each edge as release 2.0 has them. Sign-off's frozen check holds the
pins, their order and the outline to release 2.0's final DEF, and on the
record layout it finds no change in any of the three. The hand-off check
holds the abstract's pins to the DEF, so the chip can take every pin's place
from either release's abstract.

The west column spans x 14.72 to 799.20 um and the east one 1,562.40 to
2,346.88 um, so that each column's spine-side edge lies on a gcell edge of
the router. They stand 4.64 um and 2.24 um off the core's west and east
edges, and those strips hold no cells.

Releases 2.0 and 3.0 to 3.2 keep release 1.2's edges for every interface, but
nothing else of its footprint:

.. list-table::
   :header-rows: 1

   * - item
     - releases 2.0 and 3.0 to 3.2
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
  the block, 133.3 MHz (7.5 ns) in functional mode, 100 MHz in shift and
  25 MHz in capture.
* ``clk_cfg`` must be ``clk_core`` divided by 2 (66.7 MHz, 15 ns) and in
  phase with it. Its rising edge must reach the block's port no earlier than
  the matching ``clk_core`` edge and at most 0.5 ns after it. The block's
  constraints time both crossing directions across this window, so a chip
  divider outside it breaks hold or setup between the domains.
* In shift and capture, ``clk_cfg`` is not used. The cfg tree runs from
  ``clk_core`` through the block's clock mux while ``scan_mode`` is 1.
* The block's trees of both clocks are built together, with the group gates
  and the functional clock gates inside them. The insertion delay from the
  clock port is at most 2.611 ns at the slow corner and 1.132 ns at the fast
  corner in every mode (``make check-clock``). The chip's tree sees the
  block's clock ports as sinks with that latency.

Each SRAM is clocked ahead of its 64 capture flops, since at 7.5 ns the
macro's clock-to-output leaves almost no time for the read wire
(specification, SRAM clocks ahead). The clock script moves an SRAM's clock
gate up its branch after the tree is built. On the record layout it moved
all ten. At the tree stage, on placement parasitics, each SRAM clock came
this far ahead of the mean clock arrival at its capture flops:

.. list-table::
   :header-rows: 1

   * - bank
     - lane 0 slow
     - lane 0 fast
     - lane 1 slow
     - lane 1 fast
   * - template
     - 0.192 ns
     - 0.081 ns
     - 0.192 ns
     - 0.072 ns
   * - window 0
     - 0.190 ns
     - 0.075 ns
     - 0.214 ns
     - 0.095 ns
   * - window 1
     - 0.131 ns
     - 0.059 ns
     - 0.147 ns
     - 0.042 ns
   * - window 2
     - 0.168 ns
     - 0.069 ns
     - 0.252 ns
     - 0.092 ns
   * - window 3
     - 0.184 ns
     - 0.073 ns
     - 0.256 ns
     - 0.109 ns

The SRAM clock pins are therefore the earliest sinks of the routed tree, and
the skew over every sink, SRAM clock pins included, is larger than it would
be for the registers alone. Sign-off's clock skew over the registers is
0.272 ns. The chip sees none of this beyond the insertion delay at the
ports. The routed tree of the record layout gives these arrivals
(``make check-clock``, 83 spare flops with tied clocks left out):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_core`` sinks
     - ``clk_cfg`` sinks
     - skew over every sink
   * - func, slow
     - 6,380 from 2.134 to 2.611 ns
     - 2,393 from 2.408 to 2.554 ns
     - 0.477 ns
   * - func, fast
     - 6,380 from 0.902 to 1.103 ns
     - 2,393 from 1.043 to 1.132 ns
     - 0.230 ns
   * - shift, slow
     - 8,763 from 2.325 to 2.611 ns
     - (on ``clk_core``)
     - 0.286 ns
   * - shift, fast
     - 8,763 from 0.986 to 1.103 ns
     - (on ``clk_core``)
     - 0.117 ns
   * - capture, slow
     - 8,773 from 2.134 to 2.611 ns
     - (on ``clk_core``)
     - 0.477 ns
   * - capture, fast
     - 8,773 from 0.902 to 1.103 ns
     - (on ``clk_core``)
     - 0.201 ns

In shift the ten SRAM clock pins carry no clock. The earliest sink in func
and capture is the clock pin of lane 1's window bank 2. The latest is a flop
of the NCC search in every mode, except in func at the fast corner, where it
is a flop of the inverse Hessian registers on ``clk_cfg``. The limits are
3.0 ns of insertion delay and 0.6 ns of skew.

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
       a DONE or PKT_ERR event that has begun still sets IRQ_STATUS, and the
       cfg side answers command writes with SLVERR until the core is ready
       again.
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
  ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. On the record
  layout the 16 chains hold 547 or 548 flops each, 8,755 in all, with 18
  lockup latches (``make check-chains``).
* Every register is on a chain except the ring, the four reset synchronizer
  stages and the 83 spare flops. The two registers that release 1.2 put on
  spare flops (``u_regs.irq_status[2]`` and ``u_regs.irq_enable[2]``) are
  ordinary scan flops here, so the tester masks no capture.
* Sign-off's power check, run in the capture mode on the routed netlist over
  one 40 ns capture period of bench run ``test=shift`` (the capture edge
  after 4,000 shift edges with random scan data), gives 19.1 mW over the
  period, or 0.766 nJ. Leakage is 0.8 pJ of it, so the capture edge draws
  0.766 nJ, 0.64 nC from the 1.2 V supply of the check's typical corner. A
  shift edge draws 0.365 nJ (36.5 mW at 100 MHz), so a capture edge is 2.1
  shift edges. Averaged over the capture period the current is 16 mA, against
  30 mA in shift. The charge depends on the pattern, and Power below gives
  both cases with their IR drop.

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
the falling change the 40 ns capture period is longer. Release 3.2 keeps the
bound, and the layout flow times the logic loads of ``scan_en`` against it
instead of the functional period (timing constraints, Exceptions).

On the record layout the tree has 1,321 buffers and inverters and 9,160
loads: the ``SCE`` pins of the 8,755 scan flops and of the 377 functional
clock gates, the ``GATE`` pins of the ten SRAM clock gates and 18 logic
inputs, the group enables and the ring's next state among them.

.. list-table::
   :header-rows: 1

   * - corner
     - latest load
     - earliest load
     - least time between edges in capture timing
   * - slow
     - 2.378 ns, ``SCE`` of ``g_lane[1].u_lane.g_bank[0].captured[22]``
     - 0.649 ns
     - 8.639 ns, at ``GATE`` of the group gate
       ``u_scan_groups.g_group[2].u_core_gate``
   * - fast
     - 1.179 ns, ``SCE`` of ``g_lane[1].u_lane.g_bank[0].captured[22]``
     - 0.333 ns
     - 6.760 ns, at ``SCE`` of the clock gate
       ``u_ncc.u_accumulate_gate``

``make check-scan-en`` measures the tree of the routed layout at both
corners and fails if capture timing needs more than ``SCAN_EN_GAP_NS``
(9 ns). The tester's budget ends 7.457 ns (slow) and 6.022 ns (fast) after
the ``clk_core`` edge at the port, which is where ``scan_en`` reaches it at
the latest.

``make scan-sim-final`` also loads every chain of the routed netlist,
captures and unloads it with SDF at both corners. ``scan_en`` moves at the
end of the tester's budget as the check above finds it, and the first shift
edge follows the capture edge by 9 ns. The expected unload comes from the
same netlist at the slow corner with 40 ns on both sides of the capture
edge, the timing that sign-off covers, and the fast corner must give the
same unload under it. Bits that are x in the expected unload (the SRAM read
data, since no SRAM word is written) are not compared. The routed shift
counts the timing checks on the functional gates' ``GATE`` pins apart from
the others, since ``SCE`` holds those gates open in shift. ``make
scan-sim-se-short`` repeats the capture at the slow corner with the first
shift edge earlier by half the tree's latest load (7.4 ns after the capture
edge on the record layout) and passes only if the unload then mismatches.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. Supply enters
at five TopMetal1 taps per rail, three on the north edge and two on the
south. Each tap is 10 um wide and 5 um deep on the die edge and is the end of
one of its rail's TopMetal1 straps. The abstract carries the taps as the
block's supply pins. The positions were fixed at release 2.0's RTL freeze,
releases 3.0 to 3.2 keep them, and they are measured from the die's
southwest corner.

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
place and to the end of a strap. On the record layout every tap stands at
its frozen centre.

Level-0 power follows the pose, since a bank is read only for a word that
its capture flops do not hold. The workload frame needs 0.36 bank reads a
sample, and a steep rotation (case set ``tests/cases/steep``) needs 2.26,
a new window word at every sample. The workload's level-0 window is the
block's typical power, and the steep case is its level-0 maximum. Both were
measured by sign-off's power check on the record layout at 7.5 ns, as were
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
     - 50.2 mW
     - 14.6, 10.4, 16.3, 9.0 mW
     - 0.52%
     - 0.55%
   * - maximum: steep pose at level 0 (bench run ``+test=workload +seed=1
       +cases=tests/cases/steep``, 288,950 to 314,870 ns)
     - 83.9 mW
     - 45.4, 11.1, 18.1, 9.3 mW
     - 0.67%
     - 0.69%
   * - shift: bench run ``test=shift`` at 100 MHz with random scan data
     - 36.5 mW
     - 1.4, 6.1, 19.3, 9.7 mW
     - 0.35%
     - 0.31%
   * - capture: one 40 ns capture period of bench run ``test=shift`` at
       25 MHz
     - 19.1 mW
     - 8.6, 2.1, 4.2, 4.2 mW
     - 0.16%
     - 0.16%

Release 1.2 took 125.6 mW in the workload's window and 37.3 mW in shift.

Hand-off views
--------------

``make handoff`` collects the views of the routed block in
``build/vtt/handoff/`` and checks them. It takes them from the layout
flow's final database and ``build/vtt/final/``, so it first brings the
layout, the extraction and the tap check up to date. ``HANDOFF_ODB``,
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
are self-contained. Their port budgets take as reference pin the register
that the layout tool finds at the mean clock arrival at the slow corner. The
pick can differ from sign-off's by one register (Boundary timing against
flat timing) and from the fast corner's by a few picoseconds of clock
arrival.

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

On the record layout every one of these checks passes: 249 of 249 signal
pins and the five taps of each rail agree between the DEF and the abstract,
no GDS shape on Metal1 to TopMetal1 lies outside the abstract, the 249
abstract pins are the 249 Liberty pins, 16 of 16 chains agree with the
netlist, and the three SDC files read without a warning.

Timing views
~~~~~~~~~~~~

Each view is written from the routed database with its corner's
parasitics and propagated clocks, in a session that loads only that
corner. With both corners loaded, the fast view takes the slow corner's
minimum period, and the check below fails on such a view. Such a view can
also carry the slow clock-to-output, which hides hold misses at the top. The
views are written from a run-time copy of the constraints without
``set_driving_cell``, because the model would count the input driver into
every arc. The source latency of ``clk_cfg`` is set to 0 for the views,
since its 0 to 0.5 ns window lies outside the block and is the chip's to
time.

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
falling arcs at one output keeps its earliest figure from the rising arc. A
fast func view of a release 2.0 trial layout, whose ``irq`` fell later than
in the slow view while its earliest and latest figures at ``irq`` lay below
the slow view's, failed the check.

The views of the record layout gave these figures. Setup and hold are the
times that an input must be stable before and after the clock edge at the
block's clock port. Clock-to-output covers 91 of the 93 outputs, since
``cfg_bresp[0]`` and ``cfg_rresp[0]`` are constant.

.. list-table::
   :header-rows: 1

   * - view
     - clock-to-output
     - largest setup
     - largest hold
     - minimum period
   * - func slow
     - 2.900 to 3.580 ns
     - 3.194 ns (``cfg_awvalid``)
     - 1.792 ns (``scan_in[15]``)
     - 7.408 ns ``clk_core``, 7.886 ns ``clk_cfg``
   * - func fast
     - 1.232 to 1.446 ns
     - 1.232 ns (``cfg_awvalid``)
     - 0.752 ns (``scan_in[15]``)
     - 3.009 ns ``clk_core``, 2.990 ns ``clk_cfg``
   * - shift slow
     - 2.900 to 3.580 ns
     - 6.248 ns (``rst_cfg_n``)
     - 1.792 ns (``scan_in[15]``)
     - 7.886 ns ``clk_core``
   * - shift fast
     - 1.232 to 1.446 ns
     - 2.277 ns (``rst_cfg_n``)
     - 0.752 ns (``scan_in[15]``)
     - 3.009 ns ``clk_core``
   * - capture slow
     - 2.900 to 3.580 ns
     - 6.248 ns (``rst_cfg_n``)
     - 1.792 ns (``scan_in[15]``)
     - 11.842 ns ``clk_core``
   * - capture fast
     - 1.232 to 1.446 ns
     - 2.277 ns (``rst_cfg_n``)
     - 0.752 ns (``scan_in[15]``)
     - 4.851 ns ``clk_core``

The hold figures follow from the tree's insertion delay of about 2.6 ns at
the slow corner. An input must stay stable that long after the clock edge
at the block's port, which the chip's own hold repair has to provide.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean clock arrival at the
port registers. The budgets are release 2.0's in nanoseconds (timing
constraints, Port budgets), so the chip's side of each port path keeps its
time, and the shorter period comes out of the block's side. The SDC takes a
register whose arrival is that mean as the reference pin of every input and
output delay. A chip that times the block by its views must add these
arrivals to the budgets at the block's ports. They include the 5% derates,
and ``clk_cfg``'s exclude its 0 to 0.5 ns source window. The figures are
those of the boundary check's flat sessions on the record layout.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_core`` early, late
     - ``clk_cfg`` early, late
   * - func, slow
     - 2.195, 2.426 ns
     - 2.238, 2.475 ns
   * - func, fast
     - 0.931, 1.029 ns
     - 0.989, 1.093 ns
   * - shift and capture, slow
     - 2.196, 2.428 ns
     - (on ``clk_core``)
   * - shift and capture, fast
     - 0.936, 1.035 ns
     - (on ``clk_core``)

Sign-off reports the mean of each pair with the window included. In func at
the slow corner that is 2.310 ns on ``clk_core`` and 2.606 ns on
``clk_cfg``.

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
one side only. On the record layout the flat sessions reproduce sign-off's
figures: setup +0.09 ns func, +1.19 ns shift and +17.80 ns capture, and fast
hold +0.14 ns in every mode, against sign-off's +0.093, +1.187, +17.803 and
+0.136 ns.

All 120 comparisons pass. Outputs agree within 2.8 ps. Input setup is up to
14.2 ps pessimistic and input hold up to 13.1 ps optimistic in the view,
because the top's driver sees a view pin's capacitance, port wire included,
as one lumped load, which the wire's resistance shields in flat timing.
Release 3.2 places each pixel input buffer in the rows nearest its pin,
which keeps those port wires short. The pins over lane 0's template bank
have their 34 buffers in the south channel below that bank, and the pins
over window bank 0 their 32 in the channel between window banks 0 and 1.
The worst rows at the slow corner in func:

.. list-table::
   :header-rows: 1

   * - interface
     - setup flat, view
     - hold flat, view
   * - ``pix`` in
     - 0.607, 0.597 ns
     - 0.587, 0.591 ns
   * - ``scan`` in
     - 0.779, 0.779 ns
     - 0.479, 0.479 ns
   * - ``res`` in
     - 1.483, 1.469 ns
     - 0.539, 0.552 ns
   * - ``cfg`` in
     - 1.104, 1.097 ns
     - 1.167, 1.167 ns
   * - ``scan`` out
     - 0.875, 0.873 ns
     - 0.549, 0.551 ns

We know of these limits of the views:

* Per port, input hold can be more optimistic than the worst of its
  interface shows, since the check compares the worst port of each side,
  and the error grows with the port wire's capacitance. The check does not
  measure it port by port, so the chip should keep a margin on input hold
  into the block, or time the ports flat.
* The reset inputs must not be timed from the views. The view folds the
  clock's insertion delay into the recovery arcs, while the constraints bound
  each reset port by one core period from the port with the clock's latency
  ignored, so the view reads 2.2 ns (slow) and 0.9 to 1.0 ns (fast)
  optimistic there. The check reports these rows and does not judge them.
* Every fast-corner figure rests on the scaled SPEF corner (the nominal
  extraction with 0.88 of its capacitance and the same resistance), and
  every figure on a path through an SRAM rests on the SRAM's own Liberty
  views (the fast view is at -55 C against -40 C for the cells). Both are
  estimates of the silicon corners.
* The SDC files are written by the layout tool, whose mean-arrival pick can
  differ from sign-off's by one register. On the record layout it does so in
  every mode at the slow corner.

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

On the record layout (``make check-spares``) that is 721 cells of
9,712.5 um2, 1.06% of the design's 68,273 cells, and the farthest register
(``u_update.increment[0][11]``) lies 110.9 um from its cluster's centre.
Every input of a cluster, the flop's ``D``, ``CLK`` and ``RESET_B``
included, is tied low through the cluster's tie-low (net ``spare_c<N>_lo``),
and every output, the tie-high's included, is open. The spare flops are
therefore held in reset on no clock tree and in no chain, and the chain and
clock checks list them as such. A fix that uses a spare disconnects its
inputs from the tie net, and a spare flop then needs a clock from the
nearest leaf of its domain.

Release 3.2 against release 3.1
-------------------------------

Release 3.2 differs from release 3.1 (commit 70eff10) in one function. A
DONE or PKT_ERR event whose two-cycle ``clk_core`` pulse has begun keeps its
second cycle through a core reset, so the event is set in IRQ_STATUS, and
``irq`` rises where it is enabled, even when ``rst_core_n`` is asserted in
the pulse's first cycle. Release 3.1 loses such an event when the pulse's
one ``clk_cfg`` edge falls in its second cycle. The footprint is the same.
The clock tree, the timing views and the supply current are those of the
new layout, so a chip built around release 3.1 re-times the boundary from
the figures of these notes, and its test patterns come from release 3.2's
netlist and chain file. Release 3.1's figures stay in run R18.

Release 3.2 against release 2.0
-------------------------------

Release 2.0 is commit 2fb612b, signed off in run R16. Its figures below are
those of its integration notes. The footprint is the same in both releases:
sign-off's frozen check finds no change in the pins, their order or the
outline against release 2.0's final DEF, and ``make check-taps`` finds every
tap at release 2.0's centre. A chip built around release 2.0 therefore keeps
its floorplan, its pin connections and its supply landing, and re-times the
rest. Every figure below moves, and the last column says what the chip
redoes for it.

.. list-table:: Clocks (ns)
   :header-rows: 1

   * - figure
     - release 3.2, slow / fast
     - release 2.0, slow / fast
     - at the chip
   * - functional period of ``clk_core``, ``clk_cfg``
     - 7.5, 15
     - 8.333, 16.666
     - the clock source, the divider and the chip's own paths in both
       domains. The ``clk_cfg`` window stays 0 to 0.5 ns.
   * - largest insertion delay from the clock port, every mode
     - 2.611 / 1.132
     - 2.458 / 1.063
     - the sink latency of the block's clock ports in the chip's tree
   * - skew over every sink, SRAM clock pins included
     - 0.477 / 0.230
     - 0.213 / 0.137
     - nothing. The SRAM clocks come ahead of their capture flops inside
       the block.

.. list-table:: Mean clock arrival at the port registers, early and late (ns)
   :header-rows: 1

   * - mode, clock
     - release 3.2, slow / fast
     - release 2.0, slow / fast
     - at the chip
   * - func, ``clk_core``
     - 2.195, 2.426 / 0.931, 1.029
     - 2.135, 2.360 / 0.916, 1.012
     - the reference arrivals added to the port budgets, or the release's
       own SDC files
   * - func, ``clk_cfg``
     - 2.238, 2.475 / 0.989, 1.093
     - 2.139, 2.366 / 0.913, 1.010
     - as above
   * - shift and capture, ``clk_core``
     - 2.196, 2.428 / 0.936, 1.035
     - 2.139, 2.364 / 0.916, 1.013
     - as above

.. list-table:: Timing views (ns)
   :header-rows: 1

   * - view
     - release
     - clock-to-output
     - largest setup
     - largest hold
     - minimum period
   * - func slow
     - 3.2
     - 2.900 to 3.580
     - 3.194 (``cfg_awvalid``)
     - 1.792 (``scan_in[15]``)
     - 7.408 ``clk_core``, 7.886 ``clk_cfg``
   * - func slow
     - 2.0
     - 2.913 to 3.842
     - 3.419 (``cfg_awvalid``)
     - 1.687 (``scan_in[6]``)
     - 7.694 ``clk_core``, 7.819 ``clk_cfg``
   * - func fast
     - 3.2
     - 1.232 to 1.446
     - 1.232 (``cfg_awvalid``)
     - 0.752 (``scan_in[15]``)
     - 3.009 ``clk_core``, 2.990 ``clk_cfg``
   * - func fast
     - 2.0
     - 1.224 to 1.570
     - 1.394 (``cfg_awvalid``)
     - 0.738 (``pix_tdata[11]``)
     - 3.174 ``clk_core``, 3.102 ``clk_cfg``
   * - shift slow
     - 3.2
     - 2.900 to 3.580
     - 6.248 (``rst_cfg_n``)
     - 1.792 (``scan_in[15]``)
     - 7.886 ``clk_core``
   * - capture slow
     - 3.2
     - 2.900 to 3.580
     - 6.248 (``rst_cfg_n``)
     - 1.792 (``scan_in[15]``)
     - 11.842 ``clk_core``
   * - shift and capture slow
     - 2.0
     - 2.913 to 3.842
     - 5.777 (``rst_cfg_n``)
     - 1.687 (``scan_in[6]``)
     - 7.694 ``clk_core``
   * - shift fast
     - 3.2
     - 1.232 to 1.446
     - 2.277 (``rst_cfg_n``)
     - 0.752 (``scan_in[15]``)
     - 3.009 ``clk_core``
   * - capture fast
     - 3.2
     - 1.232 to 1.446
     - 2.277 (``rst_cfg_n``)
     - 0.752 (``scan_in[15]``)
     - 4.851 ``clk_core``
   * - shift and capture fast
     - 2.0
     - 1.224 to 1.570
     - 2.105 (``rst_cfg_n``)
     - 0.738 (``pix_tdata[11]``)
     - 3.174 ``clk_core``

The chip reads release 3.2's views in place of release 2.0's and times
every port path again. The largest input hold rises by 105 ps at the slow
corner and 14 ps at the fast one, and it sits on another port
(``scan_in[15]`` at both corners), so the chip's hold repair into the block
is checked port by port. The latest clock-to-output comes earlier at both
corners, so the chip's setup after the block's outputs gains. The earliest
comes earlier at the slow corner (2.900 against 2.913 ns) and later at the
fast one, so the chip's hold after the block's outputs loses 13 ps at the
slow corner and gains 8 ps at the fast one. The largest setup in shift and
capture is on ``rst_cfg_n``, which the chip does not time from the views
(Boundary timing against flat timing). Every minimum period stays below its
mode's period.

.. list-table:: Supply and capture
   :header-rows: 1

   * - figure
     - release 3.2
     - release 2.0
     - at the chip
   * - supply current at 1.25 times the typical power (level-0 workload)
     - 52.3 mA (50.2 mW)
     - 45.5 mA (43.7 mW)
     - the supply grid and its drop budget
   * - supply current at 1.25 times the steep-pose maximum
     - 87.4 mA (83.9 mW)
     - 77.2 mA (74.1 mW)
     - the supply grid and its drop budget
   * - capture charge from the 1.2 V supply
     - 0.766 nJ, 0.64 nC
     - 1.052 nJ, 0.88 nC
     - the tester's supply and decoupling at the capture edge

The currents are 1.25 times the power over the 1.2 V supply, the load at
which the block's IR limit is set. Power is at the typical corner, as
sign-off's power check gives it.

.. list-table:: Scan enable
   :header-rows: 1

   * - figure
     - release 3.2, slow / fast
     - release 2.0, slow / fast
     - at the chip
   * - least time between ``clk_core`` edges around a ``scan_en`` change
       (``make check-scan-en``)
     - 8.639 / 6.760 ns
     - 8.128 / 6.596 ns
     - nothing. The tester keeps 9 ns.
   * - latest ``scan_en`` load
     - 2.378 / 1.179 ns
     - 2.146 / 1.084 ns
     - nothing
   * - earliest ``scan_en`` load
     - 0.649 / 0.333 ns
     - 0.524 / 0.241 ns
     - nothing
   * - end of the tester's budget after the edge at the port
     - 7.457 / 6.022 ns
     - 7.366 / 5.985 ns
     - nothing. The budget stays 5 ns from the mean arrival.
   * - tree
     - 1,321 buffers and inverters, 9,160 loads
     - 1,317 buffers and inverters, 9,145 loads
     - nothing

The 9 ns gap still holds, with 0.361 ns to spare at the slow corner against
0.872 ns in release 2.0. The test protocol is unchanged. The patterns must
be generated again from release 3.2's netlist and chain file, whose chains
hold 15 more flops and eight fewer lockup latches.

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
