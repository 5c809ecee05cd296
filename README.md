# Gandia-ASPP

Gandia-ASPP is the atrous spatial pyramid pooling engine of an automotive segmentation NPU, which runs four dilated 3x3 convolution branches and a global average pool over INT8 tiles and streams the concatenated results. It is implemented on ASAP7 for 1.1 GHz as a top level `aspp` with 17 SRAMs and a hardened partition `aspp_branch` with 3 SRAMs, placed four times, 29 SRAMs in all.

![aspp_branch after placement](runs/pictures/aspp_branch_placed.png)

*`aspp_branch` after placement and repair, 140.0 x 97.2 um, run 024. The weight SRAMs face the MAC array between them, and the partial-sum SRAM takes the north-east corner.*

## Targets and results

The block is **not signed off**. The partition's clock tree, routing and sign-off runs are in progress, and the top has been placed only. Run numbers refer to `runs/runs.csv`, which also gives the commit or RTL state of each run.

| target | specification | measured | run |
|---|---|---|---|
| setup after placement, `aspp_branch`, slow corner | WNS >= 0 | +48.1 ps, TNS 0 | 024 |
| setup after placement, `aspp`, slow corner | WNS >= 0 | -5.4 ps, TNS -20.4 ps, 5 endpoints in the pool unit | 025 |
| setup and hold, extracted, every mode and corner | slack >= 0 | not measured yet | |
| throughput, bench `channel_cycles` | at most 144 | 144 | 027 |
| utilization, block measured flat | 52% (+-2) | 52.6% | 026 |
| channels between partitions | at most 12 um | 11.88 um both ways | 025 |
| scan chains | at most 500 flops | 10 of 400 and 401 in the partition, 16 of 444 and 445 at the top | 024, 025 |
| SLVT share of cells | at most 32% | 26.0% partition, 6.1% top | 024, 025 |
| cells | about 26,000 a partition, 14,000 at the top | 26,880 and 23,648 synthesized, 30,933 and 45,455 placed | 004, 005, 024, 025 |
| hold buffers | at most 10% of cell area | not measured yet | |
| static IR drop | at most 2% per rail | not measured yet | |
| DRC, LVS, antennas | no error beyond a stock block's | not measured yet | |
| global-route against extracted wire capacitance | within 10% on 90% of nets over 10 um | not measured yet | |
| setup margins cover the slack lost later | on the 500 worst endpoints | not measured yet | |

Placed timing uses ideal clocks. The SRAMs have typical views only, so every figure that involves them is an estimate.

## Status

Closed: the RTL of both levels at full size, the specification and the interface manual, the reference model and the self-checking testbench, which passes in CI (run 027), the floorplan, power grid, pins and scan of both levels, placement of both levels, the floorplan and utilization checks, and equivalence of the partition's placed netlist with the RTL.

Open: the partition's clock tree, routing and sign-off, which are in progress, the top's clock tree, routing and views, the five failing endpoints of the top's pool unit, IR analysis, which waits for the chip's feed points, the per-layer RC table and its correlation, and the check of the setup margins. `signoff/pending` lists the open sign-off items with their figures. `doc/integration.rst` says what the chip team receives and what is still an estimate.

## Tools

- The `signoff` command, which is the project's sign-off and is required for it.
- The team's synthesis, layout, simulation and equivalence tools, described with their versions and roles in `tools/README.rst`. Only `tools/` names them.
- OpenROAD-flow-scripts, found through `$FLOW_HOME`, and the ASAP7 platform, found through `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`.
- Verilator for the fast bench build, OpenROAD for the pictures, and make, Tcl and Python 3.

## Building

```
make                 # synthesis, floorplan and placement of both levels (target place)
make ci              # the test command, as CI runs it with NUM_CORES=4
```

`make ci` runs the sign-off command's lock, design and bench checks at both levels, takes the partition through global placement, proves its netlist equal to the RTL, synthesizes the top, runs the early sign-off checks at both levels, and runs the floorplan, utilization and test-case checks. The Makefile has no `signoff` target yet. The other targets are:

| target | does |
|---|---|
| `kit` | writes the kit set-up into `build/kit/kit.mk` |
| `synth`, `floorplan`, `place` | a stage at both levels, or `LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-global-place`, `LEVEL-place` for one |
| `abstract` | estimated LEF and Liberty views of the placed partition |
| `aspp_branch-cts`, `aspp_branch-route`, `aspp_branch-final`, `aspp_branch-views` | the partition's clock tree, routing, GDS and routed views |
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
