Inserted cells and SLVT share
=============================

The top holds 32,352 placed kit cells of its own on the layout of commit
47473db, 25,531 of them from synthesis. We counted what the flow inserted
at each stage, traced every hold buffer to the pins that it serves, and set
the SLVT share against the inserted buffers. The layout flow changed
between the previous count (commit 9917529) and this one: scan chains are
regrouped by clock leaf after the tree, the ECO no longer pads the clock
taps, and the ECO ends with an LVT recovery. The hold buffers at the top
fell from 11,990 to 2,208, and the top's SLVT share from 21.0% to 5.8%.

The counts compare instance names and masters between consecutive stage
databases (``2_floorplan`` to ``6_final``), read one stage a session and
never written. A cell's reason follows from the name that the step gave it
(``hold*``; ``load_slew*`` and ``max_length*`` from electrical repair;
``rebuffer*``, ``remap*`` and ``clone*`` from setup repair; ``clkbuf*`` and
``clock_*`` from the tree; ``input*`` and ``output*`` for the ports) or, for
fill, decap, tap and tie cells, from the master. A cell that keeps its name
and changes its master was resized, or swapped to another Vt at the same
size.

The figures come from the layouts of a clean ``make signoff`` run of commit
47473db (its build folder, ``$CLEAN`` below, read into
``build/analysis_clean3``). The same count on ``build/kse_tile`` and
``build/kse_top``, made from the same commit by ``make views-tile gds-tile
gds-top``, gave the same tables (into ``build/analysis``), as it must, since
every stage database of the two builds is the same file.

Run with::

    make worst-paths          # the setup sessions give the slack and class of each SLVT cell
    make repair-counts        # TILE_OUT=... TOP_OUT=... ANALYSIS_OUT=... for another build

``make repair-counts`` runs ``scripts/repair_counts.tcl`` once per stage
database (14 sessions, 11 seconds) and ``scripts/repair_counts.py`` on the
lists, and writes its tables to ``repair_counts.rst`` under
``ANALYSIS_OUT``. The tables below were copied from that file. It stops on
a missing database or an unreadable list: ``make repair-counts
TOP_OUT=build/none`` stops at ``no database build/none/2_floorplan.odb``,
and a net list cut before its end line stops the tables with
``repair-counts: FAIL (input not read)``.

Before and after
----------------

=======================================  ======================  ======================
Figure                                   9917529                 47473db
=======================================  ======================  ======================
top: kit cells (as the Vt check counts)  56,752                  32,352
top: hold buffers                        11,990                  2,208
top: hold buffers on scan inputs         8,644 (7,420 in FIFO)   256 (165 in FIFO)
top: hold buffers on D pins              2,587                   1,480
top: hold buffers on SRAM pins           465                     431
top: hold buffers in the shift stage     2,653                   0
top: hold buffers in the ECO             426                     0
top: all repair buffers                  34,954                  6,042
top: SLVT share, all cells               21.0%                   5.8%
top: SLVT share without hold buffers     26.6%                   6.2%
top: SLVT share without repair buffers   27.6%                   6.6%
tile: hold buffers                       333                     203
tile: SLVT share, all / without hold /   2.9% / 3.0% / 3.2%      2.2% / 2.2% / 2.5%
without repair buffers
=======================================  ======================  ======================

The old hold counts per stage were the repair messages of the stage logs;
the new ones are the database comparison. The two differ where a repair is
taken back: the tile's routing stage reports 27 hold buffers, 5 of them
in a first repair that was then taken back, and 22 stay.

Inserted cells by stage and reason
----------------------------------

At the top, placement adds the port buffers, the tie cells and most of the
electrical and setup buffers, and the clock tree stage adds the tree (628
buffers) and 1,641 hold buffers. Routing adds 567 hold buffers. The shift
stage only shortens the test clock's delay chain by 6 buffers: the AXI
registers stood 114.7 ps behind the core registers, and hold in shift was
already +7.9 ps, so its hold repair did not run. The ECO ran no repair
round (setup +41.9 ps and hold +7.9 ps on entry) and swapped 5,329 SLVT
cells back to LVT, which took the SLVT share from 22.3% to 5.8% and the
flow's setup figure from +41.9 to +29.1 ps (``6_final.log``).

