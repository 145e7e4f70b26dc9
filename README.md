# Lhotse-SBUF

Lhotse-SBUF is one slice of the shared cell buffer of a 12.8 Tb/s switch,
hardened as the ASAP7 macro `lhotse_sbuf` at 850 MHz. It stores 256 cells of
64 bytes in six single-port 256x128 SRAMs (four data banks, two parity banks)
under a systematic (6,4) Reed-Solomon code over GF(2^8), takes cells from two
write ports on its west edge, returns 128-bit words to four read ports on its
east edge, and passes a configuration chain from north to south. A read is
served from its own bank or rebuilt from any four others in the same six
cycles. The switch places 64 copies in two abutted columns.

![Routed macro, cells coloured by unit](runs/layout_final.png)

The picture shows the routed macro of run F15 (one `make signoff` of commit
3ab9ff9, release 1.5): write ports and encoder on the west, configuration in brown, the
rebuild array along the north band and in the channels, bank registers at the
channels, the scheduler and the read ports on the east. The six SRAMs
(hatched) stand flush south as three facing pairs. The reserved M7 stripes are
hatched grey and the signal pins red. It is made by
`make picture PICTURE_STAGE=6_final`. The static IR drop maps of the same run,
made by `make ir-picture`, are `runs/ir_VDD.png` and `runs/ir_VSS.png`.
Earlier releases' pictures are in the history of commits a6287ef (F5),
e13d67d (F6e), daaa2ee (F7), e44ba11 (F10) and 83c71c1 (F13).

## Status

**Release 1.5 is the last signed-off release** (section "Release 1.5"
below). Its layout is run F15, one `make signoff` of commit 3ab9ff9 in a
clean clone (13:36 to 16:10 on 2026-12-25), which gave `SIGNOFF PASS`, 29
passed, record 21 of 21, with the project's checks passing, 12 of 12. Every
figure in the table of targets below is from F15.

Release 1.5's change against release 1.4, with its tests:

1. Commit decision. The scheduler grants the stripe that the coming edge
   leaves at the head of a queue, from the stripes that each queue holds
   after the edge: a port is open when one of them was queued before the
   edge or took over the age of an older stripe of its cell, due when one
   of them has reached the deferral limit or its queue is full after the
   edge; a full queue goes first, then the older head (a compare of all
   registered entry ages), then the ports alternate (spec Section 4.1). No
   head is held, one port may commit on consecutive edges, and a stripe that
   took over an age may be granted on its entry edge and written two edges
   after its last beat. The SRAMs take a commit's address from the queue head
   in the bank-access cycle, so the decision no longer drives the 48 bank
   address registers. On release 1.4's RTL the formal check of the commit
   bound failed at depth 3 after the deferral limit was lowered (three
   rewrites of cells ahead of the watched stripe each cost a commit edge);
   on this RTL it finds no miss (below). The bench case `timed_rate` (run
   `requeue`) lowers the limit from 20 to 0 and 1 while both ports stream;
   the run `commit` checks the new rule at exact edges (`timed_twice`,
   `timed_taken_idle`, `timed_full_wins`, `timed_older_open`,
   `timed_tie_removed`, `timed_tie_reset`, `timed_taken_tail`, and the
   cases of the earlier rules with their new edges); each new case and each
   changed edge was seen to fail on a wrong copy of the RTL.

`tests/formal/prove_commit_bound.sh` checks the bound of interface Section
4.3 on both write ports and the scheduler with every input free and the
deferral limit changing on any edge before the watched stripe completes; it
watches a mark in the written words (models document, Section 7). On commit
3ab9ff9: proven at depth 1 for every limit and at depth 2 for limits 0 to 7;
no miss at depth 2 within 30 cycles of the reset for every limit, and at
depth 3 within 26 cycles for every limit, 27 cycles for limits 0 to 15 and
29 cycles for limits 0 to 7.
With three edges taken off the bound the check fails at depth 3 after 18
cycles. The change was reviewed with worked cases (design review C1, a
sentence of the specification, fixed).

Still open:

1. The commit bound at depth 3, and at depth 2 for limits above 7, is
   checked only over bounded runs from the reset: `abc pdr` at depth 3
   (limits 0 to 7) and at depth 2 (every limit) ran for 3 h each, and at
   depth 3 for limits 0 to 1 and 0 to 3 and at depth 2 for limits 0 to 15
   for 75 min each, without a verdict (models document, Section 7.3). A miss of one edge past the bound
   cannot be seen by a read at the ports, since the late write takes the
   edge on which the read would come (models document, Section 7.4).
