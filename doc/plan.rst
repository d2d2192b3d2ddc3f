Fushune-KSE specification
=========================

Fushune-KSE computes the reciprocal-space part of the Ewald sum for the
molecular-dynamics chip. For each wavevector k it forms the structure factor
S(k) = sum of q·exp(i k·r) over the particles in a first pass, scales it by the
wavevector's Green's-function coefficient, and in a second pass over the same
particles returns one force record per particle. The block runs on
``core_clk`` at 1.2 GHz (833 ps) on ASAP7 and is built as sixteen copies of a
hardened tile (``kse_tile``) under a top level (``kse_top``) with two SRAMs.

Each tile holds LANES lanes (LANES = 2 in this build) and each lane holds one
wavevector, so a batch is 16·LANES = 32 wavevectors. A sum of K wavevectors
(1 to 256) over N particles (1 to 4,096) takes ceil(K/32) batches. The ports
and registers are in the interface document.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``floor`` is
truncation toward minus infinity (an arithmetic right shift). Every width below
holds its value for every legal input, so no sum or accumulator wraps for
N up to 4,096. The reference model in ``model/`` implements exactly these
steps and the RTL is bit-exact against it.

Inputs
~~~~~~

========  =============  ==========================================
Name      Format         Source
========  =============  ==========================================
x, y, z   u0.24          particle word; a fraction of the box edge
q         s16            particle word
kx,ky,kz  s6 (-32..31)   coefficient entry
G         s16            coefficient entry
========  =============  ==========================================

Phase
~~~~~

The phase is a 24-bit unsigned fraction of one turn::

    θ = (kx·x + ky·y + kz·z) mod 2^24

Each product is taken modulo 2^24, so only the low 24 bits of each index
product are formed.

Sine and cosine
~~~~~~~~~~~~~~~

A quarter-wave table of 64 entries holds, for i = 0 to 63::

    T[i] = floor(A·sin(π·i/128) + 1/2),    A = 131071 = 2^17 - 1

and T[64] is taken as A. For a 24-bit phase p, let Q = p[23:22] and
u = p[21:0]. The mirrored offset is v = u when Q[0] = 0 and v = ~u (the 22-bit
complement, 2^22 - 1 - u) when Q[0] = 1. With i = v[21:16] and f = v[15:0]::

    m    = T[i] + floor((T[i+1] - T[i])·f / 2^16)      (0 .. A, unsigned)
    g(p) = m   when Q[1] = 0,   -m when Q[1] = 1        (s18)

    sin θ = g(θ),    cos θ = g((θ + 2^22) mod 2^24)

T[i+1] - T[i] is at most 3,217 and fits 12 unsigned bits. Sine and cosine are
18-bit values in -A to A. With the complement mirror, cos 0 reads A - 1.

Pass one
~~~~~~~~

Each lane adds, for every particle::

    re_acc += cos θ·q        (product s34, exact)
    im_acc += sin θ·q

The accumulators are 46 bits. Each product is below 2^32 in magnitude, so 4,096
of them stay below 2^44.

Turnaround
~~~~~~~~~~

At the east end of the spine each accumulator is rounded to 32 bits and written
to the structure-factor memory::

    R = floor((acc + 2^13) / 2^14)                      (s32, |R| < 2^30)

The sequencer then scales both words by G and truncates to 24 bits::

    re′ = floor(R_re·G / 2^22)                          (s24)
    im′ = floor(R_im·G / 2^22)

The product R·G is below 2^45 in magnitude, so re′ and im′ fit 24 bits.

Pass two
~~~~~~~~

Each lane forms, for every particle::

    d   = sin θ·re′ - cos θ·im′                         (s42, both products exact)
    t   = floor(d / 2^5)                                (s37)
    p_x = t·kx,   p_y = t·ky,   p_z = t·kz              (s43, exact)

The tile sums its lanes (s44 for two lanes), the top sums the sixteen tiles
(s48), and the force out of the charge multiply is::

    F = floor(S·q / 2^31)                               (s32, |F| ≤ 2^30)

for each of x, y and z, where S is the 48-bit sum over all 32 lanes. The force
record is {F_z, F_y, F_x, id}.

Wavevectors at K and above
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the last batch, lanes whose wavevector index is K or above are loaded with
zero indices and zero factors in place of the memory words. Their pass-two
terms are exactly zero, and their pass-one sums are read back but not written
to the structure-factor memory. No memory word at K or above is read by a run.

Batch sequence
--------------

A write of START to CONTROL while the block is idle captures N and K and
starts a run. For batch b (0 to ceil(K/32) - 1) the sequencer:

