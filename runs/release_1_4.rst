Release 1.4
===========

Release 1.4 repairs the decay walk, which fell behind without bound while violation reports waited for a busy bank,
and is laid out afresh from commit 2398e00 by one ``make signoff`` from a fresh clone (run ``build-4``).
Constraints, floorplan and flow are release 1.3's.

The decay walk behind waiting reports
-------------------------------------

A decay visit read only while the training queue was empty, so a report whose read waited for its bank held off
every visit, whatever the visit's bank, and the 4-bit count of due visits stopped at 15 and dropped the ticks
after that. At ``TUNE.decay`` = 3, with gathers on bank 5 in every cycle and a report with both PCs on bank 5
every 20 cycles, set 540's visit came 5,578 cycles after set 40's, against 4,000 and the Interface's 32 cycles of
lateness (section Decay), and probes of set 200 were still held 400 cycles after its due time.

``vdp_train`` now chooses its read a cycle ahead between the queue's head and the walk (commit 4402d01). A due
visit reads ahead of a report that has not started and never between a report's two reads, which share the capture
registers. The report's wait and the visit's wait are counted apart. ``vdp_pred`` counts due visits in 5 bits
without a limit, and ``agu_ready`` is low while three or more are due, because at ``N`` = 1 with every visited bank
busy, lookup cycles taken three cycles apart cannot keep up with a visit every two cycles.

A cycle-by-cycle reading of 4402d01 with a scratch bench then showed three faults of its turn-taking (commit
2398e00 repairs them):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - seen on 4402d01
   * - ``N`` = 12, gathers on bank 3, reports (gather PC on bank 0, scatter PC on bank 3) as fast as
       ``lsu_vio_ready`` allows
     - the visit to set 3 due in cycle 16475 read in 20575, 4,100 cycles late: in the gap after each pop the blocked
       visit gave its turn to the next head, whose free-bank read started it, and the scatter read then held the
       visit for 16 cycles
   * - ``N`` = 5, a report with both PCs on bank 3, two cycles after a bank 3 visit fell due
     - the visit took a lookup cycle one cycle before the head became urgent, and a probe 24 cycles after the report
       missed the training
   * - ``N`` = 2, a report whose gather set is the walk's next set on bank 3
     - the late visit's writes held the head's stolen cycle on a hazard, and the report cost three AGU cycles and
       took 27 cycles

A visit now keeps its turn once it has waited 8 cycles, so at most one report starts ahead of it, and it gives way
to a report from the report's 12th cycle of waiting, so that its lookup cycles and writes are clear of the report's
reads at 16. After the release run the train and latency runs gained a case for each of the three (design review,
rows 18 to 20). Each fails on 4402d01 and passes on 2398e00, for example:

.. code-block:: text

   probe of set 43 accepted 34 cycles after its due time at N = 5 held 00000001, expected no held lane ...
   4 single AGU cycles lost in the 32 cycles after a report on set 235 ... expected at most 3 ...

The bench holds the case of the first paragraph in its train run, and in its latency run a stream at ``N`` = 1
that keeps the walk three visits behind, the port's closure after a report, and ``TUNE.decay`` set to 0 with
visits due (``doc/verification.rst``). On b77d02c the train run gave:

.. code-block:: text

   BENCH FAIL 30962000 cycle 24769: 24 probes of set 200 held from 32 to 400 cycles after its due time (first free none), ...
   BENCH FAIL 34916000 cycle 27932: decay visit of set 540 came 5578 cycles after that of set 40, expected 4,000 +/- 32, ...

On 2398e00 set 200's probes go free 2 cycles after its due time and set 540's visit comes 4,000 cycles after set
40's. The latency run's case ``late_walk_report`` had counted every cycle lost in the 16 cycles after a report as
the report's, which held only while the walk waited for the report. It now counts single lost cycles there and
allows the one that a late visit to the report's bank takes, and it sees the port closed for the walk from the
report's 16th cycle. The bench gives 3.4 s of simulation for its twelve runs.

The release make
----------------

