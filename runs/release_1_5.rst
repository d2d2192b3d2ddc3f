Release 1.5
===========

Release 1.5 is release 1.4 with spare cells in both levels of the 1.4 GHz
grade and the counter clear made in metal on the grade top's spares, the
level ``kse_top_1400_counter_clear`` (specification, "Spare cells" and
"Counter clear, a metal-only change"). It was made by one ``make release``
from a fresh clone of commit f3909e2 beside the project's checkout, where
sign-off compares the lock, with ``build`` a link to a new, empty folder
under ``/var/cache``, an empty environment apart from ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``, and the
thread counts that the make files give every tool.

Release run, commit f3909e2
---------------------------

Started at 19:45:39 and ended with exit 0 at 21:43:10, after 117.5 minutes.
Up to four stages ran side by side (``STAGE_JOBS``). From 19:54 to 20:28 a
rehearsal of CI on a clean clone of commit 85ca7b5 ran beside it at the
lowest scheduling priority and ended with exit 0.

Stage graph, as the Makefile's section "STAGE GRAPH" draws it::

    sources ─┬─ layout ──────┬─ signoff-tile ──┬─ signoff-top ─┬─ correlation
             │               │                 └─ signoff-eco ─┘
             │               ├─ own
             │               ├─ handoff
             │               └──────────────┐
             └─ layout-1400 ─┬──────────────┴─ checks-1400
                             ├─ signoff-tile-1400 ─┬─ signoff-top-1400 ── correlation-1400
                             │                     └────────────────┐
                             └─ layout-clear ─┬─────────────────── signoff-clear
                                              ├─ checks-clear
                                              └─ handoff-1400

Stages as ``build/stages/stages.tsv`` gives them, in the order they ended:

===================  ========  ========  =======  ========================================================================
Stage                Started   Ended     Minutes  What it ran
===================  ========  ========  =======  ========================================================================
sources              19:45:39  19:45:39  0.0      the run-counters patch on a copy of the RTL and bench
layout-1400          19:45:39  19:51:07  5.5      grade tile and top with spares to GDS and views
layout-clear         19:51:07  19:53:13  2.1      counter clear: its patch and reference synthesis, base check, plan and edit, held route, final views, GDS
layout               19:45:39  19:54:23  8.7      tile to GDS and views, top to GDS, ECO base check, edit, GDS
signoff-tile-1400    19:51:07  20:10:32  19.4     ``kse_tile_1400`` sign-off, release bars
signoff-tile         19:54:23  20:11:00  16.6     ``kse_tile`` sign-off, release bars
handoff-1400         19:53:13  20:11:34  18.4     grade hand-off from the counter clear's top, model and SDC checks, faults
handoff              20:11:34  20:28:29  16.9     hand-off from the run-counters ECO's top, model and SDC checks, faults
checks-1400          20:10:32  20:40:48  30.3     own checks of the grade, spare checks and faults, regions, tile bench
checks-clear         20:11:00  20:50:28  39.5     own checks on the counter clear's layout, its planted faults
own                  19:54:23  20:52:39  58.3     own checks and simulations of the three 1.2 GHz levels
signoff-top-1400     20:28:29  21:18:51  50.4     ``kse_top_1400`` sign-off, release bars
correlation-1400     21:18:51  21:19:04  0.2      correlation table of the grade's levels
signoff-clear        20:40:48  21:33:27  52.6     ``kse_top_1400_counter_clear`` sign-off, release bars
signoff-top          20:50:28  21:38:49  48.4     ``kse_top`` sign-off, release bars
signoff-eco          20:52:39  21:42:51  50.2     ``kse_top_run_counters`` sign-off, release bars
correlation          21:42:51  21:43:10  0.3      correlation table of the three 1.2 GHz levels
===================  ========  ========  =======  ========================================================================


The stages' minutes add up to 418 and the run took 118. make again did not
start the ready stages in the order of the graph's list. When the tile
sign-offs ended, about 20:11, the free slots went to the two own-check
stages of the grade and the 1.2 GHz hand-off, so the four top sign-offs
(48 to 53 minutes each) started between 20:28 and 20:52, and the last of
them ended the run. By this run's stage times four slots cannot end the work
in less than 105 minutes (418 stage-minutes over four), so a better order
could save at most 13. The counter clear's layout stage took 2.1 minutes:
its patch, reference synthesis, base check, plan, edit, held route, final
views and GDS.

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kse_top_run_counters: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS kse_tile_1400: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top_1400: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kse_top_1400_counter_clear: 32 passed; not applicable: antenna, faults
    base-check: PASS
    check-checkout: PASS (commit f3909e2, clean)

