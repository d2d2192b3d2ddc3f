Hand-off views
==============

Chip integration receives Fushune-KSE as two hardened levels: ``kse_tile``,
which ``kse_top`` places sixteen times, and ``kse_top`` itself, which holds
the tiles, the two SRAMs and the spine. ``make handoff`` builds every view
from the committed files through the stage targets of each level and collects
them in ``build/handoff/``. That folder holds the views and ``MANIFEST.tsv``
alone. Logs, stamps, the tile's shift models and the model checks go to
``build/handoff_work/``.

The release calls the hand-off and both model checks in one line::

    $(MAKE) handoff check-model check-model-fault

Views
-----

==========================================  ==============================================  ==============
File                                        Use                                             Made by
==========================================  ==============================================  ==============
``kse_tile.odb``, ``kse_top.odb``           final layout database, for ECOs on the block    ``final-*``
``kse_tile.def``, ``kse_top.def``           final layout, for tools that read DEF           ``final-*``
``kse_tile.gds``, ``kse_top.gds``           mask layout; the top's has every tile merged    ``gds-*``
``kse_tile.v``, ``kse_top.v``               final netlist                                   ``final-*``
``kse_tile_{ss,tt,ff}.spef``                tile parasitics, one file a corner              ``final-tile``
``kse_top_{ss,ff}.spef``                    top parasitics, one file a corner               ``final-top``
``kse_{tile,top}.{func,shift}.sdc``         constraints of each mode, as signed off         committed
``kse_tile.lef``, ``kse_top.lef``           abstract for placement and routing              ``views-tile``,
                                                                                            ``handoff``
``kse_tile_{ss,tt,ff}.lib``                 tile timing model, both modes                   ``views-tile``
``kse_top_{ss,ff}.lib``                     top timing model, functional mode               ``handoff``
``kse_top_shift_{ss,ff}.lib``               top timing model, scan shift                    ``handoff``
``MANIFEST.tsv``                            name, size, SHA-256, make target and source     ``handoff``
==========================================  ==============================================  ==============

The top's netlist and SPEF describe the top alone, with each tile as an
instance of ``kse_tile``. Flat timing of the whole block reads the tile's
netlist and SPEF under each of the sixteen instances (``read_spef -path``).

The kit has one set of extraction rules, so every corner's SPEF of a level
holds the same extraction and the manifest shows one SHA-256 for them. The top
writes one SPEF, and we hand it off under the name of each corner that the top
is timed at.

The kit ships no layout for its SRAMs (``fakeram_256x64``,
``fakeram7_256x34``). Their cells in ``kse_top.gds`` are empty, and the
receiver places the memory layouts of its own process in them.

The receiver needs the ASAP7 cell libraries and LEFs (LVT and SLVT, and the RVT
buffer that the constraints name as the boundary driver), the SRAMs' Liberty
and LEF views, and the tile's views wherever it reads the top's netlist. Every
SDC sources the sign-off command's helper ``/opt/signoff/sdc.tcl`` for its port
budgets and does not read without it.

Timing models
-------------

Each model is written by the layout tool from the final database and its
SPEF, one corner in a session, because a session with several corners gave
the fast model the slow corner's clock-to-output. The constraints are the
mode's SDC without its ``set_driving_cell`` lines, since the model would
otherwise count the driver's delay into every arc, and the receiver's own
driver would be counted twice. The top's models are written over the tile's
models as handed off.

=========================  ==================  =====  ==================================
Model                      Corner              Mode   Used for
=========================  ==================  =====  ==================================
``kse_tile_ss.lib``        SS, 0.63 V, 100 C   both   setup, and the top's own views
``kse_tile_tt.lib``        TT, 0.70 V, 25 C    both   typical power; not checked
``kse_tile_ff.lib``        FF, 0.77 V, 0 C     both   hold
``kse_top_ss.lib``         SS, 0.63 V, 100 C   func   setup
``kse_top_ff.lib``         FF, 0.77 V, 0 C     func   hold
``kse_top_shift_ss.lib``   SS, 0.63 V, 100 C   shift  shift, setup
``kse_top_shift_ff.lib``   FF, 0.77 V, 0 C     shift  shift, hold
=========================  ==================  =====  ==================================

Each model holds the clock pin's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), setup and hold at each input and clock-to-output at
each output, all against the rising edge at ``clk``. The tables reach input
slews of 312 ps (tile) and 297 ps (top) and loads of 92 fF (tile) and 184 fF
(top). The model check covers them at zero slew and at the SDC's 4 fF load.