1. Waits until the previous batch's pass two has left every lane (after the
   last pass-two word has passed the tile output registers of the last column
   pair). Batch 0 does not wait.
2. Index load: reads coefficient entries 32b to 32b + 31 and sends one load
   word to each lane, with kx, ky, kz and zero factors. A load clears the lane's
   accumulators.
3. Pass one: takes N particles, one per cycle while the source is valid.
4. Readback: sends one read to each lane right behind the last pass-one
   particle. Each result passes the group adders (all other tiles give zero),
   is rounded at the east end and returns west to the structure-factor memory
   at entry 32b + slot, for entries below K.
5. Scale and load: once all read-back words are written, reads both memories
   for entries 32b to 32b + 31, scales the words by G and sends one load word to
   each lane with its indices and factors.
6. Pass two: takes the same N particles again. Particles may follow the last
   load word at once, because loads and particles pass the spine in order.

Slot s of a batch is lane s mod LANES of tile s div LANES. The run ends, BUSY
falls and DONE is set when the last force record of the last batch has
transferred at the force port, that is when every credit has come back after
the final pass two. Load words and reads never take a particle's place:
particle_ready is low while the sequencer sends them.

The turnaround (from the last transfer of one pass to the first of the next)
is about 90 cycles after pass one (32 reads, the return path, 32 scaled loads)
and about 50 after pass two (the drain wait and 32 index loads). The bench
measures it and prints it with the workload figures.

Throughput
~~~~~~~~~~

A streaming cycle is any cycle from the first to the last particle transfer of
a pass. With the source always valid and ``force_ready`` high, every streaming
cycle transfers a particle, so each pass gives 32 terms per cycle. A sum of K
wavevectors has 2·K·N terms; at K = 256 it takes 16N streaming cycles plus
the turnarounds.

Pass-two pipeline
-----------------

Latency is counted in ``clk`` edges from the edge that transfers a particle
to the edge that transfers its force record, with ``force_ready`` high and the
force FIFO empty. The limit is 23.

===========================================  ===============  ======  =========
Stage                                        Unit             Edges   After
===========================================  ===============  ======  =========
particle input register                      kse_particle_in  0       E
spine broadcast, column pair p (0 to 3)      kse_spine_stage  1 + p   E+1..E+4
tile input register                          kse_tile         1       E+5
phase (index products, sum)                  kse_phase        2       E+7
table read, interpolation, quadrant sign     kse_sincos       3       E+10
sin θ·re′ − cos θ·im′, truncation            kse_lane         2       E+12
index scaling, lane sum, tile output         kse_tile         2       E+14
group adder, compression and resolution      kse_spine_stage  2       E+16
charge multiply                              kse_force_out    2       E+18
force output register                        kse_force_out    1       E+19
transfer at the force port                                    1       E+20
===========================================  ===============  ======  =========

The particle is captured at edge E. Column pair p gets it one edge after pair
p - 1, so the tile results of pair p are in the tile output registers at
E + 11 + p. The group adder of pair p compresses its four tile results to
carry-save form at E + 12 + p and adds them to the resolved running sum of
pair p - 1 at E + 13 + p, so the sum moves east one pair per cycle in step
with the particle and no carry chain crosses a tile edge. The particle's id
and q ride along the spine in step with it. The latency is 20.

Credits and the force FIFO
--------------------------

The pipeline never stalls. kse_particle_in holds a credit counter that starts
at FIFO_DEPTH, takes one credit for each pass-two particle and gets one back
for each record that leaves at the force port. The credit goes back west
through one register in kse_force_out and one in each spine stage. For a
record that transfers at edge P (``force_valid`` and ``force_ready`` high),
its credit comes back as follows.

==============  ========================================  ==================================
Edge            Register                                  Effect
==============  ========================================  ==================================
P               ``credit_q``, kse_force_out               set by the transfer
P + 1 to P + 4  ``ret_credit_q``, column pairs 3 to 0     one pair per edge
P + 5           ``credit_q``, kse_particle_in             counts the credit
P + 5           ``ready_q``, kse_particle_in              ``particle_ready`` can rise
P + 6           input register, kse_particle_in           takes the first particle on the
                                                          credit
P + 6           ``busy_q``, kse_sequencer                 falls after a run's last record
==============  ========================================  ==================================

The input of ``ready_q`` takes the credit straight from column pair 0 as well
as from the counter, so ``particle_ready`` rises on the edge that counts the
credit and not one later. BUSY comes from ``busy_q`` in the sequencer, which
samples the full count one edge after the counter fills. After a run's last
record BUSY therefore falls at P + 6, the edge given in the interface
document, "Run counters".

