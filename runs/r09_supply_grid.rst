R09: supply straps and the rest of R08's failures
=================================================

R08, the first whole sign-off run, left the IR drop at 3.32% on VDD and
3.07% on VSS against 1.6%, with 40 mV at the worst cell and 33 mV on average.
The whole grid sat low, because the five taps of a rail each feed a single
TopMetal1 strap and the current has to spread across Metal5 straps of 1.6 um
(0.103 ohm a square) to reach the others.

A whole run before R08 had stopped in five checks on a name that Yosys read
twice: the clock mux copy gave a cell and its output net the same name, as
had the trunk buffers and the SRAM tie cells, whose nets then also lost their
parasitics in sign-off's SPEF. Cells and nets have had names of their own
since R08.

We tried the grid in scratch copies of the flow from the floorplan to the
final DEF, with the drop computed as sign-off computes it.

.. list-table::
   :header-rows: 1

   * - TopMetal1 strap (um)
     - Metal5 strap (um)
     - stack to Metal1
     - VDD drop
     - global route overflow (tracks)
   * - 2.2
     - 1.6
     - full width
     - 3.32%
     - 4
   * - 4.0
     - 6.4
     - full width
     - 2.01%
     - 7
   * - 6.0
     - 4.8
     - full width
     - 1.45%
     - 10
   * - 8.0
     - 4.8
     - full width
     - 1.13%
     - 110
   * - 10.0
     - 4.8
     - full width
     - 0.98%
     - 229
   * - 10.0
     - 4.8
     - 4 cuts across
     - 1.30%
     - 4
   * - 10.0
     - 4.8
     - 8 cuts across
     - 1.15%
     - 8

The full-width stacks from the rails up to the wide TopMetal1 straps took
Metal2 to Metal5 from the signals, and eight cuts across keep most of the
gain. The grid now has TopMetal1 straps of 10 um, Metal5 straps of 4.8 um and
stacks of eight cuts across.

A whole run (39 minutes) on that grid:

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R09
   * - func setup slack, slow (ns)
     - +0.436
     - +0.152
   * - hold slack, fast (ns)
     - +0.044
     - +0.087
   * - shift setup slack, slow (ns)
     - -2.876
     - -2.962
   * - IR drop VDD, VSS
     - 3.32%, 3.07%
     - 1.16%, 1.05%
   * - clock skew, port skew (sign-off, ns)
     - 0.236, 0.152
     - 0.189, 0.096
   * - clock slew (ps)
     - 69
     - 67
   * - power (mW)
     - 120.9
     - 121.3
   * - global route overflow (tracks)
     - 2
     - 6
   * - router DRC, antenna faults left
     - 0, 0
     - 0, 0

It passed 26 checks, among them lvs, routing, antenna, rtl, equiv, gatesim,
power, ir, clocks and electrical. It failed ``slack``, ``drc``, ``record``
and ``crossings``, the last on the pending row for ``rst_core_n``, which has
since been removed. The clock check of the final layout
(``make check-clock``):

.. list-table::
   :header-rows: 1

   * - mode
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
   * - func
     - 2.178
     - 0.261
     - 0.967
     - 0.163
   * - shift
     - 2.188
     - 0.174
     - 0.973
     - 0.155
   * - capture
     - 2.188
     - 0.270
     - 0.973
     - 0.168

Hold cells take 8,760 um2 (819 cells), 0.73% of the cell area, and the worst
hold slack at an SRAM input is +0.335 ns at the slow corner and +0.087 ns at
the fast one, so SRAM input hold binds at the fast corner here. The GDS holds
no TopMetal2 shape, the SRAMs are merged with their layout, and the five taps
of each rail sit on the ends of their straps (``make check-gds``,
``check-taps``). Each of these checks was seen to fail on a bad input: a copy
of the GDS with one TopMetal2 box, a DEF with one VDD tap moved 30 um, a
placement repaired with a hold margin of 1.5 ns (17.4% hold-cell area) and the
tree grown from the ports (1.531 ns of skew).

The whole flow from the netlist to the GDS takes about 1.5 minutes on 8
threads, the clock check 5 minutes and a whole sign-off run 38 minutes. The
density rules and the stricter antenna deck were not run.

Shift setup
-----------

On the R08 layout all 50 failing ends are registers of the AXI4-Lite slave (``reg_wdata``,
``reg_addr``, ``reg_wstrb`` and the handshake flops), and every path starts at
a ``cfg_`` input. In shift the ports keep their 7.5 ns budget against the
10 ns period, which leaves about 1.7 ns for the port buffer, the logic and the
wire at the slow corner. The worst path spends 2.6 ns of that in four hold
cells (``sg13g2_dlygate4sd3_1``). They are there for hold in func at the fast
corner, where ``clk_cfg``'s 0 to 0.5 ns source window counts against each
port path, and those ends keep only +0.097 to +0.12 ns of hold slack there.
Delay taken out at the slow corner breaks func hold at the fast one, and
skewing the capture clock moves both checks alike, so neither repair nor an
ECO on the routed database can close it, and we wrote no ECO stage. The
constraints need a decision: in shift the flops take ``SCD``, not ``D``, so
either the cfg port paths to ``D`` go untimed in shift, or the cfg budget in
shift follows the period. R09 fails the same way, by -2.962 ns at the slow
corner and -0.953 ns at the typical one.

NW.b1
-----

All 3,104 marker shapes of NW.b1 lie inside the SRAMs' footprints or within
2 um of them, where the kit's SRAM GDS holds empty placeholder
cells (``RM_IHPSG13_1P_BITKIT_16x2_TAP`` and seven more). The platform's copy
of the GDS and the kit's have the same eight empty cells. Sign-off names the
SRAM a black box that it does not check inside, so the markers are the
kit's, not the layout's.
