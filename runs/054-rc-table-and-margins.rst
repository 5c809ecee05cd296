=====================================================
054 to 068: the fitted RC table and the setup margins
=====================================================

The per-layer RC table was fitted to both levels' extraction (the partition of run 053 and the top
of run 051) and loaded at placement, repair, the clock tree and global routing. Both levels were
rebuilt on it. The partition runs are ``make aspp_branch-final`` and the top runs ``make
aspp-final``, all at 8 threads, each judged by sign-off's slack check alone (``signoff run --only
slack``) unless the table says otherwise. Losses are the worst over the 500 worst endpoints of
each stage against sign-off's slow-corner slack.

Partition
=========

On the fitted table the partition signed off whole (run 054, setup +29.7 ps, hold +5.0 ps), but its
clock tree stage lost 20.8 ps on ``g_column[4].u_requant.partial[33]`` against a 15 ps margin. The
fitted table reads placed wires lower than the platform's, so more of the loss shows after the
tree. With 25 ps after the tree (run 055) the losses were 40.3, 12.4 and -0.5 ps against margins
of 50, 25 and 25 ps, and setup +34.2 ps.

Top
===

The table alone (run 056) took the top from +4.0 ps (run 051) to -49.4 ps. The worst paths were
the crossbar's east half and the east column's bank write data, and the placement and tree stages
lost up to 186 and 146 ps on them. Four changes followed, each from those paths.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at sign-off
     - loss: placement, tree, global route (ps)
   * - 056
     - fitted table alone
     - -49.4 ps
     - 186.1, 146.1, 21.5
   * - 057
     - placement sees the planned clock: SRAM leads of 80 and 70 ps and the partitions' clock-pin
       insertion (219.8 ps) as latencies
     - -97.6 ps
     - 233.0, 180.1, 7.4
   * - 058
     - 057 with the crossbar's select copies moved to their loads
     - +20.6 ps
     - 96.9, 78.4, 39.8
   * - 059
     - the copies moved, without the planned clock
     - -82.0 ps
     -
   * - 060
     - 058 with margins of 100 and 80 ps
     - +17.2 ps
     - 113.2, 104.0, 41.5
   * - 061
     - 058 on the partition of 055
     - -8.4 ps
     - 137.1, 79.2, 52.3
   * - 062
     - 060 on the partition of 055
     - +17.4 ps
     - 117.1, 115.8, 26.9
   * - 063
     - 061 with repair on global-route estimates at placement and after the tree
     - -16.7 ps
     - 79.8, 66.3, 3.7
   * - 064
     - 063 with margins of 100 and 80 ps
     - -11.1 ps, hold buffers 10.9%
     - 81.4, 79.1, 52.5 (all covered)
   * - 065
     - 062 with margins of 120 and 120 ps
     - +11.3 ps
     - 132.0, 123.0, 36.6
   * - 066
     - 064 with hold repaired on the placement estimate after the tree
     - -27.4 ps
     - 96.8, 95.7, 21.1
   * - 068
     - 062, rebuilt by ``make signoff`` from a clean clone
     - +17.4 ps
     - 117.1, 115.8, 26.9

The east half's copy of the granted banks (``read_bank_east``) sat by the arbiter at x = 165 um,
and its select logic in the east column at x = 308 um, so a chain of nine buffers led to the
crossbar words (run 051). The copy's input had 246 ps of slack. After global placement each copy
now moves to the middle of its loads, and the crossbar words went from the worst class to +39.7 ps
(run 062).

Run 051 had shown why the placed slack misleads: the bank write data leave the queue's entry
multiplexer through a chain of buffers, and the pins of each facing pair in the east column face a
6 um channel that the keep-out closes at its south end. The final buffers stand in that channel up
to 50 um from the pin (run 062, bank 9), while the placement estimate draws the net straight
across the SRAM. At placement the planned clock already takes the SRAM's 80 ps lead off these paths
(run 058, bank 9, ``wd_in[6]``: required time 749.0 ps against an ideal 829.0), yet they still
lose up to 117 ps.

Single runs swing widely. The planned clock made the top worse alone (057) and better with the
copies moved (058 against 059), and the configuration of 058 fell from +20.6 to -8.4 ps on the
rebuilt partition (061). With margins of 100 and 80 ps the result held at +17.2 and +17.4 ps on
both partitions (060 and 062), so the flow keeps that configuration. Repair on global-route
estimates (063, 064, 066) was the only change with which the losses fit the margins, but it left
the placed design 57 ps short of its target, missed setup at sign-off, and in 064 put in hold
buffers beyond the specification's 10% of cell area.

The clean rebuild (run 068, commit f5aa187) reproduced run 062 exactly, and both levels gave
SIGNOFF PASS:

::

  SIGNOFF PASS aspp_branch: 27 passed
  SIGNOFF PASS aspp: 29 passed
  placement           500    117.1 ps  79.7 ps 100 ps
  clock tree          500    115.8 ps  65.0 ps  80 ps
  global route        500     26.9 ps   4.9 ps  80 ps

The 20 worst setup endpoints of run 068 were read. Fifteen are write data and one an address of
banks 8 to 11 (+17.4 to +34.2 ps), three are the pool's lane sums (+25.7 to +31.6 ps) and one a
result queue's scan input. The crossbar halves, the worst class of run 051, now start at +39.7 ps.
The bank paths follow the channel of each facing pair and would need a floorplan change, and the
lane sums are adder paths whose slack moves from build to build, so no further change was made.

Not checked in these runs: the top runs other than 068 had no whole sign-off, only its slack
check, so their hold, IR and DRC figures are the flow's. The runs' margin losses are measured
against sign-off's slack of each run. The top's placement and tree margins stay open in
``signoff/pending``.
