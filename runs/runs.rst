Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and 40 ps of setup uncertainty on
``clk``, with ideal clocks before the clock tree. Area is standard-cell area after the stage, without macros.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 8 8 8 8 10 8

   * - run
     - commit
     - stage reached
     - instances
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (µm²)
   * - ``place-w8``
     - a4b6d62
     - detailed placement
     - 79,575
     - +72
     - 0
     - not timed
     - not routed
     - not routed
     - 10,915
   * - ``place-w6``
     - fa8350a
     - detailed placement
     - 67,768
     - +62
     - 0
     - not timed
     - not routed
     - not routed
     - 9,294

   * - ``route-1``
     - 30cc2e2
     - detailed route, fill, GDS; sign-off ``signoff-1``
     - 74,814
     - -49
     - -99
     - -81 (FF)
     - 0
     - 0 router, 13 deck
     - 10,701

   * - ``route-2``
     - 0844010
     - clock tree; global route without overflow, not finished
     - 72,195 after the tree
     - +4.8 (tree, estimate)
     - 0
     - +7.1 (FF, tree, estimate)
     - 0
     - not routed
     - not read
   * - ``route-3``
     - route-2's tree, then the route scripts of the commit that adds this row
     - detailed route without violations; repair round not finished, no sign-off run
     - 72,784 after global route
     - +55.9 (flow's extraction)
     - 0
     - -1.0 (FF, flow's extraction)
     - 0
     - 0 router
     - not read
   * - ``route-4``
     - route-3's tree, route script of commit 7f05db5
     - global route without overflow, tree locked through the repairs
     - not counted
     - +27.9 (global route)
     - 0
     - +0.8 (FF, global route)
     - 0
     - not routed
     - not read
   * - ``route-5``
     - 8d4f43c, clean checkout, ``make signoff``
     - finished database, GDS, views and sign-off run ``signoff-3``; netlist not equivalent to the RTL
     - 72,953 after the round after routing
     - +87.5 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 0 router, 0 deck
     - 10,311
   * - ``signoff-3``
     - route-5's finished database
     - ``make signoff``'s whole sign-off run, ``SIGNOFF FAIL`` (21 passed; gatesim, equiv, rtl, record and
       three pending rows to remove failed; electrical open)
     - 68,115 placed cells
     - +87.5
     - 0
     - +6.0 (FF)
     - 0
     - 0 deck, 79,749 stock markers
     - 10,311
   * - ``release-1``
     - route-5's finished database
     - ``signoff run --release``, ``SIGNOFF FAIL``, see ``release.rst``
     - as signoff-3
     - as signoff-3
     - 0
     - as signoff-3
     - 0
     - as signoff-3
     - 10,311
   * - ``trunk-alone``
     - route-5's global route, trunk nets only
     - detailed route of the 1,020 trunk nets with every other signal net removed
     - not counted
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router; 344 µm of trunk below M6 outside pin reach
     - not read
   * - ``trunk-windows``
     - route-5's global route, other nets hidden
     - trunk nets routed with M2 to M5 obstructed outside 0.3 µm of their pins; database not written (DRT-0300)
     - not counted
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router; all wire below M6 inside the windows
     - not read
   * - ``eco-row``
     - route-5's ``5_route.odb``, round after routing with a reach of one row
     - round with only the cells that touch a new cell in its row rerouted; 0 violations after 7 passes
     - 72,953 after the round
     - +65.0 (flow's extraction)
     - 0
     - +7.2 (FF, flow's extraction)
     - 0
     - 0 router
     - not read
   * - ``route-6``
     - 402c1f6 through global route; detailed route and later at 12 threads, round after routing at cde8f48
     - finished database, GDS, views and sign-off runs ``signoff-4`` to ``signoff-6``; release 1.0
     - 73,955 after the round after routing
     - +68.4 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 0
     - 0 router, 0 deck
     - 10,378
   * - ``signoff-4``
     - route-6's finished database, commit 4beb2d2
     - ``make signoff``'s whole sign-off run, ``SIGNOFF FAIL`` (23 passed; four pending rows to remove and one
       crossing entry that matched nothing failed; record open)
     - 69,117 placed cells
     - +68.4
     - 0
     - +8.8 (FF)
     - 0
     - 0 deck, 78,488 stock markers
     - 10,378
   * - ``signoff-5``
     - route-6's finished database, commit fdc72ae
     - ``make signoff`` again in the same folder, ``SIGNOFF OPEN`` (28 passed; record open)
     - as signoff-4
     - +68.4
     - 0
     - +8.8 (FF)
     - 0
     - as signoff-4
     - 10,378
   * - ``signoff-6``
     - route-6's finished database, commit 3abbd10
     - ``signoff run --record``, which wrote ``signoff.csv``; ``SIGNOFF PASS`` (28 passed)
     - as signoff-4
     - +68.4
     - 0
     - +8.8 (FF)
     - 0
     - as signoff-4
     - 10,378
   * - ``release-2``
     - route-6's finished database, commit 3e881d8
     - ``signoff run --release``, ``SIGNOFF PASS`` (29 passed, record within 2%), see ``release.rst``
     - as signoff-4
     - as signoff-4
     - 0
     - as signoff-4
     - 0
     - as signoff-4
     - 10,378
   * - ``trunk-2``
     - 4a0ebb7, ``make eco-trunk`` at 12 threads on route-6's finished database
     - metal-only ECO on the clock trunk: five batches routed; the repair of the signal nets stopped at one
       violation after 15 passes, no ECO database
     - 73,955 (no cell changed)
     - not timed
     - not timed
     - not timed
     - no global route
     - 267 after the batches (held wiring and obstructions), 1 after the repair's 15 passes
     - 10,378
   * - ``trunk-3``
     - 2783c84, ``make eco-trunk`` at 12 threads, batches kept from trunk-2
     - fix in five rounds, repair (1 violation after 20 passes), polish with the trunk net released in the whole
       block; ECO database with 0.3 µm of trunk wire below M6, sign-off stopped
     - 73,955 (no cell changed)
     - not timed
     - not timed
     - not timed
     - no global route
     - 0 after the polish
     - 10,378
   * - ``trunk-4``
     - ac2ca99, ``make eco-trunk`` at 12 threads, batches, fix and repair kept from trunk-2 and trunk-3
     - polish in two steps; ``check_clock_layers`` passes (0.0 µm)
     - 73,955 (no cell changed)
     - see signoff-7
     - see signoff-7
     - see signoff-7
     - no global route
     - 0 after the polish; 88 routing markers, 22 DRC and 3 LVS shorts at sign-off
     - 10,378
   * - ``signoff-7``
     - trunk-4's ECO database, commit eba3af5
     - ``signoff run signoff/vdp_eco.toml --record``, ``SIGNOFF FAIL`` (25 passed; routing, drc and lvs failed)
     - as trunk-4
     - +68.0
     - 0
     - +8.1 (FF)
     - no global route
     - 88 routing markers
     - 10,378
   * - ``trunk-5``
     - dff185f, ``make eco-trunk`` at 12 threads, every earlier stage kept
     - final pass over the assembled database; the ECO database of release 1.1, ``check_clock_layers`` 15.2 µm
     - 73,955 (no cell changed)
     - see signoff-8
     - see signoff-8
     - see signoff-8
     - no global route
     - 0 after the final pass
     - 10,378
   * - ``signoff-8``
     - trunk-5's ECO database, commit 4e6e272
     - ``signoff run signoff/vdp_eco.toml --record``, which wrote the ``vdp-eco`` rows of ``signoff.csv``;
       ``SIGNOFF PASS`` (28 passed)
     - as trunk-5
     - +68.0
     - 0
     - +8.1 (FF)
     - no global route
     - 0
     - 10,378
   * - ``release-3``
     - trunk-5's ECO database, commit c51307c
     - ``signoff run signoff/vdp_eco.toml --release``, ``SIGNOFF PASS`` (29 passed, record within 2% of signoff-8), see ``release.rst``
     - as trunk-5
     - as signoff-8
     - 0
     - as signoff-8
     - no global route
     - 0
     - 10,378
   * - ``trunk-6``
     - trunk-5's folder, by hand, from a script that was not committed
     - every trunk net routed in one session after the fix, round the held signal nets; 371 violations after eight
       passes and 8.2 µm of trunk wire below M6 on 7 nets; not taken further
     - 73,955 (no cell changed)
     - not timed
     - not timed
     - not timed
     - no global route
     - 371 (held wiring and obstructions)
     - 10,378
   * - ``trunk-7``
     - trunk-5's ECO database, by hand, with the polish's scripts of commit 076c1ae
     - one settling round: three trunk nets routed again, 16 signal nets, final pass; ``check_clock_layers``
       passes (0.0 µm)
     - 73,955 (no cell changed)
     - see signoff-9
     - see signoff-9
     - see signoff-9
     - no global route
     - 0 after the final pass
     - 10,378
   * - ``signoff-9``
     - trunk-7's database, commit 076c1ae
     - ``signoff run signoff/vdp_eco.toml``, ``SIGNOFF PASS`` (29 passed, ``frozen`` among them, record within 2% of signoff-8)
     - as trunk-7
     - +68.0
     - 0
     - +8.1 (FF)
     - no global route
     - 0
     - 10,378
   * - ``build-1``
     - c7aaf2b, a fresh clone, one ``make signoff``, eight threads and twelve for routing
     - release 1.0's database byte for byte, the ECO with one settling round, views, own checks and sign-off,
       in 4 h 17 min 48 s; every own check passes, ``check_clock_layers`` 0.0 µm
     - 73,955 (no cell changed by the ECO)
     - see signoff-10
     - see signoff-10
     - see signoff-10
     - 0
     - 0 after the final pass
     - 10,378
   * - ``signoff-10``
     - build-1's database, in the make
     - ``signoff run signoff/vdp_eco.toml``, ``SIGNOFF PASS`` (29 passed, ``frozen`` among them, 3,779 nets
       rerouted; record within 2% of signoff-8)
     - as build-1
     - +68.0
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 10,378
   * - ``signoff-11``
     - build-1's database, c7aaf2b
     - ``signoff run signoff/vdp_eco.toml --record``, ``SIGNOFF PASS`` (28 passed, ``frozen`` among them; 17 figures written to ``signoff.csv``, those of signoff-8 but power 49.1756 mW for 49.1759 and wire 820,631 µm for 820,633)
     - as build-1
     - +68.0
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 10,378
   * - ``release-4``
     - build-1's database, commit b7cd458
     - ``signoff run signoff/vdp_eco.toml --release``: ``SIGNOFF PASS`` (29 passed, ``frozen`` among them, record 19 of 19 within 2%, nothing open), 14 min 26 s at twelve threads
     - as build-1
     - +68.0
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 10,378
   * - ``area-1``
     - 55db45f with the shared macro ties of 367d598
     - global route; the flattened units and the RTL copies stored inverted
     - 70,725
     - -15.6 (rst_n to lsu_vio_ready)
     - -15.6
     - -2.2 (FF)
     - 0
     - not routed
     - 10,209
   * - ``area-2``
     - as area-1, the synchronisers whole through mapping
     - global route
     - 70,997
     - -25.6 (rst_n to lsu_vio_ready)
     - -25.6
     - +1.0 (FF)
     - 0
     - not routed
     - 10,229
   * - ``area-3``
     - as area-2, with the readies' private reset branch
     - global route
     - 71,093
     - -9.3 (rst_n to lsu_cmt_ready)
     - -9.3
     - +8.9 (FF)
     - 0
     - not routed
     - 10,337
   * - ``area-4``
     - 9eec182
     - global route, with the compact gated subtrees and the APB shift hold in the flow
     - 70,555
     - +30.8
     - 0
     - +6.9 (FF)
     - 0
     - not routed
     - 9,885
   * - ``area-4`` routed
     - 9eec182 through global route, 0220a13 after it, ten routing threads
     - one detailed route of every net (61.6 min), round after routing, finish; sign-off ``signoff-area4``:
       28 passed, ``record`` failed (no row); ``check_skew`` 102.2 ps, trunk 299.6 µm below M6
     - 70,659
     - +75.1 (sign-off)
     - 0
     - +6.1 (FF, sign-off)
     - 0
     - 0 router, 0 deck
     - 9,892.5
   * - ``trunk-first-1``
     - f62ee08 and 85ae2be, on release 1.1's global route, eight threads; resumed at 5109de1, six threads
     - detailed routing with the trunk first: batches, fix rounds, signal route, final pass; the first start
       stopped in settling round 2, the resumed make settled in round 1 and wrote ``5_route.odb``; round after
       routing and finish; every own route check passes on ``6_final.odb`` (``check_skew`` 65.6 / 42.5 ps)
     - as route-6
     - not timed
     - not timed
     - not timed
     - 0
     - 0; ``check_clock_layers`` passes on ``5_route.odb``
     - as route-6
   * - ``build-2a``
     - 0e900b0, a fresh clone, ``make signoff``
     - stopped in global route: ``rst_n`` to ``lsu_vio_ready`` -74.0 ps at the tree stage, the reference register's
       insertion delay counted on one side of the bound
     - 66,303 placed
     - -74.0
     - -192.5
     - +2.6 (FF)
     - not routed
     - not routed
     - not measured
   * - ``build-2``
     - dca536e, a fresh clone, one ``make signoff``, eight threads and twelve for routing
     - release 1.2: trunk laid first, one settling round, round after routing, views, own checks and sign-off;
       every own check passes, ``check_clock_layers`` 0.0 µm, ``check_skew`` 74.7 ps
     - 66,838 (``check_vt``)
     - see signoff-13
     - see signoff-13
     - see signoff-13
     - 0
     - 0 router, 0 deck
     - 10,408
   * - ``signoff-13``
     - build-2's database, dca536e
     - ``signoff run signoff/vdp.toml --record``, ``SIGNOFF PASS`` (27 passed; figures written to ``signoff.csv``)
     - as build-2
     - +81.4
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 10,408
   * - ``release-5``
     - build-2's database, commit 753e403
     - ``signoff run signoff/vdp.toml --release``: ``SIGNOFF PASS`` (28 passed, record 19 of 19 within 2%,
       nothing open), 36 min 57 s at eight threads
     - as build-2
     - +81.4
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 10,408
   * - ``build-3a``
     - 67b7665, a fresh clone, ``make signoff``
     - stopped in the power grid stage by hand: a copy of the bench showed one instruction presented 7 cycles after
       acceptance on this RTL, repaired in 18b9225
     - not placed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ``build-3``
     - 18b9225, a fresh clone, ``make signoff`` with ``--record``, eight threads and twelve for routing; resumed at
       6bd0f56 and c164394
     - release 1.3: stopped at the route gate (fast hold -9.3 ps at global route) and at ``check_clock_layers``
       (0.5 µm below M6 after the round after routing), each time resumed from the changed stage; every own check
       passes, ``check_clock_layers`` 0.0 µm, ``check_skew`` 74.7 ps
     - 66,380 (``check_vt``)
     - see signoff-14
     - see signoff-14
     - see signoff-14
     - 0
     - 0 router, 0 deck
     - 10,352
   * - ``signoff-14``
     - build-3's database, c164394
     - the make's own ``signoff run signoff/vdp.toml --record``, ``SIGNOFF PASS`` (27 passed; figures written to
       ``signoff.csv``)
     - as build-3
     - +76.8
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 10,352
   * - ``release-6``
     - build-3's database, commit d9600de
     - ``signoff run signoff/vdp.toml --release``: ``SIGNOFF PASS`` (28 passed, record 19 of 19 within 2%,
       nothing open), 19 min 1 s at eight threads
     - as build-3
     - +76.8
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 10,352
   * - ``build-4a``
     - 4402d01, a fresh clone, ``make signoff``
     - stopped by hand in the trunk stages once a reading of the RTL had shown three faults of the decay walk's
       turn-taking, repaired in 2398e00; global route +49.2 ps (``lsu_vio_valid`` to the training read row)
     - not measured
     - +49.2 (global route)
     - 0
     - +10.1 (fast, global route)
     - 0
     - not routed
     - not measured
   * - ``build-4``
     - 2398e00, a fresh clone, ``make signoff`` with ``--record``, eight threads and twelve for routing; clone moved
       to 5581fdf (bench and documents) before the sign-off run
     - release 1.4, one start, exit status 0 after 2 h 52 min; every own check passes, ``check_clock_layers``
       0.0 µm after two settling rounds, ``check_skew`` 65.5 ps
     - 66,134 (``check_vt``)
     - see signoff-15
     - see signoff-15
     - see signoff-15
     - 0
     - 0 router, 0 deck
     - 10,342
   * - ``signoff-15``
     - build-4's database, 5581fdf
     - the make's own ``signoff run signoff/vdp.toml --record``, ``SIGNOFF PASS`` (27 passed; figures written to
       ``signoff.csv``)
     - as build-4
     - +79.8
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 10,342
   * - ``release-7``
     - build-4's database, commit 8801c2b
     - ``signoff run signoff/vdp.toml --release``: ``SIGNOFF PASS`` (28 passed, record 19 of 19 within 2%,
       nothing open), 18 min 6 s at eight threads
     - as build-4
     - +79.8
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 10,342
   * - ``build-5a``
     - d373d96, a fresh clone, ``make signoff``
     - stopped by hand at global route once a reading of the RTL had shown a report that still closed the port at
       ``N`` = 3, repaired in e3289fb
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
   * - ``build-5b``
     - e3289fb, a fresh clone, ``make signoff``
     - stopped by hand in placement once a scratch bench had shown a visit 33 cycles late across a stop of the walk,
       repaired in e1afe19
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
   * - ``build-5``
     - e1afe19, a fresh clone, ``make signoff`` with ``--record``, eight threads and twelve for routing; clone moved
       to 78c39dd (bench and documents) before the sign-off run
     - first start: every stage, exit status 2 after 2 h 58 min on ``check_skew`` 84.9 ps; second start at 6b666d4
       with the new ``clock_skew`` stage, every earlier stage kept, exit status 0 after 38 min; every own check
       passes, ``check_skew`` 73.8 ps
     - 66,615 (``check_vt``)
     - see signoff-17
     - see signoff-17
     - see signoff-17
     - 0
     - 0 router, 0 deck
     - 10,367
   * - ``signoff-16``
     - build-5's database before the ``clock_skew`` stage, 78c39dd
     - the make's own ``signoff run signoff/vdp.toml --record`` in the first start, ``SIGNOFF PASS`` (27 passed);
       its ``signoff.csv`` was not kept, because the own check ``check_skew`` failed on that database
     - 66,615
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - not kept
   * - ``signoff-17``
     - build-5's database, 6b666d4
     - the make's own ``signoff run signoff/vdp.toml --record``, ``SIGNOFF PASS`` (27 passed; figures written to
       ``signoff.csv``)
     - as build-5
     - +70.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 10,367
   * - ``release-8``
     - build-5's database, commit fe4c92d
     - ``signoff run signoff/vdp.toml --release``: ``SIGNOFF PASS`` (28 passed, record 19 of 19 within 2%,
       nothing open), 18 min 53 s at eight threads
     - as build-5
     - +70.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 10,367

