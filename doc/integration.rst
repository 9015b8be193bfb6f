Integration notes
=================

These notes list what the chip must provide to Mudbank-VTT and what the
block hands over. The block's function and timing are in the specification
and the interface specification.

Clocks
------

* ``clk_core`` comes from the chip's clock spine at the southwest corner of
  the block, 120 MHz in functional mode, 100 MHz in shift and 25 MHz in
  capture.
* ``clk_cfg`` must be ``clk_core`` divided by 2 and in phase with it. Its
  rising edge must reach the block's port no earlier than the matching
  ``clk_core`` edge and at most 0.5 ns after it. The block's constraints time
  both crossing directions across this window, so a chip divider outside it
  breaks hold or setup between the domains.
* In shift and capture, ``clk_cfg`` is not used. The cfg tree runs from
  ``clk_core`` through the block's clock mux while ``scan_mode`` is 1.

Resets
------

* ``rst_core_n`` and ``rst_cfg_n`` are asserted low and asynchronously, and
  must stay low for at least 8 ``clk_core`` cycles with both clocks running.
* The chip must reset the pixel DMA's stream whenever it resets the core.
  The block discards a packet of the wrong length, but the rest of a packet
  that has exactly the length of the next expected one cannot be told apart.

Test
----

* In shift and capture ``scan_mode`` is 1 and the reset ports act directly,
  bypassing the synchronizers. The test program should hold both resets high
  during shift.
* Shift runs at 100 MHz, and each of the four shift groups pulses at 25 MHz
  in rotation. Capture is one 25 MHz ``clk_core`` pulse with every group open.
  Capture clocks every flop on one edge, four times the charge of a shift
  edge; its estimate follows from the shift power run and is not yet
  measured.
* The chain and group order is written by the flow to
  ``build/vtt/scan/chains.txt`` (chain, group, clock, length and the ordered
  flops) and is handed over with the netlist. Chains 4g to 4g+3 belong to
  group g. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.

Power
-----

Supply enters at five TopMetal1 taps per rail, three on the north edge and
two on the south. The tap positions are fixed at RTL freeze and handed over
with the abstract. TopMetal2 is the chip's, and the block draws nothing on it.

Hand-off views
--------------

GDS, the scan-inserted netlist with the chain and group order, a LEF
abstract, Liberty timing models for each mode and corner, SPEF, the SDC of
each mode, and the tap positions. The Makefile builds them from a clean
checkout.
