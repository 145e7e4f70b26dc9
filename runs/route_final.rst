.. ===========================================================================
.. route_final.rst : global route G3, detailed route R2, final run F1
.. ===========================================================================

=======================================================
Runs G3, R2 and F1: routed macro and first sign-off run
=======================================================

All three start from run C2's tree (runs/clock_tune.rst), with RTL 8baca11
and the flow of commit 045f529 (the commits after it up to the one that adds
this record change only comments, records and the project's checks). Global route ran at 8 threads,
detailed route at 14.

1. Global route (G3)
====================

No overflow on any layer. The flow's repair at global route was replaced by
flow/scripts/grt_repair.tcl, which runs the same steps::

   Total          3418478        832326           24.35%             0 /  0 /  0
   worst slack max -334.5
   worst slack min -90.1
   [INFO RSZ-0094] Found 133 endpoints with setup violations.
   [INFO RSZ-0046] Found 2890 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 445 hold buffers.
   [INFO FLW-0985] Hold patch pass 1: 378 endpoints within 15 ps, 378 buffers added, 0 left (ports or setup)
   [INFO FLW-0985] Hold patch pass 6: 12 endpoints within 15 ps, 3 buffers added, 9 left (ports or setup)
   [INFO FLW-0981] Worst max slack at the slow corner after global-route repair -11.0
   [INFO FLW-0981] Worst min slack at the fast corner after global-route repair -9.9
   Design area 16170 um^2 54% utilization.

The slack before repair was far below run C2's (+3.3 ps setup, +13.0 ps hold
after the tree). The tree itself moved: scripts/clock_tree_report.tcl's
measurement repeated with global-route parasitics (a session that reads
5_1_grt.odb and calls ``estimate_parasitics -global_routing``; not a
committed script) read 435.7 ps of insertion and 147.9 ps of skew over the
same 6,881 clock pins, against 333.0 ps and 72.6 ps on the placement
estimate. The clock nets are routed on M4 to M7 (the platform's
MIN_CLK_ROUTING_LAYER, stored in the database), so the layer is not the
cause; on run C1's global routes (run G2) the long nets of the tree had 40
to 53 fF and up to 187 ps of slew at their far ends, much more wire than
the placement estimate gives. The tree is tuned on the placement estimate, which is the open
fault behind the clock rows in signoff/pending.

2. Detailed route (R2)
======================

Detailed routing converged to no violations in 1 h 32 min at 14 threads
(26.5 GB peak)::

   [INFO DRT-0199]   Number of violations = 16550.
   [INFO DRT-0199]   Number of violations = 2359.
   [INFO DRT-0199]   Number of violations = 1597.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 484754 um.

