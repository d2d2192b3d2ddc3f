Worst paths by class
====================

Both levels meet timing in both modes on the layouts of commit 47473db, and
this record shows which paths set the margin and what they are made of. We
timed the final databases at one corner a session: setup at SS and hold at
FF, in the functional and the shift mode. The tile is timed alone, with its
ports as the boundary. The top is timed flat, each tile's netlist and
extraction linked in under its instance by the loader of the flat timing
check, so that paths inside the tiles and across their edges are seen.
Every endpoint gets its worst path, and the class of the path follows from
the instance names of its start and end points (the first rule in
``scripts/worst_paths.tcl`` that matches wins).

The figures below come from the layouts of a clean ``make signoff`` run of
commit 47473db (its build folder, ``$CLEAN`` below), read into
``build/analysis_clean3``. The same sessions on ``build/kse_tile`` and
``build/kse_top``, made from the same commit by ``make views-tile gds-tile
gds-top``, gave the same tables to the last digit (into ``build/analysis``).
That is expected, since the two builds' netlists, DEF, extraction and
databases are byte for byte the same.

==========  ==================================================================
Level       Inputs
==========  ==================================================================
kse_tile    ``kse_tile/6_final.v``, ``6_final_slow.spef`` (SS) and
            ``6_final_fast.spef`` (FF), ``constraints/kse_tile.{func,shift}.sdc``
kse_top     ``kse_top/6_final.v`` with ``6_final.spef`` (one extraction for
            every corner), the tile's netlist and extraction under each of
            the 16 tiles, ``constraints/kse_top.{func,shift}.sdc``
==========  ==================================================================

The libraries are the kit's LVT and SLVT cells with the RVT boundary driver
at SS or FF, and the two SRAM views. The kit has one set of extraction
rules, so the tile's three SPEF files are the same file, and each corner
differs by its libraries alone. The constraints are read after the clock
tree is marked as built, so the port budgets follow the tree, and every
clock is propagated.

Run with::

    make worst-paths                                  # all eight sessions, one at a time
    make worst-paths ANALYSIS_JOBS=3 ANALYSIS_THREADS=1
    make worst-paths ANALYSIS_SESSIONS=kse_top_func_slow
    make worst-paths ANALYSIS_FLAGS=--tables-only     # tables from the sessions run
    make worst-paths TILE_OUT=$CLEAN/kse_tile \
      TOP_OUT=$CLEAN/kse_top ANALYSIS_OUT=build/analysis_clean3

``scripts/worst_paths.py`` runs ``sta`` on ``scripts/worst_paths.tcl`` once
per session and writes ``worst_paths/worst_paths.rst`` (the tables, the ten
worst endpoints and an excerpt of the worst path of every class and session)
and ``worst_endpoints.rst`` (start and end of the ten worst of each class)
under ``ANALYSIS_OUT``. The tables below were copied from it. With three
sessions at a time on one thread each, the eight sessions took 12 minutes;
a flat session of the top takes about 5.5 minutes and up to 4.8 GB.

Summary
-------

========  =====  ===========  =========  ==========  ===============================  =======
Level     Mode   Check        Endpoints  Worst (ps)  Class of the worst               Failing
========  =====  ===========  =========  ==========  ===============================  =======
kse_top   func   setup at SS  74,400     22.2        inside a tile                    0
kse_top   func   hold at FF   74,398     7.8         group adder and final reduction  0
kse_top   shift  setup at SS  74,432     498.3       reset pins and distribution      0
kse_top   shift  hold at FF   74,430     7.8         group adder and final reduction  0
kse_tile  func   setup at SS  3,768      22.2        sine and cosine table            0
kse_tile  func   hold at FF   3,768      10.4        sine and cosine table            0
kse_tile  shift  setup at SS  3,768      5736.6      tile sum output                  0
kse_tile  shift  hold at FF   3,768      10.4        sine and cosine table            0
========  =====  ===========  =========  ==========  ===============================  =======

Functional setup at SS
----------------------

The worst path of the whole engine is inside the tile, in the sine and
cosine table: ``g_lane[0].u_lane.u_sincos.sin_slope_q[2]`` to
``sin_magnitude_q[5]``, at +22.2 ps in the tile alone and in every tile of
the flat top. Its 734 ps of data path are 19 cells (2 SLVT), and the
capture register's clock comes 26 ps before the launch register's, after
the reconvergence credit. The tile's other full-adder chains follow at +29.0
ps (the pass-two difference) and +30.1 ps (the accumulate loop).

