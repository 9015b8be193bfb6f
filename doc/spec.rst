Mudbank-VTT specification
=========================

Mudbank-VTT is the visual target tracker of the rover manipulation
processor. After each arm or rover move the host writes a predicted affine
pose and the template's inverse Hessian for each pyramid level, then streams
a 96x96 8-bit image window. The block builds a three-level pyramid, finds the
coarse match by NCC search at level 2, refines the pose by
inverse-compositional Lucas-Kanade (LK) at levels 2, 1 and 0, and sends a
result record with an interrupt.

It is one flat block in IHP SG13G2 with ten 512x64 single-port SRAMs, clocked
at 133.3 MHz (7.5 ns) in release 3.0 and signed off at the slow corner
(1.08 V, 125 C) with 5% OCV, and for hold at the fast corner as well.
Releases up to 2.0 ran at 120 MHz. Release 3.0 has release 2.0's function
and is laid out anew in release 2.0's die, pins and supply taps. The ports,
registers, packets and the result record are given in the interface
specification (doc/interface.rst). This document gives the function, the
arithmetic, the pipelines, the memories, clocks, resets and test, and the
floorplan.

Normal operation
----------------

We expect the host to work as follows.

1. At target selection it issues a template load command and sends one
   template packet: the 32x32 level-0 template, then the 16x16 level-1 and the
   8x8 level-2 templates, each entry with its x and y gradients.
2. After each move it writes the predicted pose, the three inverse Hessians,
   the iteration limits and the thresholds, and issues a start command.
3. It sends one window packet of 96x96 pixels.
4. The block loads the window and builds levels 1 and 2, runs the NCC search
   at level 2, then LK at levels 2, 1 and 0, and sends the 11-word result
   record on ``res_``. The done interrupt is raised once the last record word
   has been taken, and as of release 1.2 the not-converged interrupt with it
   when the record's CONVERGED bit is 0.

The template stays valid across any number of runs until a core reset, a new
template load command or a bad template packet.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - LK lanes (``vtt_pkg::LANES``)
     - 2 (2 or 3 accepted after the trial placements)
   * - window, level 0 / 1 / 2
     - 96x96, 48x48, 24x24 pixels (``W_l = 96 >> l``)
   * - template, level 0 / 1 / 2
     - 32x32, 16x16, 8x8 entries (``T_l = 32 >> l``)
   * - SRAM
     - RM_IHPSG13_1P_512x64_c2_bm_bist, five per lane
   * - clocks
     - ``clk_core`` 133.3 MHz, ``clk_cfg`` 66.7 MHz (divided by 2 at chip
       level); 120 and 60 MHz up to release 2.0

Arithmetic
----------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). ``sat32`` clamps to the signed
32-bit range. Every rule below is followed bit for bit by the reference model
(model/vtt_model.py).

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - raw width
   * - pose matrix ``a, b, c, d``
     - Q3.29 (value = raw / 2^29)
     - 32, signed
   * - pose translation ``tx, ty``
     - Q8.24, level-0 pixels, window coordinates
     - 32, signed
   * - inverse Hessian entry
     - value = raw x 2^-40
     - 32, signed
   * - template pixel
     - unsigned integer
     - 8
   * - template gradient ``gx, gy``
     - Q9.3, intensity per pixel of the entry's level
     - 12, signed
   * - sample position
     - Q11.29, pixels of the current level
     - 40, signed
   * - bilinear weight
     - 8 fraction bits
     - 8 (9 for ``256 - f``)
   * - warped intensity ``I4``
     - Q8.4
     - 12, unsigned
   * - error ``e``
     - Q9.4
     - 13, signed
   * - steepest-descent sums
     - raw LSB 2^-7 (times pixels for the four matrix terms)
     - 40 per lane, signed
   * - convergence thresholds
     - ``thr_a`` as Q3.29, ``thr_t`` as Q8.24
     - 32, unsigned

Window coordinates put pixel (0, 0) at the first pixel of the window packet,
with x to the right and y down. The warp maps a template coordinate ``(u, v)``
to ``x = a*u + b*v + tx`` and ``y = c*u + d*v + ty``.

Pyramid
~~~~~~~

A pixel of level ``l+1`` is the rounded mean of a 2x2 block of level ``l``::

    P[l+1](x, y) = (P[l](2x, 2y) + P[l](2x+1, 2y) + P[l](2x, 2y+1) + P[l](2x+1, 2y+1) + 2) >> 2

Template coordinates
~~~~~~~~~~~~~~~~~~~~

Entry ``k`` of row ``r`` of the level-``l`` template has the centred
coordinates ``u = k - T_l/2`` and ``v = r - T_l/2`` (-16 to 15 at level 0, -8
to 7 at level 1, -4 to 3 at level 2). The pose is kept in level-0 pixels. At
level ``l`` the template point ``(u, v)`` of that level is sampled at::

    X = a*u + b*v + ((tx << 5) >>> l)        (Q11.29, level-l pixels)
    Y = c*u + d*v + ((ty << 5) >>> l)

The products are exact (``a*u`` is the raw ``a`` times the integer ``u``).
The level-``l`` warp leaves out the half-pixel offset of ``(2^l - 1)/2``
between pyramid levels. For a template built by the same pyramid rule this
cancels, and it leaves a small bias at the coarse levels only when the pose
has scale or rotation (about 0.15 pixel at level 2 for 10% scale), none at
level 0. A
lane forms the first position of each row from its lane constants by shift and
add, and then steps by ``(a, c)`` along the row, which gives the same values.

Bilinear sample
~~~~~~~~~~~~~~~

