Run 11: closing run of release 1.1, all four levels from a clean checkout
=========================================================================

Run 11 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit b9ecccb, with ``build/`` linked to an empty folder, started at
14:43. It rebuilt the base from synthesis to GDS, signed it off and ran
its own checks, and then built, signed off and checked ``dmu_overrun``,
``dmu_coalesce`` (two ECO rounds) and ``dmu_mask_guard`` (metal only) in
turn, each as an ECO on its parent's routed database, from the make rules
end to end. ``signoff run --release`` was run on each level from the same
build as soon as its part of the run had finished, inside the revision's
copy with ``-D flow=flow`` for the revisions.

Later commits change the run records, README, the integration notes, the
protocol models' document, a review citation and the revision's Murphi
patch. ``make signoff`` applies that patch to the revision's copy, but
neither the flow nor the sign-off reads the Murphi model.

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

Every own check passed at every level: floorplan and scan, SLVT share
(7.1% in the base), skew, apply loop (+121.2 ps in the base, +13.5 ps in
the coalescing levels), the share of added and moved cells, scan shift
(6,257 flops in the base, 6,259 in the revisions) and four-state.

The run is deterministic at its pinned thread counts. Every figure that
runs/signoff.csv records for ``dmu`` equals run 09's, and so does every
figure of ``dmu_overrun`` and ``dmu_coalesce`` but the share, which now
divides by the base's 48,097 instances rather than run 07's 48,105
(0.0437% and 0.3701%). ``dmu_mask_guard`` took the same 12 spares and
rerouted the same 39 nets as run 10, and its report of spares and changes
compares equal with run 10's.

Times
-----

The base reached GDS at 16:08, 85 minutes after the start (79 in run
09), because CI and the hand-off views ran beside it, and its sign-off
ended at 16:21. ``dmu_overrun`` was signed off at 17:15, ``dmu_coalesce``
at 18:15 and ``dmu_mask_guard`` at 19:03. The metal-only route took 18
minutes, against 11 in run 10, because the coalescing level's release
run shared the cores.

Not checked
-----------

The release runs ran beside the next level's ECO stage, so their times
are not comparable with run 09's. CI ran from commit ad48610, before the
revision's Murphi patch and these records landed.
