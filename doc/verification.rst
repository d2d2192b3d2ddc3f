Verification
============

The block is tested at the ports of ``kse_top`` by one self-checking
testbench, ``tb/kse_tb.sv``, against a reference model in Python. Both were
written from the specification and the interface alone. The bench never looks
inside the design: it drives and samples the ports, reads CONFIG, STATUS and
both memory windows over AXI, and compares every force record and every
structure-factor word it reads with vectors that the model wrote beforehand.
The tile is tested where it stands, so the same runs serve the sign-off of
``kse_tile`` through the instance ``dut.u_tile_0``. A second, small bench,
``tb/kse_tile_tb.sv``, drives the tile's own ports, which the top hides.

Reference model
---------------

``model/kse_model.py`` follows the specification's "Arithmetic" and "Batch
sequence" step by step: the quarter-wave table, g(p), the phase, the pass-one
accumulators, rounding to 32 bits, scaling by G, the pass-two terms, the lane,
tile and top sums and the charge multiply. Python integers do not overflow and
``>>`` is an arithmetic shift, so every floor in the specification is a plain
shift and no width is imposed by the model itself.

``run(particles, coefs, n, k)`` takes particle words and coefficient words in
their port and memory layouts and returns the rounded structure factor of each
wavevector below K and the force records in the order in which they leave the
force port, N records per batch. ``run_words`` gives the same results as SF
window words and force-port words.

Every intermediate value passes through ``claim(name, value)``. When the module
is run as a script it records the range of each named value over random runs,
runs with particles and coefficients at the ends of their ranges, N = 4,096
identical particles at phase zero (which drives the accumulators and the
rounded sums to their largest magnitude), and the corners of each step's input
range. It also checks that the table is monotonic, that its largest step is
3,217, that no entry lies near a rounding tie and that cos 0 reads A - 1. It
prints the range of each value against its stated width and exits with 1 when
any value does not fit::

    python3 model/kse_model.py

The largest magnitudes reached are just under the bounds that the
specification derives: 1.7592e13 for an accumulator (below 2^44), and
1,073,733,632 for a rounded sum and for a force (below 2^30).

Test vectors
------------

``model/gen_cases.py`` writes every case that the bench reads into
``tests/cases/``. The output depends only on its seed (2024), and the same
files come out of Python 3.11 and 3.13. To regenerate them::

    python3 model/gen_cases.py

A build with one lane per tile needs ``--lanes 1``, because the batch size and
so every force record depend on it. The bench compares LANES from CONFIG with
the value that each case was made for and fails on a mismatch.

Each case NAME has five files, each starting with a comment line that names
the generator, one hexadecimal word per line for ``$readmemh``:

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
NAME_meta.hex          N, K, LANES, number of batches, number of force records
NAME_particles.hex     N particle words of 104 bits, as on ``particle_data``
NAME_coef.hex          K coefficient words of 34 bits, {G, kz, ky, kx}
NAME_sf.hex            K words of 64 bits, {im, re}, as the SF window reads them
NAME_force.hex         force records of 112 bits in port order, as on ``force_data``
=====================  ===============================================================

==========  =====  ===  ====================================================================
Case        N      K    Purpose
==========  =====  ===  ====================================================================
workload    64     256  full sum for the figures and the power activity
bp          90     80   three batches, the last one partial, under backpressure
k40         33     40   entries 40 to 255 never written
k256_n1     1      256  eight batches of one particle
k256_n7     7      256  eight batches of seven particles, same table as k256_n1
n4096       4,096  256  a tight cluster of large negative charges, so that low indices drive
                        the accumulators, rounded sums and factors near their widths
k1          20     1    a single wavevector
pair_a/b    25     48   same positions and ids, different charges, run back to back
axi_a       300    64   long run for AXI requests during a run
axi_b       17     33   the next run, with N and K written during axi_a
mid         60     64   run cut by resets; its table also serves the short sum
short       6      5    the short sum that follows every reset
==========  =====  ===  ====================================================================

The cases take 1.4 MB, most of it the 32,768 records of n4096.

The tile bench has a case of its own, ``tile``, written from the same model
and the tile's timing in the interface ("Ports of kse_tile"). It is one
broadcast word per cycle and the result ports expected in every cycle:

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
tile_meta.hex          number of words, number of cycles, LANES
tile_words.hex         {reset, valid, op, select, lane, data} of 94 bits per cycle
tile_results.hex       {checked, x, y, z} of 139 bits per cycle
=====================  ===============================================================

Testbench
---------

The clock period is taken from ``+period_ns`` (0.833 ns by default). Each cycle
has a drive point a quarter period after the rising edge and a sample point
three quarters in. Inputs change only at drive points, and the bench judges a
transfer at the sample point before the edge that completes it, so the bench is
free of races with the design and with a netlist alike.

The AXI master finds ``axi_clk`` edges from ``axi_phase``: when ``axi_phase``
is high at a sample point, the next edge is an ``axi_clk`` edge. The master
samples only before such edges and drives only after them, holds one write and
one read at a time, and can stall BREADY and RREADY at random. A write and a
read started together are presented on the same ``axi_clk`` edge. Once an
address or data beat has been taken, its inputs are driven with random values
until the next request, so a design that samples them late fails.

The particle source streams the case's N particles, in order, for every pass of
every batch, with random gaps where a run asks for them. Outside a run it keeps
``particle_valid`` high with random data, so a ``particle_ready`` outside a pass
shows as a transfer and fails. The force sink compares each record bit for bit
with the model's and records the pass-two latency, and its ready can be held
high, toggled every cycle, or held low for long random stretches.

Assertions in every run:

- ``axi_phase`` alternates 1, 0, 1, 0 from eight edges after the first core
  reset falls, through every later reset.
- The AXI outputs change only on ``axi_clk`` edges, and ``s_axi_awready``
  equals ``s_axi_wready``.
- From the seventh edge after a reset pin falls to the fourth edge after it
  rises, ``particle_ready`` and ``force_valid`` (core reset) and the five AXI
  ready and valid outputs (either reset) are low.
