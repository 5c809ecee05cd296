# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp after placement](runs/pictures/aspp_placed.png)

*`aspp` after placement, 325.9 x 271.6 um, run 073 (release 1.0): the four partitions in a 2x2
block with 11.88 um channels, eight tile banks at the band's west end, eight in the east column
above the keep-out, and the pool SRAM at the band's east end. Release 1.1's ECO adds 24 gates to the
partition and 6 to the top and moves no cell.*

## Targets and results

The design is not signed off by the specification's definition. Release 1.1 is commit 4150e54,
a functional ECO on the routed databases of release 1.0. `make signoff` rebuilt release 1.0 from a
clean clone of it at 8 threads, applied the ECO at both levels and judged the ECO layouts (run 078,
recorded with `--record`). Both ECO configurations give SIGNOFF PASS, but three of the project's
own checks fail on that run, as on release 1.0: the RC correlation at both levels, the top's setup
margins for placement and the clock tree, and the view check of the hand-off models in hold at the
slow corner. The figures below come from that run. Run numbers refer to `runs/runs.csv`.
`runs/signoff-aspp_eco.txt`, `runs/signoff-aspp_branch_eco.txt` and `runs/signoff-scripts-1.1.txt`
hold excerpts of its reports.

| target | specification | `aspp_branch` | `aspp` |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +27.0 ps | +13.7 ps |
| hold, extracted, every corner and mode | slack >= 0 | +6.1 ps | +7.0 ps |
| flat timing across the levels, both modes | slack >= 0 | | setup +9.5 ps (slow), hold +6.9 ps (fast), +3.7 ps in shift |
| ECO against 1.0's layout (frozen) | ports, pins, outline, placement, clock tree and logic kept | kept; 24 cells added, 53 resized, 0 moved or removed, 91 nets rerouted | kept; 6 cells added, 23 resized, 0 moved or removed, 40 nets rerouted |
| ECO netlist against the patched RTL | equivalent | proved | proved |
| throughput, bench `channel_cycles` | at most 144 | 144 | 144 |
| static IR drop | 0.5% partition, 1.5% top | 0.34% VDD, 0.38% VSS | 1.37% VDD, 1.16% VSS |
| DRC, LVS, routing | no class beyond a stock block's | 0, clean, 0 | 0, clean, 0 |
| SLVT share of cells | at most 32% | 21.9% | 6.1% |
| hold buffers | at most 10% of cell area | 2.9% | 7.0% |
| utilization, block measured flat | 52% at RTL freeze | 52.1% from the netlists | 58.2% routed (recorded) |
| channels between partitions | at most 12 um | | 11.88 um both ways |
| scan chains, shift simulation | at most 500 flops, within 10% | 10 of 400 and 401 | 16 of 438 and 439; all 56 shift |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 25, 25 ps against 46.2, 12.4, 22.8 ps | placement 100 against 143.0 ps, tree 80 against 108.5 ps: open; route 80 against 60.7 ps |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | 53.1%, open | 53.5%, open |
| cells | about 26,000 a partition, 14,000 at the top | 26,750 synthesized, 32,704 routed | 25,691 synthesized, 53,128 routed besides taps |
| dont-use list of the kit set-up | no barred cell | none | none |
| hand-off views against flat timing | own tolerance, +10/-50 ps | hold at the slow corner +10.4 ps on two ports: open | hold at the slow corner -52.8 ps on one port: open |
| keep-out window in the LEF | open to the chip on M1 to M7 | | open, checked in a fresh database |
| mutants, coverage | 90% coverage | pass, 3 survivors analysed; 100% and 100% | pass, 3 survivors analysed; 99.8% and 99.4% |

The SRAMs have typical timing views only, and their power for IR analysis is the specification's
estimate, so every figure that involves them is an estimate. The top's IR drop assumes the chip's
supply bumps at 43.2 um, which the specification states as the block's supply requirement. At
twice that pitch it read 4.48% on VDD and 3.70% on VSS (run 067, on an earlier layout), a weakness
against a coarser bump plan.

## Release 1.1

Release 1.1 gives the results and the pooled means on `res_` the symmetric INT8 range of -127 to
127, which the segmentation decoder takes: a value that release 1.0 gives as -128 is -127. Ports,
formats, throughput, budgets and resets are those of 1.0. The change is an ECO by the
specification's rules. The RTL, model, testbench, constraints and flow scripts of 1.0 are
unchanged and `make` still rebuilds 1.0's databases from them. The RTL, model and bench changes
are patches in `eco/`, applied to a copy in `build/eco/src`. An ECO stage at each level
(`flow/scripts/eco_stage.tcl`) adds a gate patch of three cells a byte to 1.0's routed database
with every other cell locked, routes only the changed nets, gives SLVT in place to the cells of the
patched paths that miss 5 ps and repairs hold: 24 cells in the partition, where the fan-in cones of
the changed registers would have taken 3,228, and 6 at the top, against 41. The partition's views
and GDS then carry into the top's ECO. `signoff/aspp_branch_eco.toml` and `signoff/aspp_eco.toml`
include the same locked limits and settings as 1.0's, with a `[frozen]` table against 1.0's final
layout and bounds on the ECO's size. Equivalence proves each level's ECO netlist equal to the
patched RTL with scan held off. The bench gains a directed case at the bound in both places and a
check on every run that no result or mean byte leaves as -128, and the patched bench fails on 1.0's
RTL (`make eco-bench-on-1.0`). The top's LEF now leaves the keep-out open as a window, with the
empty 1.026 um east of it, so that the chip can place and wire its process monitor and thermal
sensor there (`doc/integration.rst`, Keep-out). `runs/075-eco-1.1.rst` records the ECO.

