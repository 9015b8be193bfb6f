Mudbank-VTT interface
=====================

This is what the block shows at its ports and registers. The arithmetic
behind the results is in the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - southwest
     - core clock, 133.3 MHz (100 MHz in shift, 25 MHz in capture); 120 MHz
       up to release 2.0
   * - ``clk_cfg``
     - in
     - 1
     -
     - southwest
     - register clock, 66.7 MHz, ``clk_core`` divided by 2 at chip level
   * - ``rst_core_n``
     - in
     - 1
     - async
     - southwest
     - core reset, asserted low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - southwest
     - register reset, asserted low
   * - ``pix_tvalid``, ``pix_tready``, ``pix_tlast``
     - in, out, in
     - 1
     - clk_core
     - west
     - AXI4-Stream handshake and packet end
   * - ``pix_tdata``
     - in
     - 64
     - clk_core
     - west
     - eight pixels or two template entries a beat
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[9:0]``
     - in, out, in
     -
     - clk_cfg
     - north
     - AXI4-Lite write address (``cfg_awprot[2:0]`` accepted and ignored)
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - in, out, in, in
     -
     - clk_cfg
     - north
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - out, in, out
     -
     - clk_cfg
     - north
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[9:0]``
     - in, out, in
     -
     - clk_cfg
     - north
     - AXI4-Lite read address (``cfg_arprot[2:0]`` accepted and ignored)
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out, in, out, out
     -
     - clk_cfg
     - north
     - AXI4-Lite read data
   * - ``res_tvalid``, ``res_tready``, ``res_tlast``
     - out, in, out
     - 1
     - clk_core
     - north
     - result stream handshake and record end
   * - ``res_tdata``
     - out
     - 32
     - clk_core
     - north
     - result record word
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - north
     - level interrupt, driven by a ``clk_cfg`` flop
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - clk_core
     - south
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk_core
     - south
     - scan chain ends (``scan_out`` is tied low in the RTL)

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).

Packets on ``pix_``
-------------------

Both packets are sent with the lowest address first, and each beat's lowest
byte first. A beat is accepted when ``pix_tvalid`` and ``pix_tready`` are both
high.

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - content
   * - window
     - 1,152
     - 96 rows of 12 beats, row 0 first. Beat ``12*y + w`` holds pixels
       ``8w`` to ``8w + 7`` of row ``y``, pixel ``8w + i`` in bits
       ``8i + 7:8i``.
   * - template
     - 672
     - level 0 (512 beats), level 1 (128), level 2 (32). Each beat holds two
       consecutive entries in raster order, the first in bits 31:0. An entry
       is ``{gy[11:0], gx[11:0], T[7:0]}``.

``pix_tready`` is high only while a packet is expected: after an accepted
template load command (a template packet), after an accepted start command
until a good window packet has been taken (a window packet), and while the
rest of a packet is dropped after ABORT or ``rst_cfg_n``. It is low in core
reset.

``pix_tready`` falls in the cycle after the last beat of a good packet or of
a discarded template packet. The packet's kind is taken from the mode at its
first beat.

A packet is good when its ``pix_tlast`` comes on exactly its last beat. A
packet whose ``pix_tlast`` comes early, or that runs past its length, is
discarded through its ``pix_tlast``. A discarded template packet leaves
template-valid clear, ends the template load (TPL_WAIT clears, so the host
issues TPL_LOAD again) and sets IRQ_STATUS.PKT_ERR. A discarded window packet
sets PKT_ERR, and the run waits for the next window packet. PKT_ERR is set,
and for a template packet TPL_WAIT clears, only after the discarded packet's
``pix_tlast`` has been taken, also for a packet that runs past its length.

The rest of a packet that is dropped after ABORT or ``rst_cfg_n`` is not a
discarded packet and sets no PKT_ERR.

Registers
---------

