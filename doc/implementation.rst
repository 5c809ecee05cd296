==============
Implementation
==============

The engine is built on ASAP7 for 1.1 GHz in two levels. The top level ``aspp`` holds the tile
buffer, tap fetch, pooling, packer and control, with 17 SRAMs. The hardened partition
``aspp_branch`` holds one convolution branch with three SRAMs and is placed four times. Both levels
go through OpenROAD-flow-scripts with the project's own kit set-up, floorplan, power grid, pin, scan,
clock tree and repair scripts as hooks. Figures below name the run in ``runs/runs.csv`` that made
them.

Sizes
=====

The sizes come from the first synthesis of the full-size RTL, not from the estimates.

.. list-table::
   :header-rows: 1

   * - item
     - ``aspp_branch``
     - ``aspp`` (partitions as blocks)
   * - estimate
     - 26,000 cells
     - 14,000 cells
   * - first synthesis of the full-size RTL (run 001)
     - 31,130 cells, 8,427 um2 with SRAMs
     -
   * - synthesis of the RTL of 22:30 (runs 004, 005)
     - 26,880 cells, 4,002 registers, 7,956 um2 with SRAMs
     - 23,648 cells, 6,377 registers, 10,743 um2 with SRAMs
   * - after placement and repair (runs 024, 025)
     - 30,933 cells
     - 45,455 cells

A cell takes about 0.135 um2 here against the 0.11 um2 of the estimate, and the top is 1.7 times
its estimate, mainly because of the 16 bank write queues and the pool unit. ``COLUMNS`` stays at 8,
which is the accepted value nearest 26,000 cells (runs 002 and 003 give 7 and 6 columns on the RTL
of run 001).

Partition floorplan
===================

The outline is 140.022 x 97.2 um, which is 2,593 sites of 0.054 um by 360 rows of 0.27 um. The
core is set 14 sites and 4 rows in from the edge, so it measures 138.51 x 95.04 um, or 13,164 um2.
The height holds the 84 um weight SRAMs with rows above and below them. The width follows from the
area, because the first synthesis gave 8,427 um2 of cells and SRAMs (run 001), which is 64% of that
core. At the plan's 123 x 89 um the same content would have filled about 80% of the core before
scan flops and repair. Placed with scan flops, taps and repair, the partition holds 8,846 um2, which is 67% of the
core (run 024).

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - origin (um)
     - orientation
     - pin edge faces
   * - ``u_weights.u_sram_high``
     - fakeram_256x128
     - 16.72 x 84.0
     - 0.756, 6.48
     - MY
     - east, the MAC array
   * - ``u_weights.u_sram_low``
     - fakeram_256x128
     - 16.72 x 84.0
     - 67.446, 6.48
     - R0
     - west, the MAC array
   * - ``u_psum.u_sram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 106.002, 49.152
     - R0
     - west, the requantizers

The two weight SRAMs stand 50 um apart with their pin edges facing each other, and the space
between them is left for the MAC array, which takes the 256 weight bits of every cycle. The
partial-sum SRAM takes the north-east corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um, from the partition's west edge)
     - layer
   * - ``tap_``, ``wgt_``, ``cfg_``, ``seq_``, ``out_``, ``core_clk``, ``core_rst_n``
     - north
     - 1 to 84
     - M5
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south
     - 1 to 30, ``scan_en`` in the middle
     - M5
   * - VDD, VSS
     - M6 straps over the whole partition
     -
     - M6

All signal pins sit at the partition's west end. The west copies at the top are mirrored, so in
every copy that end faces the vertical channel between the partition pairs.

Top floorplan
=============

The block outline is fixed so that the block, measured flat, is at 52% utilization. The measure
counts the standard cells, taps and SRAMs of both levels, with each partition counted by its own
content and not by its outline. On the RTL of 22:48 this content was 45,391 um2 (run 009), which
needs 87,290 um2 of core at 52%, or about 323.6 x 269.7 um at 1.2:1. Rounded to whole sites and
rows, the core is 5,998 sites by 998 rows, 323.892 x 269.46 um or 87,276 um2, and the die is
325.944 x 271.62 um (1.2000:1). On the RTL of commit 80a0859 the same measure reads 45,867 um2,
52.6% (run 026).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - size
   * - ``u_branch2`` (MY), ``u_branch3`` (R0)
     - 1.026 and 152.928
     - 1.08
     - 140.022 x 97.2 each
   * - ``u_branch0`` (MY), ``u_branch1`` (R0)
     - 1.026 and 152.928
     - 110.16
     - 140.022 x 97.2 each
   * - vertical channel
     - 141.048 to 152.928
     - 1.08 to 207.36
     - 11.88 um wide (220 sites)
   * - horizontal channel
     - 1.026 to 292.95
     - 98.28 to 110.16
     - 11.88 um high (44 rows)
   * - band
     - 1.026 to 324.918
     - 207.36 to 270.54
     - 63.18 um high
   * - east column
     - 292.95 to 324.918
     - 1.08 to 207.36
     - 31.97 um wide
   * - keep-out
     - 294.918 to 324.918
     - 10.0 to 40.0
     - 30 x 30 um

The partitions form a 2x2 block in the south-west corner of the core. The macro script measures
the placed channels and stops the flow if one is wider than 12 um, because the placer puts each copy
on the routing tracks, which once widened the vertical channel to 12.02 um. The keep-out lies at the
south end of the east column, flush with the core's east edge, in the south half and away from the
die centre. It is a hard placement blockage with routing obstructions on M1 to M7, and the rows are
cut at its edges so that no tap cell lands in it. Only the M8 and M9 supply straps cross it.

The band and the east column hold the top's logic and its SRAMs. Eight tile banks
(fakeram7_256x32, 8.36 x 42 um) stand along the north edge at the band's west end, in four facing
pairs at a 28.5 um pitch from x = 21.026 um, and the other eight stand in four facing pairs stacked
in the east column, from y = 41.58 um up to the band. In each pair the west bank is mirrored (MY)
and the east one is R0, so their pin edges face a 6 um channel that holds the banks' address and
data registers. The pool SRAM (fakeram7_64x256, R0) stands flush with the core's east edge at the
band's east end, its pins facing the pool and the packer west of it. With all sixteen banks along
the band, the band's east-west wires had a 21 um strip of full routing layers under the banks and
only M6 over them, and global routing overflowed in the band's middle by up to 45% (runs 030 to
035). With half the banks in the east column, the middle and east of the band keep every layer, and
global routing overflows on 236 gcell tracks (run 038). Banks turned on their side would take less
of the band's height, but their M4 pins then lie on a horizontal edge, where the router finds no
access point (run 036).

Release 2.0 keeps these places. The specification's plan for it, a column whose pairs fill its
width, and the variants that followed were each taken to global routing and judged there against
release 1.1's places on the same sources (run 089: setup -63.5 ps on global-route estimates, 132
gcell tracks over). A 14.2 um column channel (run 082) moved the tightest area to the channel's
middle and overflowed 468 tracks. Three column pairs with five in the band (runs 083 and 087) put
a pair under the stream pins and overflowed 3,684 to 6,934 tracks. A 10.65 um channel that keeps
the strip west of the column (run 088) overflowed 462 tracks at the column's mouth. Moving each
bank's pin registers beside its SRAM pins (runs 084 and 090) overflowed global routing by tens of
thousands of tracks, before and after scan stitching was moved behind the move. Which of the
registers' wires, clock and hold buffers filled the channels was not isolated.
``runs/080-floorplan-2.0.rst`` has the figures.

