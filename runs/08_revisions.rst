Run 08: the two revisions on the signed-off base
=================================================

Run 08 builds the two late changes as ECOs on run 07's routed database,
with the clock tree frozen. Each revision's RTL, model and bench changes
are patches in eco/, applied to a copy (``build/eco/REV``), resynthesized
there, and patched into its parent's routed database by
``scripts/eco_patch.py`` through the ECO stage, fill and GDS
(``make eco-layout-REV``). Sign-off runs inside the copy with
``signoff/REV.toml`` (``make eco-signoff-REV``), which compares the
result with the base's final database in its ``[frozen]`` table.

``dmu_overrun``
---------------

The patch script found 5 changed points among 8,505, proved the rest
equal with ABC, and changed them by adding the two new registers and
replacing three nets of the database by the revision's:

.. code-block:: text

   8505 functional points, 3185 differ in structure, 3 new registers, 1 registers gone
   points changed: 5 (listed in build/eco-patch/dmu_overrun/points.txt)
   cells added: 11, with the reused spares 0.03% of 48105 instances
   u_counters.error_q[6]$_SDFF_PN0_ joins chain 3 between u_write_log.used[3]$_SDFF_PN0_ and u_counters.source_id[1]$_SDFFE_PN0P_
   u_counters.err_overrun_q$_SDFF_PN0_ joins chain 3 between u_write_log.stored_q[6]$_SDFF_PN0_ and g_port[1].u_port.rsp_data[14]$_DFF_P_

The register that Yosys renamed (``s_axi_awready_q``, kept as
``s_axi_wready_q`` in the revision) was paired by its function and keeps
the database's name. The repair on the parent's extraction found 6 FF hold
endpoints (worst -14.6 ps) and ended at +4.1 ps. The incremental route
started with 204 faults and ended with none after four passes.

The first sign-off run failed only ``frozen``: the clock tree comparison
printed a name with brackets that the ``except`` pattern did not match.
With the pattern mended, the second run gave SIGNOFF PASS (28 checks) and
was recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 07)
     - ``dmu_overrun``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS (ps)
     - +13.4
     - +3.3 (output ``rx3_up``)
   * - Hold slack at FF (ps)
     - +0.9
     - +4.1
   * - Cells added, removed, resized, moved
     -
     - 19, 9, 0, 0
   * - Share of the base's instances added or moved
     -
     - 0.04% (limit 1%)
   * - Nets rerouted
     -
     - 84
   * - Scan flops, chain 3
     - 6,257, 881
     - 6,259, 883
   * - Apply loop at SS (ps)
     - +111.0
     - +110.7
   * - Synthesized cells
     - 41,052
     - 41,013

The ``rx3_up`` output lost 58 ps of its 61 ps, because the patch's event
term takes the core reset, whose synchronizer output also gates the
ready outputs. The own checks passed on the revision (floorplan and scan,
SLVT share, share of changed instances, apply loop, scan shift through
6,259 flops, four-state) except ``make skew``, whose figures are the
frozen base's.

``dmu_coalesce``
----------------

Coalescing is patched into ``dmu_overrun``'s routed database. The patch
script found 64 changed points in the apply window. Copying each point's
cone would have added 2,613 cells, because one changed signal feeds 484
window inputs, so the script first replaced 16 of the database's nets by
the revision's (two rounds) and then copied the 55 points that still
differed:

.. code-block:: text

   8505 functional points, 3029 differ in structure, 0 new registers, 0 registers gone
   rectification round 1: 9 nets replaced, 566 changed points before, 55 after
   rectification round 2: 7 nets replaced, 55 changed points before, 49 after
   cells added: 146, with the reused spares 0.36% of 48115 instances
   spares reused: 27

The first ECO repaired on the parent's extraction, as for the overrun
flag. The new cones had no parasitics there, the repair read every path
met, and sign-off found the window 176 ps short at SS on 1,001 endpoints
and the ``rx3_up`` output 194 ps short. Coalescing is therefore repaired
on estimated wires for every net (``eco/coalesce_repair.tcl``), which
read -250.2 ps before repair and +21.0 ps after, with 54 cells resized and
6 buffers added. Routed, that round still missed by 28.0 ps on 8 window
endpoints (sign-off, SS), while equivalence, the frozen table and every
other check before the run was stopped passed:

.. code-block:: text

   fail setup/func/SS: -0.027983 ns (at least 0), g_port[4].u_port.held$_SDFFE_PN0P_/QN to u_apply.valid_q[0]$_SDFF_PN0_/D; 8 of 13680 endpoints miss, by 0.06218 ns in all

A second round now repairs on the first round's own extraction, by
sizing alone (``eco/revision_repair.tcl``). It read -28.0 ps, resized
3 cells, read +1.1 ps after, and routed 11 nets again.
Its route ended clean after three passes (180 faults after the first),
where the first round's took seven (1,516 after the first).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 07)
     - ``dmu_coalesce``, first round
     - ``dmu_coalesce``, second round
   * - Sign-off verdict
     - SIGNOFF PASS
     - setup missed (run stopped)
     - SIGNOFF PASS
   * - Setup slack at SS (ps)
     - +13.4
     - -28.0 (8 endpoints)
     - +0.6 (``entry_q[130]`` to ``lane_bank[9]``)
   * - Hold slack at FF (ps)
     - +0.9
     - +4.1 (flow)
     - +4.1
   * - Cells added, removed, resized, moved against the base
     -
     -
     - 171, 107, 56, 2
   * - Share of the base's instances added or moved
     -
     -
     - 0.36% (limit 1%)
   * - Nets rerouted against the base
     -
     -
     - 690
   * - Apply loop at SS (ps)
     - +111.0
     - not measured
     - +37.4
   * - Synthesized cells
     - 41,052
     -
     - 41,265

The ECO repaired on the parent's extraction read -149.5 ps on the apply
loop. The own checks of the second round passed
(floorplan and scan, SLVT share 7.1%, share of changed instances, apply
loop, scan shift, four-state) except ``make skew``, whose figures are the
frozen base's. Coalescing used 73.6 ps of the apply loop, within the
150 ps that the plan reserves, and the 8 window paths that the first
round missed needed only sizing on the routed wires.

The second round was run by hand with the commands that the make rules
of commit b870926 give, writing into a side folder that was then copied
over the revision's flow folder. The make rules now keep the first round
in ``flow/first``, and ``make -n`` plans no stage for either revision.

Hand-off
--------

``make handoff`` wrote the views of the three levels from their final
databases and read them back. The comparison of levels found the LEF
pins of ``dmu_overrun`` and ``dmu_coalesce`` equal to the base's in
name, direction, layer and shape, and their pin order files equal to the
base's.
