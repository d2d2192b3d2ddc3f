Verification
============

The block is verified at the ports of ``kse_top`` by one self-checking
testbench, ``tb/kse_tb.sv``, against a reference model in Python. Both were
written from the specification and the interface alone. The bench never looks
inside the design: it drives and samples the ports, reads CONFIG, STATUS and
both memory windows over AXI, and compares every force record and every
structure-factor word it reads with vectors that the model wrote beforehand.
The tile is tested where it stands, so the same runs serve the sign-off of
``kse_tile`` through the instance ``dut.u_tile_0``.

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

A watchdog ends each run after a fixed number of edges with BENCH FAIL. The
last line of a passing run is BENCH PASS.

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
test=reset_axi +seed=5   AXI reset during a run while STATUS is read, the run   R2          8,793    0.3
                         going on unharmed; AXI reset at every edge of a
                         register write, a read and a coefficient write, the
                         location then reading its old or new value, with a
                         write in the first ``axi_clk`` cycle after the reset;
                         a short sum after each
test=reset_min           random inputs with no reset, then both resets at       R1, R2, R6  17,198   0.6
+seed=6 (and +seed=7)    4 cycles; core alone, AXI alone and both together at
                         4 cycles at every edge of an AXI transfer; both
                         together cutting a run; a short sum after each
=======================  =====================================================  ==========  =======  =====

The ten runs take about 9 s together, of which the sign-off build adds about
30 s for the Verilator compile. R1 is also covered by the ``axi_phase``
assertion in every run, and R6 by the reset-window assertion. R8 and R9 are
layout findings and have no bench run.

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

Running the bench
-----------------

Sign-off builds the bench with Verilator and runs the ten plusargs lines of
``designs/kse_top.json``::

    signoff run signoff/kse_top.toml --only lock,design,bench -j 4
    signoff run signoff/kse_tile.toml --only lock,design,bench -j 4

A single run of a sign-off build is repeated from the ``.cmd`` file beside its
log, for example ``build/signoff/kse_top/bench/run.test=workload.log.cmd``. The
bench runs in the four-state simulator too, from the same file list with the
kit's cell models and the two SRAM models, and passes there from all-unknown
and from random start states of the design.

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
- A request is presented at the first ``axi_clk`` edge after the pin rises,
  which is the earliest point at which a master that follows ``axi_phase`` can
  drive it.

Not covered
-----------

- The release bound ("the ports are released at most 8 clk cycles after the
  pin rises") is not measured. The bench only requires that a request presented
  after a reset is served.
- Scan and the shift mode are left to the shift simulation: the bench holds
  ``test_mode`` and ``scan_en`` low and does not look at ``scan_out``.
- Metastability of the reset synchronizers is not modelled, so a synchronizer
  that takes three edges is not exercised.
- Latency is only measured with ``force_ready`` high for a whole run. With
  backpressure the bench checks order and content, not timing.
- Mutants that change only the reset value of a register that is written
  before it is read, or a memory enable that is active more often than needed,
  are not visible at the ports and survive.
