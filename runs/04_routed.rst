Run 04: SRAM clock buffers, routing and finish
==============================================

Run 04 repeats the clock tree of run 03 with a new way of clocking the
SRAMs and takes the result through global and detailed routing and the
finish stage. It starts from the placed database of run 02.

SRAM clock pins
---------------

In run 03 each SRAM clock pin (25 fF) was hung on the nearest register
leaf, 25 to 71 um from its driver. The bank SRAMs were clocked up to 155 ps
after the registers that feed them, and hold repair ran out of buffers on
their inputs. ``flow/cts.tcl`` now puts a BUFx12 of its own just outside
each macro, at the pin's side, and feeds it from the tree net whose
estimated arrival comes closest to 50 ps before the mean arrival of the
registers that drive the SRAM's inputs, nearer nets preferred.

The estimate leaves out about 30 ps of the buffer's own delay, so the pins
came out 15 to 40 ps before their registers rather than 50. The table
gives a sample at the slow corner:

.. code-block:: text

   g_bank[0].u_bank.u_ram.u_macro/clk from delaynet_8_clk: target 271.8 ps, estimate 276.4 ps, arrival 311.2 ps
   g_bank[4].u_bank.u_ram.u_macro/clk from clknet_3_3_0_clk_regs: target 304.7 ps, estimate 304.0 ps, arrival 332.6 ps
   g_bank[5].u_bank.u_ram.u_macro/clk from delaynet_7_clk: target 255.1 ps, estimate 257.7 ps, arrival 296.0 ps
   g_link[1].u_link.u_ram.u_ram/wclk from clknet_3_5_0_clk_regs: target 290.1 ps, estimate 292.7 ps, arrival 323.0 ps
   u_write_log.u_ram.u_ram/wclk from delaynet_8_clk: target 270.6 ps, estimate 271.7 ps, arrival 305.3 ps

Tree figures
------------

The register arrivals were read from the database after the tree with the
sign-off library's own measure of each register's latency. Registers on
port paths were found by tracing each port through up to twelve levels of
logic.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, placement parasitics)
     - Run 03 (fourth run)
     - Run 04
   * - ``clk`` register arrival, slow corner (ps)
     - 157.5 to 492.8 (SRAM pins included)
     - 291.7 to 378.0, mean 340.7
   * - ``clk`` register arrival, fast corner (ps)
     - not measured
     - 168.9 to 221.9, mean 200.1
   * - ``aclk`` mean arrival, slow corner (ps)
     - 331.6
     - 332.2 (9 buffers at the pin)
   * - Port registers outside 5% of the period from the mean
     - not measured
     - 0 of 3,634 (``clk``), 0 of 92 (``aclk``)
   * - Worst register clock slew, slow corner (ps)
     - not measured
     - 39.7
   * - Setup before and after repair (ps)
     - -76.0, +2.2
     - -76.9, +3.7
   * - Hold before and after repair (ps)
     - -153.6, -82.8 (stopped, RSZ-0060)
     - -71.3, +7.1
   * - Hold buffers
     - 9,447
     - 5,023 (+2.7% area)
   * - Cells after the tree
     - 51,823
     - 47,426

The hold buffers now sit before scan inputs of chain links that cross
between gated and free branches (816 endpoints), before port-fed logic
(1,687 first loads are gates), at data inputs (417) and at SRAM inputs
(464). The worst hold endpoint before repair was a scan input,
``g_bank[7].u_bank.ram_read_row[5]$_DFF_P_/SI`` at -71.3 ps.

Global route
------------

Global routing with the derates of run 03 ended without overflow:

.. code-block:: text

   M2              394590        150655           38.18%             0 /  0 /  0
   M3              577424        231152           40.03%             0 /  0 /  0
   M4              549555        161128           29.32%             0 /  0 /  0
   M5              605606        107088           17.68%             0 /  0 /  0
   M6              550710        114153           20.73%             0 /  0 /  0
   M7              493534         11396            2.31%             0 /  0 /  0
   Total          3171419        775572           24.46%             0 /  0 /  0

Repair on the global routes found 11 slew violations and 27 setup
endpoints, the worst ``rd15_rsp_valid`` at -24.8 ps, and ended at +5.8 ps
with 13 cells resized. Hold on global-route parasitics read -12.7 ps
(``wr_addr[2]`` to ``u_write_log.in_record_q[34]``), which is left to the
finish stage. The reset-gated outputs (``rdN_rsp_valid``, ``rxK_up``)
remain the tightest output paths, at +6.1 ps for ``rx3_up``.

Detailed route
--------------

``flow/route.tcl`` routed the global-route database on 12 threads in
28 minutes (peak 25 GB). The router converged without a violation, and
the antenna check found none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17203.
   [INFO DRT-0199]   Number of violations = 3090.
   [INFO DRT-0199]   Number of violations = 2539.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 450580 um.
   Total number of vias = 562085.
   [INFO ANT-0002] Found 0 net violations.

The stage's own report read setup +34.2 ps and hold -113.8 ps, from a
``clk`` register behind the answer clock gate to an ``aclk`` register in
the AXI slave. The launch clock in that report reached its register at
143.7 ps where the tree stage had estimated 293.2 ps, and every net of the
trunk carried only its pin loads (1.7 fF on the ``clk`` port net, against
19.1 fF in sign-off's extraction). The stage had called the extractor
without a process corner, which leaves the wires out. A sign-off run of
the timing and clock groups alone on this database read:

.. code-block:: text

   fail setup/func/SS: -0.000895 ns (at least 0), rd7_req_addr[5] to g_port[7].u_port.bank_req[4]$_SDFFE_PN0P_/D; 1 of 13676 endpoints miss
   pass hold/func/SS: 0.012836 ns (at least 0)
   pass hold/func/FF: 0.000478 ns (at least 0), u_counters.ack_rdata[25]$_SDFF_PP0_/QN to u_regs.s_axi_rdata[25]$_SDFFE_PN0P_/D
   pass port_skew/func/SS/clk: 0 of 1956 port registers over
   clock_arrival_clk_func_SS_ns=0.32703 clock_arrival_aclk_func_SS_ns=0.33026 clock_slew_ps=34.716

So the tree and the hold repair of the clock tree stage stand on the
routed wires, and one input path misses setup by 0.9 ps. Sign-off times
that path from the arrival of a port register at 351.3 ps, 24 ps after
the mean, so port paths read later there than in the flow's own reports.
The route stage now extracts with a process corner and reads the result
for both corners. With the wires, its report gives setup +19.5 ps and
hold -8.4 ps. Setup still reads 20 ps better than sign-off's, for the
port timing above, and hold 9 ps worse, for a cause that was not
traced.

Finish stage
------------

The first finish stage repaired timing on the routed database, added the
scan output gates, rerouted the touched nets incrementally and filled the
rows. It was stopped twice:

* With the extraction above, repair saw the -113.8 ps of hold that was
  not there and added 880 hold buffers. The incremental detailed route of
  the 4,122 touched nets then reported 1,853,195 violations after its
  first pass.
* With a correct extraction and the routed cells locked, repair added
  352 hold buffers (hold margin 4 ps) and left setup alone (+19.5 ps).
  The incremental route of 718 nets again reported 774,610 violations
  at 30% of its first pass, and was stopped.

The cause of the incremental route's failure was not found. The scan
output gates moved to the global route stage, ahead of detailed routing,
and setup is repaired there with a 15 ps margin for the port paths. The
finish stage now fills the rows and writes the final views only. A last
repair on the routed database, with an incremental route that converges,
is still to be written.