The ``route-1`` row is sign-off's, on extracted parasitics with propagated clocks, before the hold repair round.

Records
-------

- ``window_size.rst``: the first synthesis and placement, and the choice of ``WINDOW_SCATTERS``.
- ``own_checks.rst``: the project's own checks run on bad inputs.
- ``route_1.rst``: the first clock tree, route and whole sign-off runs, and what the next run must change.
- ``correlation.rst``: route-1's global-route slack against its extracted slack, and the margins taken from it.
- ``views.rst``: the hand-off views of route-1 against the block's own timing, and the pin order as committed text.
- ``route_2.rst``: the closure flow's first run, with the scan chains restitched after the tree.
- ``route_3.rst``: the trunk layers without a derate at global route, which removed the trunk detours.
- ``route_5.rst``: the closing run from a clean checkout, to the routed database, and the cause of the trunk wire
  that is still below M6.
- ``route_6.rst``: the run with the restitch fix and the port buffers, the round after routing and its pins
  without an access point, and the sign-off runs of the release database.
- ``release.rst``: release 1.1 as built by one make from a clean checkout (``build-1``), its verdicts, what the
  make repeated and its wall time by stage; release 1.1 as first handed over (trunk-5); release 1.0 from route-6's
  finished database and the earlier candidate of route-5.