Every level's record check passed, the counter clear's (its first run to be
judged against its rows) included, so ``runs/signoff.csv`` was not renewed.
No row stands in ``signoff/pending``, so the grade's runs kept the release
bars. Both base checks passed: the rebuilt release 1.2 top against release
1.2's manifest, and the rebuilt grade top against
``runs/grade_top_1400_manifest.tsv``, before the counter clear edited a
copy of it.

The final DEFs of all six levels have the SHA-256 of the development
build's, so the 1.2 GHz part is release 1.4's byte for byte, and the
grade's layouts are those of the records "1.4 GHz grade: spare cells" and
"Counter clear in metal on the grade top".

The clone before and after the run, by ``git status --porcelain --ignored``:
before, only the ignored ``build`` link; after, that link and the ignored
``__pycache__`` folders that Python wrote (``flow/counter_clear``,
``flow/run_counters``, ``scripts``, ``sim``).

Figures of the grade
--------------------

Sign-off's, from the run's ``build/signoff_*``; slack in ps at 714 ps (shift
at 10 ns).

============================  ==========================  ==========================  ==========================
Figure                        ``kse_tile_1400``           ``kse_top_1400``            counter clear
============================  ==========================  ==========================  ==========================
setup, func, SS / TT / FF     +20.2 / +205.5 / +277.5     +29.6 / +114.1 / +161.4     +13.8 / +115.6 / +161.4
hold, func, SS / TT / FF      +31.4 / +18.7 / +12.5       +10.1 / +12.8 / +10.0       +8.5 / +14.2 / +10.1
setup, shift, SS / TT / FF    +5,750.7 / +5,823.6 /       +353.9 / +441.7 / +491.9    +353.9 / +441.6 / +491.8
                              +5,865.5
cells                         19,904                      33,815                      33,815
cell area                     2,800.1 µm²                 5,820.6 µm²                 5,820.6 µm²
utilization                   68.0%                       73.1%                       73.1%
static IR drop                0.23% (1.64 mV)             1.41% (9.85 mV)             1.41% (9.85 mV)
power, typical corner         1.59 mW                     62.7 mW                     62.7 mW
frozen                        \-                          \-                          0 cells added, removed,
                                                                                      moved, resized; 54 nets
============================  ==========================  ==========================  ==========================

Own checks of the grade (stage checks-1400) and of the counter clear's
layout (stage checks-clear), in the functional mode unless named: flat
timing of the whole chip, grade top +20.16 ps of setup at SS, +4.40 ps of
hold at SS and +10.00 ps at FF; counter clear +13.80, +5.30 and +10.08 ps;
shift +353.9 ps of setup and at least +8.57 ps of hold at both. Core
insertion 408.2 ps and AXI 415.1 ps at SS (595 and 714 allowed), skew
43.4 ps and 2.1 ps, every tree pin under 80 ps at every corner and mode
(worst 77.0 ps). SLVT 7.6% of the tile's cells and 8.8% of the top's. All
signal pins of both tops equal to release 1.2's, with the moved pin caught.
1,825 of 1,825 and 37,323 of 37,323 registers on chains, 157 of them spare
flops, shift and capture through every chain and a broken chain caught; the
four-state run and the tile bench at 714 ps passing. The spare check passed
at both levels (worst 24.1 and 25.1 µm) and failed on each planted fault;
the top's utilization by region reads 14.8%, 12.9% and 55.3% placed and
16.7%, 13.2% and 57.6% final (west cap, spine band, east cap). The counter
clear's base, comparison, wiring and mask checks passed and each failed on
its planted fault; its masks changed on V1, M2, V2, M3, V3 and M4 only.

The grade's hand-off is built from the counter clear's top. Its seven timing
models match flat timing within 2.12 ps (top, ``scan_out[2]``), every port
of its twelve SDCs matches the project's constraints to 0.0000 ps, and both
planted faults fail. Its manifest is kept in
``runs/handoff_manifest_1_5_1400.tsv``, and the 1.2 GHz part's in
``runs/handoff_manifest_1_5.tsv``; ``runs/handoff_manifest.tsv`` stays
release 1.2's.

After the run
-------------

``make image-1400`` drew the grade's tile and top from the release's
layouts, with nothing rebuilt, into ``doc/images``. The correlation tables
of the run are in ``runs/correlation_table.rst`` and
``runs/correlation_table_1400.rst``.

Not run in the release: the tile's own bench as sign-off's extra bench, which
a release run leaves out (it ran in stage checks-1400), and the counter
clear's edge bench (``make sim-clear``), which CI runs. CI is not part of the
release run.

