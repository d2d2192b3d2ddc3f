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
its own. The figures below are of release 1.1, one ``make
release`` from a clean checkout of commit bdd5e71 (record "Release 1.1"),
except those of the constraints, which came later (see there).
They were read from a build of commit 95fb26d, whose layout scripts bdd5e71
keeps, made stage by stage beside
the release run, whose final databases equal the release run's. The tile has
not changed since release 1.0 (commit 27350a7).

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
modes, so every corner has its own file. The pins below are from ``make
handoff`` on the release 1.1 layout. Arrival and mean are in ps.

==================  ======  ========  ==================================================  =======  ======
SDC                 Corner  Clock     Reference pin                                       Arrival  Mean
==================  ======  ========  ==================================================  =======  ======
``kse_tile.func``   SS      core_clk  ``charge_q[34]$_DFF_P_/CLK``                        135.69   135.69
``kse_tile.func``   TT      core_clk  ``charge_q[23]$_DFF_P_/CLK``                        99.26    99.25
``kse_tile.func``   FF      core_clk  ``g_lane[0].u_lane.term_x_q[0]$_DFF_P_/CLK``        79.92    79.91
``kse_tile.shift``  SS      core_clk  ``in_data_q[56]$_DFF_P_/CLK``                       129.63   129.62
``kse_tile.shift``  TT      core_clk  ``in_data_q[60]$_DFF_P_/CLK``                       95.80    95.79
``kse_tile.shift``  FF      core_clk  ``in_data_q[10]$_DFF_P_/CLK``                       77.58    77.60
``kse_top.func``    SS      core_clk  ``u_spine_3.cs_carry_z_q[47]$_DFF_P_/CLK``          359.69   359.69
``kse_top.func``    SS      axi_clk   ``u_axi_slave.rdata_q[9]$_DFFE_PP_/CLK``            418.71   418.72
``kse_top.func``    TT      core_clk  ``u_spine_2.ride_id_q[2][1]$_DFF_P_/CLK``           268.73   268.73
``kse_top.func``    TT      axi_clk   ``u_axi_slave.rd_addr_q[4]$_DFFE_PP_/CLK``          306.33   306.34
``kse_top.func``    FF      core_clk  ``u_force_out.g_entry[25].data_q[20]$_DFF_P_/CLK``  218.66   218.66
``kse_top.func``    FF      axi_clk   ``u_axi_slave.wr_data_q[1]$_DFFE_PP_/CLK``          243.32   243.32
``kse_top.shift``   SS      core_clk  ``u_axi_slave.rdata_q[4]$_DFFE_PP_/CLK``            365.18   365.57
``kse_top.shift``   TT      core_clk  ``u_spine_2.ret_im_q[28]$_DFF_P_/CLK``              270.24   270.24
``kse_top.shift``   FF      core_clk  ``u_spine_2.sum_y_q[20]$_DFF_P_/CLK``               217.20   217.20
==================  ======  ========  ==================================================  =======  ======

A file of one corner does not serve another. In a run by hand, the tile's
functional SDC of TT, timed at SS, gave every input 1.18 ps less setup slack
and 0.86 ps more hold slack than the SS file, and every output the reverse.

Sign-off extracts parasitics of its own, and its sessions named other pins
(``charge_q[40]`` for the tile's functional mode at SS, whose clock arrives
0.82 ps after that of ``charge_q[34]`` on the handed-off SPEF, by hand). The
hand-off's files hold for the handed-off SPEF.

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
tables reach clock slews of 312 ps (tile) and 297 ps (top), data slews of
320 ps and loads of 92 fF (tile) and 184 fF (top). The model check covers them at zero slew and at the SDC's 4 fF load.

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
  own. In the release 1.1 layout the shortest clock tree path is the same in
  the functional and the shift model of a corner (39.55 ps at SS, 27.21 ps at
  FF), but the longest is not: 390.23 against 353.04 ps at SS, and 234.73
  against 224.25 ps at FF. In release 1.0 both paths were the same in the
  two models.
