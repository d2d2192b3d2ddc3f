Counter clear in metal on the grade top
=======================================

The counter clear (interface notes, "Counter clear") was made as the level
``kse_top_1400_counter_clear`` on the spare-bearing grade top of the
development build of commit 903aa30, whose final DEF, netlist and GDS
matched the committed manifest ``runs/grade_top_1400_manifest.tsv``. The
scripts are those of commit 69f0d14. Figures are from that build
(``build/kse_top_1400_counter_clear/reports``) and from one whole sign-off
run on it.

The patch
---------

The plan found by simulation of 16,384 random patterns of the register
unit's and the AXI front end's registers: the accepted START (``net8810``,
the D input of ``start_q``), three buffered nets of the shared clear that
reach both counters (``net10062`` with 34 FORCE_STALLS and 13 RUN_CYCLES
loads, ``net10063`` with 1 and 8, ``net1446`` with 5 and 11), the write
being taken, and the decode terms of the two offsets. Of 712 combinations
of sites that it could build, the cheapest failed its own simulation at two
ends (``force_stalls_q[31]`` was not reached), and the fourth passed at all
65 ends. Each site was weighed by the start's setup slack at the pins that it
moves.

=======  ====  ===============================================================
Kind     Used  Where
=======  ====  ===============================================================
NAND2    9     decode of 0x14 and 0x18, and each counter's clear
NOR2     4     decode
AOI21    3     each counter's clear with the shared clear, the response gate
INV      3     decode, the take term, the RUN_CYCLES loads of ``net1446``
BUF      2     address and take terms
BUF4     2     the RUN_CYCLES loads of ``net10062`` and ``net10063``
XOR2     1     odd register index
=======  ====  ===============================================================

All 24 spares are of the ``regs`` cluster. 37 pins moved: 32 RUN_CYCLES
loads to their own clear, two FORCE_STALLS inputs and the shared AO21's input
to FORCE_STALLS' clear, one input of the response decision (``wr_resp_q[1]``)
to the new gate, and one clear load to the unbuffered clear net, which
keeps that path's setup. The patch made 24 nets and changed 19 existing ones
and 10 of the cluster's tie nets. ``spare_regs_tie4_net`` lost all its loads
and stays as its driver alone, without wiring.

The project's comparison of the patched netlist with the patched RTL's
reference synthesis passed at the edit and at the final stage (5,814
endpoints of the same structure and 4,146 proved equal), and sign-off's
equivalence proved all 8,121 registers' next states, 156 outputs and 1,688
macro inputs.

Routing and masks
-----------------

The 54 changed nets were routed on M2 to M4 in a scratch session that held
the other 39,173 nets as special wiring, in 11 s with no violation, and
their wiring was spliced into the edited DEF. 48 of them were routed whole
(the new nets, the tie nets and 14 nets with no shape above M4). Six nets
with wiring on M5 and above kept it and were trimmed or branched on M2 to
M4 only (``net10062``, ``net1446`` and ``u_regs._0216_`` trimmed,
``net1425``, ``net6416`` and ``u_regs._0647_`` branched).

The wiring check found every unchanged net byte for byte as in the start.
The GDS comparison with the start's:

=====  ===================================
Layer  Wires and via places that differ
=====  ===================================
M1     0
V1     161
M2     804
V2     388
M3     885
V3     243
M4     349
V4-M9  0
=====  ===================================

So the masks of V1, M2, V2, M3, V3 and M4 changed, and no other. In the DEF
the M1 via landings inside cell pins differ too, which the merged GDS does
not show. Each of the ECO's checks failed once on its planted fault (a
manifest row changed, a wrong patch, a moved held wire, the 1.2 GHz top's
GDS as the start).

The first version of the splice left 71 wiring faults on held nets, which
the router's own wiring check found while routing and LVS passed. The
trimming treated overlapping metal as connected, and the router's short wires
on top of a held segment were spliced back in. Both were mended without a
change to the plan.

Timing
------

The ECO's own timing of the start and the final at 714 ps (ps):

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      +28.1         +6.9         +7.9         +8.8
func   FF      +160.0        +159.1       +10.1        +10.1
shift  SS      +353.6        +353.6       +20.2        +20.2
shift  FF      +491.7        +491.7       +10.0        +10.1
=====  ======  ============  ===========  ===========  ==========

Sign-off of the level on this build read +13.7 ps of setup at SS and +8.5 ps
of hold at SS (+10.1 ps at FF) in functional mode, against +29.6 and +10.1 ps
for the grade top, and passed every check but its record, which had no row
for the new level. The record was then written by ``--record`` on that build
(commit f3909e2). Its frozen check read 0 cells added, removed, moved and
resized, and 54 nets rerouted.

Open
----

- 25 dead-end wires remain on ``net10062``: the M4 landings and M5 and M6
  stubs that reached the 13 RUN_CYCLES loads moved off it. M5 and up must
  stay, so they cannot be removed. Routing, LVS and DRC pass with them.
- The functional setup margin at SS fell to +13.7 ps in sign-off, on the
  FORCE_STALLS clear (``force_stalls_q[30]``). The ECO's files were
  rewritten once more while that run went on (the splice's last mend, which
  kept the plan), so its figures mix the two; release 1.5's run of the same
  files read +13.8 ps (record "Release 1.5").
- The spare check is not run on this level, since the used spares are off
  their ties by design.
