Interface
=========

The VDP receives vector gathers and scatters from the address-generation unit (AGU), one per cycle, and tells the
load-store unit (LSU) for each active lane whether it can execute now or must wait for an older uncommitted scatter.
Lanes that wait are replayed later on a second LSU channel. This chapter gives everything that can be seen at the
ports and registers. The internal organisation is in the chapter Specification.

Conventions
-----------

Every interface except APB is synchronous to ``clk``. APB is synchronous to ``apb_clk``. The two clocks are
asynchronous.

A valid/ready transfer completes at a rising edge of ``clk`` at which both valid and ready are high. The cycle in
which they are both high is the cycle of the transfer. A sender keeps valid high and its data stable from the cycle
it raises valid until the transfer completes. The VDP's outputs and the AGU follow the same rule, with the single
exception of a squash (section Squash), which withdraws a pending instruction.

Data outputs hold their last value while their valid is low. After a core reset every output of the core domain is
zero, and after an APB reset every APB output is zero.

Lane ``l`` (0 to 7) of a vector instruction occupies bits ``40l+39:40l`` of an ``addr`` bus and bits ``2l+1:2l`` of
a ``size`` bus. The size code ``n`` gives an element of ``2^n`` bytes. Every element is naturally aligned, so it lies
inside one 8-byte granule, named by address bits 39:3. Two lanes conflict when they are active and their granules are
equal.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``agu_valid``, ``agu_ready``
     - in, out
     - 1
     - west
     - AGU handshake
   * - ``agu_scatter``
     - in
     - 1
     - west
     - 1 for a scatter, 0 for a gather
   * - ``agu_rob``
     - in
     - 7
     - west
     - ROB tag of the instruction
   * - ``agu_pc``
     - in
     - 16
     - west
     - PC hash
   * - ``agu_mask``
     - in
     - 8
     - west
     - active lanes
   * - ``agu_addr``, ``agu_size``
     - in
     - 320, 16
     - west
     - lane physical addresses and size codes
   * - ``lsu_iss_valid``, ``lsu_iss_ready``
     - out, in
     - 1
     - east
     - issue channel handshake
   * - ``lsu_iss_rob``, ``lsu_iss_scatter``
     - out
     - 7, 1
     - east
     - the instruction's ROB tag and kind
   * - ``lsu_iss_go``, ``lsu_iss_hold``
     - out
     - 8, 8
     - east
     - lanes that execute now, lanes that will be replayed
   * - ``lsu_iss_addr``, ``lsu_iss_size``
     - out
     - 320, 16
     - east
     - all eight lanes as received from the AGU
   * - ``lsu_rpl_valid``, ``lsu_rpl_ready``
     - out, in
     - 1
     - east
     - replay channel handshake
   * - ``lsu_rpl_rob``, ``lsu_rpl_scatter``
     - out
     - 7, 1
     - east
     - ROB tag and kind of the replayed instruction
   * - ``lsu_rpl_go``
     - out
     - 8
     - east
     - lanes released by this replay
   * - ``lsu_rpl_addr``, ``lsu_rpl_size``
     - out
     - 320, 16
     - east
     - the released lanes; other lanes are zero
   * - ``lsu_cmt_valid``, ``lsu_cmt_ready``
     - in, out
     - 1
     - east
     - commit handshake
   * - ``lsu_cmt_rob``
     - in
     - 7
     - east
     - ROB tag of the committed scatter
   * - ``lsu_vio_valid``, ``lsu_vio_ready``
     - in, out
     - 1
     - east
     - violation report handshake
   * - ``lsu_vio_gather_pc``, ``lsu_vio_scatter_pc``
     - in
     - 16, 16
     - east
     - PC hashes of the gather that read too early and of the scatter it missed
   * - ``lsu_sqh_valid``, ``lsu_sqh_ready``
     - in, out
     - 1
     - east
     - squash handshake
   * - ``lsu_sqh_first``, ``lsu_sqh_last``
     - in
     - 7, 7
     - east
     - oldest and youngest squashed ROB tags
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - south
     - APB clock (100 MHz) and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - south
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - south
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - eight scan chains