- ``scan_en`` reaches no arc of the tile's model. ``make handoff`` writes the
  tile's shift models in ``build/handoff_work/tile_shift/`` and compares them
  with the functional ones table by table (``scripts/compare_models.py``), and
  stops where a table differs by more than 0.5 ps. On the tile's layout,
  which release 1.1 shares with release 1.0, the 1,512 tables differed by at
  most 0.35 ps at SS and 0.18 ps at FF (``tile_shift/kse_tile_ss.txt`` and
  ``kse_tile_ff.txt``), so the functional models serve both modes. The
  release run of bdd5e71 wrote and compared them again from its clean build,
  with the same largest differences.
- The layout tool times a net that drives several inputs of one gate as
  inputs that switch together, and OpenSTA takes them one at a time. The
  top's view sessions are set to the second way (``tools/view_hooks.tcl``).
  Written without that setting from the same layout, the top's SS model
  asked more hold at the AXI4-Lite inputs than the layout needs, and
  ``scripts/check_model.py`` failed it on 58 edges, up to 11.9 ps at
  ``s_axi_wdata[22]``. That was a single run by hand on a development build
  of commit 47473db (``build/handoff_work/nohook``), and it was not repeated
  on either release layout.

Arcs
----

Quoted from the models of ``make handoff`` in ``build/handoff``, on the
release 1.1 layout (built from commit 95fb26d, as the release commit bdd5e71 builds it). Insertion is the rising clock's clock
tree path at zero slew. Setup and hold are at zero data and clock slew, for
the rising and the falling data edge. Clock-to-output is the late table at
zero clock slew, rising and falling, interpolated linearly to 4 fF between
the table's load points, before the receiver's derate. All in ps.

==============  ==============================  =================  =================
Model           Arc                             SS                 FF
==============  ==============================  =================  =================
kse_tile        clk insertion, min / max        97.02 / 131.23     60.55 / 80.98
kse_tile        ``bcast_valid`` setup           4.24 / -1.27       -8.36 / -11.42
kse_tile        ``bcast_valid`` hold            39.46 / 53.65      31.93 / 42.71
kse_tile        clk to ``result_x[0]``          278.67 / 271.11    151.45 / 152.21
kse_top         clk insertion, min / max        39.55 / 390.23     27.21 / 234.73
kse_top         ``particle_valid`` setup        85.90 / 91.21      19.31 / 23.59
kse_top         ``particle_valid`` hold         211.54 / 227.28    144.50 / 152.88
kse_top         ``s_axi_wdata[0]`` setup        -203.09 / -187.77  -129.75 / -127.09
kse_top         ``s_axi_wdata[0]`` hold         284.79 / 286.47    176.38 / 184.35
kse_top         clk to ``force_data[0]``        460.69 / 458.60    279.73 / 279.68
kse_top shift   clk insertion, min / max        39.55 / 353.04     27.21 / 224.25
kse_top shift   ``s_axi_wdata[0]`` hold         230.20 / 231.89    152.03 / 160.00
kse_top shift   ``scan_in[0]`` hold             206.64 / 227.94    136.33 / 140.58
==============  ==============================  =================  =================

Abstracts
---------

The abstracts are written with every layer in use blocked over the whole
block, so a router crosses a tile only on M7 and does not cross the top.
Every signal pin lies on an edge. The supply pins are the tile's M6 straps
and the top's M9 bump straps. The top's obstructions reach 0.023 um past its
lower and upper edge.

The counts below were generated by ``scripts/lef_pins.py`` from the LEFs in
``build/handoff`` of the release 1.1 layout (built from commit 95fb26d, as the release commit bdd5e71 builds it).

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
west   M4     67      1        68
west   M6     38      0        38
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

Results of ``make check-model`` in ``build/handoff_work/check_model``, on the
release 1.1 layout (built from commit 95fb26d, as the release commit bdd5e71 builds it). The seven checks, the tile's TT model
among them for the first time, took about 12 min, by the times of their
report files. Each entry is the largest difference, model slack minus layout
slack, over the ports and both edges, in ps, with the port where it lies.

================  =========  ===================  ====================  ================  ================  ======
Model             Ports      Setup                Hold                  Late out          Early out         Result
                  in / out
================  =========  ===================  ====================  ================  ================  ======
kse_tile SS       96 / 140   +0.07                +0.06                 -0.48             -0.17             pass
                             ``bcast_data[81]``   ``bcast_data[86]``    ``result_x[14]``  ``result_x[11]``
