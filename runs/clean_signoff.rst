Clean sign-off run of commit 47473db
====================================

This was the first ``make signoff`` from a clean checkout. Both levels were
synthesized, laid out to GDS and passed the sign-off command, and the record
was renewed from it. The project's own checks then stopped on their first
item, a synchronizer at the end of a placed scan chain, so the run as a whole
exited 2. The fix is in commit 6e1c0a2, and the release run repeats the whole
command on it (record "Release 1.0").

Set-up
------

A fresh clone of commit 47473db in a folder beside the other checkouts, with
``build`` a link to a new, empty folder under ``/var/cache``. The command ran
with an empty environment apart from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE``, and with ``HOME`` an empty folder::

    make signoff SIGNOFF_FLAGS=--record

Thread counts are pinned in the make files: synthesis 6, tile layout 6, top
layout 4, equivalence 6, sign-off ``-j 4``. The machine has 15 cores, and
other work ran beside it.

Wall time
---------

The times are the end times of each stage's log and report, from the start
at 08:09:36.

===========================================  ==========  ==========
Stage                                        Ended       Took
===========================================  ==========  ==========
kse_tile synthesis to GDS and views          08:10:06    0.5 min
kse_tile sign-off                            08:27:06    17.0 min
kse_top synthesis and floorplan              08:27:13    0.1 min
kse_top placement, tree, routing, shift,     08:29:45    2.5 min
fill, ECO and merged GDS
kse_top sign-off                             09:29:51    60.1 min
own checks (stopped at the first)            09:30:00    0.2 min
whole run                                                80.4 min
===========================================  ==========  ==========

Verdicts
--------

::

    SIGNOFF PASS kse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2666.4 wire_length_um=78080 power_mw=1.2502 period_ns=0.833
      setup_slack_ns=0.027624 hold_slack_ns=0.010774 timed_endpoints=7536

    SIGNOFF PASS kse_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... synth_cells=26961 cell_area_um2=5639 wire_length_um=5.517e+05 power_mw=51.083
      period_ns=0.833 setup_slack_ns=0.02646 hold_slack_ns=0.007701 timed_endpoints=35808

The top's drc ran on 224 of the die's 1,120 windows of 10 µm, as the command
does for a die of that size, and the tile's on 36 of 54.

=========  =====  ===========  ===========  ===========  ===========
Level      Mode   Setup SS     Hold SS      Setup FF     Hold FF
=========  =====  ===========  ===========  ===========  ===========
kse_tile   func   +27.6 ps     +27.4 ps     +350.5 ps    +10.8 ps
kse_tile   shift  +5752.5 ps   +27.4 ps     +5864.4 ps   +10.8 ps
kse_top    func   +26.5 ps     +23.3 ps     +180.7 ps    +7.7 ps
kse_top    shift  +500.7 ps    +23.3 ps     +652.5 ps    +7.7 ps
=========  =====  ===========  ===========  ===========  ===========

The own checks stopped at the floorplan check of the top's placed DEF::

    MISS 2 synchronizer first stages, none at the end of a chain or ahead of a tile
         u_sync_axi.stage1_q$_DFF_P_ ends a chain at tile input 5
    check-floorplan top: FAIL (1 misses)

The placement stage cut the top's flops into 32 segments by x and asked for a
port on a flop's D net to recognise a synchronizer's first stage. The port's
input buffer stands between them, so no first stage was recognised, and one
ended the segment ahead of tile 5. The same rule guards the cut after the
tree, where the final chains happened to be clean (the check passes on
``6_final.def``). Commit 6e1c0a2 finds the first stage by the synchronizer
wrapper's register name and moves it one place earlier where it would end a
segment. CI runs this check on the placed top, so it would have failed there
too.

Record
------

The layout flow changed between the recorded run and this one (chains by
clock leaf, no tap padding, LVT recovery; record "Closure of both levels"),
and five figures moved by more than the record check allows. The run was
made with ``--record``, and its ``runs/signoff.csv`` is the committed one.

=====================  ===============  ===============
Figure                 Recorded before  This run
=====================  ===============  ===============
kse_tile setup slack   +22.0 ps         +27.6 ps
kse_tile hold slack    +9.6 ps          +10.8 ps
kse_tile power         1.309 mW         1.250 mW
kse_top setup slack    +3.1 ps          +26.5 ps
kse_top hold slack     +9.9 ps          +7.7 ps
kse_top cell area      7,581.5 µm²      5,639.0 µm²
kse_top wire length    533,953 µm       551,699 µm
kse_top power          53.72 mW         51.08 mW
kse_top synth cells    26,879           26,961
=====================  ===============  ===============

Clean against stage by stage
----------------------------

A build of the same commit made stage by stage in the working checkout
(``make views-tile gds-tile gds-top``) gave the same netlists, DEF, SPEF,
databases and tile views at both levels, byte for byte, and the same tables
in the records "Worst paths by class" and "Inserted cells and SLVT share".
The content stamps and pinned thread counts leave nothing to the order or
the date of the stages.
