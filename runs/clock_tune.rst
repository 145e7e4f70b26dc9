.. ===========================================================================
.. clock_tune.rst : second clock tree, tuned by script (run C2)
.. ===========================================================================

====================================
Run C2: clock tree tuned by script
====================================

1. Diagnosis of run C1
======================

Run C1's tree missed both targets at SS (361.9 ps of insertion against 350,
91.7 ps of skew against 80). Its stages were listed with the arrival at each
clock buffer's input (scripts/clock_tree_report.tcl's setting: SS, parasitics
estimated from placement with clock wires on M5, derates removed). Three
causes stood out:

- The tree for the 383 ungated registers has two H-tree levels above its
  leaf buffers. Its level-two buffer ``clkbuf_2_0__f_clk_regs`` drove 14 leaf
  buffers over a quadrant on one net of 66 fF, and the leaf at the far end
  received the clock 110 ps after that buffer's input (90 ps of it wire).
- The fixed H-tree levels (``-num_static_layers 3``) put the last buffer of
  a gated branch at a point of the H-tree and not at its registers:
  ``clkbuf_4_6__f_g_bank[4].u_bank/_143_`` stood at (34, 87) um and drove six
  registers at x = 97 to 104 um, 96 um away, with a slew of 103 ps at their
  clock pins.
- The builder balanced with chains of delay buffers. Bank 5's clock gate sat
  behind ``delaybuf_16``, ``delaybuf_17`` and ``delaybuf_18``, and its 128
  registers were the latest of the tree once the two faults above were
  mended.

2. Settings tried first
=======================

Each trial built the tree on P3's placement and measured it unlegalized, in
the same way as above (the same settings give 371.9 ps and 99.2 ps there,
against 361.9 ps and 91.7 ps after legalization and repair on run C1):

.. table:: Tree-builder settings

   ===========================================================  ============  =======
   Change to run C1's CTS_ARGS                                  Insertion ps  Skew ps
   ===========================================================  ============  =======
   none                                                         371.9         99.2
   ``-sink_clustering_levels 2``                                371.9         99.2
   ``-balance_levels``                                          371.9         99.2
   no ``-num_static_layers``                                    395.9         125.7
   no ``-num_static_layers``, no ``-distance_between_buffers``  409.6         135.6
   ===========================================================  ============  =======

Without the fixed levels the SRAMs, which are joined to the nearest leaf
buffer after the tree, became the latest sinks. No setting touched the three
causes, so the tree is kept and mended by flow/scripts/clock_tune.tcl.

3. The script
=============

clock_tune.tcl runs in the clock-tree stage's hook (cts_repair.tcl), after
the SRAM clock pins are joined to the register tree and the SDC is read
against the built tree:

1. Each net of the tree whose latest load has more than 40 ps of wire delay
   has its loads grouped by place (groups of at most 20 um radius); each
   group of two or more loads that lies more than 15 um from the driver gets
   a buffer at its centre.
2. A buffer whose loads lie together (within 20 um) but more than 15 um from
   it, with more than 15 ps of wire delay, is moved to their centre, with
   the tree builder's dummy loads.
3. Delay buffers are removed, latest branch first, while every register
   below one is more than 60 ps later than the earliest sink and stays at or
   above it after the removal.

Then the cells are legalized and the SDC is read again, so that the port
budgets follow the tuned tree. The steps were tried on the unlegalized trial
tree in this order:

.. table:: Tuning steps on the trial tree

   ==================================================  =============  ==========
   Steps                                               Insertion ps   Skew ps
   ==================================================  =============  ==========
   split every net above 20 ps of wire                 385.9          111.7
   split nets above 40 ps                              371.9          97.8
   split above 40 ps, move leaf buffers                369.1          94.9
   split, move and remove delay buffers                333.1          60.7
   ==================================================  =============  ==========

Splitting every net above 20 ps added a buffer level where the wire saved
less than a buffer's delay, so only the two nets above 40 ps are split.

