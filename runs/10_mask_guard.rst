Run 10: metal-only revision ``dmu_mask_guard`` on ``dmu_coalesce``
==================================================================

Run 10 builds the revision ``dmu_mask_guard`` on run 09's final
``dmu_coalesce`` database, in the main build folder, from commit
b9ecccb's rules (``make eco-signoff-dmu_mask_guard``). The parent
database is the one that run 09 made from a clean clone, and make found
its inputs unchanged, so nothing of the three released levels was built
again. The sign-off command passed every check of the revision but
``record``, which needs a run with ``--record`` (the closing run gives
it). Every own check passed.

The change
----------

The revision refuses a ``SOURCE_MASK`` write whose serving edge sees an
open commit or samples ``cycle_start`` (interface specification, section
for the revision). The resynthesized netlist differs from
``dmu_coalesce``'s in 20 functional points: the 16 mask bits, bit 0 of
the core's answer word, bit 1 of the AXI response, and read data bits 8
and 9 (the ID's version field). ``scripts/eco_patch.py`` in its usual
mode would rebuild those cones with 49 new cells and take 62 out, which a
metal-only change cannot do. The edits in
``eco/dmu_mask_guard/metal_edits.tcl`` therefore change the logic where
it is smallest:

* The 16 mask bits share one hold select (net ``_31859_``), and bit 0,
  which resets to 1, ORs its two halves into its data term. A NOR2 makes
  the busy term (``commit_open`` or the sampled ``cycle_start``), a NOR2
  the refusal, and an OR2 the new hold select, which takes the 31 pins
  of the old one and one input of bit 0's OR3.
* An OR2 puts the refusal into bit 0 of the answer word, whose next
  value is 0 for every write.
* Two NOR2 gates, a NAND2 and an AND2 give SLVERR in the core state when
  a write's answer has bit 0 set, ahead of the response register's reset
  gate.
* An OR2 takes the ID term off read data bit 8, and an OR2 and an AND2
  put it on bit 9. The bit 8 gate that held it (``_61449_``) now drives
  nothing and keeps its place with its output open.

The proof (``make eco-proof-dmu_mask_guard``) applies the edits to a
scratch copy of the parent database and compares its netlist with the
revision's synthesis:

::

    8505 functional points, 3165 differ in structure, 0 new registers, 0 registers gone
    0 points differ from the database in function, 0 registers change clock

The first version of the edits left bit 0 of the mask unmet (the proof
listed ``register u_counters.source_mask[0] D``), because synthesis
builds that bit's data term from the two halves of the hold select. The
edit of ``_65652_`` followed. The proof fails as it must on edits whose
guard takes ``commit_open`` alone (17 points differ, the mask bits and
the answer bit), and the metal-only stage stops on a spare moved by one
site (``make eco-metal-faults``).

Spares used
-----------

Every cell is a spare of the register block's cluster, taken as the
nearest free spare of its function to the centre of the pins already on
its input nets. For the busy term that centre lies far off, because
``commit_open`` also reaches the read ports across the die.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - New net
     - Place (um)
     - Distance (um)
   * - ``spare_regs_31``
     - NOR2x1
     - ``mask_guard_busy_n``
     - 10.69, 58.86
     - 53.03
   * - ``spare_regs_11``
     - NOR2x1
     - ``mask_guard_refused``
     - 9.07, 57.51
     - 28.59
   * - ``spare_regs_4``
     - OR2x2
     - ``mask_guard_hold``
     - 9.07, 56.97
     - 27.20
   * - ``spare_regs_24``
     - OR2x2
     - ``mask_guard_answer0``
     - 10.69, 58.59
     - 4.10
   * - ``spare_regs_41``
     - NOR2x1
     - ``mask_guard_core_ack``
     - 5.94, 59.94
     - 4.84
   * - ``spare_regs_29``
     - BUFx2
     - ``mask_guard_answer0_delay``
     - 7.51, 59.13
     - 4.68
   * - ``spare_regs_1``
     - NOR2x1
     - ``mask_guard_write_refused``
     - 2.70, 56.43
     - 3.11
   * - ``spare_regs_40``
     - NAND2x1
     - ``mask_guard_slverr_n``
     - 4.27, 60.21
     - 2.11
   * - ``spare_regs_23``
     - AND2x2
     - ``mask_guard_response1``
     - 7.40, 58.32
     - 1.86
   * - ``spare_regs_44``
     - OR2x2
     - ``mask_guard_data8``
     - 3.46, 60.48
     - 7.51
   * - ``spare_regs_34``
     - OR2x2
     - ``mask_guard_bank1_n``
     - 4.48, 59.40
     - 15.11
   * - ``spare_regs_43``
     - AND2x2
     - ``mask_guard_data9``
     - 9.07, 59.40
     - 9.36

33 of the cluster's 45 free spares and all 8 of its spare flops stay
free.

Timing repair
-------------

On the parent's wires, with the new nets estimated, the ECO stage read
hold at FF of -5.0 ps from ``u_counters.ack_rdata[0]`` (``clk``) to the
AXI response register (``aclk``), a path of three gates that carries the
28 ps of hold uncertainty between the clocks. The spare buffer
``spare_regs_29`` was written into the edits ahead of the refusal's NOR2,
which gave +6.1 ps on those wires and +22.2 ps on the routed ones. No
other repair was needed.

Route
-----

The ECO stage rerouted 39 nets (sign-off counts 42, the spare tie nets
whose pins left them among them). Detailed routing took 10 minutes 48
seconds on 12 threads, peaked at 26.5 GB, and ended with no violation.
The finish stage placed 0 filler cells, because the fill was kept.

::

    ECO instances: 0 added, 0 resized, 0 swapped, 0 moved, 0 removed
    ECO nets to reroute: 39
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 0 filler instances.

Timing before and after
-----------------------

Whole-design figures are the sign-off's; the guard's paths were timed
with the flow's extraction of the final database, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmu_coalesce`` (run 09)
     - ``dmu_mask_guard`` (run 10)
   * - Setup at SS, worst path
     - +0.8 ps
     - +0.8 ps (the same apply window path)
   * - Setup at TT and FF
     - +121.9, +169.9 ps
     - +116.6, +164.4 ps (``cycle_start`` to the sequencer, whose
       input net now also drives the busy term)
   * - Hold at SS, TT and FF
     - +12.7, +8.6, +4.1 ps
     - +12.7, +8.6, +4.1 ps
   * - Guard, ``cycle_start`` to the mask bits, setup at SS
     -
     - +8.7 ps
   * - Guard, answer bit 0 to the AXI response, hold at FF
     -
     - +22.2 ps
   * - Guard, ``cycle_start`` to answer bit 0, hold at FF
     -
     - +18.5 ps
   * - Apply loop at SS
     - +13.5 ps
     - +13.5 ps
   * - Port skew, IR drop
     - 16.4 ps, 1.06%
     - 16.4 ps, 1.06%
   * - Wire length
     - 454,176 um
     - 454,363 um

The new setup path from ``cycle_start`` leaves +8.7 ps at SS on the flow's
extraction: the spare OR2x2 drives the 32 pins of the mask's hold select
over about 25 um. The sign-off's worst setup stays on the parent's path.

Sign-off
--------

``signoff run signoff/dmu_mask_guard.toml -D flow=flow`` inside the
revision's copy: 28 checks pass, ``record`` fails for want of a recorded
row, and lock, antenna, rebuilt, levels and faults read not applicable.
The frozen check compares with ``dmu_coalesce``'s final database:

::

    PASS  frozen       5 of 5 items passed
        base_layers 0 changes, pins 0 changes, pin_order 0 changes,
        outline 0 changes, clock_tree 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42
    eco_share_pct=0.3700854523151132

The share goal adds ``dmu_coalesce``'s 178 added and moved cells to this
revision's 0, over the base's 48,097, which the own share check confirms
against the base's layout. Equivalence with the resynthesized netlist is
a full proof; the RTL match passed 7 of 7 items. The bench passed 16 of
16 items, coverage 99.4% of lines and 98.1% of branches, and mutants 29
of 30 (all 20 of control logic; the survivor is the base's
``dmu_sequencer.sv:157``).

Own checks, all passing: floorplan and scan (8 chains, 6,259 scan flops),
SLVT share 7.2%, share of added and moved cells within 1%, skew (mean
offset -8.4 ps at SS and +8.4 ps at FF, every branch within budget),
apply loop +13.5 ps, scan shift through 6,259 flops and four-state.

Picture
-------

``runs/mask_guard.png`` (``make eco-picture-dmu_mask_guard``) shows the
register block's corner, 24 by 14 um: used spares in red, free spares in
olive, and the rerouted wires coloured by layer.

.. image:: mask_guard.png

Not checked
-----------

The closing run from a clean checkout, with ``--record`` and the release
bars, is a separate run. The proof compares the points that the two
syntheses differ in, and the sign-off's equivalence check compares every
register; no gate-level simulation of the mask guard cases beyond the
sign-off's netlist benches was run.