- No control output is unknown from eight edges after the first core reset
  falls, and no valid force record or response carries unknown bits.
- A force record, a write response and a read response on offer stay unchanged
  until taken, except when a reset removes them.
- No response comes before its request has been taken.
- No particle is taken and no record leaves outside a run, and every run takes
  exactly 2 × batches × N particles and returns batches × N records.
- Where ``force_ready`` is held high for a whole run, no record takes more than
  23 edges.
- STATUS never shows BUSY and DONE together, never shows BUSY low while records
  are outstanding, and ends each run with DONE and the last batch's index.
- A request presented at the first ``axi_clk`` edge after a reset pin rises
  sees ``s_axi_awready`` or ``s_axi_arready`` before edge 13 after the rise,
  so the AXI port is released within the 12 edges of the specification. The
  runs print the largest release seen (8 edges after an AXI reset alone, 10
  after a core reset, in the sign-off runs of the development build of commit
  72fb8c3).

A watchdog ends each run after a fixed number of edges with BENCH FAIL. The
last line of a passing run is BENCH PASS.

One more test, ``+test=fourstate``, is meant for the four-state simulator and
is not one of the sign-off runs. The core reset pin is low for 4 cycles from
time zero while ``axi_rst_n`` stays high, and every control output must be
known from 12 edges after the pin rises, the release bound of the AXI port.
Before that the divider, and so the AXI front end, may still be unknown. A
short sum then runs and is checked bit for bit.

Runs
----

Edges and seconds are from Verilator on an idle machine, one run at a time.

=======================  =====================================================  ==========  =======  =====
Run                      Covers                                                 Findings    Edges    s
=======================  =====================================================  ==========  =======  =====
test=workload            K = 256, N = 64 with the source always valid and       R3, R7      15,521   0.5
                         ``force_ready`` high; prints the figures; reads all
                         256 SF entries
test=backpressure        bp with source gaps and ``force_ready`` low for long   S1          7,309    0.3
+seed=1 (and +seed=2)    random stretches (seed 2: toggling every cycle), the
                         last 1 to 6 records held back while STATUS is polled,
                         then released; a short sum with ``force_ready``
                         toggling; K = 1
test=batches             k40 with entries 40 to 255 never written; k256_n1;     R4, R5      33,437   1.2
                         k256_n7; k40 again with those entries holding the
                         K = 256 table, checking that SF entries 40 to 71 keep
                         their values; k1; pair_a then pair_b
test=n4096               K = 256, N = 4,096, every record and SF word           R4          80,033   4.0
test=axi +seed=3         reset values, read-only and write-only registers,      S2, R5      14,781   0.5
                         DECERR outside the map, N and K limits, strobes and
                         alignment, SF writes idle and busy, both halves of
                         24 coefficient entries, AW or W alone not taken,
                         write and read together served write first, a write
                         queued behind a read and a read behind a write, a
                         run with START, window reads and writes and N and K
                         writes during it, the next run taking those N and K,
                         START with a window read together
test=reset_core +seed=4  core reset in pass one, after pass one, in pass two    R2, R6      12,168   0.5
                         and between batches, right after each particle of a
                         one-batch sum, and during AXI writes and reads; a
                         write of K with a read of STATUS in the first
                         ``axi_clk`` cycle after each reset; a short sum after
                         each
test=reset_axi +seed=5   AXI reset during a run while STATUS is read, the run   R2          9,947    0.4
                         going on unharmed; AXI reset at every edge of a
                         register write, a read and a coefficient write, the
                         location then reading its old or new value, with a
                         write in the first ``axi_clk`` cycle after the reset;
                         a short sum after each; then a coefficient write at
                         every edge, which also meets the window engine
                         between the read and the write-back
test=reset_min           random inputs with no reset, then both resets at       R1, R2, R6  17,198   0.6
+seed=6 (and +seed=7)    4 cycles; core alone, AXI alone and both together at
                         4 cycles at every edge of an AXI transfer; both
                         together cutting a run; a short sum after each
test=release_core_first  eight rounds: both resets cut a sum in pass one or     R6          6,181    0.2
+seed=8                  in pass two with records on offer, falling together
                         or up to three cycles apart in either order, each
                         low for 4 to 8 cycles; ``core_rst_n`` rises 1 to 8
                         cycles before ``axi_rst_n``; both ports checked low
                         up to the units' release; a short sum requested
                         from the first ``axi_clk`` edge after the later rise
test=release_axi_first   the same with ``axi_rst_n`` rising first               R6          6,299    0.3
+seed=9
=======================  =====================================================  ==========  =======  =====

The ten runs before the release runs took 12 to 17 s together, one after the
other on one core of a more or less loaded machine, each repeated from the
``.cmd`` file of a sign-off build. The sign-off bench check took 84 s with the
Verilator compile. The two release runs took 0.24 and 0.26 s, and the ten
others 9.2 s, in a Verilator build made with the sign-off build's command line
in ``build/sim/release/``. With the twelve runs, ``signoff run
signoff/kse_top.toml --only design,bench -j 3 --out build/sim/release_signoff``
passed its bench check (15 of 15 items) in 63 s. R1 is also covered by the ``axi_phase``
assertion in every run, and R6 by the reset-window assertion. R8 and R9 are
layout findings and have no bench run.

Release of the particle and force ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units behind both ports leave reset on the fifth edge after the core pin
rises: two edges in the synchronizer (no metastability in simulation) and one
each in the root, region and unit registers. A transfer on that edge or earlier
would reach a unit still in reset, so the two release runs check on every edge
from the seventh after the core pin falls to the fifth after it rises that
``particle_ready`` and ``force_valid`` are low. That is one edge beyond the
window of the assertion in every run, which ends at the fourth. The check runs
whichever pin rises first. While ``core_rst_n`` is up and ``axi_rst_n`` still
low, the core units run and the ports must stay low because no sum is running.

A core reset ends the run, so neither port can rise again before the next sum
starts. The runs request it from the first ``axi_clk`` edge after the later
pin rises (N, K, then START) and print, for each round, the first edge at
which each port is high, counted from each pin's rise:

==========================  ==============================  ===========================  ===========================
Run                         Pins rise                       ``particle_ready`` first     ``force_valid`` first
==========================  ==============================  ===========================  ===========================
release_core_first seed 8   ``core_rst_n`` 1 to 8 cycles    edge 70 to 74 after core,    edge 186 to 190 after core,
                            before ``axi_rst_n``            66 to 69 after AXI           182 to 185 after AXI
release_axi_first seed 9    ``axi_rst_n`` 1 to 8 cycles     edge 70 after core,          edge 186 after core,
                            before ``core_rst_n``           71 to 78 after AXI           187 to 194 after AXI
==========================  ==============================  ===========================  ===========================

Both limits hold with a wide margin, because the first transfer waits for three
AXI writes, the index loads and, for a record, pass one, the turnaround and the
pipeline. The figures are the same in the simulator on the RTL
(``make release-check``, from a random start of ``kse_top``'s registers).

To see the check fail, ``make release-fault`` runs both release runs in the
simulator on two copies of the RTL in ``build/sim/release_fault/``. In one,
``particle_ready`` is ``ready_q | rst_q``, high while the particle port's unit
is in reset. In the other, ``force_valid`` is ``out_valid_q | (rst_q &
~rst_region_q)``, high only in the last cycle of the unit's reset, between the
fourth and the fifth edge after the pin rises, which the window assertion of
the other runs does not reach (test=reset_min fails on it only because a
record is taken where none is expected). Every one of the four runs fails with
"particle_ready 1 while the units behind it are in reset" or "force_valid 1
...", and the target fails if a run passes or fails on another check only. The
force_valid copy was also built with the sign-off build's Verilator command
line and fails both release runs there in the same way.

The workload run prints these figures:

==========================================  ======  ==============================================
Figure                                      Value   Meaning
==========================================  ======  ==============================================
terms_per_cycle                             32.000  2·K·N over the streaming cycles of both passes
lanes_per_tile                              2       CONFIG[7:0]
latency_cycles                              20      largest pass-two latency, edges
turnaround_after_pass_one_cycles            91      last pass-one transfer to first pass-two transfer
turnaround_after_pass_two_cycles            47      last pass-two transfer to next pass-one transfer
turnaround_per_batch_cycles                 138     sum of the two
cycles                                      2,086   first particle to last force record
==========================================  ======  ==============================================

Tile bench
----------

``tb/kse_tile_tb.sv`` drives the broadcast ports of one ``kse_tile`` from the
``tile`` case and compares ``result_x``, ``result_y`` and ``result_z`` in every
cycle with the case, zero included. It does what the top never does with a
tile, so that the tile's own mutants can show:

- loads and reads for other tiles, and idle cycles with random op, select,
  lane and data;
- reads whose data, the charge field included, is random;
- reads before and after pass two, which leaves the accumulators as they were;
- a load of lane 0 alone, which clears lane 0 only, with a particle right
  behind it;
- a reset in the middle of pass two with a read in flight: the ports read zero
  from the second edge after the tile's reset register is set, and no word in
  flight gives a result.

The cycles before the first reset, and the two cycles after a reset starts,
which the interface leaves open, are not checked. The run is 140 cycles long.
Sign-off counts it for the tile's mutants and coverage, though not at a
release, as an extra bench named in the tile's configuration::

    [[extra_bench]]
    top = "kse_tile_tb"
    files = ["tb/kse_tile_tb.sv"]

The clock runs at the period given in ``+period_ns`` (0.833 ns by default),
with one rising edge per period. The period is rounded to whole picoseconds
before it is split into the high and low phases and the quarter, so that the
1 ps precision cannot stretch a cycle (416 ps high and 417 ps low at
0.833 ns). An assertion measures the time between rising edges and fails the
run when it is half a picosecond or more away from ``period_ns``, and the bench
prints the first gap that it measures. The loop used to wait half a period
before each rising edge and a whole period after it, which put the edges 1.5
periods apart. The checks count cycles, so the bench passed all the same.

The fixed bench passed at 0.833 ns and at 0.714 ns with the RTL of commit
7779631, with 135 cycles checked, 34 results and no errors, in these runs:

- the simulator, with the command line of the ``simulate`` macro in
  ``tools/sim.mk``, on the five tile RTL files and the kit's cell models as
  ``sim/sim.mk`` copies them, with ``+period_ns=0.833`` and ``+period_ns=0.714``
- Verilator, built with ``verilator --binary --timing -Wno-fatal --timescale
  1ns/1ps --top-module kse_tile_tb`` from the same RTL files and a latch model
  of the clock gate cell, and run from the project's root with the same two
  plusargs
- sign-off's own build, in ``signoff run signoff/kse_tile.toml --only coverage
  -j 4`` at 0.833 ns, and its command line repeated with ``+period_ns=0.714``

Every run printed ``rising edges 0.833 ns apart`` or ``rising edges 0.714 ns
apart``. A copy of the bench with the old loop passed both periods in both
simulators without the assertion, and failed them with it (``rising edges
1.2490 ns apart at cycle 1, period_ns is 0.8330``).

Mutants and coverage
--------------------

Each level was run as sign-off runs it, the tile once with its configuration
as committed and once from a copy of it with the extra bench above::

    signoff run signoff/kse_top.toml --only mutants,coverage -j 4 --out build/signoff_mut_top
    signoff run signoff/kse_tile.toml --only mutants,coverage -j 4 --out build/signoff_mut_tile
    signoff run build/sim/kse_tile_extra.toml --only mutants,coverage -j 4 --out build/sim/signoff_mut_tile_extra

======================  =================  =================  ==============  ================
Level                   Lines              Branches           Mutants, all    Mutants, control
======================  =================  =================  ==============  ================
kse_top                 99.8 % (825/827)   99.7 % (391/392)   93.3 % (28/30)  95 % (19/20)
kse_tile                100 % (280/280)    100 % (148/148)    100 % (30/30)   75 % (15/20)
kse_tile, tile bench    100 % (280/280)    100 % (148/148)    100 % (30/30)   90 % (18/20)
======================  =================  =================  ==============  ================

The bars are 90 % for lines and branches, 85 % for all mutants and 70 % for
control mutants. Every survivor was worked through:

======  =====  =====================================================  ========================================
Level   No.    Mutant                                                 Outcome
======  =====  =====================================================  ========================================
top     94     ``u_axi_slave.wr_strb_ok_q`` loaded on every            caught now: a write arrives one
               ``axi_clk`` edge, not only on a write transfer          ``axi_clk`` cycle behind a window read,
                                                                       waits for the window engine, and its
                                                                       strobe is judged after the master has
                                                                       moved on (test=axi)
top     18     reset value of a tile's ``in_lane_q`` set to 1          not visible at any port: every use of
                                                                       ``in_lane_q`` is gated by ``in_valid_q``,
                                                                       which the same reset clears (the tile's
                                                                       own draw proved the same change
                                                                       equivalent)
top     20     ``u_regs.wr_ack_q`` set, not cleared, by a reset        not visible at the ports: the
                                                                       acknowledge falls at the first edge
                                                                       after the reset, before the front end
                                                                       can pass on a new write, and the AXI
                                                                       port is still released within the
                                                                       specification's 12 edges
top     99     a tile's ``read_q`` pipeline without reset              a read in flight across a reset still
                                                                       reaches the tile's result ports, but
                                                                       the spine's read flags are reset with
                                                                       it, so nothing reaches a port of
                                                                       ``kse_top``; the tile bench catches
                                                                       the same fault at the tile's ports
tile    94     the tile's ``reset_q`` stuck at 0                       caught by the tile bench (reset in
                                                                       pass two)
