Clock trunk ECO
===============

Release 1.1 puts the clock trunk of release 1.0 on M6 and M7 by a metal-only ECO on route-6's finished
database. Run ``trunk-5`` made the ECO's database. It is ``make eco-trunk`` in a copy of route-6's clone, so
that every stage of release 1.0 was kept from route-6 with its stamp. The round after routing, whose script
changed (``runs/route_6.rst``), ran again and gave ``5_2_route.odb`` and every finished file byte for byte as
before. The runs ``trunk-2`` to ``trunk-4`` came first in copies of the same folder, and every stage that they
share with ``trunk-5`` was kept from them with its stamp. trunk-5's database passes every check of sign-off but
leaves 15.2 µm of trunk wire below M6. ``trunk-6`` and ``trunk-7`` then tried two ways past that on copies of
trunk-5's folder, and trunk-7's became the settling rounds of the ECO (commit c7aaf2b). One ``make signoff`` of
c7aaf2b from a fresh clone (``build-1``) then built release 1.0's database, the ECO with one settling round and
its sign-off in one make, and gave trunk-7's figures: 0.0 µm below M6, every own check passing and ``signoff-10``
ending ``SIGNOFF PASS`` (below, and ``release.rst``).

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
#. ``trunk_fix`` lays the batches' wiring and finds the nets that still have wire below M6 outside their pin stubs,
   by the check's own rule. It leaves out every held signal net with M6 or M7 wiring within 2 µm of such a wire,
   and sorts the nets into rounds, so that no net's pin box grown by 2 µm meets a window of another net of the
   same round. ``trunk_fix_N`` routes round N as a batch, with the left-out signal nets unrouted.
#. ``trunk_repair`` reads the start DEF again, lays the batches' and the fix's wiring, holds all 1,015 trunk nets,
   takes the wires off the signal nets that the batches' and the fix's violations name and those that the fix
   left out, and routes the design again with the guides of the start database, for at most 20 passes.
#. ``trunk_polish_route`` reads the repair's DEF when violations are left and routes the trunk nets that the last
   markers name again alone, with every signal net held as the repair left it and M2 to M5 obstructed outside a
   0.5 µm window round each of their pins. ``trunk_polish`` then lays that wiring, holds every trunk net, takes the
   wires off the signal nets that the markers name, and routes for at most 20 passes.
#. ``trunk_apply`` lays the trunk nets' new wiring and that of every signal net whose paths the polish's DEF
   changed into a copy of the start database (``apply.odb``).
#. ``trunk_final`` routes that database once more for at most ten passes, with every net a routed net again, and
   writes ``final.odb``, its DEF and netlist.
#. A settling round (from commit c7aaf2b) follows when the final pass has left a trunk net below M6.
   ``trunk_settle_route_N`` finds those nets by the check's rule and routes them alone, as the polish's trunk side
   does, from the final pass's DEF. ``trunk_settle_signal_N`` holds every trunk net and routes again the signal
   nets that the trunk side's markers name, ``trunk_settle_apply_N`` lays both into the final pass's database, and
   ``trunk_settle_final_N`` runs the final pass on it. Rounds stop at the first one whose trunk side finds no net
   below M6, after three at most. ``trunk_settled`` copies the last final pass's files to
   ``build/vdp/eco/6_final.odb``, its DEF and netlist, ``eco_gds`` streams the GDS as ``make finish`` does, and
   ``eco_image`` draws the picture.

The routing stages run at twelve threads, the count that the Makefile pins for every stage that runs the detailed
router. The batches of the released database are ``trunk-2``'s, the fix and the repair ``trunk-3``'s, the polish
``trunk-4``'s, and the apply step and the final pass ``trunk-5``'s.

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
to the obstructions, which go with the scratch session. None is with a supply shape, but three are shorts between
trunk nets of two batches: one in batch 2 (``clknet_leaf_100_clk`` and ``delaynet_33_clk``) and two in batch 3
(``clknet_leaf_57_clk`` with two nets of batch 1). The record of ``trunk-2`` had missed them, and the repair, which
holds every trunk net, cannot see them (below).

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

The fix found the same 11 nets and 29 wires as the check, left out 194 held signal nets and routed the nets in
five rounds (run ``trunk-3``):

