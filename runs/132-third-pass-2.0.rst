========================================
Runs 132 to 144: release 2.0, third pass
========================================

The third pass of release 2.0 works on the two figures that kept run 131 behind release 1.1: the
block's power (246.93 mW against 246.2) and the block's mean register clock arrival (452.0 ps at
the slow corner against 384.5). It ends with the release run, 144, which releases 2.0. Run 140
was the release run of the candidate before the clock ECO, and run 141 a tree design judged while it
ran. Every run is on the 2.0 sources at 8 threads unless it says otherwise. Partition figures come from ``signoff run`` with ``--only
power,slack,clocks,electrical``, top figures at the tree stage from a session on the stage's
database at the slow corner on the placement estimate.

Partition power at its causes (runs 132 to 134)
===============================================

The partitions draw the whole miss: each took 36.209 mW in run 131 against 35.871 mW in release 1.1,
while the top's own share was already below 1.1's (102.09 against 102.69 mW). Both builds' databases
were read side by side at the start of the placement repair (release 1.1's partition is release
1.0's layout):

.. list-table:: Partition at the start of the placement repair, slow corner, placement estimate
   :header-rows: 1

   * - figure
     - release 1.1 (run 078)
     - run 131
   * - worst slack, total negative slack
     - -43.9, -963 ps
     - -107.0, -7,944 ps
   * - endpoints within the 50 ps target
     - 700
     - 868
   * - timing-driven global placement, total negative slack near the end
     - -507 ps
     - -2,760 ps
   * - wire length entering detailed placement
     - 177,408 um
     - 182,261 um
   * - logic cones rebuilt by the repair
     - 2,928
     - 3,828
   * - clock tree buffers, depth, latency
     - 185, 6, 216 to 234 ps
     - 268, 7, 240 to 253 ps

The pins are the same in both builds (all 405 signal pins at the same place, size and layer), and
the 42 spare groups take 42 um2 and stand no nearer the failing paths than other cells. The
synthesized netlists differ by 156 cells and their Vt mix, and both meet timing on wire-load models.
The one input of global placement that differs in kind is the floorplan's setup repair. On run
131's netlist it found the output gate enable of the drain (``u_drain.u_out_gate``) 16.4 ps short
on wire-load models, and then resized 675 cells up and replaced 258 synthesis buffers with 235 of
its own before any cell was placed. Release 1.0's netlist had no violation there, so its repair
changed nothing. In run 131, 25 of the 30 worst placed paths start at two control registers that
reach all eight columns (``u_control.stage_pixel[24]``, 517 loads, and ``multiply_half``, 513
loads) over 180 to 270 um of wire, and the MAC sum and requantizer operand gate groups are spread
wider (half-perimeter 457 against 323 um for ``u_sum_1_gate``), which took 24 more buffers behind
the gates and 58 more above them.

The margins were the second cause. Each stage's repair reached far more than it lost (71.1, 33.6 and
25.4 ps against 46.1, 3.3 and 0.7 ps in run 131), and sign-off left 44.4 ps. The repairs after the
tree and after global routing found a few endpoints short of 25 ps and then sized every cell for
slack and area (2,066 and 1,571 cells, most of them up).

.. list-table:: Partition changes, sign-off figures
   :header-rows: 1

   * - run
     - change
     - placed cells (flow count), tree buffers
     - setup, hold, port skew (ps)
     - power: clock, sequential, combinational, macros, total (mW)
   * - 131
     - release 2.0 second-pass candidate
     - 33,541, 268
     - +44.4, +8.0, 7.1
     - 1.355, 2.928, 7.477, 24.449, 36.209
   * - 132
     - targets set to each stage's loss and a 6 ps guard: placement 52 ps, tree and global route
       10 ps
     - 32,666, 268
     - +33.3, +5.7, 8.2
     - 1.281, 2.922, 7.319, 24.449, 35.972
   * - 133
     - and the floorplan drops the synthesis buffers in place of the wire-load repair (placement
       repair starts at -66.2 ps)
     - 31,884, 201
     - +30.9, +5.7, 7.0
     - 1.187, 2.932, 7.150, 24.473, 35.743
   * - 134
     - and the repairs after placement mend failing paths alone (14 and 52 cells resized after
       the tree and global routing, against 2,066 and 1,571)
     - 31,127, 201
     - +29.7, +5.5, 6.6
     - 1.186, 2.924, 6.896, 24.473, 35.479