The channels are soft placement blockages. Global placement keeps logic out of them, and repair
may still put repeaters there. The stock 10 um soft halo around each macro is cut to 1 um
(``MACRO_PLACE_HALO``), because it closed both channels, the strip under the banks and each bank
pair's pin channel. Run 025's record gives the effect of both settings.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layer
   * - ``tile_``
     - north
     - 103 to 163
     - M5
   * - ``wgt_``
     - north
     - 163 to 223
     - M5
   * - ``res_``
     - east, under the pool SRAM
     - 190 to 222
     - M4
   * - ``core_clk``
     - north, at the middle
     - 162 to 164
     - M5
   * - ``csr_``, ``core_rst_n``, ``ctl_rst_n``, ``ctl_phase``
     - west, along the band
     - 208 to 271
     - M4
   * - ``scan_in``, ``scan_out`` bits 0 to 19 (upper partitions)
     - south, under the vertical channel
     - 142 to 147
     - M5
   * - ``scan_in``, ``scan_out`` bits 40 to 55 (top), ``scan_en``
     - south, under the vertical channel
     - 147.2 to 152.6, ``scan_en`` at 149.9
     - M5
   * - ``scan_in``, ``scan_out`` bits 20 to 39 (lower partitions), ``scan_mode``
     - south
     - chosen by the pin placer
     - M5

Clock structure
===============

``core_clk`` enters at the middle of the north edge and drives one tree at each level. ``ctl_clk`` is
``core_clk`` through the clock gate ``u_ctl_clock.u_ctl_gate`` and is defined as a generated clock
on the gate's output, so the AXI4-Lite logic hangs on the same tree behind that gate. Paths
between the two clocks are timed as single-cycle paths. Each partition receives ``core_clk`` at its
``core_clk`` pin and has its own tree, whose insertion delay reaches the top through the partition's
timing views.

The partition's tree is built with a 45 ps slew target for register clock pins at the slow corner
and a 40 ps skew bound. Estimated clock wires take the resistance of M5, where the long clock wires
run, and clock routing starts at M4. The SRAM inputs need 50 ps of hold at every corner. Buffering
the 543 SRAM inputs of a partition (about 3,100 in the block) for it would cost many hold buffers,
so the SRAM clock pins are taken off the clock before the tree is built. After the tree is built,
each SRAM clock pin is joined to the nearest tree net that the fast corner reaches at least 70 ps
before the mean register, behind one BUFx8 for the SRAM pins of that net. The 70 ps cover the 50 ps of hold and the
8 ps of hold uncertainty. The constraints are then read again on the propagated clocks, so that
port budgets count from the mean register arrival.

The top's tree follows the same targets. ``core_clk`` enters at the middle of the north edge, so
that the tree reaches the east column and the band's west end alike; entering on the west edge, it
reached the east column's registers about 110 ps after those under the band's middle (run 044).
The 17 SRAM clock pins are taken off before the tree is built. After it, each SRAM gets a BUFx8
of its own on the tree net whose fast-corner arrival is nearest 45 ps before its lead, less
0.5 ps a micron of distance. The lead is 40 ps for the tile banks and 35 ps for the pool SRAM, so
that the slow corner, which takes them about twice as early, does not cost their inputs too much
setup, and hold repair pads the rest of the 50 ps. An SRAM still late through its buffer's wire
has the buffer tried on the twelve nearest earlier nets and left on the best by measured arrival.
A moved buffer loads the net it joins, so the moves are repeated against the mean of the moment
until a round moves nothing, three rounds at most (the pool SRAM had gone from 203.9 to 224.8 ps
after later moves, run 115). The stage stops if any SRAM is less than half its lead early.

The tree balances each partition's clock pin against the latest register of its slow timing view,
which left the partitions' registers 61 ps before the top's mean at the slow corner (run 105). The
port budgets of a flat analysis count from the mean of every register of the block, so they then
stood 42 ps before the top's port registers, and the ports missed hold in flat timing. The
partition's views therefore record the mean clock arrival of its registers behind the pin (207 ps
at the slow corner), and after the tree each partition pin gets BUFx12f buffers ahead of it until
that mean meets the top's within half a buffer (three or four per pin). A tree net whose registers
come more than 35 ps before the mean gets a BUFx10 in front of them, which takes 51 groups, among
them the input queues' one-bit last slices that hang on their clock gates without a buffer and
came 50 ps early. Sign-off's port skew is then 43.0 ps against 45.45 ps (run 106).

Sign-off sets each port register's late arrival, and its early one, against the mean register, and
with the spare flops tied and the revision field a result queue register came 50 to 52 ps late and
a weight distributor register 52.7 ps early (runs 127 to 129). The hook therefore finds the port
registers, those that a top port or a partition pin reaches through buffers and inverters alone
(2,996), and traces each group of them up to the buffer or clock gate whose clock input lies on the
tree. A group whose late arrivals come more than 30 ps after the mean (``CTS_LATE_GROUP``) takes a
BUFx12f of its own on the earlier tree net, among the twelve nearest in cost, that brings it
nearest the mean (16 groups in run 130). The early groups are buffered after that, against the new
mean, when their mean arrival or their port registers' early arrival comes more than 35 ps before
it (58 groups in run 130). Run 130 passes sign-off's clocks check.

The tree stage judges these arrivals on its placement estimate, and the routed clock to the east
column reads slower. With release 2.0's final partition the first flop of scan chain 45, a crossbar
word register down the column, came 64.8 ps after the mean at sign-off, where the tree stage had read
it less than 15 ps late (run 139). A chain's ends are port registers, and the chains end on the flops
nearest their ports on the south edge, which stand down the column. After routing, the top's hook
therefore extracts the layout, reads the arrivals back for the slow corner, and moves the clock pin
of each port register on ``core_clk`` that comes more than 30 ps after the mean (``CLOCK_ECO_LATE``)
up its own branch of the tree, onto the net whose driver's arrival and 0.5 ps a micron of new wire
bring it nearest the mean (``flow/aspp/route_clock_eco.tcl``). A register more than 40 um from that
driver takes a BUFx4f of its own beside it (``clock_eco``), since joined bare it read 117.9 ps of
clock slew (run 142). A register still late goes one net further up in each of two more rounds, and
one at the top of its branch moves its clock gate instead. The changed nets are routed again, and
timing is repaired on extracted wires once more. Read for the slow corner in a session that holds
both corners, the extraction gave the registers 260 ps on the mean where sign-off reads 420 ps, so
the hook writes the extraction out and reads it back for that corner.

Depth of the top's tree
-----------------------

``make clock-arrivals`` reads both levels' final netlists and sign-off extraction flat at the
slow, typical and fast corners (``scripts/clock_arrivals.tcl``). It takes each register's clock
arrival midway between early and late, as sign-off does, and reports the mean of every
``core_clk`` register of the block, the top's registers by region, each partition's clock pin with
the mean arrival behind it, the top's tree level by level, its latest branches and each clock gate
against its registers. The band is the area above the partition rows, split at the middle of the
rows, the east column lies east of them, and the control registers are those on ``ctl_clk``. In
release 2.0 the flat arrival behind a partition pin (209.5 ps at the slow corner) is within 2.3 ps
of the 207.2 ps that the partition's views record.

Each corner's report is written with a table of every register's place and arrival, and one of
the die, partition and SRAM outlines. A partition's register is placed at its cell centre in the
partition's final layout, moved by the instance's place and orientation in the top.
``make clock-picture CLOCK_PICTURE_RUN=<run>`` draws the slow corner's table on the floorplan
(``scripts/clock_picture.py``), each register coloured on a fixed scale of 350 to 600 ps, so that
the pictures of different runs compare. The picture of release 2.0 is
``runs/pictures/clock_arrival_run107.png``. Its band is earliest in the west half (481.0 ps on
the mean) and latest in the east half and the east column (520.0 and 526.5 ps).

