Runs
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
9    kse_top   routed, signoff  +4.8          0         +10.6 FF  5       0    56295  79,849      Top clock tree, routing and sign-off
10   kse_top   routed           +2.9          0         +10.1 FF  5       0    \-     79,874      Top clock tree, routing and sign-off
===  ========  ===============  ============  ========  ========  ======  ===  =====  ==========  ====================================
1    kse_tile    synthesis         \+1 (est.)  0          \-        \-      \-        8582   1,203        First synthesis and sizing
2    kse_tile    synthesis         \+1 (est.)  0          \-        \-      \-        17090  2,353        First synthesis and sizing
3    kse_top     synthesis         \-123 (es)  \-8,945    \-        \-      \-        26883  \-           First synthesis and sizing
4    kse_tile    placement         +26.3       0          \-        \-      \-        18024  2,589        Tile placement
5    kse_top     placement         \-112.4     \-975      \-        \-      \-        \-     78,509       Top placement
6    kse_top     placement         +17.5       0          \-        \-      \-        39584  78,471       Top placement
7    kse_tile    routed, signoff   +22.0       0          +9.6 FF   0       0         18846  2,670        Tile routing and sign-off
8    kse_top     global route      \-         \-         \-        10093   \-        \-     \-           Top clock tree, routing and sign-off
9    kse_top     routed, signoff   +4.8        0          +10.6 FF  5       0         56295  79,849       Top clock tree, routing and sign-off
10   kse_top     routed            +2.9        0          +10.1 FF  5       0         \-     79,874       Top clock tree, routing and sign-off
===  ==========  ================  ==========  =========  ========  ======  ========  =====  ===========  =======================================

Synthesis slack is the synthesis tool's own estimate (est.) with ideal clocks
and wires by fan-out, before any repair. The top's area counts the sixteen
tiles and both SRAMs.
