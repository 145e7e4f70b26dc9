.. ===========================================================================
.. cts_grt_first.rst : first clock tree and global routes
.. ===========================================================================

===================================
Runs P3, C1, G1, G2: first tree
===================================

1. Clock tree
=============

P3 placed commit 8baca11 (registered due flags, held response in reset) with
the same settings as P2. C1 built one tree from ``clk`` with BUFx12 SLVT
buffers, clock wires estimated on M5, the SRAM clock pins taken off the net
before the tree and hung on the register tree after it
(flow/scripts/sram_clock_disconnect.tcl and sram_clock_connect.tcl), and the
clock gates clustered in pairs within 40 um. The SDC was read again after the
tree, so the port budgets count from the tree's mean arrival, and setup and
hold were repaired at both corners (flow/scripts/cts_repair.tcl)::

   worst slack max -174.3
   worst slack min -97.8
   tns max -1534.4
   [INFO RSZ-0046] Found 7258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1185 hold buffers.
   [INFO FLW-0966] Worst min slack at the slow corner -11.0
   [INFO FLW-0966] Worst min slack at the fast corner -53.1
   Design area 15733 um^2 52% utilization.

scripts/clock_tree_report.tcl on C1's database at SS, with parasitics
estimated from placement and the derates taken out. Its first version
estimated the parasitics before propagating the clock, which left the clock
nets without their wires and read 252.8 ps and 89.6 ps. With the clock
propagated first (the committed version)::

   note: latest     361.9 ps at u_config/counter[0][7]$_SDFF_PP0_/CLK
   note: earliest   270.2 ps at u_write_port_0/word2[69]$_DFFE_PP_/CLK
   note: SRAM clock pins from 304.0 to 313.8 ps
   FAIL clock_tree_report: insertion 361.9 ps over 350 ps, skew 91.7 ps over 80 ps

Both targets are missed, the insertion delay by 11.9 ps and the skew by
11.7 ps. The latest sinks are the 383 registers without a clock gate, which
are scattered over the die and get a shallow tree with long last wires; the
earliest are behind the write ports' clock gates. The hold misses that remain
at FF are between registers on those branches. About fifteen clock-tree
settings were tried on copies of the placement (clustering, buffer distance,
fixed levels); the best reached about 73 ps on run P2's placement and 91 to
100 ps on P3's, so settings alone do not close it. The next fix is a trunk
built by script for the ungated registers.

2. Global routes
================

G1 repaired hold with global-route parasitics. Its worst hold slack stayed at
-134.1 ps on a scan input in write port 0 for over 1,000 iterations while the
total fell from -72,429 ps to -24,624 ps at about 250 ps a minute, so the run
was stopped::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS
           0 |       0 |       0 |            0 |    +0.0% | -172.531 | -72429.156
        1000 |       0 |      33 |            0 |    +1.8% | -134.073 | -24623.924

G2 repaired setup only at global route and left hold to a later, targeted
step. Global routing had no overflow on any layer, with M7 at 8.4% use because
of the reserved stripes::

   M2              562815        180389           32.05%             0 /  0 /  0
   M7              366630         30835            8.41%             0 /  0 /  0
   Total          3418478        860613           25.18%             0 /  0 /  0
   [INFO RSZ-0094] Found 136 endpoints with setup violations.
   global route report_wns
   wns max 0.00

3. Open
=======

Hold at FF, the clock skew target and detailed routing were open when this
record was written. The tree's gated branches need balancing against the
ungated ones before the hold misses are repaired, because most of them come
from that skew.
