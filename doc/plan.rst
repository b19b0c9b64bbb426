Squilla-DMU plan
================

Squilla-DMU is the replicated design-memory unit of an emulator board's
interconnect chip. It keeps one replica of a 4096-word memory in 16
SRAM banks, serves 16 read ports from it, and applies every chip's writes
in one global order during a commit. The chip carries two units, one per
mirrored region, for a board of up to 16 chips. The block is hardened
flat as ``dmu`` in ASAP7, timed at SS 0.63 V 100 C with a 943 ps core
clock. What the block does at its pins is in the interface
specification. This document gives how it is built, why, and the sizes
and margins that follow.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``dmu_read_port``
     - 16
     - Two-entry request buffer, bank mapping, own grant, response select
       and response register.
   * - ``dmu_bank``
     - 16
     - Request select by port priority, write select from the apply
       lanes, bank input and output registers, parity generation and
       check, one ``dmu_bank_ram``.
   * - ``dmu_rx_link``
     - 4
     - Record checks, receive buffer (``dmu_queue_ram``) with four
       16-entry queues, end flags, write pointers, credit return.
   * - ``dmu_sequencer``
     - 1
     - Commit control, per-source read pointers, record pick in global
       order, buffer reads.
   * - ``dmu_apply``
     - 1
     - Window of 12 records in global order and the four apply lanes.
   * - ``dmu_write_log``
     - 1
     - Write capture, end records, the 64-entry log (``dmu_queue_ram``).
   * - ``dmu_tx_framer``
     - 1
     - Log read and record transmit with the credit count.
   * - ``dmu_regs``
     - 1
     - AXI4-Lite slave, ``aclk`` registers, parity error log, interrupt.
   * - ``dmu_counters``
     - 1
     - Core registers on ``clk``: configuration, sticky errors, status,
       event counters.
   * - wrappers
     - 
     - ``dmu_bank_ram`` (fakeram7_256x34), ``dmu_queue_ram``
       (fakeregfile_64x64), ``dmu_clock_gate`` (ICG cell),
       ``dmu_reset_sync``.

Every flop but those of ``dmu_reset_sync`` has a synchronous reset or
none, so that it can become a scan flop. The two resets are synchronized
by ``dmu_reset_sync`` (asynchronous assertion, release on the second
edge), which ``test_mode`` bypasses. The ready outputs, ``commit_done``
and the link ``up`` outputs are ANDed with the synchronized core reset,
so they fall as soon as ``rst_n`` falls.

The bank count is ``NUM_BANKS`` in ``dmu_pkg``. The address map in the
interface specification is for 16 banks. For 17 or 18 banks, the bank is
the address modulo the bank count and the row is the quotient, which
keeps every address in a distinct place.

Read pipeline
-------------

Latency is five clocks from the edge that accepts a request to the edge at
which you sample the response.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
     - Work before it
   * - 1
     - Port request (oldest entry of the port buffer)
     - At the port's pins
     - Input select, bank mapping
   * - 2
     - Bank input
     - At the bank's pins
     - Grant, 16-to-1 row select, wire to the bank
   * - 3
     - SRAM address latch
     - Inside the macro
     - None
   * - 4
     - Bank output
     - At the bank's pins
     - SRAM clock-to-output, parity check
   * - 5
     - Port response
     - At the port's pins
     - 16-to-1 data select, wire to the port

Every port broadcasts its oldest request as a one-hot bank vector and a
row to all banks. A bank serves the lowest-numbered port that requests
it. A port computes its own grant from the same broadcast (no
lower-numbered port requests its bank), so no grant travels back across
the die. The port knows when its data arrives, because the latency is
fixed, and selects the bank output with its bank index delayed by three
clocks.

The port buffer holds two requests: the port request register and one
entry behind it. ``rdN_req_ready`` is a register whose next value is high
when the port will hold at most one request after the edge and no commit
is open or opening. It depends on the port's own grant, so a port with
no conflict takes a request on every clock.

Commit
------

``cycle_start`` is sampled by a register in ``dmu_sequencer``, and by the
ready registers of the read ports and the write log, which use it to
drop their readies on the same edge. On that edge the commit opens (or is
counted if one is open), and the write log will append its end record.