tile    107    every valid word counted as a pass-one word             caught by the tile bench (random charge
                                                                       field in reads, reads after pass two)
tile    113    lane 0 cleared by loads of lane 1                       caught by the tile bench (load of lane
                                                                       0 alone)
tile    111    ``result_hold_q`` always set                            not visible: the output registers then
                                                                       load the zero sum in every idle cycle
                                                                       instead of holding zero
tile    112    ``in_lane_q`` inverted                                  not visible: loads and reads both go
                                                                       to the other lane, and the two lanes
                                                                       are alike
======  =====  =====================================================  ========================================

At the top, two of the other mutants were proved equivalent and one was set
aside by sign-off's rule for RAM pins. The only branch left uncovered is the
default arm of the sequencer's state case (state codes 9 to 15, which no input
reaches), so no exclusion is used. An AXI reset that meets the window engine
between the read and the write-back (``orphan_q`` in the register unit) was
uncovered until the coefficient-write sweep of test=reset_axi.

Four-state run of the netlists
------------------------------

The four-state simulator runs ``+test=fourstate`` on the netlists of both
levels from an all-unknown start, with the kit's cell models and the project's
SRAM models::

    make fourstate          # build/kse_top/1_synth.v with build/kse_tile/1_synth.v
    make fourstate-final    # build/kse_top/6_final.v with build/kse_tile/6_final.v
    make fourstate-fault    # a copy in which u_axi_slave.bvalid_q never resets; must fail

The kit has models of its RVT cells only, so ``sim/sim.mk`` copies them under
the LVT and SLVT names into ``build/sim/cells/``. The simulator's own command
line is in ``tools/sim.mk``. ``sim/netlist_fault.py`` writes the faulty copy:
the register's flop takes its own output back through an inverter, so it keeps
its start value.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Netlists
     - Result
   * - ``1_synth.v`` of both levels (``make fourstate``)
     - PASS: control outputs known from edge 10, 6 after the pin rose; the
       run ends after 573 edges with the short sum and both counters bit
       for bit (development build of commit ae5e3b6)
   * - ``6_final.v`` of both levels (``make fourstate-final``)
     - PASS, at the same edges (the same build)
   * - the RTL in the four-state simulator
     - PASS, at the same edges as ``1_synth.v``
   * - the top's ``1_synth.v`` with ``u_axi_slave.bvalid_q`` never reset
       (``make fourstate-fault``)
     - FAIL, as it must: ``s_axi_bvalid`` unknown when the check starts at
       edge 16 and after it

Every simulation here is without delays, and each gives the layout's cycles
in any simulator, whatever order it takes the events of one edge in. Every
core register that the AXI front end reads loads only on core edges at which
``axi_clk`` does not rise (specification, "Clocks"), so a register on
``axi_clk`` samples a value that settled at least one core edge before. On an
``axi_clk`` edge the register unit takes the front end's requests from before
that edge, as silicon that meets hold does.

In ``+test=fourstate`` the core reset pin is low before edge 1 and rises after
edge 4. The core root is cleared at edge 7 and the divider at edge 8, so the
first ``axi_clk`` edge after the reset is edge 9. ``rst_front_q`` is held one
edge past the core root and then waits for an edge at which ``axi_clk`` does
not rise. It falls at edge 10, so ``axi_clk`` edge 9 still finds it set and
resets the front end. The register unit's own reset falls at edge 12, the
AXI ready outputs can rise at edge 13, and the unit takes requests from edge
14.

Before a core reset ends, the divider, ``axi_phase`` and the AXI outputs are
unknown in this simulator when the reset is held from power-up, because the
divider is cleared only after the reset. The ten sign-off runs judge the
outputs from eight edges after the first reset falls, so they fail in the
four-state simulator on their power-up reset, and only ``+test=fourstate`` is
run there.

Scan shift
----------

