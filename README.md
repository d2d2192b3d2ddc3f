# Fushune-KSE

Fushune-KSE is the reciprocal-space Ewald engine of the molecular-dynamics chip.
It takes a stream of particles, forms the structure factor of 32 wavevectors
at a time in a first pass, scales it by each wavevector's Green's-function
coefficient, and returns one force record per particle in a second pass. It
runs at 1.2 GHz on ASAP7 as sixteen copies of a hardened two-lane tile
(`kse_tile`) under a top level (`kse_top`) with two SRAMs, and is controlled
over AXI4-Lite. A 1.4 GHz grade of the same engine, in the same outlines and
with the same pins, is signed off beside it (`kse_tile_1400`, `kse_top_1400`).
The grade carries spare cells, and its top has one late change made in metal
on them (`kse_top_1400_counter_clear`).

![Routed top level: sixteen tiles on either side of the spine, SRAMs in the west cap, force FIFO in the east cap](doc/images/kse_top.png)

## Status

**Release 1.5**, made by one `make release` from a clean checkout of commit
f3909e2 in 118 minutes (record "Release 1.5" in `runs/`). All six levels end
**SIGNOFF PASS** under the release bars: `kse_tile` (28 checks), `kse_top`,
the release 1.2 database that the run-counters ECO starts from (31),
`kse_top_run_counters`, the released 1.2 GHz top (32), the grade's
`kse_tile_1400` (28) and `kse_top_1400` (31), and
`kse_top_1400_counter_clear`, the counter clear made in metal on the grade
top's spares (32). The project's own checks pass on every final database,
and both hand-offs are built and checked: the 1.2 GHz part's from the
run-counters ECO's top into `build/handoff/`, the grade's from the counter
clear's top into `build/handoff_1400/`. The block is signed off at 1.2 GHz
and, as the grade, at 1.4 GHz. The release notes are in `doc/release.rst`,
the integration notes in `doc/integration.rst`.

