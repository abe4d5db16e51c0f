Release 1.3
===========

Release 1.3 repairs a fault that release 1.2's steal rule brought in, and is laid out afresh from commit 18b9225
by one ``make signoff`` from a fresh clone (run ``build-3``). Constraints, floorplan and flow are release 1.2's.

Training under a busy bank
--------------------------

Release 1.2 let each training read count its own 16-cycle wait. With gathers on bank 5 accepted every cycle and a
violation report whose gather and scatter PCs are both on bank 5, the gather read waited 16 cycles and stole a
lookup cycle, and then the scatter read waited 16 cycles of its own. The training took effect 38 cycles after the
report, against the 24 of Interface, section Training, and the reference model judged six probe verdicts from +25
to +36 wrong. The wait is again counted once for a report (cleared when its last read issues), and a read still
steals only while S1 holds an instruction on its bank (commit 67b7665).

That alone let the second read steal two cycles after the first. A stolen cycle holds the instruction in S1 and
the one accepted in the same cycle waits a cycle in the skid register, so the second steal held that instruction
again: rob 7c, accepted in cycle 2123, was presented in cycle 2130, 7 cycles after acceptance, with both LSU
channels ready. Steals are now asked for only when no lookup cycle was taken in the same or the last cycle, so
two stand at least three cycles apart (commit 18b9225). In the same case the AGU port loses cycles 2124 and 2127,
every instruction is presented within 6 cycles, and probe gathers of the trained PC are held from 24 cycles after
the report.

The bench holds both cases in its latency run: the busy-bank streams (the report's two reads must lose exactly
two single cycles, none in the 16 cycles after the report, probe gathers must be held from 24 cycles after it, and
every instruction must be presented within 6 cycles), and four decay cases that count the AGU cycles lost to
visits that are on time, late, on a free bank, or left over after ``TUNE.decay`` is set to 0. On dca536e's
``vdp_train`` the latency run gave twelve errors (six probes from +25 to +36 by the reference model and by the
bench's own check); on 67b7665's, two ("presented 7 cycles after acceptance, expected at most 6"). Sign-off's
mutant draw holds no mutant of ``steal_request``; fourteen mutants of it made by hand in copies of the RTL each
fail the latency run (``doc/verification.rst``).

Hold at global route
--------------------

The first make of 18b9225 stopped at the gate ahead of detailed routing:

.. code-block:: text

   route: global route misses timing (fast setup 272.1 ps, hold -9.3 ps); detailed routing is not started

The worst path ended at a lane bank's write data (``u_seq.lane[3].u_lane.u_ram/wdata_in[21]``, library hold
50 ps). The hold repair had ended at +10.0 ps, and the reroute after it and the last slew repair took the hold
back. The global route stage now repairs hold once more after the slew repair and logs the worst slack after each
step (commit 6bd0f56). In the resumed make:

.. code-block:: text

   route: after hold repair, fast setup 271.7 ps, hold 10.0 ps
   route: after the first reroute, fast setup 271.8 ps, hold 7.4 ps
   route: after slew repair, fast setup 272.1 ps, hold -2.9 ps
   fast setup_wns_ps 272.1 hold_wns_ps 10.0          (global_route_summary.txt, after the second hold repair)

Trunk wire after the round after routing
----------------------------------------

The resumed make reached the views, and ``check_clock_layers`` failed on the finished database:

.. code-block:: text

   check_clock_layers: FAIL 1017 trunk nets and 1302 leaf nets; trunk wire 12155.3 um, of which 0.5 um below M6
   outside pin stubs, 0.0 um above M7, 725.5 um in stubs within 1.0 um of a pin; nets apb_clk_buffered20351

The round after routing buffers ``apb_clk`` beside its pin, as in every release, and reroutes the nets it touches
with the plain router. The new net from the port buffer to the test clock mux ran along M6 at y 1.36 µm, where a
VSS strap's staggered M6 via pads at x 103.4 µm to 103.6 µm block every M6 track of the band, and passed them
through a 0.53 µm jog on M4. In build-2 the same net found a clear track. The make's sign-off run on that
database was stopped after 16 checks had passed, timing among them. A new stage after the round (commit c164394)
finds the trunk nets below M6, routes them again alone round the held block with M2 to M5 closed outside 0.5 µm
windows at their pins, and lays the wiring into ``5_3_route.odb``, which the finishing stage reads. The net now
climbs to M7 beside the buffer and crosses on M6 at y 3.79 µm:

.. code-block:: text

   clock_trunk: after the round after routing, 1 of 1017 trunk nets below M6 outside their pin stubs: apb_clk_buffered20351
   clock_trunk: after the round after routing, 1 trunk nets routed again round 67731 held nets in 189 s with 0 violations, 0 of them below M6 outside their pin stubs

