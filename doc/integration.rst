Integration notes
=================

These notes list what the chip must provide to Mudbank-VTT and what the
block hands over. The block's function and timing are in the specification
and the interface specification.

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

Resets
------

* ``rst_core_n`` and ``rst_cfg_n`` are asserted low and asynchronously, and
  must stay low for at least 8 ``clk_core`` cycles with both clocks running.
* The chip must reset the pixel DMA's stream whenever it resets the core.
  The block discards a packet of the wrong length, but the rest of a packet
  that has exactly the length of the next expected one cannot be told apart.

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
* Capture clocks every flop on one edge, four times the charge of a shift
  edge. The shift power case of run R12 draws 37.3 mW at 100 MHz with random
  scan data, 0.37 nJ a shift edge, so we estimate a capture edge at about
  1.5 nJ, or 1.2 nC from the 1.2 V supply. This is an estimate scaled from
  shift, not a simulated capture. The average current at 25 MHz equals
  shift's.
* The chain and group order is written by the flow to
  ``build/vtt/scan/chains.txt`` (chain, group, clock, length and the ordered
  flops) and is handed over with the netlist. Chains 4g to 4g+3 belong to
  group g. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.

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

Supply enters at five TopMetal1 taps per rail, three on the north edge and
two on the south. The tap positions were fixed at RTL freeze and are listed
in the specification's RTL freeze section. Each tap is 10 um wide and 5 um
deep on the die edge, and the abstract carries them as its supply pins.
TopMetal2 is the chip's, and the block draws nothing on it.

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
     - chain and group order, as described under Test
     - the scan stitch after global placement, copied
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
block's own figures (``scan_out[15]`` is 3.815 ns in the slow func view and
4.01 ns in flat timing). Setup and hold arcs already contain the block's
derates. Early clock-to-output stands in a timing group of its own, which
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
period must be shorter in the fast view than in the slow one. The abstract
is held to its pins and obstructions and must have the same pins as the
timing views. The chains are traced through the netlist and must agree with
``chains.txt``, and each SDC must read onto the netlist without a warning.

The current routed layout gave these figures. Setup and hold are the times
that an input must be stable before and after the clock edge at the block's
clock port.

.. list-table::
   :header-rows: 1

   * - view
     - clock-to-output
     - largest setup
     - largest hold
     - minimum period
   * - func slow
     - 2.580 to 3.815 ns
     - 3.134 ns (``cfg_awvalid``)
     - 1.617 ns (``scan_in[15]``)
     - 8.181 ns ``clk_core``, 9.537 ns ``clk_cfg``
   * - func fast
     - 1.098 to 1.527 ns
     - 1.202 ns (``cfg_awvalid``)
     - 0.700 ns (``scan_in[15]``)
     - 3.368 ns ``clk_core``, 3.645 ns ``clk_cfg``
   * - shift and capture slow
     - 2.595 to 3.815 ns
     - 5.404 ns (``rst_cfg_n``)
     - 1.617 ns (``scan_in[15]``)
     - 9.537 ns ``clk_core``
   * - shift and capture fast
     - 1.098 to 1.527 ns
     - 1.938 ns (``rst_cfg_n``)
     - 0.700 ns (``scan_in[15]``)
     - 3.645 ns ``clk_core``

The hold figures follow from the tree's insertion delay of about 2 ns at the
slow corner. An input must stay stable that long after the clock edge at
the block's port, which the chip's own hold repair has to provide.
