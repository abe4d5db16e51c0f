Design review
=============

The plan was reviewed against the requirements before design work began. Each row gives the failing case that the
review showed, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench
runs are named by their plusargs (chapter Verification). A second reading of the plan added row 13, and rows 14 to
17 come from a review of the squash change made in the same way. None of rows 14 to 17 needed an RTL change, since
the design as frozen passes every test that covers them. Rows 18 to 20 come from a review of release 1.4's change to
the decay walk's read selection (commit 4402d01), worked through the RTL cycle by cycle with a scratch bench, and
each needed an RTL change (commit 2398e00). Row 21 is a fault of release 1.4, shown after its release by a
port-level case and repaired in commit d373d96. Rows 22 and 23 come from a cycle-by-cycle reading of that repair
with a scratch bench that runs a report stream and its control from one reset, and were repaired in commits e3289fb
and e1afe19.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A scatter-only stream with commits 10 cycles after issue passed eight scatters every 16 cycles (4 element
       checks per cycle), and a scatter that never commits held its slot for ever.
     - high
     - A scatter that finds no free slot evicts the oldest slot, which acts as a commit of that slot.
     - ``test=review`` (eviction of a waited-on scatter, late commit ignored and counted); ``test=workload``
   * - 2
     - Scatter X, held in S1 by issue back-pressure, compared against its own slot, took a second slot and waited on
       itself, so the core hung. The same happened in S3 through the store-set table.
     - high
     - Window and store-set writes happen once, as the instruction leaves its stage, and an instruction's own slot
       never enters its own wait sets.
     - ``test=review`` (issue back-pressure with a scatter in S1 and in S3, whole granularity by override);
       pipeline model
   * - 3
     - With ``lsu_iss_ready`` low for 17 cycles, held lanes were replayed before the issue transfer that carries the
       hold mask. Writing the entry only at the transfer let go lanes transfer twice while the sequencer was full.
     - high
     - The entry is reserved before ``lsu_iss_valid`` rises and becomes selectable only when the issue transfer
       completes; a full sequencer holds the instruction in S4 with valid low.
     - ``test=review`` (back-pressure across the commit of the waited-on scatter); every run checks exactly-once
       delivery and replay after issue
   * - 4
     - With ``rst_n`` falling just after an edge, the readies were still high at the next edge, so a transfer completed
       while the logic behind it was reset, and was lost. ``apb_pready`` had the same fault.
     - medium
     - Every ready is a flop ANDed with its domain's synchronised reset, which asserts asynchronously; that path is
       bounded in the constraints with a written reason.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - 5
     - In shift mode every clock gate's test enable is 1, which the timer treats as passing no edge, so the flow left
       gated registers untimed in shift, and APB registers behind the test clock mux would miss hold by about 130 ps
       at FF.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free so shift paths get hold repair; only the
       sign-off constraints of each mode set them.
     - mode ``shift`` of sign-off run ``signoff-1`` (hold timed with both test controls set, open at -81 ps with
       the shift paths unrepaired); ``make scan-sim`` on the netlists of runs ``place-w6`` and ``route-1``
   * - 6
     - A gather stalled in S3 lost its bank word when training or another lookup read the same bank, and got a miss
       or another PC's prediction.
     - medium
     - The bank word is captured in the cycle after every lookup read and held while the stage stalls.
     - ``test=review`` (S3 held while training reads the same bank)
   * - 7
     - An entry at per element that had decayed below the threshold was raised to whole by its next violation, so
       every later instance held all eight lanes.
     - medium
     - Training raises the granularity only when the prediction was in force; otherwise it keeps it and restores the
       confidence.
     - ``test=train`` (decayed entry and a violation)
   * - 8
     - The array and window need about 4,230 µm² of cells with padding, but had about 6,250 µm², a local density of
       68% where the crossbar competes for M6 and M7.
     - high
     - The array gets about 9,200 µm² (south half of the west arm, the inner corner and the west end of the south
       arm), and the verdict moves east of it.
     - run ``route-1``: first global route without overflow, M6 at 41% and M7 at 16% of their capacity
   * - 9
     - 9,554 scan flops take 3,482 µm² and the XNORs another 2,486 µm², so the planned 7,000 µm² of cells could not
       hold.
     - medium
     - The budget was rebuilt from kit areas at about 9,000 µm² and the box derived from it.
     - run ``place-w6``: 45.9% over the L at the floorplan and 48.9% placed, by the floorplan check
   * - 10
     - The sizing rule used 256 comparators per slot and left out the hold buffers on the SRAM inputs, so a design
       placing at 58,000 instances would have kept eight slots.
     - medium
     - 64 comparators (about 4,000 cells with flops) per slot, and sizing from a predicted placed count with tree,
       repair and hold cells.
     - first synthesis and placement counts (chapter Specification, section Sizing)
   * - 11
     - The stock multi-cut via arrays do not fit between reserved M6 and M7 tracks (0.288 µm), so the drop rested on
       an unplanned cut count.
     - medium
     - A via rule of the project's own with single staggered cuts between reserved tracks, and a drop estimate at
       the floorplan before the strap pitch is fixed.
     - floorplan drop estimate (0.88% and 0.98%); ``check_reserved_tracks`` clean on the routed database of run
       ``route-1``; sign-off ``ir`` of run ``signoff-1`` open, and ``drc`` rule M8.A.1 open at the westmost stacks
   * - 12
     - Facing the lane banks south needed R90, which makes eight banks 134 µm wide against a 130 µm edge and turns
       their M4 supply pins parallel to the M5 straps.
     - medium
     - R0 and MY pairs facing a shared channel of entry logic; no macro is turned by 90 degrees.
     - floorplan check in CI (16 macros, R0 and MY only); sign-off ``macros`` and ``grid`` pass in run
       ``signoff-1``
   * - 13
     - A scatter squashed by an older branch never commits. A gather held on it reaches the ROB head with fewer than
       eight younger scatters behind it, so the slot is never evicted and the core hangs. Squashed gathers in the
       sequencer later replay under ROB tags that belong to new instructions.
     - high
     - A squash port (``lsu_sqh_*``) names the squashed ROB range; it frees matching slots as a commit does and
       removes matching instructions from the pipeline, the sequencer and the replay queue.
     - ``test=squash``; message and pipeline models
   * - 14
     - Tags may skip, so while scatter P (tag 4, commit held) and gather G (tag 5, lane 0 held on P) are in flight
       the next instructions take tags 3, 6 and 7. A squash of 3 to 7 also frees P's slot and removes G, whose held
       lane is never replayed, so the core hangs.
     - high
     - Sender rule (Interface, section Rules for the sender): tags are handed out in modulo-128 program order
       without a gap, and the AGU waits while the next tag is in flight, so every in-flight tag in a squash range
       belongs to a squashed instruction. The bench's agent keeps the order.
     - ``test=squash``, a range from 124 to 3 with two scatters and two held gathers on each side of the wrap and
       survivors at 120 to 123, checked against the reference model; the three random runs, whose agent fails the
       run when an older instruction holds a tag inside a squash range
   * - 15
     - Scatter W (tag 20) waits on the AGU port during the sweep after a core reset. A squash of tag 20 is accepted
       in cycle 40, but W is accepted when the sweep ends, takes a slot that no commit frees and reaches the LSU
       under a squashed tag. A full sequencer, issue back-pressure and a flush sweep stall the port the same way.
     - high
     - Sender rule (Interface, section Squash): once a squash covering the presented tag is accepted,
       ``agu_valid`` may fall without a transfer, and no instruction of the range is presented after that cycle.
     - ``test=squash``, the waiting scatter squashed while ``agu_ready`` is low in the sweep after a core reset,
       behind a full sequencer, behind issue back-pressure and in a flush sweep; no transfer carries it, the next
       instruction takes the first squashed tag, and a gather on its lanes goes
   * - 16
     - Gather G (tag 9) has lane 3 held in the sequencer when ``rst_n`` is pulsed for 32 cycles. The lane never
       arrives, but by the sender rules G stays in flight, so an LSU built to the interface waits for ever and never
       reuses tag 9.
     - high
     - Interface, section Resets: a core reset ends every instruction accepted before it, as a squash of all tags
       does. No undelivered lane arrives, no commit is expected, and every tag may return once ``agu_ready`` rises.
     - ``test=reset_core``, a gather with lane 3 held in the sequencer at each of six resets in traffic; no lane due
       at a reset is issued or replayed after it, and every tag in flight is handed out again; the same lane check
       in ``test=reset_both``
   * - 17
     - Scatter Y of store set k passes its verdict, the younger wrong-path scatter X of set k replaces the record,
       and the squash of X clears it while Y is still in the window. A gather of set k at whole granularity then
       gets no store-set wait, goes early and can draw a violation report.
     - medium
     - Kept, with the reason in Interface, section Store sets: a lost wait costs at most one violation report for
       each early gather and never a lane, and the fix would add a set ID to every window slot and a search of the
       window on every squash to a frozen design. The reference model clears the record as the design does.
     - ``test=squash``, scatters Y and X of one set, the squash of X and gathers of the set with and without an
       address conflict on Y, checked against the reference model; every run prints the count (random runs: none
       certain, 1, 3 and 39 possible)
   * - 18
     - At ``N`` = 12, with gathers on bank 3 and reports (gather PC on bank 0, scatter PC on bank 3) as fast as
       ``lsu_vio_ready`` allows, a visit blocked in the gap after each pop gave its turn to the next report, whose
       gather read on the free bank started it, and the scatter read then held the visit for 16 cycles. The visit
       to set 3 came 4,100 cycles late, and 52 cycles late at ``N`` = 5.
     - high
     - A visit that has waited 8 cycles keeps its turn, so at most one report starts ahead of it (Specification,
       section Predictor).
     - ``test=train``, reports as fast as the port allows at ``N`` = 5 with the walk's set 43 probed within 32
       cycles of its due time
   * - 19
     - At ``N`` = 5 a visit took a lookup cycle one cycle before a waiting report's 16th cycle, so the report's
       two cycles came three and six cycles later and a probe 24 cycles after the report missed the training.
     - medium
     - A visit takes no lookup cycle from a report's 13th cycle of waiting, so its lookup cycles are clear of the
       report's (Specification, section Predictor).
     - ``test=latency``, five reports on the bank of a visit, accepted 0 to 4 cycles after it falls due, each
       checked 24 cycles later through the store-set ID that it gives
   * - 20
     - At ``N`` = 2 a late visit to the set that a waiting report reads next, and the visit after it, were still
       being written when the report's stolen cycle came, so the read waited on the hazard and the report cost
       three AGU cycles and took 27 cycles.
     - medium
     - A visit to one of a report's sets waits while the report has waited 12 cycles or is between its reads, and
       the report then takes its lookup cycles at once.
     - ``test=latency``, 16 reports on the set the walk visits next at ``N`` = 2, each with probes from 24 cycles
       and at most three single AGU cycles lost in the 32 cycles after it
   * - 21
     - At ``N`` = 1, with gathers on bank 5 in every cycle, one report with both PCs on bank 5 stopped every visit
       from its 12th cycle of waiting until it left the queue, although it could read only at its lookup cycles.
       Three visits fell due, ``agu_ready`` was low for 10 cycles in a row, and the report cost 15 to 17 AGU cycles
       in the 100 after it against 6 or 7 without it (4 more at ``N`` = 2).
     - medium
     - Visits capture into the scatter register and read between a report's reads, the report keeps the read port
       only in the cycles in which it can take its lookup cycle, and the port closes at 9, 5, 4 or 3 due visits
       for ``N`` = 1, 2, 3 or larger (Specification, section Predictor).
     - ``test=latency``, the report at eight offsets at ``N`` = 1 and 2, each against the same stream without it
       from its own core reset, every lost AGU cycle counted, closures included
   * - 22
     - In the first repair the port closed at three due visits at ``N`` = 3. A report with both PCs on bank 5 at
       some phases left three visits due, and ``agu_ready`` closed for two cycles, so the report cost three cycles
       more than the same stream without it.
     - low
     - Four due visits close the port at ``N`` = 3, which one report on a busy bank does not reach.
     - ``test=latency``, the same report at 16 offsets four cycles apart at ``N`` = 3, against the same stream
       without it
   * - 23
     - A visit 17 cycles late on a busy bank when ``TUNE.decay`` was written to 0 waited another 16 cycles for its
       lookup cycle once the walk started again, 33 cycles late without the stopped cycles. The releases before
       this one behave the same.
     - low
     - A visit's wait stands still while the walk is stopped (Interface, section Throughput and latency).
     - ``test=latency``, ``TUNE.decay`` set to 0 after 1 to 16 cycles of a visit's wait for its bank at ``N`` = 7 and
       back about 70 cycles later; the visit's lookup cycle 17 cycles after its due time and within 32, without the
       stopped cycles

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - Three replays are in flight when a registered ``lsu_rpl_ready`` falls.
     - The replay queue has three entries; covered by the back-pressure in ``test=random``.
   * - Two training reports for one row in consecutive cycles read the old word.
     - Training forwards a word that it is writing; covered by ``test=train``.
   * - A scatter's store-set write and a commit's invalidation of the same entry meet in one cycle.
     - The write wins; covered by the pipeline model.
   * - Port registers on the west and east edges must arrive near the mean clock arrival.
     - The tree is balanced across the whole L; sign-off clocks check.
   * - One ICGx1 meets the clock slew limit for only about ten flops.
     - Each clock gate drives a subtree of its own; clock tree run.
   * - With the verdict east of the array, the issue may arrive in cycle 5.
     - Five cycles against the limit of six; ``test=latency``.
   * - The pipeline model found, with a window of two slots, that a scatter evicting a slot in the cycle in which the
       scatter of that slot writes the store-set table leaves the table naming a younger scatter, and an older
       scatter of the same set then waits on it for ever.
     - It cannot happen with three or more slots, and ``WINDOW_SCATTERS`` is 6 (chapter Protocol models).
   * - An eviction and a commit of the same slot in one cycle, and an eviction of a slot that the evicting scatter's
       own lanes match.
     - The new scatter's write wins, and its compare against the evicted slot is cleared; pipeline model and
       ``test=random``.
