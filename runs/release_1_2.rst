Release 1.2
===========

Release 1.2 answers the hand-off review of release 1.1 (rows D1 to D5 of the
design review): the routed stages take their parasitics from the open
extractor that sign-off runs, the clock root is built at the clock stage, the
hand-off SDCs name their port budgets' reference registers, every layout
session counts its unclocked registers, and the force FIFO's output register
stands by its pins. The RTL, the outline and the pins did not change. It was
made by one ``make release`` from a fresh clone of commit f55ff72, with
``build`` a link to a new, empty folder under ``/var/cache``, an empty
environment apart from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, an empty ``HOME``, and the thread counts of the tools include.

Runs before the release
-----------------------

A ``make signoff`` on a development build of commit b5b2bef ended with both
levels at SIGNOFF PASS (tile 28 checks, top 31, the record check within 2% at
both) and then failed the project's clock check::

    MISS func slow top: worst clock slew 81.1 ps at clock_root7823/A (buffer), 1 pins over 80 ps

The clock pin stands in the channel between two tiles, which holds no rows,
and its net runs 96 µm on M7 to the root buffer. Release 1.1's check had
read the clock pins on the router's own extraction (worst 76.1 ps, at a leaf
buffer); read on the open extractor's parasitics, this wire is over. Sign-off's electrical check does not apply
the SDCs' clock-path limit, so only the project's check saw it. Commit f55ff72
routes that net at M7's next width, 0.16 µm; on a build of it the check read
76.8 ps at worst, on the east trunk buffer, and every own check passed.

A first ``make release``, of commit 6fb9217, was stopped by hand during the
tile's sign-off when this fault was found. The record was not renewed: the record
check of every run above passed within 2%.

Release run, commit f55ff72
---------------------------

Started at 00:10:36 and ended with exit 0 after 110.0 minutes.

===========================================  ==========  ==========
Stage                                        Ended       Took
===========================================  ==========  ==========
kse_tile synthesis to GDS and views          00:11:22    0.8 min
kse_tile sign-off, release bars              00:27:44    16.4 min
kse_top synthesis to final layout and GDS    00:31:50    4.1 min
kse_top sign-off, release bars               01:17:02    45.2 min
own checks and simulations                   01:43:48    26.8 min
hand-off, model and SDC checks, faults       02:00:24    16.6 min
correlation table                            02:00:36    0.2 min
===========================================  ==========  ==========

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       23 of 23 items passed, 0 s
    figures: ... cell_area_um2=5568.1 wire_length_um=5.2538e+05 power_mw=51.019 period_ns=0.833
      setup_slack_ns=0.023377 hold_slack_ns=0.009899 timed_endpoints=35808 exceptions=9

The top's ir check read 1.19% on VDD (8.31 mV) and 0.92% on VSS (6.44 mV) at
the coefficient SRAM, the tile's 0.13% and 0.14%, and the electrical check's
worst slew at SS was 219.0 ps against 320 ps.

Sign-off's slack and the flow's own final sessions on the same layout (one
router session for each level, mode and corner on the flow's extraction,
``make correlation``), in ps, flow / sign-off:

=========  =====  ===================  ===============  ===================  ===============
Level      Mode   Setup SS             Hold SS          Setup FF             Hold FF
=========  =====  ===================  ===============  ===================  ===============
kse_tile   func   +24.4 / +24.5        +29.6 / +29.5    +348.0 / +348.4      +9.9 / +9.9
kse_tile   shift  +5725.7 / +5745.3    +29.6 / +29.5    +5850.4 / +5860.7    +9.9 / +9.9
kse_top    func   +25.8 / +23.4        +20.2 / +20.2    +189.0 / +188.1      +9.9 / +9.9
kse_top    shift  +597.9 / +597.9      +20.2 / +20.2    +691.9 / +691.9      +9.9 / +9.9
=========  =====  ===================  ===============  ===================  ===============

At TT the tile reads +248.6 / +249.0 ps of setup and +17.3 / +17.3 ps of
hold, the top +132.1 / +131.9 and +15.0 / +15.0 ps in func and +658.0 / +658.0
and +15.0 / +15.0 ps in shift. The two rows that differ by more than 2 ps are
explained in the record "Flow against sign-off": the tile's shift setup is an
output path, which the router reads lower, and the top's func setup at SS
counts from another reference register. The ECO stage's own session, with SS
and FF loaded together, read +29.6 ps of setup and +9.9 ps of hold at the top.

Every layout session of both levels printed its count of registers without a
rising clock edge, and every count was 0:

==========  ===========================================================  ===========
Level       Sessions                                                     Count
==========  ===========================================================  ===========
kse_tile    floorplan, global placement, placement, clock tree (2),      0 of 1,817
            routing, fill, ECO, timing views (SS, TT, FF); final timing
            func and shift at SS, TT, FF
kse_top     floorplan, placement, clock tree (3), routing (2), fill (2),  0 of 8,043
            ECO (2), all func; shift stage (2), shift; final timing func
            and shift at SS, TT, FF
==========  ===========================================================  ===========

The own checks, the hand-off and its checks followed, all as they must::

    check-floorplan tile: PASS                    (placed and final DEF)
    check-floorplan top: PASS                     (placed and final DEF)
      ok   out_q to its force_data pin: mean 0.96 um, farthest 1.19 um (bit 31), 0 over 2 um
    ok   kse_top  build/kse_top/6_final.v: SLVT 1530 of 31166 cells = 4.9% (LVT 29636, RVT 0), at most 25%
    check-slices: PASS
    ok   func slow top: worst clock slew 76.8 ps at clock_east7825/A (buffer), 0 pins over 80 ps
    check-clocks: PASS
    ok   setup WNS     19.38 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, SS)
    ok   hold  WNS      9.90 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, FF)
    check-flat: PASS
    control outputs known from edge 10, 6 after the core reset pin rose
    32 of 32 chains shift correctly over 1424 cycles
    32 of 32 chains capture correctly over 8 patterns
    kse_top: 37097 of 37097 registers on chains (100.00 %)
    unclocked fault: PASS
    check-model: PASS                             (seven models, worst 2.36 ps at scan_out[2], top SS)
    check-model-fault: fails as it must
    check-handoff-sdc: PASS                       (both levels, both modes, SS, TT and FF; 0.0000 ps)
    check-handoff-sdc-fault: fails as it must

The final DEF and netlist of each level are the same files (SHA-256) as
those of a development build of f55ff72 made beside the run, and as those of
a rebuild of the top's ECO stage after its comment was corrected (commit
6dfa158). The SPEF files differ from one extraction to the next in their
date line only.

While the run went on, ``make particle-hold`` and ``make analyses`` ran in
the same clone after the top's sign-off, and ``make analyses-images``
wrote four pictures into its ``doc/images``. The hand-off manifest therefore
says "with local changes"; no file that the hand-off reads had changed. The
layout pictures were drawn after the run, in the same clone, by ``make
image-tile image-top image-routed-top``. The manifest is copied into
``runs/handoff_manifest.tsv``.

Not done
--------

- The run's parasitics and timing are those of the kit's one set of
  extraction rules at every corner, as before.
- The DRC of sign-off runs on a sample of windows.
- The pictures were not compared pixel by pixel with a redraw.
