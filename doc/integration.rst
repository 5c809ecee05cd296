=================
Integration notes
=================

The chip instantiates ``aspp`` once. Its outline is 325.944 x 271.62 um, it runs on ``core_clk`` at
1.1 GHz, and it contains four copies of the hardened partition ``aspp_branch``. Every port is
registered inside the block, and no input reaches an output without a register. The ports and
registers are specified in the interface manual, and the behaviour in the specification. These notes
give what the chip receives and what it must provide at the boundary. Figures name the run in
``runs/runs.csv`` that made them. Release 1.1 is commit 4150e54, built and judged by run 078, a
``make signoff`` from a clean checkout that rebuilds release 1.0 and applies the ECO of 1.1 to it.
Release 1.0 is commit b82dd80, run 073. Release 2.0 is commit 387f67d, run 144, and release 2.1
commit e0c8a2f, run 148. Release 2.2, commit ca060e9, built and judged by run 159, replaces them as
the chip's view of the block (Release 2.2 below). Where a section gives release 1.1's figures,
figures of the routed layouts that 1.1's ECO leaves as they were are given from run 073.

Release 2.2
===========

Release 2.2 is commit ca060e9 (tag ``release-2.2``), built and judged by run 159, and it is the
chip's view of the block. It keeps release 1.1's ports, outlines and keep-out window, and every pin
in the place and on the layer that release 1.1's views give, which ``make views-against-1.1``
checks against the committed table of 1.1's views (``doc/views_release_1.1.tsv``). Its function is
release 2.1's (commit e0c8a2f, run 148), which changed two things that software can see against
release 2.0 (commit 387f67d, run 144):

- A job of one group with branches in both modes runs to its end (Specification, Sequencing).
  Release 2.0 hung after the job's first pass.
- A ``START`` written while ``FLUSH`` is 1 loses no beat of its job (Interface manual, Jobs).
  Release 2.0 dropped the beats taken before the core took the request.

Against release 2.1, the partition's layout is the same and the top's is new: its clock tree has
named root and trunk cells, and the top's insertion delay is 88.5 ps lower at the slow corner
(Clocks). The hand-off constraints' input budgets take the clock reconvergence credit of the
block's own timing (Views). On the 54 control inputs that reach only the control clock's registers,
the maximum input delays are smaller and the minimum input delays larger than in release 2.1's
files by that credit, so the chip's paths to them have that much less room; Views gives the
figures. The LEFs are unchanged. The top's Liberty models, netlist, SPEF and GDS are rewritten.

Against release 1.1, each tile bank has 32 more registers at its pins, both levels carry spare cells
with their flops off the clock, the top carries the revision field's tie cells, and a scan capture
mode (``aspp_capture.sdc``) times ``scan_en`` like every other port against 40% of the 10 ns shift
period. The top's timing models are written from both levels' routed netlists and extraction, one
corner a session, and each partition's clock pin is delayed until the partition's registers meet the
top's mean.

Spare cells
-----------

Both levels of release 2.0 carry spare cells for metal-only changes: 42 groups in each partition
and 50 at the top. Each group holds a tie cell, a NAND2, NOR2, AOI22, OAI22, an inverter, a buffer
and a scan flop, named ``spare_gN_`` with the group's number. Every input is on the group's tie
net ``spare_gN_tie``, the flop's clock pin included, every output is free, the gates are
dont_touch, and the flop is in no scan chain. The spare flops are therefore off the running clock.
The clock tree does not reach them and they draw no clock power. The Spare cells document lists
each group with its place. A change that uses a spare must clear its dont_touch and that of its tie
net first.

A metal-only change gives a used spare flop a running clock by moving its ``CLK`` pin from the
tie net onto a leaf net of the ``core_clk`` tree near the group. Such a net is driven by one of the
tree's ``clkbuf_leaf_`` buffers and clocks ordinary registers without a clock gate between, so the
flop arrives with those registers. A net behind a clock gate (an ``aspp_clock_gate`` output, or
``ctl_clk`` at the top) clocks the flop only while that gate is enabled. ``D`` is moved onto the
new logic, and ``SE`` and ``SI`` stay on the tie net, because the flop is in no scan chain. The
changed layout is then timed with extracted wires, since the leaf buffer takes one more load.

