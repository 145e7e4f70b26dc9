# Lhotse-SBUF

Lhotse-SBUF is one slice of the shared cell buffer of a 12.8 Tb/s switch,
hardened as the ASAP7 macro `lhotse_sbuf` at 850 MHz. It stores 256 cells of
64 bytes in six single-port 256x128 SRAMs (four data banks, two parity banks)
under a systematic (6,4) Reed-Solomon code over GF(2^8), takes cells from two
write ports on its west edge, returns 128-bit words to four read ports on its
east edge, and passes a configuration chain from north to south. A read is
served from its own bank or rebuilt from any four others in the same six
cycles. The switch places 64 copies in two abutted columns.

![Placement after the clock tree, cells coloured by unit](runs/layout_cts.png)

The picture shows run C1 (placement after the clock tree, commit 8baca11):
write ports and encoder in blue and purple on the west, configuration in
brown, the rebuild array in green along the north band and in the channels,
bank registers in orange at the channels, the scheduler in red and the read
ports in pink, olive, cyan and grey on the east. The six SRAMs (hatched) stand
flush south as three facing pairs, P0 and P1 on the west. The reserved M7
stripes are hatched grey and the signal pins red. It is made by `make picture`.

## Status

The design is **not signed off**. The RTL, the specification, the
testbench, the protocol models and the flow through placement are complete at
full size (depth 3, 42,217 synthesized cells and six SRAMs). The first clock
tree and global route are done (runs C1 and G2). Detailed routing had not
finished when this was written, so no GDS, hand-off view or full sign-off run
exists yet. Every open item is listed in `signoff/pending` with its reason.
With one level, there is no flat timing across a hierarchy to run. The
fakeram_256x128 SRAMs have no layout in the kit, so the GDS will hold them as
empty references, and their typical-only Liberty makes every figure that
depends on them an estimate.

| Item | State |
| --- | --- |
| Specification, interface, floorplan, integration notes, review table | Written (`doc/`) |
| Protocol models (messages, scheduler pipeline) | Pass, `make model` |
| Testbench, nine runs on the RTL | Pass (`make bench`) |
| Mutants and coverage | 29 of 30 and 20 of 20 caught, 100% lines and branches |
| Placement at SS with scan, clock gates and OCV | WNS +4.0 ps (run P2) |
| Clock tree | Built (run C1): insertion 361.9 ps against 350 ps, skew 91.7 ps against 80 ps, hold at FF -53.1 ps |
| Global route | No overflow, setup repaired (run G2) |
| Detailed route, GDS | Open |
| Full sign-off run | Not run yet |
| Liberty views and LEF abstract | Not built yet |

## Targets and results

Each figure names the run that produced it. Runs P1 and P2 are recorded in
`runs/`, and the bench figures come from the sign-off bench check of commit
8baca11 and later (`make bench`; the last run was on the commit that adds this README).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Read words per cycle, both write ports streaming | at least 1.0 | 1.563 | bench `workload` |
| Write stall cycles while streaming | 0 | 0 | bench `workload`, `make depths` at depths 1 and 3 |
| Read words per cycle, four banks | at least 4.0 | 4.000 | bench `peak` |
| Read words per cycle, one bank | at least 2.0 | 2.000 | bench `conflict` |
| Read latency, reads that did not wait | at most 7 cycles | 6 | bench `latency` |
| Cells | about 50,000 | 42,217 after synthesis, 42,342 placed | runs S3, P2 |
| Setup at SS, 1.176 ns, 35 ps uncertainty, 5% OCV | WNS at least 0 | +4.0 ps placed, ideal clock | run P2 |
| Hold at SS and FF, 8 ps uncertainty | WNS at least 0 | -11.0 ps at SS, -53.1 ps at FF after the tree, estimated | run C1 |
| Clock insertion delay at SS | at most 350 ps | 361.9 ps (miss), estimated from placement | run C1, `scripts/clock_tree_report.tcl` |
| Clock skew at SS | at most 80 ps | 91.7 ps (miss), estimated from placement | run C1, `scripts/clock_tree_report.tcl` |
| Port budgets (470, 590, 530, 420 ps) | met | constraints written; judged only after routing | |
| SLVT share | at most 32% | 0.0% after synthesis | `scripts/check_vt_mix.py` on run S3 |
| Static IR drop per rail, 4 mW per SRAM | at most 2.5% | open | |
| Liberty views against the routed macro | within 5 ps | open | |
| Outline | width 1.5 x height, 46% start | 213.84 x 142.56 um, 46.09% | run S3 floorplan |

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
| `make views` | Hand-off views under `build/handoff` |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |

`make ci` passed in about 22 minutes at 7 threads on this machine, on the
commit that froze the RTL (5 passed, 0 failed). `build/` is a work folder. Every result in it is rebuilt by `make` from the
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
