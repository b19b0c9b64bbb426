Run 05: whole sign-off
======================

Run 05 is the first whole sign-off of the routed block, ``make signoff``
with ``signoff run signoff/dmu.toml -j 8`` and the project's own checks.
It was made three times. The first run judged the database of run 04 and
found three real faults besides the stale rows of the pending list, so
the flow was changed and rebuilt from global placement. The second run
found slew and hold still open, so the global route stage was changed
and the back end rebuilt from the clock tree. The third run is recorded
in ``runs/signoff.csv``.

First run
---------

The first run took 10 minutes on 8 jobs. Every check that had a real
fault was one of timing, electrical or the record, and every other check
failed only because its pending row named a fault that was gone:

.. code-block:: text

   fail slew/func/SS: 474 pins over; worst u_axi_reset.stages[0]$_DFF_PN0_/D 1.296 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail hold/func/FF: -0.000746 ns (at least 0), u_counters.ack_rdata[25]$_SDFF_PP0_/QN to u_regs.s_axi_rdata[25]$_SDFFE_PN0P_/D; 1 of 13676 endpoints miss
   pass drop/VDD: 0.97457 % (at most 3), 6.82 mV at sram_clock_buffer_1 (159.84, 116.91)
   pass drop/VSS: 1.053 % (at most 3), 7.37 mV at sram_clock_buffer_22 (227.61, 32.94)
   pass total: 161.6 mW on the run test=workload, mode func, corner TT
   pass opens: 0 of 48044 nets open
   SIGNOFF FAIL dmu (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks; open: slack, electrical, record

The own floorplan check could not read the routed database, because it
asked the wire of each net for a method that the database does not have,
and it traced each chain only through buffers, so the scan output gate
would have ended every chain. Both are fixed, and the check passes on
the routed database of run 04.

The slew faults were all on constant nets. Synthesis leaves one tie cell
for each constant, and its TIEHI net reached 327 pins across the core,
among them the D and SETN pins of both reset synchronizers (1.3 ns). Each
spare cluster had one tie cell for all its inputs, 417 pins in the
cluster beside the apply window (0.88 ns). The placement stage now gives
every constant load its own tie cell (326 TIEHI cells), and the spare
clusters have a tie cell for every four cells.

The port fault came from the scan output gates of the finish stage. Each
AND with ``scan_en`` was put between the port buffer and the pin, so the
pin was driven by logic. The gate now sits ahead of the port buffer.

The hold miss is a ``clk`` to ``aclk`` path from the counter snapshot to
the AXI read data register, 0.7 ps short at the fast corner with the
28 ps of inter-clock hold uncertainty. The clock tree stage repairs hold
with a 10 ps margin on placement parasitics, which overestimate this
path by 12 ps. The global route stage now repairs hold once more, with a
5 ps margin on global-route parasitics. In a trial the legalization of
those buffers moved cells by up to 21 um and cost the reset-gated outputs
(``rxK_up``) 20 ps of setup, so the stage then repairs setup again by
sizing alone.

Second run
----------

The rebuilt database (stages of commit aa6e5dc) went through global
placement to GDS again. Placement gave 326 TIEHI cells, the clock tree
stage ended at setup -0.6 ps and hold +8.4 ps on placement parasitics
with 5,051 hold buffers, global route at +12.0 ps and +5.1 ps without
overflow, and detailed routing converged to no violation. The second
whole run (recorded at first, then replaced by the third) read:

.. code-block:: text

   fail slew/func/SS: 115 pins over; worst place4587/A 0.3644 ns (at most 0.32), place4588/A 0.3635 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst _38475_/A1 0.3266 ns (at most 0.32)
   fail hold/func/FF: -0.005765 ns (at least 0), u_counters.ack_rdata[25]$_SDFF_PP0_/QN to u_regs.s_axi_rdata[25]$_SDFFE_PN0P_/D; 10 of 13676 endpoints miss, by 0.02349 ns in all
   pass port_skew/func/SS/clk: 0.029042 ns (at most 0.04715); 0 of 1951 port registers over
   pass drop/VDD: 0.97743 % (at most 3)
   pass drop/VSS: 1.0591 % (at most 3)
   SIGNOFF OPEN dmu (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same database passed: the floorplan
and scan check, the SLVT share (6.8% of 48,468 cells), the scan shift
simulation (8 chains, 6,257 flops, 113 s) and the four-state simulation
(58 control outputs known 32 clocks after reset).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run (run 04 database)
     - Second run (recorded)
   * - Setup at SS (ps)
     - +3.2
     - +7.1
   * - Hold at FF (ps)
     - -0.7, 1 endpoint
     - -5.8, 10 endpoints
   * - Pins over the slew limit at SS
     - 474 (worst 1,296 ps)
     - 115 (worst 364 ps)
   * - Ports driven by logic
     - 8
     - 0
   * - Cell area (um2)
     - 6,547.2
     - 6,607.9
   * - Power at TT on the workload (mW)
     - 161.6
     - 161.7
   * - Static drop, VDD and VSS
     - 0.97%, 1.05%
     - 0.98%, 1.06%

The tie nets and the scan output pins were clean. The 115 slew faults
are data nets of the bank read path, whose read registers drive the 16
port multiplexers through the placement stage's buffers. The global-route
estimate had read them under the limit, at least 14% below sign-off's
extraction. The hold misses were the same ``clk`` to ``aclk`` paths,
five of them between -2.6 and -5.8 ps, and five more of under a
picosecond elsewhere. The global route repair with a 5 ps margin had
found them met, so its estimate reads these paths at least 11 ps better
than sign-off does. Both misses were listed in ``signoff/pending`` for
that run.

Third run
---------

The global route stage now repairs slew with a 20% margin and hold with
8 ps, and with 12 ps of extra hold uncertainty between the clocks in its
own session. Repair fixed 47 slew violations with 54 buffers. The hold
repair found 891 endpoints but inserted only 3 buffers and stopped at
+4.7 ps with the extra uncertainty (RSZ-0064), so its estimate still saw
the failing paths as met. A first rebuild from the clock tree database
was stopped by the kernel for lack of memory while two detailed routes
and a sign-off run shared the machine, and a second one ran alone
(stages of commit db90c78). The third whole run read:

.. code-block:: text

   pass slew/func/SS: 0 pins over; worst _49212_/A2 0.2792 ns (at most 0.32)
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.00589 ns (at least 0), u_counters.ack_rdata[25]$_SDFF_PP0_/QN to u_regs.s_axi_rdata[25]$_SDFFE_PN0P_/D; 9 of 13676 endpoints miss, by 0.02271 ns in all
   pass port_skew/func/SS/clk: 0.029479 ns (at most 0.04715); 0 of 1951 port registers over
   pass drop/VDD: 0.98643 % (at most 3)
   pass drop/VSS: 1.0603 % (at most 3)
   SIGNOFF OPEN dmu (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed again: floorplan and scan, SLVT 6.8% of 48,720
cells, scan shift through 8 chains and the four-state run. The second
and third runs were started by hand on their build folders, as
``signoff run signoff/dmu.toml -j 8 --record`` with the folder given by
``-D flow``, and the own checks as separate make targets, rather than
through one ``make signoff`` from a clean checkout. The worst
paths are kept in ``runs/05_worst_paths.txt``. The layout picture
``runs/routed.png`` now shows run 07.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Second run
     - Third run (recorded)
   * - Setup at SS (ps)
     - +7.1
     - +3.2
   * - Hold at FF (ps)
     - -5.8, 10 endpoints
     - -5.9, 9 endpoints
   * - Pins over the slew limit at SS
     - 115
     - 0 (worst 279 ps)
   * - Cell area (um2)
     - 6,607.9
     - 6,629.0

Only the hold of the ``clk`` to ``aclk`` answer paths stays open. Three
attempts have now missed it: the tree stage's 10 ps margin, and the
global route stage's 5 ps, then 8 ps with 12 ps more between the clocks.
Each estimate saw the paths as met. A repair on sign-off's parasitics of
the routed database, which needs an incremental route that converges, is
the next step.
