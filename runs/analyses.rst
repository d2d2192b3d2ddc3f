Analyses of the final layouts
=============================

These figures describe the layouts of commit 47473db as a clean
``make signoff`` built and checked them in its build folder (``$CLEAN`` below):
the top ``kse_top/6_final.odb`` with its sign-off run ``signoff_top``, and the
tile ``kse_tile/6_final.def`` with ``signoff_tile``. The development build of
the same commit in ``build/`` gave byte-identical DEF, netlist, SPEF and
database files at both levels. All of it comes from one command::

   make analyses REGIONS_COMMIT=47473db \
     TILE_OUT=$CLEAN/kse_tile TOP_OUT=$CLEAN/kse_top \
     SIGNOFF_TILE_DIR=$CLEAN/signoff_tile \
     SIGNOFF_TOP_DIR=$CLEAN/signoff_top

It runs one read-only layout session on the top, the project's clock check and
Vt check, and a summary script that writes ``build/analysis2/analyses.txt``
and the pictures. It took 8 minutes on 2 threads, most of it the clock check.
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
16 tiles        20.003  39.2%  16 × 1.250 mW, the tile's run (estimate)
2 SRAMs         16.734  32.8%  6.734 mW typical Liberty + 10.0 mW (estimate)
spine band      8.531   16.7%  top cells
east cap        3.956   7.7%   top cells
west cap        1.859   3.6%   top cells
total           51.083         sign-off gives 51.083 mW
==============  ======  =====  ==========================================

By level, one tile draws 1.250 mW in its own run, the top's own cells
14.346 mW and the block 51.083 mW (53.717 mW on the layout of commit 9917529).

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
kse_top    VDD   8.31   ``u_sram_coef`` (4.5, 58.3)      4.64      3.75      2.95  0.92
kse_top    VSS   6.44   ``u_sram_coef`` (4.5, 57.9)      4.08      3.44      2.72  0.79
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
at most 0.92 + 1.33 = 2.24 mV (0.32%) on VDD and 0.79 + 1.37 = 2.16 mV (0.31%)
on VSS. The top's worst rests on the SRAMs' estimated 5 mW, and among the
standard cells the west cap beside the SRAMs and the east cap, where the
charge multiply draws most of the cap's power, see the largest drop.

.. figure:: ../doc/images/kse_top_ir_vdd.png
   :width: 100%

   Static IR drop of VDD at the top, worst per 2 µm bin of cell nodes, tiles
   and SRAMs at their one node. Drawn by ``make analyses`` from
   ``$CLEAN/signoff_top/ir/VDD.voltage.csv``, commit
   47473db.

.. figure:: ../doc/images/kse_top_ir_vss.png
   :width: 100%

   The same for VSS, from ``$CLEAN/signoff_top/ir/VSS.voltage.csv``.

Clock trees
-----------

From the project's clock check (``make check-clocks``, run by ``make
analyses`` into ``build/analysis2/clocks``) on the final layouts of both levels
with their extracted wires. At the top, insertion is the latest register from
the root, each tile's own tree included, and skew the spread of the mean
arrivals among the domain's registers. The limits are 595 ps insertion (714 ps
through the divider in the functional mode) and 100 ps skew. In shift the AXI
registers take ``clk`` through the clock mux and are held to 595 ps.

========  =====  ======  ============  =======  ==============  =====================================
Clock     Mode   Corner  Insertion ps  Skew ps  Arrivals ps     Latest register
========  =====  ======  ============  =======  ==============  =====================================
core_clk  func   SS      408.4         53.3     329.0 to 382.3  ``u_spine_1.sum_x_q[2]``
core_clk  func   FF      249.9         32.1     200.4 to 232.5  ``u_force_out.g_entry[18].data_q[7]``
core_clk  shift  SS      408.4         53.3     329.0 to 382.3  ``u_spine_1.sum_x_q[2]``
core_clk  shift  FF      249.9         32.1     200.4 to 232.5  ``u_force_out.g_entry[18].data_q[7]``
axi_clk   func   SS      470.1         6.4      433.6 to 440.0  ``u_axi_slave.wr_data_q[26]``
axi_clk   func   FF      264.1         5.0      242.7 to 247.7  ``u_axi_slave.wr_data_q[26]``
axi_clk   shift  SS      388.8         6.4      356.8 to 363.2  ``u_axi_slave.wr_data_q[26]``
axi_clk   shift  FF      228.8         5.0      209.0 to 214.1  ``u_axi_slave.wr_data_q[26]``
========  =====  ======  ============  =======  ==============  =====================================

On the layout of commit 9917529, core_clk reached 480.0 ps at SS with 46.2 ps
of skew.

The tile has core_clk alone. Its tree, from the tile's clock pin with the slew
that the top's tree delivers there, is the same in both modes:

======  ===================  ========  ================  ======  ============
Corner  Top to tile pins ps  Pin slew  Inside tile ps    Spread  Latest ps
======  ===================  ========  ================  ======  ============
SS      236.0 to 259.7       29.9      107.3 to 130.5    23.2    143.1
FF      143.8 to 153.8       19.6      65.3 to 80.5      15.2    87.4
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
west cap    6,424.4   963.8      15.0%
spine band  15,542.5  2,037.5    13.1%
east cap    4,910.0   2,767.7    56.4%
==========  ========  =========  =====

The tile's core is at 64.8% (table above, and sign-off's own figure). Sign-off
gives 73.0% for the top, which counts the tiles and SRAMs with the cells. The
east cap fell from 74.9% on the layout of commit 9917529, since the scan chains
are now stitched by clock leaf (record "Force FIFO in the east cap").

Vt mix
------

==========  ======  ============  ======
Level       Cells   SLVT          LVT
==========  ======  ============  ======
kse_tile    18,770  416 (2.2%)    18,354
kse_top     32,352  1,884 (5.8%)  30,468
==========  ======  ============  ======

Both are under the 25% limit, and neither holds an RVT cell. Macros, taps
and fill are not counted.

Layout pictures
---------------

``make analyses-pictures`` draws the flow's own layout pictures again from
these layouts into ``build/analysis2/pictures`` and compares them pixel by
pixel with ``doc/images``. Drawing twice from the same DEF gives identical
pixels. None of the four committed pictures matches this build:

==================  ==============================================
Picture             Against this build
==================  ==============================================
kse_tile_place.png  60.7% of the pixels differ
kse_tile.png        76.6% of the pixels differ
kse_top_place.png   407 rows here, 377 in the committed picture
kse_top.png         21.2% of the pixels differ
==================  ==============================================

The committed pictures come from older layouts, which the files do not name.
``kse_top_place.png`` still shows the 18 µm spine band of the first top
placement, before the band was widened to 32.4 µm. The pictures must be drawn
again (``make image-tile image-top image-routed-top`` on this build) before
they describe it. The east cap in detail is in the record
"Force FIFO in the east cap".

Not done
--------

- Power was not recomputed. The figures are sign-off's per-instance figures,
  so the tiles all count the tile's own run rather than the activity that
  each tile sees in the top.
- The IR map shows sign-off's node voltages, and the tiles' internal drop
  only as the separate figures above.
- The picture scripts were checked by eye on these layouts only.