Revision field
--------------

Bits 15:8 of ``INFO`` read the block's revision, which is 1 as in releases 1.0, 1.1 and 2.0. Each
bit is driven by a tie cell of its own at the top, in ``aspp_revision`` (instance ``u_revision``):
bit N has ``u_revision.bitN_high`` (TIEHIx1_ASAP7_75t_R) and ``u_revision.bitN_low``
(TIELOx1_ASAP7_75t_R) side by side. The cell of the bit's value drives the ``INFO`` read logic in
``u_csr``, and the other cell's output is open. Synthesis keeps the sixteen cells as instantiated,
so no constant is folded into the read logic, and the layout flow keeps the cells and the nets that
they drive (dont_touch), so no repair step buffers, resizes or replaces them.

The cells are fixed after global placement in one row of the north-west band, in bit order from
the west, each ``high`` cell west of its ``low`` cell, at the middle of the read gates that they
drive. Every cell is 0.162 um wide and stands in orientation FS on the row at y = 265.950 um in
release 2.0 (run 144), at the same x as in run 131, where the row was the one above (y = 266.220 um, N).

.. list-table::
   :header-rows: 1

   * - bit
     - value
     - ``high`` cell x (um)
     - ``low`` cell x (um)
     - driving cell
   * - 0
     - 1
     - 60.102
     - 60.264
     - ``u_revision.bit0_high``
   * - 1
     - 0
     - 60.426
     - 60.588
     - ``u_revision.bit1_low``
   * - 2
     - 0
     - 60.750
     - 60.912
     - ``u_revision.bit2_low``
   * - 3
     - 0
     - 61.074
     - 61.236
     - ``u_revision.bit3_low``
   * - 4
     - 0
     - 61.398
     - 61.560
     - ``u_revision.bit4_low``
   * - 5
     - 0
     - 61.722
     - 61.884
     - ``u_revision.bit5_low``
   * - 6
     - 0
     - 62.046
     - 62.208
     - ``u_revision.bit6_low``
   * - 7
     - 0
     - 62.370
     - 62.532
     - ``u_revision.bit7_low``

A metal-only change sets a new revision by moving each bit that changes from the output pin of its
driving cell to that of the cell beside it, 0.162 um away. Only metal and vias change, and the cells
stay where they are. The change's RTL patch sets ``REVISION`` in ``aspp`` to the new value, so that
equivalence and ``make revision-check`` hold the layout to it. That check reads the top's final
layout and fails unless every bit is driven by its named cell of the RTL's value, with the cell of
the other value open and beside it.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/`` from the routed layouts of
the checkout. Release 1.1's views, which the chip uses, come from a ``make signoff`` and ``make
handoff`` of its release commit, 4150e54, and release 1.0's from b82dd80.
The timing models and SPEF files come from sign-off's extraction of that release, so the target
runs after its sign-off.

