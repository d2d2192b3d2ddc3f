Force FIFO in the east cap
==========================

The east cap is a 25.920 µm strip over the full 192.780 µm height of the die,
east of column 7. It holds ``u_force_out``: the readback rounding, the charge
multiply, the record register ``rec_q``, 31 FIFO entries of 112 bits
(``g_entry[*].data_q``, one clock gate each), the read multiplexer and the
gated output register ``out_q`` that drives ``force_data[*]``. The record
leaves the spine at ``u_spine_3``, whose sum and ride registers sit in the
spine band at about x = 465 µm. The spine band spans y = 80.19 to 112.59 µm,
and the force pins stand on the east edge inside it.

We read the final top of commit 47473db, built by a clean ``make signoff`` in
its own build folder, ``$CLEAN`` below (the development build of the same commit gave
byte-identical DEF, netlist, SPEF and database files), with ``make analyses``.
Its layout session times the top with the final extraction at both corners,
the functional constraints and propagated clocks: setup at SS, hold at FF.
Cells take a role from their register's name, and the logic between registers
takes the role of the register group whose input cone holds it. The tables are
excerpts of ``build/analysis2/analyses.txt``. The columns marked "before" come
from the previous version of this record, made on the layout of commit 9917529.

The two pictures of this layout were withdrawn because their captions named
a build folder that no longer exists.

Placement by role
-----------------

Positions are cell centres, with the lowest and highest 5% of each role left
out of the span.

==================  =====  ========  ===============  =======
Role                Cells  Area µm²  y span µm        y mean
==================  =====  ========  ===============  =======
storage (entries)   3,472  1,265.6   5.5 to 183.7     76.9
charge multiply     6,653  864.4     88.2 to 182.7    132.1
read multiplexer    2,183  283.9     8.8 to 180.0     77.1
entry clock trees   392    100.9     14.7 to 172.4    81.1
write side          419    72.2      22.8 to 173.2    82.4
scan-path buffers   427    41.4      9.6 to 173.5     89.7
output register     113    41.2      21.7 to 160.8    78.5
readback rounding   214    37.2      86.8 to 124.9    104.9
FIFO control        121    14.5      49.8 to 88.7     58.4
port buffers        229    12.5      43.3 to 140.5    89.9
==================  =====  ========  ===============  =======

- The charge multiply fills the north half of the cap from the band upward,
  close to the sums from ``u_spine_3``, and the rounding sits in the band.
- The storage is placed by bit, not by entry. Every entry spreads over the
  whole height (entry 0 from y = 9.3 to 192.6 µm), and the 31 copies of one
  bit stand together. An entry bit lies 12 to 16 µm from its ``out_q`` bit on
  average, but 41 to 52 µm from its ``rec_q`` bit, so the read multiplexer is
  local to each bit and the write bus is not.
- The bit slices are only loosely in bit order. The rank correlation of bit
  index with height is +0.27 for ``out_q``. By field, the ``out_q`` registers
  of the id lie lowest (mean y = 35.5 µm), then F_y (63.9), F_x (89.3) and
  F_z (104.3).
- The 112 ``force_data`` pins stand in the band, y = 83.0 to 109.4 µm, in
  nearly reverse bit order (rank correlation −0.83): F_z at the south end
  (mean 86.1), the id and F_x at the north end (105.6 and 105.3). The id's
  registers, lowest in the cap, therefore drive the northernmost pins, and a
  bit stands 41.0 places from its register's rank on average.
- The 31 entry clock gates, the write pointer and the FIFO control sit
  together at y = 49 to 62 µm, about 20 µm south of the band, so each entry's
  gated tree runs the full height. ``force_ready`` enters at y = 94.6 µm.

Paths
-----

