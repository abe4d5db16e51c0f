Release 1.2
===========

Release 1.2 repairs three faults of release 1.1 and is laid out afresh from commit dca536e by one ``make signoff``
from a fresh clone (run ``build-2``). It also carries the area work of release 2.0 that had landed (registers
stored inverted, flattened mapping, shared ties, the readies' own reset branch), with release 1.1's clock tree
stage, and the routing stages lay the clock trunk first, so no trunk ECO runs on it.

Training and decay reads
------------------------

``vdp_train`` let a training or decay read issue only when ``port_free`` held, and ``port_free`` compared the
read's bank with ``lookup_bank``, which ``vdp_pred`` drove from ``s1_pc[2:0]`` whether or not S1 held an
instruction. With S1 empty, ``s1_pc`` kept the last instruction's PC, so a read of that bank waited 16 cycles and
then stole a lookup cycle. The first instruction after an idle spell was presented 7 cycles after its acceptance
instead of 5, the first decay visit after a reset did the same, and a stream of reports let the decay walk fall
behind without bound. ``port_free`` now takes S1's valid bit.

Reading every other stalled-stage and empty-stage decision in the RTL turned up two more faults of the same kind
in ``steal_request``. It asked for a lookup cycle whenever a read had waited 16 cycles or the walk was late,
whatever held the read, and the wait count was cleared only when a report's last read issued. With a gather on
bank 3 offered every cycle and a report on banks 3 and 5, the gather read stole its cycle and the scatter read,
whose bank was free, stole a second. With two-set reports on banks 5 and 6 every three cycles and the walk late
(``TUNE.decay`` = 3), the cycle after each report's pop, which the pop's gap blocks, drew a steal that the next
report's read used: 328 AGU cycles lost in 1,000. A read now steals only while S1 holds an instruction on its
bank, and each read counts its own wait. The same cases, in a port-level scratch bench, lose one cycle and none.

Decay walk through a sweep
--------------------------

``vdp_pred`` cleared the visit debt while ``sweep_next`` was high, so the ticks of the 128-cycle sweep were dropped.
With ``TUNE.decay`` = 3, set 550's visit came 1,323 cycles after set 400's when a flush fell between them, against
1,200. The debt is now kept. Visits that fall due during the sweep are taken at once, because the sweep holds the lookups,
and the training unit's clear drops their reads while the sweep clears their rows.

Reset paths to the readies
--------------------------

In sign-off's func mode ``test_mode`` is 0, so ``rst_n`` reaches the readies only through the reset
synchroniser's clear, its output, the bypass multiplexer and each ready's gate. OpenSTA leaves out clear-to-output
arcs unless ``sta_preset_clear_arcs_enabled`` is set, so the bound from the reset ports reached only the
synchronisers' recovery checks. On the first synthesis of commit 0e900b0's RTL, at SS without wire:

.. code-block:: text

   == rst_n -> lsu_cmt_ready           (arcs off)
   No paths found.
   == rst_n -> lsu_cmt_ready           (arcs on)
   lsu_cmt_ready (output)                625.00 1687.63 -1062.63 (VIOLATED)
   == apb_rst_n -> apb_pready          (arcs on, one core period from the port)
   apb_pready (output)                  -2750.00  185.13 -2935.13 (VIOLATED)

The constraints now set the variable in every mode. ``rst_n`` keeps its bound of one core period, which counts the
output budgets, and ``lsu_sqh_ready`` and both LSU valids join the readies' own reset branch in placement.
``apb_rst_n`` keeps the bound into its registers, but no bound of one core period can be met to ``apb_pready``
under its 4 ns output budget, and the specification's limits allow no longer ``set_max_delay``. It is timed there
as a port of ``apb_clk``, with the default 0.5 ns input budget and its hold check. A first try that cut its hold
check failed sign-off's ``constrained`` ("timed against a clock for setup, with hold cut") and ``sdc`` (input delay
0 ns, at least 0.5 ns) in ``signoff run --early``; the form above passes both. The flow-mode false path from
``apb_rst_n`` to the APB outputs, whose reason was untrue, is gone.

The first release make (commit 0e900b0) was stopped after global route: at the tree stage the path from ``rst_n``
to ``lsu_vio_ready`` read 699.0 ps against 625 ps. Its input delay named a reference register, whose 377 ps of
insertion delay counted on the launch side while ``-ignore_clock_latency`` dropped it on the capture side. Named
against ``clk`` alone, the same database read 320.4 ps, +304.6 ps (commit 09119a8). The second make was stopped
in placement for the steal repair above.

