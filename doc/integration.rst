Squilla-DMU chip integration
============================

The block ``dmu`` is one replicated design-memory unit, hardened flat in
ASAP7 on a 239.76 by 119.88 um die. The chip carries two of them, one for
each mirrored region. Four levels are delivered, each with the same
outline, pins and clock tree: the base ``dmu``, its two revisions
``dmu_overrun`` and ``dmu_coalesce``, and ``dmu_mask_guard``, a
metal-only revision of ``dmu_coalesce``. You place one level on the chip,
with the views of that level's hand-off folder.

The base gives SIGNOFF PASS in its recorded sign-off run (run 09 of the
run records, in ``runs/signoff.csv``), and the project's own checks pass
on it. Every figure below comes from that run unless another run is
named.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period, functional mode
     - Period, scan shift
     - Relation
   * - ``clk``
     - 943 ps
     - 10 ns
     - Core clock
   * - ``aclk``
     - 1886 ps
     - 10 ns
     - ``clk`` divided by two. Its rising edges coincide with every other
       rising edge of ``clk`` at the pins.

The two clocks come from your clock generator on two pins, and you must
bring them to those pins with at most 20 ps of skew between them at every
corner. The block has no synchronizer between them. Its constraints add
the 20 ps to the uncertainty of every path between the two clocks, so
such a path is timed with 48 ps of setup and 28 ps of hold uncertainty
(28 and 8 ps within one clock). Every such path meets setup and hold at
SS, TT and FF with the full 20 ps counted.

Port budgets count from the mean clock arrival at the block's registers.
Your tree should therefore clock your own port registers at that arrival,
or you must take the difference out of your side of the budgets. Both
clock pins are on the west edge, where the block's trees start.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 329 ps
     - 243 ps
     - 196 ps
   * - ``aclk``
     - 325 ps
     - 249 ps
     - 206 ps

The registers on port paths of ``clk`` lie within 16.2 ps of the mean
arrival at SS (the sign-off limit is 5% of the period, 47.2 ps), and the
slew at the clock pins is at most 37.3 ps (limit 60 ps). The arrival
figures are those of the sign-off report of the run. The Liberty models
include the insertion delay in their arcs.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are
active low and asserted asynchronously, and the block releases each on
the second rising edge of its clock after the pin rises. No port accepts
a transfer while the logic behind it is in reset, and the core's readies
fall as soon as ``rst_n`` falls. An AXI reset alone leaves the core
running with its configuration, which is held in ``clk`` registers.

A core reset is not local to one chip, and the order of resets on the
board must follow these rules:

* A core reset of one chip's unit loses its write log and receive queues,
  and its sequence numbers restart at 0. You must reset every unit of the
  mirrored region and its link fabric together, and reload the design
  memory through commits before its reads are trusted. A sequence error
  on the other chips shows a reset that broke this rule. The bench run
  ``test=core_reset`` covers the restart of the sequence numbers.
* Each link neighbor must be out of reset before ``rst_n`` is released,
  and ``rst_n`` must be asserted whenever a link neighbor is reset.
  Otherwise the initial receive credits are lost. No block-level test can
  show the neighbor's state, so this rule rests on the specification
  alone.

In functional mode ``rst_n`` reaches the registers within one ``clk``
period (943 ps) and ``aresetn`` within one ``aclk`` period (1,886 ps)
after they change at the pins, and they have no hold check. In scan shift, ``test_mode`` bypasses the synchronizers and the
tester drives the resets directly.

Link neighbors
--------------

The transmit link and the four receive links are synchronous to ``clk``,
with the port budgets below. Any clock crossing on the way to another
chip belongs to the link neighbor. The neighbor must:

* send nothing on a link and count no credits for it while its ``up``
  output is low, and count from zero when ``up`` rises,
* send a record on ``rxK_data`` only with a credit for the record's
  queue, which is its source ID bits 3 to 2, and deliver source s on
  receive link s mod 4,
