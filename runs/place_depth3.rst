.. ===========================================================================
.. place_depth3.rst : placement with timing repair at depth 2 and depth 3
.. ===========================================================================

=============================
Runs P1 and P2: placement
=============================

1. Result
=========

Both runs placed the full design with scan flip-flops, clock gates, 5% OCV
and 35 ps of setup uncertainty at SS, with an ideal clock. P1 used the depth-2
netlist and P2 the depth-3 netlist of commit 3d88571. The target was a WNS no
worse than -59 ps (5% of the period).

.. table:: Placement results

   ====  =====  =================  ================  ==========  ==========  ===========
   Run   Depth  WNS before repair  WNS after repair  TNS after   Hold (FF)   Utilization
   ====  =====  =================  ================  ==========  ==========  ===========
   P1    2      n/a                +16.5 ps          0           n/a         49%
   P2    3      -21.2 ps           +4.0 ps           0           -7.5 ps     49%
   ====  =====  =================  ================  ==========  ==========  ===========

The repair after detailed placement (flow/scripts/place_repair.tcl) in P2::

   worst slack max -21.2
   tns max -114.0
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   worst slack max 4.0
   worst slack min -7.5
   tns max 0.0
   Design area 14675 um^2 49% utilization.

2. Paths and fixes
==================

The worst path of P2 ran from the ``WR_DEFER`` register through the age
compare of write port 1, the scheduler's commit decision and the commit
address to bank 5 (P1), the westmost SRAM. The last wire alone took 71.5 ps::

   0.0    u_config/wr_defer[1]$_SDFF_PP0_/CLK
   503.7  u_scheduler/_1305_/C (MAJx2)
   952.2  u_scheduler/_2020_/Y (OA21x2)
   1081.8 g_bank[5].u_bank/addr[7]$_DFF_P_/D

The compare does not need to be in that cycle. Commit 8baca11 registers a due
flag with each stripe, computed from the age that the stripe will have after
the edge, so the scheduler reads a flip-flop in place of an 8-bit compare
against a far register. A write of ``WR_DEFER`` then takes effect one edge
later, which the interface allows (two edges). The bench passed after the
change.

The worst path of P1 ran from the ``wr0_valid`` pin through the cross-port
cancellation of port 1's queue (470 ps input budget, about 630 ps of logic,
slack +16.5 ps). It was left as it is, and it is watched after the clock tree.

3. Not checked
==============

No clock tree existed in these runs, so hold, insertion delay and the output
budgets of the registered readies were not judged. The image of P2's
placement was rendered but is hard to read and is not committed.
