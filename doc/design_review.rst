=============
Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete
cases through it. A second round of cases on the same plan followed. Each fault below was shown
with a failing case, and the plan or the specification was changed to remove it. No requirement
was eased. The last column names the testbench run, assertion or layout run that covers the case,
or the later run that will.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A weight SRAM read on every tap leaves no cycle for writes, so a 512-channel pass loses about
       900 cycles (145.8 a channel), and a word arriving in a read cycle is lost without a ready.
     - high
     - Order group, pair, tap, pixel. One weight word serves both pixels of a pair, the SRAM is read
       in every second cycle and written in the others. Second accumulator set. ``wgt_`` has a
       ready.
     - bench ``workload`` (``channel_cycles``), ``channels`` (512 channels, two tiles) and ``stalls``
       (weights arriving during compute, random stream stalls)
   * - R2
     - Weights sent branch after branch with no order rule deadlock a 256-channel job.
     - high
     - Two halves of 14 groups, the stream ordered by chunk and by branch within a chunk, order
       checked by the top, a chunk started only when every branch holds it.
     - bench ``workload`` (two chunks, stalling weight source) and ``errors`` (wrong
       ``wgt_tdest`` order, ``ERR_WGT_ORDER`` expected)
   * - R3
     - The centre tap is the same word for every rate, so an arbiter that grants one request a
       bank stalls three branches on every pixel.
     - high
     - Equal (bank, word) requests are merged and the crossbar sends the word to every requester.
     - bench ``workload`` at rates 1, 6, 12, 18 (``channel_cycles`` at most 144, conflict share
       printed) and ``modes`` (a 1x1 branch among 3x3 ones, deliberate conflicts)
   * - R4
     - The pooled sums of image N take in image N+1's first tile, which loads during image N's last
       pass.
     - medium
     - The first beat of a new image is held until the last mean has been read, counted in
       ``PERF_IMAGE_HOLD``.
     - bench ``images`` (two images back to back, ``res_tready`` low across the boundary)
   * - R5
     - With 6 or 7 columns the word formats still assume eight channels.
     - medium
     - Every format is sized by ``COLUMNS``, and a pass covers ``COLUMNS`` channels.
     - the reference model takes ``COLUMNS`` as an input; bench at the chosen ``COLUMNS``
   * - R6
     - A 36 um spine between the partitions breaks the 12 um channel limit.
     - high
     - 2x2 partitions with 12 um channels both ways, keep-out in an east column, south half.
     - floorplan check in CI (channel widths, keep-out place, blockages M1 to M7), and on the
       final layout of run 048 (channels 11.88 um both ways, no cell and no signal wire in the
       keep-out)
   * - R7
     - 780 ps of logic a stage is not available once scan flops, derate and clock OCV are counted.
     - medium
     - 700 ps a stage. Grant and crossbar are checked against it.
     - placed timing at the slow corner, WNS within 5% of the period (runs/), and sign-off of
       run 048 (setup +24.7 ps at the slow corner, every mode)
   * - R8
     - A repeater on the spine made the lower partitions' tap fetch six edges.
     - medium
     - No repeater. The crossbar register drives the lower partitions over about 150 um of
       buffered wire.
     - five-edge pipeline fixed in the RTL (specification, Tap fetch), placed timing of that path,
       and sign-off of run 048, which meets setup on it
   * - R9
     - The plan did not say which figure carries 52% utilization.
     - medium
     - 52% is the block measured flat, by the project's own script, and fixes the outline at RTL
       freeze.
     - utilization script in CI, seen to fail on a bad input; 52.1% from the netlists of run 048
   * - R10
     - A control reset in mid-job returns rates, mode and reciprocal to their defaults.
     - high
     - Every setting is copied into the core at job start. Done and error flags stay in the core.
     - bench ``resets`` (control reset in mid-job, results compared with the model)
   * - R11
     - A one-cycle core pulse can fall between two ``ctl_clk`` edges, a two-cycle control strobe
       acts twice, and a stuck ``ctl_phase`` runs the control domain at 1.1 GHz.
     - medium
     - Core events are levels, control requests are levels held until acknowledged, and the gate
       is enabled by an internal divide-by-two aligned to ``ctl_phase`` in reset, with
       ``ERR_PHASE``.
     - bench ``resets`` (both phases) and ``errors`` (disturbed and stuck ``ctl_phase``)
   * - R12
     - A reset asserted just before an edge lets a registered ready accept a beat into logic that
       is being reset. The top released before the partitions. Gated registers skipped the reset.
     - medium
     - Handshakes lowered from registers one cycle ahead of the logic reset, top and partitions
       released at the same depth, gate enables forced on in reset. The asynchronous ready gating
       of the plan was removed by case S2.
     - bench ``resets`` and ``resets_done`` (each reset alone in mid-traffic, at minimum length,
       alone and together, from a random start state, in each cycle of a transfer between the
       clocks, an access in the first cycle after release)

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The next pass overwrites results not yet drained: a 1x1 branch rewrites pixel 0 one MAC
       latency after its first tap, and a long ``res_tready`` stall lets any branch overtake the
       drain.
     - high
     - Each partition reads results as they are written. In the first group of a pass, a branch's
       address generator issues the last tap of a pair, or a 1x1 pixel's tap, only after the
       partition has read that pixel's previous result (``seq_drain_pass``, ``seq_drain_count``).
     - bench ``modes`` (1x1 with 3x3 branches), ``images`` and ``stalls`` (long ``res_tready``
       stalls)
   * - S2
     - The asynchronous edge of a reset reaches ``tile_tready`` inside the source's setup window and
       the D pins of running flops.
     - high
     - Both edges of each reset are synchronised. Handshakes are lowered from registers, and the
       plan's asynchronous gating and its ``set_max_delay`` are gone.
     - bench ``resets``, and the crossing check of sign-off (reset synchronisers only)
   * - S3
     - After a core reset the rest of an aborted packet enters the next job and misaligns every
       tile.
     - medium
     - ``FLUSH`` accepts and drops tile and weight beats while no job runs. It is required between
       a core-only reset and the next start.
     - bench ``flush`` (sources resume mid-packet after a core reset)
   * - S4
     - A start written during a core-only reset is answered and lost.
     - medium
     - ``START`` and clears are levels held until the core acknowledges them. AXI4-Lite writes are
       not accepted while the core is in reset, and a pending ``START`` is cleared by a core reset.
     - bench ``flush`` (write during core reset and in the first cycle after it)
   * - S5
     - With 60 channels the chunks are 14 and 1 groups, and the one-group chunk is too short to
       load the next pass's first chunk (151 cycles a channel).
     - medium
     - Chunks of nearly equal size (15 groups as 8 and 7).
     - bench ``workload`` at 60 channels (``channel_cycles`` at most 144)

