Analyses of the final layouts
=============================

These figures describe the layouts of release 1.1, as the release run of
commit bdd5e71 built and signed them off in its build folder (``$RELEASE``
below): the top ``kse_top/6_final.odb`` with its sign-off run
``signoff_top``, and the tile ``kse_tile/6_final.def`` with ``signoff_tile``.
An earlier version of this record described the clean run of commit 47473db;
where a figure moved, the text gives the old one. All of it comes from one
command::

   make analyses REGIONS_COMMIT=bdd5e71 REGIONS_OUT=build/analysis_rel11 \
     TILE_OUT=$RELEASE/kse_tile TOP_OUT=$RELEASE/kse_top \
     SIGNOFF_TILE_DIR=$RELEASE/signoff_tile \
     SIGNOFF_TOP_DIR=$RELEASE/signoff_top

It runs one read-only layout session on the top, the project's clock check and
Vt check, and a summary script that writes ``build/analysis_rel11/analyses.txt``
and the pictures. It took 5 minutes on 2 threads, most of it the clock check.
It reruns neither the flow nor sign-off, and stops when an input is missing or
a report does not parse (for example ``make analyses-layout TOP_OUT=build/none``
stops at ``analyses: missing input build/none/6_final.odb``). ``make
analyses-images`` copies the pictures into ``doc/images``.

The regions are those of the floorplan scripts: the west cap (with the
particle input at the west end of the band), the spine band over the eight
columns, the east cap, the 16 tiles and the two SRAMs. A cell belongs to the
region that holds its centre.

Power
-----

Power is sign-off's per-instance figure on the workload run (the bench's
sustained workload, 12,929 ns or 15,521 cycles of 833 ps, TT corner), summed
by region. Sign-off counts each tile at its own run's figure, and each SRAM at
its Liberty power plus the 5 mW that the limits add for IR analysis. The SRAMs
have typical views only, so their rows, like the tiles', are estimates.

==============  ======  =====  ==========================================
Region          mW      Share  Source
==============  ======  =====  ==========================================
16 tiles        20.003  39.1%  16 × 1.250 mW, the tile's run (estimate)
2 SRAMs         16.734  32.7%  6.734 mW typical Liberty + 10.0 mW (estimate)
spine band      8.588   16.8%  top cells
east cap        3.977   7.8%   top cells
west cap        1.832   3.6%   top cells
total           51.134         sign-off gives 51.134 mW
==============  ======  =====  ==========================================

By level, one tile draws 1.250 mW in its own run, the top's own cells
14.397 mW and the block 51.134 mW (51.083 mW on the layout of commit 47473db).

Inside the tile, by the floorplan's lane halves and the 6 µm middle strip:

=========  ==============  ========  =========  =====  =====
Region     x, µm           Rows µm²  Cells µm²  Util   mW
=========  ==============  ========  =========  =====  =====
lane 0     1.08 to 24.70   1,843.2   1,220.3    66.2%  0.457
middle     24.70 to 30.70  468.2     251.4      53.7%  0.365
lane 1     30.70 to 54.32  1,843.2   1,220.0    66.2%  0.429
core                       4,154.6   2,691.7    64.8%  1.250
=========  ==============  ========  =========  =====  =====

The middle strip holds the tile's input and output registers and the lane
sum, and the tile's clock enters above it, so it draws more per area than the
lanes.

Static IR drop
--------------

Sign-off's own static analysis at 0.7 V. The top is fed from its bumps on M9,
with each tile and SRAM drawn at one node. The tile is fed at its M6 pins.

=========  ====  =====  ===============================  ========  ========  ====  =====
Level      Rail  Worst  At                               West cap  East cap  Band  Tiles
=========  ====  =====  ===============================  ========  ========  ====  =====
kse_top    VDD   8.32   ``u_sram_coef`` (4.5, 58.3)      4.69      5.01      2.80  0.94
kse_top    VSS   6.45   ``u_sram_coef`` (4.5, 57.9)      4.12      4.55      2.75  0.79
kse_tile   VDD   1.33   ``clkbuf_0_clk`` (26.3, 44.0)
kse_tile   VSS   1.37   ``clkbuf_0_clk`` (26.3, 44.3)
=========  ====  =====  ===============================  ========  ========  ====  =====

Drops are in mV, and the region columns give each region's worst. The top's
worst on both rails is the coefficient SRAM's node on the west edge
(``u_sram_coef.u_ram``), and the tile's is its clock root buffer.

The specification's 2% per rail is shared out by the limits files: 1.5% for
the top and 0.5% for the tile.

====  ========  =====  =====  =====
Rail  Level     Share  Used   Left
====  ========  =====  =====  =====
VDD   kse_top   1.50%  1.19%  0.31%
VDD   kse_tile  0.50%  0.19%  0.31%
VDD   sum       2.00%  1.38%  0.62%
VSS   kse_top   1.50%  0.92%  0.58%
VSS   kse_tile  0.50%  0.20%  0.30%
VSS   sum       2.00%  1.12%  0.88%
====  ========  =====  =====  =====

