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

The picture shows the routed macro of run F10 (one `make signoff` of commit
3cd213b): write ports and encoder on the west, configuration in brown, the
rebuild array along the north band and in the channels, bank registers at the
channels, the scheduler and the read ports on the east. The six SRAMs
(hatched) stand flush south as three facing pairs. The reserved M7 stripes are
hatched grey and the signal pins red. It is made by
`make picture PICTURE_STAGE=6_final`. The static IR drop maps of the same run,
made by `make ir-picture`, are `runs/ir_VDD.png` and `runs/ir_VSS.png`.
Earlier releases' pictures are in the history of commits a6287ef (F5),
e13d67d (F6e) and daaa2ee (F7).

## Status

**Release 1.3 is the last signed-off release**, and main is not signed off.
Release 1.3's layout is run F10, one `make signoff` of commit 3cd213b in a
clean clone, signed off with `signoff run --release` at commit e44ba11
(`SIGNOFF PASS`, 29 passed, record 21 of 21; section "Release 1.3" below);
run F11, one `make signoff` of e44ba11, gave `SIGNOFF PASS` in one call.
Every figure in the table of targets below is from F10.

Release 1.3 has one fault found since: an age that moves between the two
stripe queues can hold a cell past the commit bound of interface Section 4.3
at depth 3 (the bench case below fails on it). Main mends it:

1. Commit bound. Each stripe queue is kept in order of age from its head, so
   a stripe that takes over an age from either queue goes ahead of every
   younger stripe, the head included. No head is granted on an edge on which
   a stripe enters its own queue, which frees the head entry for that, and
   of two due heads the scheduler grants the older one first, alternating
   only between heads of equal age (spec Sections 4.1 and 5). The run
   `requeue` of the bench has the case `timed_move`, whose age moves six
   times between the queues at a deferral limit of 13; on release 1.3's RTL
   a read sampled 26 edges after the watched stripe completed returned an
   older stripe. The run `commit` checks the new choice between the ports at
   exact edges. `tests/formal/prove_commit_bound.sh` checks the bound on
   both write ports and the scheduler with every input free (models
   document, Section 7): proven at depth 1 for every deferral limit; at
   depths 2 and 3 no miss within 26 cycles of the reset (30 at depth 2) for
   every limit and within 48 cycles for limits 0 to 7, and the unbounded
   proofs did not end (item 2 below).
2. Registered age compares (commit 310d480): the ages are compared ahead of
   the address match, on registers only.
3. Routed-database repair: a repair whose detailed route ends with
   violations is not delivered; the routed database is kept with its
   threshold swaps (commit b41a7e8).

Run F12, one `make signoff` of commit 45a61ea (01:19 to 04:25 on
2026-12-25; the clone was moved on to 1840093, bench and formal check only,
during global route), gave `SIGNOFF FAIL`, 24 passed (`runs/signoff_F12.log`,
`runs/release_build.rst` section 19): `routing`, `drc` and `lvs` (45 shorts)
from the repair's route, which ended with 591 markers around write port 1's
head entry; `slack`, setup -1.1 ps at SS on one endpoint (write port 1's
`complete_addr` to its head entry); and `record`, since the design grew
(47,218 cells after synthesis against 44,865). Hold passed everywhere
(+3.1 ps at FF). The project's checks passed 11 of 12: the clock insertion
delay was 361.3 ps at SS against at most 350 ps (skew 60.4 ps).

Run F12s kept F12's routed database with its threshold swaps only, as the
repair now does when its route fails: routing, DRC, LVS and setup then pass,
and `SIGNOFF FAIL` remains on 7 hold endpoints at FF (worst -5.0 ps, write
port 1's head entry), 4 pins over the slew limit and the record
(`runs/signoff_F12s.log`, section 20).

Still open:

1. A signed-off layout of main. F12 misses the insertion delay, the repair's
   route and 1.1 ps of setup (section 19 of the run record). The tree's
   branch target was 358.1 ps against F10's 340.0 ps, set by write port 1's
   clock gate of the 128 `word1` assembly registers, whose sinks spread from
   335.5 to 380.8 ps (trial t2); every other branch is padded up to it. With
   at most 64 registers for each clock gate copy (the flow's setting from
   this commit on), the tree stage on F12's placement read 310.1 ps of
   insertion and 39.0 ps of skew (trial t3). Run t3r routed that tree and
   ran the sign-off command (not a clean `make signoff`; section 21):
   `SIGNOFF FAIL`, 27 passed, on hold at FF, -2.5 ps at 2 input-port paths
   (`wr0_data` to write port 0's `word0`), and on the record (47,218 cells
   after synthesis against 44,865); setup +3.8 ps at SS, routing, DRC, LVS
   and the project's checks passed, 12 of 12 (clock tree 303.4 ps of
   insertion, 42.7 ps of skew, extracted), with 1,512 hold buffers (`runs/signoff_t3r.log`). Next: hold
   at the input ports, then one clean `make signoff` of main and the
   record.
2. The commit bound at depths 2 and 3 is checked only over bounded runs from
   the reset. `abc pdr` ran for over three hours at each of these depths for
   limits 0 to 7, and for 45 to 75 minutes for every limit, without a
   verdict.
3. Hold buffers: 3,032 in F10 and 1,512 in t3r, not a few hundred.
4. Mutants. Two mutants survive the bench, and neither can be told apart at
   the ports: the reset value of an entry's due flag written to another
   entry, and the reset value 0 of `entry_age` stuck at 0. Both touch entries
   that are invalid after reset and loaded before they are read.
