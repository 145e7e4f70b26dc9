.. ===========================================================================
.. floorplan.rst : outline, macro row, pins and power grid of lhotse_sbuf
.. ===========================================================================

=====================
Lhotse-SBUF Floorplan
=====================

1. Design
=========

``lhotse_sbuf`` is a rectangle of 213.84 x 142.56 um. The six SRAMs stand in
one row along the south edge. The write side of the logic lies west of them, the
read side east of them, and the scheduler and the multiply-accumulate lie in a
band across the north. Write pins are on the west edge and read pins on the east
edge, and the configuration and scan chains cross the block from north to south
so that copies abut in a column of 32.

The floorplan is built by the flow's own scripts, which find every object by
query (flow/scripts/die_area.tcl, macros.tcl, blockages.tcl, pins.tcl and
pdn.tcl, with the settings in flow/config.mk and the pin order in
flow/pins/lhotse_sbuf.pins). The figures in this document are derived from those
scripts for the depth-3 build, unless a run is named.

2. Outline
==========

The outline is derived in the next table from the netlist of synthesis run
``depth3`` (specification, Section 9). The area of each cell is taken from its
LEF size, as die_area.tcl does.

.. table:: Outline derivation

   ==========================================  ===========================
   Item                                        Value
   ==========================================  ===========================
   Standard cells (run ``depth3``)             42,217 cells, 5,624.3 um2
   SRAMs, 6 x 16.72 x 84.00 um                 8,426.9 um2
   Sum                                         14,051.2 um2
   Die area at 46%                             30,546.1 um2
   Height for a width of 1.5 x height          142.70 um
   Height rounded to 264 row pairs of 0.54 um  142.56 um
   Width, 1.5 x height                         213.84 um (3,960 sites)
   Die area                                    30,485.0 um2
   Utilization of the die                      46.09%
   Core, inset 0.54 um on every side           212.76 x 141.48 um
   Utilization of the core                     46.68%
   Cells in the core beside the SRAMs          25.9%
   ==========================================  ===========================

The height is rounded to whole row pairs, so the width falls on the site grid
(0.054 um) and the rails alternate the same way in every copy. The utilization
is taken over the die, and the core is inset by one row pair. At synthesis the
standard cells take 25.9% of the core beside the SRAMs. The rest is room for
timing repair, the clock tree, the larger scan flip-flops and the tap cells.

The same rule gave 208.170 x 138.780 um from the 4,861.3 um2 of the depth-2
netlist in floorplan run ``base`` (its floorplan log). At RTL freeze the outline
is written into flow/config.mk as ``DIE_AREA`` and ``CORE_AREA``, which
die_area.tcl then uses as given.

3. Macro row
============

3.1 SRAM pins
-------------

The ``fakeram_256x128`` abstract is 16.72 x 84.00 um and has every signal pin
on its west edge on M4. Its supply pins are M4 bars across its full width,
every 0.768 um for each net. The signal pins lie in three groups, given in the
next table as heights above the macro's lower edge.

.. table:: SRAM pin groups

   ==========================================  =====  =================  ======================
   Pins                                        Count  Height in R0 (um)  Height in R180, MX (um)
   ==========================================  =====  =================  ======================
   ``rd_out``                                  128    0.05 to 36.65      47.35 to 83.95
   ``wd_in``                                   128    39.22 to 75.82     8.18 to 44.78
   ``addr_in``, ``we_in``, ``ce_in``, ``clk``  11     78.38 to 83.59     0.41 to 5.62
   ==========================================  =====  =================  ======================

R180 turns the pins to the east edge and MX keeps them on the west edge, and
both put the read data at the top. The west macro of each pair is R180 and the
east macro MX, so the two pin edges of a pair face one channel. The read data
then leaves at the top of the channel, next to the bank data registers and the
north band, and the write data and address wires run down the channel to the
lower pins.

3.2 Row
-------

The row holds three pairs, each of two macros and one channel of 14 um, which
gives 6 x 16.72 + 3 x 14 = 142.32 um. The pairs stand back to back with no gap,
because their back edges carry no pins. The row stands on the south core edge
(its lower edge at 0.552 um in run ``base``), so its top edge is at 84.55 um. The parity pair is
placed west, beside the encoder, and the data pairs east, towards the read side.
The next table gives the positions on the 213.84 um outline.

