Closure of both levels
======================

The layouts as they first signed off (record "Top clock tree, routing and
sign-off", commit 4b846ae, built stage by stage) passed with a top setup
margin of +3.1 ps, about 20,000 repair buffers at the top and an SLVT share
of 21.0% that met the limit only through the hold buffers in its
denominator. We read the worst paths and the inserted cells (records "Worst
paths by class" and "Inserted cells and SLVT share"), traced six findings to
their causes and changed the layout flow. The RTL and the outline did not
change. The figures after come from the clean ``make signoff`` of commit
47473db (record "Clean sign-off run of commit 47473db") and from the release
run of commit 27350a7 (record "Release 1.0"), whose top layout differs from
the clean run's by the placed scan chains (commit 6e1c0a2) and by a buffer
for the divider's data loads (commit 27350a7).

Before and after
----------------

Slack is sign-off's: setup at SS, hold at FF, the worse of the two modes.
Cell counts are the top's own kit cells as the Vt check counts them, from
``make repair-counts``.

==========================================  ========================================  ===========================  ===========================  ===========================
Figure                                      4b846ae (landed)                          47473db (clean run)          27350a7 (release)            bdd5e71 (release 1.1)
==========================================  ========================================  ===========================  ===========================  ===========================
kse_top setup, SS                           +3.1 ps                                   +26.5 ps                     +15.8 ps                     +23.0 ps
kse_top hold, FF                            +9.9 ps                                   +7.7 ps                      +6.0 ps                      +8.2 ps
kse_top setup in shift, SS                  \-                                        +500.7 ps                    +550.9 ps                    +603.3 ps
kse_top hold in shift, FF                   −43.5 ps before the shift repair stage    +7.7 ps, no shift repair     +6.0 ps, no shift repair     +8.2 ps, no shift repair
kse_tile setup, SS                          +22.0 ps                                  +27.6 ps                     +27.6 ps                     +27.6 ps
kse_tile hold, FF                           +9.6 ps                                   +10.8 ps                     +10.8 ps                     +10.8 ps
kse_top cells                               56,752                                    32,352                       32,067                       31,709
kse_top hold buffers                        11,990                                    2,208                        2,052                        2,088
kse_top hold buffers on scan inputs         8,644                                     256                          271                          264
kse_top electrical repair buffers           about 9,800                               620                          542                          527
kse_top shift-stage hold buffers            2,653 (3,181 on a first layout)           0                            0                            0
kse_top cell area                           7,581.5 µm²                               5,639.0 µm²                  5,624.6 µm²                  5,617.2 µm²
kse_top SLVT, all cells                     21.0%                                     5.8%                         6.5%                         5.9%
kse_top SLVT without hold buffers           26.6%                                     6.2%                         6.9%                         6.3%
kse_top SLVT without all repair buffers     27.6%                                     6.6%                         7.2%                         6.7%
kse_tile SLVT, all cells                    2.9%                                      2.2%                         2.2%                         2.2%
worst clock slew, top / tile, SS            71.0 / 41.4 ps, no limit                  74.7 / 50.2 ps, limit 80 ps  74.4 / 50.2 ps, limit 80 ps  76.1 / 50.2 ps, limit 80 ps
power on the workload, TT                   53.7 mW                                   51.1 mW                      51.1 mW                      51.1 mW
==========================================  ========================================  ===========================  ===========================  ===========================

C1. Setup margin of the top
---------------------------

The worst path of the landed top ran from ``u_spine_0.sum_z_q`` into the
group adder of ``u_spine_1``, a carry chain between two column pairs. The
ECO stage padded the clock taps on extracted wires with whole buffers,
which put pair 0 later than pair 1 and took the margin from that path, so a
rebuild or the first ECO after release could have turned it negative.

The taps are now balanced once, on estimated wires after the tree, and the
ECO stage leaves them as they stand and only reports each tap's mean
arrival. The ECO then swaps SLVT cells back to LVT wherever setup keeps
30 ps (C3). On the clean run the top's setup is +26.5 ps at sign-off, and
its worst path is inside a tile (the sine and cosine table, +22.2 ps flat,
the same as the tile alone). The top's own path classes sit between +29.6
and +31.0 ps, which is the recovery's margin, and the AXI class, padded with
hold buffers before, went from +11.1 to +78.5 ps. Hold is +7.7 ps at FF,
on a scan hop inside the group adder's sum register. The release layout,
whose placed chains changed (commit 6e1c0a2), reads +15.8 ps of setup and
+6.0 ps of hold at sign-off; its worst flat setup path is on the particle
port (+6.5 ps with the layout's own extraction, record "Worst paths by
class", section "Release layout"). Both levels meet the aim of +10 ps setup
and +5 ps hold at sign-off in both modes, the top's hold by 1.0 ps.

C2. Inserted cells at the top
-----------------------------

Three causes made most of the repair load.

- The chains were stitched by place, and cut by x through the force FIFO,
  whose 32 entries each have a clock gate. The east cap's chains changed
  clock leaf at two flops of every three, and each change was a Q to SI
  wire across the skew of two gated branches at FF: 7,468 hold buffers sat
  between two different clock gates. The chains are now regrouped by clock
  leaf once the tree stands, at both levels: each leaf's flops stay together
  in placed order, and a chain changes leaf only where a group ends. Hold
  buffers on scan inputs fell from 8,644 to 256. No lock-up latch was
  added: the remaining leaf changes are few enough that hold buffers serve.
- The router buffered against crosstalk on 12,854 nets into and over the
  tiles, which no limit asks for. The layout hook turns that repair off
  (``tools/``), and the electrical buffers fell to 620.
- The shift stage repaired hold on D pins that shift never captures (951
  buffers in the AXI slave). C4 removed its cause.

Of the 2,208 hold buffers left, 1,480 are on functional D pins (588 on the
particle port's bits, 456 in the AXI slave), 431 on SRAM pins and 256 on
scan inputs. The spine's long nets are buffered by setup repair at
placement (3,375 buffers, 2,834 of them kept); no repeater plan was written
ahead of it.

C3. SLVT share
--------------

Electrical repair runs with SLVT held back, but setup repair swapped cells
to SLVT at every stage, and nothing swapped them back. The ECO stage now
ends with an LVT recovery: each SLVT cell whose paths keep 30 ps of setup
is swapped to LVT at the same size, which needs no new routing. On the
clean run it swapped 5,329 cells and took the top from 22.3% to 5.8%.
With the hold buffers left out the share is 6.2%, and without every
inserted buffer 6.6%, so the limit no longer rests on the buffer count. Of
the top's SLVT cells, 984 sit on group adder paths, 178 on the registers,
sequencer and turnaround and 143 on other spine paths; 527 are on no
endpoint's worst path, 395 of them clock buffers. The recovery leaves every
cell with a clock pin alone, so 664 SLVT registers stay SLVT, 408 of them
with 50 ps or more of setup.

C4. Port hold in the shift mode
-------------------------------

In shift, ``test_mode`` clocks the AXI front end from ``clk`` through the
clock mux's test input. The delay chain ahead of that input is sized at
placement, on a divided branch that repair later shortens, and on routed
wires it clocked the AXI registers 50 to 70 ps behind the core registers
on the landed layout. Their port inputs are timed against the core's mean
arrival, so ``s_axi_wvalid`` into ``u_axi_slave.wr_data_q[26]`` missed hold
by 43.5 ps at FF, and a shift stage added 3,181 hold buffers, most of them
on functional D pins.

The shift stage now trims that chain on the routed wires until the AXI
registers' mean late arrival is within half a buffer of the core's. On the
clean run the AXI registers stood 114.7 ps behind before the trim; it
removed 6 chain buffers and left 0.1 ps between the two. No shift hold
repair is needed, the stage inserts no buffer, and sign-off reads +7.7 ps of
hold in shift at FF, the same scan hop as in func. The constraints stayed as they were,
since the specification times the port against ``clk`` in every mode.

C5. Clock edge limit
--------------------

Every SDC of both levels and modes now limits clock edges to 80 ps
(``set_max_transition -clock_path 80``), about a tenth of the core period
and inside the library's 5 to 320 ps slew range. The reason stands beside
each limit: at SS the scan flop's clock-to-output grows by 6 ps from a 40 ps
to an 80 ps edge and by 8 ps more at 160 ps, and that growth differs from
tap to tap, so a slower edge would spend the setup uncertainty. The project's clock check reads the slew at
every pin of the clock network (buffers, gates, the mux, the divider and
the clock pins of registers, SRAMs and tiles) at SS, TT and FF in both
modes, and ``make signoff`` fails where one is over. On the clean run's
layouts it read 9,376 pins at the top and 2,064 in the tile; the worst were
74.7 ps at the top's root buffer input and 50.2 ps in the tile, both at SS.
The check was seen to fail on a planted fault (``make check-faults``), and
it failed the first release run of commit 37a2e37: its placed chains had
moved the layout, and placement repair had put the buffer of the divider's
data loads 58 µm from the flop, so the divider's output reached 84.2 ps at
the clock mux's inverter. The ECO stage now gives those loads a buffer
beside the flop (commit 27350a7), and the release layout reads 74.4 ps at
the top and 50.2 ps in the tile.

C6. The east cap and the force FIFO
-----------------------------------

The east cap is 25.9 µm wide and the die's full height. We read the FIFO's
write, read and output paths on the clean run's layout (record "Force FIFO in the east
cap"). The write side follows the data flow from the spine band, and
write data has +332.6 ps of setup. The read
side does not. Each output register is on average 52.6 µm from its pin and
103 µm at worst, because the force pins run in nearly the reverse of the
registers' bit order. The output paths still have +92.1 ps, and the FIFO's
tightest path is ``force_ready`` into the entries' clock gates at +26.9 ps.
No FIFO path limits the block, so the floorplan was left as it is for this
release. The proposals (pins spread over the east edge in bit order, or in
the order of the registers; the entries' clock gates moved into the band,
or ``force_ready`` registered) are recorded and not made. This finding
stays open.

Release 1.1 changed it. The force data pins now stand in bit order north and
south of the band, valid and ready at its middle, and the FIFO's control and
entry clock gates in a strip there. On the release layout of bdd5e71 the
output registers stand 20.3 µm from their pins on average (80.6 µm at
worst), in bit order (rank correlation +0.98), the control path has +24.6 ps
and the output paths +98.1 ps. Ten bits still stand more than 30 µm from
their pins (record "Force FIFO in the east cap"), and the row is closed with
that item open.

Not done
--------

- No lock-up latch was added to any chain, and no repeater plan was
  written for the spine ahead of repair.
- The LVT recovery does not touch registers.
- In release 1.0 hold at the top was +6.0 ps at FF, 1.0 ps above the aim,
  and flat timing read +6.5 ps of setup on the particle port against
  sign-off's +15.8 ps. Release 1.1 reads +8.2 ps of hold and +23.0 ps of
  setup at sign-off, and the gap to flat timing was traced to the flow's
  one extraction and the port budgets' reference (record "Worst paths by
  class").
