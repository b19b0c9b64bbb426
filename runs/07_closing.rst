Run 07: trimmed clock gates, repair by ECO, the closing sign-off
==================================================================

Run 07 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d15f4ff, with ``build/`` linked to an empty folder. It rebuilt the
block from synthesis to GDS in about 69 minutes (detailed route 36 of them, on
12 threads) and ran the whole sign-off and the project's own checks. The
sign-off command gave SIGNOFF PASS for ``dmu``. The own skew check failed,
and every other own check passed.

Clock gates
-----------

Run 05 left the 65 clock gates of ``clk`` where the tree builder put them,
on a macro tree of their own balanced against the register tree by its
mean only. The earliest gated registers, behind ``u_answer_gate``, launched
the FF hold misses into the ``aclk`` register block. ``flow/cts.tcl`` now
trims every gate to the free registers' mean at SS after the tree is built:
a late gate moves up one level of its tree, an early one gets BUFx4 cells
ahead of its clock pin, in two passes (36 buffers added, 7 unloaded tree
buffers removed in this run). The SRAM clock buffers may no longer hang on
a trim net: in a trial they did, loaded the trim chain with 56 ps of slew
and left an SRAM input 6.4 ps short of hold.

.. code-block:: text

   pass 1 u_counters.u_answer_gate.u_icg            -33.3 ps slow, 2 buffers
   pass 1 u_apply.u_window_gate.u_icg               -34.3 ps slow, 2 buffers
   pass 2 u_counters.u_answer_gate.u_icg             19.0 ps slow, moved up 26.5 ps
   pass 2 u_apply.u_window_gate.u_icg                -8.0 ps slow, kept

Repair on the routed wires
--------------------------

The new ECO stage (run 06) read the route stage's extraction, found 20 FF
hold endpoints (worst -8.3 ps in the flow) and added 9 hold buffers, then
routed the 38 nets that changed. The route ended with no violation.

.. code-block:: text

   routed, before repair
   worst slack max 13.4
   worst slack min -8.3
   after repair, on the routed wires of unchanged nets
   worst slack min 4.1
   ECO instances: 19 added, 0 resized, 0 moved, 0 removed

Before and after
----------------

Run 05 is the third sign-off run of commit db90c78's stages. The skew
figures come from ``make skew`` on each final database with its own
extraction (``final.spef``), hold buffers from the instances named by the
hold repair, and the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Sign-off verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - Setup slack at SS, TT, FF (ps)
     - +3.2, +113.8, +165.2
     - +13.4, +134.7, +181.5
   * - Hold slack at SS, FF (ps)
     - +17.3, -5.9 (9 endpoints)
     - +16.9, +0.9
   * - Port skew at ``clk`` port registers (ps, limit 47.2)
     - 29.5
     - 17.0
   * - ``clk`` arrival spread over every sink, SS and FF (ps)
     - 89.5, 52.9
     - 66.4, 42.8
   * - Gated branch offset from the free registers' mean, SS (ps)
     - -59.3 to +28.6
     - -15.9 to +19.1
   * - Gated branch offset, FF (ps)
     - -38.3 to +13.1
     - -12.3 to +10.7
   * - Mean offset from ``clk`` to ``aclk``, SS and FF (ps)
     - +8.1, +6.6
     - +24.9, +16.5
   * - Hold buffers (count, area)
     - 5,846, 426.2 um2
     - 5,188, 378.2 um2
   * - Hold buffers on unbranched read and write port trunks
     - 506 on 221 ports
     - 235 on 168 ports
   * - Cells without fill and taps (database count)
     - 48,741
     - 48,105
   * - Apply loop setup slack at SS (ps)
     - +92.3
     - +111.0
   * - Clock slew at register pins (ps, limit 60)
     - 38.2
     - 37.4
   * - Static IR drop (VSS)
     - 1.06%
     - 1.06%
   * - Power at TT on the workload (mW)
     - 161.7
     - 161.6

Port groups at SS
-----------------

The worst setup slack of each port group in functional mode at SS, from
sign-off's timing of run 07, is what is left of each budget:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Inputs (ps)
     - Outputs (ps)
   * - ``wr_*``
     - 380
     - +44.7
     - +128.5
   * - ``rd*``
     - 380
     - +38.4
     - +69.7
   * - ``tx_*``
     - 470
     - +206.9
     - +77.4
   * - ``rx*``
     - 470
     - +179.9
     - +61.3
   * - ``cycle_start``, ``commit_done``
     - 500
     - +35.8
     - +87.9
   * - ``s_axi_*``, ``err_irq``
     - 940
     - +665.9
     - +623.7 (``err_irq`` +632.1)

The worst read port input path, ``rd13_req_addr[6]`` to
``g_port[13].u_port.bank_req[5]``, has 38.4 ps left, against 3.2 ps in
run 05. Hold buffers still sit on the unbranched input trunks of 168 read
and write ports (235 cells), where the long path shares them. Hold repair
places them there because every load of such a port needs the delay. They
were not moved to the short branches.

What failed
-----------

``make skew`` failed at both corners. After routing, 17 gated branches lie
more than 13 ps from the free registers' mean at SS (worst -15.9 ps at
``u_tx_framer.u_data_gate`` and +19.1 ps at ``g_bank[4].u_bank.u_word_gate``)
and 13 more than 8 ps at FF, and ``aclk`` ends 24.9 ps (SS) and 16.5 ps
(FF) after ``clk`` against a budget of 15 ps. The trims and the ``aclk``
balance are set on estimated wires at the tree stage, and the routed tree
lands up to 20 ps away from them. The miss stays in signoff/pending.

A second attempt trimmed the tree again on the routed wires in the ECO
stage, with one BUFx4 or a move up one level for each gate over budget
and one buffer taken out of the ``aclk`` chain. On the routed wires a
BUFx4 ahead of a gate adds 29.7 ps at SS and 17.2 ps at FF, so only 2 of
the 18 gates over budget were brought closer by a whole step, and the
attempt was stopped before its route. It did not land. A finer delay step
(a smaller buffer or a pair of inverters) is the next attempt.

The layout picture ``runs/routed.png`` is run 07's final database, drawn
by the finish stage.

Not run: the ECO revisions on this base (they follow in their own run
records), and ``make check-faults`` as a whole.