2. Hold buffers: 2,089 in F15 (365 at input pins, 432 on scan inputs, 1,250
   functional, 42 at SRAM inputs), against 1,726 in F13; not a few hundred.
   The rise in functional hold buffers (934 in F13) was not analysed.
3. Mutants. One mutant survives the bench and cannot be told apart at the
   ports: the reset value 0 of `entry_age` stuck at 0, in an entry that is
   invalid after reset and loaded before it is read.
4. Bench at other depths. The exact-edge checks of the runs `ordering`,
   `config` and `commit` assume depth 3 and fail at depths 1 and 2; at those
   depths only `workload` and `requeue` are run (`tests/run_depths.sh`).
5. Bank address registers. `flow/scripts/bank_registers.tcl` moves the
   registers behind the SRAM address and write-enable pins beside them; with
   the commit address multiplexer in front of each address pin it found
   only the six write-enable registers in F15 (54 in F13), and the address
   path was left to the placer. F15 met setup and slew, but the script does
   not follow the multiplexer (floorplan document, Section 4).
6. The Murphi pipeline model (models document, Sections 3 and 4) does not
   reach the full-queue preference or a second grant of one port on
   consecutive edges at its sizes: copies of the model without either rule
   pass it. The bench cases `timed_full_wins` and `timed_twice` check both.
7. Release 1.4's fault: at depth 3, after the deferral limit is lowered
   while both queues hold stripes, rewrites of cells ahead of a stripe can
   delay its commit one edge past the bound (mended in release 1.5). Release
   1.3's fault: an age that moves between the two stripe queues can hold a
   cell past the commit bound at depth 3. Release 1.2's hand-off has two
   faults that release 1.3 mends: its SDC sources the sign-off command's
   helper, and its LEF closes the two outer tracks on each side of every M7
   stripe.

Runs F12 (commit 45a61ea), F12s and t3r are recorded in sections 19 to 21 of
`runs/release_build.rst`, F13 in section 22, F14 and F15 in section 23.
`tests/formal/prove_write_ports.sh` proves the pair of write ports of commit
986dc6e equal to that of release 1.3; it runs at commits 986dc6e to 15768cf
and no longer at main, whose write port has the new head outputs.

## Release 1.5

- Commit: 7401f78. Its build is run F15's: one `make signoff` of commit
  3ab9ff9 from a clean checkout at `/work/release16` (13:36 to 16:10 on
  2026-12-25, 2 h 34 min, detailed routing 78 min at 14 threads and 26.8 GB).
  At 14:50, during detailed routing, the checkout was moved on to commit
  c2167bc, which changes the testbench, the reference model, the Murphi
  models and documents and no file that the flow reads, so that its sign-off
  ran that testbench. Commits 3ab9ff9 to 7401f78 change no file that the flow
  reads.
- Verdict: F15's own sign-off gave `SIGNOFF PASS`, 29 passed, record 21 of
  21 (`runs/signoff_F15.log`), and its project checks passed, 12 of 12.
  `signoff run --record` on that build (16:11 to 16:30, 8 jobs, at commit
  c2167bc) wrote `runs/signoff.csv` (`runs/signoff_F15_record.log`), and
  `signoff run signoff/lhotse_sbuf.toml --release` on it at commit 7401f78
  (17:07 to 17:24, 8 jobs) gave `SIGNOFF PASS`, 29 passed, record 21 of 21,
  not applicable: frozen, antenna, rebuilt, levels, faults
  (`runs/signoff_F15_release.log`).
- Against release 1.4: the change of the status section; setup at SS
  +9.6 ps in place of +4.6, hold at FF +9.9 ps in place of +4.4, clock
  insertion 319.1 ps in place of 304.4, skew 48.7 ps in place of 56.5, 2,089
  hold buffers in place of 1,726, cell area 7,308.3 um2 in place of 7,245.1,
  47,553 cells after synthesis in place of 47,151.
- Delivered, under `build/handoff/` of that build: as for release 1.3, with
  the release run's `report.json` (27 files in `MANIFEST.txt`).
- Open: the items of the status section.

## Release 1.4