``sim/scan_chains.py`` traces every chain of a netlist from ``scan_in[c]``
through buffers, inverters and scan flops, at the top into the tile's own
netlist and out again, to ``scan_out[c]``. It fails on a chain that forks,
stops or ends elsewhere, on a scan flop on no chain or on two, and on a chain
that ends on a synchronizer's first stage, and it writes each chain's length
and whether it inverts. The kit's scan flop has only QN, so a chain inverts
when it holds an odd number of flops. ``tb/kse_scan_check.sv`` then holds
``test_mode`` and ``scan_en`` high and shifts random bits through every chain
at once at 10 ns, from an all-unknown start, for the longest chain plus 256
cycles. Each chain's output must become known after exactly its traced length
and then repeat its input that many cycles later, with the traced polarity::

    make scan-shift         # both levels, the final netlist of a level where it exists, else the placed one
    make scan-shift-fault   # the tile with the 100th flop of chain 0 left out; must fail

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 26 22

   * - Netlists
     - Chains
     - Flops
     - Lengths
     - Result
   * - kse_tile ``3_place.v``
     - 2
     - 1,817
     - 909 inverting, 908
     - PASS, 1,173 cycles
   * - kse_tile ``6_final.v``
     - 2
     - 1,817
     - 909 inverting, 908
     - PASS, 1,173 cycles
   * - kse_top ``3_place.v`` with kse_tile ``3_place.v``
     - 32
     - 37,096
     - 1,159 inverting or 1,160
     - PASS, 1,424 cycles
   * - kse_top ``6_final.v`` with kse_tile ``6_final.v``
     - 32
     - 37,096
     - 24 of 1,159 inverting, 8 of 1,160
     - PASS, 1,424 cycles
   * - kse_tile ``3_place.v``, and ``6_final.v``, with flop 100 of chain 0
       left out (``make scan-shift-fault``)
     - 2
     - 1,817
     - chain 0 seen as 908, not inverting
     - FAIL, as it must

The top's 37,096 flops are its own 8,024 and 16 times the tile's 1,817. Each
row is the netlist as the flow had built it at the time of the run. The
current ``6_final.v`` of the top holds 8,025 flops of its own (37,097 in all),
and both levels pass the shift again on it.

Scan capture
------------

The capture run loads every chain in shift mode, gives one clock with
``scan_en`` low and ``test_mode`` high, and shifts the captured state out while
the next pattern shifts in. With ``test_mode`` high the clock mux feeds the AXI
domain from ``clk``, so every flop takes its functional next state on that one
edge, through the clock gates as their enables decide.

The expected capture never comes from the simulation. ``sim/scan_capture.py``
reads the netlist, traces the chains with the shift script's code, and
evaluates the netlist itself with the Boolean functions of the kit's Liberty
cells, in three values and for all patterns at once. From the loaded state of
every flop and the held inputs it forms each flop's D, the clock gate enables
(their latches are open while ``clk`` is low before the edge) and so the state
after the edge. A flop clocked through anything but buffers, clock gates and
the clock mux stops the script. The memories' read data is unknown, so the
flops that depend on it are masked.

The patterns are, on the loaded register values along each chain, all zeros,
all ones, 0101, 1010 and four random ones drawn from ``CAPTURE_SEED`` (1). The primary inputs
other than the clock and the test pins hold one seeded random value per
pattern through its load and capture. ``tb/kse_capture_check.sv`` shifts at
10 ns, compares each chain's output bit by bit and names the flop of every
mismatch, with its chain and position, and prints a line per chain::

    make scan-capture         # both levels, the final netlists
    make scan-capture-fault   # four faulty copies against the intact tables; each must fail

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 12 12 20

   * - Netlists (``make scan-capture``)
     - Chains
     - Bits compared
     - Masked
     - Cycles
     - Result
   * - kse_tile ``6_final.v``
     - 2
     - 14,536
     - 0
     - 8,189
     - PASS, every chain
   * - kse_top ``6_final.v`` with kse_tile ``6_final.v``
     - 32
     - 296,692
     - 84
     - 10,448
     - PASS, every chain

At the top 30,019 of the 37,097 flops change their value in at least one
pattern. The 84 masked bits are in chains 0 and 1 (52 in the 0101 pattern, 32
in the fourth random one), which pass the west cap with both memories. The
runs take 21 s together, most of it the evaluation of the top's 320,767 cells.

``make scan-capture-fault`` writes each faulty copy with ``sim/netlist_fault.py``
and runs it against the tables of the intact netlist:

============================================================  ==================================================
Faulty copy                                                   Result
============================================================  ==================================================
tile, D of ``g_lane[0].u_lane.im_acc_q[20]`` tied to 0        FAIL: that flop, in 4 of the 8 patterns
tile, pin A1 of the cell in front of the D of                 FAIL: ``re_acc_q[30]`` of lane 1, in pattern 1
``g_lane[1].u_lane.re_acc_q[30]`` tied to 1
tile, the 300th flop of chain 1 left out                      FAIL: 830 wrong bits in chain 0, 2,666 in chain 1
top, pin A of the cell in front of the D of                   FAIL: that flop (chain 11, flop 228), in 6 patterns
``u_spine_2.sum_x_q[20]`` tied to 0
============================================================  ==================================================

A broken chain also shows in the other chain, because the wrongly loaded state
changes the next state of flops there.

Full-scan figure
----------------

``sim/scan_count.py`` counts every cell of a netlist that holds state (scan
flops, other flops, latches, clock gates and memories), traces the chains and
names each register that is on none, with its reason. It exits with 1 on a
netlist that it cannot read, on a chain that does not trace and on a register
off the chains, since the specification puts every register on a chain::

    make scan-count

======================================  ==============  ==========  ==============
Level (``6_final.v``)                   On chains       Registers   Off chains
======================================  ==============  ==========  ==============
kse_tile                                1,817 (100 %)   1,817       none
kse_top, own registers                  8,025 (100 %)   8,025       none
kse_top with its 16 tiles               37,097 (100 %)  37,097      none
======================================  ==============  ==========  ==============

The scan step swaps every flop for its scan twin and excludes none, and the
synthesized netlists hold the same 1,817 and 8,025 flops. The registers that
the step might be expected to leave out are on chains:

- The first stages of both reset synchronizers are on chains but end none.
  ``u_sync_core.stage1_q`` is flop 177 of chain 6 and ``u_sync_axi.stage1_q``
  flop 150 of chain 6. The second stages do not follow them in the chain
  (flop 48 of chain 6 and flop 202 of chain 5): the top's scan script moves
  a second stage behind its first only where the first stage's D net is an
  input port, and in the placed netlist an input buffer stands between them.
