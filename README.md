# Fushune-KSE

Fushune-KSE is the reciprocal-space Ewald engine of the molecular-dynamics chip.
It takes a stream of particles, forms the structure factor of 32 wavevectors
at a time in a first pass, scales it by each wavevector's Green's-function
coefficient, and returns one force record per particle in a second pass. It
runs at 1.2 GHz on ASAP7 as sixteen copies of a hardened two-lane tile
(`kse_tile`) under a top level (`kse_top`) with two SRAMs, and is controlled
over AXI4-Lite. A 1.4 GHz grade of the same engine, in the same outlines and
with the same pins, is signed off beside it (`kse_tile_1400`, `kse_top_1400`).
The grade carries spare cells, and its top adds a counter clear over AXI.

![Routed top level: sixteen tiles on either side of the spine, SRAMs in the west cap, force FIFO in the east cap](doc/images/kse_top.png)

## Status

**Development build of commit 2f173f0: every level SIGNOFF PASS and every
own check passes, not released.** The AXI front end's core-side copies of the
register unit's responses now load the unit's next values, so B or R of a
register access or of a refused one is valid at W + 2 or A + 2 again, B of a
window write at W + 6 and R of a window read at A + 6, and a clear right
behind START is taken at S + 8 and one behind a window write at T + 12, as in
release 1.5 (interface notes, "Run counters" and "Counter clear"; record "AXI
responses on their first axi_clk edge, and both tops laid out again"). The
copies still change only on edges at which `axi_clk` does not rise, and the
reset repair of the front end is unchanged. A new bench, `make
sim-response-edge`, times every response to the edge on both tops and fails
84 of its then 88 cases on the RTL before the mend. Both tops were laid out
again from the new RTL. The grade top's clock port wire first came out on
M5, with a 119.9 ps edge at the root buffer, and the top's final stage now
routes that net again on M6 and M7 where its edge is over 75 ps (75.4 ps).
All four levels end **SIGNOFF PASS** in whole sign-off runs with `--record`
on that build, the tops with 30 checks each and the tiles with 27. The
1.2 GHz top's timing models now pass the model check, every port within
3.1 ps of flat timing, and `signoff/pending` is empty. The integration notes
are in `doc/integration.rst`; the last release is 1.5 (`doc/release.rst`).

Against release 1.5, the register unit and the front end enter a reset at
most one edge after the other units, the AXI port closes on the `axi_clk`
edge r + 3 or r + 4 at a reset, and the levels `kse_top_run_counters` and
`kse_top_1400_counter_clear` are no longer built: the counters and the clear
are in the tops' RTL. The tiles' layouts are release 1.5's. Both tops keep
release 1.2's outline and signal pins.

### 1.2 GHz part

Figures come from the sign-off runs and the own checks of the development
build of commit 2f173f0; the top's final DEF is byte for byte that of commit
3b9f780, on which its sign-off ran.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS | tile 27 checks, top 30, each run with `--record` | closed |
| Setup at SS, 833 ps | ≥ 0 | tile +24.5 ps func, +5,745.3 ps shift; top +24.0 ps func, +492.2 ps shift | closed |
| Hold at FF | ≥ 0 | tile +9.9 ps, top +4.5 ps (a scan link in func mode), both modes | closed |
| Registers without a rising clock edge | 0 in every layout session | 0 in every session of both levels, both modes | closed |
| Flat timing, whole chip | ≥ 0 | setup +17.25 ps at SS, hold +4.46 ps at FF (func); +492.21 ps setup (shift) | closed |
| Insertion delay, clk to any register | ≤ 595 ps (714 via divider) | 429.6 ps core, 428.7 ps AXI (SS, func) | closed |
| Skew within a domain | ≤ 100 ps | 57.2 ps core, 2.1 ps AXI (SS) | closed |
| Clock edge, every clock pin | ≤ 80 ps (the SDCs' limit) | 74.4 ps (top), 54.1 ps (tile), at SS; every tree pin read at every corner and mode | closed |
| Static IR drop | tile ≤ 0.5%, top ≤ 1.5% | tile 0.13% (0.943 mV), top 1.19% (8.33 mV, at the coefficient SRAM) | closed |
| Power, top workload | estimate | 50.0 mW (one tile 1.21 mW), typical corner, SRAMs at 5 mW each | estimate |
| Pass-two latency | ≤ 23 cycles | 20 | closed |
| Throughput | ≥ 16 × lanes terms/cycle | 32.000 at 2 lanes | closed |
| Turnaround per batch | about 150 cycles (plan) | 138 (91 + 47) | measured |
| Cells, whole block | about 401,000 planned | 300,823 (16 × 17,085 + 27,463, buffers and ties aside) | corrected in the plan |
| SLVT share | ≤ 25% per level | tile 2.3%, top 6.2% | closed |
| Channels between tiles, outline | ≤ 12 µm, about 3:1 | 6.372 µm; 553.932 × 192.780 µm (2.87:1) | frozen |
| Signal pins | release 1.2's | all 398 placed from the table of release 1.2's layout, equal to the grade's | closed |
| Slice registers | within 2 µm, bit order | all 600 at 0.000 µm, final | closed |
| Bench, coverage, mutants | pass | pass at both levels; both counters predicted to the edge in all twelve runs, saturation by `make sim-counters` | closed |
| AXI port at a reset | no transfer accepted while the logic behind it is in reset | `make sim-reset-edge`: 36 cases on both copies, every write accepted up to r + 3 under an AXI reset reads back, no transfer from the closing edge to the release, no core value read by the front end changes on an `axi_clk` edge; 22 of 36 cases fail on the RTL before the repair | closed |
| AXI response edges | W + 2 / A + 2 for register and refused accesses, W + 6 window write, A + 6 window read, clear at S + 8 and T + 12 | `make sim-response-edge`: 104 cases on both copies, every edge, code and read data as the interface notes give them; 84 of 88 cases fail on the RTL before the mend, and it kills sign-off's surviving mutant 106 | closed |
| Four-state run, no control output unknown | pass | control outputs known 6 edges after the core reset pin rises, synthesized and final netlists | closed |
| Scan shift, capture, full scan | every chain, every register | 2 tile and 32 top chains shift and capture, a broken tile chain caught (`make scan-shift-fault`); 1,817 of 1,817 and 37,204 of 37,204 registers on chains | closed |
| Timing models against flat timing | within 5 ps | all seven pass, the top's four within −3.06 to +1.78 ps (`particle_valid` falling +0.02 ps, 10.02 ps on the layout of b78952a); a model with an arc moved by 20 ps fails | closed |
| Hand-off SDCs against the project's | every port equal | 12 SDCs, every port's setup and hold slack equal to 0.0000 ps; a copy with one budget moved by 1 ps fails | closed |
| Flow's final timing against sign-off | within 2 ps, 2% | `make correlation` on this build: every slack row of the top within 2 ps; 15 of 24 rows flagged, all on the flow's pessimistic side (tile shift setup up to 19.6 ps low, output ports up to 46.6 ps low) | measured |

### 1.4 GHz grade

The 1.4 GHz grade closes the same engine at 714 ps, for a node fabric at
half the DDR5-5600 clock, in the same outlines and with the same pins and
cycle behaviour (`doc/plan.rst`, "1.4 GHz grade"). It is built from the same
RTL with the counter-clear patch on the run-counters copy, the macro
`KSE_GRADE_1400` at the top, and the same scripts, with its own constraints
and settings. Both levels carry spare cells ("Spare cells"). Figures come
from the sign-off runs and the own checks of the development build of
commit 2f173f0. The baseline row is from the record "1.4 GHz grade: the
signed-off layouts at 714 ps".

![Routed grade top with its spare clusters: the same floorplan and pins as the 1.2 GHz top](doc/images/kse_top_1400.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Released layouts at 714 ps | (baseline) | tile −94.5 ps (758 endpoints), flat top −95.2 ps (13,052) | measured |
| Sign-off, both levels | SIGNOFF PASS | tile 27 checks, top 30, each run with `--record` | closed |
| Setup, 714 ps, SS / TT / FF | ≥ 0 | tile +20.2 / +205.5 / +277.5 ps func, +5,750.7 ps shift at SS; top +10.2 / +104.6 / +146.9 ps func, +418.1 / +496.0 / +541.0 ps shift | closed |
| Hold, SS / TT / FF | ≥ 0 | tile +31.4 / +18.7 / +12.5 ps, top +27.6 / +15.7 / +9.9 ps, both modes | closed |
| Flat timing, whole chip | ≥ 0 | setup +10.21 ps at SS, hold +27.58 ps at SS and +9.89 ps at FF (func); +418.14 ps and +9.89 ps (shift) | closed |
| Insertion, skew, clock edge | 595 (714 via divider) / 100 / 80 ps | core 432.5 ps, AXI 436.2 ps (SS); 63.6 / 2.3 ps; 75.5 ps top (the clock port's wire, routed again by the final stage), 58.6 ps tile, every tree pin at every corner and mode | closed |
| Spare cells | about 1 to 2%, every cell within 30 µm of each kind | tile 212 (172 spares, 40 ties) in each copy, top 656 (532 spares, 124 ties); worst distance 24.1 µm (tile), 25.0 µm (top); a removed spare and a floating input fail the check | closed |
| Counter clear | interface notes, "Counter clear" | in the top's RTL; the grade bench's `counter_clear` run and `make sim-clear` pass | closed |
| SLVT share | ≤ 25% per level | tile 7.6%, top 15.7% | closed |
| Outlines and top pins | release 1.2's | tile 55.404 × 80.190 µm; all 398 signal pins equal to the 1.2 GHz top's in layer, place, size and order | closed |
| Static IR drop | tile ≤ 0.5%, top ≤ 1.5% | tile 0.23% (1.64 mV), top 1.41% (9.86 mV), SRAMs at 6 mW each | closed |
| Power | estimate | one tile 1.53 mW at the typical corner; top 61.0 mW with its tiles | estimate |
| Pass-two latency, throughput | ≤ 23, 32 terms/cycle | 20, 32.000 | closed |
| Own checks | pass | floorplan with 16 planted faults, slices, Vt, clocks, flat timing, unclocked registers, four-state, scan shift with a broken chain, capture, full scan (1,825 and 37,361 registers on chains, 157 of them spare flops), spares with their faults, regions, pins with a moved pin, the tile bench at 714 ps (`make checks-1400`, this build) | closed |
| Hand-off views and their checks | pass | seven models within 5 ps of flat timing (the top's within −2.75 to +1.43 ps), every port's slack under the handed-off SDCs equal to the project's, both planted faults fail (`make handoff-1400`, this build) | closed |
| Flow's final timing against sign-off | within 2 ps, 2% | `make correlation-1400` on this build: every slack row of the top within 2 ps; 15 of 24 rows flagged, all on the flow's pessimistic side | measured |

`signoff/pending` is empty. Open and weak items:

- No release of this build; the last release is 1.5.
- The smallest margins are the 1.2 GHz top's hold, +4.5 ps at FF on a scan
  link in func mode (+4.46 ps in flat timing), and the grade top's setup,
  +10.2 ps at SS on the running sum between two spine stages (+10.21 ps
  flat). The worst clock edges are 74.4 ps (1.2 GHz top, a branch fed by the
  root buffer) and 75.5 ps (grade top, the clock port's wire), against 80 ps.
- The router's model writer read an inverting input path with the other
  edge's setup in the layout of b78952a (10.02 ps optimistic at
  `particle_valid`); the cause was not found, so the model check on every
  hand-off is what guards against it.
- The front end and the register unit enter a reset up to one edge after the
  other units; the register `rst_core_seen_q` duplicates the divider's
  `rst_seen_q` (design review A10), and a core pulse shorter than the
  minimum can change `rst_front_q` on an `axi_clk` edge (A11).
- The reset-edge bench runs two-edge synchronizers only, and both edge
  benches run on RTL alone.
- Synthesis still warns SV-258 at the divider for every `axi_clk` register
  that reads a core register; the check is by structure (`tools/README.rst`).
- The spare check does not judge the keep-outs (design review row S7); the
  layouts are clear of them.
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
| `flow/` | the layout scripts: a shared library and setup, floorplan, slice, power-grid, scan, placement, clock and ECO steps per level, the patched source copies, and the 1.4 GHz grade's settings; `flow/run_counters/` and `flow/counter_clear/` hold two ECOs that run at commit 42a8b96 and are outside the build |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |
| `eco/` | the run-counters and counter-clear patches of the RTL and bench, which make applies to copies of the tree for the tops |
| `signoff/` | sign-off configuration per level and grade, the locked limits, and `pending` (and the configurations of the two ECO levels of commit 42a8b96) |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification (`plan.rst`), the interface, the design review, verification notes, the hand-off views, the integration notes and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD (the routed stages' parasitics, pictures and the project's own checks), Verilator, Python 3 and
GNU make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, which `.ci/run` calls. CI makes both patched
source copies and runs sign-off's lock, design, bench, coverage and mutant
checks at `kse_tile` and `kse_top`, and its lock, design and bench checks at
both grade levels; the benches of the run counters, of the counter clear and
of the reset and response edges at the AXI port; the tile's flow through global placement
with the equivalence proof of its netlist, at both grades; the early sign-off
of all four levels; and the floorplan check of the placed tile and top. On a
clean clone of commit 2f173f0 (the code of this build; later commits change
documents and records) with an empty `HOME`, `.ci/run` ended with
exit 0 after 21.4 minutes (1,281 s), at the lowest priority beside a
sign-off run on the 15 cores, with its lock checks passing; an idle run has
not been timed at this code, so whether CI keeps to its 20 minutes is not
known (release 1.5's idle run took 25.5).

    make signoff                   # all four levels to GDS, sign-off on each, the own checks, both hand-offs
    make release                   # signoff with the release bars, both correlation tables, the checkout check
    make signoff-1400 checks-1400  # the 1.4 GHz grade's part of the graph, and its own checks alone
    make image-1400                # the grade's layout pictures
    make handoff-1400              # the grade's hand-off views in build/handoff_1400 and their checks
    make check-spares-1400         # the spare clusters of both grade levels against the 30 um target
    make grade-tile-final-tile grade-top-final-top   # any tile or top target, for the grade
    make handoff-checked           # the 1.2 GHz hand-off in build/handoff with its model and SDC checks
    make eco-src clear-src         # the patched source copies of both tops
    make sim-reset-edge            # the reset-edge bench of the AXI port on both copies
    make sim-response-edge         # the response-edge bench of the AXI port on both copies
    make sim-counters sim-clear    # the benches of the run counters and of the counter clear
    make check-handoff-sdc         # the hand-off SDCs against the project's, port by port
    make synth-tile place-tile     # tile through placement
    make place-top                 # top through placement (needs the tile's views)
    make worst-paths repair-counts analyses   # the analyses in runs/
    make count                     # cell, flop, clock-gate and SLVT counts
    python3 model/gen_cases.py     # regenerate tests/cases from the model
    python3 model/kse_model.py     # the model's own width checks

The run-counters ECO on release 1.2's top and the counter clear in metal on
release 1.5's grade top are no longer built: both tops are laid out from RTL
that carries them. Their scripts stay in `flow/run_counters/`,
`flow/counter_clear/`, `scripts/clear_checks.mk` and their design and sign-off
files, and run at commit 42a8b96 (`make eco-final`, `make clear-final`).

Every result is rebuilt from committed files into `build/`, and a stage is
redone only when the content of its inputs changes. `make signoff` and
`make release` run their work as a graph of thirteen stages, up to four
side by side, each a serial make call on its tools' pinned thread counts,
with its log in `build/stages/` and its times in `build/stages/stages.tsv`
(Makefile, "STAGE GRAPH"). The release run of 1.5 took 118 minutes on 15
cores (the six sign-off runs 17 to 53 minutes each, the own checks 58, 30
and 40, the hand-offs 17 and 18; record "Release 1.5").