A particle that transfers at edge E has its record at the force port at
E + 20 (see "Pass-two pipeline"). The loop from one transfer to the next
transfer on the same credit is therefore 20 + 6 = 26 edges, and FIFO_DEPTH
must be at least 26 for full throughput with ``force_ready`` high. We keep 32
records (31 FIFO entries and the output register), which leaves six edges for
a longer return path found in layout.

Clocks
------

=========  ===========================================  ========  ===========================
Clock      Source                                       Period    Registers
=========  ===========================================  ========  ===========================
core_clk   port ``clk``                                 833 ps    all but the AXI front end
axi_clk    divide-by-two register at the clock root,    1,667 ps  kse_axi_slave
           clock mux, clock buffer
=========  ===========================================  ========  ===========================

``axi_clk`` is synchronous with ``core_clk``, so every transfer between the
two is a timed path with no synchronizer. In shift mode the clock mux feeds the
AXI domain from ``clk``. The generated clock is defined on the output of the
buffer after the mux. The divider runs through both resets, so the AXI domain
always has a clock, and is cleared once, in the first cycle after the core
reset's root register falls. That cycle is known even for a reset held from
power-up, so the divider, ``axi_phase`` and the AXI domain's control
registers leave every core reset in a known state. The AXI read data register
has no reset, so ``s_axi_rdata`` is undefined until the first read.
``axi_phase`` is registered on ``core_clk`` and is high in each core cycle that
ends with a rising ``axi_clk`` edge.

Between the domains in functional mode, every core register that the AXI
front end reads loads only on core edges at which ``axi_clk`` does not rise: the two reset roots of
the AXI side (see "Resets") and the front end's own core-side copies of the
register unit's acknowledges, responses and read data. Each copy loads the
value that the unit's register takes on the same edge, so a response given on
an edge at which ``axi_clk`` does not rise is seen by the AXI side on the next
``axi_clk`` edge. A value that an ``axi_clk`` register samples has therefore
settled at least one core edge before, so a zero-delay simulation gives the same cycles as the layout, in any
simulator. In the other direction the core registers sample the front end's
requests on every edge, and on an ``axi_clk`` edge they take the values from
before it, as a zero-delay simulation does too. An enable register beside the
divider, ``load_q``, marks those edges. In shift mode every ``clk`` edge is
an ``axi_clk`` edge and the chains shift through both domains alike.

Targets: insertion delay from ``clk`` to any register at most 595 ps, or
714 ps through the divider; skew within a domain at most 100 ps;
uncertainty 25 ps for setup and 8 ps for hold. The root is on the south edge
in the channel between tile columns 3 and 4, 7.1 µm east of the die centre, with a trunk along the spine of at most 250 ps and tile
trees of at most 200 ps.

Port budgets. Each synchronous port gives the logic outside a fixed share of
the period, and the block keeps the rest:

================================  =========  ===============  =============
Ports                             Clock      Outside (max)    Outside (min)
================================  =========  ===============  =============
``particle_*``                    core_clk   333 of 833 ps    0 ps
``force_*``, ``axi_phase``        core_clk   417 of 833 ps    0 ps
``scan_in`` (functional mode)     core_clk   417 of 833 ps    0 ps
``s_axi_*``                       axi_clk    750 of 1,667 ps  0 ps
================================  =========  ===============  =============

The budgets count from the clock at the block's register nearest the
domain's mean arrival, not from the edge at ``clk``, since the particle
memory and the force pipelines are balanced to the same root. At the force
port the block thus keeps 833 − 417 − 25 = 391 ps from that arrival for a
register's clock-to-output and wire, or for the wire and logic after
``force_ready``. With a minimum delay of 0 ps outside, a port's hold is
judged against the same arrival, with the 8 ps hold uncertainty.

Resets
------

Both reset pins are asynchronous and active low. Each passes a two-flop
``kse_sync`` on ``core_clk`` and is then distributed by pipeline registers as a
synchronous reset, because the kit's scan flops have no reset pin. Every unit
sees the reset at the same depth: the synchronizer, a root register, a region
register per unit or column pair, and the unit's own input register (for a
tile, the register on its ``rst_n`` pin). The registers that drive
``particle_ready``, ``force_valid`` and the AXI ready and valid outputs are
cleared one cycle ahead of the units behind them, and held clear until the
units' own reset has ended.

