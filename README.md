# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp after placement](runs/pictures/aspp_placed.png)

*`aspp` after placement, 325.9 x 271.6 um, run 107 (release 2.0 candidate, commit 724796e): the
four partitions in a 2x2 block with 11.88 um channels, eight tile banks at the band's west end,
eight in the east column above the keep-out, the pool SRAM at the band's east end, and every pin
in release 1.1's place.*

## Released view

Release 1.1 (commit 4150e54, run 078) stays the chip's view of the block. Release 2.0 is not
released. Its best commit, 724796e, keeps every pin where release 1.1 has it. Its release run (run
107) gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, whose placed-cell and power
goals are missed and listed as open, and `signoff run --release` gave SIGNOFF PASS for the
partition and SIGNOFF FAIL for the top on its goals alone (run 108). It does not match release 1.1 on every target
(Release 2.0). The block is not signed off by the specification's definition in this release.

## Targets and results

Figures of release 2.0 in this table are from run 107 (commit 724796e) and those of release 1.1
from run 078, each a `make signoff` from a clean clone with `--record`. Run numbers refer to
`runs/runs.csv`. `runs/signoff-2.0.txt` holds excerpts of the reports of runs 099, 105, 107 and
108, and `runs/080-floorplan-2.0.rst` compares the releases.

| target | specification | `aspp_branch` 2.0 (1.1) | `aspp` 2.0 (1.1) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks (PASS) | OPEN: goals for placed cells and power missed (PASS) |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +42.7 ps (+27.0) | +40.7 ps (+13.7) |
| hold, extracted, every corner and mode | slack >= 0 | +5.0 ps (+6.1) | +8.9 ps (+7.0) |
| flat timing across the levels, both modes | slack >= 0 | | setup +35.8 ps, hold +7.5 ps, +9.1 ps in shift (+9.5, +6.9, +3.7) |
| placed cells besides taps and spare cells | at most 40,000 at the top | 33,400 (32,704) | 48,124 (53,128): open |
| power on the bench's workload | not above 1.1's 246.2 mW | 36.3 mW (35.9) | 247.8 mW (246.2): open |
| throughput, bench `channel_cycles` | at most 144 | 144 | 144 |
| static IR drop | 0.5% partition, 1.5% top | 0.49% (0.34%) | 1.33% VDD, 1.18% VSS (1.37%, 1.16%) |
| DRC, LVS, routing | no class beyond a stock block's | 0, clean, 0 | 0, clean, 0 |
| SLVT share of cells | at most 32% | 21.2% (21.9%) | 7.4% (6.1%) |
| hold buffers | at most 10% of cell area | 2.2% (2.9%) | 5.2% (7.0%) |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 25, 25 ps against 31.2, -0.5, -0.8 ps | tree 80 against 40.9 ps and route 80 against 26.8 ps covered; placement 150 against 154.0 ps open (1.1: 143.0 and 108.5 ps open) |
| pins, outlines and keep-out window of release 1.1 | unchanged | unchanged, 407 pins | unchanged, 879 pins |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | 54.0%: open (53.1%) | 52.6%: open (53.5%) |
| hand-off views against flat timing | own tolerance, +10/-50 ps | within it at every corner | slow corner: hold on 13 `scan_out` ports up to 12.7 ps optimistic and on 54 `csr_` ports up to 53.9 ps pessimistic, setup on 6 `scan_in` ports up to 11.9 ps optimistic: open |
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
  and `tests/cases/`, and the bench is the locked copy of 1.1's patched bench. It reads each case
  from `tests/cases/NAME/`, as release 1.0's did. The first 2.0 runs (to run 108) had a bench that
  read them from release 1.1's ECO folder, and `make bench-cases` copied them there; that target
  is gone.
- Each tile bank's write data are registered at the bank's pins with its word (Specification, Tile
  banks). The bank writes on the same edge as before, and the bench passes unchanged at 144 cycles.
- Spare cells at both levels, 42 groups in the partition and 50 at the top, listed with their
  places in `doc/spare_cells.rst` (generated from the final layouts by `make spare-table`), and a
  check that fails on a loaded output, an untied input or a spare flop on the running clock (`make
  spare-check`). The spare flops' clock pins are tied, so they are off the clock tree.
- Scan chains take one clock net's registers after another. The top's shift-mode hold buffers fell
  from 2,539 to 228.
