.. ===========================================================================
.. release_build.rst : the second full build, from a clean checkout
.. ===========================================================================

==========================
Lhotse-SBUF Release Build
==========================

1. Run
======

The build was one ``make signoff`` in a clean checkout of commit 27df8e1 with
an empty ``build/``. Stages ran at 8 threads, detailed routing and the repair
on the routed database at 14, and ``signoff run`` at 8 jobs. During global
routing, before the repair stage on the routed database had started, the
checkout was moved forward to commit affa841 and then e330286. Those commits
change the repair stage's script and time limit, an IR picture target, the
model script and documents, so every earlier stage ran on inputs of the same
content. The run names below are P4 (placement), C3 (clock tree), G4 (global
route), R3 (detailed route), E3 (repair on the routed database) and F2 (final
database and sign-off).

2. Placement and clock tree (P4, C3)
====================================

Synthesis gave 42,366 cells with 7,127 flip-flops. The 54 bank control
registers were moved beside their SRAM pins, and 32 scan port buffers were
added after stitching. The placed database read setup +65.8 ps and hold
-15.0 ps with ideal clocks.

The clock tree stage cloned 25 clock gates, balanced 94 branches with 263
delay buffers in two rounds (target 286.8 ps at the branch centres), restitched
7,127 scan flip-flops into 16 chains of 445 or 446 along 803 leaves, and
repaired hold at 2,685 endpoints. The stage ended at setup +7.3 ps at SS and
hold +13.5 ps at FF, in 10 min 28 s.

3. Global route (G4)
====================

Global routing ended with no overflow. Before repair the flow read setup
-164.8 ps and hold -101.2 ps (run G3: -334.5 and -90.1). The repair buffered
221 nets for slew, repaired 18 setup endpoints, and spent 2,298 s in hold
repair at 2,834 endpoints, most of it on one endpoint at a time, as in G3.
hold_patch.tcl then added 176 buffers in four passes for the endpoints that
repair_timing left, so it stays in the flow. The stage ended at setup
+16.6 ps at SS and hold +5.8 ps at FF, with 15,691 um2 of cell area, in
56 min.

The clock tree on G4's global-route parasitics, measured over all 7,139 clock
sinks at SS without derates, is given in the next table.

.. table:: Clock tree of G4

   ====================  ==============  ==========  ====================
   Parasitics            Insertion (ps)  Skew (ps)   Clock slew, SS (ps)
   ====================  ==============  ==========  ====================
   Placement estimate    322.8           56.5        110.7
   Global route          327.7           73.0        133.7
   ====================  ==============  ==========  ====================

The latest sink is a bank data register of P1, behind a leaf net that takes
41.4 ps of wire on M2 and M3 (specification, Section 10.4).

The hold buffers counted by scripts/hold_buffer_report.tcl are given in the
next table against run F1.

.. table:: Hold buffers by class

   ===========  ============  ============  ============  ============
   Class        F1, tree      F1, routed    C3            G4
   ===========  ============  ============  ============  ============
   Scan input   8,232         11,458        404           521
   Functional   1,649         3,874         2,279         6,130
   SRAM input   25            29            8             8
   Total        9,906         15,361        2,691         6,659
   ===========  ============  ============  ============  ============

Scan inputs fell by a factor of 20, but the functional hold buffers at global
route are thousands, not hundreds. A sample of 952 of G4's hold buffers,
timed again with global-route parasitics, found three causes. Input ports
(``wr*_data``, ``wr*_addr``, ``rd*_req_*``, ``cfg_in_data``) have a minimum
input delay of 0 from the mean clock arrival, while their capture registers
are clocked 20 to 54 ps later, so every such bit needs about 27 ps of delay
(about 2,000 buffers). The write ports' assembly words hang on gates of the
west tap and the stripe queue on gates of the channel-1 tap, up to 56 ps
later, so the new stage from ``word0..3`` to ``entry_data`` needs delay too
(about 2,700). And the paths carry a median of 51 ps of hold-buffer delay
where 11 ps is needed, with 24% of the sampled buffers on paths that would
meet the margin without any. Why the repair's own view (-89.9 ps on
``u_write_port_0/word0[90]`` for 600 iterations) differs from the timing
afterwards (+187 ps there with 17 buffers) was not found.

4. Detailed route (R3, R4)
==========================

Detailed routing of R3 ran at 14 threads. The violations by pass are given
in the next table against R2.

.. table:: Router violations by pass

   ======  =======  =======
   Pass    R2       R3
   ======  =======  =======
   0       16,550   16,584
   1       2,359    3,149
   2       1,597    2,359
   3       28       451
   4       4        260
   5       4        195
   6       0        173
   7       n/a      163
   ======  =======  =======

After the sixth pass, 165 of the 195 violations were Rect Only on M4 and M5
and 25 metal spacing, nearly all on the trunk's nets (72 on
``clktap_channel1_gate_net``, 36 on ``clktrunk_root_net``, 21 each on the
west and east-south gate taps)::

   Viol/Layer          M2     M4     M5
   Metal Spacing        1     14      2
   Rect Only            0     24    132

The trunk's non-default rule doubled the wire width on M4 to M7, and the kit's
width tables there allow only 1, 5, 9, 13 and 17 times the minimum
(``WIDTHTABLE 0.024 0.12 0.216 0.312 0.408`` on M4), so the doubled wires
cannot be drawn as rectangles at their joins. The rule now doubles only the
spacing (commit d1f31f9). R3 was stopped in its eighth pass, with the
``make signoff`` that ran it. R4 is detailed routing again from G4's
database, started by hand from the same checkout with a pre-routing hook
that sets the rule's widths to the layers' default widths (the database
change that commit d1f31f9 makes at the clock tree), and at most 20 passes.

R4's first passes went from 16,069 violations to 2,582 (R3: 16,584 and
3,149). Its later passes, the final database and a sign-off run on it are
recorded below when they end.

5. Run F3: ``make signoff`` in one call
========================================