.. table:: Macro row

   ====  ====  ===========  ============  ==========
   Slot  Bank  Orientation  West x (um)   East x (um)
   ====  ====  ===========  ============  ==========
   1     P0    R180         30.83         47.55
   2     P1    MX           61.55         78.27
   3     D0    R180         78.27         94.99
   4     D1    MX           108.99        125.71
   5     D2    R180         125.71        142.43
   6     D3    MX           156.43        173.15
   ====  ====  ===========  ============  ==========

A channel carries the write data and control wires of its two macros down from
the north band, 2 x 139 wires, against 291 M5 tracks and 388 M3 tracks across
its 14 um. A soft blockage over the lower 45% of each channel (37.8 um) keeps
logic out of that part and leaves room for repair buffers. The tap-cell rows
stop 1.0 um beside and 1.62 um above the macros.

4. Regions
==========

The core width left beside the row, 212.76 - 142.32 = 70.44 um, is shared
between the west and east regions in the ratio 0.43 to 0.57 (``WEST_SHARE``).
The regions are given in the next table.

.. table:: Regions

   ==========  ===========================  ========  =====================================================
   Region      Extent (um)                  Area um2  Contents
   ==========  ===========================  ========  =====================================================
   West        x 0.54 to 30.83, full        4,285     Write ports (beat assembly, stripe queues), encoder
               height
   Channels    3 x 14 wide, y up to 84.55   3,528     Bank data registers at the top, SRAM wires below
   North band  x 30.83 to 173.15,           8,179     Multiply-accumulate by bank column with the partial
               y 84.55 to 142.02                      sum flowing east, configuration block in the west part
   East        x 173.15 to 213.30, full     5,680     Scheduler beside the read ports, degree reduction,
               height                                 read port pipelines, response registers, request
                                                      ready registers beside the pins
   ==========  ===========================  ========  =====================================================

The scheduler stands in the east region, not in the north band as first
planned. Of its nets to other units, 156 go to the four read ports, 43 to the
write ports, 68 to the six banks and 27 to the reconstruction (placed run F1),
so the read side holds it, and the placer put it there. The bank
control registers (address, write enable) are the other end of its longest
wires. The SRAM pins that they drive lie at the foot of each channel, under
the soft blockage, so global placement left them outside the channel, and on
run F1 the parity banks' address registers stood 20 to 45 um west of their
macro with 170 um scheduler wires and a slew of 0.68 ns into them.
flow/scripts/bank_registers.tcl therefore moves every register found behind
an ``addr_in`` or ``we_in`` pin, through buffers and inverters, beside that pin
after global placement, before the scan chains are stitched. The long
scheduler wires then run up the channels and are buffered by repair at global
route and on the routed database. Up to run F13 that moved 54 registers. Since
the commit address comes from the queue head through a multiplexer in front
of each ``addr_in`` pin (specification Section 3), the script finds only the
six write-enable registers (run F15), and the 48 address multiplexers and
their registers are placed by the placer. F15 met setup and slew with them
there; the script does not yet follow the multiplexer.

The write ports and the encoder take 2,191 um2 at synthesis in run ``depth3``,
which is 51% of the west region before the scan flip-flops go in. They may
therefore spread into the west part of the north band beside the configuration
block.

5. Pins
=======

Pins on the west and east edges alternate between M4 and M6. At the east pitch
of 0.192 um each layer has a pin every 0.384 um, on every eighth M4 track
(0.048 um) and every sixth M6 track (0.064 um). The west pitch is twice that.
The north and south pins use every tenth M5 track (0.048 um). Every pin is
0.3 um long. The groups are given in the next table, measured from the north
corner on the west and east edges and from the west corner on the north and
south edges.

