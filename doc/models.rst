Protocol models
===============

The commit protocol and the apply path are model-checked in Murphi before
their RTL is written. ``model/murphi/commit.m`` holds the messages between
the sources, the fabric, the receive queues and the sequencer.
``model/murphi/apply.m`` holds the apply path clock by clock, from the
record pick to the SRAM write. Both are checked with rumur at the
smallest sizes at which requests collide, and the apply rate is also
checked at full size.

You run every check with ``make -C model/murphi model`` (or
``model/murphi/run.sh``). The script generates each verifier into
``build/murphi``, compiles it with ``-O2 -mcx16``, runs it on 4 threads
with a limit of 300 s, and fails on any error, deadlock, unreached cover
or time-out. A counterexample run passes only when the checker stops on
the violation named for it. Its log, with the full trace, stays in
``build/murphi/NAME.log``.

Commit protocol model
---------------------

Each chip is a source with a write log. It takes writes, appends an end
record on every ``cycle_start``, and sends the log in order, one record
per transmit credit. The fabric holds one record per source and delivers
it to every replica separately, each delivery taking one credit of the
queue of that source on that replica. A replica frees a queue entry when
its sequencer takes the entry, and the credit goes back to the fabric.
When a link comes up, every queue on it grants a full set of credits.

The sequencer of each replica follows the interface specification: the
commit opens on ``cycle_start`` (or is counted behind the open one), takes
the source mask in force, starts at source 0, takes each source's next
record in ascending source order, marks a source drained at its end
record, and waits on a source whose queue is empty and that is not
drained. The commit closes when every source is drained, and a counted
commit then opens at once.

.. list-table:: Commit model sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Sources
     - 3 chips, two of them replicas with a commit window
     - up to 16
   * - Receive queue per source
     - 2 entries, 2 credits
     - 16 entries, 16 credits
   * - Write log
     - 3 entries, at most 2 writes a design cycle
     - 64 entries, at most 63 writes
   * - Design cycles
     - 2
     - unbounded
   * - Writes on the board per design cycle
     - at most 2 (1 with delayed credits)
     - up to 16 × 63
   * - Fabric
     - one record per source in flight
     - switch neighbor

The second start state runs the same protocol while source 2 leaves the
region: after the first commit is done on both replicas, each replica's
``SOURCE_MASK`` loses bit 2, and source 2 writes nothing more.

.. list-table:: Commit model checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - On every queue of a replica that is up, the fabric's credits, the
       credits owed and the entries in use add up to the queue depth. A
       credit beyond the depth, a record sent without a transmit credit
       and a record into a full queue are errors.
   * - No loss or duplication
     - Each record that reaches a replica must be the next record of its
       source (the sequence check of the receive link). A commit must
       not close while its cycle has records left, and no record may be
       left in a queue once every commit is done and nothing is in
       flight.
   * - Order and data
     - Every record that a sequencer takes is compared with the global
       order, worked out from the sources' write counts. Both replicas
       are compared with the same order, so they apply the same records
       in the same sequence in every design cycle.
   * - Deadlock
     - Every state but the final one must have a successor (rumur's
       ``stuck`` deadlock detection). Every rule moves a record forward
       or advances a counter, so the state graph has no cycle apart from
       the final state, and every run ends with every commit complete.

Covers show that the run reaches a ``cycle_start`` counted during a
commit, two end records of one source queued together, an end record
waiting for a log entry, a sequencer waiting on an empty queue, and a
completed leave.

The model leaves out the following:

* Link timing and the per-clock read limit. A link only labels its
  queues here, because each queue has its own credits. The apply model
  has the links.
* Chips more than one design cycle apart: a chip takes its next
  ``cycle_start`` only after every chip has had the current one.
* Delayed credit returns in the main run. A returned credit reaches the
  fabric at once. ``commit_credit_delay`` holds each returned credit in
  a counter until a separate step, with at most one write on the board
  per design cycle. The credits granted when a link comes up reach the
  fabric at once in both runs.
* Sequence numbers that count across cycles, addresses and data. A
  record is named by its design cycle and its place in it, which is
  enough for the order and loss checks. The apply model has the data.
* A source that joins the region, reads, and the AXI path.

