R03: capture flops along the pin edges
======================================

With the project's constraints in place, the functional mode missed by a few
tens of picoseconds on SRAM reads. The capture flop of a read bit sat up to
600 um from its pin, pulled towards the sample datapath in the spine, and a
buffer had been put in front of it::

    g_lane[1].u_lane.g_bank[3].u_sram.u_mem/A_DOUT[55]   6.90   6.90 ^
    rebuffer5612/X (sg13g2_buf_1)                         0.66   7.57 ^
    g_lane[1].u_lane.bank_read_data[247]$_DFF_P_/D        0.07   7.64 ^   slack -0.07

The floorplan now holds every flop that takes read data straight from a bank
(found by its connection to ``A_DOUT``, 64 for each bank) in the 17 um of the
channel in front of that bank's pins, within the eighth of the bank's width
where its pin lies. Other cells may still use those rows.

.. list-table::
   :header-rows: 1

   * - figure
     - one region per bank
     - one region per eighth of a bank
   * - func setup WNS, slow corner
     - -0.071 ns
     - +0.285 ns
   * - func setup TNS, slow corner
     - -0.071 ns
     - 0
   * - flow setup WNS (``scan_en`` free)
     - -0.425 ns
     - -0.282 ns

The record's own run, on the RTL as it stood at the end, is R03 in the index.
Its worst functional paths at the slow corner were:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``g_lane[1].u_lane.g_bank[3].u_sram.u_mem``
     - ``g_lane[1].u_lane.bank_read_data[244]``
     - +0.06
   * - ``g_lane[0].u_lane.g_bank[1].u_sram.u_mem``
     - ``g_lane[0].u_lane.bank_read_data[96]``
     - +0.29
   * - ``g_lane[0].u_lane.bank_read_data[17]``
     - ``g_lane[0].u_lane.u_sample.b0_dxy[8]``
     - +0.31
   * - ``g_lane[0].u_lane.bank_read_data[17]``
     - ``g_lane[0].u_lane.u_sample.b0_dxy[9]``
     - +0.31
   * - ``g_lane[0].u_lane.g_bank[1].u_sram.u_mem``
     - ``g_lane[0].u_lane.bank_read_data[97]``
     - +0.31

Under the flow's constraints, which leave ``scan_en`` free, the worst paths
run from the ``scan_en`` port (5.0 ns of budget against an ideal clock) to
SRAM enables and SCE pins across the die, at -0.14 ns. They belong to shift,
whose period is 10 ns, and the tree that ``scan_en`` gets after the clock tree
has still to be looked at.

Hold at the fast corner reads -0.43 ns (TNS -1,160 ns) with ideal clocks and
no hold repair, which comes with the clock tree. The worst ends are in the
cfg domain, where the 0 to 0.5 ns source latency of ``clk_cfg`` is applied
to both ends of paths within the domain, and at the template banks' data
inputs.

The placed netlist was proved against the RTL in two steps, both with exit
status 0: the synthesized netlist against the RTL, then the placed netlist
against the synthesized one, register by register. A single proof from the
RTL to the placed netlist had ended after 13 minutes with no answer (exit 2).
Routing, the clock tree and the scan chains were not run.