At the top the margin is much the same across classes. The group adder, the
registers and turnaround, the particle port, the clock gate enables and the
force FIFO all stand between +29.6 and +31.0 ps. That is the ECO's LVT
recovery: it swaps SLVT cells back to LVT while the setup slack at the
cell's output stays above 30 ps, so the paths that had more margin were
brought down to it. The flow's own timing of the top, with the tiles as
timing views, read +29.1 ps after the recovery (``6_final.log``). The AXI
class is at +78.5 ps, from ``u_axi_slave.wr_req_q`` on the AXI clock to
``u_regs.engine_q[0]`` on the core clock. Its path holds no hold buffers
now.

Wire delay is at most a few percent of the paths that set the margin. It
reaches 13 to 17% only on the spine's long hops and the scan hops into the
tiles, which have hundreds of ps to spare. That figure is the delay from a
driver's output to its load pins; the load that the wire puts on its
driver is counted in the driver's cell arc, so routing shows up in the cell
column too.

Hold at FF
----------

Hold is met everywhere, by +7.8 ps at the top and +10.4 ps in the tile. The
worst endpoint of nearly every class is a scan input (all but the tile
edges' D pins, the gate enables and the tile's ports): the library times SI
in the functional mode as well, and a Q to SI hop has only its wire between
the registers. At the top the tightest is a hop inside the spine's running
sum, ``u_spine_1.sum_y_q[27]`` to ``sum_y_q[30]`` SI, whose registers are
SLVT (24 ps from clock to output) and whose capture clock is 29 ps later
than its launch clock. The flow's own top timing read +7.8 ps as well.

Shift mode
----------

