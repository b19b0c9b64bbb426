Run 06: the ECO stage on the routed database
=============================================

Run 06 makes an ECO stage (``flow/eco.tcl``) that changes the routed
database and routes only the nets that the change touches. The earlier
repair in the finish stage, which ran the same steps with timing repair,
diverged twice, with 1,853,195 and then 774,610 violations in the first
pass of the incremental detailed route. Every trial below started from the
routed database of run 05 (``route.odb``, before fill) and ran on 12
threads.

Null ECO
--------

The stage was first run with no change: fill removed,
``global_route -start_incremental``, no edit, detailed placement with
every cell locked, ``global_route -end_incremental`` and
``detailed_route``. Nothing moved and no net was marked for rerouting, yet
the router ended its first pass with 409 faults and kept them through two
more passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 409.
   Viol/Layer          M1     M2
   Metal Spacing      158    251

Every fault lay between a clock net and a supply rail or its neighbour,
for example ``net:VDD net:clknet_0_aclk_regs`` and
``net:clknet_0_g_bank\[5\].u_bank.output_clk net:VDD``. The tree's nets
carry the tree builder's non-default rule (double spacing). The router
takes wires that it did not route as they stand and checks them against
that rule, which they were never routed to meet near the pins, so it
reports faults that it cannot repair. The earlier divergence started the
same way, with many more nets touched by timing repair.

The stage now takes the non-default rule off every net before the
incremental route. The tree is frozen, its wires stay as routed, and they
meet the default rule, which sign-off's DRC checks. The same null ECO then
ended its first pass with no fault (5 min 39 s, 24.2 GB peak). A DEF of the
result against one of the start differs in no net's wiring, only in the
dropped rule and its taper marks on 154 clock nets.

One buffer, then repair
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Cells added
     - Nets rerouted
     - Faults after pass 0
     - Final faults
     - Route time
   * - null ECO, with the rule
     - none
     - 0
     - 0
     - 409
     - 409 (stopped)
     - 7 min a pass
   * - null ECO
     - none
     - 0
     - 0
     - 0
     - 0
     - 5 min 39 s
   * - one buffer (``tests/cases/eco_one_buffer.tcl``)
     - BUFx2 ahead of one register's D pin
     - 1
     - 2
     - 0
     - 0
     - 5 min 38 s
   * - repair (``flow/eco_repair.tcl``)
     - setup sizing, hold with 4 ps margin
     - 25
     - 50
     - 7
     - 0 after four passes
     - about 9 min

The repair trial read the route stage's extraction and found the 33 FF
hold endpoints that run 05 left (worst -5.9 ps in the flow, as in
sign-off). After repair the flow read +4.2 ps of hold with setup unchanged
at +22.7 ps. Antenna checks found nothing in any trial.

The stage keeps every unchanged cell LOCKED through detailed placement and
sets it PLACED again afterwards, counts added, resized, moved and removed
cells, and destroys the wires of every net whose pins changed or that
reaches a new or changed cell. It is now a make stage between detailed
route and fill (``make eco``), saved as ``eco.odb``, and the ECO revisions
run it with their own edits.

Not checked here: timing after the repair trial's route (the trial's
database was not extracted), and whether a route of the whole design from
its guides gives the same wires as the route stage. The detailed router
still works through the whole die in its first pass, though it changes no
untouched wire, so each ECO round costs about 6 minutes and 25 GB at 12
threads.
