# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp_branch after placement](runs/pictures/aspp_branch_placed.png)

*`aspp_branch` after placement and repair, 140.0 x 97.2 um, run 024. The weight SRAMs face the MAC array between them, and the partial-sum SRAM takes the north-east corner.*

## Targets and results

The block is **not signed off**. The partition `aspp_branch` gives SIGNOFF PASS (run 028). The top
`aspp` has had one full pass to GDS, whose sign-off fails (run 030), so every figure of the top
below is from a layout whose route has not closed. Run numbers refer to `runs/runs.csv`. The figures
come from the commits named there, the latest being df58eaf (run 030).

| target | specification | `aspp_branch` | `aspp` | runs |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | FAIL | 028, 030 |
| setup, extracted, slow corner, 5% OCV | slack >= 0 | +32.1 ps | -399.8 ps | 028, 030 |
| hold, extracted, every corner and mode | slack >= 0 | +5.9 ps | -23.7 ps | 028, 030 |
| clock slew at typical | at most 60 ps | 36.6 ps | 39.6 ps | 028, 030 |
| throughput, bench `channel_cycles` | at most 144 | 144 | | 028 |
| static IR drop | 0.5% partition, 1.5% top | 0.42% VDD, 0.40% VSS | 6.87% VDD, 5.06% VSS | 028, 030 |
| DRC, LVS | no class beyond a stock block's | 0, clean | 9,130 router violations, 1,208 DRC markers, 587 shorts | 028, 030 |
| SLVT share of cells | at most 32% | 21.5% | 6.1% placed | 028, 025 |
| hold buffers | at most 10% of cell area | 2.6% | 2.7% after the clock tree | 028, 030 |
| utilization, block measured flat | 52% | 52.2% from the netlists | | CI of b7937c4 |
| channels between partitions | at most 12 um | | 11.99 x 11.88 um | 025 |
| scan chains | at most 500 flops, within 10% | 10 of 400 and 401 | 16 of 444 and 445 | 028, 025 |
| setup margins cover later losses | on the 500 worst endpoints | covered: 50, 15, 15 ps against 29.7, 4.3, -6.0 ps | not measured | 028, 030 |
| global-route and extracted capacitance | within 10% on 90% of nets over 10 um | 58.0% at best, open | not measured | 029 |
| cells | about 26,000 a partition, 14,000 at the top | 26,750 synthesized, 31,852 placed | 26,098 synthesized, 48,854 routed | 028, synthesis after f5465bb, 030 |
| mutants caught | 26 of 30, 14 of 20 in control | 27, 19 | 29, 18 | after 4337e2a |
| coverage of lines and branches | 90% | 100%, 100% | 99.8%, 99.4% | 028 and the top's CI run |

The SRAMs have typical timing views only, and their power for IR analysis is the specification's
estimate, so every figure that involves them is an estimate.

## Status

Closed: the RTL of both levels at full size, the specification, interface manual and three rounds
of design review, the reference model and the self-checking testbench, coverage and mutants at both
levels, the floorplan, power grid, pins and scan of both levels, and the partition from RTL to GDS,
views and SIGNOFF PASS.

Open, each in `signoff/pending` with its figure: the top's route, which overflows in the strip
between the tile banks and the upper partitions and so leaves setup, hold, routing, LVS and DRC
open; the top's IR drop; the `scan_mode` slew; the RC correlation, which three attempts left at
58.0% of nets within 10% against 90% (run 029); and the project's own checks of the top (flat
timing, scan shift, margins, final floorplan and utilization), which wait for a routed top. The RTL
is not frozen, because the top's first pass calls for RTL changes (run 030). `doc/integration.rst`
says what the chip team receives and what is still an estimate.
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
| `aspp-cts`, `aspp-route`, `aspp-final` | the top's clock tree, routing and GDS (the final stage does not yet complete on its own, run 030) |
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
