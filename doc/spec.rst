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

The RTL is frozen as of commit 50a46e6. A later change needs a reason from a report, a review or a
failing test, and is recorded with it. The block outline is fixed at the freeze: a die of
325.944 x 271.62 um (88,533 um2) with a core of 323.892 x 269.46 um, 1.2:1, in which the netlists
of both levels, their taps and the 29 SRAMs take 52.1% of the core, measured flat (run 047).

Release 1.1 is a functional ECO on the frozen design. It raises the lower saturation bound of the
results and the pooled means from -128 to -127 (Numbers) and changes nothing else.

Release 2.0 is a new base-layer spin. Its RTL holds release 1.1's function as source, and adds one
register stage: each bank's write data are registered at the bank's pins with its address (Tile
banks). Every port, pin, outline and the keep-out window stay as in release 1.1, and the top's
floorplan is redesigned (Top floorplan).

The revision field of ``INFO`` reads 1 and is built from tie cells of its own at the top, one pair
for each bit, so that a metal-only change can set a new revision (Integration notes, Revision
field).

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - MAC columns per partition (``COLUMNS``)
     - 8 (accepted 6 to 8), set both in ``aspp`` and by the parameter's default in ``aspp_branch``,
       which must agree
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
   * - standard cells at the top, partitions as blocks
     - 26,817 synthesized, 48,176 placed besides 9,673 taps, 400 of them spare cells (run 130)

The top was planned at about 14,000 cells and synthesizes to 25,691, mainly because of two units
and the logic around their registers. The 16 bank write queues hold 1,408 registers and clock
gates, 88 a bank for two 40-bit entries with their pointers, and the pool unit holds 1,351 registers for its 256-bit read
word, the assembly slot, the means and its adder pipeline. Together they hold 2,759 of the top's
7,241 registers and clock gates. The routed count is about twice the synthesized one because of
the buffers that repair adds, which the implementation notes break down (Implementation, Routed
cells).

Numbers
-------

A pixel holds the four INT8 channels of one group, channel ``l`` in bits ``8l+7:8l``. Weights
and data are signed two's complement. Accumulation is signed 32-bit and wraps.

Results and pooled means are symmetric INT8, from -127 to 127, the range that the segmentation
decoder takes. Both saturate at -127 and 127, so no result or mean byte on ``res_`` reads 0x80.
Release 1.0 saturates them at -128 instead, and a value that it gives as -128 is -127 in release
1.1. Input data and weights keep the full range of -128 to 127.

Job structure
=============

Software writes the job settings and sets ``START``. The core copies every setting into its own
registers when it takes the request, so the control registers can be changed or reset while the job
runs. A job covers ``IMAGES`` images. Each image is ``TILES`` tiles, and each tile is processed in
``PASSES`` passes. A pass produces ``COLUMNS`` output channels in each branch for the 64 pixels of
the tile, and reads the ``G`` groups of the tile one after another.

The tile input unit, the pool unit, the weight distributor and the packer copy the settings that
they use once more, in the cycle after the job start, so that the wires from the job control have a
cycle of their own. None of these units reads a setting before the fourth cycle after the job start.

A job takes exactly its own beats from the streams, which are ``242*G*PASSES*TILES*IMAGES`` tile
beats and ``4*K*PASSES*TILES*IMAGES`` weight segments. Beats that follow them wait at the ports for
the next job. The interface manual gives the cycles in which a job runs, and how ``FLUSH`` drops
beats while none runs and no ``START`` is kept.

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
beat 241 without it, sets ``ERR_TILE_LAST``. Tiles are framed by the beat count alone, so a misplaced
``tile_tlast`` does not move the end of a tile.

The output pixel ``(y, x)``, with ``y`` and ``x`` from 0 to 7, lies at haloed position
``(18+y, 18+x)``. The halo of 18 pixels covers rate 18.

The engine does not know where an image ends. The source sends every pixel of a haloed tile, and
pixels outside the image, normally zero, are used like any other. This holds for the convolutions
and, where such pixels fall in rows and columns 18 to 25 of a tile, for the pooled sums.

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

