Run 13: ``dmu_fast`` through the ECO stage and sign-off, first attempt
=====================================================================

Run 13 takes run 12c's routed database (logic in LVT, the base's stages)
through the grade's ECO stage, fill and GDS, and judges it with the
sign-off command and the own checks, from commit 7c1d515's rules
(``make fast-eco fast-gds``, then ``signoff run signoff/dmu_fast.toml``
inside the tree with ``-j 6``, without ``--record``). It is the first of
the three attempts at 833 ps that the closure plan allows: flavours and
the ECO stage's repair with buffering.

ECO stage
---------

The clock trim on the routed wires swapped 44 gated branches between
flavours (worst share of a branch budget 1.28) and the ``aclk`` chain.
The repair then sized and buffered; the buffering pass found no buffer
to place on ``cycle_start``'s nets (``RSZ-0075 makeBufferedNet failed``
on ``_66797_``, ``clone7995`` and ``place3420``).

.. code-block:: text

   routed, before repair
   worst slack max -9.7
   worst slack min -2.4
   trimmed 44 gated branches; worst share of the branch budgets 1.28
   aclk after clk: -2.8 ps SS, +3.8 ps FF (budget 15)
   after repair, on the routed wires of unchanged nets
   worst slack max -3.1
   worst slack min 4.0
   ECO instances: 86 added, 0 resized, 169 swapped in place, 0 moved, 0 removed
   ECO nets to reroute: 177

.. image:: fast_routed.png
   :width: 560
   :alt: dmu_fast routed and filled: the base's floorplan, with the bank row along the north edge and pins on the south and west edges

Classes at SS on the final database's extraction (``make fast-classes
FAST_CLASSES_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - Class
     - Routed (run 12c)
     - Final
   * - ``clk`` to ``clk``
     - +34.2
     - +34.1
   * - ``clk`` to ``aclk``, ``aclk`` to ``clk``
     - +260.1, +136.4
     - +249.1, +152.5
   * - ``aclk`` to ``aclk``
     - +1062.6
     - +1062.6
   * - read input, output
     - +27.7, +59.5
     - +16.9, +69.9
   * - write input, output
     - +9.9, +123.5
     - -0.8 (1), +134.2
   * - link input, output
     - +50.4, +30.7
     - +34.6, +41.5
   * - ``cycle_start``
     - -9.7 (20)
     - -21.4 (32)
   * - ``commit_done``
     - +49.1
     - +59.9
   * - AXI4-Lite input, output
     - +435.3, +397.3
     - +436.3, +397.5
   * - apply loop
     - +34.2
     - +34.1

The inputs lost and the outputs gained about 11 ps, because the port
budgets count from the register nearest the tree's mean arrival, and the
trim moved that mean: on ``cycle_start`` to ``upper_q[14]`` the reference
arrival went from 358.9 ps to 370.3 ps at SS, while the data path
changed by 2.5 ps. The capturing register's leaf lies 19 ps before the
mean.

Sign-off
--------

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 136 s
         fail setup/func/SS: -0.019135 ns (at least 0), cycle_start to u_sequencer.upper_q[14]$_SDFFE_PP1P_/D; 30 of 13680 endpoints miss, by 0.3563 ns in all
         fail hold/func/FF: -0.000444 ns (at least 0), g_bank[1].u_bank.ram_wdata[33]$_DFF_P_/QN to g_bank[1].u_bank.u_ram.u_macro/wd_in[33]; 1 of 13680 endpoints miss, by 0.000444 ns in all
         fail hold/scan_shift/FF: -0.000444 ns (at least 0), g_bank[1].u_bank.ram_wdata[33]$_DFF_P_/QN to g_bank[1].u_bank.u_ram.u_macro/wd_in[33]; 1 of 13679 endpoints miss, by 0.000444 ns in all
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dmu_fast: run once with --record, and commit it
   SIGNOFF FAIL dmu_fast (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed: design, bench (read rate 16, read latency 5,
apply rate 4.00, commit 73 clocks, at 833 ps), coverage (99.4% of lines,
98.1% of branches), mutants (96.7%), equivalence, the RTL match (2 of
20,929 points on 20,000 random cycles), gate-level benches, crossings,
clocks (port skew 12.9 ps), electrical, routing, DRC, LVS, power
(183.4 mW at TT, 164.0 mW of it the SRAMs'), IR drop (1.12%), and the
goals (die 28,742 um2). Setup at TT is +53.9 ps and at FF +91.7 ps; hold
at SS +9.3 ps and at TT +6.6 ps.

Recorded run
------------

After run 15 (a failed ECO variant) the grade's ECO stage was run again
with run 13's repair, fill and GDS followed, and the classes, the ECO's
counts (86 added, 169 swapped in place) and every own check's figures
came out equal to run 13's. The sign-off command then ran once more
with ``--record`` (``-j 8``) and the pending rows for the two slack
items, and runs/signoff.csv took the grade's row from the tree's copy:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 135 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dmu_fast (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The period that the grade meets was read on the same final database with
the functional constraints at 855 ps and 1710 ps
(``tests/cases/fast_period_855.sdc``, ``make fast-classes
FAST_CLASSES_STAGE=final FAST_CLASSES_SDC=...``): every class at SS is
at or above 0, ``cycle_start`` +0.6 ps, and 0 endpoints under 0. At
853 ps ``cycle_start`` read -1.4 ps. The sign-off command was not run at
855 ps, and the FF hold miss does not depend on the period.

Own checks
----------

.. code-block:: text

   PASS  SLVT share 8.2% (at most 35%)
   FLOORPLAN CHECK PASSED
   apply loop setup slack 34.1 ps at the slow corner
   apply loop met
   PASS  scan shift: 8 chains, 6259 flops
   PASS  four-state: 58 control outputs known for 32 clocks after reset
   FAIL  branch g_bank\[12\].u_bank.u_word_gate.u_icg is +9.0 ps from the free registers' mean at FF, over 8 ps
   FAIL  branch g_bank\[4\].u_bank.u_output_gate.u_icg is +9.2 ps from the free registers' mean at FF, over 8 ps

The apply loop check also prints that the base's 150 ps reserve for
coalescing does not fit; the grade carries coalescing in its RTL, so its
bar is the loop's slack at or above 0. The flavours: 78.2% LVT, 13.6% RVT
(clock gates, spares and hold buffers), 8.2% SLVT.

Cause and next step
-------------------

``cycle_start`` misses by 19.1 ps at sign-off on the sequencer's commit
state, 190 um from its pin, on cells that are SLVT from end to end. The
path needs a shorter trip, which placement can give: the capturing
registers can sit nearer the pin and leave the longer wire to internal
paths, whose budget is the whole period. That is run 14. The FF hold
miss (0.4 ps on one SRAM write data pin) and the two gated branches 1 ps
over the FF skew budget are left to the same ECO stage.

Hand-off views
--------------

``make handoff-dmu_fast`` wrote the grade's views from this database
inside its tree and read them back. With the base rebuilt from the
release's rules in the main build (its ECO stage read +13.4 ps after
repair and 48,097 instances, as run 09 did), ``make handoff
HANDOFF_LEVELS="dmu dmu_fast"`` compared the grade's pins with the
base's:

.. code-block:: text

   ok    dmu_fast.lef: 1274 pins equal dmu.lef's in name, direction, layer and shape
   ok    dmu_fast.pins: 1272 pins in the order of dmu.pins
   ok    dmu_fast.pins matches dmu_fast.lef, layer and centre of every pin
   hand-off pins compared: build/handoff/dmu build/handoff/dmu_fast

