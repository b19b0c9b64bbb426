Run 14: ``cycle_start``'s capturing registers placed nearer the pin (failed)
===========================================================================

Run 14 is the third attempt at 833 ps. Runs 12 and 13 left
``cycle_start`` the only class that misses: the pin is on the west edge
(y = 37.6 um) and the sequencer's commit state lies at x = 188 um beside
the receive links, on a path that is SLVT from end to end. Run 14 moved
that trip's end: on run 12c's netlist and flavours, in a scratch tree,
the global placement stage took the 37 sequencer registers that
``cycle_start`` reaches (``drained_q``, ``upper_q``, ``commit_open``,
``commits_waiting``, ``commit_done_q``, ``commit_completed``,
``commit_overflow``), set them in a block at x = 124 to 132 um, y = 36 um
up, 60 um west of the sequencer's other registers, and held them (FIRM)
while the placer placed the rest; they were freed for legalization and
repair. The internal paths from the links into them have the whole
period.

A fence or region from ``odb::dbRegion`` (EXCLUSIVE and INCLUSIVE, 6 by
6 um and 8 by 8 um) made the global placer diverge at its first
iteration (``GPL-0304 RePlAce diverged at initial iteration with
steplength being nan``), so the registers were held by their placement
status instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 12c
     - 14
   * - Placement: ``cycle_start`` (functional, ideal clocks)
     - -4.1 (10)
     - +8.6 (0)
   * - Placement: ``clk`` to ``clk``
     - +32.6
     - +14.5
   * - Placement: apply loop
     - +117.1
     - +98.9
   * - Tree: ``cycle_start`` (functional, propagated)
     - -36.9 (32)
     - -50.9 (50)
   * - Tree: read input, write input
     - +13.3, -1.6
     - -25.0 (56), -28.6 (3)
   * - Tree: endpoints under 0
     - 38
     - 109
   * - Global route: worst slack (flow)
     - -9.1
     - -41.3
   * - Global route: TNS (flow)
     - -98.6
     - -1,108.7

Cause
-----

After the tree the data path from the pin was as long as before
(258 ps against 245 ps): the NAND2 and AO32 that take ``cycle_start``
and ``commits_waiting`` stayed beside the pin, and the AO32 now drove
the wire to the moved registers (83 ps). The tree grew a third delay
buffer at the root of the register tree (``delaybuf_17_clk``), the mean
arrival rose to 400 ps, and the capturing register sat 69 ps before the
reference at SS. The read and write inputs lost 30 to 38 ps with it.
The attempt is not routed; the grade keeps run 13's placement.

Synthesis with ABC's area script (14b, failed)
----------------------------------------------

A fourth try changed synthesis alone: ``ABC_AREA = 1`` (ABC's area
script in place of its speed script, at 833 ps), with run 12c's flavour
move, in a scratch tree. Synthesis gave 40,949 cells (6,894 LVT, 25,260
RVT, 8,795 SLVT) and 12,216 um2 against 12,388 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12c
     - 14b
   * - Placement: ``cycle_start`` (functional, ideal clocks)
     - -4.1 (10)
     - +2.9 (0)
   * - Placement: ``clk`` to ``clk``, apply loop
     - +32.6, +117.1
     - +28.1, +45.3
   * - Placement: SLVT share
     - 7.7%
     - 15.5%
   * - Tree: worst slack (flow)
     - -47.7
     - -31.8
   * - Tree: ``cycle_start`` (functional, propagated)
     - -36.9 (32)
     - -63.6 (58)
   * - Tree: read input
     - +13.3
     - -28.4 (168)
   * - Tree: apply loop
     - +62.8
     - +5.4
   * - Tree: endpoints under 0
     - 38
     - 228

The flow's own report after the tree (both corners, -31.8 ps) read it
better than 12c, but timed against sign-off's single-corner reference
it lost 27 ps on ``cycle_start`` and 42 ps on the read inputs. It was
stopped during global route and is not taken.
