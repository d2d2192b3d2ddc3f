Release 1.3
===========

Release 1.3 is release 1.2 with the run-counters ECO on the top (record
"Run counters ECO"). It was made by one ``make release`` from a fresh clone
of commit 9867771, with ``build`` a link to a new, empty folder under
``/var/cache``, an empty environment apart from ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``, and the thread counts of
the tools include. The commit adds to the ECO's development build (a45bcc7)
the grade's locked limits, the tile bench's clock at its given period, and
the specification's credit text (review row E10). It changes nothing that
the release builds but the tile bench, which a release run of sign-off
leaves out.

A first run, of commit 7779631, was stopped by hand 22 minutes in, after the
tile's sign-off had ended SIGNOFF PASS with 27 checks. Its clone stood where
sign-off finds no lock to compare, and its lock check read N/A, so it had not
judged the run. The second run
was started from a clone beside the project's checkout, where the lock is
compared.

Release run, commit 9867771
---------------------------

Started at 08:56:46 and ended with exit 0 at 12:07:20, after 190.6 minutes,
with other work on the same 15 cores beside it for most of that time.

==============================================  ==========  ==========
Stage                                           Ended       Took
==============================================  ==========  ==========
kse_tile synthesis to GDS and views             08:57:34    0.8 min
kse_tile sign-off, release bars                 09:13:12    15.6 min
kse_top synthesis to final layout and GDS       09:17:03    3.9 min
kse_top sign-off, release bars                  10:02:46    45.7 min
ECO base check, edit, final round and GDS       10:06:40    3.9 min
kse_top_run_counters sign-off, release bars     10:53:17    46.6 min
own checks and simulations of all three levels  11:50:44    57.4 min
hand-off from the ECO's top, checks, faults     12:07:09    16.4 min
correlation table, checkout check               12:07:20    0.2 min
==============================================  ==========  ==========

::

    SIGNOFF PASS kse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kse_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS kse_top_run_counters: 32 passed; not applicable: antenna, faults
    PASS  record       23 of 23 items passed, 0 s
    base-check: PASS
    check-checkout: PASS (commit 9867771, clean)

The record check passed at every level (21, 23 and 23 items), so
``runs/signoff.csv`` was not renewed. The ECO's base check found the rebuilt
release 1.2 top's DEF and netlist equal to release 1.2's manifest, and the
tile's DEF and netlist have the SHA-256 of that manifest too. The GDS files
differ from release 1.2's in the merge's date records.

The clone before and after the run, by ``git status --porcelain --ignored``:
before, only the ignored ``build`` link; after, that link and the ignored
``scripts/__pycache__/`` and ``sim/__pycache__/`` that Python wrote. No
tracked or untracked file changed.

Release and development figures
-------------------------------

The ECO level's figures equal those of the development build in the record
"Run counters ECO" to the last digit, as do the tile's and the base top's
those of release 1.2.

=====================================  ===========================  ================
Figure (ECO level, sign-off)           Development, a45bcc7         Release, 9867771
=====================================  ===========================  ================
setup, func, SS / TT / FF              +22.4 / +129.9 / +188.6 ps   same
hold, func, SS / TT / FF               +18.2 / +12.4 / +8.5 ps      same
setup, shift, SS                       +600.7 ps                    same
cells added / removed / moved          755 / 90 / 0                 same
nets routed again                      1,240                        same
static IR drop                         1.19% (8.33 mV)              same
power, typical corner                  51.2 mW                      same
=====================================  ===========================  ================

The own checks on the ECO's layout read the same as on the development
build: flat setup +18.62 ps at SS and hold +8.48 ps at FF, core insertion
419.4 ps and AXI 431.8 ps at SS, skew 60.8 and 1.9 ps, the worst clock edge
77.3 ps at ``u_regs.force_stalls_q[5]``, 37,166 of 37,166 registers on
chains, scan shift and capture through every chain, control outputs known 6
edges after the core reset pin rises. The hand-off's seven timing models
match flat timing within 2.36 ps (top SS, ``scan_out[2]``), every port of the
twelve handed-off SDCs matches the project's constraints to 0.0000 ps, and
both planted faults fail.

After the run, ``make image-tile image-top image-routed-top image-eco`` drew
the layout pictures in the same clone, which was left otherwise unchanged,
and they were copied into ``doc/images``. The hand-off manifest is kept in
``runs/handoff_manifest_1_3.tsv``. ``runs/handoff_manifest.tsv`` stays
release 1.2's, since the ECO's base check compares the rebuilt 1.2 top with
it.

Not run: the grade's levels, which this commit's ``make release`` does not
build.
