=======================================================
Runs 160 to 170: SLVT clock trees, not released
=======================================================

Release 2.2 left the block's mean register clock arrival at 392.2 ps at the slow corner, 2.2 ps
above the target of release 1.1's 390 ps. These runs keep release 2.2's RTL, constraints, floorplans
and every repair, and change the cells of both levels' clock trees, one step of the top's clock hook
and the threshold of the top's clock ECO after routing (commits ccbd523 and 6c20abb). They brought
the block's mean clock arrival to 292.2 ps on release 2.2's placement of the top, but clean builds
failed the top's IR drop and power goal (run 169) or setup (run 170), and the flow went back to
release 2.2's trees (commit 521a9a9). Release 2.2 stays the chip's view. Every run is on 8 threads.
Runs 160 to 165 start from release 2.2's placement of the top, runs 167, 168 and 170 from run 166's,
and each is judged by ``signoff run signoff/NAME.toml --only`` with the groups that the text names
and its own output folder; runs 166 and 169 are ``make signoff`` from clean clones.

What sets the depth
===================

On release 2.2's top, the tree stage put the partitions' clock pins 170.4 to 175.9 ps after the
clock pin at the slow corner, and their latest registers, 230 ps behind the pin in the partition's
slow view, at 400.6 to 406.1 ps. The tree balances every sink to its latest branch, so the top's
registers came at 392.9 ps on the mean. Two runs took the partition pins off the tree, so that the
tree builder balanced the top's registers alone, and hung them on the tree afterwards:

.. list-table::
   :header-rows: 1

   * - run
     - partition pins
     - top registers' mean, tree stage, slow
     - partition pins, slow
     - result
   * - 160
     - each on the tree net nearest in arrival and distance, behind a buffer of its own
     - 340.4 ps before the pins were hung
     - 171.5 to 271.5 ps against 127.2 wanted
     - not kept: the partitions' registers 67 to 121 ps after the top's mean
   * - 161
     - each on a chain of its own from the root buffer, a buffer every 60 um along the channels
     - 354.5 ps
     - 160.6 and 161.0 ps (north), 235.8 and 237.3 ps (south)
     - not kept: the partitions' registers 31 to 103 ps after the top's mean

A stage of the chain took 39 ps for 60 um at the slow corner, 0.6 ps a micron, as the tree's own
levels do from the root to the partition pins. The south partitions' pins lie 200 to 270 um of
routing from the root, so no tree brings them much before 170 ps, and the depth of the block's
tree is that of the partitions' own trees behind their pins. Both runs also left SRAMs late against
their leads, and were stopped at the tree stage.

The partition's tree
====================

The partition's tree builder had picked its own cells, all RVT, and its registers came 213.2 ps
behind the clock pin on the mean at the slow corner (latest 230 ps). The top's tree names its cells
(release 2.2), and the top's registers, with the flow's SLVT cells in its root and trunk only, had
not come earlier, because the tree was balanced to the partitions (run 151).

.. list-table::
   :header-rows: 1

   * - run
     - partition tree cells
     - partition registers behind the pin, slow, typical, fast
     - partition, flow after routing: setup, hold, hold buffers
   * - 159 (2.2)
     - the tree builder's, RVT
     - 213.2, 152.9, 119.1 ps
     - +14.2, +6.3 ps, 1,053
   * - 162
     - named root, trunk and cluster cells, RVT, clusters of 50 um
     - 207.9, 150.5, 118.0 ps
     - routed; figures not kept
   * - 163
     - the same in SLVT
     - 150.0, 117.6, 100.4 ps
     - +26.0, +7.6 ps, 783

Run 163's partition was timed in sign-off (``--only timing``): setup +31.8 ps, hold +7.0 ps, with
every check of the group passing. Its setup margins are covered: 33.8, 12.6 and -0.1 ps lost
against 52, 25 and 25 ps written, 55.3, 22.3 and 22.9 ps reached.

The top's tree
==============

