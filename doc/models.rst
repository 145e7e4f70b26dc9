.. ===========================================================================
.. models.rst : Murphi models of the write, commit and read protocol
.. ===========================================================================

===========================
Lhotse-SBUF Protocol Models
===========================

1. Design
=========

Commit and read ordering is checked with two Murphi models, run with rumur
(Debian package ``rumur``) by ``make model``, which calls
``scripts/run_models.sh``. The script generates the C verifier, compiles it
with ``cc -O2 -mcx16`` and runs it with four threads and a limit of 900 s
(``MODEL_TIMEOUT``). The limit is more than twice the slowest pipeline run
recorded, 382 s with three threads at a load average of about 18. The script
fails when rumur is missing, when an invariant or assertion fails, and on a
crash or a time-out.

``model/murphi/sbuf_messages.m`` holds the messages between the ingress, the
write ports, the scheduler, the banks and one read port, with every event
interleaved freely. ``model/murphi/sbuf_pipeline.m`` holds the scheduler
pipeline, with one rule per clock edge that takes every input of the cycle at
once.

2. Message model
================

2.1 Contents
------------

The model contains the beat framing of both write ports (first beat, beat with
no cell open, early first beat), the beat assembly register, the stripe queues
with cross-port cancellation and the same-edge rule (port 1 wins), the commit
decision, its registration and the SRAM write, read requests with their bank
access and response, and a block reset at any point. The ingress of each port
sends cells word by word and may abandon a cell. A grant, write or response
that arrives in a state that does not expect it fails an assertion.

A stripe enters its queue one edge after its last beat, and the stripes enter in
the order in which they completed. The model therefore folds the stage into the
rule of the completing beat, and completion and queue entry are one step. A
version with a separate stage per port did not finish within 300 s, after more
than 9.6 million states.

The commit decision names a port that has a waiting stripe (queued and not in
flight). The grant registered on the next edge takes the stripe that this edge
leaves at the head of the port's queue, and the commit in flight, of either
port, is written on the same edge. The scheduler sees a stripe one edge before
it enters, but with the stage folded away the decision cannot. The model
therefore withdraws a decided grant when an entry leaves its port with no
waiting stripe. A stripe that removes no older stripe of its cell enters the
decided port's queue only after the grant is registered. It would enter behind
the granted stripe and is not granted on its entry edge, so the order gives the
same states.

The sizes are given in the next table.

.. table:: Message model sizes

   ==================  =====  ==================================================
   Item                Value  Note
   ==================  =====  ==================================================
   Cells               2
   Words per cell      2      Framing only
   Queue depth         2      Own-queue cancellation needs two entries
   Data per stripe     1 bit  Every word of a cell carries the cell's value
   Read ports          1      Reads cell 0, one request held, one in access
   ==================  =====  ==================================================

2.2 Checks
----------

* Framing: a stripe completes only from the beats of one ingress cell, and an
  intact cell always completes.
* Ownership: the registered grant finds a waiting stripe at the head of its
  port's queue and never grants an in-flight stripe again, and every write
  finds its in-flight head. At most one commit is in flight.
* Data: a response returns the stripe committed before its bank access. A cell
  with no stripe waiting holds its newest completed stripe, and the newest
  stripe is the one that waits (or is stored).
* Order: per-port responses in request order, one waiting stripe per cell
  outside the in-flight head, queues packed with the in-flight entry at the
  head.
* Deadlock: from every state the queues and reads can drain (rumur liveness).

2.3 Left out
------------

Time is not modelled, so the commit bound is checked in the pipeline model
only. Merges, rebuilds, more than one read port, the drop counters, the reset
synchronizer and ``wr{p}_ready`` are not modelled. Write ready is high outside
reset, so a completing beat waits instead until its queue has room. The
pipeline model shows that the room is always there in time at its sizes
(Sections 3.2 and 4). The SRAMs start with a known stripe in each cell. The
queues are not ordered by age, and a stripe that takes over an age enters at
the tail, so the model may grant another waiting stripe than the RTL would.
No check depends on that order, because at most one stripe of a cell waits.

