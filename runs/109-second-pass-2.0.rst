=====================================================
Runs 109 to 131: release 2.0, second pass
=========================================

The second pass of release 2.0 keeps release 1.1's bank places and works on the items that run 107
left open: the top's placed cells (48,524 against the goal of 40,400) and power (247.77 mW against
246.2), the top's setup margins, the view check at the top's slow corner, and the top's clock tree,
whose registers reach a mean of 509 ps at the slow corner against release 1.1's 390 ps. Every run
is on the 2.0 sources at 8 threads unless it says otherwise.

Scan enable in the flow's functional mode (runs 109 to 123, not kept)
=====================================================================

Until run 108 the flow left ``scan_en`` free in its functional constraints, so the shift paths
were timed at 909 ps and repaired for hold there. The top's worst placement loss (154.0 ps, run
107) was the ``SI`` pin of a result queue's first scan register, reached from its ``scan_in`` port.
From run 109 the functional constraints hold ``scan_en`` low as sign-off's functional mode does,
and a hold pass of its own, with ``scan_en`` raised and setup at the functional clock allowed to
fail, follows each functional hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top at the flow's end: setup, hold (ps), cells
     - sign-off (``--only slack,clocks,electrical``)
   * - 109
     - ``scan_en`` low, shift passes with it raised
     - +66.4, +7.9, 46,746
     - slack and clocks pass (setup +17.1, hold +9.2); electrical fails: 24 clock gate
       test-enable pins over the slew limit (0.379 ns against 0.32)
   * - 112
     - the routed shift pass with ``scan_en`` free and limits repaired, after the functional one
     - +16.6, +10.3, 47,218
     - not run; the limits pass put length buffers on the crossbar's paths
   * - 116
     - that pass before the functional one
     - +11.0, +8.1, 46,977
     - not run; the functional repair aims at 5 ps only and did not take the slack back
   * - 117
     - functional repair first, with the nets of ports under case analysis; shift passes with
       ``scan_en`` free
     - +56.6, +8.7, 46,463
     - electrical fails: 49 test-enable pins over the slew limit; hold repair with ``scan_en`` free
       had padded the ``scan_en`` net itself
   * - 119
     - shift passes with ``scan_en`` raised again
     - +46.2, +8.7, 46,910
     - electrical and slack pass (setup +45.3, hold +0.2 ps in scan shift at the fast corner);
       clocks fail on port skew (47.3 ps against 45.45, ``g_branch[3].tap_word[6]``)

The partition passed slack, clocks and electrical on runs 109 and 119 (setup +25.1 ps, hold +6.4
ps). With ``scan_en`` low the shift passes found 32 endpoints in the partition after the tree and
none at the top, and the top's port hold buffers fell from 4,480 hold buffers in all (run 107) to
3,183 (run 109). Sign-off's functional mode still times hold at the ``SI`` pins with ``scan_en``
held low, and they pass (+5.0 ps at the fast corner, run 119).

Run 123, with the spare flops tied and the revision field (below), missed the slew limit again on
42 test-enable pins (0.338 ns) and port skew on 13 port registers (46.9 ps, ``u_packer.res_tdata[40]``).
The release candidate therefore leaves ``scan_en`` free in the flow as release 2.0's first pass did,
and the setup margins of its release run are counted with the shift paths in the flow's reports.

The worst shift-mode hold path of run 119 runs from ``csr_bready`` to ``u_csr.csr_bvalid`` (+0.2 ps
at the fast corner). Sign-off's shift mode counts that input's budget from ``core_clk``'s mean
register, where the flow's functional constraints count it from ``ctl_clk``'s, and no flow pass
times the shift mode's budgets. A pass that read the shift constraints over the functional ones
and then read these again did not restore the functional timing in the layout tool (hold -1.12 ps
before and +4.48 ps after on the same layout), so it was not used.

Setup margins
-------------

