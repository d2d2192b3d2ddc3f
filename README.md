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

**Release 1.1**, made by one `make release` from a clean checkout of commit
bdd5e71 (record "Release 1.1" in `runs/`). Both levels end **SIGNOFF PASS**
under the release bars (`kse_tile` 28 checks, `kse_top` 31 checks), the
project's own checks pass on the final databases, and the hand-off views are
built into `build/handoff/` with each timing model checked against flat
timing of its layout. The block is signed off. The RTL, the tile and the
outline are unchanged since release 1.0 (commit 27350a7); release 1.1 moves
the force pins and the force FIFO's control so that the east cap follows the
data flow to the force port. The release notes are in `doc/release.rst`, the
integration notes in `doc/integration.rst`.

Figures come from the release run of commit bdd5e71 unless the run column
names another; "analysis" rows come from `make worst-paths`, `make
repair-counts` and `make analyses` on a build of the same layout whose final
DEF, netlist and extraction equal the release run's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars | release, sign-off | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | release, sign-off | closed |
| Setup, tile, SS | ≥ 0 at 833 ps | +27.6 ps func, +5,752 ps shift | release, sign-off | closed |
| Hold, tile, FF | ≥ 0 | +10.8 ps, both modes | release, sign-off | closed |
| Setup, top, SS | ≥ 0 at 833 ps | +23.0 ps func, +603.3 ps shift | release, sign-off | closed |
| Hold, top, FF | ≥ 0 | +8.2 ps, both modes | release, sign-off | closed |
| Flat timing, whole chip | ≥ 0 | func: setup +22.2 ps at SS (inside a tile), hold +8.3 ps at FF; shift: hold +8.3 ps; the port paths +22.6 ps and up (analysis) | release, check-flat | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 409.1 ps core, 448.2 ps AXI (SS, func) | release, check-clocks | closed |
| Skew within a domain | ≤ 100 ps | 48.7 ps core, 5.3 ps AXI (SS) | release, check-clocks | closed |
| Clock edge, every clock pin | ≤ 80 ps (the SDCs' limit) | 76.1 ps top (a leaf buffer of a FIFO entry), 50.2 ps tile, at SS; 9,436 and 2,064 pins read | release, check-clocks | closed |
| Static IR drop, tile | ≤ 0.5% | 0.19% VDD, 0.20% VSS (1.37 mV) | release, sign-off | closed |
| Static IR drop, top | ≤ 1.5% | 1.19% VDD (8.3 mV, at the coefficient SRAM), 0.92% VSS | release, sign-off | closed |
| Power, top workload | estimate | 51.1 mW (one tile 1.25 mW), typical corner | release, sign-off | estimate, SRAMs at 5 mW each |
| Pass-two latency | ≤ 23 cycles | 20 | release, bench | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | release, bench | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | release, bench | measured |
| Lanes per tile | 1 to 2, nearest 24,000 cells | 2 (17,090 cells) | First synthesis and sizing | chosen |
| Cells, whole block | about 401,000 planned | 300,297 placed | release, sign-off | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.2%, top 5.9%; top 6.3% without hold buffers, 6.7% without any inserted buffer | release, check-vt; analysis | closed |
| Inserted cells, top | as few as serve | 2,088 hold, 527 electrical, 2,370 setup, 380 port buffers; no hold buffer from the shift stage or the ECO; 3,745 cells back to LVT | analysis | closed |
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
| Timing models against flat timing | within 5 ps | seven models pass (tile SS, TT, FF; top SS, FF in both modes), worst 2.3 ps (top SS, `scan_out[2]`), tile 0.5 ps; a model with an arc moved by 20 ps fails | release, check-model | closed |
| Force pins in bit order, out of the band | check-floorplan | 112 pins in order, none in the band | release, check-floorplan | closed |
| Force FIFO floorplan follows the data flow | \- | output registers 20.3 µm from their pins on average (52.6 in 1.0), bit order +0.98; ten bits still over 30 µm (C6) | analysis | closed, with the ten bits open |

Open and weak items (each in `doc/release.rst` with its reason):

- Ten bits of the force FIFO (seven of F_y) still stand more than 30 µm from
  their pins, since the placer put their slices in or south of the band;
  fencing the slices by bit was not tried (record "Force FIFO in the east
  cap").
- The flow's own extraction reads long wires faster than sign-off's: the
  clock mux's select passed the flow at the slew limit and failed sign-off
  at 334 ps against 320 ps until the ECO stage moved it (record "Release
  1.1"). Flat timing with the flow's extraction differs from sign-off by
  some picoseconds for the same cause (record "Worst paths by class").
- The particle port's hold buffers rose from 357 to 587 with the new clock
  tree balance, and were not traced further.
- Power and every SRAM timing figure rest on the SRAMs' typical-only models
  and are estimates. Sign-off's DRC runs on a sample of windows, and its RTL
  check rests some compare points on random cycles.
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
    make release                   # signoff with the release bars, then handoff and the checks of the hand-off
    make handoff check-model       # the hand-off views in build/handoff and their model checks
    make check-handoff-sdc         # the hand-off SDCs against the project's, port by port
    make synth-tile place-tile     # tile through placement
    make place-top                 # top through placement (needs the tile's views)
    make worst-paths repair-counts analyses   # the analyses in runs/
    make count                     # cell, flop, clock-gate and SLVT counts
    python3 model/gen_cases.py     # regenerate tests/cases from the model
    python3 model/kse_model.py     # the model's own width checks

Every result is rebuilt from committed files into `build/`, and a stage is
redone only when the content of its inputs changes. `make signoff` takes
about 80 minutes on 15 cores, most of it in the top's sign-off run.
