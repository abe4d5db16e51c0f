Protocol models
===============

The ordering and replay rules of the VDP are checked with two Murphi models
in ``murphi/`` before the window, verdict and sequencer RTL is trusted. Both
models are run by ``make model``, which calls ``murphi/run.sh``. The script
translates each model with Rumur (Debian package ``rumur``, version
2025.02.02), compiles the verifier with ``cc -O2 -mcx16`` and runs it on four
threads with exhaustive symmetry reduction. Generated C, binaries and logs are
written to ``build/murphi/``. The script fails when a tool is missing, a
model does not build, the verifier reports an error or a model runs longer
than 300 s, and prints one line per model.

``vdp_messages.m`` checks the protocol as messages between the AGU, the VDP
and the LSU, without timing. ``vdp_pipeline.m`` checks the S1 to S4 pipeline
and the replay sequencer cycle by cycle, as described in the Pipeline section
of the chapter Specification, together with the squash port of the chapter Interface.

Message model
-------------

Each AGU instruction is accepted, compared against the window, given a slot
(the lowest free one, or the oldest one by eviction) and judged in one step.
The VDP then reserves a sequencer entry when a lane is held, offers the issue,
selects replays oldest first into the replay queue and takes commit and
squash messages. The LSU side takes issues and replays, commits instructions
in program order once every lane is delivered, and sends squashes. Every
channel is a queue, so the order in which the VDP sees AGU, commit and squash
messages is free.

A message that its receiver does not expect stops the check with an error.
The LSU rejects an issue of an instruction that is not in flight or already
issued, an issue whose go and hold masks differ from the active mask, a
replay before the issue of its instruction, and a replay of a lane that is
not held or already delivered. The VDP rejects a commit that names an
instruction it still holds undelivered. A commit whose tag matches no slot is
expected (the scatter was evicted) and is ignored.

Pipeline model
--------------

One rule is one clock edge. Its inputs are the AGU instruction, lsu_iss_ready,
lsu_rpl_ready, the commit and the squash of that cycle, and the predictor
outcome is chosen when an instruction enters S3. The model has the S1 to S4
registers, the window with its ages, the LFST, the sequencer entries with
their age order, the lane banks (one row per entry, holding the instruction's
tag so that the data read for a replay can be checked), the read stage, the
three-entry replay queue, the registered lsu_rpl_ready, the commit register
and the squash register.

Only the stalls and the timing that the specification states are modelled.
A stage leaves when the next one is empty or leaving. S4 holds while
lsu_iss_ready is low or while it waits for a sequencer entry. The window
write and the eviction happen at the end of the cycle in which a scatter
leaves S1, and the LFST write at the end of the cycle in which it leaves S3.
A commit accepted in cycle c is matched in c+1, frees its slot at the end of
c+1 and clears that slot in every wait set of c+1. The sequencer selects
only while the registered lsu_rpl_ready is high, reads the lane banks and
presents the replay two cycles after the select. A squash accepted in cycle c
acts in c+1 with the same timing as a commit.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - design
     - message model
     - pipeline model
   * - window slots
     - 6 (6 to 10)
     - 2
     - 2
   * - lanes, granules
     - 8, 2^37
     - 2, 2
     - 2, 2
   * - ROB tags
     - 128
     - 3 (modulo)
     - 4 (modulo)
   * - instructions in flight
     - up to 128
     - 3
     - 3, and a fourth behind a full S2 to S4
   * - sequencer entries
     - 32
     - 2
     - 2
   * - replay queue
     - 3
     - 1
     - 3
   * - LFST entries
     - 128
     - 1
     - 1
   * - commit and squash queues
     - none
     - 1 each
     - registers as in the design

Lanes and granules are symmetric, so they are declared as scalar sets. The
predictor is free to give any of four outcomes for each instruction (no wait,
per element, whole, and whole in the store set). Fields of free entries are
undefined, which also makes any read of a freed lane bank row an error.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - every active lane is delivered exactly once unless squashed
     - LSU errors on a second delivery, a lane outside the mask or a replay of
       a lane not held, and an instruction retires only when every lane is
       delivered
   * - no lane is released while a scatter of its wait set is in the window
     - each wait set carries the ROB tags of the scatters it named at the
       verdict, removed only when that scatter leaves the window, and a
       released lane must have none left
   * - every older conflicting scatter is waited on
     - at the verdict, against the window of the next cycle
   * - waits only on older scatters, never on itself
     - invariant on every wait set that exists (S2, S3, S4, entries)
   * - replays of ready entries are oldest first
     - at every select, against ROB order rather than the age matrix
   * - a replay never precedes its own issue transfer
     - LSU error
   * - the window holds the youngest scatters
     - invariant: no scatter that has left S1 and is not committed or squashed
       is missing while an older one is present
   * - a scatter holds one slot, the LFST names a valid slot
     - invariants
   * - no item outlives its instruction
     - invariant: no register, entry, queue slot or window slot holds a
       squashed or retired tag after the cycle in which the squash acts
   * - the replay queue never overflows, replays carry their own lane data
     - errors in the pipeline model
   * - no deadlock
     - Rumur's deadlock check in both models
   * - everything drains with the LSU ready and commits arriving
     - message model: Rumur liveness (from every state a fully drained state
       is reachable); pipeline model: a work measure that must fall in every
       cycle with both LSU channels ready, every possible commit made and no
       new instruction, which bounds the drain time by the measure