::

    xi = X >>> 29            fx = X[28:21]
    yi = Y >>> 29            fy = Y[28:21]

The sample is inside level ``l`` when ``0 <= xi <= W_l - 2`` and
``0 <= yi <= W_l - 2``, so that its whole 2x2 neighbourhood lies in the level.
A sample outside is dropped: it adds nothing to the six sums, its SRAM reads
are not issued, and the lane's dropped count goes up by one. Inside::

    top = p00 * (256 - fx) + p01 * fx          p00 = P[l](xi, yi),   p01 = P[l](xi+1, yi)
    bot = p10 * (256 - fx) + p11 * fx          p10 = P[l](xi, yi+1), p11 = P[l](xi+1, yi+1)
    S   = top * (256 - fy) + bot * fy          (24 bits)
    I4  = (S + 2048) >> 12                     (Q8.4, at most 4080)
    e   = I4 - (T << 4)                        (Q9.4)

Steepest-descent sums
~~~~~~~~~~~~~~~~~~~~~

For each sample that is inside, with the template entry's ``T``, ``gx`` and
``gy``::

    ex = gx * e            ey = gy * e         (25 bits, LSB 2^-7)
    s0 += ex * u           s1 += ex * v
    s2 += ey * u           s3 += ey * v
    s4 += ex               s5 += ey

The six accumulators are 40 bits wide in each lane. Their magnitude is below
2^37 over a whole level-0 iteration, so they never wrap. The update unit adds
the lanes' sums into 41-bit values ``b0`` to ``b5``.

Parameter update
~~~~~~~~~~~~~~~~

The parameter vector at level ``l`` is ``(a, b, c, d, tx_l, ty_l)``, with the
translation in pixels of level ``l``. The host computes the Hessian of level
``l`` from the real-valued steepest-descent rows ``[gx*u, gx*v, gy*u, gy*v,
gx, gy]`` (gradients per level-``l`` pixel, ``u`` and ``v`` in level-``l``
pixels) and writes its inverse ``H`` as 21 words: the upper triangle, row by
row (``H00, H01 .. H05, H11 .. H15, .. H55``). ``H`` is symmetric, so
``Hjk = Hkj``.

::

    Sj  = sum over k of Hjk * bk                       (76 bits, LSB 2^-47)
    da  = sat32(S0 >>> 18)      db = sat32(S1 >>> 18)   (Q3.29)
    dc  = sat32(S2 >>> 18)      dd = sat32(S3 >>> 18)
    dtx = sat32(S4 >>> (23 - l))                        (Q8.24, level-0 pixels)
    dty = sat32(S5 >>> (23 - l))

The iteration has converged when every one of ``|da|, |db|, |dc|, |dd|`` is
below ``thr_a`` and both ``|dtx|, |dty|`` are below ``thr_t``, all compared as
unsigned 33-bit magnitudes with a strict less-than. A threshold of 0 therefore
never converges.

The warp is then composed with the first-order inverse of the increment,
``W(p) = W(p) o W(dp)^-1``, whether or not it converged::

    AD11 = (a*da + b*dc) >>> 29      AD12 = (a*db + b*dd) >>> 29
    AD21 = (c*da + d*dc) >>> 29      AD22 = (c*db + d*dd) >>> 29
    Ad1  = (a*dtx + b*dty) >>> 29    Ad2  = (c*dtx + d*dty) >>> 29

    a' = sat32(a - AD11)   b' = sat32(b - AD12)
    c' = sat32(c - AD21)   d' = sat32(d - AD22)
    tx' = sat32(tx - Ad1)  ty' = sat32(ty - Ad2)

Each sum of two products is formed at full width before the shift.

Level sequence
~~~~~~~~~~~~~~

LK runs at level 2, then 1, then 0. At each level it iterates until an
iteration converges or the level's iteration limit is reached. A limit of 0
skips the level.

An iteration converges only if it passes the convergence test and used at
least a quarter of its level's template samples (``MIN_USED``: 16 at level 2,
64 at level 1 and 256 at level 0, summed over the lanes). Every sum is a sum
over the samples used while the inverse Hessian is the whole template's, so
an iteration that used a share ``s`` of its samples computes an increment
near ``s`` times the true one. A pose that has left the window drops every
sample and gives an increment of exactly 0, which would pass any non-zero
threshold. An iteration that passes the test with fewer than ``MIN_USED``
samples therefore ends the run: its pose update still applies, it counts as
an iteration of its level, and no further iteration or level runs. An
iteration that fails the test goes on as usual, whatever it used. The record
counts the iterations run at each level and the samples dropped over the
whole run, in every lane.

Word 0 of the record tells how the run ended, by three bits that the last
iteration run sets:

.. list-table::
   :header-rows: 1

   * - bit
     - set when the last iteration run
   * - CONVERGED
     - passed the convergence test with at least ``MIN_USED`` samples
   * - FEW_SAMPLES
     - passed the test with fewer than ``MIN_USED`` samples
   * - ITER_LIMIT
     - failed the test and was the last iteration that its level's limit
       allows

The three bits exclude each other, and all three are 0 when no iteration
runs. Each is a register set when the update of an iteration ends, like
CONVERGED, and none is derived when the record starts. A run that ends on
too few samples on the last iteration that its limit allows shows
FEW_SAMPLES, not ITER_LIMIT, because that iteration passed the test. With a
threshold of 0 no iteration passes the
test, so every run that iterates ends on ITER_LIMIT, a lost target too. The
dropped-sample count tells the two apart, since a lost target drops every
sample of the iterations it runs.

NCC search
~~~~~~~~~~

