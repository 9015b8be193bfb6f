R05: scan groups and chains
===========================

The scan step now runs in the hook after the first global placement
(``flow/scan_stitch.tcl``), and a second global placement follows it. It
deals the flops to the four shift groups, stitches 16 chains by location,
adds lockup latches where a chain changes domain, moves ``scan_out`` from its
tie cell to the last flop of each chain, and writes the chain and group order
to ``build/vtt/scan/chains.txt``. The run used the netlist of the synthesis
run at the time (8,718 scan flops and 8 flops left off the chains by rule),
with the floorplan and settings of the tree and routing work in progress.

Groups
------

A functional clock gate moves with all the flops below it, and an ungated flop
moves alone, by moving its clock pin to the group gate of the same domain.
Subtrees go first, largest first, each to the group with the fewest flops, and
the ungated flops are then dealt out tile by tile on an 8 x 8 grid, each to the
group with the fewest flops in its tile among those still short of their
share.

Our first version let every flop and gate move. Its groups reached every
quarter of the die, but the equivalence proof of the stitched netlist could
not be closed: every attempt that moved a flop onto or off core group 0 or 1
ended with no answer, register by register in seconds and in the free-register
modes after 6 to 9 minutes. Those two gates carry the SRAM clock gates of the
lanes, and a gate with a macro clock below it cannot be taken for an enable in
the proof. The step therefore leaves everything on core groups 0 and 1 (each
lane with its SRAMs) where the RTL put it, and evens the groups out with cfg
flops and the rest of the core logic. The NCC search (1,111 flops) is then the
only subtree that moves. The price is the spread below: group 1
has nothing west of x = 857 um and group 3 nothing west of x = 734 um, since
no cfg flop lies there, and groups 2 and 3 have almost nothing in the
southeast quarter, which lane 1 fills.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - of them cfg
     - x span (um)
     - SW / SE / NW / NE
     - chains
   * - 0
     - 2,180
     - 979
     - 18 to 1,852
     - 525 / 498 / 551 / 606
     - 0 to 3
   * - 1
     - 2,180
     - 979
     - 857 to 2,421
     - 11 / 975 / 409 / 785
     - 4 to 7
   * - 2
     - 2,179
     - 141
     - 18 to 2,421
     - 423 / 7 / 1,238 / 511
     - 8 to 11
   * - 3
     - 2,179
     - 290
     - 734 to 2,421
     - 1,023 / 7 / 503 / 646
     - 12 to 15

Every group spans the die from south to north (13 to 1,521 um). 3,602 clock
pins moved.

Chains
------

Each group is cut into four strips of equal count by x. A chain's core flops
run north through the west half of its strip in bands and come back south
through the east half, so that both ends lie near the south edge, and the
strip's cfg flops form one stretch between the two halves. Fourteen chains
have 545 flops and two have 544 (0.18% apart). Chains 8 and 9 hold no cfg
flop, and each of the other 14 changes domain twice, so there are 28 lockup
latches (``sg13g2_dllrq_1``, ``GATE_N`` on the launching flop's clock,
``RESET_B`` on a tie cell). After the second placement the 8,702 links
measure 381 mm in all, 22 um at the median and 143 um at the 95th percentile.
The repair step builds the ``scan_en`` tree: 1,976 buffers and inverters
with a fanout of at most 8, the SCE pins 4 to 18 levels down.

Checks
------

``make check-chains`` traces the placed netlist::

    PASS 16 of 16 chains traced from scan_in to scan_out
    PASS chain lengths 544 to 545 flops, within 2%
    PASS 8718 of 8718 scan flops on the chains, 0 flops left plain
    PASS chains per group: 0: 4, 1: 4, 2: 4, 3: 4
    PASS flops per group 2180 2180 2179 2179, within 2%
    PASS 28 lockup latches, every domain change behind one
    PASS 0 chain ends on a synchronizer's first stage
    PASS hand-off file agrees with the netlist on 16 chains
    11 checks: 11 passed, 0 failed

``make scan-sim`` shifts two random patterns through every chain of the
placed netlist under the rotating group clocks and compares both on the way
out: 6,540 shift edges (65.5 us simulated) in 2.1 s, every bit matched. On a
copy of the netlist in which one flop of chain 9 took its own output as scan
data, the check stopped at ``chain 9 after u_ncc.u_picker.square[41]$_DFFE_PP_
reaches nothing`` (exit 1), and the simulation found 1,090 mismatches on
chain 9 (exit 1). The copy was not kept.

``make equiv-place`` now proves three steps, each with exit status 0, in
50 s: the synthesized netlist against the RTL, the stitched netlist against
the synthesized one with registers free, and the placed netlist against the
stitched one register by register, all in functional mode.

The early sign-off run on the placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 46 s
    PASS  sdc          30 of 30 items passed, 47 s
    PASS  constrained  26 of 26 items passed, 47 s
    SIGNOFF PARTIAL vtt (not signed off): 4 passed; not applicable: placement

The floorplan check passed all 54 items on the placed DEF.

Placement with and without the chains
-------------------------------------

Both runs used the same synthesized netlist and flow settings. The run
without chains is the same flow with the hook left out.

.. list-table::
   :header-rows: 1

   * - figure
     - without chains
     - with chains
   * - func setup WNS, slow corner
     - +0.446 ns
     - +0.417 ns
   * - flow setup WNS (``scan_en`` free)
     - -0.614 ns (TNS -9.870)
     - +0.044 ns (TNS 0)
   * - hold WNS, fast corner (ideal clocks)
     - -0.431 ns
     - -0.431 ns
   * - HPWL after detailed placement
     - 4,020,063 um
     - 4,273,793 um (+6.3%)
   * - placed utilization
     - 54.22%
     - 54.21%

The flow figure moves with the ``scan_en`` tree from run to run, and was
-0.71 ns in a stitched run on an earlier netlist, so we read nothing into its
gain here.

Open
----

* The spread of groups 1 and 3 falls short of the specification. Hanging the
  SRAM clock gates from the domain's root clock instead of the lane's group
  clock would free every group gate. Those gates are shut in shift, so shift
  and capture would not change.
* The shift simulation ran on the placed netlist only. On a netlist with a
  clock tree the cell models give no clock-to-output delay, and a flop behind
  more tree cells can capture its neighbour's new value.
* Hold on the short scan paths and the lockup latches' timing wait for the
  clock tree. Sign-off's gatesim, equiv and structure checks, which see the
  lockup latches (listed under ``[[allow]]``), were not run.
