.. ===========================================================================
.. closure_trials.rst : trials on run F1's databases before the second build
.. ===========================================================================

=================================
Lhotse-SBUF Closure Trials on F1
=================================

1. Scope
========

Each fix below was judged on a copy of run F1's databases (RTL 8baca11) at the
floorplan, the clock tree or global route, before the second full build. The
figures are the trials' own, from scratch sessions and flow variants named in
each section. None of them is a sign-off figure.

2. Power grid (variant ``pdn``)
===============================

Sign-off's own IR script on F1 feeds each net over its block pins. F1's VDD
and VSS pins were short M9 stubs at the north ends of the straps, because
``-pins M9`` sat on the core grid's copy of M9, which pdngen cut away wherever
it overlapped the mesh. The VSS stubs did not reach the mesh at all, which
pdngen had trimmed to the outermost M8 pair, so VSS came down one stack per
stub to the top M6 strap. Only 13 of the 26 M6 pairs had stacks, because
pdngen takes ``-offset`` as a strap's centre line.

The grid was rebuilt into F1's routed database and analysed with the sign-off
script's resistances and per-instance power, 4 mW per SRAM. The next table
gives how much the worst drop falls when each level and all above it are made
ideal.

.. table:: Worst static drop by level (mV)

   ===================  =============  ============  ============
   Level                F1, VSS        New, VSS      New, VDD
   ===================  =============  ============  ============
   Worst drop           83.2 (11.89%)  4.46 (0.64%)  4.43 (0.63%)
   M9                   19.5           0             0
   M8 and V8            27.9           0.56          0.56
   Stacks (V6, M7, V7)  2.8            0.54          0.56
   M6                   26.3           1.68          1.83
   V5 and M5            0.05           0.04          0.19
   M2 to M5 stacks      1.23           0.62          0.39
   Rails (M1, V1, M2)   5.41           1.02          0.90
   ===================  =============  ============  ============

Full-height pins alone gave 1.22% and 1.13%. The M5 straps moved into the
channels took it under 1.0%. The M7 pads of the M6-to-M9 stacks were 1.54 um
wide, and the kit's M7.W.2 allows 0.64 um. With four cut columns they are
0.63 um, and the deck's M6 to M8 rules on the grid alone went from 442 M7.W.2
markers to none. The deck's M1 to M4 rules were not run on the trial grid.

3. Clock trunk (variant ``clk``, run K1)
========================================

The new trunk (flow/scripts/clock_trunk.tcl) and the balancing on global-route
parasitics (clock_tune.tcl) were run through the flow's clock-tree stage from
F1's placement, without the cloning of large clock gates that was added
afterwards.

.. table:: Clock tree at SS

   =====================================  ==============  ==========  ==============
   Tree                                   Insertion (ps)  Skew (ps)   Clock slew TT
   =====================================  ==============  ==========  ==============
   F1, placement estimate (run C2)        333.0           72.6        n/a
   F1, global-route estimate (run G3)     435.7           147.9       n/a
   F1, routed and extracted               413.9           146.4       231 ps
   K1, placement estimate                 348.4           48.3        97 ps (SS)
   K1, global-route estimate              373.1           86.3        144 ps
   K2, placement estimate                 329.0           56.2        97 ps (SS)
   K2, global-route estimate              330.6           66.2        151 ps (SS)
   =====================================  ==============  ==========  ==============

The latest path in K1 ran through a write-port clock gate with 520 registers
over about 80 x 80 um, whose tree took 184 ps in three levels (88.7 and 71.5 ps
for its two lower buffers, whose wires detour in the west region). Clock gates
with more than 130 registers are therefore cloned by place in the build that
follows. K1 has 88 clock pins over the 60 ps slew limit at TT, on leaf nets
that the global router keeps on M2 and M3, because its clock layer range
applies only to nets without a register.

Run K2 (variant ``int2``) is the clock-tree stage of the committed flow on F1's
placement: the trunk, 25 clock gate copies for the gated nets over 130
registers, balancing with 330 delay buffers in three rounds, the scan restitch
and the port buffers, then the stage's repair. Its insertion and skew meet
both targets at global route. The stage's hold repair found 2,861 endpoints
within the margin and left none, and hold_patch.tcl found nothing to do. By
scripts/hold_buffer_report.tcl, K2's database holds 2,444 hold buffers (472 on
scan inputs, 1,949 functional, 23 on SRAM inputs), against 9,906 in F1's
(8,232, 1,649 and 25). Its clock slew is still over the 60 ps limit, at
151 ps at SS on write port 0's leaves.

4. Scan order (scratch session on F1's placement)
=================================================

The chains were restitched by a depth-first walk of a rebuilt tree
(flow/scripts/scan_restitch.tcl), and the flow's own repair was run on both
databases.

.. table:: Scan restitch

   ===========================================  ===============  ============
   Figure                                       Location order   Tree order
   ===========================================  ===============  ============
   Scan inputs within 15 ps of hold, FF         4,803            435
   Scan inputs within 15 ps of hold, SS         1,828            16
   Scan links between two leaves                5,949            828
   Hold repair buffers                          2,009            914
   hold_patch.tcl buffers                       2,149            1
   Scan wire, flop to flop                      23,792 um        25,008 um
   Shift simulation on the written netlist      n/a              16 of 16
   ===========================================  ===============  ============

A netlist with one chain broken fails the shift simulation (15 of 16).

5. Routed-database repair (variant ``eco2``, run E2)
====================================================

The repair stage (flow/scripts/eco_hold.tcl) ran on F1's routed database at 6
threads. Before it, the flow read setup -33.9 ps at SS and hold -20.1 ps at FF.
It buffered 68 nets for slew, repaired 7 setup endpoints, added 255 hold
buffers (its 1% limit) for 819 hold endpoints, and changed 727 instances, so
1,454 nets lost their wires. Pin access then took 10 minutes, and the first
pass of detailed routing went from no violations at 20% to 841,266 at 30%,
where it stayed. The run was stopped after about 35 minutes of routing.
