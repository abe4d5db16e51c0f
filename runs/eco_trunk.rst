Clock trunk ECO
===============

Run ``trunk-2`` puts the clock trunk of release 1.0 on M6 and M7 by a metal-only ECO on route-6's finished
database. It is ``make eco-trunk`` in a copy of route-6's clone, so that every stage of release 1.0 was kept
from route-6 with its stamp, and the round after routing, whose script changed (below), ran again and gave
``5_2_route.odb`` and every finished file byte for byte as before.

The rule
--------

The product rule puts every clock net above the last leaf buffers on M6 and M7. ``check_clock_layers`` counts a
trunk wire below M6 as a pin stub only inside the box of one of the net's own pins grown by 1 µm. On route-6's
finished database:

.. code-block:: text

   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12186.7 um, of which 525.4 um below M6
   outside pin stubs, 0.0 um above M7, 1226.1 um in stubs within 1.0 um of a pin

The 525.4 µm lie on 245 trunk nets. As ``runs/route_5.rst`` found, most of it is M2 and M3 links that the
detailed router lays between trunk pins 1 to 2.3 µm apart (stacked tree buffers, a clock gate and the buffer
that it drives), and the rest is M4 hops round the supply stacks under the M8 straps.

Method
------

Every cell keeps its master, name and place, fill included. Only wires change: those of the 245 nets, and those of
the signal nets that their new wiring meets. Each step is a stage of ``eco/eco.mk``:

#. ``trunk_offenders`` runs ``check_clock_layers`` on the start database and lists the 245 nets.
#. ``trunk_prepare`` gives each pin of those nets a window: its box grown by 0.2 µm, or by 0.5 µm where that box
   meets an M5 supply strap (466 pins), so that the via to M6 has room beside the strap. Two nets whose windows
   come within 0.1 µm of each other go to different batches, since a wire could otherwise run from one net's window
   into a neighbour's. A greedy colouring gives five batches of 120, 65, 39, 19 and 2 nets.
#. ``trunk_hold`` reads the start DEF into a scratch database, turns every other signal net into a special net
   with its wires as special wiring of the same shapes, and takes the 245 nets' wires off. The scratch session is
   read from the DEF, because from the ``.odb`` with special nets the router had stopped with ``DRT-0300`` (run
   ``trunk-windows``, ``runs/route_5.rst``).
#. ``trunk_batch_N`` routes one batch with M2 to M5 obstructed outside its windows and every earlier batch held,
   for at most eight passes, from the nets' own guides of the start database.
#. ``trunk_repair`` reads the start DEF again, lays the batches' wiring, holds all 1,015 trunk nets, takes the
   wires off the signal nets that the batches' violations name, and routes the design again with the guides of
   the start database.
#. ``trunk_apply`` lays the 245 nets' wiring and that of every net whose paths the repair changed into a copy of
   the start database, and writes ``build/vdp/eco/6_final.odb``, its DEF and netlist. ``eco_gds`` streams the GDS
   as ``make finish`` does.

The routing stages run at twelve threads, the count that the Makefile pins for every stage that runs the detailed
router.

Results
-------

The batches, at twelve threads (the router's own figures):

.. code-block:: text

   clock_trunk: 466 pin windows meet an M5 strap and are widened to 0.5 um
   clock_trunk: batch 1, 120 nets, 554 windows, 5029 obstructions on each of M2 M3 M4 M5
   clock_trunk: batch 1 routed in 846 s with 166 violations
   clock_trunk: batch 2 routed in 697 s with 81 violations
   clock_trunk: batch 3 routed in 816 s with 18 violations
   clock_trunk: batch 4 routed in 408 s with 2 violations
   clock_trunk: batch 5 routed in 40 s with 0 violations
   clock_trunk: 1015 trunk nets held, 267 batch violations, 161 signal nets named there to route again

The batches' violations are shorts and spacing with held signal wiring (the repair moves those nets) and spacing
to the obstructions, which go with the scratch session. None is with a supply shape or between trunk nets.

The start database with only the batches' trunk wiring laid, judged by the check (an analysis copy, before the
repair):

.. code-block:: text

   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12507.5 um, of which 7.4 um below M6
   outside pin stubs, 0.0 um above M7, 1122.8 um in stubs within 1.0 um of a pin

The 7.4 µm lie on 11 nets, in 29 shapes from 1.2 to 10.6 µm away from any pin of their net: M4 hops of 0.4 to
1.3 µm and M5 pieces of up to 0.4 µm. Each is where an M6 trunk wire crosses an M5 supply strap inside the band of
an M8 strap. There the strap carries an M5 to M8 stack every 0.32 µm, whose M6 and M7 pads, with the reserved
tracks at every fifth track, leave only a few M6 tracks across the strap, and those are taken by held wiring. At
(146.8, 7.0) µm, for example, ``clknet_leaf_81_clk`` leaves M6 at x 146.812, crosses the VDD strap (x 146.916 to
147.132) on M4 and climbs back at x 147.24, as the signal net ``net9799`` beside it does.

