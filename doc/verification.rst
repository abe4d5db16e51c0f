Verification
============

The VDP is verified at its ports by a self-checking testbench, ``tb/vdp_tb.sv`` (top module ``vdp_tb``), with a
reference model, ``model/vdp_ref.sv``, that was written from the chapter Interface without reference to the RTL.
The bench drives every input port, checks every output in every cycle, and ends each run with ``BENCH PASS`` or
with ``BENCH FAIL`` lines that name the cycle, the ROB tag and what was expected. It is built by Verilator with
``--binary --timing`` and runs from the repository root, once for each run below, with ``+period_ns`` appended.

Structure
---------

The bench instantiates ``vdp`` once as ``dut`` with its default parameters. ``clk`` takes its period from
``+period_ns`` (1.25 ns), and ``apb_clk`` runs at 10 ns with a phase against ``clk`` that differs from run to run.
One process on ``clk`` samples all outputs at each rising edge, feeds the observed transfers to the reference model
and then drives the inputs for the next cycle. The APB master and its monitor run on ``apb_clk``. Test sequences
only queue work for these agents and wait on what they observe.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - agent
     - behaviour
   * - AGU
     - offers queued instructions in order and holds each until it is accepted or a squash covers it; drives random
       data while ``agu_valid`` is low. ROB tags follow program order without a gap, and the agent waits while the
       next tag is still in flight. A squash rolls the sequence back to its first tag, and a core reset to the oldest
       tag that was in flight, so those tags are handed out again at once.
   * - LSU issue and replay
     - drive ``lsu_iss_ready`` and ``lsu_rpl_ready`` always high, at random, or forced for a stretch of cycles;
       record every lane delivered.
   * - LSU commit
     - commits scatters in program order, each a set delay after its last lane is delivered; a test can hold a
       scatter back. Squashed scatters are never committed.
   * - LSU violation
     - sends queued reports and holds each until it is accepted.
   * - LSU squash
     - names the youngest in-flight instructions, with the AGU kept quiet from the cycle the squash is raised
       until it is accepted, and never a scatter whose commit is under way. A directed test can let the range end
       at the instruction waiting on the AGU port. The run fails when an older instruction holds a tag inside a
       range.
   * - APB
     - APB3 master with one access at a time; it can start an access in the first cycle after a reset ends and
       abandons its access when ``apb_rst_n`` falls.

The bench treats a gather as in flight until every lane is delivered and a scatter until its commit is accepted, as
the rules for the sender require.

Checks in every run
-------------------

- While ``rst_n`` is low, at every ``clk`` edge and 1 ps after it falls, all four readies and both LSU valids are
  low, so no transfer can complete. At the first edge after the reset every core output is zero. ``agu_ready`` and
  ``lsu_vio_ready`` stay low for the 128 cycles of the sweep and rise within 170 cycles. ``lsu_cmt_ready`` and
  ``lsu_sqh_ready`` are high from the fifth cycle after the reset until the next one.
- Each issue presentation is the oldest instruction not yet issued, with the ROB tag, kind, addresses and sizes as
  accepted. Go and hold split the active mask. Nothing is presented earlier than five cycles after acceptance, and
  where nothing stalls (issue channel ready for the ten cycles before acceptance, no violation report in the 40
  cycles before, fewer than 24 instructions possibly holding sequencer entries) exactly five cycles after.
- A valid output and its data stay unchanged until the transfer, and valid falls without one only for an
  instruction squashed at least two cycles earlier. While a valid is low its data outputs hold their last value.
- A replay names an instruction that has held lanes still due, comes after that instruction's issue transfer,
  carries the addresses and sizes of exactly the lanes in ``lsu_rpl_go`` and zero elsewhere, and never arrives two
  or more cycles after a squash of its instruction.
- Every active lane is delivered exactly once, at the issue transfer or in one replay, unless its instruction is
  squashed. At the end of each run every instruction has been delivered and committed or squashed.
