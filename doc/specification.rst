Specification
=============

The vector dependence predictor (VDP) sits beside the load-store unit of one core of the 96-core server processor.
It takes one vector gather or scatter per cycle from the address-generation unit, decides for each of the eight
lanes whether the lane can go to the LSU now or has to wait for an older uncommitted scatter, and replays the
waiting lanes once those scatters commit. The block is flat, on ASAP7, clocked at 800 MHz, with about 50,000 placed
instances and 16 register-file macros. Its ports, registers and visible behaviour are in the chapter Interface.

The AGU delivers instructions in program order, so every scatter held by the VDP is older than the instruction being
checked. An element is naturally aligned and at most 8 bytes, so address bits 39:3 name it exactly. The VDP is a
hint for ordering: a wrong prediction costs a violation report from the LSU, and a lane is never lost or duplicated.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - contents
   * - input stage
     - ``vdp_in``
     - two-entry skid buffer on the AGU port, the S1 register
   * - predictor
     - ``vdp_pred``
     - eight banks (``vdp_pred_ram``), lookup, tag compare, way select, sweep, decay walk
   * - training
     - ``vdp_train``
     - four-entry queue of violation reports, read-modify-write of two entries, store-set assignment
   * - store-set table
     - ``vdp_lfst``
     - 128 entries of a valid bit and the window slot of the set's youngest scatter
   * - scatter window
     - ``vdp_window``
     - ``WINDOW_SCATTERS`` slots of eight granules, lane valid bits, ROB tag and age; commit, squash and eviction
   * - comparison array
     - ``vdp_cmp_array``
     - every S1 lane against every window lane at bits 39:3, reduced to one wait bit per lane and slot
   * - verdict
     - ``vdp_verdict``
     - granularity, store-set lookup and update, wait sets, go and hold masks
   * - replay sequencer
     - ``vdp_seq``
     - 32 entries, free list, age matrix, oldest-first select, eight lane banks (``vdp_lane_ram``)
   * - output stage
     - ``vdp_out``
     - skid buffer and register for the issue channel, three-entry replay queue
   * - APB bridge
     - ``vdp_apb``
     - APB3 slave in the APB domain, four-phase request and acknowledge into the core domain
   * - registers
     - ``vdp_csr``
     - control registers and eight 32-bit event counters in the core domain
   * - wrappers
     - ``vdp_sync``, ``vdp_reset_sync``, ``vdp_clock_gate``, ``vdp_clock_mux``
     - two-flop synchroniser, reset synchroniser, ICG with test enable, test clock select

Pipeline
--------

