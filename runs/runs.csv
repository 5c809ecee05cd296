run,date,rtl,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
001,2026-12-22,first full-size RTL (before e601c36),aspp_branch,synthesis,,,,,,31130,8427,001-first-synthesis.rst
002,2026-12-22,as 001 with COLUMNS 7 (trial),aspp_branch,synthesis,,,,,,27436,7931,001-first-synthesis.rst
003,2026-12-22,as 001 with COLUMNS 6 (trial),aspp_branch,synthesis,,,,,,23722,7441,001-first-synthesis.rst
004,2026-12-22,RTL of 22:30 (before e601c36),aspp_branch,synthesis,,,,,,26880,7956,001-first-synthesis.rst
005,2026-12-22,RTL of 22:30 (before e601c36),aspp,synthesis,,,,,,23648,10743,001-first-synthesis.rst
006,2026-12-22,RTL of 22:30 (before e601c36),aspp_branch,placement without placed repair,-47.6,,,,,,,007-branch-placement.rst
007,2026-12-22,RTL of 22:30 (before e601c36),aspp_branch,placement,40.9,0,,,,30625,,007-branch-placement.rst
008,2026-12-22,RTL of 22:30 (before e601c36),aspp,placement,-531.8,-561478,,,,,,008-top-placement.rst
009,2026-12-22,RTL of 22:48 (before e601c36),block flat,synthesis and partition placement,,,,,,,45391,
010,2026-12-22,RTL of 22:48 (before e601c36),aspp,placement in the new outline,-498.4,-430878,,,,,,025-top-placement.rst
011,2026-12-22,RTL of 22:48 (before e601c36),aspp,placement with chains stitched after global placement,-229.0,-855049,,,,,,025-top-placement.rst
012,2026-12-22,RTL of 22:48 (before e601c36),aspp,placement with 1 um macro halos,-268,-61020,,,,,,025-top-placement.rst
013,2026-12-22,RTL of 22:48 (before e601c36),aspp,placement with soft blockages,-148.0,-50325,,,,,,025-top-placement.rst
014,2026-12-22,RTL of 22:48 (before e601c36),aspp,placement with the dont-use list in repair,-256.2,-53989,,,,,,025-top-placement.rst
015,2026-12-22,e601c36,aspp,placement with a tap fetch region (trial),-687.0,-365111,,,,,,025-top-placement.rst
016,2026-12-22,RTL of 23:18 (as f5465bb),aspp,placement with stock 10 um macro halos,-133.7,-32184,,,,,,025-top-placement.rst
017,2026-12-22,RTL of 23:18 (as f5465bb),aspp,placement without soft blockages,-139.5,-15358,,,,,,025-top-placement.rst
018,2026-12-22,RTL of 23:18 (as f5465bb),aspp,placement (seed 1),-95.2,-12162,,,,,,025-top-placement.rst
019,2026-12-22,RTL of 23:18 (as f5465bb),aspp,placement (seed 2),-25.0,-150,,,,,,025-top-placement.rst
020,2026-12-22,RTL of 23:18 (as f5465bb),aspp,placement (seed 3),-17.8,-18,,,,,,025-top-placement.rst
021,2026-12-22,80a0859,aspp,placement with the pool SRAM at the west end (trial),-43.9,-1495,,,,,,025-top-placement.rst
022,2026-12-22,80a0859,aspp,placement with the pool SRAM at the west end (trial),-42.5,-331,,,,,,025-top-placement.rst
023,2026-12-22,80a0859,aspp,placement with the previous flow revision,-10.5,-21.0,,,,,,025-top-placement.rst
024,2026-12-22,80a0859,aspp_branch,placement,48.1,0,-7.6,,,30933,8846,
025,2026-12-22,80a0859,aspp,placement,-5.4,-20.4,-5.1,,,45455,14082,025-top-placement.rst
026,2026-12-22,80a0859,block flat,synthesis and partition placement,,,,,,,45867,
027,2026-12-22,80a0859 with the bench of d01e4b4,both,CI (bench channel_cycles 144),,,,,,,,
028,2026-12-23,8fb7d29,aspp_branch,sign-off (whole run with --record): SIGNOFF PASS,32.1,0,5.9,,0,31852,4497,028-branch-signoff.rst
029,2026-12-23,8fb7d29,aspp_branch,RC correlation on the routed layout of 028,,,,,,,,029-rc-correlation.rst
030,2026-12-23,df58eaf (RTL of 8fb7d29),aspp,first full pass to GDS and whole sign-off (ended after gatesim): SIGNOFF FAIL,-399.8,-124900,-23.7,,9130,48854,,030-top-first-pass.rst
031,2026-12-23,ec7c7cc (RTL of e11a402 with settings copies in progress),aspp,global route (no detailed route): pool SRAM at the east edge,,-20400,,50429,,53142,7456,031-top-floorplan.rst
032,2026-12-23,ec7c7cc,aspp,global route: east column open to logic (reverted),-148.3,,,61954,,,,031-top-floorplan.rst
033,2026-12-23,ec7c7cc,aspp,placement: unit register areas (abandoned),-190.1,-39517,,,,,,031-top-floorplan.rst
034,2026-12-23,5506fea,aspp,routed to GDS and signed off whole: SIGNOFF FAIL,-225.9,-54920,-30.5,53081,2128,47546,6829,031-top-floorplan.rst
035,2026-12-23,5506fea with the streams spread,aspp,detailed route,-179.7,-28441,,51371,28101,,,031-top-floorplan.rst
036,2026-12-23,710de26 with banks turned,aspp,global route stopped (no access point for 1200 SRAM pins),50.8,0,,,,44908,6577,031-top-floorplan.rst
037,2026-12-23,710de26 with banks split,aspp,clock tree stopped by the SRAM clock check,37.2,0,,,,,,031-top-floorplan.rst
038,2026-12-23,6ffb946,aspp,global route (no repair),-119.3,-4462,-19.7,236,,48430,,031-top-floorplan.rst
039,2026-12-23,04db436,aspp,detailed route: 0 violations,-96.8,-1940,7.3,,0,58535,,031-top-floorplan.rst
040,2026-12-23,3fb07a7,aspp,detailed route: 0 violations,-59.2,-989,10.6,806,0,58602,,031-top-floorplan.rst
042,2026-12-23,edbc0d6 with ten times the area price,aspp,global route,-202.7,-18824,6.4,,,60516,,031-top-floorplan.rst
044,2026-12-23,ec80356,aspp,global route (tap word from two halves),-146.7,-16973,8.5,,,61527,,031-top-floorplan.rst
045,2026-12-23,a5dfe34,aspp,detailed route (clock pin at the north edge; rerun differed),-116.2,-17922,6.5,,0,56309,,031-top-floorplan.rst
047,2026-12-23,ad7773a,aspp,routed to GDS (flow's extraction),15.0,0,4.4,,0,56527,7755,031-top-floorplan.rst
048,2026-12-23,bb22b8d,aspp,routed to GDS and signed off whole: everything passes but IR (1.72% VDD),24.7,0,5.8,,0,53671,7256,031-top-floorplan.rst
049,2026-12-23,5fcc73b,aspp,routed to GDS and signed off whole: fails slack alone (setup -13.6 ps on 7 endpoints; shift hold -26.7 ps),-13.6,-20,-26.7,,0,54528,,031-top-floorplan.rst
050,2026-12-23,5fcc73b with margins 80 and 50 ps,aspp,routed to GDS (not used),-69.9,-1311,9.0,,0,55072,,031-top-floorplan.rst
051,2026-12-23,da2e3b1,aspp,routed to GDS and signed off whole with --record: SIGNOFF PASS,4.0,0,6.9,,0,54550,7390,031-top-floorplan.rst
052,2026-12-23,54d42ac with margins 80 and 50 ps alone,aspp,routed to GDS (not used; flow's extraction),-24.7,-93,10.6,,0,54666,,031-top-floorplan.rst
053,2026-12-23,ad7773a (RTL 50a46e6),aspp_branch,sign-off (whole run with --record; numbered 048 in records before 053): SIGNOFF PASS,32.1,0,5.9,,0,31852,4497,031-top-floorplan.rst
054,2026-12-23,7ef537f,aspp_branch,rebuilt on the fitted RC table and signed off whole: SIGNOFF PASS (clock-tree margin 15 ps lost 20.8),29.7,0,5.0,,0,32330,4543,054-rc-table-and-margins.rst
055,2026-12-23,7ef537f with a clock-tree margin of 25 ps,aspp_branch,routed to GDS; sign-off slack check alone,34.2,0,6.1,,,32670,,054-rc-table-and-margins.rst
056,2026-12-23,7ef537f,aspp,routed to GDS on the partition of 054 (fitted table alone); sign-off slack check alone,-49.4,,2.9,,,53473,,054-rc-table-and-margins.rst
057,2026-12-23,7ef537f with the planned clock at placement,aspp,as 056; sign-off slack check alone,-97.6,,8.3,,,54336,,054-rc-table-and-margins.rst
058,2026-12-23,7ef537f with the planned clock and the crossbar copies moved,aspp,as 056; sign-off slack check alone,20.6,0,9.5,,,55199,,054-rc-table-and-margins.rst
059,2026-12-23,7ef537f with the crossbar copies moved alone,aspp,as 056; sign-off slack check alone,-82.0,,7.4,,,52801,,054-rc-table-and-margins.rst
060,2026-12-23,as 058 with margins 100 and 80 ps,aspp,as 056; sign-off slack check alone,17.2,0,8.7,,,53175,,054-rc-table-and-margins.rst
061,2026-12-23,as 058,aspp,routed to GDS on the partition of 055; sign-off slack check alone,-8.4,,6.2,,,53333,,054-rc-table-and-margins.rst
062,2026-12-23,as 060 (37908eb),aspp,as 061; sign-off slack check alone,17.4,0,5.8,,,51848,7162,054-rc-table-and-margins.rst
063,2026-12-23,as 058 with global-route estimates at placement and tree,aspp,as 061; sign-off slack check alone,-16.7,,9.8,,,56518,,054-rc-table-and-margins.rst
064,2026-12-23,as 063 with margins 100 and 80 ps,aspp,as 061; sign-off slack check alone (hold buffers 10.9% of cell area),-11.1,,9.7,,,59005,,054-rc-table-and-margins.rst
065,2026-12-23,as 062 with margins 120 and 120 ps,aspp,as 061; sign-off slack check alone,11.3,0,8.0,,,51162,,054-rc-table-and-margins.rst
066,2026-12-23,as 064 with hold repaired on the placement estimate after the tree,aspp,as 061; sign-off slack check alone,-27.4,,9.1,,,55988,7552,054-rc-table-and-margins.rst
067,2026-12-23,2171914 (layout of 051),aspp,IR check alone with bumps at 86.4 um (sensitivity): 4.48% VDD and 3.70% VSS,,,,,,,,
068,2026-12-23,f5aa187,both,make signoff from a clean clone with --record: SIGNOFF PASS at both levels; scripts fail rc-correlation (both) and setup-margins (top; partition's by a stale document),17.4,0,5.8,,0,51848,7163,054-rc-table-and-margins.rst
069,2026-12-23,a929f08,both,make signoff from a clean clone with --record: SIGNOFF PASS at both levels; scripts fail only rc-correlation (both) and setup-margins-top; figures equal to 068,17.4,0,5.8,,0,51848,7163,054-rc-table-and-margins.rst
070,2026-12-23,d052501 + dont-use list set before the floorplan's repair,aspp,route (flow's estimate): no barred cell; misses setup on scan_out[54] and the crossbar words,-85.5,-945.7,8.3,,,55953,7606,070-barred-cells.rst
071,2026-12-23,070 + the top drops synthesis buffers at the floorplan instead of repairing there,aspp,sign-off without --record: every check passes but record (cell area +2.0% and wire +2.8% over run 069),13.9,0,1.6,,0,53094,7308,070-barred-cells.rst
072,2026-12-23,071 + detailed-route repair keeps 10 ps of hold at the top,aspp,sign-off slack alone and flat timing at the fast corner: setup +13.9 ps; hold +6.3 ps; flat hold +6.9 (func) and +3.7 ps (shift; -1.0 on run 071),13.9,0,6.3,,,53098,7307,070-barred-cells.rst
073,2026-12-23,b82dd80 (release 1.0),both,make signoff from a clean clone with --record: SIGNOFF PASS at both levels; scripts fail rc-correlation (both) and setup-margins-top and the view check (hold at the slow corner),13.9,0,6.3,,0,53098,7308,070-barred-cells.rst
074,2026-12-23,b82dd80 (release 1.0),both,signoff run --release at each level on run 073's build: SIGNOFF PASS aspp_branch (28 checks) and aspp (30 checks),13.9,0,6.3,,0,53098,7308,
075,2026-12-23,489976c (release 1.0 sources),both,release 1.0 rebuilt on this machine and signed off at both levels: SIGNOFF PASS (28 and 30 checks with the record of run 073 within 2%),13.9,0,6.3,,0,53098,7308,075-eco-1.1.rst
076,2026-12-23,f63bc3d + ECO stage trials,both,release 1.1 ECO stage: partition patch with LVT gates -22.7 ps (repair to -11.7); SLVT gates -9.0 ps; with SLVT in place on the patched paths (53 cells) +10.9 ps in the stage's timing; top patch -70.3 ps on the pool paths and +16.5 ps after 23 cells in SLVT,10.9,0,7.0,0,0,32694,4580,075-eco-1.1.rst
077,2026-12-23,ea0640f (release 1.1 development),both,sign-off of both ECO configurations: every check passes but record (no row yet) and at the top levels (the partition's report says FAIL for its record); frozen 24/0/53/0/91 and 6/0/23/0/40; equivalence of both ECO netlists with the patched RTL,13.7,0,7.0,,0,53104,7309,075-eco-1.1.rst
078,2026-12-24,4150e54 (release 1.1),both,make signoff from a clean clone with --record: release 1.0 rebuilt then the ECO; SIGNOFF PASS aspp_branch_eco (29 checks) and aspp_eco (30 checks); equivalence of both ECO netlists; scripts fail rc-correlation (both) and setup-margins-top and the view check (hold at the slow corner) as on release 1.0,13.7,0,7.0,,0,53104,7309,075-eco-1.1.rst
079,2026-12-24,4150e54 (release 1.1),both,signoff run --release on each ECO configuration on run 078's build: SIGNOFF PASS aspp_branch_eco (30 checks) and aspp_eco (31 checks),13.7,0,7.0,,0,53104,7309,075-eco-1.1.rst
080,2026-12-24,1ed3a1f (2.0 sources),aspp_branch,routed and views (flow's figures at detailed route),27.6,0.0,7.0,,,33290,4682.1,080-floorplan-2.0.rst
081,2026-12-24,1ed3a1f + c451284,aspp,floorplan F1 (release 1.1's macro places; write-data register; port budgets read again; missed-hold repair at global route) to global route,-61.5,-1166.6,-0.4,126,,55065,,080-floorplan-2.0.rst
082,2026-12-24,081 + wide column channel,aspp,floorplan F2 (east column pairs fill the column: 14.2 um pin channel) to global route,-79.2,-2577.8,-12.7,468,,56503,,080-floorplan-2.0.rst
083,2026-12-24,081 + spares,aspp,floorplan F4b (three column pairs filling the column; five band pairs at 28.5 um to x = 158) to global route,-226.8,-26408.2,3.0,6934,,55675,,080-floorplan-2.0.rst
084,2026-12-24,083 + guided pin registers,aspp,floorplan F3 (081's places; pin registers moved to their SRAM pins after stitching) stopped in global-route repair,,,,50516,,,,080-floorplan-2.0.rst
085,2026-12-24,083 + guided pin registers,aspp,floorplan F4 (083's places with the pin registers guided) stopped in global routing,,,,,,,,080-floorplan-2.0.rst
086,2026-12-24,083 + guided pin registers,aspp,floorplan F5 (three column pairs with 4.6 um to the partitions and a 10.65 um channel; five band pairs at 24.5 um from x = 11; pin registers guided) to global route,-505.1,-42483.4,-10.8,,,67547,,080-floorplan-2.0.rst
087,2026-12-24,086 without guides + clock-group stitching,aspp,floorplan F5b (086's places) to global route,-223.9,-7444.2,-15.5,3684,,56907,,080-floorplan-2.0.rst
088,2026-12-24,087,aspp,floorplan F6 (release 1.1's band; four column pairs with 4.6 um to the partitions and a 10.65 um channel) to global route,-132.0,-2554.8,2.2,462,,55642,,080-floorplan-2.0.rst
089,2026-12-24,087,aspp,floorplan F1c (081's places with spare cells and clock-group stitching) to global route,-63.5,-1355.1,1.3,132,,53611,,080-floorplan-2.0.rst
090,2026-12-24,089 + guided pin registers moved before stitching,aspp,floorplan F3c stopped in global-route repair,,,,27046,,,,080-floorplan-2.0.rst
091,2026-12-24,f6df1de,aspp,floorplan F1c routed to GDS; sign-off slack check alone: setup -2.1 ps on the crossbar's east half (read_bank_east launched 168 ps after the word register's clock),-2.1,,9.1,132,,53635,7432.2,080-floorplan-2.0.rst
092,2026-12-24,091 with a 25 ps global-route margin,aspp,routed to GDS (flow's figures): no fewer cells and setup -14.6 ps,-14.6,-14.6,1.6,,,53762,,080-floorplan-2.0.rst
093,2026-12-24,091 without repair at global routing,aspp,routed to GDS; sign-off slack and electrical checks pass: setup +6.9 ps and hold +5.8 ps,6.9,0,5.8,,,47140,,080-floorplan-2.0.rst
094,2026-12-24,093 with a 40 ps placement margin,aspp,routed to GDS (flow's figures),8.4,0,7.5,,,46734,,080-floorplan-2.0.rst
095,2026-12-24,093 with timing-driven placement keeping no buffers,aspp,routed to GDS; sign-off slack fails hold in shift mode on the control inputs (-7.3 ps),38.8,0,-7.3,,,46657,7081.2,080-floorplan-2.0.rst
096,2026-12-24,095 with a 40 ps placement margin,aspp,routed to GDS (flow's figures),38.1,0,9.1,,,47099,,080-floorplan-2.0.rst
097,2026-12-24,093 with a 150 ps placement margin,aspp,routed to GDS; sign-off slack and electrical checks pass; losses 139.1 / 85.7 / 48.2 ps against 150 / 80 / 80,37.8,0,9.5,,,47190,,080-floorplan-2.0.rst
098,2026-12-24,097 with a 100 ps clock-tree margin,aspp,routed to GDS; sign-off slack and electrical checks pass; losses 152.1 / 113.4 / 73.3 ps against 150 / 100 / 100,17.3,0,9.6,,,47119,,080-floorplan-2.0.rst
099,2026-12-24,deafe4f (2.0 candidate),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks); SIGNOFF FAIL aspp on goals alone (placed cells 47264 against 40400; power 246.83 against 246.2 mW); scripts fail rc-correlation (stopped on the spare cells' outputs); setup-margins-top (tree 85.7 against 80 ps); handoff-check (hold and setup at the slow and typical corners); views-against-1.1 (97 top and 377 partition pins moved),37.8,0,9.5,,0,47264,6790.3,080-floorplan-2.0.rst
100,2026-12-24,ed56421 (pins of release 1.1),both,built to GDS; partition LEF equals release 1.1's; top sign-off slack +20.2 / +8.9 ps; electrical fails: the scan_mode net unbuffered at 610 ps of slew,20.2,0,8.9,,,46769,6773.1,080-floorplan-2.0.rst
101,2026-12-24,100 with limits alone repaired at global routing,aspp,routed to GDS (flow's figures): rejected,-616.3,-42899.5,7.0,,,57606,,080-floorplan-2.0.rst
102,2026-12-24,deafe4f (run 099's build),both,signoff run --release: SIGNOFF PASS aspp_branch (28 checks); SIGNOFF FAIL aspp (29 passed; goals failed); DRC alone with --seed 1 to 4 at each level: PASS at all eight draws (window counts not read from the reports),37.8,0,9.5,,0,47264,6790.3,080-floorplan-2.0.rst
103,2026-12-24,f192643 (pins of release 1.1; scan_mode repaired at placement),both,built to GDS (partition rebuilt from ed56421's sources); top sign-off slack and electrical checks pass: setup +17.9 ps and hold +5.6 ps; the scan_mode net buffered; power alone: partition 36.337 mW and the top's own 102.23 mW,17.9,0,5.6,,,48283,,080-floorplan-2.0.rst
104,2026-12-24,103 with power recovery on extracted wires in the partition (trial worktree),aspp_branch,routed to GDS; sign-off slack and electrical checks pass: setup +14.8 ps and hold +4.4 ps; power 36.089 mW against 36.337: rejected,14.8,0,4.4,,,33684,,080-floorplan-2.0.rst
105,2026-12-24,e2f074f (2.0 candidate with release 1.1's pins),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks); SIGNOFF FAIL aspp on the clocks check (port skew 49.7 ps against 45.45 on 29 of 1211 port registers) with the goals open (placed cells 48357; power 247.57 mW); own flat timing fails (setup -1.7 ps; hold -23.9 ps in func and -21.3 ps in shift at the fast corner),17.9,0,5.6,,0,48357,,080-floorplan-2.0.rst
106,2026-12-24,724796e (partition clock pins delayed to the top's mean; early register groups buffered),aspp,built from the clock tree to GDS on run 105's partition; sign-off slack electrical and clocks checks pass (port skew 43.0 ps against 45.45); setup +40.7 ps and hold +8.9 ps; own flat timing passes (setup +35.8 ps; hold +7.5 ps and +9.1 ps in shift),40.7,0,8.9,,,48524,,080-floorplan-2.0.rst
107,2026-12-24,724796e (2.0 candidate),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks); SIGNOFF OPEN aspp (28 checks passed; goals open: placed cells 48524 against 40400 and power 247.77 mW against 246.2); own checks fail for RC correlation (54.0% and 52.6%); top setup margins (placement 154.0 ps against 150); the top's view at the slow corner; and cell accounting (66 new clock buffers of no known kind; passes with 16a1826 on the same build),40.7,0,8.9,,0,48524,,080-floorplan-2.0.rst
108,2026-12-24,724796e (run 107's build),both,signoff run --release: SIGNOFF PASS aspp_branch (28 checks with the record); SIGNOFF FAIL aspp on its goals alone (29 passed); DRC alone with --seed 1 to 4 at each level passes at all eight draws (87 of 150 partition windows and at least 355 of 924 top windows covered with the default draw),40.7,0,8.9,,0,48524,,080-floorplan-2.0.rst
109,2026-12-24,e814006 (scan_en low in the flow's functional mode),both,GDS at both levels; sign-off slack and clocks pass at both levels (top setup +17.1 ps hold +9.2 ps; partition +25.1 and +6.4); top electrical fails on 24 clock gate test-enable pins over the slew limit,17.1,0,9.2,414,,46746,,109-second-pass-2.0.rst
110,2026-12-24,e814006 with long nets on M6-M7 after global placement (branch build),aspp,global route: 198 nets; 13203 repair buffers after global placement as in run 109,-84.4,-443,-29.8,102,,45844,,109-second-pass-2.0.rst
111,2026-12-24,e814006 with long nets on M6-M7 before global placement (branch build),aspp,global route: 3098 nets; 13205 repair buffers after global placement,-111.2,-973,-85.5,74,,46480,,109-second-pass-2.0.rst
112,2026-12-24,the routed shift pass with scan_en free and limits repaired after the functional one,both,GDS; top setup at the flow's end +16.6 ps from length buffers on the crossbar,16.6,0,10.3,,,47218,,109-second-pass-2.0.rst
113,2026-12-24,ba57d46,aspp,stopped at the tree stage: pool SRAM 17.3 ps ahead of the mean at the fast corner against half its 35 ps lead,,,,,,,,109-second-pass-2.0.rst
114,2026-12-24,SRAM moves after the partition buffers (not kept),aspp,stopped at the tree stage: banks 10 and 11 17.3 ps ahead against 20,,,,,,,,109-second-pass-2.0.rst
115,2026-12-24,ba57d46 at 8 threads,aspp,stopped at the tree stage on the pool SRAM; a later SRAM move had loaded its net (203.9 to 224.8 ps),,,,,,,,109-second-pass-2.0.rst
116,2026-12-24,daf746c (SRAM moves in rounds),aspp,GDS; top setup at the flow's end +11.0 ps with the limits pass before the functional repair,11.0,0,8.1,,,46977,,109-second-pass-2.0.rst
117,2026-12-24,5ba6c30,both,GDS; sign-off slack passes; top electrical fails on 49 test-enable pins (hold buffers on the scan_en net),56.6,0,8.7,,,46463,,109-second-pass-2.0.rst
118,2026-12-24,sink clustering of 50 um (branch build; taken back),both,GDS; top tree-stage mean 483.3 ps against 474.3 at the same placement and 1298 more cells,52.8,0,9.1,,,47761,,109-second-pass-2.0.rst
119,2026-12-24,5be1ef2 (shift passes with scan_en raised),both,GDS; sign-off slack and electrical pass at both levels (top setup +45.3 ps hold +0.2 ps); top clocks fail on port skew 47.3 ps against 45.45; margins: partition covered; top placement 140.8 against 85.9 reached,45.3,0,0.2,,,46910,,109-second-pass-2.0.rst
120,2026-12-24,every late clock gate moved (not kept),aspp,tree stage stopped on an SRAM; 20 gates moved and the mean 11 ps later,,,,,,,,109-second-pass-2.0.rst
121,2026-12-24,late tap word gates moved bare (not kept),aspp,tree stage: mean 13 ps later,29.0,0,7.2,,,47141,,109-second-pass-2.0.rst
122,2026-12-24,late tap word gates behind a buffer of their own,aspp,GDS; branch 3's tap words 54.7 to 3.2 ps after the mean at the tree stage,26.6,0,4.7,,,46116,,109-second-pass-2.0.rst
124,2026-12-24,partition power recovery on extracted wires (branch build; not kept),aspp_branch,GDS; the repair took its recovery back (slack 3.8 ps area -1.1%),28.9,0,8.1,,,33469,,109-second-pass-2.0.rst
125,2026-12-24,spare flops' clock pins tied (branch build on 6afba84),both,GDS; sign-off clocks constrained slack electrical structure pass (partition +44.4/+8.0 ps; top +28.0/+6.0 ps); partition power 36.209 mW,44.4,0,8.0,,,,,109-second-pass-2.0.rst
126,2026-12-24,revision field from tie cells (branch build),aspp,GDS; structure placement equiv rtl pass; bench 15 of 15 at 144 cycles,,,,,,47373,,109-second-pass-2.0.rst
127,2026-12-25,91c6129 without the slew ECO and late port moves (scan_en free again; spare flops tied; revision field),both,GDS; partition sign-off slack clocks electrical power pass (setup +44.4 ps hold +8.0 ps 36.209 mW); top slack passes (setup +34.1 ps hold +6.1 ps) and fails electrical (7 pins: word gate enables of the crossbar's east half up to 0.614 ns) and port skew (50.4 ps),34.1,0,6.1,,,47699,,109-second-pass-2.0.rst
128,2026-12-25,91c6129 (slew ECO; late port registers judged on the mean arrival),aspp,GDS; sign-off slack and electrical pass (setup +18.8 ps hold +9.2 ps); port skew fails (51.9 ps on u_packer.result_queue[0] whose late arrival the tree stage had not judged),18.8,0,9.2,,,47456,,109-second-pass-2.0.rst
129,2026-12-25,cf39430 (late port registers judged on their late arrival),aspp,GDS; 16 late groups moved; sign-off slack and electrical pass (setup +22.4 ps hold +7.5 ps); port skew fails on an early register (u_wgt_dist.branch_data[194] 52.7 ps before the mean),22.4,0,7.5,,,47572,,109-second-pass-2.0.rst
130,2026-12-25,35b693f (early port registers judged on their early arrival),aspp,GDS; 16 late groups moved and 58 early groups buffered; sign-off clocks electrical and slack pass (setup +38.9 ps hold +6.9 ps); 48176 placed cells besides taps,38.9,0,6.9,,,48176,,109-second-pass-2.0.rst
131,2026-12-25,35b693f (2.0 second-pass candidate),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks; setup +44.4 ps hold +8.0 ps 33593 cells 36.209 mW IR 0.43%); SIGNOFF OPEN aspp (28 checks passed; power 246.93 mW against 246.2 open; placed cells 48176 against 48176; setup +38.9 ps hold +6.9 ps port skew 40.2 ps IR 1.37%); own checks: flat timing passes (setup +38.9 hold +6.9 and +8.7 in shift); RC correlation 52.6% and 53.4%; top setup margins open; block mean clock arrival 452.0 ps at the slow corner,38.9,0,6.9,,0,48176,6913.3,109-second-pass-2.0.rst
132,2026-12-25,abd1c08 with the partition's margins at each stage's loss and a 6 ps guard (52/10/10 ps),aspp_branch,GDS; sign-off slack clocks electrical power pass (setup +33.3 ps hold +5.7 ps 35.972 mW); the tree-stage repair found one endpoint short and resized 5247 cells,33.3,0,5.7,,,32666,4634.8,132-third-pass-2.0.rst
133,2026-12-25,run 132 and the floorplan drops the synthesis buffers in place of the wire-load repair,aspp_branch,GDS; placement repair starts at -66.2 ps (run 131: -98.7); 201 tree buffers (268); sign-off slack clocks electrical power pass (setup +30.9 ps hold +5.7 ps 35.743 mW),30.9,0,5.7,,,31884,4534.3,132-third-pass-2.0.rst
134,2026-12-25,run 133 and the repairs after placement mend failing paths alone,aspp_branch,GDS; 14 and 52 cells resized after the tree and global routing (2066 and 1571); sign-off slack clocks electrical power pass (setup +29.7 ps hold +5.5 ps 35.479 mW); margins 55.3 26.5 15.0 reached against 36.5 18.4 0.5 lost,29.7,0,5.5,,,31127,4442.9,132-third-pass-2.0.rst
135,2026-12-25,abd1c08 with the crossbar's east half and branch 3's tap words in a region at the band's south-east corner,aspp,tree stage; root at (161.6 208.4) um; 77 sinks beyond 250 um (other registers took the column); 729 tree buffers depth 10; not kept,29.7,0,4.6,,,48902,7047.2,132-third-pass-2.0.rst
136,2026-12-25,abd1c08 with every top register and clock gate in one region (band and column north of 160 um),aspp,global placement failed: GPL-0301 (a region is closed to all other cells); not kept,,,,,,,,132-third-pass-2.0.rst
137,2026-12-25,abd1c08 with the column south of 160 um a soft placement blockage,aspp,tree stage; no sink beyond 250 um; root at (149.5 208.7) um; 580 tree buffers; top mean 425.2 ps at the slow corner (run 131: 425.6); tree builder alone 247.1 ps without the partition pins and 398.6 ps with them; setup -57.3 ps; not kept,-57.3,-607.7,4.7,,,47078,,132-third-pass-2.0.rst
138,2026-12-25,abd1c08 with the partition pins on a feed from the clock port and the top's tree delayed at its root,aspp,tree stage; pins at 142 and 220 ps; top mean 518.5 ps with SRAM buffers on the root's delay chain; without them seven SRAMs short of half their lead (stage stopped); not kept,,,,,,,,132-third-pass-2.0.rst
139,2026-12-25,9ca52fd (run 134's partition under run 131's top flow) and five tree-hook variants,aspp,GDS; top sign-off slack and electrical pass (setup +33.2 ps hold +9.5 ps) and clocks fail: port skew 64.8 ps on the first flop of chain 45 down the east column (5 registers over 45.45); top's own power 101.88 mW; mean arrival 419.1 ps at the slow corner; the variants failed port skew at 56.6 to 91.8 ps and were taken back,33.2,0,9.5,,,,,132-third-pass-2.0.rst
140,2026-12-25,3c79b33 (run 134 partition and run 131 top flow; port skew listed open),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks; setup +29.7 ps hold +5.5 ps 31179 cells 35.479 mW); SIGNOFF OPEN aspp (28 checks passed; open: clocks (port skew 64.8 ps on the first flop of chain 45); power 243.80 mW; 47198 placed cells),33.2,0,9.5,,0,47198,,132-third-pass-2.0.rst
141,2026-12-25,abd1c08 with the tree builder reading a copy of the partition views whose latest arrival is their mean register,aspp,tree stage; one delay buffer a partition pin (three or four); top mean 427.1 ps at the slow corner (run 131: 425.6); 709 tree buffers (622); not kept,31.3,0,5.0,,,46977,,132-third-pass-2.0.rst
142,2026-12-25,9ca52fd with the clock ECO after routing (registers moved bare),aspp,GDS; 10 moves; top sign-off port skew passes and clock slew fails (117.9 ps at the crossbar word register of chain 45 joined bare to its gate output 150 um away),,,,,,,,132-third-pass-2.0.rst
143,2026-12-25,9ca52fd with the clock ECO and a BUFx4f beside far registers,aspp,GDS; 16 moves; top sign-off slack clocks electrical pass (setup +33.3 ps hold +6.6 ps port skew 32.7 ps clock slew 41.9 ps),33.3,0,6.6,,,,,132-third-pass-2.0.rst
144,2026-12-25,387f67d (release 2.0),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks; setup +29.7 ps hold +5.5 ps 31179 cells 35.479 mW IR 0.40%); SIGNOFF PASS aspp (29 checks; power 243.84 mW; 47260 placed cells; setup +33.3 ps hold +6.6 ps port skew 32.7 ps IR 1.37%); own checks: flat timing passes (setup +29.7 hold +7.5 and +9.2 in shift); RC correlation 52.5% and 54.0%; top setup margins open; block mean clock arrival 429.8 ps at the slow corner,33.3,0,6.6,,0,47260,6863.1,132-third-pass-2.0.rst
145,2026-12-25,2da5dad (partition margin after the tree and global routing 25 ps),aspp_branch,GDS; sign-off slack clocks electrical pass (setup +22.7 ps hold +7.0 ps); margins 52 25 25 ps with 55.3 18.6 12.5 reached against 43.5 15.7 5.6 lost; capture mode from scan_en to 4001 flops and 78 clock gates,22.7,0,7.0,,,31177,4446.3,145-release-2.1.rst
146,2026-12-25,42442fd (mended tap fetch and flush; run 145 partition),aspp,GDS; sign-off slack clocks electrical size pass (setup +28.8 ps hold +7.6 ps port skew 43.1 ps); capture mode slack passes,28.8,0,7.6,,,48143,6923.4,145-release-2.1.rst
147,2026-12-25,af2b7b4,both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch; SIGNOFF FAIL aspp on the design check alone (bench/runs: 14 runs at most 12); the new tests moved into the modes and flush runs,28.8,0,7.6,,0,48143,6923.4,145-release-2.1.rst
148,2026-12-25,e0c8a2f (release 2.1),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (26 checks; setup +22.7 ps hold +7.0 ps 31177 cells 35.485 mW IR 0.38%); SIGNOFF PASS aspp (28 checks; power 244.09 mW; 48143 placed cells; setup +28.8 ps hold +7.6 ps port skew 43.1 ps IR 1.36%); capture mode timed at both levels; own checks: flat timing passes in every mode (setup +22.7 hold +5.3 and +3.7 in shift and +5.3 in capture); RC correlation 53.3% and 54.0%; top setup margins open; view check open (csr_rready 52.0 ps pessimistic); block mean clock arrival 476.9 ps at the slow corner,28.8,0,7.6,,0,48143,6923.4,145-release-2.1.rst
149,2026-12-25,dee02fe with the tree's root named BUFx24,aspp,GDS from run 148's placement (flow's figures); top registers' mean at the tree stage 442.2 ps against 519.2; global route -41.6 ps,11.3,0,6.3,,,47308,,149-release-2.2.rst
150,2026-12-25,as 149 with the trunk named BUFx16f and BUFx24,aspp,GDS; sign-off setup +12.2 ps hold +9.1 ps; clocks fail on a clock slew of 97.9 ps at the typical corner (u_packer.hold_data[11]); tree-stage mean 423.9 ps; global route -12.2 ps,12.2,0,9.1,,,47022,,149-release-2.2.rst
151,2026-12-25,as 150 with SLVT root and trunk,aspp,GDS (flow's figures); tree-stage mean 424.8 ps; global route -101.4 ps; not kept,0.3,0,2.7,,,47674,,149-release-2.2.rst
152,2026-12-25,as 150 with estimates on global routes from the extraction rules at both levels,both,GDS; sign-off setup +25.7 and +16.5 ps hold +6.4 and +9.1 ps; block mean arrival 399.0 ps; partition's loss after the tree 20.8 ps over its reached 18.6 ps; top global route -62.2 ps with 20.8 ps lost; view check with the new credit passes at both levels; not kept,16.5,0,9.1,,,47326,,149-release-2.2.rst
153,2026-12-25,as 152 with the top repairing after global routing on failing paths,aspp,GDS (flow's figures); 6612 cells added at global routing; not kept,-32.4,-66.0,6.7,,,53731,,149-release-2.2.rst
154,2026-12-25,as 150 with the top's margin after the tree 112 ps,aspp,GDS; sign-off setup +22.6 ps hold +5.8 ps; clocks fail on the clock slew of run 150; losses 120.0 111.6 87.0 ps,22.6,0,5.8,,,47189,,149-release-2.2.rst
155,2026-12-25,dee02fe with the tree's root named BUFx16f,aspp,GDS (flow's figures); tree-stage mean 459.1 ps; global route -77.0 ps; not kept,-19.5,-132.2,-0.8,,,48463,,149-release-2.2.rst
156,2026-12-25,as 149 (same layout),aspp,sign-off timing: setup +20.7 ps hold +4.6 ps; clocks fail on port skew 156.1 ps (a crossbar word register) and the clock slew of run 150,20.7,0,4.6,,,47308,,149-release-2.2.rst
157,2026-12-25,as 150 with the clock ECO's buffer for registers joined to a clock gate's output,aspp,GDS; sign-off setup +12.2 ps hold +7.0 ps; clocks pass; block mean arrival 396.7 288.4 226.4 ps; losses 129.7 105.1 68.0 ps; global route -12.2 ps,12.2,0,7.0,,,47042,,149-release-2.2.rst
158,2026-12-25,as 157 with the top's margin after the tree 112 ps,aspp,GDS; sign-off setup +22.6 ps hold +5.8 ps; clocks pass; block mean arrival 392.2 284.8 223.4 ps; losses 120.1 111.4 86.9 ps; global route -16.9 ps,22.6,0,5.8,,,47193,,149-release-2.2.rst
159,2026-12-26,ca060e9 (release 2.2),both,make signoff from a clean clone with --record: SIGNOFF PASS aspp_branch (27 checks; setup +22.7 ps hold +7.0 ps 31177 cells 35.485 mW IR 0.38%); SIGNOFF PASS aspp (29 checks; power 244.22 mW; 47283 placed cells; setup +22.6 ps hold +5.8 ps port skew 31.0 ps IR 1.31%); own checks: flat timing passes in every mode (setup +22.6 hold +5.8 and +9.7 in shift and +5.8 in capture); view check and model arcs pass at both levels (csr_rready -15.5 ps); RC correlation 53.3% and 53.9%; top setup margins open (global route 86.9 ps lost); block mean clock arrival 392.2 ps at the slow corner,22.6,0,5.8,,0,47283,6902.8,149-release-2.2.rst
160,2026-12-26,as 159 with the partitions' clock pins off the tree and hung on the nearest early tree net,aspp,clock tree: top registers 340.4 ps before the pins were hung; pins at 171.5 to 271.5 ps against 127.2 wanted; two SRAMs late; stopped,,,,,,,,160-slvt-trees.rst
161,2026-12-26,as 160 with a buffer chain from the root buffer to each partition pin every 60 um,aspp,clock tree: top registers 354.5 ps; pins at 160.6 to 237.3 ps; five SRAMs late; stopped,,,,,,,,160-slvt-trees.rst
162,2026-12-26,as 159 with named RVT root and trunk and cluster cells in the partition's tree,aspp_branch,views: registers 207.9 ps behind the clock pin at the slow corner (159: 213.2),,,,,,,,160-slvt-trees.rst
163,2026-12-26,as 162 in SLVT and the top's tree in SLVT on release 2.2's placement,both,partition: registers 150.0 ps behind the pin; sign-off timing setup +31.8 ps hold +7.0 ps; 783 hold buffers; top: tree stage 295.0 ps; sign-off timing setup +15.5 ps hold +8.6 ps,15.5,0,8.6,,,,,160-slvt-trees.rst
164,2026-12-26,as 163 with an overshooting partition padding buffer taken out (ccbd523),aspp,sign-off timing and clocks pass: setup +21.5 ps hold +8.4 ps; block mean arrival 292.2 227.8 194.3 ps; losses 121.2 121.0 90.5 ps; reached 79.3 61.5 -22.5 ps,21.5,0,8.4,,,46532,,160-slvt-trees.rst
165,2026-12-26,as 164 with the top's margin after the tree 127 ps,aspp,sign-off timing: setup +17.2 ps hold +8.5 ps; losses 106.5 121.2 69.5 ps; reached 79.3 49.3 -27.6 ps,17.2,0,8.5,,,46267,,160-slvt-trees.rst
166,2026-12-26,ccbd523 (clean clone),both,make signoff: SIGNOFF PASS aspp_branch (27 checks); top placed anew; flow setup -95.2 ps after routing once the clock ECO had moved three crossbar registers; stopped in the top's sign-off,-95.2,-200.9,10.1,,,45895,,160-slvt-trees.rst
167,2026-12-26,as 166 with release 2.2's RVT tree cells at the top,aspp,clock tree: top registers 404.7 ps; pool SRAM less than half its lead early; stopped,,,,,,,,160-slvt-trees.rst
168,2026-12-26,as 166 with the clock ECO at 40 ps (6c20abb),aspp,sign-off timing and clocks pass: setup +33.4 ps hold +8.3 ps; losses 94.3 53.5 80.5 ps; reached 76.3 35.8 -30.3 ps,33.4,0,8.3,,,45778,,160-slvt-trees.rst
169,2026-12-26,6c20abb (clean clone),both,make signoff: SIGNOFF PASS aspp_branch (27 checks; setup +31.8 ps hold +7.0 ps; 35.855 mW); SIGNOFF FAIL aspp (27 checks passed; setup +33.4 ps hold +8.3 ps; ir 1.6536% on VDD at an SLVT BUFx24 clock leaf in a channel between tile banks; power 246.38 mW against the goal of 246.2),33.4,0,8.3,,,45778,,160-slvt-trees.rst
170,2026-12-26,as 168 with the channels between tile banks blocked while the tree is built (not committed),aspp,sign-off timing: setup -13.6 ps (u_pool.means_valid to u_packer.res_tdata[56]); stopped,-13.6,,,,,46394,,160-slvt-trees.rst