The AXI side, the front end and the core-domain register unit behind it, takes
both resets from root registers of its own, ``rst_front_q`` for the core reset
and ``rst_axi_root_q`` for the AXI reset. They take the synchronizer's output
as the core root does, but only on edges at which ``axi_clk`` does not rise, so
each is set one edge after the core root or on the same edge. ``rst_front_q``
also loads on every edge while the core root is set, so that it is known from
power-up. Its input is then high, so it too changes only on edges at which
``axi_clk`` does not rise. It is held one edge past the core root's fall, and
so falls three edges after the core root: the divider's clear makes the edge
after the core root's fall one without an ``axi_clk`` edge, the next is the
first ``axi_clk`` edge after the clear, which still finds it set, and it falls
on the one after that. Counted from the edge m at which an AXI-side root is
set:

=======  ==============================================  ==================
Edge     AXI front end (``axi_clk``)                     Register unit
=======  ==============================================  ==================
m + 1    ready and valid outputs cleared; a transfer     region register
         on this edge is still held; ``rst_q`` set
m + 2    (no ``axi_clk`` edge)                           own register set;
                                                         last edge that takes
                                                         a request
m + 3    request registers and responses cleared         nothing taken
=======  ==============================================  ==================

The port therefore closes on the ``axi_clk`` edge m + 1, and a write
transferred on that edge or before is passed on while the register unit can
still take it. At the release the roots fall on an edge n at which ``axi_clk``
does not rise. ``rst_q`` falls at n + 1, and the ready outputs can rise at
n + 3, so the first transfer after a reset is at n + 5. The register unit's
own register falls at n + 2. Its channels take nothing until their request
has been seen low after its reset, so a request that the front end had raised
before the reset is dropped, and the earliest take is at n + 4.

Minimum lengths
~~~~~~~~~~~~~~~

``clk`` must run during both resets. Each reset pin must stay low for at least
4 ``clk`` cycles: the synchronizer may miss the first cycle, and the reset that
it passes on must last at least two ``clk`` cycles so that an ``axi_clk`` edge
falls inside it. The particle and force ports are released at most 8 ``clk``
edges after the pin rises (three synchronizer edges at most, the three
distribution registers and the port register). The AXI port is released at
most 12 edges after either pin rises, since its reset ends on an ``axi_clk``
edge after the divider's clear.

Counted from the pins: the synchronizer takes two or three edges, and the
root, region and unit registers one each, with one edge more on the AXI side
where its root waits for an edge at which ``axi_clk`` does not rise. With r the
first ``clk`` edge after a pin falls and a two-edge synchronizer, the AXI-side
root is set at r + 2 or r + 3, the AXI port closes on the ``axi_clk`` edge
r + 3 or r + 4, and the register unit takes requests until r + 4 or r + 5.
Each port register is low after at most the sixth edge after a reset pin
falls, where a transfer on that edge is still taken, until at least 4 edges
after it rises, and no port completes a transfer in that window. A request presented in
the first cycle after the pin rises waits until the port is released and is
then served normally.

Before the first core reset the state of the block is undefined.

The effect of each reset alone and together is in the interface document,
"Resets" and "Where requests meet".

Modes and scan
--------------

============  =========  =======  ========================================
Mode          test_mode  scan_en  Clocks
============  =========  =======  ========================================
func          0          0        core_clk 833 ps, axi_clk 1,667 ps
shift         1          1        clk at 10 ns for every register
============  =========  =======  ========================================

Every register is a scan flop on a chain and every clock gate's test enable is
``scan_en``. Each tile has two chains. The top has 32: chain c passes a
segment of top-level registers near tile c/2 and then that tile's chain
c mod 2. No chain ends on a synchronizer's first stage. Chains are stitched by
location after the first global placement.

Memories
--------

==============  ===============  =========================================  ==========================
Instance        Macro            Word                                       Used by
==============  ===============  =========================================  ==========================
u_sram_sf       fakeram_256x64   {im[31:0], re[31:0]} at wavevector index   turnaround writes, reads;
                                                                            AXI reads
u_sram_coef     fakeram7_256x34  {G[15:0], kz, ky, kx}                      AXI writes, reads;
                                                                            sequencer reads
==============  ===============  =========================================  ==========================

Both are single-port with one cycle of read latency. Their read data is
undefined in a cycle after a cycle without chip enable, so every reader
captures it exactly one cycle after its read. Both have typical-corner
Liberty only: their timing carries a 10% derate, and every figure that rests on
them is an estimate. The AXI rule (no access while BUSY) keeps AXI and the
sequencer apart. The kit's behavioural models OR each write into the old
word, so the project's simulations use their own models with a plain write and
the kit's corrupt-on-unknown rule.