An instruction is accepted in cycle 0. With no stall it moves one stage a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - stage
     - work
   * - 1
     - S1 compare
     - the S1 register drives the comparison array against every valid slot; a scatter takes the lowest free slot,
       or evicts the oldest, and writes its lanes at the end of the cycle in which it leaves S1; the predictor bank
       and row are sampled by the macro
   * - 2
     - S2 predict
     - bank word (captured into a register in this cycle), two tag compares, way select, effective granularity,
       prediction register
   * - 3
     - S3 verdict
     - store-set lookup for whole granularity; a scatter with a store-set ID writes its slot into the store-set table
       as it leaves S3; wait sets, go and hold masks registered
   * - 4
     - S4 issue
     - a sequencer entry is reserved and written for an instruction with a held lane (wait sets, and the lane
       addresses into the eight lane banks at the entry's row); the issue register is loaded
   * - 5
     - issue
     - ``lsu_iss_valid``; the entry becomes selectable from the second cycle after the issue transfer

A stage holds while the stage after it is full and does not move. S4 passes its instruction to the issue channel,
which holds two instructions, the one presented and one in its skid buffer. S4 moves only when at most one of them is
held at the start of the cycle, because a presented instruction frees its place in the cycle after its transfer. An
instruction with a held lane also needs a free sequencer entry. The window and store-set writes happen once, as the
instruction leaves its stage, so a stalled scatter never waits on itself, and an instruction's own slot is never in
its own wait sets. The bank word of a stalled S2 is held in its capture register, so a later read of the same bank by
training cannot replace it.

A commit accepted in cycle ``c`` is matched against the window's ROB tags in cycle ``c+1``. The matching slot is
freed at the end of ``c+1``, and in the same cycle its bit is cleared in every wait set that exists: the S1 compare
result, the S2, S3 and S4 registers, the entry being written and every sequencer entry. Store-set entries that hold
the slot are invalidated at the same edge, and a scatter's store-set write to the same entry in that cycle wins. An
eviction and a squash free slots with the same effect, and a squash also removes the instructions in its range from
every stage, from the sequencer and from the replay queue.

The latency from acceptance to ``lsu_iss_valid`` is five cycles against the limit of six, and six for the
instructions held by a lookup cycle that training takes. The spare cycle is otherwise kept for the wire from the
predictor corner to the east edge, should timing need another register there.

Sequencer
~~~~~~~~~

Each cycle the sequencer selects the oldest issued entry (by the age matrix) that has a pending lane with an empty
wait set, releases all such lanes of that entry, reads their row from the lane banks and presents them on the replay
channel two cycles later. An entry is freed when its last lane is released, and a freed entry is not given out again
in the same cycle because its row may still be read. While all 32 entries are in use, an instruction with held lanes
waits in S4 and is not passed to the issue channel. The replay queue has three entries, which is the number of
replays in flight when a registered ``lsu_rpl_ready`` falls (one in the read, one in the queue input, one
presented).

Window
~~~~~~

The window keeps the youngest scatters. A scatter that finds no free slot evicts the slot written longest ago, and
the eviction acts as a commit of that slot. The AGU port therefore keeps one instruction per cycle whatever the
LSU's commit latency, and no slot is held by a scatter that never commits. Waits on an evicted scatter end early,
which the LSU can answer with a violation report.

Predictor
---------

The 2,048 entries form 1,024 sets of two ways. Bank = PC hash bits 2:0, row = bits 9:3, tag = bits 15:10. One
64-bit word holds both ways of a set as two 32-bit entries, and the bits an entry does not use are written zero.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - use
   * - valid
     - 1
     - entry allocated
   * - tag
     - 6
     - PC hash bits 15:10
   * - granularity
     - 2
     - 0 none, 1 per element, 2 whole instruction
   * - confidence
     - 3
     - set to 7 by training, lowered by decay
   * - set valid
     - 1
     - the entry has a store-set ID
   * - set ID
     - 7
     - store-set ID

A lookup reads one bank, so a training read can use any other bank's read port in the same cycle. A bank is busy
only while S1 holds an instruction on it. A training read that finds its bank busy waits, and after 16 cycles of
waiting it takes one lookup cycle (S1 holds for that cycle). The wait is counted once for a report, so its second
read, if it finds its bank busy, takes a lookup cycle without waiting again. A read that waits for any other reason
takes no lookup cycle. Two lookup cycles are taken at least three cycles apart. A taken cycle delays by one cycle
both the instruction held in S1 and the one accepted in that cycle into the skid register, and a second one within
the next two cycles would delay one of them again, to a latency of 7.

A due decay visit reads ahead of a report that has not started. The two take turns while the visit's bank is busy,
fewer than two visits are due and the visit has waited less than 8 cycles, so at most one report starts ahead of a
visit. A visit captures its word into the scatter register, which a report fills only at its last read, so visits
also read between the two reads of a report. The report keeps the read port only in a cycle in which it may ask for
its lookup cycle after 16 cycles of waiting, and in the cycle that it is given. From the report's 13th cycle of
waiting a visit takes no lookup cycle, so that the three-cycle spacing never delays the report's own, and the report
keeps its 24-cycle bound. A visit to one of the report's sets waits while the report is between its reads or has
waited 12 cycles, because the report would miss its write to the gather set or lose its lookup cycle to the write
hazard. Such a report takes its lookup cycles at once, so the visit waits only for the report's reads.

The AGU port is closed while 9, 5, 4 or 3 visits are due at ``N`` = 1, 2, 3 or larger, when the oldest due visit is at
least 16, 16, 24 or 32 cycles late as long as ``N`` is not changed. One report on a busy bank can leave the oldest due
visit about 16 cycles late, and these counts keep such a report from closing the port, because the walk makes up the
visits on free banks. At ``N`` = 1 with every visited bank busy, lookup cycles taken three cycles apart cannot keep up
with a visit every two cycles, and the closure lets the walk catch up.

A training read of a row that a training write is updating in the same cycle takes the written word by forwarding.
Only the 12-bit prediction (granularity, set valid, set ID and two status bits) crosses from the predictor through
the corner of the L, registered at S2.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - instance
     - macro
     - count
     - word
   * - predictor banks
     - ``fakeregfile_128x64``
     - 8
     - two 32-bit entries
   * - lane banks
     - ``fakeregfile_32x46``
     - 8
     - 40-bit address, 2-bit size, 4 bits written zero

Both are 1R1W macros with separate read and write clocks, both tied to ``clk``. A read of a row in the cycle it is
written returns the old word. The project has its own behavioural model of each, because the kit's models have the
wrong ports. The macros have a typical view only, so their timing is an estimate and carries a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.25 ns (func), 10 ns (shift)
     - 40 ps
     - 10 ps
   * - ``apb_clk``
     - 10 ns
     - 250 ps
     - 10 ps

The clocks are asynchronous. Only ``vdp_apb`` and its synchronisers run on ``apb_clk``. In test mode
``vdp_clock_mux`` gives those registers ``clk``, so every scan flop shifts on one clock and no lockup latch is needed.

Each reset asserts asynchronously at its port, is released through ``vdp_reset_sync`` and is used synchronously by
the logic, because the ASAP7 scan flops have no asynchronous reset. Every ready output is a flop ANDed with its
domain's synchronised reset, so it falls the moment the reset asserts and no transfer completes at the edge at
which the logic behind it is reset. The APB side learns of the core reset through a synchroniser from a core-domain
flag. The core side's request synchroniser is cleared by the same reset, so a request that is still high is served
in the first cycles after the release. A core reset of at least the minimum length needs no guard against this,
because the APB side sees it and drops the request while the core is in reset. A shorter reset can end before the
APB side sees it, and the outcome of the waiting access is then left open (Interface, section Resets). The
minimum lengths (Interface, section Resets) follow from these chains: 32 ``clk`` cycles cover the reset
synchroniser and the pipeline's own clearing with margin, and 4 ``apb_clk`` cycles let the APB side's two-flop
synchroniser see the core reset.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1,
``clk`` at 100 MHz).