.. code-block:: text

   clock_trunk: 11 trunk nets with 29 wires below M6 outside their pin stubs
   clock_trunk: 194 held signal nets with M6 or M7 wiring within 2.0 um left out
   clock_trunk: the fix routes them in 5 rounds
   clock_trunk: fix round 1, 4 nets, routed in 181 s with 0 violations
   clock_trunk: fix round 2, 2 nets, routed in 116 s with 0 violations
   clock_trunk: fix round 3, 2 nets, routed in 151 s with 1 violations
   clock_trunk: fix round 4, 2 nets, routed in 110 s with 0 violations
   clock_trunk: fix round 5, 1 nets, routed in 69 s with 0 violations

The one marker of round 3 is ``clknet_leaf_36_clk`` against an obstruction of the scratch session. The batches'
and the fix's trunk wiring laid on the start database, before any repair, then passed the rule:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12507.8 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1122.5 um in stubs within 1.0 um of a pin

The repair took the wires off 352 signal nets (158 named by the batches' markers, 194 left out by the fix) and
routed the block with every trunk net held:

.. code-block:: text

   clock_trunk: 1015 trunk nets held, 268 batch violations, 352 signal nets named there or left out by the fix to
   route again
   violations per pass: 10487 2120 1418 373 202 130 91 62 62 3 2 2 1 1 1 1 1 1 1 1 1
   clock_trunk: repair routed in 4355 s with 1 violations

The last marker is the one that stopped ``trunk-2``'s repair:

.. code-block:: text

   violation type: Short
           srcs: net:clknet_0_u_window.slot\[3\].lane\[5\].lane_clk net:net10054
           bbox = (86.9610, 36.0960) - (87.0120, 36.1200) on Layer M4

It is the held trunk's M4 landing at ``clkbuf_2_3__f_u_window.slot[3].lane[5].lane_clk/A`` (the pin spans x
87.012 to 87.072, y 35.937 to 36.153) against ``net10054``, a signal net with eleven pins between x 74.5 and
112.8 µm and none there, which passes the pin on M4. Since the trunk is held, the router may move only the
signal net, and the marker stayed through the last nine passes.

The polish first routed the trunk net again alone, round the repaired signal wiring held as it was, with M2 to
M5 obstructed outside 0.5 µm windows at its five pins, and then routed ``net10054`` again round the new trunk
(run ``trunk-4``):

.. code-block:: text

   clock_trunk: 1 trunk nets to route again round 69470 held signal nets:
   {clknet_0_u_window.slot\[3\].lane\[5\].lane_clk}
   clock_trunk: 1 trunk nets routed in 55 s with 0 violations
   clock_trunk: 1 violations after the repair, 1 trunk nets routed again, 1 signal nets to route again: net10054
   violations per pass: 122 9 16 0
   clock_trunk: polish routed in 667 s with 0 violations
   clock_trunk: 245 trunk nets laid from 5 batches, 11 of them again from the fix, 1 trunk nets from the polish
   clock_trunk: 3509 signal nets laid from the polish, with wiring before or after on M1 M2 M3 M4 M5 M6 M7

The trunk's new wiring reaches that pin on M2 from the pin of the buffer beside it, 1 µm to the west, inside the
stubs of both pins. The polish's first pass reported 122 markers, and three more passes cleared them. Besides
the 352 nets whose wires were taken off, the repair and the polish moved 3,157 more signal nets while clearing
their markers. trunk-4's database therefore differs from release 1.0's in the wiring of 245 trunk nets and 3,509
signal nets. The final pass (below) moved more, and sign-off's ``frozen`` counts 3,774 nets rerouted on trunk-5's.

Sign-off of trunk-4's database
------------------------------

On trunk-4's database ``check_clock_layers`` passed, and so did ``check_reserved_tracks`` and ``check_padding``:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12505.0 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1123.5 um in stubs within 1.0 um of a pin
   check_reserved_tracks: ok 211612 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)

Its sign-off run ``signoff-7`` (``signoff run signoff/vdp_eco.toml --record``, commit eba3af5) ended
``SIGNOFF FAIL`` with 25 checks passed, ``frozen``, timing and IR drop among them, and three failed:

