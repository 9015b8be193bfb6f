Unit interfaces
===============

The top (rtl/vtt.sv) fixes every unit's ports. This note gives the meaning
and timing of the signals between units. All core units run on group clocks
of ``clk_core`` and take ``core_rst_n``; the cfg units run on group clocks of
``clk_cfg`` and take ``cfg_rst_n``. The lanes' SRAMs are the exception: their
clock gates take the root ``clk_core`` (``memory_clk``), so that no macro
clock hangs below a group gate. Both resets are asserted asynchronously
and released synchronously by ``vtt_reset_sync``. "Pulse" means high for one
cycle of the unit's clock.

Every unit with its own clock gates (all but the scan groups and the reset
synchronizers) takes ``scan_en`` from the top as the gates' test enable, so
that its gated registers pulse with their group in shift (specification,
Power). The gates' enables are formed inside the units from the signals
below. In the NCC search the peak picker takes the search's ``running`` as
``searching`` and ``scan_en``, in place of the search's gated clock.

Register bus (``vtt_cfg_axil`` to ``vtt_regs``)
-----------------------------------------------

``vtt_cfg_axil`` takes one AXI4-Lite transaction at a time, a write first when
a write and a read are both ready. It pulses ``reg_write`` or ``reg_read`` with
``reg_addr`` (byte address), ``reg_wdata`` and ``reg_wstrb``. ``vtt_regs``
answers in the same cycle with ``reg_error`` (SLVERR) and ``reg_rdata``
(combinational), which ``vtt_cfg_axil`` registers into B or R. The ready
outputs are low while ``rst_n`` is low.

Between the domains
-------------------

``clk_cfg`` is ``clk_core`` divided by 2 and the paths are timed, so each side
reads the other's flops directly. Every such flop resets synchronously, but
for the two event flops below, which have no reset. An event that has begun
keeps its second cycle through a core reset, so that the ``clk_cfg`` edge in
that cycle still sees it, and none begins in reset. The
configuration registers' clock gates read ``core_busy`` and ``cmd_seen`` in
their enables, so these crossings also end at gate enables.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cmd_toggle[2:0]``
     - regs
     - inverted on each accepted START, TPL_LOAD, ABORT
   * - ``cfg_ready``
     - regs
     - 1 when the cfg domain is out of reset (flop, sync reset to 0)
   * - ``pose``, ``iter_limit``, ``thresh_*``, ``hinv``
     - regs
     - configuration levels, written only while idle
   * - ``cmd_seen[2:0]``
     - sequencer
     - the core's copy of ``cmd_toggle``. A command is on its way while
       ``cmd_toggle != cmd_seen``.
   * - ``core_ready``
     - sequencer
     - 1 once the core is out of reset and has copied the toggles
   * - ``core_busy``
     - sequencer
     - 1 from an accepted START to the last record word
   * - ``tpl_valid``, ``tpl_wait``
     - sequencer
     - STATUS bits
   * - ``done_event``
     - result_out
     - high for exactly two ``clk_core`` cycles when word 10 is taken
   * - ``pkt_error_event``
     - sequencer
     - high for exactly two ``clk_core`` cycles when a packet is discarded

After a reset of either domain the sequencer copies ``cmd_toggle`` into
``cmd_seen`` on every cycle in which ``cfg_ready`` is low or it is in reset,
and in the first cycle after, before ``core_ready`` rises. So a reset never
creates a command.

Pixel input
-----------

The sequencer sets ``mode`` (``PIX_TEMPLATE`` or ``PIX_WINDOW``) while it
expects a packet and holds ``drop`` for one cycle to discard the rest of the
packet in progress (abort, cfg reset). ``vtt_pixel_in`` drives ``pix_tready``
while ``mode`` is not ``PIX_NONE`` or while it drops a packet; it is low in
reset. After the last beat of a good packet, or of any template packet that
is not being dropped, it holds ``pix_tready`` low until ``mode`` returns to
``PIX_NONE``. A discarded window packet keeps it high. At each packet's
``pix_tlast`` it pulses ``pkt_done`` with ``pkt_good`` (exact length). A
packet dropped by ``drop`` gives no ``pkt_done``.

For a window beat it pulses ``win_beat`` with ``win_row``, ``win_word`` and
``win_data`` (``win_first`` on beat 0). For a template beat it pulses
``tpl_write[lane]`` for the lane whose share holds the beat's two entries,
with that lane's ``tpl_addr`` and the beat as ``tpl_data``. For a level-2
template beat ``i`` (0 to 31) it also pulses ``ncc_tpl_write`` with
``ncc_tpl_index = i`` and the two pixels ``{T[2i+1], T[2i]}``.