Timing budgets
~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Ports are driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - interface
     - budget
     - what is left inside the block at 1.25 ns
   * - AGU (``agu_*``)
     - 500 ps
     - 750 ps less uncertainty and setup into the skid buffer
   * - LSU issue and replay (``lsu_iss_*``, ``lsu_rpl_*``)
     - 560 ps
     - 690 ps from the output register, which sits at the east edge
   * - LSU commit and violation (``lsu_cmt_*``, ``lsu_vio_*``)
     - 625 ps
     - 625 ps into the input registers
   * - LSU squash (``lsu_sqh_*``)
     - 500 ps
     - the block's default budget, registered at the east edge
   * - APB (``apb_*``)
     - 4 ns in and out
     - against the 10 ns ``apb_clk``
   * - scan (``scan_*``, ``test_mode``)
     - 4 ns in shift
     - against the 10 ns shift clock

Sizing
------

``WINDOW_SCATTERS`` sets the window's slots, the width of every wait set and the slot field of the store-set
table. It was fixed after the first synthesis so that the predicted placed instance count came nearest 50,000.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``WINDOW_SCATTERS``
     - synthesised cells
     - flops
     - placed instances
     - placed setup slack at SS
   * - 8
     - 67,724
     - 11,082
     - 79,575
     - +72 ps
   * - 6
     - 57,384
     - 9,885
     - 67,768
     - +62 ps

Each slot costs about 5,200 synthesised cells and 6,000 placed instances, more than the 4,000 that the plan
assumed, because the scan flop has only an inverted output and the compare of every slot needs about 600 more
inverters and buffers. The placed counts include about 4,900 tap and end cells and about 580 tie cells, and come
before the clock tree and hold repair. Six slots is the nearest to 50,000 within the allowed range of 6 to 10, so
``WINDOW_SCATTERS`` is 6. The count is still about a third over the estimate. The causes are, in order of size:
about 9,000 inverters behind the scan flops' QN outputs, the taps, and 9,900 flops against the planned 9,500 (the
squash support, the skid buffers and the 32 x 32 age matrix of the sequencer).