A commit runs in three phases:

1. Drain. The bank input registers still serve held reads. No record is
   written while any port holds a request. Records are already picked
   and fill the apply window.
2. Apply. The sequencer picks records in global order, and the apply
   window writes them to the banks.
3. Close. When every taking part source is drained, the picks in flight
   have reached the window, the window is empty and the apply lanes are
   empty, ``commit_done`` rises on the next edge. The last record is then
   in its bank input register and reaches the SRAM on that same edge,
   two edges before any read accepted after ``commit_done`` can reach
   the SRAM.

When a commit opens, the sequencer takes the source mask in force from
``SOURCE_MASK``, marks every source outside it drained, and starts its
pick at source 0. The receive links check records against
``SOURCE_MASK`` as written, so that the end record of a leaving source
is dropped instead of waiting in its queue for a commit that never
takes it (see Protocol models). The pick pointer does not carry over between commits,
so every chip starts each commit at the same source.

Record pick
~~~~~~~~~~~

The sequencer keeps a read pointer for each of the 16 queues (5 bits,
with a wrap bit) and compares it with the write pointer that the receive
link exports. It sees each entry's end flag in flops beside the buffer,
so it knows an end record at pick time without reading it.

In each clock the sequencer fills up to four pick slots in global order.
Starting from its pick pointer, it visits the sources that are not
drained in ascending ID, wrapping, and gives each the next slot. It stops
at the first source that has no entry, at the second visit to a link in
this clock (one buffer read per link per clock), and when the window
would have no room for the records picked (it counts the window's
registered occupancy and the records still in flight). An end record
fills a slot, marks its source drained and frees its entry, and reads
nothing. Any four consecutive source IDs lie on four distinct links, so
with every source taking part a pick fills four slots.

The pick drives the buffer read address directly, so the buffer latches
it on the pick edge and its output register holds the record one clock
later. The record enters the window on the next edge with its bank and
row computed. The entry is freed at pick time, and the receive link
returns its credit.

The sequencer counts window room in a credit register of 12. A picked
write record takes one credit on the pick edge, and every record that
the window issues returns one on the issue edge. A slot's credit thus
comes back three clocks after its pick at best (pick, buffer read,
issue), and 12 credits sustain four records a clock. End records take
no credit.

Apply window
~~~~~~~~~~~~

The window is a shift register of 12 records, position 0 the oldest. In
each clock, while writes are allowed, it issues the longest prefix of
positions 0 to 3 whose records are valid and go to distinct banks, loads
them into the four apply lanes, and shifts by that count. Incoming
records join behind the last valid position.

The bank compare and the shift form a one-cycle loop (six 4-bit
compares, a prefix count and the select of twelve 5-input shift muxes).
It is designed with 150 ps of slack at SS, so that the coalescing change
can add a row compare beside each bank compare.

The pick sees only registered room, and a record spends two clocks between
pick and window, so at four records a clock twelve records are held
between a pick and its issue. Eight entries would cap the rate at about
2.7 records a clock.

The apply lanes are registers near the middle of the die. Each carries
a one-hot bank vector, the row and the data with its parity, and every
bank selects the lane that names it into its bank input register.

Links and the write log
-----------------------

A receive link writes each accepted record into its buffer at queue
``source[3:2]`` and the queue's write pointer, and sets the entry's end
flag. Credit returns wait in a counter for each queue and leave at one a
clock, queue by queue in turn. After ``rxK_up`` rises, each counter
starts at 16.

The write log captures a write or an end record into an input register
and writes it into the log buffer on the next edge. The transmit framer
reads the head entry when it holds a credit and the log is not empty,
and sends it from its output register two clocks later. It can read on
every clock, so records leave back to back.

Registers
---------

The AXI4-Lite slave in ``dmu_regs`` runs on ``aclk``. It reaches the core
registers in ``dmu_counters`` through a four-phase request and
acknowledge pair. Both ends are registers on related clocks, so no
synchronizer is needed, and every request is served exactly once
whatever the phase of ``aclk``. The request carries address, write flag
and data, held until the acknowledge. The core side resets its
acknowledge with the core, and the AXI side ends a request with SLVERR
when it sees the core in reset, so no stale request survives either
reset.

