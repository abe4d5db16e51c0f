Release 1.1
===========

Release 1.1 is the database that one ``make signoff`` built from a fresh clone of commit c7aaf2b (run ``build-1``):
release 1.0's database, rebuilt byte for byte, with the clock trunk ECO and its settling rounds on it
(``runs/eco_trunk.rst``). Later commits change only records, the picture and ``signoff/pending``. It replaces the
database first handed over as release 1.1 (trunk-5, below), whose clock trunk still had 15.2 µm below M6.

The make ran in a clone under ``/var/cache``, with an empty home folder, at the Makefile's defaults (eight
threads, twelve for every stage that runs the detailed router), on a machine with 15 cores and 48 GiB and nothing
else running. It started at 04:30:02 UTC on 2026-12-26 and ended at 08:47:50, 4 h 17 min 48 s, with exit status 0.
It built every stage, the views, the own checks and the sign-off run ``signoff/vdp_eco.toml`` (run
``signoff-10``), which ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 253 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures of ``runs/signoff.csv`` were then written by ``signoff run signoff/vdp_eco.toml --record`` on the
same database (run ``signoff-11``, ``SIGNOFF PASS`` with 28 passed). With those figures and an empty
``signoff/pending`` committed as b7cd458, the clone was moved to that commit, which changes no input of a stage,
and the release run ``release-4`` (``signoff run signoff/vdp_eco.toml --release``, twelve threads, 14 min 26 s)
ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 268 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside it; ``signoff run
signoff/vdp_eco.toml --only lock`` in the project's own checkout passed at the same commit. Every check of the
command and every own check passes on release 1.1's database, nothing is open, and the block is signed off.

Three makes of c7aaf2b were started. The first, at 20:48 UTC on 2026-12-25, was stopped in detailed routing
after two passes. The second, on the same commit in the same folder at 22:48, kept every stage before detailed
routing by its stamp and had reached the ECO's final pass when its machine was shut down at about 04:30 on
2026-12-26. The folder went with the machine, so the third make, ``build-1``, started again from a fresh clone on
another machine and built every stage; it alone made the database. A make of commit 076c1ae before them was
stopped in detailed routing once the settling rounds were committed.

What the make repeated
----------------------

Every stage gave the counts and figures of the runs that it repeats. The detailed router's violations, pass for
pass, were route-6's (53700, 30528, 33581, 7195, 2710, 1169, 500, 291, 151, ... 0, in 31 passes), and the round
after routing wrote route-6's lines:

.. code-block:: text

   eco: before, slow setup 40.8 ps, hold -1.2 ps; fast setup 251.7 ps, hold -0.7 ps
   eco: blocked pin u_verdict.s3_wait\[37\]_reg/SE, 68 nets beside it to route again
   eco: 0 nets end on a pin at a router tile edge of 3.99 um and are routed again
   eco: 170 new or resized cells, 322 cells beside them, 569 nets to route again
   eco: after, slow setup 42.3 ps, hold 24.5 ps; fast setup 253.0 ps, hold 8.8 ps, 0 router violations

``6_final.def`` and ``6_final.v`` are byte for byte route-6's (MD5 ``bfa28112c8ea33af79d589875d8bba93`` and
``65080e0fb2e5a49734914d58d81c46fb``). The ECO's steps then gave the figures of trunk-2 to trunk-5 and trunk-7:

.. code-block:: text

   clock_trunk: batch 1 routed in 472 s with 166 violations
   clock_trunk: batch 2 routed in 375 s with 81 violations
   clock_trunk: batch 3 routed in 355 s with 18 violations
   clock_trunk: batch 4 routed in 192 s with 2 violations
   clock_trunk: batch 5 routed in 24 s with 0 violations
   clock_trunk: 1 violations after the repair, 1 trunk nets routed again, 1 signal nets to route again: net10054
   clock_trunk: polish routed in 339 s with 0 violations
   clock_trunk: 245 trunk nets laid from 5 batches, 11 of them again from the fix, 1 trunk nets from the polish
   clock_trunk: 3509 signal nets laid from the polish, with wiring before or after on M1 M2 M3 M4 M5 M6 M7
   clock_trunk: final pass routed in 1108 s with 0 violations
   clock_trunk: settling round 1, 3 trunk nets routed in 107 s with 1 violations
   clock_trunk: settling round 1, 1 signal nets to route again: {s1_addr\[130\]}
   clock_trunk: settling round 1, signal side routed in 395 s with 0 violations
   clock_trunk: settling round 1, 3 trunk nets and 16 signal nets laid, 0 violations left by the signal side
   clock_trunk: final pass routed in 447 s with 0 violations
   clock_trunk: settling round 2, no trunk wire below M6

