====================================
Gandia-ASPP engine specification
====================================

The ASPP engine sits between the backbone and the segmentation decoder of the NPU. For each 8x8
output tile it runs four dilated 3x3 convolution branches over the same 44x44 haloed input tile,
adds the global average of every input channel, and streams the concatenated INT8 results out.
It is built on ASAP7 for 1.1 GHz as two levels: the top level ``aspp`` and the hardened partition
``aspp_branch``, which is placed four times (``u_branch0`` to ``u_branch3``).

This document is the reference for the RTL, the reference model and the testbench. Port and
register details are in the interface manual (``doc/interface.rst``), and the floorplan and flow are
in the implementation notes (``doc/implementation.rst``).

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - MAC columns per partition (``COLUMNS``)
     - 8 (accepted 6 to 8), set by the parameter's default in ``aspp_branch``
   * - input channels per job
     - 4 to 512, in groups of four (``G`` = 1 to 128 groups)
   * - output channels per pass and branch
     - ``COLUMNS``
   * - dilation rate per branch
     - 1 to 18
   * - haloed tile
     - 44 x 44 pixels, 1,936 pixels, 242 beats of eight pixels
   * - output tile
     - 8 x 8 pixels
   * - SRAMs
     - 16 x fakeram7_256x32 and 1 x fakeram7_64x256 at the top, 2 x fakeram_256x128 and
       1 x fakeram7_64x256 in each partition, 29 in all

Numbers
-------

A pixel holds the four INT8 channels of one group, channel ``l`` in bits ``8l+7:8l``. Weights
and data are signed two's complement. Accumulation is signed 32-bit and wraps.

Job structure
=============

Software writes the job settings and sets ``START``. The core copies every setting into its own
registers at that moment, so the control registers can be changed or reset while the job runs.
A job covers ``IMAGES`` images. Each image is ``TILES`` tiles, and each tile is processed in
``PASSES`` passes. A pass produces ``COLUMNS`` output channels in each branch for the 64 pixels of
the tile, and reads the ``G`` groups of the tile one after another.

