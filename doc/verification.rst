============
Verification
============

The top-level testbench ``tb/aspp_tb.sv`` is written from the specification and the interface
manual. It drives the AXI4-Lite registers and both input streams, and checks every result beat
against the expected data that ``model/make_cases.py`` writes into ``tests/cases/`` from the
bit-accurate reference model ``model/aspp_model.py``. Stimulus data come from a hash that both the
model and the bench compute, so the case files hold only the settings, the headers, the expected
beats and a few sample beats by which the bench checks its own generator. The partition is tested
where it stands, as ``dut.u_branch0`` to ``dut.u_branch3``.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - rates 1, 6, 12 and 18 in 3x3 mode, 60 channels in chunks of 8 and 7 groups, three passes.
       Prints ``FIGURE channel_cycles`` and the conflict share, and fails above 144 or on any
       conflict. Also the power workload
   * - ``modes``
     - register reset values, widths and read-only addresses, jobs queued back to back, a 1x1
       branch among 3x3 branches, rate 18 at the tile edge, conflicting rates 4, 8, 12 and 16,
       all branches in 1x1 mode, 33 passes, refused settings, the interrupt, a status clear around
       ``DONE``, three 1x1 branches with one lagging 3x3 branch, and then the jobs of one group
       (``one_group`` below)
   * - ``channels``
     - 512 channels in ten chunks, pooling over two tiles
   * - ``images``
     - three images, ``res_tready`` held low across the first boundary, a control reset during
       the second image
   * - ``stalls`` (two seeds)
     - random tile and weight stalls, random ``res_tready`` and holds of 2,500 to 4,000 cycles
   * - ``errors``
     - a stray ``wgt_tdest``, swapped segments ended by a core reset, early and missing
       ``tile_tlast``, ``ctl_phase`` disturbed once, stuck high, and stuck through a control reset
   * - ``flush``
     - a core reset in mid-packet with sources that resume, ``FLUSH``, then a correct job,
       ``START`` with ``FLUSH`` still set, ``START`` during a core reset, a pending ``START``
       cleared by a core reset, and then ``START`` written under ``FLUSH`` (``flush_start`` below)
   * - ``resets`` (two seeds)
     - each reset alone in traffic with an access in the first cycle after release, and
       minimum-length core, control and joint resets at every core cycle from 7 before to 6 after
       a ``START`` write, in both phases of ``ctl_clk``
   * - ``resets_done`` (two seeds)
     - realignment of ``ctl_clk`` inside a reset, the same sweep around the last result beat,
       resets at random points, one seed from a random start state
   * - ``one_group``, in the ``modes`` run
     - jobs of one group with branches in both modes and the streams running throughout, two
       passes at ``MODES`` 0x1, 0x3, 0x7, 0x8 and 0xE, and 0x1 with two tiles or two images. Each
       job must give its results, ``DONE`` and ``BUSY`` 0 within 2,500 cycles a group and pass, and a
       core reset ends a job that hangs, so that the next one is judged alone
   * - ``flush_start``, in the ``flush`` run
     - ``START`` written under ``FLUSH``: kept behind a running job of two groups while the next
       job's beats wait in the queues, with ``FLUSH`` cleared 50 cycles after the running job ends,
       and from idle with empty queues and the job's first beats taken at the two edges after
       ``csr_bvalid`` rises. Every beat from the write to the end of the job must be kept

Every run also checks the port rules: no output unknown after reset, AXI4-Lite and AXI4-Stream
handshake rules, and each port's handshake edges in reset at the cycles the interface manual
tabulates. Sign-off allows a bench twelve runs, so ``one_group`` and ``flush_start``, which can
also be run alone with ``+test=``, end the ``modes`` and ``flush`` runs. The twelve runs take about
35 s together in Verilator and pass four-state in the simulator.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - partition
     - run that measured it
   * - lines covered
     - 99.8%
     - 100%
     - whole sign-off runs of the clean rebuild, run 068
   * - branches covered
     - 99.4%
     - 100%
     - as above
   * - mutants caught or hung, of 30
     - 28
     - 27
     - whole sign-off runs of the clean rebuild, run 068
   * - control mutants caught or hung, of 20
     - 19
     - 19
     - as above
   * - ``channel_cycles``
     - 144
     -
     - ``workload``

