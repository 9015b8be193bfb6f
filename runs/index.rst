Runs
====

Each run takes the RTL of its day through synthesis, the floorplan, the power
grid, global and detailed placement with the placement-stage repair, at
8.333 ns with the slow and fast corners. Setup is read at the slow corner and
hold at the fast one, both with placement parasitics and ideal clocks, in the
functional mode (``scan_en`` and ``scan_mode`` held at 0). From R06 on the
runs go on through the clock tree and routing, and are read as the notes
below the table say. Area is the core, and the utilization is that of the
cells at the start of placement over the core less the SRAMs.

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
   * - R05, scan groups and chains (``r05_scan_chains.rst``)
     - detailed placement
     - +0.417
     - 0
     - -0.431
     - not routed
     - not routed
     - 2,419.2 x 1,512.0 um, 51.5%
   * - R06, SRAM channels at 40 um (``r06_channel_routing.rst``)
     - global route, failed
     - +0.136
     - 0
     - +0.083
     - 51,626
     - not routed
     - 2,430.2 x 1,519.6 um, 51.5%
   * - R07, clock trunk and 100 um channels (``r07_clock_tree.rst``)
     - GDS
     - +0.436
     - 0
     - +0.044
     - 2
     - 0
     - 2,419.2 x 1,512.0 um, 51.5%
   * - R08, sign-off of the routed layout (``r08_signoff.rst``)
     - sign-off
     - -2.876 (shift)
     - -114.1 (shift)
     - +0.044
     - 2
     - 0
     - 2,419.2 x 1,512.0 um, 51.5%
   * - R09, wider supply straps (``r09_supply_grid.rst``)
     - sign-off
     - -2.962 (shift)
     - -116.7 (shift)
     - +0.087
     - 6
     - 0
     - 2,419.2 x 1,512.0 um, 51.5%
   * - R10, SRAM clocks on the root, RTL freeze (``r10_rtl_freeze.rst``)
     - sign-off
     - +0.331
     - 0
     - +0.054
     - 34
     - NW.b1, 1,040
     - 2,418.7 x 1,512.0 um, 51.5%
   * - R11, SRAM back gap, sign-off passed (``r11_sram_back_gap.rst``)
     - sign-off
     - +0.313
     - 0
     - +0.073
     - 55
     - 0
     - 2,418.7 x 1,512.0 um, 51.5%
   * - R12, minimum samples, timing ECO, sign-off passed (``r12_closure.rst``)
     - sign-off
     - +0.564
     - 0
     - +0.113
     - 4
     - 0
     - 2,418.7 x 1,512.0 um, 51.6%
   * - R13, release 1.0 (``r13_release.rst``)
     - sign-off, release
     - +0.564
     - 0
     - +0.113
     - 4
     - 0
     - 2,418.7 x 1,512.0 um, 51.6%
   * - R14, ECO 1, release 1.1 (``r14_release_1_1.rst``)
     - sign-off, release
     - +0.559
     - 0
     - +0.112
     - 4 (release 1.0's route), none left by the ECO's
     - 0
     - 2,418.7 x 1,512.0 um, 51.6%
   * - R15, ECO 2, release 1.2 (``r15_release_1_2.rst``)
     - sign-off, release
     - +0.555
     - 0
     - +0.112
     - 4 (release 1.0's route), none left by the ECO's
     - 0
     - 2,418.7 x 1,512.0 um, 51.6%
   * - R16, release 2.0 (``r16_release_2_0.rst``)
     - sign-off, release
     - +0.575
     - 0
     - +0.115
     - 4
     - 0
     - 2,339.0 x 1,462.9 um, 51.9%
   * - R17, trial of release 2.0's RTL at 7.5 ns (``r17_speed_grade.rst``)
     - routed, sign-off timing
     - +0.026
     - 0
     - +0.057
     - 14
     - 0
     - 2,339.0 x 1,462.9 um, 52.5%
   * - R17, release 3.0 record layout (``r17_speed_grade.rst``)
     - sign-off, record
     - +0.109
     - 0
     - +0.128
     - 26
     - 0
     - 2,339.0 x 1,462.9 um, 52.4%
   * - R18, release 3.1 record layout (``r18_ready_repair.rst``)
     - sign-off, record
     - +0.085
     - 0
     - +0.113
     - 110
     - 0
     - 2,339.0 x 1,462.9 um, 52.4%
   * - R19, release 3.2 record layout (``r19_core_events.rst``)
     - sign-off, record
     - +0.093
     - 0
     - +0.136
     - 8
     - 0
     - 2,339.0 x 1,462.9 um, 52.5%

R01 was timed with ``scan_en`` free, under constraints that were not recorded
(see its record). R02 and R03 used the project's flow constraints; in R02
synthesis could not yet read the sign-off procedures that they source, so it
built without port budgets.
R04 is the placement of LANES = 3 from a scratch copy of the project, with a
third SRAM column in the middle of the die. Its record compares it with R03,
the LANES = 2 placement, and keeps LANES = 2.
R05 is the first run with the scan chains stitched, on a netlist of 8,718
scan flops.
R06 is read after the clock tree and its repair, with placement parasitics
and propagated clocks under the flow's constraints, and its overflow is the
global router's total over the reduced capacity. R07 to R13 are read by
sign-off on the final layout with extracted wires: setup at the slow corner
and hold at the fast one, in func for R07 and over all modes for R08 to R13.
Their overflow is the global route's last count over the reduced capacity,
on gcell edges that still had free tracks, and DRC is the detailed router's
count, except in R10, where it is sign-off's DRC count, which the router
does not see. Until release 2.0, runs/signoff.csv held the figures of R12's
whole sign-off, as the sign-off command wrote them with ``--record``, with
the bench figures renewed for R13. R13 rebuilt the R12 layout to the same
DEF and ran the sign-off as a release.
R14 is ECO 1 on the routed database of R13 (release 1.1): its overflow is
release 1.0's global route's, which the ECO's incremental route kept, and its
figures stand in runs/signoff.csv under the name vtt-eco1, written by a
``--record`` run of the same layout.
R15 is ECO 2, a metal-only change on the routed database of R14 (release
1.2), read the same way; its figures stand in runs/signoff.csv under the name
vtt-eco2.
R16 is release 2.0 on its own outline: the record run of commit 18be749 and
the release run of commit 2fb612b, on the same layout. Its overflow is the
global route's last count before detailed routing, its DRC the sign-off's.
The record also holds the layout trials on the way, each read by sign-off's
own checks, and runs/signoff.csv held release 2.0's figures under the name
vtt until R17.

R17 is release 3.0 at 7.5 ns in release 2.0's footprint. Its first row is the
trial of release 2.0's RTL at the new period, read by sign-off's timing
checks, with the router's DRC count. Its second is the record run of commit
57191f7, with sign-off's DRC count; runs/signoff.csv held its figures under
the name vtt until R18.

R18 is release 3.1, release 3.0 with the ready repair of the pixel input
and the timing ECO's constraints by mode, laid out anew. Its row is the
record run of commit cdb776b, with sign-off's DRC count; runs/signoff.csv
held its figures under the name vtt until R19. Its overflow is the router's
last count of global routing, 110 edges (first given as 99, the first
route's report).

R19 is release 3.2, release 3.1 with the core events kept through a core
reset, the pixel input buffers split between two channels and the placer's
routability target at 0.9, laid out anew. Its row is the record run of
commit afa0b87, with sign-off's DRC count and the router's last count of
global routing; runs/signoff.csv holds its figures under the name vtt. The
release run of commit ae28bd7 rebuilt the same layout and passed as a
release.
