Run 16: closing run of release 1.2, all five levels from a clean checkout
========================================================================

Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit dafbdf0, with ``build/`` linked to an empty folder, started at
15:20. Beside it, in the same checkout and from the same start,
``make fast-gds`` built ``dmu_fast`` from synthesis to GDS, so that the
grade's stages overlapped the base's. Every stage that routes takes the
lock file ``build/route.lock`` first (commit dafbdf0), so the two builds
took turns at detailed routing and never held two routing sessions at
once. When ``make signoff`` reached the grade, its stages were up to
date and only its sign-off and own checks ran. ``signoff run --release``
was run on each released level from the same build as soon as its part
of the run had finished, inside the revision's copy with ``-D flow=flow``
for the revisions.

Later commits change documents, run records, the README, CI's make
rules, the hand-off view and its read-back, none of which the flow or the
sign-off reads. The hand-off views were written after the run by
``make handoff`` at commit 4a4986c on this run's databases.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release
     - Setup SS / hold FF (ps)
     - Added, moved against the base
   * - ``dmu``
     - SIGNOFF PASS, 28 checks
     - PASS
     - +13.4 / +2.4
     -
   * - ``dmu_overrun``
     - SIGNOFF PASS, 28 checks
     - PASS
     - +2.4 / +4.1
     - 21, 0 (0.04%)
   * - ``dmu_coalesce``
     - SIGNOFF PASS, 28 checks
     - PASS
     - +0.8 / +4.1
     - 176, 2 (0.37%)
   * - ``dmu_mask_guard``
     - SIGNOFF PASS, 28 checks
     - PASS
     - +0.8 / +4.1
     - 0, 0 against ``dmu_coalesce``; 0.37% with it
   * - ``dmu_fast``
     - SIGNOFF OPEN, 26 pass, slack open
     - not run (open items)
     - **-19.1** / **-0.4**
     -

Every own check passed at each released level: floorplan and scan, SLVT
share (7.1% in the base and ``dmu_overrun``, 7.2% in the coalescing
levels), skew, apply loop (+121.2 ps in the base, +13.5 ps in the
coalescing levels), the share of added and moved cells, scan shift
(6,257 flops in the base, 6,259 in the revisions) and four-state.

.. code-block:: text

   ok    mean offset -6.0 ps at SS within 15 ps
   ok    every gated branch within 13 ps of the free registers' mean at SS
   ok    mean offset +9.8 ps at FF within 15 ps
   ok    every gated branch within 8 ps of the free registers' mean at FF

Comparison with run 11
----------------------

Every figure that runs/signoff.csv records for the four released levels
(17 for ``dmu``, 18 for each revision, 71 in all) equals run 11's: the
rows that run 16 wrote into the checkout's and the revision copies'
records were compared with the committed ones, and none differs. The
layouts therefore repeat release 1.1, whose files the release's commits
left unchanged but for make rules.

``dmu_fast``
------------