Rumur's liveness pass runs on one thread after the search. In the message
model it takes 96 s against 37 s for the search, so at the pipeline model's
size it would pass the five-minute limit, and the pipeline model uses the
work measure instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``vdp_messages.m``
     - 1,342,602
     - 5,695,440
     - 133 s
     - no error
   * - ``vdp_pipeline.m``
     - 1,993,524
     - 19,655,928
     - 180 s
     - no error

Times are those printed by ``murphi/run.sh`` on a 15-core machine that was
running other jobs at the same time.

What the models leave out
-------------------------

- The input skid buffer on the AGU port and the skid buffer on the issue
  channel are not modelled. agu_ready is high exactly when S1 can take an
  instruction, and lsu_iss_ready acts on S4 in the same cycle.
- The pipeline model's S4 is also the issue register. It reserves an entry at
  the edge at which an instruction enters S4, presents the instruction from
  the next cycle and lets the entry be selected from the cycle after the
  issue transfer, so its latency from acceptance to issue is four cycles, one
  less than the design's.
- The predictor, training, decay, the initialisation sweep, APB, the
  counters and both resets are not modelled. Granularity and store set are
  free for each instruction, the store set is used only with whole
  granularity, and the LFST has one set.
- In the pipeline model every instruction has both lanes active. Partial
  masks are covered by the message model.
- In the pipeline model a fourth instruction is accepted only as a scatter
  into S1 behind a full S2 to S4, which is the only way S1 stalls. No
  instruction is issued at that point, so no commit can arrive while S1 is
  stalled.
- In the pipeline model a squash is sent only while at most two instructions
  are in flight, and lsu_rpl_ready is held high while the read stage and the
  replay queue are empty. Gathers retire in the first cycle in which they are
  complete, and scatter commits are free in time.
- The pipeline model returns a ROB tag on the AGU port two cycles after its
  commit transfer and one cycle after its squash transfer at the earliest.
  An earlier return was not checked.
- The message model has one commit and one replay message in flight at a
  time and judges an instruction in the step that accepts it, so it has no
  stalled stages.
- The LSU squashes a suffix of the ROB, from any instruction in flight to the
  youngest. In the pipeline model the range also takes an instruction
  accepted on the AGU port in the same cycle.

Findings and decisions
----------------------

The rules below were decided where the specification was silent or where a
literal reading fails. Each failing trace was produced by the model with the
rule removed and is kept as a testbench case. Cycle numbers count the cycles
in which transfers complete, W is ``WINDOW_SCATTERS`` and all lanes not named
are inactive.

**Eviction of a slot whose commit is matched in the same cycle.** When the
commit matched in a cycle names the oldest slot and a scatter leaving S1 in
that cycle evicts the same slot, the slot must be written with the new
scatter. If the release wins, the new scatter is lost from the window while
older scatters stay, and a younger gather is not held on it. In the failing
trace scatters 1 and 2 filled both slots, the commit of scatter 1 was
accepted in the cycle scatter 3 was accepted, and scatter 3 was missing from
the window two cycles later.

Test: scatters P1 to PW, each with lane 0 at its own granule, are accepted in
cycles 0 to W-1 with lsu_iss_ready high and are not committed. In one cycle c
after PW has issued, the commit of P1 and a scatter X with lane 0 at granule A
are both accepted, with S2 to S4 empty. A gather G with lane 0 at granule A,
per element by the granularity override, is accepted in c+1. G must hold
lane 0 and replay it only after the commit of X.

**Release clears the whole verdict.** A slot released in a cycle must be
cleared from the wait sets that S3 registers in that cycle, including the
LFST slot that S3 reads in the same cycle, not only from the compare results
held in the stage registers. Otherwise the wait set keeps a free slot, a
younger scatter later takes that slot, and the instruction waits on a younger
scatter for ever. In the failing trace scatter 0 wrote the LFST, gather 1
(whole granularity, same store set) read it in S3 in the cycle that scatter 3
evicted slot 0 and took it, and gather 1 was left waiting on scatter 3.

Test: a violation report puts the PC of scatter Y and the PC of gather G in
one store set, and the granularity override is set to whole. Y (lane 0 at
granule A) is accepted in cycle 0 and its issue transfer completes in cycle 5.
G (lane 0 at granule B) is accepted in cycle 5, so that it is in S3 in cycle 8.
The commit of Y is accepted in cycle 7 and matched in cycle 8. G must issue with
its hold mask zero. The case is repeated with the commit accepted in cycle 6,
where G must not be held, and in cycle 8, where G is held until the commit is
matched and then replayed.