The search runs at level 2 before LK. Its template is the 8x8 level-2
template pixels ``T(u, v)``, ``u, v`` from -4 to 3, warped by the predicted
pose and sampled at the nearest pixel::

    xn = (X + 2^28) >>> 29       yn = (Y + 2^28) >>> 29     (X, Y as above at level 2)

A candidate offset ``(dx, dy)``, each from -8 to +8, reads ``I = P[2](xn + dx,
yn + dy)`` for all 64 template points and forms::

    SI  = sum I         SII = sum I*I        SIT = sum I*T       ST = sum T
    num = 64*SIT - SI*ST                      (signed, |num| <= 66,585,600)
    var = 64*SII - SI*SI                      (unsigned, <= 66,585,600)

A candidate is valid when all 64 of its points lie inside level 2 (0 to 23 in
both axes) and ``var > 0``. Candidates are compared in raster order of offsets,
``dy`` from -8 to +8 and, within each ``dy``, ``dx`` from -8 to +8. A valid
candidate replaces the best when there is no valid best yet, or when::

    num * |num| * var_best  >  num_best * |num_best| * var

This orders candidates by ``num / sqrt(var)``, the NCC with the constant
template variance left out, with no divider. A tie keeps the earlier
candidate. Only negative correlations still give a valid best (the least
negative). With no valid candidate the record's NCC-valid bit is 0, its
offset, numerator and variance are 0, and LK starts from the predicted pose.
With a valid best, LK starts from the predicted pose moved by the peak, in
level-0 pixels::

    tx0 = sat32(tx + (dx << 26))      ty0 = sat32(ty + (dy << 26))

Memories and bank map
---------------------

Every memory is RM_IHPSG13_1P_512x64_c2_bm_bist behind ``vtt_sram``. Each lane
has four window banks and one template bank. The BIST pins are tied off,
``A_DLY`` is tied to 1 and the bit mask is all ones. ``A_MEN`` is forced low
while ``scan_en`` is high, and the memory clock is gated off in shift.

Window banks
~~~~~~~~~~~~

A level-``l`` row of ``W_l`` pixels has ``W_l / 8`` words of eight pixels
(12, 6 and 3). Pixel ``x`` of a word is byte ``x mod 8`` (bits ``8*(x mod 8)+7``
down to ``8*(x mod 8)``). Word ``w`` of row ``y`` goes to bank
``(y mod 2)*2 + (w mod 2)`` at address::

    level 0:         (y >> 1) * 6 + (w >> 1)           0 to 287
    level 1:   288 + (y >> 1) * 3 + (w >> 1)           288 to 359
    level 2:   360 + (y >> 1) * 2 + (w >> 1)           360 to 383

Every lane holds its own copy of all three levels, written in the same cycle.
The pyramid builder writes each word into the same bank and address of every
lane.

A bilinear sample needs word ``wa = xi >> 3`` of rows ``yi`` and ``yi + 1``,
from the banks ``(row mod 2)*2 + (wa mod 2)``. It needs word ``wa + 1`` of both
rows, from the other two banks, only when ``xi mod 8 = 7``, because pixel
``xi + 1`` is then byte 0 of the next word. That word always exists, since
``xi <= W_l - 2``. Placed in x order the two words of a row hold pixels ``xi``
and ``xi + 1`` at byte offsets ``xi mod 8`` and ``xi mod 8 + 1`` of the 16-byte
pair. The word of a bank that the sample does not need is not read, and no
address past the row's last word is formed.

A lane reads a needed word unless the bank's capture flops hold it already.
For each window bank the lane keeps the address of its last read of that
bank (the A1 address register, which loads only with a read) and a held bit,
which the read sets. A needed word whose address equals that address while
the held bit is set is not read, and the sample takes it from the capture
flops. The held bits are cleared in every cycle in which the lane is not
busy. That single term covers window loads, NCC reads, aborts, level changes
and resets, because no write and no read from outside reaches a lane's banks
while the lane is busy (an RTL assertion checks this). The held bits run on
the lane clock ahead of its datapath gate, so that the clear still takes
effect after ``busy`` falls. In the level-0 window of the workload run this
leaves about 1,110 window reads a lane where release 1.2 made 12,288.

Each bank's capture flops, the four window banks' and the template bank's,
have a clock gate on the lane clock. Its enable is a flop that holds, from
the cycle before, the bank's SRAM enable with write low, so the flops take
``A_DOUT`` only in the cycle after a read by the lane or by the NCC search,
and keep that word until the bank's next read. Nothing stands between
``A_DOUT`` and the capture flops. The template word is read once for two
samples, and the odd sample takes it from the held capture flops.

Release 1.2's template reads took the odd sample's word from ``A_DOUT`` a
cycle after the read, so they relied on ``A_DOUT`` holding while the macro
is not read. The kit's datasheet of RM_IHPSG13_1P_512x64_c2_bm_bist shows
this in its Timing Diagrams (``A_DOUT`` keeps its word through a NO
OPERATION cycle and a plain write does not drive it) and its Operation
Tables (``A_MEN`` low is No Operation). The kit's Verilog model drives
``A_DOUT`` from one output register that loads only for a read or a
write-through. The Liberty views do not describe the hold: ``A_DOUT`` has one
rising-edge arc from ``A_CLK`` with no condition, which is safe for timing.
With the capture gates no function depends on the hold any more.