The top's SLVT share is 4.4% in the synthesized netlist, 8.0% after
placement and 23.0% after the clock tree stage, whose setup repair moved
4,345 cells to SLVT (3,104 of them resized as well). It stays at 22.3%
through routing, the shift stage and fill, until the recovery. Note that the
recovery passes over every register, since a register has a pin on a clock
net: 664 of the top's 1,884 remaining SLVT cells are registers, 408 of them
with 50 ps or more of setup slack at SS.

The tile has no shift stage and no recovery, and its ECO changed nothing
(setup +21.6 ps and hold +10.4 ps on entry).

Where the hold buffers sit
--------------------------

Each hold buffer was followed forward through buffers and inverters to the
pins that it feeds, and back to the pin that launches its data:

- 1,480 (67%) feed a functional D pin. 599 sit in the particle input, 588
  of them on the ``particle_data`` port's bits, and 456 in the AXI slave,
  whose registers take the divided clock (156 on ``wr_data_q``, 137 on
  ``rdata_q`` and 126 on the two address registers). 287 sit in the spine
  and 97 in the force FIFO.
- 431 (20%) feed the SRAMs' input pins (237 the coefficient SRAM, 194 the
  structure-factor SRAM).
- 256 (12%) feed a scan input. 165 of them are in the force FIFO, and 152
  of all the scan hold buffers sit between registers behind two different
  clock gates, where the old layout had 7,468.
- 3 feed output ports, and 38 feed logic pins or loads of several kinds.

The tile has 203 hold buffers: 169 from the broadcast ports into the
tile's input registers, 16 more on functional D pins, 16 on scan inputs
and 2 on loads of several kinds (the old layout had 178 on the broadcast
inputs and 155 on scan inputs).

SLVT share
----------

``scripts/check_vt.py`` counts every kit cell of a level by the suffix of
its master (``_SL``, ``_L``, ``_R``). Taps, fill and decaps and macros are
left out; tie cells, clock buffers and every inserted buffer count. That
gives the top 1,884 SLVT cells of 32,352, 5.8%, and the tile 416 of 18,770,
2.2%, against the specification's 25% at each level.

=====================================  ===========  ===========
Cells counted                          kse_top      kse_tile
=====================================  ===========  ===========
all, as the Vt check counts            5.8%         2.2%
without hold buffers                   6.2%         2.2%
without all repair buffers             6.6%         2.5%
without repair and clock buffers       5.2%         1.9%
=====================================  ===========  ===========

None of the 2,208 hold buffers is SLVT, and there are few enough of them
that they no longer carry the share as they did on the old layout (21.0%
with them, 26.6% without them). The clock tree is the most SLVT-heavy group: 395 of the top's
622 clock buffers and all 99 of the tile's.

The functional setup session at SS gives each SLVT cell the class of the
worst endpoint path through it. At the top, 984 of the top's own SLVT
cells sit on group adder paths, 178 on the registers and turnaround and
143 on the spine's other paths; 527 are on no endpoint's worst path, 395
of them clock buffers. In the tiles, 4,128 of the 6,656 SLVT cells are on
the tile's own worst paths and 1,584 are the tiles' clock buffers. In the
tile alone, 127 of its SLVT cells sit on the pass-two difference and 54 on
the accumulate loop.

Tables
------

Cells by kind, kse_tile
~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ===========  ======  =======  ======  =======  ======  =======
Kind                                         2_floorplan  3_gpl   3_place  4_cts   5_route  6_fill  6_final
===========================================  ===========  ======  =======  ======  =======  ======  =======
synthesized logic                            17,087       17,089  16,781   16,515  16,515   16,515  16,515
hold buffers (hold*)                         0            0       0        181     203      203     203
electrical repair (load_slew*, max_length*)  0            0       50       46      46       46      46
setup repair (rebuffer*, remap*)             0            0       1,135    1,640   1,640    1,640   1,640
clock tree (clkbuf*, clock_*)                0            0       0        99      99       99      99
port buffers (input*, output*)               0            0       236      236     236      236     236
tie cells                                    3            3       31       31      31       31      31
fill and decap                               0            0       0        0       0        14,887  14,887
tap and end cells                            869          869     869      869     869      869     869
===========================================  ===========  ======  =======  ======  =======  ======  =======