3. Pipeline model
=================

3.1 Contents
------------

The model contains the schedule stage (E1) and the bank access stage (E2), the
write ports with four-beat assembly, a one-edge stage between the completing
beat and the queue, and a queue with age and in-flight flags. The commit
decision counts each queue as the coming edge leaves it. A stripe stays when
it is not written on that edge and no entering stripe of its cell removes it.
A port is open when one of its stripes stays, and due when a staying stripe
has reached the deferral limit or when the queue is full after the edge,
counting the entering stripe. Of two qualifying ports, the one with a full
queue goes first, then the one with the older head after the edge, and equal
ages alternate, with port 1 first after the start. The grant registered on the
edge marks in flight the stripe that the edge leaves at the head of the granted
queue, after the entries and removals of that edge, so one port can be granted
on consecutive edges.

The model also contains the read request buffers with the registered ready of
the interface document (Section 5.2), the round-robin pointer, the step-1 bank
grants with merges, and the one rebuild with its usable-source rule, P1 left
out when all five banks are usable and the unusable bank left out when exactly
four are usable. A bank use table records the cell of every bank in each
cycle.

Only the head request of each read port is kept. The entries behind it are
never read by the scheduler, so the head's cell and word are chosen when it
reaches the head. In the same way, the cell of a staged stripe is chosen as an
input of the edge on which it enters its queue, which the commit decision of
that edge counts. Inputs that change nothing are held at zero, so that each
successor is reached by one choice only.

The sizes are given in the next table.

.. table:: Pipeline model sizes

   ====================  =====  ===============================================
   Item                  Value  Note
   ====================  =====  ===============================================
   Cells                 2
   Queue depth D         1      Depth 2 was run as a copy, see Section 4
   Deferral limit L      1
   Commit bound          5      max(L, 1) + 2D + 2
   Read ports            2      Weights all 1
   Words requested       2      D0 and D1, the other four banks are sources
   Request buffer        3
   Read wait limit       4      Cycles a head request may wait
   ====================  =====  ===============================================

3.2 Checks
----------

* No bank is granted at two cells in one cycle.
* A commit is never granted with reads.
* With write ready held high, every staged stripe finds room in its queue when
  it enters (R1).
* Every stripe is written on or after edge T + 3 and on or before edge
  T + max(L, 1) + 2D + 2.
* Two waiting reads are served in one read cycle, and a read cycle serves at
  least one port.
* A request buffer never holds more than three requests.
* The commit write finds its in-flight head, and only one stripe is in flight.
* No head request waits four cycles (deadlock and starvation).

3.3 Left out
------------

The model holds no data, no framing and no reset. The response stages E3 to E5
are not modelled, because direct and rebuilt reads take the same stages. With
two read ports every rebuild has five usable sources, so the four-source branch
of the rebuild rule is in the model but is not reached. A copy with three read
ports reaches it. With every source counted as usable, that copy fails "bank
granted at two cells in one cycle" after 7,234 states (three threads). The
correct three-port copy did not finish within 290 s, nor within 100 s with the
search bounded to five edges (four threads each), so the rule itself is not
proved. Weights other than 1 and configuration writes are not modelled. A
stripe always enters at age 1, so the takeover of a removed stripe's age, the
grant of such a stripe on its entry edge and the order of a queue by age are
not modelled either. The requeue run of the testbench checks them at depths 1
to 3, and the check of Section 7 covers them on the RTL.

At depth 1 every open port is also full, so the full-queue preference never
decides, and a port whose stripe is in flight holds no other stripe, so no port
is granted on consecutive edges. At depth 2 with L = 1 the second entry stays
empty (Section 4), with the same result. Neither rule is therefore reached at
the sizes run, and copies without them pass. The model was not run with a
longer deferral limit, at which a queue could hold two stripes.