Group ``n`` of a job, counted over all its images, tiles and passes, is loaded into slot ``n mod 2``.
Each bank has a write queue of two entries. A beat is accepted when its slot is free and the queues
of its eight banks have room, and a queued write takes its bank in a cycle in which no read is
issued to it. The write's word, enable and data are registered at the bank's pins in the cycle in
which the write leaves the queue, and the bank writes on the next edge, as it reads an issued
address. The data register is new in release 2.0. In release 1.1 the data went from the queue
entry to the pins through a multiplexer in the same cycle as the bank's early clock, and those
paths were the top's worst after placement. A slot becomes free when every address generator has been granted the last tap of
the group in it. The last read of that group reaches the bank pins at least two cycles before the
first write into the slot. A slot is ready for reading once every write of its tile has left the
queues, so a write never meets a read of the same word.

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

which is 576 taps. In 1x1 mode a branch reads only the centre tap of pixels 0 to 63, which is 64
taps. A branch in 1x1 mode presents no request in the cycle after a grant, so it issues one tap in
every second cycle at most.

A tap is fetched in five clock edges from the bank address issue to the partition's input register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - before 1
     - the four address generators hold their requests (bank, word). The arbiter merges equal
       requests, grants the rest and stalls the losers. One edge later the issue register under
       the centre of the band holds the read enable and word of every bank
   * - 1
     - bank address and enable at the SRAM pins, taken from the issue register, or from the head
       of the bank's write queue when no read is issued to the bank
   * - 2
     - read, inside the SRAM
   * - 3
     - half registers beside each half of the banks, one 32-bit word per branch selected from
       the eight SRAM outputs of the half
   * - 4
     - crossbar output in front of the partitions, one 32-bit tap and a valid bit per branch
       selected from the two half registers, driven to the partition pins
   * - 5
     - the partition's tap input register

Banks 0 to 7 stand at the band's west end and banks 8 to 15 in the east column, and each set forms
one half of the crossbar. The address generators, the arbiter and the issue register sit together
in the band, so the stall loop from request to grant stays local, and only the crossbar output
stage crosses between the halves. The issue register is not counted in the five edges, which start at
the bank address issue. A tap therefore reaches the partition's input register on the sixth edge
after its grant.

Arbiter
-------

In every cycle each address generator that has a tap to issue presents one request. Requests for
the same word of the same bank are merged and all of them are granted together. Among requests for
different words of one bank, one word wins by rotating priority: the winner is the first requesting
branch at or after a pointer, and the pointer moves one branch on after every cycle in which a
request lost. The pointer is at branch 0 after reset and at every job start. Losing branches hold
their request and retry in the next cycle. A tile write takes a bank only in a cycle in which the
issue register holds no read for it.

Sequencing
==========

An address generator starts a group when all of these hold:

- the tile of that group is completely in its slot,
- for the first group of a chunk, every branch has started that chunk or holds its weights
  (``seq_half_full``).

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

The top registers ``seq_half_full``, ``seq_drain_pass`` and ``seq_drain_count`` on arrival, and the
drain check acts on values two cycles old. Within a pass both only move towards allowing a tap, so
the delay can hold a tap but never release one early.

A branch that runs a group ahead, as one in 1x1 mode does, can use up a chunk of one group, and its
partition then clears ``seq_half_full`` before the other branches have checked that half. The top
therefore keeps a flag for each branch and half. It is set two cycles after the branch decides to start the first
group of a chunk in that half, while the branch's ``seq_half_full`` is still set, and all four flags
of the half are cleared once every branch has started the chunk. A half is ready for a branch when,
for every partition, ``seq_half_full`` or the flag is set. When a branch checks half ``n mod 2`` for
chunk ``n``, every branch issued the last tap of chunk ``n-2`` at least 242 cycles earlier, because
the tile slot of the group has been reloaded since. Every branch has therefore started chunk
``n-2``, so its flags are clear, and the ``seq_half_full`` of a branch that has not started chunk
``n`` refers to chunk ``n``.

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
hold the weight of output column ``c`` and input lane ``l``. Chunk ``n`` of a job, counted over all
its passes, tiles and images, is loaded into and read from half ``n mod 2``.