Sizes
-----

The first synthesis at the slow corner set the sizes below (record
"First synthesis and sizing" in ``runs/``). The plan's 24,000 cells per tile
and 17,000 for the top were estimates. At LANES = 1 the tile synthesized to
8,582 cells and at LANES = 2 to 17,090, so LANES = 2 is the value nearer the
plan and is the tile's default. We keep the counts as they came out, with no
padding.

==============================  ==========  ==========  ===============
Level                           Synthesis   Placed      Copies
==============================  ==========  ==========  ===============
kse_tile, LANES = 2             17,090      18,024      16
kse_top, own cells              26,883      39,584      1
whole block                     300,323     327,968
==============================  ==========  ==========  ===============

Placed counts include scan flops, clock gates and repair buffers but no taps.
The top's own logic is larger than planned, mostly the 32-record force FIFO,
the charge multiply and the group adders, and its placement count includes
the buffering of the spine's long nets.

Floorplan
---------

The outline is derived from the tile's placed abstract and the cell counts
above. The RTL and the outline are frozen (run record "RTL freeze"): tile die
55.404 × 80.190 µm with a 53.244 × 78.030 µm core, top die and core
553.932 × 192.780 µm.

Tile
  The core is sized from 2,485 µm² of cells, every flop counted as its scan
  twin, at 60% utilization and the plan's aspect of 79:54. That gives a core of
  986 sites by 289 rows (53.244 × 78.030 µm) and a die of 55.404 × 80.190 µm
  with a 1.08 µm margin. Utilization after placement is 62.9%. All signal pins
  are on the north edge, which faces the spine, and ``clk`` is at its middle.
  Lane 0 fills the west half and lane 1 the east half, with a 6 µm strip
  between them for the tile's input and output registers and the lane sum.
  Each lane's phase, product and accumulator registers (600 in all) stand in
  bit-ordered columns placed by the slice script, bit 0 at the bottom, and
  stay within 2 µm of their sites after detailed placement and every ECO.

Top
  The die is 553.932 × 192.780 µm (2.87:1). Widths are snapped to 0.432 µm, a
  common multiple of the site width and the M5 pitch. The plan's 18 µm spine
  band overflowed in the first global route: up to 991 nets cross each column
  pair boundary (the 88-bit broadcast, 3 × 48 running-sum bits, the id and
  charge that ride along, the 64-bit return and the tile results into each
  group adder), against about 1,350 horizontal tracks for all of them. The
  band is therefore 32.4 µm (120 rows), and each pair's group adder is fenced
  in a 30 µm strip at the pair's middle, which took the overflow from 10,093
  gcell edges to 5.

  ==========================  ==========================================  ==========
  Figure                      Derivation                                  µm
  ==========================  ==========================================  ==========
  column pitch                tile width + 6 µm channel, rounded up       61.776
  channel                     pitch − tile width (at most 12)             6.372
  west cap                    40 µm, snapped                              40.176
  east cap                    26 µm, snapped                              25.920
  spine band                  120 rows of 0.27 µm (see above)             32.400
  die width                   40.176 + 7 × 61.776 + 55.404 + 25.920       553.932
  die height                  2 × 80.190 + 32.400                         192.780
  ==========================  ==========================================  ==========

  The south row of tiles is placed R0 and the north row MX, so both face the
  spine band between them. Both SRAMs sit flush with the west edge, MY with
  their pins facing east, one north and one south of the spine band, with a
  1.08 µm keep-out and a band at 50% density in front of their pins. The
  particle pins are on the west edge in the spine band. The force pins are on
  the east edge, which holds no tile. The east cap's rows inside the spine
  band hold the rounding and the charge multiply, next to the sums from the
  spine, so the 112 ``force_data`` pins stand on M4 north and south of the
  band, in bit order from the south: bits 0 to 55 one to each of 56 slots of
  equal height (1.432 µm) between the die's south edge and the band, bits 56
  to 111 in the same way between the band and the north edge.
  ``force_valid`` and ``force_ready`` stand on M4 1 µm either side of the
  band's middle. Each bit of the force FIFO (its 31 entries and the output
  register) can then stand beside its own pin, and the slices of the FIFO
  follow the bit
  order. The AXI pins and ``axi_phase`` are on the south edge of
  the west cap, ``clk`` and both resets on the south edge in the channel between columns 3 and 4,
  and the test pins on the north edge with each chain over its tile. The four
  spine stages are fenced in the spine band over their column pairs during
  global placement, kse_particle_in at its west end and kse_force_out in the
  east cap, where the FIFO's pointers, count, output valid and credit, with
  the logic that feeds them and the 31 entries' clock gates, have a strip
  8 µm high at the middle of the band, beside ``force_valid`` and
  ``force_ready``. Rows stop at every tile, so the channels hold no cells.

  Region utilization in release 1.1 (taps counted, fill and decaps left out)
  is 13.0% in the west cap, 12.9% in the spine band and 55.1% in the east cap
  after placement, and 14.9%, 13.1% and 56.1% in the final layout. The east
  cap holds the force FIFO, rounding and charge multiply.