The third build was one ``make signoff`` in a clean clone of commit 0b4e943
(the flow of section 4 with the trunk rule at default width, commit d1f31f9,
and slew and capacitance repaired with a 20% margin), with an empty
``build/``, stages at 8 threads, detailed routing and the routed-database
repair at 14, and ``signoff run`` at 8 jobs. Nothing was changed in the
checkout while it ran. It started at 11:50 and ended at 15:39.

.. table:: Stages of F3

   =====================  =========  ===========================================
   Stage                  Ended      Figures (the flow's own, then sign-off's)
   =====================  =========  ===========================================
   Synthesis, floorplan   12:15      42,366 cells, 7,127 flip-flops
   Placement (P5)         12:26      54 bank registers moved, 32 port buffers
   Clock tree (C4)        12:34      25 gate copies, 415 delay buffers in 3
                                     rounds; 358.1 ps / 60.4 ps at SS on
                                     placement estimates; setup +14.1 ps SS,
                                     hold +12.6 ps FF
   Global route (G5)      12:56      no overflow; 1,001 hold buffers in 478 s
                                     and 19 by hold_patch.tcl; setup +5.4 ps
                                     SS, hold +10.2 ps FF; 15,502 um2
   Detailed route (R5)    14:21      15,982 violations after pass 0,
                                     2,472, 1,726, 95, 14, 13, 13, ... 0
   Repair (E4)            15:07      stopped, see below; routed database kept
   Final, views, checks   15:39      sign-off ``SIGNOFF FAIL``
   =====================  =========  ===========================================

E4 read the routed database at setup +0.8 ps and hold -4.6 ps at SS and
-6.9 ps at FF on its own extraction, inserted 158 hold buffers, resized or
moved 216 instances in all and rerouted 415 nets. Its detailed route stopped
in the third pass (804 violations left) with::

   [ERROR DRT-1231] Pin u_read_port_0/rsp_data\[26\]$_DFFE_PP_/D does not have access point

so the stage kept the routed database, as written, after 45 minutes.

Sign-off on F3: 25 checks passed; failed: slack (2 scan-input hold
endpoints, -6.7 ps SS, -6.2 ps TT, -9.9 ps FF), clocks (clock slew 83.65 ps
at TT on 20 pins of bank 4's read-data leaves, and a pending row for port
skew that F3 no longer needs: port skew read 29.7 ps), record (the recorded
figures were F2's); open: electrical (6 data pins, worst 0.3397 ns against
0.32). Setup +7.3 ps at SS in ``func``, static IR drop 0.64%, 0 router
violations, 0 judged DRC markers. The project checks passed but for the
column DRC, whose 17 "new" markers were the M9.S.8 markers of the single
copies joined across the abutment (section 6).

The worst hold path of F3 (sign-off's ``timing/func/FF/hold.rpt``) runs from
``scan_in[15]``, whose input delay counts from the mean register clock
arrival (205.4 ps at FF), through one buffer that the slew repair put in
(``wire6715``, BUFx16f) to the SI pin of ``u_read_port_2/direct_e4[3]``, the
chain's first flop, clocked at 254.3 ps: 254.8 ps of arrival against 264.7
ps required, -9.9 ps. The flow's own view at global route read hold
+10.2 ps at FF on its estimate, and E4's repair, which would have padded it,
did not complete.

6. After F3
===========

- Column DRC: a joint marker is new only where the single copies' markers of
  its rule do not cover it. Re-read on F3's two reports this gives 0 new
  markers of 477. Run in full on F3's GDS after the change: 0 new markers
  at the pitch (477 on the column window, 494 on the single copies), and 197
  new with the second copy 20 nm up (112 M5.S.2, 68 M9.S.1, 17 M9.S.8), so
  the moved copy is still caught.
- G6: the tree built again from F3's placement with
  ``-sink_clustering_max_diameter 20`` and routed globally. Bank 4's
  read-data leaves came out the same (7 and 9 registers, boxes of about
  54 x 32 um) and read 127.0 ps of clock slew at TT on global-route
  parasitics, with 23 pins over 60 ps (G5: 103.6 ps, 18 pins), so the
  change was not kept (``scripts/clock_slew_report.tcl``).
- E5: the repair of E4 again on F3's routed database, with the nets of every
  cell within 1 um of a changed one rerouted too. That added 4,904 nets
  (5,319 in all), and its first routing pass still had 14,234 violations at 90% after
  34 minutes; it was stopped, so the change was not kept either.
- C5: the tree built again from F3's placement with the leaf buffers moved
  to their registers' centre (``flow/scripts/leaf_move.tcl``, commit
  7e25089). The F3 tree's leaf buffers of bank 4's read-data gate stood up
  to 82 um from their registers, beside the tree builder's dummy loads
  (``clkload111``), which is why their leaf nets were slow once routed. C5
  moved 57 leaf buffers and balanced with 393 delay buffers (F3: 415). On
  placement estimates at TT, the worst clock-pin slew fell from 72.4 ps to
  40.5 ps and the pins over 60 ps from 14 to 0
  (``scripts/clock_slew_report.tcl``); skew rose from 60.4 to 75.3 ps and
  insertion fell from 358.1 to 352.7 ps at SS (``clock_tree_report.tcl``).
- E6: the repair of E4 again on F3's routed database (12 threads), with
  the nets of ``u_read_port_0/rsp_data[26]``, the instance that E4's
  DRT-1231 named, routed again too (420 nets). Detailed routing went
  2,664 and 813 violations in its first two passes and stopped again in the
  third with DRT-1231, now on another untouched register
  (``u_write_port_0/entry_data[0][410]`` SI). Rerouting the named pin's
  nets and starting again therefore moves the failure rather than ending
  it, and the change was not kept. The flow's own detailed route runs with
  the same arguments; why the third pass of an incremental route loses pin
  access on cells that it did not touch is not yet known.
- G7: C5 routed globally (2 threads, stopped before detailed routing). No
  overflow; the repair added 652 hold buffers (G5: 1,001) and ended at setup
  0.0 ps at SS and hold +10.5 ps at FF. On global-route parasitics at TT,
  4 clock pins read over 60 ps, worst 71.7 ps on a leaf of write port 0's
  ``word1`` gate (``clknet_4_1_0_u_write_port_0/_4617_``), against 18 pins
  and 103.6 ps on G5. The leaf move takes most of the clock slew misses but
  not all; the remaining leaf is not one that the move reaches.