Mask write guard revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The mask write guard revision (``dmu_mask_guard``) carries its own
version of the commit model in its patch, in which the leave's
``SOURCE_MASK`` write is taken clock by clock. Each replica serves the
write on one ``clk`` edge, at every offset from two edges before to two
edges after the edge E that samples its second ``cycle_start``. The
guard is decided from the state before the serving edge, as in the RTL,
and refuses the write when a commit is open or waiting or when the edge
samples ``cycle_start``. A commit that opens on E takes the mask held
before E, while the receive links check records against the mask as
written. A refused write leaves the mask unchanged and is repeated once
``commit_done`` is high. The commit that it leaves with the leaving
source takes that source's end record, which closes an empty cycle, so
both replicas still apply the same records. The leaving chip samples its
own ``cycle_start`` only after every replica has answered the write.
This stands for the chip integration rule that keeps a changing
source's records out of the queues (design review, M2).

Covers show a write accepted between commits, a write refused on the
edge that opens a commit, a write refused while a commit waits, and a
refused write repeated. The patch applied to a copy of the
``dmu_coalesce`` tree and run with ``run.sh`` gave the results below.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Outcome
   * - ``commit``
     -
     - 15,427,276
     - 168
     - no error
   * - ``commit_credit_delay``
     - ``CREDIT_DELAY``, 1 write per cycle, no write in the leave
     - 10,074,932
     - 110
     - no error
   * - ``commit_mask_write``
     - no guard, as released
     - 7,856,929
     - 68
     - deadlock
   * - ``commit_mask_done``
     - guard on ``commit_done`` alone
     - 7,852,357
     - 70
     - deadlock (design review, M1)

In the trace of ``commit_mask_done``, replica 0 closes its first commit,
and the edge that opens the second one also accepts the write. The new
commit keeps source 2, whose end record the receive link then drops as
foreign, and the commit never completes. The other counterexample runs
stop as in the base, except that ``commit_no_reserve`` now reaches the
deadlock of an end record dropped in the last design cycle before the
lost record (2,297,535 states, 16 s), so that run accepts either
outcome. The whole run takes about 13 minutes.

These runs were made once and are not part of ``make model``:

* With the write kept off the edge E, as in a model that takes the write
  as one step, the guard on ``commit_done`` alone passes every check
  (13,303,333 states in 144 s), and only the cover of the refusal on the
  opening edge is not reached. Such a model cannot find the race.
* With the write served on E alone, the covers of the write accepted
  between commits and refused while a commit waits are not reached.
  Without the repeat, its cover is not reached. A write that clears
  source 1 instead of the leaving source fails the check that a commit
  takes no source outside the board mask other than the leaving one.

The other events of a replica have no clock in the model and can fall
between any two edges, so offsets of one and two edges on the same side
of E reach the same interleavings. Only the testbench times them. The
leave has at most one write on the board per design cycle (none in
``commit_credit_delay`` and ``commit_no_reserve``), to keep ``commit``
within the time limit. A repeated write never meets a later
``cycle_start``, because the model has two design cycles, and a join is
not modelled.

To run the revision's model, apply ``eco/dmu_mask_guard/murphi.patch``
to a copy of the ``dmu_coalesce`` tree with ``patch -p1`` and run
``model/murphi/run.sh`` there. You can also build the revision tree with
``make eco-tree-dmu_mask_guard`` and run
``make -C build/eco/dmu_mask_guard/model/murphi``.

Apply path model
----------------

The model follows the record pick and apply window one clock edge per
step, with the registers of ``dmu_sequencer`` and ``dmu_apply``. In each
clock the window issues the longest prefix of its oldest entries that are
valid and go to distinct banks, unless reads are held, and shifts by that
count. The sequencer fills up to one pick slot per lane, visiting sources
that are not drained in ascending order from its pointer, and stops at a
source with no entry, at the second visit to a link in the clock, or when
the window has no room.

The pick drives the buffer read address. The buffer latches it on the
pick edge, its output register holds the record in the next clock, and
the record joins the window on the edge after that. An issued group goes
to the apply lanes, then to the bank input registers, then to the SRAM.
The commit closes when every source is drained, no record is in flight,
and the window and the lanes are empty.

The room is counted as the RTL counts it. A credit register starts at
the window depth. It gives up the write records of a pick one edge after
the pick and gets back every issued record on the issue edge. The pick
takes as room the credits less its own last pick, and end records take
no credit. The sequencer loads its has-entry and end-flag registers from
the write pointers, so a record that lands in a queue is seen by the pick
one clock later.

``TWO_STAGE_READ`` puts an address register between the pick and the
buffer, so that every record reaches the window one clock later. The room
rule stays the same.