The sum adds each level's worst point wherever it lies, so it bounds the drop.
The two worst points do not meet: the top's worst is at an SRAM, and the drop
that a tile's cell sees is the top's drop at the tile node plus the tile's own,
at most 0.94 + 1.33 = 2.27 mV (0.32%) on VDD and 0.79 + 1.37 = 2.16 mV (0.31%)
on VSS. The top's worst rests on the SRAMs' estimated 5 mW, and among the
standard cells the west cap beside the SRAMs and the east cap, where the
charge multiply draws most of the cap's power, see the largest drop.

.. figure:: ../doc/images/kse_top_ir_vdd.png
   :width: 100%

   Static IR drop of VDD at the top, worst per 2 µm bin of cell nodes, tiles
   and SRAMs at their one node. Drawn by ``make analyses`` from
   ``$RELEASE/signoff_top/ir/VDD.voltage.csv``, commit
   bdd5e71.

.. figure:: ../doc/images/kse_top_ir_vss.png
   :width: 100%

   The same for VSS, from ``$RELEASE/signoff_top/ir/VSS.voltage.csv``.

Clock trees
-----------

From the project's clock check (``make check-clocks``, run by ``make
analyses`` into ``build/analysis_rel11/clocks``) on the final layouts of both levels
with their extracted wires. At the top, insertion is the latest register from
the root, each tile's own tree included, and skew the spread of the mean
arrivals among the domain's registers. The limits are 595 ps insertion (714 ps
through the divider in the functional mode) and 100 ps skew. In shift the AXI
registers take ``clk`` through the clock mux and are held to 595 ps.

========  =====  ======  ============  =======  ==============  =====================================
Clock     Mode   Corner  Insertion ps  Skew ps  Arrivals ps     Latest register
========  =====  ======  ============  =======  ==============  =====================================
core_clk  func   SS      409.1         48.7     331.4 to 380.1  ``u_tile_0/...sin_product_carry_q[10]``
core_clk  func   FF      248.8         29.1     203.0 to 232.1  ``u_tile_0/...sin_product_carry_q[10]``
core_clk  shift  SS      409.1         48.7     331.4 to 380.1  ``u_tile_0/...sin_product_carry_q[10]``
core_clk  shift  FF      248.8         29.1     203.0 to 232.1  ``u_tile_0/...sin_product_carry_q[10]``
axi_clk   func   SS      448.2         5.3      415.0 to 420.3  ``u_axi_slave.wr_data_q[28]``
axi_clk   func   FF      260.1         3.3      241.2 to 244.5  ``u_axi_slave.wr_data_q[28]``
axi_clk   shift  SS      393.5         5.3      364.1 to 369.3  ``u_axi_slave.wr_data_q[28]``
axi_clk   shift  FF      235.6         3.3      218.0 to 221.4  ``u_axi_slave.wr_data_q[28]``
========  =====  ======  ============  =======  ==============  =====================================

On the layout of commit 47473db, core_clk reached 408.4 ps at SS with 53.3 ps
of skew, and axi_clk 470.1 ps.

The tile has core_clk alone. Its tree, from the tile's clock pin with the slew
that the top's tree delivers there, is the same in both modes:

======  ===================  ========  ================  ======  ============
Corner  Top to tile pins ps  Pin slew  Inside tile ps    Spread  Latest ps
======  ===================  ========  ================  ======  ============
SS      238.7 to 265.8       30.6      107.4 to 130.6    23.2    143.2
FF      146.7 to 161.4       20.0      65.3 to 80.5      15.2    87.4
======  ===================  ========  ================  ======  ============

The TT corner, which the check also runs, is in ``analyses.txt``. The SRAM
clock pins are timed with their typical view only.

Utilization
-----------

Cells over rows in each region of the top, taps counted, fill and decaps left
out. The routed layout is filled, so with fill every region reads near 100%.

==========  ========  =========  =====
Region      Rows µm²  Cells µm²  Util
==========  ========  =========  =====
west cap    6,424.4   958.9      14.9%
spine band  15,542.5  2,035.0    13.1%
east cap    4,910.0   2,753.3    56.1%
==========  ========  =========  =====

The tile's core is at 64.8% (table above, and sign-off's own figure). Sign-off
gives 73.0% for the top, which counts the tiles and SRAMs with the cells. The
east cap moved from 56.4% on the layout of commit 47473db to 56.1%.

Vt mix
------

==========  ======  ============  ======
Level       Cells   SLVT          LVT
==========  ======  ============  ======
kse_tile    18,770  416 (2.2%)    18,354
kse_top     31,709  1,869 (5.9%)  29,840
==========  ======  ============  ======

Both are under the 25% limit, and neither holds an RVT cell. Macros, taps
and fill are not counted.

Layout pictures
---------------

``make analyses-pictures`` draws the flow's own layout pictures again from
these layouts into ``build/analysis_rel11/pictures`` and compares them pixel
by pixel with ``doc/images``. All four committed pictures (``kse_tile_place``,
``kse_tile``, ``kse_top_place``, ``kse_top``) match the release layouts, with
0 pixels different. The east cap in detail is in the record "Force FIFO in
the east cap".

Not done
--------

- Power was not recomputed. The figures are sign-off's per-instance figures,
  so the tiles all count the tile's own run rather than the activity that
  each tile sees in the top.
- The IR map shows sign-off's node voltages, and the tiles' internal drop
  only as the separate figures above.
- The picture scripts were checked by eye on these layouts only.