- Commit: 83c71c1. Its build is run F13's: one `make signoff` of commit
  9aa53d8 from a clean checkout at `/work/release14` (08:46 to 11:27 on
  2026-12-25, 2 h 41 min, detailed routing 78 min at 14 threads and 25.2 GB).
  At 09:33, during detailed routing, the checkout was moved on to commit
  1b68f10, which changes the bench, the formal check, the models and
  documents and no file that the flow reads, so that its sign-off ran that
  bench. Commits 9aa53d8 to 83c71c1 change no file that the flow reads.
- Verdict: F13's own sign-off gave `SIGNOFF FAIL` on the record only
  (synthesized cells 47,151 against 44,865; `runs/signoff_F13.log`), and its
  project checks passed, 12 of 12. `signoff run --record` on that build
  (11:30 to 11:47, 8 jobs, at commit 1b68f10) wrote `runs/signoff.csv` (`runs/signoff_F13_record.log`), and
  `signoff run signoff/lhotse_sbuf.toml --release` on it at commit 83c71c1
  (11:50 to 12:07, 8 jobs) gave `SIGNOFF PASS`, 29 passed, record 21 of 21, not applicable: frozen, antenna, rebuilt, levels, faults (`runs/signoff_F13_release.log`).
- Against release 1.3: the five changes listed below; setup at SS
  +4.6 ps in place of +1.6, hold at FF +4.4 ps in place of +5.6, clock
  insertion 304.4 ps in place of 331.0, skew 56.5 ps in place of 51.5, 1,726
  hold buffers in place of 3,032, cell area 7,245.1 um2 in place of 7,223.7,
  47,151 cells after synthesis in place of 44,865.
- Delivered, under `build/handoff/` of that build: as for release 1.3, with
  the release run's `report.json` (27 files in `MANIFEST.txt`).
- Open at the time: the commit bound at depth 3 after the deferral limit is
  lowered (the formal check failed after 24 cycles, one edge past the
  bound), mended in release 1.5; the other items of the status section.

Its changes against release 1.3, each with its test:

1. Commit bound, ages that move between the queues. Each stripe queue is kept
   in order of age from its head, so a stripe that takes over an age from
   either queue goes ahead of every younger stripe, the head included, and
   of two due heads the scheduler grants the older one first, alternating
   only between heads of equal age (spec Sections 4.1 and 5). The run
   `requeue` of the bench has the case `timed_move`, whose age moves six
   times between the queues at a deferral limit of 13; on release 1.3's RTL
   a read sampled 26 edges after the watched stripe completed returned an
   older stripe.
2. Held heads. A grant registers the head's address on its edge and takes its
   words in the cycle after, so a head is held, and not granted, on the edge
   after one on which its port completed a stripe, only when that edge
   removes the head or places the new stripe ahead of it (spec Section 5).
   The bench case `timed_rate` (run `requeue`) lowers the deferral limit from
   20 to 0 and to 1 while both ports stream into full queues, two edges
   apart; on the earlier rule, which held a head after every completion of
   its port, the two ports committed once every two edges and every stripe
   after the change was written two edges late. The run `commit` checks the
   new rule at exact edges (`timed_tie_plain`, `timed_older`,
   `timed_tie_held`, `timed_next`).
3. Registered age compares (commit 310d480): the ages are compared ahead of
   the address match, on registers only.
4. Clock gates: at most 64 registers for each gate copy (was 130), so that
   no gate's sinks set the tree's balancing target (run record, section 19).
5. Routed-database repair: a repair whose detailed route ends with
   violations is not delivered, and the routed database is kept with its
   threshold swaps (commit b41a7e8); paths from the input ports are swapped
   to a hold target of 12 ps, since their port budget follows the register
   nearest the mean clock arrival, which sign-off picks on its own
   extraction (commit 9aa53d8).

## Release 1.3

- Commit: e44ba11. Its build is run F10's: one `make signoff` of commit
  3cd213b from a clean checkout at `/work/release11` (18:10 to 20:15, 2 h 05
  min, detailed routing 51 min at 14 threads and 24.6 GB). Commits 3cd213b
  to e44ba11 change the sign-off configuration's crossing entry, the record
  and documents, and no file that the flow reads.
- Verdict: `signoff run signoff/lhotse_sbuf.toml --release` on that build at
  commit e44ba11 (20:44 to 20:58, 8 jobs): `SIGNOFF PASS`, 29 passed, record
  21 of 21, not applicable: frozen, antenna, rebuilt, levels, faults
  (`runs/signoff_F10_release.log`). The project checks of F10 passed, 12 of
  12.
