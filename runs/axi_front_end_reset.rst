AXI front end at a reset, and both tops from RTL
================================================

A write that the AXI port accepted on the edge at which an AXI reset closed it
was discarded, and the RTL ran the AXI front end one ``axi_clk`` cycle early
wherever a core register changed on an ``axi_clk`` edge. This record gives
the case, the repair (specification, "Clocks" and "Resets"), the benches
before and after, and the layouts and sign-off of both tops, laid out again
from RTL. Figures are from the development build of commit ae5e3b6 unless a
row names another run.

The case
--------

With NUM_WAVEVECTORS at 1, a master presented a write of 10 to it just
after an ``axi_clk`` edge, and ``axi_rst_n`` fell between ``clk`` edges 28
and 29 (r = 29) for four cycles. The write transferred at r + 2, and after
the release NUM_WAVEVECTORS read 1. Two faults met:

- ``kse_axi_slave`` cleared its ready registers and the request registers
  behind them from the same reset on the same ``axi_clk`` edge. The ready
  register was still high before that edge, so the transfer on it was
  accepted, and the same reset cleared the request that should have held it.
- ``axi_clk`` is the output of the divider register ``u_clock_div.div_q``.
  In a zero-delay simulation the ``axi_clk`` blocks run after the update of
  every core register at the same ``clk`` edge, so they read the new values
  of the reset roots, the register unit's acknowledges, responses and read
  data, where silicon that meets hold reads the values from before the edge.
  The earlier three-edge tail of the core reset, ``rst_core_tail_q``, covered
  one instance of it at the end of a core reset.

The repair
----------

- A register beside the divider, ``load_q``, is high in each cycle that ends
  with a ``clk`` edge at which ``axi_clk`` does not rise. Every core register
  that the front end reads loads only on those edges: the AXI side's reset
  roots ``rst_front_q`` and ``rst_axi_root_q`` in the top, and the front
  end's new core-side copies of the register unit's outputs
  (``core_wr_ack_q``, ``core_wr_resp_q``, ``core_rd_ack_q``,
  ``core_rd_resp_q``, ``core_rd_data_q``, 38 flops).
- The register unit takes both resets from those roots. The front end clears
  its ready and valid outputs from the roots at the ``axi_clk`` edge m + 1,
  and its requests one ``axi_clk`` edge later from ``rst_q``, so a write on
  the closing edge is held and taken at m + 2, before the unit's own reset.
- B and R come one ``axi_clk`` edge later than before after a register
  access (W + 4), and a clear right behind START is taken at S + 10 and one
  behind a window write at T + 14 (interface notes, "Run counters" and
  "Counter clear"). The counter-clear patch's two benches were changed to
  those edges. The run-counters patch applies at ``--fuzz=0`` unchanged.

A first version let ``rst_axi_root_q`` load on every edge while the core root
was set. The new bench's loads check failed on it at edge 14 of seed 1 (the
start reset, both pins released together), and the AXI root now loads on
``load_q`` alone. The design review's rows A1 to A11 hold the rest of that
review.

Benches
-------

=====================================================  ==================  ==================
Run                                                    RTL of 42a8b96      repaired RTL
=====================================================  ==================  ==================
``make sim-reset-edge``, 36 cases, seeds 1 and 2       22 of 36 fail each  all pass (4 runs)
locked bench, 12 runs, run-counters copy (Verilator)   pass                pass
grade bench, 12 runs with ``counter_clear`` at 714 ps  pass                pass
``make sim-counters``, ``make sim-clear``              pass                pass, after the
                                                                           clear's edges
``make fourstate`` (``1_synth.v``)                     pass                pass, control
                                                                           outputs known from
                                                                           edge 10
=====================================================  ==================  ==================

On the old RTL the failing cases are the writes that transferred at r + 2 or
r + 3 under an AXI reset, for example::

    case  1 axi  d=+2 r on  axi edge ... AW/W at 156 (r+2) ... before 43, data 44, read 43, expected 44 | outcome FAIL closed FAIL

and transfers after the specification's closing edge, since the old front end
closed at r + 2 in the simulation. The repaired RTL closes the port at r + 3
or r + 4, and the first transfer after a reset is at n + 5.

Layouts
-------

