Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area with macros (um2)
   * - 01 bank count (16 banks)
     - 31bfd8c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,538
   * - 01 bank count (18 banks, trial)
     - 31bfd8c
     - synthesis
     - -117 (port input, no wires)
     - 
     - 
     - 
     - 
     - 13,828
   * - 02 placement
     - 31bfd8c
     - detailed placement
     - +6.4 (estimated)
     - 0
     - not run
     - 0.87% of tiles at global placement
     - not run
     - 13,246
   * - 03 clock tree (run 4)
     - c3b86c0
     - clock tree, hold repair stopped (RSZ-0060)
     - +2.2 (placement parasitics)
     - 0
     - -82.8 (slow and fast corners)
     - 
     - 
     - 14,172
   * - 03 global route
     - c3b86c0
     - global route
     - -1.8 (global-route parasitics)
     - -2.2
     - -91.8 (slow and fast corners)
     - 0 (24.9% of resources used)
     - 
     - 14,174
   * - 04 clock tree
     - 144c8aa
     - clock tree, SRAM clock buffers, hold met
     - +3.7 (placement parasitics)
     - 0
     - +7.1 (slow and fast corners)
     - 
     - 
     - 13,855
   * - 04 global route
     - 144c8aa
     - global route
     - +5.8 (global-route parasitics)
     - 0
     - -12.7 (slow and fast corners)
     - 0 (24.46% of resources used)
     - 
     - 13,858
   * - 04 detailed route, fill (first whole sign-off)
     - c19de76 (route), aa6e5dc (fill)
     - GDS, whole sign-off
     - +3.2 (sign-off, SS)
     - 0
     - -0.7 (sign-off, FF, 1 endpoint)
     - 
     - 0 (router); deck passes
     - 13,859
   * - 05 whole sign-off, second run
     - aa6e5dc
     - GDS, whole sign-off: SIGNOFF OPEN
     - +7.1 (sign-off, SS)
     - 0
     - -5.8 (sign-off, FF, 10 endpoints, -23.5 in all)
     - 0 (24.45% of resources used)
     - 0 (router); deck passes
     - 13,920
   * - 05 whole sign-off, third run (recorded)
     - db90c78
     - GDS, whole sign-off: SIGNOFF OPEN
     - +3.2 (sign-off, SS)
     - 0
     - -5.9 (sign-off, FF, 9 endpoints, -22.7 in all)
     - 0 (24.45% of resources used)
     - 0 (router); deck passes
     - 13,941
   * - 06 ECO stage, null and one-buffer cases
     - 911227f
     - incremental route on run 05's routed database
     - 
     - 
     - +4.2 (flow, after the repair case)
     - 
     - 0 (router, every case with the clock rule dropped)
     - 13,941
   * - 07 closing run from a clean clone (recorded)
     - d15f4ff
     - GDS, whole sign-off: SIGNOFF PASS; own skew check fails
     - +13.4 (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF)
     - 0 (24.49% of resources used)
     - 0 (router); deck passes
     - 13,754
   * - 08 ``dmu_overrun`` ECO (recorded)
     - 3513db1
     - ECO on run 07's database, GDS, whole sign-off: SIGNOFF PASS
     - +3.3 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 13,755
   * - 08 ``dmu_coalesce`` ECO, second round (recorded)
     - b870926
     - two ECO rounds on ``dmu_overrun``'s database, GDS, whole sign-off: SIGNOFF PASS
     - +0.6 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 13,765
   * - 09 closing run from a clean clone, clock trim on the routed wires (recorded)
     - cb140a3
     - GDS, whole sign-off: SIGNOFF PASS; every own check passes; ``--release`` passes
     - +13.4 (sign-off, SS)
     - 0
     - +2.4 (sign-off, FF)
     - 0 (24.49% of resources used)
     - 0 (router); deck passes
     - 13,753
   * - 09 ``dmu_overrun`` ECO (recorded)
     - cb140a3
     - ECO on run 09's database, GDS, whole sign-off: SIGNOFF PASS; ``--release`` passes
     - +2.4 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 13,754
   * - 09 ``dmu_coalesce`` ECO, two rounds (recorded)
     - cb140a3
     - two ECO rounds on ``dmu_overrun``'s database, GDS, whole sign-off: SIGNOFF PASS; ``--release`` passes
     - +0.8 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 13,764
   * - 10 ``dmu_mask_guard`` metal-only ECO on run 09's ``dmu_coalesce``
     - b9ecccb
     - metal-only ECO (0 cells added or moved, 12 spares rewired, 39 nets rerouted), GDS, whole sign-off: every check passes but ``record`` (no ``--record``)
     - +0.8 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 13,764
   * - 11 closing run of release 1.1 from a clean clone, all four levels (recorded)
     - b9ecccb
     - GDS and whole sign-off of ``dmu``, ``dmu_overrun``, ``dmu_coalesce`` and ``dmu_mask_guard``: SIGNOFF PASS at each; every own check passes; ``--release`` passes for all four
     - +13.4 (base), +0.8 (``dmu_mask_guard``), sign-off, SS
     - 0
     - +2.4 (base), +4.1 (``dmu_mask_guard``), sign-off, FF
     - 0 (24.49% of resources used)
     - 0 (router); deck passes
     - 13,753 (base), 13,764 (``dmu_mask_guard``)
   * - 12a ``dmu_fast``: the base's flow at 833 ps
     - 9cc93a5
     - detailed route
     - -20.6 (``cycle_start``, route stage's extraction)
     - -308.4 (flow)
     - -0.3 (flow, both corners)
     - 0
     - 0 (router)
     - 14,002
   * - 12b ``dmu_fast``: synthesis without RVT (trial)
     - 9cc93a5
     - clock tree
     - -52.3 (``cycle_start``, estimated wires)
     - 
     - 
     - 
     - 
     - 13,929
   * - 12c ``dmu_fast``: logic moved to LVT (taken)
     - 6a1f454
     - detailed route
     - -9.7 (``cycle_start``, route stage's extraction)
     - -95.4 (flow)
     - -2.4 (flow, both corners)
     - 0
     - 0 (router)
     - 14,012
   * - 12d ``dmu_fast``: placement with the tree's share (failed)
     - 6a1f454
     - global route
     - -21.8 (flow)
     - -340.8 (flow)
     - +7.6 (flow)
     - 
     - 
     - 
   * - 13 ``dmu_fast``: ECO stage, GDS, whole sign-off
     - 7c1d515
     - ECO, GDS, whole sign-off: SIGNOFF FAIL on slack (and record, without ``--record``); own skew check fails at FF
     - -19.1 (sign-off, SS)
     - -356.3 (sign-off)
     - -0.4 (sign-off, FF)
     - 
     - 0 (router); deck passes
     - 14,019
   * - 14 ``dmu_fast``: ``cycle_start``'s registers nearer the pin (failed)
     - 7c1d515
     - global route
     - -41.3 (flow)
     - -1,108.7 (flow)
     - -2.1 (flow)
     - 
     - 
     - 
   * - 14b ``dmu_fast``: ABC's area script (failed)
     - 7c1d515
     - clock tree
     - -63.6 (``cycle_start``, estimated wires)
     - 
     - 
     - 
     - 
     - 13,887
   * - 15 ``dmu_fast``: ECO against sign-off's reference (failed)
     - 7c1d515
     - ECO, fill, GDS
     - -21.4 (``cycle_start``, final extraction)
     - -425.6 (flow)
     - 
     - 
     - 
     - 
   * - 16 closing run of release 1.2 from a clean clone, all five levels (recorded)
     - dafbdf0
     - GDS and whole sign-off of the five levels: SIGNOFF PASS for ``dmu``, ``dmu_overrun``, ``dmu_coalesce`` and ``dmu_mask_guard`` with every own check and ``--release``; ``dmu_fast`` SIGNOFF OPEN (slack) and its skew check fails, as in run 13; every recorded figure equals run 11's and run 13's
     - +13.4 (base), +0.8 (``dmu_mask_guard``), -19.1 (``dmu_fast``), sign-off, SS
     - 
     - +2.4 (base), +4.1 (``dmu_mask_guard``), -0.4 (``dmu_fast``), sign-off, FF
     - 
     - 0 (router); deck passes
     - 
   * - 17 function checks of every level on the bench with counted resets
     - c0958a6
     - no layout change (databases rebuilt by the make rules); sign-off's lock, design, bench, gatesim, coverage, mutant and fault checks of the five levels, all passing
     - not run (run 16's figures stand)
     - 
     - not run
     - 
     - not run
     - 
