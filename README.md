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

**Release 1.0**, made by one `make release` from a clean checkout of commit
27350a7 (record "Release 1.0" in `runs/`). Both levels end **SIGNOFF PASS** under
the release bars (`kse_tile` 28 checks, `kse_top` 31 checks), the
project's own checks pass on the final databases, and the hand-off views are
built into `build/handoff/` with each timing model checked against flat
timing of its layout. The block is signed off. The RTL and the outline are
frozen. The release notes are in `doc/release.rst`, the integration notes in
`doc/integration.rst`.

Figures come from the release run of commit 27350a7 unless the run column names
another; "analysis" rows come from `make worst-paths`, `make repair-counts`
and `make analyses` on the same layouts.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars | release | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | release | closed |
| Setup, tile, SS | ≥ 0 at 833 ps | +27.6 ps func, +5,752 ps shift | release, sign-off | closed |
| Hold, tile, FF | ≥ 0 | +10.8 ps, both modes | release, sign-off | closed |
| Setup, top, SS | ≥ 0 at 833 ps | +15.8 ps func, +550.9 ps shift | release, sign-off | closed |
| Hold, top, FF | ≥ 0 | +6.0 ps, both modes | release, sign-off | closed |
| Flat timing, whole chip | ≥ 0 | func: setup +6.5 ps at SS, hold +5.9 ps at FF; shift: hold +5.9 ps; tile-to-spine setup +334.9 ps, spine-to-spine +26.6 ps | release, check-flat | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 426.0 ps core, 426.2 ps AXI (SS, func) | release, check-clocks | closed |
| Skew within a domain | ≤ 100 ps | 60.8 ps core, 9.5 ps AXI (SS) | release, check-clocks | closed |
| Clock edge, every clock pin | ≤ 80 ps (the SDCs' limit) | 74.4 ps top (root buffer), 50.2 ps tile, at SS; 9,366 and 2,064 pins read | release, check-clocks | closed |
| Static IR drop, tile | ≤ 0.5% | 0.19% VDD, 0.20% VSS (1.37 mV) | release, sign-off | closed |
| Static IR drop, top | ≤ 1.5% | 1.19% VDD (8.3 mV, at the coefficient SRAM), 0.92% VSS | release, sign-off | closed |
| Power, top workload | estimate | 51.1 mW (one tile 1.25 mW), typical corner | release, sign-off | estimate, SRAMs at 5 mW each |
| Pass-two latency | ≤ 23 cycles | 20 | release, bench | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | release, bench | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | release, bench | measured |
| Lanes per tile | 1 to 2, nearest 24,000 cells | 2 (17,090 cells) | First synthesis and sizing | chosen |
| Cells, whole block | about 401,000 planned | 300,297 placed | release, sign-off | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.2%, top 6.5%; top 6.9% without hold buffers, 7.2% without any inserted buffer | release, check-vt; analysis | closed |
| Inserted cells, top | as few as serve | 2,052 hold, 542 electrical, 2,791 setup, 378 port buffers; no hold buffer from the shift stage or the ECO; 4,744 cells back to LVT | analysis | closed |
| Tile utilization | start at 60% | 63.3% placed, 64.8% final | release, check-floorplan; sign-off | closed |
| Channels between tiles | ≤ 12 µm | 6.372 µm | release, check-floorplan | closed |
| Outline | about 3:1 | 553.932 × 192.780 µm (2.87:1) | release, sign-off goals | frozen |
| Slice registers | within 2 µm, bit order | all 600 at 0.000 µm, final | release, check-slices | closed |
| Bench, coverage, mutants, both levels | pass | pass; lines 99.8% / 100%, mutants 93% / 100% | release, sign-off | closed |
| Four-state run, no control output unknown | pass | control outputs known 6 edges after the core reset pin rises | release, fourstate-final | closed |
| Scan shift through every chain | pass | 2 tile and 32 top chains | release, scan-shift | closed |
| Scan capture on the final netlists | pass | 2 tile and 32 top chains, 8 patterns each | release, scan-capture | closed |
| Full scan | every register on a chain | tile 1,817 of 1,817, top 37,097 of 37,097 | release, scan-count | closed |
| Particle and force ports low in reset | pass, both reset orders | pass (release_core_first, release_axi_first) | release, bench | closed |
| Timing models against flat timing | within 5 ps | six models pass, worst 2.5 ps (top SS, `scan_out[2]`), tile 0.5 ps; a model with an arc moved by 20 ps fails | release, check-model | closed |
| Force FIFO floorplan follows the data flow | \- | write side yes, read side no (C6) | analysis | open |

Open and weak items (each in `doc/release.rst` with its reason):

- C6: the force FIFO's read side does not follow the data flow to the force
  port (output registers 52.6 µm from their pins on average, pins in near
  reverse bit order). No FIFO path fails; the proposals are recorded in
  `runs/force_fifo_floorplan.rst` and not made.
- The top's margins at sign-off are +15.8 ps of setup and
  +6.0 ps of hold. Flat timing with the layout's own extraction
  reads the particle port's credit counter at +6.5 ps of setup, and the
  cause of the gap to sign-off's figure was not traced.
- Power and every SRAM timing figure rest on the SRAMs' typical-only models
  and are estimates. Sign-off's DRC runs on a sample of windows (224 of 1,120
  at the top, 36 of 54 in the tile), and its RTL check rests 431 of 25,907
  compare points on random cycles.
- The switching of `scan_en` between shift and capture is not timed, and the
  LVT recovery leaves registers alone.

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
| `doc/` | the specification (`plan.rst`), the interface, the design review, verification notes, the hand-off views, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD (pictures and the project's own checks), Verilator, Python 3 and
GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. Other targets:

    make signoff                   # every level to GDS, the sign-off command on both levels, the own checks
    make release                   # signoff with the release bars, then handoff, check-model, check-model-fault
    make handoff check-model       # the hand-off views in build/handoff and their model checks
    make synth-tile place-tile     # tile through placement
    make place-top                 # top through placement (needs the tile's views)
    make worst-paths repair-counts analyses   # the analyses in runs/
    make count                     # cell, flop, clock-gate and SLVT counts
    python3 model/gen_cases.py     # regenerate tests/cases from the model
    python3 model/kse_model.py     # the model's own width checks

Every result is rebuilt from committed files into `build/`, and a stage is
redone only when the content of its inputs changes. `make signoff` takes
about 80 minutes on 15 cores, most of it in the top's sign-off run.
