==========================================================
031 to 051: the top's floorplan, from overflow to sign-off
==========================================================

Run 030 left the top's route open in the band (52,517 tracks of global-routing overflow, 9,130
router violations at sign-off). These runs looked for the cause at global placement and global
routing, one change at a time, and took the layouts that were worth it through detailed routing.
All are ``make aspp-grt`` or ``make aspp-route`` at 8 threads, on the partition views of run 028.
The overflow column is the global router's total congestion, and the tightest area is its
GRT-9011 line. Setup is the slow corner and hold the fast one, from the flow's stage summaries.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - after tree WNS / TNS
     - overflow, tightest area
     - detailed route
   * - 030
     - first pass
     - +32.9
     - -116.9 / -10.7 ns
     - 52,517, 159% at (251.9, 217.7)
     - 7,569 violations
   * - 031
     - pool SRAM at the east edge, pins west; streams 60 um either side of the centre; M8 and M9 at
       5.4 um; no rows south of the keep-out; scan_mode free in the flow
     -
     - -140.1 / -20.4 ns
     - 50,429, 145% at (183.5, 226.9)
     - not run
   * - 032
     - 031 with the east column open to logic
     - -148.3
     - stopped by the SRAM clock check
     - 61,954, 207%
     - not run
   * - 033
     - registers of each unit held in an area of the strip during global placement
     - -190.1
     - stopped by the SRAM clock check
     - not routed: placement wire estimate 1.10 m um against 0.75
     - not run
   * - 034
     - 031 with one buffer a SRAM on a target arrival; settings copies in the pool and weight
       distributor
     - +33.3
     - -106.4 / -5.8 ns
     - 53,081, 142% at (183.5, 226.9)
     - 2,128 violations, 931 shorts at extraction
   * - 035
     - 034 with the streams spread over the north edge
     - -56.4
     - -179.7 / -28.4 ns
     - 51,371, 145%
     - 28,101 violations
   * - 036
     - banks turned on their side in three rows under the north edge
     - +50.8
     - +15.6 / 0
     - stopped: no access point for 1,200 SRAM pins (DRT-0073)
     - not run
   * - 037
     - eight banks at the band's west end, eight in the east column
     - +37.2
     - stopped by the SRAM clock check (column banks 8 and 9)
     - not run
     - not run
   * - 038
     - 037 with late SRAM buffers moved, M7 at 5.4 um, queue gates in 32-bit slices, settings
       copies in the tile input and packer; no repair on global routes
     - +42.7
     - +11.4 / 0
     - 236, 106% at (127.7, 222.3)
     - not run
   * - 039
     - 038 with repair on global routes
     - 
     - 
     - 
     - 0 violations, 0 wiring faults; -96.8 ps after the route
   * - 040
     - 039 with the scan ports' setup left to the shift mode in the flow, and scan_mode held in
       synthesis
     - 
     - 
     - 806, 108% at (307.8, 181.3)
     - 0 violations; -59.2 ps, TNS -0.99 ns, hold +10.6 ps
   * - 042
     - 040 with ten times the stock area price in repair
     - 
     - +33.4 / 0
     - global-route repair ended at -202.7 ps
     - not run
   * - 044
     - the tap word taken from two halves of the banks (banks 0 to 7 and 8 to 15)
     - 
     - +28.7 / 0
     - -146.7 ps after repair, worst from the east column's half
     - stopped
   * - 045
     - the clock pin moved from the west edge to the middle of the north edge
     - 
     - +25.9 / 0, mean arrival 401 ps against 515 at the slow corner
     - +5.8 ps after repair
     - 0 violations; +10.9 ps, hold +9.7 ps; a rerun with a comment changed gave -116.2 ps
   * - 047
     - each half with its own copy of the granted banks; bank clock lead 40 ps; late SRAM
       buffers moved by measured arrival
     - 
     - +16.2 / 0
     - -0.4 ps after repair
     - 0 violations, 0 wiring faults; +23.5 ps, hold +10.3 ps; +15.0 / +4.4 ps after the final
       stage
   * - 048
     - scan_mode under case analysis in every mode, its net buffered by a design repair; scan
       ports timed in the flow
     - 
     - 
     - 
     - 0 violations; +5.1 ps; sign-off +24.7 ps, hold +5.8 ps, IR 1.72% and 1.61%
   * - 049
     - M7 straps every 2.7 um
     - 
     - +4.9 / 0
     - -48.4 ps after repair
     - 0 violations; -18.2 ps; sign-off -13.6 ps on 7 endpoints, shift hold -26.7 ps, IR 1.39%
       and 1.15%
   * - 050
     - 049 with setup margins of 80 and 50 ps and a scan-mode hold repair after the tree
     - 
     - -30.6 / -0.2 ns
     - -99.4 ps after repair
     - -69.9 ps (not used)
   * - 051
     - the routed database of 049 repaired once more for hold with scan_mode raised
     - 
     - 
     - 
     - 0 violations; -0.5 ps, TNS -1.3 ps, hold +7.6 ps

Sign-off of the closed route
============================