.. table:: Pin groups

   =====  ===============================================  =====  ======  ==========  =================
   Edge   Pins                                             Count  Layers  Pitch (um)  Span (um)
   =====  ===============================================  =====  ======  ==========  =================
   West   ``wr0_*``                                        139    M4, M6  0.384       9.14 to 62.14
   West   ``rst_n``, ``scan_en``                           2      M4, M6  0.384       71.09 to 71.47
   West   ``wr1_*``                                        139    M4, M6  0.384       80.42 to 133.42
   East   ``rd0_*``                                        157    M4, M6  0.192       2.84 to 32.80
   East   ``rd1_*``                                        157    M4, M6  0.192       38.48 to 68.44
   East   ``rd2_*``                                        157    M4, M6  0.192       74.12 to 104.08
   East   ``rd3_*``                                        157    M4, M6  0.192       109.76 to 139.72
   North  ``cfg_in_valid``, ``cfg_in_ready``,              40     M5      0.48        1.54 to 20.26
          ``cfg_in_data``, ``cfg_id_in``
   North  ``scan_in``                                      16     M5      0.48        20.74 to 27.94
   North  ``clk``                                          1      M7                  106.92
   South  ``cfg_out_valid``, ``cfg_out_ready``,            40     M5      0.48        1.54 to 20.26
          ``cfg_out_data``, ``cfg_id_out``
   South  ``scan_out``                                     16     M5      0.48        20.74 to 27.94
   =====  ===============================================  =====  ======  ==========  =================

The block has 1,021 signal pins. At 0.192 um the east edge could hold 742 pins,
and the read ports use 628 of them with 5.7 um between ports. The west edge
could hold 371 pins at 0.384 um and uses 280. The chain pins lie within the
west region's span of the north and south edges, because the chains must pass
the macro row beside it, and the south edge under the macros has no pins. Each
south pin stands at exactly the x of its north partner.

``clk`` sits on M7 in the middle of the north edge (106.88 to 106.91 um), 0.35 um
east of the reserved M7 stripe from 102.40 to 106.53 um. The pin script moves an
M7 pin that falls in a stripe to 1.0 um west of it.

6. Routing layers
=================

Signals route on M1 to M7, with M1 used inside the cells. M8 and M9 carry only
the power grid. On M7 the specification leaves a third of the tracks to
top-level buses, so stripes of M7 tracks are kept free of the block's own
wires and left open in the LEF abstract.

6.1 Stripe size
---------------

M7 is 0.032 um wide on a pitch of 0.064 um, with track n at 0.016 + 0.064 n um.
The 213.84 um width holds 3,341 tracks, so at least 1,114 must be open to the
top level. The stripes repeat every 192 tracks (12.288 um), the M9 pitch of
Section 7, and the first starts at track 64 (4.096 um). With 64 tracks a
stripe, exactly a third of each period, the 17 full stripes and the 13 tracks of
the 18th, which the east edge cuts, give 1,101 tracks (32.95%), because the
width is not a whole number of periods. A stripe therefore holds 65 tracks, as
the next table shows.

.. table:: Reserved M7 stripes

   ==================================  ================================
   Item                                Value
   ==================================  ================================
   Period                              192 tracks, 12.288 um
   Stripe                              65 tracks, 64 to 128 in the first
   Full stripes                        17, at 4.096 + k x 12.288 um
   Cut stripe at the east edge         13 tracks, 212.99 to 213.84 um
   Open tracks                         17 x 65 + 13 = 1,118 of 3,341
   Share                               33.46% (at least 33.33%)
   ==================================  ================================

6.2 Obstruction edges
---------------------

In the database each stripe is a routing obstruction from the outer wire edge
of its first track to that of its last (4.096 to 8.224 um in the first period,
4.128 um wide). The block's router keeps every wire at least the minimum
spacing from it.

The kit's M7 spacing table asks 0.032 um beside metal up to 0.032 um wide and
0.072 um beside metal from 0.033 um, at any parallel run length, and the kit
sets ``USEMINSPACING OBS OFF``, so a LEF obstruction counts at its own width.
An obstruction of several microns closed to the stripe's wire edges would
therefore ask 0.072 um and close the two outer tracks on each side. The abstract instead closes M7 up to one minimum spacing outside
the stripe's outer wire edges (4.064 and 8.256 um in the first period) and
gives the obstruction ``DESIGNRULEWIDTH 0.032``. A minimum-width wire on the
outer track then stands exactly 0.032 um from it. This matches the block's own
metal, since a narrow block wire stands at least 0.032 um and a wide one at
least 0.072 um from the stripe. The end-of-line rule (0.030 um for ends
narrower than 0.0375 um) and the corner rule do not apply, because both a
top-level wire along the column and the obstruction run over the full height
of the block.

