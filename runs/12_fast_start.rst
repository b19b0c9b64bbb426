Run 12: ``dmu_fast`` at 833 ps, the base's flow and two threshold plans
=====================================================================

Run 12 takes the faster grade's RTL (the base RTL with the three
revisions' patches, ID 0x444D0210) through the base's stages at 833 ps
and 1666 ps, from commit 9cc93a5's rules (``make fast-place``,
``fast-cts``, ``fast-groute``), with scan, the RTL's clock gates, 5% OCV
and 28 ps of setup uncertainty in. It then tries two threshold plans on
the same netlist, side by side in scratch trees. Every figure is at SS.
``make fast-classes`` (``scripts/report_slack_classes.tcl``) times each
database with the functional constraints: at placement on estimated
wires with ideal clocks, after the tree on estimated wires with the
propagated tree. The flow's own reports (``worst slack``) use the flow
constraints, where ``scan_en`` is left free.

Runs, each on 4 or 5 threads:

* 12a: the base's flow at 833 ps. Synthesis with ``ABC_CLOCK_PERIOD_IN_PS
  = 833`` and the base's flavours (LVT, RVT, SLVT) gave 41,371 cells:
  28,066 RVT, 7,969 LVT (the flops among them), 5,336 SLVT.
* 12b: synthesis that may not map to RVT (``*_ASAP7_75t_R`` added to the
  cells it may not use; the RTL's RVT clock gates stay): 33,955 LVT and
  6,451 SLVT cells.
* 12c: 12a's netlist, with every RVT logic cell moved to the LVT cell of
  the same footprint and pins at the start of detailed placement (26,610
  cells); the clock gates and the spare cells keep their flavour. Repair
  then takes SLVT where a path needs it.

Worst slack by clock pair and port class
----------------------------------------

12a, the base's flow, at placement and after the tree (``classes_place``
and ``classes_cts``; ps, endpoints under 0 in brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Tree
   * - ``clk`` to ``clk``
     - +8.3
     - +5.2
   * - ``clk`` to ``aclk``
     - +206.4
     - +112.0
   * - ``aclk`` to ``clk``
     - +85.5
     - +67.3
   * - ``aclk`` to ``aclk``
     - +976.7
     - +919.9
   * - read input
     - +5.7
     - +13.8
   * - read output
     - +18.2
     - -6.1 (1)
   * - write input
     - +9.9
     - -2.2 (1)
   * - write output
     - +86.3
     - +63.7
   * - link input
     - +81.9
     - +54.0
   * - link output
     - +5.2
     - -11.3 (5)
   * - ``cycle_start``
     - -10.3 (24)
     - -50.0 (32)
   * - ``commit_done``
     - +19.4
     - -4.1 (1)
   * - AXI4-Lite input
     - +468.0
     - +420.7
   * - AXI4-Lite output
     - +368.6
     - +360.6
   * - apply loop
     - +43.0
     - +16.6
   * - endpoints under 0
     - 24
     - 40

.. image:: fast_place.png
   :width: 560
   :alt: dmu_fast placed at 833 ps: bank row along the north edge, receive buffers at the south-east, write log at the south-west

The placed layout (12a) has the base's floorplan: the bank row along the
north edge, the five two-port buffers at the south-east and south-west,
pins on the south and west edges.

What the tree takes
-------------------

The port budgets count from the tree's mean arrival. After the tree,
the worst ``cycle_start`` path launches against a reference register
clocked at 391 ps and is captured by a register clocked at 335 ps (late
and early derates), so the port path loses 56 ps to the tree: about
38 ps of it is the 5% OCV on each side of a 380 ps insertion delay,
which no common-path credit returns between a port's reference pin and
its capturing register, and the rest is that register's place in the
tree. The worst paths of the outputs start at the core reset
synchronizer (``u_core_reset.stages[1]``), whose buffer tree feeds the
ready, ``up`` and ``commit_done`` outputs.

``cycle_start`` enters on the west edge at y = 37.6 um, and the
sequencer's registers lie at x = 188 um beside the receive links. In
12a the path runs from the pin through a NAND2 and an AO32 placed at
x = 33 um, which also take ``commits_waiting`` from the sequencer, then
through a BUFx10 and a 137 um wire (56 ps on the estimate) to the
sequencer's opening logic and the 32 ``drained_q`` and ``upper_q``
registers. Every cell on it is SLVT already.

Threshold plans
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 12a base flavours
     - 12b no RVT in synthesis
     - 12c RVT moved to LVT
   * - Placement: worst slack (flow)
     - -10.3
     - -9.3
     - -4.1
   * - Placement: ``clk`` to ``clk``
     - +8.3
     - +10.6
     - +32.6
   * - Placement: read input
     - +5.7
     - +32.7
     - +48.9
   * - Placement: ``cycle_start``
     - -10.3 (24)
     - -9.3 (20)
     - -4.1 (10)
   * - Placement: apply loop
     - +43.0
     - +106.3
     - +117.1
   * - Placement: SLVT share
     - 7.8%
     - 7.7%
     - 7.7%
   * - Tree: worst slack (flow)
     - -60.8
     - -35.8
     - -47.7
   * - Tree: ``cycle_start``
     - -50.0 (32)
     - -52.3 (47)
     - -36.9 (32)
   * - Tree: read input
     - +13.8
     - -12.6 (56)
     - +13.3
   * - Tree: link output
     - -11.3 (5)
     - +15.3
     - -7.7 (5)
   * - Tree: apply loop
     - +16.6
     - +74.3
     - +62.8
   * - Tree: endpoints under 0
     - 40
     - 105
     - 38
   * - Tree: hold buffers
     - 5,533
     - 6,500
     - 5,730
   * - Global route: worst slack (flow)
     - -19.2 (``cycle_start``)
     - not run
     - -9.1 (``cycle_start``; ``wr_valid`` -7.5)
   * - Global route: TNS (flow)
     - -323.7
     - not run
     - -98.6

12b's synthesis maps for the LVT and SLVT delays and gives the faster
logic, but its read inputs lose 26 ps after the tree: hold repair puts
more buffers on the port input trunks (6,500 against 5,533). 12c keeps
12a's structure and gains on every class but the link outputs; at global
route it reaches -9.1 ps against 12a's -19.2 ps.

Decision
--------

The grade takes 12c's threshold plan: logic in LVT, SLVT where repair
needs it, the RTL's clock gates and the spares as synthesized. Its SLVT
share stays near 8%, far under the 35% limit. ``cycle_start`` stays the
worst class after the tree in all three, on a path that is SLVT already;
it needs placement and the tree, not flavours.

Placement with the tree's share (12d, failed)
---------------------------------------------

12d tried to give placement the share that the tree takes from the port
paths. On 12a's netlist it moved the RVT cells to LVT before global
placement, so that the placer timed the cells that stay, weighted the
critical nets up to five times (``-timing_driven_net_weight_max 5``,
the placer's default is 1.9), and added 40 ps to every ``clk`` port
budget in the flow constraints until the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12c
     - 12d
   * - Placement: ``cycle_start`` (functional budgets)
     - -4.1 (10)
     - -8.3 (12)
   * - Placement: ``clk`` to ``clk``
     - +32.6
     - +10.5
   * - Placement: link output, ``commit_done``
     - +6.5, +24.0
     - +25.4, +58.2
   * - Tree: worst slack (flow)
     - -47.7
     - -37.3
   * - Global route: worst slack (flow)
     - -9.1
     - -21.8 (``cycle_start``)
   * - Global route: TNS (flow)
     - -98.6
     - -340.8
   * - Global route: worst hold (flow, both corners)
     - -18.4 (``scan_in[6]``)
     - +7.6

Repair spent its effort on the ports that it could mend and left
``cycle_start``, whose path is SLVT from end to end, 12.7 ps worse at
global route, with internal paths tighter. The idea is not taken.

Detailed route
--------------

12a and 12c were routed with the base's route stage (12 threads, one
route at a time), 12a to judge how far global route's figures hold.
Classes on each route stage's extraction, propagated clocks:

.. list-table::
   :header-rows: 1

   * - Class
     - 12a routed
     - 12c routed
   * - ``clk`` to ``clk``
     - +0.9
     - +34.2
   * - ``clk`` to ``aclk``, ``aclk`` to ``clk``
     - +161.6, +55.6
     - +260.1, +136.4
   * - ``aclk`` to ``aclk``
     - +922.7
     - +1062.6
   * - read input, output
     - +27.8, +51.2
     - +27.7, +59.5
   * - write input, output
     - +6.0, +75.3
     - +9.9, +123.5
   * - link input, output
     - +73.7, +22.7
     - +50.4, +30.7
   * - ``cycle_start``
     - -20.6 (29)
     - -9.7 (20)
   * - ``commit_done``
     - +42.3
     - +49.1
   * - AXI4-Lite input, output
     - +420.8, +374.4
     - +435.3, +397.3
   * - apply loop
     - +22.2
     - +34.2
   * - endpoints under 0
     - 29
     - 20
   * - worst hold (flow, both corners)
     - -0.3
     - -2.4

Both routes ended with 0 violations. The routed figures stay within
1.4 ps of global route's on the worst path, so global route is a fair
judge here. After routing, 12c misses only ``cycle_start``, by 9.7 ps on
20 endpoints. 12c's database goes on to the ECO stage.
