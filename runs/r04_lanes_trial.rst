R04: LANES trial placements
===========================

We placed both accepted lane counts with the placement-stage repair and
compared their placed instance counts, as the design review asks (R11). The
specification's budget is about 32,000 placed instances. LANES = 2 is the
R03 placement, unchanged. LANES = 3 was built from a scratch copy of the
project with ``vtt_pkg::LANES`` set to 3 and its own floorplan, through
detailed placement with the same flow, settings and constraints.

Floorplan for three lanes
-------------------------

The outline again comes from the 52% rule, on 15 SRAMs. Lanes 0 and 1 keep
their columns against the west and east edges, and lane 2's five banks stand
in a third column in the middle of the core, on the site grid, with the same
stack, channels, keep-outs and capture regions as the others. This split
the spine into two strips of about 211 um between the columns, joined by the
north strip (648 um high) and the three channels. The macro placement script
only needed the middle column added. The pin script took the middle column
as the east edge of the spine, so the north and south pins fall in the
western strip.

Counting rule
-------------

A short OpenROAD script reads the placed DEF with the technology, cell and
SRAM LEFs and sorts every instance into one class. The same script counted
both placements. We excluded:

* fill and decap cells, recognised by their LEF class ``CORE SPACER``;
* tap cells, recognised by class ``CORE WELLTAP`` or a master name containing
  ``tap``;
* buffers from synthesis, a ``sg13g2_buf_*`` master with a name of the form
  ``_<number>_``, which synthesis gives every cell it makes;
* buffers from the repair, a ``sg13g2_buf_*`` master whose name is a repair
  prefix and a number (``rebuffer``, ``fanout``, ``load_slew``, ``input``,
  ``output``, ``max_cap``, ``max_length``, ``wire``, ``split``, ``hold``,
  ``place``);
* inverters from the repair, a ``sg13g2_inv_*`` master with one of those
  names, which the repair inserts in pairs for buffering.

Every other instance is counted, the SRAMs, the tie cells and the scan flops
included. Inverters from synthesis are logic and stay in the count.

For both placements the name rule was compared with the synthesized netlist.
Every placed instance that is not in that netlist is either a tie cell or
carries a repair name, and every cell with a repair name is absent from it.
No buffer of synthesis survives placement, because the placement step
removes them all before timing-driven global placement (``RSZ-0026 Removed
3935 buffers`` at LANES = 2). On the floorplan DEFs, where they still stand,
the script finds 3,788 (LANES = 2) and 4,442 (LANES = 3). The fill rule was
seen to work on a copy of the LANES = 2 placement with 102,439 fill and decap
cells added, on which the count stayed at 66,160. The tap rule was not
exercised, since the kit's flow places no tap cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 2
     - LANES = 3
   * - cells at synthesis
     - 69,382
     - 82,620
   * - registers at synthesis
     - 8,971
     - 10,174
   * - placed instances, all
     - 77,155
     - 93,994
   * - buffers from synthesis
     - 0
     - 0
   * - buffers from the repair
     - 6,618
     - 9,016
   * - inverters from the repair
     - 4,377
     - 5,777
   * - fill and tap cells
     - 0
     - 0
   * - **placed instances, counted**
     - **66,160**
     - **79,201**
   * - of these, tie cells
     - 3,193
     - 4,398
   * - of these, SRAMs
     - 10
     - 15
   * - die (um)
     - 2,450.40 x 1,542.24
     - 2,796.48 x 1,757.70
   * - core (um)
     - 2,430.24 x 1,519.56
     - 2,776.32 x 1,735.02
   * - starting utilization
     - 51.50%
     - 51.45%
   * - placed utilization
     - 54.21%
     - 54.88%
   * - func setup WNS, slow corner
     - +0.062 ns
     - +0.157 ns
   * - flow setup WNS (``scan_en`` free)
     - -0.136 ns
     - -0.881 ns
   * - hold WNS, fast corner, ideal clocks
     - -0.431 ns
     - -0.427 ns

The utilizations are the cell area over the core less the SRAMs, taken by the
counting script on the floorplan and placed DEFs. They agree with the
floorplan check's figures for LANES = 2.

At LANES = 3 the worst functional path is in the update unit
(``u_update.step[2]`` to ``u_update.x[40]``, +0.16 ns). The worst flow paths
run from the ``scan_en`` port to the SCE pins of lane 2's capture flops in
the middle column::

    g_lane[2].u_lane.bank_read_data[223]$_DFF_P_/SCE   7.56   8.44   -0.88 (VIOLATED)
    g_lane[2].u_lane.select_c[0]$_DFF_P_/SCE           7.58   8.27   -0.70 (VIOLATED)

The repair also left 960 SRAM output drivers over their capacitance limit
(``RSZ-9601``), against 640 at LANES = 2, which is the same 64 for each bank.

Choice
------

We keep LANES = 2. It places 66,160 counted instances, 34,160 above the
specification's estimate of about 32,000, and LANES = 3 places 79,201, 47,201
above it. A third lane adds about 13,000 counted instances and grows the die
by 346 x 215 um.

Neither candidate comes near the estimate. A lane accounts for about 13,000
counted instances, so the rest of the block alone is about 40,000, and no
accepted lane count can reach 32,000. The estimate matches neither the
specification's own 0.70 mm2 of cells (the outline of LANES = 2 is taken on
1.14 mm2 with the scan flops and tie cells) nor its 2,130 x 1,330 um core.

Not checked
-----------

* The floorplan check knows only a west and an east column. On the LANES = 3
  placement it failed its six column items (15 SRAMs, and each bank of lane
  2 against neither edge) and passed the other 57, the region densities
  included (spine 55.6%, north strip 57.4%, channels 29 to 43%).
* The LANES = 3 RTL was only synthesized and placed. It was not simulated,
  and its placed netlist was not proved against the RTL.
* Routing, the clock tree, hold repair and the scan chains were run for
  neither candidate.