- At each core reset the lanes still due are recorded, and no issue or replay after the reset carries one of them
  under its tag. An instruction withdrawn from the AGU port by a squash reaches the LSU in no transfer.
- On APB, ``apb_pready`` and ``apb_pslverr`` are high only in an access phase, ``apb_prdata`` changes only when a read
  completes, reads that end with an error return zero, every APB output is zero after an APB reset, and
  ``apb_pready`` is low from the moment ``apb_rst_n`` falls. Every access completes within 64 wait states.
- The go and hold masks, replay order and timing, register values and counters are checked against the reference
  model, as below.

Reference model
---------------

The model receives the observed transfers and the APB writes and checks the VDP's choices against the set of
outcomes that the specification allows. Where the specification fixes the timing, the set has one member. Where a
stall hides when a stage was left, the model bounds each instruction's compare cycle by ``a+1`` and ``p-4`` and its
verdict cycle by ``a+3`` and ``p-2``, with ``a`` the acceptance cycle and ``p`` the first cycle it is presented.
Each window scatter carries the earliest and latest cycle at whose end it can have left the window. A waited-on slot
freed at or before the verdict edge removes the wait, and one freed after it holds the lane, so a lane is held,
goes, or may do either. When a choice depends on an event still to come, such as an eviction by a younger scatter
that has not been presented yet, the check waits until it has.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - what the model keeps and checks
   * - window
     - the scatters in program order with their window lifetimes; lowest free slot or eviction of the oldest,
       commit matched one cycle after acceptance, eviction and squash acting as a commit; evictions and unmatched
       commits for COUNT5 and COUNT6
   * - wait sets and verdict
     - conflicts at address bits 39:3 against every older scatter still in the window, per element or whole
       instruction, the store-set slot under whole granularity, and the go and hold masks allowed for every
       effective granularity the registers and the predictor allow
   * - store-set table
     - the youngest scatter of each set that passed its verdict, cleared when that scatter leaves the window and by a
       flush, also when an older scatter of the set is still in the window; each run prints how often a squash
       cleared a record in that way, as certain and as possible where stalls leave a verdict or a departure open
   * - predictor
     - 1,024 sets of two ways with the training rules of the chapter Interface; confidence kept as a range so that
       decay can be bounded, and a set whose content cannot be decided is marked and accepts any prediction
   * - training timing
     - a report accepted with no other report pending takes effect by 24 cycles; a report behind others is assumed
       to wait 24 cycles for each of them; an instruction may see any report accepted before it was presented
   * - decay
     - visits of one set over an interval counted between ``floor((L - 40) / P)`` and ``floor((L + 40) / P) + 1``
       for ``P = 1024 * 2^N``, with either value of N while a TUNE write is on its way
   * - sequencer
     - for each replay, a select cycle no later than two cycles before it is presented, no earlier than two cycles
       after the issue transfer or one cycle after the last wait ended, later than the previous replay's, and such
       that the replay holds every releasable lane of its instruction and no older instruction was releasable;
       an instruction with held lanes is not presented while 32 others hold entries
   * - registers
     - CTRL and TUNE writes, known from their setup phase, seen by instructions from four cycles after
       ``apb_pready``; a write abandoned by an APB reset is kept as two possible values until a read settles them
   * - counters and STATUS
     - each event with the cycles in which it can be counted; a read must fall between the count eight cycles
       before its setup phase and the count at its completion; STATUS fields between their least and greatest
       possible values over the access

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - plusargs
     - content
   * - ``+test=workload``
     - the sustained workload, below, with no reset in it; its activity is the one used for power
   * - ``+test=latency``
     - 700 random instructions with per element granularity by override, conflicts on recent scatters, commits 0 to 20
       cycles after delivery and both LSU channels always ready; every instruction must be presented exactly five cycles
       after acceptance. Then a gather on one bank, ten idle cycles and a report with both PCs on that bank, followed by
       a gather on another bank accepted 3 to 24 cycles after the report, and the first instruction after a core reset
       whose last gather was on set 0's bank, accepted 19 to 30 cycles after a TUNE write with decay 3; each must also
       be presented five cycles after acceptance. Last come two streams of 64 back-to-back gathers on one bank, each
       with a report whose PCs are both on that bank. The first stream must lose exactly two single cycles, none of them
       in the 16 cycles after the report. In the second, with predictions not overridden, probe gathers of the reported
       gather PC, with one lane on a granule of a scatter kept uncommitted, must be held from 24 cycles after the
       report. Decay cases follow, the first four on back-to-back gathers on one bank. With the walk on time at N = 5, a
       cycle lost to a visit must come 17 or more cycles after the visit fell due. At N = 1, a report on the busy bank
       sent right after a late visit took a cycle may lose at most one single cycle in the 16 cycles after its
       acceptance, for the one set on that bank that falls due in them. The same stream then runs without the report
       a whole number of 2,048-cycle walks later, so that the walk meets it at the same sets. In the 100 cycles from
       the report the stream may lose at most two cycles more than this control, may be low for two or more cycles
       in a row only where the control is low as long, and never for more than 32. At N = 3, the same sequence on
       bank 4 may lose only the report's two cycles in the 48 cycles after the visit, because the late visits made up
       after the report are to sets on other banks. Then reports on idle banks
       come back to back at N = 3, TUNE.decay is set to 0 before they end, and 16 gathers on each bank must lose no
       cycle. Then, at N = 4 with gathers on bank 2, TUNE.decay is set to 0 while a visit to a set on bank 2 waits for
       its bank and to 9 at least 48 cycles later, away from a 512-cycle boundary. The stream must lose no cycle while
       the walk is stopped and one within 24 cycles of the second write's ``apb_pready``, for the visit that was due.
       After a core reset, sets 40, 240 and 340 are trained at threshold 7 with the walk stopped, and set 40's visit at
       N = 1 is found with probe pairs. A stream then follows the bank of the set that the walk visits next, moving on
       one bank every third cycle in step with the late visits' lookup cycles, so that the walk falls nine visits
       behind and the port closes about every 100 cycles. The port must close at least once. Probe pairs of sets 240
       and 340, counted from set 40's visit, must be held 40 cycles before their due times and go 32 cycles after
       them. Last, in 16 rounds at N = 1, the same stream starts on a different bank, and TUNE.decay is set to 0 about
       100 cycles after the port first closes, so that some of the writes take effect while it is closed. From four
       cycles after the write's ``apb_pready`` the stream may lose no cycle.
       Then, at N = 5 with gathers on bank 3, five reports with both PCs on bank 3 are accepted 0 to 4 cycles after a
       visit to a set on bank 3 falls due, found from the cycle that visit takes 17 cycles later. With the override at
       whole granularity, a scatter of the reported scatter PC accepted 24 cycles after each report must find the
       store-set ID that the report gives both entries, so the gather of the reported gather PC behind it is held.
       Last, after a core reset, set 40's visit at N = 2 is found with probe pairs, and in 16 rounds on bank 3 a report
       whose gather PC is in the next set on bank 3 that the walk visits is accepted 1 to 16 cycles before that set's
       due time. In the 32 cycles after each report the stream may lose at most three cycles, one for the visit of
       that set and two for the report, and probe gathers of the gather PC must be held from 24 cycles after the
       report. Then, at N = 1, 2 and 3 with the threshold at 7, each stream follows a core reset released at one phase
       of ``apb_clk``, with TUNE.decay written at a fixed cycle after it, and offers a gather on bank 5 with one lane
       on a fresh granule in every cycle. A report with gather PC 0xA48D and scatter PC 0xD2D5 (sets 141 and 725, both
       on bank 5) is accepted 600 cycles into the stream and, each from its own reset, at seven later offsets one
       visit apart at N = 1 and 2 and at 15 offsets four cycles apart at N = 3. Counting every lost cycle, closures
       included, the stream may lose at most two more in the 100 cycles from the report than the same stream without
       it, and both must lose the same cycles before it. Last, at
       N = 2 with the threshold at 4 and the stream on bank 5 running from before the TUNE write, the first lost cycle
       is set 5's visit and gives the due time of set 157. A report with its gather PC on bank 2 and its scatter PC in
       set 157 is accepted 2, 5 or 8 cycles after that set falls due. Against the same traffic without it, the report
       must cost a cycle in its first 16 cycles and at most two in the 100 from it, the stream must lose two cycles
       in the 32 after the due time, for the report and the visit, and probe gathers of the gather PC must be held
       from 24 cycles after the report. Last, at N = 7 with gathers on bank 1, the visit of set 1 waits for its bank,
       and TUNE.decay is set to 0 after 1 to 16 cycles of that wait, with the core reset released at eight phases of
       ``apb_clk``, and back to 7 about 70 cycles later. Not counting the cycles between the two writes'
       ``apb_pready``, the visit's first lookup cycle must come 17 cycles after its due time, within one, and its
       last within 32, and the stream may lose no cycle while the walk is stopped. In all these streams every
       instruction must be presented within six cycles of acceptance
   * - ``+test=apb``
     - STATUS and FLUSH read well inside the sweep after reset and inside a flush sweep; reset values of every register; every writable bit,
       read-only bits and the aliases of ``apb_paddr[1:0]``; nine addresses outside the table, read and written;
       every counter against the model after traffic that makes each event; ``CTRL.count`` off; wrap of a counter
       at 2^32; a CTRL write in the middle of a stream of instructions; a flush with a held gather across it
   * - ``+test=train``
     - training from none to per element to whole and saturation; the store-set wait without an address conflict;
       two reports for one new entry in consecutive cycles; new and merged store-set IDs; one PC on both sides of a
       report; ``CTRL.train``, ``CTRL.enable`` and the override; replacement on equal and on lower confidence;
       decay for 3.5 walks at N = 1 probed with the threshold at 5 and 3; a decayed entry below the threshold
       trained again (design review, row 7); a full training queue; a flush that clears entries and store sets,
       followed by 128 new store sets so that a record left from before the flush would be found (the set that took
       the ID of the held scatter first, while that scatter is still in the window); a report where only the gather
       has a store-set ID, with a check of which set shares the wrapped ID; all 128 store sets, each
       with its scatter in every one of the six slots; an entry at none stepping up to per element; the way choice
       when both PCs fall in one set, in both directions; at the end, the decay visits of sets 40, 190, 340 and 490 at
       N = 3, found from the cycle at which probe gathers of each trained entry stop being held, must come 1,200
       cycles apart within 40 undisturbed, across a flush and across reports every 4 to 12 cycles. Last, after a core
       reset, sets 40, 200 and 540 are trained at threshold 7 with the walk stopped, TUNE.decay is set to 3 and set
       40's visit is found with probe pairs. For the 2,400 cycles from there, the AGU offers a gather on bank 5 in
       every cycle and the LSU a report with both PCs on bank 5 every 20 cycles. Probe pairs of set 200 every 16
       cycles must go from 32 cycles after its due time, set 540's visit must come 4,000 cycles after set 40's within
       32, all 120 reports must be accepted, every instruction must be presented within six cycles, and the stream
       may lose at most 277 cycles, two for each report and one for each of the 37 visits to sets on bank 5. Then,
       after another core reset and set 40's visit at N = 5, gathers on bank 3 run while the LSU sends reports as fast
       as ``lsu_vio_ready`` allows, each with its gather PC on bank 0 and its scatter PC on bank 3. A probe pair of
       set 43 must be held 40 cycles before its due time and go 32 cycles after it
   * - ``+test=review``
     - rows 1, 2, 3, 5 and 6 of the design review: 200 scatters in 200 cycles with commits ten cycles after issue;
       a waited-on scatter evicted and its late commit counted; a scatter held in each stage by issue back-pressure
       under whole granularity, which must not wait on itself or take two slots; the waited-on scatter committed
       during a 17-cycle issue stall; a full sequencer holding an instruction in S4 while an all-go instruction
       passes, with all eight lanes held in every entry; S2 and S3 held while training reads the same bank; a squash
       of the 31 youngest held entries; waits that end behind a stalled issue channel in entries 1 to 31; a commit
       accepted in the same cycle as the scatter that evicts its slot; APB accesses with ``test_mode`` high and
       ``scan_en`` low, when the APB registers run on ``clk``; a spell in shift mode followed by both resets
   * - ``+test=squash``
     - rows 13, 14, 15 and 17 of the design review: a scatter in slot 0 and a gather held on it, squashed with no commit
       ever, and the squashed tag reused at once; a squash of the instruction waiting on a stalled issue channel;
       squashed gathers whose replays are queued behind a stalled replay channel; a squashed store-set record, and
       the record of scatter Y lost to the squash of the younger X of the same set, with gathers of the set against
       the model; twelve rounds of squashes of 1 to 7 instructions across the wrap of the tag range; a squash from
       tag 124 to tag 3 with two scatters and two held gathers on each side of the wrap and survivors at tags 120 to
       123; the scatter waiting on the AGU port squashed while ``agu_ready`` is low, in the sweep after a core reset,
       behind a full sequencer, behind issue back-pressure and in a flush sweep, followed by a gather on its lanes
       that must go
   * - ``+test=reset_core``
     - six ``rst_n`` pulses at the minimum length in random traffic, one falling 20 ps after a ``clk`` edge (design
       review, row 4), with every sender's valid high, a gather with a lane held in the sequencer, an AGU
       instruction held across the reset and an APB read started in the first cycle after it; after each reset the
       tags that were in flight are handed out again (row 16); then ``rst_n`` falling in each of nine cycles of an
       APB access; then a reset of two ``clk`` edges, shorter than the minimum, falling in each of 24 cycles after a
       CTRL read's request rises, where the read must still complete
   * - ``+test=reset_apb``
     - ``apb_rst_n`` at its minimum length falling in each of ten cycles of an APB write or read of COUNT7, TUNE and
       CTRL, with core traffic running throughout; an access starts in the first cycle after each reset and must
       complete without an error
   * - ``+test=reset_both``
     - four rounds of random registers and traffic, then both resets in either order a few nanoseconds apart, each
       at its minimum length, with an APB access started as ``apb_rst_n`` rises and an AGU instruction held across
       the resets; reset values are read afterwards
   * - ``+test=random +seed=1``, ``+seed=2``
     - 3,000 random instructions with back-pressure phases on both LSU channels, commits up to 50 cycles after
       delivery, violation reports, squashes, random override settings and random STATUS and counter reads; with
       the even seed the sequencer may fill up, and a last phase of 2,000 gathers shuffles the sequencer's age
       order
   * - ``+test=random +seed=4 +stress=1 +count=6000``
     - 6,000 random instructions with commits up to 120 cycles after delivery, conflicts on 60% of the lanes and
       a squash about every 60 instructions, so that the sequencer is full for long stretches, and a last phase of
       5,000 gathers that shuffles the age order