Run 048 was signed off whole on commit bb22b8d. Every check passed except the IR drop, 1.72% on
VDD and 1.61% on VSS against the top's 1.5% share, worst at the partitions' supply pins: setup
+24.7 ps, hold +5.8 ps, DRC, LVS, routing, crossings, mutants and levels. M7 straps every 2.7 um
(run 049) read 1.39% and 1.15% and passed IR, DRC and routing, but left setup 13.6 ps short on
seven crossbar endpoints and hold in the shift mode 26.7 ps short on ``ctl_rst_n`` to
``u_reset_ctrl.ctl_logic_rst_n``, a path that only scan mode opens, which the flow, holding
scan_mode low, had never repaired. Larger setup margins with that hold repair after the tree (run
050) ended worse (-69.9 ps after routing). Run 051 repairs the routed database of run 049 once
more with scan_mode raised, for hold alone, and its route stage ends at -0.5 ps by the flow's
extraction. Its whole sign-off, with ``--record``, gives SIGNOFF PASS (29 checks)::

    PASS  slack        36 of 36 items passed, 203 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  drc          3 of 3 items passed, 1331 s
    SIGNOFF PASS aspp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +4.0 ps at the slow corner and hold +6.9 ps at the fast one, in both modes. The IR drop
is 1.39% on VDD and 1.15% on VSS. The project's own checks on that layout: flat timing across the
levels +4.0 ps setup (slow) and +5.9 ps hold (fast), with 777 drivers reported without parasitics
and not judged; all 56 chains shift; the final floorplan check passes 18 of 18; the setup margins
stay open (placement 20 ps against 98.1 ps lost, tree 15 ps against 59.7 ps). The same larger
margins alone on the flow of run 051 (run 052) ended the route at -24.7 ps by the flow's
extraction, against -0.5 ps, so they were not kept and run 052 was not signed off.

Diagnosis
=========

The pool SRAM faced the banks with the pool and packer east of it, so its 520 pins wrapped round
its south side, the tightest spot of run 030. Turning it round (031) moved the tightest spot to
the band's middle and changed little else, because the band itself was short of east-west
tracks. With sixteen banks standing along it, the band had a 21 um strip of full routing layers
under them, and over them only M6. A vertical cut through the middle of the band met about 1,280
nets against about 1,440 tracks, since the bank row spans 222 um and every bank's read, write and
address wires meet at the crossbar, the tile beats fan out to every bank and the pool, and the
weight bus and the partitions' results cross the vertical channel's mouth.

Changes that moved logic without freeing tracks did not help. Opening the east column (032) drew
the pool and the address generators away from their SRAMs and partitions, and holding each unit's
registers in an area (033) lengthened the placement's wires by half. Spreading the stream pins
(035) made the detailed route ten times worse. Turning the banks on their side (036) freed the
band at once: the placement's wire estimate fell to 0.56 m um and setup met after the tree, but a
turned bank's M4 pins lie on a horizontal edge, and the router found no access point for them.
Standing half the banks upright in the east column (037 onward) keeps their pins on vertical
edges and leaves the band's middle and east with every layer. Global routing then overflows on
236 tracks and the detailed route closes with no violation.

The SRAM clock placement needed three fixes on the way: one buffer for each SRAM (one buffer for
seven banks reached them 200 ps late in 031), a target arrival in place of the nearest net (four
banks late in 032, and two on the root net 238 ps early), and buffers moved to earlier nets when
their wires leave them late (the east column's lowest pair in 037). The stage now stops when an
SRAM is less than half its lead early, which it did in 032, 033 and 037.

Run 034 was signed off whole. It failed crossings, because synthesis with scan_mode free had built
the core reset's scan bypass with a redundant term that carries core_rst_n past its synchroniser
(an OA222 at the input of ``u_reset_ctrl.core_in_reset``). Synthesis now holds scan_mode low again,
and only the layout flow leaves it free. The same run measured the new supply grid: the drop fell
from 6.87% to 2.13% on VDD and from 5.06% to 2.17% on VSS, worst at the partitions' supply pins,
which is why M7 was doubled.

With every stage clean, setup after routing still swung by about 130 ps between two runs of one
netlist whose flow differed only in a comment of the pin script (045 and its rerun): the repair
on global routes buffered the crossbar's long wires in one and only resized in the other. The
paths that it left were the crossbar's paths from the east column's half and the bank inputs fed
from the issue register. Runs 041 and 042 showed that neither threshold-voltage swaps nor a higher
area price reached them. The clock pin at the north edge's middle took about 110 ps of skew off
the paths between the column and the band (044 to 045), and a copy of the granted banks beside
each half and a 40 ps bank clock lead took away the rest (047), so that the result no longer hangs
on the repair's choices.

What was not checked
====================

Runs 031 to 033, 035 to 038, 042 and 044 stopped before detailed routing or before the final stage
and were not signed off. Run 046 (two thread counts) stopped at the SRAM clock check and is not in
the table. The figures after routing come from the flow's own extraction, not from sign-off, which
for run 047 is in its own record.
