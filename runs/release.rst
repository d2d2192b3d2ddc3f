Release 1.0
===========

Release 1.0 is the second ``make release`` from a clean checkout. The first,
of commit 37a2e37, passed sign-off at both levels and then failed the
project's clock check. The second, of commit 27350a7, is the release.

Set-up
------

Each run used a fresh clone in a folder beside the other checkouts, with
``build`` a link to a new, empty folder under ``/var/cache``, an empty
environment apart from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, and an empty ``HOME``::

    make release

``make release`` runs ``make signoff SIGNOFF_FLAGS=--release`` (both levels to
GDS, ``signoff run --release`` on ``kse_tile`` and then ``kse_top``, the own
checks and simulations), then ``make handoff``, ``make check-model`` and
``make check-model-fault``. Thread counts are pinned in the make files:
synthesis 6, tile layout 6, top layout 4, sign-off ``-j 4``, model check 3.

First run, commit 37a2e37
-------------------------

Started at 10:15:44 and stopped after 103 minutes with exit 2::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults

    MISS func slow top: worst clock slew 84.2 ps at _4597_/A (divider), 2 pins over 80 ps
         _4597_/A (divider) 84.2 ps
         u_clock_div.div_q$_DFF_P_/QN (divider) 84.1 ps
    check-clocks: FAIL (2 misses)

The record check passed at both levels against the record of the clean run
of 47473db, although the top's layout had changed with commit 6e1c0a2
(setup +15.8 ps against +26.5 ps recorded, within the 16.7 ps allowed). The
divider's output drives the inverter into the clock mux and, through a
buffer, the divider's feedback and ``axi_phase``. Placement repair had put
that buffer 58 µm from the flop, and the wire slowed the clock edge at the
inverter. Commit 27350a7 gives the data loads a buffer beside the flop in the
ECO stage and routes the two nets again; the layout up to fill is the same.
The hand-off was not reached.

Second run, commit 27350a7
--------------------------

Started at 12:09:13 and ended with exit 0 after 125.7 minutes.

===========================================  ==========  ==========
Stage                                        Ended       Took
===========================================  ==========  ==========
kse_tile synthesis to GDS and views          12:09:53    0.7 min
kse_tile sign-off, release bars              12:31:38    21.8 min
kse_top synthesis to final layout and GDS    12:34:51    3.2 min
kse_top sign-off, release bars               13:29:39    54.8 min
own checks and simulations                   14:01:32    31.9 min
hand-off, model checks and planted fault     14:14:54    13.4 min
===========================================  ==========  ==========

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2666.4 wire_length_um=78080 power_mw=1.2502 period_ns=0.833
      setup_slack_ns=0.027624 hold_slack_ns=0.010774

    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       23 of 23 items passed
    figures: ... cell_area_um2=5624.7 wire_length_um=5.4365e+05 power_mw=51.14 period_ns=0.833
      setup_slack_ns=0.015777 hold_slack_ns=0.005994 timed_endpoints=35808 exceptions=9

The top's ir check read 1.19% on VDD and 0.92% on VSS at the coefficient
SRAM, and the tile's 0.19% and 0.20%.

=========  =====  ===========  ===========  ===========  ===========
Level      Mode   Setup SS     Hold SS      Setup FF     Hold FF
=========  =====  ===========  ===========  ===========  ===========
kse_tile   func   +27.6 ps     +27.4 ps     +350.5 ps    +10.8 ps
kse_tile   shift  +5752.5 ps   +27.4 ps     +5864.4 ps   +10.8 ps
kse_top    func   +15.8 ps     +20.3 ps     +175.6 ps    +6.0 ps
kse_top    shift  +550.9 ps    +20.3 ps     +681.3 ps    +6.0 ps
=========  =====  ===========  ===========  ===========  ===========

The own checks that followed, on the same databases, all passed, and so did
the hand-off: six model checks (``check-model: PASS`` each) and the planted
fault (``check-model-fault: fails as it must``). The own checks:

::

    check-floorplan tile: PASS                    (placed and final DEF)
    check-floorplan top: PASS                     (placed and final DEF)
    ok   kse_top  build/kse_top/6_final.v: SLVT 2082 of 32068 cells = 6.5% (LVT 29986, RVT 0), at most 25%
    check-slices: PASS
    ok   func slow top: worst clock slew 74.4 ps at clock_root7646/A (buffer), 0 pins over 80 ps
    check-clocks: PASS
    ok   setup WNS      6.46 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, SS)
    ok   hold  WNS      5.94 ps  TNS        0.00 ps  0 failing endpoints, whole chip     (func, FF)
    check-flat: PASS
    control outputs known from edge 10, 6 after the core reset pin rose
    2 of 2 chains shift correctly over 1173 cycles
    32 of 32 chains shift correctly over 1424 cycles
    2 of 2 chains capture correctly over 8 patterns
    32 of 32 chains capture correctly over 8 patterns
    kse_tile: 1817 of 1817 registers on chains (100.00 %)
    kse_top: 37097 of 37097 registers on chains (100.00 %)

The record check compared both levels with the record of the clean run of
47473db and passed: the top's setup moved from +26.5 to +15.8 ps, within
the 16.7 ps that 2% of the period allows. The record was not renewed.

The final DEF of each level is the same file as that of a build of 27350a7
made beside the run, on which the analyses of the release layout were run
(records "Worst paths by class" and "Inserted cells and SLVT share").
The hand-off's manifest is ``runs/handoff_manifest.tsv``, copied from
``build/handoff/MANIFEST.tsv`` of this run.