The repair changes the top's RTL, so both tops were laid out again from RTL:
``kse_top`` from the run-counters copy and ``kse_top_1400`` from the
counter-clear copy, with its spares. The ECO levels ``kse_top_run_counters``
and ``kse_top_1400_counter_clear`` are left out of the build (their scripts
run at commit 42a8b96). The tiles' layouts are unchanged.

The own clock check of the first 1.2 GHz layout failed at SS: the register
unit's gate ``u_regs.u_gate_wavevectors.u_icg`` (ICGx1) stood 22 µm from the
first buffer of its tree and drove 88.0 ps against the 80 ps limit::

    MISS func slow top: worst clock slew 88.2 ps at clkbuf_0_u_regs__0202_/A (buffer), 2 pins over 80 ps

The top's final stage now gives a clock driver whose routed edge is over
75 ps the next size (commit ae5e3b6). It took the gate to ICGx2, and the
worst clock edge of the top became the root buffer's, 79.8 ps.

The 1.2 GHz top's pins then failed the grade's pin check (206 of 398 pins
moved and 98 of 106 west pins out of order), since the pin placer places the
particle and AXI pins by the netlist. The 1.2 GHz top now places every signal
pin from release 1.2's table, as the grade does (commit b78952a), and the pin
check passes with its planted fault failing.

Sign-off of the development build of b78952a, a whole run per level:

=============  =========================  =========================  ==========  =====  =====
Level          Setup SS / TT / FF (ps)    Hold SS / TT / FF (ps)     SLVT        IR     Power
=============  =========================  =========================  ==========  =====  =====
kse_tile       +24.5 / +249.0 / +348.4    +29.5 / +17.3 / +9.9       2.3%        0.13%  1.16
kse_top        +25.9 / +123.6 / +181.3    +21.5 / +15.3 / +9.3       5.6%        1.19%  49.7
kse_tile_1400  +20.2 / +205.5 / +277.5    +31.4 / +18.7 / +12.5      7.6%        0.23%  1.47
kse_top_1400   +29.2 / +120.7 / +162.6    +15.0 / +14.3 / +7.2       11.7%       1.41%  61.7
=============  =========================  =========================  ==========  =====  =====

Setup is at 833 ps for the 1.2 GHz levels and 714 ps for the grade, func
mode; power in mW at the typical corner on the workload run. Every level
ended SIGNOFF PASS: ``kse_tile`` and ``kse_tile_1400`` with 27 checks and
``kse_top`` with 30, each run with ``--record``, and ``kse_top_1400`` with 31
in a second run that compared its record. Its first run failed only the
levels check, having read the grade tile's run before that run's renewal
ended.

Before and after, for the tops (release 1.5 against this build, sign-off):

=============================  ==================  ==================
Figure                         Release 1.5         This build
=============================  ==================  ==================
1.2 GHz top, setup SS          +22.4 ps (ECO top)  +25.9 ps
1.2 GHz top, hold FF           +8.5 ps             +9.3 ps
1.2 GHz top, cells             27,299 (base top)   27,449
grade top, setup SS            +13.8 ps (clear)    +29.2 ps
grade top, hold worst          +8.5 ps (clear)     +7.2 ps (FF)
flat setup SS, 1.2 / 1.4 GHz   +18.6 / +13.80 ps   +22.65 / +20.16 ps
=============================  ==================  ==================

The own checks pass on every final layout: floorplan, Vt, slices, clocks
(worst clock edge 74.5 ps at the 1.2 GHz top, 75.5 ps at the grade's), flat
timing, unclocked registers and their fault, four-state, scan shift, capture
and the full-scan count (37,204 and 37,361 registers on chains at the tops),
the grade's spare, region and pin checks with their faults, and the benches
of the counters, the clear and the reset edges.

Record renewal
--------------

The tiles' layouts are unchanged, but their power comes from the top bench's
workload run, which the repaired front end changes: the tile's record power
fell from 1.250 to 1.162 mW (kse_tile) and its first run failed only the
record check. The workload's AXI accesses each take more edges, so the run
is longer for the same work; that cause was reasoned, not measured apart.
Both tiles and both tops were signed off with ``--record`` on the
development build, and those rows are in ``runs/signoff.csv``.