.. code-block:: text

   FAIL  routing  4 of 17 items passed: 88 markers, corner spacing, end-of-line and spacing on M2 to M6,
                  4 shorts
   FAIL  drc      M3.S.6 9, M4.S.2 8, M5.S.2 4, V6.S.1-2-3 1; stock blocks have none
   FAIL  lvs      fail shorts: 3 shorts: clknet_leaf_29_clk to net10034,
                  clknet_0_u_out.iss_entry_regs[1].lane[4].lane_clk to clknet_0_u_window.slot[4].lane[1].lane_clk
                  to clknet_leaf_57_clk, clknet_leaf_100_clk to delaynet_33_clk

Each of the 88 routing markers has a trunk net on one side. Every session of the ECO routed round held wiring,
which the router takes as fixed: it reports no marker between two held nets, which hid the batches' three shorts
between trunk nets from the repair, and it judged line ends and corners of routed wiring against held wiring
less strictly than the sign-off check, which reads every wire as routed. The fourth short, ``clknet_leaf_29_clk``
to ``net10034``, is a held trunk landing that batch 2 had already reported against another signal net.

The final pass
--------------

``trunk_final`` (run ``trunk-5``) reads the assembled database with every net routed and routes it again:

.. code-block:: text

   violations per pass: 52 52 52 5 5 0
   clock_trunk: final pass routed in 2166 s with 0 violations

It cleared every marker by moving trunk wiring, and three trunk nets came back below M6:

.. code-block:: text

   check_clock_layers: FAIL 1015 trunk nets and 1299 leaf nets; trunk wire 12502.6 um, of which 15.2 um below M6
   outside pin stubs, 0.0 um above M7, 1126.6 um in stubs within 1.0 um of a pin; nets
   {clknet_0_u_window.slot\[4\].lane\[1\].lane_clk} delaynet_15_clk delaynet_33_clk
   check_reserved_tracks: ok 211635 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0

Two of the three are the trunk nets of the batches' shorts. The rule therefore stays open at 15.2 µm on the
released database, against 525.4 µm in release 1.0. trunk-4's database meets the rule and fails routing, DRC and
LVS, so it cannot be released.

Sign-off of trunk-5's database
------------------------------

