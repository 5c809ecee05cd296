=================================================
Runs 080 to 108: the top floorplan of release 2.0
=================================================

Release 2.0 set out to redesign the top's floorplan for two items that release 1.1 left open: the
setup margins of placement and the clock tree (143.0 and 108.5 ps lost against 100 and 80 ps, run
078) and the placed size (53,128 cells besides taps against 25,691 synthesized). Every run below is
on the 2.0 sources (release 1.1's function, the write-data register at the bank pins) at 8 threads
unless it says otherwise, with the partition of run 080 or its rebuild with spare cells. Floorplans
were judged at global routing, on the flow's estimates, before any was routed.

Floorplans
==========

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - slack at placement, tree, global route (ps)
     - overflow (gcell tracks)
     - tightest area (um)
     - cells at global route
   * - 081
     - F1: release 1.1's places
     - 88.0, 17.7, -61.5
     - 126
     - 306.7, 136.8 (column channel), 110%
     - 55,065
   * - 082
     - F2: column pairs filling the column, 14.2 um channel
     - 72.5, 56.5, -79.2
     - 468
     - 306.7, 148.2 (column channel), 106%
     - 56,503
   * - 083
     - F4b: three column pairs filling the column, five band pairs at 28.5 um to x = 158
     - 79.0, 35.8, -226.8
     - 6,934
     - 155.0, 238.3 (fifth band pair), 143%
     - 55,675
   * - 084
     - F3: F1 with each bank's pin registers moved beside its SRAM pins
     - stopped in global-route repair
     - 50,516
     -
     -
   * - 085
     - F4: F4b with the pin registers moved
     - stopped in global routing
     - over 4 million
     -
     -
   * - 086
     - F5: three column pairs with 4.6 um to the partitions and a 10.65 um channel, five band
       pairs at 24.5 um from x = 11, pin registers moved
     - 74.7, 69.8, -505.1
     - about 33,500
     - 90.1, 248.5 (band pairs), 145%
     - 67,547
   * - 087
     - F5b: F5's places, pin registers free
     - 81.0, 42.0, -223.9
     - 3,684
     - 123.1, 237.1 (band pairs), 119%
     - 56,907
   * - 088
     - F6: release 1.1's band, four column pairs with 4.6 um to the partitions and a 10.65 um
       channel
     - 73.9, 84.4, -132.0
     - 462
     - 290.7, 214.3 (column mouth), 106%
     - 55,642
   * - 089
     - F1c: F1 with spare cells and clock-group scan stitching
     - 91.0, 10.5, -63.5
     - 132
     - 306.7, 126.5 (column channel), 109%
     - 53,611
   * - 090
     - F3c: F1c with the pin registers moved before scan stitching
     - stopped in global-route repair
     - 27,046
     -
     -

Runs 082 to 088 and 090 are the three lines of the specification's plan and the review: wider
column channels (082, 088), fewer banks in the column (083, 086, 087), and pin registers at their
pins (084, 085, 086, 090). Each did worse at global routing than release 1.1's places. A wider
channel moved the tightest area along the channel or to its mouth, the fifth band pair put banks
under the stream pins and crowded the band, and the moved pin registers overflowed global routing
whether scan was stitched before or after the move. The specification's plan was changed to keep
release 1.1's places (Design review, Release 2.0 top floorplan). Runs 084, 085 and 090 were stopped
in global routing, so their other figures were not taken.

Repair
======

With release 1.1's places, the runs that followed changed the repair and were routed to GDS and
judged by sign-off's slack and electrical checks. Losses are the slack that the later stages take
from each stage's 500 worst endpoints, against sign-off (``scripts/setup_margins.py``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold at sign-off (ps)
     - losses: placement, tree, global route (ps)
     - placed cells besides taps
   * - 091
     - F1c routed
     - -2.1, 9.1
     - 131.5, 103.7, 14.1
     - 53,635
   * - 092
     - 091 with a 25 ps global-route margin
     - flow's -14.6
     - not taken
     - 53,762
   * - 093
     - 091 without repair at global routing
     - +6.9, +5.8
     - 135.7, 81.2, 81.4
     - 47,140
   * - 094
     - 093 with a 40 ps placement margin
     - flow's +8.4
     - not taken
     - 46,734
   * - 095
     - 093 with timing-driven placement keeping none of its buffers
     - +38.8, -7.3 (shift mode, control inputs)
     - not taken
     - 46,657
   * - 096
     - 095 with a 40 ps placement margin
     - flow's +38.1
     - not taken
     - 47,099
   * - 097
     - 093 with a 150 ps placement margin
     - +37.8, +9.5
     - 139.1, 85.7, 48.2 (margins 150, 80, 80)
     - 47,190
   * - 098
     - 097 with a 100 ps tree margin
     - +17.3, +9.6
     - 152.1, 113.4, 73.3 (margins 150, 100, 100)
     - 47,119

The repair on global-route estimates was the largest single cost. Its estimates read up to 70 ps
worse than extraction, and it added about 7,000 cells that the repair on extracted wires after
detailed routing did not need: run 093 kept 6,495 fewer cells than run 091 and met setup where 091
missed by 2.1 ps. The placement margin barely moves the count (runs 094 and 097), because repair
stops near 90 ps on the long wires whatever the margin. A tree margin of 100 ps raised the tree's
loss with it, as 120 ps had in release 1.1 (run 065). Run 097's settings were kept: every loss but
the tree's is covered, and the tree loses 85.7 ps against 80 ps on the result ports.

Run 091's worst path shows why the crossbar's east half loses slack after placement. The copy of
the granted banks ``read_bank_east[0]`` was clocked through five cascaded tree buffers, 624 ps
after the clock edge, against 456 ps at the word register it feeds::

    0.6238 ^ u_tap_fetch.u_crossbar.read_bank_east[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    1.3514 v u_tap_fetch.u_crossbar.g_half[1].g_branch[0].word[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.3649 ^ u_tap_fetch.u_crossbar.g_half[1].g_branch[0].word[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                       -0.0021   slack (VIOLATED)

Placement sees an ideal clock on these registers, so the skew that the tree adds is lost after it.

The release run
===============

Run 099 was ``make signoff NUM_CORES=8 SIGNOFF_RUN_ARGS=--record`` from a clean clone of deafe4f,
which has run 097's settings. It took 70 minutes. The partition gave SIGNOFF PASS with 27 checks.
The top passed 28 checks and failed its goals, so it gave SIGNOFF FAIL::

    fail placed_cells: 47264 (at most 40400)
    fail power_mw: 246.83 (at most 246.2)

Of the project's own checks, flat timing (setup +8.9 ps, hold +5.4 ps and +3.9 ps in shift), the
scan shift of all 56 chains, the reset outputs, the floorplan checks, the partition's setup
margins, the cell accounting and the spare-cell check passed. These failed:

- ``views-against-1.1``: the pin placer, which places the pins inside their edge spans, moved 97
  of the top's pins (``csr_``, ``core_rst_n``) and 377 of the partition's. The outlines and the
  keep-out window are unchanged. Commit ed56421 places every pin from release 1.1's table at the
  floorplan, and the partition's LEF then equals release 1.1's (run 100).
- ``setup-margins-top``: the clock tree lost 85.7 ps against 80 ps.
- ``handoff-check``: the timing models stray outside the tolerance at the slow and typical
  corners, up to 15.3 ps optimistic on the partition's ``out_data`` in hold and 14.8 ps on the
  top's ``scan_out`` in hold. Release 1.1 strayed in hold at the slow corner alone.
- ``rc-correlation``: the check stopped, first on 521 and, with the nets without a load set apart,
  on 476 drivers of the partition without extracted wire, so no net was compared.

Run 100 built both levels of ed56421. With the pins in release 1.1's places the top's ``scan_mode``
net, which the functional constraints hold constant, was left unbuffered, and sign-off's electrical
check found 610 ps of slew at nine of its loads against 320 ps (setup +20.2 ps, hold +8.9 ps, 46,769
cells). A repair on extracted wires with ``scan_mode`` free was undone in each round, because the
scan paths then failed setup, and design repair on the global routes (run 101) left setup at
-616.3 ps. This stays open. Run 099's pin placer had given the net a buffer.

Run 102 ran ``signoff run signoff/NAME.toml --release`` on run 099's build, one level after the
other, and the DRC check alone with ``--seed`` 1 to 4 at each level, each with its own ``--out``.
The partition gave SIGNOFF PASS with 28 checks, the record included, and the top SIGNOFF FAIL
with 29 checks passed and its goals failed, as in run 099. The DRC check passed at all eight draws
(partition 562 to 624 s each, top 2,647 to 2,758 s). How many windows the draws covered together
was not read from their reports.

Release 1.1 against 2.0
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (078)
     - release 2.0 (099)
     - release 2.0 (107)
   * - setup at sign-off, partition and top
     - +27.0, +13.7 ps
     - +40.8, +37.8 ps
     - +42.7, +40.7 ps
   * - hold at sign-off, partition and top
     - +6.1, +7.0 ps
     - +8.8, +9.5 ps
     - +5.0, +8.9 ps
   * - flat timing: setup, hold, hold in shift
     - +9.5, +6.9, +3.7 ps
     - +8.9, +5.4, +3.9 ps
     - +35.8, +7.5, +9.1 ps
   * - top margin losses: placement, tree, global route (margins)
     - 143.0, 108.5, 60.7 ps (100, 80, 80)
     - 139.1, 85.7, 48.2 ps (150, 80, 80)
     - 154.0, 40.9, 26.8 ps (150, 80, 80)
   * - placed cells besides taps, partition and top
     - 32,704, 53,128
     - 33,020, 47,264 (336 and 400 spare cells)
     - 33,736, 48,524 (336 and 400 spare cells)
   * - top: timing repair and rebuilt logic, design repair, hold buffers
     - 14,707, 6,868, 6,104
     - 15,180, 2,012, 2,781
     - 15,714, 1,301, 4,480
   * - top hold buffers: shift mode, ports, functional
     - 2,539, 2,516, 1,029
     - 228, 2,211, 320
     - 425, 2,707, 1,322
   * - power on the workload, top with partitions
     - 246.2 mW
     - 246.8 mW
     - 247.8 mW
   * - static IR drop at the top, VDD and VSS
     - 1.37%, 1.16%
     - 1.39%, 1.17%
     - 1.33%, 1.18%
   * - SLVT share, partition and top
     - 21.9%, 6.1%
     - 21.5%, 7.4%
     - 21.2%, 7.4%
   * - hold buffers, share of cell area, partition and top
     - 2.9%, 7.0%
     - 1.8%, 3.3%
     - 2.2%, 5.2%

The placed-cell goal is missed by 6,864 cells. Timing repair, which timing-driven placement keeps,
and design repair still take about 17,000 cells on the band's and the column's long wires, which
no floorplan of runs 082 to 090 shortened, and placement repair stops near 90 ps whatever its
margin. Power rose by 0.66 mW: the spare cells draw 0.29 mW in both levels together, their flops
being on the running clock, and the top's sequential power rose by 0.33 mW with the write-data
registers, against 1.27 mW less in its combinational cells. A clock gate held off for the spare
flops was not tried.

Run 107, with release 1.1's pins, misses the placed-cell goal by 8,124 cells and the power goal by
1.57 mW. Against run 105 the top holds 878 more hold buffers on ports (496 more than run 099),
since the partitions' registers now meet the top's mean, and its clock tree draws 0.17 mW more with
the added buffers. Against run 099 the partition draws 0.14 mW more (36.337 mW), four times over in
the block.

Pins of release 1.1, scan_mode and power (runs 103 to 105)
==========================================================

The placement estimate gives a net under case analysis no wire: on run 100's placement the
``scan_mode`` net, from its pin on the south edge to the control logic in the north-west and the
four partitions (about 430 um), read 0 fF and 25 ps of slew, so neither the stock design repair
nor the repair of case-port nets saw it, and sign-off read 610 ps. With the case analysis lifted
for one more design repair at placement, the same net reads 77 fF and about 1.1 ns, and the repair
put 22 buffers on five nets (commit f192643). The 22 buffers moved the legal placement enough that
the clock tree came out otherwise, and the lowest east bank pair's SRAM clocks stayed 30 to 36 ps
later than half their lead after the late-SRAM move had tried four tree nets, which stopped the
tree stage; with twelve tried, the worst ends 8.2 ps late of the full lead and the stage passes.

Run 103 built both levels of f192643 (the partition from ed56421's sources, with release 1.1's
pins). Sign-off's slack and electrical checks passed at the top: setup +17.9 ps, hold +5.6 ps, and
no slew over its limit. The power check alone gave the partition 36.337 mW (run 099: 36.194; release
1.1: 35.871) and the top's own share 102.23 mW (run 099: 102.05; 1.1: 102.69), so the block comes to
about 247.6 mW against 246.2. By the partition's cell table (typical corner, its own workload), the
rise against release 1.1 lies in its clock tree (266 cells against 185, +0.16 mW, the 42 spare flops
on the running clock among its leaves), its combinational cells (+0.20 mW, a new synthesis of the
folded sources) and the spare cells (+0.06 mW); the top's own share fell by 0.46 mW.

Run 104 tried power recovery in the partition's repair on extracted wires (the first round gives
setup slack over 1% of the period above the margin back for area): 3,037 cells resized, 2,485 of
them down, area -0.7%. The partition's power fell to 36.089 mW, about 1.0 mW for the block, which
would still miss 246.2 mW by about 0.4 mW, and sign-off's setup fell from about +35 to +14.8 ps and
hold to +4.4 ps, below the 4 to 6 ps by which flat timing reads hold inside a block worse than the
block alone. It was rejected. Tying the spare flops' clock pins to their group's tie cell, which
would take them off the tree, stopped the tree stage's own check on a register without a clock
arrival. It was not pursued, and sign-off's clock checks were not run on such a layout.

Run 105 is the whole ``make signoff`` of e2f074f from a clean clone with ``--record``.

Run 105 built both levels of e2f074f from a clean clone at 8 threads (about 70 minutes), with the
same layouts as run 103. The partition gave SIGNOFF PASS with 27 checks (setup +42.7 ps, hold +5.0
ps, 33,736 placed cells, power 36.337 mW, IR drop 0.49%). The top gave SIGNOFF FAIL: setup +17.9 ps,
hold +5.6 ps, IR drop 1.33% and 27 checks passed, but the clocks check failed on port skew at the
slow corner (29 of 1,211 port registers off the mean, the worst,
``u_tile_input.u_queue.entry_slice[8].stored1``, 49.7 ps early against 45.45 ps), and the goals,
listed as open, read 48,357 placed cells and 247.57 mW.

Of the project's own checks, the scan shift, the reset outputs, the partition's setup margins, the
floorplan checks, the cell accounting and the spare-cell check passed. Flat timing failed: setup
-1.7 ps at one end, and hold -23.9 ps at 882 ends in functional mode and -21.3 ps at 13 in shift
mode at the fast corner. The worst hold path starts at ``wgt_tdata[68]``, whose input budget counts
from a register inside ``u_branch1`` that flat timing clocks at 245.0 ps, where the top's port
register sees its clock at 292.7 ps: the reference register of the port budgets sits 48 ps before
the port registers, as the port-skew item says from the other side. The RC correlation ran on both
levels: 54.0% of the partition's 5,080 nets over 10 um and 53.3% of the top's 16,777 lie within 10%,
against 90%. The top's setup margins lost 156.6 ps at placement (150 written), 95.8 ps in the clock
tree (80) and 71.3 ps at global routing (80). The top's placed cells by kind: synthesized logic
25,126 (sequential 7,527, combinational 17,333, clock gates 242, ties 24), spares 400, clock tree
600, ports 697, design repair 1,741, timing repair 12,384, rebuilt logic 3,713, hold 3,688 (shift
417, ports 1,829, functional 1,431, resets 11), scan-out 8.

The hand-off views, their check and the check against release 1.1's views stopped when the disk
filled during the run, and were run again on the same build after it. The check against release
1.1's views passed: 1,286 pins, both outlines and the top's window as delivered. The view check
passed at the partition at every corner (within -8.1 and +6.5 ps) and at the top at the typical and
fast corners, and failed at the top's slow corner: hold on 54 ``csr_`` ports up to 54.6 ps
pessimistic (``csr_bready`` the most) and on 16 ``scan_out`` ports up to 12.3 ps optimistic, setup on
four ``scan_in`` ports up to 11.2 ps optimistic. ``signoff run --release`` and the further DRC draws were not run on this build.

Clock balance of the partitions (runs 106 to 108)
==================================================

Run 105's flat failure and its port skew had one cause, the arrival of the clock at the registers.
A session on run 105's routed layout (slow corner, extracted wires, the arrival of each register
taken midway between early and late as sign-off takes it) read the top's 7,392 registers at a mean
of 505.6 ps and the partitions' 16,184 at 444.1 ps. The tree balances each partition's clock pin
against the latest register of its slow view (``max_clock_tree_path``), and the mean of the
partition's registers lies about 21 ps before that register, so the partitions came 61 ps early.
Sign-off at the top reads the partitions through their views and takes the mean of the top's own
registers, while flat timing takes the mean of all of them, 463.4 ps, so flat timing counted the
input budgets from a register 42 ps before the top's mean. On the top's own tree, the input
queues' one-bit last slices (``u_tile_input.u_queue.entry_slice[8]``) hang on their clock gates
without a buffer under them and came 49 ps before the mean, and 47 register groups lay more than
35 ps before it.

Commit 724796e makes the partition's views record the mean arrival of its registers behind the
clock pin at each corner (207.2 ps slow, 147.6 typical, 114.2 fast), and after the tree the top's
clock hook delays each partition pin with BUFx12f buffers until that mean meets the top's within
half a buffer: three or four buffers a pin, leaving the partitions 6 to 10 ps early at the slow
corner by the estimate. Each tree net whose registers come more than 35 ps before the mean gets a
BUFx10 in front of them (51 groups). The clock hook reports::

    clock tree: u_branch0 registers 74.0 ps before the top's mean at the slow corner, 4 buffers ahead of its pin, now -6.3
    clock tree: u_branch1 registers 62.5 ps before the top's mean at the slow corner, 3 buffers ahead of its pin, now -7.8
    clock tree: 1 registers on _08836_ 46.9 ps before the mean at the slow corner, buffered
    clock tree: 51 register groups buffered

Run 106 rebuilt the top from the tree on run 105's partition. Sign-off's clocks check passed (port
skew 43.0 ps against 45.45 ps at the slow corner, the worst now a late register,
``u_wgt_dist.branch_data[142]``), setup rose from +17.9 to +40.7 ps and hold from +5.6 to +8.9 ps,
and flat timing passed (setup +35.8 ps, hold +7.5 ps and +9.1 ps in shift). The paths from the
partitions into the top lost what the early partition clock had given them (the worst,
``wgt_ready`` into ``u_wgt_dist.u_queue.count``, had +33.4 ps in run 105), and those from the top
into the partitions gained it. Sign-off found no setup miss after the tree stage's repair.
The hold of the top's paths into the partitions now rests on the partition's own input budgets,
and the top's hold buffers on ports rose from 1,829 to 2,707.

Run 107 is ``make signoff NUM_CORES=8 SIGNOFF_RUN_ARGS=--record`` from a clean clone of 724796e (70
minutes), with the same layouts as run 106. The partition gave SIGNOFF PASS with 27 checks. The top
gave SIGNOFF OPEN: 28 checks passed, and the goals, which are on the pending list, read::

    fail placed_cells: 48524 (at most 40400)
    fail power_mw: 247.77 (at most 246.2)

The added clock buffers raised the top's clock power from 2.96 to 3.13 mW. Of the project's own
checks, flat timing, the scan shift of all 56 chains, the reset outputs, the partition's setup
margins, the floorplan checks, the spare-cell check and the check against release 1.1's views
passed. These failed:

- ``cell-accounting``: 66 cells of no known kind, the new partition and group clock buffers.
  Commit 16a1826 counts them as clock tree, and the check then passes on run 107's build.
- ``setup-margins-top``: placement lost 154.0 ps against 150 ps, on the ``SI`` pin of the first
  register of a result queue's scan chain, whose path from its ``scan_in`` port gains port hold
  buffers after the tree. The clock tree lost 40.9 ps and global routing 26.8 ps against 80 ps
  each (run 105: 95.8 and 71.3 ps).
- ``handoff-check``: the top's view at the slow corner, as in run 105: hold on 54 ``csr_`` ports up
  to 53.9 ps pessimistic (``csr_bready`` the most) and on 13 ``scan_out`` ports up to 12.7 ps
  optimistic, setup on 6 ``scan_in`` ports up to 11.9 ps optimistic. The partition's views and the
  top's at the typical and fast corners pass. The largest optimism in hold scales with the corner
  (12.7, 8.1 and 5.4 ps). A flat session on the view's netlist and extraction puts it in the written
  arc, not in the budget: flat timing counts the hold budget of ``scan_out[23]`` from the reference
  register's early arrival (475.9 ps), as the hand-off constraints do, while the model's earliest
  clock-to-output arc reaches the port 11.8 ps after flat timing's early-derated path (703.6
  against 691.8 ps). Why the model writes the later arc was not found.
- ``rc-correlation``: 54.0% of the partition's 5,080 nets and 52.6% of the top's 16,377 within 10%.

The top's placed cells by kind in run 107, besides 9,673 taps: synthesized logic 25,265
(sequential 7,527, combinational 17,472, clock gates 242, ties 24), spares 400, clock tree 666,
ports 689, design repair 1,301, timing repair 12,361, rebuilt logic 3,353, hold 4,480 (shift 425,
ports 2,707, functional 1,322, resets 26) and scan-out 9, 48,524 in all.

Run 108 ran ``signoff run signoff/NAME.toml --release`` on run 107's build, one level after the
other, and the DRC check alone with ``--seed`` 1 to 4 at each level, each with its own ``--out``.
The partition gave SIGNOFF PASS with 28 checks, the record included, and the top SIGNOFF FAIL with
29 checks passed and its goals failed::

    fail placed_cells: 48524 (at most 40400)
    fail power_mw: 247.77 (at most 246.2)
    SIGNOFF FAIL aspp (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The DRC check passed at all four draws of the partition (354 to 404 s each) and at all four of the top
(3,011 to 3,164 s each, with two draws running side by side at three threads each).
Each draw checks 36 of the partition's 150 windows and 185 of the top's 924. Together with the
default draw, which the release run repeated, they covered 87 of the partition's windows and
at least 355 of the top's. The count merges windows whose cells lie within 3 um of each other's
centre, which gives 181 for the 185 windows of a single top draw.

Top timing models through the partitions (run 107's build)
==========================================================

The view check's optimism at the top's slow corner came from the partitions' own timing models,
which the session that writes the top's models loaded in place of the partitions. On
``scan_out[23]``, whose earliest path starts at a register of ``u_branch2`` and leaves through the
partition's ``scan_out[3]``, the pieces of the early path at the slow corner read as follows (ps,
derated as the check derates them). The writing sessions are timed with the 45.5 ps edge that the
chip's driving cell gives the model's clock pin, and the driver's own 18.3 ps is added::

    piece                                  flat   written on the        written on the
                                                  partition's views     partition's netlists
    clock edge to clkbuf_0_core_clk/Y      85.6        93.1                  93.1
    on to partition_clock_delay28894/Y    200.4       201.2                 200.5
    on to scan_out[23]                    405.8       409.6                 405.7
    sum                                   691.8       703.9                 699.4
    model in the view check                           703.6                 698.7

The written delay arcs are the writing session's nominal paths, which the check derates by 0.95 as
flat timing derates every cell and wire (the setup and hold arcs carry the session's derate, and the
check applies none to them), so the derate is not the cause. Neither is reconvergence pessimism,
which flat timing does not remove on these ports. The partition's model
already reads its own ``scan_out[3]`` 4.9 ps late against the partition timed flat, and the top's
arcs added that to their own. The top's own lateness, 7.5 ps at its clock root, comes from the
model's clock pin, which the chip's driving cell sees as one lumped 20.3 fF load while flat timing
drives the extracted wire, and every model carries it. It is about the same on every port of the top
and stays inside the check's 10 ps.

The top's models are now written from the routed netlists of both levels and sign-off's extraction
of each, as flat timing reads them, and the abstract keeps its session on the top's database. The
view check on run 107's build, with only the writing and the check run again, reads:

.. list-table::
   :header-rows: 1

   * - top corner
     - largest optimism before
     - after
     - ports outside the tolerance before
     - after
   * - slow
     - 11.9 ps setup, 12.7 ps hold
     - 7.5 ps setup, 7.6 ps hold
     - 6 in setup, 67 in hold
     - 0 in setup, 54 in hold
   * - typical
     - 7.7 ps setup, 8.1 ps hold
     - 5.1 ps setup, 5.2 ps hold
     - none
     - none
   * - fast
     - 5.2 ps setup, 5.4 ps hold
     - 3.4 ps setup, 3.5 ps hold
     - none
     - none

The partition's views, their check and every LEF check are unchanged and pass. The 54 ``csr_``
ports still fail at the slow corner, in hold up to 53.9 ps pessimistic (``csr_bready``). Their
budgets count from a ``ctl_clk`` register, and flat timing removes the reconvergence pessimism of
the clock path through the control clock gate that this register shares with the capturing one,
44.8 ps on ``csr_bready`` at the slow corner. The model has no such path and no such credit, and
the chip, whose launching register does not sit behind the block's gate, has none either.

Not checked
===========

Runs 081 to 090 were judged on the flow's estimates at global routing only. Runs 091, 093, 095,
097, 098 and 100 had sign-off's slack and electrical checks alone, not a whole sign-off. Runs 092,
094, 096 and 101 rest on the flow's own final timing. No whole build of ed56421, whose pins are
release 1.1's, was signed off before run 105. Run 104's partition had the slack, electrical and
power checks alone.

Run 106 had sign-off's slack, electrical and clocks checks and the project's flat timing alone. The
partition and top clock arrivals that run 105's analysis gives above come from a session outside
the flow and the checks. How many DRC windows the draws of run 108 covered together was counted
from the window clips that sign-off leaves, by the extent of their front-end layers, with a script
that is not in the repository. The placement loss on the scan path was not repaired. The top's models
written from the netlists were judged by the view check alone, on run 107's build, and not in a
whole ``make signoff``.