Layers
  Tiles route M1 to M6 with power pins on M6. The top routes signals up to M7
  and crosses the tile rows only on M7. M8 and M9 carry power only.

Power and Vt
------------

The tile grid uses M1 and M2 rails and M5 and M6 straps. The top adds M7
straps, which land on the tiles' M6 pins, and a mesh of M8 and M9. Bumps are
16 µm pads at a 50 µm pitch for each rail, each fed over the M9 straps under
its pad footprint. The 2% static IR limit is shared: 0.5% inside a tile and
1.5% from the bumps to the tile pins and top cells. Each SRAM counts 5 mW.

LVT is the base flavour. SLVT is used only where a path needs it, at most 25%
of the cells of each tile and of the top.

1.4 GHz grade
-------------

The grade runs the same engine with the core clock at 714 ps (1.4 GHz), for
systems whose memory runs DDR5-5600 and whose node fabric runs at half that
clock. It keeps the 1.2 GHz part's outlines, pins, ports and cycle behaviour,
so that it drops in where the 1.2 GHz part stands. It is built from the same
RTL and scripts, with constraints and settings of its own, as the levels
``kse_tile_1400`` and ``kse_top_1400``. The top's RTL is the 1.2 GHz top's,
with the counter clear added by its own patch ("Counter clear" below) and the
macro ``KSE_GRADE_1400`` defined.

=================================  =====================  =====================
Target                             1.2 GHz part           1.4 GHz grade
=================================  =====================  =====================
core clock                         833 ps                 714 ps
AXI clock (core clock / 2)         1,667 ps               1,428 ps
scan shift                         10 ns                  10 ns
particle port, outside             333 ps                 286 ps
force port, ``axi_phase``          417 ps                 357 ps
AXI4-Lite, outside                 750 of 1,667 ps        643 of 1,428 ps
tile inputs / outputs, outside     375 / 333 ps           321 / 286 ps
reset pins, ``set_max_delay``      833 ps                 714 ps
SRAM allowance for IR analysis     5 mW                   6 mW
=================================  =====================  =====================

Every other target is the 1.2 GHz part's: uncertainty, insertion delay and
skew, pass-two latency of at most 23 edges with a one-cycle accumulate loop,
two lanes a tile, SLVT at most 25% of each level's cells, static IR drop of
0.5% in a tile and 1.5% at the top, full scan with each tile's own chains,
the tile's outline (55.404 × 80.190 µm) and the top's (553.932 × 192.780 µm)
with its pins at the same places, layers and order.

Each port keeps the 1.2 GHz part's share of the cycle: 40% at the particle
port (285.6 ps, rounded up to 286), 50% at the force port and ``axi_phase``
(357 ps) and 45% of the AXI period (642.6, rounded up to 643). The tile's
constraints give the outside 45% at its inputs (321.3, rounded down to 321)
and 40% at its outputs (286), so the tile keeps 368 and 403 ps after the
uncertainty.
At the force port the block then keeps 714 − 357 − 25 = 332 ps from the
reference arrival, against 391 ps at 1.2 GHz. The SRAM allowance is 5 mW
scaled by the clock and rounded up.

Timing of the released layouts at 714 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the signed-off layouts under the grade's constraints before any
change (record "1.4 GHz grade: the signed-off layouts at 714 ps"). Every
path between registers loses 119 ps. The tile alone fails 758 of its 3,768
endpoints by up to 94.5 ps, in the five classes of its datapath (phase,
sine and cosine table, products, accumulate loop, pass two). The flat top
fails 13,052 endpoints, 12,128 of them inside the tiles. Its own classes
that fail are the group adder (91.6 ps), the registers, sequencer and
turnaround (95.2 ps), the force FIFO (87.2 ps), the AXI front end (84.0 ps),
the clock gate enables (85.8 ps) and the particle port (52.6 ps). Hold does
not change.

Fixes by class
~~~~~~~~~~~~~~

