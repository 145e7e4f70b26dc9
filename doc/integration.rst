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
                 the top level treats them as black boxes in DRC and LVS.
   LEF abstract  Outline, signal pins, VDD and VSS pins on M9, and obstructions on
                 M1 to M8. The reserved M7 stripes and the north band on M8 are
                 left open for the top level.
   Liberty       One view each at SS, TT and FF, written from a session without a
                 driving cell on any input. Each input gets instead the slew that
                 ``BUFx4_ASAP7_75t_R`` gives at that port, because the timing-model
                 writer would otherwise count the driver of ``clk`` into every arc.
   Netlist       Verilog of the routed macro, with scan flip-flops, chains and the
                 clock tree, and the SRAMs as ``fakeram_256x128`` instances.
   SPEF          Parasitics extracted from the routed macro.
   SDC           ``func`` and ``shift`` constraints (flow/constraints/func.sdc and
                 shift.sdc, which read lhotse_sbuf.sdc).
   Pin order     flow/pins/lhotse_sbuf.pins, the edge, layer and position of every
                 signal pin.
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

The top level must tie ``cfg_id_in`` of the first copy of each column. A copy's
``cfg_id_out`` is its ``cfg_id_in`` plus one (modulo 64), so ties of 0 and 32
give every copy of the array its own ID. The configuration master drives
``cfg_in_valid`` and ``cfg_in_data`` of the first copy and takes its
``cfg_in_ready``. It takes ``cfg_out_valid`` and ``cfg_out_data`` of the last
copy, where read values and DONE come back, and drives that copy's
``cfg_out_ready``. A low ``cfg_out_ready`` at the end of a column stalls the
whole chain, so it must never be left undriven.

The chain runs between abutted copies with nothing between their registers but
the pins. The 420 ps budgets on both sides sum to 840 ps, but the block's own
constraints allow each side up to 721 ps inside the block, so the chain from one
copy to the next must be timed at the top level from the Liberty views, for
setup and for hold, with the top level's skew between the ``clk`` pins of
neighbouring copies. The scan chains in ``shift`` are timed the same way.

4. Clock
========

``clk`` is an M7 pin on the north edge, 106.92 um from the west corner. Above
it the block has a band 1.5 um deep along the whole north edge with no M8
metal. The top level runs one M8 clock rib along each abutment line inside that
band, and in the band along the top edge of the first copy, and drops onto the
pin through a V7 via. The lowest M8 pair of the copy above lies 6.52 um above
the abutment line.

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

6. Scan
=======

Each copy has 16 scan chains, with ``scan_in[i]`` on the north edge and
``scan_out[i]`` directly below it on the south edge, so chain i runs through all
32 copies of a column. The top level drives ``scan_in`` of the first copy and
takes ``scan_out`` of the last. ``scan_en`` is on the west edge of every copy,
next to ``rst_n``, and the top level must tie it low in functional operation.
Shift runs at 100 MHz with 4.0 ns budgets at every port. At the 6,863
flip-flops of synthesis run ``depth3`` a chain holds about 429 flip-flops per
copy and about 13,700 per column, so a full load takes about 137 us. The
stitched chain lengths are printed by the flow when the chains are stitched
after global placement.

7. Power
========

VDD and VSS are pins on M9 only, 17 straps of 1.6 um for each net at a pitch of
12.288 um. They stand at the same x in every copy, so the straps of a column
line up from copy to copy. ASAP7 has no layer above M9, so the top level joins
these straps with its own M9 straps in line with them and feeds them from its
grid. The static drop of the top level, from its feed to the M9 pins of each
copy, must stay within 1.5% per rail, which leaves the block 1.0% of the
specification's 2.5% (floorplan document, Section 8).

8. Top-level buses over the block
=================================

The top level may route over the block only on M7, inside the reserved
stripes. A stripe holds 64 tracks of 0.064 um. The first starts 4.096 um from
the west edge and the stripes repeat every 12.288 um, 17 full stripes and one
of 0.848 um at the east edge. The stripes line up from copy to copy, so each one
is a channel of 64 tracks along the whole column, 4,561.92 um long. M1 to M6 are
closed over the block, M8 is open only in the north band for the clock rib, and
M9 carries only the power straps.

9. Status
=========

The figures in this document are targets and derivations from the flow's
scripts. Sign-off results, including the measured insertion delay and skew, the
static drop and the comparison of each Liberty view with the routed macro, are
given in the README, and each figure there names the run it comes from. A
figure that rests on the SRAM's abstract or its typical-only timing is marked
there as an estimate. On the first routed macro (run F1) the tree misses both
targets of Section 4 (413.9 ps of insertion and 146.4 ps of skew at SS), and
the Liberty views differ from the routed macro by up to 22.4 ps, so a top
level must not yet be balanced to these views.