7. Before run F4
================

The machine was new, so the flow was built again from an empty ``build/``:
synthesis and placement of commit 70aeefb (run P5), 19:16 to 19:36, then
the clock tree and global route with the working tree that became commit
202b14d (run G8). Variants ``t3`` and ``t4`` start from P5's placed database
(8 and 7 threads, stopped after global route). Clock slew is from
``scripts/clock_slew_report.tcl`` at TT on global-route parasitics; hold
buffers from ``scripts/hold_buffer_report.tcl`` (all stages up to global
route).

.. table:: Clock tree and global route from P5's placement

   ================================  =========  =========  =========
   Figure                            G8         G9 (t3)    G10 (t4)
   ================================  =========  =========  =========
   Far registers moved / copies      none       32 / 0     32 / 12
   Leaf buffers moved to centre      57         66         69
   Delay buffers (balancing)         393        414        429
   Insertion, SS, placement est.     352.7 ps   352.7 ps   354.3 ps
   Skew, SS, placement est.          75.3 ps    60.3 ps    61.9 ps
   Setup at SS after GRT repair      +2.6 ps    +15.7 ps   +1.6 ps
   Hold at FF after GRT repair       +14.8 ps   +14.2 ps   +11.4 ps
   Global-route overflow             0          0          0
   Hold buffers                      4,609      4,014      5,542
   Clock pins over 60 ps at TT       3          2          0
   Worst clock-pin slew at TT        82.2 ps    74.1 ps    34.0 ps
   ================================  =========  =========  =========

- G8: the scan inputs' own hold margin (40 ps, ``SCAN_IN_HOLD_MARGIN``) took
  5, 2 and 1 buffers at global route, and the slew margin was 30%. Three
  clock pins read over 60 ps. Their global-route guides show the cause: on
  ``clknet_4_6__leaf_g_bank[5].u_bank/_143_``, nine registers stand at 96 to
  101 um x 58 to 61 um and two (``read_data[85]``, ``read_data[91]``) at
  58.6 um x 65 to 68 um; the branch to those two leaves the leaf buffer on
  M3, runs north to y = 86.6 um, west on M2 and back south, about 100 um of
  M2 and M3 round the SRAM. Write port 0's ``word1[76]`` stood 30 um from the
  four other registers of its leaf and was routed the same way. The global
  router keeps its clock layer range only for the nets above the leaves, so
  ``flow/scripts/clock_layers.tcl`` (clock nets on M4 to M7) changed nothing
  at the leaves: its clock tree came out identical to G8's and its global
  route (variant ``t2``) was stopped.
- G9: registers more than 20 um from their leaf's median centre move to the
  nearest leaf of the same clock within 20 um (``leaf_move.tcl``,
  ``reassign``): 32 moved, 19 had no such leaf. Bank 5's two registers were
  among the 19 and still read 74.1 ps.
- G10 (commit 1072864): the registers so left get a copy of their leaf buffer
  among them (12 copies, 1 to 4 registers each). No clock pin reads over
  60 ps at TT; setup is lower than G9's (+1.6 ps at SS), and the
  routed-database repair now swaps thresholds for setup as well (E7).
