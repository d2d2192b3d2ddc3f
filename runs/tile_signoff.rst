Tile routing and sign-off
=========================

Runs ``make views-tile`` and ``signoff run signoff/kse_tile.toml --out
build/signoff_tile -j 4`` on 4 threads, at commit bdd61ec.

First routed layout
-------------------

The router's own report gave setup +16.4 ps and hold +10.2 ps with no
violations and no overflow. Sign-off's ``--only slack,electrical`` passed
slack and failed one electrical item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
    bcast_lane, bcast_op[0], bcast_op[1], bcast_select, bcast_valid

These inputs reached their registers through the reset gating with no cell of
their own at the pin. The placement stage now buffers every port. The result
registers also drove their ports through an INVx1 behind QN (150 ps of slew at
SS into 4 fF on ``result_x[9]``), which the output buffers cured.

Clock tree
----------

SLVT clock buffers took 18 ps off the tree for about 160 SLVT cells, and
were kept:

=====================================  ==============  ======
Tree (on the placed tile)              Insertion (ps)  Skew
=====================================  ==============  ======
LVT, BUFx12f root, x4/x6f/x8           161-170         8.5
LVT, BUFx16f root, x6f/x8/x12f         163-173         10.2
SLVT, BUFx12f root, x4/x6f/x8          143-152         8.7
=====================================  ==============  ======

Whole run
---------

The first whole run passed every check but ``record``, since
``runs/signoff.csv`` had no row yet. The second, with ``--record``, ended::

    PASS  slack        30 of 30 items passed, 331 s
    PASS  clocks       10 of 10 items passed, 764 s
    PASS  ir           2 of 2 items passed, 835 s
    PASS  drc          3 of 3 items passed, 1242 s
            note: the deck ran on 36 of the die's 54 windows; --seed draws others
            note: 11591 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1446 s
    SIGNOFF PASS kse_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=======================  ==========================
Figure                   Value
=======================  ==========================
setup slack, SS          +22.0 ps
hold slack, FF           +9.6 ps
clock latency (mean SS)  132.4 ps (TT 98.0, FF 79.3)
clock skew               8.1 ps
cells                    18,846 (547 SLVT, 2.9%)
cell area                2,669.8 µm²
utilization              64.9% with taps
router violations        0
static IR drop           0.12% (limit 0.5%)
power (tile 0)           1.31 mW
=======================  ==========================

Not judged or partly judged, as the run notes say: DRC covered 36 of 54
windows; the ``rtl`` check rests 362 of 5,589 compare points on 20,000
random cycles rather than a proof; five control mutants of ``kse_tile.v``
survive inside the passing bar and are being answered by tests; the IR
figure feeds the tile over its M6 pins, so the top's share is judged at the
top. All 600 slice registers stayed exactly on their sites from global
placement to the final layout.
