First synthesis and sizing
==========================

Runs ``make synth-tile-lanes1``, ``make synth-tile`` and ``make synth-top``
at commit 5ac1ace, slow-corner Liberty, LVT with SLVT allowed, registers kept
under their RTL names. Counts from ``make count`` (``build/kse_tile/counts.txt``)
and the synthesis report of the top.

==============  ======  =====  ===========  ======  ============
Netlist         Cells   Flops  Clock gates  SLVT    Area (µm²)
==============  ======  =====  ===========  ======  ============
tile, LANES=1   8,582   1,082  13           4.5%    1,203.1
tile, LANES=2   17,090  1,817  24           5.0%    2,352.8
top, own cells  26,883  8,024  \-           \-      \-
==============  ======  =====  ===========  ======  ============

Decision. The sizing rule keeps the LANES value nearest 24,000 cells per
tile: LANES = 2 is 6,910 cells off and LANES = 1 is 15,418 off, so the tile
keeps its default of 2 and throughput stays at 32 terms per cycle. The
planned sizes in the specification ("Sizes") were corrected to these counts.
The whole block comes to about 300,000 cells in synthesis against the plan's
401,000.

The synthesis tool's price on the leakier flavour was set after a trial on a
throwaway module of tile size (not the project's RTL): its default gave 30.3%
SLVT, over the 25% limit, and a price of 0.15 gave 15.8% with the estimate
still met. The project's tile then synthesized at 5.0% SLVT.

The top's synthesis estimate (worst -123 ps) is before any repair and uses
fan-out wire loads. Placement closed it (record "Top placement").
