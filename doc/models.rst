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
* Ownership: the registered grant finds the stripe it was decided for, never
  grants an in-flight stripe again, and every write finds its in-flight head.
  At most one commit is in flight.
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
(Sections 3.2 and 4). The SRAMs start with a known stripe in each cell.

3. Pipeline model
=================

3.1 Contents
------------

The model contains the schedule stage (E1) and the bank access stage (E2), the
write ports with four-beat assembly, a one-edge stage between the completing
beat and the queue, and a queue with age, due and in-flight flags, the
choice between the ports (the older head first, alternation between heads of
equal age, and no grant of a head that is held because its port's staged
stripe enters on the coming edge and removes it or goes ahead of it),
the read request buffers with the
registered ready of the interface document (Section 5.2), the round-robin
pointer, the step-1 bank grants with merges, and the one rebuild with its
usable-source rule, P1 left out when all five banks are usable and the
unusable bank left out when exactly four are usable. A bank use table records
the cell of every bank in each cycle.

Only the head request of each read port is kept. The entries behind it are
never read by the scheduler, so the head's cell and word are chosen when it
reaches the head. In the same way, the cell of a staged stripe is chosen as an
input of the edge on which it enters its queue, which the grant decision of
that edge sees. Inputs that change nothing are held at zero, so that each
successor is reached by one choice only.

The sizes are given in the next table.

.. table:: Pipeline model sizes

   ====================  =====  ===============================================
   Item                  Value  Note
   ====================  =====  ===============================================
   Cells                 2
   Queue depth D         1      Depth 2 was run once, see Section 4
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
* The commit write finds its in-flight head, and only one head is in flight.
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
stripe always enters at age 1, so the takeover of a removed stripe's age and
the order of a queue by age are not modelled either. The requeue run of the
testbench checks them at depths 1 to 3, and the check of Section 7 covers them
on the RTL. The model marks a granted head in flight on the edge of its grant,
before the staged stripes enter, so a stripe that enters on that edge never
moves it: the reason for held heads, a grant that takes the head's words in the
cycle after its edge, lies outside the model, and a copy that never holds a
head passes (Section 4). The testbench's data checks cover it: with
``head_held`` tied to 0 the runs ``requeue``, ``commit`` and ``ordering`` fail.

4. Results
==========

The depth-1 rows below come from one run of ``make model`` with four threads
on commit 687f0c3's models (the held heads of Section 3.1), beside a layout
run, a testbench run and four proofs. The depth-2 row comes from one
run of the pipeline model of an earlier revision, which alternated between the
ports and had no hold on the entry edge, with ``DEPTH`` set to 2 and three
threads, outside the script; it was not run again. The depth-1 run reaches the
same number of states as that revision's.

.. table:: Model results

   ===================  =====  ==========  ============  ==========  ========
   Model                D      States      Rules fired   Run time    Result
   ===================  =====  ==========  ============  ==========  ========
   sbuf_messages        2      1,807,904   15,516,204    59 s        Pass
   sbuf_pipeline        1      293,476     31,297,440    202 s       Pass
   sbuf_pipeline        2      293,476     31,297,440    346 s       Pass
   ===================  =====  ==========  ============  ==========  ========

The depth-2 run reaches exactly the states of depth 1. With L = 1 every stripe
is due when it enters its queue and is written before the next stripe of its
port can enter, so the second entry is never used. A depth-2 copy with an
invariant that the second entry stays empty passes (293,476 states, 337 s,
three threads). The full-queue rule is therefore not reached by the correct
model at these sizes, and the room check of Section 3.2 fails only in the
wrong variant below, in which a full queue is not due and the limit is L + 2.
The script runs depth 1.

Each check in the next table but the last row was shown to fail on a
deliberately wrong copy of its model, made outside the repository. The last
row is a wrong copy that the model does not catch. The runs used four threads
unless noted.

.. table:: Wrong variants

   ==============  ==============================================  ====================================================
   Model           Change                                          Failure
   ==============  ==============================================  ====================================================
   sbuf_messages   Cancellation removed                            "one waiting stripe per cell", 192 states
   sbuf_pipeline   Full queue not due, L + 2 instead of L          "stripe entered a full queue", 566,774 states
                                                                   (one thread, 1,009 s)
   sbuf_pipeline   Stage removed, a stripe enters on its last      "stripe committed before T + 3", 4,244 states
                   beat
   sbuf_pipeline   No head ever held                               No failure: passes with 293,476 states (275 s,
                                                                   three threads); see Section 3.3
   ==============  ==============================================  ====================================================

With four threads the full-queue copy stopped first on a commit age outside its
range, one edge past the bound, after 533,112 states. One thread searches
breadth first, so it reports the shortest trace, and that trace ends in a full
queue.

5. Decisions
============

The following points were not settled by the specification and were decided
for the models.

* A head stripe counts as in flight from the edge that registers its grant,
  and the cancellation on that edge already treats it as in flight (Section 6,
  first case). The pipeline model registers the grant before the staged
  stripes of the same edge enter their queues.
* The commit of one port is written on the edge that registers the next grant
  of the other port, so at most one commit is in flight.
* A stripe spared by this rule may share a queue with a newer stripe of the
  same cell, so "one stripe for a cell" counts only stripes not in flight.
* After a reset, an in-flight head is still written and becomes the newest
  stripe of its cell.
* The age of a stripe is the number of edges since the edge that completed it,
  and it is due when the age is at least L.

6. Counterexamples
==================

6.1 Grant registered on the entry edge
--------------------------------------

