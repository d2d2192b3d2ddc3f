1.4 GHz grade: tile and top trials
==================================

The released layouts miss 714 ps by up to 95 ps on every class of path that
has work in it (record "1.4 GHz grade: the signed-off layouts at 714 ps").
These trials rebuilt both levels from RTL under the grade's constraints, with
the tile's and top's own scripts, to find which fixes close the grade and
what they cost. Every layout below was made on the development build of
commit 8441a47 and later, by ``make grade-tile-...`` and ``make
grade-top-...``, or by the same rules with another folder and settings file
where a row says so. Figures are the layout flow's own timing at SS (setup)
and FF (hold), on the open extractor's parasitics for the routed stages,
unless a row names sign-off.

Tile
----

Synthesis at 714 ps met the clock by its own estimate with 1 ps to spare, at
17,669 cells and 2,418.7 µm² (17,090 and 2,352.8 µm² at 833 ps), with 10.7% of
the cells SLVT. The RTL was not changed. The layout repairs of the 1.2 GHz
flow keep to LVT, and the question was where SLVT may come back in.

=====  ==========================  ======  ======  ======  ======  ========  =====  ========
Trial  SLVT in the repairs         Place   Tree    Route   Final   Hold FF   SLVT   Outline
=====  ==========================  ======  ======  ======  ======  ========  =====  ========
1      every stage                 +17.8   +16.7   +25.6   +25.6   +8.8      32.6%  own
2      none                        +3.8    −13.3   −5.9    −5.7    +12.4     3.5%   own
3      tree, route and final       +3.8    +19.3   +24.9   +24.9   +7.2      27.0%  own
4      final rounds, target 10 ps  +3.8    −13.3   −5.9    +10.0   +11.6     4.5%   own
5      final rounds, target 20 ps  +3.8    −13.3   −5.9    +20.0   +12.5     6.7%   own
6      final rounds, target 20 ps  ..      ..      −14.8   +13.9   +12.3     10.2%  1.2 GHz
=====  ==========================  ======  ======  ======  ======  ========  =====  ========

Trials 1 and 3 break the limit of 25% SLVT. Trial 2 misses by 5.7 ps with a
total of −60.8 ps. Letting the final stage's rounds take SLVT cells (trials
4 and 5) closes the tile at a small share, since the rounds repair only the
paths that still fail on the extracted wires. The grade takes trial 5's
settings (``flow/kse_tile_1400/settings.tcl``).

Trials 1 to 5 sized their core from the grade's own cells at 60%, which gave
999 sites by 293 rows, a die of 4,559.7 µm². The first sign-off run of the
grade tile (trial 5) passed every check but the goal on the die area
(4,559.7 against at most 4,443 µm²), since the grade must keep the 1.2 GHz
outline. Trial 6 fixes the core at 986 sites by 289 rows, the 1.2 GHz tile's,
which starts at 61.4% and ends at 67.2%. The tighter core loses about 9 ps
before the final rounds, and the three rounds stop at +13.9 ps, short of the
20 ps target but with 0 router violations.

Sign-off of trial 6 (``make signoff-tile-1400 SIGNOFF_FLAGS=--record``,
commit 98ed691 with the plan edits uncommitted, 18 minutes on 4 jobs)::

    figures: ... synth_cells=17669 die_area_um2=4442.8 core_area_um2=4154.6 cell_area_um2=2767.1
      wire_length_um=79748 power_mw=1.5335 period_ns=0.714 setup_slack_ns=0.013957 hold_slack_ns=0.012321
    SIGNOFF PASS kse_tile_1400: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check is not applicable in that run because it wrote the grade's
rows into ``runs/signoff.csv``. The bench in place ran the top's patched RTL
with ``KSE_GRADE_1400`` at 714 ps (pass-two latency 20 edges, 32 terms a
cycle), and mutants and coverage passed as at the 1.2 GHz tile.

Top
---

The top was synthesized at 714 ps over the grade tile's slow view and laid
out by the 1.2 GHz top's scripts, floorplan and clock tree unchanged.

=====  ========================================  =======  =======  ========  =================
Trial  RTL and settings                          Route    Final    Hold FF   SLVT (recovered)
=====  ========================================  =======  =======  ========  =================
1      release 1.3's                             −23.9    −12.2    +10.1     38.3% to 14.3%
2      release 1.3's with ``KSE_GRADE_1400``     ..       +5.1     +9.9      32.5% to 14.9%
3      as 2, pins of release 1.2, setup to 10    ..       +9.7     +9.9      31.6% to 14.9%
=====  ========================================  =======  =======  ========  =================

After trial 1's three rounds, every failing endpoint was the enable of a force
FIFO entry's clock gate, reached from ``force_ready``::

    Startpoint: force_ready (input port clocked by core_clk)
    Endpoint: u_force_out.g_entry[2].u_gate.u_icg
     357.0  797.3 v input external delay
       ...    OR2x2, AO21x2, NOR2x1p5, BUFx6f, AND4x1 (all SLVT)
     939.2   data arrival time
       0.2  984.5 ^ u_force_out.g_entry[2].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
     -44.2  915.4   library setup time
     -23.9   slack (VIOLATED)

