.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=============================
Lhotse-SBUF Design Review
=============================

1. Findings
===========

The plan was reviewed twice against the requirements, each time by working
concrete cases through it. The commit decision of specification Section 4.1,
which changed after the plan, was reviewed in the same way, with a formal
harness and random simulation kept outside the repository, and gave C1 only. Every finding
below held for the plan as reviewed. The next table gives the failing case, its
severity, the fix that is now in the specification, and the test or run that
covers it.

.. table:: Review findings

   ====  ========  =====================================================  ==================================================  ==========================================
   ID    Severity  Failing case                                           Fix                                                 Covered by
   ====  ========  =====================================================  ==================================================  ==========================================
   R1    Serious   With beats assembled inside the queue entries, a       Four-word beat assembly register per port, queue    Bench run ``workload``
                   full queue stalls beat 0 of the next stripe for 2 to   of complete stripes only. A stripe enters one edge  (``stream_write_stall_cycles``),
                   3 cycles per stripe, and every stripe at depth 1.      after its last beat, and a full queue is due at     tests/run_depths.sh at depths 1 and 3
                                                                          once, so ``wr{p}_ready`` is high outside reset.     with the deferral limit at 255
   R2    Minor     Ports 1 and 2 both lose bank D0 for one word, port 1   Every loser with the rebuild's cell and word        Bench run ``rebuild``
                   gets the rebuild and port 2 waits a cycle.             merges into the rebuild.
   R3    Minor     One busy read port with both write ports streaming     The floor is stated for two or more busy read       Bench runs ``workload``, ``peak``,
                   gets 0.5 words per cycle, and windows that include     ports, and every figure is measured over a          ``conflict``
                   the pipeline fill read below the bounds.               steady-state window.
   R4    Serious   A reset after beat 1 shifts every later cell by two    ``wr{p}_first`` marks word 0. A beat with no cell   Bench run ``reset``
                   beats, and nothing at the pins shows it.               open is dropped, an early first beat discards the
                                                                          partial cell, and both are counted.
   R5    Serious   The kit's SRAM model ORs each write into the old       The project's own SRAM model with a plain write     Bench run ``ordering`` (overwrite that
                   word, so an overwrite that clears bits reads back      stands for the macro in every simulation.           clears bits), gate-level runs
                   wrong.
   R6    Serious   With ``scan_en`` held at 1 in the flow, OpenSTA        The flow's SDC leaves ``scan_en`` free. Only the    Sign-off hold in ``shift`` at SS and FF,
                   passes no clock through an ICG, so shift paths get     sign-off modes set case values.                     the scan shift simulation
                   no hold repair.
   R7    Serious   ``clk``, ``rst_n`` and ``scan_en`` on M7 at the        ``rst_n`` and ``scan_en`` move to the west edge.    scripts/check_floorplan.py, the LEF
                   north edge cannot be reached under the M8 and M9       ``clk`` stays north on M7 under a band without      abstract
                   power mesh of an abutted column.                       M8 metal.
   R8    Serious   Read port 3's request register in the east region      Request buffers and the scheduler sit together,     Placed timing at SS, sign-off setup
                   and the grant copies in channel 1 make a 260 um        and the east wire uses the input budget.            in ``func``
                   scheduler path that misses the period.
   R9    Minor     The depth rule could pick a depth only to reach a      Every depth from 1 to 3 streams, so the depth       First synthesis counts, tests/run_depths.sh
                   cell count, and depth 1 stalled.                       stays the sizing parameter, with counts recorded.
   R10   Minor     The timing-model writer counts the ``clk`` driver      Liberty views are written from an SDC without a     The project's Liberty comparison script
                   into every arc, 22 to 40 ps against a 5 ps limit.      driving cell on ``clk``.
   R11   Minor     46,500 cells give a die 210.1 um wide, but the         The west and east regions take what the frozen      The floorplan check at RTL freeze
                   regions need 212.3 um.                                 outline leaves beside the macro row.
   S1    Serious   In ``shift`` sign-off with ``scan_en`` held at 1 on    In ``shift`` no case value is set on ``scan_en``    scripts/scan_timing_check.tcl (all 6,869
                   the ICG test enables, two chain registers behind       or the SE pins, so every scan input keeps a hold    scan flip-flops clocked, each SI with setup
                   different ICGs have no clock and no hold check.        check and the paths from ``scan_en`` are timed.     and hold, run C1), sign-off hold in ``shift``
   S2    Serious   Port 0's older stripe for cell A waits behind its      A completing stripe removes every older stripe for  Bench run ``ordering``, the message model
                   deferral limit while port 1's newer stripe for A       its cell that still waits in either queue. On the
                   commits, and the older one then overwrites it.         same edge port 1 wins.
   S3    Serious   A packet reaching a copy in reset is lost, because     The chain has ``cfg_in_ready`` and                  Bench run ``config`` and ``reset``
                   the configuration chain has no ready.                  ``cfg_out_ready``, low in reset, with a two-entry
                                                                          input buffer so that ready is a register.
   S4    Serious   Read request ready from registers beside the           ``rd{p}_req_ready`` comes from a register beside    Sign-off output timing in ``func`` after
                   scheduler crosses 106 to 186 um to the east pins and   the east pins, computed without the current grant,  the clock tree
                   misses its 590 ps output budget once the clock tree    and a third request entry covers the extra cycle.
                   adds its insertion delay.
   C1    Minor     Depth 3, L = 9, reads waiting. Port 0's head (age 9)   The sentence now names the full-queue preference    Bench run ``commit`` (full queue against
                   is older, port 1's (age 8) is due only by its queue    of Section 4.1, which the RTL has.                  an older head)
                   being full after the edge. The specification said
                   the older head goes first. Port 1 is granted first.
   ====  ========  =====================================================  ==================================================  ==========================================