With the specification's wording, in which a stripe is in flight only once its
grant is registered, the message model fails "granted stripe removed before its
grant registered". Stripe A for a cell waits at the head of a queue. The
scheduler grants its port in the cycle before edge G, and on edge G a stripe B
for the same cell enters its queue on either port. A is not yet in flight, so
it is removed, and the grant registered on edge G then commits the port's next
stripe on edge G + 1, one edge after it entered, or an empty entry when the
queue holds nothing else. The rule added is that the head granted in a cycle
counts as in flight on the edge that registers the grant. A copy of the
current model without that rule fails after 2,459 states (one thread).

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
it while no stripe is watched, so the queues may hold stripes aged under a
higher limit when the limit falls. Eight
cells are enough to fill both queues at depth 3 and both assembly registers
with different cells. The words are held at zero.

A monitor picks one completed stripe, of either port and at any time after the
reset, with a free input, provided the limit did not change on edge T, the
edge on which the stripe completes; the limit then keeps one value from edge T
on, and L is that value. The check fails
when no grant of its cell is registered on any edge from T + 2 to
T + max(L, 1) + 2D + 1, so that neither it nor a newer stripe of its cell is
written by edge T + max(L, 1) + 2D + 2 (interface Section 4.3). A grant on edge
T + 1 or earlier is of an older stripe and does not count. A stripe that found
no room in its queue would never be written, so the check also covers room.

``abc pdr`` proves the check for every input sequence (``mode prove``).
``BOUND_MODE=bmc`` runs ``abc bmc3`` over the first ``BOUND_STEPS`` cycles after
the reset (26 by default) instead, which finds short counterexamples in
minutes but proves nothing beyond them. ``BOUND_EXTRA`` adds edges to the
bound, to measure how far a miss goes.

7.2 Left out
------------

Resets after the first, changes of the deferral limit on or after the watched
stripe's edge T, the read side beyond whether a request waits (read grants, merges and rebuilds
take no part in the choice between a commit and reads), the data paths and
more than eight cells.

7.3 Results
-----------

Each row is one run of ``tests/formal/prove_commit_bound.sh`` on this machine,
one thread each, beside other runs. A bmc row covers every input sequence of
the given number of cycles from the reset and no longer one; an undecided
proof is no pass.

.. table:: Commit bound check on the write port and scheduler of commit 687f0c3 (as on main)

   =====  ====  ========  ==========  =======  ===============  ===================================
   D      Mode  Cycles    Limits      Changes  Run time         Result
   =====  ====  ========  ==========  =======  ===============  ===================================
   1      pdr   all       0 to 255    yes      5 s              Pass (proven)
   2      bmc   26        0 to 255    no       49 s             Pass
   3      bmc   26        0 to 255    no       125 s            Pass
   2      bmc   48        0 to 7      no       68 s             Pass
   3      bmc   32        0 to 7      no       180 s            Pass
   2      bmc   30        0 to 255    yes      629 s            Pass
   2      bmc   40        0 to 7      yes      716 s            Pass
   3      bmc   34        0 to 15     yes      24 s             Fail at cycle 24 (Section 7.4)
   3      bmc   28        0 to 15     yes      90 min           One extra edge: no miss (cycle 29
                                                                not finished, stopped)
   =====  ====  ========  ==========  =======  ===============  ===================================

The last row adds one edge to the bound (``BOUND_EXTRA=1``): within 28 cycles
of the reset no stripe is committed more than one edge after the bound at
depth 3 with the limit changing. The unbounded proofs at depths 2 and 3 were
not run on this commit. On commit
45a61ea, the previous held-head rule, ``abc pdr`` ran for over three hours at
each of these depths for limits 0 to 7, and for 45 to 75 minutes for every
limit, without a verdict, and ``abc bmc3`` passed 48 cycles at depths 2 and 3
for limits 0 to 7 with the limit from the reset.

7.4 Counterexamples
-------------------

Each of the following was found by this check, and each is a design that
the repository held or tried.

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
  port's younger head before it. The scheduler now grants the older head
  first.
* A variant, never committed, that also held a head on the edge on which a
  newer stripe of its cell entered the other queue: ``abc bmc3`` fails at
  depth 2 after 16 cycles, at a limit of 4. Each completion of the cell on
  either port moved the age and held the head for an edge, so the held
  edges outnumbered the grants.
* Commit 14d859c (a head held in the cycle after every completion of its
  port), with the limit changing: ``abc bmc3`` fails at depth 3 after 23
  cycles (limits 0 to 15, 20 s). The bench case ``timed_rate`` shows the same
  cause at a fixed phase: one commit every two edges while both ports stream.
* Commit 687f0c3 (as on main), with the limit changing: ``abc bmc3`` fails at
  depth 3 after 24 cycles (24 s). The limit falls from above 8 to 0 on
  edge 14; the watched stripe, port 1's of cell 6, completes on edge 15 with
  five older stripes in the two queues, all due at once. Their grants are
  registered on edges 16, 17, 18, 20 and 22, and edges 19, 21 and 23 carry no
  grant: on 19 port 0's head is held by its port's rewrite of that cell
  (port 1's head in flight), on 21 port 1's head is held by a stripe that
  took an older age from port 0's queue (port 0's head in flight), and on 23
  port 0's rewrite of cell 6, which took over the watched stripe's age, has
  not yet entered its queue. Its grant on edge 24 is one edge after the
  bound. Each rewrite of a cell ahead costs an edge, and with a constant
  limit the stripes ahead would have been due, and granted, earlier.
* A variant, never committed, that also let a head be granted on the edge on
  which its port's rewrite of the same cell replaces it, writing the rewrite:
  ``abc bmc3`` fails at depth 3 after 19 cycles, because the monitor does not
  count a grant on edge T + 1, which that variant uses to write the watched
  stripe itself. The check as written cannot judge such a variant.
