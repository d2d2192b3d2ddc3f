Fushune-KSE integration notes
=============================

Fushune-KSE reaches chip integration as two hardened levels. ``kse_tile``
holds two lanes and is placed sixteen times by ``kse_top``, which adds the
spine, the sequencer, the AXI4-Lite slave, the force FIFO and two SRAMs. The
top is a long block of about 3:1 that takes particles on its west edge,
returns forces on its east edge and is controlled over AXI4-Lite on its south
edge. It has one clock pin, ``clk`` (1.2 GHz), and makes the 600 MHz AXI
clock inside. What the ports and registers do is in the interface document
("Fushune-KSE interface"), and the files that are handed over are listed in
"Hand-off views".

Figures in these notes are of release 1.2, one ``make release`` from a clean
checkout of commit f55ff72 (record "Release 1.2"), but where a section names
a later release: the run-counters ECO is release 1.3's and the 1.4 GHz grade
release 1.4's. Release 1.4 rebuilt the 1.2 GHz part's final DEFs byte for
byte. Figures of sign-off and of the hand-off are those of the release run. The others were read from the
outputs of ``make`` targets on a development build of the same commit, whose
final DEF and netlist of each level have the same SHA-256 as the release
run's. Paths such as ``build/kse_top/...`` are in that build's folder, and
each table names the file behind each figure. Both levels changed in release
1.2, since every routed stage now takes the open extractor's parasitics, so
no figure stands from an earlier release unless the text says so.

The tops of this tree are laid out from RTL that carries the run counters
(1.2 GHz) and the run counters and the counter clear (grade), after the
repair of the AXI front end (specification, "Clocks" and "Resets"). Both
hand-offs are built from ``kse_top`` and ``kse_top_1400``, and the levels
``kse_top_run_counters`` and ``kse_top_1400_counter_clear`` of the sections
"Run counters ECO" and "Counter clear in metal" belong to releases 1.3 to 1.5.
To an integrator the tops differ from release 1.5's in these ways only:

- At a reset the AXI port closes on the ``axi_clk`` edge r + 3 or r + 4, and a
  write transferred up to that edge completes under an AXI reset alone
  (interface notes, "Resets"; "Resets" below).
