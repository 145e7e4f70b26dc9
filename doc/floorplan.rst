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
   North band  x 30.83 to 173.15,           8,179     Scheduler and read request buffers in the middle,
               y 84.55 to 142.02                      multiply-accumulate by bank column with the partial
                                                      sum flowing east, configuration block in the west part
   East        x 173.15 to 213.30, full     5,680     Degree reduction, read port pipelines, response
               height                                 registers, request ready registers beside the pins
   ==========  ===========================  ========  =====================================================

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

``clk`` sits on M7 in the middle of the north edge, 0.46 um east of the reserved
M7 stripe from 102.40 to 106.46 um. The pin script moves an M7 pin that falls
in a stripe to 1.0 um west of it.

6. Routing layers
=================

Signals route on M1 to M7, with M1 used inside the cells. On M7, a stripe of 64
tracks in every 192 is kept free of the block's own wires for top-level buses.
At the M7 pitch of 0.064 um that is 4.096 um in every 12.288 um, one third of
the tracks. The first stripe starts 4.096 um from the west edge. Each stripe is
an obstruction from the wire edge of its first track to that of its last,
4.096 - 0.064 + 0.032 = 4.064 um, so the tracks beside it keep the minimum
spacing and stay usable. The 213.84 um width holds 17 full stripes and an 18th
cut to 0.848 um at the east edge, about 1,100 of the 3,341 M7 tracks. M8 and M9
carry only the power grid.

7. Power grid
=============

The grid runs from the rails to block pins on M9. The M8 and M9 mesh is built
first, and the core grid then drops from its M9 straps to M6 through landing
pads on M7 and M8, so M7 carries no straps. The layers are given in the next
table, from flow/scripts/pdn.tcl.

.. table:: Power grid

   =====  ==========  ==========  ============  ==========  ===================================================
   Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Placement
   =====  ==========  ==========  ============  ==========  ===================================================
   M1     horizontal  0.018                     0.54        Rails on the cell rows
   M2     horizontal  0.018                     0.54        Rails on the cell rows
   M5     vertical    0.12        0.072         5.4         40 pairs from x 0.84, also over the SRAMs,
                                                            down to their M4 supply bars
   M6     horizontal  0.288       0.096         5.4         26 pairs from y 5.29, between the M8 pairs
   M8     horizontal  1.6         0.4           10.8        13 pairs from y 6.52, the top pair ending
                                                            at 139.72
   M9     vertical    1.6         0.4           12.288      17 pairs from x 10.47, block pins
   =====  ==========  ==========  ============  ==========  ===================================================

Every M6 pair sits 2.7 um from the centre of the nearest M8 pair, clear of its
straps, so the stacks from M6 to M9 never meet an M8 strap. The top M8 pair is set so that it, the M6 pair above
it and every via stack end below the north band at 141.06 um, and pdn.tcl
stops with an error if any M7 or M8 grid metal reaches the band. The M9 pitch
equals the M7 stripe period, and each M9 pair is centred in an M7 column
between stripes (12.27 um + k x 12.288 um), so the M7 landing pads stay out of
the stripes. The via arrays from M8 to M9 and from M6 to M9 use a cut pitch of
0.114 um to meet the spacing rules. The SRAM grid has a halo of 1.0 um.

8. Static IR drop
=================

The specification allows a static drop of 2.5% on each rail, with 4 mW assumed
for each SRAM, 24 mW for the six. The sign-off analysis runs at the typical
corner (0.70 V), so 2.5% is 17.5 mV, and it feeds each net at the block's M9
pins, so it measures the block alone. In the array the drop of the top-level
grid, from its feed to the M9 pins of each copy, adds to the block's own. The
budget is therefore shared as the next table shows.

.. table:: Static drop budget per rail

   ==========================================  =======  =====
   Part                                        Percent  mV
   ==========================================  =======  =====
   Block, fed at its own M9 pins               1.0      7.0
   Top level, from its feed to the M9 pins     1.5      10.5
   Total, the specification's limit            2.5      17.5
   ==========================================  =======  =====

The block's figure is the sign-off drop of this macro and must stay within
1.0%.
