# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp after placement](runs/pictures/aspp_placed.png)

*`aspp` after placement, 325.9 x 271.6 um, run 099 (release 2.0 candidate, commit deafe4f): the
four partitions in a 2x2 block with 11.88 um channels, eight tile banks at the band's west end,
eight in the east column above the keep-out, and the pool SRAM at the band's east end, the places
of release 1.1.*

## Released view

Release 1.1 (commit 4150e54, run 078) stays the chip's view of the block. Release 2.0 is not
released: run 099 (commit deafe4f) gave SIGNOFF FAIL at the top on two goals (placed cells and
power) with pins moved from release 1.1's places, and run 105 (commit e2f074f), which keeps every
pin where release 1.1 has it, gave SIGNOFF FAIL at the top on the clocks check's port skew with the
same two goals open, and fails the project's flat timing in hold (Release 2.0). The block is not
signed off by the specification's definition in either release.

## Targets and results

Figures of release 2.0 in this table are from run 099 and those of release 1.1 from run 078, each a
`make signoff` from a clean clone with `--record`; run 105's figures, with release 1.1's pins, are
under Release 2.0 and in `runs/runs.csv`. Run numbers refer to `runs/runs.csv`. `runs/signoff-2.0.txt`
holds excerpts of run 099's reports, and `runs/080-floorplan-2.0.rst` compares the two releases.

| target | specification | `aspp_branch` 2.0 (1.1) | `aspp` 2.0 (1.1) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks (PASS) | FAIL on goals: placed cells and power (PASS) |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +40.8 ps (+27.0) | +37.8 ps (+13.7) |
| hold, extracted, every corner and mode | slack >= 0 | +8.8 ps (+6.1) | +9.5 ps (+7.0) |
| flat timing across the levels, both modes | slack >= 0 | | setup +8.9 ps, hold +5.4 ps, +3.9 ps in shift (+9.5, +6.9, +3.7) |
| placed cells besides taps and spare cells | at most 40,000 at the top | 32,684 (32,704) | 46,864 (53,128): open |
| power on the bench's workload | not above 1.1's 246.2 mW | 36.2 mW (35.9) | 246.8 mW (246.2): open |
| throughput, bench `channel_cycles` | at most 144 | 144 | 144 |
| static IR drop | 0.5% partition, 1.5% top | 0.39% (0.34%) | 1.39% VDD, 1.17% VSS (1.37%, 1.16%) |
| DRC, LVS, routing | no class beyond a stock block's | 0, clean, 0 | 0, clean, 0 |
| SLVT share of cells | at most 32% | 21.5% (21.9%) | 7.4% (6.1%) |
| hold buffers | at most 10% of cell area | 1.8% (2.9%) | 3.3% (7.0%) |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 25, 25 ps against 33.3, 2.5, 4.2 ps | placement 150 against 139.1 ps and route 80 against 48.2 ps covered; tree 80 against 85.7 ps open (1.1: 143.0 and 108.5 ps open) |
| pins, outlines and keep-out window of release 1.1 | unchanged | 377 of 407 pins moved: open | 97 of 879 pins moved: open; outline and window unchanged |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | the check stops (476 drivers unannotated): open (53.1%) | not reached (53.5%) |
| hand-off views against flat timing | own tolerance, +10/-50 ps | hold at slow and typical up to 15.3 ps optimistic: open | setup and hold at slow and typical, up to 14.8 ps optimistic: open |
| spare cells | about 1%, tied, unloaded, out of the chains | 336, checked | 400, checked |
| scan chains, shift simulation | at most 500 flops, within 10% | 10 of 400 and 401 | 16 of 470 and 471; all 56 shift |
| mutants, coverage | 90% coverage | 90% and 95% of mutants, 100% and 100% | 93.3% and 95%, 99.8% and 99.4% |
| channels between partitions | at most 12 um | | 11.88 um both ways |

The SRAMs have typical timing views only, and their power for IR analysis is the specification's
estimate, so every figure that involves them is an estimate. The top's IR drop assumes the chip's
supply bumps at 43.2 um. At twice that pitch it read 4.48% on VDD and 3.70% on VSS (run 067, on an
earlier layout), a weakness against a coarser bump plan.

## Release 2.0

Release 2.0 is a base-layer spin that keeps release 1.1's function, ports and outline. What it
changes:

- The sources hold release 1.1's function: the symmetric INT8 bound is in `rtl/`, `model/`, `tb/`
  and `tests/cases/`, and the bench is the locked copy of 1.1's patched bench. That bench reads its
  cases from `build/eco/src/tests/cases`, where 1.1's ECO wrote them, so make copies the cases
  there before every sign-off run of the bench (`make bench-cases`).