.. list-table:: Mean register clock arrival, flat on sign-off extraction (runs 078 and 107)
   :header-rows: 1

   * - corner
     - release 1.1: block, top, partitions
     - release 2.0: block, top, partitions
   * - slow
     - 384.5, 390.5, 381.9 ps
     - 514.3, 509.0, 516.7 ps
   * - typical
     - 273.5, 275.3, 272.7 ps
     - 372.2, 370.3, 373.1 ps
   * - fast
     - 211.2, 210.9, 211.4 ps
     - 291.0, 290.9, 291.0 ps

The block counts 22,817 registers on ``core_clk`` in release 1.1 and 23,547 in release 2.0, of
which 16,004 and 16,172 lie in the partitions, so the block's mean follows the partitions'. Because
the partition pins are delayed until the partitions' registers meet the top's mean, they take the
whole rise of the top's tree. At the slow corner the pins see the clock at 164 to 195 ps in run 078,
three cells below the clock port, and at 305 to 310 ps in run 107, six or seven cells below it,
of which three or four are the BUFx12f delay buffers.

Both trees have at most ten levels above a top register, so the rise is in the delay of each level
and not in their number. It lies entirely in the trunk above the clock gates. The mean arrival at
the inputs of the gates rose from 315.3 to 426.2 ps, while the part from a gate's input to its
registers grew from 75.2 to 82.8 ps.

.. list-table:: Mean arrival at each level of the top's tree, slow corner, over the top's
   ``core_clk`` registers (runs 078 and 107)
   :header-rows: 1

   * - level from the clock port
     - release 1.1
     - release 2.0
     - rise
   * - 1 (root buffer)
     - 57.9 ps
     - 91.2 ps
     - 33.3 ps
   * - 2
     - 111.8 ps
     - 156.4 ps
     - 44.6 ps
   * - 3
     - 159.5 ps
     - 221.7 ps
     - 62.2 ps
   * - 4
     - 208.0 ps
     - 292.3 ps
     - 84.3 ps
   * - 5
     - 250.0 ps
     - 348.5 ps
     - 98.5 ps
   * - 6
     - 283.1 ps
     - 400.5 ps
     - 117.4 ps
   * - 7
     - 317.1 ps
     - 434.6 ps
     - 117.5 ps
   * - 8
     - 351.7 ps
     - 466.3 ps
     - 114.6 ps
   * - register
     - 390.5 ps
     - 509.0 ps
     - 118.5 ps

The tree stage balances the tree to its farthest sinks, and it built run 107's tree with 15.3 ps of
skew against 32.3 ps in run 078, so the delay of every trunk level follows those sinks. In release
1.1 no register or gate of the top stood more than 249 um from the ``core_clk`` pin, counted along
both axes, and none stood in the east column below y = 150 um. In run 107, 87 sinks stand beyond
250 um, up to 304 um, and they are exactly those in the east column below y = 150 um:

- 59 word registers of the crossbar's east half (``u_tap_fetch.u_crossbar.g_half[1]``) and one of
  its word gates,
- 22 tap word registers of the crossbar's outputs (``u_tap_fetch.u_crossbar.g_branch[3].tap_word``),
- three write strobes at the east banks' pins (``pin_write``) and two spare flops (``spare_g0``,
  ``spare_g1``).

With these sinks the tree stage put the root buffer at (146.2, 148.5), between the partitions,
where release 1.1's stood at (157.9, 208.4) at the band's south edge. The trunk now runs 60 um
south and back, and the root's output comes 33 ps later. The tree has 583 buffers and 19,645 um of
wire for 7,581 sinks, against 555 buffers and 16,061 um for 7,019 sinks in run 078.

The 512 write-data registers at the bank pins do not set the depth. They stand in the band beside
the bank queues, each bank's 32 centred at x = 107 to 133 um for banks 0 to 7 and at 222 to 233 um
for banks 8 to 15, and at y = 219 to 265 um, not beside the east column's banks, and none of them is among the farthest sinks. They
add 512 sinks and 16 gates to the band. Why the placement moved the crossbar's east half and its
tap words down the column in release 2.0 was not examined.

.. list-table:: Top registers by region, slow corner (runs 078 and 107)
   :header-rows: 1

   * - region
     - release 1.1: registers, mean (earliest to latest)
     - release 2.0: registers, mean (earliest to latest)
   * - band, west half
     - 1,942, 396.3 ps (379.5 to 443.6)
     - 2,105, 481.0 ps (468.3 to 572.6)
   * - band, east half
     - 4,766, 388.1 ps (373.9 to 434.7)
     - 5,112, 520.0 ps (470.3 to 568.1)
   * - east column
     - 105, 392.5 ps (381.9 to 399.9)
     - 158, 526.5 ps (516.2 to 563.5)
   * - control (``ctl_clk``)
     - 202, 412.9 ps (403.4 to 431.3)
     - 202, 479.9 ps (474.3 to 491.3)
   * - partitions, each
     - 4,001, 364.2 to 408.1 ps
     - 4,043, 514.3 to 519.3 ps

The clock gates mostly stand beside their registers, 1.6 um from the centre of their registers on
the mean in run 078 and 2.3 um in run 107. The exceptions are the crossbar's word and tap gates of
the east half. The word gate of ``g_half[1].g_branch[0]`` stands 54.4 um from the centre of its 32
registers, and the farthest of them stands 182 um from that centre, from the band's middle down
the column (27.6 and 138 um in run 078). Its registers are the latest of the top (558 to 573 ps), among them the word register at
which run 091's worst path ends. Below the gates the branches grew as well: 75 of run 107's 242
gates reach their registers through two or more buffers, against 24 of 226 in run 078.

The two halves of the crossbar now see different clocks. In run 078 the words of ``g_half[0]`` came
at 380.5 to 387.5 ps on the mean of each branch and those of ``g_half[1]`` at 390.2 to 401.6 ps. In
run 107 they come at 476.4 to 490.5 ps and 519.5 to 562.1 ps. The eight east column banks' SRAM
clocks come 140.7 ps before the column's registers on the mean (run 078: 112.4 ps).

In release 2.0's release run the root buffer's output comes at 58.9 ps at the slow corner, as in
release 1.1 (57.9 ps), the clock gates' inputs at 341.5 ps and the top's registers at 421.0 ps on the
mean. The partition pins see the clock at 198.2 to 236.6 ps, and their registers come 212.2 to 212.9
ps behind them, within 1 ps of the 213.4 ps that the views record, so the block's mean is 429.8 ps
with the partitions' registers 12.9 ps after the top's (run 144). The designs of the third pass that
tried to shorten the tree, and why the trunk to the lower partitions' pins sets its depth, are in
the specification (Clock distribution) and ``runs/132-third-pass-2.0.rst``.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - rails on every row, 0.018 um
     - rails on every row, 0.018 um
   * - M5
     - 0.12 um straps, 5.4 um pitch, and 2.16 um pitch over each SRAM to reach its M4 rails
     - as the partition, stopping at the partitions
   * - M6
     - 0.288 um straps, 5.4 um pitch, which are the partition's supply pins
     - as the partition, stopping at the partitions
   * - M7
     - none
     - 0.544 um straps, 2.7 um pitch, over everything, with vias to the partitions' M6 pins
   * - M8, M9
     - none
     - 1.6 um mesh, 5.4 um pitch

The partition keeps its grid at or below M6. The top's M7 straps run over the partitions and reach
their M6 straps through vias, and the M8 and M9 mesh carries the supply across the die. The via
arrays between M6 and M7 and between M8 and M9 use wider cut pitches than the stock ones, which
break the kit's cut spacing.

