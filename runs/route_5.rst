Closing run from a clean checkout
=================================

Run ``route-5`` is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit 8d4f43c, started at 00:07 UTC with an
empty build folder. For its first three hours it shared the machine with the
function checks (four threads) and with the trunk experiments below (six threads). It is the first run in which
the tree stays locked through the repairs at global route and the round after routing reroutes the nets beside each
new cell.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - wall time
     - result
   * - synthesis, floorplan, power grid
     - 3 min 36 s
     -
   * - global and detailed placement
     - 8 min 27 s
     -
   * - clock tree, scan restitched by leaf net
     - 11 min 18 s
     - 2,546 hold buffers after the tree
   * - global route with repairs
     - 21 min 20 s
     - overflow 0, setup +27.9 ps SS, hold +0.8 ps FF, 72,768 instances
   * - detailed route
     - 4 h 6 min 40 s
     - 0 violations after 26 passes
   * - extraction
     - 2 min 7 s
     - ``5_route.spef``
   * - round after routing, finish, views, own checks, sign-off
     - 5 h 1 min, in a second session of the same make
     - ``runs/release.rst``

Global route
------------

The global-route stage gives route-4's figures again, since its inputs are the same and the thread count is fixed:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:02:35
   [INFO RSZ-0038] Inserted 354 buffers in 214 nets.
   [INFO RSZ-0051] Resized 398 instances: 71 up, 0 up match, 0 down, 327 VT
   [INFO RSZ-0032] Inserted 160 hold buffers.
   slow setup_wns_ps 27.9 hold_wns_ps 19.8
   fast setup_wns_ps 241.4 hold_wns_ps 0.8
   overflow 0

The placed count after global route is 72,768 (``scripts/report_cells.tcl``): 16 macros, 9,883 flops, 436 clock
gates, 4,822 taps, 1,845 tree buffers, 2,706 hold buffers, 5,439 repair buffers, 11,180 inverters and 36,441 other
logic cells.

Pictures
--------

``doc/images/vdp_place_units.png`` (placement by unit), ``vdp_congestion.png`` (global-route usage over capacity)
and ``vdp_clock_tree.png`` (trunk and leaf nets of both clocks) were drawn by ``flow/scripts/images.tcl`` from this
run's ``4_place.odb``, ``5_1_grt.odb`` and ``5_route.odb``. The placement picture is byte for byte route-2's, since
the placement stages have not changed since then.

Clock trunk below M6
--------------------

Route-3 left 537 µm of trunk wire below M6 in detailed-router stubs that reach 1 to 5 µm from a pin, past the
check's 1 µm. To separate the router's own choice from congestion, the 1,020 trunk nets of route-5's global route
were routed in detail alone (run ``trunk-alone``), in a copy of ``5_1_grt.odb`` with every other signal net removed, so that only the
cells' pins, the power grid and the reserved-track obstructions stood in their way (six threads, 0 violations after
four passes). Wire below M6 by ``check_clock_layers``'s rule, counted on that copy by an analysis script outside the flow:

.. code-block:: text

   202 nets, 344.2 um below M6 outside the 1 um reach of a pin
   near a pin:  234 shapes, 310.9 um (M3 of 1.08 to 2.25 um, M2)
   mid-route:   200 shapes,  33.3 um (53 M4 hops of 0.43 um between two M5 stubs, all under an M8 strap)

So most of the low wire is not congestion. The router joins two pins of one trunk net that lie 1 to 2.3 µm apart
(stacked tree buffers in one column, a gate and the buffer that it drives, the gates of one cluster) by a straight
M2 or M3 wire, off its guides, which rise to M6 at each pin's gcell (0.57 µm). A via stack to M6 and back costs it
more than leaving the guide. The short hops lie where a trunk wire on M6 runs under an M8 strap and meets the
M5-to-M8 stack of a supply crossing, and the router passes that stack on M4 instead of on M7, where the
reserved track and the stack's own pads leave little room.

