Release 1.5
===========

Release 1.5 is release 1.4 with spare cells in both levels of the 1.4 GHz
grade and one late change made in metal on them (specification, "Spare
cells" and "Counter clear, a metal-only change"). A write to RUN_CYCLES or
FORCE_STALLS with full strobes now clears that counter and gets OKAY on the
grade, where it got SLVERR (interface notes, "Counter clear"). The change is
the level ``kse_top_1400_counter_clear``, and the grade's hand-off is built
from its top. The 1.2 GHz part is release 1.4's, unchanged: ``make``
rebuilds its three levels byte for byte, it has no spares, and a late change
to it remains an all-layer ECO. The grade's release 1.4 layouts stay
buildable from commit 17cf625.

It was built and signed off by one ``make release`` from a clean checkout of
commit f3909e2 in 118 minutes (record "Release 1.5"). All six levels end
SIGNOFF PASS under the release bars: ``kse_tile`` with 28 checks,
``kse_top`` with 31, ``kse_top_run_counters`` with 32, ``kse_tile_1400`` with
28, ``kse_top_1400`` with 31 and ``kse_top_1400_counter_clear`` with 32.
Every own check passes on the final layouts, and both hand-offs are built
and pass their model and constraint checks. The grade at 714 ps, in
sign-off: setup +20.2 ps (tile), +29.6 ps (top) and +13.8 ps (counter clear)
at SS, hold +12.5, +10.0 and +8.5 ps at their worst corners, in both modes;
flat timing of the counter clear's chip +13.80 ps of setup at SS and
+5.30 ps of hold.

Spares per level, of the final layouts: 212 cells in each tile (172 spares in
4 clusters and 40 tie cells, 1.08% beside its other cells) and 656 at the
top (532 spares in 29 clusters and 124 tie cells, 1.98%). Every standard
cell lies within 25.1 µm of a spare of each kind, against 30 µm.

The counter clear uses 24 spares of the cluster beside the register unit
(9 NAND2, 4 NOR2, 3 AOI21, 3 INV, 2 BUF, 2 BUF4, 1 XOR2) and adds, removes,
moves and resizes no cell. It reroutes 54 nets on M2 to M4 and holds every
other wire; the masks of V1, M2, V2, M3, V3 and M4 change, and no other.

Release 1.4
===========

Release 1.4 is release 1.3 with the 1.4 GHz grade (specification, "1.4 GHz
grade"): the same engine closed at 714 ps in the same outlines, with the same
pins and cycle behaviour, as the levels ``kse_tile_1400`` and
``kse_top_1400``. The 1.2 GHz part is release 1.3's, unchanged: ``make``
rebuilds its three levels byte for byte. The grade's hand-off is built by
``make handoff-1400`` into a folder of its own, under the level names
``kse_tile`` and ``kse_top``.

It was built and signed off by one ``make release`` from a clean checkout of
commit 17cf625 in 101 minutes (record "Release 1.4"). All five levels end
SIGNOFF PASS under the release bars: ``kse_tile`` with 28 checks, ``kse_top``
with 31, ``kse_top_run_counters`` with 32, ``kse_tile_1400`` with 28 and
``kse_top_1400`` with 31. Every own check passes on the final layouts of both
parts, and both hand-offs are built and pass their model and constraint
checks.

The grade at 714 ps, in sign-off: setup +14.0 ps (tile) and +9.7 ps (top) at
SS, hold +12.3 ps and +9.9 ps at FF, in both modes; flat timing of the whole
chip +9.66 ps of setup at SS and +9.90 ps of hold at FF; core insertion
412.1 ps and AXI 451.5 ps at SS, skew 46.0 and 3.7 ps; SLVT 10.2% of the
tile's cells and 14.9% of the top's; static IR drop 0.16% and 1.41%.

Changes for integration, for a system that takes the grade: ``clk`` at
714 ps and the AXI clock at 1,428 ps, port budgets of 286 ps (particle),
357 ps (force and ``axi_phase``) and 643 of 1,428 ps (AXI4-Lite), power of
about 61.7 mW at the typical corner against 51.2 mW, and nothing else
(integration notes, "1.4 GHz grade"). A system that keeps the 1.2 GHz part
sees no change from release 1.3.

Changes in the build: ``make signoff`` and ``make release`` run a graph of
fourteen stages, up to four side by side, each a serial make call on pinned
thread counts, with its log and times in ``build/stages/``. make does not
keep the graph's order among stages that are ready at once, so in the
release run two sign-off runs waited 17 and 30 minutes for a slot behind the
own checks (record "Release 1.4").

Open: nothing of the grade stands in ``signoff/pending``. Its top has the
smallest setup margin of any level (+9.7 ps at SS), and its weak items are
otherwise those of the 1.2 GHz part (integration notes, "Known weak items").

Release 1.3
===========

Release 1.3 is release 1.2 with one functional ECO on the top, which adds the
read-only registers RUN_CYCLES (0x14) and FORCE_STALLS (0x18) (interface
document, "Run counters"; integration notes, "Run counters ECO"). The tile,
the outline, the pins and the limits are those of release 1.2, and ``make``
still rebuilds release 1.2's databases unchanged. The ECO is a patch in
``eco/run_counters/`` and a script on a copy of the signed-off top.

It was built and signed off by one ``make release`` from a clean checkout of
commit 9867771 in 191 minutes (record "Release 1.3"). All three levels end
SIGNOFF PASS under the release bars: ``kse_tile`` with 28 checks,
``kse_top`` with 31 and ``kse_top_run_counters``, the released top, with 32.
The ECO level has 755 cells added, 90 removed, none moved and 1,240 nets
routed again, +22.4 ps of setup at SS and +8.5 ps of hold at FF in the
functional mode, and +600.7 ps and +8.5 ps in shift. Every own check passes
on the final layouts, and the hand-off is built from the ECO's top and
checked. The release's figures equal those of the ECO's development build.

Changes for integration:

- Two more registers in the AXI4-Lite map. Reads of 0x14 and 0x18 give OKAY
  where they gave DECERR, and writes give SLVERR.
- The top's hand-off views (database, DEF, netlist, SPEF, GDS, LEF, Liberty,
  SDCs) come from the ECO's layout. The port list and the pins are unchanged.
- The correlation table and every other output of ``make release`` go to
  ``build/``, and the release ends with a check that its checkout is
  unchanged.

Open: the clock-path limit was met on the ECO after its timing round, not by
a rule (record "Run counters ECO"). The specification's credit text now gives
the credit return edge by edge. The loop is 26 edges, not 27, so the 32
records leave six spare (review row E10, closed).

Release 1.2
===========

Release 1.2 of Fushune-KSE changes how the block is laid out and handed off,
not what it does: the RTL, the outline, the pins and the limits are those of
release 1.1. It answers the five points of the hand-off review (rows D1 to D5
of the design review). It was built and signed off by one ``make release``
from a clean checkout of commit f55ff72 (record "Release 1.2" in ``runs/``).
Both levels end SIGNOFF PASS under the release bars, the project's own checks
pass, and the hand-off is built and checked.

Changes from release 1.1
------------------------

- Every routed stage takes its parasitics from the open extractor that
  sign-off runs, so the repairs after routing close against the wires they
  are judged on. The flow's final timing of each level, mode and corner is
  set beside sign-off's in a generated table (record "Flow against
  sign-off").
- The clock port's net is routed at M7's next width: on the open extractor's
  wires its edge at the root buffer had reached 81.1 ps, over the 80 ps limit.
- The clock stage places the clock mux's select inverter beside the mux and
  puts the divider's data loads behind a buffer of their own; the ECO stage
  keeps only timing repair and its gates.
- The hand-off carries one SDC for each level, mode and corner with every
  port budget's reference register named, readable without the sign-off
  command's helper, and a check compares each port's slack under it with the
  project's SDC (``make check-handoff-sdc``). Receivers of release 1.1 must
  switch from ``kse_*.func.sdc`` and ``kse_*.shift.sdc`` to these files.
- Every layout session counts the registers without a rising clock edge and
  stops on any; shift sessions hold scan enable at the scan flops.
- Each bit of the force FIFO's output register stands by script at the east
  end of the row of its pin.
- The top's hold repairs no longer pad ends that already meet their margin,
  which cut the particle port's hold buffers (record "Particle port hold
  buffers").
- Picture captions name the make target and the commit that drew them.

Figures against the specification's targets
-------------------------------------------

The figures are those of the release run unless the last column names
another run. Slack is sign-off's, at SS for setup and FF for hold.

==========================================  ==========================  ===================================  ==========================
Target                                      Specification               Release 1.2                          Run
==========================================  ==========================  ===================================  ==========================
Core clock                                  1.2 GHz (833 ps) at SS      met at both levels                   sign-off
Setup, kse_tile, func / shift               ≥ 0                         +24.5 ps / +5,811.8 ps               sign-off
Hold, kse_tile, both modes                  ≥ 0                         +9.9 ps                              sign-off
Setup, kse_top, func / shift                ≥ 0                         +23.4 ps / +597.9 ps                 sign-off
Hold, kse_top, both modes                   ≥ 0                         +9.9 ps                              sign-off
Flow's final timing against sign-off        within 2 ps (the review)    hold equal; setup within 1 ps but    ``make correlation``
                                                                        output paths and one top row
Flat timing of the whole block              ≥ 0                         +19.4 ps setup, +9.9 ps hold         ``make check-flat``
Insertion delay, clk to any register        ≤ 595 ps, 714 via divider   419.3 ps core, 428.4 ps AXI          ``make check-clocks``
Skew within a domain                        ≤ 100 ps                    60.7 ps core, 1.4 ps AXI             ``make check-clocks``
Clock edges (the SDCs' limit)               ≤ 80 ps                     76.8 ps top, 54.1 ps tile            ``make check-clocks``
Static IR drop per rail, tile / top         0.5% / 1.5% (2% shared)     0.14% / 1.19%                        sign-off
Pass-two latency                            ≤ 23 cycles                 20 cycles                            bench
Throughput                                  16 × lanes terms a cycle    32.000 at 2 lanes                    bench
SLVT share, tile / top                      ≤ 25%                       2.3% / 4.9%                          ``make check-vt``
Channels between tiles                      ≤ 12 µm                     6.372 µm                             ``make check-floorplan``
Slice registers                             within 2 µm, in bit order   600 at 0.000 µm                      ``make check-slices``
Outline                                     about 3:1, fixed at freeze  553.932 × 192.780 µm (2.87:1)        sign-off goals
Full scan, tile / top                       every register on a chain   1,817 of 1,817 / 37,097 of 37,097    ``make scan-count``
Scan shift and capture                      pass                        every chain, both levels             ``make scan-shift``,
                                                                                                             ``make scan-capture``
Timing models against flat timing           within 5 ps                 7 of 7 pass, worst 2.4 ps            ``make check-model``
Hand-off SDCs against the project's         every port equal            12 of 12, 0.0000 ps                  ``make check-handoff-sdc``
Power on the workload, typical corner       estimate                    51.0 mW, 1.26 mW a tile              sign-off
==========================================  ==========================  ===================================  ==========================

Open items
----------

- The router's timer reads output ports 7 to 43 ps lower than sign-off, and
  the port budgets' reference register can differ between the flow's
  sessions and sign-off's; in the release the top's func setup at SS reads
  +25.8 ps in the flow's final session against +23.4 ps at sign-off (record
  "Flow against sign-off").
- The particle port still holds about 13 ps more than the ECO stage aims for,
  about one hold buffer a port over what the budget costs (420 buffers, 587
  in release 1.1). The entries of ten force FIFO bits stand more than 30 µm
  from their output register, which now stands beside its pin.
- The handed-off shift-mode SDCs of the release run name reference
  registers 3.2 to 3.3 ps of clock arrival away from sign-off's, because the
  resolving session read the kit's clock gate as it is and counted only the
  ungated registers in the mean (views notes, "Constraints"). The functional
  files name sign-off's. After the release the session puts the constant on
  the scan flops, and ``make handoff`` names sign-off's registers in both
  modes; a receiver who needs those files rebuilds the hand-off from main.
- Top core skew at SS rose to 60.7 ps (48.7 ps in release 1.1), within the
  100 ps limit, and the worst clock edge stands 3.2 ps under its limit.
- Power and every figure through an SRAM rest on the SRAMs' typical-only
  models and are estimates. Sign-off's DRC ran on a sample of windows.
- The switching of ``scan_en`` between shift and capture is not timed, and
  capture on the divided clock is not simulated. The model check covers no
  port at a non-zero input slew.

Release 1.1
===========

Release 1.1 of Fushune-KSE moves the force port's pins and the force FIFO's
control so that the east cap follows the data flow to the force port (review
rows C6 and P1 to P3). The RTL, the tile, the outline and the limits are
those of release 1.0. It was built and signed off by one ``make release``
from a clean checkout of commit bdd5e71 (record "Release 1.1" in ``runs/``).
Both levels end SIGNOFF PASS under the release bars, the project's own checks
pass, and the hand-off views are built and checked against flat timing of
their layouts.

Changes from release 1.0
------------------------

- The 112 ``force_data`` pins stand on M4 in bit order from the south, bits 0
  to 55 between the south edge and the spine band and bits 56 to 111 between
  the band and the north edge; ``force_valid`` and ``force_ready`` stand 1 µm
  either side of the band's middle. The chip's force accumulator sees a new
  pin map on the east edge (integration notes, "Pins").
- The FIFO's pointers, count, output valid and credit, the logic that feeds
  them and the 31 entry clock gates are fenced at the band's middle during
  global placement.
- The ECO stage puts the clock mux's select inverter beside the mux and
  removes the buffers that placement gave its wires.
- The floorplan check holds the force data pins in bit order and out of the
  band, the model check also covers the tile's TT model, and the scan trace
  passes clock inverters that repair puts on a chain.
- The plan states the port budgets and the clock arrival they count from.

Figures against the specification's targets
-------------------------------------------

The figures are those of the release run unless the last column names
another run. Slack is sign-off's, at SS for setup and FF for hold.

==========================================  ==========================  ===================================  ==========================
Target                                      Specification               Release 1.1                          Run
==========================================  ==========================  ===================================  ==========================
Core clock                                  1.2 GHz (833 ps) at SS      met at both levels                   sign-off
Setup, kse_tile, func / shift               ≥ 0                         +27.6 ps / +5,752 ps                 sign-off
Hold, kse_tile, both modes                  ≥ 0                         +10.8 ps                             sign-off
Setup, kse_top, func / shift                ≥ 0                         +23.0 ps / +603.3 ps                 sign-off
Hold, kse_top, both modes                   ≥ 0                         +8.2 ps                              sign-off
Flat timing of the whole block              ≥ 0                         +22.2 ps setup, +8.3 ps hold         ``make check-flat``
Insertion delay, clk to any register        ≤ 595 ps, 714 via divider   409.1 ps core, 448.2 ps AXI          ``make check-clocks``
Skew within a domain                        ≤ 100 ps                    48.7 ps core, 5.3 ps AXI             ``make check-clocks``
Clock edges (the SDCs' limit)               ≤ 80 ps                     76.1 ps top, 50.2 ps tile            ``make check-clocks``
Static IR drop per rail, tile / top         0.5% / 1.5% (2% shared)     0.20% / 1.19%                        sign-off
Pass-two latency                            ≤ 23 cycles                 20 cycles                            bench
Throughput                                  16 × lanes terms a cycle    32.000 at 2 lanes                    bench
SLVT share, tile / top                      ≤ 25%                       2.2% / 5.9%                          ``make check-vt``
Channels between tiles                      ≤ 12 µm                     6.372 µm                             ``make check-floorplan``
Slice registers                             within 2 µm, in bit order   600 at 0.000 µm                      ``make check-slices``
Outline                                     about 3:1, fixed at freeze  553.932 × 192.780 µm (2.87:1)        sign-off goals
Full scan, tile / top                       every register on a chain   1,817 of 1,817 / 37,097 of 37,097    ``make scan-count``
Scan shift and capture                      pass                        every chain, both levels             ``make scan-shift``,
                                                                                                             ``make scan-capture``
Timing models against flat timing           within 5 ps                 7 of 7 pass, worst 2.3 ps            ``make check-model``
Power on the workload, typical corner       estimate                    51.1 mW, 1.25 mW a tile              sign-off
==========================================  ==========================  ===================================  ==========================

Open items
----------

- Ten bits of the force FIFO, seven of them of F_y, stand more than 30 µm
  from their pins, because the placer put their slices in or south of the
  band. No FIFO path is within 20 ps of failing; fencing the slices by bit
  was not tried.
- The flow's own extraction reads long wires faster than sign-off's. One
  select net passed the flow and failed sign-off's slew limit until the ECO
  stage moved its inverter, and the flow's and the flat check's slack run a
  few picoseconds ahead of sign-off's (record "Worst paths by class").
- The particle port's hold buffers rose from 357 to 587 with the clock tree's
  new balance; the cause in the west cap was not traced further.
- Power and every figure through an SRAM rest on the SRAMs' typical-only
  models and are estimates. Sign-off's DRC ran on a sample of windows.
- The switching of ``scan_en`` between shift and capture is not timed, and
  capture on the divided clock is not simulated. The model check covers no
  port at a non-zero input slew.
- Nothing stands in ``signoff/pending``.

Release 1.0
===========

Release 1.0 of Fushune-KSE is the reciprocal-space Ewald engine as two
hardened levels on ASAP7 at 1.2 GHz: ``kse_tile`` with two lanes, placed
sixteen times, and ``kse_top`` with the spine, the sequencer, the AXI4-Lite
slave, the force FIFO and two SRAMs. It was built and signed off by one
``make release`` from a clean checkout of commit 27350a7 (record
"Release 1.0" in ``runs/``). Both levels end SIGNOFF PASS under the release
bars, the project's own checks pass, and the hand-off views are built and
checked against flat timing of their layouts.

Contents
--------

``make release`` runs ``make signoff`` with ``signoff run --release`` for
``kse_tile`` and then ``kse_top``, and then ``make handoff``, ``make
check-model`` and ``make check-model-fault``. The hand-off in
``build/handoff/`` holds, for each level, the final database, DEF, GDS (the
top's with every tile merged), netlist, SPEF at each corner, the SDC of each
mode, a LEF abstract and Liberty models at SS and FF (the tile's also at TT,
the top's in both modes). None of these files is committed. The release
run's manifest, with each file's size, SHA-256 and make target, is
``runs/handoff_manifest.tsv``. "Hand-off views" describes each view, and the
integration notes describe the block as chip integration sees it.

Figures against the specification's targets
-------------------------------------------

The figures are those of the release run unless the last column names
another run. Slack is sign-off's, at SS for setup and FF for hold.

==========================================  ==========================  ===================================  ==========================
Target                                      Specification               Release 1.0                          Run
==========================================  ==========================  ===================================  ==========================
Core clock                                  1.2 GHz (833 ps) at SS      met at both levels                   sign-off
Setup, kse_tile, func / shift               ≥ 0                         +27.6 ps / +5,752 ps                 sign-off
Hold, kse_tile, both modes                  ≥ 0                         +10.8 ps                             sign-off
Setup, kse_top, func / shift                ≥ 0                         +15.8 ps / +550.9 ps                 sign-off
Hold, kse_top, both modes                   ≥ 0                         +6.0 ps                              sign-off
Flat timing of the whole block              ≥ 0                         +6.5 ps setup, +5.9 ps hold          ``make check-flat``
Insertion delay, clk to any register        ≤ 595 ps, 714 via divider   426.0 ps core, 426.2 ps AXI          ``make check-clocks``
Skew within a domain                        ≤ 100 ps                    60.8 ps core, 9.5 ps AXI             ``make check-clocks``
Clock edges (the SDCs' limit)               ≤ 80 ps                     74.4 ps top, 50.2 ps tile            ``make check-clocks``
Static IR drop per rail, tile / top         0.5% / 1.5% (2% shared)     0.20% / 1.19%                        sign-off
Pass-two latency                            ≤ 23 cycles                 20 cycles                            bench
Throughput                                  16 × lanes terms a cycle    32.000 at 2 lanes                    bench
SLVT share, tile / top                      ≤ 25%                       2.2% / 6.5%                          ``make check-vt``
Channels between tiles                      ≤ 12 µm                     6.372 µm                             ``make check-floorplan``
Slice registers                             within 2 µm, in bit order   600 at 0.000 µm                      ``make check-slices``
Outline                                     about 3:1, fixed at freeze  553.932 × 192.780 µm (2.87:1)        sign-off goals
Full scan, tile / top                       every register on a chain   1,817 of 1,817 / 37,097 of 37,097    ``make scan-count``
Scan shift and capture                      pass                        every chain, both levels             ``make scan-shift``,
                                                                                                             ``make scan-capture``
Timing models against flat timing           within 5 ps                 6 of 6 pass, worst 2.5 ps            ``make check-model``
Power on the workload, typical corner       estimate                    51.1 mW, 1.25 mW a tile              sign-off
==========================================  ==========================  ===================================  ==========================


Open items
----------

- The force FIFO's read side does not follow the data flow to the force
  port (review row C6). Its output registers stand 52.6 µm from their pins
  on average, because the pins run in nearly the reverse of the registers'
  bit order. No FIFO path fails, and the change would move the force pins
  of the abstract, so it was left for a later release.
- The top's hold margin at FF is +6.0 ps, 1.0 ps above the closure aim of
  +5 ps. Flat timing with the layout's own extraction reads +6.5 ps of setup
  on the particle port's credit counter, below the +10 ps aim, against
  sign-off's +15.8 ps. The gap between the two was not traced.
- Power and every figure through an SRAM rest on the SRAMs' typical-only
  models and are estimates. Sign-off's DRC ran on a sample of windows (224 of
  1,120 at the top, 36 of 54 in the tile).
- The switching of ``scan_en`` between shift and capture is not timed, and
  capture on the divided clock is not simulated.
- The model check covers neither the tile's TT model nor ports at a non-zero
  input slew.
- Nothing stands in ``signoff/pending``.

