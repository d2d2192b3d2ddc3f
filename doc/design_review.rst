Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding is a failing
case worked through the plan. The fixes are in the specification
and in the interface document. A second round of
cases, found by reading the plan after the first round, is at the end. The
state column says what has been run so far.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The core reset is released asynchronously, so the divider takes either
       phase. A master outside that guesses wrong launches 833 ps early and
       leaves 83 ps of a 917 ps internal budget.
     - high
     - Output ``axi_phase``, registered on ``core_clk``, high in each core
       cycle that ends with a rising ``axi_clk`` edge; 417 ps output budget.
     - Bench assertion in every run; sign-off timing of ``axi_phase``.
     - closed: the assertion holds in every bench run; ``axi_phase`` met its budget in the top's sign-off timing
   * - R2
     - The divider was held clear during a core reset, so ``axi_clk`` stopped,
       the AXI domain could not reset, and AXI outputs stayed unknown from
       power-up or froze mid-read.
     - high
     - The divider is cleared only in the first cycle of a core reset; both
       resets are synchronized on ``core_clk``; the AXI front end is reset by
       either reset; AXI valid and ready outputs are low in either reset.
     - Four-state simulation from all X; bench runs with each reset alone
       mid-write and mid-read, and both together at minimum length from a
       random start state.
     - closed: the four-state run of the synthesized top shows every control output known six edges after the pin rises; every reset run passes
   * - R3
     - A five-operand 48-bit add after the tile output register and up to
       60 µm of wire needs 620 to 710 ps against 458 ps left by the tile's
       output budget.
     - high
     - Two-cycle group adder: 4:2 compression at the spine, then the add with
       the running sum; latency 20 of 23; tile output budget 40%.
     - Flat timing of every tile-to-spine and spine-to-spine path after
       placement; the bench's ``latency_cycles``.
     - closed: flat timing of the final netlists (``make check-flat``) meets setup and hold on every tile-to-spine and spine-to-spine path; latency 20 cycles (release run)
   * - R4
     - With shadow indices swapped at the start of the next pass one, the
       last seven particles of each batch were scaled by the next batch's
       indices (49 wrong records a sum), and shadow loads took particle slots.
     - high
     - No shadow indices; the sequencer loads the next batch's indices only
       after pass two has left every lane; loads never take a particle slot.
     - Bench runs with K = 256 at N = 1, 7 and 4,096, every record checked
       against the model.
     - closed: every record of the batch runs and of N = 4,096 matches the model
   * - R5
     - K = 40: batch 1 loads lanes 8 to 31 from coefficient entries never
       written, so X reaches every record. The kit's SRAM models also OR each
       write into the old word.
     - medium
     - Zero indices and factors are muxed in for slots at K and above; the
       project's simulations use SRAM models with a plain write.
     - Bench run with K = 40 and entries 40 to 255 never written; two sums
       back to back with different charges.
     - closed: the K = 40 and back-to-back runs match the model
   * - R6
     - Reset pipelined from the die centre reached the west cap two edges
       after the column pairs, and ``particle_ready`` accepted particles that
       then reached a pair in reset and were lost.
     - medium
     - Reset at equal depth to every unit; port ready and valid outputs are
       cleared one cycle ahead of the units and released after all of them.
     - Bench assertion that no port completes a transfer inside the reset
       window; a core reset at each cycle offset of a pass; the release runs
       with the two resets rising in either order.
     - closed: the window assertion holds in every run, core resets at each offset included; both ports stay low to the units' release in both release runs
   * - R7
     - Trial counts of 33,000 cells at two lanes and 17,500 at one would pick
       one lane under the sizing rule, and throughput would then be 16 against
       a fixed 32.
     - medium
     - The throughput goal is ``terms_per_cycle`` at least 16 times
       ``lanes_per_tile``, read from CONFIG by the bench.
     - The workload run's figures and the goal in sign-off.
     - closed: 32.000 terms per cycle at 2 lanes; the goal passes in sign-off
   * - R8
     - The force FIFO and charge multiply fill 63 to 75% of an 18 µm east cap
       before the clock tree and repair.
     - medium
     - East cap 26 µm; the id and q delay rides in the spine; the FIFO is sized
       to the credit loop.
     - The top's first placement with the utilization of each region and the
       congestion map.
     - closed: the east cap is at 62.1% after placement
   * - R9
     - One source point per bump read 2.7% static drop at 1.6 W/mm², over the
       top's 1.5% share.
     - medium
     - Bumps of 16 µm at a 50 µm pitch per rail, each fed over the M9 straps
       under its footprint.
     - Sign-off IR at the top (at most 1.5%) and at the tile (0.5%).
     - closed: the top reads 1.19% on VDD and 0.92% on VSS, the tile 0.19% and 0.20% (release run; record "Analyses of the final layouts")

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - K = 32, N = 32, ``force_ready`` low in pass two. All 32 credits are
       used, pass two leaves the lanes with every record still in the FIFO,
       and a run that ends at "drained from every lane" reports done before
       any force is delivered.
     - medium
     - BUSY stays high and DONE clear until the last force record has
       transferred at the force port, when every credit is back.
     - Bench backpressure run with ``force_ready`` low at the end of a run,
       polling STATUS.
     - closed: the backpressure runs hold ``force_ready`` low at the end and poll STATUS
   * - S2
     - N is written during a run to prepare the next one. If kse_particle_in
       compares against the live register, pass two ends early and the rest of
       the particles are taken as the next batch's pass one.
     - medium
     - N and K are captured at START and held for the run; later writes take
       effect at the next START; a START during a run gets SLVERR.
     - Bench AXI run writing N and K during a run.
     - closed: the AXI run writes N and K during a run and checks the next

Changes found in implementation
-------------------------------

