R06: global routing through the SRAM channels
=============================================

The first global route ran on the R03 floorplan (40 um pin channels, core
2,430.2 x 1,519.6 um) after the clock tree and its timing repair, which had
left setup at +0.136 ns and hold at +0.083 ns. It did not converge::

    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill,
      up to 275% near (115.2, 907.2) um.
    [WARNING GRT-1285] 747 nets must cross the edge of the area from (0.0, 856.8)
      to (784.8, 914.4) um, but at these settings the router counts 212 tracks
      across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The area named is lane 0's channel 2-3, and the congestion map showed the same
at the mouth of every channel on both columns. A channel holds the pins of two
banks, and its nets can leave only through the mouth towards the spine on the
horizontal layers Metal1, Metal3 and Metal5. Metal4 over a bank is covered by
its supply pins and obstructions, and the router gave the gcells over the banks
no vertical capacity. With Metal1 nearly all rails and pins, a 57 um mouth held
289 tracks at the lowest reductions we tried.

Counting the nets that crossed the channel's edge on the placed design showed
648, of which 245 were constants. Every tied SRAM pin (BIST port, bit mask,
``A_DLY``) had its own tie cell, but global placement had pulled those cells
into the spine. We now give each tied SRAM pin a new tie cell in the row in
front of it, before the clock tree. The first attempt moved the new cells a
mean of 190 um away in legalization, because the rows in front of the pins
belong to the capture regions and the legalizer moves cells that are not
members out of them, so each tie joins the region it stands in (mean distance
9 um). That left 386 nets against 212 tracks, which lower layer reductions
could not close, so the channels were widened.

.. list-table::
   :header-rows: 1

   * - floorplan and settings
     - nets across channel 2-3
     - tracks there
     - overflow (tracks)
     - die over 100%
   * - 40 um channels, floorplan's reductions
     - 747
     - 212
     - 51,626
     - 15%
   * - same, tie cell at each tied SRAM pin
     - 386
     - 212
     - 10,465
     - 1.5%
   * - same, reductions of 0.3, 0.1, 0.05, 0.05 on Metal2 to Metal5
     - 386
     - 289
     - 2,778
     - 2%
   * - 70 um channels, middle soft-blocked
     -
     -
     - 4,696
     - 0.1%
   * - 100 um channels, no blockage
     -
     -
     - 3,775
     - 0.4%
   * - 100 um channels, middle soft-blocked
     -
     -
     - 425
     - 0.0%
   * - same, reductions of 0.4, 0.25, 0.1, 0.1 on Metal2 to Metal5
     -
     -
     - 7
     - 0

The widened trials ran on the stitched netlist of R05. A soft blockage over the
middle of each channel, beyond the 18 um capture rows on either side, keeps
global placement from filling the wider channel with spine logic whose nets
would cross the mouth again. Without it the wider channel gained little.

The channels are now 100 um (102.1 um south, 103.5 um between banks after
snapping to rows) and the north strip is 243.4 um. The floorplan check passes
all 54 items with its channel range moved to 90 to 110 um. On the R07
layout the global route ends 2 tracks over the reduced capacity on 2 gcell
edges, where real tracks are free (6 on R09's wider supply straps), and the
detailed router finishes with no violations in 15 to 25 s.

The specification's Floorplan section gives the channels as about 40 um, sized
for their pin-edge logic. Routing needs about 100 um, and the same section's
north strip of about 240 um then comes out right.