.. list-table:: ``build/handoff/aspp/``
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``aspp.gds``
     - merged layout of the top with its four partitions. The SRAMs are empty cells, because the
       kit ships no SRAM layout
     - chip GDS merge. The chip's DRC and LVS must take the SRAMs as black boxes, as sign-off did
   * - ``aspp.lef``
     - abstract with the outline, every signal pin on its edge and layer, obstructions on M1 to M7
       over the whole block except the keep-out, the outline for placement without the keep-out on
       the ``OVERLAP`` layer, and the supply pins VDD and VSS on M8 and M9. Release 1.0's LEF
       obstructed M1 to M7 over the keep-out too and had no ``OVERLAP`` shapes
     - chip floorplan, placement and routing. The chip's technology LEF must define the
       ``OVERLAP`` layer (Keep-out)
   * - ``aspp_slow.lib``, ``aspp_typical.lib``, ``aspp_fast.lib``
     - timing models in functional mode, written from the routed netlists of both levels on
       sign-off's extraction of each corner with propagated clocks and no driving cells. Their
       delay arcs carry no on-chip variation, which the chip's derate adds; their setup and hold
       arcs carry the block's 5% derate (10% on its SRAMs), since a derate in the chip's timing
       leaves timing checks alone. The partitions are timed from their own netlists and extraction
       inside them, as flat timing does, and the block's insertion delay is in every arc
     - chip timing at SS (0.63 V, 100 C), TT and FF, with the chip's drivers and loads on the pins
       and the block's 5% derate applied to the model. They keep the setup arcs of ``scan_en`` but
       do not model scan shift
   * - ``aspp.v``
     - final netlist, the top with ``aspp_branch`` as a module
     - chip netlist, gate-level simulation, and timing of the block in full with the SPEF files
   * - ``aspp_slow.spef``, ``aspp_typical.spef``, ``aspp_fast.spef``
     - sign-off's extraction of the top
     - read with the partition's SPEF of the same corner under each of ``u_branch0`` to
       ``u_branch3``, as the flat timing check does (Verification, Flat timing)
   * - ``aspp_func.sdc``, ``aspp_shift.sdc``, ``aspp_capture.sdc``
     - the block's port constraints as the chip sees them: ``core_clk`` on its port, ``ctl_clk``
       generated from it on the same port with the paths between the two clocks cut, the port
       budgets counted from the clock edge at the block's pin, the case values of the mode, the
       driving cells and loads, and the block's 5% derate
     - budgets of the chip's paths to and from the block, in each mode, and the conditions under
       which the models reproduce the block

The budgets in the SDC files are those of Port timing, moved from the block's registers to its
clock pin by the clock arrival at the reference register that sign-off's constraints choose, at the
slow corner for maximum delays and at the fast corner for minimum delays. An input's budget also
takes the clock reconvergence credit that the block's own timing gives its paths: the reference
register's clock shares part of the tree with the registers that the port reaches, whose early and
late arrivals the block's timing does not count against each other, and the smallest such credit
over the port's registers is added to the minimum delay and taken from the maximum
(``scripts/handoff_credit.tcl``). With it the chip times each input as the block's
sign-off does. On release 2.2 only the 54 control inputs that reach registers of the control clock
alone take a credit: their maximum input delays are 33.4 ps smaller (setup check, slow corner) and
their minimum input delays 19.8 ps larger (hold check, fast corner) than in release 2.1's files, so
the chip's paths to them have that much less room. ``ctl_clk`` exists only
inside the block, so the files give it on the clock port, and each control port is timed only
against it and every other port only against ``core_clk``. ``scripts/handoff_sdc.py`` writes the
three files from the constraints as the timer writes them for the routed top, and stops on any
line it does not know.

``build/handoff/aspp_branch/`` holds ``aspp_branch.lef``, ``aspp_branch_slow.lib``,
``aspp_branch_typical.lib``, ``aspp_branch_fast.lib``, ``aspp_branch.v``, ``aspp_branch_slow.spef``,
``aspp_branch_typical.spef`` and ``aspp_branch_fast.spef``. These are the views that the top is
built on, and the chip needs them to time the block in full, with the partition's SPEF under each
instance. Their arcs carry the partition's derates as the top's models carry the top's: none on the
delay arcs, and the 5% derate (10% on the SRAMs) on the setup and hold arcs.

The SRAM views are not copied. They are the kit's own LEF and Liberty files of fakeram7_256x32 and
fakeram7_64x256 (top) and fakeram_256x128 (partition), as the chip reads them from its installation
of the ASAP7 platform. Each has one typical view, which serves every corner.

Release 1.1 against 1.0
-----------------------

Release 1.1 changes the function only in the lowest result and mean value (Specification,
Numbers), and its views come from 1.0's layouts with the ECO's few cells added. The table compares
the views of both releases as ``make handoff`` writes them from the same build (run 078 for 1.1).

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against 1.0
   * - ``aspp_branch.lef``
     - unchanged, every pin and obstruction the same
   * - ``aspp_branch_*.lib``
     - rewritten from the ECO layout. The ports, pins and arcs are the same, and the delays move
       with the 53 cells that the ECO gave SLVT
   * - ``aspp_branch.v``, ``aspp_branch_*.spef``
     - the 24 gates of the patch and the rerouted nets added
   * - ``aspp.lef``
     - the window over the keep-out is open (Keep-out), which 1.0's LEF obstructed. The outline,
       every pin and the supply pins are unchanged
   * - ``aspp_*.lib``
     - rewritten from the ECO layout, with the same ports and arcs
   * - ``aspp.v``, ``aspp_*.spef``, ``aspp.gds``
     - the 6 gates of the top's patch, the rerouted nets and the partitions' ECO layouts
   * - ``aspp_func.sdc``, ``aspp_shift.sdc``
     - the same constraints, with the clock arrivals moved by at most 0.2 ps in functional mode and
       2.4 ps in scan shift

