.. ===========================================================================
.. integration.rst : placing lhotse_sbuf in the switch's buffer stripe
.. ===========================================================================

=============================
Lhotse-SBUF Integration Notes
=============================

1. Design
=========

The switch places 64 copies of ``lhotse_sbuf`` in two columns of 32 along its
buffer stripe, with the ingress pipeline west of each copy and the egress
pipeline east of it. Every copy is the same hardened macro of
213.84 x 142.56 um, placed R0, and the copies of a column abut north to south
with no gap, so a column is 213.84 x 4,561.92 um. The configuration and scan
chains pass from each copy to the one below it through abutted pins, and
every other signal pin is on the west or east edge. The floorplan, the pins
and the power grid are given in the floorplan document (doc/floorplan.rst), and
the port budgets in the specification (Section 10.6).

2. Hand-off views
=================

The views handed to the top level are listed in the next table.

.. table:: Hand-off views

   ============  ==================================================================
   View          Contents
   ============  ==================================================================
   GDS           Routed layout. The six SRAMs are references to ``fakeram_256x128``
                 with no geometry, because the kit ships no GDS for that macro, so
                 the top level treats them as black boxes in DRC and LVS. Pin
                 shapes are on datatype 251 and their labels on datatype 2, so a
                 top-level DRC or LVS must take datatype 251 as metal.
   LEF abstract  Outline, signal pins, VDD and VSS pins on M9, and obstructions on
                 M1 to M8. The reserved M7 stripes and the north band on M8 are
                 left open for the top level.
   Liberty       One view each at SS, TT and FF, each written in its own session
                 (scripts/write_liberty_view.tcl). The model is made with
                 ``BUFx4_ASAP7_75t_R`` on every input and 10 fF on every output,
                 the clock-to-output and output slew tables are measured on the
                 routed macro over a sweep of the load, and every arc then loses
                 the driver's delay into the view's pin, which the top level adds
                 itself. The views therefore hold no driving cell's delay, on
                 ``clk`` or elsewhere, and are valid for BUFx4 drivers.
   Netlist       Verilog of the routed macro, with scan flip-flops, chains and the
                 clock tree, and the SRAMs as ``fakeram_256x128`` instances.
   SPEF          Parasitics of the routed macro at SS and FF (lhotse_sbuf_SS.spef
                 and lhotse_sbuf_FF.spef, scripts/write_spef.tcl). The platform's
                 RC rules hold one process model, so both files are the same
                 extraction.
   SDC           ``func`` and ``shift`` constraints at SS and FF
                 (lhotse_sbuf_func_SS.sdc, lhotse_sbuf_func_FF.sdc,
                 lhotse_sbuf_shift_SS.sdc and lhotse_sbuf_shift_FF.sdc), written
                 from the routed macro by scripts/write_handoff_sdc.tcl. Each
                 holds the constraints of flow/constraints/func.sdc or shift.sdc
                 with the clock propagated and the port delays counted from the
                 register nearest the mean clock arrival at its corner, named by
                 ``-reference_pin``. Its comment gives that mean arrival. Each
                 file reads in a plain OpenSTA session (``sta``) with the
                 netlist, the kit's and the SRAM's Liberty files and the SPEF of
                 its corner, and gives the same setup and hold slack there as
                 the flow's own constraints, worst and at every port, within
                 0.01 ps (project check handoff_sdc).
   Pin order     flow/pins/lhotse_sbuf.pins, the edge, layer and position of every
                 signal pin.
   Scan chains   scan_chains.txt, every chain from ``scan_in`` to ``scan_out`` with
                 the order and polarity of its flip-flops (scripts/scan_chains.py).
   Reports       The sign-off report of the release run and the logs of the
                 project's own checks, under signoff/.
   Manifest      MANIFEST.txt, the size, SHA-256 and writer of every file above
                 (scripts/handoff_manifest.py).
   ============  ==================================================================

The SRAM timing in every view rests on the kit's typical-only model with a 10%
derate, so the arcs through the SRAMs are estimates.

3. Abutment in a column
=======================

Each chain pin on the south edge of a copy stands at exactly the x of its
partner on the north edge, on M5, so the pins of two abutted copies meet at
their common edge and need no top-level wire. The pairs are given in the next
table, with x measured from the west edge.