Changes by stage, kse_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ========================  ===================  ==================  =================  =============  =============
Change                                                global placement (3_gpl)  placement (3_place)  clock tree (4_cts)  routing (5_route)  fill (6_fill)  ECO (6_final)
====================================================  ========================  ===================  ==================  =================  =============  =============
added: synthesized logic                              2                         0                    0                   0                  0              0
added: hold buffers (hold*)                           0                         0                    181                 22                 0              0
added: electrical repair (load_slew*, max_length*)    0                         50                   0                   0                  0              0
added: setup repair (rebuffer*, remap*)               0                         1,135                877                 0                  0              0
added: clock tree (clkbuf*, clock_*)                  0                         0                    99                  0                  0              0
added: port buffers (input*, output*)                 0                         236                  0                   0                  0              0
added: tie cells                                      0                         28                   0                   0                  0              0
added: fill and decap                                 0                         0                    0                   0                  14,887         0
removed: synthesized logic                            0                         308                  266                 0                  0              0
removed: electrical repair (load_slew*, max_length*)  0                         0                    4                   0                  0              0
removed: setup repair (rebuffer*, remap*)             0                         0                    372                 0                  0              0
resized, same Vt                                      0                         680                  516                 69                 0              0
resized, to SLVT                                      0                         0                    0                   0                  0              0
resized, to LVT                                       0                         149                  4                   0                  0              0
same size, to SLVT                                    0                         0                    0                   0                  0              0
same size, to LVT                                     0                         261                  47                  0                  0              0
SLVT cells after the step                             851 (5.0%)                382 (2.1%)           416 (2.2%)          416 (2.2%)         416 (2.2%)     416 (2.2%)
====================================================  ========================  ===================  ==================  =================  =============  =============

Hold buffers by load, kse_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =======  =====
Load of the buffer     Buffers  Share
=====================  =======  =====
functional D           185      91.1%
scan input (SI)        16       7.9%
several kinds of load  2        1.0%
=====================  =======  =====

=====================  =========================  =======  ============  ==============  ============  ==============  =============  ==============
Load                   Unit of the load           Buffers  new in 3_gpl  new in 3_place  new in 4_cts  new in 5_route  new in 6_fill  new in 6_final
=====================  =========================  =======  ============  ==============  ============  ==============  =============  ==============
functional D           top level                  183      0             0               168           15              0              0
scan input (SI)        top level                  11       0             0               7             4               0              0
scan input (SI)        g_lane[*].u_lane.u_phase   3        0             0               1             2               0              0
functional D           g_lane[*].u_lane.u_sincos  2        0             0               1             1               0              0
scan input (SI)        g_lane[*].u_lane           2        0             0               2             0               0              0
several kinds of load  top level                  2        0             0               2             0               0              0
=====================  =========================  =======  ============  ==============  ============  ==============  =============  ==============

========================  =========================  =====================  =======
Launch unit               Load unit                  Load                   Buffers
========================  =========================  =====================  =======
port bcast_data           top level                  functional D           169
top level                 top level                  functional D           12
top level                 top level                  scan input (SI)        6
port scan_in              top level                  scan input (SI)        5
g_lane[*].u_lane          g_lane[*].u_lane.u_phase   scan input (SI)        3
port rst_n                top level                  functional D           2
g_lane[*].u_lane          g_lane[*].u_lane           scan input (SI)        2
top level                 top level                  several kinds of load  2
g_lane[*].u_lane.u_phase  g_lane[*].u_lane.u_sincos  functional D           1
g_lane[*].u_lane          g_lane[*].u_lane.u_sincos  functional D           1
========================  =========================  =====================  =======

==============================  =======
Scan input: launch and capture  Buffers
==============================  =======
other branch                    6
from port scan_in               5
other leaf, same branch         5
==============================  =======

============  =============  =========  =======
Launch clock  Capture clock  Branches   Buffers
============  =============  =========  =======
gated         gated          two gates  6
============  =============  =========  =======