The release make
----------------

The make ran in a fresh clone of 18b9225 under ``/var/cache``, at the Makefile's defaults (eight threads, twelve
for every stage that runs the detailed router), with the sign-off command given ``--record``
(``make signoff SIGNOFF="signoff run signoff/vdp.toml -j 8 --record"``), on a machine with 15 cores and 48 GiB. It
started at 10:36:15 UTC on 2026-12-27 and stopped at the route gate after 30 min 36 s. The clone moved to 6bd0f56
and the make resumed at 11:15:52 from the global route stage, every earlier stage being kept. It finished the
views at 14:22, and its sign-off run was stopped by hand after ``check_clock_layers`` had failed. The clone moved to c164394 and the
make resumed at 14:42:07 from the new stage, ran finish and the views again, every own check and the sign-off run,
and ended at 15:22:26 with exit status 0 after 40 min 19 s. ``make views-compare`` ran in the same clone beside
the own checks.

.. code-block:: text

   route: global route misses timing (fast setup 272.1 ps, hold -9.3 ps)           (first start)
   fast setup_wns_ps 272.1 hold_wns_ps 10.0                                          (global_route_summary.txt, resumed)
   clock_trunk: signal nets routed in 2495 s with 0 violations
   clock_trunk: after the final pass, 8 trunk nets below M6 outside their pin stubs (16 shapes): ...
   clock_trunk: settling round 1, 8 trunk nets routed in 86 s with 0 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: after the final pass, 0 trunk nets below M6 outside their pin stubs (0 shapes)   (settling round 1)
   eco: before, slow setup 76.7 ps, hold 5.0 ps; fast setup 303.5 ps, hold -0.8 ps
   eco: after, slow setup 74.5 ps, hold 24.2 ps; fast setup 303.4 ps, hold 9.5 ps, 0 router violations
   check_clock_layers: ok 1017 trunk nets and 1302 leaf nets; trunk wire 12155.0 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 726.0 um in stubs within 1.0 um of a pin
   check_padding: ok 25382 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 165065 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 74.7 ps (287 to 362 ps), fast 50.3 ps (173 to 223 ps); 9832 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.8% of 66380 instances (LVT 65810, SLVT 554, macro 16; limit 28%)
   scan_sim: all 8 chains shift and load, 9880 flops in chains of 1235 to 1235, every load polarity as listed
   xcheck: ok, no unknown output in 640 cycles after reset
   check: all 6 checks pass     (floorplan check on the placed database; 5 of 5 on the routed one)

Each own check also failed on its bad input in the same make.

Sign-off
--------

The make's own sign-off run (``signoff-14``) ended ``SIGNOFF PASS vdp: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``, committed as d9600de. The release run
``release-6`` (``signoff run signoff/vdp.toml --release`` in a second clone at d9600de whose ``build`` is the
make's, eight threads, 19 min 1 s) ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it; ``signoff run signoff/vdp.toml
--only lock`` in the project's own checkout passed at d9600de. Every check of the command and every own check
passes on release 1.3's database, nothing is open in ``signoff/pending``, and the block is signed off.

Sign-off's timing report begins with the reset paths at every corner, as in release 1.2 (slack in ns):

.. code-block:: text

   SS  rst_n -> lsu_vio_ready  0.1919   rst_n -> lsu_rpl_valid  0.2403   apb_rst_n -> apb_pready 4.9894
   TT  rst_n -> lsu_vio_ready  0.3042   rst_n -> lsu_cmt_ready  0.3479
   FF  rst_n -> lsu_vio_ready  0.3677   rst_n -> lsu_cmt_ready  0.4041

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: lsu_vio_ready (output port clocked by clk)
     0.0849 ^ u_core_reset.stage_two_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)
     0.2290 ^ ready_reset_1/Y (INVx1_ASAP7_75t_SL)
     0.4331 v lsu_vio_ready (out)
     1.2500   max_delay
     0.6250   output external delay
     0.1919   slack (MET)

Before and after
----------------

