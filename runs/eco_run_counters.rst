Run counters ECO
================

The first functional ECO on a signed-off database: RUN_CYCLES (0x14) and
FORCE_STALLS (0x18) added to release 1.2's top (interface document, "Run
counters"; integration notes, "Run counters ECO"). The tile is not touched.
Every figure here comes from the development build of commit bb7ab6f and
later (the ECO's scripts), built by ``make eco-final eco-gds`` into
``build/kse_top_run_counters`` from a top whose DEF and netlist equal release
1.2's, and signed off by ``signoff run signoff/kse_top_run_counters.toml``
into ``build/signoff_run_counters``. Release 1.3 has not been run.

Base
----

``make eco-base`` compares the rebuilt top with the release 1.2 manifest
before the ECO reads it (``reports/base.txt``):

=========  =================================  ============================
File       SHA-256 of the rebuilt file        Against the manifest
=========  =================================  ============================
DEF        883315de…                          equal
netlist    a7f7ae9d…                          equal
GDS        b48e7d36…                          differs, in the dates only
GDS        e8dea4d3… with 226 dates zeroed    equal to release 1.2's so read
=========  =================================  ============================

The GDS merge writes the time of its run into the BGNLIB and every BGNSTR
record, so no two builds of the same layout give the same file. With those
dates zeroed the dev build's GDS equals the release run's byte for byte. The
``[frozen]`` check reads the DEF, which is equal.

Changed cones
-------------

The patched RTL's synthesis, with the release's own call, is not stable
against the release's: a structural compare of the two netlists flagged 2,343
endpoints, 1,300 of them in the spine's adders, 679 in the force unit and 188
in the turnaround, none of which the patch touches. A functional compare of
every endpoint with an SMT solver ran for over 20 minutes on one cone and was
stopped. The ECO therefore takes its candidates from the patch
(``flow/run_counters/endpoints.txt``): the read data, both responses and the
69 new registers. Each candidate is compared in function (ABC's ``cec`` on
the two cones, register outputs matched by name), and every other endpoint
keeps the database's logic, which the proofs at the end cover:
``make eco-compare`` (every endpoint of the final netlist against the
reference, which the release's netlist fails with 35 different and 69
missing) and sign-off's ``equiv`` and ``rtl`` checks.

==========================  =====  ==================================================
Cone                        Count  Note
==========================  =====  ==================================================
``u_regs.rd_data_q``        32     read mux gains 0x14 and 0x18
``u_regs.rd_resp_q``        2      0x14 and 0x18 read OKAY, not DECERR
``u_regs.wr_resp_q[0]``     1      SLVERR where DECERR was; bit 1 is kept, same function
new registers               69     2 × 32 counter bits, ``stall_q``, 4 ``ret_stall_q``
cone gates                  564    u_regs 484, u_axi_slave 61, u_sequencer 7, others 12
==========================  =====  ==================================================

The guards stop the ECO when a release register is missing from the
reference by name (synthesis tags aside: ``round_valid_q`` changed its tag),
when the new registers are not exactly the planned 69, or when a clock gate
is added; ``make eco-guard-fault`` renames ``u_regs.start_q`` in a copy of
the reference, and the ECO stops on it.

Edit, clock and scan
--------------------

The edit stage puts the cones into a copy of the release database, removes
the 90 gates and repair buffers left driving nothing, and places the new
cells at their neighbours' centroid with every old cell locked (mean 5.5 µm
from the centroid, worst 17.9 µm). Density in the register unit's window
rose from 21.2% to 23.8%, in the sequencer's from 36.7% to 42.2%. No old
cell moved.

Each new register joins a leaf of the ungated ``core_clk`` tree, and no clock
buffer is added. ``stall_q`` takes the leaf of ``out_valid_q`` and each
``ret_stall_q`` that of its pair's ``ret_credit_q``. The register unit's
ungated flops sit on five leaves, which could not take all 64 counter bits
(85 ps of clock edge in a trial), so a leaf takes new flops while its
estimated edge stays under 72 ps and at most 16: 44 bits went on those five
leaves and 20 on the nearest other west-cap leaves. Each group goes into the
chain next to a flop on its own leaf.

=====  ======  =====
Chain  Before  After
=====  ======  =====
0      1,159   1,193
2      1,160   1,190
3      1,159   1,160
6      1,160   1,161
9      1,158   1,159
13     1,158   1,159
27     1,158   1,159
=====  ======  =====

After the edit one clock gate's input, ``clkbuf_0_u_regs__0135_/A``, read
87.1 ps of edge against the constraints' 80 ps clock-path limit: new M7
wires landed on both tracks beside that clock wire. After the timing round
the worst clock edge is 77.3 ps, at a new flop (``force_stalls_q[5]``), and
sign-off reads 77.33 ps there too. A spacing rule on the new nets or on that
clock net did not bring the edit under 80 ps, so it was not kept. The stage
fails when a new flop's clock edge is over 80 ps, and ``make checks-eco``
reads every tree pin.