We took the fixes in order of cost: synthesis and threshold voltage first,
then the floorplan and the clock, and a change of RTL only where those
leave a class failing.

- Tile datapath. Synthesis at 714 ps restructures the adders of every
  failing class (3% more cell area, 10.7% SLVT out of synthesis). Layout
  keeps the 1.2 GHz outline (986 sites by 289 rows, 61.4% to start),
  repairs with LVT through routing, and lets only the final stage's rounds
  swap cells to SLVT, with a setup target of 20 ps. No RTL changes, and the
  accumulate loop stays one cycle. Freed from the clock tree stage on, the
  repairs left 27% of the cells SLVT, over the limit.
- Top classes of the group adder, registers, AXI, clock gate enables,
  particle port, and the force FIFO's count, pointers and output register
  (``force_ready`` into ``count_q`` and ``wr_ptr_q`` included). Synthesis at
  714 ps over the grade tile's timing view, and
  the top's own repairs (SLVT for setup after the tree, then each SLVT cell
  back to LVT while 30 ps of setup stays at its output). The floorplan, pins
  and clock tree are the 1.2 GHz part's.
- Force FIFO entry gates. ``force_ready`` reaches the 31 entries' clock gate
  enables through ``out_free``, ``bypass`` and ``fifo_write``, and a gate's
  clock arrives about 170 ps before the port registers' clock, since the
  tree below the gate follows it. After routing these enables were the only
  class left failing, by up to 24 ps. Under ``KSE_GRADE_1400`` the entry at
  the write pointer takes every record, the bypassed ones too. That entry is
  free whenever a record arrives, since the credits hold at most 32 records
  in the FIFO and the output register, and the FIFO's head is read only when
  the FIFO is not empty, so the ports see no change. Each bypassed record
  costs one write of an entry (112 flops).
- No stage is added: pass-two latency stays at 20 edges and the credit
  loop at 26 (see "Credits and the force FIFO").

- The top's pins are placed from a table of release 1.2's final DEF, since
  the pin placer would place the particle and AXI pins by the grade's own
  netlist, and the top repairs setup to 10 ps, since flat timing counts the
  port budgets from a mean arrival about 4 ps later than the top alone.