A probe pair in the decay cases is a scatter with PC 0xFFF2 on fresh granules followed by a gather of the probed PC
with lane 0 on the scatter's lane 0. With the threshold at 7, the gather holds lane 0 while the entry has confidence
7 and goes once a visit has lowered it, so the first pair whose gather goes marks the visit. Due times are counted
from the visit of set 40 found in this way with no other traffic.

The minimum reset lengths are applied by counting edges: ``rst_n`` is released just after both 32 ``clk`` edges and
4 ``apb_clk`` edges have passed while it was low, and ``apb_rst_n`` after 4 ``apb_clk`` edges.

Measurement windows
-------------------

The workload is a stream of 1,900 scatters with all eight lanes active, one accepted per cycle, under per element
granularity by override. Lane 0 of scatter ``i`` uses the granule of lane 1 of scatter ``i-3``. With six slots that
scatter is still in the window at the verdict and is evicted three cycles later, so every instruction holds one lane
and one lane becomes releasable every cycle. Each scatter commits eight cycles after its last lane is delivered,
after its eviction, so the commits match nothing. Both LSU channels are always ready.

``FIGURE element_checks_per_cycle`` is 8 times the instructions accepted from the cycle of the 256th acceptance to
that of the 1,792nd, both included, divided by the cycles in that window. ``FIGURE replays_per_cycle`` counts
replay transfers from the cycle of the 256th to that of the 1,024th in the same way, and the run fails unless that
window ends before the last acceptance. ``FIGURE verdict_latency_cycles`` is the largest presentation cycle less
acceptance cycle over the instructions of the latency run before its busy-bank streams. In those streams and the
decay cases after them an instruction that S1 holds for a stolen lookup cycle is presented six cycles after
acceptance, which is checked against the bound of six instead. ``FIGURE cycles`` is the length of the workload run.