.. list-table:: Apply model sizes
   :header-rows: 1

   * - Item
     - Model
     - Rate runs
     - Block
   * - Lanes (records issued a clock)
     - 2
     - 4
     - 4
   * - Window entries
     - 6, and 4 in ``apply_small``
     - 12 and 8
     - 12
   * - Records between pick and issue at full rate
     - 6
     - 12, and 16 with ``TWO_STAGE_READ``
     - 12
   * - Sources on links
     - 4 on 2
     - 16 on 4
     - 16 on 4
   * - Banks
     - 2, one address each
     - 16
     - 16
   * - Records per source
     - 0 to 2, any banks
     - 15, conflict-free
     - up to 63
   * - Records arriving in the commit
     - all of one source, or none
     - none
     -
   * - Clocks with reads held
     - 0 to 5
     - 0
     -

At full rate a write record holds its credit for three clocks: the pick
clock, the clock in which the buffer output register holds it, and the
clock in which it is issued. With four lanes that is 12 records between
pick and issue, as many as the window has entries. The scaled model keeps
this ratio, with six records between pick and issue on two lanes and a
window of 6. ``apply_small`` has 4 entries, as 8 entries stand to 12 in
the block. The rate runs use the full size on one stream, in which record
r of source s goes to bank s, so that any four records in a row in the
global order go to distinct banks.

.. list-table:: Apply model checks
   :header-rows: 1

   * - Property
     - Check
   * - Order
     - Every issued record is the next one of the global order.
   * - Bank conflicts
     - No two records of one group reach the bank input registers of one
       bank.
   * - Data
     - When ``commit_done`` rises, every bank holds the last record to it
       in the global order, and no write is in a lane or a bank input
       register. The same holds on the two following edges, on which a
       read accepted after ``commit_done`` reaches its bank input
       register.
   * - No loss
     - Every record has been issued when ``commit_done`` rises.
   * - Window depth
     - The window never takes more records than it has entries, and its
       occupancy and the records in flight never exceed its depth.
   * - Credits
     - The credits plus the window occupancy and the records in flight
       always equal the depth plus the last pick, so that no credit is
       lost or made. The credits never fall below the last pick.
   * - Drain
     - No record is in a lane while reads are held.
   * - Deadlock
     - From every state a state with ``commit_done`` is reachable
       (rumur ``liveness``).
   * - Rate
     - In the rate runs, from the first issue until fewer than four
       records remain, the window issues a full group every clock.

Covers show that the scaled runs reach a pick stopped at the second visit
to a link, a pick held back by the window, records waiting in the window
while reads are held, a pick waiting for an entry that has landed but is
not yet seen, and a group cut by a bank conflict.

The model leaves out the source mask (every source takes part), the
reads themselves apart from the clocks for which they hold the banks,
rows, parity, and the coalescing change.

The coalescing revision (``dmu_coalesce``) carries its own version of the
apply model in its patch, with a second row on one bank and last-writer
replacement inside a group. Applied to a copy and run by hand with three
sources, ``apply_coalesce`` explored 1,077,338 states in 32 s with no
error and every cover hit. Two broken variants stop as they must:
``apply_coalesce_bank``, which joins records by bank alone, on
"commit_done before every record is written", and
``apply_coalesce_both``, which writes both records, on "two records of
one group on one bank". With four sources the liveness proof ran past
five minutes, and with two lanes the model cannot place three records to
one address in one group, which only the testbench covers.

Runs
----

These results are from one run of ``make -C model/murphi model`` with
rumur v2025.02.02-1. State counts of counterexample runs change from run
to run, because the threads share the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Outcome
   * - ``commit``
     -
     - 5,807,718
     - 79
     - no error
   * - ``commit_credit_delay``
     - ``CREDIT_DELAY``, 1 write per cycle
     - 9,567,704
     - 135
     - no error
   * - ``commit_pointer``
     - ``POINTER_CARRIED``
     - 1,069,425
     - 12
     - record out of global order (case M1)
   * - ``commit_no_reserve``
     - no reserved entry, no waiting end record, 3 writes
     - 5,286,384
     - 57
     - record lost on the link (case M2)
   * - ``commit_no_wait``
     - no waiting end record
     - 1,715,912
     - 18
     - deadlock (case M3)
   * - ``commit_lone_reset``
     - ``LONE_RESET``
     - 18,507
     - 0
     - record lost on the link (case M4)
   * - ``commit_mask_write``
     - ``MASK_IN_COMMIT``
     - 7,691,831
     - 95
     - deadlock (case M5, illegal input)
   * - ``commit_foreign``
     - ``FOREIGN_IN_FORCE``
     - 1,202,534
     - 14
     - record left behind (case M6)
   * - ``apply``
     - window 6
     - 1,484,040
     - 54
     - no error
   * - ``apply_small``
     - window 4
     - 1,405,210
     - 49
     - no error
   * - ``apply_rate``
     - window 12
     - 69
     - 1
     - no error, ``commit_done`` after 65 clocks (case A1)
   * - ``apply_rate_small``
     - window 8
     - 6
     - 0
     - window starved (design review, R2)
   * - ``apply_rate_two_stage``
     - window 12, ``TWO_STAGE_READ``
     - 8
     - 0
     - window starved (rule 8)

