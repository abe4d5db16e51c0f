Run with the restitch fix and the port buffers
==============================================

Run ``route-6`` rebuilds the block from global placement with the two fixes that signoff-3 called for: the scan
restitch that no longer moves a net with other loads (commit 715ef4c) and a buffer on every signal port at detailed
placement (commit 402c1f6). It is one ``make signoff`` in a fresh clone of main. Synthesis, floorplan and power
grid were taken over from route-5's clone with their stamps, since their inputs are byte for byte the same.

The stages up to global route ran at ``NUM_THREADS=8`` on commit 402c1f6. The make was stopped at the end of that
session, and started again in the same folder in the next one at ``NUM_THREADS=12``, which kept every stage whose
inputs were unchanged. Detailed routing and everything after it ran at 12 threads, the round after routing on
commit 0f138bb, whose only change to a stage input is the port buffer in ``eco.tcl`` described below. A rebuild at
one thread count will not give this routing wire for wire, since the detailed router's result depends on it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - global and detailed placement
     - 11 min 31 s
     - 451 input and 760 output buffers, 68,978 placed, setup +31.3 ps SS
   * - clock tree, scan restitched by leaf net
     - 14 min 38 s
     - 2,340 hold buffers after the tree, tree equivalent to the RTL by sign-off's ``equiv``
   * - global route with repairs
     - 19 min 33 s
     - overflow 0, setup +9.5 ps SS, hold +7.2 ps FF, 73,785 instances
   * - detailed route, 12 threads
     - 2 h 59 min
     - 0 violations after 31 passes
   * - extraction
     - 2 min
     - ``5_route.spef``
   * - round after routing, first start (commit 0f138bb)
     - 28 min
     - 169 hold buffers and the ``apb_clk`` port buffer placed, 501 nets to route again; stopped by DRT-1231
   * - round after routing, second start (commit c07f987)
     - stopped after 59 min
     - the router started again in the same session after the same DRT-1231, and rerouted every net
   * - round after routing, listed pin cleared first (commit cde8f48)
     - 49 min
     - 170 new or resized cells, 569 nets rerouted, 0 violations after 7 passes
   * - finish (fill, database, GDS, picture)
     - 1 min 8 s
     - ``6_final.odb``, ``6_final.gds``
   * - views
     - 17 min
     - every view of ``make views``
   * - own checks and ``signoff-4`` (commit 4beb2d2)
     - 51 min
     - ``check_clock_layers`` fails, every other own check passes; SIGNOFF FAIL on stale entries only
   * - own checks and ``signoff-5`` (commit fdc72ae)
     - 1 h 3 min
     - ``check_clock_layers`` fails, every other own check passes; SIGNOFF OPEN, open: record
   * - ``signoff-6``, ``signoff run --record`` (commit 3abbd10)
     - 37 min
     - SIGNOFF PASS, 28 checks passed; ``runs/signoff.csv`` written

Hold buffers
------------