Each branch's words of a chunk arrive as one segment on ``wgt_``, ending with ``wgt_last``. The
segment of a pass's last chunk starts with one header word, and the other segments have none.
Requantization runs during the pass's last group, which reads that chunk's half, so the header is
kept with the half, in a register rather than in the memory. A new header replaces it only after the
last requantization of that half has used it. Header bits for column ``c``:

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

A beat is transferred in a cycle in which ``wgt_valid`` and ``wgt_ready`` are both high.
``wgt_ready`` comes from a register and is high only when the partition can take a beat in that
cycle. The partition registers the beat, and the memory takes a word only in a cycle without a
weight read, so with a tap in every cycle of a 3x3 pass it takes one word in two cycles on average.
The input register can take words on consecutive edges. A half that still holds a chunk in use
takes no word. The first word of the next segment can be taken into the input register while its
half is still in use. It waits there, and ``wgt_ready`` stays low until the last tap of that chunk
has been registered. A header word also waits, with ``wgt_ready`` low, as long as a requantization
that reads the header of its half is in the pipeline.

The partition does not count the words of a segment, and ``wgt_last`` alone ends it. A segment
that is too short leaves the words it did not reach as they were, and one that is too long writes
on, from word 127 of its half back to word 0 of the same half. No status bit records this. The job
runs to its end, and the results that use the chunk are undefined.

Partial sums and requantization
-------------------------------

The fakeram7_64x256 of a partition holds one 256-bit word for each of the 64 pixels, with column
``c``'s 32-bit sum in bits ``32c+31 : 32c``. The first group of a pass starts from zero, and later
groups add the stored sum. In the last group of a pass each column's final sum ``acc`` is
requantized::

    product = acc * scale                       signed 49-bit
    rounded = (product + (shift > 0 ? 2**(shift-1) : 0)) >>> shift
    if relu and rounded < 0: rounded = 0
    result  = min(max(rounded, -127), 127)

The addition and the shift are exact, without truncation to any width. Because the product stays
between ``-2**47`` and ``2**47``, every shift of 48 or more gives 0.

The INT8 results of a pixel are written back into its word, column ``c`` at bits ``8c+7 : 8c``.

A pixel's stored sum is read after its last tap and added to its accumulator. In 3x3 mode both
words of a pair, sums or results, are written only after the pair's last tap has been registered,
because the drain interlock below holds exactly that tap. In 1x1 mode a pixel's word is written
after its own tap. Reads take the memory port first, then result writes, sum writes and drain reads.

Drain
-----

A partition reads each result word as soon as it has been written, in pixel order, at most one word
a cycle and only in cycles the pass does not use. The words go into a queue of two words in front of
the output register of ``out_`` (``8*COLUMNS`` bits), so ``seq_drain_count`` runs at most three
words ahead of the words transferred on ``out_``. ``seq_drain_pass`` is the parity of the pass being
read out and ``seq_drain_count`` the number of its words read so far. After the 64th word the parity
toggles and the count returns to zero. Passes are counted over the whole job, across its tiles and
images, so pass ``n`` of a job has parity ``n mod 2``, and the address generators count the parity
the same way.

In 3x3 mode the memory port is free in most cycles of a pass, and each result word is read out a
few cycles after it has been written. In 1x1 mode the last group of a pass can take the port in
every cycle, with a stored-sum read and a result write for each tap, so its result words are read
out only when its taps pause or end. The first group of the next pass then waits at the drain
interlock and the results stream lags, but no word is lost and the drain always completes.

A word is transferred in a cycle in which ``out_valid`` and ``out_ready`` are both high, and it stays
on ``out_data`` until then. ``out_ready`` is the one input of the partition that is not registered
first. It only loads the output register, and the queue space for drain reads is counted from
registers, so the pin reaches no other logic.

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

    mean = min(max((sum * POOL_RECIP + 2**23) >>> 24, -127), 127)

with ``POOL_RECIP`` unsigned 24-bit, normally ``round(2**24 / (64 * TILES))``. The sums of one image
fill the memory, so the first beat of the next image waits at the head of the tile queue until the
last word of means has been read from the pool memory. That time is counted in ``PERF_IMAGE_HOLD``.