* grant transmit credits on ``tx_credit`` only after ``tx_up`` rises,
  with at most 64 granted and not yet used, and take a record on every
  clock in which ``tx_valid`` is high, because the transmit link has no
  ready,
* multicast every chip's records to every chip of the region, this chip
  included, since the local replica is written only through the fabric.

The record format, the credit return and the checks on received records
are in the interface specification (Transmit link, Receive links).
Software must also follow the specification's rules for ``SOURCE_ID``,
``SOURCE_MASK`` and the limit of 63 writes of one chip in a design cycle
(Chip integration). The board holds ``cycle_start`` low at a chip that has
left the region until it joins again, because each ``cycle_start`` that
the chip samples sends an end record that sets ``ERROR.foreign`` on every
chip.

Pins
----

Every signal pin is on the south or west edge, and north and east have
none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - South
     - M5
     - 1,141
     - West to east: write port, read ports 0 to 15 (each request then
       its response), transmit link, receive links 0 to 3.
   * - West
     - M4
     - 131
     - South to north: ``cycle_start``, ``commit_done``, scan, AXI4-Lite
       write channels, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, AXI4-Lite
       read channels, ``err_irq``.
   * - Whole die
     - M9
     - ``VDD``, ``VSS``
     - Supply feed points (see Power).

Each bus is placed least significant bit first. The south pins are
0.024 um wide and 0.192 um deep, about 0.206 um apart, and leave 2.16 um
free at each end of the edge. The west pins are 0.192 by 0.024 um and lie
between the write log and the bank row, from 37.6 to 73.6 um above the
south edge in the base's pin-order file.

The exact order comes with each level as ``LEVEL.pins``, which
``make handoff`` writes from the level's routed database. It has one line
a pin: edge, order along the edge (from 1, west to east on the south
edge, south to north on the west edge), pin name, layer and the centre of
the pin in um. Supplies are left out of it.

Power
-----

The block is fed from your grid above M9 at 16 um square feed points on
a 20 um array across the die, ``VDD`` and ``VSS`` alternating, 12 by 6
points and 36 for each rail. The abstract's ``VDD`` and ``VSS`` pins are
the parts of each rail's M9 straps (1.6 um at a 5.4 um pitch) that lie
under its points. You must feed each rail at all of its points, because
the block's drop was computed for that feed.

The block's share of the static drop is the specification's 3% of the
supply on each rail, from the feed points to its cells. The sign-off run
measured 0.98% on ``VDD`` and 1.06% on ``VSS`` with the workload's
activity at TT, where the block draws 161.7 mW, 145.2 mW of it in the
SRAMs. The drop of your grid up to the feed points adds to the block's,
so your own budget must leave the block its 3%.

Port budgets
------------

Each budget is the part of the clock period that belongs to your side of
a port, counted from the clock edge at the block's mean arrival. An input
may change at its pin from 0 to the budget after that edge. An output
changes no earlier than that edge and is stable at its pin from the
budget before the next edge. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driving it and 5 fF of load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in, out (ps)
   * - Write port
     - ``wr_*``
     - ``clk``
     - 380
   * - Read ports
     - ``rdN_*``
     - ``clk``
     - 380
   * - Transmit link
     - ``tx_*``
     - ``clk``
     - 470
   * - Receive links
     - ``rxK_*``
     - ``clk``
     - 470
   * - Design cycle
     - ``cycle_start``, ``commit_done``
     - ``clk``
     - 500
   * - AXI4-Lite and interrupt
     - ``s_axi_*``, ``err_irq``
     - ``aclk``
     - 940
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 282.9 (30% of the period)
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 565.8 (30% of the period)
   * - Resets, to the outputs that they gate
     - ``rst_n``, ``aresetn``
     - ``clk``, ``aclk``
     - 282.9, 565.8