Release 1.5 is release 1.4 with spare cells in both grade levels and the
counter clear made in metal on the grade's top: a write with full strobes
to RUN_CYCLES or FORCE_STALLS clears that counter (`doc/interface.rst`,
"Counter clear"). The 1.2 GHz part is release 1.4's, byte for byte. Release
1.3 is release 1.2 with the run-counters ECO on the top, which adds the
read-only registers RUN_CYCLES and FORCE_STALLS (`doc/interface.rst`, "Run
counters").

### 1.2 GHz part

Figures come from the release run of commit f3909e2 and equal releases 1.3's
and 1.4's.
The tile's and the base top's layouts are byte for byte those of release 1.2,
and so are their figures.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS | tile 28 checks, top 31, ECO 32, release bars | closed |
| Setup at SS, 833 ps | ≥ 0 | tile +24.5 ps func, +5,745.3 ps shift; released top +22.4 ps func, +600.7 ps shift | closed |
| Hold at FF | ≥ 0 | tile +9.9 ps, released top +8.5 ps, both modes | closed |
| Frozen against release 1.2 | only the ECO's cells | 755 cells added, 90 removed, 0 moved, 1,240 nets routed again | closed |
| Flow's final timing against sign-off | within 2 ps, 2% | released top: every slack, slew and load row within 2 ps and 2% (setup at SS +21.7 ps in the flow, +22.4 ps in sign-off); the base top's func SS row 2.4 ps optimistic, and output ports 10 to 43 ps lower in the flow, both with their causes (record "Flow against sign-off"); `runs/correlation_table.rst` | closed, one base row 0.4 ps over |
| Registers without a rising clock edge | 0 in every layout session | 0 in every session of every level, both modes | closed |
| Flat timing, whole chip | ≥ 0 | released top flat with its tiles: setup +18.6 ps at SS, hold +8.5 ps at FF, both modes | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 419.4 ps core, 431.8 ps AXI (SS, func) | closed |
| Skew within a domain | ≤ 100 ps | 60.8 ps core, 1.9 ps AXI (SS) | closed |
| Clock edge, every clock pin | ≤ 80 ps (the SDCs' limit) | 77.3 ps at a run counter flop (top), 54.1 ps (tile), at SS; every tree pin read at every corner and mode | closed |
| Static IR drop | tile ≤ 0.5%, top ≤ 1.5% | tile 0.14% (0.945 mV), top 1.19% (8.33 mV, at the coefficient SRAM) | closed |
| Power, top workload | estimate | 51.2 mW (one tile 1.26 mW), typical corner, SRAMs at 5 mW each | estimate |
| Pass-two latency | ≤ 23 cycles | 20 | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | measured |
| Cells, whole block | about 401,000 planned | 300,659 (16 × 17,085 + 27,299, buffers and ties aside) | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.3%, released top 5.7% | closed |
| Tile utilization | start at 60% | 63.3% placed, 64.8% final | closed |
| Channels between tiles | ≤ 12 µm | 6.372 µm | closed |
| Outline | about 3:1 | 553.932 × 192.780 µm (2.87:1) | frozen |
| Slice registers | within 2 µm, bit order | all 600 at 0.000 µm, final | closed |
| Bench, coverage, mutants | pass | pass at every level; both counters predicted to the edge in all twelve runs, saturation by `make sim-counters` | closed |
| Four-state run, no control output unknown | pass | control outputs known 6 edges after the core reset pin rises | closed |
| Scan shift, capture, full scan | every chain, every register | 2 tile and 32 top chains shift and capture over 8 patterns, a broken chain caught; 1,817 of 1,817 and 37,166 of 37,166 registers on chains | closed |
| Timing models against flat timing | within 5 ps | seven models pass (tile SS, TT, FF; top SS and FF in both modes), worst 2.36 ps (top SS, `scan_out[2]`); a model with an arc moved by 20 ps fails | closed |
| Hand-off SDCs against the project's | every port equal | 12 SDCs (level × mode × corner), every port's setup and hold slack equal to the project's SDC to 0.0000 ps; a copy with one budget moved by 1 ps fails | closed |

### 1.4 GHz grade

The 1.4 GHz grade closes the same engine at 714 ps, for a node fabric at
half the DDR5-5600 clock, in the same outlines and with the same pins and
cycle behaviour (`doc/plan.rst`, "1.4 GHz grade"). It is built from the same
RTL, with the macro `KSE_GRADE_1400` at the top, and the same scripts, with
its own constraints and settings, as the levels `kse_tile_1400` and
`kse_top_1400`. Since release 1.5 both levels carry spare cells ("Spare
cells"), and the counter clear is made on the top's spares in metal alone as
the level `kse_top_1400_counter_clear` ("Counter clear, a metal-only
change"), whose top is the grade's hand-off. Its figures come from the release run of commit f3909e2 (record "Release
1.5"), whose final layouts are those of the development build in the records
"1.4 GHz grade: spare cells" and "Counter clear in metal on the grade top",
byte for byte. The baseline row is
from the record "1.4 GHz grade: the signed-off layouts at 714 ps". The grade
is signed off.

![Routed grade top with its spare clusters: the same floorplan and pins as the 1.2 GHz top](doc/images/kse_top_1400.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Released layouts at 714 ps | (baseline) | tile −94.5 ps (758 endpoints), flat top −95.2 ps (13,052) | measured |
| Sign-off, `kse_tile_1400` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars | closed |
| Sign-off, `kse_top_1400` | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | closed |
| Sign-off, `kse_top_1400_counter_clear` | SIGNOFF PASS | SIGNOFF PASS, 32 checks, release bars | closed |
| Setup, 714 ps, SS / TT / FF | ≥ 0 | tile +20.2 / +205.5 / +277.5 ps func, +5,750.7 ps shift at SS; top +29.6 / +114.1 / +161.4 ps func, +353.9 / +441.7 / +491.9 ps shift; counter clear +13.8 / +115.6 / +161.4 ps func, +353.9 / +441.6 / +491.8 ps shift | closed |
| Hold, SS / TT / FF | ≥ 0 | tile +31.4 / +18.7 / +12.5 ps, top +10.1 / +12.8 / +10.0 ps, counter clear +8.5 / +14.2 / +10.1 ps, both modes | closed |
| Flat timing, whole chip (counter clear) | ≥ 0 | setup +13.80 ps at SS, hold +5.30 ps at SS and +10.08 ps at FF (func); +353.88 ps and +9.46 ps (shift) | closed |
| Insertion, skew, clock edge | 595 (714 via divider) / 100 / 80 ps | core 408.2 ps, AXI 415.1 ps (SS); 43.4 / 2.1 ps; 77.0 ps top, 58.6 ps tile, every tree pin at every corner and mode | closed |
| Spare cells | about 1 to 2%, every cell within 30 µm of each kind | tile 212 (172 spares, 40 ties, 1.08%) in each copy, top 656 (532 spares, 124 ties, 1.98%); worst distance 24.1 µm (tile), 25.1 µm (top); a removed spare and a floating input fail the check | closed |
| Counter clear in metal | no cell added, removed, moved or resized; M5 to M9 and V4 to V8 unchanged | 24 spares (9 NAND2, 4 NOR2, 3 AOI21, 3 INV, 2 BUF, 2 BUF4, 1 XOR2), 54 nets rerouted on M2 to M4, masks V1 M2 V2 M3 V3 M4 changed; sign-off's frozen check passes | closed |
| SLVT share | ≤ 25% per level | tile 7.6%, top 8.8% | closed |
| Outlines and top pins | release 1.2's | tile 55.404 × 80.190 µm; all 398 signal pins of the top and of the counter clear's top equal to release 1.2's in layer, place, size and order | closed |
| Static IR drop | tile ≤ 0.5%, top ≤ 1.5% | tile 0.23% (1.64 mV), top 1.41% (9.85 mV), SRAMs at 6 mW each | closed |
| Power | estimate | one tile 1.59 mW at the typical corner; top 62.7 mW with its tiles | estimate |
| Pass-two latency, throughput | ≤ 23, 32 terms/cycle | 20, 32.000 | closed |
| Area, cells | (estimate) | tile 2,800.1 µm², 19,904 cells (68.0% utilization); top 5,820.6 µm² of cells, 33,815 cells, with 72,162.8 µm² of tiles and SRAMs | measured |
| Own checks | pass | on the grade and on the counter clear's layout: floorplan with 16 planted faults, slices, Vt, clocks, flat timing, unclocked registers, four-state, scan shift with a broken chain, capture, full scan (1,825 and 37,323 registers on chains, 157 of them spare flops), spares with their faults, regions, the tile bench at 714 ps, and the ECO's base, comparison, wiring and mask checks with their faults | closed |
| Hand-off views and their checks | pass | from the counter clear's top: seven models within 2.12 ps of flat timing, every port's slack under the handed-off SDCs equal to the project's, both planted faults fail | closed |

Nothing of the grade stands in `signoff/pending`. Its weak items are the
1.2 GHz part's below, and in addition:

- The counter clear's top has the smallest setup margin of any level,
  +13.8 ps at SS in the release run, on the FORCE_STALLS clear.
- 25 dead-end wires stay on one net of the counter clear (`net10062`),
  where its moved loads were reached on M5 and M6, which must not change.
- The spare check does not judge the keep-outs (design review row S7); the
  layouts are clear of them.
- The clear's own edge bench reaches inside the design and runs on RTL
  alone; the netlist is held to it by equivalence.

Open and weak items of the release (each in `doc/release.rst` with its reason):

- The router's timer reads output-port slack 7 to 43 ps lower than
  sign-off's, because it takes the other clock edge of the reference
  register and the reconvergence credit (record "Flow against sign-off").
  The flow is the pessimistic side there.
- The port budgets count from the register nearest the mean clock arrival,
  and the register picked can differ between the flow's two-corner repair
  sessions and sign-off's one-corner sessions by some picoseconds.
- The particle port's hold buffers still hold about 13 ps more than the aim
  (record "Particle port hold buffers"). The entries of ten force FIFO bits
  stand more than 30 µm from their output register.
- After the ECO's edit one clock gate input read 87.1 ps; the ECO's timing
  round brought every clock pin under 80 ps, but the stage fails only on a
  new flop's edge, and the check of every pin is `make checks-eco`.
- The ECO rebuilds only the patch's candidate cones; a candidate that the
  list misses would show only in sign-off's equivalence and RTL checks.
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
| `flow/` | the layout scripts: a shared library and setup, floorplan, slice, power-grid, scan, placement, clock and ECO steps per level, and the 1.4 GHz grade's settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |
| `eco/` | the RTL and bench patch of each functional ECO, for `patch -p1` on a copy of the tree |
| `signoff/` | sign-off configuration per level, ECO and grade, the locked limits, and `pending` |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification (`plan.rst`), the interface, the design review, verification notes, the hand-off views, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD (the routed stages' parasitics, pictures and the project's own checks), Verilator, Python 3 and
GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. CI runs sign-off's
lock, design, bench, coverage and mutant checks at `kse_tile`, `kse_top` and
the ECO's level, and its lock, design and bench checks at both grade levels
and at the counter clear's; the tile's flow through global placement with
the equivalence proof of its netlist, at both grades; the early sign-off of
all six levels; the floorplan check of the placed tile and top; the
run-counters patch, reference synthesis and saturation bench; and both
patches in order with the counter clear's reference synthesis and edge
bench. On a clean clone of commit 7e2ef55 (the code of release 1.5; later
commits change only documents and records) with an empty `HOME` and nothing
else running on the 15 cores, `.ci/run` ended with exit 0 after 25.5 minutes
(1,532 s), 2.5 minutes more than release 1.4's for the counter clear's checks.
That clone stood where sign-off finds no lock to compare, so its lock checks
read N/A there.

    make signoff                   # all six levels to GDS, sign-off on each, the own checks, both hand-offs
    make release                   # signoff with the release bars, both correlation tables, the checkout check
    make signoff-1400 checks-1400  # the 1.4 GHz grade's part of the graph, and its own checks alone
    make image-1400                # the grade's layout pictures
    make handoff-1400              # the grade's hand-off views in build/handoff_1400 and their checks
    make check-spares-1400         # the spare clusters of both grade levels against the 30 um target
    make clear-final clear-gds     # the counter clear in metal on the grade top, into build/kse_top_1400_counter_clear
    make checks-clear sim-clear    # the own checks on its layout, and its edge bench on RTL
    make grade-tile-final-tile grade-top-final-top   # any tile or top target, for the grade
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
redone only when the content of its inputs changes. `make signoff` and
`make release` run their work as a graph of seventeen stages, up to four
side by side, each a serial make call on its tools' pinned thread counts,
with its log in `build/stages/` and its times in `build/stages/stages.tsv`
(Makefile, "STAGE GRAPH"). The release run of 1.5 took 118 minutes on 15
cores (the six sign-off runs 17 to 53 minutes each, the own checks 58, 30
and 40, the hand-offs 17 and 18; record "Release 1.5").
