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

The picture shows the routed macro of run F3 (commit 0b4e943): write ports
and encoder on the west, configuration in brown, the rebuild array along the
north band and in the channels, bank registers at the channels, the scheduler
and the read ports on the east. The six SRAMs (hatched) stand flush south as
three facing pairs. The reserved M7 stripes are hatched grey and the signal
pins red. It is made by `make picture PICTURE_STAGE=6_final`. The static IR
drop maps of the same run, made by `make ir-picture`, are
`runs/ir_VDD.png` and `runs/ir_VSS.png`.

## Status

**The design is not signed off, and release 1.0 has not been made.**

Run F3 is one `make signoff` in a clean clone of commit 0b4e943 with an
empty `build/` (stages at 8 threads, detailed routing and the routed-database
repair at 14, `signoff run` at 8 jobs), from 11:50 to 15:39 on this machine.
It reached GDS; its verdict is `SIGNOFF FAIL`: 25 checks passed; failed:
slack, clocks, record; open: electrical. The misses, each with its cause:

1. Hold: 2 of 15,169 endpoints, both from scan input ports into a chain's
   first flop (`scan_in[15]` to `u_read_port_2/direct_e4[3]` SI, -9.9 ps at
   FF; `scan_in[11]` to `g_bank[1].u_bank/read_data[18]` SI, -6.7 ps at SS).
   The repair on the routed database (`make eco`) put 158 hold buffers in, but
   its detailed route stopped with DRT-1231 (a pin without an access point,
   `u_read_port_0/rsp_data[26]` D) in its third pass, so the stage kept the
   routed database unchanged, as it is written to.