An assertion in ``vtt_lk_lane`` checks every use of a word whose read was
skipped. For each window bank it keeps the last access at the SRAM pins, a
read or a write by anyone with its address, and the word captured after the
last read. When a sample uses a bank's word and the lane made no read of that
bank for it, the last access in the sample's A1 cycle must be a read of the
sample's own address for that bank, and the capture flops must hold the word
of that read. It fails on a copy whose held bits are never cleared (meet,
edges and tracking runs), on a write forced while the lane is busy and on a
held compare cut to eight address bits.

Template banks
~~~~~~~~~~~~~~

The template rows of each level are shared out among the lanes in contiguous
runs of raster order: lane ``i`` takes rows ``floor(i*T_l/LANES)`` to
``floor((i+1)*T_l/LANES) - 1``. With two lanes, lane 0 has rows 0 to 15 of
level 0 and lane 1 rows 16 to 31. Entries are 32 bits, two to a word (the even
entry in bits 31:0)::

    entry = { gy[11:0], gx[11:0], T[7:0] }       (bits 31:20, 19:8, 7:0)

Within a lane, level 0 starts at address 0, level 1 at 256 and level 2 at
320, and each level's share is packed in raster order.

Write scheduling
~~~~~~~~~~~~~~~~

A level-0 word is written two cycles after its beat is accepted, in the
cycle after the beat reaches the pyramid builder. Level-1 and
level-2 words are formed from row buffers of horizontal pair sums (48 and 24
sums of 9 bits) and wait in a short queue of side writes. The queue's head is
written in any cycle in which its bank takes no level-0 word. Level-0 words of
one row alternate between the two banks of its parity, so the head waits at
most one cycle, and the queue drains faster than a continuous stream fills it.
The stream is never stalled. An assertion in the RTL fails if the queue
overflows.

Pipelines and cycle budgets
---------------------------

LK lane
~~~~~~~

One sample a cycle. The stages, from the first address:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A0
     - position step, bounds test, bank addresses, template address
   * - A1
     - address and enable registers beside the macros (SRAM clocks the address)
   * - M
     - SRAM access, clock to output 6.4 to 6.6 ns at the slow corner
   * - C
     - read data captured in flops along the macro's pin edge
   * - B0
     - byte select into the interpolators
   * - B1, B2
     - horizontal then vertical bilinear products
   * - E
     - ``I4`` and the error, gradient-error products ``ex``, ``ey``
   * - P
     - coordinate products ``ex*u .. ey*v``
   * - S
     - 40-bit accumulate, one cycle

The template word is read in step with the window, so ``T``, ``gx``, ``gy``,
``u`` and ``v`` travel down the pipeline beside the sample. A lane takes
``R`` rows of ``T_l`` samples, so with two lanes a level-0 iteration issues
512 addresses in 512 cycles.

Update turnaround
~~~~~~~~~~~~~~~~~

After the last sample address of an iteration:

.. list-table::
   :header-rows: 1

   * - step
     - cycles (plan)
   * - drain the lane pipeline
     - 10
   * - add the lanes' sums
     - 1
   * - 36 products ``Hjk * bk`` on the shared multiplier, accumulated per row
     - 36 + 3
   * - shifts, saturation, convergence test
     - 2
   * - 8 products ``A*D`` and 4 products ``A*d`` (they wait for ``dp``)
     - 12 + 3
   * - new pose, lanes' start positions by shift and add, first address
     - 4
   * - total
     - about 71

The multiplier is 41 x 32 bits signed with three pipeline stages and one
product a cycle. The requirement is at most 96 cycles, so a level-0 iteration
takes at most ``1024 / LANES + 96`` cycles (608 with two lanes).

NCC
~~~

The four correlator columns score four adjacent ``dx`` offsets in one pass of
64 template points, one point a cycle. A pass reads the two banks of one row
parity of lane 0, which hold the four pixels in at most two words. Passes run
for ``dy`` from -8 to 8 and for first offsets ``dx`` of -8, -4, 0, 4 and 8, so
85 passes. In the last pass of each row the columns for ``dx`` of 9, 10 and 11
are masked. A point outside level 2 issues no read and marks its column's
candidate invalid. The peak picker compares each pass's four candidates in
order with its own sequential multiplier while the next pass runs. It takes
17 cycles a candidate and one to start, so a pass of four candidates inside
level 2 holds the sums for 69 cycles, five more than a pass's 64 reads. The
search therefore takes at most 5,886 cycles from start to done, when all 289
candidates lie inside level 2, and 5,449 when none does. The NCC unit bench
measures both bounds (``make unit-ncc``).

Sequencer
~~~~~~~~~

The sequencer's states are idle, template load, window load, NCC, LK and
result. ``busy`` is high from the accepted start command to the last record
word's handshake.

Clocks
------

``clk_core`` runs at 133.3 MHz (7.5 ns) in release 3.0. Releases up to 2.0
ran at 120 MHz (8.333 ns). The period is set once, in design.json, and the
constraints, the testbench and the power window take it from there (timing
constraints, Clocks and modes). ``clk_cfg`` is ``clk_core`` divided by 2 at
chip level (15 ns), with its rising edge up to 0.5 ns after the matching
``clk_core`` edge. Paths between the domains are timed as synchronous, with
``clk_cfg`` given a source latency of 0 to 0.5 ns so that both directions are
timed across that window.

One group of paths has two ``clk_core`` cycles: the pose registers of the
register unit into the NCC search's position registers. The pose holds
still through a search, because configuration writes are refused while the
core is busy, and an RTL assertion checks it (timing constraints,
Exceptions).

Timing alone does not carry events, because ``clk_cfg`` samples only every
second ``clk_core`` edge:

* A core event for the cfg side (record done, packet error) is a pulse held
  exactly two ``clk_core`` cycles, which always spans one ``clk_cfg`` edge.
