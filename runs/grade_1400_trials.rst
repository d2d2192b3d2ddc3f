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
Trial  RTL                                       Route    Final    Hold FF   SLVT (recovered)
=====  ========================================  =======  =======  ========  =================
1      release 1.3's                             −23.9    −12.2    +10.1     38.3% to 14.3%
2      release 1.3's with ``KSE_GRADE_1400``     ..       +5.1     +9.9      32.5% to 14.9%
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

The SRAM paths in these figures rest on typical-only views and are
estimates. A whole sign-off run of the grade's top had not been made when
this record was written.

What was not run
----------------

The project's own checks (flat timing, clocks, scan, pins against release
1.2) had not run on these layouts when this record was written. No trial
changed the floorplan, the pins, the clock tree or any setting of the 1.2 GHz
levels, and the 1.2 GHz tile's DEF and both levels' synthesized netlists were
rebuilt byte for byte after the scripts gained the grade's settings.