- Against release 1.2: the seven changes of the status section, clock skew
  51.5 ps in place of 78.5, 3,032 hold cells in place of 3,948, cell area
  7,223.7 um2 in place of 6,987.2, setup at SS +1.6 ps in place of +9.3.
- Delivered, under `build/handoff/` of that build: as for release 1.0, with
  the SDC of `func` and `shift` for SS and FF in place of the flow's SDC, and
  the release run's `report.json` (27 files in `MANIFEST.txt`).
- Open: the items of the status section at the time; since found, an age
  that moves between the stripe queues can miss the commit bound at depth 3,
  mended in release 1.4.

Its changes against release 1.2, each with its test:

1. Reset. A third synchronizer register drives the logic's reset, and the
   readies are cleared from the second one, so every ready is low in the cycle
   before each edge on which the internal reset acts (interface Section 3).
   The bench run `reset_load` offers a transfer on every port in every cycle
   across eight resets; on the earlier RTL it found 16 beats, 12 requests and
   8 packets taken and dropped.
2. Commit bound. Behind the head, each stripe queue was kept in order of age,
   so that a stripe taking over an age of its own queue no longer waited
   behind younger ones; the case of an age moved to the other queue is the
   fault above.
3. Scan enable. The `shift` mode leaves `scan_en` free and holds no scan-enable
   pin, so the paths from `scan_en` to the 7,128 SE pins and to the clock
   gates' test enables are timed at SS and FF, and the routed-database repair
   mends hold in one pass with `scan_en` free.
4. M7 stripes. Each reserved stripe is 65 tracks wide, and the LEF's M7
   obstruction stops one spacing outside the block's own metal with a rule
   width of 0.032 um, so every stripe track is usable from the LEF: 1,118 of
   3,341 tracks (33.46%). The floorplan check counts them on the written LEF.
5. Hand-off SDC. `make views` writes the SDC of `func` and `shift` for SS and
   FF from the routed macro, with the port delays' reference resolved to a
   register pin, and the project check `handoff_sdc` reads them in a plain STA
   session on the hand-off views alone and compares every port's worst slack
   with the flow's SDC.
6. Clock tree. After the branch balancing, every subtree whose latest sink
   lies more than 16 ps before the branch target gets delay buffers
   (`runs/release_build.rst`, section 16).
7. Global route. The incremental routes of the repair may end with overflow,
   and the design is routed again in full if the last one leaves any.

## Release 1.2

- Commit: 4e9443e. Its build is run F7's: one `make signoff` of that commit
  from a clean checkout at `/work/release8` (18:37 to 23:09, 4 h 31 min).
- Verdict: `SIGNOFF PASS` in the run itself, 29 checks passed, record 21 of
  21, not applicable: frozen, antenna, rebuilt, levels, faults; project
  checks 11 of 11. Then `signoff run signoff/lhotse_sbuf.toml --release` on
  the same build (23:09 to 23:35, 8 jobs): `SIGNOFF PASS`, 29 passed, record
  21 of 21, nothing open (`runs/signoff_F7_release.log`).
- Against release 1.1: the same flow, now signed off in one clean run; the
  same targets met (table below), 3,948 hold buffers.
- Delivered, under `build/handoff/` of that build and rebuilt by
  `make signoff`: as for release 1.0 (25 files), with the release run's
  `report.json`.
- Open: hold buffers (3,948, not a few hundred) and the items of the status
  section above.

## Release 1.1

- Commit: e13d67d. Its build is run F6e's: a clean `make signoff` of
  commit ca99f7f at `/work/release8` (run F6, to routing), then that
  checkout updated to commit 2419e20 and `make eco-from-route`,
  `make final-from-route`, `make views`, `signoff run` and the project
  checks, as `make signoff` runs them after routing. Commits 2419e20 to
  e13d67d change no file that the flow reads; e13d67d adds the record, the
  pictures and run records.
- Verdict: `signoff run signoff/lhotse_sbuf.toml --release` on that build
  at commit e13d67d (16:50 to 17:05, 12 jobs), `SIGNOFF PASS`, 29 checks
  passed, record 21 of 21, not applicable: frozen, antenna, rebuilt,
  levels, faults (`runs/signoff_F6e_release.log`). F6e's own sign-off,
  before the record was rewritten, read `SIGNOFF FAIL` on the record check
  only (`runs/signoff_F6e.log`); the record run's output is
  `runs/signoff_F6e_record.log`.