The register file is on ``clk_cfg``. Addresses are byte addresses of 32-bit
words, and the two low address bits are ignored. Bits not listed read 0 and
are ignored on writes. Writes to ID and STATUS answer OKAY and change
nothing. Unmapped addresses answer SLVERR, and reads of them return 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5654_0003
     - block identifier and version, 0x5654_0003 as of release 1.2
       (release 1.1 reads 0x5654_0002, release 1.0 0x5654_0001)
   * - 0x004
     - CTRL
     - WO
     -
     - [0] START, [1] TPL_LOAD, [2] ABORT. Reads 0.
   * - 0x008
     - STATUS
     - RO
     -
     - [0] BUSY, [1] TPL_VALID, [2] CORE_RESET (core not ready), [3] TPL_WAIT
       (template load accepted, packet not yet complete). BUSY reads 1 in
       every read taken after START's OKAY response until the run ends (word
       10 taken, or an ABORT or reset that ends it).
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] DONE (a record was sent), [1] PKT_ERR (a packet was discarded),
       [2] NOT_CONVERGED (the record sent was not converged; as of release 1.2)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0], one enable for each IRQ_STATUS bit ([2] as of release 1.2)
   * - 0x014
     - ITER_LIMIT
     - RW, config
     - 0x0008_0808
     - [7:0] level 2, [15:8] level 1, [23:16] level 0
   * - 0x018
     - THRESH_A
     - RW, config
     - 0x0000_8000
     - matrix-term threshold, Q3.29
   * - 0x01C
     - THRESH_T
     - RW, config
     - 0x0000_4000
     - translation threshold, Q8.24 level-0 pixels
   * - 0x020 to 0x034
     - POSE_A, POSE_B, POSE_C, POSE_D, POSE_TX, POSE_TY
     - RW, config
     - A and D 0x2000_0000, B and C 0, TX and TY 0x3000_0000
     - predicted pose
   * - 0x100 + 0x80*l + 4*k
     - HINV_l_k (``l`` 0 to 2, ``k`` 0 to 20)
     - RW, config
     - 0
     - inverse Hessian of level ``l``, upper triangle row by row

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, and low while
``rst_cfg_n`` is low. It is a register loaded together with IRQ_STATUS and
IRQ_ENABLE, and changes at the same ``clk_cfg`` edge as they do. A register
write takes effect at the ``clk_cfg`` edge after its handshake.

NOT_CONVERGED is set in the same ``clk_cfg`` cycle as DONE when word 0 of the
record just sent has CONVERGED (bit 0) at 0: a run that ended with
FEW_SAMPLES, with ITER_LIMIT, or with no iteration. Only a W1C or
``rst_cfg_n`` clears it, so a converged record leaves it set. A START,
TPL_LOAD or ABORT written at the first opportunity after the interrupt
reaches the core after that edge, so it cannot change the bit. Like DONE, the bit is set when a record ends in the
cycle in which software writes 1 to clear it. ``rst_cfg_n`` clears the bit
and its enable, ``rst_core_n`` alone leaves both.

Write rules
~~~~~~~~~~~

* RW registers take each byte whose ``cfg_wstrb`` bit is set.
* A write to a config register while the core is busy or a command is still
  on its way to the core answers SLVERR and changes nothing. Reads are
  always allowed.
* CTRL needs ``cfg_wstrb[0]`` and exactly one command bit. Otherwise it
  answers SLVERR and does nothing.
* START answers SLVERR unless the core is ready, idle, with no command on
  its way, and the template is valid.
* TPL_LOAD answers SLVERR unless the core is ready and idle with no command
  on its way. It clears template-valid.
* ABORT answers SLVERR only while the core is not ready. When idle it has no
  effect.
* IRQ_STATUS and IRQ_ENABLE can be written at any time. A write to
  IRQ_STATUS clears the bits written as 1 only when ``cfg_wstrb[0]`` is set.

Port timing
~~~~~~~~~~~

A write or read is taken at the ``clk_cfg`` edge of its handshake
(``cfg_wvalid`` and ``cfg_wready``, or ``cfg_arvalid`` and ``cfg_arready``).
The times below count from there.

.. list-table::
   :header-rows: 1

   * - event
     - timing
   * - register read
     - returns the value at the ``clk_cfg`` edge after the one that takes it
   * - START, TPL_LOAD, ABORT
     - reach the core at the ``clk_cfg`` edge after the one that takes the
       write, and the core acts on them at the next ``clk_core`` edge. After
       a START, ``pix_tready`` rises one ``clk_core`` edge later.
   * - ABORT and the record
     - an ABORT that reaches the core at the edge at which the core enters
       the record, or later, leaves the record whole
   * - DONE, with NOT_CONVERGED
     - set at the first ``clk_cfg`` edge after the ``clk_core`` edge that
       takes word 10
   * - PKT_ERR
     - set at the first ``clk_cfg`` edge after the ``clk_core`` edge that
       follows the one taking the discarded packet's ``pix_tlast``
   * - CORE_RESET
     - reads 0 at most 8 ``clk_core`` cycles after the later of the two
       reset releases
   * - NCC search
     - at most 5,886 ``clk_core`` cycles from its start to its end, when all
       289 candidates lie inside level 2 (specification, NCC)

