Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below has its failing
case, the fix that the plan took, the test or run that covers it, and
its result in the whole sign-off run of the routed block (run 05 of the
run records). A second review added the cases S1 to S4. The revision
``dmu_mask_guard`` was reviewed in the same way, and its cases M1 to M3
give their results from the revision's own bench runs. The plan's section
on the faster grade ``dmu_fast`` was reviewed in the same way, and its
cases F1 to F4 give their results from the grade's runs 12 to 14 and its
sign-off run (run 13).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 22 17 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A read that loses arbitration just before ``cycle_start`` is held
       through the commit and returns the new value, while the same read
       on a quieter chip returns the old one.
     - high
     - Every read accepted at or before the edge that samples
       ``cycle_start`` returns the old value. No record is written while
       any port holds a request.
     - Bench run ``test=reads`` (83 clocks to ``commit_done``).
     - Passes in the sign-off run of the routed block (bench on the RTL and on both netlists).
   * - R2
     - An 8-entry apply window, fed by a pick that sees only registered
       room and a two-clock buffer read, refills at 8/3 records a clock,
       so the apply rate misses 4.
     - high
     - 12 window entries and a credit count that returns room on the
       issue edge.
     - Apply model; bench run ``test=workload`` (``apply_rate``,
       ``commit_clocks``).
     - Passes: 4.00 records a clock, commit in 73 clocks (sign-off run).
   * - R3
     - A pick pointer that carries over between commits starts chips at
       different sources when end records arrive with skew, and their
       write orders differ.
     - high
     - The pick starts at source 0 at every commit.
     - Commit model; bench runs ``test=order`` and ``test=models``.
     - Passes (sign-off run; commit model in ``make model``).
   * - R4
     - Two ``cycle_start`` pulses before ``commit_done``: with one end
       pointer per source the second end record overwrites the first on
       one chip only, and the replicas diverge.
     - high
     - End flag per queue entry. A ``cycle_start`` during a commit is
       counted and opens the next commit when this one is done.
     - Commit model; bench runs ``test=order`` and ``test=models``.
     - Passes (sign-off run; commit model in ``make model``).
   * - R5
     - An ``rst_n`` pulse alone, with the link neighbors running, loses
       records or leaves the two sides' credit counts unequal, and a ready
       flop with synchronous reset still accepts on the first reset edge.
     - high
     - ``tx_up`` and ``rxK_up``, low in reset, restart the credits. Ready
       outputs are ANDed with the synchronized reset.
     - Bench run ``test=core_reset``.
     - Passes (sign-off run).
   * - R6
     - An ``aresetn`` pulse during a commit resets a source mask held on
       ``aclk``. A mask write in mid-commit lands in different design
       cycles on different chips. Under ``rst_n`` alone the AXI slave
       serves counters that are in reset.
     - high
     - Core configuration in ``clk`` registers reset only by ``rst_n``,
       mask in force from the next commit opening, SLVERR for core
       registers during a core reset.
     - Bench run ``test=axi_reset``.
     - Passes (sign-off run).
   * - R7
     - A chip with about 80 writes in one design cycle fills every remote
       queue and its log, and the end record then finds no room.
     - high
     - The log keeps one entry for the end record, so a design cycle
       holds at most 63 writes of a chip.
     - Commit model; bench runs ``test=order``, ``test=models`` and
       ``test=log``.
     - Passes (sign-off run; commit model in ``make model``).
   * - R8
     - ``err_irq`` timed on ``aclk`` but launched on ``clk`` misses its
       output budget.
     - medium
     - ``err_irq`` is an ``aclk`` register fed by the ``clk`` sticky bits.
     - Functional-mode timing of ``err_irq``; bench run ``test=regs``.
     - Passes: ``err_irq`` meets its output budget with 632.5 ps to spare at SS (run 09) and its hold with 53.6 ps at FF (run 05).
   * - R9
     - An overrun change built on the coalescing database depends on an
       approval that may not come, and counting each change against its
       own start lets a revision drift more than 1% from the base.
     - medium
     - Overrun from the base, coalescing from the overrun database, both
       counted against the base.
     - Sign-off of each revision against the base (later).
     - Passes: ``dmu_overrun`` adds or moves 0.04% and ``dmu_coalesce``, built on it, 0.37% of the base's instances, each counted whole against the base's final database, and both give SIGNOFF PASS (run 09).
   * - R10
     - Fed at one point per bump 40 um apart, the bank row and the receive
       buffers drop about 5 and 6% against 3%.
     - high
     - Feed over bump pad footprints, a tighter M8 and M9 pitch over the
       macro rows, and an early drop analysis at the floorplan.
     - Early drop analysis at the floorplan (run 02: 0.84% with macro
       power alone); sign-off ``ir`` later.
     - Passes: static drop 1.06% against 3% (run 09, sign-off ``ir``).
   * - R11
     - The bank row needs 239 to 247 um and fits the outline only for a
       certain average cell size. 17 or 18 banks do not fit one row.
     - medium
     - Channels take the width that remains; banks above 16 go in a
       short second row.
     - Floorplan check in CI (``scripts/check_floorplan.py``), which
       places the 16 banks in one row with 11.556 um channels (run 02).
     - Passes: the floorplan check reads 16 banks in one row on the final database (run 09).
   * - R12
     - The size ceiling of 96,000 cells lets synthesis reach 144,000
       before the size check fails.
     - medium
     - None. The ceiling stands. The planned size is held by the cell
       count at the first synthesis and the bank count.
     - Cell count of the first synthesis (run 01: 41,073 cells with 16
       banks).
     - Holds: the synthesis of run 09 has 41,052 cells as sign-off counts them.
   * - S1
     - The source ID, as configuration, would be in force only from the
       first commit opening, so writes before it carry the reset ID.
     - high
     - ``SOURCE_ID`` is in force from the next clock. Only the source
       mask waits for a commit opening.
     - Bench run ``test=regs``.
     - Passes (sign-off run).
   * - S2
     - The two clocks are timed with zero skew between their pins, while
       outside the block ``aclk`` passes its own divider and tree.
     - medium
     - The specification allows 20 ps between the two pins. The
       constraints add it to the uncertainty of every path between the
       two clocks, and chip integration checks it.
     - Functional-mode timing at both corners.
     - Passes: every path between the clocks meets setup and hold at SS, TT and FF with the 20 ps in its uncertainty (run 09, sign-off ``slack``), and the mean offset between the two trees, -6.0 ps at SS and +9.8 ps at FF, lies within the plan's skew budget of 15 ps (run 09, ``make skew``).
   * - S3
     - A core reset of one chip loses its log and queues, so the other
       chips wait for its end record or apply its later writes a cycle
       early.
     - high
     - The interface specification requires the whole mirrored region
       and its fabric to be reset together and the memory reloaded. A
       sequence error shows a reset that broke the rule.
     - Bench run ``test=core_reset`` (sequence restart).
     - Passes (sign-off run).
   * - S4
     - Initial receive credits are lost if a link neighbor leaves reset
       after ``rst_n``.
     - medium
     - The interface specification requires the neighbors to be out of
       reset before ``rst_n`` is released, and ``rst_n`` to be asserted
       whenever a neighbor is reset.
     - Specification rule; no block-level test can show the neighbor's
       state.
     - No test; specification rule only.
   * - M1
     - ``cycle_start`` is sampled on edge E and the commit opens with the
       mask held before E. A guard that looks only at the registered
       ``commit_done`` still sees it high on E, so a write that clears a
       source's bit is applied on E. The receive link then drops that
       source's end record, and the commit never completes. A guard
       decided on two ``clk`` edges can also apply a write on one and
       answer SLVERR on the other.
     - high
     - The guard's busy term includes ``cycle_start`` as sampled, and one
       decision on the serving edge sets both the mask and the response.
     - Bench run ``test=core_reset``: mask writes served on every edge
       from two before to two after the edge that samples
       ``cycle_start``, for a leaving source whose end record comes late
       and for a source joining under the empty mask, and a write while a
       commit waits. Every commit completes, and SLVERR comes exactly when
       the mask is unchanged. The commit model's mask write runs
       (Protocol models, section Mask write guard revision).
     - Passes on the revision's RTL (``make eco-bench-dmu_mask_guard``).
       The run fails on the ``dmu_coalesce`` RTL and on a guard without
       the ``cycle_start`` term, where the commit of the write served on E
       never completes (``make eco-faults-dmu_mask_guard``).
   * - M2
     - A mask write between commits still takes effect at once at the
       receive links. A chip that leaves with its records queued would
       have them dropped or left stale.
     - medium
     - None in hardware. The chip integration rules for leaving and
       joining keep the changing source's records out of the queues, and
       they stand.
     - Bench run ``test=axi_reset``: source 6 leaves and source 7 joins
       under the guard, with the commits after it completing. Bench run
       ``test=core_reset``: each accepted write of the M1 cases is a leave
       or a join, and is undone between commits.
     - Passes on the revision's RTL (``make eco-bench-dmu_mask_guard``).
   * - M3
     - After ``aresetn`` alone in mid-commit, a driver's start-up code
       rewrites ``SOURCE_MASK`` while ``commit_done`` is low. The guard
       answers SLVERR, and a driver that ignores it loses the change.
     - medium
     - SLVERR stays, because a held write would stall the AXI4-Lite port
       for as long as a commit waits on a remote end record. The
       interface specification states that a refused write can be
       repeated once ``commit_done`` is high and that a driver reads the
       mask back.
     - Bench run ``test=axi_reset``: ``aresetn`` alone in mid-commit, a
       mask write refused and read back unchanged, then repeated after
       ``commit_done`` and read back, and writes cut by ``aresetn``
       before and after they reach the core. Bench run
       ``test=core_reset``: mask writes in the first clocks after
       ``rst_n`` and with ``rst_n`` falling before and after the serving
       edge.
     - Passes on the revision's RTL (``make eco-bench-dmu_mask_guard``).
   * - F1
     - A first draft scaled the port budgets with the period (336 ps of
       input delay on the read ports at 833 ps). The switch keeps its
       380 ps, so the chip path from its register to ``rd0_req_addr``'s
       capture needs 877 ps against 833 ps while both blocks pass their
       own sign-off.
     - high
     - The grade's locked limits and constraints keep the requirement's
       delays (380, 470, 500 and 940 ps); every port path loses the whole
       110 ps (220 ps on AXI4-Lite).
     - Sign-off of ``dmu_fast``: port budgets, constraints and setup at SS.
     - The ``sdc`` and ``constrained`` checks pass with the requirement's
       delays, and port skew is 12.9 ps (run 13). Setup at SS misses by
       19.1 ps on ``cycle_start`` (30 endpoints), so the grade is not
       signed off; it stands in signoff/pending.
   * - F2
     - A first draft built the grade from the unpatched base RTL. On a
       four-chip board with ``SOURCE_MASK`` 0x000F, chip 3 leaves during a
       commit, software writes 0x0007, the base accepts it, and the
       commit never completes.
     - high
     - The grade is the base RTL with the three revisions' patches, as
       make builds ``dmu_mask_guard`` (ID 0x444D0210), judged with the
       locked bench and the revisions' bench and case patches.
     - The locked bench with the three patches, on the grade's RTL and
       netlists at 833 ps, the mask guard and overrun runs among them.
     - Bench (16 runs), coverage (99.4% of lines, 98.1% of branches),
       mutants, equivalence, the RTL match and the gate-level benches
       pass in the grade's sign-off run (run 13); the read rate, latency,
       apply rate and commit figures equal the base's (16, 5, 4.00, 73).
   * - F3
     - A first draft let a shared stage change if every level was built
       and signed off again, which cannot show that no delivered layout
       changed.
     - high
     - The grade lives in a tree of its own with its own design JSON,
       constraints, synthesis settings and stages (``fast/tree``); the
       files that the released levels read stay as released.
     - The closing run's record: the released levels' inputs against
       release 1.1, and their figures against run 11.
     - Since release 1.1 (b9ecccb) the released levels' inputs changed
       only in make rules: ``make ci`` runs its parts side by side, and
       ``flow/handoff.mk`` takes a level's source from
       ``HANDOFF_SOURCE_level``. No RTL, patch, constraint, flow script or
       setting of theirs changed (``git diff --stat b9ecccb``). The
       closing run that compares their figures with run 11 has not run.
   * - F4
     - A first draft said that every path loses 110 ps; ``aclk`` to
       ``aclk`` paths lose 220 ps, and ``cycle_start`` and ``commit_done``
       were not listed.
     - low
     - The plan lists the budgets by clock pair and port class.
     - The grade's run records give the worst slack at SS by clock pair
       and port class (``make fast-classes``).
     - Runs 12, 13 and 14 give the table at placement, after the tree,
       after routing and after the ECO stage.