- Against release 1.0: the south-west clock tap for the write ports' clock
  gates, 3,933 hold buffers in place of 6,168, cell area 6,985.7 um2 in
  place of 7,168.3, the same targets met (table below).
- Delivered, under `build/handoff/` of that build: as for release 1.0
  (25 files), with the release run's `report.json`.
- Open at the time: a clean `make signoff` of the release commit in one
  call (made since as run F7 of commit 4e9443e, whose flow files are those
  of e13d67d: release 1.2); hold buffers (3,933, not a few hundred).

## Release 1.0

- Commit: a6287ef. Its build is run F5's: one `make signoff` of commit
  1cbd7f7 from a clean checkout (04:26 to 08:25), whose flow inputs are the
  same files as a6287ef's (a6287ef adds only the record, the pictures and run
  records).
- Verdict: `signoff run signoff/lhotse_sbuf.toml --release` on that build,
  `SIGNOFF PASS`, 29 checks passed, not applicable: frozen, antenna,
  rebuilt, levels, faults. F5's own sign-off step, before the record was
  rewritten, read `SIGNOFF FAIL` on the record check only (cell area
  2.17% over F4's record, limit 2%).
- Delivered, under `build/handoff/` of that build and rebuilt by
  `make signoff`: the GDS with the SRAMs as empty references, the LEF
  abstract, Liberty views at SS, TT and FF (within 0.3 ps of the routed
  macro on 1,430 arcs each), the Verilog netlist, SPEF at SS and FF, the SDC
  of `func` and `shift`, the pin order, the scan chain description (16
  chains of 445 or 446 flops), the sign-off reports (the release run's
  `report.json` and the project checks' logs) and `MANIFEST.txt`
  (25 files). The integration notes are `doc/integration.rst`.
- Open: a clean `make signoff` of the release commit in one call; hold
  buffers (6,168 in the release build, 3,894 in run F6 of the later flow);
  the items of the status section above.

## Targets and results

Each figure is from run F15 (one `make signoff` of commit 3ab9ff9, release
1.5) unless named otherwise. The sign-off figures come from the run's
`report.json` (kept as `build/handoff/signoff/report.json`; the run's output
is `runs/signoff_F15.log`), and the run is recorded in
`runs/release_build.rst`, section 23. The figures of releases 1.0 (F5), 1.1
(F6e), 1.2 (F7), 1.3 (F10) and 1.4 (F13) are in sections 10, 12, 14, 17 and
22 there.
Figures marked * are estimates, because they rest on the kit's typical-only
Liberty view of the SRAM.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Read words per cycle, both write ports streaming | at least 1.0 | 1.569 | sign-off bench `workload` |
| Write stall cycles while streaming | 0 | 0 | sign-off bench, `tests/run_depths.sh` at depths 1 to 3 |
| Read words per cycle, four banks | at least 4.0 | 4.000 | sign-off bench `peak` |
| Read words per cycle, one bank | at least 2.0 | 2.000 | sign-off bench `conflict` |
| Read latency, reads that did not wait | at most 7 cycles | 6 | sign-off bench `latency` |
| Cells | about 50,000 | 47,553 after synthesis (7,128 flops); 52,364 placed and routed without fill | sign-off, `scripts/check_vt_mix.py` |
| Setup, 1.176 ns, 35 ps uncertainty, 5% OCV | WNS at least 0 | +9.6 ps at SS, +197.5 at TT, +278.7 at FF (`func`); +5,256.5 ps at SS (`shift`) * | sign-off |
| Hold, 8 ps uncertainty | WNS at least 0 | +37.2 ps at SS, +22.4 at TT, +9.9 at FF, in `func` and in `shift` with the paths from `scan_en` * | sign-off |
| Clock insertion delay at SS | at most 350 ps | 319.1 ps | `scripts/clock_tree_report.tcl`, extracted |
| Clock skew at SS | at most 80 ps | 48.7 ps (sign-off's own: 49.3 ps) | `scripts/clock_tree_report.tcl`, extracted |
| Port register skew | at most 58.8 ps | 33.9 ps | sign-off |
| Clock slew at TT | at most 60 ps | 42.4 ps | sign-off |
| Data slew at SS | at most 0.32 ns | no pin over the limit | sign-off (electrical, 13 of 13) |
| SLVT share | at most 32% | 3.39% | `scripts/check_vt_mix.py` |
| Static IR drop per rail, 4 mW per SRAM | at most 2.5% (goal 1.0%) | 0.642% (4.50 mV) * | sign-off |
| Power of the workload | none | 56.3 mW, of it 39.0 mW in the SRAMs * | sign-off |
| Liberty views against the routed macro | within 5 ps | 0.5 ps at SS, 0.3 at TT and FF (1,430 arcs each) | `scripts/compare_liberty.sh` |
| Hand-off SDC against the flow's | equal slack | within 0.01 ps at SS and FF, worst and at every port, in `func` and `shift` | `scripts/check_handoff_sdc.py` |
| M7 tracks usable by the top level | at least a third | 1,118 of 3,341 (33.46%) from the hand-off LEF | `scripts/check_floorplan.py` |
| Outline | width 1.5 x height | 213.84 x 142.56 um (30,485 um2), 52.7% utilisation | sign-off, `scripts/check_floorplan.py` |
| Routing and DRC | M2 to M7, no violations | 0 router violations, 0 judged DRC markers | sign-off |

## Building

The project needs the tools installed on this machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and
rumur for the protocol models. `.ci/run` installs the Debian packages and
checks for the rest.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make bench` | Sign-off of the testbench runs alone |
| `make lint` | Verilator lint of the RTL |
| `make depths` | Streaming test at queue depths 1 and 3 with the longest deferral |
| `make model` | The two Murphi protocol models (outside CI) |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts route final` | Clock tree, routing and the final database and GDS |
| `make eco-from-route` | Repair on the routed database: threshold swaps first (no new wires), then hold buffers in one pass with `scan_en` free, with an incremental route of the touched nets, with the non-default rules taken off the clock nets that keep their wires; a detailed route that stops with DRT-1231 is run again with the named cells' nets routed again, up to three attempts (run F5: 37 cells, 73 nets, 23 min; trial e16 on F6: 39 cells, 82 nets, 16 min) |
| `make views` | Hand-off views under `build/handoff` |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (run F5: 3 h 59 min from a clean checkout, detailed routing 95 min at 14 threads and 24.6 GB; run F6: 2 h 53 min, detailed routing 77 min; run F7: 4 h 31 min beside other runs, detailed routing 105 min and 24.8 GB; run F10 on a newer machine: 2 h 05 min, detailed routing 51 min and 24.6 GB; run F12: 3 h 06 min, detailed routing 68 min and the repair's route 31 min; run F13: 2 h 41 min, detailed routing 78 min and 25.2 GB, no route in the repair; run F15: 2 h 34 min beside formal runs, detailed routing 79 min and 26.8 GB, no route in the repair) |

`make ci` passed in about 22 minutes at 7 threads on this machine, on the
commit that froze the RTL (5 passed, 0 failed). It passed again on commit
b5b64fb (5 passed, 0 failed) in 6 minutes, reusing the placed database that
the earlier run left in `build/`, so that run did not repeat the flow.
`.ci/run` passed in a clean clone of commit e29c789 with an empty `build/`
and an empty `HOME` (17:34 to 18:00 on 2026-12-23, 5 passed, 0 failed). It passed again in clean clones with an empty `HOME` of commit bada8d2 (17:01 to 17:16 on 2026-12-24) and of commit 986dc6e (21:10 to 21:25), and of commit 4fdc107 (04:38 to 04:54 on 2026-12-25), of commit e8147c6 (10:51 to 11:08) and of commit 7401f78 (17:07 to 17:25, beside the release run), 5 passed, 0 failed each. From placement, run F1 took about 3 h 20 min:
clock tree 8 min, global route 66 min (most of it in hold repair), detailed
route 92 min at 14 threads (26.5 GB), final and GDS 7 min, and the sign-off
run 17 min at 12 threads. `build/` is a work folder. Every result in it is rebuilt by `make` from the
committed files.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `lhotse_sbuf` |
| `model/` | Reference model package, SRAM simulation model, Murphi models |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Project test scripts and their inputs (`tests/cases/`) |
| `flow/` | Constraints by mode, flow settings and the flow's Tcl |
| `scripts/` | Project checks, generators and the CI script |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, floorplan, integration notes, models, review |
| `runs/` | Run table, run records, layout picture and report excerpts |