Instruction flow
----------------

The AGU delivers vector memory instructions in program order. An instruction accepted in cycle ``a`` is checked
against the scatter window, looked up in the predictor, and presented on the issue channel from cycle ``a+5`` when
nothing stalls. Its lanes are split into ``lsu_iss_go`` (execute now) and ``lsu_iss_hold`` (wait); both are subsets
of ``agu_mask`` and they do not overlap. Inactive lanes are in neither. ``lsu_iss_addr`` and ``lsu_iss_size``
carry all eight lanes exactly as received.

Every held lane is later released exactly once on the replay channel, after the issue transfer of its instruction
has completed. A replay carries one instruction's ROB tag and kind, the set of lanes released together in
``lsu_rpl_go``, and their addresses and sizes. Lanes outside ``lsu_rpl_go`` read zero. So every active lane of an
accepted instruction reaches the LSU exactly once, either as a go lane of the issue transfer or in one replay,
unless the instruction is squashed or a core reset ends it first.

Wait sets
~~~~~~~~~

The VDP keeps the element granules of the ``W`` youngest scatters that have not yet committed (the window, ``W`` = 6 in
this implementation). Each slot is identified by its index. When an instruction is in its compare cycle, the
compare result ``C[l][s]`` is 1 when lane ``l`` of the instruction conflicts with any valid lane of the scatter in
slot ``s``. An instruction never compares against its own slot.

The effective granularity ``g`` of an instruction is chosen from the predictor (section Prediction). The wait set
of lane ``l`` is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - granularity
     - wait set of an active lane ``l``
   * - none
     - empty
   * - per element
     - ``{s : C[l][s] = 1}``
   * - whole instruction
     - ``{s : C[k][s] = 1 for some active lane k}``, plus the store-set slot when the instruction's predictor entry
       names a store set whose youngest scatter is still in the window

The compare cycle is the last cycle that the instruction spends in S1, and the verdict cycle the last cycle it
spends in S3 (two cycles after the compare when nothing stalls). A lane goes when its wait set is empty at the end of
the verdict cycle, after removing the slots freed at that edge, and every other active lane is held. A commit,
eviction or squash that frees a slot between the compare and the verdict removes that slot from the wait sets, so a
lane whose only conflict commits in time goes.

An instruction leaves S3 when S4 is empty or moves. Two instructions can wait on the issue channel after S4, the one
presented and one in its skid buffer, and S4 moves only when at most one of them is held at the start of the cycle,
because a presented instruction frees its place in the cycle after its transfer. With ``lsu_iss_ready`` low and two
instructions waiting on the issue channel, the next instruction waits in S4 with its verdict made, so a commit
accepted while it waits no longer lets its lanes go.

A held lane becomes releasable once its wait set is empty and its instruction's issue transfer has completed. Each
cycle the sequencer picks, among the instructions that have at least one releasable lane, the oldest one (in AGU
order), and releases all its releasable lanes in one replay. Replays of one instruction therefore come in the order
in which its wait sets empty, and replays of different instructions that are releasable in the same cycle come
oldest first.

For an issue transfer in cycle ``t`` whose held lanes have empty wait sets, the lanes can be selected from cycle
``t+2`` and the replay is presented from cycle ``t+4`` at the earliest. For a commit accepted in cycle ``c`` that
empties a wait set, the replay is presented from cycle ``c+4`` at the earliest. A select needs room in the replay
queue for its replay and for one read already in flight, so the replay channel runs at one replay per cycle while
``lsu_rpl_ready`` stays high.

Window updates
~~~~~~~~~~~~~~

A scatter takes the lowest-numbered free slot at the end of its compare cycle, and is visible to the compare of the
next instruction. When no slot is free at the start of the compare cycle, it evicts the scatter that was written
longest ago and takes its slot, even when a commit frees another slot at the same edge. An
eviction frees the old scatter exactly as a commit does (below), and its later commit matches nothing. Lanes waiting
on an evicted scatter are released early, and the LSU may answer with a violation report. A scatter whose mask is
zero still takes a slot.