On run 078's build, `signoff run signoff/NAME_eco.toml --release` gives SIGNOFF PASS at both
levels: `aspp_branch_eco` with 30 checks and `aspp_eco` with 31, the record of `runs/signoff.csv`
included (run 079). `make handoff` writes
1.1's views. The partition's LEF and every pin of both levels are unchanged from 1.0
(`doc/integration.rst`, Release 1.1 against 1.0). The block is released with the three own checks
above open, as 1.0 was.

## Release 1.0

Release 1.0 is commit b82dd80, built and judged by run 073. It hands the chip team the views that
`make handoff` writes into `build/handoff/`: the merged GDS, LEF abstract, Liberty models at three
corners, netlist, SPEF and the port constraints of both modes of `aspp`, and the views of
`aspp_branch` that the top is built on. `doc/integration.rst` says how to use each of them and
lists every open item with its figure. On run 073's build, `signoff run signoff/NAME.toml --release`
gives SIGNOFF PASS at both levels: `aspp_branch` with 28 checks and `aspp` with 30, the record of
`runs/signoff.csv` included (run 074). Only SIGNOFF PASS is signed off by the sign-off command, and
both levels have it, but the specification also asks the project's own checks to pass, and three
of them fail, so the block is released with those items open.

## Status

Closed: the RTL of both levels at full size, frozen as of commit 50a46e6 with the outline
325.944 x 271.62 um (88,533 um2, 1.2:1, 52.1% flat from the netlists), the specification,
interface manual and design review, the reference model and testbench, coverage and mutants at
both levels, and both levels from RTL to GDS with SIGNOFF PASS from a clean checkout: release 1.0,
and release 1.1 as an ECO on it with the partition's views and GDS carried into the top. The
per-layer RC table is fitted to both levels and loaded at every stage, and no level uses a cell
that the kit set-up bars. The project's own checks of the routed layouts of release 1.1 pass, apart
from the three below: flat timing across the levels in both modes, every driver annotated, the
scan shift simulation of all 56 chains, the reset outputs, the final floorplan and scan targets,
the partition's setup margins, the cell accounting, the LEF checks of the hand-off views with the
keep-out window, the equivalence of both ECO netlists with the patched RTL, and the patched bench's
failure on release 1.0's RTL.

Open, each in `signoff/pending` with its figures for both releases: the RC correlation at both
levels; the top's setup margins for placement and the clock tree, which four different changes did
not bring over the losses without missing setup or the hold-buffer limit
(`runs/054-rc-table-and-margins.rst`); and the view check, whose models stray outside its tolerance
in hold at the slow corner on three ports (Verification, View check). `doc/integration.rst` says
what the chip team receives and what is still an estimate.

## Tools

- The `signoff` command, which is the project's sign-off and is required for it.
- The team's synthesis, layout, simulation and equivalence tools, described with their versions and roles in `tools/README.rst`. Only `tools/` names them.
- OpenROAD-flow-scripts, found through `$FLOW_HOME`, and the ASAP7 platform, found through `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`.
- Verilator for the fast bench build, OpenROAD for the pictures, OpenSTA for flat timing and the view check, and make, Tcl and Python 3.

## Building

```
make                 # synthesis, floorplan and placement of both levels (target place)
make ci              # the test command, as CI runs it with NUM_CORES=4
make signoff         # release 1.0's levels to GDS, the ECO of release 1.1, sign-off of the ECO
                     # configurations, the project's own checks and the hand-off views
                     # (SIGNOFF_RUN_ARGS=--record writes the figures to runs/signoff.csv,
                     # RELEASE=1.0 builds and judges release 1.0 alone)
make handoff         # the chip team's views in build/handoff/, after make signoff
```

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, and its lock, design and bench checks on both ECO configurations, takes the partition through global placement, proves its netlist equal to the RTL, synthesizes the top, runs the early sign-off checks at both levels, and runs the floorplan, utilization and test-case checks. `make signoff` builds both levels of release 1.0 to GDS, applies the ECO of release 1.1 to them, runs the sign-off command on each ECO configuration and then every one of the project's own checks on the ECO layouts, and fails if any fails. The other targets are:

| target | does |
|---|---|
| `kit` | writes the kit set-up into `build/kit/kit.mk` |
| `synth`, `floorplan`, `place` | a stage at both levels, or `LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-global-place`, `LEVEL-place` for one |
| `aspp_branch-cts`, `aspp_branch-route`, `aspp_branch-final`, `aspp_branch-views` (or `abstract`) | the partition's clock tree, routing, GDS and routed LEF and Liberty views |
| `aspp-cts`, `aspp-grt`, `aspp-route`, `aspp-final` | the top's clock tree, global routing, routing and GDS |
| `eco-sources`, `eco-synth-LEVEL`, `eco-LEVEL`, `eco-views`, `eco-equivalence` | release 1.1: the patched copy of the sources, their synthesis, the ECO stage and final layout of a level, the partition's ECO views and the equivalence of the ECO netlists (`build/eco/`) |
| `eco-bench-on-1.0`, `signoff-sources-eco` | the patched bench on release 1.0's RTL, which must fail, and the lock, design and bench checks of both ECO configurations |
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
| `signoff/` | sign-off configurations of both releases, their shared settings, locked limits and the open items |
| `eco/` | release 1.1's patches of the RTL, model, cases and bench, and their make includes |
| `tools/` | the team's tools, their make include and notes |
| `doc/` | specification, interface manual, implementation, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
| `design.json`, `designs/` | design descriptions for sign-off |