No port, pin position, pin order or outline differs between the releases at either level, which the
ECO's sign-off checks against 1.0's layouts (Verification, Release 1.1).

View check
----------

``make handoff-check`` reads each Liberty model in the timer and compares its boundary timing,
port by port, with flat timing of the routed block. It also reads each LEF into a fresh database and
checks the pin sides, the supply pins and the obstructions. In the top's LEF no obstruction on M1 to
M7 and no ``OVERLAP`` shape may cover any part of the window (the keep-out and the gap east of it),
whose corners the check takes from the flow's settings, and the ``OVERLAP`` shapes must cover the
rest of the outline. The LEFs are
read with the kit's technology LEF and an ``OVERLAP`` layer added to it. A top LEF written as
release 1.0 wrote it, with the keep-out obstructed, must fail. The Verification manual (View check)
gives the tolerance and the figures of the release run, and the ports where the models stray
outside it.

Pins
====

The flow holds each group to a stretch of its edge (Implementation, Top floorplan), and the LEF
gives the exact place of every pin. The spans below are those of run 073, the same as on run 069.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - span (um)
     - layer
   * - ``tile_``
     - 259
     - north
     - x = 138.1 to 162.9
     - M5
   * - ``core_clk``
     - 1
     - north
     - x = 162.1
     - M5
   * - ``wgt_``
     - 261
     - north
     - x = 163.0 to 188.0
     - M5
   * - ``res_``
     - 132
     - east
     - y = 209.4 to 222.0
     - M4
   * - ``csr_``, ``core_rst_n``, ``ctl_rst_n``, ``ctl_phase``
     - 110
     - west
     - y = 208.0 to 270.8
     - M4
   * - ``scan_in``, ``scan_out`` bits 0 to 19
     - 40
     - south
     - x = 142.1 to 147.0
     - M5
   * - ``scan_in``, ``scan_out`` bits 40 to 55, ``scan_en``
     - 33
     - south
     - x = 147.3 to 152.5, ``scan_en`` at 149.9
     - M5
   * - ``scan_in``, ``scan_out`` bits 20 to 39, ``scan_mode``
     - 41
     - south
     - x = 111.8 to 182.2, ``scan_mode`` at 174.4
     - M5

Clocks and ``ctl_phase``
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``core_clk``
     - port at the middle of the north edge, from the chip's clock controller
     - 909 ps in functional mode, 10 ns in scan shift and capture
   * - ``ctl_clk``
     - inside the block, ``core_clk`` through a clock gate enabled in every second cycle
     - 1,818 ps

There is no other clock and no asynchronous crossing apart from the two resets. ``core_clk`` must
run during either reset, because both resets are released through synchronisers on it.