``err_irq`` is an ``aclk`` register fed by the OR of the core's sticky
error bits and the parity log's valid bit.

Clocks
------

``clk`` and ``aclk`` come from the chip's clock generator on two pins.
``aclk`` is ``clk`` divided by two, with its rising edges on every other
``clk`` rising edge at the pins, so every path between the two clocks is
timed as a single-cycle ``clk`` path of 943 ps. The two pins may be up to
20 ps apart at any corner, and the constraints add that to the
uncertainty of every path between the clocks. No synchronizer is needed
between them, and the sign-off configuration declares them related.

The ``clk`` tree enters from the west edge, runs a trunk to the middle of
the die and spreads by region. The SRAM clock pins are joined to the
register tree after the tree is built. Each SRAM clock pin (25 fF) gets a
BUFx12 of its own beside the macro, fed from the tree net whose arrival
brings the pin closest to 50 ps before the mean arrival of the registers
that drive the SRAM's inputs. The SRAMs need 50 ps of input hold, and
clocked that early they meet most of it without hold buffers and give the
same time to their read paths. The ``aclk`` tree is balanced to the
``clk`` tree's insertion delay at the registers that cross between the
clocks. Registers on port paths stay within the port skew limit of the
sign-off rules (5% of the period or 30 ps from the mean arrival).

The tree builder puts the 65 clock gates of ``clk`` on a tree of their
own and balances it against the register tree by its mean alone, which
left gated branches up to 54 ps early and 21 ps late at SS. After the
tree is built, each gate is trimmed to the free registers' mean at SS: a
late gate moves up one level of its tree, and an early one gets BUFx4
cells ahead of its clock pin (about 26 ps each at SS), in two passes.

Those trims and the ``aclk`` balance are set on estimated wires, and the
routed tree lands up to 20 ps away from them. The ECO stage finishes them
on the routed wires, timed with the extracted parasitics of both corners.
A cell's L, R and SL flavours share its footprint and pins, so a flavour
swap changes a delay without moving a wire. Each gated branch outside 60%
of its budget has three knobs: its clock gate (R as synthesized; L is
about 10 ps faster at SS and 3 ps at FF, SL about 15 and 5), the buffers
of its own tree below the gate, and the trim buffers that feed it alone.
``aclk`` has its balance chain, whose first N buffers may take another
flavour, and its own tree. Each knob's settings are timed one at a time,
every combination is predicted from their sum, and the three best
predictions are timed again; the one with the smallest share of the
budgets wins, with one hundredth of a share charged for each swap.

Skew budget
~~~~~~~~~~~

The skew budget follows from the hold and setup budgets.

* Hold. A scan link or short data path starts with at least the flop's
  clock-to-output, 28 ps at FF less the 5% early derate, and the
  capturing flop needs its hold time (-4 ps) and the 8 ps of hold
  uncertainty. Two linked registers may therefore differ by about 20 ps
  at FF before the link needs a hold buffer. The tree's own spread is
  larger, and hold repair mends those links, so the budget does not bound
  the whole tree. It keeps the clock gates from adding to that spread.
* Setup. The apply window's one-cycle loop runs from free registers to
  the window's gated registers. Its 182 ps of slack at placement, with
  ideal clocks, must keep the 150 ps reserved for the coalescing change,
  which leaves 32 ps between the window's branch and the free registers
  at SS.
* Between the clocks. The crossing paths carry 28 ps of hold
  uncertainty, and the shortest of them (a register output through one
  gate) takes about 50 ps at FF, which leaves about 20 ps for the offset
  between the two trees and for derates.

So each gated branch's mean arrival must lie within 13 ps of the free
registers' mean at SS and within 8 ps at FF (half of one trim buffer at
each corner, and under half of the loop's 32 ps), and the mean arrivals
of ``aclk`` and ``clk`` within 15 ps of each other at both corners. The
SRAM clock pins are clocked early on purpose and are reported apart.
``make skew`` reports insertion delay and skew over every register and
SRAM clock pin of each clock, at SS and FF with the extracted wires, and
fails when a figure is outside this budget.

Test
----

