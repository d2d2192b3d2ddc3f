Tile placement
==============

Run ``make place-tile`` at commit 5ac1ace, 6 threads.

The outline came from 2,485 µm² of cells at 60% (core 53.244 × 78.030 µm, die
55.404 × 80.190 µm). After the scan swap (1,817 flops to SDFH), two chains of
909 and 908 flops stitched by location, and repair (1,044 buffers in, 340
out, 2,823 resized), utilization is 62.9%.

::

    wns_ps 26.3
    tns_ps 0.0
    worst: g_lane[0].u_lane.u_sincos.sin_slope_q[3] -> sin_magnitude_q[3]   +26.3
           g_lane[0].u_lane.re_acc_q[2] -> re_acc_q[30] (accumulate loop)   +27.2

All 600 slice registers were at their scripted sites after placement. Only one
of about 15,250 lane cells landed over the middle line between the lanes.
Placed SLVT is 2.2%, since layout repair was barred from SLVT: left free on a
trial module it reached 33%.

A first clock tree at the slow corner (``make cts-tile``, not yet repaired for
hold) gave 164 to 173 ps of insertion, 9 ps of skew and +10.0 ps of slack.

The placed netlist was proved equal to the RTL (``make equiv-tile``, scan
enable held low) and ``make early-tile`` gave SIGNOFF PARTIAL with lock, taps,
exceptions, constrained and sdc passing.
