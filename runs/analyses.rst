Analyses of the final layouts
=============================

These figures describe the layouts of release 1.2, as the release run of
commit f55ff72 built and signed them off (record "Release 1.2"). That run's
build folder, ``$RELEASE`` below, is the ``build`` folder of its clean
checkout. It holds the top ``kse_top/6_final.odb`` with its sign-off run
``signoff_top``, and the tile ``kse_tile/6_final.def`` with ``signoff_tile``.
The previous version of this record described release 1.1 (commit bdd5e71),
and where a figure moved notably, the text gives the release 1.1 figure.
After sign-off, all of it came from one command in that checkout, whose
defaults read the layouts and sign-off runs of its own build folder::

   make analyses REGIONS_COMMIT=f55ff72

It runs one read-only layout session on the top, the project's clock check and
Vt check, and a summary script that writes ``$RELEASE/analysis2/analyses.txt``
and the pictures. It took 4 minutes 51 seconds on 2 threads, most of it the
clock check. It reruns neither the flow nor sign-off, and stops when an input
is missing or a report does not parse (for example ``make analyses-layout
TOP_OUT=build/none`` stops at ``analyses: missing input
build/none/6_final.odb``). ``make analyses-images`` then copied the four
pictures into ``doc/images``.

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

==============  ======  =====  ===========  ==========================================
Region          mW      Share  Release 1.1  Source
==============  ======  =====  ===========  ==========================================
16 tiles        20.113  39.4%  20.003       16 × 1.257 mW, the tile's run (estimate)
2 SRAMs         16.734  32.8%  16.734       6.734 mW typical Liberty + 10.0 mW (estimate)
spine band      8.533   16.7%  8.588        top cells
east cap        3.907   7.7%   3.977        top cells
west cap        1.732   3.4%   1.832        top cells
total           51.019         51.134       sign-off gives 51.019 mW
==============  ======  =====  ===========  ==========================================

By level, one tile draws 1.257 mW in its own run, the top's own cells
14.172 mW and the block 51.019 mW. Against release 1.1 the top's own cells
draw 0.225 mW less, almost half of it in the west cap, and the tiles 0.110 mW
more in all.

Inside the tile, by the floorplan's lane halves and the 6 µm middle strip:

=========  ==============  ========  =========  =====  =====
Region     x, µm           Rows µm²  Cells µm²  Util   mW
=========  ==============  ========  =========  =====  =====
lane 0     1.08 to 24.70   1,843.2   1,226.1    66.5%  0.453
middle     24.70 to 30.70  468.2     250.9      53.6%  0.368
lane 1     30.70 to 54.32  1,843.2   1,216.6    66.0%  0.436
core                       4,154.6   2,693.6    64.8%  1.257
=========  ==============  ========  =========  =====  =====

The middle strip holds the tile's input and output registers and the lane
sum, and the tile's clock enters above it, so it draws more per area than the
lanes.

Static IR drop
--------------

Sign-off's own static analysis at 0.7 V. The top is fed from its bumps on M9,
with each tile and SRAM drawn at one node. The tile is fed at its M6 pins.

=========  ====  =====  ===========  ===============================  ========  ========  ====  =====
Level      Rail  Worst  Release 1.1  At                               West cap  East cap  Band  Tiles
=========  ====  =====  ===========  ===============================  ========  ========  ====  =====
kse_top    VDD   8.31   8.32         ``u_sram_coef`` (4.5, 58.3)      4.70      4.46      3.11  0.94
kse_top    VSS   6.44   6.45         ``u_sram_coef`` (4.5, 57.9)      4.12      3.93      3.16  0.79
kse_tile   VDD   0.91   1.33         ``_2372_`` (27.9, 47.8)
kse_tile   VSS   0.94   1.37         ``clkbuf_0_clk`` (27.8, 48.1)
=========  ====  =====  ===========  ===============================  ========  ========  ====  =====

Drops are in mV, and the region columns give each region's worst. The top's
worst on both rails is still the coefficient SRAM's node on the west edge
(``u_sram_coef.u_ram``). The tile's worst is its clock root buffer on VSS and,
on VDD, a NAND2 placed beside it (``_2372_``).