The floorplan check (``make floorplan-check``) writes the abstract from the
placed database with the script of the hand-off view, and
scripts/check_floorplan.py counts a track as open when a minimum-width wire on
it over the full height keeps the kit's spacing to every M7 shape of the LEF.
It fails below a third, on a missing abstract and on any line of the abstract
that it cannot read. The project's checks count the hand-off abstract the same
way.

7. Power grid
=============

The grid runs from the rails to block pins on M9. The M8 and M9 mesh is built
first, and the core grid then drops from its own copy of the M9 straps to M6
through landing pads on M7 and M8, so M7 carries no straps. The M9 straps are
the VDD and VSS pins and run over the whole die height, so the top level can
feed them anywhere along their length. The layers are given in the next table,
from flow/scripts/pdn.tcl. Positions are the lower or left edge of the first
pair, VSS first.

.. table:: Power grid

   =====  ==========  ==========  ============  ==========  ===================================================
   Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Placement
   =====  ==========  ==========  ============  ==========  ===================================================
   M1     horizontal  0.018                     0.54        Rails on the cell rows
   M2     horizontal  0.018                     0.54        Rails on the cell rows
   M5     vertical    0.12        0.072         5.271       41 pairs from x 1.68, three centred in each macro
                                                            channel, also over the SRAMs down to their M4 bars
   M6     horizontal  0.288       0.096         5.4         26 pairs from y 5.29, every other pair with stacks
   M8     horizontal  1.6         0.4           10.8        13 pairs from y 5.99, the top pair ending at 139.19
   M9     vertical    1.6         0.4           12.288      17 pairs from x 10.50, block pins from y 0 to 142.56
   =====  ==========  ==========  ============  ==========  ===================================================

The M5 pitch is the channel period of the macro row (47.44 um) divided by nine,
and the pairs are phased so that three of them stand in every channel. The rails
in a channel end at the SRAM halos and are fed from M5 alone, so each rail end
is then within 0.8 um of an M5 strap. pdngen drops a stack whose M8 pad comes
nearer a 1.6 um M8 strap than the kit's wide-metal spacing of 1.0 um, and the
5.4 um M6 period leaves no room for that on both sides of an M6 pair. Every
other M6 pair therefore stands 1.1 um above an M8 pair and carries the stacks to
M9, and the pair between runs under the M8 pair without stacks. The top M8 pair
is set so that it, the stacked M6 pair above it and every via stack end below
the north band at 141.06 um. pdn_check.tcl stops the flow if any M7 or M8 grid
metal reaches the band, if a mesh strap on M9 is not a pin over the full
height, or if an M7 pad is wider than 0.64 um. The M9 pitch equals the M7
stripe period, and each M9 pair is centred in an M7 column between stripes
(12.30 um + k x 12.288 um), so the M7 pads stay out of the stripes.

The vias of each rail are counted in the next table, from the grid built on the
floorplan of run F1.

.. table:: Grid vias

   ==========  =====  =====  ==================================================
   Layers      VDD    VSS    Array
   ==========  =====  =====  ==================================================
   M1 to M2    898    899    Rail over rail, along each row
   M2 to M5    7,880  7,921  Stack at each M5 strap over a rail
   M4 to M5    1,962  1,980  SRAM supply bars, three M5 straps of each net
   M5 to M6    1,066  1,066  Each crossing
   M6 to M9    221    221    Stack of 3 x 4 V6, 3 x 4 V7 and 2 x 4 V8 cuts
   M8 to M9    221    221    14 x 14 cuts at each crossing
   ==========  =====  =====  ==================================================

The via arrays from M8 to M9 and from M6 to M9 use a cut pitch of 0.114 um to
meet the spacing rules. A stack from M6 to M9 has four columns of cuts, which
keeps its M7 pads 0.63 um wide, under the kit's limit of 0.64 um for the
horizontal width of M7. The SRAM grid has a halo of 1.0 um. A 0.4 um M9 strap
of each net also stands at x 1.8 um (VSS) and 2.2 um (VDD) and joins the west
ends of the M6 straps. It is not a pin.