A first make of 4402d01 in a fresh clone was stopped by hand in the trunk stages once the reading above had shown
the faults (run ``build-4a``); at global route its worst setup path ran from ``lsu_vio_valid`` to the training
read row through the new selection, at +49.2 ps. The make of 2398e00 ran in a new fresh clone under ``/var/cache``
at the Makefile's defaults (eight threads, twelve for every stage that runs the detailed router), with
``make signoff SIGNOFF="signoff run signoff/vdp.toml -j 8 --record"``, on a machine with 15 cores and 48 GiB, from
16:58 to 19:49:36 UTC on 2026-12-27, 2 h 51 min 37 s, and ended with exit status 0 (run ``build-4``). Its clone was
moved to 5581fdf at 17:47, during the trunk stages, so that its sign-off run used the bench above; that commit
changes only the bench and documents, which no stage that ran before the move reads.

.. code-block:: text

   slow setup_wns_ps 49.7 hold_wns_ps 26.6                                        (global_route_summary.txt)
   fast setup_wns_ps 265.6 hold_wns_ps 10.0
   route: after slew repair, fast setup 265.6 ps, hold -14.1 ps                   (repaired by the second hold repair)
   clock_trunk: signal nets routed in 2006 s with 0 violations
   clock_trunk: settling round 1, 5 trunk nets routed in 48 s with 0 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: after the final pass, 1 trunk nets below M6 outside their pin stubs (1 shapes): clknet_leaf_71_clk
   clock_trunk: settling round 2, 1 trunk nets routed in 12 s with 0 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: after the final pass, 0 trunk nets below M6 outside their pin stubs (0 shapes):
   eco: before, slow setup 79.3 ps, hold 20.5 ps; fast setup 302.9 ps, hold 5.6 ps
   eco: after, slow setup 79.8 ps, hold 25.9 ps; fast setup 302.9 ps, hold 9.9 ps, 0 router violations
   clock_trunk: after the round after routing, 0 of 1021 trunk nets below M6 outside their pin stubs:
   check_clock_layers: ok 1021 trunk nets and 1301 leaf nets; trunk wire 10642.7 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 686.9 um in stubs within 1.0 um of a pin
   check_padding: ok 25568 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 163641 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 65.5 ps (292 to 357 ps), fast 50.4 ps (172 to 223 ps); 9838 sinks, 32 of them
   macro clock pins
   check_vt: ok SLVT 0.9% of 66134 instances (LVT 65539, SLVT 579, macro 16; limit 28%)
   scan_sim: all 8 chains shift and load, 9886 flops in chains of 1235 to 1236, every load polarity as listed
   xcheck: ok, no unknown output in 640 cycles after reset
   check: all 6 checks pass     (floorplan check on the placed database; 5 of 5 on the routed one)

The final pass left one trunk net below M6, and the flow's second settling round routed it again alone, the first
make since the rounds were written in which two were needed. Each own check also failed on its bad input in the
same make.

Sign-off
--------

The make's own sign-off run (``signoff-15``) ended ``SIGNOFF PASS vdp: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``, committed as 8801c2b. The release run
``release-7`` (``signoff run signoff/vdp.toml --release`` in a second clone at 8801c2b whose ``build`` is the
make's, eight threads, 18 min 6 s) ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it; ``signoff run signoff/vdp.toml
--only lock`` in the project's own checkout passed at 8801c2b. Every check of the command and every own check
passes on release 1.4's database, nothing is open in ``signoff/pending``, and the block is signed off.

The worst hold path at every corner and in both modes is the scan input ``scan_in[6]`` to the first flop of its
chain with no input delay: +1.3 ps at FF and +6.2 ps at SS. In release 1.3 the worst was +9.5 ps
at FF. The worst setup path is the sequencer's age-row clock gate enable, +79.8 ps at SS. The reset paths (slack in
ns):

.. code-block:: text

   SS  rst_n -> lsu_cmt_ready  0.1507   rst_n -> lsu_vio_ready  0.1544   rst_n -> lsu_rpl_valid  0.2292
   TT  rst_n -> lsu_cmt_ready  0.2871   rst_n -> lsu_vio_ready  0.2894
   FF  rst_n -> lsu_cmt_ready  0.3631   rst_n -> lsu_vio_ready  0.3646

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: lsu_cmt_ready (output port clocked by clk)
     0.1044 ^ u_core_reset.stage_two_reg/QN (DFFASRHQNx1_ASAP7_75t_L)
     0.2652 ^ ready_reset_1/Y (INVx1_ASAP7_75t_L)
     0.4743 v lsu_cmt_ready (out)
     1.2500   max_delay
     0.6250   output external delay
     0.1507   slack (MET)

Before and after
----------------