The whole run takes about 11 minutes, so it stays outside CI. The
following runs were made once and are not part of ``make model``:

* The commit model without the reserved log entry but with the waiting
  end record, and up to 3 writes on the board per design cycle, so that
  a log can fill with writes: no error, 34,714,566 states in 520 s.
* The rate runs with the rate check removed, to count clocks from the
  commit opening to ``commit_done`` for the 240 records: 65 clocks with
  12 entries, 94 with 8, and 84 with 12 and ``TWO_STAGE_READ``.
* Each check was seen to fail once on a model changed on purpose: a pick
  that returns no credit, a fabric that sends without credits, a
  transmit without a credit, a commit that starts drained on one source,
  a window that ignores bank conflicts, a pick that ignores the records
  in flight, a pick pointer that starts at 1, a close that ignores the
  lanes, an issue that ignores held reads, and a source that never
  drains. For the credit count, a pick that ignores its last pick failed
  the window depth check, a credit register that returns no issued
  record failed the credit check, and a pick that sees a landed entry at
  once left its cover unreached.

Results
-------

With the rules below, the protocol passes every check at these sizes,
including two ``cycle_start`` pulses before ``commit_done`` with two end
records of one source in its queue (design review, R4). The models found
the following.

The apply window sustains four records a clock with 12 entries, because
the pick drives the buffer read address and a credit comes back three
clocks after its pick. On the conflict-free stream the window issues a
full group in every clock from its first issue, and ``commit_done`` rises
65 clocks after the commit opens. The 16 end records take the last four
pick clocks, so the close waits one clock after the last write reaches
its SRAM.

A window of 8 entries issues two full groups in every three clocks
(about 2.7 records a clock), and 240 records take 94 clocks (design
review, R2). A register between the pick and the buffer read address
holds every credit for a fourth clock. With 12 entries that read issues
three records a clock, and 240 records take 84 clocks. The window never
overflows at any of these sizes, because the credits count every record
between pick and issue.

The end record must be able to wait for a log entry even with the
reserved entry. Two ``cycle_start`` pulses while the log is full leave
the second end record without an entry, and if it is dropped the region
deadlocks. With the waiting end record, the reserved entry is not needed
for order or progress. It keeps the first end record from waiting.

A pick pointer carried between commits breaks the specified order. In
the model both replicas carry the same pointer, because the last record
of a commit depends only on the records, so the replicas still agree
with each other (design review, R3).

The foreign check must use ``SOURCE_MASK`` as written. Checked against the
mask of the last commit opening, the end record of a leaving source that
arrives before the next commit opens is kept, and the commit never takes
it. A ``SOURCE_MASK`` write while a commit is open drops records that the
open commit still needs, and the commit never completes.

A core reset of one chip alone loses the records in its queues, and the
next record from each source fails the sequence check (design review,
R5).

When the last write sets the close, ``commit_done`` rises on the edge
that writes it into its SRAM. The close condition waits for the lanes to
empty, so the last record is already in its bank input register.

Rules
-----

These rules were settled while writing the models.

1. The pick pointer starts at source 0 at every commit.
2. An end record that finds the log full waits, and is appended when the
   log sends its head. ``wr_ready`` stays low while it waits, so no write
   passes it.
3. A received record is checked against ``SOURCE_MASK`` as written in the
   clock in which it arrives.
4. ``SOURCE_MASK`` is changed only while ``commit_done`` is high on every
   chip of the region, and on every chip before any chip samples the next
   ``cycle_start``. A leaving source issues no write in the design cycle
   that this ``cycle_start`` closes, and its end record for that cycle is
   dropped as foreign on every chip.
5. A record dropped as foreign sets the expected sequence number of its
   source to its own number plus 1.
6. An end record takes a pick slot and counts as the visit to its link.
   It needs no window entry and reads nothing.