.. table:: Abutted pin pairs

   ===================  ====================  ===================  =========
   North pin (below)    South pin (above)     x (um)               Direction
   ===================  ====================  ===================  =========
   ``cfg_in_valid``     ``cfg_out_valid``     1.536                South
   ``cfg_in_ready``     ``cfg_out_ready``     2.016                North
   ``cfg_in_data[i]``   ``cfg_out_data[i]``   2.496 + 0.48 i       South
   ``cfg_id_in[i]``     ``cfg_id_out[i]``     17.856 + 0.48 i      South
   ``scan_in[i]``       ``scan_out[i]``       20.736 + 0.48 i      South
   ===================  ====================  ===================  =========

In the GDS of run F1 every south pin stands at exactly the x of its north
partner. Each is an M5 shape 0.024 um wide and 0.3 um long at the edge, and no
other metal of the block comes within 0.53 um of the north or south edge.

scripts/column_drc.sh checks the joint, and ``make signoff`` runs it. It places
a second copy of the GDS exactly 142.56 um above the first and runs the kit's
KLayout deck on a window of 1.0 um on each side of the abutment line, the
longest spacing rule of the deck. It fails on any marker there that the single
copy does not have. It then repeats the check with the second copy moved
20 nm up, off its pitch, which must give new markers. On run F1 it found no new
marker at the joint, with 453 markers on both sides from the rules that stock
blocks also break, and the moved copy gave 112 new M5.S.2 markers at the chain
pins. A copy moved 0.1 um down, overlapping the first, gives none, because only
the chain pins reach the edge.

The top level must tie ``cfg_id_in`` of the first copy of each column. A copy's
``cfg_id_out`` is its ``cfg_id_in`` plus one (modulo 64), so ties of 0 and 32
give every copy of the array its own ID. The configuration master drives
``cfg_in_valid`` and ``cfg_in_data`` of the first copy and takes its
``cfg_in_ready``. It takes ``cfg_out_valid`` and ``cfg_out_data`` of the last
copy, where read values and DONE come back, and drives that copy's
``cfg_out_ready``. A low ``cfg_out_ready`` at the end of a column stalls the
whole chain, so it must never be left undriven. After reset the master must
wait for ``cfg_in_ready`` of the first copy before it sends a packet. Each copy
holds a packet for at least two edges, so a packet takes at least 64 cycles to
cross a column. The ID chain is registered in every copy and not reset, so the
IDs are settled 32 clock edges after the clock starts, whatever the state of
reset.

The chain runs between abutted copies with nothing between their registers but
the pins. The 420 ps budgets on both sides sum to 840 ps, but the block's own
constraints allow each side up to 721 ps inside the block, so the chain from one
copy to the next must be timed at the top level from the Liberty views, for
setup and for hold, with the top level's skew between the ``clk`` pins of
neighbouring copies. The scan chains in ``shift`` are timed the same way.

4. Clock
========

``clk`` is an M7 pin on the north edge, from 106.88 to 106.91 um from the west
corner (run F1). Above
it the block has a band 1.5 um deep along the whole north edge with no M8
metal. The top level runs one M8 clock rib along each abutment line inside that
band, and in the band along the top edge of the first copy, and drops onto the
pin through a V7 via. The M8 straps of a copy end 1.76 um below its north edge
(run F1) and start 5.99 um above its south edge (the grid of floorplan document
Section 7), so the top level has an M8-free band about 7.7 um deep across each
abutment line.

The block's own tree is built to at most 350 ps of insertion delay and 80 ps of
skew at SS, and every copy has the same tree. The top level balances the
ingress and egress registers to the arrival at the block's ``clk`` pin plus the
block's insertion delay, which the Liberty views give, so that the registers on
both sides of every port see the same latency. The port budgets count from the
mean clock arrival at the block's registers, and they hold only with that
balance.

5. Reset
========

``rst_n`` is an asynchronous, active-low pin on the west edge, 71.09 um from the
north corner. Every copy has its own two-stage synchronizer, so the top level
distributes ``rst_n`` as a plain net, with no timing to ``clk``. Copies can
therefore leave reset on different edges. Every ready of a copy is low until its
own reset has ended, so the ingress, the egress and the configuration chain
wait on the readies and need no knowledge of the other copies' reset.

A copy can be reset alone. While its internal reset is active its
``cfg_in_ready`` is low, so the copies above hold their packets and lose none.
The packets inside the copy itself (up to three) are dropped, and its
registers return to their reset values (``RD_WEIGHT`` 0x1111, ``WR_DEFER``
0x0020, counters zero). The master must therefore send again any packet that
does not come back, and write the copy's registers again after its reset.
``cfg_id_out`` keeps following ``cfg_id_in``, so the IDs of the copies below
are not disturbed.

