.. ===========================================================================
.. interface.rst : ports, protocols and registers of lhotse_sbuf
.. ===========================================================================

==========================
Lhotse-SBUF Interface
==========================

1. Overview
===========

``lhotse_sbuf`` has one clock, ``clk``, and one asynchronous reset pin,
``rst_n``. Every other input is sampled on the rising edge of ``clk`` and every
output, ``scan_out`` aside, comes straight from a register. In this document an
edge is a rising edge of ``clk``, and a transfer on a valid/ready port happens on
an edge at which both valid and ready are high.

The generator matrix, the rebuild coefficients, the pipeline and the scheduler
are defined in the specification (doc/spec.rst). This document gives what is
seen at the pins, and it is the reference for the testbench.

2. Ports
========

The ports are listed in the next table. ``p`` is the port number.

.. table:: Ports

   ================================  =====  ====  ====  =============================================
   Port                              Dir    Bits  Edge  Meaning
   ================================  =====  ====  ====  =============================================
   ``clk``                           in     1     N     Clock, 850 MHz in ``func``, 100 MHz in ``shift``
   ``rst_n``                         in     1     W     Asynchronous reset, active low
   ``scan_en``                       in     1     W     Scan shift enable
   ``scan_in[15:0]``                 in     16    N     Scan chain inputs
   ``scan_out[15:0]``                out    16    S     Scan chain outputs
   ``wr{p}_valid`` (p = 0, 1)        in     1     W     Write beat valid
   ``wr{p}_first``                   in     1     W     Beat is word 0 of a cell
   ``wr{p}_addr[7:0]``               in     8     W     Cell address, read on the first beat only
   ``wr{p}_data[127:0]``             in     128   W     Write data word
   ``wr{p}_ready``                   out    1     W     Write port ready
   ``rd{p}_req_valid`` (p = 0 to 3)  in     1     E     Read request valid
   ``rd{p}_req_addr[7:0]``           in     8     E     Cell address
   ``rd{p}_req_word[1:0]``           in     2     E     Word index, which is also the data bank
   ``rd{p}_req_tag[7:0]``            in     8     E     Tag, returned with the response
   ``rd{p}_req_ready``               out    1     E     Read request ready
   ``rd{p}_rsp_valid``               out    1     E     Read response valid
   ``rd{p}_rsp_data[127:0]``         out    128   E     Read response data
   ``rd{p}_rsp_tag[7:0]``            out    8     E     Read response tag
   ``cfg_in_valid``                  in     1     N     Configuration packet valid, from the copy above
   ``cfg_in_data[31:0]``             in     32    N     Configuration packet
   ``cfg_in_ready``                  out    1     N     Configuration ready, to the copy above
   ``cfg_id_in[5:0]``                in     6     N     Instance ID of this copy
   ``cfg_out_valid``                 out    1     S     Configuration packet valid, to the copy below
   ``cfg_out_data[31:0]``            out    32    S     Configuration packet
   ``cfg_out_ready``                 in     1     S     Configuration ready, from the copy below
   ``cfg_id_out[5:0]``               out    6     S     Instance ID of the copy below
   ================================  =====  ====  ====  =============================================

3. Reset
========

``rst_n`` passes through a two-stage synchronizer. The second stage clears the
ready registers, and a third register behind it drives the internal reset of all
other registers, so the readies fall one edge before the logic behind them is
reset. The edges of a reset are given in the next table, for ``rst_n`` first
sampled low at edge k and first sampled high again at edge m (m >= k + 1).

.. table:: Reset edges

   ======  =============================================================
   Edge    Event
   ======  =============================================================
   k + 2   The readies fall. A transfer is still accepted on this edge.
   k + 3   First edge on which the internal reset acts
   m + 2   Last edge on which the internal reset acts. The readies rise.
   m + 3   First edge with normal updates and the first transfer
   ======  =============================================================

Every ready is therefore low in the cycle before each edge on which the internal
reset acts, so no port accepts a transfer on such an edge. A ``rst_n`` pulse
sampled low on one edge only gives a reset of one edge (k + 3).