7. After a clock, the pick pointer names the source at which the pick
   stopped, or the source after the last slot filled.
8. The pick drives the buffer read address with no register between
   them. The window room is a credit count that starts at the window
   depth. A pick's write records give up their credits one edge after
   the pick, the pick subtracts its own last pick from the credits, and
   every issued record returns its credit on the issue edge. A credit
   then comes back three clocks after its pick at the earliest, so 12
   entries sustain four records a clock.
9. ``commit_done`` rises on the edge after the clock in which every
   source is drained, no record is in flight, and the window and the
   apply lanes are empty. The last record reaches its SRAM on that edge.

Cases for the testbench
-----------------------

Each counterexample gives one testbench case. Unless a case says
otherwise, the block under test has ``SOURCE_ID`` 0 and ``SOURCE_MASK``
0x0007, link models drive sources 1 and 2 on ``rx1`` and ``rx2``, and the
fabric model returns the block's own records on ``rx0``.

M1. Pick pointer at each commit
   In design cycle A the block writes one record, and sources 1 and 2
   send only their end records. In design cycle B the block writes
   address 0x020 with data 0x000000A0, source 1 sends a write to 0x020
   with data 0x000000B1 and its end record, and source 2 sends its end
   record. After ``commit_done``, a read of 0x020 must return 0x000000B1.
   A pointer carried from commit A (which ended on source 0's end record)
   would start commit B at source 1 and return 0x000000A0.

M2. Log full at ``cycle_start``
   With ``tx_credit`` held low, offer a write every clock. Exactly 63 are
   accepted, then ``wr_ready`` stays low and ``STATUS[22:16]`` reads 63.
   Pulse ``cycle_start``: ``STATUS[22:16]`` reads 64. Grant credits: the
   block sends sequence numbers 0 to 63, and only the last has the end
   flag. In the model, a log with neither the reserved entry nor the
   waiting end record loses the end record when writes fill it, and the
   next design cycle's first record arrives in its place.

M3. Second end record with a full log
   Continue M2 before granting credits: pulse ``cycle_start`` a second
   time. ``wr_ready`` stays low and ``STATUS[22:16]`` stays 64 while the
   end record waits. Grant credits: the block sends sequence numbers 0 to
   64 with the end flag on 63 and 64, and once sources 1 and 2 have ended
   both cycles, both commits complete and ``commit_done`` rises.

M4. Core reset alone
   The link models stay up. Source 1 sends one write (sequence 0), and
   the block accepts it. Pulse ``rst_n`` before a commit takes it. While
   the core is in reset, every ready, ``tx_up`` and ``rx1_up`` are low and
   no credit is returned, and the link model sends nothing and clears its
   credit count. After ``rx1_up`` rises, link 1 returns exactly 16
   credits for each of its four queues. Source 1 then sends sequence 1:
   ``ERROR.sequence`` is set, ``ERROR.overflow`` stays clear, and the
   record with sequence 0 is not applied.

M5. ``SOURCE_MASK`` write during a commit
   This is an illegal input. Rule 4 allows a ``SOURCE_MASK`` write only
   while ``commit_done`` is high, and the interface specification forbids
   the write while ``commit_done`` is low. The case stays as the
   counterexample that justifies the rule (run ``commit_mask_write``).
   Pulse ``cycle_start`` so that a commit opens while source 2's end
   record is still to come, then write ``SOURCE_MASK`` = 0x0003. Source 2
   sends its end record: it is dropped, ``ERROR.foreign`` is set, its
   credit returns on ``rx2_credit``, and ``commit_done`` stays low.

M6. Leave by rule 4
   With ``commit_done`` high and no commit waiting, write ``SOURCE_MASK``
   = 0x0003. Before the next ``cycle_start``, source 2 sends its end
   record: it is dropped, ``ERROR.foreign`` is set, and its credit returns
   at once on ``rx2_credit`` with ``rx2_credit_queue`` 0. Pulse
   ``cycle_start``: the commit completes with the records of sources 0
   and 1.

A1. Apply rate
   Set ``SOURCE_MASK`` to 0xFFFF. In one design cycle each source s sends
   15 writes, write r to address 16 × r + (s XOR r) (bank s, row r),
   then its end record, and every record is in its queue before
   ``cycle_start``. No read is held. From the first bank write, the banks
   take four writes a clock until all 240 are written, and in the model
   ``commit_done`` rises 65 clocks after the commit opens. The testbench
   adds the block's fixed latency from ``cycle_start`` to the first pick.
