1.4 GHz grade: the signed-off layouts at 714 ps
================================================

The 1.4 GHz grade runs the core clock at 714 ps and the AXI clock at 1,428
ps, and keeps the port budgets at the 1.2 GHz grade's share of the cycle.
Before anything is changed for it, we timed the layouts that were signed off
at 833 ps under the grade's functional constraints, to see which paths fail
and by how much. Nothing was rebuilt and no layout was changed.

Inputs
------

The layouts come from a development build of commit a45bcc7, whose tile and
top equal release 1.2's, with the run-counters ECO on the top. The top is
the ECO's final top, so the counters, the widened read multiplexer and the
stall path that the grade will also carry are in it.

==========  ===================================================================
Level       Inputs
==========  ===================================================================
kse_tile    ``build/kse_tile/6_final.v``, ``6_final_slow.spef`` (SS) and
            ``6_final_fast.spef`` (FF), ``constraints/kse_tile_1400.func.sdc``
kse_top     ``build/kse_top_run_counters/6_final.v`` and ``6_final.spef``, flat
            with the tile's netlist and extraction under each of the 16
            tiles, ``constraints/kse_top_1400.func.sdc``
==========  ===================================================================

The grade's functional constraints differ from the release's in their
numbers only, and its shift constraints are the release's:

==========================================  ==============  ==============
Constraint                                  1.2 GHz (ps)    1.4 GHz (ps)
==========================================  ==============  ==============
core clock / AXI clock                      833 / 1,667     714 / 1,428
particle port, in and out                   333             286
force port and ``axi_phase``                417             357
AXI4-Lite, in and out                       750             643
reset pins, ``set_max_delay``               833             714
top scan inputs                             417             357
tile inputs (broadcast, reset, scan)        375             321
tile outputs (sums, scan)                   333             286
==========================================  ==============  ==============

We ran the functional sessions of the worst-path analysis (record "Worst
paths by class"): setup at SS and hold at FF, both levels, one corner a
session, three sessions at a time on one thread each. The four sessions
took 5 minutes 27 seconds, and a flat session of the top at most 5.4 GB.
The library, SPEF and netlist arguments are those that ``make worst-paths
TOP_OUT=build/kse_top_run_counters`` gives::

    python3 scripts/worst_paths.py --out build/analysis_1400_base/worst_paths \
      --threads 1 --jobs 3 --depth \
      --only kse_top_func_slow kse_top_func_fast kse_tile_func_slow kse_tile_func_fast \
      --tile-netlist build/kse_tile/6_final.v --top-netlist build/kse_top_run_counters/6_final.v \
      ... \
      --tile-sdc-func constraints/kse_tile_1400.func.sdc --tile-sdc-shift constraints/kse_tile_1400.shift.sdc \
      --top-sdc-func constraints/kse_top_1400.func.sdc --top-sdc-shift constraints/kse_top_1400.shift.sdc

The tables, the ten worst endpoints of each class and the reports of each
class's worst path are in ``build/analysis_1400_base/worst_paths``
(``worst_paths.rst``, ``worst_endpoints.rst``, ``kse_*_func_*.rpt``).

The tables in "Worst paths by class" were made on earlier layouts (the tile
of commit 47473db and the top before the ECO), so we ran the same four
sessions on this build with the release constraints as well
(``build/analysis_1400_base/worst_paths_833``). Every 833 ps figure below
comes from that batch. Its tile figure (+24.5 ps) equals release 1.2's
sign-off figure. Its top figure (+18.6 ps) is 3.8 ps below the ECO's
sign-off, the gap of flat timing that "Worst paths by class" traces in
"Flat timing and sign-off".

The script's ``--depth`` option adds, for every class, the total negative
slack, the depth of the worst path and its SLVT share, and the failing
endpoints in 50 ps bins. Depth counts the cells between the start and end
points, so launch and capture registers, SRAMs and ports are left out, and
the SLVT share is taken over the same cells. With ``--only`` the tables
cover the sessions that were run. Without these options the output is
unchanged.

Summary
-------

========  ===========  =========  ==========  ==========  =======  ===========
Level     Check        Endpoints  833 ps      714 ps      Failing  TNS (ps)
========  ===========  =========  ==========  ==========  =======  ===========
kse_tile  setup at SS  3,768      +24.5       −94.5       758      −34,958
kse_tile  hold at FF   3,768      +9.9        +9.9        0        0
kse_top   setup at SS  74,538     +18.6       −95.2       13,052   −604,616
kse_top   hold at FF   74,536     +8.5        +8.5        0        0
========  ===========  =========  ==========  ==========  =======  ===========

Both batches time the same endpoints at each level. One more session a
level ran the timer's ``check_setup`` (unconstrained endpoints, missing and
multiple clocks, loops and generated clocks) under the grade's constraints
and reported nothing at either level (``check_setup_tile.log`` and
``check_setup_top.log`` in ``build/analysis_1400_base``). No register lacks a rising clock edge.
Hold does not depend on the period, and both batches give the same hold
figures.

