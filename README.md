# Squilla-DMU

Squilla-DMU is the replicated design-memory unit of an emulator board's
interconnect chip. It keeps one replica of a 4096-word design memory in
16 SRAM banks and serves 16 read ports from it, one read a clock each on
distinct banks, in five clocks. Local writes go out on a credit-based
transmit link, and four receive links bring back every chip's writes,
which the unit applies in one global order during a commit, four records
a clock. The block is hardened flat as `dmu` in ASAP7 at 1.06 GHz
(943 ps, SS, 0.63 V, 100 C).

<img src="runs/routed.png" width="560" alt="Routed dmu: bank row along the north edge, receive buffers at the south-east corner, write log at the south-west, pins on the south and west edges">

The block is **not signed off**. It is routed, with GDS, and its
recorded whole sign-off run gives SIGNOFF OPEN: 27 checks pass, and hold
at the fast corner stays open in signoff/pending (9 endpoints, worst
-5.9 ps on a `clk` to `aclk` path). Every figure below comes from that
run (run 05 of the run records, third run), on the database that the
stages of commit db90c78 build from the RTL of commit 8717f47, which is
frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read throughput | 16 reads a clock on distinct banks | 16 | sign-off bench `test=workload` |
| Read latency, no conflict | at most 5 clocks | 5 | sign-off bench `test=workload` |
| Apply rate in a commit | 4 records a clock | 4.00 | sign-off bench `test=workload` |
| Commit of 256 random writes | within 110 clocks of the last arrival | 73 | sign-off bench `test=workload` |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack not negative | +3.2 ps (SS), +113.8 ps (TT), +165.2 ps (FF) | sign-off run |
| Hold at SS and FF, 8 ps uncertainty | slack not negative | +17.3 ps (SS); **-5.9 ps (FF)**, 9 of 13,676 endpoints | sign-off run |
| Port budgets, skew at port registers | 380, 470, 500 and 940 ps; 5% of the period | met; 29.5 ps of skew at `clk` port registers (limit 47.2) | sign-off run |
| Slew | 320 ps (Liberty) | worst 279 ps at SS; clock pins 38.2 ps (limit 60) | sign-off run |
| Apply loop slack | 150 ps | +181.9 ps at placement (estimated wires) | flow placement report |
| Outline | 2:1 at 46% starting utilization | 239.76 x 119.88 um die, 46.08% | floorplan check |
| SLVT share | at most 35% of cells | 6.8% of 48,720 cells | `scripts/check_vt_share.py` |
| Static IR drop | at most 3% per rail | 0.99% (VDD), 1.06% (VSS) | sign-off run |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M1 to M7, supplies up to M9 | sign-off run, floorplan check |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off run |
| Scan shift | every chain at the `scan_shift` clock | 8 chains, 6,257 flops pass | `make scan-shift` |
| Four-state | no control output unknown after reset | 58 outputs known | `make four-state` |
| Cells | about 48,000 planned | 41,052 synthesized; 48,720 placed and routed (fill and taps left out) | sign-off run |
| Power | none given | 161.7 mW at TT on the workload, 145.2 mW of it the SRAMs' | sign-off run |

The bench figures come from the bench runs of the whole sign-off run.
Paths through the SRAMs are timed with their typical-only views, and
their power is the specification's 3 and 4 mW, so those figures are
estimates.

## Status

Closed: the interface specification and the plan, the protocol models,
the full RTL, the reference model and the
self-checking bench (eleven runs, coverage 99.2% of lines and 97.6% of
branches, mutants 96.7% and 100%), constraints for both modes, and the
team's own stages from floorplan through routing, fill and GDS.

The RTL is frozen at commit 8717f47. The design RTL has not changed
since commit 31bfd8c, and 8717f47 changed only the bank SRAM's
simulation model. No report, review finding or failing test of the
first whole sign-off called for an RTL change, and any later one needs
such a reason. The outline is fixed in the plan (Floorplan).

The block is flat, so there is no hierarchy to time flat, and the
sign-off check of levels has nothing to judge.

Open, with its figure in signoff/pending: hold at the fast corner on
the `clk` to `aclk` answer paths. Three repairs with margins (at the
tree, and twice at global route) missed it, because the flow's
estimates read these paths met. A last repair on the routed database is
not yet possible, because the incremental detailed route of the finish
stage diverged (run 04 record, Finish stage). The antenna check
has nothing to judge, because the kit has no antenna rules, and the
LVS check traces metal to pins, because the kit has no LVS deck. The
SRAMs are timed with typical-only views. The hand-off views
(`make handoff`) have not yet been written from this database.

## Building and testing

You need the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU
Make. The protocol models need rumur (Debian package `rumur`), outside
CI.

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, mutant and coverage checks, the flow
through global placement with its own checks, the floorplan and scan
check, and `signoff run --early` on the placed database. From a clean
clone it took 18 minutes on 8 threads. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design, bench, mutants and coverage on the RTL |
| `make coverage` | coverage and mutants |
| `make model` | the Murphi protocol models (about 11 minutes) |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | one flow stage each, saving a database in build/flow |
| `make cts`, `groute`, `route`, `finish`, `gds` | clock tree, routing, fill and GDS, rerun only when their inputs' content changes |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (floorplan and scan, SLVT share, scan shift and four-state simulations); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `four-state` | the netlist simulations alone (Icarus) |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF and an SDC for each mode, in build/handoff |
| `make check-faults` | feeds each own check a faulty input, which it must reject |

On this machine (15 cores) the flow from synthesis to the routed
database took 43 minutes from an empty build folder, 28 of them in
detailed routing on 12 threads, and a whole sign-off run took 10
minutes on 8 jobs with nothing else running.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the SRAM simulation models |
| tb/, tests/cases/ | the testbenches and the case files that they read |
| model/ | the Python reference model, the case generator and the Murphi models |
| constraints/ | SDC by mode, and the views' SDC for hand-off |
| flow/, scripts/ | synthesis settings, the Tcl stages and the own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, protocol models and design review |
| runs/ | run records, the sign-off record and the layout pictures |
