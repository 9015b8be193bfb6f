Timing constraints
==================

Mudbank-VTT has two clock ports and is signed off in three modes. One SDC
file, constraints/vtt.sdc, serves all of them. Sign-off sets ``SIGNOFF_MODE``
to ``func``, ``shift`` or ``capture``, and the file picks its clocks, case
analysis and exceptions from it. When ``SIGNOFF_MODE`` is not set, the file
gives the layout flow's constraints. The flow reads it as
constraints/vtt_flow.sdc, which is a link to the same file, because the flow
copies its SDC into its own folders and a file that sources a neighbour would
lose it there.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_cfg``
     - ``scan_mode``
     - ``scan_en``
   * - func
     - 7.5 ns
     - 15 ns, source latency 0 to 0.5 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - no clock
     - 1
     - 1
   * - capture
     - 40 ns
     - no clock
     - 1
     - timed as an input
   * - flow
     - 7.5 ns
     - 15 ns, source latency 0 to 0.5 ns
     - 0
     - free, timed as an input

The functional period is set once, in design.json (``period_ns`` of
``clk_core``), and the PERIODS section of the SDC reads it there for func and
the flow. The flow runs in folders of its own, so it passes the file's path in
``VTT_DESIGN_JSON``. ``clk_cfg`` is declared at twice that period, which is
design.json's 15 ns entry for it. The testbench takes the same period as
``+period_ns`` (``tb/bench.mk`` reads design.json, and sign-off passes the
period of the first clock), and the level-0 power window follows from the
bench's cycle count. Shift and capture keep the test controller's 10 ns and
40 ns. Release 3.0 runs at 7.5 ns (133.3 MHz). Releases up to 2.0 ran at
8.333 ns (120 MHz).

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock in every
mode. Cell and net delays are derated by 5% early and late. With
``scan_mode`` high the cfg tree runs from ``clk_core`` through the clock mux,
so shift and capture have ``clk_core`` as their only clock.

The flow leaves ``scan_en`` free so that placement and repair also see the
shift paths (scan input to scan flop, flop to flop along the chains) and
give them hold buffers. Sign-off then holds it by case analysis in func and
shift.

The cfg clock
-------------

``clk_cfg`` is ``clk_core`` divided by 2 at chip level and reaches its port up
to 0.5 ns after the matching ``clk_core`` edge. We declare it with
``create_clock`` on its own port, in phase with ``clk_core`` and at twice its
period, and give it a source latency of 0 (early) and 0.5 ns (late). A
generated clock would be the more literal form, but its master never reaches
the ``clk_cfg`` port inside the block, and a source latency on a generated
clock replaces the latency measured from its master, which sign-off refuses.
The sign-off configuration declares the two clocks related, so the crossings
between them are left to timing.

The window costs each crossing direction once. Paths inside the cfg domain
lose nothing, because the common source latency is removed as clock
reconvergence pessimism.

.. list-table::
   :header-rows: 1

   * - path
     - setup window
     - hold requirement
   * - ``clk_core`` to ``clk_cfg``
     - 7.5 - 0.25 = 7.25 ns
     - 0.5 + 0.05 = 0.55 ns
   * - ``clk_cfg`` to ``clk_core``
     - 7.5 - 0.5 - 0.25 = 6.75 ns
     - 0.05 ns
   * - inside ``clk_cfg``
     - 15 - 0.25 = 14.75 ns
     - 0.05 ns

Note that OpenSTA lists the 2,391 cfg flops as clocked by both clocks in
``check_setup -multiple_clock`` and ``all_registers -clock clk_core``. Its
clock network search ignores the case analysis on the mux select. The timed
paths do not, and only ``clk_cfg`` captures at those flops in func.

Port budgets
------------

