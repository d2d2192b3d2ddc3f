Release 1.4
===========

Release 1.4 is release 1.3 with the 1.4 GHz grade (specification, "1.4 GHz
grade"), the levels ``kse_tile_1400`` and ``kse_top_1400``. It was made by one
``make release`` from a fresh clone of commit 17cf625 beside the project's
checkout, where sign-off compares the lock, with ``build`` a link to a new,
empty folder under ``/var/cache``, an empty environment apart from ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``, and the
thread counts that the make files give every tool. Commit 17cf625 adds to the
development build of the grade (record "1.4 GHz grade: tile and top trials")
the stage graph of make signoff
and make release, and content stamps that make calls side by side can read
together. Neither changes what the stages build.

Release run, commit 17cf625
---------------------------

Started at 13:09:38 and ended with exit 0 at 14:50:55, after 101.3 minutes,
with nothing else running on the 15 cores. Up to four stages ran side by side
(``STAGE_JOBS``). At the four times they were read, the load average stood
between 8.5 and 12.3 and at most 18 GB of the 47 GB of memory was in use.

Stage graph, as the Makefile's section "STAGE GRAPH" draws it::

    sources ─┬─ layout ──────┬─ signoff-tile ──┬─ signoff-top ─┬─ correlation
             │               │                 └─ signoff-eco ─┘
             │               ├─ own
             │               ├─ handoff
             │               └──────────────┐
             └─ layout-1400 ─┬──────────────┴─ checks-1400
                             ├─ handoff-1400
                             └─ signoff-tile-1400 ── signoff-top-1400 ── correlation-1400

Stages as ``build/stages/stages.tsv`` gives them, in the order they ended:

===================  ========  ========  =======  =======================================================
Stage                Started   Ended     Minutes  What it ran
===================  ========  ========  =======  =======================================================
sources              13:09:38  13:09:38  0.0      the run-counters patch on a copy of the RTL and bench
layout-1400          13:09:38  13:16:07  6.5      grade tile to GDS and views, grade top to GDS
layout               13:09:38  13:18:04  8.4      tile to GDS and views, top to GDS, ECO base check, edit, GDS
handoff-1400         13:16:07  13:33:27  17.3     grade hand-off, model and SDC checks, planted faults
signoff-tile         13:18:04  13:34:12  16.1     ``kse_tile`` sign-off, release bars
signoff-tile-1400    13:16:07  13:34:14  18.1     ``kse_tile_1400`` sign-off, release bars
handoff              13:34:12  13:51:13  17.0     hand-off from the ECO's top, model and SDC checks, faults
checks-1400          13:33:27  14:03:55  30.5     own checks and simulations of the grade, tile bench at 714 ps
own                  13:18:04  14:16:39  58.6     own checks and simulations of the three 1.2 GHz levels
signoff-top          13:34:14  14:20:20  46.1     ``kse_top`` sign-off, release bars
signoff-eco          13:51:13  14:38:47  47.6     ``kse_top_run_counters`` sign-off, release bars
correlation          14:38:47  14:39:06  0.3      correlation table of the three 1.2 GHz levels
signoff-top-1400     14:03:55  14:50:44  46.8     ``kse_top_1400`` sign-off, release bars
correlation-1400     14:50:44  14:50:55  0.2      correlation table of the grade's levels
===================  ========  ========  =======  =======================================================

The stages' minutes add up to 313 and the run took 101. Each stage ran beside
others, so its minutes are longer than it would take alone; release 1.3's
run, one stage after another, took 191 minutes for the 1.2 GHz part alone.

make did not start the ready stages in the order of the graph's list. When the
two tile sign-offs ended, two seconds apart, the free slots went to the
1.2 GHz hand-off and the top's sign-off, and the grade's checks had taken one
when the grade's hand-off ended, so the ECO's sign-off waited 17 minutes for
a slot (ready at 13:34:12, started at 13:51:13) and the grade top's 30 minutes
(ready at 13:34:14, started at 14:03:55). The grade top's sign-off ended the
run. An order that gives the sign-off runs their slots first is not written,
and what it would save has not been measured. By this run's stage times, four
slots cannot end the work in less than 78 minutes (313 stage-minutes over four
slots), so it could save at most 23; a fifth slot would put about 18 threads
on the 15 cores. The Makefile's comment on the
graph says how make picks.

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kse_top_run_counters: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kse_tile_1400: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top_1400: 31 passed; not applicable: frozen, antenna, faults
    base-check: PASS
    check-checkout: PASS (commit 17cf625, clean)

Every level's record check passed, the grade top's (its first run to be
judged against its rows) included, so ``runs/signoff.csv`` was not renewed.
No row stands in ``signoff/pending``, so the grade's runs kept the release
bars. The ECO's base check found the rebuilt release 1.2 top's DEF and
netlist equal to release 1.2's manifest.

The final DEFs of all five levels have the SHA-256 of the development
build's. The 1.2 GHz part's hand-off files equal release 1.3's
(``runs/handoff_manifest_1_3.tsv``) but for the GDS files, whose merge writes its date, and the SPEF files,
whose ``*DATE`` line differs and whose other lines are equal.

The clone before and after the run, by ``git status --porcelain --ignored``:
before, only the ignored ``build`` link; after, that link and the ignored
``scripts/__pycache__/`` and ``sim/__pycache__/`` that Python wrote.

Figures of the grade
--------------------

Sign-off's, from ``build/signoff_tile_1400`` and ``build/signoff_top_1400``
of the run; slack in ps at 714 ps (shift at 10 ns).

============================  ================================  =============================================
Figure                        ``kse_tile_1400``                 ``kse_top_1400``
============================  ================================  =============================================
setup, func, SS / TT / FF     +14.0 / +205.3 / +283.0           +9.7 / +101.6 / +142.6
hold, func, SS / TT / FF      +30.4 / +18.0 / +12.3             +20.6 / +14.8 / +9.9
setup, shift, SS / TT / FF    +5,738.3 / +5,813.0 / +5,857.5    +380.2 / +453.5 / +496.2
hold, shift, SS / TT / FF     +30.4 / +18.0 / +12.3             +20.6 / +14.8 / +9.9
cells                         19,764                            33,703, the 16 tiles and 2 SRAMs as macros
cell area                     2,767.1 µm²                       5,751.4 µm² of cells, 72,162.8 µm² of macros
utilization                   67.2%                             73.1%
static IR drop                0.16% (1.09 mV)                   1.41% (9.84 mV)
power, typical corner         1.53 mW                           61.7 mW, 44.4 mW of it in the macros
============================  ================================  =============================================

Own checks of the grade (stage checks-1400): flat timing of the whole chip
+9.66 ps of setup at SS and +9.90 ps of hold at FF in the functional mode,
+380.22 ps and +9.90 ps in shift; core insertion 412.1 ps and AXI 451.5 ps at
SS (595 and 714 allowed), skew 46.0 ps and 3.7 ps; the worst clock edge
73.0 ps in the top and 62.7 ps in the tile, every tree pin read at every
corner and mode; SLVT 10.2% of the tile's cells and 14.9% of the top's; all
signal pins of the top equal to release 1.2's, with the moved pin caught;
the floorplan check failing on each of its 16 planted faults; 1,817 of 1,817
and 37,166 of 37,166 registers on chains, shift and capture through every
chain and a broken chain caught; the four-state run with control outputs known
6 edges after the core reset pin rises; the tile bench passing at 714 ps on
the grade tile's RTL and final netlist, with its rising edges 0.714 ns apart.
The grade's seven timing models match flat timing within 2.33 ps (top SS,
``scan_out[2]``), every port of its twelve SDCs matches the project's
constraints to 0.0000 ps, and both planted faults fail.