Setup at SS by class
--------------------

The slack is the worst of the class. Failing endpoints, TNS, delay, depth
and SLVT share are those at 714 ps, and the last three describe the class's
worst path.

kse_tile:

=========================================  =========  ======  ======  =======  ========  ==========  =====  ===========
Class                                      Endpoints  833 ps  714 ps  Failing  TNS (ps)  Delay (ps)  Depth  SLVT
=========================================  =========  ======  ======  =======  ========  ==========  =====  ===========
broadcast input                            96         +269.8  +204.8  0        0         110         3      0
phase                                      282        +39.2   −79.8   91       −3,158    742         26     22 (85%)
sine and cosine table                      592        +24.5   −94.5   68       −4,961    735         19     2 (11%)
products                                   712        +47.8   −71.2   270      −9,541    742         13     0
pass-one accumulate loop                   368        +27.5   −91.5   75       −3,776    733         21     18 (86%)
pass-two difference, scaling and lane sum  963        +27.5   −91.5   254      −13,522   722         20     4 (20%)
tile sum output                            138        +245.3  +173.3  0        0         224         2      0
load bus                                   264        +555.5  +436.5  0        0         204         2      0
word pipeline                              327        +538.5  +419.5  0        0         246         4      0
clock gate enables                         24         +343.9  +224.9  0        0         348         6      0
scan ports                                 2          +349.3  +277.3  0        0         134         1      0
recovery and removal                       0          none    none
=========================================  =========  ======  ======  =======  ========  ==========  =====  ===========

kse_top, flat:

================================  =========  ======  ======  =======  ========  ==========  =====  ==========
Class                             Endpoints  833 ps  714 ps  Failing  TNS (ps)  Delay (ps)  Depth  SLVT
================================  =========  ======  ======  =======  ========  ==========  =====  ==========
inside a tile                     56,128     +24.5   −94.5   12,128   −559,281  735         19     2 (11%)
tile to spine                     1,140      +347.1  +228.1  0        0         402         4      0
spine to tile                     1,516      +325.2  +206.2  0        0         426         7      0
tile edge, other                  20         +286.5  +167.5  0        0         490         8      0
spine to spine                    3,364      +348.4  +229.4  0        0         373         4      0
group adder and final reduction   2,268      +27.4   −91.6   582      −31,119   737         19     8 (42%)
SRAM in                           362        +227.4  +108.4  0        0         521         10     0
SRAM out                          86         +492.9  +373.9  0        0         273         1      0
force FIFO and force port         7,386      +18.6   −87.2   109      −3,789    727         14     0
particle port                     381        +19.4   −52.6   2        −73       360         11     2 (18%)
AXI                               393        +35.0   −84.0   70       −1,769    649         17     2 (12%)
registers, sequencer, turnaround  1,000      +23.9   −95.2   128      −7,533    739         20     6 (30%)
reset pins and distribution       61         +208.6  +89.6   0        0         297         5      0
clock gate enables                424        +22.4   −85.8   33       −1,053    586         15     2 (13%)
scan ports                        9          +108.8  +49.8   0        0         218         4      0
recovery and removal              0          none    none
other                             0          none    none
================================  =========  ======  ======  =======  ========  ==========  =====  ==========

In two classes of the top the worst path at 714 ps is not the one at 833
ps. In the force class the port path (``force_ready`` to
``u_force_out.count_q[0]``, +18.6 ps at 833 ps) gains 60 ps of budget back
and ends at −40.4 ps, so the count-to-output path ``count_q[1]`` to
``out_q[11]`` leads at −87.2 ps. Among the clock gates the ECO's read-data
gate ``u_regs.u_gate_rd_data``, reached from ``u_axi_slave.wr_req_q``,
leads at 714 ps, and the force FIFO gate from ``force_ready`` is at −36.6
ps.

Tile's worst path
-----------------