Each budget is the delay outside the block, for inputs and outputs alike,
with a minimum of 0. The budgets count from the mean clock arrival at the
port registers. Before the clock tree is built they are plain
``-clock`` delays. Once the flow has set ``::clock_tree_built`` to 1 and
sources the file again, sign-off's ``at_mean_arrival`` procedure gives each
delay a ``-reference_pin`` at the register nearest the mean arrival, at every
corner.
Every input, clocks included, is driven by sg13g2_buf_4, and every output
carries 0.020 pF (the library's capacitance unit is the picofarad, so this is
the 20 fF of the specification).

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - clock in func
     - clock in shift and capture
   * - ``pix_``
     - 3.3 ns
     - ``clk_core``
     - ``clk_core``
   * - ``res_``
     - 4.2 ns
     - ``clk_core``
     - ``clk_core``
   * - ``irq``
     - 4.2 ns
     - ``clk_cfg``
     - ``clk_core``
   * - ``cfg_``
     - 7.5 ns
     - ``clk_cfg``
     - ``clk_core``
   * - ``scan_``
     - 5.0 ns
     - ``clk_core``
     - ``clk_core``

In shift and capture the cfg registers are clocked by ``clk_core`` through
the mux, so we time ``cfg_`` and ``irq`` against ``clk_core`` there with the
same budgets. The budgets hold in every mode, so this is the only reading
that keeps them. In shift that leaves 2.25 ns for a ``cfg_`` input, while the
same paths carry about 2.6 ns of hold cells at the slow corner for func hold at
the fast corner, where the 0.5 ns edge window of ``clk_cfg`` counts against
them (run R09). Since shift selects the scan input of every flop, a ``cfg_``
input's path to a scan flop's ``D`` pin is never captured there, and shift
drops its setup check (see Exceptions). Its hold check and the output budgets
stay.

The time left inside the block is the period less the budget and the setup
uncertainty. Derates and the library setup time come on top. The budgets
are kept in nanoseconds from release 2.0, so the shorter period comes out of
the inside of each path. A result path, for example, now has 7.5 - 4.2 =
3.3 ns less the uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
     - capture
   * - ``pix_``
     - 3.95 ns
     - 6.45 ns
     - 36.45 ns
   * - ``res_``
     - 3.05 ns
     - 5.55 ns
     - 35.55 ns
   * - ``irq``
     - 10.55 ns
     - 5.55 ns
     - 35.55 ns
   * - ``cfg_``
     - 7.25 ns, less up to 0.5 ns of edge window
     - 2.25 ns
     - 32.25 ns
   * - ``scan_``
     - 2.25 ns (flow only)
     - 4.75 ns
     - 34.75 ns

In the flow's own mode the paths from ``scan_en`` to its logic loads are not
held to the period but to a 9.0 ns bound (see Exceptions). The port's 5.0 ns
input delay counts against that bound, as it does against the tester's gap.

Exceptions
----------