Sign-off run ``signoff-8`` (``signoff run signoff/vdp_eco.toml --record``, commit 4e6e272) ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdp-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` counts 0 cells added, removed, resized or moved, and 3,774 nets rerouted. The lock is not applicable
because the run was made in a copy of the clone outside the project's folder.

The own checks of the routed database on the ECO's database (``make eco-checks``), with the release 1.0 figures of
``check_skew`` for comparison (66.2 ps SS, 42.6 ps FF):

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
   check: all 5 checks pass

Before and after, sign-off's figures (``signoff-6`` on release 1.0, ``signoff-8`` on trunk-5):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, TT and FF, worst
     - +68.4 ps, +223.2 ps, +299.8 ps
     - +68.0 ps, +222.8 ps, +299.4 ps
   * - hold at SS, TT and FF, worst
     - +28.2 ps, +17.3 ps, +8.8 ps
     - +25.9 ps, +15.0 ps, +8.1 ps
   * - mean clock arrival of ``clk``, SS, TT and FF
     - 339.4 ps, 254.4 ps, 205.8 ps
     - 342.3 ps, 256.7 ps, 207.8 ps
   * - mean clock arrival of ``apb_clk``, SS, TT and FF
     - 114.8 ps, 85.9 ps, 68.8 ps
     - 115.3 ps, 86.4 ps, 69.4 ps
   * - ``check_skew``, SS and FF
     - 66.2 ps, 42.6 ps
     - 63.9 ps, 42.2 ps
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 34.4 ps, 21.4 ps
     - 33.0 ps, 20.2 ps
   * - clock spread over every flop, shift mode
     - 79.8 ps
     - 79.8 ps
   * - clock-pin slew
     - 48.7 ps
     - 48.9 ps
   * - static IR drop, VDD
     - 1.11%
     - 1.12%
   * - power, sustained workload, TT
     - 49.16 mW
     - 49.18 mW
   * - wire length
     - 819,979 µm
     - 820,633 µm
   * - vias
     - 1,137,893
     - 1,143,358
   * - ``check_clock_layers``, trunk wire below M6
     - 525.4 µm on 245 nets
     - 15.2 µm on 3 nets

The mean clock arrival at the registers rose by 2.0 to 2.9 ps at every corner. Hold lost 2.3 ps at SS and 0.7 ps at FF, and setup 0.4 ps. The clock insertion per corner
from ``make views-compare`` is in ``doc/integration.rst``.

The whole trunk in one session (trunk-6)
----------------------------------------

Sign-off's 88 routing markers on trunk-4's database name 42 pairs of a trunk net and a signal net and 10 pairs
of two trunk nets. trunk-5's three nets below M6 all belong to four of the pairs of two trunk nets: the two
shorts with ``clknet_leaf_57_clk``, the short between ``clknet_leaf_100_clk`` and ``delaynet_33_clk``, and the
line-end markers between ``delaynet_15_clk`` and the kept trunk net ``clknet_0_u_seq.age_row[17].row_clk``. No
trunk net of the other pairs was moved below M6 by the final pass. ``trunk-6`` therefore routed all 1,015 trunk nets as routed nets of one
session after the fix, so that the router would see the markers between trunk nets and mend them with M2 to M5
still closed: the 245 rerouted nets with their batch and fix wiring, the 770 kept nets with their own, each kept
net's low wiring given a window grown by 0.1 µm, and every signal net held. It was run by hand on a copy of
trunk-5's folder, from a script that was not committed.

The first try cut the area outside 12,634 windows into bands, 155,947 obstructions on each layer. The router took
3 min 51 s for a tenth of its first pass and was stopped after 27 minutes. With each gap that the next band
repeats merged into it, 9,462 obstructions a layer were left, and the session ran to its end:

.. code-block:: text

   clock_trunk: 1015 trunk nets routed together (245 rerouted, 770 kept) round 69276 held signal nets, 12634
   windows, 9462 obstructions on each of M2 M3 M4 M5
   violations per pass: 787 785 785 490 417 397 383 378 371
   clock_trunk: whole trunk routed in 5193 s with 371 violations
   clock_trunk: after the whole trunk, 7 nets with 8.2 um below M6 outside their pin stubs: clknet_leaf_63_clk
   clknet_leaf_65_clk clknet_leaf_100_clk {clknet_0_u_seq.entry\[25\].u_wait_gate.gated_clk}
   {clknet_0_u_seq.entry\[14\].u_wait_gate.gated_clk} {clknet_0_u_out.rpl_entry_regs\[2\].lane\[5\].lane_clk}
   delaynet_30_clk

Its first pass reported ten markers between trunk nets, on five of sign-off's ten pairs, the four with trunk-5's
three nets among them, and after the eighth pass one was left (the short between ``clknet_0_u_window.slot[4].lane[1].lane_clk`` and ``clknet_leaf_57_clk``). The other
markers, by the side that they name:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - markers
     - first pass
     - last pass
   * - rerouted trunk net against held signal wiring
     - 197
     - 151
   * - kept trunk net against held signal wiring
     - 191
     - 48
   * - kept trunk net against an obstruction
     - 352
     - 149
   * - rerouted trunk net against an obstruction
     - 35
     - 22
   * - between two trunk nets
     - 10
     - 1

The kept nets had passed sign-off's routing check in release 1.0 against the same signal wiring, so their 191
markers come from the router's other reading of held wiring, here stricter, mostly line-end keep-out on M6. With
every window open to every net, seven nets dropped into windows of other nets, 8.2 µm in all. The session
therefore left more trunk wire below M6 than the batches and the fix, with 371 markers for the repair, and was
not taken further.

A settling round (trunk-7)
--------------------------

The final pass is the only session that judges every wire as sign-off does, so the nets that it moves below M6
are routed again after it, and the block gets a final pass of its own again. ``trunk-7`` tried that by hand on a
copy of trunk-5's ECO database, with the polish's two scripts, before it became the settling round of
``eco/eco.mk``. The trunk side found the three nets by the check's rule and routed them alone, with every other
net held and M2 to M5 obstructed outside 0.5 µm windows at their pins:

.. code-block:: text

   clock_trunk: 3 trunk nets to route again round 69470 held signal nets: {clknet_0_u_window.slot\[4\].lane\[1\].lane_clk}
   delaynet_15_clk delaynet_33_clk
   violations per pass: 54 18 9 4 4 1 1 1
   clock_trunk: 3 trunk nets routed in 258 s with 1 violations

The last marker is a short on M6 between ``delaynet_33_clk`` and the held signal net ``s1_addr[130]``. The signal
side routed that net again round the held trunk (72 8 5 1 1 0 violations a pass, 1,049 s), and moved 15 more
signal nets while doing so. With the three trunk nets and the 16 signal nets laid into trunk-5's database, the
final pass found nothing to mend:

.. code-block:: text

   settle: 3 trunk nets and 16 signal nets laid
   violations per pass: 0
   clock_trunk: final pass routed in 1214 s with 0 violations
   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12500.1 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1126.9 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)

The stages ``trunk_settle_route``, ``trunk_settle_signal``, ``trunk_settle_apply`` and ``trunk_settle_final``
(commit c7aaf2b) do the same from the final pass's database, for at most three rounds, and stop at the first
round whose trunk side finds no net below M6. ``trunk_final`` now writes ``final.odb``, and the last final pass
becomes ``6_final.odb``. The committed scripts, run by hand in that order on trunk-5's database, gave trunk-7's
final DEF line for line (the date line aside), and a second round's trunk side then found nothing:

.. code-block:: text

   clock_trunk: settling round 1, 3 trunk nets below M6 to route again round 70482 held nets:
   {clknet_0_u_window.slot\[4\].lane\[1\].lane_clk} delaynet_15_clk delaynet_33_clk
   clock_trunk: settling round 1, 3 trunk nets routed in 292 s with 1 violations
   clock_trunk: settling round 1, 1 signal nets to route again: {s1_addr\[130\]}
   clock_trunk: settling round 1, signal side routed in 1179 s with 0 violations
   clock_trunk: settling round 1, 3 trunk nets and 16 signal nets laid, 0 violations left by the signal side
   clock_trunk: final pass routed in 1078 s with 0 violations
   clock_trunk: settling round 2, no trunk wire below M6

The loop of ``eco/eco.mk`` itself was tried only on empty stand-in stages, which showed it stopping after the
second round's trunk side and copying the first round's files.

Sign-off of trunk-7's database
------------------------------

The own checks of the routed database (``make eco-checks``) and a sign-off run, ``signoff-9`` (``signoff run
signoff/vdp_eco.toml``, commit 076c1ae), were run on trunk-7's database in a copy of the clone, with the GDS
streamed from its DEF as ``eco_gds`` does:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12500.1 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1126.9 um in stubs within 1.0 um of a pin
   check_reserved_tracks: ok 211620 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 64.0 ps (306 to 370 ps), fast 41.3 ps (184 to 225 ps); 9831 sinks, 32 of them
   macro clock pins, extracted parasitics (limit 80 ps)
   scan_sim: all 8 chains shift, 9879 flops in chains of 1234 to 1235, build/vdp/eco/6_final.v
   check: all 5 checks pass

   PASS  frozen       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vdp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``frozen`` counts 0 cells added, removed, resized or moved, and 3,779 nets rerouted against release 1.0. Against
trunk-5, setup at SS stays at +68.0 ps and hold at +25.9, +15.0 and +8.1 ps (SS, TT, FF). The port registers lie
within 32.9 ps of the mean arrival at SS and 20.2 ps at FF, the clock-pin slew is 48.9 ps, the drop 1.12% on
VDD and 1.05% on VSS, and the power 49.18 mW. Every own check and every check of the command passes on this
database, but it was made by hand from the committed scripts, not by make, so it is not a release. The release
that carries it is the one that ``make signoff`` builds from a clean checkout of commit c7aaf2b
(``release.rst``).

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage, twelve routing threads
     - wall time
     - run
   * - offenders, batch preparation, held wiring
     - 1 min
     - trunk-2
   * - five batches
     - 47 min
     - trunk-2 (846, 697, 816, 408 and 40 s of routing)
   * - fix: finding the nets, five rounds
     - 16 min
     - trunk-3, beside trunk-3's first repair
   * - repair
     - 74 min
     - trunk-3
   * - polish: trunk net, signal nets
     - 2 min, 12 min
     - trunk-4
   * - apply
     - 4 min
     - trunk-5
   * - final pass
     - 37 min
     - trunk-5
   * - settling round: trunk side, signal side, apply, final pass
     - 5 min, 18 min, 2 min, 21 min
     - trunk-7, beside other routing runs
   * - GDS, picture
     - 1 min
     - trunk-5

What failed on the way
----------------------

- ``trunk-2``'s repair, without a fix step, came down to the same marker between ``net10054`` and the held
  trunk landing after 11 passes and kept it through four more:

  .. code-block:: text

     8335 1861 1303 295 158 93 83 83 5 3 3 1 1 1 1

  It was stopped during its sixteenth pass after 80 minutes, with no ECO database, and its trunk wiring left
  7.4 µm below M6 (above).
- A fix with its 11 nets routed as one batch, tried by hand on an analysis copy, left 1.2 µm on 3 nets
  (``clknet_leaf_36_clk``, ``clknet_leaf_77_clk`` and ``clknet_2_1_0_clk``), and the same with a reach of 4 µm
  (390 signal nets left out). Each of the three M5 pieces lay inside a window of another net of the same batch
  (``clknet_leaf_35_clk`` and ``clknet_leaf_96_clk``), which is open on M2 to M5 to every net of the batch.
  Rounds that keep such nets apart took the figure to 0.
- ``trunk-3``'s polish released the trunk net to the router in the whole block, with no obstruction. It ended
  clean, but the trunk took an M5 jog of 0.28 µm at (86.22, 37.32 to 37.60) µm, 1.4 µm from its nearest pin, so
  ``check_clock_layers`` read 0.3 µm on ``clknet_0_u_window.slot[3].lane[5].lane_clk``. Its sign-off run was
  stopped once ``trunk-4`` was under way.
- ``trunk-1`` held the other signal nets on M6 and M7 only, so that the trunk's via stacks could cross their lower
  wiring. Its batches ended with 23, 19, 4, 1 and 0 violations, but its repair took every signal net within a
  layer's spacing of a new trunk shape, 3,870 nets, and left 69,019 violations after its first pass. It was
  stopped.
- ``trunk-2``'s repair first used the same spacing test, which named 3,443 nets even with every net held in the
  batches, mostly where a via's enclosures were counted on both of its layers. It was stopped before its first
  pass ended, and the repair now takes the nets that the batches' violations name.
- A first batch with 0.2 µm windows everywhere and every net held ended with 79 violations after twelve passes,
  21 of them against the M5 straps, which led to the wider windows there.
- The wire encoder's four-argument point (with an extension and a property) is refused in Tcl, and its
  three-argument form with the extension is the one used.

Built by make (build-1)
-----------------------

``build-1`` is one ``make signoff`` in a fresh clone of commit c7aaf2b with an empty home folder and nothing else
running (``release.rst``, with its wall time by stage). Its round after routing gave route-6's files byte for
byte, its batches, fix, repair, polish and apply the lines of trunk-2 to trunk-5, its final pass 0 violations in
1108 s, and its settling round the lines of trunk-7 (three trunk nets, then the signal net ``s1_addr[130]``, 16
signal nets laid, a final pass with 0 violations in 447 s, and a second round with no trunk wire below M6). The
own checks then read:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12500.1 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 1126.9 um in stubs within 1.0 um of a pin

and the make's sign-off run ``signoff-10`` ended ``SIGNOFF PASS`` with 29 checks passed, ``frozen`` counting 0
cells added, removed, resized or moved and 3,779 nets rerouted, as on trunk-7. That database is release 1.1.

In each scratch session that reads a DEF copy of the block (hold, repair, polish and its route, and the settling
round's two sides), OpenROAD's DEF reader prints ``[WARNING ODB-0387] error: Non-default rule (clock_trunk) has no
rule for layer M8`` (and M9) and then ``[WARNING ODB-0149] DEF parser returns an error!``, and goes on: the trunk
rule is made for M1 to M7 only (``flow/scripts/route.tcl``), and the DEF writer's copy of it lists no M8 or M9.
The rule gives each layer its own width and spacing, so a session that lost it would route as with it. Whether
the reader keeps the rule in those sessions, and whether the earlier runs' logs had the same warnings, was not
checked. The ECO's stages do not pass their logs through ``scripts/check_flow_log.sh`` as the flow's views do.

Not run
-------

- The ECO's sessions with no held wiring, obstructing M2 to M5 only round the trunk nets that a session routes.
- ``trunk-4``'s database was not taken through the final pass with the trunk nets held, which would have shown
  whether the signal nets alone can clear the markers.