Run 134 keeps every partition target: its margins cover their losses (55.3, 26.5 and 15.0 ps
reached against 36.5, 18.4 and 0.5 ps lost), and its hold of 5.5 ps lies at the 6 ps repair margin,
as the final extraction reads it within 1 ps. Run 131's 8.0 ps was above that margin by chance. The
three changes are kept. Two proposals from the comparison were not tried: a copy of the control
broadcast registers for each half of the columns, and a scan order that keeps the place order and
changes clock net only between distant registers. Ordering the chains by clock net added 2,545 um
to the functional output nets, mostly in the weight distributor, and took the tree stage's hold
buffers from 1,467 to 1,059.

The top's tree at its cause (runs 135 to 138)
=============================================

Why placement moved the crossbar's east half down the east column was examined on runs 078 and 131
(``3_place.odb``). The crossbar joins the column banks' read pins, the band and branch 3's pins,
which lie behind ``u_branch1``, and any place along the band's south edge and down the column gives
about the same wire length, so cell density decides. Run 131's 256 new write-data registers of the
west banks sit in the band at x = 213 to 234 um, just above where branch 3's tap words stood in
release 1.1, and the band's cell area there rose from 1,562 to 1,639 um2. Branch 3's tap words slid
down the column (centroid from (229.5, 211.5) to (271.8, 151.6) um) and the east-half words followed
them. Timing did not drive the move: at the end of global placement the crossbar's paths had more
than 229 ps to spare. At sign-off the east half's words improved (worst +13.7 against +45.2 ps), so
the top's worst endpoint moved from the crossbar in release 1.1 to the packer's ``hold_data`` in
run 131, while branch 3's tap words lost median slack (137.7 against 75.7 ps).

.. list-table:: Tree designs at the tree stage
   :header-rows: 1

   * - run
     - design
     - result
   * - 131
     - balanced tree, root where the tree builder puts it
     - 87 sinks beyond 250 um of the clock pin, root at (146.2, 148.5) um, 622 tree buffers, top's
       mean 425.6 ps (release 1.1: 370.5 ps)
   * - 135
     - the crossbar's east-half words and gates and branch 3's tap words held in the band's
       south-east corner by a region (165 cells in x = 240 to 292.95 um, y = 207.36 to 235 um)
     - root back at the band's south edge (161.6, 208.4) um, but 77 other registers took the
       column (bank 8's write data, a result queue, the packer's result registers), 729 tree
       buffers, depth 10; not kept
   * - 136
     - every top register and clock gate held in the band and the column north of 160 um by
       one region
     - refused by global placement, which closes a region to every other cell (GPL-0301); not kept
   * - 137
     - the column south of 160 um closed to logic by a soft placement blockage
     - no sink beyond 250 um, root at (149.5, 208.7) um, 580 tree buffers, top's mean 425.2 ps;
       the column banks' pin registers stood 45 to 125 um from their SRAMs and the tree stage read
       -57.3 ps of setup; not kept
   * - 138
     - the partitions' clock pins off the balanced tree, fed from the clock port by a buffer at
       every turn of a path down the vertical channel, and the top's tree delayed at its root to
       meet them
     - the feed reached the upper pins at 142 ps and the lower at 220 ps, later than the balanced
       tree's pins; SRAM buffers that joined the root's delay chain made the top 120 ps later, and
       with the chain left out seven SRAMs missed half their lead; not kept
   * - 141
     - the tree builder reads a copy of the partition's views whose latest register arrival is
       their mean (217.7 ps at the slow corner, 18.0 ps earlier), as the plan's review asked
     - one delay buffer ahead of each pin in place of three or four, but the top's mean 427.1 ps
       and 709 tree buffers: the pins came later, not the registers earlier; not kept

Run 137 found the cause. On its placement the tree builder reached the top's registers at 247.1 ps
on the mean without the partitions' clock pins and at 398.6 ps with them. The tree balances each
pin against the latest register of the partition's view (228 to 236 ps behind the pin), so the
depth of the whole top follows the earliest arrival that it can give the lower partitions' pins,
which stand 240 to 270 um from the clock pin along both axes, and not the column's sinks. Release
1.1's tree reached those pins at 153 to 174 ps, run 131's at 197 to 219 ps after the delay buffers.
The plan's review (``doc/design_review.rst``, Release 2.0 top clock distribution) asked for a tree
balanced to the partitions' mean register rather than their latest. Run 141 gave the tree builder
such a copy of the views: the top's mean did not move, so the depth is set by the trunk that
reaches the lower pins, not by the insertion delay the tree builder reads.

Integration and the port skew (run 139)
=======================================

