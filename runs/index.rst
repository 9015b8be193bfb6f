Runs
====

Each run takes the RTL of its day through synthesis, the floorplan, the power
grid, global and detailed placement with the placement-stage repair, at
8.333 ns with the slow and fast corners. Setup is read at the slow corner and
hold at the fast one, both with placement parasitics and ideal clocks, in the
functional mode (``scan_en`` and ``scan_mode`` held at 0). Overflow and DRC
counts need global and detailed routing, which no run has reached yet. Area
is the core, and the utilization is that of the cells at the start of
placement over the core less the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - R01, first placement (``r01_first_placement.rst``)
     - detailed placement
     - +0.287
     - 0
     - -0.426
     - not routed
     - not routed
     - 2,416.8 x 1,512.0 um, 55.1%
   * - R02, tie cells in groups (``r02_tie_groups.rst``)
     - detailed placement
     - -0.035
     - -0.035
     - -0.431
     - not routed
     - not routed
     - 2,429.8 x 1,519.6 um, 51.5%
   * - R03, capture flops along the pins (``r03_capture_regions.rst``)
     - detailed placement
     - +0.062
     - 0
     - -0.431
     - not routed
     - not routed
     - 2,430.2 x 1,519.6 um, 51.5%
   * - R04, LANES = 3 trial (``r04_lanes_trial.rst``)
     - detailed placement
     - +0.157
     - 0
     - -0.427
     - not routed
     - not routed
     - 2,776.3 x 1,735.0 um, 51.4%

R01 was timed with ``scan_en`` free, under constraints that were not recorded
(see its record). R02 and R03 used the project's flow constraints; in R02
synthesis could not yet read the sign-off procedures that they source, so it
built without port budgets.
R04 is the placement of LANES = 3 from a scratch copy of the project, with a
third SRAM column in the middle of the die. Its record compares it with R03,
the LANES = 2 placement, and keeps LANES = 2.
