Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) at 833 ps with 25 ps setup uncertainty and 5% derates, and hold
at the fast corner. Before routing, slack rests on placement parasitics and
ideal clocks; routed rows give sign-off's figures where the stage says
signoff. Overflow is in gcell edges of global routing and DRC counts the
router's violations.

===  ========  ===============  ============  ========  ========  ======  ===  =====  ==========  ====================================
No.  Level     Stage reached    WNS (ps)      TNS (ps)  Hold      Overfl  DRC  Cells  Area (µm²)  Record
===  ========  ===============  ============  ========  ========  ======  ===  =====  ==========  ====================================
1    kse_tile  synthesis        \+1 (est.)    0         \-        \-      \-   8582   1,203       First synthesis and sizing
2    kse_tile  synthesis        \+1 (est.)    0         \-        \-      \-   17090  2,353       First synthesis and sizing
3    kse_top   synthesis        \-123 (est.)  \-8,945   \-        \-      \-   26883  \-          First synthesis and sizing
4    kse_tile  placement        +26.3         0         \-        \-      \-   18024  2,589       Tile placement
5    kse_top   placement        \-112.4       \-975     \-        \-      \-   \-     78,509      Top placement
6    kse_top   placement        +17.5         0         \-        \-      \-   39584  78,471      Top placement
7    kse_tile  routed, signoff  +22.0         0         +9.6 FF   0       0    18846  2,670       Tile routing and sign-off
8    kse_top   global route     \-            \-        \-        10093   \-   \-     \-          Top clock tree, routing and sign-off
9    kse_top   routed, signoff  +16.8         0         +9.3 FF   5       0    56295  79,849      Top clock tree, routing and sign-off
10   kse_top   routed, signoff  +3.1          0         +9.9 FF   5       0    56752  79,874      Top clock tree, routing and sign-off
11   kse_tile  routed, signoff  +27.6         0         +10.8 FF  \-      0    18770  2,666       Clean sign-off run of commit 47473db
12   kse_top   routed, signoff  +26.5         0         +7.7 FF   \-      0    32352  77,932      Clean sign-off run of commit 47473db
13   kse_top   routed, signoff  +15.8         0         +6.0 FF   \-      0    32067  77,917      Release 1.0 (first run)
14   kse_tile  routed, signoff  +27.6         0         +10.8 FF  \-      0    18770  2,666       Release 1.0
15   kse_top   routed, signoff  +15.8         0         +6.0 FF   \-      0    32068  77,918      Release 1.0
16   kse_top   routed, signoff  +24.6         0         +8.8 FF   \-      0    32036  \-          Force FIFO in the east cap
17   kse_top   routed, signoff  +25.0         0         +8.2 FF   \-      0    31711  77,910      Force FIFO in the east cap
18   kse_top   routed, signoff  +25.0         0         +8.2 FF   \-      0    31711  77,910      Release 1.1 (failed run)
19   kse_top   routed, signoff  +23.0         0         +8.2 FF   \-      0    31709  77,910      Release 1.1 (ECO check)
20   kse_tile  routed, signoff  +27.6         0         +10.8 FF  \-      0    18770  2,666       Release 1.1
21   kse_top   routed, signoff  +23.0         0         +8.2 FF   \-      0    31709  77,910      Release 1.1
22   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       Release 1.2
23   kse_top   routed, signoff  +23.4         0         +9.9 FF   \-      0    31166  77,861      Release 1.2
24   kse_top   ECO, signoff     +22.4         0         +8.5 FF   \-      0    31831  77,940      Run counters ECO
25   kse_top   analysis         \-95.2 (714)  \-604616  +8.5 FF   n/a     n/a  31831  n/a         1.4 GHz grade: the signed-off layouts at 714 ps
26   kse_tile  routed, signoff  +14.0 (714)   0         +12.3 FF  \-      0    19764  2,767       1.4 GHz grade: tile and top trials
27   kse_top   routed, slack    +4.9 (714)    0         +9.9 FF   \-      0    33766  78,039      1.4 GHz grade: tile and top trials
28   kse_top   routed, signoff  +9.7 (714)    0         +9.9 FF   \-      0    33703  78,044      1.4 GHz grade: tile and top trials
29   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       Release 1.3
30   kse_top   routed, signoff  +23.4         0         +9.9 FF   \-      0    31166  77,861      Release 1.3
31   kse_top   ECO, signoff     +22.4         0         +8.5 FF   \-      0    31831  77,940      Release 1.3
32   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       Release 1.4
33   kse_top   routed, signoff  +23.4         0         +9.9 FF   \-      0    31166  77,861      Release 1.4
34   kse_top   ECO, signoff     +22.4         0         +8.5 FF   \-      0    31831  77,940      Release 1.4
35   kse_tile  routed, signoff  +14.0 (714)   0         +12.3 FF  \-      0    19764  2,767       Release 1.4
36   kse_top   routed, signoff  +9.7 (714)    0         +9.9 FF   \-      0    33703  78,044      Release 1.4
37   kse_tile  routed, signoff  +20.2 (714)   0         +12.5 FF  \-      0    19904  2,800       1.4 GHz grade: spare cells
38   kse_top   routed, signoff  +29.6 (714)   0         +10.0 FF  \-      0    33815  77,983      1.4 GHz grade: spare cells
39   kse_top   ECO, signoff     +13.7 (714)   0         +8.5 SS   \-      0    33815  77,983      Counter clear in metal on the grade top
40   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       Release 1.5
41   kse_top   routed, signoff  +23.4         0         +9.9 FF   \-      0    31166  77,861      Release 1.5
42   kse_top   ECO, signoff     +22.4         0         +8.5 FF   \-      0    31831  77,940      Release 1.5
43   kse_tile  routed, signoff  +20.2 (714)   0         +12.5 FF  \-      0    19904  2,800       Release 1.5
44   kse_top   routed, signoff  +29.6 (714)   0         +10.0 FF  \-      0    33815  77,983      Release 1.5
45   kse_top   ECO, signoff     +13.8 (714)   0         +8.5 SS   \-      0    33815  77,983      Release 1.5
46   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       AXI front end at a reset
47   kse_top   routed, signoff  +25.9         0         +9.3 FF   \-      0    31810  77,790      AXI front end at a reset
48   kse_tile  routed, signoff  +20.2 (714)   0         +12.5 FF  \-      0    19904  2,800       AXI front end at a reset
49   kse_top   routed, signoff  +29.2 (714)   0         +7.2 FF   \-      0    35233  78,118      AXI front end at a reset
50   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       Release run of commit 2644bfd
51   kse_top   routed, signoff  +25.9         0         +9.3 FF   \-      0    31810  77,790      Release run of commit 2644bfd
52   kse_tile  routed, signoff  +20.2 (714)   0         +12.5 FF  \-      0    19904  2,800       Release run of commit 2644bfd
53   kse_top   routed, signoff  +29.2 (714)   0         +7.2 FF   \-      0    35233  78,118      Release run of commit 2644bfd
54   kse_tile  routed, signoff  +24.5         0         +9.9 FF   \-      0    18721  2,668       AXI responses on their first edge
55   kse_top   routed, signoff  +24.0         0         +4.5 FF   \-      0    32430  77,873      AXI responses on their first edge
56   kse_tile  routed, signoff  +20.2 (714)   0         +12.5 FF  \-      0    19904  2,800       AXI responses on their first edge
57   kse_top   routed, signoff  +10.2 (714)   0         +9.9 FF   \-      0    34798  78,020      AXI responses on their first edge
===  ========  ===============  ============  ========  ========  ======  ===  =====  ==========  ====================================

