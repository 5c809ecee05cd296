===============================================================
Runs 149 to 159: release 2.2, the top's clock tree and its views
===============================================================

Release 2.1's new layout of the top lost three figures that release 2.0 held: the block's mean
register clock arrival (429.8 to 476.9 ps at the slow corner), the view check at ``csr_rready``
(49.7 to 52.0 ps pessimistic in hold against a 50 ps tolerance) and the top's setup margin after
global routing (-32.5 to -77.4 ps reached, 19.5 to 50.8 ps lost). Release 2.2 keeps 2.1's RTL and
every repair of 2.1, and changes the top's clock tree, one hook of the route stage, the top's setup
margin after the tree, and the hand-off views. The partition is 2.1's, from the same flow. Every
run is on 8 threads. Runs 149 to 158 are top runs from 2.1's placement or partition, each judged by
``signoff run signoff/aspp.toml --only timing`` with its own output folder where the table says so;
run 159 is ``make signoff`` from a clean clone with ``--record``.

A rebuild of release 2.0 (tag ``release-2.0``) from a clean clone on this machine gave the same
stage figures as run 144 (setup margins 122.5, 62.0 and 19.5 ps lost), and served as 2.0's
database for the probes below.

The clock tree
==============

Probes on the tree stage's database, with the stage's own wire estimates at the slow corner, traced
the clock from the clock pin to every clock gate and register:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (rebuilt)
     - 2.1 (run 148's flow)
   * - root cell, its output
     - BUFx16f, 60.2 ps
     - BUFx12, 78.9 ps
   * - first trunk level, west and east
     - BUFx16f and BUFx24, 119.2 and 118.7 ps
     - BUFx12 and BUFx24, 159.0 and 162.1 ps
   * - levels of the tree
     - 10
     - 11
   * - mean of the top's registers
     - 449.6 ps
     - 519.2 ps
   * - mean clock input of the 242 clock gates
     - 372.6 ps
     - 444.9 ps

The flow settings were the same. The tree builder picks the root and trunk cells itself, and for
2.1's placement it picked weaker ones; the first levels of the trunk then ended 19 to 57 ps later,
and the tree, which is balanced to its latest branch, carried that to every register. The control
clock's 202 registers, 73 by 28 um in the north-west, sit 7 to 8 levels below their gate in 2.1 (5
to 6 in 2.0), which is padding to that balance and not their own spread.

