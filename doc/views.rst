Hand-off views
==============

Chip integration receives Fushune-KSE as two hardened levels: ``kse_tile``,
which ``kse_top`` places sixteen times, and ``kse_top`` itself, which holds
the tiles, the two SRAMs and the spine. ``make handoff`` builds every view
from the committed files through the stage targets of each level and collects
them in ``build/handoff/``. That folder holds the views and ``MANIFEST.tsv``
alone. Logs, stamps, the tile's shift models, the sessions that resolve the
constraints and the checks go to ``build/handoff_work/``.

``make release`` runs ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``, ``make check-model``, ``make check-model-fault``, ``make
check-handoff-sdc`` and ``make check-handoff-sdc-fault``, each as a step of
its own. Since the run-counters ECO (integration notes, "Run counters ECO")
the release runs them as ``make handoff-eco``, which takes the top's
database, netlist, parasitics, GDS and models from the ECO's folder
(``build/kse_top_run_counters``) and the tile's as before, and the manifest
names the ECO's files and make targets. The figures below are of release 1.2, one ``make release`` from a
clean checkout of commit f55ff72 (record "Release 1.2"). They were read from
the views, logs and reports that the release run left in ``build/handoff``
and ``build/handoff_work`` and from its log, unless the text names a run by
hand. Both levels changed in release 1.2, so no figure stands from an
earlier release.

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
``kse_*.{func,shift}.{SS,TT,FF}.sdc``       constraints of each mode and corner             ``handoff``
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
and LEF views, and the tile's views wherever it reads the top's netlist. The
SDCs read no file.

Constraints
-----------

The committed SDC of each mode sets the port budgets against the mean clock
arrival at the registers. It takes that reference from the sign-off
command's budget helper, which it sources from the machine's sign-off
installation, and sign-off reads it in that form. The hand-off carries
instead one SDC for each level, mode and corner (``kse_top.func.SS.sdc`` and
so on), written by ``make handoff`` with every budget resolved. Each is the
committed SDC with these changes:

- The helper is not sourced. Each budget takes the words that the helper
  returned, ``-clock CLOCK -reference_pin [get_pins {PIN}]``. PIN is the
  clock pin of the register nearest the clock's mean arrival at that corner.
  A comment at the budgets gives each pin's clock arrival and the mean.
- Tcl variables are replaced by the object queries that they held, so every
  line is a plain SDC command.
- ``set_units -time ps -capacitance fF`` states the kit's units, in which
  the values were written all along.
- The head names the generator, the committed SDC with its SHA-256, the
  corner and the netlist and SPEF.

The budgets count from the clock arrival at the reference pin, so the
receiver must time the layout with propagated clocks, as sign-off does.

We resolve in OpenROAD, one corner to a session as sign-off times them, on
the handed-off netlist and SPEF with the kit's libraries of the corner. The
abstracts are read first, since the helper leaves the SRAMs and the tiles
out of a clock's registers only where it finds them as blocks in the
database. At the top each tile is its handed-off model of the corner, and TT
is resolved on the top's one SPEF. The session marks the clock tree as
built, sources the committed SDC and logs what each ``at_mean_arrival``
returns (``scripts/resolve_sdc.tcl``), and ``scripts/resolve_sdc.py`` writes
the files. An SDC that uses the helper in another way, sets another kind of
variable or sources another file stops the hand-off.

The reference pins differ between the corners at both levels and in both
modes, so every corner has its own file. The functional pins below are
those of the release 1.2 run of commit f55ff72, from the resolution logs in
``build/handoff_work/sdc`` and the comments of the SDCs. The shift pins are
those of ``make handoff`` after the change described below, on a build whose
final DEF and netlist equal the release run's. Arrival and mean are in ps.

