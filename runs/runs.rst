.. ===========================================================================
.. runs.rst : table of flow runs of lhotse_sbuf
.. ===========================================================================

=================
Lhotse-SBUF Runs
=================

1. Run table
============

Each row is one run of the flow at 8 threads on the full design. Timing is
setup at SS and hold at FF from the flow's own reports, with ideal clocks
before the clock tree. Area counts standard cells and the six SRAMs. The
records named in the last column give the tool's lines and the decision that
followed.

.. table:: Flow runs

   =====  ==============================  ===========  ========  =========  ========  ========  ====  ======  ==========  ==================
   Run    Design                          Stage        WNS (ps)  TNS (ps)   Hold      Overflow  DRC   Cells   Area (um2)  Record
   =====  ==============================  ===========  ========  =========  ========  ========  ====  ======  ==========  ==================
   S1     RTL ba308ba, depth 1            synthesis    n/a       n/a        n/a       n/a       n/a   31,334  12,510      synth_depth.rst
   S2     RTL ba308ba, depth 2            synthesis    n/a       n/a        n/a       n/a       n/a   36,062  13,117      synth_depth.rst
   S3     RTL ba308ba, depth 3            synthesis    n/a       n/a        n/a       n/a       n/a   42,217  13,880      synth_depth.rst
   P1     RTL ba308ba, depth 2            placement    +16.5     0          n/a       n/a       n/a   35,978  13,846      place_depth3.rst
   P2     RTL 3d88571, depth 3            placement    +4.0      0          -7.5      n/a       n/a   42,342  14,675      place_depth3.rst
   P3     RTL 8baca11, depth 3            placement    n/a       n/a        n/a       n/a       n/a   42,342  14,675      cts_grt_first.rst
   C1     P3                              clock tree   -174.3    -1,534     -53.1     n/a       n/a   n/a     15,733      cts_grt_first.rst
   G1     C1, hold repair at GRT          global rt.   -134 (h)  n/a        -134.1    0         n/a   n/a     n/a         cts_grt_first.rst
   G2     C1, setup repair only           global rt.   0         0          open      0         n/a   n/a     n/a         cts_grt_first.rst
   C2     P3, tree tuned, hold bounded    clock tree   +3.3      0          +13.0     n/a       n/a   n/a     15,705      clock_tune.rst
   G3     C2, repair hook                 global rt.   -11.0     -23.4      -9.9      0         n/a   54,228  16,170      route_final.rst
   R2     G3                              det. route   n/a       n/a        n/a       n/a       0     59,689  16,170      route_final.rst
   F1     R2, sign-off                    final        -45.2     -1,693     -11.6     n/a       98    59,689  16,170      route_final.rst
   E1     F1, repair on routed db         ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         route_final.rst
   T1     F1, new grid (variant pdn)      floorplan    n/a       n/a        n/a       n/a       n/a   n/a     n/a         closure_trials.rst
   K1     P3, clock trunk (variant clk)   clock tree   +0.5      0          +11.8     n/a       n/a   n/a     n/a         closure_trials.rst
   E2     F1, repair on routed db         ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         closure_trials.rst
   K2     P3, trunk, gate copies, scan    clock tree   +2.9      0          +13.2     n/a       n/a   n/a     n/a         closure_trials.rst
   P4     RTL e1b5feb, clean checkout     placement    +65.8     0          -15.0     n/a       n/a   42,376  14,776      release_build.rst
   C3     P4                              clock tree   +7.3      0          +13.5     n/a       n/a   n/a     15,312      release_build.rst
   G4     C3                              global rt.   +16.6     0          +5.8      0         n/a   51,294  15,691      release_build.rst
   G5     commit 0b4e943, clean checkout  global rt.   +5.4      0          +10.2     0         n/a   n/a     15,502      release_build.rst
   R5     G5                              det. route   n/a       n/a        n/a       n/a       0     n/a     n/a         release_build.rst
   E4     R5, repair on routed db         ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   F3     R5, sign-off                    final        +7.3      0          -9.9      n/a       0     48,764  6,937       release_build.rst
   G6     F3's placement, cluster 20 um   global rt.   +2.9      0          +14.2     0         n/a   n/a     n/a         release_build.rst
   E6     F3, DRT-1231 nets rerouted      ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   C5     F3's placement, leaves moved    clock tree   +14.1     0          +12.6     n/a       n/a   n/a     n/a         release_build.rst
   G7     C5                              global rt.   0.0       0          +10.5     0         n/a   n/a     n/a         release_build.rst
   P5     commit 70aeefb, new machine     placement    +79.4     0          n/a       n/a       n/a   42,366  14,780      release_build.rst
   G8     P5, flow of 202b14d             global rt.   +2.6      0          +14.8     0         n/a   n/a     15,588      release_build.rst
   G9     P5, far registers moved         global rt.   +15.7     0          +14.2     0         n/a   n/a     15,539      release_build.rst
   G10    P5, commit 1072864              global rt.   +1.6      0          +11.4     0         n/a   n/a     15,683      release_build.rst
   E7     G8, threshold swaps (test)      ECO          +2.6      0          +14.5     n/a       n/a   n/a     n/a         release_build.rst
   G11    commit 1072864, clean checkout  global rt.   +10.1     0          +10.9     0         n/a   n/a     15,581      release_build.rst
   R6     G11                             det. route   n/a       n/a        n/a       n/a       0     n/a     n/a         release_build.rst
   E8     R6, repair on routed db         ECO          +4.3      0          +9.1      n/a       n/a   n/a     n/a         release_build.rst
   F4     E8 (swaps kept), sign-off       final        +4.3      0          +9.1      n/a       0     49,474  7,016       release_build.rst
   E9     R6, repair with guides kept     ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   E10    R6, DRT-1231 retry              ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   E11    R6, two passes, marker report   ECO          n/a       n/a        n/a       n/a       771   n/a     n/a         release_build.rst
   D1     G11 (F4), slew on own estimate  global rt.   n/a       n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   E12    R6, rules off kept clock nets   ECO          +6.3      0          +9.1      n/a       0     n/a     n/a         release_build.rst
   G12    commit 1cbd7f7, clean (F5)      global rt.   +8.6      n/a        -11.1     0         n/a   n/a     n/a         release_build.rst
   t5     F5's placement, south-west tap  global rt.   +5.2      n/a        -7.3      0         n/a   n/a     n/a         release_build.rst
   F5     commit 1cbd7f7, sign-off        final        +11.7     0          +3.0      n/a       0     51,352  7,168       release_build.rst
   t6     F5's placement, commit 0f4af9a  global rt.   +6.5      n/a        -19.5     0         n/a   n/a     n/a         release_build.rst
   d1-4   F4/F5 placement, tree order     clock tree   n/a       n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   f1-2   F5's synthesis, grid order      floorplan    n/a       n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   h1     F5's placement, hold margin 5   global rt.   stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   F6     commit ca99f7f, sign-off        final        +10.4     0          -0.4      n/a       0     48,948  6,982       release_build.rst
   e13-6  F6, repair on routed db         ECO          stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   F6e    F6 with repair of 2419e20       final        +10.3     0          +7.7      n/a       0     48,987  6,986       release_build.rst
   p1     F6's placement, input delay     global rt.   +33.1     n/a        -5.3      0         n/a   n/a     n/a         release_build.rst
   F7     commit 4e9443e, sign-off        final        +9.3      0          +7.7      n/a       0     49,002  6,987       release_build.rst
   F8     commit cf7a738, sign-off        final        +6.4      0          +7.7      n/a       0     n/a     6,922       release_build.rst
   r9     F8's flow again, to the tree    clock tree   n/a       n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   l1-2   r9's placement, early subtrees  clock tree   n/a       n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   F9     commit bada8d2, sign-off        global rt.   stopped   n/a        n/a       5         n/a   n/a     n/a         release_build.rst
   g1     F9's tree, commit 3cd213b       global rt.   -14.7     n/a        +8.4      0         n/a   n/a     n/a         release_build.rst
   F10    commit 3cd213b, sign-off        final        +1.6      0          +5.6      n/a       0     50,822  7,224       release_build.rst
   F11    commit e44ba11, sign-off        final        +0.8      0          +5.8      n/a       0     n/a     7,224       release_build.rst
   F12    commit 45a61ea, sign-off        final        -1.1      -1.1       +3.1      n/a       31    n/a     7,377       release_build.rst
   t1     F12's placement, SRAM feed      clock tree   stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   t2     F12's placement, latest branch  clock tree   stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   t3     F12's placement, 64 per gate    clock tree   +5.1      0          +12.1     n/a       n/a   n/a     n/a         release_build.rst
   t3r    t3 routed, sign-off             final        +3.8      0          -2.5      n/a       0     n/a     n/a         release_build.rst
   F12s   F12, swaps only, sign-off       final        pass      0          -5.0      n/a       0     n/a     7,375       release_build.rst
   F13    commit 9aa53d8, sign-off        final        +4.6      0          +4.4      n/a       0     51,431  7,245       release_build.rst
   F14    commit 83c71c1, sign-off        detail rt.   stopped   n/a        n/a       n/a       n/a   n/a     n/a         release_build.rst
   F15    commit 3ab9ff9, sign-off        final        +9.6      0          +9.9      n/a       0     52,364  7,308       release_build.rst
   =====  ==============================  ===========  ========  =========  ========  ========  ====  ======  ==========  ==================

C1's WNS and TNS are those before the repair that follows the tree; after it,
the flow reported its worst hold slack at FF as -53.1 ps. From C2 on, the
figures are those after each stage's repair: the flow's own at C2 and G3,
and the sign-off command's at F1 (setup at SS, hold at FF, DRC markers of
the deck judged by sign-off). Cells at R2 and F1 are counted without taps,
fill and decap (scripts/check_vt_mix.py); sign-off's size check counts 38,910.
G1 was stopped, so its
row gives the worst hold slack that its repair could not move (h). Detailed
routing of G2 was stopped in its second pass when G3 was ready, since two
detailed routes do not fit in memory together.
