# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp after placement](runs/pictures/aspp_placed.png)

*`aspp` after placement, 325.9 x 271.6 um, run 048: the four partitions in a 2x2 block with 11.88 um
channels, eight tile banks at the band's west end, eight in the east column above the keep-out, and
the pool SRAM at the band's east end.*

## Targets and results

The block is **not signed off**. The partition `aspp_branch` gives SIGNOFF PASS (its whole run on
the frozen RTL). The top `aspp` routes clean and meets setup and hold at every corner
and mode, DRC, LVS, crossings, mutants and levels pass, but its static IR drop is 1.72% on VDD and
1.61% on VSS against its 1.5% share, so its sign-off verdict is not a pass (run 048). The figures
below come from the whole sign-off runs of run 048, the top's on commit bb22b8d and the
partition's on ad7773a, whose RTL and partition layout are the same, with the project's own checks
run on those layouts. Run numbers refer to
`runs/runs.csv`.

| target | specification | `aspp_branch` | `aspp` | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | not passed: IR drop open | 048 |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +32.1 ps | +24.7 ps | 048 |
| hold, extracted, every corner and mode | slack >= 0 | +5.9 ps | +5.8 ps | 048 |
| flat timing across the levels | slack >= 0 | | setup +16.6 ps (slow), hold +5.7 ps (fast) | 048 |
| throughput, bench `channel_cycles` | at most 144 | 144 | 144 | 048 |
| static IR drop | 0.5% partition, 1.5% top | 0.42% VDD, 0.40% VSS | 1.72% VDD, 1.61% VSS | 048 |
| DRC, LVS, routing | no class beyond a stock block's | 0, clean, 0 | 0, clean, 0 | 048 |
| SLVT share of cells | at most 32% | 21.5% | 5.6% | 048 |
| hold buffers | at most 10% of cell area | 2.6% | 6.8% | 048 |
| utilization, block measured flat | 52% | 52.1% from the netlists | 57.7% routed | 048 |
| channels between partitions | at most 12 um | | 11.88 um both ways | 048 |
| scan chains, shift simulation | at most 500 flops, within 10% | 10 of 400 and 401 | 16 of 438 and 439; all 56 shift | 048 |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 15, 15 ps against 29.7, 4.3, -6.0 ps | placement 20 against 77.0 ps, tree 15 against 47.6 ps: open | 028, 048 |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | 58.0% at best, open | 40.3%, open | 029, 048 |
| cells | about 26,000 a partition, 14,000 at the top | 26,750 synthesized | 25,691 synthesized, 53,671 routed | 048 |
| mutants, coverage | 90% coverage | pass, 100% and 100% | pass, 3 survivors analysed | 048 |

The SRAMs have typical timing views only, and their power for IR analysis is the specification's
estimate, so every figure that involves them is an estimate.

## Status

Closed: the RTL of both levels at full size, frozen as of commit 50a46e6 with the outline
325.944 x 271.62 um (88,533 um2, 1.2:1, 52.1% flat from the netlists), the specification,
interface manual and design review, the reference model and testbench, coverage and mutants at
both levels, the partition from RTL to GDS and views with SIGNOFF PASS, and the top from RTL to a
clean routed GDS that meets timing, DRC, LVS and crossings at sign-off.

Open, each in `signoff/pending` with its figure: the top's IR drop, the top's setup margins, the
RC correlation at both levels, and the routed top's flat utilization, which the layout's buffers
take above the netlists' 52%. `runs/031-top-floorplan.rst` records how the top's route was closed.
`doc/integration.rst` says what the chip team receives and what is still an estimate.

## Tools

- The `signoff` command, which is the project's sign-off and is required for it.
- The team's synthesis, layout, simulation and equivalence tools, described with their versions and roles in `tools/README.rst`. Only `tools/` names them.
- OpenROAD-flow-scripts, found through `$FLOW_HOME`, and the ASAP7 platform, found through `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`.
- Verilator for the fast bench build, OpenROAD for the pictures, and make, Tcl and Python 3.

## Building

```
make                 # synthesis, floorplan and placement of both levels (target place)
make ci              # the test command, as CI runs it with NUM_CORES=4
make signoff         # both levels to GDS, sign-off and the project's own checks
```

`make ci` runs the sign-off command's lock, design and bench checks at both levels, takes the partition through global placement, proves its netlist equal to the RTL, synthesizes the top, runs the early sign-off checks at both levels, and runs the floorplan, utilization and test-case checks. `make signoff` builds both levels to GDS, runs the sign-off command on each and then every one of the project's own checks, and fails if any fails. The other targets are:

| target | does |
|---|---|
| `kit` | writes the kit set-up into `build/kit/kit.mk` |
| `synth`, `floorplan`, `place` | a stage at both levels, or `LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-global-place`, `LEVEL-place` for one |
| `aspp_branch-cts`, `aspp_branch-route`, `aspp_branch-final`, `aspp_branch-views` (or `abstract`) | the partition's clock tree, routing, GDS and routed LEF and Liberty views |
| `aspp-cts`, `aspp-grt`, `aspp-route`, `aspp-final` | the top's clock tree, global routing, routing and GDS |
| `pictures` | `build/LEVEL/layout.png` |
| `signoff-sources`, `early`, `floorplan-check`, `floorplan-check-top`, `utilization`, `check-cases` | sign-off runs and the project's own checks |

`make -f tools/sim.mk bench-verilator` runs the testbench. Build outputs go to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | RTL of both levels, one module a file |
| `tb/`, `model/`, `tests/cases/`, `sim/` | testbench, reference model, generated cases and check inputs, SRAM and clock gate models |
| `constraints/` | functional and shift constraints of each level |
| `flow/` | kit set-up, each level's flow settings and the hook scripts |
| `scripts/` | floorplan, scan and utilization checks and their make include |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `tools/` | the team's tools, their make include and notes |
| `doc/` | specification, interface manual, implementation, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
| `design.json`, `designs/` | design descriptions for sign-off |