The planned size of about 50,000 placed instances is therefore not reached at the floor of the allowed window
depth. The measured count at ``WINDOW_SCATTERS`` = 6, by class, from ``scripts/report_cells.tcl`` on the placed
database, the database after the clock tree and the database after global route of run ``route-6``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - placed
     - after the clock tree
     - after global route
   * - register-file macros
     - 16
     - 16
     - 16
   * - scan flops
     - 9,879
     - 9,879
     - 9,879
   * - other flops (reset synchronisers)
     - 4
     - 4
     - 4
   * - clock gates
     - 436
     - 436
     - 436
   * - tap cells
     - 4,822
     - 4,822
     - 4,822
   * - inverters, most of them behind the scan flops' QN outputs
     - 11,178
     - 11,178
     - 11,179
   * - other logic, tie cells included
     - 36,441
     - 36,441
     - 36,441
   * - buffers from placement and timing repair, one on each signal port included
     - 6,202
     - 6,237
     - 6,647
   * - clock tree buffers
     - 0
     - 1,841
     - 1,841
   * - hold buffers and delay cells
     - 0
     - 2,340
     - 2,520
   * - total
     - 68,978
     - 73,194
     - 73,785

The logic, flops, clock gates and inverters that serve the function come to about 58,000, and taps, the tree and
repair make up the rest. The counts after routing are in the run table.

The cell counts by unit at ``WINDOW_SCATTERS`` = 8, from the synthesis report of that time, which mapped each
unit on its own:

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - unit
     - cells
     - flops
     - clock gates
     - plan
   * - ``vdp_cmp_array``
     - 28,342
     - 0
     - 0
     - 27,000
   * - ``vdp_seq``
     - 14,493
     - 3,138
     - 128
     - 9,000
   * - ``vdp_window``
     - 5,648
     - 2,548
     - 72
     - 3,000
   * - ``vdp_out``, ``vdp_verdict``, ``vdp_in``
     - 9,884
     - 3,808
     - 93
     - 5,000
   * - ``vdp_lfst``
     - 3,564
     - 640
     - 144
     - 2,500
   * - ``vdp_pred``, ``vdp_train``
     - 3,406
     - 541
     - 8
     - 2,500
   * - ``vdp_csr``, ``vdp_apb`` and wrappers
     - 2,387
     - 407
     - 9
     - 2,000

Registers stored inverted
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan flop has only an inverted output, so a register whose true value is read needs an inverter behind it,
and a register copied from another needs the inverter of the register before it. The S3 lane address and size
and the issue and replay entries' address, size, go and hold bits therefore store the complement of their value
(their names end in ``_n``). Each copy from the S2 register to an issue entry then takes the opposite polarity
of the register before it, and the scan flop's output gives the LSU ports their value. With the units flattened
before mapping, this took the first synthesis from 57,378 to 54,631 cells and from 11,173 to 7,037 inverters
(``runs/area_power.rst``). Where both polarities of a register are read, as by the comparison array's bit
compares, the inverter stays.

Floorplan
---------

The outline is an L. Its bounding box is 1.5:1 and the L1 data-TLB takes a notch of 0.6 of the width by 0.5 of the
height in the northeast corner. The floorplan script derives the box from the synthesised cell area, counted with
the scan flop's size, and the macro area at 46% utilisation over the L, and rounds each side up to two rows (0.54
µm) so that the notch edge falls on a row boundary. The core sits 1.08 µm inside the die on every edge.

The RTL is frozen at ``WINDOW_SCATTERS`` = 6, and with it the outline below, which the 46% starting utilisation
gave at the first synthesis. From the freeze on, the floorplan takes the box from ``frozen_outline`` in the flow's
settings instead of deriving it, and an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bounding box
     - 236.52 µm x 157.68 µm, 37,294 µm² (``WINDOW_SCATTERS`` = 6)
   * - notch
     - 141.912 µm x 78.84 µm, 11,188 µm² (30.0% of the box), a placement blockage and a routing blockage on every
       layer
   * - core area over the L
     - 25,259 µm²
   * - utilisation after detailed placement
     - 48.9% (9,294 µm² of cells and 3,064 µm² of macros)

