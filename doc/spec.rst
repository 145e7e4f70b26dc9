.. ===========================================================================
.. spec.rst : Lhotse-SBUF specification
.. ===========================================================================

==========================
Lhotse-SBUF Specification
==========================

1. Design
=========

Lhotse-SBUF is one slice of the shared cell buffer of a 12.8 Tb/s switch. It
stores 256 cells of 64 bytes in six single-port 256x128 SRAMs, four data banks
(D0 to D3) and two parity banks (P0, P1), protected by a systematic (6,4)
Reed-Solomon code over GF(2^8) in 16 independent byte lanes. Two write ports
take cells from the ingress pipeline on the west side, four read ports return
128-bit words to the egress pipeline on the east side, and a configuration chain
runs from north to south through every copy. The block is hardened once in
ASAP7 as the macro ``lhotse_sbuf`` and placed 64 times, in two abutted columns
of 32.

The block has one clock, ``clk``, at 850 MHz (period 1.176 ns) in the
functional mode ``func`` and at 100 MHz in the scan shift mode ``shift``. The
pins, the packet format and the registers are given in the interface document
(doc/interface.rst).

.. table:: Main parameters

   ================================  ======================================
   Parameter                         Value
   ================================  ======================================
   Cells stored                      256 of 64 bytes
   SRAMs                             6 x ``fakeram_256x128``
   Code                              (6,4) Reed-Solomon, GF(2^8), 0x11D
   Write ports                       2, 128 bits per beat
   Read ports                        4, 128 bits per response
   Read latency                      6 cycles (limit 7)
   ``STRIPE_QUEUE_DEPTH``            3 (allowed 1 to 3)
   Clock                             850 MHz ``func``, 100 MHz ``shift``
   ================================  ======================================

2. Code
=======

2.1 Generator matrix
--------------------

Byte lane j (bits 8j+7:8j) of the six words of a stripe is one codeword
(d0, d1, d2, d3, p0, p1) = (d0, d1, d2, d3) G over GF(2^8) with the field
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D). The generator matrix is
G = [I | P], with the parity columns given in the next table.

.. table:: Parity columns of G

   ===========  ======  ======
   Data bank    P0      P1
   ===========  ======  ======
   D0           0x01    0x01
   D1           0x01    0x02
   D2           0x01    0x04
   D3           0x01    0x08
   ===========  ======  ======

So p0 = d0 + d1 + d2 + d3 and p1 = d0 + 2 d1 + 4 d2 + 8 d3, with + the
bitwise XOR. Every entry of P is non-zero and every 2x2 minor of P is
2^i + 2^j with i and j different, which is non-zero, so every 4x4 submatrix of
G is invertible and any four banks determine the stripe. The reference model
checks all 15 four-bank subsets.

2.2 Rebuild coefficients
------------------------

A word of data bank t is rebuilt from the four banks other than t and one bank
x left out. The rebuilt byte is the sum over the six banks of c_k times the
byte of bank k, lane by lane, with c_t and c_x zero. There are 20 coefficient
sets, given in the next table in hexadecimal, bank order D0 D1 D2 D3 P0 P1.
They were computed by scripts/gen_rebuild_table.py, which also writes the RTL
package ``sbuf_coeff_pkg``. Direct reads take only data banks, so the scheduler
never leaves P0 out (Section 4.3), and the package holds only the 16 sets that
it can choose.

