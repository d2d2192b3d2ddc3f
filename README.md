# Fushune-KSE

Fushune-KSE is the reciprocal-space Ewald engine of the molecular-dynamics chip.
It takes a stream of particles, forms the structure factor of 32 wavevectors
at a time in a first pass, scales it by each wavevector's Green's-function
coefficient, and returns one force record per particle in a second pass. It
runs at 1.2 GHz on ASAP7 as sixteen copies of a hardened two-lane tile
(`kse_tile`) under a top level (`kse_top`) with two SRAMs, and is controlled
over AXI4-Lite.

![Placed top level: sixteen tiles on either side of the spine, SRAMs in the west cap, force FIFO in the east cap](doc/images/kse_top_place.png)

## Status

Not signed off. Both levels are placed at full size on their designed
floorplans, and the testbench passes every run. Clock trees, routing, GDS
and the whole sign-off run are open.

Figures below come from commit 1fabfab (runs in `runs/`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile, placed | 833 ps, WNS ≥ −42 ps at placement | +26.3 ps, TNS 0 | Tile placement | met at placement |
| Core clock, top, placed | 833 ps, WNS ≥ −42 ps at placement | +17.5 ps, TNS 0 | Top placement | met at placement |
| Setup and hold at SS and FF, routed, sign-off | ≥ 0 | not yet run | | open |
| Pass-two latency | ≤ 23 cycles | 20 | bench, workload | met |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | bench, workload | met |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | bench, workload | met |
| Lanes per tile | 1 to 2, nearest 24,000 cells | 2 (17,090 cells) | First synthesis and sizing | chosen |
| Cells, whole block | about 401,000 planned | 300,323 synthesized, 327,968 placed | First synthesis, placements | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.2%, top 8.3% (placed) | placements | met at placement |
| Tile utilization | start at 60% | 62.9% after placement | Tile placement | met |
| Channels between tiles | ≤ 12 µm | 6.372 µm | Top placement | met |
| Outline | about 3:1 | 553.932 × 178.470 µm (3.10:1) | Top placement | met |
| East cap utilization | holds FIFO and multiply | 62.1% | Top placement | met |
| Insertion delay | ≤ 595 ps (714 ps via divider) | tile tree alone 164–173 ps | tile clock tree trial | open at the top |
| Skew within a domain | ≤ 100 ps | tile alone 9 ps | tile clock tree trial | open at the top |
| Static IR drop | tile 0.5%, top 1.5% | not yet run | | open |
| Port budgets | per the locked limits | in the constraints, judged at sign-off | | open |
| Bench at both levels | every run passes | 10 of 10 runs | `signoff run --only lock,design,bench` | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/`, `tests/cases/`, `model/` | the testbench, its vectors, and the bit-exact reference model with the vector generator |
| `sim/models/` | the project's simulation models of both SRAMs and the clock gate |
| `constraints/` | one SDC per level and mode (func, shift) |
| `flow/` | the layout scripts: a shared library and setup, floorplan, slice, power-grid, scan, placement, clock and ECO steps per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |
| `signoff/` | sign-off configuration per level, the locked limits, and `pending` |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification (`plan.rst`), the interface, the design review, verification notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD (pictures and the project's own checks), Verilator, Python 3 and
GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. Other targets:

    make synth-tile place-tile     # tile through placement
    make place-top                 # top through placement (needs the tile's views)
    make count                     # cell, flop, clock-gate and SLVT counts
    python3 model/gen_cases.py     # regenerate tests/cases from the model
    python3 model/kse_model.py     # the model's own width checks

Every result is rebuilt from committed files into `build/`, and a stage is
redone only when the content of its inputs changes.
