Integration notes
=================

The VDP is delivered as a hard block for the core's floorplan. It sits next to the LSU with its notch around the
L1 data-TLB macro, which takes the northeast corner of the block's bounding box.

Release 1.5 hands over the finished database that ``make signoff`` of commit e1afe19, with the clock skew stage of
commit 6b666d4, built (run ``build-5``), on which the sign-off run ``signoff-17`` was made
(``runs/release_1_5.rst``). Its outline, pins and port budgets are release 1.1's. Every check of the ``signoff``
command and every own check passes on it, and no clock trunk wire lies below M6 or above M7 outside pin stubs.
Figures below name the run they come from. Those of ``build-5`` and ``signoff-17`` are release 1.5's, those of
``build-4`` and ``signoff-15`` release 1.4's, those of ``build-3`` and ``signoff-14`` release 1.3's, those of
``build-2`` and ``signoff-13`` release 1.2's, and those of ``build-1``, ``signoff-10`` and ``route-6`` are release
1.1's and release 1.0's, which later releases have not measured again where no figure of their own is given. Those
marked ``route-1`` come from the first routed database. Geometry that the frozen outline and the scripts fix is
marked "fixed".

Views
-----

``make views`` builds the views into ``build/vdp/views/`` from the finished database. ``make view-files`` writes
them alone, and with ``VIEWS_SOURCE`` naming another build's folder it reads that build's finished database and
writes into ``FLOW_BUILD``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS, ``vdp.gds``
     - the routed block with fill; the register-file macros are black boxes and come from the memory team
   * - LEF abstract, ``vdp.lef``
     - the bounding box, obstructed on every layer apart from the open bands of the reserved M6 and M7 tracks
       over the two arms, with the notch obstructed on every layer, cut layers included; 1,248 signal pins as
       placed, and VDD and VSS on their M9 and M8 straps
   * - Liberty, ``vdp_slow.lib``, ``vdp_typical.lib``, ``vdp_fast.lib``
     - one model for each corner (SS, TT, FF), each written in a session of its own with only that corner and
       the SPEF loaded, from the functional constraints without the driving cell; setup and hold of every input
       against its clock, clock to output of every output, and each clock's insertion as its clock tree path
   * - netlist, ``vdp.v``
     - the final netlist with the scan chains and the clock tree
   * - SPEF, ``vdp.spef``
     - one extraction, which every corner reads, because the kit has one rule set
   * - SDC, ``vdp.sdc`` and ``vdp_shift.sdc``
     - written from ``constraints/vdp_func.sdc`` and ``vdp_shift.sdc`` on the final database, with the reference
       pins resolved; the reasons for the exceptions stay in ``constraints/``
   * - scan chains, ``vdp_scan_chains.txt``
     - each chain's ``scan_in`` and ``scan_out`` port and its flops in shift order, from ``scan_in`` to
       ``scan_out``, as the flow stitched them after the clock tree, each flop with its load polarity and the
       polarity of its register (section Test)
   * - pin order, ``vdp_pin_order_west.txt``, ``_east.txt``, ``_south.txt``
     - each pin with its layer and position, read back from the final database and checked against the committed
       order in ``constraints/pins_west.txt``, ``pins_east.txt`` and ``pins_south.txt``, which the floorplan
       places

The views of release 1.5 are written from build-5's finished database by the same make, those of release 1.1 from
build-1's and those of release 1.0 from route-6's. The sizes of release 1.1's and release 1.0's views and their
comparison with the block's own timing are in ``runs/views.rst``. On release 1.5's views ``make views-compare``
agrees on 3,434 of 3,436 arcs at each corner and leaves out the arcs from the reset ports. The two others are the
falls of ``apb_pready`` and ``apb_pslverr`` from ``apb_clk``: the model gives 328.8 ps at SS where the block's own
timing reaches 862.7 ps, because the block counts ``apb_rst_n``'s clear path, launched from ``apb_clk`` through the
port's 0.5 ns input budget, as clock to output (``runs/release_1_3.rst``). Take the later figure at the core's APB
receiver, inside its 4 ns budget.

Reading the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the settings of the model, each arc equals the block's own timing within 0.01 ps at every corner (route-1,
route-5, route-6 and build-1, ``make views-compare``).
Three things are left out, and the core has to allow for them:

- On-chip variation. The block's 5% derates make its requirements harder than the model's by up to 36 ps for
  setup, 25 ps for hold and 32 ps for clock to output at SS, 26, 19 and 25 ps at TT, and 22, 16 and 21 ps at FF
  (route-6). Derate the model's arcs or add that margin.
- The early clock to output. Each output has only its latest arrival. The earliest arrival on the issue and
  replay outputs is up to 492 ps earlier at SS and 287 ps at FF, on ``agu_ready`` 306 and 219 ps, on the readies
  of the commit, violation and squash ports up to 131 and 84 ps, and on the APB outputs up to 98 and 51 ps
  (route-1). A hold check in the core that reads the model is that much too optimistic. Hold at the core's
  registers behind the block's outputs rests on the minimum output delay of 0 (section Port budgets), which the
  block's own sign-off checks.
- The drivers. The models have no driving cell on any input; the core's own drivers take the place of the
  ``BUFx4_ASAP7_75t_L`` that the block's sign-off assumes.

With an ideal clock in the core, OpenSTA takes the clock tree path out of the model's arcs, so the block's
registers are treated as clocked at its pin. With propagated clocks the arcs are used whole.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - item
     - value
     - source
   * - bounding box
     - 236.52 µm by 157.68 µm, origin at the southwest corner
     - fixed
   * - notch (northeast)
     - x from 94.608 µm to 236.52 µm, y from 78.84 µm to 157.68 µm (141.912 µm by 78.84 µm)
     - fixed
   * - core edge
     - 1.08 µm inside the outline on every edge of the L, the notch edges included
     - fixed
   * - block shapes in the notch
     - none: no cell, row, tap, strap, pin or wire
     - route-1

A LEF macro is a rectangle and the kit has no overlap layer, so the abstract covers the notch with obstructions on
every layer. The TLB macro is placed over that part of the block's box, which the core's placement has to allow;
the obstructions there only keep the core's tools from treating the notch as free space of the block.

Reserved tracks
---------------

Every fifth M6 and M7 track of the block's track grid is left to the core's routing over the block, counted from
the first track at the origin. Both layers have a 0.064 µm pitch and 0.032 µm wires.

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 15 15

   * - layer
     - direction
     - reserved tracks
     - count in the abstract
     - source
   * - M6
     - horizontal
     - y = 0.016 µm + n x 0.32 µm
     - 493
     - fixed
   * - M7
     - vertical
     - x = 0.016 µm + n x 0.32 µm
     - 740
     - fixed

The abstract opens each reserved track over the arms in a band from the wire edge of the track below it to that
of the track above it, 0.096 µm wide, and obstructs the rest of M6 and M7. No shape of the block, wire, via pad,
pin or supply stack, lies in any band (route-6, 204,084 shapes checked by ``check_reserved_tracks``). The bands end at the notch. A route of the
core can change between M6 and M7 where two reserved tracks cross; M5 and M8 are obstructed over the block.

Pins
----

The pins sit on the block's edge, 0.2 µm long and as wide as a wire of their layer, each on a track of its own.
The order of each edge is committed in ``constraints/`` and placed by the floorplan, so the order handed over is
the order built.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 32 38

   * - edge
     - pins
     - layers
     - span (route-6)
     - order
   * - west
     - 370
     - M4, M6 in turn
     - y 1.212 µm to 85.264 µm, below the predictor banks
     - ``constraints/pins_west.txt``, south to north: AGU lanes 0 to 7 (address, size and mask of each lane), then
       ``agu_valid``, ``agu_ready``, ``agu_scatter``, ``agu_rob`` and ``agu_pc``
   * - east
     - 775
     - M4, M6 in turn
     - y 1.116 µm to 77.724 µm, below the notch
     - ``constraints/pins_east.txt``, south to north: for each lane the issue address, size, go and hold, then
       the replay address, size and go; then the issue and replay control, commit, violation and squash
   * - south
     - 103
     - M5
     - x 87.084 µm to 139.596 µm
     - ``constraints/pins_south.txt``, west to east: ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``rst_n``, then ``clk`` at x 97.980 µm near the centroid of the L, then ``apb_clk``, ``apb_rst_n`` and
       the APB signals