Every flop but the four reset synchronizer flops becomes a scan flop
after synthesis. There are eight chains: chains 0 to 6 on ``clk`` and
chain 7 on ``aclk``, stitched by placement, each ending on a scan flop.
``test_mode`` bypasses the reset synchronizers, so the resets are
controlled from their pins during test. Clock gates are ICG cells with
``scan_en`` on their test enable, so every scan flop sees the clock while
shifting. Scan shift runs at 100 MHz on both clocks.

Floorplan
---------

The outline was sized once from the first synthesis and is fixed from
RTL freeze on. The synthesized netlist holds 5,366.9 um2 of cells, and
the 16 banks (8.93 by 42 um) and five two-port buffers (8.36 by 28 um)
add 7,171.4 um2. At 46% that needs 27,257 um2 of core. With a 2:1 die and
a 2.16 um margin on every side (eight rows), the core is 235.44 by 115.56
um (46.08%, 428 rows) and the die 239.76 by 119.88 um.

.. list-table::
   :header-rows: 1

   * - Outline, fixed at RTL freeze
     - Value
   * - Die
     - 239.76 by 119.88 um, 28,742.4 um2
   * - Core
     - 235.44 by 115.56 um, 27,207.4 um2
   * - Starting utilization
     - 46.08%

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North edge, full width
     - The 16 banks in eight facing pairs, the west bank mirrored (MY) and
       the east bank unmirrored (R0), so that both banks' pins face the
       channel between them. Pairs stand back to back. Each channel is
       (235.44 - 16 x 8.93) / 8 = 11.57 um, 11.556 um on the site grid,
       and holds its two banks' registers, parity and selects.
   * - South strip
     - Each read port's logic above its own pins, in pin order.
   * - Middle band, 73 um deep
     - Request broadcast, return selects, sequencer and apply window.
   * - South-east corner
     - The four receive buffers in a row above the receive link pins,
       pins facing west, with a channel of 8.1 um on the west side of
       each for its link logic.
   * - South-west corner
     - The write log above the write port, pins facing east, with the
       register block and counters above it.

The south edge carries 1,141 pins in the order of the interface
specification on M5, one every 0.206 um against a track pitch of 0.048
um, so about a quarter of the edge's M5 tracks carry pins. The west edge
carries 131 pins on M4.

The longest wire of the read pipeline runs from read port 0, near the
west end of the south edge, to bank 15 at the north-east corner: about
210 um across and 95 um up, 305 um in all. It lies in the cycle from the
port request register to the bank input register. At synthesis, without
wires, that path arrives at 672 ps against 889 ps required, so 217 ps are
left for the wire. Buffered wire on M5 and M6 takes about 0.5 ps/um, or
about 150 ps for 305 um, which leaves about 65 ps. The return path from
the bank output register to the port response register has the same
wire and 231 ps before it.

Spare cells are placed after global placement for the late changes, with
every input tied low through a tie cell for each four spares. The gates
are NAND2, NOR2, INV, AND2, OR2, AOI22, OAI22, XOR2, AO21 and BUFx2 in
turn, and the flops SDFHx1 on the ``clk`` root net.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Gates
     - Flops
     - Tie cells
   * - Beside the apply window, for coalescing
     - x 145 to 157, y 48 to 63
     - 160
     - 16
     - 44
   * - Beside the register block, for the overrun flag
     - x 2 to 11, y 56 to 62
     - 48
     - 8
     - 14
   * - Grid of 12 clusters, 40 um by 30 um apart below the bank row
     - x 16 to 227, y 16 to 48
     - 96
     - 12
     - 36

That is 434 cells in all, 340 of them gates and flops and 94 tie cells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - Cell rails, 0.018 um, on every row
   * - M5
     - 0.12 um at a 5.4 um pitch; 1.44 um over the macros, which join at
       their M4 pins
   * - M6
     - 0.288 um at 10.8 um; 2.7 um over the macros
   * - M7
     - 0.544 um at 10.8 um; 2.7 um over the macros
   * - M8, M9
     - 1.6 um at 5.4 um

