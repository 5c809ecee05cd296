# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp after placement](runs/pictures/aspp_placed.png)

*`aspp` after placement, 325.9 x 271.6 um, run 051: the four partitions
in a 2x2 block with 11.88 um channels, eight tile banks at the band's west end, eight in the east
column above the keep-out, and the pool SRAM at the band's east end.*

## Targets and results

Both levels give SIGNOFF PASS: the partition `aspp_branch` (run 053) and the top `aspp` with its
four partitions (run 051, 29 checks). Three of the project's own targets stay open: the top's
setup margins, the RC correlation and the routed top's flat utilization. The figures below come
from the whole sign-off runs, the top's of run 051 on commit da2e3b1 and the partition's of run 053
on ad7773a, whose RTL and partition layout are the same, with the project's own checks run on
those layouts. Run numbers refer to `runs/runs.csv`.

| target | specification | `aspp_branch` | `aspp` | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | 053, 051 |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +32.1 ps | +4.0 ps | 053, 051 |
| hold, extracted, every corner and mode | slack >= 0 | +5.9 ps | +6.9 ps | 053, 051 |
| flat timing across the levels | slack >= 0 | | setup +4.0 ps (slow), hold +5.9 ps (fast) | 051 |
| throughput, bench `channel_cycles` | at most 144 | 144 | 144 | 053, 051 |
| static IR drop | 0.5% partition, 1.5% top | 0.42% VDD, 0.40% VSS | 1.39% VDD, 1.15% VSS | 053, 051 |
| DRC, LVS, routing | no class beyond a stock block's | 0, clean, 0 | 0, clean, 0 | 053, 051 |
| SLVT share of cells | at most 32% | 21.5% | 5.3% | 053, 051 |
| hold buffers | at most 10% of cell area | 2.6% | 7.6% | 053, 051 |
| utilization, block measured flat | 52% | 52.1% from the netlists | 57.9% routed | 053, 051 |
| channels between partitions | at most 12 um | | 11.88 um both ways | 051 |
| scan chains, shift simulation | at most 500 flops, within 10% | 10 of 400 and 401 | 16 of 438 and 439; all 56 shift | 053, 051 |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 15, 15 ps against 29.7, 4.3, -6.0 ps | placement 20 against 98.1 ps, tree 15 against 59.7 ps: open | 028, 051 |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | 58.0% at best, open | 40.3%, open | 029, 051 |
| cells | about 26,000 a partition, 14,000 at the top | 26,750 synthesized | 25,691 synthesized, 54,550 routed | 053, 051 |
| mutants, coverage | 90% coverage | pass, 100% and 100% | pass, 3 survivors analysed; 99.8% and 99.4% | 053, 051 |

The SRAMs have typical timing views only, and their power for IR analysis is the specification's
estimate, so every figure that involves them is an estimate.

## Status

Closed: the RTL of both levels at full size, frozen as of commit 50a46e6 with the outline
325.944 x 271.62 um (88,533 um2, 1.2:1, 52.1% flat from the netlists), the specification,
interface manual and design review, the reference model and testbench, coverage and mutants at
both levels, and both levels from RTL to GDS with SIGNOFF PASS: the partition with its views, and
the top with its four partitions merged in. The project's own checks of the routed top pass: flat
timing across the levels, the scan shift simulation of all 56 chains, the reset outputs, and the
final floorplan and scan targets.

Open, each in `signoff/pending` with its figure: the top's setup margins for placement and the
clock tree, which are smaller than what the later stages lose on the worst endpoints (larger
margins made the result worse, run 050); the RC correlation at both levels; and the routed top's
flat utilization, which the flow's buffers take above the netlists' 52%. The top's setup slack is
thin (+4.0 ps), and setup after routing swung by about 130 ps between runs of one netlist before
the last floorplan changes (run 045), so a rebuild is checked by sign-off again.
`runs/031-top-floorplan.rst` records how the top's route was closed. `doc/integration.rst` says
what the chip team receives and what is still an estimate.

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