M6 pins keep off the reserved tracks, and the notch edges carry no pins. The supply pins are VDD and VSS on their
vertical M9 straps (22 each, 1.6 µm wide, 10.8 µm apart per net) and on their horizontal M8 straps (14 of VDD, 15
of VSS, 1.6 µm wide).

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. Every budget applies to both directions
with a minimum delay of 0: an input must not change before the mean arrival, and the block's outputs do not
change before it. The sign-off models each input's driver as ``BUFx4_ASAP7_75t_L`` and each output's load as 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 9 25 22 22

   * - interface
     - budget
     - left inside the block at 1.25 ns
     - worst setup slack, SS (signoff-5, release 1.0)
     - worst hold slack, FF (signoff-5, release 1.0)
   * - ``agu_*`` in
     - 500 ps
     - 750 ps less 40 ps of uncertainty and the setup time
     - +191 ps
     - +11 ps (``agu_addr[189]``)
   * - ``agu_ready``
     - 500 ps
     - 750 ps less uncertainty from its register
     - +356 ps
     - +90 ps
   * - ``lsu_iss_*``, ``lsu_rpl_*`` out
     - 560 ps
     - 690 ps less uncertainty from the output registers at the east edge
     - +94 ps
     - +48 ps
   * - ``lsu_iss_ready``, ``lsu_rpl_ready``
     - 560 ps
     - 690 ps less uncertainty and setup
     - +422 ps
     - +30 ps
   * - ``lsu_cmt_*``, ``lsu_vio_*`` in
     - 625 ps
     - 625 ps less uncertainty and setup into the input registers
     - +87 ps
     - +15 ps (``lsu_vio_scatter_pc[6]``)
   * - ``lsu_cmt_ready``, ``lsu_vio_ready``
     - 625 ps
     - 625 ps less uncertainty
     - +268 ps
     - +86 ps
   * - ``lsu_sqh_*`` in
     - 500 ps
     - 750 ps less uncertainty and setup, registered at the east edge
     - +193 ps
     - +16 ps
   * - ``lsu_sqh_ready``
     - 500 ps
     - 750 ps less uncertainty
     - +419 ps
     - +103 ps
   * - ``apb_*``
     - 4 ns in and out
     - 6 ns of the 10 ns ``apb_clk`` less 250 ps of uncertainty
     - +5.35 ns in, +5.50 ns out
     - +14 ps in, +59 ps out
   * - ``scan_*``, ``test_mode`` in shift
     - 4 ns in and out
     - 6 ns of the 10 ns shift clock
     - +5.68 ns in, +5.72 ns out
     - +19 ps in, +44 ps out

Each slack is the worst of the endpoints whose worst path starts or ends at one of the interface's ports, in
sign-off's reports of ``func`` (``shift`` for the scan ports). Every port budget is met at both corners. The slacks by port
were not taken again on release 1.1, whose worst setup at SS and worst hold at FF over the whole block are 0.4 ps
and 0.7 ps lower than release 1.0's (signoff-10).

Clocks
------

``clk`` and ``apb_clk`` are asynchronous. Each is balanced inside the block from its pin on the south edge, and the
port registers on the west and east edges lie within 40 ps (SS), 29 ps (TT) and 24 ps (FF) of the mean arrival
of ``clk`` (signoff-17).

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 22 20

   * - corner
     - ``clk`` mean, from the pin (build-1)
     - ``clk`` registers, earliest and latest; Liberty clock tree path (build-1)
     - ``clk`` mean with the modelled driver (signoff-17)
     - ``apb_clk`` mean, from the pin (build-1)
   * - SS
     - 311 ps
     - 276 to 338 ps; 269 to 347 ps
     - 302 ps
     - 111 ps
   * - TT
     - 237 ps
     - 211 to 258 ps; 206 to 264 ps
     - 228 ps
     - 83 ps
   * - FF
     - 195 ps
     - 172 to 213 ps; 169 to 217 ps
     - 187 ps
     - 67 ps

The clock trunk ECO of release 1.1 made each mean 2 to 3 ps later than release 1.0's (308, 235 and 193 ps from the
pin, route-6), and moved the earliest and latest registers by as much.