A weakness of the same reads is left open. A visit can read only while the report queue's head is absent, and
after a report with two sets the only such cycle is the gap after its pop, which blocks visits. With two-set
reports accepted every three cycles the walk makes no visit at all, and the 4-bit visit debt stops at 15 and drops
every later tick. At ``TUNE.decay`` = 1, 1 of 2,000 visits due in 4,000 cycles was made with a report every three
cycles, 1,000 with one every four and 1,597 with one every five, so the Interface's bound of 32 cycles late does
not hold under such a stream (port-level scratch bench on the repaired RTL, not in the project's bench).

The release make
----------------

The make ran in a clone of dca536e under ``/var/cache``, with an empty home folder, at the Makefile's defaults
(eight threads, twelve for every stage that runs the detailed router), on a machine with 15 cores and 48 GiB. It
started at 03:11:04 UTC on 2026-12-27. The trunk stages, the round after routing and every own check ran as
committed:

.. code-block:: text

   eco: before, slow setup 81.5 ps, hold 22.6 ps; fast setup 264.9 ps, hold 0.0 ps
   eco: after, slow setup 81.4 ps, hold 26.5 ps; fast setup 265.0 ps, hold 9.4 ps, 0 router violations
   check_clock_layers: ok 1022 trunk nets and 1299 leaf nets; trunk wire 12191.1 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 733.3 um in stubs within 1.0 um of a pin
   check_padding: ok 25640 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 177440 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 74.7 ps (285 to 360 ps), fast 47.8 ps (174 to 222 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.9% of 66838 instances (LVT 66188, SLVT 634, macro 16; limit 28%)
   scan_sim: all 8 chains shift and load, 9879 flops in chains of 1234 to 1235, every load polarity as listed
   xcheck: ok, no unknown output in 640 cycles after reset
   check: all 6 checks pass     (floorplan check on the placed database; 5 of 5 on the routed one)

The trunk reached the signal route with 0.0 µm below M6. The signal route ended with 0 violations; the final pass
left 8.9 µm below M6 on four trunk nets, which one settling round routed again alone with 0 violations, and its
final pass left none. Each own check also failed on its bad input in the same make.

Sign-off
--------

``signoff run signoff/vdp.toml --record`` on the make's finished database (run ``signoff-13``, in a second clone
of dca536e whose ``build`` is the make's) ended ``SIGNOFF PASS vdp: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``, committed as 753e403. The make's own
sign-off run (``signoff-12``) held the database to the figures committed before and ended ``SIGNOFF FAIL vdp
(not signed off): 27 passed; failed: record``, for synthesised cells (54,957 against 57,362), wire length
(780,590 µm against 819,980 µm), exceptions (13 against 11) and excepted endpoints (1,984 against 726). The make
ended at 08:09:39 with exit status 2, after 4 h 58 min 35 s. The release run ``release-5``
(``signoff run signoff/vdp.toml --release`` in the second clone moved to 753e403, which changes no input of a
stage, eight threads, 36 min 57 s beside the make's sign-off run) ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it; ``signoff run signoff/vdp.toml
--only lock`` in the project's own checkout passed at d093980. Every check of the command and every own check
passes on release 1.2's database, nothing is open in ``signoff/pending``, and the block is signed off.

Sign-off's timing report now holds the reset paths. At each corner of func mode the first paths of
``setup.rpt`` are these (slack in ns):

.. code-block:: text

   SS  rst_n -> lsu_vio_ready  0.1267   rst_n -> lsu_cmt_ready  0.1999   rst_n -> lsu_rpl_valid  0.2311
       rst_n -> lsu_iss_valid  0.2448   rst_n -> agu_ready      0.2521   apb_rst_n -> apb_pready 4.9882
   TT  rst_n -> lsu_vio_ready  0.2743   rst_n -> lsu_cmt_ready  0.3202   apb_rst_n -> apb_pready 5.0654
   FF  rst_n -> lsu_vio_ready  0.3601   rst_n -> lsu_cmt_ready  0.3901   apb_rst_n -> apb_pready 5.1099

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: lsu_vio_ready (output port clocked by clk)
     0.1071 ^ u_core_reset.stage_two_reg/QN (DFFASRHQNx1_ASAP7_75t_L)
     0.2815 ^ ready_reset_1/Y (INVx1_ASAP7_75t_L)
     0.4983 v lsu_vio_ready (out)
     1.2500   max_delay
     0.6250   output external delay
     0.1267   slack (MET)

Before and after
----------------

Sign-off's figures on release 1.1 (``signoff-10``) and release 1.2 (``signoff-13``), and the own checks of
``build-1`` and ``build-2``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, TT and FF, worst
     - +68.0 ps, +223.5 ps, +299.3 ps
     - +81.4 ps, +208.1 ps, +267.1 ps
   * - hold at SS, TT and FF, worst, both modes
     - +25.9 ps, +15.0 ps, +8.1 ps
     - +26.5 ps, +18.0 ps, +9.4 ps
   * - functional path from ``rst_n`` to the readies, SS
     - not timed
     - 498.3 ps to ``lsu_vio_ready``, +126.7 ps
   * - mean clock arrival of ``clk``, SS, TT and FF
     - 342.3 ps, 256.6 ps, 207.7 ps
     - 319.8 ps, 238.7 ps, 192.5 ps
   * - ``check_skew``, SS and FF
     - 64.0 ps, 41.3 ps
     - 74.7 ps, 47.8 ps
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 32.9 ps, 20.2 ps
     - 34.7 ps, 29.0 ps
   * - clock-pin slew
     - 48.9 ps
     - 44.2 ps
   * - static IR drop, VDD and VSS
     - 1.12%, 1.05%
     - 0.78%, 0.94%
   * - power, sustained workload, TT
     - 49.18 mW
     - 48.90 mW (clock network 6.82 mW, register files' estimate 22.47 mW)
   * - synthesised cells; instances by ``check_vt``
     - 57,362; 69,133
     - 54,957; 66,838
   * - cell area (``cell_area_um2``)
     - 10,378 µm²
     - 10,408 µm²
   * - SLVT share
     - 0.4%
     - 0.9%
   * - wire length
     - 820,631 µm
     - 780,595 µm
   * - ``check_clock_layers``, trunk wire below M6
     - 0.0 µm (after the ECO)
     - 0.0 µm (trunk laid first, no ECO)

The skew is 10.7 ps closer to the limit than release 1.1's, with the same tree stage on a netlist with 2,300
fewer instances; its latest sink sits in the sequencer (``u_seq.entry[2].pending[5]_reg``) and the earliest on
the commit port's register. No change was made to the tree for it.

Mutants and coverage
--------------------

The make's sign-off run and ``signoff-13`` found 30 of 30 mutants caught over all modules and 18 of 20 in control
logic. The survivors are 93 (``u_csr.u_request_sync``'s reset stuck inactive), which cannot be seen at the ports
(``doc/verification.rst``), and 90, ``!issue`` stuck at 1 in the new ``steal_request``: a read that issues in a
stolen cycle after waiting 16 cycles would ask for a second stolen cycle. Branch coverage is 278 of 279; the
branch not reached is the hold of the saturated wait count in ``vdp_train``.

Wall time
---------

``build-2``'s wall time by stage, from the make's log (each stage's ``done in`` line):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - wall time
   * - synthesis, floorplan, power grid
     - 3 min 46 s
   * - global and detailed placement, picture
     - 5 min 57 s
   * - clock tree with hold repair
     - 9 min 0 s
   * - global route with repairs, congestion picture
     - 16 min 17 s
   * - trunk: preparation and nine batches routed alone, 12 threads
     - 30 min 8 s
   * - trunk: fix rounds, 12 threads
     - 7 min 29 s
   * - signal route round the held trunk, apply, 12 threads
     - 1 h 1 min 32 s
   * - final pass, 12 threads
     - 29 min 8 s
   * - settling round 1, 12 threads
     - 30 min 38 s
   * - extraction
     - 1 min 10 s
   * - round after routing, 12 threads
     - 34 min 7 s
   * - finish, GDS, picture
     - 49 s
   * - views
     - 10 min 10 s
   * - stages to the views
     - 4 h 0 min 11 s
   * - own checks and the make's sign-off run, beside the record and release runs
     - 58 min 24 s
   * - the whole make
     - 4 h 58 min 35 s

From 04:51 to 05:24 a CI run of 2536bb6 shared the machine with the signal route, and from 07:13 the record run
shared it with the own checks and the make's sign-off run.

Open after the release
----------------------

A bench case added after the release runs, a report accepted during 64 back-to-back gathers on bank 5, checks that
the AGU port loses exactly two single cycles; it catches mutant 90 (in the bench's own coverage and mutant run on
the same RTL, 279 of 279 branches and 19 of 20 control mutants, not a sign-off run of the project). The same
traffic with probe gathers of the reported PC shows a fault that the per-read wait count brought in: the second read
of the report waits 16 cycles of its own, so the training takes effect 38 cycles after the report, against the 24
of Interface, section Training (probes from +25 to +36 get six wrong verdicts by the reference model). On release
1.1's RTL it took effect by +22. A copy of the bench with the check reproduced it. Release 1.3 repairs it and
holds the check in the latency run (``release_1_3.rst``).