A commit accepted in cycle ``c`` frees, at the end of cycle ``c+1``, every slot whose ROB tag equals
``lsu_cmt_rob``, and removes those slots from every wait set. When a scatter evicts the slot that a commit frees at
the same edge, the scatter's write wins and the slot holds the new scatter. An evicting scatter's own compare
against the slot it evicts is cleared in the same cycle, so it never waits on the scatter it replaces. A scatter
that is squashed in the cycle it leaves S1 writes no slot and evicts nothing, and one squashed as it leaves S3
writes no store-set entry. ``lsu_cmt_ready`` and ``lsu_sqh_ready`` are high whenever the core is out of reset. A slot freed by a commit can be taken by a scatter
whose compare cycle is ``c+2`` or later. A commit that matches no slot is ignored and counted.

Squash
~~~~~~

A squash names a range of ROB tags in modulo-128 order: tag ``t`` is in the range when
``(t - first) mod 128 <= (last - first) mod 128``. A squash accepted in cycle ``c`` applies to every instruction
accepted from the AGU in cycle ``c`` or earlier. At the end of cycle ``c+1`` it frees every window slot whose scatter
is in the range (as a commit does), and removes every instruction in the range from the pipeline, from the
sequencer and from the replay queue. An issue or replay transfer that completes in cycle ``c+1`` or earlier can still
carry a squashed instruction, and the LSU must discard it. No later transfer carries one, and ``lsu_iss_valid`` or
``lsu_rpl_valid`` can fall without a transfer when the instruction it presented is squashed. Instructions accepted
from cycle ``c+1`` on are not affected, even when their tags fall in the range. At the edge at which a squash removes
an instruction, that instruction still holds its stage, so the stages behind it move as they would have without the
squash, and an instruction accepted in cycle ``c+1`` can wait one cycle in the input skid buffer.

An instruction that is presented on the AGU port but not yet accepted is not known to the VDP, so a squash cannot
remove it, and the AGU withdraws it instead. Once a squash whose range covers the presented tag has been accepted
in cycle ``c``, ``agu_valid`` can fall without a transfer, and no instruction of the squashed range is presented from
cycle ``c+1`` on. An instruction presented from ``c+1`` on with a tag in the range is a new one. This covers every
stall of the AGU port, the sweep after a core reset and after a flush, a full sequencer and issue back-pressure
included. A withdrawn instruction takes no window slot and reaches the LSU in no transfer.

Rules for the sender
~~~~~~~~~~~~~~~~~~~~

- ROB tags are handed out in program order, modulo 128 and without a gap. Each instruction presented on the AGU
  port carries the tag that follows the tag of the instruction before it. After a squash the next instruction carries
  the squash's first tag, and after a core reset the sequence can start at any tag. When the next tag still belongs
  to an instruction in flight, the AGU waits. Every in-flight tag inside a squash range therefore belongs to an
  instruction younger than the squash point, and no older instruction is removed with the range.
- Two instructions that are in flight at once have different ROB tags. A gather is in flight until every lane has
  been delivered, a scatter until its commit has been accepted, and either until its squash has been accepted or a
  core reset has ended it. A tag can return on the AGU port from the cycle after that acceptance.
- Scatters commit in program order, and only after every lane has been delivered (go lanes at the issue transfer,
  held lanes by their replays). Gathers do not commit on this port.
- A squash names the youngest in-flight instructions, and its range can reach the instruction presented on the AGU
  port. No commit names a squashed scatter afterwards, or a scatter accepted before a core reset.

Prediction
----------

The predictor holds 2,048 entries in 1,024 sets of two ways. A PC hash ``p`` selects set ``p[9:0]`` and tags the
entry with ``p[15:10]``. An entry holds a valid bit, the tag, a granularity (none, per element, whole instruction),
a 3-bit confidence and an optional 7-bit store-set ID.

The effective granularity of an instruction is:

1. none when ``CTRL.enable`` is 0;
2. otherwise ``CTRL.override_gran`` when ``CTRL.override_en`` is 1;
3. otherwise the entry's granularity when the PC hits and the confidence is at least ``TUNE.threshold``;
4. otherwise none.

Store sets
~~~~~~~~~~

Under whole granularity, a hit entry with a store-set ID adds the slot of its store set's youngest in-flight scatter
to the wait sets, when the store-set table holds one for that ID. A scatter that hits an entry with a store-set ID
makes itself the youngest scatter of that set when it passes its verdict, whatever its granularity. A commit,
eviction or squash of that scatter clears the set's record, unless a younger scatter of the set replaces it in the
same cycle.

The record is cleared even when an older scatter of the same set is still in the window. After scatter ``Y`` and
the younger scatter ``X`` of one set have passed their verdicts, a squash of ``X`` leaves the set without a record,
and a later gather of the set under whole granularity waits only on its address conflicts, not on ``Y``. This loss is
kept. It costs at most one violation report for each gather that reads too early and never loses or repeats a lane,
while a record that falls back to the youngest surviving scatter would need a store-set ID in every window slot and
a search of the window for every record that a squash clears.

Training
~~~~~~~~

The LSU sends a violation report when a gather read data that an older scatter wrote later. With ``CTRL.train``
set, the report updates both entries: the gather's entry (named by ``lsu_vio_gather_pc``) and the scatter's
(``lsu_vio_scatter_pc``). When ``CTRL.train`` is 0, the report is accepted, counted and dropped.

- A PC that misses is given an entry in its set: the invalid way if there is one (way 0 first), otherwise the way
  with the lower confidence (way 0 on a tie). A new gather entry starts at per element, a new scatter entry at none.
  When both PCs miss in the same set, the gather is allocated first and the scatter takes the other way. When the
  two PCs fall in one set and only one of them hits, the one that misses takes the way that the other does not
  hold, whatever the confidences.
- A gather entry that hit with confidence at or above the threshold moves one step up (none, per element, whole) and
  saturates at whole. A gather entry that hit below the threshold keeps its granularity. This rule stops a decayed
  entry from escalating.
- Both entries get confidence 7.
- Both entries get one store-set ID: the one they have when only one has one, the smaller when both have one, and
  otherwise a new ID from a 7-bit counter that starts at 0 after a core reset and is not cleared by a flush.
- The threshold is the value of ``TUNE.threshold`` when the update is computed. ``CTRL.enable`` and the override do
  not affect training. ``CTRL.train`` is sampled when a report is accepted.
- When the two PCs are equal, the one entry gets the gather's update and the store-set ID.

A report accepted while the training queue is empty takes effect for every instruction accepted 24 or more cycles
later. Reports are applied in the order they were accepted, and a report that waits behind ``k`` others takes
effect within ``24(k+1)`` cycles of its acceptance. The training queue holds four reports, and ``lsu_vio_ready`` is
low while it is full.

Decay
~~~~~

When ``TUNE.decay`` is ``N`` (1 to 15), one set is due every ``2^N`` cycles, in order of set index from set 0 after
a core reset and wrapping after set 1,023, and the confidence of both its entries is lowered by one (not below 0).
The ``2^N``-cycle period is counted from the core reset, so after a write that changes ``N`` the next visit is due
within ``2^N`` cycles. A visit can be late by up to 32 cycles when training or lookups hold the banks, and late
visits are made up. ``agu_ready`` is low while 9 or more visits are due at ``N`` = 1, 5 or more at ``N`` = 2, 4 or
more at ``N`` = 3 and 3 or more at a larger ``N``. Visits already due when ``N`` changes count at the new ``N``. A
violation report and a decay visit of one set are applied one after the other, in either order. A flush does not
move the walk, and a visit that falls due during the sweep has no effect, because the sweep clears its set. ``N`` =
0 stops the walk. Visits that are due when the walk stops are made once it starts again, and the cycles in which it
is stopped do not count toward their lateness. Decay never changes a granularity, a tag or a store-set ID.

Sweep
~~~~~