=================  =========  ============  ===========  ============  ===================================================
Group              Endpoints  Setup SS, ps  Hold FF, ps  Setup before  Worst setup path
=================  =========  ============  ===========  ============  ===================================================
spine to multiply  380        +30.0         +27.2        +26.6         ``u_spine_3.ride_q_q[3][4]`` to ``low_low_z_q[23]``
multiply to rec_q  112        +31.0         +22.1        +72.3         ``low_high_z_q[3]`` to ``rec_q[111]``
write data         3,472      +332.6        +11.4        +349.5        ``rec_q[110]`` to ``g_entry[11].data_q[110]``
write enables      31         +26.9         +105.7       +15.9         ``force_ready`` to ``g_entry[30].u_gate`` enable
read multiplexer   112        +32.6         +31.8        +64.6         ``count_q[1]`` to ``out_q[42]``
FIFO control       18         +26.8         +41.4        +50.1         ``force_ready`` to ``count_q[4]``
output to pins     113        +92.1         +40.1        +108.0        ``out_q[81]`` to ``force_data[81]``
=================  =========  ============  ===========  ============  ===================================================

No FIFO path fails. The write data has by far the most room, and the output
to the pins the second most, but the output lost 16 ps against the earlier
layout. The write enables are still the tightest path of the write side.
``force_ready`` arrives 417 ps after the port budget's reference, which the
constraints take at the domain's mean register arrival (383.5 ps at SS), and
the entry clock gates are timed at their own clock pin, 212 ps after the
root. About 171 ps of the cycle is thereby lost to the gates' early clock, and
the path itself spends only 145 ps in logic.

Routed wire by the role of the driver:

================  =====  ========  =======  ======
Driver            Nets   Total µm  Mean µm  Max µm
================  =====  ========  =======  ======
charge multiply   7,621  43,310.3  5.7      107.4
storage outputs   3,472  43,049.6  12.4     99.0
read multiplexer  2,183  28,550.1  13.1     132.2
entry clocks      250    15,339.6  61.4     116.7
scan-path         427    12,492.2  29.3     126.0
write side        388    6,565.5   16.9     104.1
port buffers      229    4,509.5   19.7     64.2
output register   113    2,268.3   20.1     52.7
================  =====  ========  =======  ======

The distance from ``out_q`` to its pin averages 52.6 µm and reaches 103.0 µm
(``force_data[9]``, an id bit). The output path crosses that distance through
229 port buffers, 67 of them hold buffers.

Scan chains and utilization
---------------------------

Since the earlier record the top's chains are stitched again once the clock
tree stands, grouped by clock leaf. The FIFO's storage now chains within an
entry, and the hold buffers that the cross-entry links needed are gone:

==============================  ===============  =====  =======  ==========
Scan link into a FIFO flop      Links before     Links  Buffers  Mean µm
==============================  ===============  =====  =======  ==========
storage, from the same entry    50               3,257  1        10.5
storage, from another entry     3,261            190    147      28.6
storage, from outside storage   161              25     76       40.6
other FIFO flops                690              690    14       5.5
==============================  ===============  =====  =======  ==========

The scan-path buffers went from 8,655 cells (735.7 µm²) to 427 (41.4 µm²),
and the cap from 74.9% to 56.4% utilization without fill and decaps (2,767.7
of 4,910.0 µm² of rows). The price is wire: because an entry spans the whole
height, the links within entries add up to 34.3 mm, which now rides on the
storage outputs (43.0 mm against 8.0 mm before).

Power
-----

The cells in the cap draw 3.956 mW on the workload (sign-off's per-instance
power, TT), against 4.447 mW before. By role, wherever the cells stand, the
charge multiply takes 2.855 mW, the clock buffers in the cap 0.459 mW, the
write side with the entry clock gates 0.316 mW, the storage 0.214 mW and the
read multiplexer 0.044 mW. The scan-path buffers take 0.002 mW, since they
toggle only in shift.

Does the floorplan follow the data flow
---------------------------------------

In part, as before. The write side does: the record enters at the band, the
charge multiply sits next to it, and the write bus fans out north and south
on a path with 333 ps of slack. The read side does not. The slices are in a
loose bit order that runs against the pin order, so every bit's result comes
back from wherever its slice landed to a pin in the 26 µm of the band, and
the id field crosses the whole cap. The long wires of the output path use a
path with 92 ps of slack, whose 417 ps external budget belongs to the force
accumulator.