The tile's worst path is in lane 1's cosine table, from ``cos_slope_q[3]``
to ``cos_magnitude_q[3]``, at −94.5 ps, the same in the tile alone and in
the flat top (``u_tile_4``). Its 735 ps of data path are 19 cells, of which
the first two are SLVT, and the capture clock comes 35.1 ps before the
launch clock, 24.0 ps after the reconvergence credit. From
``kse_tile_func_slow.rpt``::

    146.9  146.9   clock network delay (propagated)
     73.8  220.7 v g_lane[1].u_lane.u_sincos.cos_slope_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     27.0  247.8 v g_lane[1].u_lane._10672_/Y (AO21x1_ASAP7_75t_SL)
     56.7  406.4 v g_lane[1].u_lane._10964_/Y (AO222x2_ASAP7_75t_L)
     49.4  529.2 ^ g_lane[1].u_lane._10966_/CON (FAx1_ASAP7_75t_L)
     29.9  882.1 ^ g_lane[1].u_lane._11191_/Y (XOR2x1_ASAP7_75t_L)
           882.1   data arrival time
    714.0  714.0   clock core_clk (rise edge)
    111.8  825.8   clock network delay (propagated)
    -25.0  800.8   clock uncertainty
     11.1  811.9   clock reconvergence pessimism
    -24.3  787.6   library setup time
           -94.5   slack (VIOLATED)

Negative slack in the tile
--------------------------

Failing endpoints of the tile at SS by how far they fail:

=========================================  ========  =========  ==========  =========  =====
Class                                      0–50 ps   50–100 ps  100–150 ps  > 150 ps   All
=========================================  ========  =========  ==========  =========  =====
phase                                      53        38         0           0          91
sine and cosine table                      7         61         0           0          68
products                                   223       47         0           0          270
pass-one accumulate loop                   38        37         0           0          75
pass-two difference, scaling and lane sum  96        158        0           0          254
all classes                                417       341        0           0          758
=========================================  ========  =========  ==========  =========  =====

In the flat top the tiles give 16 times these counts. The top's own paths
add 924 failing endpoints, 494 within 50 ps and 430 between 50 and 100 ps.

What the figures say
--------------------

- Every path between two registers loses exactly 119 ps, the difference
  of the two periods. A port path loses less, since its budget shrinks
  too: 72 ps at the particle port and the tile's outputs, 65 ps at the
  tile's inputs and 59 ps at the force port.
- The tile fails in its five arithmetic classes, by 71 to 95 ps, on 758 of
  its 3,768 endpoints (20%). No endpoint fails by more than 100 ps. The
  worst path of each failing class carries 722 to 742 ps of data path in
  13 to 26 cells, and the worst of all needs 13% of its data path back.
- The tile's cells are 2.3% SLVT (422 of 18,721), far below the 25% limit.
  The worst phase and accumulate-loop paths are already 85% and 86% SLVT,
  however, so a Vt swap has little left to give there. The worst sine-table,
  product and pass-two paths are 0 to 20% SLVT.
- Six classes of the top's own logic fail, by 53 to 95 ps, on 924
  endpoints. At 833 ps they stood between +18.6 and +35.0 ps. The layout
  flow's LVT recovery swaps SLVT cells back to LVT while the setup slack at
  a cell's output stays above 30 ps ("Worst paths by class", "Functional
  setup at SS"), so these classes were left close to +30 ps with little
  margin beyond it. The top's cells are 5.7% SLVT (1,812 of 31,831).
- The AXI class is at +35.0 ps at 833 ps on this layout. "Worst paths by
  class" gave +78.5 ps on the layout of 47473db for the same start and end
  (``u_axi_slave.wr_req_q`` to ``u_regs.engine_q[0]``), with 580 ps of data
  path where the ECO's top has 649 ps. At 714 ps it fails by 84.0 ps.
- The top's hold stays at +8.5 ps and the tile's at +9.9 ps.

Not run or not checked
----------------------

- Shift mode: its period stays at 10 ns under the grade, and it was not
  timed. Note that ``constraints/kse_top_1400.shift.sdc`` still bounds the
  reset pins with ``set_max_delay 833``, above the grade's limit of 714 ps
  on the longest ``set_max_delay``.
- TT, hold at SS and setup at FF were not timed.
- Sign-off was not run, and the flat top uses the flow's one extraction of
  the top rather than sign-off's own.
- The tile's timing models were not checked against these figures.