.. table:: Rebuild coefficient sets

   ======  ==========  =====================
   Target  Left out    c (D0 D1 D2 D3 P0 P1)
   ======  ==========  =====================
   D0      D1          00 00 02 06 f5 f4
   D0      D2          00 f5 00 f7 a6 a7
   D0      D3          00 bb d2 00 9c 9d
   D0      P0          00 02 04 08 00 01
   D0      P1          00 01 01 01 01 00
   D1      D0          00 00 03 07 f4 f4
   D1      D2          8f 00 00 02 f5 7a
   D1      D3          7b 00 f5 00 a6 dd
   D1      P0          8e 00 02 04 00 8e
   D1      P1          01 00 01 01 01 00
   D2      D0          00 f4 00 f6 a7 a7
   D2      D1          8e 00 00 03 f4 7a
   D2      D3          c8 8f 00 00 f5 3d
   D2      P0          47 8e 00 02 00 47
   D2      P1          01 01 00 01 01 00
   D3      D0          00 ba d3 00 9d 9d
   D3      D1          7a 00 f4 00 a7 dd
   D3      D2          c9 8e 00 00 f4 3d
   D3      P0          ad 47 8e 00 00 ad
   D3      P1          01 01 01 00 01 00
   ======  ==========  =====================

2.3 Arithmetic
--------------

Each product c_k times a byte is a carry-less 8x8 multiplication, which gives a
polynomial of degree 14 (15 bits). The six products of a lane are added as
15-bit polynomials, and only the sum is reduced modulo 0x11D. This follows the
review of low-power building blocks for DSL systems (Section II.A), which keeps
the multiply-accumulate apart from the degree reduction. The encoder multiplies
by the constants 2, 4 and 8 and reduces each product directly, because those
products have at most three bits above bit 7.

3. Pipeline
===========

A read request accepted on edge E0 moves through the stages of the next table.
Direct and rebuilt reads take the same stages, so each port returns its
responses in request order.

.. table:: Read pipeline

   ====================  =============  =====================================================
   Stage                 Registered at  Work
   ====================  =============  =====================================================
   Request               E0             Request into the read port's request buffer
   Schedule              E1             Arbitration, merge, rebuild choice, grant registers
   Bank access           E2             Grant registers drive SRAM address and enables
   Bank data             E3             SRAM read data into the bank data register
   Multiply-accumulate   E4             Six products and their 15-bit sum, direct word chosen
   Reduce                E5             Degree reduction, response register
   Response              (E6)           Response sampled by the egress side
   ====================  =============  =====================================================

The latency is 6 cycles against the limit of 7. The spare cycle is held back for
physical design.