Result record
-------------

Each run that is not aborted before its record begins sends 11 words on
``res_``, with ``res_tlast`` on word 10.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - status (below)
   * - 1
     - iterations run: [7:0] level 2, [15:8] level 1, [23:16] level 0
   * - 2 to 7
     - final pose ``a``, ``b``, ``c``, ``d``, ``tx``, ``ty``
   * - 8
     - NCC numerator of the peak (31 bits, sign-extended)
   * - 9
     - NCC variance of the peak
   * - 10
     - samples dropped over the run, all lanes and levels

Word 0 holds the run's status:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - content
   * - [0]
     - CONVERGED
     - the last iteration run converged
   * - [1]
     - NCC_VALID
     - the NCC search found a valid peak
   * - [2]
     - FEW_SAMPLES
     - the last iteration run passed the convergence test with too few
       samples used, which ended the run
   * - [3]
     - ITER_LIMIT
     - the last iteration run failed the convergence test and was the last
       that its level's limit allows
   * - [7:4]
     -
     - 0
   * - [15:8]
     - record number
     - counts records since core reset, from 0, wrapping
   * - [23:16]
     - NCC ``dx``
     - signed, so -8 is 0xF8
   * - [31:24]
     - NCC ``dy``
     - signed

At most one of CONVERGED, FEW_SAMPLES and ITER_LIMIT is set, and none when
no iteration runs. The rule is in the specification, Level sequence. Bits 2
and 3 are new in release 1.1, and release 1.0 sends them as 0.

Once word 0 has been offered, the record is sent to its end whatever happens
on the cfg side (abort, ``rst_cfg_n``), with the ending bits that the last
update set. The core commits to the record one cycle earlier, at the edge at
which it enters the record, so an abort or cfg reset that reaches the core at
that edge does not stop it either. DONE is set when word 10 is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read presented in the same cycle
     - the write is taken first, the read next, so the read sees the new
       value
   * - ``cfg_aw`` and ``cfg_w`` at different times
     - the slave waits for both, then takes them in one cycle
   * - a new request while ``cfg_bvalid`` or ``cfg_rvalid`` is waiting
     - not taken until the response is accepted
   * - config write while busy
     - SLVERR, no change
   * - START while busy or while a window loads
     - SLVERR, the running job goes on
   * - TPL_LOAD while tracking
     - SLVERR
   * - a template packet while tracking, or any packet while idle
     - ``pix_tready`` stays low, the packet waits
   * - ABORT or ``rst_cfg_n`` during a template load
     - the load ends, TPL_WAIT clears, template-valid stays clear and PKT_ERR
       is not set. The rest of a packet in progress is dropped up to
       ``pix_tlast``, and a packet not yet begun waits. ``pix_tready`` falls
       one ``clk_core`` cycle after the core takes the ABORT or sees the cfg
       reset, so a packet whose first beat is taken in that cycle is dropped
       whole.
   * - ABORT while a window loads
     - the run ends with no record, the rest of the packet is dropped up to
       ``pix_tlast``
   * - ABORT or ``rst_cfg_n`` during the NCC search, an LK iteration or an
       update
     - the unit in progress finishes first, then the run ends with no record.
       BUSY can stay high for a whole NCC search, at most 5,886 cycles (Port
       timing)
   * - START, TPL_LOAD and ABORT toggled in the same core cycle
     - cannot happen, since the register file takes one command a write, and
       the core takes commands in that order, one a cycle
   * - ABORT or ``rst_cfg_n`` after word 0 of the record
     - the record is finished, DONE still set (after ``rst_cfg_n`` the cleared
       IRQ_STATUS sees the event only if it ends after the reset)
   * - ``res_tready`` held low at the end of a record
     - ``res_tvalid`` and the word stay, BUSY stays high, START answers SLVERR
   * - ``rst_core_n`` alone
     - core idle, template-valid and record number cleared, packet and record
       in flight dropped without ``res_tlast``, registers kept. CTRL writes
       answer SLVERR until the core is ready.
   * - ``rst_cfg_n`` alone
     - registers to reset values, ``cfg_*ready`` low. The core aborts the run
       unless its record has begun, and drops the rest of a packet.
   * - DONE event and a W1C of DONE in the same ``clk_cfg`` cycle
     - the event wins, DONE stays set