Figures of the first full pass, from sign-off at SS and FF (record "1.4 GHz
grade: tile and top trials"):

==========  ============  ==========  ===========  ======  =============
Level       Setup (ps)    Hold (ps)   Cell area    SLVT    Utilization
==========  ============  ==========  ===========  ======  =============
kse_tile    +14.0         +12.3 FF    2,767 µm²    10.2%   67.2%
kse_top     +9.7          +9.9 FF     5,751 µm²    14.9%   73.1% (1)
==========  ============  ==========  ===========  ======  =============

(1) Of the top's core with the sixteen tiles and both SRAMs counted as cells,
as the top's stage reports give it (the 1.2 GHz top reads 72.9% so).

Release 1.4's run of commit 17cf625 rebuilt the same final DEFs and
signed both levels off under the release bars with the same figures (record
"Release 1.4").

The SRAMs have typical-only views, so the grade's SRAM paths are estimates as
the 1.2 GHz part's are. The tile loses a few ps of setup and hold when it is
timed flat in the top, which the tile's 20 ps setup target allows for.

Spare cells
~~~~~~~~~~~

The grade's tile and top carry spare cells, so that a change found after
tape-out can be made in the metal and via layers alone. The 1.2 GHz part has
none, and a late change to it remains an all-layer ECO. Spares are placed in
clusters by the layout flow after the first global placement, on free sites
that its script finds by query, and are fixed there. Every standard cell of a
level but taps, decaps and fillers must lie within 30 µm of a spare of every
kind of that level, centre to centre. The project's spare check measures this
on the final layouts.

A cluster holds the kinds that a late change of logic or timing needs, at the
sizes that the level's repairs use:

==========  ==================  ======  =====  ================
Kind        Cell                Tile    Top    Top, ``regs``
==========  ==================  ======  =====  ================
INV         INVx2               8       2      8
BUF         BUFx2               6       2      6
BUF4        BUFx4               2       1      4
HB          HB1xp67             0       1      4
NAND2       NAND2x1             6       2      10
NOR2        NOR2x1              6       2      10
AOI21       AOI21x1             4       1      4
OAI21       OAI21x1             4       1      4
XOR2        XOR2x1              2       1      2
SDFH        SDFHx1              2       1      1
ICG         ICGx1               1       1      1
TIEHI       TIEHIx1             1       1      1
TIELO       TIELOx1             1       1      1
tie cells   TIELOx1             10      4      12
cells                           53      21     68
==========  ==================  ======  =====  ================

All cells are LVT. HB1xp67 is the hold buffer of the top's repairs; the
tile's repairs use none. The spare TIEHI and TIELO cells give
constants to a change. The tie cells hold the spares' inputs.

Cluster sites come from a cover of each region's row area. A cluster of 53
cells or fewer is at most 3 µm across and the ``regs`` cluster about 6 µm, so
a centre must reach every cell within 25 µm. A region
of W × H µm gets ceil(H / 47.5) rows of centres (half-height h, with 5% in
hand) and ceil(W / (2 √(25² − h²))) columns, and a centre that falls on a
block, a keep-out or a placement blockage moves to the nearest free point.
A sample of the row area every 2 µm is then checked, and a point left beyond
25 µm would get a cluster of its own (none was needed).

=============================  ==============  ========  ========
Region                         W × H (µm)      Grid      Clusters
=============================  ==============  ========  ========
tile core                      53.2 × 78.0     2 × 2     4
top west cap, south of band    40.2 × 80.2     2 × 2     4
top particle port's area       40.2 × 32.4     2 × 1     2
top west cap, north of band    40.2 × 80.2     2 × 2     4
top spine band                 487.8 × 32.4    13 × 1    13
top east cap                   25.9 × 192.8    1 × 5     5
top, beside ``u_regs``                                   1
=============================  ==============  ========  ========

In the tile no cluster stands on the slice columns (the box of the slice
registers with 2 µm around it) or in the 4 µm strip along the north edge,
where the pins are reached. At the top no cluster stands on a tile, an SRAM
or an SRAM's pin band, where its inputs' hold buffers are placed. The
``regs`` cluster stands at the mean place of the run counters and the write
response registers after the first placement, and is sized for a change
there of about 20 gates with buffers for drive and hold.

The tile has 212 spare and tie cells in every one of its sixteen copies,
1.08% beside the 19,692 other standard cells of its final layout, and the top
has 656, 1.98% beside 33,159 (development build of commit aac34f5, taps,
decaps and fill left out). Cell counts, areas and utilization in this
document count the spares apart from the function's cells where they give
both.

Spare gates and clock gates have every input on a tie cell, at most eight
inputs to a tie cell and all in the cluster, and their outputs open. Both
are dont_touch, so no repair sizes, buffers or removes them. Spare flops
cannot be: a dont_touch flop stops the clock tree builder, and a flop whose
clock pin is tied stops every layout session's check for registers without
a clock edge. They are scan flops with the data input tied, clocked by the
ungated core clock as sinks of the tree and enabled by ``scan_en``. They are
created before the chains are stitched, so each joins a chain by place and
is counted by the full-scan check as a register of its level. The spare
clock gate has its clock, enable and test enable tied low.

What the spare flops do, measured on the development build of commit
aac34f5 (record "1.4 GHz grade: spare cells"):

- Skew. They are sinks of the ungated tree and arrive within each level's
  own spread at SS (tile 129.6 to 132.8 ps in 125.0 to 144.6 ps, top 346.9
  to 378.8 ps in 341.2 to 380.5 ps). Sign-off's tile skew rose from 13.7 to
  19.6 ps, the top's stayed at 306 to 309 ps, and the project's core skew of
  the whole grade reads 43.4 ps against 100 ps.
- Chains. Each tile chain gains four flops (913 and 912), and the top's 32
  chains, each through a tile's chain, hold 1,165 to 1,167 flops. The full-scan count grows by
  8 a tile and 29 at the top.
- Power. The tile's clock power rises by 0.041 mW and its sequential power
  by 0.015 mW, 3.6% of the tile's 1.59 mW at the typical corner.

Counter clear
~~~~~~~~~~~~~

The counter clear ("Counter clear" in the interface notes) is part of the
grade top's RTL. Make copies the 1.2 GHz top's sources, with the run-counters
patch, and applies the clear's own patch to that copy at ``--fuzz=0``, so
nothing of the 1.2 GHz part reads it. The grade top is laid out from that
copy with its spare cells, which stay free for a later change.

A metal-only form of the clear, on the spares of release 1.5's grade top, is
the level ``kse_top_1400_counter_clear`` (records "Counter clear in metal on
the grade top" and "Release 1.5"). Its scripts (``flow/counter_clear/``, its
sign-off configuration and its checks) stay in the tree outside the build and
CI, and run at commit 42a8b96, as do those of the run-counters ECO on release
1.2's top (``flow/run_counters/``, level ``kse_top_run_counters``). The tops
of this tree are laid out from RTL.
