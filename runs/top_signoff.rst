Top clock tree, routing and sign-off
====================================

Runs ``make final-top gds-top`` and ``signoff run signoff/kse_top.toml``, 4
threads, with the tile's final views at SS, TT and FF.

Clock tree
----------

The stock tree from the port put the AXI registers at 1,150 ps, since the
divider came last on the tree, and missed setup by 304 ps. The flow now builds
its own trunk: the divider at the root, the gated nets first, then one tap per
column pair, padded to the latest tap. On extracted wires the first routed
layout had drifted to 137.5 ps of skew (363 to 501 ps), because electrical
repair put slew buffers into the west trunk and the SRAM clock pin hung 100 ps
of slew on its leaf. The clock nets are now held from the tree on, the SRAMs
have a BUFx8 of their own, the clock mux's test input is delayed as late as
the divided clock, and the taps are padded again on extracted wires in the
ECO stage.

Spine band
----------

The first global route failed::

    [ERROR GRT-0116] congestion
    GRT-1285: 1895 nets must cross (177.3,0)-(424.1,178.5), 1350 tracks

All 10,093 overflowing gcell edges were horizontal and in the 18 µm spine
band. A 27 µm band still left 3,476. A 32.4 µm band with each pair's group
adder fenced at the pair's middle left 5 at an adjustment of 0.20, and
detailed routing ended with no violation. The die grew from 178.470 to
192.780 µm.

=================  =======  =======  ========  =========  ====================
Layout             WNS ps   Hold ps  Overflow  Router     Skew, extracted (SS)
=================  =======  =======  ========  =========  ====================
first routed       +22.0    +0.3     5         0          137.5 ps
second             +7.0     +4.2     5         0          64.9 ps
third              +4.8     +10.6    5         0          65.0 ps
fourth (current)   +2.9     +10.1    5         0          see check-clocks
=================  =======  =======  ========  =========  ====================

Slack is the router's own report at SS (setup) and FF (hold). The second
layout failed sign-off hold in the shift mode by 43.5 ps
(``s_axi_wvalid -> u_axi_slave.wr_data_q[26]``): a stage now repairs hold in
the shift mode on routed wires (3,181 buffers). The third layout passed
``--only slack,electrical,clocks`` with setup +16.8 ps and hold +9.3 ps.

First whole run (third layout)
------------------------------

The run took 4,581 s, most of it DRC on 224 of 1,120 windows::

    SIGNOFF FAIL, 22 passed; failed equiv, rtl, crossings, ir, drc, lvs, levels, record
    drop/VDD 1.6736 % (at most 1.5), 11.7 mV at u_sram_coef.u_ram (4.465, 58.272)
    drop/VSS 2.318 % (at most 1.5), 16.2 mV at u_sram_coef.u_ram (4.465, 57.888)
    gds/cells 16 cells differ between the GDS and the database: u_tile_1 (kse_tile)
      is not at its place in the GDS ...
    macros 32 of 1688 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0] ...
    unlisted/func 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
      u_sync_axi.stage1_q (core_clk), core_rst_n (asynchronous) to u_sync_core.stage1_q

Diagnosis and fixes:

- The GDS merge placed the mirrored north row a tile's height too low, over
  the spine band, and the DRC markers (347,436 of LIG.LISD.S.9A and 26,966 of
  ACTIVE.S.2A among them) sat where those tiles overlapped it. The merge now
  places each tile from the DEF.
- The IR drop peaked at the coefficient SRAM on the west edge, 25 µm from the
  nearest bump of each rail. Trials on the same grid model put the bump columns
  from the west edge with both rails in each column, which read 8.3 mV on VDD
  and 6.45 mV on VSS (1.2% and 0.9%), and the floorplan now writes those.
- The top's chains feed the tiles' scan inputs, which the RTL joins straight
  to the ports: they are held at 0 beside ``scan_en`` for the comparison.
- Both reset pins got their crossing entries.
- ``rtl`` and ``levels`` failed because the RTL changed during the run (the
  AXI reset fix), and ``record`` because no row existed yet.

Passed in that run: slack, clocks, electrical, sdc, constrained, exceptions,
routing, placement, macros, grid, power, corners, parasitics, bench, gatesim,
coverage, mutants and goals.

Second whole run (fourth layout)
--------------------------------

With the RTL fix, the new bump columns, the GDS merge that places each tile
from the DEF, the reset crossings listed and the tiles' scan inputs held for
the comparison, the whole run (04:53 to 05:52) passed every check but one::

    PASS  ir, drc, lvs, slack, clocks, electrical, equiv, rtl, crossings, levels ...
    record  run runs/signoff.csv has no row for kse_top: run once with --record

=====================  ===========================================
Figure                 Value
=====================  ===========================================
setup slack, SS        +3.1 ps
hold slack, FF         +9.9 ps
static IR drop         1.19% (limit 1.5%)
power                  53.7 mW (SRAMs at the 5 mW of the limits)
placed cells           56,752 own, 300,215 over all levels
utilization            74.8% with the tiles and SRAMs
router violations      0
=====================  ===========================================

Sign-off's own ``clock_skew_ns`` reads 408 ps because it counts the
divide-by-two register, which sits at the root at 78 ps by design; the
project's clock check counts it apart and reads 46.2 ps of skew among the
registers of the core domain, tiles included.

Weak points: the setup margin at sign-off is 3.1 ps; the tap balance on
extracted wires costs setup that the ECO round wins back. About 11,000 hold
buffers went in across the stages, most of them on scan inputs at FF, and
about 9,800 buffers from electrical repair on global routes. SLVT rose from
about 6% at placement to 21.0% of the top's cells, near the 25% limit,
because setup repair after the tree may swap to SLVT.

Recorded run
------------

``signoff run signoff/kse_top.toml --out build/signoff_top_rec -j 8
--record`` on the same layout wrote the top's rows of ``runs/signoff.csv``::

    figures: ... setup_slack_ns=0.003098 hold_slack_ns=0.009882 timed_endpoints=35808
    exceptions=9 excepted_endpoints=40 max_delays_ns=0.833 throughput_ratio=1
    SIGNOFF PASS kse_top: 30 passed; not applicable: frozen, antenna, faults, record