5. Bench at other depths. The exact-edge checks of the runs `ordering`,
   `config` and `commit` assume depth 3 and fail at depths 1 and 2; at those
   depths only `workload` and `requeue` are run (`tests/run_depths.sh`).
6. Release 1.2's hand-off has two faults that release 1.3 mends: its SDC
   sources the sign-off command's helper, and its LEF closes the two outer
   tracks on each side of every M7 stripe.

`tests/formal/prove_write_ports.sh` proves the pair of write ports of commit
986dc6e equal to that of release 1.3; it runs at commits 986dc6e to 15768cf
and no longer at main, whose write port has the new head outputs.

Release 1.3's changes against release 1.2, each with its test:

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
  that moves between the stripe queues can miss the commit bound at depth 3
  (status section), mended on main and not yet in a signed-off release.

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

Each figure is from run F10 (one `make signoff` of commit 3cd213b, release
1.3) unless named otherwise; main's run F12 is not signed off, and its
figures are in section 19 of the run record. The sign-off figures come from the run's `report.json`
(kept as `build/handoff/signoff/report.json`; the run's output is
`runs/signoff_F10.log`), and the run is recorded in `runs/release_build.rst`,
section 17. The figures of releases 1.0 (F5), 1.1 (F6e) and 1.2 (F7) are in
sections 10, 12 and 14 there. Figures marked * are estimates, because they
rest on the kit's typical-only Liberty view of the SRAM.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Read words per cycle, both write ports streaming | at least 1.0 | 1.569 | sign-off bench `workload` |
| Write stall cycles while streaming | 0 | 0 | sign-off bench, `tests/run_depths.sh` at depths 1 to 3 |
| Read words per cycle, four banks | at least 4.0 | 4.000 | sign-off bench `peak` |
| Read words per cycle, one bank | at least 2.0 | 2.000 | sign-off bench `conflict` |
| Read latency, reads that did not wait | at most 7 cycles | 6 | sign-off bench `latency` |
| Cells | about 50,000 | 44,865 after synthesis (7,128 flops); 50,822 placed and routed without fill | sign-off, `scripts/check_vt_mix.py` |
| Setup, 1.176 ns, 35 ps uncertainty, 5% OCV | WNS at least 0 | +1.6 ps at SS, +206.2 at TT, +289.0 at FF (`func`); +5,251.7 ps at SS (`shift`) * | sign-off |
| Hold, 8 ps uncertainty | WNS at least 0 | +19.0 ps at SS, +19.0 at TT, +5.6 at FF, in `func` and in `shift` with the paths from `scan_en` * | sign-off |
| Clock insertion delay at SS | at most 350 ps | 331.0 ps | `scripts/clock_tree_report.tcl`, extracted |
| Clock skew at SS | at most 80 ps | 51.5 ps (sign-off's own: 51.1 ps) | `scripts/clock_tree_report.tcl`, extracted |
| Port register skew | at most 58.8 ps | 30.3 ps | sign-off |
| Clock slew at TT | at most 60 ps | 40.0 ps | sign-off |
| Data slew at SS | at most 0.32 ns | no pin over the limit | sign-off (electrical, 13 of 13) |
| SLVT share | at most 32% | 3.30% | `scripts/check_vt_mix.py` |
| Static IR drop per rail, 4 mW per SRAM | at most 2.5% (goal 1.0%) | 0.638% (4.47 mV) * | sign-off |
| Power of the workload | none | 56.0 mW, of it 38.9 mW in the SRAMs * | sign-off |
| Liberty views against the routed macro | within 5 ps | 0.3 ps at SS, TT and FF (1,430 arcs each) | `scripts/compare_liberty.sh` |
| Hand-off SDC against the flow's | equal slack | within 0.01 ps at SS and FF, worst and at every port, in `func` and `shift` | `scripts/check_handoff_sdc.py` |
| M7 tracks usable by the top level | at least a third | 1,118 of 3,341 (33.46%) from the hand-off LEF | `scripts/check_floorplan.py` |
| Outline | width 1.5 x height | 213.84 x 142.56 um (30,485 um2), 52.5% utilisation | sign-off, `scripts/check_floorplan.py` |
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
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (run F5: 3 h 59 min from a clean checkout, detailed routing 95 min at 14 threads and 24.6 GB; run F6: 2 h 53 min, detailed routing 77 min; run F7: 4 h 31 min beside other runs, detailed routing 105 min and 24.8 GB; run F10 on a newer machine: 2 h 05 min, detailed routing 51 min and 24.6 GB; run F12: 3 h 06 min, detailed routing 68 min and the repair's route 31 min) |

`make ci` passed in about 22 minutes at 7 threads on this machine, on the
commit that froze the RTL (5 passed, 0 failed). It passed again on commit
b5b64fb (5 passed, 0 failed) in 6 minutes, reusing the placed database that
the earlier run left in `build/`, so that run did not repeat the flow.
`.ci/run` passed in a clean clone of commit e29c789 with an empty `build/`
and an empty `HOME` (17:34 to 18:00 on 2026-12-23, 5 passed, 0 failed). It passed again in clean clones with an empty `HOME` of commit bada8d2 (17:01 to 17:16 on 2026-12-24) and of commit 986dc6e (21:10 to 21:25), and of commit 4fdc107 (04:38 to 04:54 on 2026-12-25), 5 passed, 0 failed each. From placement, run F1 took about 3 h 20 min:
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