6. Scan
=======

Each copy has 16 scan chains, with ``scan_in[i]`` on the north edge and
``scan_out[i]`` directly below it on the south edge, so chain i runs through all
32 copies of a column. The top level drives ``scan_in`` of the first copy and
takes ``scan_out`` of the last. ``scan_en`` is on the west edge of every copy,
next to ``rst_n``, and the top level must tie it low in functional operation.
Shift runs at 100 MHz with 4.0 ns budgets at every port. The chains are
restitched in the order of the clock tree once it is built, so chain i is a
section of the tree, not a strip of the floorplan. Each chain holds 445 or 446
flip-flops per copy (7,128 scan flip-flops in run F10), so a column chain
holds up to 14,272 and a full load at 100 MHz takes 142.7 us. ``SDFHx1_ASAP7_75t_*``
has only an inverted output, so a chain with an odd number of flip-flops
inverts. The order and polarity of every flip-flop are in the hand-off file
scan_chains.txt. ``scan_en`` must be high in every copy of a column during
shift.

7. Power
========

VDD and VSS are pins on M9 only, 17 straps of 1.6 um for each net at a pitch of
12.288 um, each a pin over the whole die height. They stand at the same x in
every copy, so the straps of a column line up from copy to copy and join at
the abutment line. The top level feeds them from above M9 (V9 and the pad
layer) or through its own M9 in line with them. It must feed each pin at least
twice per copy height: between two feeds a pin drops j r P^2 / 8 of its own,
which is 0.75% with two feeds per copy height and 3.0% with one. The static
drop of the top level, from its feed to the M9 pins of each copy, must stay
within 1.5% per rail, which leaves the block 1.0% of the specification's 2.5%
(floorplan document, Section 8).

8. Top-level buses over the block
=================================

The top level may route over the block only on M7, inside the reserved
stripes. A stripe holds 65 tracks of 0.064 um, and its first track is centred
at 4.112 um from the west edge. The stripes repeat every 12.288 um, 17 full
stripes and one of 13 tracks at the east edge, so 1,118 of the block's 3,341
M7 tracks (33.5%) are open to the top level. The stripes line up from copy to
copy, so each one is a channel of 65 tracks along the whole column, 4,561.92 um
long. M1 to M6 are closed over the block, M8 is open only in the north band for
the clock rib, and M9 carries only the power straps.

In the LEF abstract the M7 obstruction stops 0.032 um outside the outer wire
edges of each stripe (4.064 and 8.256 um for the first) and carries
``DESIGNRULEWIDTH 0.032``, so a minimum-width wire on every track of a stripe
meets the kit's spacing to it. A top-level wire wider than 0.032 um must keep
the wide-metal spacing of 0.072 um from the obstruction.

9. Status
=========

The figures in this document are targets and derivations from the flow's
scripts. Sign-off results, including the measured insertion delay and skew, the
static drop and the comparison of each Liberty view with the routed macro, are
given in the README, and each figure there names the run it comes from. A
figure that rests on the SRAM's abstract or its typical-only timing is marked
there as an estimate. On run F10 (one ``make signoff`` of commit 3cd213b
from a clean checkout) the tree meets both targets of Section 4 (331.0 ps
of insertion and 51.5 ps of skew at SS, over all 7,134 register and SRAM
clock pins, scripts/clock_tree_report.tcl on extracted parasitics). The
sign-off command reads the mean clock arrival at the registers as 304.0 ps
at SS, 243.4 ps at TT and 211.3 ps at FF; these are the latencies that a
top level balances its neighbours to. The Liberty views of F10 match the
routed macro within 0.3 ps at all three corners. The macro's own worst hold
slack over both modes is the margin left for the difference between the
views and flat timing at the top. It includes the paths from ``scan_en`` to
every scan-enable pin and clock-gate test enable, which ``shift`` times, and
was +5.6 ps at FF on F10.
Release 1.2 (run F7, commit 4e9443e) read 284.4, 228.4 and 198.9 ps.
Release 1.1 (run F6e, commit e13d67d) read 284.8, 228.8 and 199.2 ps.
Release 1.0 (run F5, commit a6287ef) read 311.3, 251.9 and 220.6 ps, and
runs of the flow in checkouts at other paths build other clock trees (F4:
312.4, 249.8 and 216.4 ps), so a build's views must be used with that
build's GDS.