These changed the plan after the review and are listed with the failing case
that forced them. They have not been through a separate review round.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - With the divider cleared in the first cycle of a core reset, a reset
       held from power-up never has a defined first cycle, so in a four-state
       netlist simulation the divider and the AXI domain stay unknown for good.
     - medium
     - The divider runs through the reset and is cleared once as the reset
       root falls; the AXI front end holds its reset three edges longer and
       clears its requests with its ports.
     - Four-state run of the synthesized top; every reset run of the bench.
     - closed: control outputs known six edges after the pin rises
   * - L2
     - The 18 µm spine band: the first global route of the top had 10,093
       gcell edges over capacity, up to 991 nets crossing a column-pair
       boundary against about 1,350 tracks.
     - high
     - Spine band of 32.4 µm and each pair's group adder fenced at the pair's
       middle; die 553.932 × 192.780 µm (2.87:1).
     - The top's global route (5 edges over) and detailed route (0
       violations); the floorplan check.
     - closed at routing; the outline was frozen with the RTL

Findings from the signed-off layouts
------------------------------------

The first layouts to sign off were read for what would not survive a rebuild
or a later ECO. Each row is a finding, its cause and the change that followed.
The record "Closure of both levels" holds the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - The top's setup margin of +3.1 ps rested on the ECO's tap padding on
       extracted wires, which put column pair 0 later than pair 1 on the path
       from ``u_spine_0.sum_z_q`` into the next pair's group adder.
     - high
     - Taps balanced once on estimated wires and left as they stand after
       routing; LVT recovery keeps 30 ps of setup.
     - Sign-off of both levels; ``make worst-paths``.
     - closed: release top +15.8 ps setup and +6.0 ps hold, tile +27.6 and +10.8 ps (clean run of 47473db: top +26.5 and +7.7 ps)
   * - C2
     - About 11,990 hold buffers and 9,800 electrical buffers at the top:
       chains cut by x through the force FIFO's gated entries, crosstalk
       buffering on nets into and over the tiles, and the shift stage's
       repair of D pins.
     - medium
     - Chains regrouped by clock leaf after the tree at both levels; the
       router's crosstalk repair turned off; the shift stage's cause removed
       (C4).
     - ``make repair-counts``.
     - closed: 2,052 hold and 542 electrical buffers at the top in the release; no lock-up latch was added
   * - C3
     - SLVT at 21.0% of the top met the 25% limit only through the hold
       buffers: 26.6% without them.
     - medium
     - LVT recovery at the end of the ECO stage (5,329 cells back to LVT).
     - ``make check-vt``; ``make repair-counts``.
     - closed: release 6.5% with and 6.9% without the hold buffers; tile 2.2%
   * - C4
     - In shift, the AXI registers were clocked 50 to 70 ps behind the core
       through the test input's delay chain, so port hold failed by 43.5 ps
       and a shift stage added 3,181 buffers.
     - medium
     - The shift stage trims the delay chain on routed wires to the core's
       mean arrival.
     - Sign-off of the top in shift.
     - closed: 0 shift hold buffers; shift hold +6.0 ps at FF in the release
   * - C5
     - No SDC limited clock edges, so the clock check could only report the
       worst slew (71.0 ps at the top).
     - low
     - ``set_max_transition -clock_path 80`` with its reason in every SDC; the
       clock check reads every clock-network pin at each corner and mode and
       fails ``make signoff`` over the limit.
     - ``make check-clocks``; ``make check-faults``.
     - closed: release worst 74.4 ps at the top and 50.2 ps in the tile at SS, after the divider's data loads got their own buffer
   * - C6
     - The force FIFO's read side does not follow the data flow to the force
       port: output registers 52.6 µm from their pins on average, 103 µm at
       worst, with the pins in near reverse bit order.
     - low
     - Force data pins in bit order over the east edge north and south of
       the band, bit 0 at the south, with valid and ready at the band's
       middle; the FIFO's control and entry clock gates fenced in a strip
       there (rows P1 to P3 below).
     - ``make analyses`` (record "Force FIFO in the east cap"); the floorplan
       check holds the pin order.
     - closed in release 1.1: output registers 20.3 µm from their pins on average, rank correlation +0.98; top setup +23.0 ps, hold +8.2 ps

Review of the force pin change
------------------------------