Pyramid and bank writes
-----------------------

``vtt_pyramid`` turns window beats into bank writes: ``bank_write[b]`` with
``bank_write_addr[b]`` and ``bank_write_data[b]`` for each of the four window
banks, the same for every lane. The level-0 word of a beat is written in the
next cycle. ``busy`` is high while any level-1 or level-2 word is still
queued or being formed. The window is complete when ``pkt_done`` with
``pkt_good`` has been seen and ``busy`` is low.

Bank reads from outside a lane
------------------------------

Lane 0 passes ``ext_read[b]`` and ``ext_read_addr[b]`` to bank ``b`` while the
lane is not running an iteration. They are driven from the NCC's flops in
cycle ``n``, the SRAM clocks them at the end of cycle ``n``, the lane's
capture flops take the data at the end of cycle ``n + 1``, and
``bank_read_data[b]`` shows it during cycle ``n + 2`` and until the next read
of that bank. The same capture flops serve the lane's own samples.

NCC search
----------

``start`` is a pulse once the window is complete. The unit reads the
predicted ``pose`` (cfg levels) and the 64 level-2 template pixels it keeps
from ``tpl_write``. It pulses ``done`` when the peak is known; ``peak_valid``,
``peak_dx``, ``peak_dy``, ``peak_num`` and ``peak_var`` then hold until the
next ``start`` (all zero with no valid peak).

The pose words reach the search's registers on two-cycle paths, which the
constraints declare from ``u_regs.group0_word*`` to ``u_ncc.*``. They rest on
the pose holding still from before ``start`` to ``done``: configuration
writes are refused while the core is busy, and only ``rst_cfg_n`` can move
the pose during a search, in a run that then ends without a record. The top
asserts it (``a_pose_still``). From the cycle of ``start`` to ``done``, with no
cfg reset in the last three core cycles, the pose has not changed in the
last two cycles.

LK lanes
--------

``start`` is a pulse with ``level`` and ``pose`` stable. Each lane forms its
first position from ``pose`` and its share of rows, issues one sample a cycle
over its share, drains its pipeline and pulses ``done``. ``sums`` (s0 to s5,
40 bits each) and ``dropped`` (samples dropped in this iteration) then hold
until the next ``start``, which clears them. ``pose`` may change after
``done``.

Update unit
-----------

``pose_load`` is a pulse after NCC: the unit sets the current pose from
``predicted``, moved by the peak when ``peak_valid``. ``start`` is a pulse once
every lane's ``done`` has been seen; the unit adds the lanes' sums and forms
the increment with ``hinv`` of ``level``, tests convergence against
``thresh_a`` and ``thresh_t``, composes the new pose and pulses ``done`` with
``converged``. ``pose`` is the current pose at all times and changes only in
the cycle of ``done`` or ``pose_load``.

The unit counts steps from 0, the cycle of ``start``, to ``LAST_STEP`` (52),
and pulses ``done`` in the cycle after step 52. It issues one product a step
on the shared multiplier in steps 0 to 47: the 36 products of ``H*b`` row by
row, then the 12 of the composition pair by pair. A product issued in step
``s`` is in the accumulator at the end of step ``s + 4``. The multiplier's
operand selects (the term column ``step % 6``, the compose phase
``step >= 36``, the Hessian word ``HINV_ORDER[step]``, the pose select and the
increment select) are registers that load with the step counter from the next
step. No decode of the step stands ahead of the multiplier's ``x`` and ``y``
registers, which keeps that path short at 7.5 ns. The assertion
``a_operand_select`` checks in every cycle that the registers equal their
decode of ``step``. This moved no latency, and the schedule and every port
relation are as before.

Sequencer
---------

``vtt_sequencer`` owns the run: commands, packet modes, NCC, the level loop
(``lk_start``, ``update_start``), the iteration counts and the total of
``dropped``, and the record. It pulses ``record_start`` with
``record_status`` (word 0), ``record_iterations`` (word 1) and
``record_dropped`` (word 10) stable until ``record_done``.

Result output
-------------

``vtt_result_out`` takes ``start``, offers word 0 in the next cycle and sends
the 11 words in order, the pose words from ``pose`` and the NCC words from
``ncc_num`` and ``ncc_var``, all stable while it sends. ``begun`` is high
from word 0 until ``done``. ``done`` pulses when word 10 is taken, and
``done_event`` is high for the two cycles after that.