kse_tile FF       96 / 140   -0.07                +0.05                 -0.29             -0.10             pass
                             ``bcast_data[82]``   ``bcast_data[82]``    ``result_z[6]``   ``result_x[15]``
kse_tile TT       96 / 140   -0.08                +0.08                 -0.34             -0.16             pass
                             ``bcast_data[78]``   ``bcast_data[74]``    ``result_x[11]``  ``result_x[13]``
kse_top SS        207 / 188  +0.30                +0.43                 -2.30             +1.01             pass
                             ``scan_in[14]``      ``particle_valid``    ``scan_out[2]``   ``scan_out[2]``
kse_top FF        207 / 188  -0.16                +0.19                 -1.48             +0.66             pass
                             ``scan_in[10]``      ``s_axi_wdata[25]``   ``scan_out[2]``   ``scan_out[2]``
kse_top SS shift  207 / 188  +0.35                +0.43                 -2.30             +1.01             pass
                             ``s_axi_wstrb[1]``   ``particle_valid``    ``scan_out[2]``   ``scan_out[2]``
kse_top FF shift  207 / 188  -0.16                +0.13                 -1.48             +0.66             pass
                             ``scan_in[10]``      ``scan_in[23]``       ``scan_out[2]``   ``scan_out[2]``
================  =========  ===================  ====================  ================  ================  ======

The clock tree paths against the earliest and latest register clock arrival
over every register (1,817 in the tile, 37,099 in the top), in ps:

================  =========================  =========================
Model             Min, model / layout        Max, model / layout
================  =========================  =========================
kse_tile SS       97.02 / 97.02 (-0.00)      131.23 / 131.26 (-0.03)
kse_tile FF       60.55 / 60.56 (-0.01)      80.98 / 80.97 (+0.01)
kse_tile TT       73.51 / 73.53 (-0.02)      98.75 / 98.81 (-0.06)
kse_top SS        39.55 / 39.48 (+0.07)      390.23 / 390.30 (-0.07)
kse_top FF        27.21 / 27.22 (-0.01)      234.73 / 234.90 (-0.17)
kse_top SS shift  39.55 / 39.48 (+0.07)      353.04 / 352.34 (+0.70)
kse_top FF shift  27.21 / 27.22 (-0.01)      224.25 / 223.93 (+0.32)
================  =========================  =========================

Ports without a path in both sessions are ``scan_en`` and, at the top,
``test_mode`` (case analysis), and the top's resets for hold (false path).
The largest gaps lie at the top's ``scan_out[2]``, which the model gives
2.3 ps more clock-to-output than flat timing at SS (late) and 1.0 ps more
early slack. At every input the model and flat timing agree within 0.5 ps.

``make check-model-fault`` moves every table of the setup arc of
``bcast_valid`` in a copy of the tile's SS model by 20 ps and checks the copy,
which must fail on that port alone. On the release 1.1 build it did, and
``make check-model-fault`` reported "fails as it must" (about 11 s, from the
end of the check before it to its report file)::

    MISS bcast_valid rise: model 783.76, layout 803.76 ps (-20.00)
    MISS bcast_valid fall: model 789.27, layout 809.25 ps (-19.98)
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

Results on the release 1.1 layout, of ``make handoff``, ``make
check-handoff-sdc`` and ``make check-handoff-sdc-fault`` run on the release
run's views with the hand-off written to ``build/handoff_sdc/handoff``.
Every corner gave the same counts. Clock and constant ports are counted
where they have a slack.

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
copy at SS, which must fail on the setup of those ports alone. It did, with
"fails as it must"::

    MISS scan_in[0] rise: hand-off 302.9828, project 303.9828 ps (-1.0000)
    MISS scan_in[1] fall: hand-off 283.1918, project 284.1918 ps (-1.0000)
    MISS scan_in[1] rise: hand-off 289.3205, project 290.3204 ps (-0.9999)
    MISS scan_in[0] fall: hand-off 296.0042, project 297.0041 ps (-0.9999)
    check-handoff-sdc: FAIL (1 misses)

The resolution took 77 s for the four SDCs with the manifest, the check
129 s and the planted fault 20 s. By hand, OpenSTA's own ``sta`` read the
tile's and the top's functional SS files without a warning. No other reader
was tried.
