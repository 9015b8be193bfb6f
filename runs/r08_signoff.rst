R08: first whole sign-off run
=============================

We ran the sign-off command whole on the routed layout of R07
(``build/vtt/final/vtt.def`` and ``vtt.gds``), with all three modes at the
slow, typical and fast corners. It took about 40 minutes, most of it in the
DRC deck (2,235 s). The verdict was SIGNOFF FAIL, with 25 checks passing::

    FAIL  slack        55 of 57 items passed
          fail setup/shift/slow_1p08V_125C: -2.8755 ns, cfg_awvalid to
            u_cfg_axil.reg_addr[6]$_DFFE_PP_/D; 50 of 16841 endpoints miss
          fail setup/shift/typ_1p20V_25C: -0.9204 ns; 41 endpoints miss
    FAIL  crossings    6 of 7 items passed
          fail pending/reset/rst_core_n: nothing fails under the pending row
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3243 % (at most 1.6), 39.9 mV
          fail drop/VSS: 3.0747 % (at most 1.6), 36.9 mV
    FAIL  drc          3 of 4 items passed
          fail rule/NW.b1: 1040 of 'Min. PWell width between NWell regions
            (different net) is 1.8 um'
    ERROR record       runs/signoff.csv has no row for vtt

Everything else passed: bench, gatesim (24 of 24), coverage (99.6% of lines,
99.5% of branches), mutants (30 of 30 and 18 of 20), size, equiv, rtl,
structure, placement, macros, grid, antenna, routing (no router violation),
lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions,
power and the goal on the iteration overhead (64 cycles against 96).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - func setup slack, slow / typical / fast
     - +0.436 / +1.891 / +2.333 ns
   * - func hold slack, slow / typical / fast
     - +0.180 / +0.097 / +0.044 ns
   * - shift setup slack, slow / typical / fast
     - -2.875 / -0.920 / +0.159 ns
   * - shift hold slack, slow / typical / fast
     - +0.296 / +0.174 / +0.077 ns
   * - capture setup slack, slow
     - +17.78 ns
   * - placed cells, cell area
     - 77,861, 1.191 mm2
   * - power at the workload (level 0, both lanes)
     - 120.9 mW, of which SRAMs 66.3 mW
   * - wire length, vias
     - 4.74 m, 590,504

Diagnosis and next steps
------------------------

* The reset crossing row in the pending list dates from before the reset
  bypass became one kit mux. The check now passes, so the row was removed.
* Shift setup fails only from the ``cfg_`` inputs into the cfg registers. In
  shift the cfg registers run from ``clk_core`` through the clock mux, so the
  7.5 ns budget leaves 2.25 ns of the 10 ns period, and the cfg tree's later
  arrival comes on top. The functional D pins of scan flops take no data in
  shift, but the timer cannot tell that from the scan enable. Not yet fixed.
* The IR drop comes from feeding 120 mW over five taps a rail through 2.2 um
  TopMetal1 and 1.6 um Metal5 straps. A trial grid with 10 um TopMetal1 and
  4.8 um Metal5 straps gave 1.15% before routing. It is not yet routed.
* NW.b1 is not yet diagnosed.
* ``runs/signoff.csv`` is written by a run with ``--record`` once the
  recorded layout is the committed one.