* A cfg command for the core (start, template load, abort) is a toggle. The
  core compares it with its own copy and acts once on a difference.
* Configuration values are levels, written only while the core is idle.

SRAM clocks ahead
~~~~~~~~~~~~~~~~~

At 7.5 ns an SRAM read leaves almost no time for wire. The macro's
clock-to-output is 6.74 to 6.99 ns at the slow corner with the late derate,
and the capture flop's setup (about 0.32 ns) and the 0.25 ns uncertainty come
on top. We therefore clock each SRAM ahead of its 64 capture flops. The
paths into the SRAM pins (addresses, write data and enables) give up that
time. They had over 1.3 ns to spare at 7.5 ns.

The SRAM clocks are moved in the layout, and the SDC sets no clock latency for
them. After the tree is built and before timing repair, the clock script
(``flow/sram_clock.tcl``) moves each SRAM's own clock gate from its leaf net
to an earlier net of its branch, one tree level at a time (in pairs where the
levels invert), until the read into its capture flops has 0.2 ns of slack at
the slow corner on the placement estimate. No SRAM clock may come more than
0.32 ns before the latest register clock, because routing adds up to 0.23 ns
to the latest register clock (run R17), and a lead of 0.45 ns would then leave
0.68 ns of skew against the 0.6 ns limit. A driver weaker than ``sg13g2_buf_8``
on the chosen net is raised to it, because it now also drives the wire to the
gate, and tree buffers left without a load are removed.

The read data nets, from ``A_DOUT`` to the capture flop, are kept from
repair (dont_touch), since repair had put one or two size 1 buffers on them.
The SRAM clock leads of the layout are given in the integration notes (Clocks),
and the read slacks in run R18.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted low, asynchronously, and each
has its own two-stage synchronizer in its own domain. Flops whose outputs
cross into the other domain take their reset synchronously from their own
domain's synchronized reset, so that they change only on a clock edge.
The two core events that cross to ``clk_cfg``, DONE and PKT_ERR, are held
for two ``clk_core`` cycles so that one ``clk_cfg`` edge sees each. Their
flops have no reset, so that an event that has begun keeps its second cycle
through a core reset, and none begins in reset, where the result output and
the sequencer are idle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - core to idle, template-valid cleared, record counter cleared,
       ``pix_tready`` and ``res_tvalid`` low. Registers keep their values.
   * - ``rst_cfg_n``
     - 8 ``clk_core`` cycles (4 ``clk_cfg``)
     - registers to reset values, AXI4-Lite ready signals low. The core
       aborts the run (a record already begun is finished) and drops the rest
       of a packet up to ``pix_tlast``.
   * - both
     - 8 ``clk_core`` cycles
     - everything to its reset state

The minimum length covers the two-stage synchronizers of both domains and the
one-cycle command resynchronization below.

Command resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone must never create a command. While either domain
is in reset, and in the first core cycle after both are out of it, the core
copies the cfg toggles into its own copies with commands suppressed. Only
then does it compare them. The cfg side sees a core-ready bit, which is low
until that copy is done, and answers command writes with SLVERR while it is
low.

Packet checks after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset does not reach the DMA, which may still hold the rest of a
window packet. Every packet is therefore checked for its exact length (1,152
beats for a window, 672 for a template). A packet whose ``pix_tlast`` comes
early, or that runs past its length, is discarded through its ``pix_tlast``:
a bad template leaves template-valid clear, a bad window leaves the run
waiting for the next window packet, and either sets the packet-error
interrupt. A rest that has exactly the expected length cannot be told from a
new packet. The integration notes require the host to reset the DMA's stream
whenever it resets the core.

Power
-----

Release 2.0 keeps release 1.2's function at every port in every functional
cycle and cuts the power of the level-0 workload. In release 1.2 only the
lanes, the NCC search and the SRAMs had clock gates, and most registers held
through a feedback multiplexer, clocked in every cycle.

Release 3.0 keeps release 2.0's gates and the lanes' read rule unchanged. At
7.5 ns it makes the same SRAM reads in the level-0 window as release 2.0's
RTL (commit 2fb612b) makes at 8.333 ns, bank by bank
(``make sram-enables``). The ten SRAMs read 5,300 times in the workload run
and 16,948 times in the steep-pose run, and each lane's template bank 1,536
times in both.

Clock gates
~~~~~~~~~~~

