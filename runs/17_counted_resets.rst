Run 17: function checks of every level on the bench with counted resets
======================================================================

Commit c0958a6 moved the test of a core reset that meets a completing
commit from a directed bench of its own into the main bench, where a
release, the netlist simulations and every level's sign-off run it. The
core_reset run now pulses ``rst_n`` of every unit in the clocks after
each counted event (interface specification, Core reset alone), and
sign-off's fault check plants the lost reset of the sequencer's
``commit_completed`` (tests/cases/commit_completed_reset.diff) and needs
that run to fail. The layouts did not change.

Run 17 ran sign-off's lock, design, bench, gatesim, coverage, mutant and
fault checks of all five levels at commit c0958a6, one ``signoff run
--only`` a level, the revisions inside their patched copies with
``-D flow=flow`` and ``dmu_fast`` inside its tree. No extra bench is left,
so these checks count what a release counts. The netlists that gatesim
reads are the levels' synthesized netlists and final databases, rebuilt
in this run's build folder by ``make eco-layout-dmu_mask_guard`` and
``make fast-gds`` from the same stage scripts as run 16. The whole
sign-off was not run again, so the layout figures stay run 16's, and
whether the rebuilt databases repeat run 16's was not checked beyond
what this record states. The revision copies were laid anew from
c0958a6 while the layout run was under way. The RTL, the flow scripts
and the revisions' RTL patches are the same at both commits, so their
stages read the same inputs.

The new resets
--------------

After its earlier cases, the core_reset run checks every counter, then
pulses ``rst_n`` of every unit with nothing offered through the reset:

.. list-table::
   :header-rows: 1

   * - Event
     - Where ``rst_n`` falls
     - After the release
   * - commit completion
     - in the first, second, third and fourth clock in which
       ``commit_done`` is high
     - every counter and ERROR read 0, and the next commit counts once
   * - records issued
     - 12 clocks into a distinct-bank commit of 112 records, while it is
       applied
     - every counter and ERROR read 0
   * - local write accepted
     - in the clock after the edge that accepts the first local write,
       and one clock later
     - every counter and ERROR read 0
   * - parity error
     - in the clock after the edge on which the bank registers the error
       of a read of a never-written word, and one clock later
     - every counter and ERROR read 0

In the ``dmu_mask_guard`` copy the mask guard's cases follow the new
resets. Their 25 mask writes (kind, offset, value, response and value
read back) are the same as before. The addresses and data of their
design cycles' random writes, their cycle numbers and the records'
sequence numbers differ, because the generator draws them after the new
cycles.

Lost resets
-----------

A lost reset of each register between a counted event and its counter
was planted by hand, one at a time, in copies of the base and of each
revision, and the main bench was run on each copy (outside the
repository). The reset line was removed, so that the register keeps its
value through the reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Parent commit (base)
     - c0958a6 (base and each revision)
   * - read port ``accepted``, ``lost``
     - caught
     - caught
   * - write log ``write_accepted``
     - survives
     - caught
   * - apply window ``lane_valid``
     - survives
     - caught
   * - bank ``parity_error``
     - survives
     - caught
   * - sequencer ``commit_completed``
     - survives
     - caught
   * - counters ``reads_accepted_q``, ``reads_lost_q``
     - caught
     - caught
   * - counters ``write_accepted_q``, ``lanes_issued_q``
     - survive
     - caught
   * - counters ``commit_completed_q``, ``parity_error_q``
     - survive
     - caught
   * - counters ``increment_q``, ``count_q``
     - caught
     - caught