A commit granted on edge G writes all six SRAMs on edge G + 1 (the same stage as
a read's bank access). The data banks take the four words of the queue head of
the granted port and the parity banks the encoder's output, computed in the
cycle between G and G + 1. Every bank takes the head's cell address through a
multiplexer behind its address register, which holds a read address, so the
commit decision reaches only the enables. The write port removes the stripe
from its queue on edge G + 1.

4. Scheduler
============

4.1 Commit or reads
-------------------

The scheduler decides once per cycle, and its decision is registered on the
next edge. A commit granted on edge G writes the stripe that is at the head of
the granted port's queue after edge G (Section 3). The scheduler therefore
looks at the stripes that each queue holds after the coming edge: those that
are not in flight and not removed on the edge, and the stripe that enters on
it. It learns these from the queue registers and from the completions of the
cycle, which are registers too.

A stripe held after the edge is open when it was in its queue before the edge,
or when it enters on the edge and took over the age of an older stripe of its
cell that it removes (Section 5). A stripe that enters with a new age is the
youngest of all and is open from the next edge on. A port is open when its
queue holds an open stripe after the edge, and its head after the edge is then
open, because it is the oldest. A port is due when one of its open stripes has
reached the deferral limit L in the cycle (its age, or for an entering stripe
the age that it takes over), or when its queue is full after the edge,
counting an entering stripe.

* When a port is open and due, a commit is granted. When both are, a port
  whose queue is full after the edge wins over one whose queue is not. Otherwise
  the port with the older head after the edge wins, by the ages of Section 5,
  and between heads of equal age the port that was not granted the last commit
  wins.
* Otherwise, when no read port has a request waiting and a port is open, a
  commit is granted, with the same rule between the ports.
* Otherwise the reads are granted.

A commit takes all six banks, so no read is granted with it. A stripe is in
flight from the edge that registers its grant to the edge that writes it. The
next stripe of the same port may be granted on the edge after the grant, so
one port can commit on consecutive edges. At most one commit is in flight at a
time, because a port's SRAM write falls on the same edge that registers the
next grant.

The order of the two heads after the edge is found without knowing which
stripe becomes a head. Every pair of the 2D entries compares its registered
ages, and a port's head is older when one of its stripes after the edge is
older than every stripe of the other port after the edge.

4.2 Read priority
-----------------

The four read ports are ordered by a weighted round-robin. A pointer names the
top port, and the order is top, top + 1, top + 2, top + 3 (modulo 4). The top
port keeps its place for up to ``RD_WEIGHT`` grants: a counter counts the read
cycles in which it is served, and when the count reaches its weight, or in a
read cycle where it has no request, the pointer moves to the next port in order
with a non-zero weight and the count restarts. A port with weight 0 never
becomes the top port but still takes part in every cycle in its place in the
order. When every weight is 0 the pointer stays where it is.

After reset the pointer names read port 0 with its count at zero, and the last
commit counts as write port 0's, so write port 1 wins when both write ports
qualify for the first commit.

4.3 Read grants
---------------

The read grants of one cycle are made in two steps, in the order of 4.2.

1. Each data bank goes to the first port whose waiting request names its word.
   Every other port whose request has the same cell and word merges with the
   winner.
2. Of the ports left, the first whose word can be rebuilt gets the one rebuild
   of the cycle. A source bank is usable when no port was granted it in step 1,
   or when it was granted at the same cell. Of the five banks other than the
   target, the rebuild uses P1 as the bank left out when all five are usable,
   and the one unusable bank when exactly four are usable. Every other port
   left with the same cell and word merges with the rebuild.

Two waiting requests are therefore always served in one read cycle, and four
when their words differ. A request that is not served stays at the head of its
port and takes part again in the next cycle.

5. Write ports and stripe queue
===============================

Each write port has a beat assembly register of four words and a queue of
``STRIPE_QUEUE_DEPTH`` complete stripes. A stripe completes on the edge that
accepts its beat 3, and it enters the queue on the next edge (T + 1 for a
stripe that completes on edge T). The queue and its cancel logic are
therefore fed by registers only, and no write-port input reaches either port's
queue in the cycle in which it arrives. The words and the address stay in the
assembly register for that cycle, because the next cell can overwrite them on
the same edge at the earliest. The framing rules are those of the interface
document (Section 4.1).

When a stripe enters its queue, every older stripe for the same cell that waits
in either queue, and is not in flight, is removed on the same edge. When both
ports complete a stripe for one cell on one edge, both would enter on the same
edge, so port 0's stripe is removed and port 1's enters its queue. A stripe
whose grant is registered on or before the edge on which a newer stripe for its
cell completes is in flight or written when that stripe enters, so it is still
written, and it hands no age on. No stripe is granted on the edge that removes
it. A queue therefore holds at most one stripe for a cell that is not in
flight, and the last completed stripe for a cell is the one that remains.

The age of a new stripe is 1 on the edge on which it enters, so it counts the
edges since the stripe completed. A stripe that removes an older one takes over
the older stripe's age. Without this, two ports that keep rewriting one cell faster than the deferral
limit would restart the age on every stripe and the cell would never be
committed.

Each queue is kept in order of age from the head to the tail, oldest first. A
new stripe is placed behind every stripe of its queue whose age is at least the
age that it carries, and ahead of the younger ones, the head included, which
move one entry back. A stripe that starts at age 1 therefore goes to the tail,
and a stripe that took over an age, from either queue, never waits for a
younger stripe of its queue. The head is the oldest stripe of its queue, so a
port's head is due when any of its stripes is due, and of two due heads the
scheduler grants the older one first, unless only the other queue is full
after the edge (Section 4.1).

A grant writes the stripe that its edge leaves at the head, with the address
and the words of the head entry in the cycle after the edge. Each write port
tells the scheduler which of its stripes stay after the coming edge, whether
one of them is due and whether the queue is full then, and the scheduler needs
no more than that and the registered ages (Section 4.1). No head is held, and
a stripe that took over an age may be granted on the edge on which it enters.

A stripe S that completes on edge T is committed on or after edge T + 3, or
T + 2 when it removed an older waiting stripe of its cell, and on or before
edge T + max(L, 1) + 2D + 2, with D the queue depth. A stripe that removes it
and takes over its age is committed by the same edge. Let A be the stripes in
either queue, not in flight, whose age is at least that of S, S included.
After edge T + 1 the queues hold at most 2D stripes, so A has at most 2D
members. A stripe that enters later with a new age is younger than S, and one
that takes over an age takes it from a member of A that it removes, so A never
grows. The age of S reaches max(L, 1) in the cycle after edge T + max(L, 1),
and L holds from edge T on, so from then on every member of A is due. A queue
that holds a member of A after an edge has its head in A, and that head is
open from edge T + 2 on. So every edge from T + max(L, 1) + 1 on grants a
member of A, unless the other queue holds none of A and wins by a full queue.
That queue is then full of stripes that completed after T, which its own port
delivers at most one in four edges, and while it held members of A they were
granted first. The members of A are therefore granted by edge
T + max(L, 1) + 2D + 1 and written by the bound. The argument does not count
the loss edges exactly, so the bound is also checked on the design itself by
``tests/formal/prove_commit_bound.sh`` (the models document, Section 7), with
the limit held from the reset and with the limit changed on any edge before
the watched stripe completes. The testbench run ``requeue`` checks the bound
at depths 1 to 3, with the limit lowered while both ports stream among its
cases, and the run ``commit`` checks the edges of the rules above at depth 3.

``wr{p}_ready`` is low only at a reset, because a queue always has room when a
stripe enters it. When a stripe fills its port's queue on edge e, it completed
on edge e - 1, so the next stripe of the port completes on edge e + 3 at the
earliest and enters on edge e + 4. From edge e on the queue is full after each
edge, so the port is due and wins over a port whose queue is not full. When
both queues are full the older head wins, and the winning queue can be full
again after the next edge only when its own new stripe enters there, which
happens at most once in four edges. The port whose queue filled on edge e is
therefore granted on edge e + 2 at the latest, and its head leaves on edge
e + 3, before the next stripe enters. Streaming writes therefore never stall
at any depth from 1 to 3; a stripe that found no room would never be written,
and the check of the bound covers that too.

6. Read ports
=============

Each read port has a request buffer of three entries beside the scheduler, a
tag and control pipeline from E1 to E5, the direct word select at E4 and the
response register at E5. ``rd{p}_req_ready`` comes from a register placed beside
the east pins. It is computed from the number of requests held and the request
accepted on the current edge, and not from the current cycle's grant, so the
scheduler's output does not reach the pin. The third entry covers the cycle in
which ready is already committed.

7. Configuration
================

The configuration block holds the ID chain, the packet chain with a two-entry
input buffer and an output register, the registers of the interface document
(Section 6.3) and the counters. ``cfg_in_ready`` comes from a register.

8. Clocking, reset and test
===========================

There is one clock tree from the ``clk`` pin, and the SRAM clock pins hang on
the register tree. The targets at SS are at most 350 ps of insertion delay and
at most 80 ps of skew over all registers and SRAM clock pins. Clock gates are
ICG cells inserted by enable group during synthesis, with ``scan_en`` on their
test enable.

``rst_n`` is asynchronous at the pin, passes through a two-stage synchronizer,
and then acts as a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset. The second stage clears the ready registers, and a third
register behind it resets the rest of the logic one edge later, so no port takes
a transfer on an edge on which the logic behind it is reset. Its effects and
edges are listed in the interface document (Section 3).

Scan uses 16 chains of about equal length, with ``scan_in[i]`` on the north
edge and ``scan_out[i]`` directly below it on the south edge. The chains are
stitched by placement after global placement. Once the clock tree is built,
and before hold repair, they are restitched in the order of the tree: the tree
is walked depth first from ``clk``, the registers on one leaf buffer or clock
gate follow each other, and the walk is cut into 16 equal chains. A shift path
then crosses between leaves only where the walk changes branch, so hold repair
sees little skew on shift paths. Because SDFHx1 has only an inverted output, a
chain with an odd number of flip-flops inverts. The SRAMs are not in the
chains, and their chip enables are held low while ``scan_en`` is high. No chain
ends on a synchronizer's first stage.

The two modes are signed off at SS and FF, and are given in the next table
with the value ``scan_en`` has in each. In ``shift`` the constraints leave
``scan_en`` free, so its paths to every scan-enable pin and to the clock
gates' test enables are timed for setup and hold, and every gated register
keeps its clock. Every hold repair of the flow, on the routed database too,
runs with ``scan_en`` free and so covers both modes.

.. table:: Modes

   ========  ==========  ====================  ===============================
   Mode      Frequency   ``scan_en``           Use
   ========  ==========  ====================  ===============================
   func      850 MHz     0                     Normal operation
   shift     100 MHz     1 in use, timed free  Scan shift through the chains
   ========  ==========  ====================  ===============================

9. Size
=======

The stripe queue depth is the parameter that the requirements name for sizing.
The first synthesis of the full design counted the cells at each allowed depth,
with clock gates in and scan flip-flops not yet swapped in, as the next table
shows (synthesis runs ``depth1``, ``base`` and ``depth3`` of the flow, recorded
in runs/).

.. table:: Synthesized cells by queue depth

   =====  =============  ===========  ===================  ================
   Depth  Write ports    All cells    Flip-flops           Cell area (um2)
   =====  =============  ===========  ===================  ================
   1      2 x 1,973      31,334       4,747                4,255
   2      2 x 4,314      36,062       5,772                4,861
   3      2 x 7,418      42,217       6,863                5,624
   =====  =============  ===========  ===================  ================

The planned size of about 50,000 cells is corrected to what the full design
gives at its deepest allowed queue: 42,217 synthesized cells at depth 3 (run
``depth3``). Depth 3 is the depth of this build, and it also lets a commit wait
longest behind reads. The write port's stripe stage (Section 5) added a fourth
assembly word, and the build of run P4 synthesizes 42,366 cells with 7,127
flip-flops. The age order of the stripe queue and the third reset register
bring run F10 to 44,865 cells with 7,128 flip-flops, the order from the head
and the registered age compares of Section 5 bring run F13 to 47,157 cells,
and the commit decision on the queues after the edge (Section 4.1) brings run
F15 to 47,559 cells, with the same flip-flops. The estimate of 50,000 cells is not reached without
padding, and no logic is added to reach it. Timing repair, the clock tree and
scan add cells after synthesis. The cell area excludes the six SRAMs (8,427 um2
together).

10. Floorplan, clocking and budgets
===================================

The derivations and the full pin, layer and power grid plan are given in the
floorplan document (doc/floorplan.rst). The rules for placing the macro in the
array are given in the integration notes (doc/integration.rst).

10.1 Outline
------------

The outline is a rectangle whose width is 1.5 times its height. Its area is the
synthesized standard-cell area plus the 8,427 um2 of the six SRAMs at a starting
utilization of 46%, and its height is rounded to a whole number of row pairs
(0.54 um). The outline is fixed at RTL freeze. With the 5,624 um2 of the depth-3
build (Section 9) it is 213.84 x 142.56 um.

10.2 Macro row and regions
--------------------------

The six SRAMs stand in one row of 142.32 um, flush with the south core edge, as
the facing pairs (P0, P1), (D0, D1) and (D2, D3) from west to east. In each pair
the west macro is R180 and the east macro MX, so both pin edges face a 14 um
channel, with the read data at the top of the channel and the address and
enables at its bottom. The pairs stand back to back.

The logic is placed by data flow. The write ports, their stripe queues and the
encoder occupy the west region (30.3 um wide). The bank data registers sit at
the top of each channel, beside the read data pins. The scheduler with the read
request buffers, the multiply-accumulate by bank column and the configuration
block occupy the north band (57.5 um deep) above the macro row. The degree
reduction, the read port pipelines, the response registers and the
``rd{p}_req_ready`` registers occupy the east region (40.2 um wide).

10.3 Pins and layers
--------------------

The pins are placed by edge as the next table shows. Each south pin stands at
the same x as its north partner.

.. table:: Pin edges

   =====  ==================================================  =====  ======  ==========
   Edge   Pins                                                Count  Layers  Pitch (um)
   =====  ==================================================  =====  ======  ==========
   West   ``wr0_*``, ``rst_n``, ``scan_en``, ``wr1_*``        280    M4, M6  0.384
   East   ``rd0_*`` to ``rd3_*``, request and response        628    M4, M6  0.192
          of one port together
   North  ``cfg_in_*``, ``cfg_id_in``, ``scan_in``            56     M5      0.48
   North  ``clk``                                             1      M7
   South  ``cfg_out_*``, ``cfg_id_out``, ``scan_out``         56     M5      0.48
   =====  ==================================================  =====  ======  ==========

Signals route on M1 to M7. One stripe of 65 M7 tracks (4.160 um) in every 192
(12.288 um) is kept free of the block's own wires for top-level buses, 1,118 of
the 3,341 tracks (33.5%). M8 and M9 carry only the power grid, with the supply
pins on M9. A band 1.5 um deep along the north edge has no M8 metal, so the top
level can run its clock rib there above the ``clk`` pin.

10.4 Clock tree
---------------

One tree runs from ``clk``, in the middle of the north edge, to every register
and to the clock pins of the six SRAMs, built to the insertion delay and skew
targets of Section 8. Every copy has the same tree and therefore the same
insertion delay, and the top level balances its own tree to it.

The tree has a fixed trunk, and below it the tree builder's own trees. The
trunk's root buffer stands 6 um below the ``clk`` pin. Three spine buffers
stand 15 um above the macro row, over the west region, the middle channel and
the east region, and feed seven taps: the north and south halves of the west
region, the three macro channels, and the north and south halves of the east
region. Each tap holds two buffers, the south-west tap one. One drives the
nearby clock gates directly, and the other drives a tree that the tree builder
makes for the nearby ungated registers. The south-west tap drives only the
clock gates at the south end of the write ports, which are up to 80 um from
the first channel's tap; fed from there, three of their clock pins read
326 ps at SS on run F5's global route, over the 320 ps slew limit. A clock gate with
more than 130 registers is copied, one copy for each group of registers found
by their places, so that no gated tree needs more than two buffer levels. The
trunk nets are routed at twice the normal width and spacing.

The levels of the tree are given in the next table.

.. table:: Clock tree levels

   ============  ==============  ==============  ==========================================
   Level         Cell            Count           Drives
   ============  ==============  ==============  ==========================================
   Root          BUFx24 SLVT     1               3 spine buffers
   Spine         BUFx24 SLVT     3               1 to 3 taps, up to 70 um away
   Gate tap      BUFx24 SLVT     7               2 to 23 clock gates
   Register tap  BUFx12 SLVT     6               a tree of 18 to 218 registers
   Clock gate    ICGx4           86              a tree of at most about 130 registers
   Tree          BUFx12 SLVT     1 or 2 levels   leaf nets of up to about 12 registers
   Delay         BUFx4 SLVT      chains of 0-9   one early branch, about 20 ps a stage
   ============  ==============  ==============  ==========================================

Every branch below a tap (a clock gate, or a register tree with the SRAMs hung
on it) is delayed to match the latest. The delay budget of the latest path is
given in the next table at SS on global-route parasitics, with the figures of
run G4.

.. table:: Clock insertion budget at SS

   ==========================================  ===========  ============
   Stage                                       Budget (ps)  Run G4 (ps)
   ==========================================  ===========  ============
   ``clk`` pin and input net                   10           7.8
   Root, BUFx24                                30           27.0
   Trunk wire and spine, BUFx24                55           53.0
   Gate tap, BUFx24                            45           42.0
   Delay chain                                 60           52.8
   Clock gate, ICGx4                           25           22.5
   Two tree levels, BUFx12, with their wires   85           81.1
   Leaf wire                                   20           41.4
   Total                                       330          327.7
   ==========================================  ===========  ============

The budget leaves 20 ps under the 350 ps target for the change from global
route to the routed wires. The leaf nets are kept to about 12 registers, which
a BUFx12 SLVT drives with under 60 ps of slew at TT only while its wire stays
short. The global router keeps its clock layer range (M4 to M7) for nets
without registers, and routes leaf nets on any layer, so a leaf wire that runs
on M2 and M3 in a crowded channel takes 40 ps and more (run G4). A leaf
wire also grows long where the tree builder puts a register far from the
rest of its leaf: on run G8's global route, two registers 38 um from the
nine others of their leaf were routed round an SRAM and read 82 ps at TT.
Such registers are therefore moved to a nearer leaf of the same clock, or
given a leaf buffer of their own (step 3 below).

The tree is built in six steps, all scripted in the flow's clock-tree stage
(flow/scripts/clock_trunk.tcl, leaf_move.tcl, clock_tune.tcl and
cts_repair.tcl):

1. The SRAM clock pins are taken off the clock net and the trunk is placed.
   The clock gates are sized to ICGx4, the large ones are copied, and each
   clock gate and ungated register is moved to its nearest tap.
2. The tree builder makes trees for the six register taps' nets and the
   gated nets only, with BUFx12 SLVT buffers and a buffer at least every
   50 um.
3. Each SRAM clock pin is joined to the first net of the nearest register tree
   through a buffer of its own.
4. Each register more than 20 um from its leaf's median centre moves to the
   nearest leaf of the same clock within 20 um, or else to a copy of its
   leaf buffer placed among the registers so left; then each leaf buffer
   more than 10 um from its registers' centre is moved there.
5. The design is routed globally. Each branch whose middle arrival is more
   than 12 ps earlier than the latest branch's gets a chain of BUFx4 SLVT delay
   buffers. Up to three rounds, with incremental global routing between them,
   add what the first estimate missed. Then, going down from each branch,
   every clock cell whose latest sink is more than 16 ps earlier than that
   target gets such a chain too, one buffer for each whole 20 ps of the gap
   and one more. A clock gate whose registers spread over 80 um reaches its
   near leaves about 50 ps before its far ones, which branch centres do not
   show.
6. The scan chains are restitched in the order of the tree, the SDC is read
   again, so that the port budgets count from the tuned tree's mean arrival,
   setup is repaired, the inputs get their hold delay cells (Section 10.6),
   and hold is repaired at SS and FF.

The runs that led to this order are recorded with the run table.

10.5 Stage budgets
------------------

Each pipeline stage is budgeted at SS (0.63 V, 100 C) with 35 ps of setup
uncertainty and 5% OCV (late paths x 1.05). The registers are taken as
``SDFHx1_ASAP7_75t_R`` of the kit's SS library, with a setup of about 40 ps and a
clock-to-Q of about 90 ps at 2 fF. The SRAM has only a typical view, so its
clock-to-output of 218 ps carries a 10% derate (240 ps), and its setup is 50 ps.
The next table gives the time left for logic and wire in each stage of
Section 3.

.. table:: Stage budgets at SS

   ===================  ==========================  ===========================  =============================  ==============
   Stage                Launch                      Capture                      Derivation (ps)                Logic and wire
   ===================  ==========================  ===========================  =============================  ==============
   Schedule             Request buffer              Grant register               (1176 - 35 - 40) / 1.05 - 90   959 ps
   Bank access          Grant register, queue head  SRAM address, enables, data  (1176 - 35 - 50) / 1.05 - 90   949 ps
   Bank data            SRAM clock                  Bank data register           (1176 - 35 - 40 - 240) / 1.05  820 ps
   Multiply-accumulate  Bank data register          Product sum register         (1176 - 35 - 40) / 1.05 - 90   959 ps
   Reduce               Product sum register        Response register            (1176 - 35 - 40) / 1.05 - 90   959 ps
   ===================  ==========================  ===========================  =============================  ==============

Where the launch and capture clocks part high in the tree, 10% of the unshared
latency also comes off these figures. The schedule stage is the tightest, with
about 19 logic levels and the fan-out of its grants to six macros, so the
request buffers sit beside the scheduler. The request and response stages end
at the pins and are budgeted in Section 10.6.

10.6 Port budgets
-----------------

The port budgets are the specification's and are given in the next table with
the time left inside the block at 850 MHz. An input path gets the period less
the uncertainty and the input delay. An output path also loses the clock
insertion delay, up to 350 ps, because its register is clocked at the end of the
tree. The register's setup or clock-to-Q and the 5% derate come out of the
figures in the table. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF.

.. table:: Port budgets

   =====================================  ===========  ============  =============  ==============
   Ports                                  Input delay  Output delay  Left at input  Left at output
   =====================================  ===========  ============  =============  ==============
   Write ports (``wr*``)                  470 ps       470 ps        671 ps         321 ps
   Read requests (``rd*_req_*``)          590 ps       590 ps        551 ps         201 ps
   Read responses (``rd*_rsp_*``)                      530 ps                       261 ps
   Configuration, scan and reset in func  420 ps       420 ps        721 ps         371 ps
   Every port in shift (10 ns period)     4.0 ns       4.0 ns        5,965 ps       5,615 ps
   =====================================  ===========  ============  =============  ==============

The output delays of the write and read request ports apply to their ready
outputs. The read request ready has the least room. After the derate and its
clock-to-Q, about 100 ps remain for the wire and the pin driver, which is 110 to
170 um of repeated wire at SS (60 to 90 ps per 100 um). A ready computed beside
the scheduler would cross 106 to 186 um to the east pins (design review,
finding S4), so ``rd{p}_req_ready`` is a register beside the east pins
(Section 6).

The sign-off constraints count every budget from the mean clock arrival at the
block's registers (flow/constraints/lhotse_sbuf.sdc). That gives the insertion
delay back when the top level balances its tree to the block's, so the figures
above are the stricter case.

The minimum input delay is 0 ps, so an input may change at the mean clock
arrival. The registers that capture the inputs are clocked up to about 36 ps
after that mean at FF, and their inputs need that skew, the 8 ps hold
uncertainty and the hold time in delay. Each input that misses hold gets a
chain of up to four ``HB4xp67`` delay cells between the pin and its port buffer
(about 35 to 50 ps each at FF and 70 to 100 ps at SS), which delays every load
of the input at once. A stage is kept only while the input's worst setup path
keeps 50 ps of slack, which the room at the inputs in the table above allows.

11. RTL freeze
==============

The RTL is frozen at commit 8baca11, whose bench, mutant and coverage runs
pass. The outline was then computed from the synthesized netlist of that RTL
(run P3): 5,605.4 um2 of standard cells plus 8,426.9 um2 of SRAM, divided by
the starting utilization of 46%, gives 30,505 um2. With the width 1.5 times
the height and the height rounded to whole pairs of 0.27 um rows, the die is
213.840 x 142.560 um (46.03%), with the core 0.54 um inside it on every side.
The flow's settings now give this outline directly. After the freeze an RTL
change needs a reason from a report, a review or a failing test, given in its
commit.