========================================  =========================================  =======
Launch branch (gate / tap)                Capture branch                             Buffers
========================================  =========================================  =======
g_lane[0].u_lane.u_load_gate.u_icg        g_lane[0].u_lane.u_phase.u_sum_gate.u_icg  2
g_lane[1].u_lane.u_term_z_gate.u_icg      g_lane[1].u_lane.u_term_gate.u_icg         1
g_lane[1].u_lane.u_difference_gate.u_icg  g_lane[1].u_lane.u_product_gate.u_icg      1
u_charge_gate.u_icg                       u_result_gate.u_icg                        1
g_lane[1].u_lane.u_acc_gate.u_icg         g_lane[1].u_lane.u_phase.u_sum_gate.u_icg  1
========================================  =========================================  =======

Scan inputs, kse_tile
~~~~~~~~~~~~~~~~~~~~~

===========================  =====
SI of a scan flop driven by  Flops
===========================  =====
a register                   1,815
a port                       2
===========================  =====

SLVT share, kse_tile
~~~~~~~~~~~~~~~~~~~~

=================================================  ====  ======  ======
Cells counted                                      SLVT  Cells   Share
=================================================  ====  ======  ======
all cells (as the Vt check counts)                 416   18,770  2.2%
without hold buffers                               416   18,567  2.2%
without all repair buffers                         416   16,645  2.5%
without repair and clock buffers                   317   16,546  1.9%
hold buffers (hold*) alone                         0     203     0.0%
electrical repair (load_slew*, max_length*) alone  0     46      0.0%
setup repair (rebuffer*, remap*) alone             0     1,640   0.0%
port buffers (input*, output*) alone               0     236     0.0%
clock tree (clkbuf*, clock_*) alone                99    99      100.0%
=================================================  ====  ======  ======

SLVT cells by unit and setup slack at SS, kse_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ==========  ================
Unit                       SLVT cells  Worst slack (ps)
=========================  ==========  ================
g_lane[*].u_lane           293         22.2
clock buffers              99          22.2
top level                  22          45.0
g_lane[*].u_lane.u_sincos  2           35.0
=========================  ==========  ================

=================================  ======================
Worst slack through the cell (ps)  SLVT cells of kse_tile
=================================  ======================
10 to 25                           27
25 to 50                           235
50 to 100                          119
>= 100                             35
=================================  ======================

SLVT cells by path class, kse_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ======================  ========================  ================
Class of the worst path through the cell   SLVT cells of kse_tile  Clock buffers among them  Worst slack (ps)
=========================================  ======================  ========================  ================
phase                                      28                      0                         48.8
sine and cosine table                      34                      0                         22.2
products                                   11                      0                         42.1
pass-one accumulate loop                   54                      0                         30.1
pass-two difference, scaling and lane sum  127                     0                         29.0
load bus                                   4                       0                         45.5
on no endpoint's worst path                158                     99                        -
=========================================  ======================  ========================  ================

Cells by kind, kse_top
~~~~~~~~~~~~~~~~~~~~~~

===========================================  ===========  =======  ======  =======  =======  ======  =======
Kind                                         2_floorplan  3_place  4_cts   5_route  5_shift  6_fill  6_final
===========================================  ===========  =======  ======  =======  =======  ======  =======
synthesized logic                            26,955       25,574   25,531  25,531   25,531   25,531  25,531
hold buffers (hold*)                         0            0        1,641   2,208    2,208    2,208   2,208
electrical repair (load_slew*, max_length*)  0            644      617     620      620      620     620
setup repair (rebuffer*, remap*)             0            3,375    2,834   2,834    2,834    2,834   2,834
clock tree (clkbuf*, clock_*)                0            0        628     628      622      622     622
port buffers (input*, output*)               0            385      380     380      380      380     380
tie cells                                    6            157      157     157      157      157     157
fill and decap                               0            0        0       0        0        96,500  96,500
tap and end cells                            4,458        4,458    4,458   4,458    4,458    4,458   4,458
macros                                       18           18       18      18       18       18      18
===========================================  ===========  =======  ======  =======  =======  ======  =======

