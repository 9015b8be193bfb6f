R12: minimum samples, scan enable timing, timing ECO, whole sign-off
===================================================================

Two review cases were answered after RTL freeze. The sequencer now lets an
iteration converge only if it used at least a quarter of its level's samples
(review case S5, commit cb49ac7), and the scan enable protocol has a stated
least time between the edges around a ``scan_en`` change (review case S6).
The layout was rebuilt from that RTL with three changes to the flow, each
from a report of this run:

* The channel between window banks 2 and 3 is 115 um instead of 100 um. At
  100 um, global routing ended 61 tracks over the adjusted capacity, all but
  two of them at the mouth of lane 0's channel 2-3 (x 770 to 813 um, y 993
  to 1,094 um). About 1,070 nets leave that channel, against 950 for lane
  1's. The north strip shrinks from 235.8 to 220.7 um.
* The flow's wire estimates take sign-off's corner spread of the extraction,
  the nominal capacitance times 1.12 at the slow corner and 0.88 at the fast
  one (flow/parasitics.tcl). With the platform's values alone, the first
  rebuild read +0.44 ns on its worst func path after routing, where sign-off
  read +0.116 ns on ``u_update.step[4]`` to ``u_update.y[6]``.
* A timing ECO after detailed routing (flow/eco.tcl) extracts the route,
  repairs hold, then setup, then hold again in func, capture and shift, makes
  the hold pads out of lockup latches as small as hold in every mode allows,
  and routes the touched nets again. Before it, shift setup read +0.774 ns
  (the cfg read data ports at the 10 ns shift period) and capture setup
  +18.018 ns (half-period paths out of lockup latches). The flow's own mode
  no longer pads the lockup latch paths for hold, because that padding, made
  on estimated wires, cost 0.3 ns of capture setup (constraints, reason in
  vtt.sdc).

The layout
----------

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - global route overflow (tracks)
     - 55
     - 4
   * - placed cells
     - 79,055
     - 82,072
   * - placed utilization (floorplan check)
     - 53.92%
     - 54.48%
   * - region density, spine / north strip
     - 66.2% / 66.3%
     - 67.9% / 68.2%
   * - clock insertion, slow / fast (ns)
     - 2.399 / 1.078
     - 2.371 / 1.060
   * - clock skew, slow / fast (ns)
     - 0.326 / 0.207
     - 0.165 / 0.160
   * - hold cells
     - 808, 8,796 um2, 0.73%
     - 957, 10,152 um2, 0.82%
   * - ``scan_en`` tree, slow corner (ns)
     - 2.426
     - 2.176

The four overflowed tracks are on four gcell edges, each one track over the
adjusted capacity with free tracks left (GRT-9010): three on Metal2 and one
on Metal4, all vertical, at x 792 to 856 um at the corners of lane 0's
channel 2-3 mouth (y 986 to 1,001 um and 1,102 to 1,109 um). The gcell
column at x 792 to 799.2 um straddles the SRAM edge at 794.56 um, so its
vertical capacity is counted as partly covered. The detailed router ended
with 0 violations, and sign-off's routing and DRC checks pass. We kept them.

Timing
------