==================  ======  ========  ========================================================  =======  ======
SDC                 Corner  Clock     Reference pin                                             Arrival  Mean
==================  ======  ========  ========================================================  =======  ======
``kse_tile.func``   SS      core_clk  ``g_lane[1].u_lane.u_sincos.cos_base_q[12]$_DFF_P_/CLK``  133.31   133.30
``kse_tile.func``   TT      core_clk  ``in_data_q[3]$_DFF_P_/CLK``                              97.89    97.89
``kse_tile.func``   FF      core_clk  ``g_lane[0].u_lane.u_phase.phase_sum_q[14]$_DFF_P_/CLK``  78.84    78.83
``kse_tile.shift``  SS      core_clk  ``g_lane[1].u_lane.u_sincos.cos_base_q[12]$_DFF_P_/CLK``  133.31   133.30
``kse_tile.shift``  TT      core_clk  ``in_data_q[3]$_DFF_P_/CLK``                              97.89    97.89
``kse_tile.shift``  FF      core_clk  ``g_lane[0].u_lane.u_phase.phase_sum_q[14]$_DFF_P_/CLK``  78.84    78.83
``kse_top.func``    SS      core_clk  ``u_force_out.g_entry[30].data_q[44]$_DFF_P_/CLK``        354.52   354.52
``kse_top.func``    SS      axi_clk   ``u_axi_slave.wr_data_q[10]$_DFFE_PP_/CLK``               400.36   400.36
``kse_top.func``    TT      core_clk  ``u_force_out.g_entry[10].data_q[61]$_DFF_P_/CLK``        266.00   266.00
``kse_top.func``    TT      axi_clk   ``u_axi_slave.wr_data_q[6]$_DFFE_PP_/CLK``                294.99   294.99
``kse_top.func``    FF      core_clk  ``u_force_out.g_entry[21].data_q[4]$_DFF_P_/CLK``         217.32   217.32
``kse_top.func``    FF      axi_clk   ``u_axi_slave.wr_addr_q[0]$_DFFE_PP_/CLK``                236.52   236.52
``kse_top.shift``   SS      core_clk  ``u_spine_3.data_q[37]$_DFF_P_/CLK``                      354.69   354.69
``kse_top.shift``   TT      core_clk  ``u_force_out.g_entry[5].data_q[44]$_DFF_P_/CLK``         266.13   266.12
``kse_top.shift``   FF      core_clk  ``u_force_out.g_entry[11].data_q[6]$_DFF_P_/CLK``         217.40   217.40
==================  ======  ========  ========================================================  =======  ======

A file of one corner does not serve another. In a run by hand in OpenSTA on
the release 1.2 hand-off, the tile's functional SDC of TT, timed at SS, gave
every input 3.95 ps more setup slack and 1.00 ps more hold slack than the SS
file, and every output the reverse.