Changes by stage, kse_top
~~~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ===================  ==================  =================  =====================  =============  =============
Change                                                placement (3_place)  clock tree (4_cts)  routing (5_route)  shift stage (5_shift)  fill (6_fill)  ECO (6_final)
====================================================  ===================  ==================  =================  =====================  =============  =============
added: synthesized logic                              1                    0                   0                  0                      0              0
added: hold buffers (hold*)                           0                    1,641               567                0                      0              0
added: electrical repair (load_slew*, max_length*)    644                  59                  3                  0                      0              0
added: setup repair (rebuffer*, remap*)               3,375                596                 0                  0                      0              0
added: clock tree (clkbuf*, clock_*)                  0                    628                 0                  0                      0              0
added: port buffers (input*, output*)                 385                  0                   0                  0                      0              0
added: tie cells                                      151                  0                   0                  0                      0              0
added: fill and decap                                 0                    0                   0                  0                      96,500         0
removed: synthesized logic                            1,382                43                  0                  0                      0              0
removed: electrical repair (load_slew*, max_length*)  0                    86                  0                  0                      0              0
removed: setup repair (rebuffer*, remap*)             0                    1,137               0                  0                      0              0
removed: clock tree (clkbuf*, clock_*)                0                    0                   0                  6                      0              0
removed: port buffers (input*, output*)               0                    5                   0                  0                      0              0
resized, same Vt                                      1,174                687                 1,268              0                      0              0
resized, to SLVT                                      247                  3,104               40                 0                      0              0
resized, to LVT                                       39                   19                  606                0                      0              0
same size, to SLVT                                    1,413                1,241               845                0                      0              0
same size, to LVT                                     292                  365                 377                0                      0              5,329
SLVT cells after the step                             2,421 (8.0%)         7,311 (23.0%)       7,213 (22.3%)      7,213 (22.3%)          7,213 (22.3%)  1,884 (5.8%)
====================================================  ===================  ==================  =================  =====================  =============  =============

Hold buffers by load, kse_top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =======  =====
Load of the buffer     Buffers  Share
=====================  =======  =====
functional D           1,480    67.0%
SRAM pin               431      19.5%
scan input (SI)        256      11.6%
several kinds of load  20       0.9%
other (B1 of AO32x1)   12       0.5%
output port            3        0.1%
other (C of AND3x1)    2        0.1%
other (B of AND2x2)    2        0.1%
other (A of OR2x2)     1        0.0%
other (B2 of AO32x1)   1        0.0%
=====================  =======  =====

====================  ======================  =======  ==============  ============  ==============  ==============  =============  ==============
Load                  Unit of the load        Buffers  new in 3_place  new in 4_cts  new in 5_route  new in 5_shift  new in 6_fill  new in 6_final
====================  ======================  =======  ==============  ============  ==============  ==============  =============  ==============
functional D          u_particle_in           599      0               597           2               0               0              0
functional D          u_axi_slave             456      0               359           97              0               0              0
functional D          u_spine_*               287      0               151           136             0               0              0
SRAM pin              u_sram_coef             237      0               206           31              0               0              0
SRAM pin              u_sram_sf               194      0               146           48              0               0              0
scan input (SI)       u_force_out.g_entry[*]  165      0               52            113             0               0              0
functional D          u_force_out.g_entry[*]  81       0               7             74              0               0              0
scan input (SI)       u_spine_*               47       0               27            20              0               0              0
scan input (SI)       u_axi_slave             28       0               20            8               0               0              0
functional D          u_turnaround            18       0               13            5               0               0              0
functional D          u_regs                  17       0               16            1               0               0              0
functional D          u_force_out             16       0               6             10              0               0              0
other (B1 of AO32x1)  u_axi_slave             10       0               9             1               0               0              0
scan input (SI)       u_turnaround            7        0               4             3               0               0              0
====================  ======================  =======  ==============  ============  ==============  ==============  =============  ==============

======================  ======================  ===============  =======
Launch unit             Load unit               Load             Buffers
======================  ======================  ===============  =======
port particle_data      u_particle_in           functional D     588
u_axi_slave             u_axi_slave             functional D     456
u_sram_coef             u_sram_coef             SRAM pin         237
u_spine_*               u_spine_*               functional D     204
u_sram_sf               u_sram_sf               SRAM pin         194
u_force_out.g_entry[*]  u_force_out.g_entry[*]  scan input (SI)  146
u_force_out             u_force_out.g_entry[*]  functional D     81
u_force_out             u_spine_*               functional D     61
u_particle_in           u_spine_*               functional D     22
port scan_in            u_axi_slave             scan input (SI)  18
u_regs                  u_regs                  functional D     17
u_turnaround            u_turnaround            functional D     17
======================  ======================  ===============  =======

==============================  =======
Scan input: launch and capture  Buffers
==============================  =======
other branch                    204
from port scan_in               42
other leaf, same branch         10
==============================  =======