Results
-------

The table gives the runs on the RTL as of the window size of six slots, built by Verilator 5.046 with the flags of
the sign-off bench check, before the idle-bank and decay walk cases of the latency and train runs and the busy-bank
streams and decay cases of the latency run were added. With them, the latency run's cases with control streams and
its case of a visit's wait across a stop of the walk, the sign-off bench check gives 4.6 s of simulation for the
twelve runs, the latency run takes 85,925 cycles with 51,897 instructions and the train run 28,082 cycles with
4,953. Times are the wall time of each simulation, 3.1 s for all twelve. A verdict with more than one allowed
outcome is one where stalls left the verdict cycle or a slot's departure open.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 10 8 8

   * - run
     - cycles
     - instructions
     - verdicts (more than one outcome)
     - replays
     - time
     - result
   * - ``+test=workload``
     - 2,565
     - 1,900
     - 1,900 (0)
     - 1,897
     - 0.17 s
     - pass
   * - ``+test=latency``
     - 1,045
     - 700
     - 700 (0)
     - 233
     - 0.05 s
     - pass
   * - ``+test=apb``
     - 8,254
     - 101
     - 99 (0)
     - 27
     - 0.12 s
     - pass
   * - ``+test=train``
     - 17,646
     - 2,481
     - 2,481 (0)
     - 789
     - 0.39 s
     - pass
   * - ``+test=review``
     - 7,773
     - 921
     - 921 (1)
     - 575
     - 0.17 s
     - pass
   * - ``+test=squash``
     - 3,874
     - 363
     - 341 (3)
     - 71
     - 0.07 s
     - pass
   * - ``+test=reset_core``
     - 13,334
     - 1,513
     - 1,474 (21)
     - 116
     - 0.22 s
     - pass
   * - ``+test=reset_apb``
     - 6,113
     - 5,224
     - 5,224 (0)
     - 1,320
     - 0.20 s
     - pass
   * - ``+test=reset_both``
     - 3,006
     - 357
     - 326 (14)
     - 18
     - 0.07 s
     - pass
   * - ``+test=random +seed=1``
     - 4,938
     - 3,000
     - 2,969 (677)
     - 999
     - 0.23 s
     - pass
   * - ``+test=random +seed=2``
     - 7,777
     - 5,164
     - 5,142 (140)
     - 3,055
     - 0.36 s
     - pass
   * - ``+test=random +seed=4 +stress=1 +count=6000``
     - 15,577
     - 11,408
     - 11,145 (3,037)
     - 7,842
     - 1.06 s
     - pass

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - bound
     - measured
   * - ``element_checks_per_cycle``
     - at least 8.0
     - 8.000
   * - ``replays_per_cycle``
     - at least 1.0
     - 1.000
   * - ``verdict_latency_cycles``
     - at most 6
     - 5
   * - ``cycles`` (workload)
     -
     - 2,558