The block is fed from the chip's grid above M9 at feed points that the
drop analysis models as 16 um square pads on M9, on a 20 um array across
the die, VDD and VSS alternating (12 by 6 pads, 36 per rail). Each rail
is fed over the part of its M9 straps that lies under its pads. The grid
was sized by an early static analysis at the floorplan with macro power
alone (3 mW a bank, 4 mW a buffer), which gave 0.84% on each rail
against the 3% limit. The bank row and the buffers draw about 4.6 and
9.5 W/mm2, which is why M8 and M9 run at 5.4 um over the whole die
rather than at a wide pitch. Cell power comes on top and is judged by the
sign-off drop analysis on the workload's activity.

Late changes
------------

The two late changes are delivered as revisions of the routed base:
``dmu_overrun`` adds the overrun flag, and ``dmu_coalesce`` adds
coalescing to ``dmu_overrun``. Their RTL, model and bench changes are
patches in eco/ that make applies to a copy. Each revision is
resynthesized, and ``scripts/eco_patch.py`` compares its netlist with
its parent's, proves the unchanged points equal with ABC, and writes odb
edits that copy only the changed cones into the parent's routed database,
taking free spare cells of the same type within 20 um first. The ECO
stage then repairs violated paths on the parent's extracted wires, routes
the changed nets, and fill follows.

The clock tree is frozen. A new flop becomes a scan flop on the nearest
existing ``clk`` leaf net and splits the chain link that adds the least
wire. Each revision may add or move at most 1% of the base's instances
(48,097 in run 09), counted whole against the base and without fill,
decap and tap cells. The sign-off goals divide by that count, and the
own share check counts the base's final database on every run. The ECO
takes out the fill and decap cells and places them again after the route.

Revision after release
~~~~~~~~~~~~~~~~~~~~~~

``dmu_mask_guard`` refuses a ``SOURCE_MASK`` write while a commit is open
or ``cycle_start`` is sampled (see the interface specification). It is
built on ``dmu_coalesce``'s final database in metal alone, so every base
layer of the released revision is kept: no cell is added, removed,
moved, resized or swapped between threshold flavours, and fill, decap and
taps stay.

The change needs 11 gates and one buffer. ``eco/dmu_mask_guard/metal_edits.tcl``
takes them from the free spare cells of the register block's cluster,
each the nearest free spare of its function to the pins that it joins,
and moves the existing pins onto the new nets. A gate that leaves the
logic keeps its place with its output open. The edits name the nets of
the frozen database that they join and check each one against the pins
that it must reach, so a different database stops them.

Before the layout stage runs, ``make eco-proof-dmu_mask_guard`` applies
the edits to a scratch copy of the database and proves the netlist
against the resynthesized revision with ``scripts/eco_patch.py``: no
functional point may differ. ``eco/metal_eco.tcl`` then applies them to
the routed database, stops on any cell that was added, removed, moved,
resized or swapped, and on an input left on no net, and routes the
changed nets again. Timing is repaired with spare buffers only, written
into the edits. ``flow/finish.tcl`` follows, and finds no gap to fill.

The guard's refusal leaves the core side in bit 0 of the write's answer
word, which a write otherwise returns as 0. This keeps the answer
registers as they are, so no flop joins a clock leaf or a scan chain.

Constraints
-----------

Every port is driven by a BUFx4 cell and loaded with 5 fF in both modes.
Port delays count from the mean clock arrival at the registers. In
scan shift, the functional ports keep their functional budgets (in ns)
against the 10 ns clocks, and the scan ports and the resets get 30% of
the period, 3 ns. In functional mode the scan ports get 30% of their
clock's period as well. The resets are asynchronous. ``rst_n`` is
bounded by a maximum delay of one ``clk`` period to the registers and
``aresetn`` by one ``aclk`` period, both with no hold check, and their
synchronizers are declared as reset crossings. One ``clk`` period would
be too short for ``aresetn`` once the ``aclk`` tree is balanced to
``clk``, because its budget and the tree's latency take most of it.

The two clocks are related, and every path between them is a single
``clk`` period. 20 ps of pin skew is added to the setup and hold
uncertainty of those paths. The SRAMs have typical views only and get a
10% derate.

Faster grade
------------