The margin of a stage is now the worst slack that its repair reaches on its own estimate, and the
check counts losses on the endpoints that sign-off times in the functional mode. On run 119 the
partition's margins cover their losses (placement 41.3 ps against 50.1, tree 10.7 against 24.0,
global route -2.2 against 14.4). The top's do not: placement reaches 85.9 ps against a target of
150 and loses 140.8 ps on ``u_wgt_dist.u_queue.count[1]``, the tree reaches 63.4 ps and loses 73.6
ps on the enable of ``u_wgt_dist.u_forward_gate``, and global routing, which does not repair at the
top, reads -84.2 ps on its own estimate against a loss of 62.5 ps.

Long nets on the upper layers (runs 110 and 111)
================================================

Timing repair's buffers are the top's largest cell kind. Runs 110 and 111 asked the router, the
estimates and the repairs to keep the long nets on M6 and M7 (over the partitions only M7 is free,
since they route up to M6), judged at placement and global route on run 109's sources.

.. list-table::
   :header-rows: 1

   * - run
     - nets on M6 and M7
     - repair buffers after global placement
     - placement: slack, cells
     - tree: slack, cells
     - global route: slack, overflow, M6 and M7 use
   * - 109
     - none
     - 13,203
     - +85.9, 43,294
     - +66.5, 46,706
     - -62.2 ps, 414 edges, 40.5% and 12.5%
   * - 110
     - 198 nets over 200 um, picked after global placement
     - 13,203
     - +85.7, 43,557
     - +82.9, 45,844
     - -84.4 ps, 102 edges, 42.0% and 14.2%
   * - 111
     - 3,098 nets over 200 um, picked before the timing-driven global placement
     - 13,205
     - +107.6, 43,642
     - +67.9, 46,480
     - -111.2 ps, 74 edges, 52.2% and 26.1%