Surviving mutants
=================

Each survivor was worked through against the ports. None changes a behaviour at the ports that
the specification fixes, and each is listed here as a weakness of the bench rather than hidden.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port changes
   * - partial-sum SRAM enable stuck at 1 (top and partition)
     - only reads in idle cycles are added, and their data are used only under a valid flag or
       during reset, when every reset cycle reloads them
   * - one tile bank's access stuck at 1
     - writes are unchanged, and the extra reads reach only crossbar slots that carry no valid tap
   * - reset of the partial-sum read strobe lost
     - it adds one SRAM read in the second reset cycle, and the later reset cycles leave the same
       state. Only ``out_data`` differs, inside reset with ``out_valid`` low
   * - image count of one address generator read one too high
     - after a multi-image job that generator waits for a slot that never opens, and the next job
       start reloads it. ``PERF_WINDOW`` counts only arriving taps, so it is unchanged
   * - the tile input's settings load stuck at 1 (top, runs 048 and 068)
     - the copies of the job settings then load in every cycle instead of the one after the job
       start. The job control holds its settings from one job start to the next, so every copy
       holds the same value in every cycle in which the unit reads it, and no test can tell the two
       apart
   * - two terms of the partition's weight ready stuck at 0
     - the partition then takes one weight word in two cycles where none is read, instead of one a
       cycle. Results and throughput are unchanged, and the specification bounds that rate only
       from above

The last one would be caught if the specification fixed the partition's loading rate while its
branch reads no weights. That sentence is not yet in the specification.

Release 2.0
===========

Release 2.0's bench is the locked copy of release 1.1's patched bench, and its RTL, model and cases
are those of release 1.1 with each bank's write data registered at its pins. The locked bench reads
each case from ``tests/cases/NAME/``, as release 1.0's bench did. Up to run 108 the locked bench read
them from ``build/eco/src/tests/cases``, the path of release 1.1's patched copy, and make copied the
cases there before every sign-off run of the bench.

On run 099 the partition's mutants were caught at 90% (27 of 30, one set aside) and its control
mutants at 95%, with line and branch coverage of 100%, and the top's at 93.3% and 95%, with 99.8%
and 99.4%. The partition's survivors are release 1.1's (Surviving mutants).

Two checks are new. ``make spare-check`` fails when a spare cell has a loaded output, or an input
that is open or driven by anything but its tie cell, and names a spare flop whose clock pin is on
the running clock. ``tests/cases/spares/`` holds a bad layout that fails it in four ways, one
whose spare flop hangs on the clock port, and layouts and a netlist with a spare in a chain, which
the scan checks fail. ``make views-against-1.1`` compares
the hand-off LEFs with release 1.1's pins, outlines and window, and a copy with ``core_clk`` moved
to the south edge fails it (``handoff-check-cases``). On run 099 it failed on the pins that the pin
placer moved.

Release 1.1
===========

Release 1.1 raises the lower bound of the results and the pooled means to -127 (Specification,
Numbers). Its bench, model and cases are patches in ``eco/`` on those of release 1.0, which stay as
they are. ``make eco-sources`` applies them with the RTL patch to a copy in ``build/eco/src``, where
the patched model writes the cases that the patched bench reads. The twelve runs are those of
release 1.0. They take about 27 s together in Verilator, of which the directed case takes 0.3 s,
and pass four-state in the simulator.

Directed cases
--------------