- The port budgets are read again on the present clock tree before each later repair, and the top
  no longer repairs timing on global-route estimates, which took the top from 53,128 to 46,864
  placed cells besides spares (run 099; 48,124 in run 107). Placement keeps 150 ps of setup in hand.
- Every pin stays in release 1.1's place, and the partitions' clock pins are delayed until their
  registers meet the top's mean clock arrival.
- A table of release 1.1's pins, outlines and window (`doc/views_release_1.1.tsv`, written by
  `scripts/view_table.py`) against which `make views-against-1.1` checks the hand-off LEFs.

The top floorplan was planned anew in the specification and reviewed (`doc/design_review.rst`,
Release 2.0 top floorplan), and three floorplans were tried against release 1.1's bank places:
wider column channels, fewer banks in the column, and the banks' pin registers moved to their pins.
Each did worse at global routing (`runs/080-floorplan-2.0.rst`), so 2.0 keeps 1.1's places.

Commit ed56421 places every pin from release 1.1's table, and commit f192643 buffers the top's
`scan_mode` net, which the placement estimate had left without wire once its pin stood in 1.1's
place (610 ps of slew at sign-off, run 100). On that build (run 105) the partitions' registers came
61 ps before the top's at the slow corner, because the tree balanced each partition pin against the
latest register of its view, so flat timing counted the port budgets from a register 42 ps early
and failed in hold, and port registers on clock gates without a buffer came 49.7 ps early against
sign-off's 45.45 ps. Commit 724796e has the partition's views record the mean clock arrival of its
registers, delays each partition pin to meet the top's mean, and buffers the register groups more
than 35 ps early (`runs/080-floorplan-2.0.rst`, Clock balance of the partitions).

Run 107 built and judged commit 724796e from a clean clone with `--record`, and run 108 ran
`signoff run signoff/NAME.toml --release` at each level and the DRC check on four further `--seed`
draws at each level on its build:

| | `aspp_branch` | `aspp` |
|---|---|---|
| verdict, run 107 | SIGNOFF PASS, 27 checks | SIGNOFF OPEN: 28 checks passed, goals open |
| verdict with `--release`, run 108 | SIGNOFF PASS, 28 checks | SIGNOFF FAIL: 29 checks passed, goals failed |
| DRC on four further draws, run 108 | pass at all four; 87 of 150 windows with the default draw | pass at all four; at least 355 of 924 windows |
| setup, hold | +42.7 ps, +5.0 ps | +40.7 ps, +8.9 ps |
| flat timing (own check) | | setup +35.8 ps, hold +7.5 ps and +9.1 ps in shift |
| placed cells, power | 33,736, 36.337 mW | 48,524 against 40,400, 247.77 mW against 246.2 |
| setup margins lost | 31.2, -0.5, -0.8 ps against 50, 25, 25 | 154.0, 40.9, 26.8 ps against 150, 80, 80 |
| RC correlation (own check) | 54.0% within 10% (90% needed) | 52.6% |
| views against release 1.1 (own check) | 407 pins, outline | 879 pins, outline, window: pass |
| view check (own check) | passes at every corner | fails at the slow corner |

Where 2.0 falls short of release 1.1: the top's placed cells miss the new 40,000 goal by 8,124, its
power is 1.57 mW higher (the partition's clock tree with the spare flops among its leaves and its
new synthesis, and the top's added clock buffers), and the partition's hold slack is 1.1 ps lower.
The RC check and the view check at the top's slow corner fail as in 1.1, and the placement margin
misses by 4 ps where 1.1 missed its placement and tree margins. The cell accounting stopped in run
107 on the 66 new clock buffers, which had no kind, and passes with commit 16a1826 on the same
build.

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
in release 2.0's release run (run 107, commit 724796e) SIGNOFF PASS of the partition and every
check of the top but its goals. On that build the project's flat timing, the scan shift of all 56
chains, the reset outputs, the floorplan and scan targets, the partition's setup margins, the
spare-cell check and the check against release 1.1's views pass, and the cell accounting passes
with commit 16a1826.

Open, each in `signoff/pending` with its figures from run 107: the top's placed-cell and power
goals, the top's placement margin, the RC correlation at both levels and the view check at the
top's slow corner. CI (`.ci/run`) passed on deafe4f in 12.7 minutes and on cef7a92 in 11.2 minutes;
the figures in this file come from the runs named with them.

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