- The outlines and signal pins are release 1.2's, as before. The cell names,
  the clock pin and the bump model do not change. Timing, power and the
  hand-off files are those of the layouts of commit 2f173f0 (record "AXI
  responses on their first axi_clk edge, and both tops laid out again").

Outline
-------

The top's die and core are one rectangle. Tiles and SRAMs stand flush with
its edges, and there is no ring. Both outlines have been fixed since RTL
freeze (run record "RTL freeze").

========================  ========================  ====================================================
Figure                    Value                     Source
========================  ========================  ====================================================
kse_tile die              55.404 × 80.190 µm        ``build/kse_tile/kse_tile.lef`` (views-tile)
kse_tile core             53.244 × 78.030 µm        ``build/kse_tile/2_floorplan.log``, 986 sites by
                                                    289 rows
kse_tile utilization      64.8%                     ``build/kse_tile/reports/6_final.txt`` (final-tile)
kse_top die and core      553.932 × 192.780 µm      ``build/kse_top/6_final.def``, DIEAREA (final-top)
kse_top utilization       72.9%, tiles and SRAMs    ``build/kse_top/reports/6_final.txt`` (final-top)
column pitch, channel     61.776 µm, 6.372 µm       ``build/kse_top/2_floorplan.log``
west cap, east cap        40.176 µm, 25.920 µm      ``build/kse_top/2_floorplan.log``
spine band                y = 80.190 to 112.590 µm  ``build/kse_top/2_floorplan.log`` (32.400 µm)
========================  ========================  ====================================================

The tiles stand in eight columns along the spine. Tile 2k is in the south row,
placed R0 with its pin edge up. Tile 2k + 1 is in the north row, mirrored
(MX), so its pin edge faces down. Both rows face the spine band, which holds
the four spine stages, and column pair p is columns 2p and 2p + 1. The top's
rows stop at every tile, so the channels hold no cells.

======  ===========  ==================  ======================  ===========
Column  x (µm)       South row, y = 0    North row, y = 112.590  Column pair
======  ===========  ==================  ======================  ===========
0       40.176       ``u_tile_0``        ``u_tile_1``            0
1       101.952      ``u_tile_2``        ``u_tile_3``            0
2       163.728      ``u_tile_4``        ``u_tile_5``            1
3       225.504      ``u_tile_6``        ``u_tile_7``            1
4       287.280      ``u_tile_8``        ``u_tile_9``            2
5       349.056      ``u_tile_10``       ``u_tile_11``           2
6       410.832      ``u_tile_12``       ``u_tile_13``           3
7       472.608      ``u_tile_14``       ``u_tile_15``           3
======  ===========  ==================  ======================  ===========

Placements are from the COMPONENTS of ``build/kse_top/6_final.def``, where
the two orientations read N and FS. Every tile is FIXED.

Both SRAMs stand at x = 0, mirrored (MY, FN in the DEF) so that their pins face
east into the west cap, with a halo of 1.08 µm. ``u_sram_coef.u_ram``
(``fakeram7_256x34``, 8.930 × 42.000 µm) is at y = 37.104 µm, south of the
spine band, and ``u_sram_sf.u_ram`` (``fakeram_256x64``, 16.720 × 42.000 µm)
at y = 113.712 µm, north of it. The kit has no layout for either, so their
cells in the top's GDS are empty and must be filled with the chip's own
memory layouts.

Pins
----

Each signal pin of the top is on the edge that its data flow meets. West pins
lie in the spine band on M4 and M6. East pins are all on M4. The 112
``force_data`` pins stand outside the band in bit order from the south, bits 0
to 55 in 56 equal slots between the south edge and the band and bits 56 to 111
between the band and the north edge, so that each bit of the force FIFO can
stand beside its pin. ``force_valid`` and ``force_ready`` stand 1 µm either
side of the band's middle (y = 96.39 µm). North and south pins are on M7, the
only layer that crosses the tiles. The clock, both resets, ``test_mode`` and
``scan_en`` stand close together in the channel between columns 3 and 4, so
that their wires run down the channel clear of the tiles. Each column carries
the eight chain pins of its two tiles on the north edge, one strap pitch
apart. The tile has all signal pins on its pin edge (north in its own frame)
on M5, with ``clk`` at the middle above the split between the lanes. Positions
are along the edge, in each level's own frame.

=========  =====  =====  ====  ==========================================  ====================
Level      Edge   Layer  Pins  Ports                                       Along the edge (µm)
=========  =====  =====  ====  ==========================================  ====================
kse_top    west   M4     74    ``particle_data`` (72 bits),                80.3 to 104.7
                               ``particle_valid``, ``particle_ready``
kse_top    west   M6     32    ``particle_data`` (32 bits)                 80.3 to 104.7
kse_top    east   M4     56    ``force_data[55:0]``, bit 0 lowest          0.7 to 79.5
kse_top    east   M4     2     ``force_valid``, ``force_ready``            95.4, 97.4
kse_top    east   M4     56    ``force_data[111:56]``, bit 56 lowest       113.3 to 192.1
kse_top    south  M7     108   every ``s_axi_*`` port                      9.7 to 23.4
kse_top    south  M7     1     ``axi_phase``                               38.7
kse_top    south  M7     3     ``core_rst_n``, ``clk``, ``axi_rst_n``      284.0, 284.1, 284.2
kse_top    north  M7     64    ``scan_in[31:0]``, ``scan_out[31:0]``       49.0 to 519.0
kse_top    north  M7     2     ``test_mode``, ``scan_en``                  284.1, 284.2
kse_top    area   M9     136   ``VDD`` 60 shapes, ``VSS`` 76 shapes        under the bumps
kse_tile   north  M5     238   every signal pin, ``clk`` at 27.7           8.3 to 42.9
kse_tile   area   M6     30    ``VDD`` and ``VSS``, 15 shapes each         the M6 straps
=========  =====  =====  ====  ==========================================  ====================

The counts are from the PINS section of ``build/kse_top/6_final.def``
(final-top, 400 pins) and from ``build/kse_tile/kse_tile.lef`` (views-tile,
240 pins, by ``scripts/lef_pins.py``). Supply rows count shapes. How the
particle port splits between M4 and M6, and where ``axi_phase`` stands in the
south edge's span under the west cap, is the pin placer's choice and can
change from build to build (in release 1.1 ``particle_valid`` was on M6 with
37 data bits, and ``axi_phase`` stood at 39.4 µm). The force port's places
are set by the pin script, and ``make check-floorplan`` holds its data pins in
bit order and out of the band. Each bit of the force FIFO's output register
(``u_force_out.out_q``) is placed by script (``flow/kse_top/fifo_out.tcl``)
at the east end of the row of its pin and keeps that site to the end of the
flow. On ``build/kse_top/6_final.def`` the floorplan check reads 0.96 µm from
a bit's centre to its pin on average and 1.19 µm at worst (bit 31), with the
bits in order from the south. ``scripts/lef_pins.py --buses`` lists the span
of each of the tile's buses from its LEF.

Power
-----

One supply pair, ``VDD`` and ``VSS``, serves both levels. The tile has
followpin rails on M1 and M2 and straps on M5 and M6, and its M6 straps are
its supply pins. The top repeats that grid in its own rows, adds M7 straps
that cross the tiles and land on their M6 pins, and a mesh of M8 and M9 under
the bumps. The SRAMs' M4 supply pins are joined from the M5 straps that pass
over them. The top routes signals up to M7, so M8 and M9 carry power only.

======  ====================  ==========  ============  ==========  ======================================
Layer   Use                   Width (µm)  Spacing (µm)  Pitch (µm)  Source
======  ====================  ==========  ============  ==========  ======================================
M1      followpin rails       0.018       \-            row         ``flow/kse_tile/pdn.tcl``,
                                                                    ``flow/kse_top/pdn.tcl``
M2      followpin rails       0.018       \-            row         both pdn.tcl
M5      straps, both levels   0.120       0.072         5.4         both pdn.tcl
M6      straps, tile pins     0.288       0.096         5.4         both pdn.tcl
M7      top straps            0.544       2.156         5.4         ``flow/kse_top/pdn.tcl``
M8      top mesh              1.600       2.400         8.0         ``flow/kse_top/pdn.tcl``
M9      top mesh, bumps       1.600       2.400         8.0         ``flow/kse_top/pdn.tcl``
======  ====================  ==========  ============  ==========  ======================================

The vias from M6 to M7 have a cut pitch of 0.078 µm and those from M8 to M9
of 0.114 µm, because the default arrays break the kit's cut spacing there.

Flip-chip bumps are modelled as 16 µm pads at a 50 µm pitch for each rail.
The rails share the bump columns and alternate by rows 25 µm apart, with the
VDD rows centred on the die. The first column stands flush with the west edge,
over both SRAMs. Each pad is joined to the M9 straps of its own net that lie
under it. Those pieces are the top's supply pins, and three points along each
are the feed points of the IR analysis. The IR figures below hold only for a
bump of the same rail over each of these pads.

====  =====  ============================  ==========================  ===========  ===========
Rail  Bumps  Row centres, y (µm)           Column centres, x (µm)      M9 shapes    Feed points
====  =====  ============================  ==========================  ===========  ===========
VDD   33     46.39, 96.39, 146.39          8 to 508, every 50          60           180
VSS   44     21.39, 71.39, 121.39, 171.39  8 to 508, every 50          76           228
====  =====  ============================  ==========================  ===========  ===========

Bumps and feed points are from ``build/kse_top/2_floorplan.log`` and
``signoff/kse_top.power.toml`` (written by ``flow/kse_top/bumps.tcl``, equal
to ``build/kse_top/reports/power_sources.toml``), and the shapes from the PINS
of ``build/kse_top/6_final.def``.

The specification gives a static drop of 2% per rail. The drops of the two
levels add, so the 2% is shared between them, 0.5% inside a tile (from its M6
pins to its cells) and 1.5% at the top (from the feed points to the tile pins
and the top's cells). The drop above the bumps is outside this budget. Each
SRAM counts 5 mW. The drop is judged at the workload's power at the typical
corner, so the millivolts below are at 0.70 V.

==========  =====  =======  ===========  ===========  =======
Level       Limit  At 0.70  Drop on VDD  Drop on VSS  Left
                   V (mV)
==========  =====  =======  ===========  ===========  =======
kse_tile    0.5%   3.5      0.91 mV      0.95 mV      2.55 mV
kse_top     1.5%   10.5     8.31 mV      6.44 mV      2.19 mV
both        2.0%   14.0     9.22 mV      7.39 mV      4.78 mV
==========  =====  =======  ===========  ===========  =======

The limits are those of ``signoff/kse_tile.limits.toml`` and
``signoff/kse_top.limits.toml``. The drops are each level's worst point, read
by the ir check of the release run's sign-off (1.19% on VDD and 0.92% on VSS
at the top, both at the coefficient SRAM's node on the west edge, and 0.13%
and 0.14% in the tile), and "Left" is the limit less the worse rail. The
"both" row adds two worst points that lie in different places, so it
overstates the drop that any cell sees. The workload's power, which these
drops rest on, is 51.0 mW at the top, 1.26 mW of it in each tile, from the
power check of the same run, and it is an estimate because the SRAM views are
typical only. In release 1.1 the top read 8.32 mV on VDD and 6.45 mV on VSS,
and the tile 1.33 and 1.37 mV.

Clock
-----

``clk`` is the only clock pin. It enters the south edge at x = 284.112 µm
and feeds one tree for the whole top, tiles included.

- The pin stands in a channel, where there are no rows, so its net runs
  96 µm on M7 to the root buffer at the band's middle. The net is routed at
  0.16 µm, the next width of M7's table (``flow/kse_top/route.tcl``), because
  at the layer's own width the open extractor read an 81.1 ps edge at the
  root buffer's input at SS. On this layout ``make check-clocks`` reads
  72.3 ps there.
- A root buffer (``BUFx16f``) stands at the middle of the spine band, with one
  buffer for each half and a tap for each column pair and each cap. A pair's
  tap clocks its spine stage and its four tiles, and each cap's tap the top's
  registers in that cap.
- The trees of the clock gates and of ``axi_clk`` are built first, then each
  tap's tree. Delay buffers go in ahead of the earlier taps until every tap's
  mean arrival, a tile counted with its own tree from its model, is within
  half a buffer of the latest. This is done on estimated wires. On extracted
  wires the taps are left as they stand.
- The SRAMs' clock pins are joined after the tree to a west cap leaf, each
  with a ``BUFx8`` of its own beside the pin.
- The clock network is held from the tree on, so no later repair or ECO
  changes it. The one exception is the shift stage, which trims the delay
  chain ahead of the mux's test input (see below).

Targets are those of the specification: at most 595 ps from ``clk`` to any
register, or 714 ps through the divider, at most 100 ps of skew within a
domain, and 25 ps setup and 8 ps hold uncertainty. The plan gives the trunk
at most 250 ps and a tile's tree at most 200 ps. Every SDC limits clock edges
to 80 ps (``set_max_transition -clock_path 80``).

==============================================  ===========  ===============  ==================================================
Figure (late arrival at SS, ps)                 Target       Release 1.2      Source
==============================================  ===========  ===============  ==================================================
``core_clk``, ``clk`` to registers, both        ≤ 595        344.2 to 419.3   ``build/kse_top/reports/6_final.clock.txt``
levels                                                                        (final-top)
``core_clk`` skew                               ≤ 100        75.1             same
``core_clk`` mean over the top's own flops      \-           380.3            same
``axi_clk``, ``clk`` to registers               ≤ 714        426.3 to 428.2   same
``axi_clk`` skew                                ≤ 100        2.0              same
divider register's clock pin                    \-           80.8             same
SRAM clock pins                                 \-           361.4 to 369.2   same
tap buffer outputs (trunk)                      ≤ 250        181.0 to 219.3   same
tile tree, ``clk`` pin to registers, min/max    ≤ 200        99.3 / 129.3     ``build/kse_tile/kse_tile_ss.lib`` (views-tile),
at zero input slew                                                            ``min_clock_tree_path``, ``max_clock_tree_path``
tile tree at FF, min/max                        \-           61.9 / 79.9      ``build/kse_tile/kse_tile_ff.lib``
tile tree at TT, min/max                        \-           75.3 / 97.4      ``build/kse_tile/kse_tile_tt.lib``
``core_clk`` insertion / skew, own check        ≤ 595 / 100  419.3 / 60.7     ``make check-clocks`` (build/checks/clocks),
                                                                              func at SS, tiles' trees included
``axi_clk`` insertion / skew, own check         ≤ 714 / 100  428.4 / 1.4      same
worst clock edge, top / tile                    ≤ 80         76.8 / 54.1      same, every corner and mode
==============================================  ===========  ===============  ==================================================

The flow's report counts each tile register as the late arrival at the
tile's clock pin plus the model's clock tree path at the pin's slew, the
longest path for the last figure and the shortest for the first. The clock
check takes the insertion as the latest late arrival and the skew over the
middle of each register's early and late arrival, with each tile's registers
from the tile's own database at the slew that the top gives its clock pin.
Its worst edges are at the input of the east half's buffer
(``clock_east7825/A``) in the top and at a lane register's clock pin in the
tile.

Neighbors on the same root
~~~~~~~~~~~~~~~~~~~~~~~~~~

The particle memory that feeds the particle port and the force pipelines at
the force port must be clocked from the same root as ``clk`` and balanced to
the block's registers. Every port budget of the block counts from the clock
at the register nearest the mean arrival of the block's own registers, not
from the pin. In release 1.2 that mean is 380.3 ps after the edge at ``clk``
for ``core_clk`` and 427.5 ps for ``axi_clk`` (same report). The outside path
is then given 333 ps of the 833 ps period on the particle port, 417 ps on the
force port and on ``axi_phase``, and 750 ps of 1,667 ps on AXI4-Lite. The
top's timing models carry the same insertion as their clock tree paths, so a
chip timer that reads them balances against it.

Divider and axi_phase
~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` is ``clk`` divided by two, synchronous with it. The divide-by-two
register (``u_clock_div.div_q``), the clock mux (``u_clock_mux.u_mux``) and
the AXI clock buffer (``u_clock_mux.u_buf``) stand beside the root buffer, so
that the AXI clock, which passes the mux and a tree of its own, reaches its
registers about when the core clock reaches the rest. In release 1.2 that is
426.3 to 428.2 ps after the edge at ``clk``, against a mean of 380.3 ps over
the top's own ``core_clk`` flops (``build/kse_top/reports/6_final.clock.txt``).
``axi_clk`` is defined on the buffer's output.

Since release 1.2 the clock stage (``flow/kse_top/clock.tcl``) also sets up
the rest of the root, which the ECO stage did in release 1.1. It feeds the
mux's select inverter (``u_clock_mux.u_inv``, ``test_mode`` inverted into
``B2``) from the net at the mux's ``A2``, removes any buffers that placement
repair put on its wires (none in this build) and places it a row above the
mux. After the tree it puts the divider's data loads (its feedback,
``axi_phase`` and the next scan flop) behind a buffer of their own
(``clock_div_data``) a row above the flop. The nets of the divider's output,
the inverter into the mux and the select are held with the clock nets, so no
repair buffers them. The cells stand as follows in the final DEF (lower left
corners, in µm):

=========================  ==========  ==================  ==========================================
Cell                       Type        Place               Role
=========================  ==========  ==================  ==========================================
``clock_root7823``         BUFx16f     (284.094, 96.390)   root buffer, fed from ``clk``
``u_clock_div.div_q``      SDFHx3      (286.092, 96.390)   divide-by-two register
``clock_div_data7841``     BUFx2       (286.092, 96.660)   the divider's data loads
``_4597_``                 INVx3       (286.416, 96.120)   divider output into the mux's ``B1``
``u_clock_mux.u_mux``      AO22x2      (289.278, 96.120)   clock mux
``u_clock_mux.u_inv``      INVx2       (289.440, 96.660)   ``test_mode`` inverted into ``B2``
``clock_test7838`` to      BUFx2       (288.900 to         delay chain into the mux's ``A1``
``clock_test7840``                     289.440, 96.390)
``u_clock_mux.u_buf``      BUFx8       (290.574, 96.390)   AXI clock buffer, ``axi_clk`` at its output
=========================  ==========  ==================  ==========================================

The stage's legalization then moved the mux a row down, so its select
inverter stands two rows (0.54 µm) above it. The divider runs through
both resets and is cleared once, in the first cycle after the core reset's
root register falls. Beside it in ``u_clock_div``, the register ``load_q``
marks the core edges at which ``axi_clk`` does not rise. Every core register
that the AXI front end reads loads only on those edges (specification,
"Clocks"), so no core value that the AXI domain samples changes on an
``axi_clk`` edge.

``axi_phase`` is a register on ``core_clk`` that is high in each core cycle
that ends with a rising ``axi_clk`` edge. It alternates 1, 0, except where
the clear as a core reset ends gives two low cycles in a row. An AXI master
drives its inputs after an ``axi_clk`` edge and holds them for two ``clk``
cycles. At the chip level the AXI ports are two-cycle paths of ``clk`` (setup
multiplier 2, hold multiplier 1) in step with ``axi_phase``. In shift mode
``test_mode`` makes the mux feed the AXI registers from ``clk`` through a
chain of delay buffers that is trimmed on routed wires to match the divided
clock. In this build the clock stage put in nine and the shift stage left
three (``build/kse_top/4_cts.log``, ``5_shift.log``).

The tile's clock pin
~~~~~~~~~~~~~~~~~~~~

- ``clk`` of ``kse_tile`` is an M5 pin at the middle of its pin edge
  (x = 27.708 µm) with 6.29 fF of input capacitance at SS
  (``build/kse_tile/kse_tile_ss.lib``).
- It takes ``core_clk`` alone, one rising edge a cycle (10 ns in shift). The
  constraints of both levels limit clock edges to 80 ps, although the model's
  tables reach input slews of 312 ps.
- The tile's own tree adds 99.3 to 129.3 ps at SS and zero input slew. Its port
  budgets (``bcast_*`` and ``rst_n`` arrive at most 375 ps after the edge,
  ``result_*`` leave 333 ps before the next) count from its own mean register
  arrival, so the top must see each tile through the model's clock tree paths,
  as the top's taps do.
- The model's minimum period is 808.6 ps at SS and 468.4 ps at FF
  (``minimum_period`` arcs of the tile's models).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each passes
a two-flop synchronizer on ``core_clk`` and is then distributed by pipeline
registers as a synchronous reset, at the same depth to every unit but the
AXI side. The AXI front end and the register unit behind it take both resets
from root registers of their own (``rst_front_q`` and ``rst_axi_root_q``),
which load only on ``clk`` edges at which ``axi_clk`` does not rise, so they
can enter a reset one edge after the rest. A tile takes its reset on
``rst_n``, a synchronous active-low input from its column pair's register.
``clk`` must run during both resets.

============  ======================  ======================================  ==================================
Pin           Minimum low             Ports released after the pin rises      Clears
============  ======================  ======================================  ==================================
core_rst_n    4 ``clk`` cycles        particle and force ports within         every control register, the AXI
                                      8 edges, AXI4-Lite within 12 edges      front end included
axi_rst_n     4 ``clk`` cycles        AXI4-Lite within 12 edges               the AXI front end and any AXI
                                                                              request not yet taken
============  ======================  ======================================  ==================================

The port registers go low at most 6 edges after a pin falls and stay low until
at least 4 edges after it rises. The edge at which the AXI port closes, and
what becomes of a write transferred on it, are given in the interface notes,
"Resets" and "Where requests meet". The lengths and edges are derived in the
specification, section "Resets".

The interface sets no order between the two pins. They may be asserted and
released together, apart or in either order, and the bench's release runs
cover both orders. A core reset must be applied once after power-up, with
``clk`` running, before the block is used. Before the end of the first core
reset the block's state, ``axi_phase`` included, is undefined.

=====================================  ===================================  ===================================
Port                                   From at most 6 edges after           From at most 6 edges after
                                       ``core_rst_n`` falls until the       ``axi_rst_n`` alone falls until the
                                       release                              release
=====================================  ===================================  ===================================
``particle_ready``                     low, so no particle is taken         unaffected
``force_valid``                        low, and the records inside the      unaffected
                                       block are lost
``s_axi_awready``, ``s_axi_wready``,   low, and transfers in flight end     low, and transfers in flight end
``s_axi_arready``                      without a response                   without a response
``s_axi_bvalid``, ``s_axi_rvalid``     low                                  low
``axi_phase``                          keeps alternating, and the divider   unaffected
                                       is cleared once as the reset ends
run, memories                          the run ends at once, and the        unaffected, and a write
                                       memories keep their contents but     transferred up to the port's
                                       a word whose write the reset cut     closing edge is completed, unless
                                                                            it waited behind a window access
=====================================  ===================================  ===================================

A request presented in the first cycle after a pin rises waits until its
port is released and is then served normally. The lanes' datapath registers
have no reset and are reloaded at the start of every batch.

Modes and test
--------------

============  ===========  =========  ==========================================
Mode          test_mode    scan_en    Clocks
============  ===========  =========  ==========================================
functional    0            0          ``core_clk`` 833 ps, ``axi_clk`` 1,667 ps
shift         1            1          ``clk`` at 10 ns (100 MHz), every register
capture       1            0          one ``clk`` edge, AXI registers on ``clk``
============  ===========  =========  ==========================================

``test_mode`` is static and selects ``clk`` for the AXI registers. ``scan_en``
enables shift in every scan flop and is the test enable of every clock gate,
so it opens them in shift. Both constraint sets hold ``scan_en`` constant by
case analysis, so its own switching between shift and capture is not timed.
In shift every data and scan port is given 4 ns of the 10 ns period.

Since release 1.2 every shift session of the flow and of the project's own
timing checks moves that constant from the port to the scan flops' ``SE``
pins (``flow/lib/scan_enable.tcl``). Held at the port, it leaves the open
timer only the falling arc through the kit's clock gate, so the registers
behind a gate would have no clock and the chain hops between them would go
untimed. Every layout session also counts the registers without a rising
clock edge and stops on any. In this build every count reads 0 (8,043
registers in the top, 1,817 in the tile), and ``make check-unclocked-fault``
(``build/checks/unclocked_fault.log``) saw the count stop on the final top
once one scan flop's clock pin was cut.

Every register is a scan flop on a chain. Each tile has two chains, split
into the west and east halves of the tile. The top has 32. Chain c runs from
``scan_in[c]`` through a segment of 250 or 251 of the top's registers and on
into chain c mod 2 of tile c/2, whose own output drives ``scan_out[c]``. The
kit's scan flop has only an inverted output, so a chain with an odd number of
flops inverts.

========  ======  ===============================================  =============  ==================================
Level     Chains  Lengths (flops)                                  Scan flops     Source
========  ======  ===============================================  =============  ==================================
kse_tile  2       909 (inverting), 908                             1,817          chain trace of ``make scan-shift``
                                                                                  (``sim/scan_chains.py``) on
                                                                                  ``build/kse_tile/6_final.v``
kse_top   32      1,158 (3 chains), 1,159 (17, inverting),         37,097, of     the same on
                  1,160 (12)                                       which 8,025    ``build/kse_top/6_final.v`` with
                                                                   are the top's  the tile's
========  ======  ===============================================  =============  ==================================

At 100 MHz the longest chain shifts in 11.6 µs.

Repair can put a clock inverter on a chain link, as it did on the link from
``scan_in[18]`` in the release 1.1 layout (a ``CKINVDCx20``), so the chain
trace passes ``CKINV`` cells as inverters. The release 1.2 top holds two
``CKINVDCx16``, both in logic that no chain passes. On this build every chain
of both levels shifted and captured correctly (``make scan-shift``, ``make
scan-capture``, into ``build/sim``).

- There are no lock-up latches. After the tree, each chain's flops are
  regrouped by the clock leaf that drives them, so a chain changes leaf only
  where a group ends. Hold along the chains is timed in the shift mode at
  both levels, and the top's shift stage repairs it on routed wires.
- No register is left off a chain. The reset synchronizers' first stages are
  on chains, and no chain ends on one. The divider (``u_clock_div.div_q``) is
  on a chain too.
- Not on any chain are the clock gates' latches (24 ``ICGx1`` in each tile,
  40 in the top, counted in the final netlists) and the two SRAMs.

Timing models and views
-----------------------

The views, their files and what each is for are in "Hand-off views". They are
built by ``make handoff`` into ``build/handoff``. Since release 1.2 the
hand-off carries one SDC for each level, mode and corner
(``kse_top.func.SS.sdc`` and so on), with the reference register of every
port budget named for that corner and no file sourced ("Hand-off views",
section "Constraints"). They replace the ``kse_*.func.sdc`` and
``kse_*.shift.sdc`` of the earlier hand-offs, and the file of one corner
does not serve another.

=========================  =====  ==================  ======  =============================================
Model                      Level  Corner              Modes   Valid for
=========================  =====  ==================  ======  =============================================
``kse_tile_ss.lib``        tile   SS, 0.63 V, 100 C   both    setup, written from ``kse_tile.func.sdc``
                                                              without its driver
``kse_tile_tt.lib``        tile   TT, 0.70 V, 25 C    both    the top's power at the typical corner
``kse_tile_ff.lib``        tile   FF, 0.77 V, 0 C     both    hold
``kse_top_ss.lib``         top    SS, 0.63 V, 100 C   func    setup in functional mode
``kse_top_ff.lib``         top    FF, 0.77 V, 0 C     func    hold in functional mode
``kse_top_shift_ss.lib``   top    SS, 0.63 V, 100 C   shift   shift, with the AXI registers on ``clk``
``kse_top_shift_ff.lib``   top    FF, 0.77 V, 0 C     shift   shift, hold
=========================  =====  ==================  ======  =============================================

Corners and modes are from ``flow/handoff.mk`` and "Hand-off views", and
the tile's voltages and temperatures from the ``nom_`` entries of its three
models in ``build/kse_tile``. The tile's models serve both modes, since
``scan_en`` reaches no arc. ``make handoff`` writes its shift models too and
stops where a table differs by more than 0.5 ps. Rules that hold for every
model:

- The ports are ideal and the models carry no boundary driver, so the tables
  take the chip's own slew and load. The tile's tables reach input slews of
  312 ps and loads of 92 fF.
- Setup and hold tables include the 5% derates of the block's constraints.
  Clock-to-output and clock tree paths carry none, and the chip applies its
  own 5% cell derate over them.
- Arcs are against the rising edge at ``clk``. The AXI arcs of the top are
  timed as two-cycle paths (see "Divider and axi_phase").
- The resets have setup arcs and no hold arcs, and their ``set_max_delay
  -ignore_clock_latency`` is not in the model. ``scan_out`` has
  clock-to-output arcs in the functional models, and the chip applies the
  functional false path to it.
- Every arc through an SRAM rests on the SRAMs' typical-only Liberty with a
  10% derate and is an estimate.
- ``make check-model`` compares each model with flat timing of its layout
  within 5 ps. The results are in "Hand-off views", section "Model check".

Pins and arcs as handed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's abstract and models quoted here are those that ``make views-tile``
wrote into ``build/kse_tile`` on the release 1.2 layout, and ``make handoff``
copies them. They are byte for byte the files of the release run's
``kse_tile`` folder. The top's models are written by ``make handoff`` alone,
so their figures are the release run's. The pin counts of the tile were
generated by ``scripts/lef_pins.py`` from ``kse_tile.lef``. Those of the top
were generated the same way from the release run's hand-off ``kse_top.lef``
(398 signal pins). They agree with the counts in "Pins", which are read
from the PINS of ``build/kse_top/6_final.def``.

=========  =====  =====  ======  =======  =====
Level      Edge   Layer  Inputs  Outputs  Pins
=========  =====  =====  ======  =======  =====
kse_tile   north  M5     98      140      238
kse_top    west   M4     73      1        74
kse_top    west   M6     32      0        32
kse_top    south  M7     70      42       112
kse_top    north  M7     34      32       66
kse_top    east   M4     1       113      114
=========  =====  =====  ======  =======  =====

The supply pins are ``VDD`` and ``VSS`` on M6 in the tile (15 shapes each)
and on M9 in the top (60 and 76 shapes).

The arcs below are read from the Liberty file named in each row, against the
rising edge at ``clk`` and at zero slew. The input is ``bcast_valid`` in the
tile and ``particle_valid`` in the top, and the output is ``result_x[0]`` and
``force_data[0]``. Setup, hold and clock-to-output are given for the rising
and the falling data edge. Clock-to-output is the late table, interpolated
linearly to the SDC's 4 fF load, without the chip's derate. All in ps.

===================  ===============  ===============  ===============  ===============
Liberty file         Clock tree path  Input setup      Input hold       Clock to output
                     min / max        rise / fall      rise / fall      rise / fall
===================  ===============  ===============  ===============  ===============
``kse_tile_ss.lib``  99.30 / 129.28   13.53 / 14.02    28.66 / 37.65    261.38 / 256.41
``kse_tile_ff.lib``  61.88 / 79.92    -1.44 / -2.90    25.44 / 34.38    144.07 / 144.92
``kse_top_ss.lib``   39.62 / 371.56   88.59 / 97.14    226.87 / 244.26  416.96 / 415.52
``kse_top_ff.lib``   27.65 / 227.63   23.60 / 25.75    155.48 / 163.02  262.57 / 263.25
===================  ===============  ===============  ===============  ===============

Against release 1.1 at SS, the tile's setup at ``bcast_valid`` rose by 9 and
15 ps (from 4.24 / -1.27 ps), its hold fell by 11 and 16 ps (from 39.46 /
53.65 ps), and its clock-to-output at ``result_x[0]`` fell by 17 and 15 ps
(from 278.67 / 271.11 ps). In release 1.1 the top's clock-to-output at
``force_data[0]`` was 460.69 / 458.60 ps at SS, 44 and 43 ps more than now,
with its register,
``out_q[0]``, 14 µm west of its pin. That register now stands at the east end
of the row of its pin, 1.1 µm from it (``make analyses-layout``, into
``build/analysis_rel12``, against ``build/analysis_dev4`` for release 1.1).

The AXI4-Lite and scan arcs, the shift models and the check of every model
against its layout are in "Hand-off views".

Functional ECOs
---------------

The flow already ends each level with an ECO stage on its routed, filled
database (``6_fill.odb`` to ``6_final.odb``). A round runs while setup or hold
is under its target, three rounds at most. It takes out the fill, repairs
setup at SS and hold at FF with an incremental global route, locks every cell
that the repair did not add or resize around legalization, removes the wires
of the nets at changed cells, routes them again and puts the fill back. At
the top, every hold repair (in the clock, routing, shift and ECO stages)
pads only the ends that miss their margin (``tools/layout_hooks.tcl``), which
cut the particle port's hold buffers (record "Particle port hold buffers").
Since release 1.2 the stage does timing repair and nothing else, because the
clock root that it mended in release 1.1 is set up by the clock stage. The
stage is gated on the slice rule:

- The tile checks every slice register after every round and at the end
  (``check_slice_sites`` in ``flow/kse_tile/eco.tcl``). A register more than
  2 µm from its scripted site, or out of bit order, stops the stage. In this
  build all 600 stand at 0.000 µm
  (``build/kse_tile/reports/6_final.slices.txt``).
- The top records each tile's name, place, orientation and status before its
  rounds and checks after every round, and again after the threshold
  recovery, that no tile has moved or been freed (``check_tile_sites`` in
  ``flow/kse_top/eco.tcl``). The slice registers are inside the frozen tiles,
  so this keeps the slice rule at the top. The clock network stays held.

Before the stage writes its database, netlist and SPEF, the tile checks
placement and supply pins, and the top checks placement and runs the
router's DRC. Since release 1.2 each round and the final figures read the
open extractor's parasitics of the stage's DEF, the same as sign-off's.

In this build the tile needed no round (setup +24.4 ps, hold +9.9 ps before
the stage). The top read +48.6 ps of setup and -3.4 ps of hold before it. One
round put in 49 hold buffers and routed 88 nets again, which left +48.6 ps
and +10.0 ps. The threshold recovery that follows then returned 3,933 cells
to LVT, from 17.5% SLVT to 4.9%, and left +29.6 ps of setup and +9.9 ps of
hold (``build/kse_top/6_final.log``, ``build/kse_tile/6_final.log``).

A later functional ECO is made on the signed-off database and leaves the
frozen design as it is:

#. The RTL, the testbench and its cases, the constraints, the layout scripts
   and the sign-off configurations of the signed-off design are frozen, and so
   are the signed-off databases that ``make`` rebuilds from them
   (``build/kse_tile/6_final.odb``, ``build/kse_top/6_final.odb``). None of
   these is edited, so ``make`` still rebuilds the signed-off database.
#. Any change to the RTL or to a test is a patch in ``eco/NAME/``, for
   ``patch -p1``. ``make`` copies the tree it touches into the ECO's own build
   folder, applies the patch there and synthesizes the copy (the levels' RTL
   folder is a variable, ``TILE_RTL_DIR`` and ``TOP_RTL_DIR``). The new
   netlist is the reference of the ECO. Sign-off's equivalence check compares
   the ECO's final netlist with it, and its RTL check with the patched RTL.
#. The ECO itself is a script on a copy of the signed-off ``6_final.odb``. It
   takes the fan-in cones of the changed registers from the new netlist,
   whose register names match the database's, sweeps the gates left dead,
   and then runs the rounds above with the same gates: slice sites after
   every round in the tile, tile sites after every round at the top, and the
   clock network held. It writes into its own build folder only.
#. A tile ECO keeps the tile's pins and outline, so its abstract is unchanged
   and the top's database stays valid. The top then gets its own pass on the
   new tile views, in which every tile stays where it is.
#. The ECO has its own sign-off configuration. It includes the same locked
   limits (``signoff/kse_tile.limits.toml`` or ``signoff/kse_top.limits.toml``
   with ``signoff/kse_top.power.toml``), names the ECO's netlists, DEF and GDS
   under ``[files]``, adds its own ``[[goal]]`` targets for the change, and
   holds a ``[frozen]`` table that compares the result with the signed-off
   start.
#. ``make signoff`` runs the ECO and its sign-off after the frozen levels,
   from a clean checkout, and the hand-off is then built from the ECO's
   database.

The ``[frozen]`` table names the start and what must be unchanged since
then, with a reason. A functional ECO can't keep ``logic`` or ``netlist``,
but keeps the ports, pins and outline, and the clock tree and placement with
the new cells excepted. A top ECO, for example::

    [frozen]
    start = "build/kse_top/6_final.def"
    keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
    except = ["eco_*"]
    reason = "functional ECO on the signed-off top, which changes only the patched cones"

The start is the signed-off DEF, since sign-off reads DEF rather than the
router's database. ``except`` lists the names of added or removed cells as
the check prints them. A metal-only ECO adds ``base_layers`` to ``keep``, and
names the layers whose wires must stay under ``layers``.

Run counters ECO
~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2 with one functional ECO on the top, which adds the
read-only registers RUN_CYCLES and FORCE_STALLS (``doc/interface.rst``,
"Run counters"). The tile is not touched. The patch is
``eco/run_counters/run_counters.patch``, and the ECO level is
``kse_top_run_counters`` (``signoff/kse_top_run_counters.toml``).

The change touches these cones, all on ``core_clk``:

- ``kse_regs``: the decode (0x14 and 0x18 join the register block), the
  write and read decisions (``wr_resp_q``, ``rd_resp_q``), the read data
  (``rd_data_q``), and two new 32-bit counters, ``run_cycles_q`` and
  ``force_stalls_q``, each with an incrementer, a saturation test and the clear
  at START. The read path stays inside the core domain up to ``rd_data_q``,
  and from there into ``axi_clk`` on the existing timed path, so the AXI
  clock's phase adds no new crossing.
- ``kse_force_out``: one new register, ``stall_q``, set in each cycle with
  ``force_valid`` high and ``force_ready`` low. It is a port register of
  ``force_ready`` and stands in the east cap beside ``out_valid_q``.
- ``kse_spine_stage``, in each of the four column pairs: one new register,
  ``ret_stall_q``, beside ``ret_credit_q``, so the stall bit goes west one
  column pair a cycle, in step with the credit return. No wire crosses more
  than one column pair in a cycle.
- The stall registers take the core reset at the units' depth, as the credit
  return does, so a core reset drops the stalls in flight. The AXI reset
  clears neither counter.

We plan about 70 new registers and up to a thousand new gates, a few hundred
of which replace the gates of the old read-data and response cones, most of
them in the west cap near the register file. The sign-off configuration's
targets on the frozen figures follow from that: at most 1,500 cells added
(with the repair buffers), 600 removed, 3,000 nets routed again, and no cell
moved. The ECO script works on a copy of the
signed-off top database:

#. The patched RTL is synthesized with the release's script and constraints.
   The ECO stops unless every register of the database is in the new
   netlist by name, the new registers are exactly the planned 69 (two
   counters of 32, ``stall_q`` and four ``ret_stall_q``), and the new netlist
   has no clock gate that the database lacks. Every endpoint (register,
   clock-gate enable, macro input, output port) whose fan-in cone in the new
   netlist differs from the release's synthesis is rebuilt from the new
   netlist, with its leaves joined to the same registers, ports and macro
   pins of the database. The gates of the old cones that then drive nothing
   are removed. The rebuilt endpoints are listed by unit.
#. New cells go into free sites next to the cells that they connect to, with
   every existing cell locked, so no existing cell moves.
#. Each new register's clock pin joins a leaf net of the ungated
   ``core_clk`` tree (no new clock buffer): ``stall_q`` the leaf of
   ``out_valid_q``, each ``ret_stall_q`` the leaf of its pair's
   ``ret_credit_q``, and the counter bits the leaves of the register unit's
   ungated registers, spread with a cap on new sinks per leaf. The SRAMs'
   clock nets, the divider's, the clock mux's and the shift delay chain are
   never used. Its scan input joins the chain of the nearest scan flop on
   the same leaf, just ahead of that flop's successor, and its scan enable
   the same ``scan_en`` net as that flop. No port is added, and the chains
   that gain registers get longer by that many.
#. The stage then repairs setup at SS and hold at FF on extracted wires, in
   the functional mode and, for hold, under the shift constraints too, with
   the flow's gates: hold buffers in LVT, tiles locked, the clock network
   held. Only the nets of new, resized or reconnected cells are routed again.
   Its port budgets count from the reference registers that sign-off uses, as
   resolved from the layout by the hand-off's constraint script.

On the development build (record "Run counters ECO") the candidates gave 35
changed endpoints (``rd_data_q``, ``rd_resp_q``, ``wr_resp_q[0]``) and the 69
new registers, with 564 cone gates. The resynthesis restructured some 2,300
endpoints of untouched logic with the same function, so the ECO compares only
the patch's candidates and leaves the rest to the equivalence proofs. The
register unit's five ungated leaves could not take all 64 counter bits under
the clock-path limit, so a leaf takes new flops while its estimated edge
stays under 72 ps, and at most 16: 20 bits went to the nearest other
west-cap leaves. The ECO level ends with 755 cells added, 90 removed, none
moved, setup +22.4 ps at SS and hold +8.5 ps at FF, in sign-off.

Counter clear in metal
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's change on the grade's top is made the way a change after
tape-out would be (specification, "Counter clear, a metal-only change"). The
patch is ``eco/counter_clear/counter_clear.patch``, applied at ``--fuzz=0``
to a source copy of its own after the locked run-counters patch, and the
level is ``kse_top_1400_counter_clear``
(``signoff/kse_top_1400_counter_clear.toml``). ``make clear-final
clear-gds`` runs it on the rebuilt grade top once the top matches the
committed manifest ``runs/grade_top_1400_manifest.tsv``.

- Only spare cells of the ``regs`` cluster beside the register unit are
  used (24 of its 56 spares), each taken off its tie cell. No cell is added,
  removed, moved or resized, so the base layers and the fill are those of
  the grade top.
- The changed nets are routed on M2 to M4 while every other net is held, so
  the masks of M5 to M9 and V4 to V8 are the grade top's. The masks of V1,
  M2, V2, M3, V3 and M4 change.
- Sign-off's frozen check holds the base layers, pins, pin order, outline,
  clock tree, and wires and vias on M5 to M9 and V4 to V8, to the grade top,
  and the level's goals allow no added, removed, moved or resized cell.
  Its equivalence check proves the patched netlist against the patched
  RTL's reference synthesis.

The record "Counter clear in metal on the grade top" has the patch by kind,
the nets and masks, and the slack before and after.

1.4 GHz grade
-------------

The 1.4 GHz grade is the same engine closed at 714 ps, for a node fabric
clocked at 1.4 GHz. It is meant to replace the 1.2 GHz part in place, and an
integrator sees these differences only:

- ``clk`` runs at 714 ps and the AXI clock, still divided by two inside, at
  1,428 ps (700 MHz). ``axi_phase`` works as before.
- The port budgets keep the same share of the cycle: 286 ps outside at the
  particle port, 357 ps at the force port and ``axi_phase``, 643 of 1,428 ps
  on AXI4-Lite. The chip's neighbors must meet these.
- The outlines, the pins (names, layers, places and order), the clock root,
  the bump model and the modes are the 1.2 GHz part's. The cell names
  ``kse_tile`` and ``kse_top`` do not change, so the grade's views stand in a
  folder of their own (see "Hand-off views").
- Function and cycle behaviour at every port are the 1.2 GHz top's, with the
  counter clear added. Inside the top the force FIFO writes its free entry
  for every record, so its power is somewhat higher.
- A tile draws 1.53 mW in sign-off's estimate at the typical corner, against
  1.26 mW at 1.2 GHz, with SLVT at 10.2% of its cells.

The grade is signed off in release 1.4, one ``make release`` from a clean
checkout of commit 17cf625 (record "Release 1.4"): both of its levels end
SIGNOFF PASS at 714 ps under the release bars, with +14.0 ps (tile) and
+9.7 ps (top) of setup at SS and +12.3 and +9.9 ps of hold at FF, in both
modes, and every own check passes. Flat timing of the whole chip reads
+9.66 ps of setup at SS and +9.90 ps of hold at FF. The clock reaches the
core registers at most 412.1 ps after ``clk`` at SS (595 allowed) and the
AXI registers 451.5 ps after it (714 allowed through the divider), with
46.0 ps and 3.7 ps of skew. The grade's hand-off is in
``build/handoff_1400/``, and its manifest is kept in
``runs/handoff_manifest_1_4_1400.tsv``; the 1.2 GHz part's of the same run
is in ``runs/handoff_manifest_1_4.tsv``.

The grade's top has the least setup margin of any level, +9.7 ps at SS in
sign-off, so a neighbor that takes more than its budget at a port is more
likely to fail there than at the 1.2 GHz part.

Since release 1.5 both grade levels carry spare cells (specification, "Spare
cells"). The grade's hand-off is ``kse_top_1400`` over the grade tile with its
spares. Release 1.5's run of commit f3909e2 signed all three grade levels off (record
"Release 1.5"); its hand-off manifests are ``runs/handoff_manifest_1_5.tsv``
and ``runs/handoff_manifest_1_5_1400.tsv``. To an
integrator the grade then differs from release 1.4's in these ways only:

- A write to RUN_CYCLES (0x14) or FORCE_STALLS (0x18) with full strobes
  clears that counter and gets OKAY (interface notes, "Counter clear"). The
  1.2 GHz part keeps SLVERR.
- Each tile holds 212 spare and tie cells and the top 656. The spare flops
  are on the scan chains: 8 in each tile (chains of 913 and 912 flops) and
  29 in the top, so the full-scan count and the chain lengths grow by that.
  Their clock pins add about 0.05 mW a tile.
- Outlines, pins, port budgets and cycle behaviour elsewhere are unchanged.

A change to the grade found after its tape-out can be made in the metal and
via layers on these spares, as the counter clear was (below). A late change
to the 1.2 GHz part remains an all-layer ECO, as the run counters were, since
it has no spares.

Known weak items
----------------

- The top's margins are small. On the layout of commit 2f173f0 sign-off reads
  +24.0 ps of setup at SS in functional mode and +4.5 ps of hold at FF, the
  hold on a scan link in the register unit (``u_regs.mem_word_q[23]`` into
  ``u_sram_coef.wdata_q[4]``). Flat timing of the whole block (``make
  check-flat``, into ``build/checks/flat``) reads +17.25 ps of setup at SS on
  the force port (``force_ready`` into the enable of a force FIFO entry's
  clock gate), with ``particle_valid`` into ``u_particle_in.credit_q[5]``
  next at +19.64 ps, and +4.46 ps of hold at FF on the same scan link. The
  flow's own final figures are +29.7 ps of setup and +4.5 ps of hold at the
  top, and +24.4 ps and +9.9 ps in the tile (``build/*/reports/6_final.txt``).
  The flow's final timing of each level, mode and corner is set beside
  sign-off's in the record "Final timing against sign-off", which ``make
  correlation`` writes in the release run.
- The force FIFO's output bits stand beside their pins, but its entries stand
  where the placer puts them. The 31 copies of ten bits lie more than 30 µm
  (median, in height) from their pins, at worst 68.1 µm (bit 80), so the read
  multiplexer carries that distance (record "Force FIFO in the east cap",
  section "Release 1.2"). No FIFO path fails.
- Power, IR and every SRAM timing figure rest on the SRAMs' typical-only
  models and the 5 mW that the specification gives each macro, so they are
  estimates.
- ``make check-model`` does not check ports at a non-zero input slew, and
  the chip's use of the models, such as the two-cycle AXI paths, is not
  verified by any check of the block.
- Scan capture covers one edge per pattern with the AXI registers on ``clk``.
  It masks what the SRAMs' read data reaches, and capture on the divided
  clock is not covered. The switching of ``scan_en`` is not timed.
- The bench cannot see the upper release bound of the particle and force
  ports after a core reset. Metastability of the reset synchronizers is not
  modelled, and every simulation is without delays.
- The kit has no SRAM layouts, so their cells in the top's GDS are empty.
- The router's model writer read one inverting input path of the 1.2 GHz top
  with the other edge's setup in an earlier layout, 10.02 ps optimistic at
  ``particle_valid`` (record "Release run of commit 2644bfd"). Its cause was
  not found. ``make check-model`` compares every model with flat timing at
  each hand-off, and the models of commit 2f173f0 are within 3.1 ps.
