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

**Release 1.2** is commit 9b270e2. One `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of commit dafbdf0, with `build/` linked to an empty folder, rebuilt
all five levels to GDS (run 16, runs/16_release.rst). It gave SIGNOFF
PASS for the base `dmu` and the revisions `dmu_overrun`, `dmu_coalesce`
and `dmu_mask_guard`, every own check passed at each of them, and
`signoff run --release` then passed for each. Every figure that
runs/signoff.csv records for the four equals release 1.1's (run 11), so
their layouts repeat it. `make handoff` wrote the views of all five
levels from run 16's databases (commit 70a401d, the same scripts as the
release). Each mode's SDC now
comes for each corner and names the same reference registers as the
sign-off run of that mode and corner, which the read-back compares.

After release 1.2 the main bench's core_reset run gained core resets in
the clocks after each counted event, and sign-off gained a planted fault
that loses the reset of the sequencer's commit completion (commit
c0958a6). The layouts did not change. Run 17 ran sign-off's bench,
gatesim, coverage, mutant and fault checks of all five levels on that
bench and passed every one of them at every level
(runs/17_counted_resets.rst). The whole sign-off was not run again.

The faster grade `dmu_fast` implements the function of `dmu_mask_guard`
again for 1.2 GHz (833 ps on `clk`, 1666 ps on `aclk`) in the same
outline, pin sides, pin layers and pin order, from synthesis to GDS in a
tree of its own (fast/). It is **not signed off**, and the release goes
on without it. Its sign-off run passes every check but slack, with setup
at SS 19.1 ps short on `cycle_start` and hold at FF 0.4 ps short on one
SRAM pin, and the own skew check finds two gated branches about 1 ps
over the FF budget (run 13, repeated figure for figure by run 16). Three
attempts at 833 ps (runs 12 to 14) and an ECO timed against sign-off's
reference register (run 15) did not close it, so those items stand in
signoff/pending, and `make signoff` fails on the grade after every level
has run. By the flow's own timing at SS on its final database, the grade
meets 855 ps on `clk` and 1710 ps on `aclk` (1.17 GHz); sign-off was not
run at that period, and the hold miss does not depend on the period.

`dmu_mask_guard` is a metal-only revision of `dmu_coalesce` that refuses
a `SOURCE_MASK` write while a commit is open or waiting (interface
specification, section for the revision): 12 spare cells are rewired,
and no cell is added, removed, moved, resized or swapped. The table below
is the base's, from run 09 on the RTL of commit 8717f47 (frozen), which
runs 11 and 16 repeated; the revisions follow under Status. Release 1.1
is commit b9ecccb (run 11) and release 1.0 is commit d91deb3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read throughput | 16 reads a clock on distinct banks | 16 | sign-off bench `test=workload` |
| Read latency, no conflict | at most 5 clocks | 5 | sign-off bench `test=workload` |
| Apply rate in a commit | 4 records a clock, when consecutive records of the global order come from the four links, as in the workload where every source takes part | 4.00 | sign-off bench `test=workload` |
| Commit of 256 random writes | within 110 clocks of the last arrival | 73 | sign-off bench `test=workload` |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack not negative | +13.4 ps (SS), +133.8 ps (TT), +181.7 ps (FF) | sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +8.1 ps (SS), +6.9 ps (TT), +2.4 ps (FF) | sign-off |
| Port budgets, skew at port registers | 380, 470, 500 and 940 ps; 5% of the period | met, worst read port input +37.8 ps; 16.2 ps of skew at `clk` port registers (limit 47.2) | sign-off |
| Clock skew budget (plan, Clocks) | gated branches within 13 ps (SS) and 8 ps (FF) of the free registers, `aclk` within 15 ps of `clk` | branches -7.8 to +8.7 ps (SS) and -6.5 to +6.1 ps (FF); `aclk` -6.0 ps (SS), +9.8 ps (FF) | `make skew` |
| Slew | 320 ps (Liberty) | worst 310.5 ps at SS; clock pins 37.3 ps (limit 60) | sign-off |
| Apply loop slack | not negative; 150 ps kept for coalescing | +121.2 ps at SS on the routed wires, so 29 ps of the reserve is missing | `make apply-loop` |
| Outline | 239.76 x 119.88 um, fixed at RTL freeze | 239.76 x 119.88 um, 28,742 um2 | sign-off goals, floorplan check |
| SLVT share | at most 35% of cells | 7.1% | `scripts/check_vt_share.py` |
| Static IR drop | at most 3% per rail | 0.98% (VDD), 1.06% (VSS) | sign-off |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M1 to M7, supplies up to M9 | sign-off, floorplan check |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off |
| Scan shift | every chain at the `scan_shift` clock | 8 chains, 6,257 flops pass | `make scan-shift` |
| Four-state | no control output unknown after reset | 58 outputs known | `make four-state` |
| Cells | about 48,000 planned | 41,052 synthesized; 48,076 placed and routed (fill and taps left out) | sign-off |
| Power | none given | 161.7 mW at TT on the workload, 145.2 mW of it the SRAMs' | sign-off |

Targets of the faster grade `dmu_fast` against its measured figures,
beside the base's (run 13 for `dmu_fast`, on the stages of commit
7c1d515, which run 16 repeated on commit dafbdf0; run 09 for `dmu`,
which runs 11 and 16 repeated):

| Target | Specification | `dmu_fast` (runs 13, 16) | `dmu` (runs 09, 11, 16) |
|---|---|---|---|
| Clocks | `clk` 833 ps and `aclk` 1666 ps (grade); 943 and 1886 ps (base) | 833 and 1666 ps | 943 and 1886 ps |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack not negative | **-19.1 ps** (`cycle_start`, 30 endpoints); +53.9 ps (TT), +91.7 ps (FF) | +13.4 ps |
| Hold at SS, TT and FF | slack not negative | +9.3 ps (SS), +6.6 ps (TT), **-0.4 ps** (FF, one SRAM pin) | +2.4 ps (FF) |
| Port budgets | 380, 470, 500 and 940 ps at both grades | as specified; port skew 12.9 ps | as specified; 16.2 ps |
| Worst class at SS after ECO | | `cycle_start` -21.4 ps; every other class +16.9 ps or more (flow's timing) | |
| Clock skew budget (plan, Clocks) | 13 ps (SS), 8 ps (FF), 15 ps between clocks | **two branches +9.0 and +9.2 ps at FF**; `aclk` -3.5 (SS), +3.2 ps (FF) | met |
| Apply loop | not negative on routed wires at SS | +34.1 ps | +121.2 ps |
| SLVT share | at most 35% | 8.2% | 7.1% |
| Static IR drop | at most 3% per rail | 1.12% | 1.06% |
| Outline, pins | 239.76 x 119.88 um, the base's pins and pin order | 28,742 um2; LEF pins and pin order equal the base's (`make handoff`) | 28,742 um2 |
| Bench goals | 16 reads, 5 clocks, 4.00 records, 110 clocks | 16, 5, 4.00, 73 | 16, 5, 4.00, 73 |
| Scan shift, four-state | every chain; no control output unknown | 8 chains, 6,259 flops; 58 outputs | same |
| Power | none given | 183.4 mW at TT, 164.0 mW of it the SRAMs' | 161.7 mW |

The bench figures come from run 17's bench runs, which gave the same
figures at every level.
Paths through the SRAMs are timed with their typical-only views, and
their power is the specification's 3 and 4 mW, so those figures are
estimates.

## Status

Closed: the interface specification and the plan, the protocol models,
the full RTL, the reference model and the self-checking bench (eleven
runs, coverage 99.2% of lines and 97.6% of branches, mutants 96.7% and
100% in run 17), constraints for both modes, and the team's own stages
from floorplan through routing, the ECO stage, fill and GDS. The
core_reset run pulses `rst_n` in the clocks after a commit completes,
while records are applied, after a local write and after a parity
error, and every counter and ERROR must then read 0, so a lost reset of
any register between a counted event and its counter fails it. The
sign-off's fault check plants one such fault
(tests/cases/commit_completed_reset.diff) at every level. Each stage reruns
when the content of its own inputs changes. signoff/pending holds only the rows of `dmu_fast`; the released levels have none.

The RTL is frozen at commit 8717f47, and the outline is fixed in the plan
(Floorplan). The block is flat, so there is no hierarchy to time flat,
and the sign-off check of levels has nothing to judge.

The clock gates and the `aclk` balance are set on estimated wires when
the tree is built, and the ECO stage finishes them on the routed wires by
swapping cells between their L, R and SL flavours, which share footprint
and pins, so no wire moves (plan, Clocks). That brought the skew check
from a miss in run 07 (gated branches up to 19.1 ps from the free
registers at SS, `aclk` 24.9 ps after `clk`) to a pass (runs/09_closing.rst).

Still open, with their figures:

* `dmu_fast` is not signed off at 833 ps (signoff/pending). `cycle_start`
  enters on the west edge and must reach the sequencer's commit state,
  190 um away beside the receive links, in 305 ps less the tree's share
  (about 38 ps of on-chip variation on a 380 ps insertion delay, which no
  common path returns between a port's reference register and its
  capturing register). The path is SLVT from end to end. Runs 12 to 15
  record what was tried: logic in LVT (taken), placement with the
  tree's share, the capturing registers placed nearer the pin, synthesis
  with ABC's area script, and an ECO stage timed against sign-off's
  reference register. The flow's sessions load both corners and so pick
  a different reference register than sign-off, which times one corner
  at a time; after the ECO stage's clock trim the flow read
  `cycle_start` at -3.1 ps where sign-off read -19.1 ps (runs 13 and 15).

* Hold buffers sit on the unbranched input trunks of 168 read and write
  ports (235 cells, run 07's stages, which run 09 repeats up to the ECO
  stage), where the long paths share them. Every load of such a port needs
  the delay. The read ports keep +37.8 ps of setup at SS.
* The base's apply loop has 121.2 ps of slack, under the 150 ps that the
  plan reserves for coalescing. Coalescing used 107.7 ps of it, and the
  loop keeps +13.5 ps at SS in `dmu_coalesce`.
* The revisions' setup margins are thin: +2.4 ps (`dmu_overrun`, the
  `rx3_up` output, which the overrun flag's reset term loads) and +0.8 ps
  (`dmu_coalesce`, an apply window path) at SS.
* In `dmu_mask_guard`, the guard's path from `cycle_start` to the mask
  bits keeps +8.7 ps of setup at SS on the flow's extraction, because one
  spare OR2x2 drives the 32 pins of the mask's hold select (run 10).
* The antenna check has nothing to judge, because the kit has no antenna
  rules, and the LVS check traces metal to pins, because the kit has no
  LVS deck. The SRAMs are timed with typical-only views, and their power
  is the specification's figure.
* A lost reset of a register between a link error and ERROR
  (`err_foreign_q`, `err_overflow_q`, `err_sequence_q`, `err_credit_q`,
  `err_commit_overflow_q` in the counters) still passes the main bench,
  because no core reset falls in the clock after a link error (run 17).
  Sign-off's mutant check keeps one survivor at every level, the read
  enable of a receive buffer stuck at 1 (`dmu_sequencer.sv`, line 157),
  which by the RTL's comment only refreshes a buffer output that no lane
  selects; the sign-off neither proved nor set it aside, and no test
  catches it.

The late changes are built as two revisions, `dmu_overrun` (an overrun
flag ORed into `err_irq`) and `dmu_coalesce` (`dmu_overrun` plus
coalescing), each as patches in eco/ applied to a copy and as a scripted
ECO on the routed base of run 09, with the base's outline, pins and clock
tree. Coalescing takes two ECO rounds: a repair on estimated wires, then
one on the first round's own extraction.

The revision after release, `dmu_mask_guard`, is made in metal alone on
`dmu_coalesce`'s final database: hand-written edits
(eco/dmu_mask_guard/metal_edits.tcl) rewire 11 spare gates and one spare
buffer of the register block's cluster, a proof against the resynthesized
netlist must find no functional point unmet before the layout stage runs,
and the stage stops on any changed cell and reroutes only the changed
nets (plan, Late changes). The hand-off views of all four levels are
written by `make handoff`, and their LEF pins and pin order compare
equal.

| Level | Sign-off, release | Setup SS / hold FF (ps) | Added, moved (share) | Own checks |
|---|---|---|---|---|
| `dmu` | SIGNOFF PASS, release PASS | +13.4 / +2.4 | | all pass |
| `dmu_overrun` | SIGNOFF PASS, release PASS | +2.4 / +4.1 | 21, 0 (0.04%) | all pass |
| `dmu_coalesce` | SIGNOFF PASS, release PASS | +0.8 / +4.1 | 176, 2 (0.37%) | all pass; apply loop +13.5 ps |
| `dmu_mask_guard` | SIGNOFF PASS, release PASS | +0.8 / +4.1 | 0, 0 against `dmu_coalesce` (0.37% with it, against the base) | all pass; apply loop +13.5 ps |
| `dmu_fast` | SIGNOFF OPEN (slack), release not run | **-19.1** / **-0.4** | | skew fails (+9.0 and +9.2 ps at FF, budget 8); the rest pass; apply loop +34.1 ps |

Run 16 gave these verdicts for all five levels; its figures equal run
11's for the first four rows (run 09's for the first three, run 10's for
the fourth) and run 13's for `dmu_fast`.

## Building and testing

You need the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU
Make. The protocol models need rumur (Debian package `rumur`), outside
CI.

The test command, which CI runs, is:

    make ci

It runs, side by side, the lock, design, bench, mutant and coverage
checks, the design and bench checks of the three revisions on their
patched copies, each revision's synthesis with `signoff run --early` and
its own configuration on that netlist, and the flows of `dmu` and of
`dmu_fast` through global placement, each with its own checks, the
floorplan and scan check and `signoff run --early` on the placed
database. From a fresh clone of commit c0958a6 with an empty HOME it
passed in 961 s (`.ci/run`, niced while the revisions' ECO stages and
the layout of `dmu_fast` used the cores). Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design, bench, mutants and coverage on the RTL |
| `make coverage` | coverage and mutants |
| `make model` | the Murphi protocol models (about 11 minutes) |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | one flow stage each, saving a database in build/flow |
| `make cts`, `groute`, `route`, `eco`, `finish`, `gds` | clock tree, routing, repair by ECO on the routed database, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (floorplan and scan, SLVT share, clock skew, apply loop, scan shift and four-state) for the base, each revision and `dmu_fast`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv (the grade's row is written in its tree's copy and taken into runs/signoff.csv). While `dmu_fast` is open, the target fails on its skew check |
| `make skew`, `apply-loop` | clock insertion delay and skew at SS and FF, and the apply loop's slack at SS, on the routed database |
| `make scan-shift`, `four-state` | the netlist simulations alone (Icarus) |
| `make eco-tree-REV`, `eco-bench-REV`, `eco-synth-REV`, `eco-early-REV` | the patched copy of revision REV (`dmu_overrun`, `dmu_coalesce`, `dmu_mask_guard`), its bench, its synthesis, and its early sign-off on that netlist |
| `make eco-patch-REV`, `eco-layout-REV`, `eco-signoff-REV` | the revision's netlist patch, its ECO on the parent's routed database through fill and GDS, and its sign-off and own checks |
| `make eco-proof-dmu_mask_guard`, `eco-picture-dmu_mask_guard` | the proof of the metal-only edits against the revision's synthesis, and the picture of its spares and rerouted wires |
| `make handoff` | for each level: routed database, GDS, LEF, Liberty at both corners, netlist, SPEF, an SDC for each mode and corner and the pin order, in build/handoff/LEVEL, read back and compared with the level's sign-off run (after `make signoff`) |
| `make check-faults` | feeds each own check a faulty input, which it must reject |
| `make fast-tree`, `fast-STAGE` | the faster grade's tree in build/fast (the `dmu_mask_guard` copy with the base's flow scripts and fast/tree laid over them), and one of its stages by the base's rules (`synth` to `gds`), in build/fast/build/flow |
| `make fast-classes`, `fast-ci`, `fast-early`, `fast-signoff` | worst slack by clock pair and port class on one stage (`FAST_CLASSES_STAGE`), the grade's CI part, its early sign-off, and its whole sign-off with its own checks |
| `make handoff-dmu_fast` | the grade's views, written inside its tree |

Every stage reruns only when the content of its own inputs changes, so
a new checkout over a kept build folder rebuilds nothing. On this machine
(15 cores, 47 GB), with `make fast-gds` started beside it in the same
checkout, `make signoff` took 4 hours 45 minutes from an empty build
folder for all five levels (run 16): the base reached GDS in 111
minutes, its sign-off took 12 more, the three revisions 2 hours 25
minutes with their sign-off runs, and `dmu_fast`'s sign-off and own
checks 17 minutes. One detailed route takes up to 25 GB, so every stage
that routes takes a lock file (build/route.lock) first, and builds of
several levels started side by side in one checkout take turns there.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the SRAM simulation models |
| tb/, tests/cases/ | the testbenches and the case files that they read |
| model/ | the Python reference model, the case generator and the Murphi models |
| constraints/ | SDC by mode, and the views' SDC for hand-off |
| flow/, scripts/ | synthesis settings, the Tcl stages and the own checks |
| signoff/ | sign-off configurations of the base, the three revisions and the faster grade, locked limits and the pending list |
| doc/ | specification, plan, chip integration guide, protocol models and design review |
| eco/ | the revisions' patches, their make rules, repair scripts and the metal-only stage |
| fast/ | the faster grade's make rules and its own files (fast/tree: design JSON, constraints, synthesis settings, placement and ECO repair stages) |
| runs/ | run records, the sign-off record and the layout pictures |