Synthesis slack is the synthesis tool's own estimate (est.) with ideal clocks
and wires by fan-out, before any repair. The top's area counts the sixteen
tiles and both SRAMs. Run 8 is the first global route of the top on the 18 µm
spine band, which stopped on congestion.

Runs 16, 17 and 19 are sign-off runs of some checks only (record renewal
and the ECO's electrical check), on builds of 551a630, 7f8a9ec and 95fb26d.
Run 18 failed sign-off's electrical check on one pin. At runs 11 to 21 the
router printed a congestion warning without an
overflow count, and detailed routing ended with no violation. Records of the analyses behind the closure: "Worst
paths by class", "Inserted cells and SLVT share", "Analyses of the final
layouts", "Force FIFO in the east cap" and "Closure of both levels"; the
release runs are in "Release 1.0" to "Release 1.5". Release
1.2's flow against its sign-off is in "Flow against sign-off" with the
generated table "Final timing against sign-off", and its particle port in
"Particle port hold buffers". Run 24 is the run-counters ECO on release 1.2's
top, built and signed off on the development build (record "Run counters
ECO"), and runs 29 to 31 are release 1.3, the release with that ECO. Runs 25
to 28 are the 1.4 GHz grade on the development build, at 714 ps where the
slack says so; runs 32 to 36 are release 1.4, one run that signed off the
three 1.2 GHz levels and the grade's two side by side (record "Release 1.4").
Runs 37 and 38 are the grade with its spare cells and run 39 the counter
clear made in metal on them, on the development build (records "1.4 GHz
grade: spare cells" and "Counter clear in metal on the grade top"); run 37's
figures are of its second run, after the record renewal, and runs 38 and 39
failed only their record or levels checks, which later runs renewed. Runs
40 to 45 are release 1.5, one run that signed off the three 1.2 GHz levels,
the grade's two with their spares and the counter clear side by side (record
"Release 1.5"). Runs 46 to 49 are the four levels after the repair of the AXI
front end, both tops laid out again from RTL, on the development build of
commit b78952a (record "AXI front end at a reset, and both tops from RTL");
the tiles' layouts are release 1.5's, and rows 46 and 48 differ from it only
in the power that the top bench's workload gives them. Runs 50 to 53 are the release run of commit 2644bfd, which
failed at the 1.2 GHz hand-off's model check; runs 51 and 53 were run by hand
in its clone, with the release bars, after it stopped. Runs 54 to 57 are
the four levels on the development build of commit 2f173f0, both tops laid
out again after the mend of the front end's response copies (record "AXI
responses on their first axi_clk edge, and both tops laid out again"); the
tiles' layouts are unchanged, and rows 54 and 56 differ from rows 46 and 48
only in the power that the top bench's workload gives them.
