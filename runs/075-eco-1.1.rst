======================================================
Runs 075 to 079: the symmetric INT8 ECO of release 1.1
======================================================

Release 1.1 gives the results and the pooled means the lower bound of -127 in place of -128. It is
made as a functional ECO on the routed databases of release 1.0, which make builds first from the
unchanged RTL and scripts.

Release 1.0 rebuilt
===================

Run 075 rebuilt both levels of release 1.0 from the checkout on this machine at 8 threads and ran
sign-off on each. Both gave SIGNOFF PASS, the partition with 28 checks and the top with 30, with the
record of run 073's figures included, and every main figure equal to run 073's (setup +34.2 and
+13.9 ps, hold +6.1 and +6.3 ps, 32,680 and 53,122 placed cells). The ECO starts from these
databases.

The patch
=========

Only the registers of bit 0 change: a byte that 1.0 gives as 8'h80 becomes 8'h81. The patch was
derived from the patched RTL in the smaller of two forms.

.. list-table::
   :header-rows: 1

   * - level
     - registers changed
     - fan-in cones in the patched synthesis
     - gate patch
   * - ``aspp_branch``
     - ``g_column[0..7].u_requant.result[0]`` (8)
     - 3,228 cells
     - 24 cells (8 x NOR3x1, NOR3x1, AO31x2, SLVT), 32 nets
   * - ``aspp``
     - ``u_pool.assembly_slot[0..7].value[0]`` and ``value[8]`` (16)
     - 41 cells
     - 6 cells (2 x NOR3x1, NOR3x1, AO31x2, SLVT), 10 nets

At the top one patch for each mean byte takes its inputs from slot 0's registers and feeds bit 0
of all eight slots, since every slot takes the same two bytes.

Timing of the patch
===================

The partition's requantizer paths end at ``result[0]`` through a 49-bit shifter and the saturation
multiplexer, with little slack to spare. In the stage's own timing on its extraction, the first
trials of run 076 gave:

.. list-table::
   :header-rows: 1

   * - trial
     - setup after the patch (ps)
     - after repair (ps)
     - repair
   * - LVT gates, repair with the release's cells locked
     - -22.7
     - -11.7
     - 47 buffers inserted, 8 endpoints still failing (RSZ-0062)
   * - SLVT gates, same repair
     - -9.0
     - -7.2
     - 2 buffers
   * - SLVT gates, then SLVT in place on the cells of the paths through the patch
     - -9.0
     - +10.9
     - 53 cells swapped, no buffer

Repair could not size the locked cells of the release, and buffers gained little on paths whose
delay lies in the cells. An SLVT cell has the outline and pins of its LVT or RVT twin, so the swap
keeps every place and wire, and the stage keeps it. The swap is limited to paths through the
patch's gates that miss 5 ps, because the top's own timing in the stage reads paths elsewhere up
to 11 ps short that sign-off passes (run 075: +13.9 ps), and those keep 1.0's cells. At the top
the patch first read -70.3 ps on the pool's paths into the eight slots, and 23 cells in place took
them to +16.5 ps. Hold through the patch reads +48.1 ps in the partition and +129.0 ps at the top,
and hold repair found nothing to mend.

Frozen check
============

Each level's ECO sign-off configuration keeps ports, pins, pin order, outline, placement, clock
tree and logic against 1.0's final layout, with the patched registers excepted.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aspp_branch``
     - bound
     - ``aspp``
     - bound
   * - cells added
     - 24
     - 48
     - 6
     - 12
   * - cells removed
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 53
     - 80
     - 23
     - 40
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 91
     - 160
     - 40
     - 60

Run 077 signed off both ECO configurations during development. Every check passed but the record,
which had no row for the new configurations yet, and at the top the levels check, which reads the
partition's report. Equivalence proved both ECO netlists equal to the patched RTL with ``scan_en``
held low (EQUIVALENT, exit 0), and the own checks gave the figures of the release run below.

Release run
===========

Run 078 is ``make signoff NUM_CORES=8 SIGNOFF_RUN_ARGS=--record`` from a clean clone of commit
4150e54, which rebuilt release 1.0, applied the ECO and judged the ECO layouts. Run 079 is
``signoff run signoff/NAME_eco.toml --release`` at each level on that build. Excerpts of the
reports are in ``runs/signoff-aspp_branch_eco.txt``, ``runs/signoff-aspp_eco.txt`` and
``runs/signoff-scripts-1.1.txt``::

   SIGNOFF PASS aspp_branch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aspp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   run 079, --release:
   SIGNOFF PASS aspp_branch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aspp_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``aspp_branch`` 1.0 (073)
     - ``aspp_branch`` 1.1 (078)
     - ``aspp`` 1.0 (073)
     - ``aspp`` 1.1 (078)
   * - setup, slow corner
     - +34.2 ps
     - +27.0 ps
     - +13.9 ps
     - +13.7 ps
   * - hold, every corner and mode
     - +6.1 ps
     - +6.1 ps
     - +6.3 ps
     - +7.0 ps
   * - flat setup, slow, functional
     -
     -
     - +9.6 ps
     - +9.5 ps
   * - flat hold, fast, functional and shift
     -
     -
     - +6.9 and +3.7 ps
     - +6.9 and +3.7 ps
   * - placed cells (sign-off)
     - 32,680
     - 32,704
     - 53,122
     - 53,128
   * - SLVT share
     - 21.7%
     - 21.9%
     - 6.1%
     - 6.1%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - IR drop, worse rail
     - 0.38%
     - 0.38%
     - 1.37%
     - 1.37%

The partition's setup fell by 7.2 ps, on the requantizer's bit 0 paths that the patch lengthens.
The top's hold rose by 0.7 ps, since the partitions' new views move the clock arrivals a little.

Failed or not checked
=====================

The three own checks that failed on release 1.0 fail on release 1.1 with nearly the same figures,
and stay in ``signoff/pending``: the RC correlation (53.1% and 53.5% of nets within 10%, against
90%), the top's setup margins for placement and the clock tree (143.0 and 108.5 ps lost against
100 and 80 ps), which compare 1.0's stages before routing with 1.1's sign-off, and the view check
in hold at the slow corner (``csr_rready`` 52.8 ps pessimistic, the partition's ``out_data[38]``
and ``out_data[11]`` 10.4 ps optimistic). Every other own check passes.

The ECO's equivalence holds ``scan_en`` low, so scan shift through the ECO netlists rests on the
scan shift simulation. The SRAMs keep their typical-only views, so figures through them remain
estimates. The partition's mutant survivor 12 (the partial-sum read's valid flag), which release
1.0's sign-off proved harmless, stands on 1.1 because the same proof ran out of its time limit.
The information register reads the same revision in both releases. The ECO stage calls the layout
tool's incremental session and routed repair through ``tools/eco_hooks.tcl``; release 1.0's own
routed-stage hook, which stays unchanged, still names that repair command outside ``tools/``.