Run 134's partition under run 131's top flow (run 139) drew 101.88 mW at the top's own level, and
the top's mean register arrival fell to 419.1 ps at the slow corner, but sign-off's port skew
failed: ``u_tap_fetch.u_crossbar.g_half[1].g_branch[2].word[29]`` came 64.8 ps after the mean, with
four more registers over 45.45 ps. It is the first flop of chain 45: the chains start and end on the
flops nearest their ports, the flops down the east column are the nearest to the scan ports on the
south edge, and the tree reaches them last. The tree stage had judged it less than 15 ps late on its
placement estimate, and no clock cell changed after the tree stage, so the routed clock wires of the
column read at least 35 ps slower than that estimate.

Five changes were each taken to sign-off's clocks check and taken back. From the first on, a late
group's move was not kept where it took an SRAM below half its lead, as moving 256 crossbar words
onto one net did to a tile bank.

.. list-table::
   :header-rows: 1

   * - change
     - sign-off port skew at the slow corner
   * - registers at the SRAMs' read data counted as port registers by the tree hook
     - 56.6 ps, a bank's write strobe, the last flop of chain 55; top setup +9.0 ps
   * - and the registers that drive SRAM inputs
     - 91.7 ps early, 16 registers; 59 groups moved and the top's mean at 474.5 ps
   * - a late threshold of 15 ps in place of 30
     - 64.8 ps, no further group moved
   * - no chain end in the east column south of the band
     - 89.8 ps, 353 weight-queue registers late
   * - early groups left unbuffered where a buffer would take a port register past 30 ps late
     - 81.6 ps with the chain ends as before, 91.8 ps with them out of the column

The port registers' late arrivals after routing are not those of the tree stage's estimate, and a
hook that judges them there cannot close the port skew. Run 140 built commit 3c79b33 from a clean
clone with ``--record``, with the port skew listed as open: SIGNOFF PASS for the partition, and
SIGNOFF OPEN for the top on its clocks alone (64.8 ps on the same register), with the power goal met
(243.80 mW) and 47,198 placed cells.

Clock ECO after routing (runs 142 and 143)
==========================================

The top's route hook now reads the port registers' clock arrivals on the extracted layout and moves
any that comes more than 30 ps after the mean up its own branch of the tree
(``flow/aspp/route_clock_eco.tcl``). Extracted in a session that holds both corners, the slow
corner's arrivals read 260 ps on the mean where sign-off reads 420 ps, so the hook writes the
extraction out and reads it back for the slow corner, after which the mean agreed with sign-off's
420.6 ps and a register's midway arrival with sign-off's reading within 6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - moves, still late
     - sign-off (``--only slack,clocks,electrical``)
   * - 142
     - registers moved bare onto the chosen net, two further rounds one net up, a register at the
       top of its branch moving its clock gate, and timing repaired on extracted wires after
     - 10 moves, none
     - port skew passes; clock slew fails at the crossbar word register of chain 45 (117.9 ps
       against 60 ps at the typical corner), joined bare to its gate's output 150 um away
   * - 143
     - a register more than 40 um from its new net's driver takes a BUFx4f beside it
     - 16 moves, one 30 to 45 ps late
     - slack, clocks and electrical pass: port skew 32.7 ps (an early weight-queue register),
       clock slew 41.9 ps, setup +33.3 ps, hold +6.6 ps

The buffer beside a far register adds its own delay. Bank 13's write strobe came 59.1 ps late, 78.1
ps with its buffer, and 61.3 ps after the next round, and it is the register that stays late by the
hook's reading, which counts the registers that any top port reaches through buffers. Sign-off's port
skew, over its own 1,211 port registers, reads 32.7 ps. The word gate of the east half's branch 2
moved two nets up its branch, which brings its 32 registers about 40 ps earlier, and the repair on
extracted wires after the ECO mends the hold that this costs (43 hold buffers in run 142).

Release run (run 144)
=====================

Run 144 built commit 387f67d from a clean clone with ``make signoff NUM_CORES=8
SIGNOFF_RUN_ARGS=--record``. The ``--release`` runs and four further DRC draws at each level used its
build, each with its own ``--out``.