These are the specification's limits in ``signoff/dmu.limits.toml`` and
the entries under ``[[timing.port]]`` in ``signoff/dmu.toml``. In scan
shift the functional ports keep the same budgets against the 10 ns
clocks, and the scan ports and resets get 3 ns. ``scan_en`` and
``test_mode`` are held at 0 in functional mode and at 1 in scan shift,
and have no budget. The sign-off run met every port budget.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/LEVEL``, for ``dmu``, ``dmu_overrun``, ``dmu_coalesce``
and ``dmu_mask_guard``. It reads the base from ``build/flow/final.odb`` and
``final.gds``, and each revision from ``build/eco/LEVEL/flow/final.odb`` and
``final.gds``, which its ECO stage writes. A level whose database or GDS
is missing stops the target with a message that names the file. Give
``HANDOFF_LEVELS`` to write fewer levels, or make one level alone with
``make handoff-LEVEL``. Every view but the two copies is written in its
own ``openroad`` session on 4 threads, from the level's copy of its
database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL.odb``
     - Routed database
     - A copy, renewed only when the source's content differs
   * - ``LEVEL.gds``
     - Layout
     - A copy of the stream that the flow wrote
   * - ``LEVEL.lef``
     - Abstract: pins, and an obstruction on every occupied layer over
       the whole block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL.v``
     - Netlist without taps, fillers and decaps
     - ``scripts/write_netlist.tcl``
   * - ``LEVEL.spef``
     - Parasitics
     - ``extract_parasitics`` with the kit's one set of extraction rules
   * - ``LEVEL_func_slow.sdc``, ``LEVEL_func_fast.sdc``,
       ``LEVEL_scan_shift_slow.sdc``, ``LEVEL_scan_shift_fast.sdc``
     - The block's constraints of each mode at SS and at FF, resolved on
       the built tree
     - ``write_sdc`` after reading ``constraints/dmu_MODE.sdc`` with the
       SPEF, one corner a session
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model at SS and at FF
     - ``write_timing_model``, one corner a session
   * - ``LEVEL.pins``
     - Pin order
     - ``flow/handoff.tcl`` with ``HANDOFF_VIEW=pins``

Each timing model is written in a session that has loaded one corner's
libraries alone. With both corners loaded, the fast model would get the
slow clock-to-output and hide hold misses at your level. The models are
made with ``constraints/views/dmu_views.sdc``, which reads the functional
constraints without ``set_driving_cell``, because the model would
otherwise count the driving cell into every arc, the clock pins' too,
while your level adds its own drivers. They keep the block's derates.

The constraints of each mode give every port budget against a register
clock pin near the mean arrival (``-reference_pin``), so they serve for
flat timing of the netlist with its SPEF and not with the Liberty model,
which has no inner pins. Each file serves one corner: time SS with
``LEVEL_MODE_slow.sdc`` and FF with ``LEVEL_MODE_fast.sdc``. Each refers
every budget to the register nearest that corner's mean arrival, which
is the register that sign-off took in that mode and corner, and the two
corners' registers differ. The clock gates' arcs are read without their
condition ``(ENA) + (!ENA * SE)``, as sign-off reads them, because
OpenSTA passes no clock edge through a gate whose ``SE`` is held at 1. In
scan shift your own session must do the same, or the gated registers
lose their clock.

The macro in the abstract, the cell in the Liberty models, the module in
the netlist and the design in the SPEF and GDS are named ``dmu`` at every
level. The tools write these views under the database's block name,
which OpenROAD's database offers no way to change, and the Liberty cell
keeps the same name so that it matches the abstract. The level's name
is carried by the folder, the file names and the Liberty libraries
(``dmu_overrun_slow``, for example).

``make handoff`` reads every level's views back and fails if any check
fails. The netlist must link with its 1,272 ports, the abstract's pins
must match them, the fast model must be faster than the slow one at every
output, the SPEF must annotate every loaded net, and each SDC must read on
the netlist. Every port delay of each SDC must also refer to the same
register as the constraints that the level's sign-off run read in that
mode and corner (``timing/MODE/CORNER/effective.sdc`` in its output), so
``make handoff`` runs after ``make signoff``. Then the abstract's pins (name, direction, layer and shape)
and the pin order of every level are compared with the base's, and each
level's pin order with its own abstract. ``make handoff-faults`` shows
these checks failing on damaged views, on an SDC whose ``clk`` and
``aclk`` reference registers are swapped, and on a pin order with two
pins swapped.