With ``scan_en`` held at 1, as the shift constraints hold it, the timer
passes no rising edge through the kit's clock gate: the gate's conditional
arcs leave only the falling arc from CLK to GCLK enabled when SE is 1. Read
as they stand, the constraints therefore leave 1,686 of the tile's 1,817
registers and 31,041 of the top's 37,099 without a rising clock edge, and
the chain hops between them untimed (the previous record saw the same, 240
of the tile's 3,768 endpoints timed). The shift sessions here move the
constant from the port to the SE pin of every scan flop, which leaves the
gates' test enable free and their rising arc in place, and every register
is then clocked (the heading of each shift table gives both counts). Every
load of ``scan_en`` at both levels is a scan flop's or a clock gate's SE
pin, so nothing else changes. The top's shift stage repairs hold against
the same constraints, and how the router's timer treats the gates there
was not checked. Timed with the gates freed, every hop meets hold.

Timed that way, shift has more than 5.5 ns of setup margin on every class
but the reset pins, whose ``set_max_delay 833`` bound into the
synchronizers gives +498.3 ps in both modes. In the functional mode the
reset class is led by the reset root's fan-out to the clock divider
(``rst_core_root_q`` to ``u_clock_div.div_q``, +154.3 ps). Hold in shift
is the functional hold (+7.8 ps at the top, +10.4 ps in the tile), since
the tree, the checks on SI and the corner are the same.

Classes without paths
---------------------

- Recovery and removal: no path in any session. The design has no
  asynchronous set or reset flop; both reset pins enter through
  synchronizers and every register is reset synchronously.
- Other: the top's catch-all class is empty in every session.

Before and after
----------------

The previous record timed the layouts of commit 9917529 in the same way,
except that its shift sessions read the constraints as they stand.

=================================  ====================  ====================
Figure                             9917529               47473db
=================================  ====================  ====================
top, func setup at SS              +11.1 ps, AXI         +22.2 ps, inside a tile
top, AXI class, func setup         +11.1 ps (473 ps of   +78.5 ps (no hold
                                   hold buffers)         buffers)
top, func hold at FF               +10.1 ps              +7.8 ps
tile, func setup at SS             +17.5 ps              +22.2 ps
tile, func hold at FF              +10.4 ps              +10.4 ps
tile endpoints timed in shift      240 of 3,768          3,768 (gates freed)
top endpoints timed in shift       10,592 of 74,400      74,432 (gates freed)
=================================  ====================  ====================

Sign-off's own extraction reads the tile's worst setup path a little
kinder. The clean run's tile record (``signoff_tile/report.json``) gives
+27.6 ps of setup at SS on the same sine and cosine path and +10.8 ps of
hold at FF, against +22.2 and +10.4 ps here. We did not trace the 5 ps.

Tables
------

``Delay`` is the data path of the class's worst path (cell and wire), with
its cell and wire share; ``Hold bufs`` is the part of it spent in hold
buffers; ``SLVT / LVT`` counts that path's cells; the last column is the
SLVT share of the cells on the ten worst paths of the class. The ten worst
slacks of each class follow each table for the functional sessions, and
the excerpts keep the launch and capture clock, the external delay, the
three largest steps and the check.

kse_top, func, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_top_func_slow: 74,400 endpoints and 37,099 registers, 0 of them without a rising clock edge under the constraints as read.

================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                             Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
inside a tile                     56,128     22.2        22.2       0        735         100 / 0        0               2 / 17      11%
tile to spine                     1,140      314.8       364.0      0        432         97 / 3         0               0 / 6       0%
spine to tile                     1,516      293.7       338.1      0        452         91 / 9         55              0 / 8       0%
tile edge, other                  20         280.7       415.4      0        485         83 / 17        86              0 / 9       0%
spine to spine                    3,357      361.6       404.9      0        359         84 / 16        0               0 / 5       0%
group adder and final reduction   2,268      29.6        30.5       0        742         99 / 1         0               11 / 11     45%
SRAM in                           362        227.9       267.5      0        539         97 / 3         0               0 / 12      0%
SRAM out                          83         472.0       480.2      0        274         98 / 2         0               0 / 2       0%
force FIFO and force port         7,384      31.0        42.0       0        284         96 / 4         43              7 / 5       33%
particle port                     385        30.2        176.7      0        372         98 / 2         30              6 / 7       35%
AXI                               317        78.5        93.4       0        580         98 / 2         0               1 / 14      7%
registers, sequencer, turnaround  944        30.5        33.6       0        734         99 / 1         0               7 / 14      33%
reset pins and distribution       64         154.3       458.5      0        324         89 / 11        0               1 / 6       12%
clock gate enables                424        30.6        38.6       0        145         92 / 8         0               2 / 4       33%
scan ports                        8          118.1       209.4      0        224         87 / 13        64              0 / 6       0%
recovery and removal              0          none
other                             0          none
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

================================  ===========================================================  ================================================================
Class                             The 10 worst (ps)                                            Worst endpoint
================================  ===========================================================  ================================================================
inside a tile                     22.2 22.2 22.2 22.2 22.2 22.2 22.2 22.2 22.2 22.2            u_tile_10/g_lane[0].u_lane.u_sincos.sin_magnitude_q[5]$_DFF_P_/D
tile to spine                     314.8 342.2 346.6 348.0 354.1 354.6 361.2 361.4 361.5 364.0  u_spine_3.cs_sum_x_q[1]$_DFF_P_/D
spine to tile                     293.7 304.4 311.6 313.0 329.9 331.2 331.4 333.9 335.3 338.1  u_tile_2/in_data_q[21]$_DFF_P_/D
tile edge, other                  280.7 288.9 329.9 372.3 378.6 397.0 397.9 410.1 413.4 415.4  u_tile_7/result_z_q[25]$_DFF_P_/SI
spine to spine                    361.6 380.1 386.4 391.9 392.6 393.6 397.5 397.6 402.4 404.9  u_spine_3.data_q[38]$_DFF_P_/D
group adder and final reduction   29.6 29.7 30.0 30.2 30.3 30.3 30.4 30.5 30.5 30.5            u_spine_0.sum_z_q[47]$_DFF_P_/D
SRAM in                           227.9 229.6 229.9 231.7 233.4 237.6 239.3 240.8 263.2 267.5  u_sram_sf.addr_q[7]$_DFF_P_/D
SRAM out                          472.0 474.9 475.3 475.5 476.7 477.6 478.6 478.7 479.8 480.2  u_turnaround.index_q[1]$_SDFF_PP0_/D
force FIFO and force port         31.0 31.3 31.4 32.3 32.5 32.9 36.2 36.5 41.4 42.0            u_force_out.count_q[4]$_DFFE_PP_/D
particle port                     30.2 34.3 73.4 107.4 136.5 143.8 161.3 167.8 171.7 176.7     u_particle_in.credit_q[5]$_SDFF_PP1_/D
AXI                               78.5 85.0 85.0 86.7 86.8 87.0 88.6 89.9 91.0 93.4            u_regs.engine_q[0]$_SDFFE_PP0P_/D
registers, sequencer, turnaround  30.5 30.8 31.2 31.3 31.3 31.7 31.8 32.9 33.0 33.6            u_turnaround.re_low_q[28]$_DFF_P_/D
reset pins and distribution       154.3 224.6 300.5 398.8 432.6 436.6 436.6 436.8 438.4 458.5  u_clock_div.div_q$_DFF_P_/D
clock gate enables                30.6 32.4 34.4 35.7 36.0 36.1 36.3 36.4 36.5 38.6            u_force_out.g_entry[30].u_gate.u_icg/ENA
scan ports                        118.1 121.1 121.3 126.0 156.5 167.9 192.3 209.4              u_spine_1.ride_force_q[3]$_DFF_P_/SI
================================  ===========================================================  ================================================================

inside a tile::

    Startpoint: u_tile_10/g_lane[0].u_lane.u_sincos.sin_slope_q[2]$_DFF_P_
    Endpoint: u_tile_10/g_lane[0].u_lane.u_sincos.sin_magnitude_q[5]$_DFF_P_
     391.3  391.3   clock network delay (propagated)
      74.5  465.7 v u_tile_10/g_lane[0].u_lane.u_sincos.sin_slope_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      54.3  653.6 v u_tile_10/g_lane[0].u_lane._09808_/Y (AO222x2_ASAP7_75t_L)
      45.6  960.2 v u_tile_10/g_lane[0].u_lane._09986_/Y (OA332x1_ASAP7_75t_L)
     323.8 1156.8   clock network delay (propagated)
     -25.0 1131.8   clock uncertainty
      41.4 1173.2   clock reconvergence pessimism
     -25.4 1147.8   library setup time
             22.2   slack (MET)

group adder and final reduction::

    Startpoint: u_spine_0.cs_sum_z_q[1]$_DFF_P_
    Endpoint: u_spine_0.sum_z_q[47]$_DFF_P_
     379.7  379.7   clock network delay (propagated)
      70.5  450.2 ^ u_spine_0.cs_sum_z_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      50.7  501.0 ^ u_spine_0._3430_/Y (XOR2xp5_ASAP7_75t_L)
      54.6  799.2 v u_spine_0._3518_/Y (AO331x2_ASAP7_75t_SL)
     331.5 1164.5   clock network delay (propagated)
     -25.0 1139.5   clock uncertainty
      37.6 1177.0   clock reconvergence pessimism
     -25.0 1152.0   library setup time
             29.6   slack (MET)

force FIFO and force port::

    Startpoint: force_ready (input port clocked by core_clk)
    Endpoint: u_force_out.count_q[4]$_DFFE_PP_
     379.7  379.7   clock network delay (propagated)
     417.0  796.7 v input external delay
      31.4  942.5 ^ u_force_out._20606_/Y (AND2x2_ASAP7_75t_SL)
      46.0 1000.2 v u_force_out._20608_/Y (OA211x2_ASAP7_75t_SL)
      33.0 1059.9 ^ u_force_out._20635_/Y (AO32x1_ASAP7_75t_L)
     319.8 1152.8   clock network delay (propagated)
     -25.0 1127.8   clock uncertainty
       0.0 1127.8   clock reconvergence pessimism
     -15.7 1112.0   library setup time
             31.0   slack (MET)

particle port::

    Startpoint: particle_valid (input port clocked by core_clk)
    Endpoint: u_particle_in.credit_q[5]$_SDFF_PP1_
     379.7  379.7   clock network delay (propagated)
     333.0  712.7 v input external delay
      41.4  896.9 ^ u_particle_in._0355_/CON (FAx1_ASAP7_75t_L)
      42.3  979.2 ^ u_particle_in._0360_/CON (FAx1_ASAP7_75t_L)
      44.2 1023.5 v u_particle_in._0362_/SN (FAx1_ASAP7_75t_SL)
     321.0 1154.0   clock network delay (propagated)
     -25.0 1129.0   clock uncertainty
       0.0 1129.0   clock reconvergence pessimism
     -13.4 1115.7   library setup time
             30.3   slack (MET)

AXI::

    Startpoint: u_axi_slave.wr_req_q$_SDFFE_PP0P_
    Endpoint: u_regs.engine_q[0]$_SDFFE_PP0P_
     469.2  469.2   clock network delay (propagated)
      61.9  531.0 ^ u_axi_slave.wr_req_q$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
      67.9  734.1 v u_regs._0457_/Y (AO32x1_ASAP7_75t_L)
      48.7  832.2 v u_regs._0461_/Y (OR5x1_ASAP7_75t_L)
     331.8 1164.8   clock network delay (propagated)
     -25.0 1139.8   clock uncertainty
       9.5 1149.4   clock reconvergence pessimism
     -22.2 1127.2   library setup time
             78.5   slack (MET)

kse_top, func, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_top_func_fast: 74,398 endpoints and 37,099 registers, 0 of them without a rising clock edge under the constraints as read.

================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                             Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
inside a tile                     56,208     10.4        10.4       0        31          100 / 0        0               0 / 2       0%
tile to spine                     1,140      46.6        50.5       0        76          97 / 3         0               0 / 6       2%
spine to tile                     1,436      74.4        76.6       0        100         94 / 6         28              0 / 6       2%
tile edge, other                  20         67.5        127.6      0        98          98 / 2         28              0 / 5       3%
spine to spine                    3,360      8.9         12.7       0        28          99 / 1         0               1 / 1       35%
group adder and final reduction   2,268      7.8         10.1       0        24          100 / 0        0               2 / 0       100%
SRAM in                           362        12.3        15.7       0        32          99 / 1         0               0 / 2       0%
SRAM out                          49         15.2        21.8       0        31          100 / 0        0               0 / 2       0%
force FIFO and force port         7,382      11.0        13.5       0        28          99 / 1         0               2 / 0       23%
particle port                     369        15.0        16.1       0        31          100 / 0        0               0 / 2       0%
AXI                               257        11.5        14.8       0        25          100 / 0        0               1 / 1       20%
registers, sequencer, turnaround  1,061      8.2         13.9       0        24          99 / 1         0               2 / 0       80%
reset pins and distribution       54         14.8        16.9       0        31          100 / 0        0               0 / 2       0%
clock gate enables                424        78.9        82.9       0        37          99 / 1         0               0 / 3       0%
scan ports                        8          13.7        61.0       0        55          80 / 20        24              0 / 4       0%
recovery and removal              0          none
other                             0          none
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

================================  =========================================================  ============================================================
Class                             The 10 worst (ps)                                          Worst endpoint
================================  =========================================================  ============================================================
inside a tile                     10.4 10.4 10.4 10.4 10.4 10.4 10.4 10.4 10.4 10.4          u_tile_0/g_lane[0].u_lane.u_sincos.sin_base_q[16]$_DFF_P_/SI
tile to spine                     46.6 48.2 49.2 49.8 50.0 50.3 50.4 50.4 50.4 50.5          u_spine_3.cs_sum_z_q[14]$_DFF_P_/D
spine to tile                     74.4 74.5 74.9 75.9 75.9 76.0 76.3 76.3 76.5 76.6          u_tile_9/in_data_q[66]$_DFF_P_/D
tile edge, other                  67.5 98.5 105.6 118.6 119.3 123.3 124.8 126.8 127.1 127.6  u_tile_0/in_data_q[14]$_DFF_P_/SI
spine to spine                    8.9 9.8 10.1 10.8 11.1 11.6 11.9 12.1 12.3 12.7            u_spine_0.cs_carry_y_q[10]$_DFF_P_/SI
group adder and final reduction   7.8 9.5 9.8 9.8 9.8 10.0 10.0 10.0 10.1 10.1               u_spine_1.sum_y_q[30]$_DFF_P_/SI
SRAM in                           12.3 14.0 15.1 15.2 15.2 15.2 15.3 15.5 15.5 15.7          u_sram_sf.addr_q[1]$_DFF_P_/SI
SRAM out                          15.2 15.4 15.9 16.7 16.9 17.0 17.7 17.8 21.8 21.8          u_sync_core.stage2_q$_DFF_P_/SI
force FIFO and force port         11.0 11.3 11.4 11.6 11.8 11.9 12.4 12.4 12.6 13.5          u_force_out.count_q[0]$_DFFE_PP_/SI
particle port                     15.0 15.1 15.3 15.4 15.4 15.5 15.6 15.7 15.9 16.1          u_particle_in.data_q[11]$_DFF_P_/SI
AXI                               11.5 13.2 13.4 13.7 14.5 14.7 14.8 14.8 14.8 14.8          u_axi_slave.rdata_q[26]$_DFFE_PP_/SI
registers, sequencer, turnaround  8.2 8.4 11.7 11.8 12.0 12.5 12.6 13.0 13.2 13.9            u_turnaround.sf_im_q[16]$_SDFF_PP0_/SI
reset pins and distribution       14.8 15.7 15.7 15.8 16.0 16.0 16.0 16.3 16.4 16.9          u_turnaround.rst_q$_DFF_P_/SI
clock gate enables                78.9 82.9 82.9 82.9 82.9 82.9 82.9 82.9 82.9 82.9          u_turnaround.u_gate_capture.u_icg/ENA
scan ports                        13.7 22.9 31.9 34.6 51.1 51.5 54.0 61.0                    u_spine_0.ride_id_q[1][8]$_DFF_P_/SI
================================  =========================================================  ============================================================

spine to spine::

    Startpoint: u_spine_0.sum_z_q[8]$_DFF_P_
    Endpoint: u_spine_0.cs_carry_y_q[10]$_DFF_P_
     198.2  198.2   clock network delay (propagated)
      27.8  226.0 v u_spine_0.sum_z_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       0.3  226.3 v u_spine_0.cs_carry_y_q[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     227.5  227.5   clock network delay (propagated)
       8.0  235.5   clock uncertainty
     -25.0  210.6   clock reconvergence pessimism
       6.8  217.3   library hold time
              8.9   slack (MET)

group adder and final reduction::

    Startpoint: u_spine_1.sum_y_q[27]$_DFF_P_
    Endpoint: u_spine_1.sum_y_q[30]$_DFF_P_
     204.7  204.7   clock network delay (propagated)
      24.2  228.9 v u_spine_1.sum_y_q[27]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       0.2  229.0 v u_spine_1.sum_y_q[30]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)
     233.3  233.3   clock network delay (propagated)
       8.0  241.3   clock uncertainty
     -28.2  213.0   clock reconvergence pessimism
       8.1  221.2   library hold time
              7.8   slack (MET)

kse_top, shift, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_top_shift_slow: 74,432 endpoints and 37,099 registers, 31,041 of them without a rising clock edge under the constraints as read and 0 once the gates' test enable is freed.

================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                             Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
inside a tile                     56,128     9189.2      9189.2     0        735         100 / 0        0               2 / 17      11%
tile to spine                     1,140      9481.8      9531.0     0        432         97 / 3         0               0 / 6       0%
spine to tile                     1,516      9460.7      9505.1     0        452         91 / 9         55              0 / 8       0%
tile edge, other                  52         5563.1      5718.1     0        435         60 / 40        0               0 / 4       0%
spine to spine                    3,357      9528.6      9572.0     0        359         84 / 16        0               0 / 5       0%
group adder and final reduction   2,268      5684.0      9197.2     0        220         76 / 24        0               1 / 5       37%
SRAM in                           362        9394.9      9434.5     0        539         97 / 3         0               0 / 12      0%
SRAM out                          83         9639.0      9647.2     0        274         98 / 2         0               0 / 2       0%
force FIFO and force port         7,384      5613.6      5649.0     0        284         96 / 4         43              7 / 5       44%
particle port                     385        5528.9      5676.5     0        373         98 / 2         31              6 / 7       35%
AXI                               287        5584.2      5590.6     0        332         98 / 2         174             0 / 13      0%
registers, sequencer, turnaround  980        9197.5      9200.6     0        734         99 / 1         0               7 / 14      33%
reset pins and distribution       58         498.3       9725.8     0        299         72 / 28        0               0 / 5       12%
clock gate enables                424        5613.3      5621.3     0        145         93 / 7         0               2 / 4       33%
scan ports                        8          5700.8      5792.0     0        225         87 / 13        64              0 / 6       0%
recovery and removal              0          none
other                             0          none
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

reset pins and distribution::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_sync_core.stage1_q$_DFF_P_
       0.0    0.0 ^ input external delay
      52.5  142.1 ^ rebuffer5107/Y (INVx2_ASAP7_75t_L)
      46.7  195.5 v rebuffer5108/Y (INVx3_ASAP7_75t_L)
      73.1  285.7 ^ rebuffer5109/Y (INVx2_ASAP7_75t_L)
     -36.0  797.0   library setup time
            498.3   slack (MET)

kse_top, shift, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_top_shift_fast: 74,430 endpoints and 37,099 registers, 31,041 of them without a rising clock edge under the constraints as read and 0 once the gates' test enable is freed.

================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                             Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
inside a tile                     56,208     10.4        10.4       0        31          100 / 0        0               0 / 2       0%
tile to spine                     1,140      46.6        50.5       0        76          97 / 3         0               0 / 6       2%
spine to tile                     1,436      74.4        76.6       0        100         94 / 6         28              0 / 6       2%
tile edge, other                  52         62.6        73.9       0        80          88 / 12        0               0 / 3       0%
spine to spine                    3,360      8.9         12.7       0        28          99 / 1         0               1 / 1       35%
group adder and final reduction   2,268      7.8         10.1       0        24          100 / 0        0               2 / 0       100%
SRAM in                           362        12.3        15.7       0        32          99 / 1         0               0 / 2       0%
SRAM out                          49         15.2        21.8       0        31          100 / 0        0               0 / 2       0%
force FIFO and force port         7,382      11.0        13.5       0        28          99 / 1         0               2 / 0       23%
particle port                     369        15.0        16.1       0        31          100 / 0        0               0 / 2       0%
AXI                               298        11.5        14.8       0        25          100 / 0        0               1 / 1       20%
registers, sequencer, turnaround  1,020      8.2         13.9       0        24          99 / 1         0               2 / 0       80%
reset pins and distribution       54         14.8        16.9       0        31          100 / 0        0               0 / 2       0%
clock gate enables                424        78.9        82.9       0        37          99 / 1         0               0 / 3       0%
scan ports                        8          14.0        61.3       0        55          80 / 20        25              0 / 4       0%
recovery and removal              0          none
other                             0          none
================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

kse_tile, func, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_tile_func_slow: 3,768 endpoints and 1,817 registers, 0 of them without a rising clock edge under the constraints as read.

=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                                      Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
broadcast input                            96         273.3       284.2      0        109         91 / 9         53              0 / 4       0%
phase                                      282        58.5        79.5       0        707         99 / 1         0               0 / 15      8%
sine and cosine table                      592        22.2        28.3       0        734         99 / 1         0               2 / 17      16%
products                                   712        42.1        48.7       0        733         100 / 0        0               1 / 13      6%
pass-one accumulate loop                   368        30.1        37.0       0        738         100 / 0        0               13 / 10     44%
pass-two difference, scaling and lane sum  963        29.0        34.7       0        732         99 / 1         0               13 / 11     32%
tile sum output                            138        245.4       299.1      0        225         97 / 3         0               0 / 3       0%
load bus                                   264        528.8       571.8      0        242         97 / 3         0               0 / 4       2%
word pipeline                              327        533.3       557.8      0        252         98 / 2         0               0 / 6       2%
clock gate enables                         24         331.4       513.2      0        359         96 / 4         0               0 / 7       5%
scan ports                                 2          348.4       368.6      0        138         99 / 1         0               0 / 2       0%
recovery and removal                       0          none
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

=========================================  ===========================================================  ======================================================
Class                                      The 10 worst (ps)                                            Worst endpoint
=========================================  ===========================================================  ======================================================
broadcast input                            273.3 274.8 276.1 277.3 278.5 279.4 280.1 280.2 284.1 284.2  in_data_q[86]$_DFF_P_/D
phase                                      58.5 63.8 67.9 70.9 74.4 76.0 77.5 78.3 78.8 79.5            g_lane[1].u_lane.u_phase.phase_sum_q[19]$_DFF_P_/D
sine and cosine table                      22.2 22.2 23.0 23.4 23.9 24.0 24.8 26.7 27.1 28.3            g_lane[0].u_lane.u_sincos.sin_magnitude_q[5]$_DFF_P_/D
products                                   42.1 43.0 44.1 44.7 44.8 47.7 47.9 48.3 48.6 48.7            g_lane[1].u_lane.cos_product_sum_q[13]$_DFF_P_/D
pass-one accumulate loop                   30.1 32.1 32.4 32.7 33.4 34.8 35.0 36.1 37.0 37.0            g_lane[1].u_lane.im_acc_q[45]$_SDFF_PP0_/D
pass-two difference, scaling and lane sum  29.0 29.1 29.9 31.6 31.8 32.5 32.8 33.0 33.4 34.7            g_lane[1].u_lane.difference_q[36]$_DFF_P_/D
tile sum output                            245.4 289.6 291.2 293.8 295.8 296.0 296.1 297.9 298.0 299.1  result_x[11]
load bus                                   528.8 550.6 553.0 558.3 561.2 561.3 563.2 563.6 565.4 571.8  g_lane[0].u_lane.ky_q[4]$_DFF_P_/SI
word pipeline                              533.3 552.8 554.5 555.2 555.2 556.0 556.0 556.1 556.9 557.8  read_q[1]$_SDFF_PP0_/D
clock gate enables                         331.4 369.9 372.9 435.3 462.4 479.2 500.6 504.0 512.4 513.2  g_lane[1].u_lane.u_term_gate.u_icg/ENA
scan ports                                 348.4 368.6                                                  scan_out[1]
=========================================  ===========================================================  ======================================================

kse_tile, func, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_tile_func_fast: 3,768 endpoints and 1,817 registers, 0 of them without a rising clock edge under the constraints as read.

=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                                      Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
broadcast input                            96         14.0        16.1       0        37          96 / 4         24              0 / 4       0%
phase                                      282        14.1        15.2       0        30          100 / 0        0               0 / 2       0%
sine and cosine table                      592        10.4        16.1       0        31          100 / 0        0               0 / 2       0%
products                                   712        13.6        16.6       0        31          100 / 0        0               0 / 2       0%
pass-one accumulate loop                   368        15.3        17.1       0        43          98 / 2         0               0 / 2       0%
pass-two difference, scaling and lane sum  963        13.0        13.8       0        30          100 / 0        0               0 / 2       0%
tile sum output                            138        49.0        50.7       0        54          99 / 1         0               0 / 3       0%
load bus                                   264        12.4        15.0       0        30          100 / 0        0               0 / 2       5%
word pipeline                              327        11.2        13.1       0        30          100 / 0        0               0 / 2       4%
clock gate enables                         24         82.9        87.1       0        51          96 / 4         0               0 / 3       0%
scan ports                                 2          38.9        49.3       0        51          99 / 1         0               0 / 2       0%
recovery and removal                       0          none
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

=========================================  =================================================  =====================================================
Class                                      The 10 worst (ps)                                  Worst endpoint
=========================================  =================================================  =====================================================
broadcast input                            14.0 14.3 14.9 14.9 15.4 15.7 15.8 16.0 16.1 16.1  in_data_q[31]$_DFF_P_/D
phase                                      14.1 14.3 14.3 14.5 14.6 14.6 14.7 14.8 15.0 15.2  g_lane[1].u_lane.u_phase.phase_carry_q[14]$_DFF_P_/SI
sine and cosine table                      10.4 14.9 15.1 15.7 15.7 15.8 15.8 15.9 16.0 16.1  g_lane[0].u_lane.u_sincos.sin_base_q[16]$_DFF_P_/SI
products                                   13.6 15.2 15.2 15.2 15.5 16.0 16.2 16.4 16.6 16.6  g_lane[1].u_lane.cos_product_sum_q[10]$_DFF_P_/SI
pass-one accumulate loop                   15.3 15.6 15.7 15.8 15.8 16.0 16.2 16.4 16.5 17.1  g_lane[1].u_lane.re_acc_q[4]$_SDFF_PP0_/SI
pass-two difference, scaling and lane sum  13.0 13.1 13.1 13.4 13.6 13.6 13.8 13.8 13.8 13.8  result_x_q[41]$_DFF_P_/SI
tile sum output                            49.0 49.8 49.8 50.2 50.2 50.3 50.5 50.5 50.6 50.7  result_z[25]
load bus                                   12.4 12.8 12.8 13.3 13.4 14.2 14.4 14.5 14.9 15.0  g_lane[1].u_lane.re_factor_q[11]$_DFF_P_/SI
word pipeline                              11.2 11.4 11.4 11.6 12.1 12.3 12.3 12.4 12.6 13.1  pass_two_q[6]$_SDFF_PP0_/SI
clock gate enables                         82.9 83.0 83.3 84.1 84.9 85.0 85.0 85.9 86.8 87.1  g_lane[0].u_lane.u_sincos.u_sign_gate.u_icg/ENA
scan ports                                 38.9 49.3                                          scan_out[0]
=========================================  =================================================  =====================================================

kse_tile, shift, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_tile_shift_slow: 3,768 endpoints and 1,817 registers, 1,686 of them without a rising clock edge under the constraints as read and 0 once the gates' test enable is freed.

=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                                      Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
broadcast input                            96         5824.1      5835.0     0        109         90 / 10        52              0 / 4       0%
phase                                      282        9225.5      9246.5     0        707         99 / 1         0               0 / 15      8%
sine and cosine table                      592        9189.2      9195.3     0        734         99 / 1         0               2 / 17      16%
products                                   712        9209.1      9215.7     0        733         100 / 0        0               1 / 13      6%
pass-one accumulate loop                   368        9197.1      9204.0     0        738         100 / 0        0               13 / 10     44%
pass-two difference, scaling and lane sum  963        9196.0      9201.7     0        732         99 / 1         0               13 / 11     32%
tile sum output                            138        5736.6      5790.4     0        225         97 / 3         0               0 / 3       0%
load bus                                   264        9695.8      9738.8     0        242         97 / 3         0               0 / 4       2%
word pipeline                              327        9700.3      9724.8     0        252         98 / 2         0               0 / 6       2%
clock gate enables                         24         9498.4      9680.2     0        359         96 / 4         0               0 / 7       5%
scan ports                                 2          5839.7      5859.8     0        138         99 / 1         0               0 / 2       0%
recovery and removal                       0          none
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

kse_tile, shift, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Session kse_tile_shift_fast: 3,768 endpoints and 1,817 registers, 1,686 of them without a rising clock edge under the constraints as read and 0 once the gates' test enable is freed.

=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
Class                                      Endpoints  Worst (ps)  10th (ps)  Failing  Delay (ps)  Cell / wire %  Hold bufs (ps)  SLVT / LVT  SLVT, 10 worst
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============
broadcast input                            96         12.6        14.7       0        37          97 / 3         24              0 / 4       0%
phase                                      282        14.1        15.2       0        30          100 / 0        0               0 / 2       0%
sine and cosine table                      592        10.4        16.1       0        31          100 / 0        0               0 / 2       0%
products                                   712        13.6        16.6       0        31          100 / 0        0               0 / 2       0%
pass-one accumulate loop                   368        15.3        17.1       0        43          98 / 2         0               0 / 2       0%
pass-two difference, scaling and lane sum  963        13.0        13.8       0        30          100 / 0        0               0 / 2       0%
tile sum output                            138        50.4        52.1       0        54          99 / 1         0               0 / 3       0%
load bus                                   264        12.4        15.0       0        30          100 / 0        0               0 / 2       5%
word pipeline                              327        11.2        13.1       0        30          100 / 0        0               0 / 2       4%
clock gate enables                         24         82.9        87.1       0        51          96 / 4         0               0 / 3       0%
scan ports                                 2          40.3        50.7       0        51          99 / 1         0               0 / 2       0%
recovery and removal                       0          none
=========================================  =========  ==========  =========  =======  ==========  =============  ==============  ==========  ==============

Not done
--------

- Only one corner per check was timed (SS for setup, FF for hold). TT and
  the other pairings are sign-off's.
- The flat top uses the flow's single extraction of the top, not
  sign-off's own.
- A class is named from the start and end instances only, so a path that
  runs through several units gets the class of its ends.
- The 5 ps between sign-off's setup figure of the tile and ours were not
  traced.