Timing
------

Setup at SS is repaired and hold at FF, with the release's gates, tiles
checked locked and the clock network held, and the router's options that
keep every placed cell still (without them hold repair shifted 13 release
cells by a site or two). Shift hold is repaired first (4 LVT buffers for
−9.0 ps at FF). The rounds time the port budgets with constraints resolved
from the edited layout by the hand-off's script, so they count from the same
reference registers as sign-off; on the release layout those constraints
give sign-off's figures exactly.

=======================  ========  =======  ========  =======
Layout, ps               Setup SS  Hold SS  Setup FF  Hold FF
=======================  ========  =======  ========  =======
release 1.2              +23.4     +20.2    +188.1    +9.9
after the edit           −190.9    +20.1    +185.7    +10.1
after one round          +21.6     +18.3    +187.3    +8.5
=======================  ========  =======  ========  =======

Sign-off
--------

The first whole run passed 31 checks and failed ``record``, since
``runs/signoff.csv`` had no row for the new level. A second whole run with
``--record`` (``build/signoff_run_counters_record``, 49 minutes) wrote the 21
rows and ended ``SIGNOFF PASS kse_top_run_counters: 31 passed; not
applicable: antenna, faults, record``, with the same figures. The bench then
gained the register unit's occupancy (review row E2, commit 09a11ce); the
ECO's RTL and layout did not change. A third whole run on commit a45bcc7,
with the final patch, ended ``SIGNOFF PASS kse_top_run_counters: 32 passed;
not applicable: antenna, faults``, its record check (23 items) within 2% of
the rows (``build/signoff_run_counters``, 50 minutes).
Excerpt of the first run::

    PASS  frozen       7 of 7 items passed, 70 s
            note: clock_tree: frozen.except allows 69 changes
            note: placement: frozen.except allows 90 changes
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 2526 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kse_top_run_counters: run once with --record, and commit it

==================================  ========================  ================================================================
Figure                              Release 1.2               ECO
==================================  ========================  ================================================================
cells added / removed / moved       \-                        755 / 90 / 0
nets routed again                   \-                        1,240
setup func SS / TT / FF (ps)        +23.4 / +131.9 / +188.1   +22.4 / +129.9 / +188.6
hold func SS / TT / FF (ps)         +20.2 / +15.0 / +9.9      +18.2 / +12.4 / +8.5
setup shift SS / TT / FF (ps)       +597.9 / +658.0 / +691.9  +600.7 / +659.7 / +692.3
hold shift SS / TT / FF (ps)        as func                   as func
SLVT share, top                     4.9%                      5.7% (ECO stage)
cells, all levels                   300,312                   300,659
power, workload (estimate)          51.0 mW                   51.2 mW
IR drop, VDD                        1.19%                     1.19%
worst clock edge at a register, SS  56.1 ps                   77.3 ps
port skew, SS                       30.7 ps                   30.6 ps
mutants, control mutants            93%, 95%                  93%, 95%
ECO stage run time                  \-                        22 s edit, 35 s shift hold, 92 s round, 75 s to resolve the SDCs
==================================  ========================  ================================================================

The ECO's goals, set from its plan before the first run, are met: at most
1,500 cells added (755), 600 removed (90), no cell moved, 3,000 nets routed
again (1,240).

Flow against sign-off
---------------------

``make correlation CORRELATION_ECO_OUT=build/kse_top_run_counters`` adds the
ECO as a third level of the table (here with both frozen levels' rows from
the release 1.2 run's sign-off, whose layouts equal the dev build's). The
ECO's flow reads setup at SS 0.6 ps under sign-off (+21.7 against +22.4 ps)
where the release's flow read 2.4 ps over it, because its rounds count the
budgets from sign-off's reference registers. Every slack, slew and load row
of the ECO is within 2 ps and 2%. Its output-port rows are flagged, as at
the other levels: the router reads output ports 16 to 45 ps lower than
sign-off (record "Flow against sign-off").

Not done or not covered
-----------------------

- Release 1.3 (one ``make release`` with the ECO) has not been run.
- The reference netlist is not proved against the patched RTL by the
  project's equivalence tool, whose job script takes one clock and no black
  box; sign-off's ``rtl`` check compares the final netlist with the patched
  RTL, and ``equiv`` with the reference.
- The edit alone broke the clock-path limit on one net by coupling, which
  the round mended, not a rule: a later ECO can meet it again.
- The structural compare of whole netlists is not usable for a resynthesis
  of this flow, so a change that the candidate list misses would show only
  in ``eco-compare`` and sign-off's equivalence, after the layout stages.