Each run also prints how often a squash cleared the store-set record of a set while an older scatter of the set was
still in the window (Interface, section Store sets). The directed case of the squash run gives one certain case. The
random runs give no certain case and 1, 3 and 39 possible ones (seeds 1 and 2 and the stress run), because there
stalls leave open whether the older scatter had already left the window. Of the 24 CTRL reads across a short core
reset in the reset_core run, 20 completed normally and 4 with ``apb_pslverr``.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run in CI. In the function run (``signoff run`` with ``--only
lock,design,bench,coverage,mutants``) of the bench described here, all twelve runs together reach every one of the
RTL's 569 lines and 296 branches, with no exclusion, and catch 30 of 30 mutants over all modules (one more was
proved equivalent and replaced) and 19 of 20 in control logic. Release 1.3's sign-off run signoff-14 found the same
on that RTL's 551 lines and 279 branches. In release 1.5's sign-off run signoff-17 the draw holds ``decay_late``
stuck at 1, caught by the latency run, and ``head_wait == 4'd15`` stuck at 0 in ``wait_over``, caught by the train
run. A copy of the RTL whose ``walk_behind`` ignores TUNE.decay being 0 fails the latency run's case of a stop with
nine visits due (40 cycles lost after the stop), and one that closes the port at three due visits at every N fails
its cases of reports on the walk's sets and against a control stream (5 to 10 cycles lost where at most 3 or the
control's two more are allowed). On release 1.2's RTL (sign-off run signoff-13, before the idle-bank and decay walk
cases were added) they reach all 549 lines and 278 of 279 branches, the one left being the hold of the training
unit's saturated wait count, and catch 30 of 30 and 18 of 20. The second survivor there is ``!issue`` stuck at 1 in
``steal_request``, with which a read that issues in a stolen cycle after waiting 16 cycles asks for a second one.
The first busy-bank stream of the latency run catches it. Release 1.3's ``steal_request`` has no such term, and
sign-off's draw on that RTL held no mutant of it, so it was also mutated by hand in copies of the RTL. Eight terms
were stuck at 1, the wait term at 0, ``!steal``, ``!steal_last`` and the wait term were inverted, and the whole
request was stuck at 0 and at 1. Each of these fourteen mutants fails the latency run. The busy-bank streams catch
``!steal_last`` stuck at 1, which lets steals come two cycles apart and presents an instruction seven cycles after
acceptance. They also catch ``wait_count == 4'd15`` stuck at 1 or inverted and ``!head_present && decay_late`` stuck
at 1, with which a training read steals before it has waited 16 cycles. The decay cases catch the remaining terms
stuck at 1. With ``decay_late`` an on-time visit takes its cycle 4 cycles after it falls due, and with
``!head_present`` a report's read takes one 5 cycles after the report once the walk is late. With ``bank_busy`` a
late visit to a set on a free bank also takes a cycle, and the stream loses three in the 48 cycles after the visit.
With ``candidate`` the debt of a late walk still asks for lookup cycles after TUNE.decay is set to 0, and the
gathers on bank 4 lose seven. A copy of the RTL that clears the debt while TUNE.decay is 0 fails only the latency
run's check of a visit due as the walk stops.