- The divider ``u_clock_div.div_q`` is flop 5 of chain 3, with
  ``rst_seen_q`` and ``phase_q``. It is clocked by ``clk``, and in shift and
  capture the clock mux takes the AXI domain off it.

Not counted as registers are the clock gates (24 in a tile, 40 in the top, 424
in all), whose latches follow their enables and which ``scan_en`` opens in
shift, and the two memories, which no chain passes.

Sign-off run times
------------------

Wall times of the sign-off runs on three cores of a busy machine (taskset), at
the ``-j`` given:

============================================================  ====  ==========
Run                                                           -j    Wall
============================================================  ====  ==========
kse_top ``--only lock,design,bench``                          3     84 s
kse_tile ``--only lock,design,bench``                         3     90 s
kse_top ``--only mutants,coverage``                           4     907 s
kse_tile ``--only mutants,coverage``                          4     414 s
kse_tile ``--only mutants,coverage``, with the tile bench     4     423 s
============================================================  ====  ==========

The four runs that CI makes took 1,495 s (25 min) one after the other on three
cores, 907 s of it the top's mutants and coverage. That run took 583 s on six
cores (``-j 6``, an earlier bench), so the four fit CI's 20 minutes only with
more cores than three, or with the two levels run side by side.

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs the plusargs lines of
``designs/kse_top.json`` (twelve, the most that it takes) and of
``designs/kse_tile.json`` (the first ten)::

    signoff run signoff/kse_top.toml --only lock,design,bench -j 4
    signoff run signoff/kse_tile.toml --only lock,design,bench -j 4

A single run of a sign-off build is repeated from the ``.cmd`` file beside its
log, for example ``build/signoff/kse_top/bench/run.test=workload.log.cmd``.

The netlist simulations are make targets of ``sim/sim.mk``. They read the
netlists that the flow has left in ``build/`` and never start the flow:

=========================  ==========================================================
Target                     Run
=========================  ==========================================================
``fourstate``              four-state run of both ``1_synth.v`` netlists
``fourstate-final``        the same on both ``6_final.v`` netlists
``fourstate-fault``        the same on a top in which one register never resets; passes
                           when the run fails
``scan-shift``             chain trace and shift of both levels
``scan-shift-fault``       shift of a tile with one flop left out of a chain; passes
                           when the shift fails
``scan-capture``           capture of both levels against the evaluated netlist
``scan-capture-fault``     capture of four faulty copies; passes when each fails
``scan-count``             full-scan figure of both final netlists
``release-check``          the two release runs on the RTL in the simulator
``release-fault``          the two release runs on two faulty RTL copies; passes when
                           each run fails on the release check
=========================  ==========================================================

``FOURSTATE_TOP``, ``FOURSTATE_TILE``, ``SCAN_TOP``, ``SCAN_TILE``,
``CAPTURE_TOP`` and ``CAPTURE_TILE`` name other netlists, and ``CAPTURE_SEED``
other random patterns.

Run counters
------------

The run-counters ECO patches the bench with the RTL (``eco/run_counters/``), so
the frozen bench stays as it was. The patched bench checks RUN_CYCLES and
FORCE_STALLS to the edge in all twelve runs, from the edges that it sees at
the ports: the transfer edge W of each START that gets OKAY, the last force
transfer P of each run, every stall edge, and the transfer edge A of each
counter read. Counter reads are issued alone, so the register unit takes them
at A + 1, and both counters are read at the end of every sum. The cases of
review rows E1 to E10 sit inside the existing runs, since the bench already
has the twelve runs that sign-off allows:

==========================  =========================================================
Run                         Counter cases
==========================  =========================================================
test=backpressure           a read right after START; reads at random moments and
                            while the last records are held; a short sum with
                            ``force_ready`` low from START until every record waits,
                            with a FORCE_STALLS read on the START's own edge (reads
                            0 although the last run left over a thousand stalls);
                            its last record released at a chosen P and the next
                            START taken at P + 7 (seed 1, accepted) or P + 6 (seed 2,
                            SLVERR, neither counter changes)
test=batches                reads at random moments; a RUN_CYCLES read on START's
                            edge (0); a START while BUSY (SLVERR); pair_b again
                            with its START taken at P + 7 and N and K written during
                            the run before
test=n4096                  reads during the run; RUN_CYCLES reaches bit 16
test=axi                    0x14 and 0x18 read 0 with OKAY before any run; writes to
                            both get SLVERR, with and without a bad strobe, before,
                            during and after a run and with a read waiting beside
                            them; the DECERR loop moved to 0x1C and 0x20
test=reset_core             a read after each core reset during a run (0); a core
                            reset of the minimum length in pass two with a stall at
                            every edge, then 0 until the next START
test=reset_axi              reads right after an AXI reset during a run and 20 to
                            200 cycles later, the counts going on
==========================  =========================================================

Saturation takes 2^32 − 1 cycles, which no run reaches. A second bench
(``tb/kse_counters_tb.sv``, in the patch) presets both counters by a
hierarchical assignment during a run with a record held at the port: near
0x7FFFFFF0 for the carry into bit 31, at a seeded random value, and near
0xFFFFFFFF, where both must stop at all ones and hold while busy, after the
run and while idle; the next START and a core reset must clear them. It
reaches inside the design, which sign-off's mutant and netlist runs cannot
follow, so it is not a sign-off bench: ``make sim-counters`` runs it on the
patched RTL with seeds 1 and 2, in CI and in ``make signoff``.

Mutants of the patch were first tried by hand in the simulator. The main bench
caught a decode limit of 4 or 7, the two read entries swapped, no clear by
START and a lost reset of each counter, counting on the sequencer's BUSY
alone, the stall inverted or stuck at 0 in ``kse_force_out`` and in a spine
stage, a stall path one stage short, a lost reset of the spine's stall
registers (only once the reset case was cut to the minimum length with a stall
at every edge), and bits 16 and 10 stuck at 0. The saturation bench caught the
saturation term removed from either counter and bits 31, 20 and 11 stuck at 0.
A lost reset of ``u_force_out.stall_q`` survives because it is equivalent.
Its input is already 0 at every edge at which its reset acts, since the port
register is cleared by the unit's region register one edge earlier, so no
stray bit arises at any reset length (design review, the paragraph below row
E10).