Sign-off now extracts with the same extractor and rules as the flow, and in
the release run its SPEF of each level differs from the handed-off one only
in the date line. In functional mode its sessions named the same reference
pins as the hand-off at every corner of both levels (``reference`` lines of
``sta.tsv`` in each ``timing/func`` folder of the release run's sign-off).
In shift mode the release run's hand-off named other pins than sign-off at
every corner of both levels. The cause was the clock gate, not the
parasitics. Sign-off reads copies of the kit's sequential libraries in which
the clock gate's falling arc from ``CLK`` has no ``when`` condition, and with
them every register behind a gate has a rising clock edge in shift and
counts towards the mean. The resolving session read the kit's libraries as
they are, and with ``scan_en`` held at 1 on the port only 131 of the tile's
1,817 registers then have a rising clock edge at SS (by hand in OpenSTA), so
its mean was taken over those; the two references lay 3.3 ps apart in the
tile and 3.2 ps at the top, against shift budgets of 4,000 ps. Since the
release, the resolving session and the check's project session put the
constant on the scan flops' SE pins as the SDC sets it on the port
(``move_scan_enable_from_port`` in ``flow/lib/scan_enable.tcl``), so the
gates keep their rising arc while the helper measures. ``make handoff`` then
names sign-off's pins at every corner of both levels in both modes (on a
build whose final DEF and netlist equal the release run's, against the
``reference`` lines of the release sign-off's ``sta.tsv`` files), and
``check-handoff-sdc`` and its fault pass as before. The hand-off of the
release run itself holds the earlier shift files.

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
``kse_tile_tt.lib``        TT, 0.70 V, 25 C    both   typical power
``kse_tile_ff.lib``        FF, 0.77 V, 0 C     both   hold
``kse_top_ss.lib``         SS, 0.63 V, 100 C   func   setup
``kse_top_ff.lib``         FF, 0.77 V, 0 C     func   hold
``kse_top_shift_ss.lib``   SS, 0.63 V, 100 C   shift  shift, setup
``kse_top_shift_ff.lib``   FF, 0.77 V, 0 C     shift  shift, hold
=========================  ==================  =====  ==================================

Each model holds the clock pin's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), setup and hold at each input and clock-to-output at
each output, all against the rising edge at ``clk``. In the SS models the
tables reach clock slews of 312 ps (tile) and 296 ps (top), data slews of
320 ps and loads of 92 fF (tile) and 184 fF (top). The model check covers
them at zero slew and at the SDC's 4 fF load.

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
  the divider, so the AXI arcs change and the top has shift models of its
  own. In the release 1.2 models the shortest clock tree path is the same
  in the functional and the shift model of a corner (39.62 ps at SS, 27.65 ps
  at FF), but the longest is not: 371.56 against 363.23 ps at SS, and 227.63
  against 225.01 ps at FF.
- ``scan_en`` reaches no arc of the tile's model. ``make handoff`` writes the
  tile's shift models in ``build/handoff_work/tile_shift/`` and compares them
  with the functional ones table by table (``scripts/compare_models.py``), and
  stops where a table differs by more than 0.5 ps. In the release run the
  1,512 tables differed by at most 0.36 ps at SS and 0.19 ps at FF
  (``tile_shift/kse_tile_ss.txt`` and ``kse_tile_ff.txt``), so the
  functional models serve both modes.
- The layout tool times a net that drives several inputs of one gate as
  inputs that switch together, and OpenSTA takes them one at a time. The
  top's view sessions are set to the second way (``tools/view_hooks.tcl``).
  Written without that setting from the same layout, the top's SS model
  asked more hold at the AXI4-Lite inputs than the layout needs, and
  ``scripts/check_model.py`` failed it on 58 edges, up to 11.9 ps at
  ``s_axi_wdata[22]``. That was a single run by hand on a development build
  of commit 47473db (``build/handoff_work/nohook``), and it was not repeated
  on a release layout.

Arcs
----

Quoted from the models that the release 1.2 run of commit f55ff72 wrote
into ``build/handoff``. Insertion is the rising clock's clock tree path at
zero slew. Setup and hold are at zero data and clock slew, for the rising and
the falling data edge. Clock-to-output is the late table at zero clock slew,
rising and falling, interpolated linearly to 4 fF between the table's load
points, before the receiver's derate. All in ps.

=============  ========================  =================  =================
Model          Arc                       SS                 FF
=============  ========================  =================  =================
kse_tile       clk insertion, min / max  99.30 / 129.28     61.88 / 79.92
kse_tile       ``bcast_valid`` setup     13.53 / 14.02      -1.44 / -2.90
kse_tile       ``bcast_valid`` hold      28.66 / 37.65      25.44 / 34.38
kse_tile       clk to ``result_x[0]``    261.38 / 256.41    144.07 / 144.92
kse_top        clk insertion, min / max  39.62 / 371.56     27.65 / 227.63
kse_top        ``particle_valid`` setup  88.59 / 97.14      23.60 / 25.75
kse_top        ``particle_valid`` hold   226.87 / 244.26    155.48 / 163.02
kse_top        ``s_axi_wdata[0]`` setup  -156.03 / -137.42  -106.96 / -103.99
kse_top        ``s_axi_wdata[0]`` hold   242.63 / 239.26    156.71 / 163.22
kse_top        clk to ``force_data[0]``  416.96 / 415.52    262.57 / 263.25
kse_top shift  clk insertion, min / max  39.62 / 363.23     27.65 / 225.01
kse_top shift  ``s_axi_wdata[0]`` hold   207.77 / 204.39    143.13 / 149.63
kse_top shift  ``scan_in[0]`` hold       208.40 / 229.06    138.07 / 143.85
=============  ========================  =================  =================

Abstracts
---------

The abstracts are written with every layer in use blocked over the whole
block, so a router crosses a tile only on M7 and does not cross the top.
Every signal pin lies on an edge. The supply pins are the tile's M6 straps
and the top's M9 bump straps. The top's obstructions reach 0.023 um past its
lower and upper edge.

The counts below were generated by ``scripts/lef_pins.py`` from the LEFs
that the release 1.2 run wrote into ``build/handoff``.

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
east   M4     1       113      114
north  M7     34      32       66
south  M7     70      42       112
west   M4     73      1        74
west   M6     32      0        32
area   M9                      ``VDD`` (power, 60 shapes)
area   M9                      ``VSS`` (ground, 76 shapes)
=====  =====  ======  =======  ===========================

The particle port is on the west edge, the force port on the east edge, the
AXI4-Lite port with ``clk`` and the resets on the south edge, and the scan
ports on the north edge. ``scripts/lef_pins.py --buses`` lists each bus with
its span along the edge. The ``force_data`` pins stand on M4 in bit order
from the south, bits 0 to 55 at y = 0.7 to 79.5 um and bits 56 to 111 at
y = 113.3 to 192.1 um, clear of the spine band (y = 80.19 to 112.59 um).
``force_valid`` and ``force_ready`` stand at y = 95.4 and 97.4 um, either
side of the band's middle.

Model check
-----------

``make check-model`` compares each model, the tile's three and the top's four,
with flat timing of the layout that it was written from, port by port, in
OpenSTA. The flat session reads the handed-off netlist and SPEF (the top's
with each tile's netlist and SPEF in its place). The model session reads the
model alone under a wrapper with the same ports. Both take the mode's clocks,
case analysis, uncertainty, derates and loads, a delay of 0 at every port from
the clock edge at ``clk``, and the false paths that start at ports. For every
input we compare the setup and hold slack at the port, and for every output
the late and early slack, each for the rising and the falling edge. The
earliest and latest register clock arrival, without derates, is compared with
the model's clock tree paths.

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

Results of ``make check-model`` in the release 1.2 run of commit f55ff72
(``build/handoff_work/check_model`` and the run's log). The seven checks took
about 12 min, by the times of their report files. Each entry is the largest
difference, model slack minus layout slack, over the ports and both edges, in
ps, with the port where it lies.

================  =========  ====================  ==================  ================  ================  ======
Model             Ports      Setup                 Hold                Late out          Early out         Result
                  in / out
================  =========  ====================  ==================  ================  ================  ======
kse_tile SS       96 / 140   +0.08                 -0.08               -0.46             -0.24             pass
                             ``bcast_data[85]``    ``bcast_data[85]``  ``result_x[12]``  ``result_x[11]``
kse_tile FF       96 / 140   -0.06                 +0.05               -0.30             -0.12             pass
                             ``bcast_data[86]``    ``bcast_data[76]``  ``result_x[12]``  ``result_x[11]``
kse_tile TT       96 / 140   -0.07                 +0.07               -0.31             -0.14             pass
                             ``bcast_data[74]``    ``bcast_data[74]``  ``result_x[9]``   ``result_x[15]``
kse_top SS        207 / 188  +0.21                 +0.20               -2.36             +1.13             pass
                             ``scan_in[23]``       ``scan_in[2]``      ``scan_out[2]``   ``scan_out[2]``
kse_top FF        207 / 188  -0.13                 +0.18               -1.72             +0.86             pass
                             ``scan_in[14]``       ``scan_in[2]``      ``scan_out[2]``   ``scan_out[2]``
kse_top SS shift  207 / 188  +0.32                 -0.19               -2.36             +1.13             pass
                             ``s_axi_awaddr[8]``   ``scan_in[23]``     ``scan_out[2]``   ``scan_out[2]``
kse_top FF shift  207 / 188  +0.13                 +0.16               -1.72             +0.86             pass
                             ``s_axi_awaddr[12]``  ``scan_in[14]``     ``scan_out[2]``   ``scan_out[2]``
================  =========  ====================  ==================  ================  ================  ======

The clock tree paths against the earliest and latest register clock arrival
over every register (1,817 in the tile, 37,099 in the top), in ps:

================  =========================  =========================
Model             Min, model / layout        Max, model / layout
================  =========================  =========================
kse_tile SS       99.30 / 99.31 (-0.02)      129.28 / 129.31 (-0.03)
kse_tile FF       61.88 / 61.89 (-0.01)      79.92 / 79.91 (+0.01)
kse_tile TT       75.27 / 75.28 (-0.01)      97.44 / 97.45 (-0.02)
kse_top SS        39.62 / 39.53 (+0.09)      371.56 / 371.69 (-0.13)
kse_top FF        27.65 / 27.62 (+0.03)      227.63 / 227.78 (-0.15)
kse_top SS shift  39.62 / 39.53 (+0.09)      363.23 / 363.19 (+0.04)
kse_top FF shift  27.65 / 27.62 (+0.03)      225.01 / 224.34 (+0.67)
================  =========================  =========================

Ports without a path in both sessions are ``scan_en`` and, at the top,
``test_mode`` (case analysis), and the top's resets for hold (false path).
The largest gaps lie at the top's ``scan_out[2]``, which the model gives
2.4 ps more clock-to-output than flat timing at SS (late) and 1.1 ps more
early slack. At every input the model and flat timing agree within 0.5 ps.

``make check-model-fault`` moves every table of the setup arc of
``bcast_valid`` in a copy of the tile's SS model by 20 ps and checks the copy,
which must fail on that port alone. In the release run it did, and
``make check-model-fault`` reported "fails as it must" (about 13 s, from the
end of the check before it to its report file)::

    MISS bcast_valid rise: model 774.47, layout 794.50 ps (-20.03)
    MISS bcast_valid fall: model 773.98, layout 793.96 ps (-19.98)
    check-model: FAIL (1 misses)

The check was not run away from zero slew, or on the receiver's use of the
models, such as the two-cycle AXI4-Lite paths.

Constraints check
-----------------

``make check-handoff-sdc`` times each handed-off SDC against the committed
SDC of its mode on the handed-off netlist and SPEF, at each corner, in two
OpenROAD sessions side by side (``scripts/check_handoff_sdc.py`` and
``.tcl``). The project session reads the committed SDC with the helper, as
sign-off does. The hand-off session reads the handed-off SDC with
``source``, ``read_sdc`` and ``include`` refusing every file outside that
SDC's folder, and fails where the helper's procedures exist after the read.
Both then propagate the clocks, time on-chip variation, read the SPEF again
and report the setup and hold slack of every port for the rising and the
falling edge.

We use OpenROAD rather than OpenSTA alone because the helper needs the
database to leave the SRAMs and the tiles out of the mean, and would name
other pins in ``sta``. The router runs the helper's other variant, which
sign-off does not run.

The check fails on:

- a handed-off SDC that names ``/opt``, the helper or its procedures, or a
  line that is not a plain SDC command (an unknown command, a variable,
  ``{*}``, or a bracket that holds no object query);
- a warning while the handed-off SDC is read, a session that does not
  finish, or a missing file;
- a port in one session alone, or a port whose kind (clock, constant or
  data) differs between the sessions;
- an edge with a slack in one session alone, and a data port without a
  slack in both that no false path from or to ports explains;
- a difference of more than 0.01 ps.

Both sessions time the same layout in the same timer, so equal constraints
give equal slacks, and the tolerance covers the rounding of the report. In
shift mode both sessions hold the scan flops' SE pins at 1 in place of
``scan_en``, as the model check does, so that the registers behind the clock
gates stay clocked.

Results of ``make check-handoff-sdc`` and ``make check-handoff-sdc-fault`` in
the release 1.2 run of commit f55ff72 (``build/handoff_work/check_sdc``),
on the SDCs that its ``make handoff`` wrote. Every corner gave the same
counts. Clock and constant ports are counted where they have a slack.

===============  =========  ============  ============  ==================  ======
SDC              Ports      Setup         Hold          Largest difference  Result
                 in / out   ports, edges  ports, edges  SS, TT, FF
===============  =========  ============  ============  ==================  ======
kse_tile func    98 / 140   238, 475      238, 475      0.0000 ps           pass
kse_tile shift   98 / 140   237, 473      237, 473      0.0000 ps           pass
kse_top func     210 / 188  366, 731      364, 727      0.0000 ps           pass
kse_top shift    210 / 188  397, 793      395, 789      0.0000 ps           pass
===============  =========  ============  ============  ==================  ======

Without a slack in both sessions, by a false path, are the top's resets for
hold in both modes and ``scan_out[0:31]`` in functional mode.

``make check-handoff-sdc-fault`` moves the ``-max`` input delay of
``scan_in*`` in a copy of ``kse_tile.func.SS.sdc`` by 1 ps and checks the
copy at SS, which must fail on the setup of those ports alone. In the
release run it did, with "fails as it must"::

    MISS scan_in[0] rise: hand-off 287.3661, project 288.3661 ps (-1.0000)
    MISS scan_in[0] fall: hand-off 278.6227, project 279.6227 ps (-1.0000)
    MISS scan_in[1] rise: hand-off 285.0768, project 286.0768 ps (-1.0000)
    MISS scan_in[1] fall: hand-off 276.1232, project 277.1232 ps (-1.0000)
    check-handoff-sdc: FAIL (1 misses)

By the times of their stamps and report files, the four SDCs took 76 s to
resolve, the check 131 s and the planted fault 23 s. By hand, OpenSTA's own
``sta`` read the tile's and the top's functional and shift SS files of the
release run, each in a session of its own, without a warning. No other
reader was tried.

1.4 GHz grade
-------------

The 1.4 GHz grade replaces both levels one for one, so its views keep the
level names ``kse_tile`` and ``kse_top`` and the file names above. They are
collected in ``build/handoff_1400/``, and the logs, stamps and checks go to
``build/handoff_1400_work/``. ``make handoff-1400`` builds them with the
rules above from the grade's layouts in ``build/kse_tile_1400`` and
``build/kse_top_1400``, and resolves the SDCs from the grade's committed
constraints (``constraints/kse_tile_1400.*.sdc`` and
``constraints/kse_top_1400.*.sdc``). It then runs ``check-model``,
``check-model-fault``, ``check-handoff-sdc`` and ``check-handoff-sdc-fault``
on the grade's views, as ``make handoff-eco`` does for the 1.2 GHz part.
Every timing view is written in a session of its own corner.

The hand-off reads the grade's layouts as they stand and never starts the
flow on them. The manifest names the targets that rebuild each file:
``grade-tile-final-tile``, ``grade-tile-views-tile`` and
``grade-tile-gds-tile`` for the tile's files, ``grade-top-final-top`` and
``grade-top-gds-top`` for the top's, and ``handoff-1400`` for the top's
models and abstract and for the SDCs.

The grade's constraints differ from the 1.2 GHz ones only in the period and
the port budgets below. Uncertainty, derates, loads and the clock edge limit
are the same. In shift mode the tile's SDC is unchanged, and the top's
differs only in the resets' maximum delay.

=======================================================  =======  =======
Constraint (ps)                                          1.2 GHz  1.4 GHz
=======================================================  =======  =======
``core_clk`` period                                      833      714
tile input delay (``bcast_*``, ``rst_n``, ``scan_in``)   375      321
tile output delay (``result_*``, ``scan_out``)           333      286
top particle port                                        333      286
top force port, ``axi_phase`` and functional scan ports  417      357
top AXI4-Lite ports                                      750      643
top resets, maximum delay                                833      714
=======================================================  =======  =======

The figures below come from release 1.4's run of commit 17cf625 (record
"Release 1.4", stage handoff-1400, ``build/stages/handoff-1400.log``). Every
check passed. The largest differences of the model check, model slack minus
layout slack in ps, are:

================  ===========================  ===========================  ===========================  ===========================
Model             Setup                        Hold                         Late out                     Early out
================  ===========================  ===========================  ===========================  ===========================
kse_tile SS       +0.07 ``bcast_data[83]``     -0.06 ``bcast_data[87]``     -0.48 ``result_z[33]``       -0.23 ``result_x[14]``
kse_tile TT       -0.08 ``bcast_data[76]``     +0.09 ``bcast_data[81]``     -0.30 ``result_x[14]``       -0.18 ``result_x[13]``
kse_tile FF       -0.06 ``bcast_data[79]``     +0.05 ``bcast_data[85]``     -0.29 ``result_y[32]``       -0.12 ``result_x[14]``
kse_top SS        +0.25 ``scan_in[22]``        -0.20 ``scan_in[22]``        -2.32 ``scan_out[2]``        +1.19 ``scan_out[2]``
kse_top FF        +0.12 ``scan_in[24]``        +0.17 ``s_axi_awvalid``      -1.73 ``scan_out[2]``        +0.99 ``scan_out[2]``
kse_top SS shift  +0.37 ``s_axi_awvalid``      -0.20 ``scan_in[22]``        -2.33 ``scan_out[2]``        +1.19 ``scan_out[2]``
kse_top FF shift  +0.14 ``s_axi_awaddr[4]``    -0.12 ``scan_in[24]``        -1.73 ``scan_out[2]``        +0.99 ``scan_out[2]``
================  ===========================  ===========================  ===========================  ===========================

The clock tree paths agreed with the register clock arrivals within 0.44 ps
(the top's SS shift model, 355.77 against 355.33 ps for the latest
register). The tile's shift models differed from its functional ones by at
most 0.32 ps at SS and 0.18 ps at FF over the 1,512 tables. The constraints
check compared the same ports and edges as in the 1.2 GHz table above, at
every corner of both levels and modes, with no difference above 0.0000 ps.
An earlier run on a development build of commit 58810f3, with an earlier
layout of the grade's top, read its worst difference at ``scan_out[31]``
(-2.87 ps).
Both planted faults failed on the moved arc or budget alone::

    MISS bcast_valid rise: model 657.33, layout 677.34 ps (-20.01)
    MISS bcast_valid fall: model 660.49, layout 680.45 ps (-19.96)
    check-model: FAIL (1 misses)

    MISS scan_in[1] rise: hand-off 222.5660, project 223.5661 ps (-1.0001)
    MISS scan_in[0] fall: hand-off 218.4353, project 219.4354 ps (-1.0001)
    MISS scan_in[0] rise: hand-off 225.6731, project 226.6731 ps (-1.0000)
    MISS scan_in[1] fall: hand-off 214.0479, project 215.0479 ps (-1.0000)
    check-handoff-sdc: FAIL (1 misses)