Loop order of a job, outermost first::

    image, tile, pass, group            (tile stream, one 242-beat tile per group)
    image, tile, pass, chunk, branch    (weight stream)
    image, tile, pass, pixel            (results, after each pass)
    image                               (pooled means, after the image's last pass)

The groups of a pass are divided into ``K`` weight chunks of at most 14 groups. ``K`` is
``ceil(G / 14)``. The chunk sizes are as equal as possible: with ``base = floor(G / K)`` and
``extra = G mod K``, chunks ``0`` to ``extra-1`` hold ``base+1`` groups and the rest hold ``base``.
For example 15 groups are split 8 and 7. Equal chunks keep the last chunk of a pass long enough to
load the next pass's first chunk behind it.

Tile stream
===========

Every beat on ``tile_`` carries eight pixels. The 1,936 pixels of a haloed tile arrive in raster
order, pixel ``n = 44*row + col`` in beat ``n / 8`` at bits ``32*(n mod 8)+31 : 32*(n mod 8)``.
``tile_tlast`` is high on beat 241 of every tile. A beat with ``tile_tlast`` in any other place, or
beat 241 without it, sets ``ERR_TILE_LAST``.

The output pixel ``(y, x)``, with ``y`` and ``x`` from 0 to 7, lies at haloed position
``(18+y, 18+x)``. The halo of 18 pixels covers rate 18.

Tile banks
----------

The tile buffer has 16 banks of 256 words. A word holds one pixel. Each bank is split into two
slots of 128 words, one per tile, so that one group can be loaded while the other is read.

A pixel's bank and word follow from its padded index ``m = 46*row + col``::

    bank = m mod 16
    word = 128*slot + floor(m / 16)

Rows are padded to 46 pixels, so each row starts two banks lower than the one above it (a row skew
of 14). The largest ``m`` is 2,021, which needs 127 words, so one tile fits a 128-word slot. The
mapping is one-to-one because ``bank`` and ``floor(m / 16)`` are the low and high parts of ``m``.

Eight pixels of one beat always fall in eight different banks. Inside a row they have consecutive
banks. A beat that crosses a row holds columns 40 to 43 of row ``r`` and 0 to 3 of row ``r+1``,
which fall in banks ``14r+8`` to ``14r+11`` and ``14r+14`` to ``14r+17`` (mod 16).

Bank conflicts
--------------

The tap ``(dy, dx)`` of a branch at rate ``rate``, with ``dy`` and ``dx`` from -1 to 1, lies
``rate*(46*dy + dx)`` after the centre in ``m``. Its bank is therefore the centre's bank plus
``rate*(dx - 2*dy)`` (mod 16). For the eight outer taps ``dx - 2*dy`` is one of 1, 2, 3 and their
negatives, never a multiple of four. When the four branches run in step on the same tap and pixel,
two branches at rates ``a`` and ``b`` ask for the same bank only if ``(a-b)*(dx-2*dy)`` is a
multiple of 16. With rates 1, 6, 12 and 18 the differences are 5, 11, 17, 6, 12 and 6, and none of
their products with 1, 2 or 3 is a multiple of 16, so the outer taps never conflict. The centre tap
is the same word of the same bank for every rate, and the arbiter merges it into one read.

The reference model counts the cycles of one group (576 taps per branch in 3x3 mode) with the
arbiter below:

.. list-table::
   :header-rows: 1

   * - rates
     - modes
     - cycles per group
     - cycles with a conflict stall
   * - 1, 6, 12, 18
     - all 3x3
     - 576
     - 0
   * - 1, 2, 3, 4
     - all 3x3
     - 576
     - 0
   * - 3, 6, 9, 12
     - all 3x3
     - 576
     - 0
   * - 4, 8, 12, 16
     - all 3x3
     - 577
     - 1
   * - 1, 6, 12, 18
     - branch 0 in 1x1, others 3x3
     - 589
     - 46

Branches in step stay in step when no conflict occurs. Rates whose pairwise differences times 1, 2
or 3 make a multiple of 16 (for example 4 and 8) conflict on some taps, and a branch in 1x1 mode
walks the pixels at its own pace, so it meets the others at random.

Tap fetch
=========

Each branch has an address generator in the top that walks its taps in a fixed order. Within a
group in 3x3 mode::

    for pair in 0 .. 31                  pixels 2*pair and 2*pair+1
      for tap in 0 .. 8                  dy = tap / 3 - 1, dx = tap mod 3 - 1
        for half in 0 .. 1               pixel = 2*pair + half, y = pixel / 8, x = pixel mod 8

which is 576 taps. In 1x1 mode a branch reads only the centre tap of pixels 0 to 63, one tap in
every second cycle at most, which is 64 taps.

A tap is fetched in five clock edges from the bank address issue to the partition's input register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - before 1
     - the four address generators hold their requests (bank, word). The arbiter merges equal
       requests, grants the rest and stalls the losers
   * - 1
     - bank address and enable at the SRAM pins
   * - 2
     - read, inside the SRAM
   * - 3
     - read data, beside each bank
   * - 4
     - crossbar output, one 32-bit tap and a valid bit per branch, driven to the partition pins
   * - 5
     - the partition's tap input register

Arbiter
-------

In every cycle each address generator that has a tap to issue presents one request. Requests for
the same word of the same bank are merged and all of them are granted together. Among requests for
different words of one bank, one word wins by rotating priority: the winner is the first requesting
branch at or after a pointer, and the pointer moves one branch on after every cycle in which a
request lost. Losing branches hold their request and retry in the next cycle. A tile write takes a
bank only in a cycle in which no read is granted to it.

Sequencing
==========

An address generator starts a group when all of these hold:

- the tile of that group is completely in its slot,
- for the first group of a chunk, every branch holds that chunk's weights (``seq_half_full``).

A generator that finishes a group goes on with the next one in the following cycle when the
conditions hold, so groups follow without a gap. Branches may drift apart by up to one group,
because a tile slot is refilled only after every branch has read its last tap.

Each partition drains its own results as they are written, in pixel order, and the top packs the
four partitions' words into beats in step. The next pass's first group overwrites each pixel's
partial-sum word, so undrained results must not be overwritten. In the first group of a pass the
address generator of branch ``b`` issues the last tap of pair ``q`` (3x3) or the tap of pixel ``p``
(1x1) only when partition ``b`` reports the previous pass completely read (``seq_drain_pass``
equal to the current pass's parity), or at least ``2q+2`` (or ``p+1``) of its result words read
(``seq_drain_count``). With a running results stream this never stalls. Results are written during
the last group of a pass at two pixels every 18 cycles and read as soon as they are written.

Branch partition
================

Each tap that arrives at a partition enters ``COLUMNS`` MAC columns. Column ``c`` multiplies the
four channels of the tap by the four lane weights of output channel ``c`` and adds the products to
its 32-bit accumulator. The two pixels of a pair share each weight word, and each pixel has its own
set of accumulators, so the weight SRAMs are read in every second cycle and take writes in the
others.

Weight memory
-------------

The two fakeram_256x128 macros form one memory of 256 words of 256 bits, in two halves of 128
words. A chunk of up to 14 groups fills one half, at word ``9*group + tap`` in 3x3 mode and
``group`` in 1x1 mode (group counted within the chunk). Bits ``32c+8l+7 : 32c+8l`` of a weight word
hold the weight of output column ``c`` and input lane ``l``. Halves are filled and used in turn,
starting with half 0 at the job start.

Each branch's words of a chunk arrive as one segment on ``wgt_``, ending with ``wgt_last``. The
segment of a pass's last chunk starts with one header word, and the other segments have none.
Requantization runs during the pass's last group, which reads that chunk's half, so the header is
kept with the half. Header bits for column ``c``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``32c+15 : 32c``
     - ``scale``, unsigned
   * - ``32c+21 : 32c+16``
     - ``shift``, 0 to 63
   * - ``32c+24``
     - ``relu``
   * - others
     - ignored

Partial sums and requantization
-------------------------------

The fakeram7_64x256 of a partition holds one 256-bit word for each of the 64 pixels, with column
``c``'s 32-bit sum in bits ``32c+31 : 32c``. The first group of a pass starts from zero, and later
groups add the stored sum. In the last group of a pass each column's final sum ``acc`` is
requantized::

    product = acc * scale                       signed 49-bit
    rounded = (product + (shift > 0 ? 2**(shift-1) : 0)) >>> shift
    if relu and rounded < 0: rounded = 0
    result  = min(max(rounded, -128), 127)

The INT8 results of a pixel are written back into its word, column ``c`` at bits ``8c+7 : 8c``.

Drain
-----

A partition reads each result word as soon as it has been written, in pixel order, into a small
queue in front of ``out_`` (``8*COLUMNS`` bits), at most one word a cycle and only in cycles the
pass does not use. ``seq_drain_pass`` is the parity of the pass being read out and
``seq_drain_count`` the number of its words read so far. After the 64th word the parity toggles and
the count returns to zero. The first pass of a job has parity 0.

Results stream
==============

For each pass the top sends 128 beats on ``res_``. Beat ``2p`` carries pixel ``p`` of branches 0
and 1, beat ``2p+1`` that of branches 2 and 3, the even branch in the low ``8*COLUMNS`` bits and the
odd one from bit 64 up (unused bits zero). ``res_tlast`` marks beat 127 and ``res_tuser`` is 0.

After the last pass of an image's last tile follow ``ceil(4G/16)`` beats of pooled means,
channel ``16j+i`` of beat ``j`` in bits ``8i+7 : 8i``, with ``res_tuser`` high and ``res_tlast`` on the
last of them. Channels beyond ``4G`` read zero.

Pooling
=======

The pool unit watches the tile stream. In the first pass of each tile it adds the 64 interior
pixels (rows and columns 18 to 25) of every group to 32-bit sums per channel in its
fakeram7_64x256, channel ``8w+k`` in bits ``32k+31 : 32k`` of word ``w``. The first tile of an image
writes the sums instead of adding. After the image's last pass each mean is::

    mean = min(max((sum * POOL_RECIP + 2**15) >>> 16, -128), 127)

with ``POOL_RECIP`` unsigned 16-bit, normally ``round(65536 / (64 * TILES))``. The sums of one image
fill the memory, so the first beat of the next image is held (``tile_tready`` low) until the last
mean has been read. That time is counted in ``PERF_IMAGE_HOLD``.

Weights order check
===================

The top forwards each ``wgt_`` beat to the partition named by ``wgt_tdest``. Segments must come in
the order of branches 0, 1, 2, 3 within every chunk, a segment ending with ``wgt_tlast``. A beat
whose ``wgt_tdest`` is not the expected branch sets ``ERR_WGT_ORDER``. It is accepted and dropped,
and the expected branch does not change, so the stream can never block.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``core_clk``
     - input port
     - 909 ps
     - datapath at both levels
   * - ``ctl_clk``
     - ``core_clk`` through ``aspp_clock_gate``, enabled in every second cycle
     - 1,818 ps
     - AXI4-Lite slave and control registers

A divide-by-two register on ``core_clk`` enables the gate, so ``ctl_clk`` can never run faster than
550 MHz. While the control reset is asserted the register follows ``ctl_phase`` so that ``ctl_clk``
rises in the cycles the chip's controller marks. After release it runs free and ``ERR_PHASE`` records
any cycle in which ``ctl_phase`` disagrees. In scan mode the gate is held open and ``ctl_clk`` equals
``core_clk``.

Paths between the two clocks are timed as ordinary single-cycle paths, so their protocol respects
the 2:1 ratio. A core event (done, error) is held as a level until software clears it. A control
request (``START``, ``FLUSH``, status clear) is a level that stays until the core acknowledges it, so
the core acts on it exactly once whichever phase it arrives in.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may change at any time. Each passes through a
two-stage ``aspp_reset_sync`` in its own domain that synchronises both edges, so that no
asynchronous edge reaches any other flop. Every flop after the synchroniser has a synchronous reset
and is a scan flop.

The core reset is then registered twice in the top. The second stage drives each partition's
``core_rst_n`` pin, and the partition registers it once more, so the top's own logic is reset from a
third stage at the same depth as the partitions. Port handshakes are lowered one cycle before the
logic behind them is reset and raised one cycle after it is released, from registers. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - aborts the job, clears the core and the partitions, sets ``ERR_CORE_RESET`` and clears a
       pending ``START``. ``tile_tready``, ``wgt_tready`` and ``res_tvalid`` are low throughout,
       and AXI4-Lite writes are not accepted while the core is in reset
   * - ``ctl_rst_n`` alone
     - 8 ``ctl_clk`` cycles (16 ``core_clk`` cycles)
     - clears the control registers and the AXI4-Lite slave. A running job goes on with its copied
       settings, and its done and error flags stay in the core until they are read and cleared
   * - both
     - 16 ``core_clk`` cycles
     - both of the above

The lengths cover the synchroniser, the register stages and the divide-by-two alignment, with
margin. ``core_clk`` must run during either reset.

A core reset in the middle of a stream leaves the rest of the packet at the sources. Software sets
``FLUSH`` after such a reset: while it is set, and no job runs, the top accepts and drops every tile
and weight beat. Software clears ``FLUSH`` once the sources are stopped, then starts the next job.

Scan
====

Scan is full. Every flop except the reset synchronisers' stages is a scan flop. The partition has 8
chains and the top 8 chains of its own, each of at most 500 flops and balanced within 10%. The top
brings all 40 chains to its ``scan_in`` and ``scan_out`` ports. ``scan_mode`` holds every clock gate
open and keeps ``ctl_clk`` running at the core rate. Every register group with a load enable is
clock gated through ``aspp_clock_gate``, whose test enable is ``scan_en``, and every gate enable is
forced on during reset.

Performance counters
====================

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``PERF_WINDOW``
     - cycles from the first tap of the job at a partition input to the last one, both included
   * - ``PERF_CONFLICT``
     - cycles within the window in which at least one branch lost arbitration
   * - ``PERF_IMAGE_HOLD``
     - cycles in which the first beat of an image waited for the previous image's means

The throughput figure is ``PERF_WINDOW`` divided by ``4*G*PASSES*TILES*IMAGES``, rounded up.
Without bank conflicts and with the streams keeping up it is 144 cycles per input channel at any
``COLUMNS``.