4. Results
==========

The rows below come from one run of ``make model`` with four threads on the
models described here, which follow the commit rule of commit 3ab9ff9, beside
a layout job and a testbench job (load average 8 to 14). The depth-2
row is a copy of the pipeline model with ``DEPTH`` set to 2 and an added
invariant that the second entry of each queue stays empty, run with three
threads outside the script.

.. table:: Model results

   ===================  =====  ==========  ============  ==========  ========
   Model                D      States      Rules fired   Run time    Result
   ===================  =====  ==========  ============  ==========  ========
   sbuf_messages        2      1,076,768   9,656,364     42 s        Pass
   sbuf_pipeline        1      279,604     31,237,344    238 s       Pass
   sbuf_pipeline        2      279,604     31,237,344    332 s       Pass
   ===================  =====  ==========  ============  ==========  ========

The depth-2 copy reaches exactly the states of depth 1, and its second entries
stay empty. With L = 1 every stripe is due in the cycle after its entry and is
written before the next stripe of its port can enter, so the second
entry is never used. The full-queue rule is therefore not reached by the
correct model at these sizes, and the room check of Section 3.2 fails only in
the wrong variant below, in which a full queue is not due and the limit is
L + 2. The script runs depth 1. Under the previous rule, with held heads, the
two models reached 1,807,904 and 293,476 states.

Each check in the next table was shown to fail on a deliberately wrong copy of
its model, made outside the repository, except in the last two rows, which are
wrong copies that the model does not catch (Section 3.3). The thread count of
each run is given with its result.

.. table:: Wrong variants

   ==============  ==============================================  ====================================================
   Model           Change                                          Failure
   ==============  ==============================================  ====================================================
   sbuf_messages   Cancellation removed                            "one waiting stripe per cell", 242 states (three
                                                                   threads)
   sbuf_messages   Decided grant kept when an entry removes its    "commit grant with an empty queue", 2,447 states
                   port's last waiting stripe                      (one thread)
   sbuf_pipeline   Full queue not due, L + 2 instead of L          "stripe entered a full queue", 512,554 states
                                                                   (one thread, 839 s)
   sbuf_pipeline   Stage removed, a stripe enters on its last      "stripe committed before T + 3", 24,052 states
                   beat                                            (three threads)
   sbuf_pipeline   A stripe entering on the edge counts as open    "stripe committed before T + 3", 18,654 states
                                                                   (three threads)
   sbuf_pipeline   One port never granted on consecutive edges     No failure: the same 279,604 states as the model
                                                                   (310 s, three threads)
   sbuf_pipeline   Full-queue preference removed                   No failure: the same 279,604 states as the model
                                                                   (305 s, three threads)
   ==============  ==============================================  ====================================================

In the stage-removed copy a stripe enters at age 0, on the edge of its last
beat. The full-queue copy ran with one thread, which searches breadth first
and reports the shortest trace.

5. Decisions
============

The following points were not settled by the specification and were decided
for the models.

* A commit grant names a port, not a stripe. It takes the stripe that the
  registering edge leaves at the head of that port's queue, so a stripe
  removed on that edge is never granted (Section 6.1). The pipeline model
  marks the head in flight after the staged stripes of the edge have entered.
* The commit in flight is written on the edge that registers the next grant,
  of either port, so at most one commit is in flight and one port can commit
  on consecutive edges.
* An in-flight stripe is never removed. In the message model it may still
  share a queue with a newer stripe of its cell, so "one waiting stripe per
  cell" counts only stripes not in flight.
* After a reset, an in-flight head is still written and becomes the newest
  stripe of its cell.
* The age of a stripe is the number of edges since the edge that completed it,
  and it is due when the age is at least L. A port is also due when its queue
  is full after the coming edge, counting a stripe that enters on it.

6. Counterexamples
==================

6.1 Grant registered on the entry edge
--------------------------------------