Weights order check
===================

The top forwards each ``wgt_`` beat to the partition named by ``wgt_tdest``. Segments must come in
the order of branches 0, 1, 2, 3 within every chunk, a segment ending with ``wgt_tlast``. A beat
whose ``wgt_tdest`` is not the expected branch sets ``ERR_WGT_ORDER``. It is accepted and dropped,
and the expected branch does not change, so the stream can never block. Beats are checked and
forwarded only while a job runs and still expects segments. Other beats wait at the port and are
not checked.

Top floorplan
=============

The outline, the partitions' places and the keep-out are fixed, so the top's logic and SRAMs have
two areas: the band above the partitions (323.9 x 63.2 um) and the east column beside them
(32.0 x 206.3 um, with the 30 x 30 um keep-out at its south end). Both must hold 16 tile banks of
8.36 x 42 um, the pool SRAM of 33.25 x 46.8 um and about 27,000 synthesized cells. The partitions'
pins stand on their north edges, at x = 57 to 127 um for the west pair and 167 to 237 um for the
east pair; the upper pair's face the band and the lower pair's face the horizontal channel.

.. list-table:: Data flow of the top
   :header-rows: 1

   * - flow
     - width
     - from
     - to
   * - tile writes
     - 256 bits a beat, 40 bits a bank queue
     - ``tile_`` pins, north edge at x = 103 to 163 um
     - the 16 bank write queues, then the pin registers of each bank
   * - tap reads
     - 8-bit word and enable a bank, 32-bit read data a bank
     - issue register under the band's centre
     - bank pins, half registers beside each half's banks, crossbar output in front of the
       partitions, ``tap_data`` pins (32 bits a partition)
   * - weights
     - 256 bits a partition
     - ``wgt_`` pins, north edge at x = 163 to 223 um
     - the weight distributor's branch registers, ``wgt_data`` pins
   * - results
     - 64 bits a partition, 128 bits out
     - ``out_data`` pins
     - packer, ``res_`` pins on the east edge at y = 190 to 222 um
   * - pooled sums
     - 256 bits
     - tile input queue
     - pool unit and pool SRAM, then the packer

The banks are placed by the tap reads, which are the widest flow and the only one bound by the tap
fetch of five edges. All sixteen banks along the band left a strip of 21 um under them for every
east-west wire and overflowed global routing by 42 to 45%, so the banks split into the crossbar's
halves: banks 0 to 7 as four facing pairs along the north edge at the band's west end, above the
west partitions' pins, and banks 8 to 15 as four facing pairs stacked in the east column from the
keep-out up to the band. A bank stands upright in every place, because on its side its M4 pins lie
on a horizontal edge without access points. In a pair the west bank is mirrored (MY) and the east
bank is R0, so both pin edges face the channel between them, which holds the pair's pin registers.

In release 2.0 the banks keep release 1.1's places: the west pairs at a 28.5 um pitch from
x = 21 um, which leaves 20 um between the first bank and the ``csr_`` pins on the west edge, and
the column's pairs centred in the column with a 6 um pin channel and 4.6 um on each side. The
strip east of the column carries the ``res_`` pins' wires, and the strip west of it reaches the
east end of the horizontal channel. The SRAMs obstruct M1 to M4, so M5 to M7 pass over them. The
keep-out closes the column's channel at its south end, so every wire of the column's eight banks
leaves it northward, up to 600 of them. Wider channels, three column pairs with five in the band,
and pin registers moved to their pins were tried and each made global routing worse (Top floorplan
in the implementation notes).
The longest top paths set these places:

.. list-table:: Wire lengths of the top's long paths
   :header-rows: 1

   * - path
     - from, to
     - length
     - cycle
   * - bank word (east column)
     - issue register under the band's centre, pin register of bank 8 at y = 78 um
     - about 270 um
     - full cycle, then 1 um to the SRAM pin
   * - bank write data (east column)
     - queue entry, pin register of the same bank
     - up to about 170 um in the channel
     - full cycle, then 1 um to the SRAM pin
   * - east half read
     - SRAM output of bank 8, east half register at the channel's mouth
     - about 150 um
     - full cycle from the SRAM's early clock
   * - crossbar output
     - east half register, crossbar output register in front of ``u_branch0`` to ``u_branch3``
     - about 120 um (``u_branch1``) to 250 um (``u_branch0``)
     - full cycle
   * - lower partitions' taps and weights
     - crossbar output and weight registers, ``u_branch2`` and ``u_branch3`` pins
     - up to 200 um, down the vertical channel and along the horizontal one
     - full cycle into the partition's input register
   * - lower partitions' results
     - ``out_data`` of ``u_branch2`` at x = 57 um, packer at the east edge
     - about 345 um
     - full cycle from the partition's output register

