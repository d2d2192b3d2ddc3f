Fushune-KSE interface
=====================

Fushune-KSE has one clock input, two asynchronous resets, a particle input
stream, a force output stream, an AXI4-Lite slave for control and a scan
port. Everything here is seen at the pins of ``kse_top`` or at the pins of
the hardened ``kse_tile``. The arithmetic behind the data is in the
specification, section "Arithmetic".

Ports of kse_top
----------------

All ports are synchronous to ``clk`` (clock ``core_clk``) except the AXI4-Lite
ports, which are synchronous to the internal ``axi_clk``, and the two resets.

=====================  ===  =====  ========  ==========================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ==========================================
clk                    in   1      \-        core clock, 1.2 GHz
core_rst_n             in   1      async     core reset, active low
axi_rst_n              in   1      async     AXI front-end reset, active low
particle_valid         in   1      core_clk  particle word valid
particle_ready         out  1      core_clk  particle word accepted (registered)
particle_data          in   104    core_clk  {id[15:0], q[15:0], z[23:0], y[23:0], x[23:0]}
force_valid            out  1      core_clk  force record valid (registered)
force_ready            in   1      core_clk  force record accepted
force_data             out  112    core_clk  {fz[31:0], fy[31:0], fx[31:0], id[15:0]} (registered)
axi_phase              out  1      core_clk  high in each core cycle that ends with a rising axi_clk edge
s_axi_awaddr           in   13     axi_clk   write address (bytes)
s_axi_awvalid          in   1      axi_clk
s_axi_awready          out  1      axi_clk
s_axi_wdata            in   32     axi_clk
s_axi_wstrb            in   4      axi_clk   must be 4'b1111
s_axi_wvalid           in   1      axi_clk
s_axi_wready           out  1      axi_clk
s_axi_bresp            out  2      axi_clk   OKAY, SLVERR or DECERR
s_axi_bvalid           out  1      axi_clk
s_axi_bready           in   1      axi_clk
s_axi_araddr           in   13     axi_clk   read address (bytes)
s_axi_arvalid          in   1      axi_clk
s_axi_arready          out  1      axi_clk
s_axi_rdata            out  32     axi_clk
s_axi_rresp            out  2      axi_clk   OKAY, SLVERR or DECERR
s_axi_rvalid           out  1      axi_clk
s_axi_rready           in   1      axi_clk
test_mode              in   1      static    1 in scan shift and capture
scan_en                in   1      core_clk  scan shift enable
scan_in                in   32     core_clk  chain inputs
scan_out               out  32     core_clk  chain outputs
=====================  ===  =====  ========  ==========================================

Particle port
~~~~~~~~~~~~~

A word transfers on a rising edge of ``clk`` with ``particle_valid`` and
``particle_ready`` both high. ``particle_ready`` is low outside the two passes
of a batch and low while any unit behind the port is in reset. Within a pass
it is high until the pass has taken its N particles, and in pass two also
while a credit is free (see the specification, "Credits"). The particle source
streams the same N particles, in the same order, in both passes of every
batch. ``particle_data`` is ignored when no transfer takes place.

======  =========  ======  ============================================
Field   Bits       Format  Meaning
======  =========  ======  ============================================
x       [23:0]     u0.24   x coordinate as a fraction of the box edge
y       [47:24]    u0.24   y coordinate
z       [71:48]    u0.24   z coordinate
q       [87:72]    s16     charge
id      [103:88]   u16     particle identifier, returned with its force
======  =========  ======  ============================================

Force port
~~~~~~~~~~

One record leaves for every particle transferred in pass two, in the order of
the particles, on each rising edge with ``force_valid`` and ``force_ready``
both high. ``force_valid`` and ``force_data`` come from registers.
``force_valid`` stays high and ``force_data`` stays unchanged until the record
is taken. The output register takes the next record on the edge that
transfers the one before it, so waiting records leave on consecutive edges
while ``force_ready`` is high. The force accumulator outside adds the records
of all batches of a run.