.. code-block:: text

   SIGNOFF PASS aspp_branch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS aspp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   aspp goals pass placed_cells 47260 (at most 48176)
   aspp goals pass power_mw 243.84 (at most 246.2)
   make signoff: failed: rc-correlation-branch rc-correlation-top setup-margins-top
   signoff run signoff/aspp_branch.toml --release
   SIGNOFF PASS aspp_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/aspp.toml --release
   SIGNOFF PASS aspp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/aspp_branch.toml --only drc --seed 1 to 4 (each its own --out)
   PASS  drc  3 of 3 items passed (36 of the die's 150 windows a draw), at each of the four
   signoff run signoff/aspp.toml --only drc --seed 1 to 4 (each its own --out)
   PASS  drc  3 of 3 items passed (185 of the die's 924 windows a draw), at each of the four

.. list-table:: Release 1.1, run 131 and the release run
   :header-rows: 1

   * - figure
     - release 1.1 (run 078)
     - run 131
     - run 144
   * - verdicts, partition and top
     - PASS, PASS
     - PASS, OPEN (power)
     - PASS, PASS
   * - ``--release``, partition and top
     - PASS, PASS (run 079)
     - not run
     - PASS (28 checks), PASS (30 checks)
   * - top setup, hold, port skew (ps)
     - +13.7, +7.0, 23.9
     - +38.9, +6.9, 40.2
     - +33.3, +6.6, 32.7
   * - flat timing: setup, hold, hold in shift (ps)
     - +9.5, +6.9, +3.7
     - +38.9, +6.9, +8.7
     - +29.7, +7.5, +9.2
   * - partition setup, hold (ps)
     - +27.0, +6.1
     - +44.4, +8.0
     - +29.7, +5.5
   * - power, block and partition (mW)
     - 246.2, 35.871
     - 246.93, 36.209
     - 243.84, 35.479
   * - partition power: clock, sequential, combinational, macros (mW)
     - 1.216, 2.934, 7.280, 24.440
     - 1.355, 2.928, 7.477, 24.449
     - 1.186, 2.924, 6.896, 24.473
   * - top power: clock, sequential, combinational, macros with the partitions (mW)
     - 2.640, 2.651, 7.429, 233.451
     - 2.861, 2.916, 6.285, 234.867
     - 2.886, 2.918, 6.071, 231.960
   * - placed cells besides taps, partition and top
     - 32,704, 53,128
     - 33,593, 48,176
     - 31,179, 47,260
   * - block's mean register clock arrival, slow, typical, fast (ps)
     - 384.5, 273.5, 211.2
     - 452.0, 317.5, 242.4
     - 429.8, 307.6, 238.4
   * - partition pin delay buffers, top port hold buffers
     - none, not counted
     - 7, 2,884
     - 5, 1,390
   * - IR drop, partition and top
     - 0.34%, 1.37%
     - 0.43%, 1.37%
     - 0.40%, 1.37%

Power by kind, from sign-off's power reports by instance (mW, run 131 against run 144; the SRAMs'
estimated macro figures aside): in the partition combinational cells 6.152 against 5.639, buffers
1.239 against 1.170, hold buffers 0.086 against 0.087, the tree 1.276 against 1.103 and the clock
gates 0.080 against 0.084; spare cells draw nothing at either level. At the top, buffers 4.010
against 3.955, combinational cells 1.872 against 1.813, hold buffers 0.403 against 0.302, the tree
2.649 against 2.669 and the clock gates 0.220 against 0.226.

The top's placed cells by kind in run 144, besides 9,673 taps: sequential 7,527, combinational
17,405, clock gates 242, ties 24, spares 400, clock tree 636 (five of them the clock ECO's buffers),
scan-out buffers 12, port buffers 709, design repair 1,242, timing repair 12,562, rebuilt logic
3,372, hold 3,129 (shift 332, resets 12, ports 1,390, functional 1,395), 47,260 together. The partition's logic rebuilt by timing repair fell from 5,716 to 1,493 cells, its
tree from 269 to 202 cells and its cell area from 4,773.0 to 4,496.1 um2.

The top's 500 worst setup paths at the slow corner were read in a session on the routed database
with sign-off's extraction and the flow's constraints, which leave ``scan_en`` free, so scan-out paths
are among them (worst 20.2 ps on ``scan_out[51]``, where sign-off's functional mode reads +33.3 ps).
Of these paths, 318 run between two registers of the top in run 144 and 413 in run 131. Their skew,
the capture clock's midway arrival less the launch clock's, spreads from -137.4 to +48.9 ps with a
median of -51.9 ps in run 144, against -207.5 to +35.0 ps and a median of -36.4 ps in run 131. On
these paths the capture clock mostly comes before the launch clock. What moved the median was not
separated.

Not run on run 144's build: the sensitivity of the top's IR drop to a coarser bump pitch, and the
tree designs of this pass at sign-off (each was judged at the tree stage only, and none was kept).