The router kept to the layers (M7's use doubled in run 111), but the repair buffers did not change.
The 13,203 buffers (named ``rebuffer``) are put in by the timing-driven global placement, and
12,582 of them remain at the end (run 109). They follow from the fan-out and slew of the band's
logic more than from wire resistance: the fitted table gives M7 about half the resistance of the
mean signal layer, which shortens a repeater chain by little. Global routing then read 22 to 49 ps
worse than run 109. The line was dropped and is not in the flow.

Clock tree (runs 113 to 130)
============================

``make clock-arrivals`` reads both levels flat on sign-off extraction. On runs 078 and 107 the
block's mean register arrival at the slow corner is 384.5 and 514.3 ps. The rise lies in the trunk
above the clock gates at the same ten levels: 87 sinks of run 107 stand beyond 250 um of the clock
pin, down the east column below y = 150 um (the crossbar's east-half words, its tap words of branch
3, three write strobes and two spare flops), and the tree builder moved its root from the band's
south edge to the die's middle. The write-data registers stand in the band and do not set the depth
(Implementation, Depth of the top's tree; picture ``runs/pictures/clock_arrival_run107.png``).

Runs 113 to 115 stopped at the tree stage's own check on SRAM clocks: the pool SRAM and banks 10 and
11 came 17.3 ps ahead of the mean register at the fast corner against half their leads of 35 and 40
ps. The SRAM clock buffers are moved one after another onto early tree nets, and a later move loaded
a net that an earlier SRAM already used (the pool SRAM went from 203.9 to 224.8 ps). From run 116 the
moves are repeated against the mean of the moment until a round moves nothing, three rounds at most.

Run 118 gave the tree builder sink clustering of at most 50 um, which the project's arguments had
left out. On run 116's placement the top's mean at the tree stage fell from 453.0 to 414.4 ps, but on
the same placement as run 117 it rose from 474.3 to 483.3 ps with 1,298 more cells, so the setting
was taken back.

Run 119 missed sign-off's port skew on one tap word of branch 3, 47 ps after the mean. Run 120 moved
every late clock gate onto earlier tree nets: 20 moved, the SRAMs came late and the mean 11 ps later.
Run 121 moved only the crossbar's tap word gates, bare, onto a trunk net, and the mean came 13 ps
later. From run 122 such a gate takes a buffer of its own, moved to the tree net that brings its
registers nearest the mean: branch 3's tap words went from 54.7 to 3.2 ps after the mean at the tree
stage.

Runs 127 to 130 are the release candidate's: the flow with ``scan_en`` free, the spare flops tied
and the revision field. Run 127 missed port skew on a result queue register of the packer, 50.4 ps
after the mean, and run 128, which judged the port registers' groups by their mean arrival, missed
it by the same register at 51.9 ps. Sign-off sets a port register's late arrival against the mean,
and that register's late arrival at the tree stage was 503.5 ps against a midpoint of 464.7 ps. Run
129 judged the late groups by their late arrivals and moved 16, and then missed port skew on an early
register, ``u_wgt_dist.branch_data[194]``, 52.7 ps before the mean. Run 130 moves the late groups
first and then buffers the early groups against the new mean, a group also when its port registers'
early arrival comes more than 35 ps before it (58 groups), and passes sign-off's clocks check.

.. list-table::
   :header-rows: 1

   * - run
     - tree-stage mean at the slow corner
     - sign-off port skew
     - setup, hold at sign-off
   * - 127
     - not read
     - 50.4 ps, 3 registers over
     - +34.1, +6.1 ps
   * - 128
     - 443.3 ps
     - 51.9 ps, 3 registers over
     - +18.8, +9.2 ps
   * - 129
     - not read
     - 52.7 ps, 4 registers over
     - +22.4, +7.5 ps
   * - 130
     - not read
     - within 45.45 ps
     - +38.9, +6.9 ps

Slew ECO (runs 127 and 128)
===========================

Run 127 missed sign-off's slew limit on the enables of the crossbar's east-half word gates (up to
0.614 ns against 0.32 ns). Their OAI21x1 drivers stand in the band and the gates in the east column,
and repair on extracted wires took back its rounds on them because they cost setup. From run 128 a
scripted ECO after that repair puts a BUFx4f beside the driver of every net still over its slew limit
and routes the changed nets again (``flow/scripts/route_slew_eco.tcl``). On run 127's layout it took
four nets to no miss at the flow's extraction; on runs 128 to 130 the repair left none to take.

Spare flops off the running clock (run 125)
===========================================

Run 125 tied each spare flop's clock pin to its group's tie cell, at both levels, on 6afba84's
sources. The partition's tree stage then sees 4,001 sinks against 4,043, and sign-off's clocks,
constrained, slack, electrical and structure checks pass at both levels (partition setup +44.4 ps,
hold +8.0 ps; top +28.0 and +6.0 ps). The partition draws 36.209 mW against run 107's 36.337 mW, its
336 spare cells 0.00004 mW. Its tree keeps 268 cells, so the tree's growth over release 1.1 (185
cells) does not come from the spare flops. The spare check fails on a spare flop on the running
clock (``tests/cases/spares/clocked.def``).

Revision field (run 126)
========================

Run 126 built the top with the INFO revision bits read from tie cells of their own
(``u_revision.bitN_high`` and ``bitN_low``), kept through synthesis and repair and fixed in one row
in bit order beside the read logic they drive. The top synthesizes to 26,838 cells against 26,949,
the bench passes 15 of 15 runs at 144 cycles, the equivalence check of the top's RTL against its
placed netlist passes, and ``make revision-check`` fails on a bit moved to its other cell, a cell
set apart and a missing cell (``tests/cases/revision``).

Power (run 107's reports)
=========================

Sign-off's power is the sum of ``instances.tsv`` with ``power.macro_mw`` added to each SRAM, and at
the top each partition's own figure. On the partition, the rise from release 1.1's 35.871 mW to
36.337 mW (run 107) lies in logic that timing repair rebuilt (+0.379 mW, 5,412 cells against
4,003), the clock tree (+0.156 mW, 268 cells against 187) and the spare flops (+0.056 mW), less the
synthesized cells that repair kept (-0.186 mW). The new synthesis is not the cause: 2.0's
partition netlist is the one that release 1.1's ECO was proven equal to, and priced per cell it
draws 0.03 to 0.06 mW less than 1.0's. Repair in 2.0 rebuilt logic at the tree stage and after
global routing, where 1.0's kept only placement's, because 2.0's placement started further from
timing (worst slack -100.0 against -42.8 ps at placement repair).

.. list-table:: Power by kind, mW, release 1.1 (run 078) and 2.0 (run 107)
   :header-rows: 1

   * - kind
     - partition 1.1
     - partition 2.0
     - top's own 1.1
     - top's own 2.0
   * - clock tree and gates
     - 1.216
     - 1.375
     - 2.641
     - 3.132
   * - sequential
     - 2.934
     - 2.929
     - 2.651
     - 2.920
   * - combinational logic
     - 5.028
     - 5.221
     - 1.715
     - 1.873
   * - buffers (hold and other)
     - 2.252
     - 2.314
     - 5.714
     - 4.372
   * - spare cells
     - none
     - 0.056
     - none
     - 0.067
   * - SRAMs with their estimates
     - 24.440
     - 24.443
     - 89.966
     - 90.057
   * - total
     - 35.871
     - 36.337
     - 102.687
     - 102.421

Run 124 gave the partition's repair on extracted wires power recovery and a hold target of 8 ps. The
repair took its own recovery back (worst slack 3.8 ps, area -1.1%), and the layout came out as
before, so the setting was dropped.

Release run (run 131)
=====================

Run 131 built commit 35b693f from a clean clone with ``make signoff NUM_CORES=8
SIGNOFF_RUN_ARGS=--record`` in 75 minutes. Its layouts equal run 130's.

.. list-table::
   :header-rows: 1

   * -
     - ``aspp_branch``
     - ``aspp``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 28 checks passed, power goal open
   * - setup, hold
     - +44.4, +8.0 ps
     - +38.9, +6.9 ps
   * - port skew, IR drop
     - 7.1 ps, 0.43%
     - 40.2 ps, 1.37% VDD and 1.24% VSS
   * - placed cells, power
     - 33,593, 36.209 mW
     - 48,176 (bound 48,176), 246.93 mW (goal 246.2)
   * - flat timing
     -
     - setup +38.9 ps, hold +6.9 ps, +8.7 ps in shift
   * - view check
     - passes at every corner
     - passes at every corner (up to 2.0 ps optimistic, 49.7 ps pessimistic)
   * - setup margins
     - covered
     - placement 141.1 ps lost against 86.0 reached, tree 81.2 against 58.5, global route 28.0
       against -67.3
   * - RC correlation
     - 52.6% within 10%
     - 53.4% within 10%
   * - block's mean clock arrival, slow, typical, fast
     -
     - 452.0, 317.5, 242.4 ps

.. list-table:: Sign-off power by kind, mW (release 1.1 run 078, release 2.0 runs 107 and 131)
   :header-rows: 1

   * - level and kind
     - 1.1
     - 107
     - 131
   * - partition: clock
     - 1.216
     - 1.375
     - 1.355
   * - partition: sequential
     - 2.934
     - 2.985
     - 2.928
   * - partition: combinational
     - 7.280
     - 7.535
     - 7.477
   * - partition: macros
     - 24.440
     - 24.443
     - 24.449
   * - partition: spare cells, within the above
     - none
     - 0.056
     - 0.000
   * - partition: total
     - 35.871
     - 36.337
     - 36.209
   * - top: clock
     - 2.640
     - 3.131
     - 2.861
   * - top: sequential
     - 2.651
     - 2.987
     - 2.916
   * - top: combinational
     - 7.429
     - 6.246
     - 6.285
   * - top: macros with the four partitions
     - 233.451
     - 235.406
     - 234.867
   * - top: total
     - 246.172
     - 247.769
     - 246.929

The ``--release`` runs and the DRC draws with further seeds were not run on run 131's build, because
the power goal keeps release 2.0 from release either way. The block's clock arrivals were read with
``scripts/clock_arrivals.tcl`` as fixed after the run (commit of the README's figures), on run 131's
build.

Not checked
===========

The upper-layer line was judged at global route only. Runs 110, 111, 118 and 124 were not signed
off. The shift-mode budgets of the control ports are not timed by any flow pass. The tree designs
that the clock analysis proposed next (a spine for the east column, the partition pins off the
balanced tree, the crossbar's word gates beside their registers) were not tried. The
launch-to-capture skew of the 500 worst setup paths was not measured before or after the tree
changes; the top's clock power was (3.131 mW in run 107, 2.861 mW in run 131).