The budget counts from the port registers' mean arrival (440 ps on this
path), and the gate's own clock pin is reached about 170 ps earlier, since
the gate and the tree below it lie between the two. With the logic already
in SLVT, the path could not meet 714 ps by sizing. Under the macro
``KSE_GRADE_1400`` the entry at the write pointer now takes every record, so
its gate's enable no longer depends on ``force_ready`` (specification,
"1.4 GHz grade"). Trial 2 then met timing after one round, at 33,766 cells
(31,831 in the ECO's top), and the recovery left 14.9% SLVT.

Sign-off's slack and electrical checks on trial 2 (``signoff run
signoff/kse_top_1400.toml --only slack,electrical``, commit 697559b)::

    setup_slack_func_SS_ns 0.004901   hold_slack_func_FF_ns 0.009876
    setup_slack_shift_SS_ns 0.3101    hold_slack_shift_FF_ns 0.009876
    setup_slack_func_TT_ns 0.099001   setup_slack_func_FF_ns 0.149091

The project's own checks then failed trial 2 twice. Flat timing of the
whole chip (``make checks-1400``) read −3.34 ps of setup at SS on three
port paths (``scan_in[16]`` into a FIFO entry's scan input, and
``particle_valid`` into ``u_particle_in.credit_q[5]`` and ``[4]``), since
flat timing counts the budgets from a mean arrival 3.6 ps later than the top
alone (review row G10). And the pin check against release 1.2's top failed on
214 of the 400 pins: the particle, AXI and ``axi_phase`` pins, which the pin
placer puts by the netlist, stood at other places and layers. Trial 3 places
every signal pin from a table of release 1.2's final DEF
(``flow/kse_top_1400/pins.tsv``, written by ``scripts/pin_table.py``; the
DEF's SHA-256 equals release 1.2's manifest) and repairs setup to 10 ps in
the final rounds (``flow/kse_top_1400/settings.tcl``). The 1.2 GHz top,
rebuilt by the changed scripts into a folder of its own, gave a final DEF and
netlist with the SHA-256 of release 1.2's manifest.

Whole sign-off runs
-------------------

Both levels of the grade on the layouts of trials 6 and 3, without the
release bars, with ``--record`` (which writes the level's rows into
``runs/signoff.csv`` and leaves the record check not applicable)::

    SIGNOFF PASS kse_tile_1400: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kse_top_1400: 30 passed; not applicable: frozen, antenna, faults, record
      ... cell_area_um2=5751.4 wire_length_um=5.398e+05 power_mw=61.707 period_ns=0.714
      setup_slack_ns=0.00966 hold_slack_ns=0.009902 timed_endpoints=36084 exceptions=9

The top's run (``signoff run signoff/kse_top_1400.toml --out
build/signoff_top_1400 -j 4 --record``, commit acde387) took 50 minutes
beside the release run of 1.3. The tile's shift constraints gained a comment
after its run, so the tile was signed off again on the same layout (``make
signoff-tile-1400``, commit 2768448), which gave the same figures and
``SIGNOFF PASS kse_tile_1400: 28 passed``, its record check within 2%.

The flow's own final timing of both levels against these runs (``make
correlation-1400``, table in ``runs/correlation_table_1400.rst``) agrees
within 0.1 ps on hold in every mode and corner and within 1.1 ps on setup,
but for the rows whose worst endpoint is an output port, which read 10 to
42 ps lower in the flow. That is the cause found at 1.2 GHz (record "Flow
against sign-off"): the router takes the reference register's early clock
and the reconvergence credit, so the flow is the pessimistic side.

=========  =====  =========  =========  =========  =========
Level      Mode   Setup SS   Hold SS    Setup FF   Hold FF
=========  =====  =========  =========  =========  =========
tile       func   +14.0      +30.4      +283.0     +12.3
tile       shift  +5,738.3   +30.4      +5,857.5   +12.3
top        func   +9.7       +20.6      +142.6     +9.9
top        shift  +380.2     +20.6      +496.2     +9.9
=========  =====  =========  =========  =========  =========

Static IR drop reads 0.16% (1.09 mV) in the tile and 1.41% (9.84 mV) at the
top, against 0.5% and 1.5%, with 6 mW for each SRAM. Power at the typical
corner is 1.53 mW a tile and 61.7 mW for the top with its tiles (51.2 mW at
1.2 GHz). Both rest on the SRAMs' typical-only views and are estimates.

Own checks
----------

``make -k checks-1400`` on the same layouts (30 minutes) passed every check:
the floorplan of both levels with its 16 planted faults, SLVT at 10.2% of the
tile's cells and 14.9% of the top's, all 600 slice registers at their sites,
every scan flop on a chain (1,817 in the tile, 8,094 in the top), scan shift
and capture through all 2 and 32 chains with the broken chain caught, the
four-state run, no register without a rising clock edge, the tile bench at
714 ps on RTL and final netlist, and the pins (all 398 signal pins equal to
release 1.2's, a pin moved by three tracks caught).

===============================================  =========  ===============
Figure (SS unless named)                          Limit      Measured
===============================================  =========  ===============
flat setup, whole chip, func                      ≥ 0        +9.66 ps
flat hold at FF, func and shift                   ≥ 0        +9.90 ps
core insertion, ``clk`` to any register           ≤ 595 ps   412.1 ps
AXI insertion, through the divider                ≤ 714 ps   451.5 ps
core / AXI skew                                   ≤ 100 ps   46.0 / 3.7 ps
worst clock edge, top / tile                      ≤ 80 ps    73.0 / 62.7 ps
===============================================  =========  ===============

What was not run
----------------

No release run of the grade was made, so neither level has been judged under
the release bars. No trial changed the floorplan, the pins,
the clock tree or any setting of the 1.2 GHz levels, and the 1.2 GHz tile's
DEF and both levels' synthesized netlists were rebuilt byte for byte after
the scripts gained the grade's settings.