On run 163's partition the top's tree was built in SLVT as well (the same named cells and the
clusters' drivers in SLVT):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top registers' mean, tree stage, slow
     - sign-off setup, hold
     - result
   * - 163
     - SLVT tree
     - 295.0 ps
     - +15.5, +8.6 ps
     - ``u_branch1`` 17.8 ps after the top's mean: a padding buffer of 29.5 ps for a partition
       11.7 ps early
   * - 164
     - a padding buffer that leaves a partition further from the top's mean is taken out
     - 295.5 ps
     - +21.5, +8.4 ps; clocks pass
     - taken to the clean build
   * - 165
     - as 164, setup margin after the tree 127 ps (run 164's loss of 121.0 ps and the 6 ps guard)
     - 295.5 ps
     - +17.2, +8.5 ps
     - not kept: repair reached 49.3 ps after the tree against 61.5, and -27.6 ps at global
       routing

On run 164 the block's mean register clock arrival, flat on sign-off's extraction (``make
clock-arrivals`` on the run's sign-off outputs), was 292.2, 227.8 and 194.3 ps at the slow, typical
and fast corners, the top's registers at 292.1 and the partitions' at 292.3 ps at the slow corner.

The first clean build
=====================

Run 166 was ``make signoff`` from a clean clone of commit ccbd523. Its partition was run 163's and
passed sign-off (27 checks), but its top was placed anew. Runs 163 to 165 had kept release 2.2's
placement of the top, because the placement stages did not count the partition's views among their
inputs, and the new views change both the timing of the partitions and their planned clock (167.4
against 230.2 ps of insertion delay). The build now counts them (``Makefile``, placement
signatures).

On the new placement the tree stage put the top's registers at 323.3 ps on the mean and the
partition pins at 171.5 to 199.7 ps. After routing the flow read +5.5 ps of setup, and the clock
ECO then moved three crossbar registers that it read 33 to 35 ps late onto their clock gates'
outputs, one of them 90 um from its gate in the east column, where they came 88 to 98 ps late. Its
next rounds moved their gates onto trunk nets, and the flow's setup after routing fell to -95.2 ps
(-59.3 ps in its final report), on a tap word register whose clock came at 521.8 ps. The run was
stopped during the top's sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - change, on run 166's placement
     - tree stage, top registers' mean, slow
     - result
   * - 167
     - release 2.2's RVT tree cells at the top
     - 404.7 ps
     - stopped at the tree stage: the pool SRAM less than half its lead early
   * - 168
     - SLVT tree; the clock ECO moves port registers more than 40 ps late, not 30
     - 323.3 ps
     - the ECO moved none; flow +5.5 ps after routing; sign-off setup +33.4 ps, hold +8.3 ps,
       clocks pass; margins lost 94.3, 53.5 and 80.5 ps, reached 76.3, 35.8 and -30.3 ps

The ECO's threshold of 40 ps leaves 5.45 ps of sign-off's 45.45 ps port skew for the difference
between its reading and sign-off's, about 6 ps. At 30 ps it had acted on registers that sign-off
allows.

The second clean build
======================

Run 169 was ``make signoff`` from a clean clone of commit 6c20abb. It gave the layouts of runs 163
(partition) and 168 (top), and the partition's SIGNOFF PASS (27 checks; setup +31.8 ps, hold
+7.0 ps, 35.855 mW against release 2.2's 35.485 mW). The top gave SIGNOFF FAIL: 27 checks passed,
among them every timing group and the clocks check (setup +33.4 ps, hold +8.3 ps), and two failed.
The IR check read 1.6536% on VDD against 1.5%, 11.6 mV at ``clkbuf_leaf_5_core_clk``, an SLVT
BUFx24 leaf of the tree that draws 42.4 uW at (90.3, 252.5) um, in the 6 um channel between the
fifth and sixth tile banks from the west end of the band. The power goal read 246.38 mW against
release 1.1's 246.2 mW (release 2.2: 244.22 mW), with each partition at 35.855 mW. The thirteen pins below 1.5% all lie on that buffer's
row in the channel, within 1 um of it. How the grid feeds that channel was not examined.

Run 170 blocked the channels between tile banks for placement while the tree was built (11
channels), so that no tree cell stood in them, on run 166's placement (a change to the clock hooks
that was not committed). The flow then read -113.1 ps at global routing and -14.2 ps after routing,
and sign-off setup missed by 13.6 ps (``u_pool.means_valid`` to ``u_packer.res_tdata[56]``). The
run was stopped there, and its IR check was not run.

Result
======

Named SLVT cells take the partition's own tree from 213.2 to 150.0 ps at the slow corner, and the
top's tree, balanced to the partitions, follows it: on release 2.2's placement the block's mean
clock arrival was 292.2 ps (run 164) with sign-off setup +21.5 ps and hold +8.4 ps. That layout
cannot be rebuilt from the committed flow, since it kept a placement made with the old views. On
the clean build's placement no variant passed every check: the route stage's clock ECO made
crossbar registers late (run 166), an RVT tree at the top stopped on an SRAM's lead (run 167), the
SLVT tree's leaf in a bank channel broke the IR limit and the block drew 0.18 mW over the power goal
(run 169), and keeping the tree out of the channels missed setup (run 170). The flow keeps release
2.2's trees, and the block's mean clock arrival stays open in ``signoff/pending`` at release 2.2's
392.2 ps. The change to the build (the placement stages count the partition's views, commit
8771239) stays. It changes no result: at the final commit the top, rebuilt from global placement
on, gave the same DEF as release 2.2's flow on the same machine.