The placer puts the registers by their connections. The channels between partitions are soft
placement blockages that hold repeaters only. The lower partitions' buses take the vertical
channel (330 M3, 247 M5 and 185 M7 tracks for about 756 wires) and the top's M7 over the upper
partitions, which route on M1 to M6 only.

Spare cells take about 1% of each level's cells, in groups of gates, inverters, buffers and scan
flops spread over the band, the column's channel and each partition's columns and control, with
their inputs tied and their outputs free, outside every scan chain, as the resource of later
metal-only changes. Release 2.0 planned the top's placed cells besides taps and spare cells at
40,000, on the estimate that synthesis gives about 27,000 and repair adds about half of that. The
estimate did not hold, and the planned size is corrected to the count of release 2.0's release
candidate (run 130), 48,176 placed cells besides taps with the 400 spare cells, which the placed-cell
goal now bounds. The table gives that run's cells by kind, the cause of each and what tried to
shrink it. The static IR drop limit of
2% a rail is shared out as 0.5% in the partition and 1.5% at the top.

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

A divide-by-two register on ``core_clk`` enables the gate, and ``ctl_clk`` rises with the
``core_clk`` edge that ends each cycle in which the register is high. The register is never high in
two cycles running, so two ``ctl_clk`` edges are always at least two ``core_clk`` cycles apart,
whatever ``ctl_phase`` does. In scan mode the gate is held open and ``ctl_clk`` equals ``core_clk``.

The chip drives ``ctl_phase`` from a ``core_clk`` register, high in every cycle that ends with a
``ctl_clk`` edge. It is sampled on ``core_clk`` with an input budget of 410 ps. The AXI4-Lite ports
are timed against ``ctl_clk`` with 900 ps in and out of its period, so the chip's AXI4-Lite master
launches and captures on the ``core_clk`` edges that end the cycles marked by ``ctl_phase``.

The divider takes the control reset through an ``aspp_reset_sync`` of its own on ``core_clk``,
because the control logic's synchroniser runs on ``ctl_clk`` and cannot restart a stopped
``ctl_clk``. While this copy of the reset is asserted, the divider realigns to ``ctl_phase``. After
a cycle with the register high it goes low. After a cycle with it low it goes high when
``ctl_phase`` was low in that cycle, and otherwise stays low for one more cycle, which skips one
``ctl_clk`` edge. An edge is never skipped twice in a row, so ``ctl_clk`` keeps running during the
control reset, with at most three ``core_clk`` cycles between edges, even when ``ctl_phase`` is
stuck. With a regular ``ctl_phase`` one skip aligns the divider. After the release the divider runs
free and ignores ``ctl_phase``. Once the control logic runs, a cycle in which ``ctl_phase`` differs
from the divider sets ``ERR_PHASE`` within three ``core_clk`` cycles. A stuck or shifted
``ctl_phase`` differs at least in every second cycle, so it sets ``ERR_PHASE`` at the first
``ctl_clk`` edge at which the control logic runs.

Paths between the two clocks are timed as ordinary single-cycle paths, so their protocol respects
the 2:1 ratio. A core event (done, error) is held as a level until software clears it. ``START``
and the clears of the core's status flags are requests, each a level that stays until the core
acknowledges it, so the core acts on it exactly once whichever phase it arrives in. ``FLUSH`` and
the job settings are plain register levels that the core reads directly, and the flush reads the
kept ``START`` requests in the same way. ``ERR_PHASE`` and ``ERR_CORE_RESET`` describe the clock and
the core as the control domain sees them, so they are held in the control domain and cleared by the
control reset. The other status flags are held in the core.