The older survivor, listed as ``u_csr.u_request_sync.rst_n`` stuck at 1, removes the core reset from the acknowledge
flop of the register block (``u_csr.ack``) and leaves the synchroniser itself reset. When a core reset falls while a
synchronised request is being served or acknowledged, the acknowledge is then high for one ``clk`` cycle after the
first edge of the reset, where the design has it low. The APB side cannot see that cycle, because the core's
out-of-reset flag falls at the same edge and the APB side samples both through synchronisers of equal depth. The late
acknowledge therefore always arrives together with the core-down flag, which blocks both the start and the completion
of an access, and no test at the ports can catch this survivor.

A copy of the RTL with this mutant made by hand bears this out. All twelve runs pass on it, and a checksum of every
output at every edge of both clocks matches the design's in each run, although in the reset_core run the two
acknowledges differ after 26 of its 40 core resets. A bench check that the register block's synchronised request and
acknowledge are low after each ``clk`` edge in the core reset fails on the mutant in all twelve runs and passes on the
design. The bench cannot keep that check. Sign-off's design check fails a bench that reaches inside ``dut``, and the
mutant runs build the bench against a flattened netlist that has no ``u_csr``. The survivor therefore stands.

The short core resets of the reset_core run catch a different fault on the same path, a request synchroniser without
the core reset. The request left high across the reset is then never served, and the read waits past 64 wait states.

