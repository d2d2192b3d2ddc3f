Particle port hold buffers
==========================

Each of the 104 particle data pins at the west edge drives one port buffer
beside the pin and then one data register of ``u_particle_in``.
``particle_valid`` drives the port's credit and control registers. The
port budget gives these inputs 0 ps at the minimum outside, counted from the
clock at the reference register, which is the register nearest the domain's
mean arrival. Sign-off launches from that register's early clock path and
captures with the port register's late path, and gives no reconvergence
credit for the stretch that the two share from ``clk``. Hold on these paths
is met with hold buffers: 587 on the data ports in release 1.1, where
release 1.0 had 357.

Measurement
-----------

``make particle-hold`` times the top's final DEF (``TOP_OUT``) with the
extraction and the functional constraints of its sign-off
(``SIGNOFF_TOP_DIR``), one open-timer session at FF and one at SS, each on
one thread, about a minute and 0.9 GB each. The libraries are the kit's, the
SRAMs' and the tile's views of the corner (``TILE_OUT``). The parasitics are
read before the constraints, as sign-off reads them, because the port
budget picks its reference register from the clock arrivals at that point.
For every particle input the target reports the worst hold path, the hold
buffers on it (``hold*`` instances, each counted with its input wire and its
cell), the hold buffers that the port reaches through buffers and
inverters, the slack, and the slack less the hold buffers' delay. The
results go to ``particle_hold.rst`` and ``particle_hold.tsv`` under
``PARTICLE_OUT`` (by default ``build/analysis/particle_hold``), beside each
session's reports.

The target fails on a missing input, a missing port, a port without a hold
path, a line of a report that it can't read, or a driver on a path without
parasitics. It also fails when the DEF, the constraints or the tile views
are not those that sign-off read (by SHA-256 in sign-off's report), or when
its reference register or any port slack differs from sign-off's own by more
than 0.01 ps. On both releases the 210 port slacks agreed with sign-off's to
0.0005 ps. Planted faults on copies of the release 1.1 DEF:

- ``hold11209`` taken out of ``particle_data[0]``'s path (its output net
  joined to its input net) gave 586 buffers and that port's slack at FF
  +30.9 ps against sign-off's +40.9 ps, and the target failed on the slack,
  the layout's hash and the partly extracted net.
- ``particle_data[57]`` dropped from the pins failed with ``the layout has
  104 particle input ports, not 105; missing particle_data[57]``.

Release 1.0 and release 1.1
---------------------------

Both columns come from ``make particle-hold TOP_OUT=$RELEASE/kse_top
TILE_OUT=$RELEASE/kse_tile SIGNOFF_TOP_DIR=$RELEASE/signoff_top``, where
``$RELEASE`` is the build folder of the release run of 27350a7 (release
1.0) or bdd5e71 (release 1.1). Means over the 104 data ports, with the worst
port in parentheses:

=========================================  ==============  ==============
Figure                                     Release 1.0     Release 1.1
=========================================  ==============  ==============
hold buffers on the worst paths            357 (3 to 5)    587 (4 to 7)
hold buffers the ports reach               357             587
their delay at FF (ps)                     43.9            66.2
their delay at SS (ps)                     84.3            121.8
hold slack at FF (ps)                      +30.6 (+25.1)   +42.0 (+33.6)
hold slack at SS (ps)                      +68.0 (+56.9)   +92.2 (+76.1)
slack without hold buffers at FF (ps)      −13.3 (−16.1)   −24.2 (−26.7)
slack without hold buffers at SS (ps)      −16.3 (−21.1)   −29.5 (−38.8)
``particle_valid``: buffers on path, tree  2, 3            1, 2
``particle_valid``: hold slack at FF (ps)  +37.9           +32.0
=========================================  ==============  ==============