Since the budgets count from the block's mean arrival, the core's tree has to clock the registers at the other end
of each port as if the block's ``clk`` pin fed a sink 311 ps (SS), 237 ps (TT) and 195 ps (FF) deep, measured from
the pin, after the core's own driver. The Liberty models carry the earliest and latest register, not the mean, and
a tree that balances to their latest register misses the mean by 36 ps (SS), 27 ps (TT) and 23 ps (FF). Any
difference between the core's arrival at its interface registers and that depth comes out of the core's share of
the port budgets at setup, and out of the minimum delay of 0 at hold, where the block leaves 11 to 103 ps at FF
(signoff-5, before the ECO, which lowered the block's worst hold at FF by 0.7 ps). ``apb_clk`` has the same rule
with 111 ps, 83 ps and 67 ps, inside the wide APB budgets but with 14 ps of hold left at the APB inputs at FF
(signoff-5).

The depth grows by a factor of 1.6 from FF to SS. Where the core's tree scales otherwise, the balance holds at
one corner only, and the rest of the range has to fit inside those budgets.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - value
     - source
   * - power on the sustained workload (``test=workload``), TT, func mode
     - 48.25 mW
     - signoff-15
   * - of which clock tree, sequential and combinational cells
     - 6.65, 5.09 and 14.04 mW
     - signoff-15
   * - of which the register files
     - 22.47 mW (2.0 mW per 128x64 and 0.8 mW per 32x46 macro, the specification's figures)
     - signoff-15
   * - of which leakage
     - 0.11 mW
     - signoff-15
   * - static drop on VDD
     - 0.94% (6.61 mV at 0.70 V), worst at ``clkbuf_leaf_61_clk`` (150.39 µm, 52.65 µm)
     - signoff-15
   * - static drop on VSS
     - 0.94% (6.58 mV), worst at ``u_seq.lane[2].u_lane.u_ram`` (178.05 µm, 68.26 µm)
     - signoff-15
   * - left to the core's grid down to the block's pins
     - 1.56% (10.9 mV) on VDD, 1.56% (10.9 mV) on VSS
     - signoff-15

The drop inside the block and the drop in the core's grid above it add, and the 2.5% limit covers both, so the
core's grid has to hold its own drop, from the supply to the block's M9 straps, within the share above. The
block's figure was computed with each supply fed at all 22 of its M9 straps over their whole length; a
connection through fewer straps, or through the M8 straps alone, was not analysed. Activity comes from a run
without cell delays, so glitch power is not counted.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - reset
     - minimum length
     - sequencing
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``apb_clk`` cycles, both clocks running
     - may be asserted alone; ``lsu_cmt_ready`` and ``lsu_sqh_ready`` rise within four cycles of its release,
       ``agu_ready`` and ``lsu_vio_ready`` after the sweep, about 132 cycles later; APB accesses that start within
       eight ``apb_clk`` cycles of the release may end with ``apb_pslverr``
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles, ``apb_clk`` running
     - may be asserted alone; the core keeps running and its registers keep their values

Both resets assert asynchronously at the port and are released through the block's synchronisers, so neither needs
a release timed to a clock edge. The bench releases them in either order a few nanoseconds apart (run
``+test=reset_both``). Every ready of a domain falls the
moment its reset asserts (chapter Interface, section Resets), through its synchroniser's clear and the ready's
gate. Sign-off times that path at every corner in functional mode, since the constraints turn on the timer's
clear-to-output arcs.

``rst_n`` is bounded to one core period from the port to its synchroniser, to the logic's reset and to every core
ready and valid, with the port's output budget counted. The bound protects a reset that falls at least one core
period, the reset port's budget, before a ``clk`` edge: every core ready and valid is then low at the receiver at
that edge. ``apb_rst_n`` is bounded to one core period into the APB registers, and to ``apb_pready`` and
``apb_pslverr`` it is timed as an input of ``apb_clk`` with a 0.5 ns budget, so a fall at least 9.5 ns before an
``apb_clk`` edge has both low at the receiver at that edge. A reset that falls closer to an edge than its bound is
not covered, and a transfer at that edge may complete. In release 1.5 the slowest of these paths is 497.3 ps at SS,
from ``rst_n`` to ``lsu_iss_valid`` (signoff-17).

Test
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - value
     - source
   * - scan ports
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``, on the south edge
     - fixed
   * - chains
     - 8, of 1,234 to 1,235 flops, in the order of ``vdp_scan_chains.txt``; chains 1 to 7 invert, since the scan
       flop has only an inverted output, and chain 0 does not
     - route-6
   * - shift
     - ``clk`` at 100 MHz with ``scan_en`` and ``test_mode`` high and both resets released; 4 ns budgets in and
       out
     - fixed
   * - ``test_mode``
     - gives the APB registers ``clk`` through the test clock mux, so every chain shifts on ``clk``; low with
       ``scan_en`` in functional operation
     - fixed

In route-6 chain 3 begins on an APB register, so in functional mode ``scan_in[3]`` meets ``apb_clk`` and is timed
as a crossing, not against the port budget. No chain ends on an APB register.

Chain order view
~~~~~~~~~~~~~~~~

``vdp_scan_chains.txt`` gives each chain as a header line ``chain N scan_in[N] scan_out[N] LENGTH``, followed by
one line per flop in shift order, the flop next to ``scan_in`` first. A flop line holds three fields separated by
spaces, for example ``u_in.lane[1].skid_lane_addr[7]_reg true value`` or
``u_verdict.lane[3].s3_lane_addr_n[5]_reg inverted complement``. Any other line is an error.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - values
     - meaning
   * - instance
     - netlist name
     - the scan flop, named as its RTL register
   * - load polarity
     - ``true``, ``inverted``
     - the number of inversions between ``scan_in`` and the flop's SI pin, modulo 2; every earlier flop of the
       chain counts one, because the scan flop has only QN, and so does every inverter on the path
   * - register
     - ``value``, ``complement``
     - ``complement`` for a register that the RTL stores inverted, whose name ends in ``_n`` ahead of its bit
       index and ``_reg`` (``addr_n[7]_reg``, ``go_n_reg``), and ``value`` for every other register

After n shift cycles, the flop on line k of its chain (k = 1 next to ``scan_in``, k ≤ n) holds the bit applied
at ``scan_in`` in the k-th cycle from the last, unchanged when its load polarity is ``true`` and inverted when it
is ``inverted``. A full load takes LENGTH cycles, and the first bit applied ends in the last flop. To give a
register a functional value, the bit applied is that value, inverted once for an ``inverted`` load polarity and
once more for a ``complement`` register.

``scan_out`` takes the last flop's QN with no inversion after it. The whole chain therefore inverts when the last
flop's load polarity is ``true``. The unload polarity of a flop follows from the two load polarities: the state it
captured appears at ``scan_out`` after LENGTH − k shift cycles (the last flop's before the first shift),
unchanged when its load polarity differs from the last flop's and inverted when the two are equal.

``make scan-sim`` checks the view against the netlist. It traces every chain from ``scan_out`` back to
``scan_in`` through the flops' SI pins, buffers and inverters, and fails on a flop whose position or load polarity
differs from the view, on an odd number of inverters after the last flop, and on a register field that
disagrees with the register's name. In Verilator it then shifts random bits through all eight chains, compares
``scan_out`` with the bits applied one chain length earlier, and after the last shift compares the QN of every
flop with the state that the view's load polarity gives. The view of release 1.1 lists the instance alone,
because it was written before the two fields were added.

Squash
------

``lsu_sqh_valid``, ``lsu_sqh_ready``, ``lsu_sqh_first[6:0]`` and ``lsu_sqh_last[6:0]`` come from the LSU on the
east edge, with the block's default budget of 500 ps. A squash names a range of ROB tags in modulo-128 order and
applies to every instruction accepted from the AGU up to the cycle of its acceptance; an issue or replay transfer
up to the next cycle can still carry a squashed instruction, which the LSU discards (chapter Interface, section
Squash). ``lsu_sqh_ready`` is high whenever the core is out of reset.

Estimates
---------

The register files have a typical view only, so these figures are estimates:

- the block's internal timing through the register files at SS and FF, which sign-off derates by 10%; no port
  path passes through a register file, so the port arcs of the views do not depend on it (route-1);
- the power of the register files, which is the specification's 2.0 mW per 128x64 and 0.8 mW per 32x46 macro,
  22.45 mW of the 49.16 mW, and with it the IR drop and the share of it left to the core (signoff-5). With the
  kit's own register-file power added, the block draws 120.1 mW and drops 4.87% on VDD and 6.12% on VSS at the
  lane banks (route-6, ``runs/route_6.rst``), which is over the 2.5% limit on its own. Real register files need
  the block's drop analysed again with their power.