=================  =================  ============  =======
Launch clock       Capture clock      Branches      Buffers
=================  =================  ============  =======
gated              gated              two gates     152
ungated            ungated            two taps      22
ungated            gated              kinds differ  14
gated              AXI (u_clock_mux)  kinds differ  10
AXI (u_clock_mux)  gated              kinds differ  3
AXI (u_clock_mux)  ungated            kinds differ  2
gated              ungated            kinds differ  1
=================  =================  ============  =======

====================================  ====================================  =======
Launch branch (gate / tap)            Capture branch                        Buffers
====================================  ====================================  =======
port clk                              port clk / clock_tap_pair             13
port clk / clock_tap_pair             port clk / clock_tap_pair             7
u_regs.u_gate_wavevectors.u_icg       u_clock_mux.u_mux                     6
u_turnaround.u_gate_capture.u_icg     u_clock_mux.u_mux                     4
u_force_out.g_entry[5].u_gate.u_icg   u_force_out.g_entry[6].u_gate.u_icg   4
u_force_out.g_entry[21].u_gate.u_icg  u_force_out.g_entry[20].u_gate.u_icg  4
u_force_out.g_entry[13].u_gate.u_icg  u_force_out.g_entry[12].u_gate.u_icg  3
u_force_out.g_entry[26].u_gate.u_icg  u_force_out.g_entry[24].u_gate.u_icg  3
u_force_out.g_entry[12].u_gate.u_icg  u_force_out.g_entry[5].u_gate.u_icg   3
u_force_out.g_entry[16].u_gate.u_icg  u_force_out.g_entry[14].u_gate.u_icg  3
====================================  ====================================  =======

Scan inputs, kse_top
~~~~~~~~~~~~~~~~~~~~

===========================  =====
SI of a scan flop driven by  Flops
===========================  =====
a register                   7,993
a port                       32
===========================  =====

SLVT share, kse_top
~~~~~~~~~~~~~~~~~~~

=================================================  =====  ======  =====
Cells counted                                      SLVT   Cells   Share
=================================================  =====  ======  =====
all cells (as the Vt check counts)                 1,884  32,352  5.8%
without hold buffers                               1,884  30,144  6.2%
without all repair buffers                         1,740  26,310  6.6%
without repair and clock buffers                   1,345  25,688  5.2%
hold buffers (hold*) alone                         0      2,208   0.0%
electrical repair (load_slew*, max_length*) alone  3      620     0.5%
setup repair (rebuffer*, remap*) alone             139    2,834   4.9%
port buffers (input*, output*) alone               2      380     0.5%
clock tree (clkbuf*, clock_*) alone                395    622     63.5%
=================================================  =====  ======  =====

SLVT cells by unit and setup slack at SS, kse_top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==========  ================
Unit                                SLVT cells  Worst slack (ps)
==================================  ==========  ================
u_tile_*/g_lane[*].u_lane           4,688       22.2
u_tile_*/clock buffers              1,584       22.2
u_spine_*                           821         29.6
clock buffers                       395         30.5
u_tile_*/top level                  352         45.0
u_force_out                         311         30.2
u_turnaround                        192         30.5
setup buffers                       139         30.0
u_tile_*/g_lane[*].u_lane.u_sincos  32          35.0
u_force_out.g_entry[*]              9           447.8
u_axi_slave                         6           64.7
u_particle_in                       5           30.2
electrical buffers                  3           31.3
port buffers                        2           30.2
top level                           1           154.3
==================================  ==========  ================

=================================  =====================  =======================
Worst slack through the cell (ps)  SLVT cells of kse_top  SLVT cells in the tiles
=================================  =====================  =======================
10 to 25                           0                      432
25 to 50                           1,087                  3,760
50 to 100                          346                    1,904
>= 100                             451                    560
=================================  =====================  =======================