One port at FF from the release 1.1 session (``particle_data[0]``, not the
worst), in ps::

     1.6902  210.0913 ^ u_force_out.g_entry[21].data_q[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000  210.0913 v input external delay
    12.1072  222.6924 v input2905/Y (BUFx2_ASAP7_75t_L)
    14.5106  237.8842 v hold9667/Y (BUFx4_ASAP7_75t_L)
    ...
    10.0704  289.5452 v hold11209/Y (BUFx2_ASAP7_75t_L)
             289.5908   data arrival time
     1.9185  233.5489 ^ u_particle_in.data_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0000  241.5489   clock uncertainty
     0.0000  241.5489   clock reconvergence pessimism
     7.1861  248.7349   library hold time
              40.8559   slack (MET)

What the budget costs
~~~~~~~~~~~~~~~~~~~~~

The split below rests on one-off timing sessions on the sign-off layouts of
both releases (sign-off's database, extraction and functional constraints),
with scripts that were not committed.

=============================================  =============  =============
One-off sessions, data ports at FF             Release 1.0    Release 1.1
=============================================  =============  =============
port registers against reference, midway (ps)  −16.6          −7.5
capture late less launch early (ps)            12.4           23.0
path needed, with uncertainty and hold (ps)    27.2           38.1
port buffer and wire (ps)                      13.3           13.4
buffers for 0 / 10 ps at FF (estimate)         161 / 208      276 / 336
=============================================  =============  =============

Each port misses hold by 24 ps at FF in release 1.1 before any hold buffer.
At SS the miss is larger, but a buffer there is nearly twice as slow, so FF
sets the count. The budget costs about three buffers a port at a 10 ps
margin (336), where release 1.0 needed two (208). The port registers moved
9.1 ps later against the reference because the tap balance padded the west
cap onto its aim (482.8 ps against 482.4 ps at the clock tree stage), where
release 1.0 had left it 9.9 ps short. The same move gave the top's worst
setup path, ``particle_valid`` to ``u_particle_in.credit_q[5]``, its +23.0
ps at SS (+15.8 ps in release 1.0).

What the flow added
~~~~~~~~~~~~~~~~~~~

The other 251 buffers of release 1.1 were over-repair. Looking up the names
of the 587 buffers (from ``particle_hold.tsv``) in the stage DEFs of the
release 1.1 build shows 471 from the clock tree stage and 116 from the
routing stage, one on each of 103 ports. The shift stage and the ECO added
none. The clock tree stage times on placement estimates, whose clock
latencies are about 75 ps longer at FF than the routed ones. The routing
stage padded ports that already held by +22.9 ps at FF on its global routes,
while its repair found two failing endpoints in the whole top and inserted
651 buffers. Those stage figures come from one-off sessions of the router on
the release 1.1 stage databases, not committed.

Ruled out
~~~~~~~~~

From the same one-off sessions on the sign-off layouts:

- The port registers' leaf is not late against the mean. They stand 7.5 ps
  ahead of the reference at FF.
- The pins, port buffers and registers are close. Each port buffer stands
  within 1.2 µm of its pin, and a shorter path would need more hold delay.
- Clocking only the 104 data registers ahead of the west cap's two delay
  buffers would move the buffers rather than save them, since their loads in
  ``u_spine_0`` hold by +19.4 ps at FF.
- A larger minimum outside would save about one buffer a port per 12 ps at
  FF, but the 0 ps minimum is the plan's port budget and the neighbour's
  figure to give.

Replays
~~~~~~~

The flow's hold repairs were run again as one-off replays on copies of the
release 1.1 stage databases (not committed). The sign-off slack of a replay
is estimated from sign-off's slack without buffers and the new buffers'
delay in the replay.

=============================================  =======  =========================
Replay, 104 data ports                         Buffers  Sign-off hold at FF (ps)
=============================================  =======  =========================
as released (``make particle-hold``)           587      +42.0 (+33.6), measured
routing stage padding nothing that meets       471      +29.9 (+18.5), estimate
ECO stage alone, as it repaired then           523      +35.6 (+24.5), estimate
ECO stage alone, padding nothing that meets    344      +19.6 (+13.6), estimate
=============================================  =======  =========================

In the replay of the routing stage, padding nothing that meets the margin
cut that stage's hold buffers in the whole top from 654 to 18.

What the flow does now
----------------------

Every hold repair of the top (clock tree, routing, shift and ECO stages)
now pads no end that already meets its margin, through the router's option
in its settings (``tools/layout_hooks.tcl``). The particle nets are not
held back for the ECO, so the clock tree stage still repairs these ports on
placement estimates.

Release 1.2
-----------

``make particle-hold`` on the release 1.2 run's layout and its sign-off
(commit f55ff72, record "Release 1.2"), beside the release 1.1 run's. Means
over the 104 data ports, worst port in parentheses:

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 1.2
=========================================  ==============  ==============
hold buffers on the worst paths            587 (4 to 7)    420 (3 to 5)
hold buffers the ports reach               587             420
their delay at FF (ps)                     66.2            47.3
hold slack at FF (ps)                      +42.0 (+33.6)   +28.5 (+22.9)
hold slack at SS (ps)                      +92.2 (+76.1)   +69.4 (+58.3)
slack without hold buffers at FF (ps)      −24.2 (−26.7)   −18.8 (−21.1)
slack without hold buffers at SS (ps)      −29.5 (−38.8)   −21.4 (−25.5)
``particle_valid``: hold slack at FF (ps)  +32.0           +19.3
=========================================  ==============  ==============

Of the 167 buffers saved, part is the budget: with the release 1.2 tree the
ports miss hold by 18.8 ps without buffers where they missed by 24.2 ps. The
rest is the repair, which no longer pads ends that already meet their margin.
The ports still hold by 22.9 ps at worst against the 10 ps that the ECO
stage aims for, so about one buffer a port is still more than the budget
needs. Which stage put in that surplus was not measured on release 1.2; in
release 1.1 it was the clock tree stage's repair on placement estimates.
Holding these nets until the ECO stage was not tried. The 210 port slacks of the target equal sign-off's within
0.0005 ps.

Not done
--------

- The slack without hold buffers takes out the buffers' cell and input
  wire delay and leaves the wire loads as they are.
- The target reads the functional mode only. In sign-off's shift-mode
  sessions of release 1.1 the hold slack of these ports follows the
  functional mode within 0.7 ps at FF and 0.9 ps at SS.
- The split of the cost, the flow's stage views and the replays were not
  repeated with a committed target. The ECO replay timed its new buffers on
  estimated wires and routed nothing.
- The planted faults were run by hand on copies of the DEF and are not a
  make target.