One mutant in the sequencer's age order is caught only by the random runs' last phase, which shuffles the age
order. With another seed or a later bench edit it can slip again.

Not checked
-----------

- ``scan_out`` and scan shifting. The RTL leaves ``scan_out`` tied low until the chains are stitched, and shift mode
  is covered by the scan shift simulation. The review run only checks that the block works after a spell in shift
  mode and both resets.
- Work conservation of the replay channel is checked in a bounded form: a run fails when the channel has been ready
  and idle for eight cycles while a lane has been releasable for four.
- Under back-pressure the model accepts every outcome that some placement of the stalls allows, so a stall-related
  fault that stays inside those bounds is not seen. The random runs print how many verdicts had more than one
  allowed outcome.
- The exact cycle of a decay visit, of a training update inside its 24-cycle bound and of a counter increment.
- The number of wait states of an APB access beyond the limit of 64.
- Decay of a confidence down to 0, and training while ``CTRL.train`` changes.
- ``WINDOW_SCATTERS`` other than the default, since the bench does not override parameters.
- Writes across a core reset shorter than the minimum, whose effect the interface leaves open.
- The store-set records lost to a squash are counted, not bounded.
- Lookup cycles taken by training and decay reads outside the directed streams. Only the latency run's busy-bank
  streams, with the walk stopped, its decay cases, at N = 1 to 7, and the train run's stream on bank 5 count
  the cycles lost on the AGU port.