Clock distribution
------------------

``core_clk`` enters at the middle of the north edge (x = 162 um) and drives one balanced tree at
each level. The top's sinks are its own registers and clock gates (about 7,500 and 242), the
control clock gate and the four partitions' clock pins. A partition pin is counted with the
insertion delay that the partition's timing view gives to its latest register. The SRAM clock pins
are not sinks: each SRAM hangs behind a buffer of its own on a tree net that reaches it ahead of the
mean register, by 40 ps for a tile bank and 35 ps for the pool SRAM at the fast corner, so that its
inputs meet their 50 ps of hold without hold buffers.

The partitions set the depth of the top's tree. Their clock pins stand on their north edges at
x = 67 and 227 um, at y = 207.4 um for the upper pair and 98.3 um for the lower pair, 130 to 270 um
from the clock pin along both axes. Behind a pin the partition's registers come 213 ps later on the
mean at the slow corner, and 228 ps for the latest. The top's registers alone would be reached at
about 250 to 280 ps on the mean at the slow corner, so the tree waits for the partitions. It
balances each pin against the latest register behind it, so the block's mean register arrival
follows the arrival that the tree gives the lower pins, plus the partition's 228 ps, less the trim
of the pins' delay buffers. After the tree is built, each pin takes delay buffers until the
mean of the partition's registers meets the top's mean within half a buffer, and the groups of port
registers whose arrival lies more than 30 ps late or 35 ps early against the mean are moved or
buffered, so that every port register stays within 5% of the period of the mean.

The target for the block's mean register arrival is release 1.1's, at most 390 ps at the slow corner,
measured flat on sign-off extraction. Release 2.0 reaches 429.8 ps (run 144; run 131: 452.0 ps). Four tree designs were
judged at the tree stage on the top's mean register arrival (slow corner, placement estimate):

.. list-table:: Top tree designs of release 2.0 at the tree stage
   :header-rows: 1

   * - design
     - sinks beyond 250 um of the clock pin
     - top's mean register arrival
     - outcome
   * - balanced tree, root where the tree builder puts it (run 131)
     - 87, down the east column
     - 425.6 ps (release 1.1: 370.5 ps)
     - kept
   * - crossbar's east half and branch 3's tap words held in the band's south-east corner (run 135)
     - 77, other registers took the column
     - not measured, 729 tree buffers against 622
     - not kept
   * - column south of y = 160 um closed to logic by a soft blockage (run 137)
     - none, root at the band's south edge
     - 425.2 ps
     - not kept, setup -57.3 ps at the tree stage
   * - partition pins off the balanced tree, on a buffered feed from the clock port (run 138)
     - none
     - pins at 142 and 220 ps, top later than the partitions' registers
     - not kept, SRAM leads missed
   * - partition pins balanced to the mean register of their views, not the latest (run 141)
     - 87, down the east column
     - 427.1 ps, one delay buffer a pin, 709 tree buffers
     - not kept

The table gives the stage's result after the pins' delay buffers and the port-register moves.
Holding every register out of the column by a placement region was refused by the placer, which
closes a region to all other cells. The soft blockage of run 137 also moved the column banks' pin
registers 45 to 125 um from their SRAMs, which cost its setup. On run 137's placement the tree
builder alone reached the top's registers at 247.1 ps on the mean without the partition pins and at
398.6 ps with them, and a copy of the views that gave the tree builder the partitions' mean in
place of their latest register left the top's mean where it was (run 141). The target is therefore
bound by the trunk that the tree builds to the lower partitions' pins, not by the column's sinks.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may change at any time. ``core_rst_n`` passes a
two-stage ``aspp_reset_sync`` on ``core_clk``. ``ctl_rst_n`` passes one on ``ctl_clk`` for the
control logic and a second on ``core_clk`` for the clock divider. The synchronisers take both edges,
so no asynchronous edge reaches any other flop. Every flop after the synchronisers is a scan flop,
and every control flop has a synchronous reset. Data registers that are read only under a valid flag
(weights, products, sums, queue words) have no reset.

