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

The picture shows the routed macro of run F4 (commit 1072864): write ports
and encoder on the west, configuration in brown, the rebuild array along the
north band and in the channels, bank registers at the channels, the scheduler
and the read ports on the east. The six SRAMs (hatched) stand flush south as
three facing pairs. The reserved M7 stripes are hatched grey and the signal
pins red. It is made by `make picture PICTURE_STAGE=6_final`. The static IR
drop maps of the same run, made by `make ir-picture`, are
`runs/ir_VDD.png` and `runs/ir_VSS.png`.

## Status

**The design is not signed off, and release 1.0 has not been made.**

Run F4 is one `make signoff` in a clean clone of commit 1072864 with an
empty `build/` (stages at 8 threads, detailed routing and the routed-database
repair at 14, `signoff run` at 8 jobs), from 21:20 to 01:16 (3 h 58 min) on
this machine. It reached GDS; its verdict is `SIGNOFF FAIL`: 25 checks passed;
failed: slack, clocks; open: electrical, record. Two of the four are rows of
`signoff/pending` that no longer had anything to cover:

1. Slack: hold passes at every corner and mode (+9.1 ps at FF, +21.9 ps at
   SS, +19.7 ps at TT) and setup too (+4.3 ps at SS in `func`); the check
   failed only because the pending row for F3's two scan-input hold misses
   had nothing left under it. The scan inputs now get a hold margin of their
   own (40 ps) in the flow. The row has been removed.
2. Clocks: clock slew 37.0 ps at TT (limit 60 ps; F3: 83.65 ps), clock skew
   72.3 ps and port skew 46.1 ps in sign-off; the check failed only on the
   pending row for F3's clock slew, now removed. The fix was at the tree:
   leaf buffers moved to their registers (commit 7e25089), and registers far
   from the rest of their leaf moved to a nearer leaf of the same clock or to
   a copy of their leaf buffer (commit 1072864; runs G8 to G10 in
   `runs/release_build.rst`).
3. Data slew (open): 1 pin, `g_bank[3].u_bank/place5050/A` at 0.4395 ns at SS
   against 0.32 ns (F3: 6 pins). The routed-database repair (`make eco`)
   first swaps cells between threshold flavours, which changes no wire: on
   F4 that took setup from -12.7 ps to +4.3 ps at SS, but did not clear this
   pin. The buffer repair that followed added 12 cells and rerouted 24 nets,
   and its detailed route stopped in the third pass with DRT-1231 on an
   untouched register (`u_rebuild/sum_e4[173]` SI), as in runs E4 and E6,
   so the stage kept the database with its threshold swaps. Run E9, the same
   stage with the global-route guides kept, stopped the same way.
4. Record (open on F4): `runs/signoff.csv` held run F2's figures, and F4's
   wire length (475,367 um) is 2.07% under them, just over the 2% that the
   check allows. After F4, `signoff run signoff/lhotse_sbuf.toml --record`
   ran on F4's build (its checkout at commit 1072864 with the pending list
   of the next commit) and wrote F4's figures to `runs/signoff.csv`, which is
   committed as written. That run's verdict: 27 passed; failed: record,
   only on the pending row for the record, which has since been removed;
   open: electrical. With the present pending list, F4's build therefore
   has one open item, the data-slew pin; this was not run again as a whole.

Passing on F4: lock, design, size, structure, equiv, placement, bench, lvs,
grid, crossings, macros, parasitics, corners, power, routing (0
violations), coverage, rtl, gatesim, exceptions, constrained, sdc, ir,
mutants, drc (0 judged markers) and goals. Project checks on F4
(`scripts/project_checks.sh`): scan shift 16 of 16 chains through 7,127
flops, scan timing, four-state simulation, SLVT share 3.53%, floorplan,
clock tree (348.4 ps insertion and 76.8 ps skew at SS on extracted
parasitics, targets 350 and 80), column DRC (no new marker at the joint;
the copy moved 20 nm is caught), and the Liberty views at SS, TT and FF
(worst difference 0.5 ps on 1,430 arcs, limit 5 ps).