Every exception stands in the SDC with its reason in a comment right above
it.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_mode``
     - all
     - It selects the cfg tree's clock and bypasses the reset synchronizers,
       so each mode fixes it (0 in func and the flow, 1 in shift and
       capture).
   * - ``set_case_analysis`` on ``scan_en``
     - func, shift
     - Func holds it at 0 and shift at 1. Capture and the flow time it as an
       input.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_cfg_n``
     - all
     - Both resets are asserted asynchronously. In func each reaches the
       first stages of its synchronizer, and in shift and capture every clear
       of its domain, so the path is bounded to one ``clk_core`` period of
       the mode (7.5, 10 and 40 ns).
   * - ``set_false_path -hold`` from the same ports
     - all
     - The release is resynchronized in func and set by the tester in shift
       and capture, so removal is not checked.
   * - ``set_false_path -setup`` from the ``cfg_`` inputs to the ``D`` pins
       of the scan flops (``sg13g2_sdfrbpq_*``)
     - shift
     - ``scan_en`` is held at 1, so every scan flop takes ``SCD`` and these
       paths are never captured. The scan shift simulation
       (``make scan-sim``) drives every functional input at random on every
       cycle while each chain loads and unloads, and fails on any bit that
       comes out changed.
   * - ``set_false_path -setup`` from the ``cfg_`` inputs to the ``GATE``
       pins of the clock gates (``sg13g2_slgcp_*``)
     - shift
     - ``scan_en`` drives every functional gate's ``SCE`` and holds it open,
       so the gate's enable decides no edge in shift. The same scan shift
       simulation covers it: a gate that closed would lose its flops' shift
       and fail the unload.
   * - ``set_false_path -setup`` from ``scan_en`` to the ``SCE`` pins of the
       scan flops and clock gates
     - the flow only
     - ``scan_en`` changes only in capture (40 ns), while the flow's own mode
       times it at the functional period, where repair strung about 4,000
       buffers on it. The flow builds that tree by location and holds it
       dont_touch. Sign-off's capture mode times every path from it, and
       ``make check-scan-en`` holds its latency to the gap that the
       integration notes state. The logic loads stay timed, under the bound
       of the next row.
   * - ``set_max_delay 9.0`` from ``scan_en``
     - the flow only
     - This bounds the paths to the logic loads of ``scan_en`` (the group
       gates' enables, the SRAM enables and the ring) by the 9 ns gap
       between the ``clk_core`` edges on either side of a ``scan_en``
       change, which the integration notes give the tester. No ``scan_en``
       change has to meet the functional period. Left untimed, the logic
       behind these loads went unrepaired and needed a 10.5 ns gap (run
       R16). Timed at 7.5 ns, repair would chase about 0.6 ns on paths that
       only capture uses. The false path of the row above still wins on the
       scan enables, and ``make check-scan-en`` stays the gate on the gap.
   * - ``set_multicycle_path 2 -setup -end`` and ``1 -hold -end`` from
       ``u_regs.group0_word*`` to ``u_ncc.*``
     - func, shift, the flow
     - The pose words reach the NCC search's position registers over two
       ``clk_core`` cycles. Configuration writes are refused while the core
       is busy, so the pose holds still from before a search starts to its
       end. The RTL asserts this (``a_pose_still`` in ``rtl/vtt.sv``): from
       the cycle of the search's start to its done, with no cfg reset seen
       in the last three core cycles, the pose has not changed in the last
       two cycles. Only ``rst_cfg_n`` can move the pose during a search, and
       that run ends without a record. In shift ``scan_en`` holds every flop
       on its scan input, so these ``D`` paths are never captured there.
       Capture times them in its single 40 ns cycle.
   * - ``set_false_path -hold`` from and to the lockup latches
       (``scan_lockup_*``)
     - the flow only
     - Their half-period paths set capture setup, and hold padding chosen
       before routing, on estimated wires and with the flow's hold margin,
       overshot (0.25 ns of func hold slack at the fast corner cost 0.3 ns of
       capture setup at the slow corner). The flow's timing ECO after
       routing repairs their hold in every mode on the extracted wires, and
       sign-off's modes keep the checks (run R12).

The resets have no input delay and no budget. The sign-off configuration
lists them as crossings of the scheme ``reset`` in func, and of the scheme
``other`` in shift and capture, where the bypass lets the ports reach every
clear.

Reset bypass in synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

The bypass in the reset synchronizer is written as a choice between the
second stage and the port. Synthesis builds that choice of gates with a
redundant term (second stage and port) to keep it free of glitches. That
term gives ``rst_core_n`` a structural path to 287 core flops in func, which
the crossing check reports as a raw reset beside the synchronizer. With the
bypass placed as one kit mux cell, the case analysis cuts the port's arc and
the check passes.

Power cases
-----------

The main power case is the workload run of the testbench at the func period,
counted between the ``level0_start_ns`` and ``level0_end_ns`` figures that it
prints. The shift case, with random scan data at 10 ns, uses the same
configuration with other variables::

    signoff run signoff/vtt.toml --only power,ir --out build/signoff/vtt-shift \
      -D power_mode=shift -D "power_run=test=shift,seed=2 +period_ns=10" \
      -D power_from=shift_start_ns -D power_to=shift_end_ns

The shift run of the testbench prints ``FIGURE shift_start_ns`` and
``FIGURE shift_end_ns`` around its 4,000 shift cycles with random scan data,
and the power is counted in that window. The run also holds a frame before
the shift, so it is given the 10 ns shift period throughout, because sign-off
reads the clock period over the whole run.