The views of all five levels were written by ``make handoff`` (commits
4a4986c and 70a401d, whose hand-off scripts are the same) from the databases and GDS of run 16, the closing run of release
1.2, and read back against its sign-off runs. Every SDC names sign-off's
reference registers, and every level's LEF pins and pin order compare
equal with the base's.

Revisions
---------

The revisions are ECOs on the routed base, with the base's outline,
pins and clock tree. Each may add or move at most 1% of the base's
instances, and its new flops join existing clock leaves and scan chains.
Register addresses and bit positions of each change are in the interface
specification's section for its revision.

``dmu_overrun``
~~~~~~~~~~~~~~~

A sticky AXI4-Lite status bit is set when ``cycle_start`` arrives before
``commit_done``, and it is ORed into the existing error interrupt.
``err_irq`` can therefore rise on an overrun, and software that serves
it must read the new bit too. The revision is built from the base
database and stands alone.

Its ECO (run 09) added 21 cells, reused 5 spare cells, removed 9 and
moved none (0.04% of the base's instances), and rerouted 80 nets. It
gives SIGNOFF PASS with setup +2.4 ps at SS (the ``rx3_up`` output, which
the patch's reset term loads) and hold +4.1 ps at FF. The two new flops
join scan chain 3, which grows to 883 flops, and the scan shift
simulation passes all 6,259 flops. Pins, pin order, outline and clock
tree are those of the base, with the two new flops on existing ``clk``
leaf nets.

``dmu_coalesce``
~~~~~~~~~~~~~~~~

This revision contains ``dmu_overrun`` and adds coalescing in the apply
window. Within an apply group, a later record to the same address as an
earlier one replaces it, so the group no longer stops at that bank. The
one-cycle apply loop and the commit target of 110 clocks must still hold.
The revision is delivered apart from ``dmu_overrun`` because it depends
on approval of last-writer semantics.

Its ECO (run 09) starts from ``dmu_overrun``'s routed database and takes
two rounds. Against the base it adds 176 cells, removes 107, resizes 60
and moves 2 (0.37% of the base's instances), with no new flop. It gives
SIGNOFF PASS with setup +0.8 ps at SS on an apply window path and hold
+4.1 ps at FF, and its apply loop keeps +13.5 ps at SS. Pins, pin order,
outline and clock tree are those of the base.

``dmu_mask_guard``
~~~~~~~~~~~~~~~~~~

This revision contains ``dmu_coalesce`` and refuses a ``SOURCE_MASK``
write while ``commit_done`` is low, or in the clock that samples
``cycle_start``. A refused write completes with SLVERR and leaves the
mask unchanged. Every other access behaves as in ``dmu_coalesce``, and
``ID`` reads 0x444D0210 (version 2), so that software can tell the
stepping. Between commits a mask write still takes effect at once, and
the rules for a chip that leaves or joins the region stand.

A driver must check the response of every ``SOURCE_MASK`` write. After
SLVERR it waits for ``commit_done`` (``STATUS`` shows the commit state),
writes the mask again and reads it back. A driver for earlier steppings
that ignores the response loses the change on this one, for example
after an ``aresetn`` alone in mid-commit, when start-up code rewrites
the mask.

The revision is made in metal alone on ``dmu_coalesce``'s final
database, so its base layers are those of ``dmu_coalesce``, cells and
fill included. Pins, pin order, outline and clock tree are the base's.
Its ECO (run 10) rewires 11 spare gates and one spare buffer of the
register block's cluster and reroutes 39 nets. The sign-off's frozen
check reads 0 changes in base layers, pins, pin order, outline and clock
tree against ``dmu_coalesce``, and setup at SS (+0.8 ps) and hold at FF
(+4.1 ps) stay those of ``dmu_coalesce``. The guard's own path from
``cycle_start`` keeps +8.7 ps of setup at SS.

Faster grade ``dmu_fast``
-------------------------

``dmu_fast`` is the function of ``dmu_mask_guard`` (ID 0x444D0210,
registers and behaviour unchanged, so software is the same) implemented
again for 833 ps on ``clk`` and 1666 ps on ``aclk``, in the same outline,
pin sides, pin layers and pin order, so that it drops into the same
place. It is not an ECO of the released layout: its cells, placement,
tree and wires are its own.

It is not signed off. At 833 ps its sign-off run (run 13) passes every
check but slack: setup at SS misses by 19.1 ps on ``cycle_start``, on 30
endpoints of the sequencer's commit state, and hold at FF by 0.4 ps on
one SRAM write data pin. Each stands in signoff/pending. Do not plan
with the grade at 1.2 GHz until a later run signs it off.

What differs for integration:

* Clocks: 833 ps and 1666 ps, with the same relation between them, the
  same 20 ps of skew allowed between the two pins and the same
  uncertainty and derates.
* Port budgets: the same delays outside the block as the base's (380,
  470, 500 and 940 ps), so the time inside shrinks by 110 ps (220 ps on
  AXI4-Lite). Your launch and capture registers keep the same budgets.
* Power: 183.4 mW at TT on the bench's workload, 164.0 mW of it the
  SRAMs' at the specification's 3.4 mW a bank and 4.53 mW a two-port
  SRAM; static drop 1.12% (run 13).
* Threshold flavours: 78.2% LVT, 13.6% RVT, 8.2% SLVT of the cells, so
  the grade leaks more than the base.
* Views: ``make handoff-dmu_fast`` writes them into
  ``build/handoff/dmu_fast`` inside the grade's tree, with the grade's
  own constraints, and ``make handoff`` compares its LEF pins and pin
  order with the base's. Its timing models are ``dmu_fast_slow.lib`` and
  ``dmu_fast_fast.lib`` in that folder. The base's own fast-corner model
  is also named ``dmu_fast.lib``, in ``build/handoff/dmu``; the folder
  tells them apart. The views were written from run 16's database,
  which repeats run 13's, and read back: the netlist links with its
  1,272 ports, the LEF's pins match it (131 on M4, 1,141 on M5), the
  fast model is faster than the slow one at every output, and each
  mode's SDC at each corner (with the 833 and 1666 ps clocks) reads on
  the netlist and names the reference registers of the grade's sign-off
  run. Its 1,274 LEF pins equal the base's in name, direction, layer and
  shape, and its 1,272 signal pins are in the base's order.

Estimates and unchecked items
-----------------------------

* The SRAMs (``fakeram7_256x34`` and ``fakeregfile_64x64``) have
  typical-only Liberty views, which the constraints derate by 10%. The
  timing of paths through the SRAMs, at SS and FF alike, rests on those
  views, and their power is the specification's 3 mW a bank and 4 mW a
  two-port SRAM. The slack of those paths, the power and the static drop
  are therefore estimates.
* The GDS places the 16 ``fakeram7_256x34`` and 5 ``fakeregfile_64x64``
  cells but does not define them, because the kit has no layout for
  them. A chip-level DRC or LVS of the GDS does not see the SRAMs.
* The kit has no antenna rules, so the antenna check had nothing to
  judge, and the abstract carries no antenna values. Nets that cross the
  block's edge are not checked for antennas by the block.
* The kit has no LVS deck, so the LVS check traces metal to pins.
* The clock skew budget of the plan is met on the routed wires (run 09,
  ``make skew``): gated ``clk`` branches lie within 8.7 ps (SS) and 6.5 ps
  (FF) of the free registers' mean, and ``aclk`` reaches its registers
  6.0 ps before (SS) and 9.8 ps after (FF) ``clk``. The timing models
  include these arrivals in their arcs.