The tile's drop fell by about a third on both rails. Its clock root buffer,
which held the worst of both rails in release 1.1 at (26.3, 44.0), now stands
about 4 µm further north, and we did not trace the lower drop further. At the
top, the east cap's worst fell from 5.01 to 4.46 mV on VDD and from 4.55 to
3.93 mV on VSS, while the band's rose from 2.80 to 3.11 mV and from 2.75 to
3.16 mV. A one-off reading of sign-off's node voltages by instance puts the
worst of both regions on clock leaf buffers at the band's height, at the east
end of the band (``clkbuf_leaf_24_clock_tap_pair_3_net7829``, x = 527.1 µm) and
near the east edge of the cap (``clkbuf_leaf_2_clock_tap_east_cap_net7831``,
x = 549.1 µm).

The specification's 2% per rail is shared out by the limits files: 1.5% for
the top and 0.5% for the tile.

====  ========  =====  =====  =====
Rail  Level     Share  Used   Left
====  ========  =====  =====  =====
VDD   kse_top   1.50%  1.188  0.312
VDD   kse_tile  0.50%  0.130  0.370
VDD   sum       2.00%  1.318  0.682
VSS   kse_top   1.50%  0.920  0.580
VSS   kse_tile  0.50%  0.135  0.365
VSS   sum       2.00%  1.055  0.945
====  ========  =====  =====  =====

Used and left are in % of 0.7 V. The sum adds each level's worst point
wherever it lies, so it bounds the drop. The two worst points do not meet: the
top's worst is at an SRAM, and the drop that a tile's cell sees is the top's
drop at the tile node plus the tile's own, at most 0.94 + 0.91 = 1.85 mV
(0.264%) on VDD and 0.79 + 0.94 = 1.73 mV (0.247%) on VSS. The top's worst
rests on the SRAMs' estimated 5 mW. Among the standard cells the west cap
beside the SRAMs now sees the largest drop on both rails, with the east cap
close behind.

.. figure:: ../doc/images/kse_top_ir_vdd.png
   :width: 100%

   Static IR drop of VDD at the top, worst per 2 µm bin of cell nodes, tiles
   and SRAMs at their one node. Drawn by ``make analyses`` at commit f55ff72
   on the release 1.2 build, from sign-off's node voltages
   (``$RELEASE/signoff_top/ir/VDD.voltage.csv``).

.. figure:: ../doc/images/kse_top_ir_vss.png
   :width: 100%

   The same for VSS, drawn by ``make analyses`` at commit f55ff72 on the
   release 1.2 build from ``$RELEASE/signoff_top/ir/VSS.voltage.csv``.

Clock trees
-----------

From the project's clock check (``make check-clocks``, run by ``make
analyses`` into ``$RELEASE/analysis2/clocks``) on the final layouts of both
levels with their extracted wires. At the top, insertion is the latest
register from the root, each tile's own tree included, and skew the spread of
the mean arrivals among the domain's registers. The limits are 595 ps
insertion (714 ps through the divider in the functional mode) and 100 ps skew.
In shift the AXI registers take ``clk`` through the clock mux and are held to
595 ps. The last column gives release 1.1's insertion and skew.

========  =====  ======  ============  =======  ==============  =======================================  ===========
Clock     Mode   Corner  Insertion ps  Skew ps  Arrivals ps     Latest register                          Release 1.1
========  =====  ======  ============  =======  ==============  =======================================  ===========
core_clk  func   SS      419.3         60.7     331.6 to 392.3  ``u_spine_1.sum_y_q[0]``                 409.1, 48.7
core_clk  func   FF      250.1         31.1     202.6 to 233.7  ``u_tile_6/...sin_product_carry_q[10]``  248.8, 29.1
core_clk  shift  SS      419.3         60.7     331.6 to 392.3  ``u_spine_1.sum_y_q[0]``                 409.1, 48.7
core_clk  shift  FF      250.1         31.1     202.6 to 233.7  ``u_tile_6/...sin_product_carry_q[10]``  248.8, 29.1
axi_clk   func   SS      428.4         1.4      399.7 to 401.1  ``u_axi_slave.rdata_q[0]``               448.2, 5.3
axi_clk   func   FF      252.8         3.1      234.1 to 237.2  ``u_axi_slave.wr_data_q[4]``             260.1, 3.3
axi_clk   shift  SS      393.5         1.4      367.2 to 368.6  ``u_axi_slave.rdata_q[0]``               393.5, 5.3
axi_clk   shift  FF      239.2         3.1      221.2 to 224.3  ``u_axi_slave.wr_data_q[4]``             235.6, 3.3
========  =====  ======  ============  =======  ==============  =======================================  ===========

