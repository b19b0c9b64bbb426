Run 09: clock trim on the routed wires, the closing sign-off of all three levels
================================================================================

Run 09 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit cb140a3, with ``build/`` linked to an empty folder. It rebuilt the
base from synthesis to GDS, ran the whole sign-off and the project's own
checks, and then built, signed off and checked both revisions on that
base. The sign-off command gave SIGNOFF PASS for ``dmu``, ``dmu_overrun``
and ``dmu_coalesce``, and every own check passed at each level.

A first closing run of commit 2705186 (the same flow) gave the same
SIGNOFF PASS and passing skew check for ``dmu``, but its scan-shift and
four-state simulations stopped at the compile: the netlist had clock
gates in the L and SL flavours, which the simulations' clock gate model
did not name. Commit cb140a3 adds those models, and run 09 was started
again from an empty folder. That first run was stopped after the
``dmu_overrun`` revision, and nothing of it is recorded. A first start
of run 09 was stopped by mistake after global routing and started again
from an empty folder.

Clock trim on the routed wires
------------------------------

Run 07 missed the plan's skew budget because the tree stage sets its
trims on estimated wires. The two attempts before this one were the
tree stage's trims themselves (run 07) and a second trim with BUFx4
cells on the routed wires, whose 29.7 ps step at SS was too coarse (run
07, not landed).

This third attempt changes delays without moving a wire. A cell's L, R
and SL flavours share the footprint and the pin shapes (their LEF macros
differ only on the threshold-voltage layers), so ``flow/clock_trim.tcl``,
which the ECO stage runs before its repairs, swaps flavours on the routed
database with the route stage's extraction loaded at both corners. Each
gated branch outside 60% of its budget has three knobs: its clock gate
(R as synthesized; L is about 10 ps faster at SS and 3 ps at FF, SL about
15 and 5), the buffers of its own tree, and the trim buffers that feed it
alone. ``aclk`` has its balance chain (the first N of its 10 buffers) and
its own tree. Each setting is timed alone, every combination is predicted
from the sum, and the three best predictions are timed again. The ECO
stage keeps the wires of a cell whose new master has the same footprint
and pins.

The stages through routing equal run 07's, so the trim starts from run
07's routed tree. It changed 40 gated branches and the ``aclk`` chain
with 161 swaps (clock gates now 36 R, 14 L and 16 SL; the 10 ``aclk``
balance buffers SL). Excerpt of ``build/flow/reports/clock_trim.txt``
(offsets in ps from the free registers' mean, SS then FF, before and
after):

.. code-block:: text

   g_bank[4].u_bank.u_word_gate.u_icg  +19.5  +6.8 ->  +0.4  +0.6 (predicted  +0.2  +0.5) 6 swaps: gate=L tree=SL
   g_bank[15].u_bank.u_output_gate.u_icg +19.4 +10.2 -> -3.5 +2.8 (predicted  -3.9  +2.7) 6 swaps: gate=SL tree=SL
   u_tx_framer.u_data_gate.u_icg       -15.6 -12.1 ->  +2.3  -6.2 (predicted  +2.3  -6.2) 9 swaps: tree=R
   u_counters.u_answer_gate.u_icg      -14.7  -5.9 ->  +1.0  -0.9 (predicted  +1.0  -0.9) 5 swaps: tree=R
   g_port[2].u_port.u_rsp_gate.u_icg    -2.8  -7.9 ->  +3.5  -6.2 (predicted  +3.8  -6.1) 6 swaps: gate=L tree=R
   trimmed 41 gated branches; worst share of the branch budgets 0.78
   aclk  +25.0 +16.5 ->  -5.8  +9.9 (predicted  -5.8  +9.9) 10 swaps: chain=10xSL

The ECO stage then repaired hold on the routed wires (11 hold buffers,
flow hold +4.1 ps) and routed 22 nets again. The router's first pass
found 1,408 faults, against 14 in run 07's ECO, and the route ended clean
after three more passes (11 minutes on 12 threads, 25 GB at its peak).
The cause of the larger first pass was not traced. ``make skew`` on the
final database and its own extraction agrees with the trim's prediction
within 0.5 ps, so no clock wire of consequence moved.

Before and after
----------------

The skew figures come from ``make skew`` on each final database with
its own extraction, the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Sign-off verdict, ``dmu``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS, TT, FF (ps)
     - +13.4, +134.7, +181.5
     - +13.4, +133.8, +181.7
   * - Hold slack at SS, TT, FF (ps)
     - +16.9, not recorded, +0.9
     - +8.1, +6.9, +2.4
   * - Gated branch offset from the free registers' mean, SS (ps, budget 13)
     - -15.9 to +19.1
     - -7.8 to +8.7
   * - Gated branch offset, FF (ps, budget 8)
     - -12.3 to +10.7
     - -6.5 to +6.1
   * - Mean offset from ``clk`` to ``aclk``, SS and FF (ps, budget 15)
     - +24.9, +16.5
     - -6.0, +9.8
   * - ``clk`` arrival spread over every sink, SS and FF (ps)
     - 66.4, 42.8
     - 66.3, 42.7
   * - Port skew at ``clk`` port registers, SS (ps, limit 47.2)
     - 17.0
     - 16.2
   * - Clock slew at register pins (ps, limit 60)
     - 37.4
     - 37.3
   * - Worst slew (ps, limit 320)
     - 310.4
     - 310.5
   * - Apply loop setup slack at SS (ps)
     - +111.0
     - +121.2
   * - SLVT share of cells
     - 6.9%
     - 7.1%
   * - Static IR drop, VDD and VSS
     - 0.98%, 1.06%
     - 0.98%, 1.06%
   * - Power at TT on the workload (mW)
     - 161.6
     - 161.7