Notes on their use:

- The setup and hold tables contain the 5% derates of the block's
  constraints. The clock-to-output and clock tree tables carry none, and give
  the layout's timing under the receiver's own 5% derate.
- The top's AXI4-Lite ports are timed inside on ``axi_clk``, which is ``clk``
  divided by two. A Liberty model has no divided clock, so their arcs stand
  against ``clk``, and the receiver times them as two-cycle paths of ``clk``
  (setup multiplier 2, hold multiplier 1), in step with ``axi_phase``.
- The model keeps the false paths that start at ports and leaves out those
  that end at them. The resets ``core_rst_n`` and ``axi_rst_n`` therefore have
  setup arcs and no hold arcs, and ``scan_out`` has clock-to-output arcs in the
  functional model, where the receiver applies the functional SDC's false path
  itself. The resets' ``set_max_delay -ignore_clock_latency`` is not in the
  model, and their setup arcs count from the clock edge.
- In shift mode ``test_mode`` clocks the AXI front end from ``clk`` instead of
  the divider, so the AXI arcs and the longest clock tree path change and the
  top has shift models of its own.
- ``scan_en`` reaches no arc of the tile's model. ``make handoff`` writes the
  tile's shift models in ``build/handoff_work/tile_shift/`` and compares them
  with the functional ones table by table (``scripts/compare_models.py``), and
  stops where a table differs by more than 0.5 ps. In the run below the
  1,512 tables differed by at most 0.35 ps at SS and 0.18 ps at FF, so the
  functional models serve both modes.
- The layout tool times a net that drives several inputs of one gate as
  inputs that switch together, and OpenSTA takes them one at a time. The
  top's view sessions are set to the second way (``tools/view_hooks.tcl``).
  Written without that setting from the same layout, the top's SS model
  asked more hold at the AXI4-Lite inputs than the layout needs, and
  ``scripts/check_model.py`` failed it on 58 edges, up to 11.9 ps at
  ``s_axi_wdata[22]`` (a single run by hand in ``build/handoff_work/nohook``).

Arcs
----

Quoted from the models of ``make handoff`` in ``build/handoff``, over the
layouts of commit 47473db. Setup and hold are at zero data and clock slew,
for the rising and the falling data edge. Clock-to-output is the late table
at zero clock slew and 4 fF, rising and falling, before the receiver's
derate. All in ps.

==============  ==============================  ================  ================
Model           Arc                             SS                FF
==============  ==============================  ================  ================
kse_tile        clk insertion, min / max        97.0 / 131.2      60.5 / 81.0
kse_tile        ``bcast_valid`` setup           4.2 / -1.3        -8.4 / -11.4
kse_tile        ``bcast_valid`` hold            39.5 / 53.6       31.9 / 42.7
kse_tile        clk to ``result_x[0]``          278.7 / 271.1     151.4 / 152.2
kse_top         clk insertion, min / max        38.2 / 408.3      25.8 / 237.4
kse_top         ``particle_valid`` setup        79.4 / 92.4       22.4 / 27.1
kse_top         ``particle_valid`` hold         216.8 / 212.8     150.0 / 146.7
kse_top         ``s_axi_wdata[0]`` setup        -202.6 / -188.3   -123.8 / -121.1
kse_top         ``s_axi_wdata[0]`` hold         289.5 / 291.9     172.1 / 180.6
kse_top         clk to ``force_data[0]``        578.8 / 567.3     335.7 / 336.2
kse_top shift   clk insertion, min / max        38.2 / 351.6      25.8 / 225.0
kse_top shift   ``s_axi_wdata[0]`` hold         208.2 / 210.7     136.8 / 145.4
kse_top shift   ``scan_in[0]`` hold             140.6 / 148.7     96.9 / 102.6
==============  ==============================  ================  ================

Abstracts
---------

The abstracts are written with every layer in use blocked over the whole
block, so a router crosses a tile only on M7 and does not cross the top.
Every signal pin lies on an edge. The supply pins are the tile's M6 straps
and the top's M9 bump straps. The top's obstructions reach 0.023 um past its
lower and upper edge.

The counts below were generated by ``scripts/lef_pins.py`` from the LEFs in
``build/handoff``.

``kse_tile``, 55.404 x 80.19 um, obstructed on M1 to M6:

=====  =====  ======  =======  ===========================
Edge   Layer  Inputs  Outputs  Pins
=====  =====  ======  =======  ===========================
north  M5     98      140      238
area   M6                      ``VDD`` (power, 15 shapes)
area   M6                      ``VSS`` (ground, 15 shapes)
=====  =====  ======  =======  ===========================

``kse_top``, 553.932 x 192.78 um, obstructed on M1 to M9:

=====  =====  ======  =======  ===========================
Edge   Layer  Inputs  Outputs  Pins
=====  =====  ======  =======  ===========================
east   M4     0       71       71
east   M6     1       42       43
north  M7     34      32       66
south  M7     70      42       112
west   M4     69      0        69
west   M6     36      1        37
area   M9                      ``VDD`` (power, 60 shapes)
area   M9                      ``VSS`` (ground, 76 shapes)
=====  =====  ======  =======  ===========================

The particle port is on the west edge, the force port on the east edge, the
AXI4-Lite port with ``clk`` and the resets on the south edge, and the scan
ports on the north edge. ``scripts/lef_pins.py --buses`` lists each bus with
its span along the edge.

Model check
-----------

``make check-model`` compares each SS and FF model with flat timing of the
layout that it was written from, port by port, in OpenSTA. The flat session
reads the handed-off netlist and SPEF (the top's with each tile's netlist and
SPEF in its place). The model session reads the model alone under a wrapper
with the same ports. Both take the mode's clocks, case analysis, uncertainty,
derates and loads, a delay of 0 at every port from the clock edge at ``clk``,
and the false paths that start at ports. For every input we compare the setup
and hold slack at the port, and for every output the late and early slack,
each for the rising and the falling edge. The earliest and latest register
clock arrival, without derates, is compared with the model's clock tree paths.

In shift mode the timer passes no rising edge through the kit's clock gate
while its test enable is held at 1, and every register behind a gate would go
unclocked. The flat session therefore holds the scan flops' SE pins at 1 in
place of ``scan_en``, which leaves the gates' test enable free.

The check fails on a port that the netlist and the model do not both have, on
a port that has a path in one session alone, on a port with no path that no
case analysis or false path explains, on a command among the port budgets
that it does not know, and on a session that does not finish.

The tolerance is 5 ps. It is a fifth of the 25 ps setup uncertainty and half
of the tile's 10 ps hold margin, which must also cover the difference between
the tile timed alone and in the top.

Results of ``make check-model`` in ``build/handoff_work/check_model``, on the
views above (17 min 45 s on three cores). Each entry is the largest
difference, model slack minus layout slack, over the ports and both edges, in
ps.

================  =========  =====  =====  ========  =========  =========  ======
Model             Ports      Setup  Hold   Late out  Early out  Insertion  Result
                  in / out
================  =========  =====  =====  ========  =========  =========  ======
kse_tile SS       96 / 140   +0.07  +0.06  -0.48     -0.17      -0.03      pass
kse_tile FF       96 / 140   -0.07  +0.05  -0.29     -0.10      -0.01      pass
kse_top SS        207 / 188  +0.96  +2.16  -2.29     +1.03      -1.95      pass
kse_top FF        207 / 188  -0.18  +1.11  -1.67     +0.80      -1.01      pass
kse_top SS shift  207 / 188  +0.95  +2.14  -2.29     +1.03      +0.05      pass
kse_top FF shift  207 / 188  -0.18  +1.01  -1.67     +0.80      +0.02      pass
================  =========  =====  =====  ========  =========  =========  ======

Ports without a path in both sessions are ``scan_en`` and ``test_mode`` (case
analysis), and the resets for hold (false path). The largest gaps lie at the
top's scan ports, where the model asks 2.2 ps less hold at ``scan_in[2]`` and
gives ``scan_out[2]`` 2.3 ps more clock-to-output than flat timing.

``make check-model-fault`` moves every table of the setup arc of
``bcast_valid`` in a copy of the tile's SS model by 20 ps and checks the copy,
which must fail on that port alone. It did (18 s)::

    MISS bcast_valid rise: model 783.76, layout 803.76 ps (-20.00)
    MISS bcast_valid fall: model 789.27, layout 809.25 ps (-19.98)
    check-model: FAIL (1 misses)

The check was not run on the tile's TT model, away from zero slew, or on the
receiver's use of the models, such as the two-cycle AXI4-Lite paths.