- E7: the routed-database stage's new first step, threshold swaps
  (``flow/scripts/eco_vt.tcl``), was run on G8's global-route database with
  global-route parasitics in place of the extraction (variant ``ecotest``,
  a test of the stage's control flow only). It read 1 setup endpoint at
  -4.6 ps and 2 slew pins; 1 slew driver and 2 setup cells were swapped, and
  setup went to +2.6 ps at SS, hold stayed at +14.5 ps at FF. One slew pin
  was left (its driver has no faster flavour), so the stage went on to the
  buffer repair, which stopped there (EST-0104) because global-route
  parasitics were left in place of the extracted ones; in the real stage the
  extracted SPEF is read, as in runs E4 to E6.

8. Run F4: ``make signoff`` in one call
========================================

The fourth build was one ``make signoff`` in a clean clone of commit 1072864
with an empty ``build/``, stages at 8 threads, detailed routing and the
routed-database repair at 14, and ``signoff run`` at 8 jobs. Nothing was
changed in the checkout while it ran. It started at 21:20 and ended at 01:16
(3 h 58 min). The flow's log lines are those of ``make signoff``'s output.

.. table:: Stages of F4

   =====================  =========  ===========================================
   Stage                  Took       Figures (the flow's own, then sign-off's)
   =====================  =========  ===========================================
   Synthesis to place     15 min     42,366 cells, 7,127 flip-flops; 14,791 um2
   Clock tree (C9)        10 min     27 registers moved to a nearer leaf, 13
                                     leaf buffer copies, 69 leaf buffers moved,
                                     432 delay buffers; 3,591 hold buffers;
                                     setup +8.1 ps SS, hold +11.1 ps FF
   Global route (G11)     27 min     no overflow; 539 hold buffers and 6 on
                                     scan inputs; setup +10.1 ps SS, hold
                                     +10.9 ps FF; 15,581 um2; 0 clock pins
                                     over 60 ps at TT (worst 39.0 ps)
   Detailed route (R6)    92 min     16,414 violations after pass 0, 2,329,
                                     1,599, 103, 11, 1, 1, 0; 25.2 GB
   Repair (E8)            60 min     threshold swaps kept, buffers stopped
                                     (below)
   Final, views, checks   35 min     sign-off ``SIGNOFF FAIL``
   =====================  =========  ===========================================

E8 read the routed database on its own extraction at setup -12.7 ps at SS (2
endpoints), hold +35.1 ps at SS and +9.1 ps at FF, and 1 slew miss. The
threshold swaps (``flow/scripts/eco_vt.tcl``) swapped 1 cell for setup and
took setup to +4.3 ps at SS; the slew miss's driver
(``g_bank[3].u_bank/wire10460``) gave no swap that lowered the misses. The
buffer repair that followed (slew margin 5%) added 12 cells, and 24 nets
lost their wires. The incremental detailed route then ran its passes over
the whole block (1,004 and 771 violations after the first two) and stopped
in the third with::

   [ERROR DRT-1231] Pin u_rebuild/sum_e4\[173\]$_DFFE_PP_/SI does not have access point

on a register that the repair had not touched, so the stage ended at its
60-minute bound and kept the database with its threshold swaps
(``5_route_swapped.odb``), as written.

Sign-off on F4: 25 checks passed; failed: slack and clocks, each only on a
pending row that had nothing left under it (hold +9.1 ps at FF, +21.9 ps at
SS, +19.7 ps at TT; clock slew 37.0 ps at TT, port skew 46.1 ps); open:
electrical (``g_bank[3].u_bank/place5050/A`` at 0.4395 ns at SS against
0.32 ns, the net that E8 buffered) and record (wire length 475,367 um, 2.07%
under run F2's recorded 485,404 um). Setup +4.3 ps at SS in ``func``, static
IR drop 0.64%, 0 router violations, 0 judged DRC markers, power 56.2 mW.
The project checks passed, 11 of 11: scan shift (16 chains, 7,127 flops),
scan timing, four-state simulation, SLVT share 3.53%, floorplan, clock tree
(348.4 ps and 76.8 ps at SS on extracted parasitics), column DRC, Liberty
views at SS, TT and FF (0.5, 0.3 and 0.3 ps), and the depth test.

The guides: ``flow/scripts/eco_hold.tcl`` removed the global-route guides of
every net that kept its wires (49,981 nets on E8) before its detailed route.
In all three failures (E4, E6, E8) the route stopped in the third pass, the
first in which the router rips up and reroutes nets beyond the changed ones,
and always on a pin of a register that the repair had not touched, whose
nets had most likely kept their wires and so lost their guides. That is a
hypothesis, and run E9 refuted it. E9 ran the same stage on F4's routed
database (8 threads, commit 18e56a0's ``eco_hold.tcl``) with every guide
kept: the same 12 cells and 24 nets, 960 and 771 violations after the first
two passes, and the same stop in the third::

   [ERROR DRT-1231] Pin u_rebuild/sum_e4\[173\]$_DFFE_PP_/SI does not have access point

The guides are therefore not the cause, and the stage is back to the version
that F4 ran (commit 1072864). That the same untouched register fails with and
without the guides suggests that its pins lose access to something that the
repair placed or legalized beside it; this has not been checked.

9. Before run F5
================

Runs E10 to E12 and the global-route check D1 used F4's databases (its
checkout, with the scripts named below copied in); F4's own results were
not changed, and each run wrote to a variant of its own.

- E10: the routed-database stage of commit a82fdc6, which, when its detailed
  route stops with DRT-1231, runs again with the named instance's nets
  routed from their guides (up to four attempts). It was stopped by hand in
  its first attempt, since run E6 had already done the same by hand: after
  rerouting the nets of the named instance the route stopped in the same
  pass on another untouched register. The retry was withdrawn (commit
  4712dcf) without a result of its own.
- E11: the stage of commit 5a5707b on F4's routed database with detailed
  routing ended after two passes (``DETAILED_ROUTE_END_ITERATION=1``), to
  get the router's marker report (``5_eco_drc.rpt``): 1,004 and 771
  violations, as in E8. Of the 771 markers, 758 are metal spacing on M1
  (272) and M2 (484), 11 cut spacing and 2 shorts; 758 name one of the 198
  nets that carry a non-default rule (the tree builder's ``CTS_NDR_*`` and
  the trunk's ``clock_trunk``), 555 of them a root of a gated branch
  (``clknet_0_*``), mostly against VDD or VSS; the other 13 lie on nets of
  the repair's new buffers. The first route had left none of them, so the
  router judges wires that it had drawn under those rules differently when
  it reads them back. The search and repair then tears up untouched nets
  beside the markers, which is where pin access was lost in E4, E6, E8 and
  E9.
- D1: F4's global-route database (``5_1_grt.odb``) on its own global-route
  parasitics (``estimate_parasitics -global_routing``): 1 pin over the slew
  limit, ``g_bank[3].u_bank/place5050/A`` at 367.8 ps at SS against 320 ps,
  the pin that stayed open at sign-off (0.4395 ns routed). The global-route
  repair (``flow/scripts/grt_repair.tcl``) ran ``repair_design`` before
  the hold repair and the last incremental route, and nothing judged slew
  after them. ``repair_design`` run there found 14 nets within the margin
  (30%), inserted 20 buffers, resized 1 cell, and read 0 slew violations
  afterwards (its new nets on placement estimates, since they were not yet
  routed). Commit 4712dcf adds that repair and an incremental route at the
  end of the global-route repair, with the counts before and after in the
  log (FLW-0821, FLW-0822).
- E12: E11's stage with the non-default rules taken off the 198 nets that
  keep their wires (commit 1cbd7f7), all passes: 239, 13, 7 and 0
  violations, detailed routing 1,191 s, no DRT-1231, and no marker on M1.
  After the stage, on its own extraction: setup +6.3 ps at SS, hold +9.1
  ps at FF. The slew pin was still open (438.6 ps at SS): the stage's
  ``repair_design`` buffered 14 other nets (12 buffers) and left the net
  to ``place5050/A`` (``g_bank[3].u_bank/net10447``) as it was. That net
  runs 265 um between pins 98 um apart (M2 26, M3 24, M4 62, M5 63, M6 43,
  M7 47 um), around the SRAMs; ``repair_design`` sizes buffering on its
  own Steiner estimate of the net, which is short. The stage therefore
  cannot mend a net that the global route has lengthened, and the repair
  belongs to global route (D1).

10. Run F5 and trial t5
=======================

Run F5 is one ``make signoff`` in a clean clone of commit 1cbd7f7 with an
empty ``build/`` (stages at 8 threads, detailed routing and the
routed-database repair at 14, ``signoff run`` at 8 jobs), started at 04:26.
The two commits before it (4712dcf, 1cbd7f7) change only the end of the
global-route repair and the routed-database stage, so F5 was expected to
repeat F4 up to global route. It did not: synthesis and placement gave the
same HPWL (338,782.8 um global, 346,053.8 um legalized), and the tree
builder got the same list of nets (the ``CTS-0001`` line is the same), but
it built their trees in another order (its ``CTS-0095`` lines differ) and
the trees differ: 3,555 hold buffers after the tree (F4: 3,591), the far
registers' leaf copies differ, and the tree's report at SS on placement
estimates reads 352.9 ps and 84.1 ps (F4: 365.3 ps and 73.0 ps). Runs at
the same thread count therefore do not repeat from the clock tree on; the
cause inside the tree builder was not found.

At global route F5 read (the flow's own figures):

- first design repair 376 slew violations, 664 buffers in 346 nets; hold
  repair 2,057 endpoints, 2,345 hold buffers (F4: 726 and 539);
- the new last design repair (FLW-0821, FLW-0822): 8 pins over the slew
  limit before it, 17 nets repaired with 28 buffers, 3 pins over after it,
  all clock pins: the CLK pins of three clock gates of write port 1
  (``u_write_port_1/_10068_`` to ``_10070_``, 326 ps at SS) on the first
  channel's gate-tap net (``clktap_channel1_gate_net``), whose driver at
  (53.7, 61.8) um also feeds clock gates at (14, 20) um; a clock net is not
  the design repair's to mend;
- setup +8.6 ps at SS; hold -11.1 ps at FF (F4: +10.9 ps), on paths from
  ``u_write_port_1/word1`` to ``entry_data`` that launch 72 ps before they
  capture (219.6 ps against 291.8 ps of clock delay at FF).

Trial t5 started from F5's placed database (4 threads, stopped after global
route) with one more tap, ``west_s`` at (16, 40) um on the west spine, for
the clock gates there. Figures against F5 on the same placement:

.. table:: Trial t5 against F5, same placement

   ======================================  ===========  ===========
   Figure                                  F5           t5
   ======================================  ===========  ===========
   Clock gates on the first channel's tap  23           12 (11 on west_s)
   Delay buffers (balancing)               381          276
   Insertion, SS, placement estimate       352.9 ps     336.7 ps
   Skew, SS, placement estimate            84.1 ps      84.4 ps
   Hold buffers after the tree             3,555        3,904
   Hold buffers at global route            2,345        436
   Slew pins over the limit, last repair   3            0
   Setup at SS after global route          +8.6 ps      +5.2 ps
   Hold at FF after global route           -11.1 ps     -7.3 ps
   ======================================  ===========  ===========

t5's four hold misses at FF are all ``scan_en`` to scan-enable pins of
write port 0 (worst ``u_write_port_0/word1[39]`` SE, -7.3 ps), through the
port's buffer tree; sign-off holds ``scan_en`` by case analysis in both
modes, so they are not timed there, but the flow times them. In t5 the new
tap also had a register buffer, which drew no register (all were nearer
another tap) and was left without a load; the committed script gives the
south-west tap a clock-gate buffer only.

F5 went on from its global route (no overflow) without a change to its
checkout, and ended at 08:25 (3 h 59 min):

.. table:: Stages of F5

   =====================  =========  ===========================================
   Stage                  Ended      Figures (the flow's own, then sign-off's)
   =====================  =========  ===========================================
   Synthesis to place     04:45      42,366 cells, 7,127 flip-flops
   Clock tree             04:56      27 registers moved, 13 leaf copies, 381
                                     delay buffers; 3,555 hold buffers;
                                     352.9 ps and 84.1 ps at SS (estimate)
   Global route (G12)     05:38      above; setup +8.6 ps SS, hold -11.1 ps FF
   Detailed route         07:14      16,231 violations after pass 0, then
                                     2,636, 1,789, 68, ..., 5, 5, 0; 5,694 s,
                                     24.6 GB peak at 14 threads
   Repair on the routed   07:44      routed: setup -16.8 ps SS (38
   database                          endpoints), hold -2.2 ps FF (7), no slew
                                     miss; threshold swaps: 18 kept, setup
                                     +11.1 ps, 6 hold endpoints left; buffer
                                     repair: 37 cells, 73 nets routed again,
                                     non-default rules off 198 nets, detailed
                                     route 1,381 s, passes ending at
                                     0 violations, no DRT-1231; after: setup
                                     +11.7 ps SS, hold +3.0 ps FF
   Final, views, checks   08:25      sign-off ``SIGNOFF FAIL`` (record only)
   =====================  =========  ===========================================

Sign-off on F5 (``runs/signoff_F5.log``, written by ``signoff run``): 28
checks passed; failed: record, on one item, ``cell_area_um2`` 7,168.3 um2
against F4's recorded 7,016 (2.17%, the check allows 2%); wire length
480,242 um (F4 475,367, +1.0%). Every other check passed: setup +11.7 ps at
SS, +221.1 at TT, +303.1 at FF in ``func``, +5,269.6 ps at SS in ``shift``;
hold +17.8 ps at SS, +15.9 at TT, +3.0 at FF; electrical 13 of 13 (no pin
over the slew limit); clock slew 35.4 ps at TT, clock skew 73.6 ps, port
skew 45.5 ps; clock arrival 311.3, 251.9 and 220.6 ps at SS, TT and FF;
static IR drop 0.645% (4.52 mV); power 56.4 mW (SRAMs 38.8 mW); 0 router
violations, 0 judged DRC markers; placed cells 51,352; utilisation 52.3%.
Project checks 11 of 11: scan shift (16 chains, 7,127 flops), scan
timing, four-state simulation, SLVT 3.30%, floorplan, clock tree 345.4 ps
and 74.3 ps at SS on extracted parasitics, column DRC, Liberty views within
0.3 ps at SS, TT and FF on 1,430 arcs, and the depth test. Hold buffers
(``scripts/hold_buffer_report.tcl``): 3,568 after the tree, 6,136 after
global route, 6,168 in the final database (531 on scan inputs, 5,349
functional, 288 at SRAM inputs); F4 had 4,313.

After F5, ``signoff run signoff/lhotse_sbuf.toml --record`` ran on F5's build
(its checkout at commit 1cbd7f7, 12 jobs, 08:26 to 08:42) and wrote F5's
figures to ``runs/signoff.csv``, committed as written; its output is
``runs/signoff_F5_record.log``. Verdict: ``SIGNOFF PASS``, 28 passed, the
record not compared since it was being written. The commit that holds the
record also takes the south-west clock tap (commit b481d95) out of the
flow again, so that its flow is F5's (no file that the build reads differs
from commit 1cbd7f7); the tap was judged at global route only (trial t5)
and returns after the release.

Then ``signoff run signoff/lhotse_sbuf.toml --release`` ran on F5's build
with its checkout at commit a6287ef (12 jobs, 08:43 to 08:58):
``SIGNOFF PASS``, 29 passed, record 21 of 21, nothing open; its output is
``runs/signoff_F5_release.log``. That build is release 1.0. The release
report (``report.json``) was copied into the build's ``handoff/signoff/``
and ``scripts/handoff_manifest.py`` run again (25 files).

Trial t6 (after the release): the committed south-west tap, with a
clock-gate buffer only, on F5's placed database (clock tree at 2 threads,
global route at 4, stopped before detailed routing). Clock tree on
placement estimates: 334.8 ps insertion, 83.0 ps skew at SS (over the
80 ps target; F5's tree 84.1 ps at this stage ended at 74.3 ps once
routed); 302 delay buffers. Global route: 576 hold endpoints, 415 hold
buffers; 2 pins over the slew limit before the last design repair, none
after; setup +6.5 ps at SS; hold -19.5 ps at FF on 16 endpoints, 2 of them
``scan_en`` to scan-enable pins (not timed in sign-off) and 14 functional,
the data pins of ``u_write_port_0/word1`` (worst -5.9 ps at ``word1[55]``).
Those 14 would go to the routed-database repair; t6 was not routed.

11. Why runs do not repeat (trials d1 to d4, f1, f2)
====================================================

Section 10 found that F4 and F5 built their clock trees in another order
from placements with the same HPWL. The trials below, all on this machine
from the databases that F4 and F5 left, find where the runs part and why.

The tree builder keeps the nets that ``-clk_nets`` names in a set ordered
by the nets' addresses in memory (``std::set<odb::dbNet*>`` in
``TritonCTS::findClockRoots`` of OpenROAD's source) and builds one tree per
net in that order, so the order of the ``CTS-0095`` lines is the order of
the nets' addresses, not of their names or of the list given.

- d1, d2 (two threads each, side by side) and d3 (the same, with address
  space randomisation off, ``setarch -R``): the clock-tree stage of commit
  ca99f7f from F5's placed database, in the scratch checkout
  ``/work/trial``. All three read the ``CTS-0095`` lines in the same order,
  and the same order as trial t6 (four threads) and as F5 itself (eight
  threads, checkout ``/work/release7``). With one input database the order
  repeats, whatever the thread count, the checkout or the randomisation.
- d4: the same stage and checkout from F4's placed database. The order
  differs from d1's. The two placed databases place every cell at the same
  point (their DEF files differ only in the order of the instance pins
  listed on the ``VDD`` and ``VSS`` nets, 536 lines), so that order alone,
  carried into memory when the database is read, moves the tree builder's
  order.
- The synthesized database (``1_synth.odb``) of F4 and F5 is the same file.
  Their first floorplan database has the same content (same DEF), and
  the first difference in content is in the power grid stage: the grid's
  shapes are written in another order (376 DEF lines, same shapes).
- f1 and f2 (side by side, ``/work/trial``, variant ``f1`` and ``f2``):
  floorplan to power grid from F5's synthesized database give the same
  grid order, which is F4's. In a checkout at ``/work/trial777`` the same
  steps gave F5's order with the variant named ``f1`` and F4's with the
  variant named ``base``. The order thus follows the paths that the tools
  are given (it changed with the checkout's folder and with the variant's
  name), which shape the process's memory layout; it did not change with
  the time, the process or the thread count. Run F6 (checkout ``/work/release8``, variant ``base``) has F5's
  grid order and F5's placement but another pin order on the supply nets
  after placement.

Consequence: a run is expected to repeat only in a checkout at the same
path and with the same variant name (not yet shown for a whole run); a clean run elsewhere is another draw of
the same design, whose clock tree, hold buffers and routed figures differ.
A confirmation run of a recorded build is therefore made in a clone at the
same path as the recorded run.

12. Run F6: ``make signoff`` of commit ca99f7f
==============================================

Run F6 is one ``make signoff`` in a clean clone of commit ca99f7f (the
south-west clock tap of section 10 in the flow) at ``/work/release8`` with
an empty ``build/`` (stages at 8 threads, detailed routing and the
routed-database repair at 14, ``signoff run`` at 8 jobs), from 10:32 to
13:25 (2 h 53 min). Its output is ``runs/signoff_F6.log``.

.. table:: Stages of F6

   =====================  =========  ===========================================
   Stage                  Ended      Figures (the flow's own, then sign-off's)
   =====================  =========  ===========================================
   Synthesis to place     10:55      42,366 cells, 7,127 flip-flops; F5's
                                     placement (same cell positions)
   Clock tree             11:05      302 delay buffers; 3,471 hold buffers;
                                     334.8 ps and 83.0 ps at SS (estimate;
                                     the 80 ps target is judged once routed)
   Global route           11:23      576 hold endpoints, 415 hold buffers;
                                     2 slew pins over before the last design
                                     repair, none after; setup +6.5 ps SS,
                                     hold -19.5 ps FF (the same figures as
                                     trial t6)
   Detailed route         12:32      15,817 violations after pass 0, then
                                     2,457, 1,592, ..., 7, 0; 4,584 s,
                                     24.3 GB peak at 14 threads
   Repair on the routed   12:42      routed: setup -23.4 ps SS, hold -19.9 ps
   database                          FF; threshold swaps: 84 kept, setup
                                     +10.4 ps, hold -17.0 ps FF (flow's
                                     constraints, scan_en free); buffer
                                     repair: 40 hold and 9 slew buffers, 98
                                     nets; detailed route stopped at once
                                     with DRT-1231 on
                                     ``u_write_port_0/entry_data[0][937]``
                                     SE; the stage fell back to the
                                     database with its threshold swaps
   Final, views, checks   13:25      ``SIGNOFF FAIL`` (slack, record)
   =====================  =========  ===========================================

Sign-off on F6: 27 checks passed; failed: slack and record.

- slack: hold at FF in ``func`` and ``shift`` -0.4 ps on one endpoint,
  ``wr0_data[55]`` to ``u_write_port_0/word1[55]`` D (1 of 15,169
  endpoints); setup +10.4 ps at SS, +246.9 at TT, +323.2 at FF; hold
  +19.0 ps at SS and +19.1 at TT.
- record: cell area 6,981.7 um2 against F5's recorded 7,168.3 (2.6%, the
  check allows 2%); wire length 474,594 um (F5 480,242, -1.2%).