- Each tile bank's write data are registered at the bank's pins with its word (Specification, Tile
  banks). The bank writes on the same edge as before, and the bench passes unchanged at 144 cycles.
- Spare cells at both levels, 42 groups in the partition and 50 at the top, listed with their
  places in `doc/spare_cells.rst` (generated from run 099's layouts by `make spare-table`), and a
  check that fails on a loaded output or an untied input (`make spare-check`).
- Scan chains take one clock net's registers after another. The top's shift-mode hold buffers fell
  from 2,539 to 228.
- The port budgets are read again on the present clock tree before each later repair, and the top
  no longer repairs timing on global-route estimates, which took the top from 53,128 to 46,864
  placed cells besides spares. Placement keeps 150 ps of setup in hand.
- A table of release 1.1's pins, outlines and window (`doc/views_release_1.1.tsv`, written by
  `scripts/view_table.py`) against which `make views-against-1.1` checks the hand-off LEFs.

The top floorplan was planned anew in the specification and reviewed (`doc/design_review.rst`,
Release 2.0 top floorplan), and three floorplans were tried against release 1.1's bank places:
wider column channels, fewer banks in the column, and the banks' pin registers moved to their pins.
Each did worse at global routing (`runs/080-floorplan-2.0.rst`), so 2.0 keeps 1.1's places.

Where run 099 falls short of release 1.1: the pin placer moved 97 of the top's pins and 377 of the
partition's; the top's power is 0.63 mW higher; the top's placed cells miss the new 40,000 goal;
and the view check and the RC check fail where 1.1's failed. On run 099's build (run 102), `signoff
run --release` gave SIGNOFF PASS for the partition (28 checks) and SIGNOFF FAIL for the top on its
goals, and the DRC check passed on four further `--seed` draws at each level.

Commit ed56421 places every pin from release 1.1's table, and commit f192643 buffers the top's
`scan_mode` net, which the placement estimate had left without wire once its pin stood in 1.1's
place (610 ps of slew at sign-off, run 100). Run 105 built and judged commit e2f074f from a clean
clone with `--record`:

| | `aspp_branch` | `aspp` |
|---|---|---|
| verdict | SIGNOFF PASS, 27 checks | SIGNOFF FAIL: clocks (port skew 49.7 ps against 45.45 ps on 29 of 1,211 port registers); goals open |
| setup, hold | +42.7 ps, +5.0 ps | +17.9 ps, +5.6 ps |
| flat timing (own check) | | setup -1.7 ps, hold -23.9 ps (functional) and -21.3 ps (shift): fails |
| placed cells, power | 33,736, 36.337 mW | 48,357 against 40,400, 247.57 mW against 246.2 |
| setup margins lost | 31.2, -0.5, -0.8 ps against 50, 25, 25 | 156.6, 95.8, 71.3 ps against 150, 80, 80 |
| RC correlation (own check) | 54.0% within 10% (90% needed) | 53.3% |

Run 105's hand-off views, their check and the check against release 1.1's views were run again on
its build after the disk filled during the run: the check against release 1.1's views passes (1,286 pins, both
outlines and the window as delivered), and the view check passes at the partition at every corner
and at the top at the typical and fast corners, and fails at the top's slow corner (hold on 70 ports
between 54.6 ps pessimistic and 12.3 ps optimistic, setup on 4 `scan_in` ports up to 11.2 ps
optimistic). `signoff run --release` and the further
DRC draws were not run on run 105's build. `runs/080-floorplan-2.0.rst` gives the runs in full.

## Release 1.1

Release 1.1 gives the results and the pooled means the symmetric INT8 range of -127 to 127 as a
functional ECO on release 1.0's routed databases. It is built and judged from its release commit:

```
git checkout 4150e54    # release-1.1
make signoff NUM_CORES=8 SIGNOFF_RUN_ARGS=--record
```