Hold buffers after the tree, by the class of their load (``scripts/report_hold_buffers.tcl`` on ``5_cts.odb``;
route-1's column as in ``route_2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - load
     - route-1
     - route-6
   * - scan input (SI) of a flop
     - 4,671
     - 767
   * - data input (D) of a flop
     - 830
     - 349
   * - register-file input
     - 194
     - 65
   * - another hold buffer
     - 3,561
     - 9
   * - logic gate
     - 596
     - 1,150
   * - port
     - not counted
     - 0
   * - total
     - 9,852
     - 2,340

Global route added 180 and the round after routing 169, so the finished database has 2,689.

Global route
------------

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:01:56
   [INFO RSZ-0038] Inserted 331 buffers in 187 nets.
   [INFO RSZ-0051] Resized 395 instances: 87 up, 0 up match, 0 down, 308 VT
   [INFO RSZ-0032] Inserted 180 hold buffers.
   slow setup_wns_ps 9.5 hold_wns_ps 21.9
   fast setup_wns_ps 234.5 hold_wns_ps 7.2
   overflow 0

The placed count after global route is 73,785 (``scripts/report_cells.tcl``): 16 macros, 9,883 flops, 436 clock
gates, 4,822 taps, 1,841 tree buffers, 2,520 hold buffers, 6,647 repair and port buffers, 11,179 inverters and
36,441 other logic cells. Against route-5 the port buffers add 1,211 cells, and the hold buffers after the tree fall
from 2,546 to 2,340.

Detailed route
--------------

The router's counts after each pass:

.. code-block:: text

   53700 30528 33581 7195 2710 1169 500 291 151 95 59 33 32 32 3 3 2 2 2 2 2 1 1 1 1 1 1 1 1 1 0

At 12 threads the first pass took 26 minutes against 40 at eight in route-5, and the whole stage 2 h 59 min against
4 h 4 min. The flow's extraction of the routed database read setup +40.8 ps at SS and hold -1.2 ps at SS and -0.7 ps
at FF.

Port buffer on ``apb_clk``
--------------------------

``buffer_ports`` leaves clock inputs alone. ``clk`` meets only tree buffers, but ``apb_clk`` goes straight into the
test clock mux (an AO22 cell) ahead of the APB tree, and a query of route-6's tree found it the one switching input
without a buffer (``apb_paddr[1:0]`` are not read and meet nothing). The round after routing now puts a BUFx4 beside
every input pin whose net meets anything but a buffer. It was tried first on route-5's routed database with the
search held to ``apb_clk`` (route-5 has no port buffers, so the unrestricted search found 512 bare ports there, more
than the round's limit of 500 cells). That trial placed the buffer and began routing 563 nets again, and was
stopped after the router's first pass (2,436 violations) when route-6 reached its own round, so it gave no finished
database. In route-6's round the search found only ``apb_clk``.

Round after routing
-------------------

The round started from the flow's extraction of the routed database:

.. code-block:: text

   eco: before, slow setup 40.8 ps, hold -1.2 ps; fast setup 251.7 ps, hold -0.7 ps
   eco: buffer on port apb_clk
   [INFO RSZ-0046] Found 156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 169 hold buffers.
   eco: 170 new or resized cells, 322 cells beside them, 501 nets to route again

Its router stopped 14 minutes into the first pass:

.. code-block:: text

   Completing 80% with 1590 violations.
   [ERROR DRT-1231] Pin u_verdict.s3_wait\[37\]_reg/SE does not have access point

Route-3's round had stopped on the same error at another scan flop's SE pin, which led to the rerouting of the
cells beside each new cell. The SE net of this flop has 26 pins, and the flop sits in a row of the verdict
registers between two BUFx24 tree buffers, whose wires the round keeps. Why the pin loses every access point has
not been found, and the tool's messages name only the pin.

The second start (commit c07f987) caught the error in the same session, took the wires of the 68 signal nets on
the cells within a micron of the flop, gave them new guides and ran the router again. It got past the pin, but the
router did not start from the wiring that was kept:

.. code-block:: text

   eco: u_verdict.s3_wait\[37\]_reg/SE had no access point, 68 nets beside it are routed again
   [INFO DRT-0199]   Number of violations = 55628.

That is the count of a first pass over the whole block (53,700 in route-6's detailed route), so a second router
run in one OpenROAD session routes every net again, which would take about three hours. It was stopped after that
pass. The round now lists the pin and runs again from the start in a new OpenROAD process (``eco_run.sh``, at most
four attempts), clearing the same cells' nets before global route. Each attempt costs the round's repairs and the
router's first pass up to the stop, about 28 minutes. Its first attempt on route-6 (commit a03fad2) stopped on
the same pin after 24 minutes, and the second attempt was stopped during its repairs, before it reached the router.

From commit cde8f48 the round starts from a committed list of such pins (``flow/eco_blocked_pins.txt``), so that a
rebuild clears the nets beside them on its first attempt. Started again on route-6, the first attempt cleared the
68 nets beside the listed pin and went through:

.. code-block:: text

   eco: blocked pin u_verdict.s3_wait\[37\]_reg/SE, 68 nets beside it to route again
   eco: 170 new or resized cells, 322 cells beside them, 569 nets to route again
   [INFO DRT-0199]   Number of violations = 2327.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The cause was found later on route-6's two databases, from the geometry and from the router's source, without a
router run. The pin was not crowded: no new cell lies in the flop's row or the rows beside it (the nearest hold
buffer is 0.54 µm away), and neither the kept ``BUFx24`` tree wires nor the padding touch it. On a routed database
the router's first pass opens every tile of seven gcells (3.990 µm), and a kept net that has a wire end on a pin
makes that pin a terminal of the tile on the wire's side, which keeps only its own access points. The SE net
``net2945`` ended at x 143.640 µm (36 tiles) on the pin's M2 strap, which reaches 5 nm into the tile to its left,
and the nearest access point lay 9 nm to the right. The round (commit 25a84c1) therefore clears, before its first
pass, every kept net with a wire end or via on a standard cell's pin of its own net exactly on such an edge. On
route-6 that is ``net2945`` alone, which the listed pin already clears, so the round cleared the same 569 nets
when it ran again and gave ``5_2_route.odb`` byte for byte. The list stays for that reason. Register-file pins are
left out of the rule, since four of them lie on tile edges in route-6 and did not stop the router. The edges of
the router's later passes, which open only tiles with violations, are not covered; route-3's stopped pin
(``u_apb.request_wdata[16]_reg/SE``) has a kept wire end on such an edge in route-6.
   [INFO DRT-0267] cpu time = 06:37:56, elapsed time = 00:40:24, memory = 16803.56 (MB), peak = 18607.45 (MB)
   eco: after, slow setup 42.3 ps, hold 24.5 ps; fast setup 253.0 ps, hold 8.8 ps, 0 router violations

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flow extraction, worst slack
     - before the round
     - after the round
   * - setup, SS
     - +40.8 ps
     - +42.3 ps
   * - hold, SS
     - -1.2 ps
     - +24.5 ps
   * - setup, FF
     - +251.7 ps
     - +253.0 ps
   * - hold, FF
     - -0.7 ps
     - +8.8 ps

The round took 49 minutes, 40 of them in the router (seven passes), against 3 h 45 min and 17 passes for
route-5's round, which rerouted 9,040 nets.

Pictures
--------

``doc/images/vdp_place_units.png``, ``vdp_congestion.png`` and ``vdp_clock_tree.png`` were drawn by
``flow/scripts/images.tcl`` from this run's ``4_place.odb``, ``5_1_grt.odb`` and ``5_route.odb``. The clock picture
shows 1,014 trunk nets and 1,299 leaf nets. The round after routing adds one clock buffer, on ``apb_clk``.

Checks on the routed database
-----------------------------

``check_clock_layers`` on ``5_route.odb``, before the round:

.. code-block:: text

   check_clock_layers: FAIL 1014 trunk nets and 1299 leaf nets; trunk wire 12186.8 um, of which 525.4 um below M6
   outside pin stubs, 0.0 um above M7, 1224.4 um in stubs within 1.0 um of a pin

Route-5 had 435.7 µm at the same point. The rule stays open with the cause recorded in ``route_5.rst``.

Finish and views
----------------

The finish wrote ``6_final.odb`` and ``6_final.gds`` in 61 s, and the views took 17 minutes. Their sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - view
     - size
   * - ``vdp.gds``
     - 166.1 MB
   * - ``vdp.lef``
     - 267 KB
   * - ``vdp_slow.lib``, ``vdp_typical.lib``, ``vdp_fast.lib``
     - 1.11, 1.11 and 1.11 MB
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

The round's one clock buffer (on ``apb_clk``) adds a trunk net, 1,015 against 1,014 before it, and no trunk wire
below M6. The floorplan checks and the bad-input cases of each check passed as in CI.

Sign-off
--------

``signoff-4``, the whole run of the first make on the finished database (commit 4beb2d2), ended:

.. code-block:: text

   FAIL  equiv        fail pending/*: nothing fails under the pending row vdp:equiv:*: remove the row
   FAIL  crossings    fail other/u_apb.*: u_apb.*, scan_out*: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row vdp:electrical:port_buffers: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row vdp:rtl:*: remove the row
   FAIL  gatesim      fail pending/*: nothing fails under the pending row vdp:gatesim:*: remove the row
   OPEN  record       13 of 19 items passed
   SIGNOFF FAIL vdp (not signed off): 23 passed; failed: gatesim, equiv, rtl, crossings, electrical; open: record

Every fault that the pending rows held is gone: the final netlist is equivalent to the synthesised netlist and to
the RTL (9,883 registers, 752 outputs and 2,016 macro inputs), every bench run passes on it, and no port meets
logic without a buffer. The crossing entry for APB registers ahead of ``scan_out`` was written for route-1, where
chain 2 ended on an APB register. No chain ends on one in route-6, so the entry matched nothing. The rows and the
entry were removed (commit fdc72ae), and the make was started again in the same folder, which kept every stage
and ran the own checks and ``signoff-5``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 270 s
   PASS  crossings    8 of 8 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 1407 s
   PASS  rtl          7 of 7 items passed, 1510 s
   OPEN  record       13 of 19 items passed, 0 s
   SIGNOFF OPEN vdp (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of signoff-5 are those of signoff-4, since the database and the checks' inputs are the same. Only
``record`` is open, because ``runs/signoff.csv`` still held route-1's figures. The record row was removed (commit
3abbd10), and ``signoff run --record`` (``signoff-6``), which the release bars do not allow together with
``--release``, wrote route-6's figures:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Register files at the kit's own power
-------------------------------------

As a sensitivity, ``signoff run --only power,ir`` was run on the same database with the kit's own register-file
Liberty (``-D macro_views=$FLOW_HOME/platforms/asap7/lib/NLDM``, commit 12c7c11), whose power tables sign-off adds
to the specification's 2.0 and 0.8 mW, as in route-1:

.. code-block:: text

   fail drop/VDD: 4.87 % (at most 2.5), 34.1 mV at u_seq.lane[7].u_lane.u_ram (194.902, 51.744)
   fail drop/VSS: 6.1247 % (at most 2.5), 42.9 mV at u_seq.lane[2].u_lane.u_ram (178.054, 68.256)
   figures: power_mw=120.1

Power rises from 49.16 to 120.1 mW, and the drop peaks at the lane banks, as it did on route-1 (4.87% and 6.12%).
The limit holds only with the specification's macro power, so the IR-drop figure is an estimate that rests on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - signoff-3 (route-5)
     - signoff-4 (route-6)
     - limit
   * - setup, SS
     - +87.5 ps
     - +68.4 ps
     - 0
   * - hold, SS and FF
     - +25.4 and +6.0 ps
     - +28.2 and +8.8 ps
     - 0
   * - worst slew
     - 302 ps
     - 299 ps
     - 320 ps
   * - clock-pin slew
     - 49.3 ps
     - 48.7 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 1.11% and 1.06%
     - 1.11% and 1.05%
     - 2.5%
   * - power, TT, ``test=workload``
     - 49.09 mW
     - 49.16 mW
     -
   * - wire length
     - 
     - 819,980 µm
     -
   * - equivalence, gate-level bench, port buffers
     - fail
     - pass
     -

Not run
-------

- The database was not rebuilt in one uninterrupted run from a clean checkout. Its stages were built across four
  starts of the make in one folder, each keeping the stages whose inputs had not changed.
- No fourth attempt at the trunk wire below M6 was made.