.. list-table::
   :header-rows: 1

   * - run
     - tree cells named
     - top registers' mean at the tree stage
     - global route, setup
     - result
   * - 149
     - root BUFx24
     - 442.2 ps
     - -41.6 ps
     - setup -20.5 ps at the tree stage on a port register 83 ps after the mean
   * - 150
     - root BUFx24, trunk BUFx16f and BUFx24
     - 423.9 ps
     - -12.2 ps
     - sign-off setup +12.2 ps, clock slew 97.9 ps at the typical corner on
       ``u_packer.hold_data[11]`` (limit 60)
   * - 151
     - as 150 in SLVT
     - 424.8 ps
     - -101.4 ps
     - not kept: the tree is then balanced to the partitions' latest register (the pin and
       the view's 230 ps), and SLVT gains nothing there
   * - 155
     - root BUFx16f (2.0's pick)
     - 459.1 ps
     - -77.0 ps
     - setup -19.5 ps after routing
   * - 156
     - as 149, signed off
     - 442.2 ps
     - -41.6 ps
     - port skew 156.1 ps on a crossbar word register and the clock slew of run 150

The slew of runs 150 and 156 came from the route stage's clock ECO, which had joined
``u_packer.hold_data[11]`` bare to its clock gate's output, 32 um from the gate and within the 40 um
at which the ECO gives a register a buffer of its own (``CLOCK_ECO_REACH``). A register joined to a
clock gate's output now gets one too (``flow/aspp/route_clock_eco.tcl``); on run 150's layout
(run 157) the clock check then passed.

The top's setup margins
=======================

On the named tree, the repair after the tree at 80 ps left the packer's result paths above its
target: they run from the pool's mean multiplexers, 160 um west of the result registers, and read
over 130 ps at the tree stage. Routing then took about 100 ps from them, as the route stage's repair
buffered their long wires, and the tree stage's loss rose to 105.1 ps (run 157), over the written
80 ps. With the project's rule for margins, that loss and a 6 ps guard, the margin after the tree
is 112 ps (run 158):

.. list-table::
   :header-rows: 1

   * - run
     - margin after the tree
     - sign-off setup, hold
     - losses: placement, tree, global route
     - reached at global route
     - block mean clock arrival, slow, typical, fast
   * - 144 (2.0)
     - 80
     - +33.3, +6.6
     - 122.5, 62.0, 19.5
     - -32.5
     - 429.8, 307.6, 238.4
   * - 148 (2.1)
     - 80
     - +28.8, +7.6
     - 121.4, 61.4, 50.8
     - -77.4
     - 476.9, 340.6, 263.7
   * - 157
     - 80
     - +12.2, +7.0
     - 129.7, 105.1, 68.0
     - -12.2
     - 396.7, 288.4, 226.4
   * - 154
     - 112
     - +22.6, +5.8
     - 120.0, 111.6, 87.0
     - -16.9
     - clock slew failed, as run 150
   * - 158
     - 112
     - +22.6, +5.8
     - 120.1, 111.4, 86.9
     - -16.9
     - 392.2, 284.8, 223.4

Run 158 is the release's layout. Its written margins cover every loss, and after global routing
it reads -16.9 ps against 2.0's -32.5 ps, but that stage loses 86.9 ps against 2.0's 19.5 ps.

Global routing's estimate
=========================

The top's global routing does not repair, so its figures are what its estimate reads. Probes read
every register's clock on the global routes, with the flow's per-layer table, and at sign-off:

.. list-table::
   :header-rows: 1

   * - layout
     - global route less sign-off, mean
     - 5th and 95th percentile
   * - top, 2.1 (run 148)
     - +43.6 ps
     - +25.0, +56.3 ps
   * - top, run 150
     - +42.8 ps
     - +18.9, +62.8 ps
   * - partition, 2.1
     - +14.9 ps
     - +10.5, +19.5 ps

The table reads the clock's global routes late by 19 to 63 ps from register to register at the top.
A loss after global routing shows where the capturing clock is read later than the launching one:
run 150's 68.8 ps on ``u_packer.res_tdata[32]``, whose clock the estimate read 59 ps late, and 2.1's
50.8 ps on a clock gate's enable. With the kit's extraction rules loaded into the router's estimates
(``tools/README.rst``), the same routes read every register's clock within -5.7 and +1.9 ps of
sign-off (5th and 95th percentile), in the partition within -3.4 and +1.6 ps.

Three attempts on the estimate and the repair after global routing did not bring both figures back
to 2.0's:

- Run 152 read the global routes of both levels with the extraction rules, on run 150's tree. The
  top's stage then read -62.2 ps and lost 20.8 ps, and 2.0's database read -54.0 and 7.1 ps on the
  same estimate; the partition's repair after global routing changed its layout, and its loss after
  the tree (20.8 ps) passed what that repair reached (18.6 ps). Not kept.
- Run 153 let the top repair after global routing, on the rules, and failing paths only. It put in
  6,612 cells, and the flow's own reading after routing was -32.4 ps. Not kept.
- Runs 154 and 158 raised the margin after the tree: the loss after global routing grew to 86.9 ps.

On the faithful estimate the top loses about 100 ps from the tree stage to the global routes on the
long crossbar and packer paths, which the route stage's repair on extracted wires then recovers;
with the table, that loss hides behind the clock's misreading. The item stays open with run 159's
figures.

The hand-off views
==================

Derates. A probe wrote the partition's slow view twice in one session, once under its constraints
and once with every derate at 1. The 684 delay tables (clock to output, clock tree paths) were the
same in both, and all 1,276 check tables (setup, hold, pulse width, period) differed. A small netlist
timed through both views showed that a reader's ``set_timing_derate -early 0.95 -late 1.05`` moves
the delay arcs and leaves the checks alone (both in OpenSTA and in the router's timer). Each arc
therefore carries the block's derates once, and the writers needed no change; their comment and the
integration notes said otherwise, and now say this. Each writer session now writes the second view
as well, and ``scripts/model_arcs.py`` checks every view of both levels against it (delay tables
equal, check tables all different); a partition view with its delay arcs scaled by 1.05 fails it.

``csr_rready``. The flat timing of the routed top, in OpenSTA as sign-off times it, read
``csr_rready``'s hold at 102.3 ps and the model 51.4 ps (run 152's build). Two things make the
difference:

- 35.3 ps of clock reconvergence credit. The input budget counts from a reference register,
  ``u_csr.clear_pending[3]``, whose clock shares the control clock's tree with the capturing
  register down to the root buffer below the control clock gate. Flat timing credits the shared part
  (its late less its early arrival); a budget moved to the clock pin as a number did not. Every
  input of the control interface read 38.4 ps pessimistic for this reason.
- 12.9 ps in the model's hold arc. ``csr_rready`` enters one AO221 on two inputs (A1 and B1). The
  router's timer, which writes the models, takes 12.9 ps off that gate's delay when both switch
  together and reads 17.7 ps where OpenSTA reads 29.7 ps (``tools/README.rst``); on a netlist of
  five cells the two timers agree once A1 and B1 take different nets. The model is the more
  cautious side here.

``scripts/handoff_credit.tcl`` now times each input's endpoints in OpenSTA with and without the
credit and writes the smallest difference for each port; the chip's constraints and the view check
add it to each hold budget and take it from each setup budget. On run 152's build 54 inputs of the
control interface took 35.3 ps at the slow corner, every other port of both levels none, and every
port of both levels was then within the tolerance at every corner, ``csr_rready`` at -15.6 ps in
slow hold. A model written by OpenSTA
instead (probe) lacked the control clock's arcs for 92 ports and read 22 to 48 ps optimistic in hold,
so the router still writes the models.

Release run
===========

Run 159 built both levels from a clean clone of ca060e9 and gave the same final layouts as the
partition of run 148 and the top of run 158. ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, run 144
     - 2.1, run 148
     - 2.2, run 159
   * - verdicts
     - PASS, PASS
     - PASS, PASS
     - PASS (27 checks), PASS (29 checks)
   * - top setup, hold, port skew (ps)
     - +33.3, +6.6, 32.7
     - +28.8, +7.6, 43.1
     - +22.6, +5.8, 31.0
   * - top placed cells, power
     - 47,260, 243.84 mW
     - 48,143, 244.09 mW
     - 47,283, 244.22 mW
   * - block mean clock arrival, slow, typical, fast (ps)
     - 429.8, 307.6, 238.4
     - 476.9, 340.6, 263.7
     - 392.2, 284.8, 223.4
   * - top registers, control clock registers, slow (ps)
     - 421.0, 394.6
     - 483.4, 461.5
     - 394.9, 380.7
   * - view check, worst pessimism (ps)
     - 49.7
     - 52.0, ``csr_rready``
     - 15.5, ``csr_rready``
   * - top margins: lost after placement, tree, global route (ps)
     - 122.5, 62.0, 19.5
     - 121.4, 61.4, 50.8
     - 120.1, 111.4, 86.9
   * - top margins: reached (ps)
     - 74.9, 21.2, -32.5
     - 79.3, 37.0, -77.4
     - 79.3, 16.8, -16.9
   * - flat timing: setup, hold, shift hold, capture hold (ps)
     - +29.7, +7.5, +9.2, not timed
     - +22.7, +5.3, +3.7, +5.3
     - +22.6, +5.8, +9.7, +5.8

``make signoff`` failed only on the RC correlation at both levels (53.3% and 53.9%) and the top's
setup margins. The hand-off credits of run 159: 33.4 ps for setup at the slow corner and 19.8 ps
for hold at the fast corner, on the 54 control inputs that reach only the control clock's registers
in the functional mode, and none in scan shift and capture, where the control clock gate is held
open. ``make flat-timing-case`` on run 159's outputs: all three cases failed as they must: the partition with a tight clock on 1,560 endpoints, the top
without ``u_branch3``'s SPEF on 33,840 drivers without parasitics, 404 partly annotated ones and
-40.1 ps of setup, and scan shift with paths from ``scan_en`` asked for on "no setup path from
scan_en in shift mode". No further DRC draws and no
``--release`` runs were made on this build. CI (``.ci/run`` with an empty HOME) passed on ca060e9 in
12.5 minutes.
