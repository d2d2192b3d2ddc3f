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

**Release 1.2**, made by one `make release` from a clean checkout of commit
f55ff72 (record "Release 1.2" in `runs/`). Both levels end **SIGNOFF PASS**
under the release bars (`kse_tile` 28 checks, `kse_top` 31 checks), the
project's own checks pass on the final databases, and the hand-off is built
into `build/handoff/` and checked: each timing model against flat timing of
its layout, and each handed-off SDC against the project's SDC. The block is
signed off. The RTL, the outline and the pins are those of release 1.1;
release 1.2 changes the layout flow and the hand-off (review rows D1 to D5).
The release notes are in `doc/release.rst`, the integration notes in
`doc/integration.rst`.

Figures come from the release run of commit f55ff72 unless the run column
names another; "analysis" rows come from `make worst-paths repair-counts`
on a build whose final DEF and netlist equal the release run's, and
"particle-hold" from `make particle-hold` on the release run's build.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars | release, sign-off | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | release, sign-off | closed |
| Setup, tile, SS | ≥ 0 at 833 ps | +24.5 ps func, +5,811.8 ps shift | release, sign-off | closed |
| Hold, tile, FF | ≥ 0 | +9.9 ps, both modes | release, sign-off | closed |
| Setup, top, SS | ≥ 0 at 833 ps | +23.4 ps func, +597.9 ps shift | release, sign-off | closed |
| Hold, top, FF | ≥ 0 | +9.9 ps, both modes | release, sign-off | closed |
| Flow's final timing against sign-off | within 2 ps, 2% | hold equal at every level, mode and corner; setup within 1 ps but for the tile's shift rows (an output port, 10 to 20 ps lower in the flow) and the top's func SS row (+2.4 ps in the flow, from the budgets' reference register); slew and capacitance within 0.4%; output ports 7 to 43 ps lower in the flow | release, correlation | closed, one row 0.4 ps over, with its cause |
| Registers without a rising clock edge | 0 in every layout session | 0 in every session of both levels, both modes | release, layout logs | closed |
| Flat timing, whole chip | ≥ 0 | func: setup +19.4 ps at SS (particle port), hold +9.9 ps at FF; shift: hold +9.9 ps | release, check-flat | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 419.3 ps core, 428.4 ps AXI (SS, func) | release, check-clocks | closed |
| Skew within a domain | ≤ 100 ps | 60.7 ps core, 1.4 ps AXI (SS) | release, check-clocks | closed |
| Clock edge, every clock pin | ≤ 80 ps (the SDCs' limit) | 76.8 ps top (east trunk buffer), 54.1 ps tile, at SS; 9,304 and 2,060 pins read | release, check-clocks | closed |
| Static IR drop, tile | ≤ 0.5% | 0.13% VDD, 0.14% VSS (0.945 mV) | release, sign-off | closed |
| Static IR drop, top | ≤ 1.5% | 1.19% VDD (8.31 mV, at the coefficient SRAM), 0.92% VSS | release, sign-off | closed |
| Power, top workload | estimate | 51.0 mW (one tile 1.26 mW), typical corner | release, sign-off | estimate, SRAMs at 5 mW each |
| Pass-two latency | ≤ 23 cycles | 20 | release, bench | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | release, bench | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | release, bench | measured |
| Lanes per tile | 1 to 2, nearest 24,000 cells | 2 (17,090 cells) | First synthesis and sizing | chosen |
| Cells, whole block | about 401,000 planned | 300,312 (16 × 17,085 + 26,952, buffers and ties aside) | release, sign-off | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.3%, top 4.9%; top 5.1% without hold buffers, 5.6% without any inserted buffer | release, check-vt; analysis | closed |
| Inserted cells, top | as few as serve | 1,297 hold (2,088 in 1.1), 515 electrical, 2,617 setup, 384 port buffers; 3,933 cells back to LVT | analysis | closed |
| Particle port hold buffers | what the budget costs | 420 (587 in 1.1), hold +28.5 ps mean, +22.9 ps worst at FF | particle-hold | closed, about one buffer a port over the budget |
| Tile utilization | start at 60% | 63.3% placed, 64.8% final | release, layout reports | closed |
| Channels between tiles | ≤ 12 µm | 6.372 µm | release, check-floorplan | closed |
| Outline | about 3:1 | 553.932 × 192.780 µm (2.87:1) | release, sign-off goals | frozen |
| Slice registers | within 2 µm, bit order | all 600 at 0.000 µm, final | release, check-slices | closed |
| Force FIFO output register | beside its pins, bit order | 112 bits 0.96 µm from their pins on average, 1.19 µm at worst (20.3 and 80.6 µm in 1.1) | release, check-floorplan | closed |
| Bench, coverage, mutants, both levels | pass | pass; lines 99.8% / 100%, mutants 93% / 100% | release, sign-off | closed |
| Four-state run, no control output unknown | pass | control outputs known 6 edges after the core reset pin rises | release, fourstate-final | closed |
| Scan shift through every chain | pass | 2 tile and 32 top chains | release, scan-shift | closed |
| Scan capture on the final netlists | pass | 2 tile and 32 top chains, 8 patterns each | release, scan-capture | closed |
| Full scan | every register on a chain | tile 1,817 of 1,817, top 37,097 of 37,097 | release, scan-count | closed |
| Particle and force ports low in reset | pass, both reset orders | pass (release_core_first, release_axi_first) | release, bench | closed |
| Timing models against flat timing | within 5 ps | seven models pass (tile SS, TT, FF; top SS, FF in both modes), worst 2.4 ps (top SS, `scan_out[2]`), tile 0.5 ps; a model with an arc moved by 20 ps fails | release, check-model | closed |
| Hand-off SDCs against the project's | every port equal | 12 SDCs (level × mode × corner), no file sourced; every port's setup and hold slack equal to the project's SDC to 0.0000 ps (238 tile and 398 top ports); a copy with one budget moved by 1 ps fails; the release's shift files name references 3.2 ps from sign-off's, fixed after the release | release, check-handoff-sdc | closed |

### Run-counters ECO (release 1.3, prepared)

Release 1.3 is release 1.2 with one functional ECO on the top, which adds the
read-only registers RUN_CYCLES and FORCE_STALLS (`doc/interface.rst`, "Run
counters"). The ECO is a patch in `eco/run_counters/` and a script on a copy of
the signed-off top (`flow/run_counters/`), with its own sign-off configuration
`signoff/kse_top_run_counters.toml`. It is built and signed off on the
development build of commit a45bcc7 (record "Run counters ECO" in `runs/`);
**the release run of 1.3 has not been made**, so release 1.2 above is the
release in force.

![The ECO's cells: its gates in the west cap beside the register unit, and one new register in each spine stage and at the force output](doc/images/kse_top_run_counters.png)

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks with `record`, on commit a45bcc7 with the final bench (`build/signoff_run_counters`, 50 min); the level's rows of `runs/signoff.csv` come from an earlier whole run with `--record` | dev, sign-off | closed on the dev build, not yet under the release bars |
| Frozen against release 1.2 | only the ECO's cells change | 755 cells added, 90 removed, 0 moved, 1,240 nets routed again; goals 1,500 / 600 / 0 / 3,000 | dev, sign-off | closed |
| Setup, ECO, SS | ≥ 0 at 833 ps | +22.4 ps func, +600.7 ps shift | dev, sign-off | closed |
| Hold, ECO, FF | ≥ 0 | +8.5 ps, both modes | dev, sign-off | closed |
| Flow's final timing against sign-off, ECO | within 2 ps, 2% | setup at SS +21.7 ps in the flow against +22.4 ps (the base flow read 2.4 ps over); every slack, slew and load row within 2 ps and 2%; output ports lower in the flow, as at the other levels | dev, correlation | closed |
| Clock edge at a register, ECO | ≤ 80 ps | 77.3 ps at a new counter flop (SS) | dev, sign-off and correlation | closed, 2.7 ps under the limit |
| Own checks on the ECO layout | pass | flat timing +18.6 ps setup at SS, +8.5 ps hold at FF; insertion 419.4 ps core, 431.8 ps AXI; skew 60.8 / 1.9 ps; SLVT 5.7%; 37,166 of 37,166 top registers on chains; scan shift, capture, four-state run and the floorplan check pass, each planted fault fails | dev, checks-eco | closed |
| Counters to the edge | every read predicted | all twelve runs, with the review's cases inside them, the register unit's occupancy behind window accesses included; saturation by its own bench (`make sim-counters`) | dev, sign-off bench | closed |

Open and weak items (each in `doc/release.rst` with its reason):

- The router's timer reads output-port slack 7 to 43 ps lower than
  sign-off's, at both levels, because it takes the other clock edge of the
  reference register and the reconvergence credit (record "Flow against
  sign-off"). The flow is the pessimistic side there.
- The port budgets count from the register nearest the mean clock arrival,
  and the register picked can differ between the flow's two-corner repair
  sessions and sign-off's one-corner sessions by some picoseconds of late
  arrival; the ECO stage read +29.6 ps of setup where sign-off read +23.4 ps.
- The particle port's hold buffers still hold about 13 ps more than the ECO's
  aim (record "Particle port hold buffers"). The entries of ten force FIFO
  bits stand more than 30 µm from their output register.
- Top core skew rose to 60.7 ps at SS (48.7 in 1.1), within the 100 ps
  limit; the tap balance pads in whole buffers.
- The release run's handed-off shift-mode SDCs count their budgets from
  reference registers 3.2 to 3.3 ps of clock arrival away from sign-off's
  (against 4,000 ps shift budgets): the resolving session read the kit's
  clock gate as it is. Since the release, `make handoff` resolves shift with
  the constant on the scan flops and names sign-off's registers at every
  corner (`doc/views.rst`, "Constraints"); the released files are unchanged.
- Power and every SRAM timing figure rest on the SRAMs' typical-only models
  and are estimates. Sign-off's DRC runs on a sample of windows, and its RTL
  check rests some compare points on random cycles.
- The switching of `scan_en` between shift and capture is not timed, and
  the LVT recovery leaves registers alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/`, `tests/cases/`, `model/` | the testbench, its vectors, and the bit-exact reference model with the vector generator |
| `sim/models/` | the project's simulation models of both SRAMs and the clock gate |
| `constraints/` | one SDC per level and mode (func, shift) |
| `flow/` | the layout scripts: a shared library and setup, floorplan, slice, power-grid, scan, placement, clock and ECO steps per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |
| `eco/` | the RTL and bench patch of each functional ECO, for `patch -p1` on a copy of the tree |
| `signoff/` | sign-off configuration per level and ECO, the locked limits, and `pending` |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification (`plan.rst`), the interface, the design review, verification notes, the hand-off views, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD (the routed stages' parasitics, pictures and the project's own checks), Verilator, Python 3 and
GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. Other targets:

    make signoff                   # every level to GDS, the ECO, the sign-off command on all three, the own checks
    make release                   # signoff with the release bars, then the hand-off from the ECO and its checks
    make handoff check-model       # the hand-off views in build/handoff and their model checks
    make eco-final eco-gds         # the run-counters ECO on the signed-off top, into build/kse_top_run_counters
    make checks-eco handoff-eco    # the own checks and the hand-off on the ECO's layout
    make check-handoff-sdc         # the hand-off SDCs against the project's, port by port
    make synth-tile place-tile     # tile through placement
    make place-top                 # top through placement (needs the tile's views)
    make worst-paths repair-counts analyses   # the analyses in runs/
    make count                     # cell, flop, clock-gate and SLVT counts
    python3 model/gen_cases.py     # regenerate tests/cases from the model
    python3 model/kse_model.py     # the model's own width checks

Every result is rebuilt from committed files into `build/`, and a stage is
redone only when the content of its inputs changes. `make signoff` took
about 80 minutes on 15 cores before the ECO, most of it in the top's sign-off
run; the ECO's sign-off run and its own checks add about 80 minutes more (the
development build's runs took 47 and 30 minutes).