The core_clk skew at SS grew from 48.7 to 60.7 ps, all of it at the late end.
The earliest mean arrival hardly moved (331.4 to 331.6 ps), and the latest is
now a group of ``u_spine_1`` sum registers (``sum_y_q``, ``cs_sum_z_q``,
``cs_carry_z_q``) at up to 392.3 ps, against 380.1 ps in release 1.1. The latest
register at SS is one of them, no longer a tile register. The axi_clk tree
in the functional mode is 19.8 ps shorter at SS, and its skew fell to 1.4 ps.

The tile has core_clk alone. Its tree, from the tile's clock pin with the slew
that the top's tree delivers there, is the same in both modes:

======  ===================  ========  ================  ======  ============
Corner  Top to tile pins ps  Pin slew  Inside tile ps    Spread  Latest ps
======  ===================  ========  ================  ======  ============
SS      240.3 to 272.1       27.8      109.3 to 129.2    19.9    140.9
FF      148.1 to 163.9       18.1      66.4 to 79.6      13.2    86.2
======  ===================  ========  ================  ======  ============

The check also read the slew at every clock-network pin, 9,304 at the top and
2,060 in the tile. The worst at SS is 76.8 ps at the top (``clock_east7825/A``)
and 54.1 ps in the tile, against the limit of 80 ps. The TT corner, which the
check also runs, is in ``analyses.txt``. The SRAM clock pins are timed with
their typical view only.

Utilization
-----------

Cells over rows in each region of the top, taps counted, fill and decaps left
out. The last column counts the fill as well.

==========  ========  =========  =====  =========
Region      Rows µm²  Cells µm²  Util   With fill
==========  ========  =========  =====  =========
west cap    6,424.4   927.7      14.4%  94.3%
spine band  15,542.5  2,033.8    13.1%  100.0%
east cap    4,910.0   2,736.6    55.7%  100.0%
==========  ========  =========  =====  =========

The tile's core is at 64.8% (table above, and sign-off's own figure). Sign-off
gives 72.9% for the top, which counts the tiles and SRAMs with the cells. In
release 1.1 the west cap held 958.9 µm² of cells (14.9%), the east cap 56.1%
and the top 73.0% in sign-off.

Vt mix
------

==========  ======  ============  ======  =====================
Level       Cells   SLVT          LVT     Release 1.1 SLVT
==========  ======  ============  ======  =====================
kse_tile    18,721  422 (2.3%)    18,299  416 of 18,770 (2.2%)
kse_top     31,166  1,530 (4.9%)  29,636  1,869 of 31,709 (5.9%)
==========  ======  ============  ======  =====================

Both are under the 25% limit, and neither holds an RVT cell. Macros, taps
and fill are not counted. The top has 543 fewer cells than in release 1.1,
of which 167 are hold buffers on the particle port (record "Particle port hold
buffers").

Layout pictures
---------------

The four layout pictures in ``doc/images`` (``kse_tile_place``, ``kse_tile``,
``kse_top_place``, ``kse_top``) are drawn from the release 1.2 build, and each
caption names the make target and commit that drew it. ``make
analyses-pictures`` draws them again from the layouts of ``TILE_OUT`` and
``TOP_OUT`` into ``pictures`` under ``REGIONS_OUT``, and compares them pixel by
pixel with ``doc/images`` below the 20-row caption band, so that the caption
alone never counts as a difference. The comparison of release 1.2 was not
run. For release 1.1 it found all four committed pictures equal to the release
layouts, with 0 pixels different. The east cap in detail is in the record "Force FIFO in the
east cap".

Not done
--------

- Power was not recomputed. The figures are sign-off's per-instance figures,
  so the tiles all count the tile's own run rather than the activity that
  each tile sees in the top.
- The IR map shows sign-off's node voltages, and the tiles' internal drop
  only as the separate figures above.
- The layout pictures of release 1.2 were not compared with a fresh drawing
  (``make analyses-pictures`` was not run on the release build).
- The lower drop in the tile and the later spine registers at the top were
  not traced to a cause.
- The picture scripts were checked by eye only.
