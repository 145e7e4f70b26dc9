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
cycle between G and G + 1. The write port removes the stripe from its queue on
edge G + 1.

4. Scheduler
============

4.1 Commit or reads
-------------------

The scheduler decides once per cycle, and its decision is registered on the
next edge. A write port's head stripe is due when the age of any stripe in its
queue has reached the deferral limit L, or when the queue is full. The age of a
stripe counts the edges since it completed, or since the older stripe that it
replaced completed (Section 5). A
head stripe is in flight from the edge that registers its grant to the edge
that writes it, and the scheduler does not grant it again. At most one commit
is in flight at a time, because one port's SRAM write falls on the same edge
that registers the next grant.

* When any head stripe is due, a commit is granted. When both are due, the port
  that was not granted the last commit wins.
* Otherwise, when no read port has a request waiting and a head stripe is
  present, a commit is granted, with the same rule between the ports.
* Otherwise the reads are granted.

A commit takes all six banks, so no read is granted with it.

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

Each write port has a beat assembly register of three words and a queue of
``STRIPE_QUEUE_DEPTH`` complete stripes, oldest first. Beats 0 to 2 of a cell
wait in the assembly register, and beat 3 moves the whole stripe into the queue
on the edge that accepts it. The framing rules are those of the interface
document (Section 4.1).

When a stripe completes, every older stripe for the same cell that waits in
either queue, and is not in flight, is removed on the same edge. When both ports
complete a stripe for one cell on one edge, port 0's stripe is removed and port
1's enters its queue. A stripe whose grant is registered on the same edge that
a newer stripe for its cell completes is in flight, so it is still written,
one edge before the newer stripe can be. A queue therefore holds at most one
stripe for a cell that is not in flight, and the last completed stripe for a
cell is the one that remains.

A stripe that removes an older one takes over the older stripe's age. Without
this, two ports that keep rewriting one cell faster than the deferral limit
would restart the age on every stripe and the cell would never be committed.
Every stripe behind the head is younger than the head unless it took over an
age, so a port's head is due when any of its stripes is due.

A stripe that completes on edge T is committed on or after edge T + 2 and on or
before edge T + L + 2D + 2, with D the queue depth. It becomes due on edge T + L
at the latest. The stripes ahead of it in its own queue are older and are due
before it, each takes at most two cycles from grant to removal, and the other
port can take at most one commit between two of them.

A full queue makes its head due at once, and the next stripe needs an entry four
cycles after the queue filled, which covers the two cycles from grant to write
and one cycle of alternation with the other port. Streaming writes therefore
never stall at any depth from 1 to 3.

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
asynchronous reset. Its effects are listed in the interface document
(Section 3).

Scan uses 16 chains of about equal length, stitched by placement, with
``scan_in[i]`` on the north edge and ``scan_out[i]`` directly below it on the
south edge. The SRAMs are not in the chains, and their chip enables are held
low while ``scan_en`` is high. No chain ends on a synchronizer's first stage.

.. table:: Modes

   ========  ==========  =============  ===============================
   Mode      Frequency   ``scan_en``    Use
   ========  ==========  =============  ===============================
   func      850 MHz     0              Normal operation
   shift     100 MHz     1              Scan shift through the chains
   ========  ==========  =============  ===============================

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

Depth 3 comes nearest the planned 50,000 cells and is the depth of this build.
It also lets a commit wait longest behind reads. Timing repair, the clock tree
and scan add cells after synthesis. The cell area excludes the six SRAMs
(8,427 um2 together).