The block's tree carries ``core_clk`` from its pin to the registers of both levels. The chip
balances the pin against its own registers with the insertion delay below, the mean clock arrival
at the top's registers of each clock, flat on sign-off's extraction (``make clock-arrivals``, run
159; release 2.1, run 148, in parentheses). Every port register lies within 31.0 ps of the
mean at the slow corner (2.1: 43.1 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``core_clk``
     - 394.9 (483.4)
     - 286.8 (345.1)
     - 225.2 (266.8)
   * - ``ctl_clk``
     - 380.7 (461.5)
     - 276.9 (325.6)
     - 217.4 (248.9)

The mean arrival of every register of the block, both levels together, is 392.2, 284.8 and
223.4 ps at the slow, typical and fast corners (release 2.1: 476.9, 340.6 and 263.7 ps, release
2.0: 429.8, 307.6 and 238.4 ps, release 1.1: 384.5, 273.5 and 211.2 ps).

The chip drives ``ctl_phase`` from a ``core_clk`` register, high in every cycle that ends with an
edge of the chip's own 550 MHz clock. The AXI4-Lite ports are timed against ``ctl_clk``, so the
chip's AXI4-Lite master launches and captures on the ``core_clk`` edges that end the cycles marked
by ``ctl_phase``. During the control reset the block aligns ``ctl_clk`` to ``ctl_phase``, and after
the release it runs free. A ``ctl_phase`` that later disagrees with it sets ``ERR_PHASE``. In scan
mode the gate is held open and ``ctl_clk`` equals ``core_clk``.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may be asserted and released at any time. Each
passes a two-stage synchroniser in every clock that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - aborts the job, clears the core and the partitions with their port queues, sets
       ``ERR_CORE_RESET``, and withdraws a result beat on ``res_`` that has not been transferred
   * - ``ctl_rst_n`` alone
     - 16 ``core_clk`` cycles (8 ``ctl_clk`` cycles)
     - clears the control registers and the AXI4-Lite slave, abandons a transfer in progress there,
       and realigns ``ctl_clk`` to ``ctl_phase``. A running job goes on
   * - both, as at power-on
     - 16 ``core_clk`` cycles
     - both of the above

The chip must do the following.

- Reset the results sink with ``core_rst_n``. A core reset lowers ``res_tvalid`` at its edge 5
  (Interface manual, Ports in reset), even if the beat on ``res_`` was not taken, and AXI4-Stream
  allows a withdrawn beat only across a reset of the interface.
- Reset its side of the AXI4-Lite port with ``ctl_rst_n``. A control reset abandons a transfer in
  progress without a response, so a master that is not reset with it can wait for ever.
- After a core reset alone, set ``FLUSH``, stop the tile and weight sources, clear ``FLUSH`` and only
  then write ``START``. The rest of the packet that was under way at the reset is still at the
  sources, and without the flush it would enter the next job and misalign every tile.
- Keep each reset asserted for at least the length above, measured while ``core_clk`` runs.

While the core is in reset, ``tile_tready`` and ``wgt_tready`` are low, and so are ``csr_awready``
and ``csr_wready``. AXI4-Lite reads go on during a core reset. The interface manual gives the edge
at which each handshake falls and rises.

Port timing
===========

The budgets are the time outside the block, counted from the mean clock arrival at the block's
registers. Every input is driven by BUFx4_ASAP7_75t_R, ``core_clk`` by BUFx8_ASAP7_75t_R, and
every output is loaded with 10 fF. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at
every corner, with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``tile_``, ``wgt_``
     - ``core_clk``
     - 410
     - 410
   * - ``res_``
     - ``core_clk``
     - 365
     - 365
   * - ``csr_``
     - ``ctl_clk``
     - 900
     - 900
   * - ``ctl_phase``, ``core_rst_n``, ``ctl_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``
     - ``core_clk``
     - 410
     -
   * - ``scan_out``
     - ``core_clk``
     -
     - 365

The block is timed in three modes: functional, scan shift and scan capture. In scan shift and
capture, at 100 MHz with ``scan_mode`` high, every port takes 40% of the 10 ns period in both
directions. Scan shift holds ``scan_en`` high. In scan capture ``scan_en`` is free, so its paths to
the ``SE`` pin of every scan flop and the test enable of every clock gate are timed against this
budget. In functional mode ``scan_mode`` and ``scan_en`` must be held low.

Scan
====

Scan is full, and every flop except the six reset synchroniser stages is on a chain. The block has
56 chains, each with one ``scan_in`` and one ``scan_out`` bit, which start and end at the flops
nearest their ports. The lengths are those of run 073, the same as on run 069, and the scan shift
simulation of the routed netlists passed on every chain.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - flops a chain
     - flops
   * - ``10b`` to ``10b+9``
     - the ten chains of ``u_branch`` ``b``
     - 401 on bit ``10b``, 400 on the others
     - 4,001 a partition
   * - 40 to 55
     - the top's own chains
     - 439 on bit 40, 438 on the others
     - 7,009

Loading all chains takes 439 shift cycles. ``scan_mode`` high holds every clock gate open,
makes ``ctl_clk`` equal ``core_clk``, and passes both reset pins straight past their synchronisers,
so the tester controls the resets in shift and capture. ``scan_en`` high selects the scan inputs.

Supply and IR drop
==================

The block has one supply, VDD and VSS. Its top grid is a mesh on M8 and M9 of 1.6 um straps, VDD and
VSS alternating at 2.7 um, so that each rail repeats every 5.4 um. These straps are the supply pins
of the LEF, and the chip feeds them from above.

The chip must feed the block from its core bump array at a 43.2 um pitch in both directions, 8
columns by 6 rows from a first bump centred at (6.0, 27.8) um from the block's south-west corner,
VDD and VSS in a checkerboard with VDD at the first. Each bump's 20 um pad lands on the three or four
vertical M9 straps of its own rail under it. Sign-off feeds each such strap at five points 4 um
apart along it, 465 points a rail, as ``scripts/bump_sources.py`` writes them. Another bump plan
needs the analysis again.

Static IR drop is limited to 2% of VDD per rail, shared as 1.5% at the top level and 0.5% in each
partition, because the drops of the two levels add. The percentages are of the 0.7 V typical
supply, with the power of the Power section and ideal supplies at the feed points.

.. list-table::
   :header-rows: 1

   * - level and bumps
     - share
     - VDD
     - VSS
     - worst points
     - run
   * - top, 43.2 um
     - 1.5%
     - 1.37% (9.59 mV)
     - 1.16% (8.11 mV)
     - VDD at an SRAM clock buffer at the north edge (90.8, 270.3), VSS in ``u_branch2`` (71.0,
       48.6)
     - 073
   * - partition
     - 0.5%
     - 0.34% (2.39 mV)
     - 0.38% (2.64 mV)
     - the partial-sum SRAM
     - 073
   * - top, 86.4 um
     - 1.5%
     - 4.48% (31.4 mV)
     - 3.70% (25.9 mV)
     - VDD at the pool SRAM in the north-east corner, VSS at the north edge in the west
     - 067, on run 051's layout

With the required array the two levels add to 1.71% on VDD and 1.54% on VSS (run 073). The top's
drop depends strongly on the bump pitch. At twice the pitch it is far over its share and over the 2%
of both levels, which is a weakness of the block against a coarser bump plan, not a failure of its
sign-off.

Keep-out
========

The area from x = 294.918 to 324.918 um and y = 10 to 40 um is kept free for the chip's process
monitor and thermal sensor. It lies at the south end of the east column, flush with the core's east
edge, in the south half and away from the die centre. In the layout it is a hard placement blockage
with routing obstructions on M1 to M7, so it holds no cell, rail or signal wire of the block. Only
the block's supply mesh crosses it: six VDD and six VSS straps on M8 and six VDD and five VSS straps
on M9, each 1.6 um wide, with the vias between them. The floorplan removes the rows across the
keep-out's width from its north edge down to the core's edge, because the keep-out's obstructions
cut the straps that would feed rows south of it.

The top's LEF leaves a window open over the keep-out and the 1.026 um east of it, up to the die's
east edge, where the layout holds nothing of the block. Its obstructions on M1 to M7 stop at the
window's edges, and its outline for placement, rectangles on the ``OVERLAP`` layer, leaves the
window out. The M8 and M9 straps over the window are supply pins in the LEF, with exactly the
shapes of the layout. ``make handoff`` stops if the release's layout holds a cell or any shape of
the block on M1 to M7 inside the window. Release 1.0's LEF obstructed M1 to M7 over the whole outline, the keep-out
included, and gave no outline for placement, so the chip could neither place nor route there.

Reaching the window
-------------------

The window is 1.026 um from the block's east edge and 10 um from its south edge. The routed top
(run 073) holds the following between the window and those edges, and next to its other sides.

.. list-table::
   :header-rows: 1

   * - side
     - area (um)
     - contents of the layout
     - free in the layout
   * - east
     - x = 324.918 to 325.944, y = 10 to 40
     - nothing on any layer: no row, cell, fill, rail, strap or wire
     - M1 to M9
   * - south
     - x = 294.918 to 324.918, y = 0 to 10
     - no row, so no cell, tap cell, fill or M1 and M2 rail, and no signal wire. The grid's straps
       remain: M5 pairs every 5.4 um (y = 1.45 to 7.52), two M6 pairs across the strip (y = 1.45 to
       2.12 and 6.85 to 7.52), M7 pairs every 2.7 um with 1.48 um between pairs (y = 1.28 to 9.93),
       two M8 pairs and the M9 straps
     - M1 to M4, and M5 and M7 between the pairs
   * - west
     - x below 294.918
     - rows ending at x = 294.894 with tap and filler cells, and the block's signal wires on M4
       and M5
     - none
   * - north
     - y above 40
     - rows from y = 40.23 with tap and filler cells, and the SRAM column from y = 41.5
     - none

The LEF leaves the east gap open with the keep-out, so a router that reads it reaches the window on
M1 to M7 from the block's east edge, and from above between the block's M8 straps (1.1 um apart)
down through V7. The strip south of the window stays obstructed in the LEF, as the rest of the
block is, because the grid's straps there are the block's. The layout would take wires from the
south on M1 to M4 too, but the chip's router does not see that.

Placing the monitor and sensor
------------------------------

The chip places the monitor and sensor as fixed instances inside the window and wires them there
on M1 to M7. It must read a technology LEF that defines a layer of type ``OVERLAP``. The kit's
technology LEF has that layer commented out, and a reader without it drops the block's
``OVERLAP`` shapes with a warning (ODB-0176) and takes the whole bounding box as the block's
footprint. OpenROAD's row cutting at macros (``cut_rows``) also takes the bounding box and removes
every row in the window, so the chip makes the window's rows again after it. On the block's site
grid these are 110 rows (y = 10.26 to 39.96 um, the first in orientation N) of 555 sites
(x = 294.948 to 324.918 um). The window holds no rail of the block, so the chip adds the rails of
its own cells there. The straps over the window are the block's VDD and VSS pins and may be joined
from M7.

A LEF written from run 073's database with the window over the keep-out alone was tried on a small
test chip that holds the top as a
fixed macro and standard cells in the window, with OpenROAD and with the router that built this
block. Both read the LEF alike except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - cells in the window, technology LEF without ``OVERLAP``
     - detailed placement moved them to the block's east edge, up to 20.3 um, and the placement
       check reported them overlapping the block
   * - the same with ``OVERLAP`` defined
     - OpenROAD's detailed placement kept them in place and its placement check passed. The
       router that built this block passed the check too, but its detailed placement still moved
       them out, so with it the monitor and sensor must be placed fixed
   * - a net between two cells in the window, on M2 to M7
     - routed without violation. With release 1.0's LEF it made 7 shorts with the block's
       obstructions in OpenROAD and found no pin access in this block's router
   * - a net from the window to a cell east of the block, on M2 to M7
     - one short with the obstruction of the east gap
   * - the same on M2 to M9
     - routed without violation, on M8 across the east gap and down through V7 inside the window
   * - the same with the east gap left open in the LEF, as released
     - routed without violation on M2 across the gap

Power
=====

Sign-off gives 246.2 mW at the typical corner (run 073). The activity comes from the testbench's
``workload`` run, simulated without cell delays, so glitch power is left out. That run
drives rates 1, 6, 12 and 18 in 3x3 mode over one tile of 60 input channels (15 groups, in weight
chunks of 8 and 7 groups) for three passes, at 909 ps. It lasts 24.29 us (26,722 ``core_clk``
cycles) and measures 144 cycles per input channel with no bank conflict. Each partition counts with
the power of its own sign-off, which takes its activity from the same workload.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - top's cells (clock tree 2.64, registers 2.65, logic 7.43)
     - 12.7
   * - top's 17 SRAMs, from their Liberty views
     - 53.0
   * - top's 17 SRAMs, the specification's estimate (2 mW a tile bank, 5 mW the pool SRAM)
     - 37.0
   * - four partitions at 35.87 mW (cells 11.43, SRAMs 9.44 from Liberty and 15.0 estimated)
     - 143.5
   * - total
     - 246.2

Sign-off counts each SRAM with both its Liberty figure and the specification's estimate, which the
specification gives for IR analysis, so the SRAM part (187.7 mW of the total) is an estimate.

Estimates and open items
========================

Release 2.1 gives SIGNOFF PASS at both levels on run 148. The top meets setup with 28.8 ps in hand
at the slow corner and hold with 7.6 ps, and the partition with 22.7 ps and 7.0 ps. Flat timing
across the levels gives +22.7 ps setup at the slow corner in functional mode, and +5.3 ps hold at
the fast corner in functional mode, +3.7 ps in scan shift and +5.3 ps in scan capture. The block is
still not signed off by the specification's definition, because four of the project's own checks
fail. ``signoff/pending`` lists them with their figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - correlation of the global-route estimate with extraction (open)
     - 53.3% and 53.9% of the partition's and the top's nets over 10 um within 10%, against 90%
     - 159
   * - the top's setup margins (open)
     - the written margins of 150, 112 and 112 ps cover the losses after placement, the clock tree
       and global routing (120.1, 111.4 and 86.9 ps), but the repairs reach only 79.3, 16.8 and
       -16.9 ps; global routing loses more than in release 2.0 (19.5 ps)
     - 159
   * - the block's mean register clock arrival (open)
     - 392.2 ps at the slow corner against the target of release 1.1's 390 ps (1.1 itself: 384.5
       ps). The chip balances against the insertion delay in Clocks. Lower trees built after
       release 2.2 were not released
     - 159
   * - hold through the control interface's AO221 (weakness)
     - the timing models, which the layout tool's timer writes, read ``csr_rready``'s hold 12.9 ps
       more cautiously than sign-off's timer, which does not speed up a gate whose two inputs
       switch together (Verification, View check)
     - 159
   * - the top's IR drop with bumps at 86.4 um (weakness)
     - 4.48% VDD and 3.70% VSS, against 1.5%
     - 067
   * - timing through the SRAMs
     - typical views at every corner, derated by 10% instead of 5%. The worst path into an SRAM
       ends at the write data of tile bank 9 with 17.0 ps of setup slack, 3.1 ps above the top's
       worst, so setup near the top's limit rests on an estimate
     - 073
   * - SRAM power, and the IR drop that rests on it
     - Liberty figures and the specification's estimate together, 187.7 mW of 246.2 mW
     - 073
   * - parasitics by corner
     - one set of extraction rules serves every corner, so the three SPEF files hold the same
       parasitics (112.6 pF of the top's wire capacitance at each)
     - 073
   * - DRC
     - the deck ran on 185 of the top's 924 windows and 36 of the partition's 150. Markers in rules
       that stock blocks also break are not judged, and the SRAMs are black boxes
     - 073
   * - LVS
     - the kit has no LVS deck. The metal and vias were traced to the cells' pins and no device
       was extracted, and the SRAMs are black boxes
     - 073
   * - equivalence with the RTL
     - with ``scan_en`` low only. 202 of the top's 23,453 and 1,176 of the partition's 12,621
       compare points rest on 20,000 random cycles instead of a proof
     - 073
   * - mutants that survive the testbench
     - 2 of 30 at the top and 3 of 30 in the partition, and 1 of 20 control mutants at each level,
       none of them changing a behaviour at the ports that the specification fixes
       (Verification, Surviving mutants)
     - 073
   * - routed utilization of the top
     - 58.2% flat, above the 52.1% of the netlists (run 047), with no routed target
     - 078
   * - telling the releases apart
     - ``INFO`` reads revision 1 in release 1.0 and 1.1 alike, because 1.1 keeps
       every register format, so software cannot tell from the block which bound it applies.
       The field is now built from tie cells that a metal-only change can set (Revision field)
     - 078
   * - ECO timing
     - the ECO stage gave SLVT in place to 53 partition cells and 23 top cells on the patched paths.
       Setup of the partition fell from 34.2 to 27.0 ps on the requantizer paths that the patch
       lengthens
     - 078

The specification lets the partition write a weight word into its memory only in a cycle without
a weight read, but does not fix its loading rate while its branch reads no weights. One surviving
mutant would be caught if it did.
