Release 1.1
===========

Release 1.1 moves the force pins and the FIFO's control so that the east cap
follows the data flow to the force port (review row C6, record "Force FIFO in
the east cap"). The RTL, the tile and the outline did not change. It took
five runs of ``make release``, each from a fresh clone with ``build`` a link
to a new, empty folder under ``/var/cache``, an empty environment apart from
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and an empty
``HOME``, set up as for release 1.0 (record "Release 1.0"). The fifth, of
commit bdd5e71, is the release.

Runs that did not release
-------------------------

Commit 837cd59 tried to renew the record on the release run itself
(``make release RELEASE_FLAGS="--release --record"``). Sign-off refuses
that before it starts::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was then renewed by a sign-off run of its own on a build of the
same layout (``signoff run signoff/kse_top.toml --only
placement,routing,power,slack,constrained,exceptions --record``), since the
top's wire length had moved by 2.9%, outside the record's 2%.

The run of commit 53ce398 was stopped by hand after the tile's sign-off had
passed, because the review of the pin change (rows P1 to P3 of the design
review) had shown that the data pins facing the band could not have their
slices beside them. Commit 7f8a9ec moved them out of the band, and the record
was renewed again the same way.

The run of commit 5b49a2a started at 15:47:05 and ended after 73.4 minutes
with exit 2. The tile passed; the top failed one check::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  electrical   11 of 13 items passed, 517 s
            fail slew/func/SS: 1 pins over; worst load_slew10479/A 0.3337 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew10479/A 0.3337 ns (at most 0.32)
    SIGNOFF FAIL kse_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, faults

``load_slew10479`` sat on the select of the clock mux (``test_mode``
inverted into ``u_clock_mux.u_mux/B2``). Placement had left the select
inverter, an ``INVx1``, at the die's north-west corner (35.4, 191.2 µm),
where the mux stood before the clock script moved it to the root, and
placement repair had put two buffers on the way, at (97.4, 112.1) and (119.9,
96.1) µm. From the ``test_mode`` port buffer at (283.9, 112.1) µm to the mux
at (289.3, 96.1) µm the select ran about 680 µm from cell to cell, and the
stretch from the inverter to
the second buffer reached a 334 ps edge at SS in sign-off's extraction. The
flow's own extraction had read it under the limit, as it reads long wires
faster (record "Worst paths by class", section "Flat timing and sign-off").
On release 1.0 the worst slew at SS had been 236.1 ps, on another net.

Commit 95fb26d adds a step to the ECO stage: it walks the select back from
``B2`` to the inverter and on to the ``test_mode`` net that drives the mux's
``A2``, connects the inverter (now ``INVx2``) between those two, places it
beside the mux and removes the buffers. On a build of that commit a partial
sign-off run (``--only electrical,slack,equiv``) passed, with the worst slew
at SS 207.1 ps on ``input3094/A``, setup +23.0 ps and hold +8.2 ps. The
record was not renewed for this change.

The run of commit 95fb26d was stopped by hand 51 minutes in, while the top's
sign-off ran; every check of the top that had ended had passed, the
electrical check among them. The same layout, built beside it, failed the
project's scan trace: setup repair had put a ``CKINVDCx20``
(``rebuffer5050``) on the link from ``scan_in[18]``, and the trace passed
only ``BUF``, ``HB`` and ``INV`` cells, so chain 18 reached nothing and 1,159
flops stood on no chain. ``make scan-shift`` would have failed after
sign-off. Commit bdd5e71 lets the trace pass clock inverters; the layout
scripts are those of 95fb26d.

Release run, commit bdd5e71
---------------------------

Started at 18:02:54 and ended with exit 0 after 104.8 minutes.

===========================================  ==========  ==========
Stage                                        Ended       Took
===========================================  ==========  ==========
kse_tile synthesis to GDS and views          18:03:26    0.5 min
kse_tile sign-off, release bars              18:20:40    17.2 min
kse_top synthesis to final layout and GDS    18:23:15    2.6 min
kse_top sign-off, release bars               19:09:15    46.0 min
own checks and simulations                   19:35:50    26.6 min
hand-off, model checks and planted fault     19:47:43    11.9 min
===========================================  ==========  ==========

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       23 of 23 items passed, 0 s
    figures: ... cell_area_um2=5617.2 wire_length_um=5.2846e+05 power_mw=51.134 period_ns=0.833
      setup_slack_ns=0.023011 hold_slack_ns=0.008207 timed_endpoints=35808 exceptions=9

The top's ir check read 1.19% on VDD (8.32 mV) and 0.92% on VSS (6.45 mV) at
the coefficient SRAM, the tile's 0.19% and 0.20%, and the electrical check's
worst slew at SS was 207.1 ps against 320 ps.

=========  =====  ===========  ===========  ===========  ===========
Level      Mode   Setup SS     Hold SS      Setup FF     Hold FF
=========  =====  ===========  ===========  ===========  ===========
kse_tile   func   +27.6 ps     +27.4 ps     +350.5 ps    +10.8 ps
kse_tile   shift  +5752.5 ps   +27.4 ps     +5864.4 ps   +10.8 ps
kse_top    func   +23.0 ps     +23.4 ps     +187.3 ps    +8.2 ps
kse_top    shift  +603.3 ps    +23.4 ps     +696.0 ps    +8.2 ps
=========  =====  ===========  ===========  ===========  ===========

At TT the top reads +129.7 ps of setup and +13.3 ps of hold in func (shift
+661.8 and +13.3 ps), the tile +257.0 and +17.5 ps. The own checks that
followed all passed, and so did the hand-off: seven model checks
(``check-model: PASS`` each, the tile's TT model among them) and the planted
fault (``check-model-fault: fails as it must``). From the own checks:

::

    check-floorplan tile: PASS                    (placed and final DEF)
    check-floorplan top: PASS                     (placed and final DEF)
    ok   kse_top  build/kse_top/6_final.v: SLVT 1869 of 31709 cells = 5.9% (LVT 29840, RVT 0), at most 25%
    check-slices: PASS
    ok   func slow top: worst clock slew 76.1 ps at clkbuf_leaf_2_u_force_out__04164_/A (buffer), 0 pins over 80 ps
    check-clocks: PASS
    ok   setup WNS     22.16 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, SS)
    ok   hold  WNS      8.26 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, FF)
    check-flat: PASS
    control outputs known from edge 10, 6 after the core reset pin rose
    2 of 2 chains shift correctly over 1173 cycles
    32 of 32 chains shift correctly over 1424 cycles
    2 of 2 chains capture correctly over 8 patterns
    32 of 32 chains capture correctly over 8 patterns
    kse_tile: 1817 of 1817 registers on chains (100.00 %)
    kse_top: 37097 of 37097 registers on chains (100.00 %)

The record check compared both levels with the record renewed on the layout
of 7f8a9ec and passed: the top's setup moved from +25.0 to +23.0 ps with the
ECO change. The record was not renewed.

The final DEF, netlist, extraction and database of each level are the same
files (SHA-256) as those of a build of 95fb26d made beside the run, on which
the analyses of the release layout were run (records "Worst paths by
class", "Inserted cells and SLVT share" and "Force FIFO in the east cap");
the top's GDS differs between the two in its bytes and was not compared
further. The hand-off's LEF, netlist, DEF and models of the top have the
same SHA-256 in both. The hand-off's manifest is
``runs/handoff_manifest.tsv``, copied from ``build/handoff/MANIFEST.tsv`` of
this run.