SLVT cells by path class, kse_top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =====================  =======================  ========================  ================
Class of the worst path through the cell  SLVT cells of kse_top  SLVT cells in the tiles  Clock buffers among them  Worst slack (ps)
========================================  =====================  =======================  ========================  ================
inside a tile                             0                      4,128                    0                         22.2
spine to tile                             6                      0                        0                         33.6
tile edge, other                          2                      0                        0                         447.8
spine to spine                            143                    0                        0                         31.4
group adder and final reduction           984                    0                        0                         29.6
SRAM in                                   3                      0                        0                         56.2
force FIFO and force port                 24                     0                        0                         31.0
particle port                             7                      0                        0                         30.2
AXI                                       6                      0                        0                         73.0
registers, sequencer, turnaround          178                    0                        0                         30.5
reset pins and distribution               1                      0                        0                         154.3
clock gate enables                        3                      0                        0                         30.6
on no endpoint's worst path               527                    2,528                    1,979                     -
========================================  =====================  =======================  ========================  ================

Release layout
--------------

The release layout of the top (commit 27350a7, record "Worst paths by
class", section "Release layout") was counted the same way, into
``build/analysis_release2``. The tile did not change. The ECO stage's one
buffer for the divider's data loads (``clock_div_data``) is counted with the
clock tree by its name, which takes that count from 617 to 618.

=======================================  ===================  ===================
Figure, kse_top                          47473db (clean run)  27350a7 (release)
=======================================  ===================  ===================
kit cells (as the Vt check counts)       32,352               32,068
hold buffers                             2,208                2,052
hold buffers on scan inputs              256                  271
hold buffers on D pins                   1,480                1,353
hold buffers on SRAM pins                431                  392
electrical repair buffers                620                  542
setup repair buffers                     2,834                2,791
hold buffers in the shift stage and ECO  0                    0
LVT recovery swaps                       5,329                4,744
SLVT share, all cells                    5.8%                 6.5%
SLVT share without hold buffers          6.2%                 6.9%
SLVT share without repair buffers        6.6%                 7.2%
=======================================  ===================  ===================

Release 1.1 layout
------------------

The release layout of 95fb26d, with the force data pins north and south of
the band and the FIFO's control fenced at its middle (record "Force FIFO in
the east cap"), was counted the same way into ``build/analysis_13``, on a
build of 95fb26d whose final DEF, netlist and extraction its release run
rebuilt to the same SHA-256. From this release on, the ECO's buffer for the
divider's data loads (``clock_div_data``) counts as electrical repair, not
clock tree.

=======================================  ===================  ===================
Figure, kse_top                          27350a7 (release)    95fb26d (release)
=======================================  ===================  ===================
kit cells (as the Vt check counts)       32,068               31,709
hold buffers                             2,052                2,088
hold buffers on scan inputs              271                  264
hold buffers on D pins                   1,353                1,366
hold buffers on SRAM pins                392                  354
electrical repair buffers                542                  527
setup repair buffers                     2,791                2,370
hold buffers in the shift stage and ECO  0                    0
LVT recovery swaps                       4,744                3,745
SLVT share, all cells                    6.5%                 5.9%
SLVT share without hold buffers          6.9%                 6.3%
SLVT share without repair buffers        7.2%                 6.7%
=======================================  ===================  ===================

Setup repair fell by 421 buffers, and fewer cells needed SLVT, so the LVT
recovery swapped 999 fewer back. The ECO stage removed two electrical
buffers from the clock mux's select (529 to 527). The hold buffers moved between classes:
the particle port's data into ``u_particle_in`` took 587 (357 before), the
AXI registers among themselves 413 (423), the SRAMs' pins 188 and 166 (202
and 190), the FIFO's entries among themselves on scan 176 (166), and the
force output into the spine 39 (171) and into the entries 45 (92). The
particle port's class rose because its capture registers in the west cap are
now clocked later against the budget's reference: in sign-off's reports at
SS, ``u_particle_in.credit_q[5]`` at 335.0 ps against a reference at 395.5
ps, where release 1.0 had 320.4 and 398.3 ps. The tree was left as it
stands.

The step before (commit 551a630, pins over the whole edge, counted into
``build/analysis_11``) had 2,404 hold buffers, 568 of them on SRAM pins.

Not done
--------

- A cell's reason rests on its name. A cell that a later step resized keeps
  its name and so its first reason; a cell that one step both resized and
  swapped counts as resized.
- Cells that one stage inserted and removed again are not seen, so the
  stage logs can count more than the databases.
- Which repair swapped a cell to SLVT is known only per stage, not per
  command.
- The SLVT class and slack are those of the functional mode at SS. The
  shift mode and the hold side were not read for them.