2. Clock slew: 83.65 ps at TT against 60 ps on 20 of 7,127 clock pins, all
   on leaves of bank 4's read-data clock gate. The cause: the tree builder
   left those leaf buffers at their H-tree points, up to 82 um from the 6 to
   9 registers that each drives (`clkbuf_4_2__f_g_bank[4].u_bank/_143_` at
   109.3, 87.5 um for registers at 56, 56 um). A smaller sink cluster
   diameter (run G6) did not change them and was not kept. Commit 7e25089
   moves every leaf buffer more than 10 um from its registers' centre there
   before the branches are balanced (57 buffers on F3's placement). Judged at
   the clock tree on F3's placement (run C5, placement estimates): worst clock
   slew at TT 72.4 to 40.5 ps, pins over 60 ps 14 to 0; skew 60.4 to 75.3 ps
   and insertion 358.1 to 352.7 ps. Routed globally (run G7), 4 pins still
   read over 60 ps at TT (worst 71.7 ps, a leaf of write port 0's `word1`
   gate), against 18 pins and 103.6 ps on F3's tree at the same stage. It has
   not been routed in detail or signed off.
3. Data slew (open): 6 pins at SS, worst `g_bank[0].u_bank/addr[4]` D at
   0.3397 ns against 0.32 ns (F2: 115 pins, F1: 233); the 20% repair margin
   of commit 0b4e943 took most of them. The routed-database repair, which
   targets these, did not complete (item 1).
4. Record: `runs/signoff.csv` holds run F2's figures; F3's cell area and wire
   length differ. It is written again by `signoff run --record` on the next
   full run. The clocks check also failed on a pending row for port skew
   that F3 no longer needs; that row has been removed.

Passing on F3: lock, design, size, structure, placement, equiv, bench,
parasitics, corners, grid, routing (0 violations), macros, ir, exceptions,
constrained, sdc, gatesim, rtl, mutants, drc, goals and the rest of the
25. Project checks on F3 (`scripts/project_checks.sh`): scan shift 16 of 16
chains through 7,127 flops, scan timing, four-state simulation, SLVT share
3.42%, floorplan, clock tree (349.5 ps insertion and 61.7 ps skew at SS on
extracted parasitics, targets 350 and 80), and the Liberty views at SS, TT
and FF (worst difference 0.3 ps on 1,430 arcs, limit 5 ps) pass. The column
DRC failed on F3: the 17 M9 straps of two abutted copies join across the
joint, and the deck's M9.S.8 reports each joined strap as one marker that
matched no single copy's marker by its box. The check now counts a joint
marker as new only where the single copies' markers of its rule do not cover
it (commit d40b17c). Run in full on F3's GDS after the change
(`scripts/column_drc.py`, outside `make signoff`), it finds 0 new markers at
the pitch, and 197 new markers (112 M5.S.2, 68 M9.S.1, 17 M9.S.8) with the
second copy moved 20 nm up, so it still fails on a copy off its pitch.

The remaining items, in order: find why the routed-database repair's
incremental detailed route loses pin access on untouched cells in its third
pass (run E6: rerouting the named register's nets only moved the DRT-1231 to
another register), or close the two scan-input hold endpoints before
detailed routing; route and sign off the moved leaf buffers of commit
7e25089; then one more `make signoff` from a clean checkout and, on a pass,
`signoff run signoff/lhotse_sbuf.toml --release`.

## Release 1.0

Not made. The release run is F3 (commit 0b4e943, one `make signoff` from a
clean checkout); its verdict is `SIGNOFF FAIL` with the misses above, so the
`--release` run was not started. What F3 delivers under `build/handoff/`
(GDS with the SRAMs as empty references, LEF abstract, Liberty at SS, TT
and FF, Verilog netlist, SPEF at SS and FF, SDC of `func` and `shift`, pin
order, scan chain description, sign-off reports and `MANIFEST.txt`) is
rebuilt by `make signoff`; it is a pre-release hand-off, not signed off.

## Targets and results

Each figure is from run F3 (commit 0b4e943) unless named otherwise; the
sign-off figures come from `build/signoff/lhotse_sbuf/report.json` of that
run, and the run is recorded in `runs/release_build.rst`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Read words per cycle, both write ports streaming | at least 1.0 | 1.562 | sign-off bench `workload` |
| Write stall cycles while streaming | 0 | 0 | sign-off bench, `make depths` at depths 1 and 3 |
| Read words per cycle, four banks | at least 4.0 | 4.000 | sign-off bench `peak` |
| Read words per cycle, one bank | at least 2.0 | 2.000 | sign-off bench `conflict` |
| Read latency, reads that did not wait | at most 7 cycles | 6 | sign-off bench `latency` |
| Cells | about 50,000 | 42,366 after synthesis (7,127 flops); 48,764 placed and routed without fill | sign-off, `scripts/check_vt_mix.py` |
| Setup, 1.176 ns, 35 ps uncertainty, 5% OCV | WNS at least 0 | +7.3 ps at SS, +231.3 at TT, +310.8 at FF (`func`); +5,250 ps at SS (`shift`) | sign-off |
| Hold, 8 ps uncertainty | WNS at least 0 | -6.7 ps at SS, -6.2 at TT, -9.9 at FF (miss, 2 scan-input endpoints) | sign-off |
| Clock insertion delay at SS | at most 350 ps | 349.5 ps | `scripts/clock_tree_report.tcl`, extracted |
| Clock skew at SS | at most 80 ps | 61.7 ps | `scripts/clock_tree_report.tcl`, extracted |
| Port register skew | at most 58.8 ps | 29.7 ps | sign-off |
| Clock slew at TT | at most 60 ps | 83.65 ps on 20 pins (miss) | sign-off |
| Data slew at SS | at most 0.32 ns | 0.3397 ns on 6 pins (miss) | sign-off |
| SLVT share | at most 32% | 3.42% | `scripts/check_vt_mix.py` |
| Static IR drop per rail, 4 mW per SRAM | at most 2.5% (goal 1.0%) | 0.64% (4.46 mV) | sign-off |
| Power of the workload | none | 55.9 mW, of it 38.8 mW in the SRAMs | sign-off |
| Liberty views against the routed macro | within 5 ps | 0.3 ps at SS, TT and FF | `scripts/compare_liberty.sh` |
| Outline | width 1.5 x height | 213.84 x 142.56 um (30,485 um2), 51.5% utilisation | sign-off, `scripts/check_floorplan.py` |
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
| `make eco-from-route` | Slew, setup and hold repair on the routed database (stopped with DRT-1231 in run F3) |
| `make views` | Hand-off views under `build/handoff` |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off command and the project's own checks (run F3: 3 h 50 min from a clean checkout) |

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
