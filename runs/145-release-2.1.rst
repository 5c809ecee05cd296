===========================================
Runs 145 to 148: release 2.1, rework of 2.0
===========================================

Release 2.1 mends two faults of release 2.0's function, times ``scan_en`` in a mode of its own,
and holds the setup margins to their written values again. Every run is on 8 threads. Runs 145 and
146 were judged with ``signoff run --only slack,clocks,electrical`` (and ``size`` at the top), runs
147 and 148 are ``make signoff`` from a clean clone with ``--record``.

Jobs of one group
=================

A job with ``GROUPS`` 1 and branches in both modes hung after its first pass on release 2.0's RTL.
Each chunk then holds one group, and a branch in 1x1 mode, one group ahead of the 3x3 branches,
used up the next chunk. Its partition cleared ``seq_half_full`` of that half before the 3x3
branches had checked it, so the AND of the four partitions' flags never rose again for them. The
top now keeps a flag for each branch and half, set when the branch starts the first group of a
chunk and cleared once all four have started it, which stands in for the partition's
``seq_half_full`` (Specification, Sequencing). Only ``G`` = 1 gives chunks of one group, so the
flags change nothing in any other job: the workload's log is the same line for line and
``channel_cycles`` stays 144.

The bench's ``modes`` run now ends with seven such jobs. On release 2.0's RTL it fails on all
seven::

  BENCH FAIL modes: case one_group (PASSES 2, TILES 1, IMAGES 1, MODES 00000001): hangs, 128 of
  257 results beats in 8000 cycles, none from beat 128 (case one_group, image 0, tile 0, pass 1,
  pixel 0, branches 0 and 1) on, STATUS 00000001, 484 of 484 tile beats and all weight beats taken
  BENCH FAIL modes: case one_group_modes3 (PASSES 2, TILES 1, IMAGES 1, MODES 00000003): hangs,
  129 of 257 results beats in 8000 cycles, ...

START under FLUSH
=================

``FLUSH`` dropped the beats at the head of both queues while ``BUSY`` was 0, so a ``START``
written with ``FLUSH`` still 1 lost its job's first beats in the cycles before the core took it:
the one cycle between two jobs, or the cycles from the write to ``T`` from idle. The drop is now
gated by the kept and presented ``START`` requests as well. The bench's ``flush`` run ends with
both cases, and fails on release 2.0's RTL::

  BENCH FAIL flush: START kept under FLUSH behind a running job: hangs, 129 of 258 results beats
  in 11500 cycles, none from beat 129 (case small, ...) on, STATUS 0000000b, ...
  BENCH FAIL flush: START from idle under FLUSH, beats offered after the write response: hangs,
  0 of 129 results beats in 8000 cycles, ...

Both new tests first stood as runs of their own. The first release run (147) failed the sign-off
command's design check on the top's bench, which allows twelve runs (``bench/runs: 14 runs (at
most 12)``), so they were moved into the ``modes`` and ``flush`` runs, which still fail on release
2.0's RTL and pass on 2.1's. The review of the change (``doc/design_review.rst``, Release 2.0
rework) found that a taken ``START`` stays kept until the first ``ctl_clk`` edge after ``T``, one
cycle later than the interface manual said, which the manual now states.

scan_en in scan capture
=======================

Sign-off's functional mode held ``scan_en`` at 0 and scan shift at 1, so no mode timed its paths
into the scan flops' SE pins and the clock gates' test enables. Both levels now have a capture mode,
the shift constraints with ``scan_en`` free (``SCAN_CAPTURE``), at 10 ns with 40% port budgets, in
sign-off, flat timing and the hand-off constraints. On run 145's partition alone ``scan_en`` reached
all 4,001 chained flops and 78 clock gates (worst setup +4,833.0 ps, hold +27.8 ps).

Setup margins
=============

The setup-margin check again holds each stage's loss on its 500 worst endpoints to the written
margin, the flow's setting, as well as to the slack that the stage's repair reached, and its case
of a 20 ps placement and 5 ps tree margin is back. Run 134's partition had lost 18.4 ps after the
tree against a 10 ps margin. The margin after the tree and global routing is now 25 ps, run 134's
loss and the 6 ps guard (run 145).

Results
=======