An earlier detailed route of run G2 (run C1's tree) was stopped in its
second pass when G3 was ready, since two routes do not fit in memory
together.

3. Final database and sign-off (F1)
===================================

The final stage wrote 6_final.odb, the SPEF, the netlist and a GDS with the
SRAMs as empty references (the kit has no layout for them). The flow's own
final report, which reads one SPEF for both corners, gave -35.1 ps of setup
and -17.1 ps of hold. ``signoff run signoff/lhotse_sbuf.toml --record`` on
the same database::

   PASS  lock, design, bench, coverage, mutants
   OPEN  electrical   6 of 13 items passed
         slew/func/SS: 233 pins over; worst g_bank[5].u_bank/addr[0]$_DFF_P_/D 0.6775 ns (at most 0.32)
         port_buffers: 10 ports meet logic with no buffer or pad between
   OPEN  slack        31 of 36 items passed
         setup/func/SS: -0.045212 ns, wr1_valid to u_write_port_0/entry_data[0][729]$_DFFE_PP_/D; 103 of 14627 endpoints miss
         hold/func/SS: -0.007466 ns, scan_in[14] to u_read_port_0/third[0]$_DFFE_PP_/SI; 2 of 14626 endpoints miss
         hold/func/FF: -0.011607 ns, u_write_port_0/entry_data[0][1499]$_DFFE_PP_/QN to u_write_port_0/entry_data[0][475]$_DFFE_PP_/D; 3 of 14626 endpoints miss
   OPEN  ir           drop/VSS: 11.885 %, drop/VDD: 7.7589 % (at most 2.5), at clkbuf_2_2__f_clk_regs (154.872, 37.8)
   OPEN  drc          rule/M7.W.2: 98 of 'Max. horizontal width of M7 : 640nm'
   OPEN  clocks       port_skew/func/SS/clk: 0.083518 ns (at most 0.0588); slew/func/TT: 231.14 ps (at most 60)
   OPEN  goals        ir_drop_pct: 11.885 (at most 1)

Every other check (gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, lvs, corners, parasitics,
sdc, constrained, exceptions) failed only on a row of signoff/pending under
which nothing failed any more, and those rows were removed. A second run on
the same database with the new list ended::

   SIGNOFF OPEN lhotse_sbuf (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The run's figures are in runs/signoff.csv. Hold in ``shift`` misses at SS and FF by the
same figures as in ``func`` (R6 is therefore open).

4. Project checks on F1
=======================

scripts/project_checks.sh on F1's database, netlist and views:

.. table:: Project checks on run F1

   ==================  ========  ============================================================
   Check               Result    Figure
   ==================  ========  ============================================================
   scan_shift_sim      pass      16 of 16 chains (after the bench fix below)
   scan_timing_check   pass      6,869 scan flip-flops clocked, setup and hold at SI in shift
   four_state_sim      pass      control outputs known in all 396 cycles after reset
   vt_mix              pass      SLVT 2.34% of 59,689 cells
   floorplan           pass      every item, on the routed database (after the fix below)
   clock_tree          fail      insertion 413.9 ps, skew 146.4 ps at SS, extracted
   liberty_SS          fail      18 of 1,430 arcs over 5 ps; worst clock-to-out 20.3 ps
   liberty_TT          fail      27 arcs over 5 ps; worst clock-to-out 20.9 ps
   liberty_FF          fail      24 arcs over 5 ps; worst clock-to-out 22.4 ps
   ==================  ========  ============================================================

The scan shift simulation first failed on chain 11 (15 of 16 chains, 39
mismatches). The chain read one cycle late: its bench set ``scan_in`` at
the instant of the rising clock, and in the zero-delay netlist chain 11's
first scan input is behind more hold buffers than the clock tree has
levels, so that register took the old value. The bench now changes inputs
in the middle of the low phase, and the check passes on F1's netlist and
still fails on a copy with one scan enable tied low (15 of 16 chains). The
floorplan check stopped on the routed database (dbWire has no shape list in
Tcl) and now reads the wires' layers with odb's wire decoder.

The Liberty views' clock-to-out is 8 to 22 ps below the macro's on the scan
and configuration outputs; the cause is not analysed.

5. Routed-database repair (E1)
==============================

``make eco-from-route`` was started on a copy of F1's routed database. With
extracted parasitics and the flow's SDC read against the routed tree, it
repaired 68 slew violations with 48 buffers, 7 setup endpoints and 819 hold
endpoints within the 15 ps margin (255 buffers)::

   [INFO FLW-0990] Routed: worst max slack at the slow corner -33.9
   [INFO FLW-0990] Routed: worst min slack at the slow corner -33.8
   [INFO FLW-0990] Routed: worst min slack at the fast corner -20.1
   [INFO RSZ-0038] Inserted 48 buffers in 68 nets.
   [INFO RSZ-0032] Inserted 255 hold buffers.
   [INFO FLW-0992] Instances added, resized or moved: 6344; nets to route again: 9539

The legalizer had moved thousands of unchanged cells around the new
buffers, so 9,539 nets lost their wires. The incremental global route of
those nets was still running, disabling clock-net rules to relieve
congestion (GRT-0273), after 55 minutes, and the run was stopped. The
script now locks every unchanged cell around the legalization, as its
record of the first attempt says; it has not been run since.

6. Open
=======

In order of weight: IR drop (7.8% and 11.9% against 2.5%), the tree's
routed insertion and skew, setup at SS (-45.2 ps), data slew, the M7 width
markers, hold (-11.6 ps), the port buffers of the scan ports and the
Liberty views. The routed-database repair (make eco-from-route,
flow/scripts/eco_hold.tcl) has not completed a run (E1 above).