Run 078 did this from a clean clone: both ECO configurations gave SIGNOFF PASS, and on its build
`signoff run signoff/NAME_eco.toml --release` gave SIGNOFF PASS at both levels (run 079). Three own
checks failed (RC correlation, the top's setup margins, the view check in hold at the slow corner).
`runs/075-eco-1.1.rst` records the ECO.

## Release 1.0

Release 1.0 is commit b82dd80, built and judged by run 073 (`git checkout b82dd80` and `make
signoff NUM_CORES=8 SIGNOFF_RUN_ARGS=--record`), with `--release` giving SIGNOFF PASS at both
levels on that build (run 074). It has the same three own checks open.

## Status

Closed: the RTL of both levels at full size, the outline 325.944 x 271.62 um fixed at RTL freeze,
the specification, interface manual and design reviews, the reference model and testbench,
coverage and mutants at both levels, releases 1.0 and 1.1 signed off by the sign-off command, and
in release 2.0's runs 099 and 105 SIGNOFF PASS of the partition. Run 105 (commit e2f074f) keeps
release 1.1's pins and buffers the top's `scan_mode` net; its own checks pass for the scan shift of
all 56 chains, the reset outputs, the floorplan and scan targets, the partition's setup margins,
the cell accounting and the spare-cell check, and the RC correlation now runs on both levels.

Open, each in `signoff/pending` with its figures: the top's port skew and flat timing on run 105,
the top's placed-cell and power goals, the top's setup margins, the RC correlation and the view
check at the top's slow corner. The check against release 1.1's views passes on run 105. CI (`.ci/run`) passed on deafe4f in 12.7 minutes and on cef7a92 in 11.2 minutes.

## Tools

- The `signoff` command, which is the project's sign-off and is required for it.
- The team's synthesis, layout, simulation and equivalence tools, described with their versions and roles in `tools/README.rst`. Only `tools/` names them.
- OpenROAD-flow-scripts, found through `$FLOW_HOME`, and the ASAP7 platform, found through `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`.
- Verilator for the fast bench build, OpenROAD for the pictures, OpenSTA for flat timing and the view check, and make, Tcl and Python 3.

## Building

```
make                 # synthesis, floorplan and placement of both levels (target place)
make ci              # the test command, as CI runs it with NUM_CORES=4
make signoff         # both levels to GDS, sign-off of each, the project's own checks and the
                     # hand-off views (SIGNOFF_RUN_ARGS=--record writes the figures to
                     # runs/signoff.csv)
make handoff         # the chip team's views in build/handoff/, after make signoff
```

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, takes the partition through global placement, proves its netlist equal to the RTL, synthesizes the top, runs the early sign-off checks at both levels, and runs the floorplan, utilization and test-case checks. `make signoff` builds both levels to GDS, runs the sign-off command on each and then every one of the project's own checks on the routed layouts, and fails if any fails. The other targets are:

| target | does |
|---|---|
| `kit` | writes the kit set-up into `build/kit/kit.mk` |
| `synth`, `floorplan`, `place` | a stage at both levels, or `LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-global-place`, `LEVEL-place` for one |
| `aspp_branch-cts`, `aspp_branch-route`, `aspp_branch-final`, `aspp_branch-views` (or `abstract`) | the partition's clock tree, routing, GDS and routed LEF and Liberty views |
| `aspp-cts`, `aspp-grt`, `aspp-route`, `aspp-final` | the top's clock tree, global routing, routing and GDS |
| `bench-cases` | copies `tests/cases/` to where the locked bench reads them, before every sign-off run of the bench |
| `spare-check`, `spare-table` | the spare-cell check of both final layouts, and `doc/spare_cells.rst` from them |
| `views-against-1.1`, `release-views-table` | the hand-off LEFs against release 1.1's table, and that table from 1.1's views (`RELEASE_VIEWS_1_1=DIR`) |
| `pictures` | `build/LEVEL/layout.png` |
| `signoff-sources`, `early`, `floorplan-check`, `floorplan-check-top`, `utilization`, `check-cases` | sign-off runs and the project's own checks |
| `flat-timing`, `setup-margins-top`, `rc-correlation-top`, `cell-accounting-top` and their partition forms (`-branch`) where there are any | the project's own checks on the routed layouts, which `make signoff` runs |
| `handoff`, `handoff-check` | the hand-off views of both levels (`doc/integration.rst`, Views) and their check against flat timing and a fresh database, which `make signoff` runs last |
| `cell-lists` | writes `doc/cell_lists.rst` from the final netlists (`CELL_LISTS_RUN` names their run) |
| `rc-table` | fits `flow/kit/layer_rc.tcl` to both levels' routed databases and extraction |
| `ir-sensitivity` | the top's IR check with the supply bumps at `IR_PITCH` (86.4 um), a sensitivity outside sign-off |

`make -f tools/sim.mk bench-verilator` runs the testbench. Build outputs go to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | RTL of both levels, one module a file |
| `tb/`, `model/`, `tests/cases/`, `sim/` | testbench, reference model, generated cases and check inputs, SRAM and clock gate models |
| `constraints/` | functional and shift constraints of each level |
| `flow/` | kit set-up, each level's flow settings and the hook scripts |
| `scripts/` | the project's own checks, the hand-off writers and their make includes |
| `signoff/` | sign-off configurations of both levels, their shared settings, locked limits and the open items |
| `tools/` | the team's tools, their make include and notes |
| `doc/` | specification, interface manual, implementation, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
| `design.json`, `designs/` | design descriptions for sign-off |