Static IR drop is limited to 2% per rail. Because the drops of the two levels add, the limit is
shared out as 1.5% at the top and 0.5% in a partition. For IR analysis only, the SRAMs are counted at
2 mW (256x32) and 5 mW (256x128 and 64x256).

The rows between the partition's weight SRAMs end short of the nearest M5 strap pair, which left
their ends on one strap over M1 and M2 rails. The grid script finds every row end beside an SRAM
and adds a VDD and VSS pair of M5 straps just inside it. The partition is fed where the top's M7
straps cross its M6 pins, and its drop is 0.42% on VDD and 0.40% on VSS (run 028). The top is fed
from a flip-chip bump array at 43.2 um, eight times the M9 strap pitch, with VDD and VSS bumps in
a checkerboard and 20 um pads on every own-rail M9 strap under them (``scripts/bump_sources.py``
writes the feed points). With M8 and M9 straps every 21.6 um the drop was 6.87% on VDD and 5.06% on
VSS (run 030), because the keep-out's obstructions cut the rows south of it off the straps and the
mesh was too sparse. With the mesh every 5.4 um and no rows south of the keep-out it was 2.13% and
2.17% (run 034), worst at the partitions' supply pins, and 1.72% and 1.61% with M7 every 5.4 um
(run 048). With M7 every 2.7 um it is 1.39% and 1.15% (run 049), within the top's 1.5%, and 1.37%
and 1.16% on the release run (run 073), where the partition reads 0.34% and 0.38% against its 0.5%.