While the internal reset is active:

* ``wr{p}_ready``, ``rd{p}_req_ready`` and ``cfg_in_ready`` are low.
* ``rd{p}_rsp_valid`` and ``cfg_out_valid`` are low, and ``cfg_out_data``,
  ``rd{p}_rsp_data`` and ``rd{p}_rsp_tag`` keep their values.
* Partial cells and queued stripes are dropped, including those accepted on
  edge k + 2. A commit that was granted on the edge before the reset acts is
  still written, on the first edge of the reset.
* Read requests held or in flight are dropped and return no response.
* Configuration packets held in the block are dropped. Configuration registers
  return to their reset values and counters to zero.
* SRAM contents are kept.

``cfg_id_out`` is not reset and keeps following ``cfg_id_in``, so a copy in
reset does not disturb the IDs of the copies below it. The contents of the SRAMs
are unknown at power-up, and a read of a cell that was never written returns an
unknown value.

4. Write ports
==============

4.1 Transfers
-------------

A cell is written as four beats on one write port, word 0 first. The beat of
word 0 has ``wr{p}_first`` high and carries the cell address on
``wr{p}_addr``. The address on the other beats is ignored. The four words go to
data banks D0 to D3 at that address, and the encoder adds the two parity words.
The completed cell is called a stripe.

The next table gives what an accepted beat does.

.. table:: Write beat outcomes

   ============================  =====================  ============================================
   State before the beat         ``wr{p}_first``        Outcome
   ============================  =====================  ============================================
   No cell open                  1                      Opens a cell, stores word 0 and the address
   No cell open                  0                      Beat is dropped, drop counter + 1
   Cell open with k words (1-3)  0                      Stores word k; word 3 completes the stripe
   Cell open with k words (1-3)  1                      Partial cell discarded, drop counter + 1,
                                                        and the beat opens a new cell
   ============================  =====================  ============================================

A beat that completes a stripe moves the stripe into the port's stripe queue on
the next edge. The block cannot tell a restarted ingress from one that goes on,
so after a restart of its own the ingress must begin with a first beat. A beat
without ``wr{p}_first`` after such a restart would be taken as the next word of
the open cell. The queue holds ``STRIPE_QUEUE_DEPTH`` stripes (3 in this
build, allowed range 1 to 3).

4.2 Ready
---------

``wr{p}_ready`` is a register. It is low from edge k + 2 to edge m + 2 of a reset
(Section 3) and high at every other time, so a write port accepts one beat in every cycle
outside reset, at every depth from 1 to 3 and every deferral limit.

4.3 Commit order and visibility
-------------------------------

A stripe is committed, which means written to all six SRAMs on one edge, no
later than edge T + max(L, 1) + 2D + 2, where T is the edge that accepted its
last beat, L is the deferral limit (register ``WR_DEFER``) and D is the queue
depth. L is the limit in effect from edge T on; a new ``WR_DEFER`` takes
effect as Section 6.3 gives, and the bound holds also when the limit changed
before edge T while stripes were queued. A stripe is never committed before
edge T + 3, or before edge T + 2 when it removed an older stripe for its cell
that was still waiting (see below).

A stripe becomes due on edge T + max(L, 1), or earlier when its queue is full.
While a read request waits on some read port in every cycle, a commit is
granted only for a due stripe. At depths 2 and 3, a lone stripe that completes
on edge T in such traffic, with no other stripe due, is therefore written
exactly on edge T + max(L, 1) + 2, also when the next stripe of its port
completes on edge T + max(L, 1) and enters its queue behind it, and reads whose
bank access comes earlier return the old contents. At depth 1 such a stripe is
written on edge T + 3. One write port can commit on consecutive edges.

A read returns the data of the last stripe for its cell committed before its
bank access. When a stripe completes, every older stripe for the same cell that
still waits in either queue, and has not been granted, is removed and is never
committed. A stripe whose grant is registered on or before the edge on which
the newer stripe completes is still written, before the newer one. A stripe that removes an older one takes over its age and its place in the
commit order, so it can be written two edges after its last beat. The last
completed stripe for a cell therefore always wins. When both ports complete a
stripe for the same cell on the same edge, port 1's stripe is taken as the
newer one, and port 0's stripe is removed.