Data flows west to east along the bottom of the L. The eight predictor banks stand in two rows of four in the
northwest of the west arm, mirrored (MY) so that their pins on the left edge face the predictor logic, with 10.8 µm
channels between columns. The lane banks stand under the notch in two rows of four, as MY and R0 pairs whose pin
edges face a shared 10.8 µm channel of entry logic. No macro is turned by 90 degrees, because its M4 supply pins must
cross the vertical M5 straps. Taps are 25 µm apart.

The pins are placed by query, each on its own track, and the flow writes their order for each edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - edge
     - pins
     - layers
     - order
   * - west
     - 370
     - M4, M6
     - AGU lanes 0 to 7 from the south (address, size and mask of each lane), then the control signals under the
       predictor banks
   * - east
     - 775
     - M4, M6
     - for each lane the issue address, size, go and hold, then the replay address, size and go; then the issue and
       replay control, commit, violation and squash; all below the notch
   * - south
     - 103
     - M5
     - scan, ``test_mode`` and ``rst_n`` west of ``clk``; ``clk`` near the centroid of the L; APB east of ``clk``
       near the inner corner

M6 pins keep off the reserved tracks, and the notch edges carry no pins.

Power grid
----------

The grid has M1 and M2 rails, vertical M5 straps, horizontal M8 straps and vertical M9 straps, which are the block's
supply pins. It has no straps on M6 or M7.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width
     - pitch per net
     - note
   * - M1, M2
     - 0.018 µm
     - row
     - rails
   * - M5
     - 0.216 µm
     - 5.12 µm
     - the widest pitch at which every lane bank is crossed by a strap of each net; reaches the macros' M4 pins
   * - M8
     - 1.6 µm
     - 10.8 µm
     - runs to the core edges
   * - M9
     - 1.6 µm
     - 10.8 µm
     - supply pins; M8 to M9 cuts at 0.114 µm pitch

Between two reserved M6 or M7 tracks there are only 0.288 µm, which takes no multi-cut array. The M5 to M8 stack
is therefore the project's own: the kit's single-cut VIA56, VIA67 and VIA78 with a 0.072 µm x 0.032 µm pad on M6
and M7, placed on the second and fourth M6 track after each reserved track and alternating between the two free M7
tracks 0.128 µm apart. That gives about ten stacks for each M5 to M8 crossing.

The drop was estimated at the floorplan before the pitch was fixed. Cells draw 35.9 mW (0.525 µW a cell from
Liberty at an activity of 0.2, times 1.5 for wires and the clock tree) and the macros 22.4 mW (2.0 mW for each
128x64 and 0.8 mW for each 32x46), 83 mA at 0.70 V in all, against a limit of 17.5 mV on each net. One stack is about
28 Ω (V5 11.8, V6 8.2, V7 8.2), so a crossing is about 2.9 Ω and drops about 0.5 mV at its average current. The rails
add about 0.1 mV and an M5 strap between M8 crossings about 0.3 mV. The worst place is a lane bank fed by one strap of
each net, at about 4 Ω from the grid, which gives 5 to 7 mV. The power grid analysis of the floorplan, with cells
spread evenly and the supplies fed at the M9 pins, gives 6.16 mV (0.88%) on VDD and 6.83 mV (0.98%) on VSS, both at
lane bank 6. These figures are estimates: the macros have a typical view only and the power is not yet from the
workload.

Manufacturability rules
-----------------------

The rules are applied at build time by procedures in ``flow/scripts/rules.tcl`` that read the installed kit, and
are checked on the routed database by the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rule
     - implementation
     - check
   * - clock nets above the last leaf buffers on M6 and M7 only
     - the tree's upper nets get the router's clock layer range M6 to M7; leaf nets route as signals
     - ``scripts/check_clock_layers.tcl``
   * - one site of padding on each side of every cell with five or more signal pins
     - the master list is counted from the kit's LEF; ``set_placement_padding`` before every legalisation, the ECO
       included
     - ``scripts/check_padding.tcl``
   * - every fifth M6 and M7 track reserved over the whole outline
     - routing obstructions on those tracks, derived from the database's track grid (tracks 0, 5, 10 and so on from
       the die origin); no supply shape on them
     - ``scripts/check_reserved_tracks.tcl``

The padding falls on every scan flop and on most reduction cells of the comparison array. The grid costs M6 about 12%
of its tracks under the M8 bands, on top of the 20% that are reserved, and M5 about 15%.
