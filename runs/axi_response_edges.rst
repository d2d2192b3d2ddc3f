AXI responses on their first axi_clk edge, and both tops laid out again
=======================================================================

The repair of the AXI front end at a reset (record "AXI front end at a reset,
and both tops from RTL") made every B and R response of a register access one
``axi_clk`` edge later than before, and the counter clear's earliest edges
behind START and behind a window write two ``clk`` edges later. This record
gives the cause, the mend, the benches before and after, and the layouts and
sign-off of both tops, laid out again from RTL. Figures are from the
development build of commit 2f173f0 unless a row names another run; the
1.2 GHz top's final DEF of that build is byte for byte the one built at
commit 3b9f780 and signed off.

The case
--------

With the master ready and the block idle, a write of 1 to CONTROL (START)
transferred at W was taken by the register unit at S = W + 1. Its B was valid
after W + 4 and taken at W + 6, and a clear of RUN_CYCLES queued behind it
transferred at W + 10 and was taken at S + 10. Release 1.5 gave B after
W + 2 and took the clear at S + 8, as the interface notes then stated. In the
same way B or R of every register access and of every refused one came at
W + 4 or A + 4 instead of W + 2 or A + 2, B of a window write at W + 8
instead of W + 6, and a write behind a window write taken at T was taken at
T + 14 instead of T + 12. R of a window read stayed at A + 6.

Cause
-----

The repair had put core-side copies of the register unit's ``wr_ack``,
``wr_resp``, ``rd_ack``, ``rd_resp`` and ``rd_data`` into ``kse_axi_slave``,
loaded only on ``clk`` edges at which ``axi_clk`` does not rise, so that no
core value that an ``axi_clk`` register samples changes on an ``axi_clk``
edge. Each copy loaded the unit's register, that is the value from before
the edge. A register access is acknowledged at T = W + 1, which is already
such an edge, so the copy took the acknowledge only at the next one, W + 3,
and the AXI side saw it at W + 4. A window write's acknowledge at T + 4 was
delayed in the same way. Only a window read's acknowledge changes on an
``axi_clk`` edge (T + 3 = A + 4), and only it had to wait for the next edge.

Mend
----

``kse_regs`` gives each response register's next value as an output
(``wr_ack_next``, ``wr_resp_next``, ``rd_ack_next``, ``rd_resp_next``,
``rd_data_next``), and each copy in ``kse_axi_slave`` loads that value on the
same edges as before. A copy then holds after each such edge what the unit's
register holds after it, so a response given on that edge reaches the AXI
side on the next ``axi_clk`` edge, and one given on an ``axi_clk`` edge a
``clk`` edge later. The copies still change only on edges at which
``axi_clk`` does not rise. The reset roots, the divider and the reset edges
are unchanged, and both patches still apply at ``--fuzz=0``. The counter
clear's two benches in its patch expect S + 8 and T + 12 again.

Benches
-------

=====================================================  ==================  ==================
Run                                                    RTL of 4be4bf5      RTL of 49256d1
=====================================================  ==================  ==================
``make sim-response-edge``, 88 cases, both copies      84 of 88 fail in    all pass (4 runs)
                                                       every run
``make sim-response-edge``, 104 cases (3b9f780)        \-                  all pass (4 runs)
``make sim-clear`` (clear behind START, window write)  pass at S + 10,     pass at S + 8,
                                                       T + 14              T + 12
``make sim-reset-edge``, 36 cases                      pass                pass
``make sim-counters``                                  pass                pass
top bench, coverage, mutants (``make ci-function``)    pass                pass
=====================================================  ==================  ==================

The new bench, ``tb/kse_response_edge_tb.sv``, is described in the
verification notes ("Response edges at the AXI port"). On the old RTL it
reads, for example::

    B valid at edge W + 4, expected W + 2

Sign-off's mutation run on the new RTL left mutant 106 of the 1.2 GHz top
alive under the top bench: the read response loaded from the current decision
on every edge. It is visible only when a write is taken on the edge at which
a window read completes, and the 16 cases added in commit 3b9f780 (writes
behind window reads) fail on it in every run. The other survivors are those
of earlier runs under new numbers: 18 (a tile's ``in_lane_q`` reset value,
equivalent), 100 (``front_load`` held at 1 in the copies, killed by the
reset-edge bench's loads check) and 101 (a tile's ``read_q`` without reset,
caught by the tile bench).

Layouts
-------

The mend changes the RTL of both tops, so both were laid out again from RTL
with the unchanged scripts: ``kse_top`` from the run-counters copy and
``kse_top_1400`` from the counter-clear copy, with its spares. The tiles'
layouts are unchanged. The ECO levels ``kse_top_run_counters`` and
``kse_top_1400_counter_clear`` stay out of the build; their scripts and
patches run at commit 42a8b96.

The grade top's first layout failed the own clock check: the clock port's
96 um run up the middle channel had been routed on M5, not on M7 as in the
1.2 GHz top, and the root buffer's input saw 119.9 ps at SS::

    MISS func slow top: worst clock slew 119.9 ps at clock_root10298/A (buffer), 2 pins over 80 ps

Closing M2 to M6 of the channel to global routing changed nothing for that
net, since the detailed router still took M5, so that try was dropped. The
top's final stage now routes the clock port's net again on M6 and M7 alone
where it reaches its pin over 75 ps (commit 2f173f0): 120.0 to 75.4 ps on
the grade top, with no router violations. On the 1.2 GHz top the step does
nothing.

Sign-off of the development build, a whole run per level, each with
``--record``:

=============  =========================  =========================  ======  =====  =====
Level          Setup SS / TT / FF (ps)    Hold SS / TT / FF (ps)     SLVT    IR     Power
=============  =========================  =========================  ======  =====  =====
kse_tile       +24.5 / +249.0 / +348.4    +29.5 / +17.3 / +9.9       2.3%    0.13%  1.21
kse_top        +24.0 / +125.4 / +183.2    +14.3 / +8.2 / +4.5        6.2%    1.19%  50.0
kse_tile_1400  +20.2 / +205.5 / +277.5    +31.4 / +18.7 / +12.5      7.6%    0.23%  1.53
kse_top_1400   +10.2 / +104.6 / +146.9    +27.6 / +15.7 / +9.9       15.7%   1.41%  61.0
=============  =========================  =========================  ======  =====  =====

The verdict lines of the four runs::

    SIGNOFF PASS kse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kse_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS kse_tile_1400: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kse_top_1400: 30 passed; not applicable: frozen, antenna, faults, record

Setup is at 833 ps for the 1.2 GHz levels and 714 ps for the grade, func
mode; power in mW at the typical corner on the workload run. Every level
ended SIGNOFF PASS, the tops with 30 checks each. The tiles' layouts are
unchanged, and their sign-off was run again for their power, which comes
from the top bench's workload.

Before and after, for the tops (layouts of b78952a against 2f173f0):

===============================  ===================  ===================
Figure                           b78952a              2f173f0
===============================  ===================  ===================
1.2 GHz top, setup SS / hold FF  +25.9 / +9.3 ps      +24.0 / +4.5 ps
grade top, setup SS / hold FF    +29.2 / +7.2 ps      +10.2 / +9.9 ps
flat setup SS, 1.2 / 1.4 GHz     +22.65 / +20.16 ps   +17.25 / +10.21 ps
flat hold FF, 1.2 / 1.4 GHz      +9.30 / +8.43 ps     +4.46 / +9.89 ps
clock edge, 1.2 / 1.4 GHz        74.5 / 75.5 ps       74.4 / 75.5 ps
SLVT, 1.2 / 1.4 GHz top          5.6 / 11.7%          6.2 / 15.7%
cells, whole block, 1.2 / 1.4    300,809 / \-         300,823 / 311,322
===============================  ===================  ===================

The 1.2 GHz top's worst hold is a scan link in func mode
(``u_regs.mem_word_q[23]`` into ``u_sram_coef.wdata_q[4]``, +4.5 ps at FF),
and the grade top's worst setup the running sum between ``u_spine_1`` and
``u_spine_2`` (+10.2 ps at SS; the final stage's ECO rounds took the routed
layout from −33.9 ps to the grade's target of 10 ps). Neither path
touches the front end. The new copies' worst paths run from the front end's
``wr_req_q`` through the unit's request decode into ``core_rd_data_q``, with
+32.1 ps of setup at SS at 1.2 GHz and +31.0 ps at the grade's 714 ps
(``timing/func/SS/sta.tsv`` of each sign-off run).

The own checks pass on every final layout (``make signoff-own``,
``make checks-1400``): floorplan with its 16 planted faults, Vt, slices,
clocks (insertion 429.6 and 432.5 ps core, 428.7 and 436.2 ps AXI, skew
57.2 and 63.6 ps, at SS), flat timing, unclocked registers and their
fault, four-state, scan shift, capture and the full-scan count (37,204 and
37,361 registers on chains), the grade's spares, regions and pins with
their faults, and the benches of the counters, the clear, the reset edges
and the response edges. Both hand-offs pass their checks with their planted
faults failing (``make handoff-checked``, ``make handoff-1400``). The flow's
final timing against sign-off (``make correlation``, ``make
correlation-1400``) flags 15 of 24 rows of each part, every flag on the
flow's pessimistic side: the tiles' shift setup, 9 to 20 ps low, and the
output ports, up to 46.6 ps low; every slack row of the tops is within
2 ps.

Timing models of the 1.2 GHz top
--------------------------------

The layout of commit b78952a failed the project's model check at
``particle_valid`` (record "Release run of commit 2644bfd"). The new layout
passes all seven models of the 1.2 GHz hand-off (``make handoff-checked``),
with every port within 3.1 ps of flat timing, and both planted faults fail:

===========================  ==========================  ==========================
Figure                       Layout of b78952a           Layout of 3b9f780
===========================  ==========================  ==========================
``particle_valid`` fall,     model 720.54, layout        model 733.58, layout
setup slack at SS            710.52 ps (+10.02)          733.56 ps (+0.02)
worst port, SS func          +10.02 ps (inputs setup)    −3.06 to +1.78 ps
worst port, FF func          +5.14 ps                    −1.60 to +0.64 ps
check                        FAIL, 4 models              PASS, 7 models
===========================  ==========================  ==========================

The old miss came from an inverting path (``particle_valid`` falling into a
rising ``u_particle_in.credit_q[4]/D``, whose setup is longer than a falling
one's), on which the model took the other edge's setup. In the new layout
the model and flat timing agree at that port to 0.02 ps; its paths were not
traced. The cause in the model writer was not found, so the miss can come
back with another layout, and the check runs on every hand-off.

Record renewal and what was not run
-----------------------------------

Each sign-off run above was made with ``--record``, under which the record
check does not apply; the rows of all four levels in ``runs/signoff.csv``
come from these runs. The tiles' power rose with the shorter workload of
the faster responses, from 1.162 to 1.207 mW (``kse_tile``) and from 1.473
to 1.527 mW (``kse_tile_1400``).

The 1.2 GHz top was signed off on the layout built at commit 3b9f780; the
final stage's new step does nothing there, and the layout built at 2f173f0
has the same final DEF (SHA-256 ``a64340b3…``). Its GDS was written again
from that DEF. The writer stamps dates, so two writes of one DEF differ in
924 bytes, and the new GDS was not compared with the signed-off one. No
release run was made of this build, and CI was timed only beside a sign-off
run (1,281 s at the lowest priority, exit 0).