Figures of the 1.2 GHz part
---------------------------

Equal to release 1.3's (record "Release 1.3") to the last digit: the ECO
level +22.4 ps of setup at SS and +8.5 ps of hold at FF, flat +18.62 ps and
+8.48 ps, core insertion 419.4 ps and AXI 431.8 ps, skew 60.8 and 1.9 ps,
the hand-off's models within 2.36 ps.

After the run
-------------

The clone was moved to commit d86769d, which adds the grade's picture target
and a comment, and ``make image-tile image-top image-routed-top image-eco
image-1400`` drew the pictures of all five levels from the release's
layouts, with nothing rebuilt; they were copied into ``doc/images``. The
hand-off manifests are kept in ``runs/handoff_manifest_1_4.tsv`` (the 1.2 GHz
part, whose top is the ECO's) and ``runs/handoff_manifest_1_4_1400.tsv`` (the
grade). ``runs/handoff_manifest.tsv`` stays release 1.2's, since the ECO's
base check compares the rebuilt 1.2 top with it. The correlation tables of
the run are in ``runs/correlation_table.rst`` and
``runs/correlation_table_1400.rst``.

Not run in the release: the tile's own bench as sign-off's extra bench, which
a release run leaves out; it ran in stage checks-1400 instead. CI is not part
of the release run.