Sign-off's figures on release 1.3 (``signoff-14``) and release 1.4 (``signoff-15``), and the own checks of
``build-3`` and ``build-4``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, TT and FF, worst
     - +76.8 ps, +238.4 ps, +304.8 ps
     - +79.8 ps, +223.8 ps, +292.8 ps
   * - hold at SS, TT and FF, worst, both modes
     - +24.2 ps, +16.2 ps, +9.5 ps
     - +6.2 ps, +4.2 ps, +1.3 ps
   * - functional path from ``rst_n`` to the readies, SS
     - 433.1 ps to ``lsu_vio_ready``, +191.9 ps
     - 474.3 ps to ``lsu_cmt_ready``, +150.7 ps
   * - mean clock arrival of the port registers on ``clk``, SS, TT and FF
     - 325.0 ps, 243.1 ps, 196.3 ps
     - 327.1 ps, 244.1 ps, 197.0 ps
   * - ``check_skew``, SS and FF
     - 74.7 ps, 50.3 ps
     - 65.5 ps, 50.4 ps
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 33.6 ps, 22.9 ps
     - 29.4 ps, 17.1 ps
   * - slew, worst pin; clock-pin slew
     - 277 ps; 43.3 ps
     - 268 ps; 53.5 ps
   * - static IR drop, VDD and VSS
     - 1.00%, 0.94%
     - 0.94%, 0.94%
   * - power, sustained workload, TT
     - 48.18 mW (clock network 6.75 mW, register files' estimate 22.46 mW)
     - 48.25 mW (clock network 6.65 mW, register files' estimate 22.47 mW)
   * - synthesised cells; instances by ``check_vt``
     - 55,148; 66,380
     - 54,961; 66,134
   * - cell area (``cell_area_um2``)
     - 10,352 µm²
     - 10,342 µm²
   * - SLVT share
     - 0.8%
     - 0.9%
   * - wire length
     - 750,848 µm
     - 756,729 µm
   * - line and branch coverage
     - 551 of 551, 279 of 279
     - 565 of 565, 293 of 293
   * - mutants caught, all modules and control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The control survivor is again 92, ``u_csr.u_request_sync``'s reset stuck inactive, which cannot be seen at the
ports (``doc/verification.rst``).

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - wall time
   * - synthesis, floorplan, power grid
     - 2 min 6 s
   * - global and detailed placement, picture
     - 3 min 55 s
   * - clock tree with hold repair
     - 4 min 41 s
   * - global route with repairs, congestion picture
     - 9 min 57 s
   * - trunk: preparation and eight batches routed alone, 12 threads
     - 15 min 25 s
   * - trunk: fix rounds, 12 threads
     - 4 min 4 s
   * - signal route round the held trunk, apply, 12 threads
     - 34 min 35 s
   * - final pass, 12 threads
     - 15 min 55 s
   * - settling rounds 1 and 2, 12 threads
     - 28 min 26 s
   * - extraction
     - 31 s
   * - round after routing, 12 threads
     - 17 min 5 s
   * - trunk nets after the round (none to route)
     - 16 s
   * - finish, GDS, picture
     - 27 s
   * - views
     - 4 min 46 s
   * - own checks and the sign-off run
     - 28 min 6 s

A CI run of 5581fdf (``.ci/run`` on a fresh clone with an empty home folder) shared the machine from 17:32 with the
trunk batches and passed in 10 min 10 s.

Views against the block's own timing
------------------------------------

``make views-compare`` ran in the make's clone on release 1.4's views after the make. It leaves out the reset
ports and ``scan_in[3]``, whose chain starts on an ``apb_clk`` register in this database, and fails on the same
two arcs at each corner as on release 1.3 (``runs/release_1_3.rst``), which stay open:

.. code-block:: text

   compare_views: slow output of apb_pready, fall from apb_clk: block 862.117 ps, Liberty 328.845 ps
   compare_views: FAIL slow model settings differ from the Liberty by more than 0.01 ps on 2 of 3436 arcs
   compare_views: FAIL typical ... on 2 of 3436 arcs   (761.1 ps against 238.8 ps for apb_pready)
   compare_views: FAIL fast ... on 2 of 3436 arcs      (702.4 ps against 185.9 ps for apb_pready)

Not checked
-----------

- The 32-cycle bound on a late visit is checked at the ports only for the probed sets (``doc/verification.rst``).