The case ``bound`` (12 groups, one pass, rates 1, 6, 12 and 18) runs at the end of ``modes``, and
alone as ``+test=bound``. Columns 0 to 4 of every branch take the model's header with the scale and
shift replaced and ReLU off. In each of them the pixel whose sum is largest on the side of the
column's value (-129, -128, -127, 127 and 128 in turn) rounds to exactly that value before
saturation. ``POOL_RECIP`` is the smallest value at which each of the five values is the mean of a
channel before saturation (0x258661 with the case's seed). The case generator fails when a value
is missed, and every beat is checked against the patched model.

.. list-table::
   :header-rows: 1

   * - value before saturation
     - release 1.0
     - release 1.1
     - results
     - means
   * - -129
     - -128
     - -127
     - 4
     - 1
   * - -128
     - -128
     - -127
     - 4
     - 1
   * - -127
     - -127
     - -127
     - 4
     - 1
   * - 127
     - 127
     - 127
     - 4
     - 1
   * - 128
     - 127
     - 127
     - 4
     - 1

Check against -128
------------------

In every run each beat that ``res_`` transfers is judged separately from its comparison with the
model. A byte that carries a result (a column below ``COLUMNS`` in either half of a results beat)
or a mean (a channel below ``4G`` in a means beat) must not read 0x80. Unused bytes are left to the
comparison, which expects zero. The check does not read the expected data, so a wrong case cannot
hide a -128. Each run prints the number of bytes judged and fails if there were none.

Release 1.0's RTL
-----------------

``make eco-bench-on-1.0`` builds the patched bench on release 1.0's RTL and runs ``bound``, in about
a minute, most of it the build. It passes only when the run fails in both places, with results
beats and means beats that differ from the patched model and -128 seen in both kinds, and with no
failure of another kind. On release 1.0's RTL 30 results beats and 3 means beats differ, and the
same 33 beats carry -128. With the patched RTL in its place (``ECO_BENCH_RTL_ROOT=build/eco/src/``)
the bench passes and the target fails.

Every one of the twelve runs also fails on release 1.0's RTL. With release 1.0's own cases, which
match that RTL, the check against -128 fails alone: 65 results beats in ``workload``, 24 results
beats and 3 means beats in ``images``.

Figures of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - partition
     - release 1.0, top and partition
   * - lines covered
     - 99.8% (1,227 of 1,229)
     - 100% (259 of 259)
     - 99.8% and 100%
   * - branches covered
     - 99.4% (509 of 512)
     - 100% (100 of 100)
     - 99.4% and 100%
   * - mutants caught or hung, of 30
     - 28
     - 27
     - 28 and 27
   * - control mutants caught or hung, of 20
     - 19
     - 19
     - 19 and 19

The figures of release 1.1 are those of the release run 078, in the sign-off of both ECO
configurations, and equal those of the development runs 076 and 077. The lines and branches that the top does not reach are those of release 1.0.
Apart from one, the survivors are release 1.0's (Surviving mutants). At the top they are the tile
input's settings load stuck at 1, one tile bank's access stuck at 1 and the partial-sum SRAM enable
stuck at 1. In the partition they are the partial-sum SRAM enable, the lost reset of the partial-sum
read strobe and, among the control mutants, a term of the weight ready stuck at 0. The partition's
third survivor is the partial-sum read's valid flag stuck at 1. Release 1.0's sign-off set it aside
as a read that no output uses, after a proof of 7.7 s, but on the patched partition the same proof
ran out of its 10 s limit, so it stands. One mutant of the patch's own logic is drawn, in the
partition (``fits & ~lowest`` stuck at 1), and it is caught.

No other mutant of the draw lies at the new bound, so four faults were put by hand into copies of
the patched RTL and run through the twelve runs. A requantizer that lets a rounded -128 through
fails 10 of them. A saturation value of 0x80 fails all twelve in the requantizer, and ``modes`` and
``images`` in the pool. A pool that compares its means with -128 instead of -127, so that a mean of
exactly -128 leaves as 0x80, fails ``modes`` alone, in ``bound``.

Equivalence of the ECO
----------------------

``make eco-equivalence`` proves each level's ECO netlist equal to the patched RTL, with ``scan_en``
held low and the scan outputs taken off both sides, as release 1.0's netlist is proved against its
RTL. At the top the partition is a black box on both sides, compared at its pins. Both levels are
proved equivalent on run 078's layouts. The sign-off command's own equivalence compares each ECO
netlist with the synthesis of the patched RTL, and its frozen check holds every cell but the
patched registers to 1.0's logic and place (``runs/075-eco-1.1.rst``).

Flat timing
===========

``make flat-timing`` times the routed top with its four partitions read flat in OpenSTA, from
sign-off's outputs at both levels. It reads the top's and the partition's final netlists, the
top's SPEF, and the partition's SPEF once under each instance (``u_branch0`` to ``u_branch3``). A
net that crosses a partition's boundary is written in both files, and the two halves join at the
instance's pin, so a driver on one side reaches its loads on the other. Setup is checked at the
slow corner and hold at the fast corner, each in the functional mode (``constraints/func.sdc``
with ``scan_en`` held low), in scan shift (``constraints/shift.sdc``, with ``scan_mode`` and
``scan_en`` high) and in scan capture (the same file with ``SCAN_CAPTURE`` set, which leaves
``scan_en`` free), as sign-off sets its three modes. The partition's own constraints add nothing at
this level, apart from the typical-only derate of its weight SRAMs, which the check applies. In
scan capture the check also fails when no path from ``scan_en`` is timed, and it reports how many
endpoints those paths reach, how many of them are clock gates, and their worst slack.

Every driver must reach each of its loads through extracted parasitics. A driver without a load
has no wire and passes, counted by kind: a cell output that the netlist leaves open (the full
adders' unused ``CON`` and ``SN``), a tie cell and a top input that nothing reads. A tie cell
passes with loads too, since it is constant. Any other driver without parasitics, a driver whose
parasitics reach only some of its loads, and negative slack fail the check. ``make flat-timing-case`` times the partition under a clock too tight for it, leaves out the SPEF of
``u_branch3``, and times scan shift with paths from ``scan_en`` asked for, which must fail because
the shift constraints hold ``scan_en`` high. Run 159 timed the capture mode at both corners (the
figures below), and ``make flat-timing-case`` on run 159's outputs saw each of the three cases fail
as it must: the tight partition on 1,560 endpoints, the top without ``u_branch3``'s SPEF on 33,840
drivers without parasitics and 404 partly annotated ones, and scan shift on finding no path from
``scan_en``.

.. list-table::
   :header-rows: 1

   * - corner and mode
     - check
     - worst slack
     - endpoints violating
     - run
   * - slow, functional
     - setup
     - +22.6 ps
     - 0 of 51,037
     - 159
   * - slow, scan shift
     - setup
     - +5,503.3 ps
     - 0 of 51,037
     - 159
   * - slow, scan capture
     - setup
     - +3,824.2 ps
     - 0 of 75,131
     - 159
   * - fast, functional
     - hold
     - +5.8 ps
     - 0 of 51,037
     - 159
   * - fast, scan shift
     - hold
     - +9.7 ps
     - 0 of 51,037
     - 159
   * - fast, scan capture
     - hold
     - +5.8 ps
     - 0 of 75,131
     - 159

On the layouts of run 159, each of the six runs finds the same 2,120 drivers without parasitics,
none of them at a partition boundary: 2,045 open outputs, 64 tie cells and 11 unread inputs, the
control slave's ignored address, write data and strobe bits among them. In scan capture the paths
from ``scan_en`` reach 23,881 endpoints, 540 of them clock gates, with +3,824.2 ps of setup and
+107.2 ps of hold at worst. The worst functional setup equals the top's sign-off (+22.6 ps), which
times each partition from its views.

View check
==========

``make handoff-check`` judges the hand-off views that ``make handoff`` writes into
``build/handoff/`` (Integration notes, Views). ``make signoff`` runs both last.

Each timing model is read in OpenSTA inside a wrapper netlist that carries the block's ports, under
the chip's constraints of the corner, which ``scripts/handoff_sdc.py`` writes from the constraints
of that corner alone. The routed block is timed flat at the same corner from its final netlists and
sign-off's SPEF, the partition's under each instance, under the functional constraints as the timer
wrote them for the routed top, so that both sides count the budgets from the same reference
register. For every port the worst setup and hold slack of the two are compared. A model may be
10 ps better than the block and 50 ps worse. A port held by a case value, an input that reaches no
register, and the clock port are left out. A port timed on one side only fails.

A budget counts from a reference register, and flat timing credits the clock path that this
register shares with each register that the port reaches. The chip's constraints carry that credit
as a number: ``scripts/handoff_credit.tcl`` times each input's endpoints in OpenSTA with and without
clock reconvergence pessimism removal, and the smallest difference over a port's endpoints is added
to its minimum input delay and taken from its maximum input delay. On release 2.2 the 54 inputs of
the control interface that reach only registers of the control clock take a credit, since their
reference register shares the control clock's tree below its gate with every register they reach;
every other port of both levels takes none. The integration notes (Views) give the credit with its
corner and check.

Each view is also written a second time in the same session with every derate at 1, and
``scripts/model_arcs.py`` compares the two table by table: the delay arcs (clock to output and the
clock tree paths) must be the same and every check arc (setup, hold, pulse width, period) must
differ. A reader's ``set_timing_derate`` applies to cell and net delays and not to timing checks, so
the block's derates are then counted once on every arc, in the block's check arcs and by the chip
on the delay arcs.

Each LEF abstract is read into a fresh database with the kit's technology LEF and an ``OVERLAP``
layer added to it. Its size must equal the level's outline, every signal pin must lie on the edge
that the floorplan check gives its group, and the supply pins must lie on the level's supply layers
alone (M8 and M9 at the top, M6 in the partition). In the partition every layer below them must be
obstructed over the whole block. At the top they must be obstructed over the outline without the
window for the chip's monitor and sensor (the keep-out and the 1.026 um east of it, from the flow's
settings), no obstruction on M1 to M7 may cover any part of the window, the ``OVERLAP`` shapes must
cover the outline without the window and nothing inside it, and the supply layers must carry no
obstruction.

Five bad views must fail, and do: the fast model timed at the slow corner, the top's LEF with
``core_clk`` moved to the south edge, the top's abstract as the layout tool writes it, whose
supply pins hold every layer of the grid, the top's LEF written as release 1.0 wrote it, with
M1 to M7 obstructed over the window and no ``OVERLAP`` shapes, and the partition's slow view with
its delay arcs scaled by 1.05, as if written with the late derate.

.. list-table::
   :header-rows: 1

   * - level and corner
     - ports
     - setup, model minus flat
     - hold, model minus flat
     - result
   * - top, slow
     - 859
     - -7.1 to +2.8 ps
     - -15.5 to +5.6 ps
     - passes
   * - top, typical
     - 859
     - -5.6 to +2.6 ps
     - -12.3 to +4.6 ps
     - passes
   * - top, fast
     - 859
     - -4.5 to +1.9 ps
     - -9.7 to +3.3 ps
     - passes
   * - partition, slow
     - 402 and 403
     - -10.2 to +5.5 ps
     - -11.4 to +8.2 ps
     - passes
   * - partition, typical
     - 402 and 403
     - -7.4 to +3.6 ps
     - -7.4 to +5.8 ps
     - passes
   * - partition, fast
     - 402 and 403
     - -4.8 to +2.5 ps
     - -3.9 to +4.0 ps
     - passes

These are the figures of run 159. The model arcs check passes on every view of both levels (1,820
delay and 2,536 check tables at the top, 684 and 1,276 in the partition), and every LEF check
passes at both levels. The top's most pessimistic port is ``csr_rready`` in hold at every corner,
-15.5 ps at the slow one with 106.6 ps of flat slack: it enters one AO221 on two inputs, and the
layout tool's timer, which writes the models, speeds that gate up by 12.9 ps for inputs that switch
together, which sign-off's timer does not (``tools/README.rst``). Without the reconvergence credit
the control interface's inputs read 38.4 ps more pessimistic, and ``csr_rready`` missed the
tolerance by 0.9 to 2.0 ps (runs 148 and 152).