The repair took the wires off the 161 signal nets and routed the block again with the trunk held:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8335.
   [INFO DRT-0199]   Number of violations = 1861.
   [INFO DRT-0199]   Number of violations = 1303.
   [INFO DRT-0199]   Number of violations = 295.
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.

The passes from the sixth keep few workers busy (a load of two to three on fifteen cores) and took up to ten
minutes each. Of the 93 markers that the fifth pass reported (``repair.drc.rpt-5.rpt``), 79 are between signal
nets, mostly shorts and end-of-line spacing on M2 and M3, 10 between a signal net and the held trunk, and 4
between a signal net and a supply shape. The last marker stayed through four passes (``repair.drc.rpt-15.rpt``):

.. code-block:: text

   violation type: Short
           srcs: net:clknet_0_u_window.slot\[3\].lane\[5\].lane_clk net:net10054
           bbox = (86.9610, 36.0960) - (87.0120, 36.1200) on Layer M4

It is the held trunk's M4 landing inside the window of ``clkbuf_2_3__f_u_window.slot[3].lane[5].lane_clk/A``
(the pin spans x 87.012 to 87.072, y 35.937 to 36.153) against ``net10054``, a signal net with no pin there, which
the router could not take elsewhere. Since the trunk is held, the repair cannot move the other side, and it would
have run on to its last pass without a change, so it was stopped during its sixteenth pass after 80 minutes, and
no ECO database was written. Batch 1 had reported the same two nets, so ``net10054`` was among the 161 nets
routed again, and the repair found no path for it clear of the trunk's landing.

A further step, judged on a copy
--------------------------------

To give the trunk the crossing tracks at those straps, a step after the batches was tried by hand on an analysis
copy (six threads, not part of ``eco/eco.mk``): the 11 nets are routed again as a sixth batch with the same
windows, while every held signal net with M6 or M7 wiring within 2 µm of one of the 29 low shapes is left out of
the scratch database, to be routed again by the repair.

.. code-block:: text

   fix: 11 nets, 194 signal nets released
   fix: violations 1
   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12508.0 um, of which 1.2 um below M6
   outside pin stubs, 0.0 um above M7, 1123.0 um in stubs within 1.0 um of a pin; nets clknet_leaf_36_clk
   clknet_leaf_77_clk clknet_2_1_0_clk

With a reach of 4 µm (390 signal nets left out) the figure stayed at 1.2 µm on the same three nets, each an M5
piece of 0.19 to 0.83 µm at a strap. What blocks those three is therefore fixed wiring, the supply stacks, the
reserved tracks or the held trunk, and not the signal nets. The step has not been through the repair or sign-off.

What failed on the way
----------------------

- A first batch with 0.2 µm windows everywhere and every net held ended with 79 violations after twelve passes,
  21 of them against the M5 straps, which led to the wider windows there.
- ``trunk-1`` held the other signal nets on M6 and M7 only, so that the trunk's via stacks could cross their lower
  wiring. Its batches ended with 23, 19, 4, 1 and 0 violations, but its repair took every signal net within a
  layer's spacing of a new trunk shape, 3,870 nets, and left 69,019 violations after its first pass. It was
  stopped.
- ``trunk-2``'s repair first used the same spacing test, which named 3,443 nets even with every net held in the
  batches, mostly where a via's enclosures were counted on both of its layers. It was stopped before its first
  pass ended, and the repair now takes the nets that the batches' violations name.
- The wire encoder's four-argument point (with an extension and a property) is refused in Tcl, and its
  three-argument form with the extension is the one used.

Not run
-------

- ``trunk_apply``, the ECO's GDS, its views and ``make views-compare``, the own checks on the ECO's database and
  ``signoff run`` on ``signoff/vdp_eco.toml`` (``frozen`` among its checks), since the repair did not end clean.
  Insertion delay, skew and slack at each corner after the ECO are therefore not known.
- The further step above as a stage of ``eco/eco.mk``.

Next
----

- Let the repair release a held trunk net that a violation with a signal net names after a few passes, and route
  it again in its windows round the rerouted neighbours, or route the repair's nets with the trunk's window areas
  kept clear on M2 to M5, so that a trunk landing cannot be the only way through.
- Make the further step a stage between the batches and the repair, and read the layout at the three crossings
  it leaves (at x 81.3, 181.8 and 82.7 µm), where the supply stacks under the M8 straps leave no M6 or M7 track.
