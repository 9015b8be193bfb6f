R07: clock trunk and tree
=========================

The figures here are over all sinks of both clocks, the ten SRAM clock pins
included, from the routed DEF with wires extracted by OpenRCX and the corners
at 1.12 and 0.88 times its capacitance (``make check-clock``). Insertion delay
is the latest late arrival of the rising edge with the constraints' 5%
derates, without the 0 to 0.5 ns source window of ``clk_cfg``. Skew is the
spread of the late arrivals.

A tree grown by the tree builder straight from the ports, on the same
placement and with the same repair, fails at the slow corner::

    earliest func slow: 1.362 ns at g_lane[0].u_lane.u_template.u_mem/A_CLK
    latest func slow: 2.893 ns at g_lane[0].u_lane.bank_read_data[94]$_DFF_P_/CLK
    FAIL func slow: skew 1.531 ns, limit 0.600

The latest sink is a capture flop in lane 0's channel 2-3, and the earliest is
an SRAM clock pin, 1.5 ns early, the case of R10 in the design review.

We build the plan's trunk before the tree. Each clock port at the southwest
corner drives a chain of ``sg13g2_buf_8`` on Metal5 and Metal4 with a rule of
twice the width and spacing, at (98, 31), (898, 31) and (1220, 510) um, to a
hub at (1220, 767) um between the SRAM columns. The clock mux, the group gates
and ring and the reset synchronizers start at the hub. The trunk buffers are
``dont_touch``, and the tree builder grows the rest from the trunk's end and
moves the gates towards their branches. Listing the 24 gate outputs as tap
nets instead gave each branch a tree of its own, from 145 ps for an SRAM gate
to 1,113 ps for a group of 2,065 flops, and 2.3 ns between registers.

The first routed trunk and tree met both limits narrowly, with the cfg
registers early as a block (``clk_cfg`` 1.634 to 1.808 ns, ``clk_core`` 1.766
to 2.186 ns). The builder times the cfg branch from ``clk_core`` through the
mux, and had balanced it with a buffer between the ``clk_core`` trunk and the
mux's ``A1``. In func ``clk_cfg`` enters at ``A0`` and misses that buffer, as
the arrivals at the mux showed on a trial with ``-max_skew 0.15`` (func, slow)::

    u_cfg_clock_mux.u_mux/A0   0.558 ns
    u_cfg_clock_mux.u_mux/A1   0.837 ns

The hook after the tree now copies the cells in front of ``A1`` to ``A0``, and
the builder's ``-max_skew`` is 0.15 ns, since its own estimate of 0.27 ns had
come out at 0.42 ns within ``clk_core`` after extraction.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
   * - from the ports
     - 2.893
     - 1.531
     - 1.188
     - 0.603
   * - trunk and hub, ``-max_skew 0.3``
     - 2.186
     - 0.551
     - 0.980
     - 0.294
   * - mux inputs balanced, ``-max_skew 0.15``
     - 2.363
     - 0.316
     - 1.041
     - 0.192

The final layout in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion (ns)
     - skew (ns)
     - earliest sink
   * - func
     - slow
     - 2.363
     - 0.316
     - SRAM clock pin, 2.046 ns
   * - func
     - fast
     - 1.041
     - 0.192
     - SRAM clock pin, 0.849 ns
   * - shift
     - slow
     - 2.363
     - 0.248
     - flop, 2.115 ns
   * - shift
     - fast
     - 1.041
     - 0.158
     - flop, 0.883 ns
   * - capture
     - slow
     - 2.363
     - 0.316
     - SRAM clock pin, 2.046 ns
   * - capture
     - fast
     - 1.041
     - 0.192
     - SRAM clock pin, 0.849 ns

In shift the SRAM clocks are gated off, so only the flops count. The SRAMs are
clocked 0.09 to 0.32 ns before the flops, inside the planned 0.4 ns. The trunk
ends 0.58 ns after the port at the slow corner, against 0.8 ns in the plan,
and the whole path stays under the planned 2.7 ns. With the mean arrival of the
clocks included, the sign-off clock check passes all 18 items with 0.236 ns of
skew between registers on port paths, 0.152 ns of port skew and 69 ps of clock
slew. Hold buffers take 5,759 um2 (490 cells), 0.48% of the cell area against
the 8% budget, and the worst hold slack at an SRAM input is +0.180 ns at the
slow corner and +0.044 ns at the fast one (``A_DIN[50]`` of lane 0's window
bank 0).

The clock check was seen to fail on the tree from the ports (above, exit
status 2). The typical corner is left to sign-off.