- ``eco_trunk.rst``: the clock trunk ECO of release 1.1 (runs ``trunk-2`` to ``trunk-7``), its method, figures and
  what failed.
- ``area_power.rst``: release 2.0's area and power recovery by class, with runs ``area-1`` to ``area-4``.
- ``clock_power.rst``: the clock network's power at the tree stage and its candidates (``clock-0`` to
  ``clock-9``); release 1.2 builds release 1.1's tree (``clock-0``).
- ``hold_buffers.rst``: the hold cells of release 1.1 sorted by cause.
- ``trunk_first.rst``: detailed routing with the clock trunk laid first (run ``trunk-first-1``), its stages, wall
  time and the settling rounds.
- ``release_1_2.rst``: release 1.2's repairs, the reset paths' timing, the release make (``build-2``), its sign-off
  runs, figures before and after, and wall time by stage.
- ``release_1_3.rst``: release 1.3's repair of the training under a busy bank, the hold repair at global route, the
  trunk nets after the round after routing, the release make (``build-3``), its sign-off runs, the views comparison,
  figures before and after, and wall time by stage.
- ``release_1_4.rst``: release 1.4's repair of the decay walk behind waiting reports and the faults that a reading
  of its first version showed, the release make (``build-4``), its sign-off runs, figures before and after, and
  wall time by stage.
- ``release_1_5.rst``: release 1.5's repair of the decay walk's turn-taking with reports and the two faults that a
  reading of its first version showed, the release make (``build-5``), the clock skew stage after routing, its
  sign-off runs, figures before and after, and wall time by stage.
- ``signoff.csv``: the main figures of run ``signoff-17`` on build-5's database (``vdp``) and of ``signoff-11`` on
  build-1's database (``vdp-eco``), written by ``signoff run --record``, against which the ``record`` check holds
  later runs.