The bench models the register unit's occupancy (interface, "Run counters")
from the transfers that it sees, and predicts every take edge from it. The
``axi`` run adds a counter read behind a refused COEF write during a run
(taken at A + 2 on the same edge, A + 1 one ``axi_clk`` edge later), a read
beside a write response held on B (A + 1), START one ``axi_clk`` edge behind a
window read (S = W + 3, even seeds on the SF window, odd on COEF), and a
COEF write with a counter read 0 to 3 ``axi_clk`` edges behind it while idle.
While idle the counters stand still, so the last case checks only the bench's
own model; a one-edge error in the window-write hold cannot show anywhere,
since a window write is only taken while the counters stand still. A one-edge
error in the window-read hold fails the run.

Not covered by the counter checks: a START cut by an AXI reset after the
unit has taken it; a core reset between W and S. Bits 17 to 31 of RUN_CYCLES and 11 to 31 of FORCE_STALLS reach 1 only in
the saturation bench; stuck-at-1 on any bit is caught by the main bench.

Assumptions
-----------

Where the documents leave a choice, the bench takes the following reading.

- Edges are counted from the pin change. "Low from at most 6 edges after a
  reset pin falls until at least 4 edges after it rises" is read as: no
  transfer completes on edges 7 after the fall through 4 after the rise.
- ``axi_phase`` is judged from eight edges after the first core reset falls.
  Before that the divider may still be unknown.
- A write that an AXI reset alone cuts may or may not take effect; the location
  must then read either its old or its new value. A coefficient word whose write
  a core reset cuts is undefined and is written again before it is used.
- A read of a misaligned address gets SLVERR and its data is not checked.
  Addresses that are both misaligned and outside the map, and writes with
  reserved bits set above a valid N or K field, are not tried, because the
  documents do not say which rule wins.
- Particles and records transferred in the six edges after a core reset falls
  belong to the run that the reset cuts and are not checked.
- The specification's "Minimum lengths" keeps the port registers low until at
  least 4 edges after the pin rises, while its reset distribution holds the
  port registers clear until the units' own reset has ended, on the fifth. The
  release runs take the fifth, the other runs the fourth.
- A request is presented at the first ``axi_clk`` edge after the pin rises,
  which is the earliest point at which a master that follows ``axi_phase`` can
  drive it.

Not covered
-----------

- The upper release bound of the particle and force ports (released at most
  8 edges after the pin rises) cannot be seen at the ports, because after a
  core reset neither is offered a transfer before the next sum starts. The
  lower bound is checked by the release runs, and the AXI port's upper bound
  by every reset run.
- Scan is left to the netlist simulations: the bench holds ``test_mode`` and
  ``scan_en`` low and does not look at ``scan_out``. The capture run covers
  one capture edge per pattern with the AXI domain on ``clk``. It does not
  cover the memories, whose read data it masks, nor capture with the divided
  clock, which ``test_mode`` never selects in test.
- The release runs see both ports from the pins only. A unit's own release
  edge is taken from the specification's count, not observed.
- Metastability of the reset synchronizers is not modelled, so a synchronizer
  that takes three edges is not exercised.
- Every simulation here is without delays. They give the layout's cycles
  (see "Four-state run of the netlists"), but hold between ``core_clk`` and
  ``axi_clk`` is left to sign-off's timing checks.
- Latency is only measured with ``force_ready`` high for a whole run. With
  backpressure the bench checks order and content, not timing.
- Mutants that change only the reset value of a register that is written
  before it is read, or a memory enable that is active more often than needed,
  are not visible at the ports and survive.

1.4 GHz grade
-------------