Every other check passed: electrical 13 of 13, clock slew 32.8 ps at TT,
clock skew 75.5 ps, port skew 49.6 ps, clock arrival 284.8, 228.7 and
199.2 ps at SS, TT and FF, static IR drop 0.637% (4.46 mV), power 55.8 mW
(SRAMs 38.8 mW), 0 router violations and 0 judged DRC markers, 48,948
placed cells, 51.6% utilisation. Project checks 11 of 11: scan shift,
scan timing, four-state simulation, SLVT 3.32%, floorplan, clock tree
319.2 ps and 78.4 ps at SS on extracted parasitics, column DRC, Liberty
views within 0.3 ps at SS (and within 5 ps at TT and FF), the depth test.
Hold buffers (``scripts/hold_buffer_report.tcl``): 3,471 after the tree,
3,894 after global route and in the final database (469 on scan inputs,
3,377 functional, 48 at SRAM inputs); F5 had 6,168.

Where the hold buffers are. On F6's global-route database, the functional
hold buffers group by the register input they protect (first buffer of
each chain counted): ``u_write_port_1/word3`` D 408, ``u_write_port_0/
entry_data`` D 286, ``u_write_port_0/word3`` D 205, ``u_write_port_1/
entry_data`` D 195, ``u_write_port_0/word0`` D 123, the read ports'
``third`` D 70 to 90 each, ``u_config/buffer_data`` D 72. The ``word``
registers capture ``wr*_data`` straight from the pins. Port budgets count
from the mean clock arrival at the registers with a minimum input delay of
0 (specification, Section 10), so every input register clocked later than
that mean needs the difference plus the 8 ps hold uncertainty and its hold
time on its input path. At FF on placement estimates the reference
register reads 196.1 ps and the write ports' ``word`` registers 202 to
232 ps (means per register group), their ``entry_data`` registers 226 ps.
Most of the remaining hold buffers are thus set by where the input
registers sit in the tree, against a port skew limit of 58.8 ps (F6: 49.6).
Not changed yet.