Sign-off's timing on the routed layout, slow corner for setup and fast for
hold (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup R11
     - setup R12
     - hold R11
     - hold R12
   * - func
     - +0.313
     - +0.564
     - +0.073 (worst mode)
     - +0.113
   * - shift
     - +1.102
     - +1.317
     - 
     - +0.125
   * - capture
     - +18.344
     - +18.414
     - 
     - +0.125

Hold at the slow corner is +0.300 ns (R11 +0.223 ns). The trial layouts
before the ECO read, by the same timing: +0.276, +0.227 and +0.116 ns func
setup and +0.058, +0.054 and +0.074 ns hold, and shift and capture setup
under R11's margins.

The five worst paths of each mode, from sign-off's setup reports at the slow
corner and hold reports at the fast corner (start, end, slack in ns):

.. list-table::
   :header-rows: 1

   * - check
     - paths
     - what limits them
   * - setup, func
     - lane 0 bank 0 to ``bank_read_data[61]`` +0.564; bank 3 to
       ``bank_read_data[229]`` +0.566; bank 0 to ``bank_read_data[57]``
       +0.571; bank 1 to ``bank_read_data[111]`` +0.573; bank 2 to
       ``bank_read_data[143]`` +0.574
     - the SRAM's clock to output at the slow corner, into the capture flops
       in front of its pins
   * - setup, shift
     - ``u_cfg_axil.rdata[13]`` to ``cfg_rdata[13]`` +1.317; ``rdata[28]``
       +1.326; ``rdata[24]`` +1.338; ``rdata[0]`` +1.340; ``rdata[18]``
       +1.347
     - the 7.5 ns output budget in the 10 ns shift period, and the cfg tree,
       which in test runs from ``clk_core`` and reaches these flops about
       0.3 ns after the mean core arrival
   * - setup, capture
     - ``scan_lockup_5_351`` to ``u_update.y[27]`` +18.415;
       ``scan_lockup_8_320`` to ``u_ncc.u_picker.peak_dy[1]`` +18.424;
       ``scan_lockup_13_353`` to ``u_result_out.res_tdata[1]`` +18.443;
       ``scan_lockup_3_417`` to ``u_update.u_multiplier.middle_sum[38]``
       +18.448; ``scan_lockup_4_310`` to ``u_ncc.u_picker.peak_var[24]``
       +18.449
     - half a 40 ns period from a lockup latch, which opens on the falling
       edge, to the next flop of its chain, less the latch and its hold pad
   * - hold, func
     - ``scan_lockup_2_349`` to ``u_ncc.row_x[26]`` +0.113;
       ``scan_lockup_6_312`` to ``u_update.increment[3][29]`` +0.115;
       ``scan_lockup_1_273`` to ``u_ncc.u_picker.right_side[55]`` +0.117;
       ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131
     - in func the lockup latches take ``clk_cfg``, whose falling edge comes
       with a ``clk_core`` rising edge; the ECO pads them to its 0.1 ns margin
   * - hold, shift and capture
     - ``u_update.y[0]`` to ``scan_lockup_3_127`` +0.125;
       ``u_regs.group0_word[44]`` to ``scan_lockup_6_312`` +0.131;
       ``u_pyramid.line1[418]`` to ``line1[23]`` +0.135;
       ``u_pyramid.queue[114]`` to ``queue[74]`` +0.138;
       ``u_pyramid.part2[46]`` to ``part2[43]`` +0.141
     - short paths into lockup latches and along the pyramid's line buffers,
       padded to the ECO's margin

Whole sign-off
--------------

``make signoff`` in a clean clone of commit d1ef959 (8 cores, 59 minutes)
rebuilt the layout from synthesis to GDS, with a DEF identical to that of
the working tree, and ran:

* ``signoff run signoff/vtt.toml --record``: ``SIGNOFF PASS vtt: 29 passed;
  not applicable: frozen, rebuilt, levels, faults, record``, the lock and
  the die area goal (3,742,900 um2, at most 3,742,901) among the passes. The
  record check wrote runs/signoff.csv.
* the shift power case (``--only power,ir`` with the shift workload): 37.3 mW,
  IR drop 0.463% VDD and 0.369% VSS (limit 1.6%).

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - workload power (mW), IR drop VDD / VSS
     - 125.3, 1.186% / 1.012%
     - 125.5, 1.201% / 1.023%
   * - DRC markers, LVS
     - 0 of 862 rules, pass
     - 0 of 862 rules, pass
   * - synthesized cells, placed cells
     - 68,653, 79,055
     - 68,896, 82,072
   * - cell area (um2)
     - 1,201,790
     - 1,238,288
   * - port skew (ns), clock slew at typical (ps)
     - 0.151, 69.8
     - 0.083, 71.3
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 99.6% / 99.5%
   * - mutants, all / control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20

Own checks
----------

All ran in the same ``make signoff`` and passed:

* ``check-clock``: insertion 2.371 ns slow and 1.060 ns fast, skew 0.165 ns
  and 0.160 ns, worst over the three modes.
* ``check-scan-en``: the ``scan_en`` tree (2,989 buffers and inverters, 8,753
  loads) takes at most 2.176 ns at the slow corner, and capture timing needs
  8.115 ns between the edges around a change, under the 9 ns that the
  integration notes state (6.509 ns at the fast corner).
* ``check-hold-area`` 0.82%, ``check-gds`` (no TopMetal2 shape),
  ``check-taps``, ``check-floorplan`` (54 of 54), ``xcheck``,
  ``check-chains CHAINS_STAGE=final`` (11 of 11, 30 lockup latches).
* ``scan-sim-final``: shift of all 16 chains at both corners with SDF (17,436
  bits, no mismatch), and the capture protocol: 8,078 bits compared with the
  slow-corner 40 ns reference, no mismatch at either corner with 9 ns after
  the capture edge (640 bits of SRAM read data are x in the reference and not
  compared).
* ``scan-sim-se-short``: with 7.0 ns after the capture edge the unload gives
  2,138 mismatches, so the simulation fails below the tree's needs, as it
  must.
* ``equiv-place`` and ``equiv-final``: RTL to synthesized, stitched, and the
  placed and routed netlists, each proof EQUIVALENT with exit 0.
* ``handoff``: views written and checked.

Open
----

* Sign-off's mutants check leaves mutants 14, 90 and 105 alive, none of
  which can change a port with ``scan_en`` at 0 (tb/README.rst, Mutants).
  All three are proved (``make proof-mutants``: ``equiv-mutant-14``,
  ``proof-mutant-105``, ``proof-mutant-90`` for lane 0's outputs in 39 s and
  ``proof-mutant-90-search`` for the search's in 17 s).
* Four tracks over the adjusted capacity remain before detailed routing
  (above). They are not zero.
* Sign-off's ``rtl`` check passes with a note that 809 of its 29,090 compare
  points rest on 20,000 random cycles, not a proof; the project's own proofs
  close.
* The ECO's extraction and sign-off's differ by a few tens of ps on single
  paths, so the ECO aims 0.1 to 0.2 ns past the R11 figures.