Proposed changes
----------------

We propose these for the floorplan and pin scripts. None is made here, and
none has been tried on a layout. The figures are what this layout suggests.

1. Spread the force pins over the east edge in bit order. The east edge holds
   no tile, so ``force_data[*]`` can take the whole height, with bit b at the
   height of slice b. Place the FIFO's bit slices in the same order, as the
   tile's slice script does for the lanes, bit 0 at the south. Each ``out_q``
   bit then sits next to its pin, the 52.6 µm mean and 103 µm worst go to a
   few µm, and most of the 229 port buffers go. The long wire moves to the
   write bus, which has the slack for it. This changes the plan's pin rule
   (force pins in the spine band) and the pin map that the force accumulator
   sees, so it needs the plan's review first.
2. If the pins stay in the band, at least give them the order of the slices.
   The pin placer now puts F_z south and the id north, against the registers,
   which lie roughly the other way round. Pins in bit order from the south,
   with the slices fenced in the same order, remove the crossing, and the read
   wires are then long but parallel.
3. Place the entry clock gates in the band next to ``force_ready`` rather than
   20 µm south of it. Each gated tree then reaches half the height each way,
   and the ``force_ready`` wire shortens. The +26.9 ps margin rests mainly on
   the gates' early clock, which placement does not change, so a register on
   ``force_ready`` is the lasting fix. That is an RTL change and would cost one
   cycle of the credit loop, which the five spare FIFO records cover.

The proposal of the earlier record to chain the storage by entry is done by
the restitching above.

Pins in bit order, release 1.1
------------------------------

We made the first proposal and the third, in three steps, none of which
changes the RTL. Each step was built and read by ``make analyses-layout``
before the next.

1. Commit 71f520c spread the force data pins over the whole east edge on M4,
   one to each of 112 slots, bit 0 at the south, with ``force_valid`` and
   ``force_ready`` at the middle of the band. The output registers followed
   their pins, but the placer drew the FIFO's pointers, count and entry clock
   gates to y = 36 to 51 µm, 50 µm south of ``force_ready``, and its path into
   ``count_q[1]`` fell from +16.6 to +10.2 ps at SS.
2. Commit 551a630 gives these registers, the logic that feeds them and the 31
   entry clock gates a fence 8 µm high over the cap's width at the middle of
   the band, for global placement only, like the other fences. The control
   path came back to +24.6 ps. The bits whose pins faced the band still stood
   away from them, since the cap's rows in the band hold the charge multiply:
   bits 48 to 63 had their entries 20 to 110 µm from their pins, and the
   copies of a bit stood 18.7 µm from its pin (median over the bits).
3. Commit 7f8a9ec moves the data pins out of the band: bits 0 to 55 over the
   edge south of it, bits 56 to 111 north of it, valid and ready 1 µm either
   side of its middle. The floorplan check holds the data pins in bit order
   and out of the band, and planted faults (bit 41 moved south of bit 40, bit
   55 moved into the band) fail it.

The columns below compare the release layout of 27350a7 with the release
layout of 95fb26d, each read by ``make analyses-layout`` (into
``build/analysis_rel`` and ``build/analysis_dev4``). Between the third step
and the release, commit 95fb26d changed only the ECO stage, which moves the
clock mux's select inverter (record "Release 1.1"); the FIFO's cells and
wires are those of the third step. The layout read here was built stage by
stage from 95fb26d, and its release run rebuilt it to the same SHA-256 of
the final DEF, netlist and extraction.

