Release run of commit 2644bfd
=============================

One ``make release`` was started at 07:24:59 from a fresh clone of commit 2644bfd (the
code of the development build of b78952a with its renewed record rows) in
``/var/cache``, with ``build`` a link to a new, empty folder, an empty
environment apart from ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, and an empty ``HOME``. The clone stood where sign-off finds
no lock to compare, so its lock checks read N/A. It ended at 08:03:30 with exit 2, having failed in the 1.2 GHz
hand-off, and is not a release.

Stages
------

==================  ========  ========  =======  =====================================================
Stage               Started   Ended     Minutes  Verdict
==================  ========  ========  =======  =====================================================
sources             07:24:59  07:24:59  0.0      pass
layout              07:24:59  07:30:15  5.3      pass; final DEFs of tile and top equal the
                                                 development build's
layout-1400         07:24:59  07:31:38  6.7      pass; the same for both grade levels
handoff             07:30:15  07:36:16  6.0      fail (exit 2), at the top's model check at SS
signoff-tile        07:30:15  07:49:50  19.6     pass, release bars
signoff-tile-1400   07:31:38  07:53:45  22.1     pass, release bars
own                 07:30:15  08:03:30  33.2     pass
==================  ========  ========  =======  =====================================================

make started no stage after the hand-off failed, so the two top sign-offs,
the grade's own checks and hand-off and both correlation tables were not run
by it. In the same clone the top sign-offs were then run by hand with the
release bars (``make signoff-top`` and ``make signoff-top-1400`` with
``SIGNOFF_FLAGS=--release``), and the remaining hand-off checks with
``make -k``; their results are below.

The hand-off's model check
--------------------------

From ``make check-model`` in that clone::

    check-model: kse_top ss func: build/handoff/kse_top_ss.lib against build/handoff/kse_top.v
      MISS 207 ports, 414 edges, model slack minus layout slack from -0.06 to +10.02 ps, 1 over 5 ps
        MISS particle_valid fall: model 720.54, layout 710.52 ps (+10.02)

The same port fails the top's FF model by 5.14 ps and both shift models by
10.02 and 5.13 ps. No other port of the four models is over 5 ps, the
outputs are within 2.23 ps and the holds within 0.28 ps, and the tile's
three models pass. The layout's worst path from the falling edge
(``sta`` on the hand-off netlist and parasitics, as the check's flat session
reads them) runs through the credit counter's adder to
``u_particle_in.credit_q[4]/D``, which rises, so it is inverting; the rising
D takes 21.3 ps of setup at SS against 12.0 ps for a falling one, and the
model's arc is about that difference more optimistic. The path has 710 ps of
slack. The release 1.5 models passed with 2.36 ps at most on another
netlist. The miss stood in ``signoff/pending`` as ``check-model-top`` until
the layouts of commit 2f173f0 passed the check (record "AXI responses on
their first axi_clk edge, and both tops laid out again").

=====================================  =====================================
Check                                  Result
=====================================  =====================================
models of the tile, SS, TT, FF         pass
model of the top, SS func / FF func    fail, +10.02 / +5.14 ps at particle_valid
model of the top, SS shift / FF shift  fail, +10.02 / +5.13 ps at particle_valid
model with an arc moved by 20 ps       fails, as it must
hand-off SDCs, tile and top, 2 modes   pass, every port equal to 0.0000 ps
SDC with one budget moved by 1 ps      fails, as it must
grade hand-off (``handoff-1400``)      seven models pass, 12 SDCs equal, both
                                       planted faults fail
=====================================  =====================================

Top sign-offs with the release bars
-----------------------------------

In the clone, after the release run, from 07:55 to 08:53 (``kse_top``) and
08:58 (``kse_top_1400``), side by side:

::

    SIGNOFF PASS kse_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS kse_top_1400: 30 passed; not applicable: lock, frozen, antenna, faults

With the tiles' runs of the release (``SIGNOFF PASS kse_tile: 27 passed``,
``SIGNOFF PASS kse_tile_1400: 27 passed``, lock, frozen, macros, antenna,
rebuilt, levels and faults not applicable), every level passes sign-off under
the release bars on the same final DEFs as the development build, with its
record compared, and every slack equal to the development build's (setup at
SS +24.5, +25.9, +20.2 and +29.2 ps; hold at FF +9.9, +9.3, +12.5 and
+7.2 ps). The grade's own checks (``checks-1400``) were run on the
development build only, and the correlation tables on neither.