The routed-database repair's DRT-1231 (trials e13 to e16, on F6's routed
database, 7 threads; e16 at 14):

- e13: the design repair left out where the extracted parasitics show no
  slew or capacitance miss (it had buffered 10 nets on its own wire-load
  estimate, EST-0027): 40 hold buffers, 80 nets; the route stopped at once
  with DRT-1231 on the same pin.
- e14: also hold repaired in the two sign-off modes (scan_en at 0, then 1),
  so that the three scan_en to scan-enable endpoints, which no mode times,
  take no buffers: 39 hold buffers, 78 nets (none in the shift mode); the
  same DRT-1231. The pin's cell was not changed and none of its nets was
  routed again.
- e15: as e14, with one site of padding on each side of every new cell in
  the legalisation: the same DRT-1231. The padding was not kept.
- e16 (14 threads): as e14, with the four signal nets of
  ``u_write_port_0/entry_data[0][937]`` (Q, D, SE, SI) routed again too,
  82 nets: the detailed route passed (63 violations after its first pass,
  then 3, 0) in 940 s, 23.7 GB peak. After it, on the flow's constraints
  (``scan_en`` free): setup +10.3 ps at SS, hold +9.1 ps at SS and -16.8 ps
  at FF, the latter on the ``scan_en`` to scan-enable paths that no
  sign-off mode times.