- The bound of 32 cycles on a late visit for sets other than the probed ones (200 and 540 in the train run, 240 and
  340 in the latency run). The latency run's stream at N = 1 keeps every visited bank busy only once it has caught
  the walk, and loses it at each closure of the port.
- The latency run's check of a visit due as the walk stops rests on this design applying a ``TUNE`` write about 11
  cycles after its setup phase, inside the 40 cycles that the Interface allows up to ``apb_pready``. A design that
  applies it much sooner would fail the check without a fault.
- The cases for design review rows 19 and 20 do not run the six-cycle latency check on their own streams, and the
  walk stays short of a closure in both. The latency run's cases with a control stream count a report's cost inside
  a closure of the port, at N = 1 to 3 only.
- The check of a visit's wait across a stop of the walk takes the stopped cycles as the time between the two
  writes' ``apb_pready``, so it rests on both writes taking effect at the same distance from it, as in this design.
- The control streams rest on this design losing the same cycles for the same traffic after a core reset released
  at one phase of ``apb_clk``, or a whole number of walks later. A design whose lookup cycles also depend on other
  state, such as the predictor's content, would fail these cases without a fault.
- A report's cost against its control is measured with every lookup on one bank. A scratch bench whose AGU stream
  takes pseudo-random banks at ``N`` = 1 lost 3 cycles in the 48 after a report against none in its control,
  because the report's reads moved the walk's next visits onto busy banks. The Interface states that such traffic
  can differ.
- A ``TUNE.decay`` write of 0 that takes effect in the cycle after a visit asks for its lookup cycle leaves that cycle
  taken and unused, and the visit takes a second one once the walk starts again (two AGU cycles for one visit, seen
  in the latency run's stop case and a scratch bench). The bench does not fail on it, because the first cycle falls
  inside the time that the write may take to apply.