8. Static IR drop
=================

The specification allows a static drop of 2.5% on each rail, with 4 mW assumed
for each SRAM. The sign-off analysis runs at the typical corner (0.70 V), so
2.5% is 17.5 mV, and it feeds each net over the block's M9 pins, so it measures
the block alone. In the array the drop of the top level adds to the block's
own, and the limit is shared between the two levels.

8.1 Top-level share
-------------------

ASAP7 has V9 and a Pad layer above M9, and the top level feeds each M9 pin
through V9 from straps or bumps that cross the copy. Between two feed points
the pin itself carries the current of its column, and that drop falls to the
top level. Each pin carries 80.1 mA / 17 = 4.71 mA over 142.56 um, or
33.0 uA/um, on 0.401 / 1.6 = 0.251 ohm/um of M9. Fed at both ends of a span P,
the pin drops j r P^2 / 8 at the middle of the span, as the next table shows.

.. table:: Drop of an M9 pin between top-level feeds

   ==========================================  =====  =======
   Feeds per copy height (span P)              mV     Percent
   ==========================================  =====  =======
   One, at the abutment lines (142.56 um)      21.0   3.0
   Two (71.28 um)                              5.3    0.75
   Three (47.52 um)                            2.3    0.33
   ==========================================  =====  =======

With one feed row per copy the pins alone exceed the limit, so the top level
must feed each copy at least twice along its height. It then spends 0.75% in
the pins and needs room for its own straps, vias and bumps, so it keeps 1.5% and
the block 1.0%.

.. table:: Static drop budget per rail

   ==========================================  =======  =====
   Part                                        Percent  mV
   ==========================================  =======  =====
   Block, fed over its own M9 pins             1.0      7.0
   Top level, from its feed to the M9 pins     1.5      10.5
   Total, the specification's limit            2.5      17.5
   ==========================================  =======  =====

8.2 Block drop
--------------

The block's current follows from the sign-off power of run F1 (TT, functional
workload): 56.08 mW, of which 38.81 mW is in the six SRAMs (the assumed 4 mW
each plus their Liberty power) and 17.27 mW in the logic. At 0.70 V each rail
carries 80.1 mA, 9.2 mA of it for each SRAM. The next table follows that
current from the M9 pins down to the cells. The estimates use the resistances
that sign-off applies (M5 0.463, M6 0.380 and M9 0.401 ohm/sq, V2 and V3 17.2,
V4 11.8, V6 and V7 8.2, V8 6.3 ohm a cut). The measured columns give how much
the worst drop falls when that level and all above it are made ideal, so they
add up to the worst drop.

.. table:: Drop per level, per rail

   ======================  =====  ===================================  ========  =====  =====
   Level                   Count  Current and resistance               Estimate  VSS    VDD
                                                                       mV        mV     mV
   ======================  =====  ===================================  ========  =====  =====
   M9 pins                 17     4.71 mA each, fed along the pin      0         0      0
   M6 to M9 stacks, M8     221    0.36 mA each (0.5 over an SRAM),     1.1       1.10   1.12
                                  2.15 ohm a stack
   M6 straps               26     0.58 mA each way from a stack over   2.3       1.68   1.83
                                  6 um of 1.32 ohm/um, over an SRAM
   M5 straps and V5        41     5.9 uA/um over 5.4 um of 3.86        0.3       0.04   0.19
                                  ohm/um
   M2 to M5 stacks         7,880  30 to 65 uA through 20.2 ohm         0.6-1.3   0.62   0.39
   Rails (M1 and M2)       898    65 uA over 0.6 um of 28 ohm/um       1.1       1.02   0.90
   Total                                                               6.1       4.46   4.43
   ======================  =====  ===================================  ========  =====  =====

The estimate adds the worst SRAM path and the worst cell path, so it bounds the
measured figure. The worst points are the SRAM P1 (g_bank[5], 4.46 mV on VSS)
and the clock buffers at the rail ends of the channels (sram_clkbuf_1, 4.35
mV). The measured figures come from sign-off's own analysis (same resistances,
per-instance power and feed over the block pins) applied to the routed
database of run F1 with this grid rebuilt in it. The block's share is 7.0 mV,
so the grid keeps 2.5 mV (36%) of margin.