Sign-off's figures on release 1.2 (``signoff-13``) and release 1.3 (``signoff-14``), and the own checks of
``build-2`` and ``build-3``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, TT and FF, worst
     - +81.4 ps, +208.1 ps, +267.1 ps
     - +76.8 ps, +238.4 ps, +304.8 ps
   * - hold at SS, TT and FF, worst, both modes
     - +26.5 ps, +18.0 ps, +9.4 ps
     - +24.2 ps, +16.2 ps, +9.5 ps
   * - functional path from ``rst_n`` to the readies, SS
     - 498.3 ps to ``lsu_vio_ready``, +126.7 ps
     - 433.1 ps to ``lsu_vio_ready``, +191.9 ps
   * - mean clock arrival of ``clk``, SS, TT and FF
     - 319.8 ps, 238.7 ps, 192.5 ps
     - 325.0 ps, 243.1 ps, 196.3 ps
   * - ``check_skew``, SS and FF
     - 74.7 ps, 47.8 ps
     - 74.7 ps, 50.3 ps
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 34.7 ps, 29.0 ps
     - 33.6 ps, 22.9 ps
   * - slew, worst pin; clock-pin slew
     - 316 ps; 44.2 ps
     - 277 ps; 43.3 ps
   * - static IR drop, VDD and VSS
     - 0.78%, 0.94%
     - 1.00%, 0.94%
   * - power, sustained workload, TT
     - 48.90 mW
     - 48.18 mW (clock network 6.75 mW, register files' estimate 22.46 mW)
   * - synthesised cells; instances by ``check_vt``
     - 54,957; 66,838
     - 55,148; 66,380
   * - cell area (``cell_area_um2``)
     - 10,408 µm²
     - 10,352 µm²
   * - SLVT share
     - 0.9%
     - 0.8%
   * - wire length
     - 780,595 µm
     - 750,848 µm
   * - line and branch coverage
     - 549 of 549, 278 of 279
     - 551 of 551, 279 of 279
   * - mutants caught, all modules and control logic
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The control survivor is 92, ``u_csr.u_request_sync``'s reset stuck inactive, which cannot be seen at the ports
(``doc/verification.rst``). Sign-off's draw holds no mutant of ``steal_request``, so the bench's cases for it were
judged by fourteen mutants made by hand, each of which fails the latency run.

Views against the block's own timing
------------------------------------

``make views-compare`` had not been run on release 1.2's views. On release 1.3's it first stopped on the
combinational arcs from the reset ports that the clear-to-output arcs bring into each model. Those arcs are now
left out with the reset ports (commit a7c5ff3), and the comparison reads 3,444 arc values a corner and fails on
two at each:

.. code-block:: text

   compare_views: slow output of apb_pslverr, fall from apb_clk: block 855.979 ps, Liberty 321.880 ps
   compare_views: slow output of apb_pready, fall from apb_clk: block 859.048 ps, Liberty 324.949 ps
   compare_views: FAIL slow model settings differ from the Liberty by more than 0.01 ps on 2 of 3440 arcs
   compare_views: FAIL typical ... on 2 of 3440 arcs   (758.7 ps against 235.4 ps for apb_pready)
   compare_views: FAIL fast ... on 2 of 3440 arcs      (700.3 ps against 182.8 ps for apb_pready)

The block's timing reaches these outputs from ``apb_rst_n``, which the constraints time as an input of ``apb_clk``
with a 0.5 ns budget, through the synchroniser's clear: that path is launched by ``apb_clk`` and counts as clock to
output. The model gives it as the combinational arc from ``apb_rst_n`` that the comparison leaves out, and its
rising-edge arc holds only the register paths. An attempt to unset the reset ports' input delays in the comparison
stopped, because they carry a reference pin. The two arcs stay open; ``make views-compare-case`` still fails on its
changed model (3 arcs).

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - wall time
   * - synthesis, floorplan, power grid
     - 3 min 16 s
   * - global and detailed placement, picture
     - 6 min 28 s
   * - clock tree with hold repair
     - 6 min 41 s
   * - global route with repairs, congestion picture (resumed make; 14 min 10 s in the first start)
     - 13 min 51 s
   * - trunk: preparation and nine batches routed alone, 12 threads
     - 31 min 14 s
   * - trunk: fix rounds, 12 threads
     - 8 min 7 s
   * - signal route round the held trunk, apply, 12 threads
     - 43 min 19 s
   * - final pass, 12 threads
     - 25 min 52 s
   * - settling round 1, 12 threads
     - 23 min 9 s
   * - extraction
     - 57 s
   * - round after routing, 12 threads
     - 27 min 38 s
   * - trunk nets after the round, routed alone, 12 threads
     - 3 min 31 s
   * - finish, GDS, picture
     - 30 s
   * - views
     - 5 min 17 s
   * - own checks and the sign-off run
     - about 31 min

A CI run of b2ad46e (``.ci/run`` on a fresh clone with an empty home folder, passed in 1,482 s) shared the machine
from 11:31 with the trunk batches.

Not checked
-----------

- The decay walk under dense two-set report streams, as listed in ``release_1_2.rst``, was not measured again on
  this RTL.
- COUNT1 to COUNT3 come from registered transfer flags and may count one cycle after COUNT0's event; read in the
  code, not checked.