4. Run C2
=========

C2 built the tree on P3's placement with the script in the flow (RTL
8baca11, commit 0b46359). The script's lines (arrivals here are derated,
since the flow's SDC is loaded)::

   [INFO FLW-0970] Clock net clknet_2_1__leaf_clk_regs: wire 44.4 ps to its latest load, 15 of 15 loads regrouped under 2 buffers
   [INFO FLW-0970] Clock net clknet_2_0__leaf_clk_regs: wire 78.5 ps to its latest load, 13 of 13 loads regrouped under 3 buffers
   [INFO FLW-0971] Clock nets examined: 1102, buffers added: 20
   [INFO FLW-0976] Removing g_bank\[5\].u_bank/delaybuf_16_clk: 128 sinks from 349.9 to 375.9 ps, stage 25.9 ps
   [INFO FLW-0976] Removing delaybuf_18_clk: 794 sinks from 327.4 to 362.1 ps, stage 37.9 ps
   [INFO FLW-0977] Delay buffers removed: 5; clock sinks now from 273.4 to 349.6 ps

Fifteen leaf buffers were moved (FLW-0972). scripts/clock_tree_report.tcl on
C2's database::

   note: latest     333.0 ps at u_write_port_0/entry_data[0][1224]$_DFFE_PP_/CLK
   note: earliest   260.4 ps at g_bank[5].u_bank/read_data[71]$_DFFE_PP_/CLK
   note: SRAM clock pins from 305.7 to 314.0 ps
   PASS clock_tree_report: insertion 333.0 ps, skew 72.6 ps over 6875 sinks at SS, parasitics estimated from placement

Both targets are met on the placed estimate, with 17 ps and 7.4 ps to
spare. The skew margin is small, and the routed tree is measured again by
the same script on the final database.

5. Hold repair
==============

With the tuned tree, repair_timing -hold found 7,586 endpoints within the
15 ps margin (worst -66.3 ps). In the first attempt it held the path from
``scan_in[7]`` to ``u_config/counter[0][1]``'s scan input at the same slack
from iteration 100 on, inserted buffers elsewhere and stopped at the buffer
limit after 9,758 buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9758 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The second attempt raised the buffer limit (``-max_buffer_percent 30``) and
asked for at most 4,000 iterations. The iteration bound did not stop the hold
repair: it ran 7,586 iterations, one for each endpoint found, and ended by
itself. Its worst endpoint stayed at -35.0 ps from iteration 100 on, and the
total fell from -2,097 ps at iteration 3,000 to -1,246 ps at the end while
about 4,000 more buffers went in, so the bound is listed as not working and
the buffer count as a weakness. flow/scripts/hold_patch.tcl then puts one
BUFx2 in front of every register input still within the margin, pass by
pass, where the endpoint keeps 50 ps of setup slack::

   [INFO RSZ-0032] Inserted 7761 hold buffers.
   [INFO FLW-0985] Hold patch pass 1: 1717 endpoints within 15 ps, 1716 buffers added, 1 left (ports or setup)
   [INFO FLW-0985] Hold patch pass 2: 379 endpoints within 15 ps, 378 buffers added, 1 left (ports or setup)
   [INFO FLW-0985] Hold patch pass 3: 48 endpoints within 15 ps, 47 buffers added, 1 left (ports or setup)
   [INFO FLW-0966] Worst max slack at the slow corner 3.3
   [INFO FLW-0966] Worst min slack at the slow corner 15.5
   [INFO FLW-0966] Worst max slack at the fast corner 284.1
   [INFO FLW-0966] Worst min slack at the fast corner 13.0
   Design area 15705 um^2 52% utilization.

About 9,900 hold buffers is many for 42,000 logic cells. On the trial tree,
5,046 of the 8,416 endpoints within the margin were scan inputs, whose
paths run straight from one register's output to the next register's scan
input. The chains are stitched by place before the tree, across clock
branches; ordering each chain by clock leaf would shorten that list. It has
not been done.