For the testbench this gives the following rule. A read whose response is
sampled at edge R had its bank access at edge R - 4. Its data must equal the
newest stripe for the cell that completed at or before
edge R - 5 - (max(L, 1) + 2D + 2), or any stripe for the cell that completed
later but at or before edge R - 8, or at or before edge R - 7 when it removed
an older waiting stripe for the cell.

5. Read ports
=============

5.1 Transfers
-------------

A read request names a cell (``rd{p}_req_addr``), a word (``rd{p}_req_word``,
0 to 3) and a tag. Each port holds up to three requests and serves them in
order. The response carries the word's 128 bits and the request's tag.
``rd{p}_rsp_valid`` is high for one cycle for each response. There is no ready
on the response side, so the egress side must always take it.

A request accepted on edge E0 that the scheduler grants in the next cycle has
its response sampled on edge E0 + 6, whether it is read directly from its data
bank or rebuilt from four other banks. A request that waits w cycles for the
scheduler is sampled on edge E0 + 6 + w. Responses of one port return in the
order of their requests. ``rd{p}_rsp_data`` and ``rd{p}_rsp_tag`` keep the
values of the last response while ``rd{p}_rsp_valid`` is low.

5.2 Ready
---------

``rd{p}_req_ready`` is a register, placed beside the east pins. With N(t) the
number of requests that the port holds after edge t, and A(t) one when a request
was accepted on edge t, the ready in the cycle after edge t is high exactly when
N(t - 1) + A(t) is at most 2, outside the cycles of a reset in which the readies
are low (Section 3). A port that
the scheduler serves every cycle therefore accepts a request every cycle.

5.3 Service
-----------

In each cycle the scheduler grants either one commit or a set of reads. Reads
for the same cell and word in the same cycle merge and are served by one SRAM
access. Any two read ports with a waiting request are served in one read cycle,
and up to four when their words differ. The rules are given in the
specification, and the next table lists the outcomes that the testbench may rely
on.

.. table:: Read service outcomes

   ==============================================  =========================================================
   Case                                            Outcome
   ==============================================  =========================================================
   Four ports, four different words                All four served in one read cycle
   Two ports, same word, different cells           Both served in one read cycle (one direct, one rebuilt)
   Four ports, same word, four different cells     Two served in each read cycle
   Several ports, same cell and word               All served in the same cycle (merged)
   Reads while both write ports stream             At least one word returned per cycle, with two or more
                                                   read ports busy
   ==============================================  =========================================================

6. Configuration chain
======================

6.1 Transfers
-------------

The configuration chain runs from north to south through every copy of a
column. ``cfg_in_valid``, ``cfg_in_data`` and ``cfg_in_ready`` form a
valid/ready port, and so do ``cfg_out_valid``, ``cfg_out_data`` and
``cfg_out_ready``. ``cfg_in_ready`` is a register. Each copy holds up to three
packets, forwards every packet in order, and never drops or duplicates one. A
packet accepted on edge t leaves on edge t + 2 at the earliest.
``cfg_out_data`` keeps its value while ``cfg_out_valid`` is low. Once
``cfg_out_valid`` is high, it and ``cfg_out_data`` stay unchanged until the
packet is taken or the internal reset acts.

``cfg_in_ready`` is high in the cycle after edge t exactly when the input buffer
holds at most one packet after t and the internal reset is not active. A packet
moves to the output register when that is empty or being taken, so with
``cfg_out_ready`` high the chain passes one packet per cycle, each two edges
after its acceptance.

``cfg_id_out`` is ``cfg_id_in`` plus one (modulo 64), registered. The copy's
own instance ID is ``cfg_id_in``, registered. The top level ties
``cfg_id_in`` of the first copy of each column.

6.2 Packet
----------

A packet is 32 bits. Its fields are given in the next table.

