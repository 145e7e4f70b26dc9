.. ===========================================================================
.. synth_depth.rst : synthesis at each stripe queue depth
.. ===========================================================================

==============================
Runs S1 to S3: queue depth
==============================

The first synthesis of the full RTL (commit ba308ba) was run at each allowed
stripe queue depth, with clock gates inserted and scan flip-flops not yet in,
to set ``STRIPE_QUEUE_DEPTH`` nearest the planned 50,000 cells. The counts come
from flow/scripts/cell_report.tcl on each 1_synth.odb.

.. table:: Cells by unit and depth

   ==================  =======  =======  =======
   Unit                Depth 1  Depth 2  Depth 3
   ==================  =======  =======  =======
   Each write port     1,973    4,314    7,418
   Rebuild array       13,558   13,558   13,431
   Each read port      1,978    1,978    1,978
   Scheduler           1,030    1,030    1,105
   Configuration       1,176    1,176    1,176
   Encoder             896      896      896
   Each bank           284      284      284
   All cells           31,334   36,062   42,217
   Flip-flops          4,747    5,772    6,863
   ==================  =======  =======  =======

One depth step costs about 3,100 cells a port, against the plan's estimate of
4,000, because the queue entries are clock-gated registers without a reset.
Depth 3 comes nearest 50,000 and became the build's default (commit 3d88571).
The rebuild array came out at 13,400 cells against the plan's 18,000, because
the coefficient of each bank is shared by its 16 lanes.