**Eviction clears the evicting scatter's own compare.** The specification's
rule that an eviction acts as a commit must reach the S1 compare result of the
scatter that evicts, in the same cycle. Otherwise the scatter takes the slot
it matched and waits on itself. In the failing trace scatter 2, with a lane
at the granule of scatter 0, evicted slot 0 and left S1 with that slot in its
own compare result.

Test: P1 to PW are accepted as in the first case, with lane 0 of P1 at
granule A and the others elsewhere. A scatter X with lane 0 at granule A, per
element, is accepted with S2 to S4 empty. X must issue with lane 0 in its go
mask, and its commit must later free its slot.

**A squashed scatter writes nothing.** A scatter that leaves S1 or S3 in the
cycle in which its squash acts must not write the window or the LFST and must
not evict. In the failing trace gather 0 was accepted in cycle 0, scatter 1 in
cycle 1 together with a squash of tags 0 and 1, and scatter 1 was in the
window from cycle 3 on.

Test: gather H is accepted in cycle c-1. Scatter X (lane 0 at granule A) and
a squash naming H and X are both accepted in cycle c. From cycle c+1 a gather
G with lane 0 at granule A, per element, reuses H's tag. G must issue with
lane 0 in its go mask, and no issue or replay of H or X may appear after
cycle c+1.

**The LFST write names the scatter's own slot.** A scatter writes the LFST
when it leaves S3, and its own slot can have been evicted since it left S1.
With a window of two slots this happened in the model as the specification first stood:
scatters 0, 1 and 2 in one store set entered back to back with whole
granularity, scatter 2 evicted scatter 0's slot in the cycle in which
scatter 0 wrote the LFST, the write won over the invalidation, and scatter 1
then waited on scatter 2, which is younger, so nothing could drain. With three
or more slots the case cannot arise, because between a scatter's window write
and its LFST write at most two scatters leave S1 and an older slot is always
evicted first. The RTL must keep ``WINDOW_SCATTERS`` at 3 or more (the range
is 6 to 10) or drop the write when the slot no longer holds the scatter's
tag. The models run at two slots and drop the write.

Test: scatters X, R and Y in one store set, with lane 0 at granules A, B and
C and whole granularity by the override, are accepted in cycles 0, 1 and 2
with lsu_iss_ready high, and a gather G in the same set with lane 0 at
granule D follows in cycle 3. R must be held until the commit of X, Y until
the commit of R and G until the commit of Y, and all four must complete when
the LSU commits the scatters in order as soon as each is delivered.

**Replay queue depth.** The sequencer selects while the registered
lsu_rpl_ready is high, and the queue must hold three replays. With two
entries the model overflowed: replays were selected in three consecutive
cycles and lsu_rpl_ready fell in the cycle the first one was presented.

Test: gathers G1, G2 and G3 each hold one lane on scatter S at granule A. The
commit of S is accepted in cycle c, so that the three entries are selected in
cycles c+2, c+3 and c+4. lsu_rpl_ready is low from cycle c+4 to c+7. The
replays must appear in the order G1, G2, G3, each exactly once.

**ROB tag reuse.** A tag freed by a commit or a squash must not come back on
the AGU port before the VDP has accepted that commit or squash. In the message
model a commit of tag 0 that was still in flight matched a new instruction
with tag 0, and a new scatter accepted while the squash of tag 0 was in flight
held a second slot with tag 0 and was deleted by it. lsu_cmt_ready and
lsu_sqh_ready must therefore be high whenever the core is out of reset, and
the LSU may present a tag again from the cycle after the transfer that freed
it.

Test: the commit of scatter S (tag T) is accepted in cycle c and a new scatter
X with tag T and lane 0 at granule A is accepted in cycle c+1, followed by a
per element gather G with lane 0 at granule A. G must hold lane 0 until the
commit of X. The case is repeated with the youngest instruction, of tag T,
squashed by a squash accepted in cycle c, and then X must issue and commit
normally.

**Other rules that the models rely on.**

- A sequencer entry is reserved and written at the edge at which the
  instruction leaves S4 for the issue channel, from entries that were free at
  the start of that cycle, and the instruction waits in S4 while none is
  free. lsu_iss_valid rises in the cycle after the reservation, so the
  uncontended latency from acceptance to issue is five cycles. The entry can
  be selected from the second cycle after the issue transfer.
- An entry freed by a select is not reserved in the same cycle. The model
  with that rule removed gave the same results, because a lane bank read in
  the cycle of its write returns the old word, so the rule serves the entry
  flops only.
- An instruction accepted on the AGU port in the cycle of a squash transfer
  is removed if its tag is in the range, and one accepted in any later cycle
  is not affected.
- A squash removes entries from anywhere in the replay queue and from the
  lane bank read stage. A removed entry never drives lsu_rpl_valid after the
  cycle in which the squash acts.
- The LSU commits a scatter only after every one of its lanes has been
  delivered. A commit that names an instruction the VDP still holds is an
  error in the message model.
