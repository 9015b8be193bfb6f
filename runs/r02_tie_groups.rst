R02: tie cells in groups
========================

Synthesis now puts tied pins behind a common buffer in groups of eight, and
the outline counts one tie cell for each load of a tie cell, which is what
the floorplan step leaves. The outline grew to a 2,429.8 x 1,519.6 um core,
and the starting utilization fell within its tolerance.

.. list-table::
   :header-rows: 1

   * - figure
     - R01
     - R02
   * - cells at synthesis
     - 67,764
     - 69,371
   * - tie cells after the floorplan
     - 10,749
     - about 1,360
   * - starting utilization
     - 55.13%
     - 51.47%
   * - placed utilization
     - not measured
     - 54.10%

With the flow's constraints, which leave ``scan_en`` free, the worst paths
ran from the ``scan_en`` port to the SCE pins of lane 1's capture flops
(-0.34 ns). That input has 5.0 ns of budget against an ideal clock, and its
buffer tree crosses the die. In the functional mode, with ``scan_en`` held at
0, the worst path was lane 0's capture flop ``bank_read_data[8]`` to
``u_sample.b0_dx[7]`` at -0.035 ns, the wire from the west channel to the
spine. The placed timing is now reported both ways.

Region densities after placement were 35 to 60% in the channels, 55.6% in the
spine and 54.1% in the north strip. The floorplan check passed all 53 items.