Third round
===========

The specification and interface manual, as written for the RTL, were reviewed against the
requirements alone in the same way. Each fault was shown with a worked case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A ``START`` queued behind a one-group job lets the top take the next job's tile and weights
       into the free slot and half, which the new job then does not find.
     - high
     - A job takes exactly its own beats and the ports hold ready low until the next job starts.
     - bench ``modes`` (jobs queued back to back) and ``flush`` (beats taken before a core reset
       belong to the next job)
   * - V2
     - The throughput figure counts the image-boundary hold and all-1x1 jobs, so it can never be
       144 there.
     - medium
     - The figure is defined for one-image jobs with every branch in 3x3 mode. The hold is counted
       apart.
     - bench ``workload``
   * - V3
     - The rounding constant for a shift of 49 or more overflows a 49-bit sum.
     - medium
     - The sum and shift are exact, which the RTL already was.
     - requantizer corner test against the model (60,571 cases, no mismatch)
   * - V4
     - A 16-bit ``POOL_RECIP`` is 4 LSB off at 96 tiles.
     - medium
     - ``POOL_RECIP`` has 24 bits and the mean shifts by 24.
     - bench ``images`` and ``channels``
   * - V5
     - A ``ctl_phase`` stuck high during the control reset stops ``ctl_clk``, so the control
       logic is never reset.
     - medium
     - The divider never skips two edges in a row.
     - bench ``errors`` (``ctl_phase`` stuck high)
   * - V6
     - Port behaviour in reset had no cycle numbers, so the first access after a reset could not
       be tested.
     - medium
     - The interface manual tabulates every handshake edge of each reset.
     - bench ``resets`` and ``resets_done``
   * - V7
     - The status reset values contradicted the reset rules.
     - low
     - Each status bit has a stated home, setter, clear and value after each reset.
     - bench ``resets`` and ``flush`` (``STATUS`` after both resets and after a core reset)
   * - V8
     - ``FLUSH`` was described both as a request and as a level, and a ``START`` written with
       ``FLUSH`` set lost its first beats.
     - low
     - ``FLUSH`` is a level that drops beats only while ``BUSY`` is low.
     - bench ``flush``
   * - V9
     - The counters' reference points and wrap were unstated.
     - low
     - Stated in the interface manual.
     - bench ``workload`` (window no shorter than the taps it holds, conflicts within the window)
   * - V10
     - ``INFO`` had a reset value that ignored its revision field.
     - low
     - Stated as the constant read value.
     - bench, register checks after reset (``INFO`` read and read-only)