The grade is checked by the same benches as the 1.2 GHz part, so any change
of its behaviour at a port that they see fails it. Both grade levels run the
top bench with the run-counters patch applied (the ECO's sources), with the
macro ``KSE_GRADE_1400`` defined and the clock at 714 ps. At
``kse_tile_1400`` the bench tests the tile in place, as at ``kse_tile``, and
the tile's own bench is its extra bench. Since a release run of sign-off
leaves extra benches out, ``make checks-1400`` also runs the tile bench at
714 ps on the grade tile's RTL and on its final netlist, and fails unless the
bench reports its rising edges 0.714 ns apart.

On the development build of commit 28b7895 both grade levels passed
sign-off's bench, coverage, mutant and gate-level checks (record "1.4 GHz
grade: tile and top trials"), and so they did in release 1.4's run of commit
17cf625, where the tile bench passed on the grade tile's RTL and final
netlist with its rising edges 0.714 ns apart (record "Release 1.4"). The bench read a pass-two latency of 20 edges
and 32.000 terms a cycle at 714 ps, the same as at 833 ps. The grade's one
RTL change, the force FIFO's entry gates, writes the free entry at the write
pointer for a bypassed record. No bench run can tell the two FIFOs apart at
the ports, and the review's simulation of the unit alone with and without
the macro found their port and credit traces equal at every edge (design
review, row G7).

Counter clear
-------------

The counter clear's patch changes the run-counters bench and adds a bench of
its own (``eco/counter_clear/counter_clear.patch``). The top bench now
expects OKAY and a clear for full-strobe writes to RUN_CYCLES and
FORCE_STALLS in ``+test=axi``, and its new ``+test=counter_clear`` checks
every case of the interface's "Counter clear" at the ports: clears in a run,
while idle, right behind START, at the last increments of a run, behind a
window read and a window write, with partial strobes and at every unaligned
offset, and cut by each reset alone and both together at minimum length, with
STATUS read after every clear. Sign-off takes twelve bench runs at most, so
the level's design description runs ``counter_clear +seed=7`` in place of
the second ``reset_min`` seed of the grade's list. The new test starts from
a random state and applies both resets at minimum length too, and
``reset_min +seed=6`` stays.

``make sim-clear`` runs the patch's own bench on the patched RTL from a
random start of the top's registers, at 714 ps, with two seeds. It presets
and traces the counters inside the design, so it checks each clear to the
edge (C, and the edges on either side), at and into saturation, and the
register unit's response, and it runs on RTL alone. The patched netlist is
held to that RTL by sign-off's equivalence check against the reference
synthesis, and by its gate-level runs of the top bench.

Planted faults, each seen to fail a new check and to pass the old bench: the
clear one edge late, the increment winning over the clear, strobes ignored,
one write clearing both counters, a saturated counter that cannot be cleared,
a clear that hides DONE, and a clear taken while a window read keeps the
unit busy. ``make ci`` runs both patches in order, the grade top's lock,
design and bench checks with the ``counter_clear`` run, and the edge bench.

Reset edges at the AXI port
---------------------------

``tb/kse_reset_edge_tb.sv`` meets each reset alone with AXI traffic on every
edge around it. Each of its 36 cases gives an AXI reset alone or a core reset
alone at the minimum length of 4 cycles, and presents a write to
NUM_WAVEVECTORS and a read so that they would transfer at r + d, for d from
−2 to +6, with r on an ``axi_clk`` edge or off one. The master keeps its
valids through the reset until each request transfers. After the release the
bench reads NUM_WAVEVECTORS and checks three things.

- Outcome: under an AXI reset alone, every write that transferred at r + 3
  or earlier reads back its new value. Under a core reset a write before the
  port closed reads back the reset value, and one after the release its own.
- Closed: no transfer is accepted after the closing edge that the bench
  predicts from the specification (m + 1) and before the release (n + 5), nor
  on an edge with the front end's ``rst_q`` set.
- Loads: over the whole run, from the start reset's root on, no core register
  that the front end reads (the AXI side's two roots and the front end's
  core-side copies) changes across an ``axi_clk`` edge. The values are
  compared on the falling ``clk`` edges around it, so the check does not
  depend on the simulator's order of events.

``make sim-reset-edge`` runs it on both patched copies, the 1.2 GHz top and
the grade's at 714 ps, with two seeds each from a random start of the top's
registers. All 36 cases pass in every run, and the AXI port's first transfer
after a reset is at n + 5 (r + 11 or r + 12 after an AXI reset, r + 14 after a
core reset). The bench also runs in Verilator with the same case lines.

On the RTL of commit 42a8b96 with the run-counters patch, the bench fails 22
of its 36 cases in each seed (the loads check is left out there, since the
registers it reads do not exist, and the run then ends BENCH FAIL). Under an
AXI reset with d = +2, the write transferred at r + 2 and NUM_WAVEVECTORS read
back its old value. The loads check failed on an intermediate version of the
repair whose AXI root also loaded on every edge of a core reset. Sign-off's
mutant 100 of the 1.2 GHz top, ``front_load`` held at 1 in the front end's
core-side copies, survives the top bench, and this bench fails on it (233
errors of the loads check, seed 1). The bench drives only two-edge
synchronizers, and runs on RTL alone.

Response edges at the AXI port
------------------------------

``tb/kse_response_edge_tb.sv`` times every response of the AXI port to the
edge, with BREADY and RREADY held high. It records each transfer on the port
and each edge at which the register unit takes a request, and checks each
access against the interface notes ("Run counters" and "Counter clear"):

- the take at W + 1 or A + 1, B or R valid at W + 2 or A + 2 for register
  accesses and for refused ones (SLVERR and DECERR of several kinds), at
  W + 6 for a window write and at A + 6 for a window read, and the response
  taken two edges after it is valid
- a clear of RUN_CYCLES or FORCE_STALLS presented as soon as START has
  transferred: START's B taken at W + 4, AWREADY at W + 6, the clear
  transferred at W + 8 and taken at S + 8, with SLVERR on the 1.2 GHz top and
  OKAY on the grade's
- a write presented as soon as a coefficient write taken at T has
  transferred, taken at T + 12
- a write transferred one ``axi_clk`` edge behind a window read of either
  window (W = A + 2), to an address outside the map, to NUM_WAVEVECTORS or to
  an unaligned coefficient address: the read taken at A + 1 and its R valid
  at A + 6 with OKAY, the write taken at W + 3, when the unit is free again,
  and its own response valid at W + 4
- the same three writes transferred two ``axi_clk`` edges behind a
  coefficient read (W = A + 4), taken at W + 1 and valid at W + 2, and
  NUM_WAVEVECTORS read back with its new value after each OKAY write
- a CONFIG read transferred one ``axi_clk`` edge behind a coefficient write
  (A = W + 2), taken at A + 4, when the write taken at W + 1 frees the unit,
  with R valid at A + 6
- the response code of every access and the read data of every read but the
  structure-factor window's, which is undefined before a run

Each of its 104 cases runs in both phases of ``axi_clk`` but the two START
cases, which are presented right after an ``axi_clk`` edge. ``make
sim-response-edge`` runs it on both patched copies, the grade's at 714 ps,
with two seeds each from a random start of the top's registers; it is part of
``make ci`` and of the own checks. All 104 cases pass in every run.

Sign-off's mutant 106 of the 1.2 GHz top, in which the register unit loads
the read response from the current decision on every edge instead of only
on a read's take, survives the top bench. This bench fails 10 of its 104
cases on it in every run, both tops and both seeds: every window read with a
refused write behind it returns the write's code on R (SLVERR or DECERR
instead of OKAY). The reads with NUM_WAVEVECTORS behind them pass, since that
write gets OKAY like the read, and so does the CONFIG read behind a
coefficient write, which the unit takes after the write.

On the RTL of commit 4be4bf5, whose response copies loaded the unit's
registers a ``clk`` edge late, 84 of the then 88 cases fail in every run
(196 errors), with every register and refused response two edges late
(W + 4), window writes at W + 8, the clear behind START at S + 10 and the
write behind a coefficient write at T + 14. Only the window reads pass. The bench also
failed every run (72 cases) with the register responses expected at W + 3.
It runs on RTL alone.
