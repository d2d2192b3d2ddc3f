Top placement
=============

Runs ``make place-top`` with the tile's abstract and slow timing view written
from the tile's clock-tree stage (``make views-tile``), 6 threads.

First run (commit b7f6cf1 with the constraints of 5ac1ace)::

    wns_ps -112.4
    tns_ps -975.2
    Startpoint: u_tile_14 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[29] (output port clocked by core_clk)
       0.0 -152.4 ^ u_tile_14/clk (kse_tile)
     287.9  135.5 ^ u_tile_14/scan_out[1] (kse_tile)

Every failing endpoint was a ``scan_out`` port in the functional mode. The
functional SDC gave those ports half the period so that they stayed
constrained, but the last flop of each chain is inside a tile, behind the
tile's own clock tree (now part of the tile's timing view), and the ports carry
nothing in this mode. The fix keeps the delay and adds a false path to
``scan_out`` in the functional SDC only, with the reason written above it.
The shift mode still times every chain end at its 4 ns budget.

Second run (commit 89423e2)::

    wns_ps 17.5
    tns_ps 0.0
    utilization_pct 79.4  (tiles, SRAMs and cells over the core)

===========  ========  =========  ======
Region       Rows µm²  Cells µm²  Util.
===========  ========  =========  ======
west cap     5,849.5   874.4      14.9%
spine band   8,561.5   2,652.3    31.0%
east cap     4,539.0   2,820.0    62.1%
===========  ========  =========  ======

The east cap holds the force FIFO and the charge multiply at 62% (review
finding R8). Tile-to-spine paths rest on the tile's timing view. Clocks are
ideal here, so the port budgets and the tile latency are judged again after
the tree.