Run 067, on run 051's layout, repeats the top's IR check with the bumps at 86.4 um, twice
the required pitch, from the same first bump and in the same checkerboard (``make ir-sensitivity``,
which writes a copy of the top's configuration with these feed points into the build folder). The
workload gives the same 244.9 mW as in run 051. The drop rises to 4.48% on VDD and 3.70% on VSS,
well over the top's share and over the 2% that both levels share. The coarser array ends at x =
265.2 um and y = 200.6 um, so the worst VDD point, the pool SRAM in the north-east corner, lies
about 138 um from the nearest VDD bump. The top's drop therefore depends strongly on the bump pitch,
and any other bump plan needs the analysis again.

.. list-table::
   :header-rows: 1

   * - bump pitch
     - bumps, feed points a rail
     - VDD worst, average
     - VSS worst, average
     - worst VDD point
     - worst VSS point
   * - 43.2 um (run 051)
     - 24, 465
     - 1.39% (9.71 mV), 1.28 mV
     - 1.15% (8.06 mV), 1.25 mV
     - ``sram_clock_buffer31631`` (90.6, 269.7)
     - ``u_branch2`` (71.0, 48.6)
   * - 86.4 um
     - 6, 110 (VDD) and 115 (VSS)
     - 4.48% (31.4 mV), 16.1 mV
     - 3.70% (25.9 mV), 12.3 mV
     - ``u_pool.u_sram.u_macro`` (308.3, 247.1)
     - ``sram_clock_buffer31618`` (30.8, 270.0)

Scan
====

Synthesis maps every register to DFFHQN. After the floorplan each one is replaced under its own
name by its scan twin SDFH, with ``SE`` on ``scan_en``, except the reset synchroniser stages of the
top. The chains are stitched on the final global placement, with the ports already in place. The
flops are divided into equal sectors around the middle of the scan port stretch, and each chain
runs out through one half of its sector and back through the other, starting at the flop nearest
its ``scan_in`` port and ending at the flop nearest its ``scan_out`` port. Inside each half the
chain takes one clock net's flops after another, in ring order of the groups' centres, so that
neighbours mostly share a clock gate. Ordered by place alone, the top's shift paths needed 2,539
hold buffers (run 078), and 255 with the groups (run 095). A BUFx4f beside the last flop drives the
``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - flops a chain
     - farthest end flop from its port
     - run
   * - ``aspp_branch``
     - 10 (``scan_in[9:0]``)
     - 4,001
     - 400 and 401
     - 31.2 um
     - 024
   * - ``aspp``
     - 16 of its own, ports 40 to 55
     - 7,105
     - 444 and 445
     - 258.6 um
     - 025

The top has 56 scan ports a direction. Chain ``i`` of ``u_branch`` ``b`` is bit ``10b+i``, and the
top's own chains are bits 40 to 55. A chain holds at most 500 flops, so the counts leave room for
growth.

The flow's functional constraints leave ``scan_en`` free, so the shift paths through the scan
muxes are timed at the functional clock and repaired there for hold, and sign-off's functional mode
holds it low. Runs 109 to 123 held it low in the flow as well, with a hold pass of its own for the
shift paths after each functional hold repair. The top's worst placement loss then moved from the
``SI`` pin of a result queue's first scan register (154.0 ps, run 107) to a functional endpoint, but
design repair passes a net under case analysis by, and 24 to 49 clock gate test-enable pins on the
``scan_en`` net missed sign-off's slew limit (0.379 ns against 0.32 ns, runs 109, 117 and 123).
Repairing the net with ``scan_en`` free after routing put length buffers on functional paths and
took the top's setup from +66 to +11 ps (runs 112 and 116), so the flow keeps ``scan_en`` free
(``runs/109-second-pass-2.0.rst``).

The flow's functional constraints keep only the hold check of ``scan_en`` itself. Its setup to the
scan flops and clock gates is timed in the scan capture mode of sign-off and flat timing, at the
shift period with the scan port budgets (Integration notes, Port timing).

Timing budget
=============

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - ``core_clk`` period
     - 909
   * - setup uncertainty
     - 30
   * - scan flop clock to output and setup
     - 85 with LVT flops, 120 with RVT
   * - clock on-chip variation
     - about 20
   * - left for logic and wire with RVT flops
     - 739, which holds about 700 ps of delay under the 5% late derate

Every stage is designed for about 700 ps of logic and wire at the slow corner. An SRAM output takes
218 ps from the clock, and 240 ps with the 10% derate that a typical-only view carries, so SRAM
outputs are registered with no logic in front of them. The threshold voltages and the SLVT limit are
given under Kit set-up.

The partition's port budgets are the time outside the partition. Each port is registered on both
sides, and each budget holds about 60 ps of clock to output or setup at the top's register, the
top's buffered wire at about 100 ps per 100 um at the slow corner and its 5% derate, roughly
doubled for detours and repeaters.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside (ps)
     - left inside (ps)
     - reason
   * - ``tap_`` in
     - 450
     - 429
     - about 150 um from the crossbar register under the band's centre to a lower partition's
       pins, about 220 ps
   * - ``wgt_`` in, ``wgt_ready`` out
     - 450
     - 429
     - the weight distributor sits beside the crossbar, with the same wire
   * - ``cfg_``, ``seq_``, ``core_rst_n``
     - 450
     - 429
     - the job control, the address generators and the reset stage sit in the band too
   * - ``out_`` in and out
     - 500
     - 379
     - the packer at the band's east end is about 280 um from the pins of ``u_branch2``, about
       350 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 450
     - 429
     - chains run to the top's scan ports on the south edge, no farther than the band

The top's own port budgets are those of the specification and are listed in the integration notes.

Kit set-up
==========

``make kit`` runs ``flow/kit/kit.tcl`` on the installed platform (``$FLOW_HOME/platforms/asap7``)
and writes ``build/kit/kit.mk``, which each level's ``config.mk`` includes. The script reads the
library templates and the dont-use list from the platform's ``config.mk`` and only tightens them. It
stops on a missing Liberty, LEF or GDS file, on a template or list that the platform does not give,
and on a bar that names no cell of the kit. The tables give the set-up that run 073 was built with.

.. list-table:: Libraries and corners
   :header-rows: 1

   * - corner
     - platform corner
     - conditions
     - Liberty files
     - role
   * - slow
     - SS (``WC``)
     - 0.63 V, 100 C
     - AO, INVBUF, OA, SEQ and SIMPLE for each of LVT, RVT and SLVT, 15 files
     - setup, synthesis, and the flow's main corner (``CORNER = WC``)
   * - typical
     - TT (``TC``)
     - 0.70 V, 25 C
     - the same five for each threshold voltage
     - the partition's typical timing view
   * - fast
     - FF (``BC``)
     - 0.77 V, 0 C
     - the same five for each threshold voltage
     - hold
   * - SRAMs
     - typical only
     - 0.70 V, 25 C
     - one view each of fakeram7_256x32, fakeram_256x128 and fakeram7_64x256
     - every corner

Each threshold voltage has its own cell LEF and GDS beside the technology LEF. The SRAM views are
typical only, so the constraints derate their delays by 10% early and late, twice the on-chip
variation of the cells, and figures that rest on them are estimates. The partition reads the
256x128 and 64x256 views, and the top reads the 256x32 and 64x256 views with the partition's own
slow, typical and fast views.

.. list-table:: Routing layers
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - pins
     - supply
     - reason
   * - ``aspp_branch``
     - M2 to M6
     - M4 to M6
     - M4 east and west, M5 north and south
     - supply pins on M6, grid on M1, M2, M5 and M6
     - the specification gives a partition M1 to M6, one below the platform's M7, so that the
       top's M7 straps cross every copy and reach its M6 supply pins through vias
   * - ``aspp``
     - M2 to M7
     - M4 to M7
     - M4 east and west, M5 north and south
     - M8 and M9 alone, grid also on M1, M2 and M5 to M7
     - the specification gives the top M1 to M7 and keeps M8 and M9 for the supply mesh

M1 carries no signal wire outside the cells at either level. The lowest signal and clock layers and
the pin layers are the platform's. ``kit.mk`` gives the layers as ``KIT_MIN_ROUTING_LAYER``,
``KIT_MIN_CLK_ROUTING_LAYER``, ``KIT_PARTITION_MAX_ROUTING_LAYER``, ``KIT_TOP_MAX_ROUTING_LAYER``,
``KIT_PARTITION_SUPPLY_LAYER`` and ``KIT_TOP_SUPPLY_LAYERS``, and each level's ``config.mk`` sets
the flow's routing layers from them.

.. list-table:: Dont-use list
   :header-rows: 1

   * - bar
     - cells
     - from
     - reason
   * - ``*x1p*_ASAP7*``
     - drive strengths between x1 and x2 (NAND2x1p5, NOR2x1p5)
     - platform
     - kept as read
   * - ``*xp*_ASAP7*``
     - drive strengths below x1 (INVxp33, NAND2xp5)
     - platform
     - kept as read
   * - ``SDF*``
     - scan flops
     - platform
     - kept as read. The scan swap places SDFH by name, so synthesis and repair need not choose it
   * - ``ICG*``
     - clock gates
     - platform
     - kept as read. The clock-gate wrapper instantiates ICGx2 (RVT) by name
   * - ``DFFHQx4_ASAP7_75t_*``
     - the rising-edge flop with a Q output
     - project
     - no scan twin, and every flop must be swapped for SDFH
   * - ``DFFLQx4_ASAP7_75t_*``, ``DFFLQNx*_ASAP7_75t_*``
     - falling-edge flops
     - project
     - no scan twin
   * - ``DFFASRHQNx1_ASAP7_75t_*``
     - the flop with asynchronous set and reset
     - project
     - no scan twin
   * - ``SDFL*_ASAP7_75t_*``
     - falling-edge scan flops
     - project
     - every scan flop must be SDFH. The platform's ``SDF*`` covers it as well
   * - ``DHLx*_ASAP7_75t_*``, ``DLLx*_ASAP7_75t_*``
     - latches
     - project
     - no scan twin, and the design is full scan

The platform's ``config.mk`` overwrites ``DONT_USE_CELLS``, so the Makefile passes the list on the
flow's command line. The floorplan's first hook and the repair hooks of placement, the clock tree
and detailed routing set it again, because the stock floorplan and detailed placement steps set
none, and their repairs then sized cells into barred xp cells (runs 070 and 071). Both levels drop
the synthesis buffers at the floorplan instead of repairing the unplaced netlist there on wire-load
models. On release 2.0's partition netlist that repair found one clock gate enable 16.4 ps short,
resized 675 cells up and replaced 258 buffers before placement, and the placement repair then
started at -98.7 ps against -66.2 ps without it (runs 131 and 133).

.. list-table:: Threshold voltages
   :header-rows: 1

   * - threshold voltage
     - cell suffix
     - used for
     - restriction
   * - LVT
     - ``_L``
     - logic and flops that synthesis maps to it, the SRAM clock buffers (BUFx8)
     - sizing keeps it
   * - RVT
     - ``_R``
     - most logic and flops, the clock tree, the clock gates, the scan-out buffers (BUFx4f) and the
       driving cells of the constraints
     - sizing keeps it
   * - SLVT
     - ``_SL``
     - logic and flops that synthesis maps to it, and at the top the cells that repair swaps on
       failing paths from the clock tree on
     - at most 32% of the cells, and sizing keeps it except in those swaps

These are the three libraries that the platform ships. Synthesis chooses among them, and every
later sizing step keeps the threshold voltage that synthesis chose (``set_opt_config
-keep_sizing_vt``), because free swaps took SLVT past the limit (run 007's record). From the clock
tree on, the top's repair may swap a cell on a failing path to a faster threshold voltage
(``SKIP_VT_SWAP=0``), because with sizing and buffers alone the crossbar's paths from the banks in
the east column still missed by 50 to 60 ps after routing (run 040), and the top's cells are about
6% SLVT. Cells as used gives the share of each threshold voltage on run 073.

Flow
====

Each stage reruns when the content of its inputs or settings changes, not their dates.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - hooks in ``flow/scripts``
     - output
   * - kit set-up
     - ``kit``
     -
     - ``build/kit/kit.mk``
   * - synthesis
     - ``LEVEL-synth``
     - (``tools/``)
     - ``build/LEVEL/synth.v``
   * - floorplan
     - ``LEVEL-floorplan``
     - ``floorplan_vt.tcl`` keeps each cell's threshold voltage in sizing.
       ``floorplan_macros_LEVEL.tcl`` places the macros, and at the top the channel and east
       column blockages. ``floorplan_pdn_LEVEL.tcl`` builds the grid.
       ``floorplan_scan_swap.tcl`` swaps in the scan flops, after ``floorplan_keepout_aspp.tcl``
       at the top
     - ``build/LEVEL/work/results/2_floorplan.odb``
   * - global placement
     - ``LEVEL-global-place``
     - ``place_pins_LEVEL.tcl`` constrains the pin sides. ``place_global_post.tcl`` stitches the
       chains, moves buffers out of the keep-out and runs ``place_checks.tcl``, which fails on an
       unconstrained endpoint, an unfixed, overlapping or outlying macro, or an unconnected supply
       pin. The make rule also fails on a constraint that matches no object
     - ``build/LEVEL/placed.def``, ``placed.v``
   * - placement
     - ``LEVEL-place``
     - ``place_repair.tcl`` repairs setup on the legal placement. ``report_placed.tcl`` reports
       placed timing and the cell mix
     - ``build/LEVEL/legal.def``, ``work/reports/3_placed_*``
   * - placed views
     - ``abstract``
     - ``abstract.tcl``, one corner a session
     - ``build/aspp_branch/views/``
   * - clock tree, partition
     - ``aspp_branch-cts``
     - ``cts_pre.tcl``, ``cts_post.tcl``, ``final_summary.tcl``
     - ``4_cts.odb``
   * - routing, partition
     - ``aspp_branch-route``
     - ``route_global_post.tcl`` repairs antennas with a 10% margin below each ratio.
       ``route_detail_post.tcl`` repairs timing on extracted wires and fails on open wiring
     - ``5_route.odb``
   * - final, partition
     - ``aspp_branch-final``
     - ``final_summary.tcl``
     - ``build/aspp_branch/final.def``, ``final.gds``
   * - routed views, partition
     - ``aspp_branch-views``
     - ``final_views.tcl``, one corner a session
     - ``build/aspp_branch/views/``
   * - hand-off views, after sign-off
     - ``handoff``
     - ``handoff_views.tcl`` for the abstract, ``handoff_model.tcl``, one corner a session, and
       ``handoff_sdc.tcl``, one corner and mode a session, with ``scripts/handoff_lef.py`` and ``scripts/handoff_sdc.py``
     - ``build/handoff/``
   * - view check
     - ``handoff-check``
     - ``scripts/view_timing.tcl`` in OpenSTA, ``scripts/view_lef.tcl`` and
       ``scripts/view_check.py``
     - ``build/checks/handoff/``
   * - pictures
     - ``pictures``
     - ``picture.tcl``
     - ``build/LEVEL/layout.png``

``LEVEL`` is ``aspp_branch`` or ``aspp``. The top reads the partition's LEF and Liberty views, so
its floorplan waits for them. Only plain fillers are used, because decap cells placed after
routing can break the spacing to wires. The kit ships no layout of its SRAMs, so they are empty
cells in the GDS.

Wire estimates
==============

Placement, its repairs, the clock tree stage and global routing estimate wires from a per-layer
resistance and capacitance table for M2 to M7 (``flow/kit/layer_rc.tcl``, loaded through
``LAYER_PARASITICS_FILE``). ``make rc-table`` fits it by least squares to the extraction of both
levels' routed databases, against each net's global-route guide length on each layer, so that the
estimate on the global routes matches extraction on the average. M1 carries no signal wire, so it
has no fitted figure and the platform's value stands there, as it does for the vias. The committed
table comes from the partition of run 053 and the top of run 051.

.. list-table::
   :header-rows: 1

   * - layer
     - share of guide length
     - capacitance (fF/um)
     - resistance (ohm/um)
   * - M1
     - none
     - 0.000 (platform's)
     - 70.4 (platform's)
   * - M2
     - 11.9%
     - 0.158
     - 35.6
   * - M3
     - 19.8%
     - 0.142
     - 36.7
   * - M4
     - 20.4%
     - 0.160
     - 27.5
   * - M5
     - 18.2%
     - 0.150
     - 23.5
   * - M6
     - 21.6%
     - 0.152
     - 20.3
   * - M7
     - 8.1%
     - 0.136
     - 13.3

The platform's table read 15% above the top's extraction (median estimate over extraction 1.148, run
051) and 18% above the partition's (run 029). On the release run, 073, the medians are 1.037 on the
partition and 0.972 on the top, and 53.0% of the partition's 4,817 nets over 10 um and 53.5% of the
top's 18,856 lie within 10%, against the 90% that the specification asks. The rest is the spread of
each net's coupling share, which no per-layer table sees (record of run 029). The estimate at
placement follows Steiner trees, which are shorter than the routes, so with the fitted table the
placed slack reads higher than before, and the margins of the next section allow for it.

Setup margins
=============

Each stage repairs setup toward its margin, the flow's setting that the table gives. The margin
must cover the slack that the later stages take from the stage's 500 worst endpoints, and a stage
holds it only where its repair reaches it, so the loss is held to both the margin and the worst
slack that the repair reached on its own wire estimate at the slow corner. A stage's loss on one
endpoint is its slack at that stage less its slack at sign-off, counted on the endpoints that
sign-off times in the functional mode. The table gives the worst
loss over the 500 endpoints and, in parentheses, the 90th percentile (``make setup-margins-branch``
and ``make setup-margins-top``, on the release run 159).

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - reached
     - measured loss (ps)
     - run
     - reason
   * - placement, partition
     - 52 ps
     - 55.3 ps
     - 43.5 (29.9)
     - 159
     - The worst loss of release 2.0's first candidate (46.1 ps, run 131) and a guard of 6 ps, by
       which the loss moves from one build to the next. Routing and extraction take it from the
       worst placed endpoints, most of it on the long weight nets.
   * - clock tree, partition
     - 25 ps
     - 18.6 ps
     - 15.7 (4.8)
     - 159
     - The worst loss of run 134 (18.4 ps) and the same guard. The repair mends failing paths
       only, and the hold buffers that follow it take a few picoseconds of what it reached.
   * - global route, partition
     - 25 ps
     - 12.5 ps
     - 5.6 (-4.4)
     - 159
     - The same setting as after the clock tree (run 134 lost 0.5 ps). Detailed routing and
       extraction gain slack on most endpoints.
   * - after detailed routing, partition
     - 5 ps
     - none
     - none
     - 131
     - The repair runs on extracted wires, so only fillers and the final extraction follow.
   * - placement, top
     - 150 ps
     - 79.3 ps
     - 120.1 (68.0)
     - 159
     - Placement sees the planned clock. Its repair stops near 90 ps whatever its target (47,190
       cells against 47,140 with 100 ps, runs 093 and 097), so the target costs few cells. The
       worst loss is on the packer's result registers.
   * - clock tree, top
     - 112 ps
     - 16.8 ps
     - 111.4 (24.0)
     - 159
     - The worst loss of the tree with named root and trunk cells (105.1 ps, run 157) and the
       partition's guard of 6 ps. The tree stage estimates wires as placement does. With 80 ps
       the repair left the packer's result paths, which run 160 um from the pool's mean
       multiplexers, above its target, and routing took about 100 ps from them.
   * - global route, top
     - 112 ps
     - -16.9 ps
     - 86.9 (5.3)
     - 159
     - Global routing does not repair at the top. Its repair put in about 6,500 cells that the
       repair on extracted wires does not need (runs 091 and 093, and 153 on the extraction
       rules). The target is the clock tree's setting, and the stage's own slack is what its
       estimate reads. That estimate, on the per-layer table, reads the clock's global routes 43 ps
       late on the mean against sign-off and 19 to 63 ps from register to register (runs 148 and
       150), so the stage loses most where it reads a capturing clock late.
   * - after detailed routing, top
     - 5 ps
     - none
     - none
     - 131
     - As in the partition.

The placement margin is ``PLACE_SETUP_MARGIN`` in each level's ``config.mk``. The clock tree and
global-route margins are ``SETUP_SLACK_MARGIN``, and the margin after detailed routing is
``ROUTE_SETUP_MARGIN``, in each level's ``backend.mk``. In the partition the repairs after the tree
and after global routing mend the failing paths alone (``REPAIR_FAILING_ONLY``). Finding a few
endpoints short, the stock repair sized every cell for slack and area, 2,066 and 1,571 cells in run
131 against 14 and 52 in run 134, whose partition draws 35.479 mW against 36.209. Hold is repaired at the fast corner to 6 ps
after the clock tree and after global routing (``HOLD_SLACK_MARGIN``). On extracted wires the
partition repairs to 6 ps and the top to 10 ps (``ROUTE_HOLD_MARGIN``), because flat timing counts
the top's input budgets from a mean clock arrival that includes the partitions' registers and lies
about 10 ps earlier at the fast corner. With 6 ps, flat timing missed hold in scan shift by 1.0 ps
(run 071). After global routing and on extracted wires, hold repair mends only the endpoints that
miss that margin. Without this, it padded endpoints that met it, among them about 360 SRAM read
nets with over 100 ps of hold slack.

The partition's margins cover its losses. The top's do not: on run 144 placement reaches 74.9 ps
and loses 122.5 ps, the clock tree reaches 21.2 ps and loses 62.0 ps, both on ``u_packer.res_tdata[41]``,
and global routing reads its worst endpoint at -32.5 ps on its own estimate against a loss of
19.5 ps (run 131: 86.0 against 141.1, 58.5 against 81.2 and -67.3 against 28.0 ps). On run 107 the top's worst
placement loss was the ``SI`` pin of a result queue's first scan register (154.0 ps against a target
of 150 ps), and with ``scan_en`` held low in the flow a functional endpoint (140.8 ps, run 119). On runs 068 to 073 the worst endpoints were crossbar
words and the east column's bank write data. Four changes were tried against this on the fitted RC
table (record of runs 054 to 066): placement that sees the planned clock, the table itself, the
crossbar's select copies placed by their loads, and repair on global-route estimates from placement
on. The last is the only one with which every margin covered its loss (run 064), but the routed top
then missed setup by 11.1 ps and its hold buffers took 10.9% of the cell area, so the flow keeps the
placement estimate and the item stays open.

Routed cells
============

``make cell-accounting`` sorts the cells of each level's final layout by the step that made them. A
cell whose name is in the synthesized netlist is logic from synthesis. The flow's own cells are known
by the name prefixes of the steps that add them: ``clkbuf_`` and ``sram_clock_buffer`` for the clock
tree, ``input`` and ``output`` for the port buffers, ``load_slew``, ``max_length`` and ``wire`` for
design repair, ``rebuffer`` and ``remap`` for timing repair, and ``hold`` for hold repair. Each hold
buffer is traced through buffers forward to its endpoints and back to its driver, and takes the
first class that fits: shift mode when it reaches scan inputs only, resets when its driver or an
endpoint is a reset port or register, ports when it starts at an input port or reaches an output
port, SRAM inputs, and functional for the rest. A cell of no known kind stops the accounting. Fillers
are counted apart. The share is of the cell area with the taps, so the hold buffers' share reads a
little lower than in the floorplan check, which leaves the taps out as sign-off does.

The top, run 073:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - share of cell area
   * - sequential, from synthesis
     - 7,015
     - 2,557.0
     - 33.7%
   * - combinational, from synthesis
     - 16,880
     - 1,887.5
     - 24.9%
   * - clock gates, from synthesis
     - 226
     - 62.6
     - 0.8%
   * - tie cells
     - 24
     - 1.0
     - 0.0%
   * - tap cells
     - 9,673
     - 282.1
     - 3.7%
   * - clock tree
     - 572
     - 87.9
     - 1.2%
   * - scan-out buffers
     - 5
     - 0.8
     - 0.0%
   * - port buffers
     - 721
     - 56.0
     - 0.7%
   * - design repair buffers
     - 6,868
     - 672.2
     - 8.9%
   * - timing repair buffers
     - 11,776
     - 1,137.1
     - 15.0%
   * - logic rebuilt by timing repair
     - 2,931
     - 334.3
     - 4.4%
   * - hold buffers, shift mode
     - 2,539
     - 210.8
     - 2.8%
   * - hold buffers, resets
     - 20
     - 1.6
     - 0.0%
   * - hold buffers, ports
     - 2,516
     - 213.6
     - 2.8%
   * - hold buffers, SRAM inputs
     - 0
     - 0.0
     - 0.0%
   * - hold buffers, functional
     - 1,029
     - 85.8
     - 1.1%
   * - all cells
     - 62,795
     - 7,590.2
     - 100.0%

The partition, run 073, the same as on runs 068 and 069:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - share of cell area
   * - sequential, from synthesis
     - 4,001
     - 1,458.6
     - 31.5%
   * - combinational, from synthesis
     - 19,269
     - 2,182.5
     - 47.2%
   * - clock gates, from synthesis
     - 78
     - 21.6
     - 0.5%
   * - tie cells
     - 10
     - 0.4
     - 0.0%
   * - tap cells
     - 1,746
     - 50.9
     - 1.1%
   * - clock tree
     - 187
     - 38.4
     - 0.8%
   * - scan-out buffers
     - 10
     - 1.1
     - 0.0%
   * - port buffers
     - 383
     - 27.9
     - 0.6%
   * - design repair buffers
     - 2
     - 0.2
     - 0.0%
   * - timing repair buffers
     - 3,093
     - 247.7
     - 5.4%
   * - logic rebuilt by timing repair
     - 4,003
     - 463.1
     - 10.0%
   * - hold buffers, shift mode
     - 452
     - 34.7
     - 0.7%
   * - hold buffers, resets
     - 3
     - 0.2
     - 0.0%
   * - hold buffers, ports
     - 1,001
     - 85.5
     - 1.8%
   * - hold buffers, SRAM inputs
     - 8
     - 0.7
     - 0.0%
   * - hold buffers, functional
     - 180
     - 13.2
     - 0.3%
   * - all cells
     - 34,426
     - 4,626.9
     - 100.0%

Synthesis gave the top 25,691 cells and 4,126.8 um2. Routed, it holds 53,122 cells besides 9,673
taps, and 7,590.2 um2 with the taps, 1.8 times the synthesized area. Nearly all the added cells are
buffers: 11,776 from timing repair, 6,868 from design repair and 6,104 from hold repair, with 721
port buffers and 572 in the clock tree. Timing and design repair add about 2,140 um2 with the logic
they rebuild, and hold repair 512 um2. That is 6.7% of the cell area with taps, and 7.0% in the
floorplan check, which counts 511.8 of 7,307.1 um2 without them (run 073). The scan flops add
514 um2, because every SDFH is 0.073 um2 larger than the DFFHQN that synthesis chose, and the taps
282 um2. Of the top's 2,516 hold buffers on port paths, 2,061 sit on the 512 bits of
``tile_tdata`` and ``wgt_tdata``, since each bit loads two queue entries and the specification's
minimum input delay is zero from the mean register arrival. The shift-mode class (2,539) pads scan
paths between registers on different clock leaves, which the scan stitching by location does not
avoid.

Synthesis gave the partition 26,750 cells and 3,678.3 um2. Routed, it holds 32,680 cells besides
1,746 taps, and 4,626.9 um2 with the taps, 1.26 times the synthesized area. Timing repair rebuilt
logic, so that about 3,400 fewer synthesized gates remain and 4,003 of its own (``remap``) take
their place, and it added 3,093 buffers. Hold repair added 1,644 buffers, 1,001 of them on port
paths, mostly the weight inputs (``wgt_data``), and the scan flops add 292 um2.

Compared with runs 068 and 069, the top has 1,250 more cells, 950 of them design repair buffers,
and 145.5 um2 more cell area with the taps. On those runs the floorplan repaired setup on the
unplaced netlist and sized cells up, many of them into barred masters, and since run 071 placement
sizes the synthesized cells on real wires instead (record of runs 070 to 072). Compared with run
051, on the platform's RC table and with margins of 20 and 15 ps, the top has 1,452 fewer cells:
384 fewer design repair buffers, 1,551 fewer timing repair buffers and 393 fewer hold buffers (664
fewer functional ones), while timing repair rebuilds 1,563 more gates. No class shows an excess
that the flow can remove without the specification's port budgets or the scan order changing.

Cells as used
=============

``make cell-lists`` writes the tables below from each level's final netlist of run 073, with every
cell master counted under its Liberty family and threshold voltage in the kit's slow libraries and
the SRAMs and partitions apart (tap and filler cells are in the layout only). Neither level has
used a cell of a barred master since run 071. The 979 that the top held on run 069 (INVxp33,
INVxp67, NAND2xp67 and NOR2xp67) came from the floorplan's repair, which ran before any stage set
the dont-use list (record of runs 070 to 072).

.. include:: cell_lists.rst

Release 2.0
===========

Release 2.0 is a base-layer spin with release 1.1's function in its sources. The changes from
release 1.1 are these.

- The bank write data are registered at the bank's pins (Specification, Tile banks), 512
  registers and 16 clock gates.
- Both levels get spare cells, 42 groups in the partition and 50 at the top, each a tie cell, a
  NAND2, NOR2, AOI22, OAI22, inverter, buffer and scan flop (``flow/scripts/place_spares.tcl``).
  They are added after scan stitching, spread over the cells that global placement put in bins
  of 8 um, with every input on the group's tie cell and every output free. The gates are
  dont_touch. The flops' clock pins are on the tie cell too, so that the clock tree does not
  reach them and they draw no clock power, and they stay out of every chain. The tree stage and
  the partition's timing views leave them out of the mean register arrival, since they have no
  clock arrival. ``doc/spare_cells.rst`` lists the groups and their places.
- Scan stitching takes each clock net's registers one after another inside a chain (Scan).
- The port budgets are read again on the present tree before each later repair, since sign-off
  picks its mean-arrival register on the routed layout (``flow/scripts/port_budgets.tcl``).
- The top's global routing does not repair, and its placement margin is 150 ps (Setup margins).
- The bank places stay release 1.1's. The floorplans tried and their figures are in
  ``runs/080-floorplan-2.0.rst``.
- The hand-off LEFs are compared with a table of release 1.1's pins, outlines and keep-out window
  (``doc/views_release_1.1.tsv``, written by ``scripts/view_table.py`` from release 1.1's views).

Release 1.1 ECO
===============

Release 1.1 gives the results and the pooled means the symmetric INT8 bound of -127 (Specification,
Numbers) as a functional ECO on the routed databases of release 1.0. Its patches, ECO stage and
sign-off configurations are at its release commit, 4150e54, from which make builds it, and release
2.0 holds its function in the sources. At 1.1 the RTL, model, bench, constraints and flow scripts of
1.0 stayed as they were, and the RTL, model and bench changes were patches in ``eco/``, which
``make eco-sources`` applied to a copy in ``build/eco/src``. The patched RTL is synthesized at each level as the reference for
equivalence.

The change sets bit 0 of a byte that 1.0 gives as 8'h80, so only the registers of bit 0 take new
logic: ``result[0]`` of the requantizer in each of the eight columns of the partition, and bit 0 and
bit 8 of the eight assembly slots of the pool at the top. A patch from the synthesis of the patched
RTL would copy the fan-in cones of those registers, 3,228 cells in the partition and 41 at the top
(``scripts/eco_cone.py`` on the patched netlists). The gate patch touches fewer: two NOR3 gates and
an AO31 gate for each byte set bit 0 when bit 7 is set and bits 1 to 6 are clear, from the byte's
register inputs, and the new net feeds the bit 0 registers. That is 24 cells and 32 nets in the
partition, and 6 cells and 10 nets at the top, where one patch for each mean byte feeds all eight
slots. The equivalence check proves each level's ECO netlist equal to the patched RTL with scan held
off.

``flow/scripts/eco_stage.tcl`` runs on a copy of 1.0's final database in the stock flow's set-up of
its level. Every placed cell of 1.0 but the fillers is locked, the patch (``flow/scripts/eco_patch.tcl``
with ``flow/LEVEL/eco_patch.tcl``) adds its gates next to the registers, and the router places them
and routes only the changed nets in an incremental session, with fillers giving way. The patch's
gates are SLVT, because they lengthen paths that end with little slack: with LVT gates the
partition's requantizer paths missed setup by 22.7 ps in the stage's own timing, and with SLVT
gates by 9.0 ps (run 076). Cells on the paths through the patch that then miss 5 ps of
setup take SLVT in place, since an SLVT cell has the same outline and pins, so that no place or
wire changes. The clock tree's cells and sinks are held. Hold is repaired last with each level's
routed-stage margin, and no setup slack is given away elsewhere, since paths that do not pass the
patch keep 1.0's cells. The stock final stages then write the database, DEF and GDS under
``build/eco/LEVEL``. The partition's views are written from its ECO database one corner a session,
and the top's ECO reads them and merges the partition's ECO GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - scripts
     - output
   * - patched sources
     - ``eco-sources``
     - ``eco/*.patch``, ``scripts/eco_design.py``
     - ``build/eco/src/``
   * - synthesis of the patched RTL
     - ``eco-synth-LEVEL``
     - (``tools/``)
     - ``build/eco/LEVEL/synth.v``
   * - ECO stage and final
     - ``eco-LEVEL``
     - ``eco_stage.tcl``, ``eco_patch.tcl``, ``final_summary.tcl``
     - ``build/eco/LEVEL/final.def``, ``final.gds``
   * - partition views
     - ``eco-views``
     - ``final_views.tcl``, one corner a session
     - ``build/eco/aspp_branch/views/``
   * - equivalence
     - ``eco-equivalence``
     - (``tools/``)
     - ``build/eco/LEVEL/equivalence/``

The sign-off configurations ``signoff/aspp_branch_eco.toml`` and ``signoff/aspp_eco.toml`` include
the same locked limits and settings as 1.0's, with a ``[frozen]`` table against 1.0's final layout
(ports, pins, pin order, outline, placement, clock tree and logic kept, the patched registers
excepted) and bounds on the ECO's size as their own targets. ``RELEASE`` (1.1 by default, or 1.0)
selects the layouts that the hand-off views and the project's own sign-off scripts read.

The figures of the other sections are those of release 1.0, whose stages up to routing the ECO
keeps. ``runs/075-eco-1.1.rst`` gives the ECO's figures and those of the release run 078 beside
1.0's.

Open items
==========

These are release 2.2's (run 159); ``signoff/pending`` gives each with its figures and reason.

- The top's setup margins. The written margins of 150, 112 and 112 ps cover the losses after
  placement, the clock tree and global routing (120.1, 111.4 and 86.9 ps, all on the packer's
  result registers), but the repairs reach only 79.3, 16.8 and -16.9 ps, and global routing, which
  does not repair at the top, loses 86.9 ps against release 2.0's 19.5 ps (Setup margins,
  ``runs/149-release-2.2.rst``). The top meets setup at sign-off with 22.6 ps in hand.
- The block's mean register clock arrival, 392.2 ps at the slow corner against the target of
  release 1.1's 390 ps. The tree is balanced to the partitions' latest register, whose view puts it
  230 ps behind the partition's clock pin. Clock trees of named SLVT cells at both levels took the
  partition's registers to 150.0 ps behind the pin and the block's mean to 292.2 ps on release
  2.2's placement of the top, but clean builds of that flow failed the top's IR drop and power
  goal, or setup, and the flow keeps release 2.2's trees (``runs/160-slvt-trees.rst``).
- The per-layer RC table is fitted to both levels and loaded at every stage, but its global-route
  estimate agrees with extraction within 10% on 53.3% of the partition's and 53.9% of the top's
  nets over 10 um, against 90% (Wire estimates). On the top's clock routes it reads 19 to 63 ps
  late from register to register.
- The top's IR drop is within its 1.5% share with the chip's bump array at 43.2 um, and far over it
  at 86.4 um: 4.48% on VDD and 3.70% on VSS (run 067, on run 051's layout).
- The timing models, which the layout tool's timer writes, read ``csr_rready``'s hold 12.9 ps more
  cautiously than sign-off's timer, whose delay of an AO221 with two inputs on one net is the
  slower one (Verification, View check). Every port lies within the view check's tolerance.