``dmu_fast`` implements the function of the last delivered revision,
``dmu_mask_guard`` (the base RTL with the three revisions' patches,
ID 0x444D0210), at 833 ps on ``clk`` and 1666 ps on ``aclk``, in the
base's outline, pin sides, pin layers and pin order. It is a new
implementation from synthesis to GDS. The released levels keep their
files: the grade is built in a tree of its own (``make fast-tree``), a
copy of the ``dmu_mask_guard`` tree with the base's flow scripts and the
grade's own files from ``fast/tree`` laid over them, and the base's make
rules run inside it (``make fast-STAGE``). Those own files are the design
JSON, the functional and flow constraints, the synthesis settings and
the stages whose choices differ from the base's.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The ports keep the requirement's delays, which are the neighbours' own
and do not shrink with the period. Each class loses the whole change of
its period:

.. list-table::
   :header-rows: 1

   * - Class
     - Budget outside
     - Left inside at 943 ps
     - Left inside at 833 ps
   * - ``clk`` to ``clk``
     - 
     - 915 ps
     - 805 ps
   * - ``clk`` to ``aclk`` and back (one ``clk`` period, 48 ps of uncertainty)
     - 
     - 895 ps
     - 785 ps
   * - ``aclk`` to ``aclk``
     - 
     - 1858 ps
     - 1638 ps
   * - read and write ports, in and out
     - 380 ps
     - 535 ps
     - 425 ps
   * - links, in and out
     - 470 ps
     - 445 ps
     - 335 ps
   * - ``cycle_start`` in, ``commit_done`` out
     - 500 ps
     - 415 ps
     - 305 ps
   * - AXI4-Lite and ``err_irq`` (``aclk``)
     - 940 ps
     - 918 ps
     - 698 ps
   * - scan ports in functional mode (30% of the period)
     - 283 ps, then 250 ps
     - 632 ps
     - 555 ps
   * - apply loop (one ``clk`` period)
     - 
     - 915 ps
     - 805 ps

Each figure inside is the period less the budget outside and the setup
uncertainty (28 ps, 48 ps between the clocks). A port path also loses the
tree's on-chip variation: its budget counts from the tree's mean
arrival, and no common path is credited between a port's reference
register and its capturing register, so 5% on each side of the
insertion delay costs a port path about 38 ps at 380 ps of insertion
(run 12).

Thresholds
~~~~~~~~~~

Synthesis maps with the base's flavours at 833 ps. At the start of
detailed placement, before any repair, every logic cell in RVT moves to
the LVT cell of the same footprint and pins; repair then takes SLVT
where a path needs it. A run that moved them before global placement
instead, together with heavier weights on critical nets and 40 ps more
on each port budget before the tree, left ``cycle_start`` 12.7 ps worse
at global route (run 12). Flops and clock
buffers are LVT, as in the base. The RTL's clock gates keep their
flavour, because the tree stage trims them by flavour, and so do the
spare cells. SLVT must stay at or under 35% of the cells
(``scripts/check_vt_share.py``). A synthesis that may not map to RVT at
all was tried too: its logic was faster, but hold repair then put more
buffers on the read ports' input trunks, and after the tree its read
inputs were 26 ps worse (run 12).

Floorplan
~~~~~~~~~

The grade keeps the base's floorplan unchanged: the outline, the bank
row and the two-port buffers in the base's places, the pins, the grid
and the spare clusters come from the base's scripts. No macro moved: no
path report gave a reason. ``cycle_start`` enters on the west edge and
its capturing registers, the sequencer's commit state, lie 190 um away
beside the receive links. Holding those 37 registers 60 um nearer the
pin during global placement was tried and lost after the tree, because
the gates that take the pin stayed beside it (run 14), so it is not
taken.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The grade's ECO stage keeps the base's clock trim and its sizing pass,
then repairs setup once more with buffers allowed, both with 5 ps of
margin, and hold with 4 ps.

The port budgets count from the register nearest the tree's mean
arrival. Sign-off times one corner at a time and takes the register
nearest that corner's mean; the flow's sessions load both corners and
take the register nearest the mean at both. On the grade the two picks
agree to within a picosecond up to global route, but after the ECO
stage's clock trim the flow read ``cycle_start`` at -3.1 ps where
sign-off read -19.1 ps (runs 13 and 15), so the ECO stage's repair of
port paths does not see sign-off's figure. ``make fast-classes``
times one stage at SS alone, as sign-off does, and the run records use
it.