Stripe A for a cell waits at the head of a queue. The scheduler grants its
port in the cycle before edge G, and on edge G a stripe B for the same cell
enters its queue on either port and removes A. If the decision looks only at
the heads before the edge, the grant registered on edge G commits whatever the
port holds next on edge G + 1, which may be a stripe that entered on edge G
with a new age, or an empty entry. The commit decision therefore counts the
queues as edge G leaves them. A port is granted only when a stripe that was
queued before the edge stays, or when the stripe entering on it took over an
age, and the grant takes the head after the edge. A copy of the message model
that keeps a decided grant after such an entry fails "commit grant with an
empty queue" after 2,447 states (one thread).

6.2 Ingress resuming in mid-cell
--------------------------------

When the ingress restarts and resumes with a beat that has ``wr{p}_first``
low, the block appends the beat to the partial cell, and a stripe completes
from the words of two cells. The block cannot tell such a beat from the next
word, so the ingress must start again with a first beat after a restart. The
message model makes this assumption.

7. Commit bound on the RTL
==========================

7.1 Contents
------------

``tests/formal/commit_bound.sv`` holds both write ports (``sbuf_write_port``
at depth D) and the scheduler (``sbuf_scheduler``) as they are in the RTL, and
``tests/formal/prove_commit_bound.sh`` checks it with sby at depths 1 to 3.
Every input is free in every cycle: the beats of both ports (valid, first beat
and one of eight cells), whether a read request waits on each read port, and
the deferral limit (any value from 0 to 255, or up to ``BOUND_LIMIT_MAX``).
The harness takes the limit on the reset edge and, unless
``BOUND_LIMIT_CHANGES=0``, on any later edge on which a free input asks for
it before the monitor starts marking, so the queues may hold stripes aged
under a higher limit when the limit falls. Eight cells are enough to fill
both queues at depth 3 and both assembly registers with different cells.

From an edge that a free input picks, the harness sets bit 0 of every beat's
data, and the first stripe that completes with that mark in its last word is
watched (either port's, by a free input, when both complete one on the same
edge). Every stripe that completed before it carries no mark, and every
later one carries it. The stripe completes on edge T, L is the limit from
edge T on, and the check fails when no commit of its cell with the mark in
its words is written by edge T + max(L, 1) + 2D + 2 (interface Section 4.3).
The monitor reads the address and the words of the committing queue's head in
the cycle of the write, as the banks take them, so a grant that writes a
newer stripe of the cell counts, and one that writes an older stripe does not.
A stripe that found no room in its queue would never be written, so the check
also covers room.

``abc pdr`` proves the check for every input sequence (``mode prove``).
``BOUND_MODE=bmc`` runs ``abc bmc3`` over the first ``BOUND_STEPS`` cycles after
the reset (26 by default) instead, which finds short counterexamples in
minutes but proves nothing beyond them. ``BOUND_EXTRA`` adds edges to the
bound (or removes them, when negative), to measure how far a miss goes and to
see the check fail.

7.2 Left out
------------

Resets after the first, changes of the deferral limit on or after the watched
stripe's edge T, the read side beyond whether a request waits (read grants,
merges and rebuilds take no part in the choice between a commit and reads),
the data paths beyond the mark and more than eight cells.

7.3 Results
-----------

Each row is one run of ``tests/formal/prove_commit_bound.sh`` on this machine,
one thread each, beside other runs. A bmc row covers every input sequence of
the given number of cycles from the reset and no longer one; an undecided
proof is no pass. All rows have the limit changing before the watched stripe
completes.