==========================================  =================  =================
Figure                                      27350a7            95fb26d
==========================================  =================  =================
``out_q`` to its pin, mean / worst          52.6 / 101.6 µm    20.3 / 80.6 µm
a bit's copies to its pin, median / worst   \-                 11.3 / 81.8 µm
rank correlation of bit with y, ``out_q``   +0.28              +0.98
rank correlation of bit with y, pins        −0.83              +1.00
a pin's places from its register's rank     41.0               5.0
FIFO control, y mean                        59.9 µm            94.8 µm
entry clock gates, y                        52.7 to 64.0 µm    in the strip
wire of the storage outputs                 42.4 mm            38.8 mm
wire of the read multiplexer                28.0 mm            24.0 mm
wire of ``out_q`` and the port buffers      6.5 mm             3.1 mm
wire of the entry clocks (mean a net)       15.0 mm (59.6 µm)  15.6 mm (54.6 µm)
wire of the charge multiply                 40.4 mm            36.9 mm
==========================================  =================  =================

Paths of the FIFO, setup at SS and hold at FF, in ps, from the same sessions:

=================  ===============  ===============
Group              27350a7          95fb26d
=================  ===============  ===============
spine to multiply  +29.9 / +45.9    +29.9 / +28.7
multiply to rec_q  +30.0 / +21.6    +30.5 / +22.2
write data         +343.9 / +9.7    +447.9 / +21.4
write enables      +22.9 / +106.6   +33.4 / +91.0
read multiplexer   +50.1 / +31.1    +37.7 / +26.7
FIFO control       +16.6 / +27.7    +24.6 / +29.0
output to pins     +88.4 / +40.0    +98.1 / +21.8
=================  ===============  ===============

The control gained 8 ps and the write enables 10 ps. The read multiplexer
lost 12 ps, since the count now stands at the middle and its select runs to
both ends of the cap, and keeps +37.7 ps. The top's whole wire length fell by
2.7% (543,650 to 529,146 µm at sign-off), outside the record's 2%, so the
record was renewed before the release run. The release run's sign-off of the
top reads +23.0 ps of setup at SS and +8.2 ps of hold at FF (from +15.8 and
+6.0); the third step alone had read +25.0 ps of setup before the ECO change.

The order holds, but not every bit stands beside its pin. The 31 copies of a
bit lie within 9.6 µm of height (median over the bits, 82.9 µm at worst), and
only 30 bits have their pin inside that height. Ten bits stand more than 30
µm from their pins, seven of them of F_y (bits 58 to 79), whose copies and
output register the placer put in or south of the band while their pins are
north of it. The worst output distance
(bit 69, 80.6 µm) is one of these. Fencing the slices by bit, as the tile
does for its lanes, would close the rest and was not tried.

Release 1.2
-----------

In release 1.1 the output register's bits were left to the placer, and ten of
them stood 30 to 81 µm from their pins. Release 1.2 places them by script
(``flow/kse_top/fifo_out.tcl``, sourced by the placement stage before global
placement). Each bit of ``u_force_out.out_q`` goes to the free site farthest
east in the row nearest its ``force_data`` pin, takes the row's orientation
and the status FIRM, which holds the cell and leaves its nets free for the
tree and the repairs. Since the pins rise in bit order from the south, so do
the bits. The placement stage stops if a bit has moved or been freed by the
time it saves its database, and the floorplan check holds every bit within
2 µm of its pin and in bit order. Global placement is then left to draw each
bit's read multiplexer and entries towards it. The RTL did not change. From
``build/kse_top/3_place.log`` and ``make check-floorplan`` on the final DEF
of the release 1.2 layout::

    force output: 112 bits of out_q placed beside their force_data pins

    FORCE OUTPUT
      ok   112 placed out_q bits for 112 force_data pins, one flop each
      ok   out_q to its force_data pin: mean 0.96 um, farthest 1.19 um (bit 31), 0 over 2 um
      ok   112 out_q bits in bit order from the south