.. table:: Configuration packet

   =======  ========  ===================================================================
   Bits     Field     Meaning
   =======  ========  ===================================================================
   31:26    ID        Target instance ID
   25       DONE      Set by the target copy when it has acted on the packet
   24       WRITE     1 for a register write, 0 for a register read
   23:20    REG       Register address
   19       ERROR     Set by the target copy when REG is not in the register map
   18:16    (zero)    Passed on unchanged
   15:0     DATA      Write data, or the value read
   =======  ========  ===================================================================

A copy acts on a packet when ID equals its own instance ID and DONE is 0. It
then sets DONE, performs the write or places the register value in DATA for a
read, and passes the packet on. For a known register every other field, ERROR
included, is passed on as received. A packet with DONE set, or for another ID,
is passed on unchanged. A packet for an unknown register gets DONE and ERROR
and changes nothing. A packet for an ID that no copy holds leaves the column
with DONE at 0. Bits 18:16 are passed on as received.

6.3 Registers
-------------

The register map is given in the next table. DATA bits outside a field read as
zero and are ignored on writes.

.. table:: Configuration registers

   =====  ====================  ======  =======  =====================================================
   REG    Name                  Access  Reset    Contents
   =====  ====================  ======  =======  =====================================================
   0x0    ``RD_WEIGHT``         RW      0x1111   Read-port weights, 4 bits each, port p in bits 4p+3:4p
   0x1    ``WR_DEFER``          RW      0x0020   Deferral limit L in bits 7:0, in cycles
   0x2    ``INSTANCE``          RO      (ID)     Own instance ID in bits 5:0
   0x4    ``RD0_REBUILT``       RC      0        Responses of read port 0 served by a rebuild
   0x5    ``RD1_REBUILT``       RC      0        Same, read port 1
   0x6    ``RD2_REBUILT``       RC      0        Same, read port 2
   0x7    ``RD3_REBUILT``       RC      0        Same, read port 3
   0x8    ``WR0_DROPPED``       RC      0        Framing drops of write port 0 (Section 4.1)
   0x9    ``WR1_DROPPED``       RC      0        Same, write port 1
   =====  ====================  ======  =======  =====================================================

RW registers are read and written. A write to the RO register is acted on
(DONE set) and changes nothing. RC counters are 16 bits, saturate at 0xFFFF, and
are cleared by a write of any value. A rebuilt response is counted on the edge
that loads its response register, one edge before the egress samples it, and a
framing drop on the edge after the one that takes its beat. A write clears a
counter on the edge on which the packet leaves the copy, and an event on that
edge is not counted. Every other REG value is unknown and gets ERROR.

A register write takes effect on the scheduler and the write ports from the
second edge after the edge on which the packet leaves the target copy.
Traffic in the cycles between is served under the old or the new value, and the
order is free. A counter read returns the count at some edge between the
packet's acceptance and its departure from the target copy.

7. Where requests meet
======================

The next table states the outcome wherever two requests can meet on one cell or
resource.

.. table:: Outcomes of meeting requests

   =====================================================  ====================================================
   Case                                                   Outcome
   =====================================================  ====================================================
   Both write ports write one cell, completing apart      The stripe completed later wins (Section 4.3)
   Both write ports complete one cell on one edge         Port 1 wins and port 0's stripe is removed
   One port writes one cell twice                         The second stripe wins
   Read of a cell whose stripe still waits in a queue     Old contents until the commit (Section 4.3)
   Read and commit of one cell in adjacent cycles         The read sees the commit if the SRAM write edge
                                                          comes before its bank access edge
   Reads of one cell and word on several ports            Merged, all served in the same cycle
   Reads of one word at different cells                   One direct, one rebuilt, the rest wait
   Configuration write during traffic                     Old or new value for up to two edges (Section 6.3)
   Reset in mid-cell                                      Partial cell dropped, no stripe committed
   Ingress restart in mid-cell                            Next first beat discards the partial cell
   Packet for an ID that no copy holds                    Leaves the column with DONE at 0
   Packet for an unknown register                         DONE and ERROR set, nothing changed
   =====================================================  ====================================================