The repair's counts were trunk-3's pass for pass (10487, 2120, 1418, 373, ... 1). The own checks on the ECO's
database, as the make printed them:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12500.1 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1126.9 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 211620 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 64.0 ps (306 to 370 ps), fast 41.3 ps (184 to 225 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.4% of 69133 instances (SLVT 295, LVT 68822, macro 16; limit 28%)
   scan_sim: all 8 chains shift, 9879 flops in chains of 1234 to 1235, build/vdp/eco/6_final.v
   check: all 6 checks pass     (floorplan check on the placed database)
   xcheck: ok, no unknown output in 640 cycles after reset

Each own check also failed on its bad input in the same make (``route-check-cases`` and ``own-check-cases``).
These are trunk-7's figures, and ``frozen`` counted trunk-7's 3,779 rerouted nets: the make built trunk-7's
database from the committed files.

Before and after
----------------

Sign-off's figures on release 1.0 (``signoff-6``) and on release 1.1 (``signoff-10``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, TT and FF, worst
     - +68.4 ps, +223.2 ps, +299.8 ps
     - +68.0 ps, +223.5 ps, +299.3 ps
   * - hold at SS, TT and FF, worst
     - +28.2 ps, +17.3 ps, +8.8 ps
     - +25.9 ps, +15.0 ps, +8.1 ps
   * - mean clock arrival of ``clk``, SS, TT and FF
     - 339.4 ps, 254.4 ps, 205.8 ps
     - 342.3 ps, 256.6 ps, 207.7 ps
   * - mean clock arrival of ``apb_clk``, SS, TT and FF
     - 114.8 ps, 85.9 ps, 68.8 ps
     - 115.3 ps, 86.4 ps, 69.4 ps
   * - ``check_skew``, SS and FF
     - 66.2 ps, 42.6 ps
     - 64.0 ps, 41.3 ps
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 34.4 ps, 21.4 ps
     - 32.9 ps, 20.2 ps
   * - clock spread over every flop, shift mode, SS (``clock_skew_ns``)
     - 79.8 ps
     - 79.9 ps
   * - clock-pin slew
     - 48.7 ps
     - 48.9 ps
   * - static IR drop, VDD and VSS
     - 1.11%, 1.05%
     - 1.12%, 1.05%
   * - power, sustained workload, TT
     - 49.16 mW
     - 49.18 mW
   * - wire length, vias
     - 819,979 µm, 1,137,893
     - 820,631 µm, 1,143,367
   * - ``frozen``
     - (no ECO)
     - 0 cells added, removed, resized or moved; 3,779 nets rerouted; V7, M8, V8 and M9 unchanged
   * - ``check_clock_layers``, trunk wire below M6
     - 525.4 µm on 245 nets
     - 0.0 µm

Views
-----

The make wrote the views from the ECO's database (``make views`` as part of ``make signoff``), and ``make
views-compare``, run after it in the same folder, found every one of the 3,436 arcs of each Liberty model equal
to the block's own timing at model settings within 0.01 ps at SS, TT and FF. Their sizes and the clock insertion
at each corner are in ``runs/views.rst``. ``vdp.gds`` is 166.8 MB, ``vdp.spef`` 208.5 MB, ``vdp.v`` 8.8 MB and
each Liberty model 1.1 MB; the ECO's database ``build/vdp/eco/6_final.odb`` is 238 MB. None of these files is
committed. ``doc/images/vdp_route.png`` is the make's ``eco_image`` picture of the database.

Wall time
---------

``build-1``'s wall time by stage, from the make's log (each stage's ``done in`` line) and, for the own checks and
the sign-off run, from the times of the files that they wrote:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - wall time
   * - synthesis, floorplan, power grid
     - 1 min 37 s
   * - global and detailed placement, picture
     - 4 min 25 s
   * - clock tree with the hold buffer report
     - 6 min 8 s
   * - global route with repairs, congestion picture
     - 8 min 35 s
   * - detailed route, 12 threads
     - 1 h 12 min 35 s
   * - extraction
     - 40 s
   * - round after routing, 12 threads
     - 21 min 21 s
   * - finish, GDS, picture
     - 32 s
   * - ECO: offenders, batch preparation, held wiring
     - 48 s
   * - ECO: five batches, 12 threads
     - 24 min 36 s
   * - ECO: fix, finding the nets and five rounds, 12 threads
     - 6 min 18 s
   * - ECO: repair, 12 threads
     - 30 min 10 s
   * - ECO: polish, 12 threads
     - 6 min 49 s
   * - ECO: apply
     - 1 min 32 s
   * - ECO: final pass, 12 threads
     - 18 min 48 s
   * - ECO: settling round 1 (trunk side, signal side, apply, final pass), 12 threads
     - 17 min 48 s
   * - ECO: settling round 2 (the check), GDS, picture, chains
     - 25 s
   * - views
     - 6 min 6 s
   * - own checks
     - 9 min 12 s
   * - sign-off run, eight threads
     - 19 min 37 s
   * - the whole make
     - 4 h 17 min 48 s

The stages add up to 14 s more than the whole make, since each ``done in`` is rounded to the second and the own
checks and the sign-off run are timed from file times. The second make, on the earlier machine, took about twice
as long for each stage it ran (detailed route 2 h 15 min 56 s, the ECO's repair 1 h 3 min 25 s).

Release 1.1 as first handed over (trunk-5)
==========================================

Release 1.1 was first handed over as commit c51307c with the ECO's database of run ``trunk-5``: release 1.0's finished database with
the clock trunk ECO (``runs/eco_trunk.rst``). It was built by ``make`` in copies of route-6's clone, whose build
folder and stamps were copied with it, brought forward by ``git pull``. Every stage of release 1.0 was kept, since
no input of it changed, except the round after routing: its script gained the tile-edge rule, so it ran again
(commit 25a84c1), cleared the same 569 nets as in route-6, and gave ``5_2_route.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.gds`` byte for byte as route-6's. The ECO's stages ran over four runs
(trunk-2 to trunk-5), each copy keeping the stages of the one before whose inputs had not changed, and the
views, the own checks and the sign-off runs ran on trunk-5's copy at commit 4e6e272. No later commit changes an
input of any stage.

The sign-off run ``signoff-8`` on trunk-5's database (commit 4e6e272) ended ``SIGNOFF PASS`` with 28 checks
passed, ``frozen`` among them, and wrote the ``vdp-eco`` rows of ``runs/signoff.csv``. The release run
``release-3`` (``signoff run signoff/vdp_eco.toml --release``, commit c51307c) ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The block is not signed off all the same. Every check of the ``signoff`` command passes on the database, and every
own check but one: 15.2 µm of the clock trunk wire lies below M6 on three trunk nets (``check_clock_layers``),
against 525.4 µm in release 1.0. The ECO's steps before its final pass reached 0.0 µm, but that database failed
routing, DRC and LVS at sign-off, and the final pass that cleared those moved three trunk nets below M6 again
(``runs/eco_trunk.rst``). The database and views are handed over with that item open.

Figures
-------

Sign-off's figures before and after the ECO are in ``runs/eco_trunk.rst``. Those of the targets are in the
README. The own checks on the ECO's database:

.. code-block:: text

   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12502.6 um, of which 15.2 um below M6
   outside pin stubs, 0.0 um above M7, 1126.6 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 211635 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 63.9 ps (306 to 370 ps), fast 42.2 ps (184 to 226 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.4% of 69133 instances (SLVT 295, LVT 68822, macro 16; limit 28%)
   scan_sim: all 8 chains shift, 9879 flops in chains of 1234 to 1235, build/vdp/eco/6_final.v
   check: all 5 checks pass     (floorplan check on the ECO's database)

The checks of the placed database and the RTL (``route-check-cases``, ``xcheck``, ``own-check-cases`` and
``floorplan-check``) passed in trunk-3's copy, on inputs that no later commit changed. The views of
``make views`` were built from trunk-5's database, and ``make views-compare`` found every Liberty arc equal to the
block's own timing within 0.01 ps at each corner. Their sizes are those of release 1.0 within 1% (``vdp.gds``
166.8 MB, ``vdp.spef`` 208.5 MB, ``vdp.v`` 8.8 MB, each Liberty model 1.1 MB). The ECO's database is
``build/vdp/eco/6_final.odb`` (238 MB). None of these files is committed.

``doc/images/vdp_route.png`` is ``eco_image``'s picture of trunk-5's database, and
``doc/images/vdp_clock_tree_eco.png`` shows its 1,015 trunk nets and 1,299 leaf nets, drawn by
``flow/scripts/images.tcl``.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - source
   * - synthesis, floorplan, power grid
     - 3 min 36 s
     - route-5's record, kept since
   * - global and detailed placement
     - 11 min 31 s
     - route-6
   * - clock tree
     - 14 min 38 s
     - route-6
   * - global route with repairs
     - 19 min 33 s
     - route-6
   * - detailed route, 12 threads
     - 2 h 59 min
     - route-6
   * - extraction
     - 2 min
     - route-6
   * - round after routing, 12 threads
     - 58 min
     - trunk-2's copy, beside another twelve-thread run (49 min in route-6)
   * - finish
     - 1 min 8 s
     - route-6
   * - ECO: offenders, batch preparation, held wiring
     - 1 min
     - trunk-2
   * - ECO: five batches, 12 threads
     - 47 min
     - trunk-2
   * - ECO: fix, five rounds, 12 threads
     - 16 min
     - trunk-3
   * - ECO: repair, 12 threads
     - 74 min
     - trunk-3
   * - ECO: polish, 12 threads
     - 14 min
     - trunk-4
   * - ECO: apply and final pass, 12 threads
     - 41 min
     - trunk-5
   * - ECO: GDS and picture
     - 1 min
     - trunk-5
   * - views and ``make views-compare``
     - 17 min and 9 min
     - trunk-5
   * - own checks
     - about 20 min
     - 12 min on the start's databases (trunk-3's copy), 8 min on the ECO's (trunk-5)
   * - sign-off run
     - 39 min
     - signoff-8 (the release run, release-3, took 43 min)

A full ``make signoff`` from a clean checkout therefore takes about nine and a half hours at twelve routing
threads on this machine, most of it in detailed routing and the ECO's routing stages.

Release 1.0
===========

Release 1.0 of the VDP is commit 3e881d8 with the finished database of run ``route-6``. The database was built by
``make signoff`` in one clone of the repository, brought forward by ``git pull`` as the run went on. The make was
stopped and started again in the same folder four times over two sessions. Each start kept every stage whose
inputs had not changed, so each stage was built by the commit that last changed one of its inputs, and at commit
fdc72ae every stage of the make was kept, and no later commit changes a stage's input. Global placement to
global route ran at eight threads on commit 402c1f6, detailed routing and later stages at twelve
(``runs/route_6.rst``).

The release run ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is not signed off all the same. Every check of the ``signoff`` command passes on the database, but one
product rule is missed: 525.4 µm of the clock trunk wire lies below M6 (``check_clock_layers``), after three attempts at its
cause (``runs/route_5.rst``). The database and views are handed over with that item open.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - wall time
     - result
   * - ``make signoff``, global placement to extraction
     - 3 h 47 min
     - 0 overflow, 0 router violations after 31 passes
   * - round after routing (its third start, commit cde8f48)
     - 49 min
     - 170 new or resized cells, 569 nets rerouted, 0 router violations
   * - finish and views
     - 18 min
     - every view of ``make views``
   * - own checks and ``signoff-4`` (commit 4beb2d2)
     - 51 min
     - ``SIGNOFF FAIL``: only pending rows and a crossing entry that no longer matched anything failed
   * - own checks and ``signoff-5`` (commit fdc72ae), ``make signoff`` again in the same folder
     - 1 h 3 min
     - ``SIGNOFF OPEN`` (28 passed; open: record)
   * - ``signoff-6``, ``signoff run --record`` (commit 3abbd10)
     - 37 min
     - ``SIGNOFF PASS`` (28 passed; record not compared, 17 figures written to ``runs/signoff.csv``)
   * - ``release-2``, ``signoff run --release`` (commit 3e881d8)
     - 34 min
     - ``SIGNOFF PASS`` (29 passed; record compared with ``signoff-6`` within 2%)

The synthesis, floorplan and power-grid stages were taken over from route-5's clone with their stamps, since
their inputs are byte for byte the same. The stopped attempts of the round after routing (1 h 27 min) are not
counted above.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-5 (route-6)
     - limit
   * - setup at SS, worst
     - +68.4 ps
     - 0
   * - hold at SS, TT and FF, worst
     - +28.2, +17.3 and +8.8 ps
     - 0
   * - slew, worst
     - 299 ps
     - 320 ps
   * - clock-pin slew
     - 48.7 ps
     - 60 ps
   * - core-clock skew, ``check_skew``
     - 66.2 ps SS, 42.6 ps FF
     - 80 ps
   * - clock spread over every flop, shift mode, SS (sign-off's ``clock_skew_ns``)
     - 79.8 ps
     - none (reported)
   * - port registers against the mean arrival of ``clk``
     - 34.4 ps SS, 21.4 ps FF
     - 62.5 ps
   * - static IR drop, VDD and VSS
     - 1.11% and 1.05%
     - 2.5%
   * - power, sustained workload, TT
     - 49.16 mW, 22.45 mW of it the register files
     - reported
   * - sensitivity: power and IR drop with the kit's own register-file power added
     - 120.1 mW; 4.87% and 6.12%
     - 2.5% (not met)
   * - SLVT share
     - 0.4% (295 cells)
     - 28%
   * - cell area without macros
     - 10,378 µm²
     - reported
   * - DRC beyond a stock block's
     - 0 (78,488 markers in the 14 rules that stock blocks break)
     - 0

In shift mode the APB registers take ``clk`` through the test clock mux, 16 ps ahead of the earliest core flop,
so sign-off's clock spread over every flop in that mode (79.8 ps) is wider than the core clock's own.

Own checks
----------

.. code-block:: text

   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12186.7 um, of which 525.4 um below M6
   outside pin stubs, 0.0 um above M7, 1226.1 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 204084 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 66.2 ps (302 to 368 ps), fast 42.6 ps (181 to 223 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.4% of 69133 instances (SLVT 295, LVT 68822, macro 16; limit 28%)
   scan_sim: all 8 chains shift, 9879 flops in chains of 1234 to 1235, build/vdp/6_final.v
   xcheck: ok, no unknown output in 640 cycles after reset
   check: all 6 checks pass     (floorplan check on the placed database)
   check: all 5 checks pass     (floorplan check on the finished database)

Every bad-input case of these checks failed as it should in the same make.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 45 20

   * - view in ``build/vdp/views/``
     - size
   * - ``vdp.gds``
     - 166.1 MB
   * - ``vdp.lef``
     - 267 KB
   * - ``vdp_slow.lib``, ``vdp_typical.lib``, ``vdp_fast.lib``
     - 1.1 MB each
   * - ``vdp.v``
     - 8.8 MB
   * - ``vdp.spef``
     - 207.6 MB
   * - ``vdp.sdc``, ``vdp_shift.sdc``
     - 510 KB and 490 KB
   * - ``vdp_pin_order_west.txt``, ``_east.txt``, ``_south.txt``
     - 14 KB, 29 KB and 4 KB
   * - ``vdp_scan_chains.txt``
     - 292 KB

The routed database is ``build/vdp/6_final.odb`` (145 MB). None of these files is committed. ``make views`` in a
clean checkout rebuilds them, and ``make views-compare`` compared every Liberty arc with the block's own timing
within 0.01 ps at each corner (``runs/views.rst``).

Not run or still open
---------------------

- Trunk wire below M6, 525.4 µm on route-6's finished database (best 441.4 µm, route-5), in ``signoff/pending``.
  A fourth attempt, a two-pass detailed route with the trunk nets first and M2 to M5 closed outside their pins, was
  not made.
- A rebuild at another thread count gives other routing, since the detailed router's result depends on it. The
  release database was not rebuilt from a clean checkout in one run.
- One SPEF is written for every corner, because the kit has one extraction rule set. No Liberty model of the shift
  mode is written.
- The register files have a typical view only, so their timing, power and the IR drop are estimates.

Earlier candidate: route-5
--------------------------

The candidate for release 1.0 is the finished database of run ``route-5``: one ``make signoff NUM_THREADS=8`` in a
clean clone of commit 8d4f43c. Its stages up to extraction ran from 00:07 to 04:57 UTC, and the same make, started
again in the same folder at 06:14 UTC, kept every stage whose inputs were unchanged and ran the round after routing,
the finish, the views, the own checks and the whole sign-off run ``signoff-3``, ending at 11:15 UTC. The run is not
signed off, and its database must not be handed over: sign-off's equivalence check shows that its netlist differs
from the RTL in the replay sequencer.

Stages after extraction
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - round after routing
     - 3 h 45 min
     - 185 new cells, 171 of them hold buffers, 9,040 nets rerouted, 0 router violations after 17 passes
   * - finish (fill, database, GDS, picture)
     - 1 min 11 s
     - ``6_final.odb``, ``6_final.gds``
   * - views
     - 15 min
     - every view of ``make views``
   * - own checks and ``signoff-3``
     - 1 h
     - see below

The round's own timing on the flow's extraction went from setup +64.8 ps and hold +11.0 ps at SS, -10.8 ps at FF,
to +67.2, +20.3 and +6.0 ps. Its router counts after each pass were:

.. code-block:: text

   37963 7483 5703 2099 683 417 200 146 95 77 50 47 47 1 1 1 0

The last passes worked on guide tiles and took 15 to 20 minutes each, almost on one thread.

Sign-off
~~~~~~~~

``signoff-3`` ended ``SIGNOFF FAIL`` with 21 checks passed (lock, design, size, structure, coverage, bench,
crossings, placement, grid, lvs, macros, parasitics, corners, power, routing, ir, exceptions, constrained, sdc,
mutants, goals). What failed:

.. code-block:: text

   FAIL  equiv     fail registers: 27 of 9883 registers' next states differ from the synthesised netlist:
                   u_seq.entry[3].pending[0]_reg, ... and 22 more
                   fail macros: 24 of 2016 macro inputs differ from the synthesised netlist:
                   u_seq.lane[7].u_lane.u_ram/raddr_in[0], ...
   FAIL  rtl       the same points against the RTL
   FAIL  gatesim   final/test=review: BENCH FAIL cycle 4366 model: replay channel idle with rob 65 lane 3
                   releasable from cycle 4361 (and test=random,seed=2 and the stress run)
   OPEN  electrical  port_buffers: 506 ports meet logic with no buffer or pad between
   FAIL  slack, clocks, drc  nothing fails under the pending rows vdp:slack:*, vdp:clocks:* and
                   vdp:drc:rule/M8.A.1: remove the row
   FAIL  record    setup_slack_ns 0.087542, recorded as -0.049405; hold_slack_ns 0.00595, recorded as
                   -0.080875; cell area, power, wire length and excepted endpoints also moved

Every timing, clock, electrical, DRC, LVS and IR-drop target passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-2 (route-1)
     - signoff-3 (route-5)
   * - setup at SS, worst
     - -49.4 ps
     - +87.5 ps
   * - hold at SS, TT and FF, worst
     - -59, -73 and -81 ps
     - +25.4, +16.3 and +6.0 ps
   * - slew at SS, worst
     - 645 ps, 340 pins over 320 ps
     - 302 ps, none over
   * - clock-pin slew at TT
     - 296 ps, 12 pins over 60 ps
     - 49.3 ps, none over
   * - core-clock skew (sign-off)
     - 116.8 ps
     - 68.8 ps
   * - port registers against the mean arrival of ``clk``, SS
     - 37 ps
     - 35.8 ps
   * - static IR drop, VDD and VSS
     - 1.10% and 1.16%
     - 1.11% and 1.06%
   * - DRC beyond a stock block's
     - 13 markers of M8.A.1
     - 0 (79,749 markers in the 14 rules that stock blocks break)
   * - power, sustained workload, TT
     - 51.07 mW
     - 49.09 mW (22.45 mW of it the register files)
   * - cell area without macros
     - 10,701 µm²
     - 10,311 µm²

Cause of the equivalence failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing points are all downstream of one age-matrix bit. The same check on route-5's earlier databases placed
the fault in the clock-tree stage (``4_place.odb`` passes, ``5_cts.odb`` fails with the same points). The scan
chains are restitched by leaf net in that stage, and ``chain_tail`` walked back from each scan output through
buffers to find the pin to move to the chain's new last flop. On chain 6 the placement's repairs had put the old
last flop's output ``u_seq.older[259]``, the port ``scan_out[6]`` and a slew buffer that feeds the sequencer's
selection behind one buffer, ``wire11876``. Moving that buffer's input to the new last flop rewired the selection
logic to ``u_seq.older[457]``. The functional bench on the synthesised netlist and the scan shift simulation cannot
see it, and the flow's own checks do not compare netlists.

``restitch.tcl`` now stops the walk at a net with loads besides the pin it came from, and renames a net that keeps
its logic loads after losing its port, since a net with a port's name and without the port gave the written netlist
two drivers for ``scan_out[6]``. With both changes the tree stage of commit 715ef4c, rerun on route-5's placement,
passes sign-off's equivalence check, and so does the tree of run ``route-6`` (commit 402c1f6), built on the new
placement with the port buffers. On that tree every signal port meets a buffer first apart from ``apb_clk``, which
drives the test clock mux, and the unread ``apb_paddr[0]`` and ``apb_paddr[1]`` (a query of the database, not
sign-off's check, which needs a routed database).

Release run
~~~~~~~~~~~

``signoff run signoff/vdp.toml --release -j 4`` was run on the same database from 11:20 to 12:26 UTC, after
``make signoff``. Its verdict is given in the section Verdicts below, as it stands.

Own checks
~~~~~~~~~~

.. code-block:: text

   check_clock_layers: FAIL 1020 trunk nets and 1299 leaf nets; trunk wire 12308.7 um, of which 441.4 um below M6
   outside pin stubs, 0.0 um above M7, 1247.9 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 210886 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 68.8 ps (314 to 382 ps), fast 47.5 ps (186 to 234 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.4% of 68131 instances (SLVT 301, LVT 67814, macro 16; limit 28%)
   scan_sim: all 8 chains shift, 9879 flops in chains of 1234 to 1235, build/vdp/6_final.v
   check: all 6 checks pass     (floorplan check on the placed database)
   check: all 5 checks pass     (floorplan check on the finished database)

``xcheck`` and every bad-input case failed as it should, apart from ``skew_late_leaf``, whose case script looked for
``clkbuf_leaf_0_clk``, which the tree's balancing had removed, so ``route-check-cases`` failed. The case now takes
the first leaf buffer of ``clk`` by name, and on route-5's finished database it makes ``check_skew`` fail at
99.3 ps (commit d11cff7).

Views
~~~~~

``make views`` wrote every view from ``6_final.odb``. The Liberty models were compared with the block's own timing
by ``scripts/compare_views.tcl``, one session a corner, as ``make views-compare`` runs it. The results are in
``runs/views.rst``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - verdict
   * - ``make signoff`` (signoff-3)
     - ``SIGNOFF FAIL``, 21 checks passed; gatesim, equiv, rtl, drc, slack, clocks and record failed, electrical open
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``, 21 checks passed; gatesim, equiv, rtl, drc, slack, clocks, electrical and record failed
       (under the release bars the pending rows do not hold, so electrical fails too); 66 minutes at four threads

What stays open
~~~~~~~~~~~~~~~

- The netlist of route-5 is not equivalent to the RTL. The fixed flow is being rebuilt from global placement in run
  ``route-6`` (commit 402c1f6), which adds the port buffers too. It passed the global route without overflow, with setup
  +9.5 ps at SS and hold +7.2 ps at FF on global-route parasitics, and its detailed route had started when this
  record was written.
- Trunk wire below M6, 441.4 µm on the finished database, after three attempts (``route_5.rst``).
- ``runs/signoff.csv`` is to be recorded again on the first run whose netlist is equivalent.