The columns below compare the release 1.1 layout (95fb26d, the same files as
the release run of bdd5e71) with the release 1.2 layout (a development build
of f55ff72 whose final DEF and netlist equal the release run's), each
read by ``make analyses-layout`` (into ``build/analysis_dev4`` and
``build/analysis_rel12``). Distances are Manhattan, from cell centres. A
bit's copies are its 31 entries, and their distance to the pin is the median
over the copies, in height.

==========================================  =================  =================
Figure                                      95fb26d            f55ff72
==========================================  =================  =================
``out_q`` to its pin, mean / worst          20.3 / 80.6 µm     0.96 / 1.19 µm
``out_q`` bits over 2 µm / over 30 µm       111 / 10           0 / 0
rank correlation of bit with y, ``out_q``   +0.98              +1.00
a pin's places from its register's rank     5.0                0.0
a bit's copies to its pin, median / worst   11.3 / 81.8 µm     12.4 / 68.1 µm
bits whose copies stand over 30 µm away     10                 10
height of a bit's copies, median / worst    9.6 / 82.9 µm      8.6 / 49.1 µm
wire of ``out_q`` and the port buffers      3.1 mm             0.4 mm
wire of the read multiplexer (longest net)  24.0 mm (153 µm)   25.8 mm (170 µm)
wire of the storage outputs                 38.8 mm            38.4 mm
==========================================  =================  =================

Paths of the FIFO, setup at SS and hold at FF, in ps, from the same sessions:

=================  ===============  ===============
Group              95fb26d          f55ff72
=================  ===============  ===============
spine to multiply  +29.9 / +28.7    +30.2 / +26.9
multiply to rec_q  +30.5 / +22.2    +31.2 / +19.4
write data         +447.9 / +21.4   +505.7 / +17.3
write enables      +33.4 / +91.0    +30.6 / +81.2
read multiplexer   +37.7 / +26.7    +31.5 / +27.5
FIFO control       +24.6 / +29.0    +26.5 / +23.7
output to pins     +98.1 / +21.8    +218.0 / +18.4
=================  ===============  ===============

The output paths gained the most. Their worst setup path is now
``out_valid_q`` to ``force_valid`` at +218.0 ps, where it was ``out_q[64]`` to
its pin at +98.1 ps, and the wire from the output register to the pins fell
from 3.1 to 0.4 mm. The read multiplexer, which now drives registers at the
east end of the rows, gained 1.8 mm of wire and lost 6.2 ps (``count_q[1]``
to ``out_q[11]``), and keeps +31.5 ps. No FIFO path fails. The
comparison is not of the script alone, since the release 1.2 sessions read
the flow's final parasitics, which are now the open extractor's, and the
clock stage and the hold repairs changed in the same release. Flat timing of
the whole block (``make check-flat``) has ``force_ready`` into ``count_q[0]``
as its second worst setup path at SS, at +21.4 ps. The release run's sign-off
of the top reads +23.4 ps of setup at SS in functional mode and +9.9 ps of
hold at FF (from +23.0 and +8.2 in release 1.1).

The entries did not follow as far. Their copies stand a little closer
together, but the copies of ten bits still lie more than 30 µm from their
pins, now at worst bit 80 (68.1 µm), and only 27 bits have their pin inside
the height of their copies. Fencing the entries by bit was not tried.

.. figure:: ../doc/images/kse_top_east_cap.png
   :width: 60%

   The east cap, cells coloured by role and the storage by entry (cyan for
   entry 0 to magenta for entry 30), with the force pins as black marks on
   the east edge. Release 1.2 layout, drawn by ``make analyses`` at commit
   f55ff72.

.. figure:: ../doc/images/kse_top_force_bits.png
   :width: 55%

   The FIFO's storage and ``out_q`` coloured by record bit (the id is bits 0
   to 15, then F_x, F_y and F_z), with a line from each ``out_q`` bit to its
   pin and the cap drawn three times its width. Release 1.2 layout, drawn by
   ``make analyses`` at commit f55ff72.

Not done
--------

- Of the proposals, the second (pins in the band in bit order) was not
  tried, since the first replaced it, and the register on ``force_ready`` was
  not made (RTL change).
- The figures in the sections above the last two are from the layout of
  47473db and were not redone. The last two compare each release with the
  one before.
- The entries were not fenced by bit, so the copies of ten bits still stand
  more than 30 µm from their pins.
- Slack is from our own session, not from the sign-off command, and the
  shift mode was not timed here.
- The FIFO's cells outside the cap (port and repair buffers in the spine band)
  are counted by their role but drawn only west to x = 468 µm.