The change behind C6, which moved the force pins and fenced the FIFO's
control, was reviewed from the requirements and the changed plan alone, as
the first round was. The cases below were found in the plan's text as first
changed (data pins over the whole east edge, control strip 8 µm high at the
band's middle); the second was then seen on the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - The band's middle, y = 96.39 µm, is the boundary between data slots 55
       and 56, so "valid and ready at the middle of the band" puts both
       control pins on one point among the data pins, and the plan gives
       them no layer.
     - low
     - The plan gives the control pins their own places on M4, 1 µm either
       side of the band's middle, with no data pin in the band.
     - ``make check-floorplan`` (pins on their edges, data pins in bit
       order and out of the band).
     - closed
   * - P2
     - The control strip (y = 92.39 to 100.39 µm over the cap's width) holds
       the rows of data slots 54 to 57, so those bits' entries and output
       registers cannot stand beside their pins. On the layout of 551a630
       the bits whose pins faced the band stood 20 to 110 µm from them.
     - low
     - Data pins north and south of the band, whose rows in the east cap
       hold the charge multiply; bits 0 to 55 south, 56 to 111 north.
     - ``make analyses`` (record "Force FIFO in the east cap").
     - closed in release 1.1: copies of a bit 11.3 µm from its pin (median), ten bits still over 30 µm
   * - P3
     - The plan gave neither the port budgets nor what they count from. Read
       from the edge at ``clk``, a force output register at the allowed
       595 ps insertion would miss the 391 ps left by the 417 ps budget by
       over 200 ps, and hold at the ports had no minimum delay to be judged
       against.
     - medium
     - The clocking section gives each port's outside share, that it counts
       from the register nearest the domain's mean arrival, and the minimum
       delay of 0 ps.
     - Sign-off of the top (the constraints use that reference).
     - closed

Hand-off review of release 1.1
-------------------------------

Release 1.1 was read as a receiving team would read it. Five points would not
have been accepted at hand-off, and each had a failing case in the release's
own records. The RTL and the outline did not change. The record "Release 1.2"
holds the run that covers each row, and "Flow against sign-off" the
correlation table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - The router's own extraction, which the repairs after routing read,
       does not match the open extractor that sign-off runs: the clock mux's
       select passed the flow and failed sign-off's slew limit (333.7 ps
       against 320 ps), and the west clock branch read 6.6 ps faster in the
       flow.
     - high
     - Every routed stage writes its DEF and takes its parasitics from the
       open extractor with the kit's rules and via resistances; the SPEF
       equals sign-off's apart from the date line. The final timing of each
       level, mode and corner is set beside sign-off's.
     - ``make correlation`` (record "Flow against sign-off").
     - closed in release 1.2: both levels' SPEF equal sign-off's; hold equal and setup within 1 ps at every level, mode and corner but for output paths (7 to 43 ps pessimistic in the flow) and the top's func SS row (+2.4 ps in the flow, from the budgets' reference register); the open extractor exposed an 81.1 ps clock edge at the root, mended by a wider clock port wire
   * - D2
     - The ECO stage mended two faults of the clock root after routing: the
       mux's select inverter that placement left at the die's north-west
       corner, about 680 µm of wire from the mux, and the divider's data
       loads hung on its clock branch.
     - medium
     - The clock stage feeds the select inverter from the mux's test input
       net, removes the buffers between and places it a row above the mux,
       and puts the divider's data loads behind a buffer a row above the
       flop once the chains are restitched. Those nets are held with the
       clock nets. The ECO stage keeps timing repair and its gates only.
     - Sign-off of the top (electrical, clocks); ``make check-clocks``.
     - closed in release 1.2: select inverter beside the mux and the divider's data behind ``clock_div_data`` from the clock stage on; worst clock edge 76.8 ps at SS; the ECO stage ran one timing round
   * - D3
     - Every SDC, the handed-off ones too, sourced the sign-off command's
       helper from its installed path for the port budgets, so a receiver
       could not read the constraints without this machine.
     - high
     - ``make handoff`` writes one SDC for each level, mode and corner with
       each budget's reference pin named and no file sourced.
       ``check-handoff-sdc`` compares every port's slack under it with the
       project's SDC on the hand-off layout, in a session refused every
       file outside the hand-off, and fails on a copy with one budget moved.
     - ``make check-handoff-sdc check-handoff-sdc-fault``.
     - closed: 12 SDCs, every port equal to the project's within 0.01 ps at every corner, the moved budget fails the check. The release run's shift files named references 3.2 to 3.3 ps of arrival from sign-off's, since the resolving session read the kit's clock gate as it is; after the release the session puts the constant on the scan flops and names sign-off's registers in both modes (views notes, "Constraints")
   * - D4
     - Under the shift constraints the open timer passes no rising edge
       through the kit's clock gate, so 31,041 of the top's 37,099 registers
       had no clock in the worst-path analysis, and the flow's shift hold
       stage was not shown to time those hops.
     - medium
     - Every shift session of the flow holds scan enable at the scan flops'
       SE pins, as the worst-path analysis and the model check do, and every
       layout session prints its count of registers without a rising edge
       and stops on any. The router's timer itself keeps the gate's rising
       arc (0 of 8,043 unclocked with scan enable held at the port).
     - Every layout log; ``make check-unclocked-fault``.
     - closed in release 1.2: 0 registers without a rising edge in every layout session of both levels, shift included; the planted fault stops the count
   * - D5
     - Ten force FIFO bits stood over 30 µm from their pins; the particle
       port's hold buffers rose from 357 to 587; the committed pictures
       printed a build folder of this machine.
     - low
     - Each FIFO output bit placed by script at the east end of the row of
       its pin and held there; the top's hold repairs keep nothing in hand
       at ends that already meet the margin (record "Particle port hold
       buffers"); captions name the make target and the commit.
     - ``make check-floorplan`` (bits within 2 µm, in order);
       ``make particle-hold``; the pictures.
     - closed in release 1.2: output register 0.96 µm from its pins on average (1.19 µm worst); particle port 420 hold buffers (587 in 1.1); captions name target and commit

Run counters ECO
----------------

The change that adds RUN_CYCLES and FORCE_STALLS (interface document, "Run
counters") and its ECO plan (integration notes, "Run counters ECO") were
reviewed from those texts and the specification alone, before the patch was
written, by a reviewer with no part in either. The cases below were worked
edge by edge. The fixes went into both texts before the RTL patch and the
ECO script were written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - A read whose address transfers on the same edge as START's write is
       taken one edge after START, not at A + 1, and the text gave three
       values for it (the last run's count, −1 and 0).
     - high
     - Reads are defined by the edge T at which the register unit takes
       them (A + 1, or A + 2 behind a write on the same edge) and return the
       state after T − 1.
     - Bench: every counter read in every run predicted from T, with a read
       and a write on one edge in the ``axi`` run.
     - closed on the development build: every counter read in all twelve runs predicted from its take edge, with START and a read on one edge reading 0 (record "Run counters ECO")
   * - E2
     - S = W + 1 held only with nothing else in hand, and the text did not say
       how long a window access keeps the register unit busy, so a START
       behind a window read could be taken at W + 2 unseen by the bench.
     - medium
     - The text gives the unit's occupancy per request: a window read taken
       at T lets it take the next request at T + 4, a window write at T + 5; a
       register access or a response held on R or B keeps nothing busy.
     - Bench: START right behind a window read and a window write.
     - closed: the ``axi`` run predicts every take edge from the occupancy rule; a counter read behind a refused COEF write during a run (taken at A + 2), START one edge behind a window read (S = W + 3), a read beside a response held on B (A + 1); a refused window access was found to keep nothing busy and the text now says so. A one-edge error in the window-read hold fails the run; one in the window-write hold cannot show, since a window write is only taken while the counters stand still
   * - E3
     - With no reset on the stall registers and no BUSY term, stalls in
       flight at a core reset would be counted after it.
     - medium
     - The stall register at the force port and one per column pair take
       the core reset at the units' depth, as the credit return does; the
       AXI reset clears neither counter.
     - Bench: a core reset with records waiting and ``force_ready`` low,
       then both counters read 0; an AXI reset alone mid-run.
     - closed: stall registers reset with the units; a minimum-length core reset with a stall at every edge reads 0 after it; an AXI reset alone leaves the counts going on
   * - E4
     - "Nearest leaf, no new buffer" could put most of 64 counter flops on
       one held leaf, against an 80 ps clock slew limit with 76.8 ps in use,
       and did not keep the new flops off the SRAM, divider and mux nets.
     - medium
     - The stall register joins the leaf of ``out_valid_q``, each column
       pair's stall register the leaf of its ``ret_credit_q``, and the
       counter bits are spread over the register unit's ungated leaves with
       a cap on new sinks per leaf; the special clock nets are excluded.
     - ``make`` clock checks on the ECO layout (slew at every tree pin, every
       mode and corner); sign-off of the ECO level.
     - closed on the development build: leaves capped at 16 new flops and a 72 ps estimated edge; worst clock edge 77.3 ps at a new flop, sign-off's clocks and electrical checks and ``make checks-eco`` pass
   * - E5
     - A new flop placed in a chain between flops of another clock leaf adds
       leaf changes inside a group, and the ECO rounds repaired hold in the
       functional mode only.
     - medium
     - Each new flop goes into the chain inside its own leaf's group, and
       every round also repairs hold under the shift constraints at FF.
     - Sign-off shift hold of the ECO level; scan shift and capture on the
       ECO netlist.
     - closed on the development build: each group stitched beside a flop of its own leaf; shift hold repaired before the rounds (4 buffers); sign-off shift hold +8.5 ps at FF; scan shift and capture pass on the ECO netlist
   * - E6
     - The mapping from the new synthesis to the database was unchecked: a
       renamed register, a new clock gate or restructured logic outside the
       patch would be rebuilt or lost silently.
     - medium
     - The ECO stops when a database register is missing from the new
       netlist, when the new registers are not exactly the planned 69, or when
       the new netlist has a clock gate that the database lacks. The rebuilt
       endpoints are listed by unit.
     - Sign-off equivalence of the ECO level; the ECO's guard seen to stop on
       a renamed register.
     - closed: the guards stop the ECO on a renamed register (``make eco-guard-fault``); 35 changed endpoints and 69 new registers, all in the patched units' cones; sign-off ``equiv`` and ``rtl`` pass, and ``make eco-compare`` proves every endpoint against the reference
   * - E7
     - Saturation takes 2^32 − 1 cycles, which no port-level run reaches, and
       the read formulas had no cap.
     - medium
     - The formulas are capped at 0xFFFFFFFF. A separate bench presets both
       counters near all ones during a run and checks saturation, hold and
       the clear at START.
     - The saturation bench (``tb/kse_counters_tb.sv`` in the patch), run by
       ``make`` and by sign-off's coverage and mutants.
     - closed: ``make sim-counters`` passes with seeds 1 and 2, and it caught the saturation term removed and high bits stuck at 0 when tried by hand; it is not a sign-off bench, since it reaches inside the design
   * - E8
     - A START taken at P + 6, the edge at which BUSY falls, had no stated
       outcome.
     - low
     - Stated: it gets SLVERR, since BUSY is high in the cycle of the take;
       the first START that can be taken is at P + 7.
     - Bench: START written so that it is taken at P + 6 and at P + 7.
     - closed: seed 2 of the backpressure run takes START at P + 6 (SLVERR), seed 1 at P + 7 (accepted)
   * - E9
     - The row "``force_ready`` low for a whole run" described a run that never
       ends.
     - low
     - Restated as low from the first record until a given edge, with a
       separate row for a ready that never rises.
     - Bench: the backpressure runs.
     - closed: the backpressure runs hold ``force_ready`` low from START until every record waits, then release the last record at a chosen edge
   * - E10
     - STATUS said BUSY falls when the last record transfers; the counters
       section said six edges later.
     - low
     - STATUS gives both edges and points to the counters section. The
       specification's credit text gives the edge of every register of the
       credit return and the same fall of BUSY at P + 6.
     - Bench: STATUS and window reads around P + 6; the backpressure runs
       with the credit registers printed at every edge.
     - closed: STATUS restated, and the specification's section "Credits and the force FIFO" reworded to the RTL's edges (credit counted and ``particle_ready`` up at P + 5, next particle and BUSY's fall at P + 6, a loop of 26 edges where it said 27, so six spare records where it said five). The backpressure runs (seeds 1 and 2) on the ECO's patched RTL at commit 7779631, with the credit registers printed at every edge, show all 610 credits at P to P + 4 and counted at P + 5; in the 21 cases where the particle port waited for that credit, ``particle_ready`` rose at P + 5 and 14 had a particle at P + 6, the rest waiting on the source; BUSY fell at P + 6 after all nine runs. The workload run keeps 32.000 terms per cycle with 26 credits and drops to 31.508 with 25

We also checked whether a lost reset of ``u_force_out.stall_q`` (the
register without its reset term) can change an output, and it cannot. The
register feeds only the stall registers of the column pairs and, through
them, FORCE_STALLS. Its input is ``out_valid_q & ~force_ready``, and
``out_valid_q`` is cleared by the unit's region register, one edge ahead of
``rst_q``. At every edge at which the reset term would act, ``force_valid`` is
therefore already low and the input is 0, so the register loads the same
value with or without the term. This holds for any reset length and whatever
waits at the port when the reset begins. A stall at the edge that clears the
port is loaded in both cases and is dropped at the next edge, when the column
pairs and the register unit are in reset. A reset cannot end with
``force_valid`` high, because the port stays low until a new pass-two particle
has gone through the pipeline. The stall counter has no BUSY term, so a stray
stall that reached it after a reset would read as FORCE_STALLS = 1 until the
next START, but none reaches it. The equal reset depth of the stages would
hide a stray bit only for a reset that holds the units for two edges or more.
The early clear of the port register leaves no stray bit at any length.

- A proof by induction on kse_force_out (SBY, smtbmc with z3, from any start
  state) holds the register without its reset term equal to ``stall_q`` from
  the second edge on. It fails when ``out_valid_q`` is cleared by ``rst_q``
  alone.
- In all twelve bench runs of the ECO's patched RTL at commit 7779631, a copy
  of the register without reset matched ``stall_q`` at every edge. Four core
  resets in those runs began with a record stalled at the port.

The mutant is therefore equivalent and no weakness of the bench. It differs
only before the first core reset, where the block's state is undefined.

1.4 GHz grade
-------------

The 1.4 GHz grade (specification, "1.4 GHz grade") was reviewed from the
specification, the interface document, the record "1.4 GHz grade: the
signed-off layouts at 714 ps", the grade's limits and constraints of both
levels and modes, and its one RTL change (the force FIFO's entry gates under
``KSE_GRADE_1400``) with kse_force_out and kse_particle_in, by a reviewer with
no part in the plan. To check the cases we simulated kse_force_out alone with
and without the macro, timed the released layouts flat under the grade's
functional constraints at SS, and timed the released tile in shift mode at FF.
Rows G1 to G6 are faults. Rows G7 to G16 are cases that were worked and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The record lists the force FIFO and force port class at −87.2 ps on
       109 endpoints (``count_q[1]`` to ``out_q[11]``, 14 cells, no SLVT) and
       ``force_ready`` to ``count_q[0]`` at −40.4 ps. "Fixes by class" has no
       fix for this class. Its third item covers only the entries' clock gate
       enables, which the record counts as clock gate enables.
     - medium
     - Name the class in the item for synthesis at 714 ps and the top's
       repairs, and give its slack in the trials, together with
       ``force_ready`` to ``count_q`` and ``wr_ptr_q``, which still pass
       through ``out_free``, ``bypass`` and ``fifo_write``.
     - Worst paths by class on the grade's routed top, flat, at SS.
     - closed: the item names the class; flat timing of the whole grade reads +9.66 ps of setup at SS and the grade top's sign-off +9.7 ps (record "1.4 GHz grade: tile and top trials")
   * - G2
     - The section keeps the top's 1.5% static IR limit but gives no
       estimate. The released top reads 1.19% (8.31 mV) at the coefficient
       SRAM. Scaled by the SRAM allowance (6 mW for 5 mW) that is 9.97 mV or
       1.42%, and by the clock alone (833/714) 9.69 mV or 1.38%, against
       10.5 mV. About 0.5 mV is left for the leakage of the added SLVT (top
       5.7% to 14.9%, tile 2.3% to 10.2%) and the tile's 3% more area.
     - medium
     - Put the scaled estimate and the grid's margin in the section, and run
       static IR on the grade's top with 6 mW per SRAM and the workload's
       activity at 714 ps before its layout is taken as final.
     - Sign-off of the grade's top, power grid and static IR.
     - closed: the plan's figures give the drop, and the grade top's sign-off reads 1.41% (9.84 mV) against 1.5%, the tile 0.16% (record "1.4 GHz grade: tile and top trials")
   * - G3
     - The section says that the tile keeps 45% for its inputs and 40% for
       its outputs. The tile's constraints give 321 and 286 ps to the outside
       (input and output delays), so the tile keeps 714 − 321 − 25 = 368 ps
       and 714 − 286 − 25 = 403 ps.
     - low
     - Say that the outside gets 45% and 40%. The constraints are right.
     - Text only.
     - closed: the specification says that the outside gets 45% and 40%, and what the tile keeps
   * - G4
     - The expected figures give kse_top 73.1% utilization with no region.
       It cannot be the level's. At 73.1% of the 35,702 µm² that the sixteen
       tiles leave (106,787 − 71,085 µm²) the top's 31,831 cells would need
       0.82 µm² each, more than twice a scan flop (0.365 µm²). Release 1.1
       read 14.9%, 13.1% and 56.1% by region. If it is the east cap, it rose
       17 points, which the section does not explain, since the FIFO change
       adds no cell.
     - low
     - Name the region, give all three, and say what filled the east cap.
     - Region utilization of the grade's placed and final top.
     - closed in the text: the figure is of the top's core with the tiles and SRAMs counted as cells (72.9% so for the 1.2 GHz top); region figures are still to run
   * - G5
     - Both shift constraint files of the grade still call the 80 ps clock
       edge about a tenth of the core period. At 714 ps it is 11.2%, about a
       ninth, as the functional files say.
     - low
     - Write a ninth in both shift files.
     - Text only.
     - closed: both shift files say a ninth
   * - G6
     - The expected figures give hold in functional mode only. The released
       tile's tightest shift hop at FF (``in_data_q[82]`` to the SI pin of
       ``in_data_q[77]``) holds by +9.9 ps with an LVT launching flop whose
       clock-to-output is 30.0 ps. The SLVT scan flop (SDFHx1) is 3.4 to
       5.2 ps faster at FF over the library's first slews and loads, so a
       setup swap of a launching flop in the final rounds leaves about +5 ps
       on such a hop.
     - low
     - Add hold in shift mode at FF for both levels to the trials' figures.
     - Sign-off hold in shift mode at FF on both grade levels.
     - closed: sign-off reads +12.3 ps of hold at FF in shift mode in the tile and +9.9 ps at the top (record "1.4 GHz grade: tile and top trials")
   * - G7
     - Force FIFO under the macro, edge by edge. An entry's gate now opens
       for every record at ``wr_ptr_q``, not only on ``fifo_write``. The added
       writes are the bypassed records, and a bypass needs ``count_q`` = 0,
       where ``wr_ptr_q`` equals ``rd_ptr_q`` and no entry is live. With the
       FIFO full (``count_q`` = 31, ``out_valid_q`` high) all 32 credits are
       out, so ``rec_valid_q`` is low and no entry is written under either
       rule. A pop and a push on one edge write through ``fifo_write`` as
       before. A core reset clears ``rec_valid_q``, the count and both
       pointers at ``rst_q`` and ``out_valid_q`` one edge earlier. In scan
       shift ``scan_en`` opens every gate under both rules. The head is read
       only when ``count_q`` > 0, and ``out_q``, ``out_valid_q``,
       ``credit_q`` and ``stall_q`` keep their inputs.
     - none
     - None needed. The ports, the credits and FORCE_STALLS see no change
       for any ``force_ready`` sequence. Note that this rests on the empty
       FIFO at every bypass rather than on the credits.
     - kse_force_out alone with and without the macro, 400,000 cycles with
       random backpressure and 133 core resets. The force port and credit
       traces were equal at every edge, with 157,388 edges at a count of 31,
       4,510 edges with a push and a pop at a count of 30 and 72,909 bypassed
       records written into a free entry. The bench's backpressure runs with
       the macro.
     - closed: the grade tile's sign-off bench, the twelve runs of the top bench with the macro at 714 ps, backpressure and resets included, passed (record "1.4 GHz grade: tile and top trials")
   * - G8
     - A stage that lengthens pass two or the credit loop. No stage is added
       at either level and the change adds no register between ``rec_q`` and
       ``out_q``, so a bypassed record still reaches the port at E + 20
       (limit 23) and the loop stays 26 edges against 32 records.
     - none
     - None needed.
     - Bench latency (at most 23 in the grade's limits) and 32 terms a cycle,
       and equivalence of each netlist with its RTL, which catches a moved
       register.
     - closed: that bench reads a pass-two latency of 20 edges and 32.000 terms a cycle
   * - G9
     - SRAM paths at 714 ps. The record gives +108.4 ps into the SRAMs and
       +373.9 ps out of them. The macros' typical clock-to-output is 218 ps
       (240 ps with the 10% derate) and their setup and hold are 50 ps, which
       the derate, set on cell delays, leaves as they are. Were SS 1.5 times
       typical (327 and 75 ps), the classes would keep about +287 and
       +83 ps. The macros' minimum period is 157 ps.
     - none
     - None needed. The figures stay estimates, as the section says.
     - Worst paths by class on the grade's top at SS.
     - closed as an estimate: the grade top's sign-off passes every SRAM path at SS and FF on the typical-only views
   * - G10
     - Reference register of the port budgets. In the flat session of the
       released layouts the ``core_clk`` reference is
       ``u_force_out.g_entry[26].data_q[52]`` in the east cap, at the mean of
       37,066 registers (358.3 ps), and the particle port at the other end
       of the die counts from it. The reference is the register nearest the
       mean, so one in a far tile would move the budgets by less than 1 ps.
       The input delay starts at its late arrival (385.3 ps) with no
       common-path credit (0.0 on ``force_ready`` to ``count_q[0]``, which
       shares 221.3 ps of tree with it), wherever it sits. The flat mean is
       3.6 ps later than the mean over the top's own 7,994 registers
       (354.7 ps), so input ports read 3.6 ps worse flat.
     - none
     - None needed for the rule. The top's +5.1 ps in the trials is the
       flow's own figure and keeps 1.5 ps if its worst path is an input port
       timed flat.
     - Flat timing of the grade's top at SS, port paths included.
     - closed: with setup repaired to 10 ps at the top, flat timing reads +9.66 ps at SS, port paths included; at 0 ps it read −3.34 ps on three port paths, as this row predicted (record "1.4 GHz grade: tile and top trials")
   * - G11
     - Hold at FF after the SLVT swaps, tile timed flat. The trials give
       +12.3 ps (tile) and +9.9 ps (top). On the released layouts the flat
       top read +8.5 ps against +9.9 ps for the tile alone, a loss of 1.4 ps.
       The tile's +13.9 ps of setup (its target was 20 ps) still covers the
       few ps that flat timing takes.
     - none
     - None needed.
     - Flat timing of the grade's layouts at FF, and sign-off hold at FF.
     - closed: flat hold at FF reads +9.90 ps in both modes, sign-off +12.3 ps (tile) and +9.9 ps (top)
   * - G12
     - Clock slew, skew and insertion with the same top tree. None of the
       three limits depends on the period. In the flat session every
       ``core_clk`` register but the divider's flop arrives between 325 and
       392 ps at SS (67 ps of spread against 100 ps, 392 ps against 595 ps)
       and every ``axi_clk`` register between 403 and 405 ps (against
       714 ps). The 80 ps edge drives the same loads through the same tree.
     - none
     - None needed. The grade's tile tree is new and is measured again.
     - Clock-pin slew at every corner and mode on the grade's layouts, and
       sign-off skew at the port registers.
     - closed: core insertion 412.1 ps, AXI 451.5 ps, skew 46.0 and 3.7 ps, worst clock edge 73.0 ps (top) and 62.7 ps (tile) at SS, every tree pin read at every corner and mode, and sign-off's clocks check passes at both levels
   * - G13
     - Budgets and rounding. Every figure of the targets table equals the
       grade's limits and constraints (286, 357, 643 and 714 ps and 6 mW at
       the top, 321 and 286 ps in the tile's constraints). Each share is
       rounded to the nearest ps (285.6, 642.6 and 321.3), which moves a
       budget by 0.4 ps at most, and 5 mW × 833/714 = 5.83 mW rounds up to
       6 mW.
     - none
     - None needed.
     - Sign-off of both grade levels against their limits.
     - closed: both grade levels pass sign-off against their limits
   * - G14
     - SLVT at most 25% per level. The trials give 10.2% (tile) and 14.9%
       (top). The run at 27% swapped from the clock tree stage on, and the
       plan keeps tile swaps to the final rounds.
     - none
     - None needed.
     - The Vt share check on the grade's final layouts.
     - closed: the project's Vt check reads 10.2% (tile) and 14.9% (top) on the final layouts
   * - G15
     - Constraints left at 1.2 GHz values, reset bound and exceptions. Both
       modes of both levels carry the grade's numbers. The reset bound is
       714 ps in both top files, one period as at 1.2 GHz, so a reset edge
       still reaches the synchronizer within one ``clk`` cycle and the
       reset lengths and release edges stay as specified. No multicycle path
       is set, and the only false paths (the reset pins' hold, the scan
       outputs in functional mode) carry their reasons.
     - none
     - None needed.
     - The bench's minimum-length reset runs and sign-off's check of the
       longest maximum delay (714 ps).
     - closed: the bench's reset runs pass at 714 ps and sign-off's sdc check passes with a longest maximum delay of 714 ps at the top
   * - G16
     - The output register's clock gate still takes ``force_ready`` (through
       ``out_free`` into ``out_load``), with its clock about 90 ps ahead of
       ``count_q``'s. On the released top at 714 ps this path holds by
       +29.9 ps after the gate's 47.9 ps setup. It is two gates deep besides
       buffers, where the entries' path also passed ``bypass``, ``fifo_write`` and the
       pointer decode to 31 gates.
     - none
     - None needed.
     - Worst paths on the grade's top at SS.
     - closed: the grade top's sign-off passes, with +9.7 ps of setup at SS as its worst

Spare cells and the counter clear
---------------------------------

The spare cells of the grade (specification, "Spare cells") and the counter
clear made in metal on them ("Counter clear, a metal-only change", and the
interface notes' "Counter clear") were reviewed from the requirements, those
sections, the level's sign-off configuration, the scripts and the grade's
layouts with spares, by a reviewer with no part in the plan. The reviewer
read the timing of the grade top's sign-off run, applied both patches in
order to a scratch copy, and ran no flow. Rows S1 to S8 are faults. The
cases that were worked and held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - At SS every counter's D pin has 31 to 48 ps of setup, and the START
       path reaches them through the shared clear with 35 ps. A spare NAND2x1
       put in series for 13 loads costs about 75 ps, so a split on that path
       misses by about 40 ps, and the plan ranked its sites by gates and
       moved pins alone.
     - high
     - Weigh each site by the start's slack at the pins it touches, with the
       spare's own delay, and keep nets behind hold buffers out of the pool.
     - The ECO's timing before and after, and sign-off slack at the ECO
       level.
     - closed: the plan weighs each pin's slack; the ECO's own timing reads +6.8 ps of setup at SS (from +28.1) and sign-off's slack check passes
   * - S2
     - The plan said the ``regs`` cluster holds buffers for drive and hold,
       but the patch builder emitted only logic gates, so a group of 34 loads
       would hang on a single x1 gate.
     - medium
     - Let the builder put a spare buffer behind a site gate when the moved
       load is large.
     - The ECO's patch report and sign-off's electrical check.
     - closed: the patch drives the moved loads through two BUFx4 and two BUFx2 spares; the electrical check passes
   * - S3
     - A tie cell whose eight loads are all taken by the patch keeps only its
       driver, and a one-pin net gets no wire, which would stop the route.
     - medium
     - Leave a net of fewer than two pins unrouted.
     - The ECO's route.
     - closed: ``spare_regs_tie4_net`` is left with its driver alone and no wiring, and the route and its checks pass
   * - S4
     - The grade's hand-off settings were expanded before the ECO's folder
       was defined, so the hand-off read its top from an empty folder.
     - high
     - Expand them when used, and name the hand-off's top in the notes.
     - ``make handoff-1400``.
     - closed: the settings are expanded when used; the grade's hand-off is built from the ECO's top and its checks pass
   * - S5
     - The comparison of every endpoint with the reference ran only at the
       edit, so a wrong patch could reach the GDS and the hand-off.
     - low
     - Make the final stage need the comparison.
     - ``make clear-final``.
     - closed: the final stage needs the comparison of its own netlist
   * - S6
     - No bench read STATUS after a clear while idle, and none presented a
       clear while a window access kept the register unit busy.
     - low
     - Read STATUS after every clear, and clear behind a window read and a
       window write.
     - ``make sim-clear`` and the bench's ``counter_clear`` test.
     - closed: both benches read STATUS after every clear; a clear behind a window read is taken at W + 3 and one behind a window write at T + 12, each checked, and two planted faults fail the new checks
   * - S7
     - The spare check does not read the keep-outs (slice columns, the
       tile's pin strip, the SRAM pin bands), so a spare moved into one
       would pass it.
     - low
     - Add a keep-out test with a planted fault.
     - The spare check.
     - open: the layouts are clear of every keep-out (tile clusters at y 19.6 to 21.5 and 58.7 to 60.6 µm against slices at 33.75 to 45.9 µm; the ``regs`` cluster from x 14.58 µm, the pin band to 14.546 µm), but the check does not judge it
   * - S8
     - The plan's spare shares, the width of the ``regs`` cluster and the
       routing layers and antenna step did not match the layouts and the
       scripts.
     - low
     - Correct the text and name the run.
     - None needed.
     - closed: the shares are of the final layouts (1.08% and 1.98%), the ``regs`` cluster is given as about 6 µm across, the route uses M2 to M4, and the kit has no antenna rules

Worked and held: the spare flops arrive within each level's own spread of
clock arrivals (tile 129.6 to 132.8 ps inside 125.0 to 144.6 ps, top 346.9 to
378.8 ps inside 341.2 to 380.5 ps at SS); chain lengths and the full-scan
count include them; equivalence leaves spares out; every tie has at most 8
loads within 10 µm; the worst distance to a kind is 25.1 µm; the tile's pins
are clear of every cluster; the ``regs`` cluster is 5 to 12 µm from the
clear logic; hold on the new nets is at least 37.3 ps at FF before the patch
and only gains delay; every kind that the patch uses is in ``regs``; the
frozen set holds cells and fill; both patches apply in order at
``--fuzz=0`` into a copy that nothing of the 1.2 GHz part or the grade's base
reads; and the route holds every other net as special wiring.

AXI front end reset and clock crossing
--------------------------------------

The repair of the AXI front end (specification "Clocks", "Resets" and "Minimum
lengths") was reviewed from the requirements, the specification and the
interface notes, by a reviewer with no part in it. The reviewer worked each
reset alone and overlapping, at both phases of ``axi_clk`` and with two- and
three-edge synchronizers, through the RTL in the simulator, and ran no flow,
sign-off timing or scan capture. Rows A1 to A4 were found on a first version
and fixed before the layouts; A5 to A11 are on the version laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - ``rst_axi_root_q`` loaded on every edge while the core root was set,
       so with both pins released together it changed on an ``axi_clk``
       edge (184 of 15,450 edges in 400 overlapping cases). The front end
       masked it, since ``rst_front_q`` was set on both sides.
     - medium
     - Load the AXI root on ``front_load`` alone.
     - ``make sim-reset-edge``, its loads check (failed at edge 14 on that
       version).
     - closed: 0 changes on an ``axi_clk`` edge in the same cases
   * - A2
     - The specification said that ``rst_front_q`` is held one edge past the
       core root's fall; it falls three edges after it, on the edge after the
       first ``axi_clk`` edge that follows the divider's clear.
     - medium
     - State the edge.
     - ``make sim-reset-edge``, core cases.
     - closed
   * - A3
     - The counter clear's edges behind START and behind a window write moved
       from S + 8 and T + 12 to S + 10 and T + 14 with the response copies,
       and B and R of register accesses and B of window writes came one
       ``axi_clk`` edge late.
     - medium
     - Load each copy with the value that the unit's register takes on the
       same edge, so the edges are S + 8, T + 12, W + 2, A + 2 and W + 6
       again.
     - ``make sim-response-edge``, ``make sim-clear``, the grade's
       ``counter_clear`` run.
     - closed
   * - A4
     - The specification still said that the RTL without the grade's macro
       synthesizes to the 1.2 GHz netlists byte for byte.
     - medium
     - Remove the sentence.
     - None needed.
     - closed
   * - A5
     - With a three-edge synchronizer and r off an ``axi_clk`` edge, the AXI
       root is set at r + 4 and a write transfers on r + 5, the sixth edge,
       and completes; "accept nothing from at most 6 edges" reads as if the
       sixth edge were closed.
     - low
     - Say that the ports are low after at most the sixth edge, and a
       transfer on it is still taken.
     - The reviewer's bench only; the project's bench runs the two-edge
       synchronizer.
     - closed in the specification
   * - A6
     - The register unit cannot take a request at n + 3: its channels re-arm
       on that edge, so the earliest take is n + 4. No test can see it, since
       the first transfer is at n + 5.
     - low
     - Correct the text.
     - None possible at the ports.
     - closed
   * - A7
     - The specification said that the sequencer sees the AXI reset; it has no
       such input, and the register unit's channels drop requests.
     - low
     - Correct the text.
     - None needed.
     - closed
   * - A8
     - ``s_axi_rdata`` stays unknown after a reset from power-up until the
       first read, since the read data register has no reset; the
       specification said the AXI domain leaves a reset in a known state.
     - low
     - Say "control registers", and state in the interface that
       ``s_axi_rdata`` is undefined until the first read.
     - The four-state run checks control outputs only.
     - closed in the documents
   * - A9
     - In shift mode every ``clk`` edge is an ``axi_clk`` edge, while
       ``load_q`` still alternates, so the crossing rule holds in functional
       mode only.
     - low
     - Say so.
     - ``make scan-shift``, ``make scan-capture``.
     - closed in the documents
   * - A10
     - ``rst_core_seen_q`` and ``u_clock_div.rst_seen_q`` are the same
       register, kept twice.
     - low
     - Take the divider's register out to the top.
     - None.
     - open: two flops, left as they are
   * - A11
     - A core pin pulse shorter than the minimum (the synchronizer passing a
       one-edge pulse) with r off an ``axi_clk`` edge lets the core-root
       term of ``rst_front_q``'s load clear it on an ``axi_clk`` edge, where
       simulation and silicon differ for one edge.
     - low
     - None required: the specification bars such pulses.
     - None.
     - open, outside the specification

Worked and held: each reset alone at 4 to 6 cycles, at both phases and both
synchronizer depths, with a write and a read aimed at r − 6 to r + 8 on a
register and on the coefficient window: the port closes at r + 3 or r + 4
(one edge later with three synchronizer edges), the last take is at m + 2,
nothing transfers from m + 2 to n + 4, and a write on or before the closing
edge with the unit free completes; 400 random overlapping resets of 4 to 17
cycles in both orders, with no write lost or taken twice and ``axi_phase``
matching ``axi_clk`` on every edge; no transfer with the front end, the
register unit or the sequencer in reset; four-state power-up with the AXI pin
high or low, with q the first edge after the core pin rises: ``axi_phase``
known from q + 2 and the AXI ready and valid outputs from q + 4; the response
edges of the interface notes.
