# Fushune-KSE

Fushune-KSE is the reciprocal-space Ewald engine of the molecular-dynamics chip.
It takes a stream of particles, forms the structure factor of 32 wavevectors
at a time in a first pass, scales it by each wavevector's Green's-function
coefficient, and returns one force record per particle in a second pass. It
runs at 1.2 GHz on ASAP7 as sixteen copies of a hardened two-lane tile
(`kse_tile`) under a top level (`kse_top`) with two SRAMs, and is controlled
over AXI4-Lite.

![Routed top level: sixteen tiles on either side of the spine, SRAMs in the west cap, force FIFO in the east cap](doc/images/kse_top.png)

## Status

Both levels pass their whole sign-off runs: **SIGNOFF PASS** for `kse_tile`
(26 checks) and for `kse_top` (30 checks, run with `--record`), and the
project's own checks pass on the final databases. These runs were made on
the build folder stage by stage. A `make signoff` from a clean checkout,
which is what signs the block off, has not been run yet, so the block is not
declared signed off. The RTL and the outline are frozen (record "RTL
freeze").

Figures come from commit 4b846ae (the sign-off runs read its files) and the runs named in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | Tile routing and sign-off | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | Top clock tree, routing and sign-off | closed |
| Setup, tile, SS | ≥ 0 at 833 ps | +22.0 ps | tile sign-off | closed |
| Hold, tile, FF | ≥ 0 | +9.6 ps | tile sign-off | closed |
| Setup, top, SS | ≥ 0 at 833 ps | +3.1 ps | top sign-off | closed |
| Hold, top, FF | ≥ 0 | +9.9 ps | top sign-off | closed |
| Flat timing, whole chip, func SS / FF | ≥ 0 | setup +11.1 ps, hold +10.1 ps | check-flat on the final netlists | closed |
| Tile-to-spine and spine-to-spine paths | ≥ 0 | setup +201.9 / +18.7 ps (SS), hold +46.0 / +12.5 ps (FF) | check-flat | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 480.0 ps core, 439.8 ps AXI (SS, func) | check-clocks on the final layouts | closed |
| Skew within a domain | ≤ 100 ps | 46.2 ps core, 2.0 ps AXI (SS) | check-clocks | closed |
| Static IR drop, tile | ≤ 0.5% | 0.12% | tile sign-off | closed |
| Static IR drop, top | ≤ 1.5% | 1.19% (8.3 mV) | top sign-off | closed |
| Power, top workload | estimate | 53.7 mW (tile 0: 1.31 mW), typical corner | top sign-off | estimate, SRAMs at 5 mW each |
| Pass-two latency | ≤ 23 cycles | 20 | bench, workload | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | bench, workload | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | bench, workload | measured |
| Lanes per tile | 1 to 2, nearest 24,000 cells | 2 (17,090 cells) | First synthesis and sizing | chosen |
| Cells, whole block | about 401,000 planned | 300,323 synthesized, 327,968 placed | First synthesis, placements | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.9%, top 21.0% (final netlists) | check-vt | closed |
| Tile utilization | start at 60% | 62.9% placed, 64.9% final | Tile placement | closed |
| Channels between tiles | ≤ 12 µm | 6.372 µm | check-floorplan | closed |
| Outline | about 3:1 | 553.932 × 192.780 µm (2.87:1), spine band widened to 32.4 µm for routing | Top clock tree, routing and sign-off | frozen |
| East cap utilization | holds FIFO and multiply | 57.0% placed, 74.3% routed | check-floorplan | closed |
| Slice registers | within 2 µm, bit order | all 600 at 0.000 µm, final | tile sign-off record | closed |
| Bench, coverage, mutants, both levels | pass | pass; lines 99.8% / 100%, mutants 93% / 100% | CI run of the function checks | closed |
| Four-state run, no control output unknown | pass | known 6 edges after reset | four-state run of the synthesized top | closed |
| Scan shift through every chain | pass | 2 tile and 32 top chains | scan-shift on the final netlists | closed |

Open and weak items:

- `make signoff` from a clean checkout has not been run.
- The top's setup margin at sign-off is 3.1 ps, and its SLVT share is 21.0%
  of the 25% allowed.
- The constraints set no slew limit on clock paths, so the clock check
  reports the worst clock-tree slew (71.0 ps at the top, 41.4 ps in the tile,
  SS) and does not judge it.
- Scan capture is not simulated, and the bench does not measure the release
  bound of the particle and force ports after a reset.
- Power and every SRAM timing figure rest on the SRAMs' typical-only models
  and are estimates.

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