The grade repeated run 13 figure for figure: its 17 recorded figures
equal the committed row, and its stages came out as in run 13 (routed
-9.7 ps, -3.1 ps after the ECO stage by the flow's timing). Its sign-off
stayed open on the two slack items of signoff/pending, and its own skew
check failed on the same two branches, so ``make signoff`` ended with
exit 2 after every part had run:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 155 s
         fail setup/func/SS: -0.019135 ns (at least 0), cycle_start to u_sequencer.upper_q[14]$_SDFFE_PP1P_/D; 30 of 13680 endpoints miss
         fail hold/func/FF: -0.000444 ns (at least 0), g_bank[1].u_bank.ram_wdata[33]$_DFF_P_/QN to g_bank[1].u_bank.u_ram.u_macro/wd_in[33]; 1 of 13680 endpoints miss
   SIGNOFF OPEN dmu_fast (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  branch g_bank\[12\].u_bank.u_word_gate.u_icg is +9.0 ps from the free registers' mean at FF, over 8 ps
   FAIL  branch g_bank\[4\].u_bank.u_output_gate.u_icg is +9.2 ps from the free registers' mean at FF, over 8 ps
   dmu_fast failed: skew
   failed: dmu_fast

Its other own checks passed: floorplan and scan, SLVT 8.2%, apply loop
+34.1 ps, scan shift (6,259 flops) and four-state. The release therefore
goes on with ``dmu_fast`` not signed off, and the period that it meets
stays 855 / 1710 ps by the flow's timing at SS (run 13).

Times
-----

The base reached GDS at 17:11 and its sign-off ended at 17:23. Its
detailed route ended at 16:19, and its ECO stage then waited for the
route lock while ``dmu_fast`` routed (16:19 to 16:53). ``dmu_fast``
reached GDS at 17:30. ``dmu_overrun`` was signed off at 18:01,
``dmu_coalesce`` at 18:58 and ``dmu_mask_guard`` at 19:48.
Its sign-off and own checks ended at 20:05, when ``make signoff`` exited. CI, the hand-off views and the release runs ran beside
the run, so its times are not comparable with run 11's.

Hand-off views
--------------

``make handoff`` (commit 4a4986c, level by level) wrote every level's
views from this run's databases and compared the reference register of every port delay
in each mode's SDC at each corner with the constraints that the level's
sign-off run read (``timing/MODE/CORNER/effective.sdc``).

Every level's four SDCs passed, and so did the other read-back checks
(netlist links with its 1,272 ports, abstract pins, the fast model faster
than the slow one, SPEF annotation). The abstract's 1,274 pins and the
pin order of every level compare equal with the base's. The registers
that the views name, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` at SS
     - ``clk`` at FF
     - ``aclk`` at SS, FF
   * - ``dmu``
     - ``u_counters.ack_rdata[11]``
     - ``g_port[14].u_port.rsp_data[27]``
     - ``u_regs.s_axi_rdata[16]``, ``u_regs.s_axi_bresp[0]``
   * - ``dmu_overrun``
     - ``g_port[4].u_port.bank_req[3]``
     - ``g_link[0].u_link.in_record_q[56]``
     - as ``dmu``
   * - ``dmu_coalesce``
     - ``g_bank[14].u_bank.rdata[17]``
     - ``g_port[11].u_port.accepted``
     - as ``dmu``
   * - ``dmu_mask_guard``
     - ``g_port[8].u_port.waiting_bank[0]``
     - ``u_apply.lane_data[13]``
     - as ``dmu``
   * - ``dmu_fast``
     - ``u_apply.entry_q[97]``
     - ``u_sequencer.read_ptr_q[14]``
     - ``u_regs.s_axi_rdata[5]``, ``u_regs.s_axi_rdata[18]``

``dmu_fast``'s views were written inside its tree of this run, with the
hand-off scripts of commit 4a4986c copied into it, as ``make
handoff-dmu_fast`` does. ``make handoff-faults`` caught all seven damaged
views, the swapped reference registers among them, and the swapped
pins.

After the release commit, the checkout of the run was brought to commit
70a401d, whose hand-off scripts equal 4a4986c's, and one ``make
handoff`` wrote the four released levels' views again and read all five
back in 1,603 s (exit 0), with the same reference registers. The
grade's views were up to date there and were read back, not rewritten.

The views that the earlier script wrote, one SDC a mode with both
corners loaded, were written again on the base and on ``dmu_overrun``
from this run's databases and checked the same way. They failed at
every mode and corner but one:

.. list-table::
   :header-rows: 1

   * - Earlier view, checked at
     - ``dmu``: delays on another register
     - ``dmu_overrun``: delays on another register
   * - func, SS
     - 220 (the ``aclk`` ports)
     - 2,536 (every port)
   * - func, FF
     - 2,316 (the ``clk`` ports)
     - 2,316 (the ``clk`` ports)
   * - scan shift, SS
     - 2,536
     - 2,536
   * - scan shift, FF
     - 2,536
     - 2,536

.. code-block:: text

   FAIL  dmu_overrun_func_slow.sdc: 2536 port delays refer to other registers than sign-off at func/SS, such as aresetn (u_regs.s_axi_bresp[0]$_SDFFE_PN0P_/CLK, sign-off u_regs.s_axi_rdata[16]$_SDFFE_PN0P_/CLK)
   FAIL  dmu_overrun_func_fast.sdc: 2316 port delays refer to other registers than sign-off at func/FF, such as cycle_start (u_counters.ack_rdata[21]$_SDFF_PP0_/CLK, sign-off g_link[0].u_link.in_record_q[56]$_DFF_P_/CLK)

A view written with one corner loaded but the stock libraries still
failed scan shift at both corners (2,536 delays on the base): with
``scan_en`` held at 1, OpenSTA passes no clock edge through a clock
gate's arc, whose condition is ``(ENA) + (!ENA * SE)``, so the gated
registers dropped out of the mean, while sign-off reads the gates
without that condition. The view now reads run-time copies of the
libraries without it. The slack that a chip team would read with the
earlier views was not measured.

Not checked
-----------

``dmu_fast``'s release run was not made, because its sign-off is open.
The scratch comparisons of the earlier views ran outside the make rules
(a shell script around the earlier hand-off script and the new
read-back), and their files are not kept.