Release 2.0 top floorplan
=========================

The plan of the top floorplan for release 2.0 (Top floorplan in the specification, then with a
14.2 um channel for the east column's pairs and the pin registers guided to their pins) was
reviewed against the requirements alone, with the SRAMs' LEF views and the kit's track pitches to
check its figures. Each fault below was shown with a worked case. The layout runs are those of the
floorplan record (``runs/080-floorplan-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The vertical channel carries every band-to-pin wire of ``u_branch2`` and ``u_branch3``:
       about 756 wires (taps, weights, results, control) against 762 vertical tracks on M3, M5
       and M7, before supply straps. The plan did not count them.
     - high
     - Counted in the plan. The top also routes over the upper partitions on M7, which the
       partitions leave free, and the lower pair's weight pins take the worst paths at global
       routing (run 091). No RTL change was made to share the weight bus, because it would
       serialize the branches' weight loads.
     - global-route congestion of runs 089 and 091 (132 gcell tracks over, none in the channel)
   * - T2
     - With the column's pairs filling its width, the top east bank stands against the east edge
       at y = 166 to 208 um and blocks M4 for about 73 of the ``res_`` pins, whose 1 um margin to
       the die edge has 65 tracks.
     - medium
     - The column's pairs keep release 1.1's places with 4.6 um east of them. The filled column
       was tried and made global routing worse.
     - runs 082 and 088 (filled column, rejected), 089 (release 1.1's places)
   * - T3
     - Bank 0 at the core's west edge would face about 80 ``csr_`` pins on M4, and the west pairs
       cover part of the ``tile_`` span.
     - medium
     - The plan states x = 21 um for bank 0, which leaves 20 um of escape, as in release 1.1. The
       pins stay where release 1.1 put them, as the chip has them. Over the last west pair the
       ``tile_`` pins reach the logic on M5 to M7.
     - routing and DRC of the release run
   * - T4
     - Release 1.1's own repair counts leave about 2,000 cells for timing repair under the
       40,000-cell goal, which took 11,776 in release 1.1.
     - medium
     - None in the plan. The goal stands, and the runs measure each class of cells.
     - cell accounting of runs 095 and the release run; ``signoff/pending`` if missed
   * - T5
     - The longest top path, ``out_data`` of ``u_branch2`` to the packer, about 345 um, was
       missing from the table.
     - medium
     - Added to the table.
     - sign-off slack of the release run
   * - T6
     - The crossbar output length was given for ``u_branch1`` only (120 um), and the lower
       partitions' taps as 110 um, where they run up to 250 um and 200 um.
     - low
     - Corrected in the table.
     - sign-off slack of the release run
   * - T7
     - The SRAMs obstruct M1 to M4, not M5, and their supply pins are M4 stripes.
     - low
     - Corrected.
     - grid and IR checks of the release run
   * - T8
     - Spare flops outside the chains conflict with full scan, and spares with every cell serving
       the function.
     - low
     - The plan states the spare cells as the resource of metal-only changes, outside every
       chain by design. The scan checks count them apart and fail if one is in a chain.
     - ``make check-cases`` (``spare_chained``), scan shift of the release run
   * - T9
     - In a filled column the channel's mouth has about 470 um2 for the east half registers and
       the queues, about 88% full before repeaters.
     - low
     - Follows T2: the column keeps release 1.1's places.
     - run 089
   * - T10
     - Counted from the grant, the tap reaches the partition on the sixth edge, one more than
       the five the requirements allow from the bank address issue.
     - low
     - None: the specification counts the five edges from the bank address issue, which is the
       requirement's reference, and states the sixth edge after the grant.
     - bench ``workload`` and ``conflict`` (tap pipeline unchanged from release 1.1)
   * - T11
     - The plan gave no split of the 2% IR drop between the levels.
     - low
     - Stated: 0.5% in the partition and 1.5% at the top, as the limits give.
     - IR checks of the release run

Release 2.0 top clock distribution
==================================

The plan of the top's clock distribution (Clock distribution in the specification) was reviewed
against the requirements alone. The cases worked were the crossbar's east-half paths from the
column banks to the partitions, the column's sinks against the clock pin, the partitions' pin
arrival against the 390 ps target and the port-skew rule at the slow and fast corners, the control
clock gate in scan shift, and the SRAM leads. The east-half registers fit a cycle in the band and
in the column alike (about 590 ps to spare on the longest stage at 0.5 ps a micron), the column's
sinks lie 0 to 105 um beyond the farthest partition pin, and scan shift at 100 MHz meets setup.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The tree balances each partition pin against the latest register of its view (228 ps),
       while the target and the pin's delay buffers use the mean (213 ps). Counted at the latest,
       the block's mean lies 15 ps later than the plan's sum.
     - high
     - The plan now states the latest register as what the tree balances to, and the pin
       buffers as the trim to the mean. A tree balanced to the mean was built at the tree stage
       from a copy of the views, for the tree builder alone, whose latest arrival is the mean:
       each pin then took one delay buffer in place of three or four, but the top's mean stayed
       at 427.1 ps against 425.6 and the tree took 709 buffers against 622, so the pins came
       later rather than the registers earlier. Not kept, and the clock-arrival target stays open.
     - run 141, and ``make clock-arrivals`` on the release run
   * - C2
     - Release 1.1 reached the lower partitions' pins about 55 ps earlier than release 2.0 with
       the same pins and a similar insertion delay, so the distance alone does not bind the
       target.
     - high
     - A feed of the partition pins from the clock port ahead of the balanced tree was built and
       judged at the tree stage. On the placement estimate it reached the upper pins at 142 ps
       and the lower at 220 ps, later than the balanced tree, and its delay chain at the root
       took the SRAM leads. Not kept. The plan names the pins' arrival, not the distance, as
       what sets the block's mean.
     - runs 137 and 138
   * - C3
     - The plan gave 425.2 ps for run 137 in its table and 398.6 ps in its text, and called the
       column clear of sinks where its bank pin registers stood 45 to 125 um from their SRAMs.
     - medium
     - Corrected: 425.2 ps is the stage's result after the hook's pin buffers and group moves,
       398.6 ps the tree builder's alone on the same placement. The soft blockage moved the
       column's pin registers away from their banks, which caused run 137's setup loss.
     - run 137
   * - C4
     - The control clock gate is a plain sink, so in scan shift the ``ctl_clk`` registers could
       come 28 to 55 ps after the core registers at the fast corner and miss hold on shift paths.
     - low
     - None in the plan. Shift paths get hold repair in the flow, and sign-off and flat timing
       time shift mode at every corner.
     - shift-mode hold of the release run, partition and top, and flat timing in shift
   * - C5
     - The SRAM lead is set against the mean register, not the pin registers that drive the SRAM,
       so a driver ahead of the mean leaves less hold at the SRAM inputs.
     - low
     - None in the plan. Hold repair after the tree pads the SRAM inputs that miss, and sign-off
       times them at every corner.
     - hold of the release run at the fast corner

Release 2.0 rework
==================

Two faults of release 2.0's function and two gaps in its checks led to a change of the sequencing
and of the flush, which were reviewed against the requirements, the specification and the
interface manual alone. The cases worked were jobs of one to 15 groups in every mix of 1x1 and 3x3
branches, with several passes, tiles and images, late weight segments and result stalls, and
``START`` and ``FLUSH`` written in both ``ctl_clk`` phases, around a job's end, with two kept
requests, a refused job and each reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``GROUPS`` 1, ``PASSES`` 2, ``MODES`` 0x1: branch 0 in 1x1 runs a group ahead, uses up
       chunk 1 and its partition clears ``seq_half_full`` of half 1 before the 3x3 branches
       check it, so they never start pass 1 and the job hangs after 128 of 257 beats. The same
       with two tiles, two images and ``MODES`` 0x3, 0x7, 0x8 and 0xE.
     - high
     - A flag for each branch and half stands in for ``seq_half_full`` from the branch's start
       of the chunk until all four branches have started it (Specification, Sequencing). Only
       ``G`` = 1 gives chunks of one group.
     - bench run ``one_group``
   * - R2
     - A ``START`` written while ``FLUSH`` is 1, behind a running job or from idle, lost the
       beats at the head of the queues in the cycles with ``BUSY`` 0 before ``T``, and its job
       never ended.
     - high
     - The drop is gated by the kept and presented ``START`` requests as well as ``BUSY``
       (Interface manual, Jobs).
     - bench run ``flush_start``
   * - R3
     - After a refused job that was kept behind a running job, ``START`` stays kept until the
       first ``ctl_clk`` edge after ``T``, one cycle after ``BUSY`` falls in one phase, so the
       manual's rule, kept until ``T``, dropped one beat a port a cycle early.
     - low
     - The manual states the edge at which a taken ``START`` stops being kept.
     - none; the beats dropped are the same, one cycle later
   * - R4
     - ``scan_en`` was held at 0 in the functional mode and at 1 in scan shift, so no mode timed
       its paths into the scan flops and clock gates.
     - medium
     - A scan capture mode at the shift period leaves ``scan_en`` free, at both levels, in
       sign-off, flat timing and the hand-off constraints.
     - capture mode of the release run, partition and top, and flat timing in capture