Port groups at SS
-----------------

The worst setup slack of each port group in functional mode at SS, read
from sign-off's SS timing table of run 09 (``timing/func/SS/sta.tsv``),
is what is left of each budget:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Inputs (ps)
     - Outputs (ps)
   * - ``wr_*``
     - 380
     - +44.1
     - +128.8
   * - ``rd*``
     - 380
     - +37.8
     - +70.8
   * - ``tx_*``
     - 470
     - +206.3
     - +77.6
   * - ``rx*``
     - 470
     - +179.3
     - +61.6
   * - ``cycle_start``, ``commit_done``
     - 500
     - +35.4
     - +88.8
   * - ``s_axi_*``, ``err_irq``
     - 940
     - +669.6
     - +623.5 (``err_irq`` +632.5)

The stages through routing are run 07's, so the hold buffers on the
unbranched read and write port trunks are run 07's 235 on 168 ports; the
ECO stage's 11 hold buffers were not sorted by place. They were not moved
to the short branches.

Revisions
---------

The same ``make signoff`` then built both revisions on this base with
the rules of run 08 (``make eco-signoff-REV``). A flavour swap that the
repair makes no longer reroutes the cell's nets, as in the base's ECO
stage.

``dmu_overrun``: the patch script changed the same 5 points as in run 08
(11 cells added, 5 spares reused, 8 removed, 2 new flops). The repair on
the parent's extraction read -24.5 ps of hold at FF and ended at +4.1 ps;
80 nets were routed again, and the route ended clean after four passes
(222 faults after the first). Sign-off: SIGNOFF PASS (28 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmu``
     - ``dmu_overrun``
     - ``dmu_coalesce``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS (ps)
     - +13.4
     - +2.4 (output ``rx3_up``)
     - +0.8 (``g_port[4].u_port.held`` to ``u_apply.entry_q[13]``)
   * - Hold slack at FF (ps)
     - +2.4
     - +4.1
     - +4.1
   * - Cells added, removed, moved against the base
     -
     - 21, 9, 0
     - 176, 107, 2 (60 resized)
   * - Share of the base's instances added or moved (limit 1%)
     -
     - 0.04%
     - 0.37%
   * - Apply loop at SS (ps)
     - +121.2
     - +121.2
     - +13.5
   * - Skew check (branches SS, FF; ``aclk`` SS, FF)
     - -7.8..+8.7, -6.5..+6.1; -6.0, +9.8
     - pass; aclk -6.6, +9.4
     - pass; aclk -8.9, +8.1
   * - Scan shift
     - 6,257 flops
     - 6,259 flops
     - 6,259 flops

The overrun flag's setup on ``rx3_up`` fell from +13.4 to +2.4 ps, as
in run 08 (+3.3 ps), because the patch's event term takes the core
reset, whose synchronizer output also gates the ready outputs. Its
``cycle_start`` input keeps +4.5 ps.

``dmu_coalesce``: the patch script changed the same 64 points as in run
08 (16 nets replaced in two rectification rounds, 146 cells added, 27
spares reused, 98 removed). The first ECO round repairs on estimated
wires: -264.5 ps before, +20.2 ps after, with 153 cells added, 6 resized
and 53 swapped in place; its route ended clean after four passes (1,525
faults after the first). On its own extraction the first round read
-33.9 ps (run 08: -28.0 ps at sign-off). The second round repaired on
that extraction by sizing, to +2.4 ps, with 2 cells added, 1 resized and
2 swapped, routed 8 nets again, and ended clean after four passes (193
faults after the first). Both rounds ran from the make rules, end to end.
Sign-off: SIGNOFF PASS (28 checks), setup +0.8 ps at SS.

Coalescing took the apply loop from +121.2 to +13.5 ps at SS, so it used
107.7 ps of the 150 ps that the plan reserves (run 08: 73.6 ps on run
07's base). The loop keeps a positive slack, but the margin left for
later changes is 13.5 ps.

``signoff run --release`` passed for each level, each in its own folder
(the revisions inside their copies, ``-D flow=flow``). The lock check
has nothing to compare inside the revision copies, which are not beside
the project's locked files, and reads not applicable there; the base's
run compared them. ``make check-faults`` ran as a whole on run 09's
databases and every fault case was caught. ``make handoff`` wrote and
read back the views of the three levels, and their LEF pins and pin order
compare equal.

The layout picture ``runs/routed.png`` is run 09's final database of the
base, drawn by the finish stage.