Every unit clocks each register group only in the cycles in which the group
may load. A gate is a ``vtt_clock_gate`` (the kit's ``sg13g2_slgcp_1``) on
the unit's group clock, with its test enable on ``scan_en``, so that every
gate is open in shift and its registers pulse with their group. The enable
of a gate is the condition outside which its registers held in release 1.2.
Where a register loads exactly when its gate opens, its load condition is
gone from the RTL and synthesis builds no feedback multiplexer for it. A
register with a narrower condition keeps it below the gate. Names, reset
values and resets are unchanged, and the SRAM clocks and group gates stay as
they were.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flops below them
     - enables
   * - register unit
     - 287
     - 2,296
     - each byte lane of ITER_LIMIT, THRESH_A, THRESH_T, POSE and the 63 HINV
       words, on its write decode with the byte strobe, or the cfg reset
   * - AXI4-Lite slave
     - 3
     - 79
     - write taken, request taken, read
   * - pyramid
     - 9
     - 993
     - beat accepted, odd row, level-1 word, part sums, queue entries
   * - pixel input
     - 3
     - 193
     - packet step, window beat, template beat
   * - result output
     - 1
     - 36
     - word load
   * - sequencer
     - 2
     - 67
     - record fields (state IDLE, update start and done), record end
   * - NCC search
     - 47
     - 1,625
     - 32 template beats, template sum, start, row, position, address
       parities, accumulate, hold, and seven in the peak picker
   * - update unit
     - 4
     - 468
     - control, sums, increments, pose
   * - each lane
     - 9
     - 356
     - four window and one template capture gate (a read in the cycle
       before), four read-address gates (a read); see Window banks

We gate the register unit by byte lane because four byte gates (4 x 30.8
um2) cost less than the 32 byte multiplexers that a word gate would keep.
The configuration registers reset through their loads, so their gates open
in every cycle of the cfg reset. The gate enables of the configuration
registers read ``core_busy`` and ``cmd_seen`` from the core, as the loads did,
and that crossing is timed as before. The sequencer's record fields open on
state IDLE in place of the start command, which is decoded from the cfg
side's toggles, because a start is taken only in IDLE.

Registers that load in every cycle, or on a condition too deep for an enable
(the NCC peak's 78-bit compare), stay on the group clock or keep their
condition. The update unit's position and multiplier pipeline (375 flops)
load in every cycle in the RTL and are not gated. The interrupt registers,
``irq_enable``, ``cmd_toggle`` and ``cfg_ready`` have too few flops for a gate.

Each gating step is clock gating alone. ``make equiv-gating`` proves the RTL
equal to release 1.2's, register by register, with the gates read as
enables and ``scan_en`` and ``scan_mode`` at 0. In the RTL a gate opened by
``scan_en`` lets its registers load in shift where release 1.2's held them,
so release 2.0's lockstep comparison with release 1.2 compared the data
buses ``cfg_rdata`` and ``res_tdata`` in functional mode alone. Release 3.0
is compared with release 2.0, whose gates open alike, on every output in
every cycle (testbench notes, Lockstep comparison). In a netlist every flop
holds scan data in shift, and the bench resets both domains after a scan
test.

The lanes' read rule (Window banks) changes the SRAMs' pins, so it is not
clock gating alone and the proof does not cover it. The lockstep comparison
and the held-word assertion do.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 133.3 MHz, ``clk_cfg`` 66.7 MHz
   * - shift
     - 1
     - 1
     - ``clk_core`` 100 MHz only
   * - capture
     - 1
     - timed as an input
     - ``clk_core`` 25 MHz only

With ``scan_mode`` high the cfg tree is fed from ``clk_core`` through
``vtt_clock_mux``, and the reset synchronizers are bypassed so that the reset
ports act directly.

Shift groups
~~~~~~~~~~~~

``vtt_scan_groups`` holds a one-hot ring of four non-scan flops on the
ungated ``clk_core``. The ring holds while ``scan_en`` is low and rotates while
it is high. Each domain has four group clock gates at the root of its tree,
and the enable of group gate ``g`` is ``(not scan_en) or ring[g]``. In shift
each group therefore pulses on every fourth edge (25 MHz), and a quarter of
the flops switch on any edge. In func and capture every group gate is open.
Functional clock gates hang below the group gates, with their test enable on
``scan_en``. Timing treats the group gates as ordinary clock gates on
``clk_core``, with no generated clocks.

Scan chains
~~~~~~~~~~~

There are 16 chains, four in each group, with lengths within 2% of each other.
After global placement the scan step gives each gated subtree, whole, to a
group, so that the groups are equal and each spans the die, and then stitches
four chains a group by location. A chain that crosses from one domain to the
other does so through a lockup latch. Reset synchronizer stages and the ring
are not scanned. The ports stand in the RTL with ``scan_out`` tied low.

The SRAM clock gates hang from the root ``clk_core`` ahead of the group gates,
not from a lane's group clock. The equivalence proof cannot take a group gate
with a macro clock below it for an enable, so with an SRAM below a group gate
no flop could move onto or off that gate. With the SRAMs on the root, every
subtree and flop is free to move, and each group spans the die from west to
east and south to north. The SRAM gates are shut in shift, so shift is not
changed by this.

Floorplan
---------

The outline is a rectangle at 1.6:1, long side east-west, sized for 52%
starting utilization. Utilization is the standard-cell area over the core
area less the macro footprints, taken on the netlist that enters placement,
with its scan flops and tie cells. Release 1.0's netlist had 1.12 mm2 of
cells with its scan flops and ties, which gave a core of 2,418.72 x 1,512.00
um. Release 2.0's clock gates remove most enable multiplexers, and its
netlist enters placement with 1.00 mm2 of cells (synthesis buffers removed),
so its outline is made anew at its RTL freeze: a core of 2,339.04 x 1,462.86
um (51.94% by ``make check-floorplan``) in a die of 2,359.20 x 1,485.54 um.
Release 2.0 is not a drop-in for release 1.2's footprint. Release 3.0 is a
drop-in for release 2.0's: it keeps the die, the pins and their order and
the supply taps (RTL freeze), and the floorplan below.

* Lane 0's five banks stand in a column at the west edge (x 14.72 to
  799.20 um) and lane 1's at the east edge (x 1,562.40 to 2,346.88 um), both
  pushed to the south. Each column's spine-side edge lies on an edge of the
  router's 7.2 um gcells, since a gcell that an SRAM edge cuts keeps only
  about half its vertical tracks (run R16), so the columns stand 4.64 um and
  2.24 um off the core's edges, and those strips are hard placement
  blockages. From the south, each column is the template bank
  with its pins facing down into the south channel, then window banks 0 and
  1 facing each other across a channel, then window banks 2 and 3 the same.
  Banks that stand back to back are 5.22 um apart, which the kit's N-well
  spacing needs (run R11).
* The pins of two banks leave a channel only through its mouth on Metal1,
  Metal3 and Metal5, since the banks' Metal4 is taken, so the channel
  between window banks 0 and 1 is 100 um (run R06) and the one between
  window banks 2 and 3, the busiest, is 130 um. The south channel holds one
  bank's pins and is 85 um. Release 1.0 had 100, 115 and 100 um; on release
  2.0's narrower outline the 115 um channel left 13 tracks of global routing
  over at lane 0's mouth, against 7 with these widths (run R16). Each channel
  holds the rows of capture flops in front of the bank pins, and a soft
  blockage over its middle keeps other logic out.
* The spine between the columns is 763.20 um wide and runs from the south
  edge of the core to the tops of the columns. Above them a north strip
  171.5 um high spans the core. The units are not fenced, and the placer
  puts them by their wiring.
* ``make check-floorplan`` measures the cell area over the free area of each
  region on the placed database, against a limit of 75% that leaves room for
  the clock tree, hold buffers and repair. The placed database already holds
  the scan enable tree, which timing repair added after placement before
  release 2.0. On the layout of run R16 (placed utilization 56.7%):

  .. list-table::
     :header-rows: 1

     * - region
       - free area (um2)
       - cells
     * - spine
       - 985,535
       - 73.6%
     * - north strip
       - 401,239
       - 73.4%
     * - south channels, west and east
       - 67,418 each
       - 10.3%, 10.2%
     * - channels 0-1, west and east
       - 79,625 each
       - 17.3%, 16.7%
     * - channels 2-3, west and east
       - 103,347 each
       - 14.2%, 13.2%

* ``pix_`` pins are on the west edge, routed east over lane 0's banks on
  Metal5. ``cfg_``, ``res_`` and ``irq`` are on the north edge over the spine,
  ``scan_`` on the south edge, clocks and resets within 100 um of the
  southwest corner.
* Signals route on Metal1 to Metal5. The power grid is Metal1 followpins,
  Metal5 horizontal straps and TopMetal1 vertical straps (10 um at a pitch of
  75.6 um), with Metal5 straps over every SRAM to reach its Metal4 supply
  pins. The Metal5 straps are 2.4 um wide at a pitch of 52.92 um (14 rows),
  and each one lies on a rail of its own net. The first VDD strap is on the
  lowest VDD rail of the core, and each VSS strap is 26.46 um (7 rows) above
  a VDD strap. Over the spine and the north strip every TopMetal1 strap is
  tied to its neighbours of the same net by Metal5 (release 1.0's 50.4 um
  pitch left out every VDD strap there, and release 1.1 joined them with
  Metal5 links after routing). The channels beside the SRAMs have no Metal5
  straps, so Metal5 there is left to the nets that leave the channel mouths.
  Nothing is drawn on TopMetal2. Supply enters at five TopMetal1 taps per
  rail, three on the north edge and two on the south.
* ``scan_en`` reaches every scan flop and functional clock gate through a
  buffer tree that the flow builds by location after global placement and
  holds dont_touch (``flow/scan_en_tree.tcl``): four levels of buffers (each
  leaf drives eight scan enables) to about 9,100 loads, and a short branch of
  its own to the eleven logic loads (the group gates' enables, the SRAM
  enables and the ring), about 1,300 buffers in all. Timing repair had strung
  about 4,000 buffers on the net. ``make check-scan-en`` holds the tree to the
  gap that the integration notes state.
* 83 spare clusters stand at a grid in the spine, the north strip and the
  channels' middles, every register within 120 um of one (111.0 um at most
  on release 3.1's record layout): 721 cells, 1.07% of the cells, 9,712.5
  um2 (``make check-spares``). Each
  holds a tie-low, a tie-high as a constant-1 source, a flop without scan,
  a mux, NAND, NOR and two inverters, and in the spine and north strip an
  XOR. Inputs are tied and outputs open; the flop's clock is tied, so it is
  no sink of the tree and on no chain.
* The SRAMs' tied pins (bit mask, BIST port, ``A_DLY``) take tie cells in
  front of the pins, one for the pins of one value within 24 um along the
  edge: 2,070 pins on 510 tie cells.
* The rail stacks of a TopMetal1 strap within 40 um of a column's spine-side
  edge are left out, since the channel mouths' nets pass there.

Clock tree
~~~~~~~~~~

The chip's clock spine reaches only the southwest corner. The plan is a
placed trunk on Metal5 and Metal4 with a non-default rule, buffered about
every 800 um, from the southwest corner along the south channel to the spine
centre (0.8 ns), then the mux and two gate levels (0.7 ns), then the tree
(1.2 ns): 2.7 ns with derate against the 3.0 ns limit. Skew is planned at 0.4
ns over all sinks of both domains, SRAM clock pins included, against 0.6 ns.

In release 3.0 the tree is built from cells of size 4 and up (buffers and
inverters of sizes 4, 8 and 16), because size 1 and 2 cells on the cfg
branch's long leaf wires came out later routed than estimated (see run R17).
The clock script then moves the SRAM clock gates up their branches (Clocks,
SRAM clocks ahead), so that each SRAM clock pin comes ahead of its capture
flops while the skew over every sink, SRAM clock pins included, stays within
the 0.6 ns limit.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - plan
   * - ``clk_core`` period, func
     - 7.5 ns (8.333 ns up to release 2.0)
     - SRAM read to capture with derate and uncertainty near the period,
       met with each SRAM clock ahead of its capture flops (Clocks)
   * - setup, hold uncertainty
     - 0.25, 0.05 ns in every mode
     - in every mode's SDC
   * - clock insertion delay, slow corner
     - 3.0 ns
     - 2.7 ns with derate
   * - clock skew
     - 0.6 ns
     - 0.4 ns
   * - hold buffers
     - 8% of cell area
     - 5%. SRAM input hold binds at the slow corner (``A_DIN`` about 0.99 ns)
   * - static IR drop per rail
     - 2% at 1.25x power
     - 1.6% at 1x power, both lanes at level 0 and shift with random data
   * - chain lengths
     - within 2%
     - equal by construction
   * - placed instances
     - about 32,000 (an estimate)
     - 66,160 at LANES = 2 and 79,201 at LANES = 3, counted after placement
       and repair without fill, taps or buffers (run R04). No accepted LANES
       comes near the estimate, since the rest of the block alone places
       about 40,000. LANES = 2 is the nearer and is chosen.

RTL freeze
----------

The RTL is frozen at commit 7ec19ea, which hangs the lanes' SRAM clock gates
from the root clock so that every scan group spans the die. From there on an
RTL change needs a reason from a report, a review or a failing test, given in
its commit message. The freeze fixes these values, and the floorplan scripts
hold them as numbers:

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - ``vtt_pkg::LANES``
     - 2
   * - die
     - 0, 0 to 2,438.88, 1,534.68 um (1.6:1 core)
   * - core
     - 10.08, 11.34 to 2,428.80, 1,523.34 um (2,418.72 x 1,512.00 um)
   * - starting utilization on the frozen netlist
     - 52.0% (1.12 mm2 of cells with scan flops and ties, 1.50 mm2 of SRAM)
   * - ``VDD`` taps, north edge (x of centre)
     - 439.48, 1,195.48, 2,027.08 um
   * - ``VDD`` taps, south edge
     - 590.68, 1,800.28 um
   * - ``VSS`` taps, north edge
     - 401.68, 1,233.28, 2,064.88 um
   * - ``VSS`` taps, south edge
     - 628.48, 1,838.08 um

Each tap is 10 um wide (the TopMetal1 strap) and 5 um deep, on the die edge,
and lies on the end of one of its rail's straps, near a sixth, a half and
five sixths of the width in the north and a quarter and three quarters in the
south. ``make check-taps`` holds the routed layout to these positions.

Changes after freeze:

* The minimum of used samples for convergence (Level sequence, design
  review row S5), in the sequencer. It adds a compare of the summed dropped
  count against a constant per level and changes no port.
* Release 1.1: the ending bits FEW_SAMPLES and ITER_LIMIT of record word 0
  (Level sequence, design review case E5), and the ID register reads
  0x5654_0002. The sequencer gains two registers beside ``converged``, and
  no port changes. Release 1.0's sources stay as they are, and the change is
  made as patches on a copy of them.
* Release 1.2: IRQ_STATUS bit 2 NOT_CONVERGED with its enable in IRQ_ENABLE
  bit 2, set with DONE when the record sent has CONVERGED at 0 (interface
  specification, Registers), and the ID register reads 0x5654_0003. The
  register unit takes the sent record's CONVERGED bit as a new input, and no
  port changes. The change is a second set of patches on release 1.1's copy,
  laid out in metal only on release 1.1's spare cells.
* Release 2.0: the main line holds release 1.2's sources, and release 2.0
  changes them for power (Power). Each unit that gains a clock gate takes
  ``scan_en`` as a new input, and the top's ports do not change.

Release 2.0 freezes its RTL anew, with an outline and taps of its own, at the
commit that holds the clock gates and the lanes' read rule together with
the values below (the README names it). The floorplan and tap scripts hold
them as numbers, ``make check-taps`` holds the routed layout to the taps, and
sign-off holds the die to its area.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - ``vtt_pkg::LANES``
     - 2
   * - die
     - 0, 0 to 2,359.20, 1,485.54 um (3,504,686 um2)
   * - core
     - 10.08, 11.34 to 2,349.12, 1,474.20 um (2,339.04 x 1,462.86 um, 1.60:1)
   * - starting utilization on the frozen netlist
     - 51.94% (1.00 mm2 of cells with scan flops and ties, 1.50 mm2 of SRAM)
   * - ``VDD`` taps, north edge (x of centre)
     - 363.88, 1,195.48, 1,951.48 um
   * - ``VDD`` taps, south edge
     - 590.68, 1,800.28 um
   * - ``VSS`` taps, north edge
     - 401.68, 1,157.68, 1,989.28 um
   * - ``VSS`` taps, south edge
     - 552.88, 1,762.48 um

The taps keep release 1.0's rule: each is the end of its rail's TopMetal1
strap nearest a sixth, a half and five sixths of the die's width on the north
edge and a quarter and three quarters on the south.

Release 3.0 keeps release 2.0's ``LANES``, die, core and taps. Its footprint
is release 2.0's final layout: sign-off holds the pins, their order and the
outline to release 2.0's final DEF, ``make check-taps`` holds the taps, and
sign-off holds the die to the same area. ``make releases`` rebuilds release
2.0 from commit 2fb612b and stops unless the MD5 of its final DEF is
d3d93ce80b9384c7dd38c794e4b2eb3b. Release 3.0 changes the RTL only for timing,
and no port moves:

* The update unit's operand selects are registers loaded with the step
  counter from the next step (unit interfaces, Update unit), so that no
  decode of the step stands ahead of the multiplier's inputs. Its schedule
  is unchanged.
* The top asserts that the pose holds still through an NCC search
  (``a_pose_still``), which the two-cycle paths from the pose registers
  rest on (Clocks).