The synchronised core reset is registered twice more in the top. The second stage drives each
partition's ``core_rst_n`` pin, and the partition registers it once more. The top's units take their
reset from copies of a third stage, so the top and the partitions enter and leave reset at the same
edge. The synchronised control reset is registered once more on ``ctl_clk``. Each port handshake is
driven from a register that goes low one edge before the logic behind it is reset and rises at the
first edge at which that logic runs, so no port accepts a transfer while the logic behind it is in
reset. The interface manual gives the edge of every port handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - aborts the job and clears the core and the partitions, with their port queues and the beats
       in them. Sets ``ERR_CORE_RESET`` and drops a ``START`` or status clear that the core has
       not taken. A result beat offered on ``res_`` is withdrawn without a transfer
   * - ``ctl_rst_n`` alone
     - 8 ``ctl_clk`` cycles (16 ``core_clk`` cycles)
     - clears the control registers and the AXI4-Lite slave, abandons a transfer in progress there,
       and realigns ``ctl_clk`` to ``ctl_phase``. A running job goes on with its copied settings, and
       the core's status flags and counters stay as they are
   * - both
     - 16 ``core_clk`` cycles
     - both of the above

The lengths cover the synchronisers, the register stages and one realignment of the divider, with
margin. ``core_clk`` must run during either reset. A core reset in the middle of a stream leaves
the rest of the packet at the sources. Software then sets ``FLUSH``, stops the sources, clears
``FLUSH`` and starts the next job.

Supply
======

The block has one supply, VDD and VSS, which the chip's core bump array feeds from above. The
bumps stand at a 43.2 um pitch in both directions, 8 columns by 6 rows, with the first centred at
(6.0, 27.8) um from the die's south-west corner. VDD and VSS alternate in a checkerboard, VDD at
the first bump. Each bump has a 20 um pad, which lands on the three or four vertical M9 straps of
its own rail under it. Static IR drop is limited to 2% of the supply on each rail, both levels
together, and is signed off with this array. Another array needs the analysis again.

Scan
====

Scan is full. Every flop except the reset synchronisers' stages is a scan flop. The partition has 10
chains and the top 16 chains of its own, each of at most 500 flops and balanced within 10%. At the
first synthesis the partition had 4,002 flops and the top 6,377, so these counts leave room for
growth. The top brings all 56 chains to its ``scan_in`` and ``scan_out`` ports, and each chain
starts and ends at the flops nearest to its ports on the south edge. ``scan_mode`` holds every
clock gate open and keeps ``ctl_clk`` running at the core rate. Every register group with a load
enable is clock gated through ``aspp_clock_gate``, whose test enable is ``scan_en``, and every gate
enable is forced on during reset.

In scan mode each ``aspp_reset_sync`` passes its reset pin straight to its output and bypasses its
two stages, so the tester controls both resets directly in shift and in capture. The registers of
the reset pipeline after the synchronisers are ordinary scan flops.

Performance counters
====================

The three counters are 32 bits wide and count modulo ``2**32``. Each is cleared by the core reset
and when a job starts, and holds its value after the job ends. A refused job does not clear them,
and the control reset leaves them as they are. A read while a job runs returns the count so far.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``PERF_WINDOW``
     - cycles from the first cycle in which a tap of the job is in a partition's tap input register
       to the latest such cycle, both included
   * - ``PERF_CONFLICT``
     - cycles since the job start in which at least one address generator lost arbitration
   * - ``PERF_IMAGE_HOLD``
     - cycles since the job start in which the first tile beat of an image other than the first
       was waiting at the head of the tile input queue for the previous image's means. Cycles in
       which no such beat has arrived are not counted

The throughput figure is defined for a job of one image in which every branch is in 3x3 mode. It
is ``PERF_WINDOW`` divided by ``4*G*PASSES*TILES``, rounded up. Without bank conflicts and with the
streams keeping up it is 144 cycles per input channel at any ``COLUMNS``. Over several images the
window also holds the waits at the image boundaries, which ``PERF_IMAGE_HOLD`` reports apart. A
branch in 1x1 mode takes 64 taps per group while the tile stream needs 242 beats for it, so a job
with every branch in 1x1 mode is paced by the tile stream and has no throughput figure.