.. table:: Commit bound check on the write ports and scheduler of commit 3ab9ff9

   =====  ====  ========  ==========  =====  ===============  ===================================
   D      Mode  Cycles    Limits      Extra  Run time         Result
   =====  ====  ========  ==========  =====  ===============  ===================================
   1      pdr   all       0 to 255    0      5 s              Pass (proven)
   2      pdr   all       0 to 7      0      1,569 s          Pass (proven)
   2      bmc   30        0 to 255    0      388 s            Pass
   2      pdr   all       0 to 15     0      75 min           No verdict (time limit)
   2      pdr   all       0 to 255    0      3 h              No verdict (time limit)
   3      pdr   all       0 to 1      0      75 min           No verdict (time limit)
   3      pdr   all       0 to 3      0      75 min           No verdict (time limit)
   3      pdr   all       0 to 7      0      3 h              No verdict (time limit)
   3      bmc   20        0 to 15     0      3 s              Pass
   3      bmc   26        0 to 255    0      212 s            Pass
   3      bmc   27        0 to 15     0      33 min           Pass (cycle 28 not finished)
   3      bmc   29        0 to 7      0      53 min           Pass (cycle 30 not finished)
   3      bmc   25        0 to 15     -2     25 min           Pass (cycle 26 not finished)
   3      bmc   32        0 to 15     -3     18 s             Fail at cycle 18
   =====  ====  ========  ==========  =====  ===============  ===================================

With two edges taken off the bound no miss is found within 25 cycles of the
reset, and with three taken off the check fails, so the check sees writes and
the design keeps about two edges of margin at the depth and length checked.

7.4 Counterexamples
-------------------

Each of the following was found by this check, in its form of the time (which
looked for a grant of the watched cell, not for the mark), and each is a
design that the repository held or tried.

* Commit 15768cf (release 1.3's queue, with the registered age compares):
  ``BOUND_MODE=bmc`` fails at depth 3 after 25 cycles, at a deferral limit of
  11, in 92 s. A stripe that takes over an age from the other queue lands
  behind that queue's younger head, as in the run ``requeue``'s case
  ``timed_move`` of the testbench, which fails on that commit too.
* Commit 1842bd2 (the queue ordered from the head, no grant of a head on its
  own queue's entry edge, alternation between the ports): ``abc pdr`` fails
  at depth 2 after 24 cycles, at a limit of 4. A stripe entering on the edge
  of the other queue's grant of its cell takes the granted stripe's age and
  goes ahead of the watched stripe, and the alternation then grants the other
  port's younger head before it.
* Commit 14d859c (a head held in the cycle after every completion of its
  port), with the limit changing: ``abc bmc3`` fails at depth 3 after 23
  cycles (limits 0 to 15, 20 s). The bench case ``timed_rate`` shows the same
  cause at a fixed phase: one commit every two edges while both ports stream.
* Commit 687f0c3 (a head held only when the edge after its port's completion
  removes it or places the new stripe ahead of it), with the limit changing:
  ``abc bmc3`` fails at depth 3 after 24 cycles (24 s). The limit falls from
  above 8 to 0 on edge 14, and the watched stripe completes on edge 15 with
  five older stripes in the two queues, all due at once. Edges 19, 21 and 23
  carry no grant: a head held by its port's rewrite of its cell, a head held
  by a stripe that took an older age from the other queue, and a rewrite of
  the watched cell that had not yet entered its queue, each while the other
  port's head was in flight. The grant came one edge after the bound. The
  present rule (spec Section 4.1) removes all three causes: no head is held,
  a stripe that took over an age is granted on its entry edge, and a port
  may be granted while its previous stripe is in flight. In the testbench,
  the same beats and waiting reads with the ``WR_DEFER`` packet leaving the
  copy on edge 14 repeat the trace on that commit's RTL, but no read shows
  the miss. The late write falls on edge 25, the first edge on which a
  read's bank access would have to see the stripe, and a commit edge
  carries no read. By interface Section 6.3 the lower limit is in effect
  only from edge 16 there, so the stripe's bound at the ports follows the
  higher limit. With the packet leaving on edge 12, so that the limit of 0
  is in effect from edge 14, that RTL meets the bound. A miss of one edge is
  seen only by this check, and a miss of two edges would be the first that
  a read can show. The testbench case was not kept, since it passes on both
  designs.
