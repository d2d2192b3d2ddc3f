1.4 GHz grade: spare cells
==========================

We put spare cells into both levels of the 1.4 GHz grade (specification,
"Spare cells") and built and signed them off again on the development build.
The figures below are of commit aac34f5's scripts, with the record renewals of
903aa30 and 980a530. Release 1.4's figures are from its release run of
17cf625.

What was inserted
-----------------

=========  ========  ==========  ======  ===========  ==============================
Level      Clusters  Spares      Ties    Share        Worst distance to a kind
=========  ========  ==========  ======  ===========  ==============================
kse_tile   4         172         40      1.08%        24.06 µm (ICG)
kse_top    29        532         124     1.98%        25.09 µm (XOR2)
=========  ========  ==========  ======  ===========  ==============================

The share is of the 19,692 and 33,159 other standard cells of the final
layouts, taps, decaps and fill left out. The spare check passed at both levels
(``make check-spares-1400``), and each of its planted faults failed it. Every
tile holds its 212 cells in all sixteen copies.

Two trials did not pass the check and were changed before sign-off:

- The first top had its hold buffer only in the ``regs`` cluster, so the
  30 µm target failed for that kind everywhere else (worst 555 µm). It now
  stands in every cluster.
- Cluster c02 stood against the coefficient SRAM's pin band, and four of its
  cells went 6.1 to 6.9 µm east of its centre. Centres now keep 3 µm from
  every keep-out.

Two flow scripts met the new placement for the first time and were mended:
the chain tracer did not pass a clock inverter (CKINVDC) that repair had put
on a chain, and the divider walk of the top's clock script took only
buffers, where repair had put an inverter pair. The top's tree also skips the
spare clock gates, which drive nothing.

Figures before and after
------------------------

Sign-off at 714 ps (slack in ps; shift at 10 ns):

===============================  ===========  ===========  ===========  ===========
Figure                           tile 1.4     tile spares  top 1.4      top spares
===============================  ===========  ===========  ===========  ===========
setup func SS / TT / FF          +14.0 /      +20.2 /      +9.7 /       +29.6 /
                                 +205.3 /     +205.5 /     +101.6 /     +114.1 /
                                 +283.0       +277.5       +142.6       +161.4
hold func SS / TT / FF           +30.4 /      +31.4 /      +20.6 /      +10.1 /
                                 +18.0 /      +18.7 /      +14.8 /      +12.8 /
                                 +12.3        +12.5        +9.9         +10.0
setup shift SS / TT / FF         +5,738.3 /   +5,750.7 /   +380.2 /     +353.9 /
                                 +5,813.0 /   +5,823.6 /   +453.5 /     +441.7 /
                                 +5,857.5     +5,865.5     +496.2       +491.9
hold shift SS / FF               as func      as func      +20.6 /      +20.3 /
                                                           +9.9         +10.1
cell area (µm²)                  2,767.1      2,800.1      5,751.4      5,820.6
utilization                      67.2%        68.0%        73.1%        73.1%
SLVT share                       10.2%        7.6%         14.9%        8.8%
power, typical (mW)              1.53         1.59         61.7         62.7
static IR drop                   0.16%        0.23%        1.41%        1.41%
clock latency (sign-off, ps)     136.9        135.3        421.7        387.7
clock skew (sign-off, ps)        13.7         19.6         309.4        306.3
===============================  ===========  ===========  ===========  ===========

The project's clock check on the final layouts read 408.2 ps of core
insertion at SS (limit 595) and 43.4 ps of core skew (limit 100), 415.1 ps
and 2.1 ps for the AXI clock, and no clock pin over 80 ps of slew. Flat
timing of the whole grade passed in both modes at SS and FF
(``make checks-1400``). The tile's chains hold 913 and 912 flops (909 and
908 before); the top's 32 chains, each through a tile's chain, hold 1,165 to
1,167. The
full-scan count names 8 spare flops in each tile and 29 in the top, all on
chains.

Causes of the moves over 2 ps or 2%:

- The spare flops are clock sinks. In the tile they add 0.041 mW of clock
  power and 0.015 mW of sequential power, 3.6% of the tile's power, and 6 ps
  of skew, since the four clusters stand away from the lanes' registers.
- The tile's worst IR node is its clock root buffer in both layouts. It now
  stands 4.5 µm further north, between straps, and feeds the larger tree:
  1.64 mV against 1.00 mV, still a third of the tile's 0.5% share.
- The fixed clusters changed the first placement of both levels, and so
  every later stage. The tile's timing view changed with it, and the top was
  synthesized again over the new view (28,900 cells, 76 fewer). The top's
  repairs then ended 20 ps further from the setup limit with 2,026 fewer SLVT
  cells, and its hold at SS and its shift setup came out 10 and 26 ps lower,
  within the margins. We did not trace these moves path by path.
- The top's power rose 1.6%, with 29 more clock sinks, 69 µm² more cells and
  the resynthesis.

Sign-off
--------

The tile's run ended SIGNOFF PASS with 28 checks once its power record was
renewed (1.534 to 1.588 mW). The top's run passed every check but two: its
record (setup moved by more than 2% of the period, renewed in 980a530) and
its levels check, which read the tile's first run before that renewal. Both
levels are signed off together by the release run.