After each core reset and after each write of 1 to ``FLUSH.start``, the VDP clears every predictor entry (128 cycles),
the store-set table and the training queue. ``agu_ready`` and ``lsu_vio_ready`` are low during the sweep, and an
instruction in S1 while a sweep runs stays there until the sweep ends. The window, the sequencer and the event
counters are not touched by a flush. Instructions accepted before a flush command may see entries from before or after
the flush; either outcome is allowed.

Registers
---------

The register file is read and written over APB3 with 32-bit data. ``apb_paddr[1:0]`` are ignored. Writes to
read-only fields are ignored and give no error. An address outside the table completes with ``apb_pslverr`` high,
reads zero and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 12 44

   * - offset
     - register
     - bits
     - field
     - reset
     - function
   * - 0x000
     - CTRL
     - 0
     - enable
     - 1
     - predictions in force; 0 makes every lane go
   * -
     -
     - 1
     - train
     - 1
     - violation reports train the predictor
   * -
     -
     - 2
     - count
     - 1
     - event counters count
   * -
     -
     - 4
     - override_en
     - 0
     - use ``override_gran`` for every instruction
   * -
     -
     - 6:5
     - override_gran
     - 0
     - 0 none, 1 per element, 2 and 3 whole instruction
   * - 0x004
     - TUNE
     - 2:0
     - threshold
     - 4
     - least confidence at which a hit is in force
   * -
     -
     - 11:8
     - decay
     - 12
     - decay period ``2^N`` cycles per set; 0 stops decay
   * - 0x008
     - FLUSH
     - 0
     - start (write), busy (read)
     - 0
     - writing 1 starts a sweep, or restarts one that is running; reads 1 while any sweep runs, the one after a core
       reset included
   * - 0x00C
     - STATUS
     - 0
     - sweep
     - 1
     - a sweep is running (read only)
   * -
     -
     - 13:8
     - entries
     - 0
     - sequencer entries in use (read only)
   * -
     -
     - 19:16
     - slots
     - 0
     - window slots in use (read only)
   * -
     -
     - 26:24
     - queue
     - 0
     - violation reports waiting, the one being applied included (read only)
   * - 0x010 to 0x02C
     - COUNT0 to COUNT7
     - 31:0
     - count
     - 0
     - event counters; a write sets the counter to the written value

Unlisted bits read zero. A read returns the register as it was in one ``clk`` cycle between the start of its setup
phase and its completion. A write takes effect before its ``apb_pready``, so a later access sees it. The counters wrap
at 2^32 and count only while ``CTRL.count`` is 1. An event is counted one cycle after it happens, and an issue or
replay transfer (COUNT1 to COUNT3) two cycles after it. A write to a counter in the cycle an event is counted wins
over the event. Reads that complete with an error return zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - counter
     - event
   * - COUNT0
     - instruction accepted on the AGU port
   * - COUNT1
     - issue transfer with at least one held lane
   * - COUNT2
     - held lanes, added at each issue transfer
   * - COUNT3
     - replay transfer
   * - COUNT4
     - violation report accepted
   * - COUNT5
     - window eviction
   * - COUNT6
     - commit that matched no slot; a commit is matched against the slots as they stand in the cycle after its
       acceptance, so one whose slot is evicted at the end of that cycle is matched and not counted
   * - COUNT7
     - squash accepted

APB accesses
~~~~~~~~~~~~

Every access takes wait states while it crosses into the core domain and back, typically four to six ``apb_clk``
cycles from the access phase to ``apb_pready``. ``apb_prdata`` changes only in the cycle in which a read completes
and holds its value otherwise. ``apb_pready`` and ``apb_pslverr`` are high only in the completing cycle.

While the core domain is in reset, as seen from the APB side, every access completes in its first access cycle with
``apb_pslverr`` high and has no effect. An access that is waiting for the core when the core enters reset completes
the same way. An access whose setup phase starts fewer than eight ``apb_clk`` cycles after ``rst_n`` rises either
completes normally or with ``apb_pslverr`` and no effect; both are allowed. Later accesses complete normally.