Run 145 built the partition with the new margin on release 2.0's RTL, and run 146 the top on the
mended RTL, each from the stage that changed. Runs 147 and 148 rebuilt both from clean clones and
gave the same layouts as runs 145 and 146 (the final DEFs of both levels are identical), since the RTL and the flow were the same. The margins on run 148 (``make
setup-margins-branch`` and ``setup-margins-top``):

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - reached (ps)
     - worst loss (ps), 2.1
     - worst loss (ps), 2.0
   * - placement, partition
     - 52
     - 55.3
     - 43.5
     - 36.5
   * - clock tree, partition
     - 25 (2.0: 10)
     - 18.6
     - 15.7
     - 18.4
   * - global route, partition
     - 25 (2.0: 10)
     - 12.5
     - 5.6
     - 0.5
   * - placement, top
     - 150
     - 79.3
     - 121.4
     - 122.5
   * - clock tree, top
     - 80
     - 37.0
     - 61.4
     - 62.0
   * - global route, top
     - 80
     - -77.4
     - 50.8
     - 19.5

The partition's tree repair started at 21.8 ps against the 25 ps margin, resized 64 cells and
reached 21.9 ps, and the 1,039 hold buffers after it left 18.6 ps. At the top the written margins
cover every loss, but the repairs stop short of them, as in release 2.0, so the top's row stays
open.

.. list-table:: Release run against release 2.0
   :header-rows: 1

   * - figure
     - 2.0, run 144
     - 2.1, run 148
   * - partition setup, hold (ps)
     - +29.7, +5.5
     - +22.7, +7.0
   * - partition placed cells, power
     - 31,179, 35.479 mW
     - 31,177, 35.485 mW
   * - top setup, hold, port skew (ps)
     - +33.3, +6.6, 32.7
     - +28.8, +7.6, 43.1
   * - top placed cells, power
     - 47,260, 243.84 mW
     - 48,143, 244.09 mW
   * - capture mode, top setup and hold (ps)
     - not timed
     - +3,890.2, +7.6
   * - flat timing: setup, hold, shift hold, capture hold (ps)
     - +29.7, +7.5, +9.2, not timed
     - +22.7, +5.3, +3.7, +5.3
   * - block mean clock arrival, slow, typical, fast (ps)
     - 429.8, 307.6, 238.4
     - 476.9, 340.6, 263.7
   * - view check, worst pessimism (ps)
     - 49.7
     - 52.0, ``csr_rready`` hold at the slow corner

Sign-off, run 148::

  SIGNOFF PASS aspp_branch: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS aspp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  make signoff: failed: rc-correlation-branch rc-correlation-top setup-margins-top handoff-check

On run 148's build, each with its own output folder::

  signoff run signoff/aspp_branch.toml --release: SIGNOFF PASS aspp_branch: 28 passed
  signoff run signoff/aspp.toml --release: SIGNOFF PASS aspp: 30 passed

The DRC check on four further ``--seed`` draws passed at each level, on 36 of the partition's 150
windows and 185 of the top's 924 windows each time.

Flat timing in capture mode, run 148::

  flat timing aspp, slow corner, capture mode: setup from scan_en 23881 endpoints (540 on clock gates), worst 3903.9 ps
  flat timing aspp, fast corner, capture mode: hold from scan_en 23881 endpoints (540 on clock gates), worst 98.9 ps

The view check failed on one port::

  FAIL aspp/slow/hold: 859 ports compared, model minus flat slack -52.0 to +7.6 ps, largest at
  csr_rready (flat slack 108.2 ps), 1 outside +10/-50 ps: csr_rready

Release 2.0 read 49.7 ps there and release 1.1 52.8 ps. The model errs on the safe side. A probe session on
run 148's build reproduced both figures. About 35 ps at every AXI4-Lite input is the clock
reconvergence credit that flat timing takes on the ``ctl_clk`` tree shared down to the control
clock gate's output, which a budget written as a plain number cannot carry (``csr_arvalid`` reads
39.6 ps pessimistic). The further 12.4 ps at ``csr_rready`` lies in the model's written hold table,
and was not traced: ``csr_rready`` reaches one register, through one AO221 gate on two of its
pins, which is not confirmed as the cause. The same probe found the model's arcs matching a session
with the block's derates applied, while the hand-off writer's comment says the models are written
without them; if so, a chip that applies its own derates counts them twice on the block's arcs,
on the pessimistic side. Not confirmed further in this pass.

The block's mean clock arrival rose by 47 ps. The top's registers come at 483.4 ps against 421.0
in release 2.0, 324 ps of it between the tree root's output and the clock gates' inputs, and the
partitions' pins are delayed to meet that mean (their registers sit 212 ps behind the pins, as in
2.0). The flow settings are release 2.0's. The synthesized top netlist differs (26,733 cells
against 26,817), and the placement and tree follow from it. Not diagnosed further in this pass;
the item stays open with its figures.
