Flow against sign-off
=====================

Up to release 1.1 every repair after routing timed the layout on the router's
own extraction, and sign-off judged it on the open extractor's. The two were
not the same. This record traces the difference, gives the change that
removed it, and names what is left. The table of the release 1.2 run was the
generated record "Final timing against sign-off" (``runs/correlation_table.rst``
as of commit 0ecad21); the committed table is now that of the development
build with the run-counters ECO as a third level, whose tile and top rows
equal the release run's. ``make correlation``, which ``make release`` runs
last, writes the table into ``build/correlation/``, so that a release leaves
its checkout clean, and ``make correlation-table`` copies it into ``runs/``
for a commit (record "Run counters ECO").

Cause
-----

Release 1.1 had two cases on record. The clock mux's select passed the flow's
slew check and failed sign-off's at 333.7 ps against 320 ps (record "Release
1.1"), and the west clock branch read 6.6 ps faster in flat timing with the
flow's extraction than with sign-off's (record "Worst paths by class").

We read the causes that the two could share, in this order:

- The extraction rules. Both read the kit's ``rcx_patterns.rules``, one set
  for every corner.
- Via resistance. The rules hold none and the technology LEF states none.
  Sign-off sets each cut layer from the kit's wire estimates (``setRC.tcl``)
  before it extracts. The router's sessions take the same values from
  ``setRC.tcl``: setting them again on the database moved the release 1.1
  tile's worst setup slack by less than 0.001 ps.
- The layers above M7. No signal or clock is routed there at either level.
- Derates and the corners of one session. Both time with the SDC's 5% derates.
  The flow's repair sessions load SS and FF together, sign-off one corner a
  session; this moves the port budgets' reference register (below), not the
  wires.
- The extractor itself. The router's ``extract_parasitics`` runs an engine of
  its own and takes no other. On the release 1.1 tile, with the same timer,
  Liberty and constraints, its SPEF gave +21.6 ps of setup at SS and sign-off's
  +27.4 ps. The engines disagree in either direction, depending on the wire.

The last is the cause. The extractor that sign-off runs is OpenROAD's, and
``flow/lib/extract.tcl`` runs it on the release 1.1 top's DEF with the same
rules and via values. Its SPEF equalled sign-off's, line for line, apart from
the date.

Change
------

Every routed stage of both levels (routing, fill, each ECO round, the final
figures, the tile's corner files for its timing views) writes its DEF and
takes its parasitics from the open extractor (``extract_routed`` in
``flow/lib/common.tcl``, ``EXTRACT_COMMAND`` in the tools include). The
router's session then reads the SPEF at each corner. A top extraction takes
about 15 s.

``make final-timing-tile final-timing-top`` time each final layout in the
router, one session for every mode and corner as sign-off does, on the flow's
own final SPEF, and ``make correlation`` sets the figures beside sign-off's
folders. The script checks that the DEF and the constraints are those that
sign-off read, and says whether the SPEF equals sign-off's extraction.

Result
------

On the release 1.2 run (``make release`` of commit f55ff72) both levels'
parasitics equal sign-off's extraction, the date line aside. Hold is equal at
every level, mode and corner, slew and capacitance agree within 0.4%, and
setup within 1 ps but for two kinds of row named below. The worst slack of
each session, in ps (flow / sign-off):

=========  =====  =======================  ==================  ======================  ====================
Level      Mode   Setup SS                 Hold SS             Setup FF                Hold FF
=========  =====  =======================  ==================  ======================  ====================
kse_tile   func   +24.4 / +24.5            +29.6 / +29.5       +348.0 / +348.4         +9.9 / +9.9
kse_tile   shift  +5725.7 / +5745.3        +29.6 / +29.5       +5850.4 / +5860.7       +9.9 / +9.9
kse_top    func   +25.8 / +23.4            +20.2 / +20.2       +189.0 / +188.1         +9.9 / +9.9
kse_top    shift  +597.9 / +597.9          +20.2 / +20.2       +691.9 / +691.9         +9.9 / +9.9
=========  =====  =======================  ==================  ======================  ====================

At TT the tile reads +248.6 / +249.0 ps of setup and +17.3 / +17.3 ps of
hold, the top +132.1 / +131.9 and +15.0 / +15.0 ps in func (shift +658.0 /
+658.0 and +15.0 / +15.0 ps). The worst slew and capacitance pins are the
same pins in both, the clock edges at the registers within 0.11%, and the
endpoint counts equal.

The change also exposed a fault that the router's extraction had hidden. The
clock port's net runs 96 µm on M7 from the pin to the root buffer, through a
channel between two tiles that has no rows. The open extractor read an
81.1 ps edge at the root's input at SS, over the SDCs' 80 ps clock-path limit,
and the project's clock check failed on the development build. The net now
takes M7's next width (0.16 µm, in ``flow/kse_top/route.tcl``).

What is left
------------

- Output ports. The router's timer reads the worst output port's slack 7 to
  43 ps lower than sign-off's, in setup and in hold, at both levels. Sign-off times
  an output's budget from the reference register's late clock for setup and
  its early clock for hold, without reconvergence credit; the router takes the
  other edge and the credit. The flow is the pessimistic side, so its repairs
  are safe, and no output port is near failing at sign-off (the worst is
  +37.8 ps of hold at the top at FF).
  The tile's shift setup is an output path, so those rows carry the same
  offset.
- The port budgets' reference register. Both timers put the mean clock
  arrival within 0.02 ps of each other, but thousands of registers lie within
  a fraction of a picosecond of it, and the register that each picks can
  arrive some picoseconds earlier or later on its late edge. The input ports'
  setup then differs by that much. In the release run the top's func setup
  at SS is an input port path (``particle_valid`` to
  ``u_particle_in.credit_q[5]``): the router's session counts the budget from
  ``u_spine_3.ride_q_q[3][12]``, whose late clock arrives at 378.5 ps, and
  sign-off from ``u_force_out.g_entry[30].data_q[44]`` at 380.9 ps, so the
  flow reads +25.8 ps where sign-off reads +23.4 ps. This is the one row where
  the flow is the optimistic side, by 2.4 ps. The hand-off SDC of that corner
  names sign-off's register. The flow's repair sessions, with two corners
  loaded, pick again. On the development layout of the FIFO change
  the router's ECO session read +30.1 ps at SS where sign-off read +22.1 ps,
  on ``particle_valid`` (``make signoff`` on a build of commit b5b2bef); the
  one-corner final sessions agreed within 0.2 ps.
- Constant nets. The router's timer leaves nets that case analysis holds out
  of its slew and capacitance reports, where sign-off reads them. The final
  sessions lift the scan enable's constant before they read those limits.
- The clock-path limit. Sign-off's electrical check does not apply the SDCs'
  80 ps clock-path limit; the project's clock check and the final sessions do.