A register write is seen by instructions accepted four or more ``clk`` cycles after the write's ``apb_pready``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``apb_clk`` cycles, both clocks running
     - clears the core domain: window, pipeline, sequencer, queues, registers and counters; starts a sweep; APB
       accesses complete with an error until the APB side sees the core out of reset
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles, ``apb_clk`` running
     - clears the APB side only; the core keeps running, its registers keep their values, and an access in flight is
       abandoned (a write in flight may or may not take effect, at the latest four ``clk`` cycles after
       ``apb_rst_n`` falls)

A core reset ends every instruction accepted before it, as a squash of all tags does. No lane of those
instructions that was not delivered before the reset arrives after it, no commit is expected for their scatters,
and every tag can be handed out again once ``agu_ready`` rises. An instruction presented on the AGU port across the
reset is not ended, because it has not been accepted.

Both resets assert asynchronously and are released synchronously inside the block. From the moment ``rst_n`` falls,
``agu_ready``, ``lsu_cmt_ready``, ``lsu_vio_ready`` and ``lsu_sqh_ready`` are low and ``lsu_iss_valid`` and
``lsu_rpl_valid`` are low, so no transfer completes at an edge at which the core logic is being reset. From the
moment ``apb_rst_n`` falls, ``apb_pready`` is low. After ``rst_n`` rises, ``lsu_cmt_ready`` and ``lsu_sqh_ready``
rise within four cycles, and ``agu_ready`` and ``lsu_vio_ready`` rise when the sweep has finished, about 132 cycles
later. An instruction offered in the first cycle after a reset ends waits until ``agu_ready`` rises.

A core reset shorter than its minimum still clears the whole core domain and starts a sweep, but the APB side can
miss it. An APB access that is waiting for the core when such a reset falls still completes, normally or with
``apb_pslverr``. A read then can return any value, because the core can serve it again while the APB side captures
the response, and a write may or may not take effect.

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) ``clk`` runs at 100 MHz and every register except the reset
synchronisers shifts along one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. The APB registers are clocked
by ``clk`` while ``test_mode`` is 1. The chains invert (the scan flops have only an inverted output), and their
lengths are within 5% of each other. The chain order is written by the flow with the netlist.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - measured as
   * - element checks per cycle
     - at least 8.0
     - 8 times the instructions accepted from the cycle of the 256th acceptance to that of the 1,792nd, divided by
       the cycles in that window, in the sustained workload
   * - replays per cycle
     - at least 1.0
     - replay transfers from the cycle of the 256th replay to that of the 1,024th, divided by the cycles in that
       window, in the same run, with the AGU still accepting one instruction per cycle
   * - verdict latency
     - at most 6 cycles
     - cycle of the first ``lsu_iss_valid`` for an instruction minus its acceptance cycle, with both LSU channels
       ready and a sequencer entry free; 5 in this implementation, 6 for the instructions delayed by a cycle that
       training or decay takes from the AGU port

The AGU port accepts one instruction per cycle as long as the issue channel is ready, no sweep is running, the decay
walk is not closing it (section Decay) and, for an instruction with a held lane, one of the 32 sequencer entries is
free. A training or decay read that finds an instruction in S1 on its bank takes one cycle from the AGU port after
waiting 16 cycles. A decay visit takes it at once while two or more visits are due. A report that has made its first
read or waited 12 cycles takes it at once while the walk's next due visit is to one of its sets, because that visit
waits for the report. The wait is counted once for a report, and for a visit from the cycle it falls due or the visit
before it is made, whichever is later, without the cycles in which the walk is stopped. Such cycles are at least three
cycles apart, so every instruction still meets the verdict latency. A violation report takes at most two of them for
its own reads. With the AGU offering lookups on one bank in every cycle, a report costs the AGU port at most two
single cycles more than the same traffic costs without it, with the walk running at any ``N`` that is not changed
meanwhile. In other traffic the report's reads can delay the walk's next visits by a few cycles, so that these visits
take lookup cycles that they would not take without the report, or the reverse. The replay channel delivers one replay
per cycle while it is ready and releasable lanes exist.