Open, in order: the DRT-1231 of the routed-database repair's incremental
detailed route, which keeps the last slew pin open. Keeping the global-route
guides of the nets that keep their wires (run E9, on F4's routed database)
did not change it: the same register (`u_rebuild/sum_e4[173]` SI) failed in
the same pass, so the stage is back to F4's version. The next thing to check
is whether the repair's new or legalized cells block that register's pin
access. Then one more `make signoff` from a clean checkout and, on a pass,
`signoff run signoff/lhotse_sbuf.toml --release`.

## Release 1.0

Not made. The release run is F4 (commit 1072864, one `make signoff` from a
clean checkout); its verdict is `SIGNOFF FAIL` with the items above, so the
`--release` run was not started. What F4 delivers under `build/handoff/`
(GDS with the SRAMs as empty references, LEF abstract, Liberty at SS, TT
and FF, Verilog netlist, SPEF at SS and FF, SDC of `func` and `shift`, pin
order, scan chain description, sign-off reports and `MANIFEST.txt`) is
rebuilt by `make signoff`; it is a pre-release hand-off, not signed off.

## Targets and results

Each figure is from run F4 (commit 1072864) unless named otherwise; the
sign-off figures come from `build/signoff/lhotse_sbuf/report.json` of that
run, and the run is recorded in `runs/release_build.rst`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Read words per cycle, both write ports streaming | at least 1.0 | 1.562 | sign-off bench `workload` |
| Write stall cycles while streaming | 0 | 0 | sign-off bench, `make depths` at depths 1 and 3 |
| Read words per cycle, four banks | at least 4.0 | 4.000 | sign-off bench `peak` |
| Read words per cycle, one bank | at least 2.0 | 2.000 | sign-off bench `conflict` |
| Read latency, reads that did not wait | at most 7 cycles | 6 | sign-off bench `latency` |
| Cells | about 50,000 | 42,366 after synthesis (7,127 flops); 49,474 placed and routed without fill | sign-off, `scripts/check_vt_mix.py` |
| Setup, 1.176 ns, 35 ps uncertainty, 5% OCV | WNS at least 0 | +4.3 ps at SS, +254.0 at TT, +330.7 at FF (`func`); +5,277 ps at SS (`shift`) | sign-off |
| Hold, 8 ps uncertainty | WNS at least 0 | +21.9 ps at SS, +19.7 at TT, +9.1 at FF | sign-off |
| Clock insertion delay at SS | at most 350 ps | 348.4 ps | `scripts/clock_tree_report.tcl`, extracted |
| Clock skew at SS | at most 80 ps | 76.8 ps (sign-off's own: 72.3 ps) | `scripts/clock_tree_report.tcl`, extracted |
| Port register skew | at most 58.8 ps | 46.1 ps | sign-off |
| Clock slew at TT | at most 60 ps | 37.0 ps | sign-off |
| Data slew at SS | at most 0.32 ns | 0.4395 ns on 1 pin (miss) | sign-off |
| SLVT share | at most 32% | 3.53% | `scripts/check_vt_mix.py` |
| Static IR drop per rail, 4 mW per SRAM | at most 2.5% (goal 1.0%) | 0.64% (4.48 mV) | sign-off |
| Power of the workload | none | 56.2 mW, of it 38.8 mW in the SRAMs | sign-off |
| Liberty views against the routed macro | within 5 ps | 0.5 ps at SS, 0.3 at TT and FF | `scripts/compare_liberty.sh` |
| Outline | width 1.5 x height | 213.84 x 142.56 um (30,485 um2), 51.8% utilisation | sign-off, `scripts/check_floorplan.py` |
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
| `make eco-from-route` | Repair on the routed database: threshold swaps first (no new wires), then buffers with an incremental route (that route stopped with DRT-1231 in runs F3 and F4) |
| `make views` | Hand-off views under `build/handoff` |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (run F4: about 4 h from a clean checkout, detailed routing 92 min at 14 threads and 25.2 GB) |

`make ci` passed in about 22 minutes at 7 threads on this machine, on the
commit that froze the RTL (5 passed, 0 failed). It passed again on commit
b5b64fb (5 passed, 0 failed) in 6 minutes, reusing the placed database that
the earlier run left in `build/`, so that run did not repeat the flow. From placement, run F1 took about 3 h 20 min:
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
