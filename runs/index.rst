Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) at 833 ps with 25 ps setup uncertainty and 5% derates, on
placement parasitics and ideal clocks unless the stage says otherwise. Hold is
not judged before the clock tree. Overflow and DRC counts need global and
detailed routing and are blank before them.

===  ==========  ================  ==========  =========  ========  ======  ========  =====  ===========  =======================================
No.  Level       Stage reached     WNS (ps)    TNS (ps)   Hold      Overfl  DRC       Cells  Area (µm²)   Record
===  ==========  ================  ==========  =========  ========  ======  ========  =====  ===========  =======================================
1    kse_tile    synthesis         \+1 (est.)  0          \-        \-      \-        8582   1,203        First synthesis and sizing
2    kse_tile    synthesis         \+1 (est.)  0          \-        \-      \-        17090  2,353        First synthesis and sizing
3    kse_top     synthesis         \-123 (es)  \-8,945    \-        \-      \-        26883  \-           First synthesis and sizing
4    kse_tile    placement         +26.3       0          \-        \-      \-        18024  2,589        Tile placement
5    kse_top     placement         \-112.4     \-975      \-        \-      \-        \-     78,509       Top placement
6    kse_top     placement         +17.5       0          \-        \-      \-        39584  78,471       Top placement
7    kse_tile    routed, signoff   +22.0       0          +9.6 FF   0       0         18846  2,670        Tile routing and sign-off
===  ==========  ================  ==========  =========  ========  ======  ========  =====  ===========  =======================================

Synthesis slack is the synthesis tool's own estimate (est.) with ideal clocks
and wires by fan-out, before any repair. The top's area counts the sixteen
tiles and both SRAMs.