A second copy (run ``trunk-windows``) kept every net and its guides but hid the other signal nets from the router, and obstructed M2 to M5
everywhere except within 0.3 µm of the trunk nets' pins. The trunk nets then routed with 0 violations after six
passes (44 minutes at six threads), with 958 µm of wire below M6, all of it inside the 0.3 µm windows, against 1,488 µm below M6 unobstructed.
The router stopped on ``[ERROR DRT-0300] Preferred access point is not found`` after its last pass, most likely at a pin of one of
the hidden nets, which had no access point, so that database was not written, and the second half of the method (routing every other net
around the finished trunk with the obstructions removed) has not been run. That two-pass route is the next attempt
at this rule.

Detailed route
--------------

The router's counts after each pass (the passes after the tenth work on guide tiles):

.. code-block:: text

   55145 31577 34248 7119 2981 1528 882 575 298 169 71 49 47 46 45 45 2 2 2 2 2 1 1 1 1 0

The last 45 sat in one spot of the comparison array at the inner corner (x 108 µm, y 57 µm), shorts and
end-of-line spacing on M2 and M3 between the array's address nets. Route-3's detailed route took 7,871 s at the same
thread count. This run took 14,784 s, and its first three passes alone took 126 minutes while six more
threads routed the trunk experiments on the same machine, so a closing run must have the machine to itself.

Checks on the routed database
-----------------------------

The project's own checks on ``5_route.odb`` before the round after routing (the make target runs them on
``6_final.odb``):

.. code-block:: text

   check_clock_layers: FAIL 1020 trunk nets and 1299 leaf nets; trunk wire 12303.4 um, of which 435.7 um below M6
   outside pin stubs, 0.0 um above M7, 1247.0 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 206529 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_vt: ok SLVT 0.4% of 67946 instances (SLVT 301, LVT 67629, macro 16; limit 28%)
   check_skew: ok clk skew slow 68.2 ps (313 to 382 ps, u_in.s1_addr[4]_reg/CLK to u_out.rpl_addr[743]_reg/CLK),
   fast 47.6 ps (186 to 234 ps, u_pred.bank[3].u_bank.u_ram/wclk to
   u_window.age_row[1].age_column[4].pair.earlier_reg/CLK); 9831 sinks, 32 of them macro clock pins, spef
   parasitics (limit 80 ps)

``check_skew`` read the flow's own extraction (``5_route.spef``) here.

The round after routing started from the flow's own extraction:

.. code-block:: text

   eco: before, slow setup 64.8 ps, hold 11.0 ps; fast setup 264.7 ps, hold -10.8 ps
   [INFO RSZ-0046] Found 176 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 171 hold buffers.
   eco: 185 new or resized cells, 6753 cells beside them, 9040 nets to route again

The repair itself is small (route-1's round placed 9,936 cells), but the 2 µm reach round each new cell sends
9,040 nets back to the router, against 6,527 in route-3, and its first pass left 37,963 violations (25,879 in
route-3). That pass took 34 minutes, and the round had not converged when this record was written. Rerouting only
the nets on the pins that lose their access points, or a reach of one cell row, is the next change to the round.

Clock trunk wire below M6 over the runs that changed it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - below M6 (µm)
     - what changed
   * - route-1
     - 3,175, 29 nets unrouted
     - no trunk rule
   * - route-3
     - 1,171
     - trunk rule, M6 and M7 without derate
   * - route-5
     - 435.7 on 250 nets
     - tree locked through the repairs

Of route-5's 435.7 µm, 382 µm lie next to pins (300 shapes, the pin-to-pin links described above) and 53 µm are
hops at supply stacks away from any pin (247 shapes). No trunk net lacks wiring and none lies above M7.

Not run
-------

- The second pass of the two-pass trunk route.

The round after routing, the finish, the views, the own checks and sign-off run ``signoff-3`` were run later by the
same make in the same folder, and are recorded in ``runs/release.rst``.