======  ==========  ======  ===============================================
Field   Bits        Format  Meaning
======  ==========  ======  ===============================================
id      [15:0]      u16     the particle's id
fx      [47:16]     s32     x component of this batch's contribution
fy      [79:48]     s32     y component
fz      [111:80]    s32     z component
======  ==========  ======  ===============================================

AXI4-Lite port
~~~~~~~~~~~~~~

The slave follows AXI4-Lite with 32-bit data and a 13-bit byte address. It
holds one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` rise together on the first ``axi_clk`` edge at which both AW
and W are valid and the slave is free, so the address and data of a write are
taken on the same edge, the next ``axi_clk`` edge. ``s_axi_arready`` rises in
the same way for AR. A request presented after an ``axi_clk`` edge to a free
slave thus transfers four ``clk`` edges later. Responses are OKAY (2'b00),
SLVERR (2'b10) or DECERR (2'b11). An address outside the map gets DECERR,
whatever its alignment and strobes, and a read there returns zero. Inside the
map, a request with ``s_axi_wstrb`` other than 4'b1111, or with an address
that is not a multiple of four, gets SLVERR and changes nothing. A read that
gets SLVERR returns zero as well.

The AXI ports are timed against ``axi_clk``, which is ``clk`` divided by two
inside the block. ``axi_phase`` tells the integrator which ``clk`` edges are
``axi_clk`` edges: it is high in exactly those core cycles that end with a
rising ``axi_clk`` edge, in every cycle, during and after either reset. So
a ``clk`` edge is an ``axi_clk`` edge exactly when ``axi_phase`` was high in
the cycle before it. ``axi_phase`` alternates 1, 0, 1, 0, except that the
divider is cleared once as each core reset ends, which can give two low
cycles in a row. The slave samples its inputs and changes its outputs only on
``axi_clk`` edges, so a master drives its inputs after such an edge and holds
them for two ``clk`` cycles.

Register map
------------

=============  ================  ====  ===========================================
Offset         Name              Type  Contents
=============  ================  ====  ===========================================
0x0000         CONFIG            RO    [7:0] LANES, [15:8] FIFO_DEPTH, [23:16] 16 (tiles)
0x0004         CONTROL           WO    [0] START: writing 1 starts a run; reads return 0
0x0008         STATUS            RO    [0] BUSY, [1] DONE, [10:8] BATCH
0x000C         NUM_PARTICLES     RW    [12:0] N, 1 to 4,096; reset value 1
0x0010         NUM_WAVEVECTORS   RW    [8:0] K, 1 to 256; reset value 1
0x0014         RUN_CYCLES        RO    [31:0] core cycles of the current or last run;
                                       a write clears it on the grade ("Counter clear")
0x0018         FORCE_STALLS      RO    [31:0] stalled force cycles of that run;
                                       a write clears it on the grade ("Counter clear")
0x0800-0x0FFF  COEF window       RW    entry e at 0x0800 + 8e (see below)
0x1000-0x17FF  SF window         RO    entry e at 0x1000 + 8e (see below)
=============  ================  ====  ===========================================

Reserved bits read as zero and ignore writes, except in NUM_PARTICLES and
NUM_WAVEVECTORS, where they are part of the count. Every other address in
0x0000 to 0x1FFF, and every write to a read-only location, gives DECERR and
SLVERR respectively, and changes nothing.

CONFIG
  LANES is the tile's lanes parameter (2 in this build), FIFO_DEPTH is the
  number of force records that the block can hold (32).

CONTROL
  A write with bit 0 set starts a run when the block is idle (BUSY low). The
  run takes N and K from NUM_PARTICLES and NUM_WAVEVECTORS as they are on that
  write. A START while BUSY is high gets SLVERR and changes nothing. A write
  with bit 0 clear does nothing and gets OKAY.

STATUS
  BUSY is high from the accepted START until the last force record of the run
  has transferred at the force port and its credit has come back: it rises at
  the edge that takes the START and falls six edges after the record's
  transfer (see "Run counters"). DONE is set when BUSY falls at the end of
  a run and cleared by the next START or by a core reset. BATCH is the index of
  the batch in progress. It steps from b to b + 1 one edge after the last
  pass-two particle of batch b transfers, and holds the last batch's index
  after the run.

NUM_PARTICLES, NUM_WAVEVECTORS
  Writes of 0, or of N above 4,096 or K above 256, get SLVERR and change
  nothing. The whole written word is the count, so a value with any bit set
  above the field gets SLVERR. Writes are accepted at any time, also during a
  run, and take effect at the next START: the running run keeps the values
  that it started with.

RUN_CYCLES, FORCE_STALLS
  See "Run counters" below. RUN_CYCLES counts the ``clk`` cycles in
  which BUSY is high. FORCE_STALLS counts the ``clk`` cycles of the run in
  which ``force_valid`` is high and ``force_ready`` is low. Both are cleared
  by the accepted START and by a core reset, count only during a run,
  saturate at 0xFFFFFFFF and hold their value after the run until the next
  START. Writes get SLVERR and change nothing, except on the grade's top
  ``kse_top_1400``, where a write clears the counter (see "Counter clear"
  below).

COEF window
  Entry e (0 to 255) of the coefficient memory is two words. Word 0 (offset
  8e) holds {kz[17:12], ky[11:6], kx[5:0]} as 6-bit two's complement indices.
  Word 1 (offset 8e + 4) holds G[15:0], the 16-bit two's complement
  Green's-function coefficient. A write to either word changes only that word
  of the entry. Reserved bits read as zero. A word that was never written reads
  as undefined. Entries at K and above are never read by a run.

SF window
  Entry e holds the rounded structure factor of wavevector e from the last run
  that reached that wavevector's turnaround: word 0 is re[31:0] and word 1 is
  im[31:0], both two's complement. Entries at K and above are not written by a
  run. Writes get SLVERR.

An access to either window while BUSY is high gets SLVERR and changes
nothing.

Where requests meet
-------------------

- AXI and the sequencer never use a memory in the same cycle. Each AXI
  request is decided when the core-domain register unit takes it: while BUSY
  is high a window access gets SLVERR, otherwise it completes before the unit
  takes the next request. A START is itself a request, so it is ordered with
  window accesses exactly as the requests arrive.
- A read and a write that are waiting together are served write first. A read
  of a location that a completed write changed returns the new value.
- Writes to NUM_PARTICLES or NUM_WAVEVECTORS during a run affect only the next
  run.
- A core reset ends a run at once. Records still inside the block are lost and
  no further record leaves. The memories keep their contents, except a word
  whose write was cut by the reset, which is undefined.
- An AXI reset alone ends the transfers in flight on the AXI port without a
  response. A write transferred on or before the edge that closes the port
  (see "Resets") is taken by the register unit and completes, unless it still
  waits behind a window access when the unit's own reset arrives. It is then
  dropped, and the window access completes. Runs and the particle and force
  ports are not affected. No register shows whether a cut START was taken,
  and BUSY shows it only while that run lasts.
- A core reset closes the AXI port at the same edges, with the same effect on
  AXI transfers in flight. What the register unit takes before its own reset
  is then cleared or cut with the rest of the block.

Run counters
------------

RUN_CYCLES and FORCE_STALLS are in both parts' tops. Their values are exact to the ``clk`` edge. The edges are named as follows.

- W is the ``clk`` edge that transfers the START write on the AXI port (an
  ``axi_clk`` edge with AW and W valid and ready), and A the edge that
  transfers a read address (AR valid and ready).
- The core-domain register unit takes a request on the first edge after its
  transfer at which it is free. It takes one request an edge, a write before
  a read that waits with it. A window access keeps it busy: after a window read
  taken at edge T it is free again at T + 4, and after a window write taken
  at T at T + 5, so a request that waits is taken on that edge. A register access, a window access
  that is refused (SLVERR), and a response that the master has not yet taken
  on R or B keep nothing busy. So with no
  window access running, S = W + 1 for the START and T = A + 1 for a read,
  or T = A + 2 when a write transferred on the same edge as the read.
- START takes effect at S: both counters are 0 after S, and BUSY is high from
  S on. P is the edge at which the run's last force record transfers. BUSY
  falls at edge P + 6, when that record's credit has come back to the
  particle port.
- A read taken at T returns the registers as they stand after edge T − 1.
- B or R becomes valid on the first ``axi_clk`` edge after the edge at which
  the unit completes the access. With the master ready and no window access
  running, so that T = W + 1 or A + 1, the edges are these:

==========================  =========  ===============
Access                      Completes  B or R valid
==========================  =========  ===============
register write or read      T          W + 2 or A + 2
refused (SLVERR or DECERR)  T          W + 2 or A + 2
window read                 T + 3      A + 6
window write                T + 4      W + 6
==========================  =========  ===============

RUN_CYCLES gains one at each edge from S + 1 to P + 6. A read taken at
T > S returns min(T − 1, P + 6) − S, capped at 0xFFFFFFFF, and the value after
the run is P + 6 − S. This equals the number of cycles in which a STATUS read
returns BUSY = 1.

A stall edge is an edge at which ``force_valid`` is high and ``force_ready`` is
low. The block registers each stall at the force port and carries it west
beside the credit return, so a stall at edge c is counted at edge c + 5. A
read taken at T > S returns the number of stall edges c with S < c ≤ T − 6,
capped at 0xFFFFFFFF. Every stall of a run is at an edge before P, so it is
counted before BUSY falls, and the value after the run is the number of stall
edges of the run. The stall registers take the core reset with the units
behind the force port, so a core reset drops the stalls in flight.

================================  ============================================
Case                              Outcome
================================  ============================================
START taken at P + 6 or earlier   SLVERR (BUSY is still high in the cycle of
                                  the take); neither counter changes
START taken at P + 7              accepted; both counters clear at S = P + 7
read taken right after START      T = S + 1, reads 0 and 0
counter at 0xFFFFFFFF             stays at 0xFFFFFFFF until START or a core
                                  reset
core reset during a run           the run ends; both read 0 until the next
                                  START
AXI reset alone during a run      no effect on either counter; reads after it
                                  follow the rules above
N or K written during a run       no effect on either counter
``force_ready`` low from the      FORCE_STALLS counts each edge with a record
first record until edge X         waiting; the run then ends and RUN_CYCLES
                                  still ends at P + 6
``force_ready`` never high        the run never ends; both counters count on
                                  and saturate
================================  ============================================

Counter clear
-------------

On the 1.4 GHz grade's top the counters can also be cleared by firmware
without starting a run. A write to RUN_CYCLES or
FORCE_STALLS with ``s_axi_wstrb`` 4'b1111 clears that counter alone and gets
OKAY, whatever the written data. A write with any other strobe, or to an
address inside either register that is not a multiple of four, gets SLVERR
and changes nothing, as for every other register. The clear of both counters
by the accepted START and by a core reset is unchanged, and so is everything
else in "Run counters".

================  ==========  ==================================
Level             Core clock  Write to 0x0014 or 0x0018
================  ==========  ==================================
``kse_top``       1.2 GHz     SLVERR, no change
``kse_top_1400``  1.4 GHz     OKAY, clears that counter
================  ==========  ==================================

The edges are named as in "Run counters". C is the edge at which the
register unit takes the clear. With no window access running, C = W + 1,
where W is the edge that transfers the clear on the AXI port. C is also the
edge at which the write's response is decided, so the clear takes effect on
the edge that takes the write, and the counter is 0 after C. It wins over an
increment due at C, so the increment of edge C is lost. The counter counts on
from C + 1 by the rules of "Run counters":

- A read of RUN_CYCLES taken at T > C returns min(T − 1, P + 6) − C, or 0
  where that is negative. In a run it is 1 after C + 1, 2 after C + 2, and so
  on, and the value after the run is P + 6 − C. A clear taken while BUSY is
  low holds the counter at 0 until the next START.
- A read of FORCE_STALLS taken at T > C returns the number of stall edges c
  with C − 5 < c ≤ T − 6, and c > S as before. A stall at C − 5, counted at
  C, is lost, and a stall at C − 4 is counted at C + 1.

The unit takes one request an edge, so a read is never taken at C. A counter
read and a clear transferred on the same edge are taken at C + 1 and C, write
first, and the read returns 0. A read transferred one ``axi_clk`` edge before
the clear is taken at C − 2 and returns the value before the clear.

A clear is allowed at any time, also during a run, and does not change
STATUS, the run or the other counter. A counter at 0xFFFFFFFF is cleared like
any other value and counts on from 0. A clear is never taken in the edge
after START. The unit takes one write at a time, and the AXI slave takes the
next write only once START's response has been taken, so a clear presented
as soon as START has transferred is taken at S + 8, the earliest edge.

Only a window read can hold a clear in the unit. A window read taken at T
keeps the unit busy until T + 4, so a clear transferred one ``axi_clk`` edge
after the read (W = T + 1) is taken at C = W + 3, and one transferred a
further ``axi_clk`` edge later is taken at W + 1. A window write and a clear
never meet in the unit, because the slave takes the clear only once the
window write's response has been taken. A clear presented as soon as a window
write taken at T has transferred is taken at T + 12, seven edges after the
unit is free. Windows are served only while BUSY is low, so in both cases the
counter is cleared while idle.

====================================  ==========================================
Case                                  Outcome
====================================  ==========================================
clear in a run                        0 after C, 1 after C + 1, and on; the
                                      other counter and the run go on
clear while BUSY is low               0 from C until the next START, which
                                      counts from S as before
clear and read on the same edge       read taken at C + 1, returns 0
read one ``axi_clk`` edge earlier     read taken at C − 2, returns the value
                                      before the clear
clear at or into 0xFFFFFFFF           0 after C and 1 after C + 1 while
                                      counting, also where the increment of C
                                      would have reached 0xFFFFFFFF
clear right behind START              taken at S + 8 at the earliest;
                                      RUN_CYCLES is 7 after S + 7 and 0 after
                                      S + 8
clear behind a window read            taken at T + 4 at the earliest for a
                                      read taken at T; OKAY, 0 from C
clear behind a window write           taken at T + 12 at the earliest for a
                                      write taken at T; OKAY, 0 from C
RUN_CYCLES cleared at P + 5 to 7      1, 0 and 0 after the run for P + 5,
                                      P + 6 and P + 7
FORCE_STALLS cleared at P + 3 to 5    1, 0 and 0 after the run for P + 3,
                                      P + 4 and P + 5, with a stall at every
                                      edge from C − 5 to P − 1
partial strobes, unaligned address    SLVERR (0x0015 to 0x0017, 0x0019 to
                                      0x001B); both counters go on as if the
                                      write had not been made
core reset around a clear             alone or with the AXI reset: both
                                      counters 0 until the next START; a clear
                                      cut by it may get no response
AXI reset alone around a clear        a clear that the unit took before the
                                      reset reached it has cleared its counter
                                      at C, also when its response is lost; one
                                      that it had not taken is dropped and the
                                      counter counts on
clear just after a reset ends         presented in the first ``axi_clk`` edge
                                      after either pin rises, it waits until
                                      the port is released, gets OKAY and
                                      leaves 0 after its C
====================================  ==========================================

Resets
------

Both resets are asynchronous at the pins and active low. Their minimum lengths,
and the edges at which each part of the block enters and leaves reset, are in
the specification, "Resets". From at most 6 edges after a reset pin falls until
the release given there, the ports behind it accept nothing:
``particle_ready``, ``force_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. This holds
from the end of the first core reset on: before it, the block's state and its
outputs are undefined, and in a four-state simulation the divider, and with it
the AXI domain, stay unknown until the divider's clear as that reset ends. ``s_axi_rdata`` has no reset value and is undefined until the first read.

When a synchronized reset arrives on an edge at which ``axi_clk`` rises, the
AXI front end and the register unit enter it one edge after the other units.
Let r be the first ``clk`` edge after a pin falls. The AXI port closes on the
``axi_clk`` edge r + 3 or r + 4. Its ready and valid outputs are low after
that edge, and a transfer on that edge is still held and passed on. The
register unit takes requests until r + 4 or r + 5. After a reset alone, ``s_axi_awready``
and ``s_axi_arready`` can rise again 6 or 7 edges after ``axi_rst_n`` rises,
or 9 edges after ``core_rst_n`` rises, within the specification's 12. These
edges hold for a two-edge synchronizer, and each is one edge later where it
takes three.

``axi_rst_n`` resets the block's front end only. The master may keep its
requests valid or drop them while the pin is low, and each request is taken or
dropped by the rules of "Where requests meet".

=============  =================================================  ===========================
Reset          Clears                                             Keeps
=============  =================================================  ===========================
core_rst_n     every control register of the block, the AXI       memory contents and the
               front end included, so the run, both ports'        lanes' datapath registers,
               state, the force FIFO and the credits              reloaded by every batch
axi_rst_n      the AXI front end and any AXI request that the     the run, the registers,
               register unit has not taken                        both streams, memories
=============  =================================================  ===========================

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every register shifts on
``clk``. Chain c runs from ``scan_in[c]`` through a segment of top-level
registers near tile c/2 and then through that tile's chain c mod 2, to
``scan_out[c]``. The kit's scan flop has only an inverted output, so a chain
may invert: the shift test allows for it.

Ports of kse_tile
-----------------

The tile is a hardened block with sixteen copies. Every input but the scan
ports is captured in a register at the pin, and every output comes from a
register. ``scan_en`` drives the clock gates' test enables directly and the
scan inputs join the chains when they are stitched. The particle's id does not
enter the tile: it rides along the spine with the particle.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk                in   1      core_clk
rst_n              in   1      synchronous reset, active low, from the column pair
scan_en            in   1      scan shift enable; also the clock gates' test enable
scan_in            in   2      chain inputs
scan_out           out  2      chain outputs
bcast_valid        in   1      the broadcast word is valid
bcast_op           in   2      0 pass one, 1 pass two, 2 load, 3 read
bcast_select       in   1      this tile is addressed (load and read)
bcast_lane         in   1      lane addressed (load and read)
bcast_data         in   88     particle word without id, or load word
result_x           out  46     pass two: tile sum of x terms; read: re
result_y           out  46     pass two: tile sum of y terms; read: im
result_z           out  46     pass two: tile sum of z terms; read: zero
=================  ===  =====  ===============================================

Tile timing
~~~~~~~~~~~

The tile takes one broadcast word per cycle, in order. A word captured at
edge n gives its result in the tile's output register at edge n + 9, and the
result ports show it for exactly that one cycle. In every other cycle, and for
pass-one words and loads, the result ports are zero.

============  ===========  =============================================================
bcast_op      name         effect on lane l
============  ===========  =============================================================
0             pass one     every lane adds cos θ·q and sin θ·q into its accumulators
1             pass two     every lane forms its terms; result_* carries the tile sums
2             load         with bcast_select and bcast_lane = l: lane l takes kx, ky, kz,
                           re′ and im′ from the word and clears its accumulators
3             read         with bcast_select and bcast_lane = l: result_x and result_y
                           carry lane l's re and im accumulators, sign-extended from 46 bits
============  ===========  =============================================================

A load word is {im′[23:0] at [65:42], re′[23:0] at [41:18], kz at [17:12],
ky at [11:6], kx at [5:0]}, with bits [87:66] zero. A particle word is
``particle_data[87:0]``. With LANES = 1 a load or read addressed to lane 1 is
ignored and the result ports stay zero. A load acts in order with
the words around it: a pass-one word ahead of it is added before the clear, and
a word behind it uses the new values. A read returns the accumulators with
every pass-one word ahead of it added. A pass-two word uses the indices twice,
in the phase and seven edges later in the index scaling, so a load must follow
the last pass-two word by at least 7 cycles; the sequencer waits longer (see
the specification, "Batch sequence").

The lanes' indices, factors and accumulators have no reset. After a reset they
are undefined until the next load, which the sequencer sends at the start of
every batch. The result ports read zero from the second edge after the tile's
reset register is set.
