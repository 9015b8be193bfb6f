R01: first placement
====================

The first run took the complete RTL through synthesis, the floorplan, the
power grid and detailed placement, at 8.333 ns with the slow and fast
corners. Synthesis gave 67,764 cells with 8,971 registers, and the outline
came to a 2,416.8 x 1,512.0 um core.

Three things failed on the way to a placement, and were mended before it:

* The macro placer left a 40 um halo around every SRAM (MPL-0106), which
  would have kept all cells out of the 40 um pin channels. We set the halo to
  zero and keep the SRAMs clear with our own keep-outs.
* The power grid builder stopped with PDN-0179 (channels it could not
  repair) as long as the core grid held Metal5 straps parallel to the Metal1
  rails. The grid is now built in two passes, the Metal5 straps last.
* The grid builder put a supply pin at every TopMetal1 strap end (35 north
  and 34 south for each rail). The tap script now removes them and places
  the five taps.

The floorplan check then failed on its first item::

    FAIL starting utilization 55.13%, target 52% within 1.0

The floorplan step gives each load of a tie cell a cell of its own. Every
kit flop has a reset pin, so each of the 8,900 flops without a reset had its
reset pin tied high, and the netlist grew by 9,293 ``sg13g2_tiehi`` and
1,456 ``sg13g2_tielo`` cells (77,900 um2) after the outline had been sized.
R02 groups the tied pins behind buffers in synthesis and counts the tie cells
in the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, flow constraints
     - +0.287 ns
   * - setup TNS, slow corner
     - 0
   * - hold WNS, fast corner (ideal clocks, no hold repair yet)
     - -0.426 ns
   * - starting utilization
     - 55.13%

The floorplan trials before this run used a scratch constraint file of ours.
The project's flow constraints appeared during the run, and which of the two
timed this placement was not recorded. The WNS above is under constraints
that leave ``scan_en`` free, so it is not the functional figure of later runs.