Every catch at c0958a6 is by the core_reset run, at the reset meant for
that register. The sequencer's ``commit_completed`` fails at the first
commit offset (COMMITS reads 1, expected 0) and the counters'
``commit_completed_q`` at the second. The apply window's ``lane_valid``
and the counters' ``lanes_issued_q`` fail at the reset in the apply
(RECORDS reads 4). The write log's ``write_accepted`` and the counters'
``write_accepted_q`` fail at the first and second write resets, and the
bank's ``parity_error`` and the counters' ``parity_error_q`` at the first
and second parity resets (PARITY_ERRORS reads 1, and ERROR, the capture
and the parity log are set). The read registers, ``increment_q`` and
``count_q`` fail at the check ahead of the new resets or at the first of
them.

A first version of the run, without the check of the counters ahead of
the new resets, let the read port's and the counters' read registers
survive. Their extra count from the earlier resets reached the end of the
run before, and the new resets now cleared it first. The check ahead of
them restores the catch.

The registers between the link errors and ERROR (``err_foreign_q``,
``err_overflow_q``, ``err_sequence_q``, ``err_credit_q`` and
``err_commit_overflow_q``) were tried the same way on the base and still
survive: no reset meets the clock after a link error.

Results
-------

Every check that ran passed at every level. The lock check is N/A inside
the revision copies and the grade's tree, as in every earlier run there.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Gatesim
     - Coverage (lines, branches)
     - Mutants (all, control)
     - Fault
   * - ``dmu``
     - 11 runs pass
     - 22 of 22
     - 99.2%, 97.6%
     - 29 of 30, 20 of 20
     - caught
   * - ``dmu_overrun``
     - 12 runs pass
     - 24 of 24
     - 99.2%, 97.6%
     - 29 of 30, 20 of 20
     - caught
   * - ``dmu_coalesce``
     - 12 runs pass
     - 24 of 24
     - 99.2%, 97.6%
     - 29 of 30, 20 of 20
     - caught
   * - ``dmu_mask_guard``
     - 12 runs pass
     - 24 of 24
     - 99.4%, 98.1%
     - 29 of 30, 20 of 20
     - caught
   * - ``dmu_fast``
     - 12 runs pass, at 833 ps
     - 24 of 24
     - 99.4%, 98.1%
     - 29 of 30, 20 of 20
     - caught

The bench figures are the same at every level: 16 reads a clock, 5
clocks of read latency, 4.00 records a clock and 73 clocks for the
commit of 256 random writes. They equal run 16's. The fault check gave
the same first error at every level:

.. code-block:: text

   PASS  faults       1 of 1 items passed
         commit_completed_reset: caught by bench:run/test=core_reset: BENCH FAIL: 3 errors,
         after: ERROR at clk edge 973: read of 11c: 00000001, expected 00000000

The mutant check's one survivor is the same at every level and is not
new: the read enable of a receive buffer stuck at 1
(``rtl/dmu_sequencer.sv:157``). The RTL's comment says that such a read
only refreshes a buffer output that no lane selects, but the check
neither proved nor set it aside, and no test catches it.

The rebuilt databases were not judged by sign-off. Their stage logs
repeat what runs 13 and 16 report: ``dmu_overrun`` added 21 cells and
moved none, ``dmu_coalesce`` added 155 more in its two rounds (176 with
``dmu_overrun``'s), ``dmu_mask_guard`` changed no cell and rerouted 39
nets, and ``dmu_fast`` read -9.7 ps after routing and -3.1 ps after its
ECO stage by the flow's timing at SS.

Times
-----

The base's checks ran on run 16's database in this build folder, from
19:19 to 19:29. ``make eco-layout-dmu_mask_guard`` and ``make fast-gds``
started side by side at 18:58 and took turns at the route lock:
``dmu_overrun``'s database was ready at 19:23, ``dmu_fast``'s GDS at
20:45, ``dmu_coalesce``'s at 20:28 and ``dmu_mask_guard``'s at 21:02.
Each level's checks started when its database was ready and took 8 to
15 minutes, at 3 to 8 cores beside the layout runs. CI (``.ci/run`` with
an empty HOME, on a fresh clone of c0958a6) passed in 961 s from 19:34,
beside the same runs.