- e13's and e14's changes are in commit 89b7cc8: they remove edits that
  sign-off does not ask for, but do not cure the stop. Commit 2419e20 makes
  e16's remedy a part of the stage: when the detailed route stops with
  DRT-1231, the cells named are written to ``eco_reroute.txt`` and the
  stage runs again from the routed database with their nets routed again,
  up to three attempts.

Trial h1 (F5's placed database, commit ca99f7f, clock tree and global route
at 2 threads, the flow's hold margin 5 ps in place of 15): 1,802 hold
buffers after the tree (F6: 3,471), but global route started from -40.9 ps
of hold and -102 ps of setup (F6: -1.0 and -72.2), and the incremental
route after the global-route design repair ended with GRT-0116
(congestion). Not pursued.

Run F6e: F6's routed database through the routed-database repair of
commit 2419e20, in F6's checkout updated to that commit, then the final
stage, the views, ``signoff run`` and the project checks, as ``make
signoff`` runs them after routing (15:10 to 16:26; 14 threads for the
repair's route, 8 otherwise, ``signoff run`` at 8 jobs). Its output is
``runs/signoff_F6e.log``.

- Repair, attempt 1: 84 threshold swaps kept (setup +10.4 ps at SS), 39
  hold buffers in ``func`` (none in ``shift``), 78 nets; the detailed
  route stopped at once with DRT-1231 on
  ``u_write_port_0/entry_data[0][937]`` SE.
- Attempt 2: the same, with that cell's four nets routed again (82 nets);
  detailed route 50, 7, 2, 0 violations, 978 s, 24.0 GB peak. After it,
  on the flow's constraints: setup +10.3 ps at SS, hold +9.1 ps at SS.
- Sign-off: ``SIGNOFF FAIL`` on the record check alone, 28 passed: cell
  area 6,985.7 um2 against F5's recorded 7,168.3 (2.5%, limit 2%). Setup
  +10.3 ps at SS, +246.9 at TT, +323.0 at FF (``func``), +5,286.7 ps at SS
  (``shift``); hold +18.1 ps at SS, +19.1 at TT, +7.7 at FF; electrical 13
  of 13; clock slew 32.8 ps at TT, skew 75.3 ps, port skew 49.5 ps; clock
  arrival 284.8, 228.8 and 199.2 ps at SS, TT and FF; IR drop 0.637%
  (4.46 mV); power 55.8 mW (SRAMs 38.8 mW); wire length 474,603 um; 0
  router violations, 0 judged DRC markers; 48,987 placed cells, 51.7%
  utilisation. Project checks 11 of 11 (clock tree 319.0 ps and 78.1 ps at
  SS, extracted). Hold buffers in the final database: 3,933 (469 on scan
  inputs, 3,416 functional, 48 at SRAM inputs).

F6e is not a clean ``make signoff``: its stages up to detailed routing ran
with commit ca99f7f, whose routed-database repair was the older one.

Release 1.1. ``signoff run signoff/lhotse_sbuf.toml --record`` ran on F6e's
build (checkout at commit 76e525c, whose flow files are those of 2419e20;
12 jobs, 16:35 to 16:47): ``SIGNOFF PASS``, 28 passed, the record written
and not compared (``runs/signoff_F6e_record.log``); the record was committed
as written, with the layout and IR pictures of F6e, in commit e13d67d.
Then ``signoff run signoff/lhotse_sbuf.toml --release`` ran on the same
build with its checkout at e13d67d (12 jobs, 16:50 to 17:05):
``SIGNOFF PASS``, 29 passed, record 21 of 21, nothing open
(``runs/signoff_F6e_release.log``). Its ``report.json`` was copied into
the build's ``handoff/signoff/`` and ``scripts/handoff_manifest.py`` run
again (25 files). No clean ``make signoff`` of e13d67d has been run; it is
to be made in a clone at ``/work/release8``, F6's path, so that its stages
repeat F6's (section 11).

13. Trial p1: hold delay at the input pins
==========================================

Section 12 read the hold buffers by the register input that each chain
protects. Read by the cell that drives the head of each chain (F6e's final
database, 3,933 hold buffers in 3,166 chains), they part as follows: 393
chains (989 buffers) hang on a port net ahead of its port buffer and 357
(446 buffers) behind a port buffer, so 1,435 buffers delay inputs. The other
2,498 sit on paths that start at registers or logic inside the block, 1,899
of them in the two write ports (the ``word`` and ``entry_data`` registers to
the ``entry_data`` inputs and their multiplexers, and scan hops between
them). Section 12 overstated the share of the input registers.

The repair pads one load at a time, so an input that reaches eight
registers got up to eight chains. Trial p1 (F6's placed database, checkout
``/work/trial``, clock tree and global route at 6 and 4 threads) puts a
chain of ``HB4xp67`` delay cells between each such pin and its port buffer
before the hold repair after the tree (``flow/scripts/port_hold.tcl``): a
stage is added while the worst hold slack from the pin is under the 15 ps
margin, up to four, and taken out again if the worst setup slack from the
pin falls under 50 ps. The tool's lines:

.. code-block:: text

   [INFO FLW-0830] Input hold delay: 414 HB4xp67_ASAP7_75t_R cells on 367 inputs, 14 inputs stopped by setup
   [INFO RSZ-0046] Found 2009 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2326 hold buffers.

The next table compares it with F6 (``scripts/hold_buffer_report.tcl``, and
the flow's own slacks after the global-route repair).

.. table:: Trial p1 against F6

   ==========================================  =========  =========
   Figure                                      F6         p1
   ==========================================  =========  =========
   Hold endpoints found after the tree         3,099      2,009
   Hold buffers after the tree                 3,471      2,340
   Input delay cells after the tree            0          414
   Hold endpoints found at global route        576        584
   Hold buffers and cells after global route   3,894      3,249
   of them at input pins                       0          414
   on scan inputs                              469        481
   functional                                  3,377      2,304
   at SRAM inputs                              48         50
   Setup at SS after global-route repair       +6.5 ps    +33.1 ps
   Hold at FF after global-route repair        -19.5 ps   -5.3 ps
   Slew pins over before the last repair       2          51
   Slew pins over after it                     0          0
   Global-route overflow                       0          0
   ==========================================  =========  =========

The input part of the hold cells fell from 1,176 buffers to 414 delay cells
and 45 buffers after the tree. The internal part is unchanged. On F6's
database after the tree (FF, placement parasitics), the chains that start
at a register mostly run from the write ports' ``word`` registers to
``entry_data``, and the capturing register is clocked later than the
launching one, as the next table shows. A scan hop with no skew also takes a
buffer where its slack lies under the flow's 15 ps margin.

.. table:: Clock skew on register-to-register hold chains of F6 after the tree

   ========================================  ======  ====================
   Launch to capture                         Chains  Skew at FF (ps)
   ========================================  ======  ====================
   port 0 ``word2`` to ``entry_data`` D      115     25.1 (17.2 to 40.5)
   port 0 ``word3`` to ``entry_data`` D      111     30.5 (23.8 to 38.8)
   port 0 ``word1`` to ``entry_data`` D      106     11.0 (2.3 to 24.3)
   port 1 ``word1`` to ``word3`` to
   ``entry_data`` D                          256     15.6 to 17.0 (mean)
   ``entry_data`` scan hops, both ports      117     0.2 to 0.3
   ``entry_data`` to ``entry_data`` D        54      6.2 (0.1 to 34.1)
   ========================================  ======  ====================

The ``entry_data`` branches below their clock gates are deeper than the
``word`` branches. Clocking the ``word`` registers later would move port
registers away from the mean arrival against the 58.8 ps port skew limit
(F6e: 49.5 ps), so this is left for a change of the write ports' gated
trees. The change went into the flow in the commit that follows
this record; it has not been routed yet.
