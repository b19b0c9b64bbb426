Run 15: the ECO stage timed against sign-off's reference register (failed)
=========================================================================

Run 13's ECO stage read ``cycle_start`` at -3.1 ps after its repair,
and sign-off read -19.1 ps. The port budgets count from the register
nearest the tree's mean arrival (``at_mean_arrival``). Sign-off times
one corner at a time and takes the register nearest that corner's mean;
the flow's sessions load the slow and the fast corner together and take
the register nearest the mean at both. On run 13's final database the
two picks differ by enough that the functional constraints at SS alone
(``make fast-classes``) give -21.4 ps where the flow's own report gives
less than 10 ps of miss, so repair stopped early on a path that it saw as
nearly met.

Run 15 reran the grade's ECO stage on run 12c's routed database with one
addition to the repair script (kept in a scratch copy, not in
``fast/tree``): after the clock trim, every functional port budget got a
second maximum delay (``-add_delay``) against the register nearest the
slow corner's mean, so that repair saw the worse of the two references.

.. code-block:: text

   port budgets of clk also against u_apply.entry_q[430]$_DFF_P_/CLK
   port budgets of aclk also against u_regs.s_axi_rdata[1]$_SDFFE_PN0P_/CLK
   worst slack max -18.3
   tns max -288.4
   after repair, on the routed wires of unchanged nets
   worst slack max -10.9
   ECO instances: 95 added, 0 resized, 169 swapped in place, 0 moved, 0 removed
   ECO nets to reroute: 209

With the second reference the flow read -18.3 ps before repair, within
0.8 ps of sign-off's -19.1 ps, so the cause of the gap is confirmed. But
the gain that repair saw (to -10.9 ps) was on new nets that had no
parasitics yet. On the final database's extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 13 final
     - Run 15 final
   * - ``cycle_start``
     - -21.4 (32)
     - -21.4 (32)
   * - read input
     - +16.9
     - -0.3 (1)
   * - write input
     - -0.8 (1)
     - -2.0 (1)
   * - ``clk`` to ``clk``
     - +34.1
     - +34.1
   * - endpoints under 0
     - 33
     - 34

Nothing was gained on ``cycle_start`` and the read inputs lost 17 ps,
so the change is not kept: ``fast/tree`` keeps run 13's repair, and its
ECO stage was run again to give run 13's database back. The finding
stands for the flow: a repair of port paths after the tree should see
sign-off's reference, and the grade's flow constraints do not yet give
it before the ECO stage.

The same reference from the tree on (15b)
-----------------------------------------

A scratch tree then gave the second reference to every stage after the
tree, in the grade's flow constraints, on run 12's netlist, flavours and
thread counts. The tree stage's classes came out equal to run 12c's
(``cycle_start`` -36.9 ps, 32 endpoints), and at global route the flow,
now reading the worse of the two references, gave -9.0 ps (TNS -89.5 ps)
against 12c's -9.1 ps. Before the ECO stage the two references agree to
within a picosecond; the 11 ps that the clock trim moves the mean, and
the ECO stage's own extraction, make the gap that run 13 showed. Not
taken, and not routed.
