Clock trunk routed first
========================

Detailed routing now lays the clock trunk before the signal nets, so that the product rule on the trunk layers
is to hold on ``5_route.odb`` without the clock trunk ECO. The method is the ECO's, moved into the flow and applied to
every trunk net of the global route: each trunk net is routed alone on M6 and M7 with M2 to M5 obstructed outside
small windows round its pins, the signal nets are then routed round the held trunk, and a final pass routes the
block with every net as itself. ``flow/route.mk`` runs each step as a stage, and ``route_eco``, ``finish`` and the
stages after them are unchanged.

Run ``trunk-first-1`` is that make on release 1.1's global route. Its build folder was a copy of build-1's up to
the clock tree, with the stamps of those stages, and ``make global_route`` was run again, since the trunk rule
changed (below). Its stamp was written again by hand once ``route.tcl``'s detailed-routing step had been replaced
by the gate step, a change outside the global step. Every stage of the first start ran at eight threads
(``NUM_THREADS=8 ROUTE_THREADS=8``), pinned to eight cores, on a 15-core machine that other jobs shared. The make
was resumed at six threads once the settling rounds had been changed (section Resumed make).

The trunk reached the signal route with 0.0 µm below M6, and the signal route and the final pass ended with 0
violations. The final pass moved two trunk nets below M6. In the first start the settling rounds did not bring the
last of them back, because its two pins under a VSS strap were given windows too narrow for a legal via to M6, so
the make was stopped in round 2. With those windows fitted to the rule's boxes, the resumed make settled in round
1 and wrote ``5_route.odb`` with 0 violations and ``check_clock_layers`` passing. ``make finish`` then wrote
``6_final.odb`` and its GDS, on which the project's own route checks pass. Sign-off was not run.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - what it does
   * - ``trunk_prepare``
     - lists the nets with the trunk rule, gives each pin a window (its box grown by 0.2 µm, or 0.5 µm where it
       meets an M5 supply strap), colours the nets into batches whose windows lie at least 0.1 µm apart, writes
       each batch's guides from the global route and a DEF copy of ``5_1_grt.odb``
   * - ``trunk_hide``
     - reads the DEF copy and makes every signal net special, so that the router sees only its pins
   * - ``trunk_alone_N``
     - routes batch N for at most eight passes with M2 to M5 obstructed outside its windows, earlier batches
       held and later ones hidden
   * - ``trunk_fix``, ``trunk_fix_N``
     - the ECO's fix: the trunk nets that still have wire below M6 outside their pin stubs are routed again in
       rounds whose nets lie 2 µm apart
   * - ``trunk_refix``
     - the nets still below M6 after the fix are routed again with 0.5 µm windows, cut back to 0.2 µm where two
       windows of one net meet
   * - ``trunk_signal``
     - the DEF copy with every trunk net laid and held as special wiring; every signal net is routed from its
       guides, for at most 40 passes
   * - ``trunk_apply``
     - lays the trunk and signal wiring into ``5_1_grt.odb``
   * - ``trunk_final``
     - the final pass, at most 20 passes, which must end with 0 violations
   * - ``trunk_settle_*_N``
     - a settling round when ``check_clock_layers`` fails on the last final pass: the trunk nets below M6 alone
       with windows fitted to the rule's boxes, then the signal nets that their markers name (skipped when there
       are none), the apply step and a final pass; three rounds at most, after which the make fails. The round
       fails at once when its trunk side leaves a marker against supply wiring.
   * - ``detail_route``
     - copies the last final pass to ``5_route.odb`` with its summary and marker report

Every stage's log goes through ``scripts/check_flow_log.sh`` and, through ``flow/scripts/trunk_log.sh``, is
refused when the DEF reader printed ODB-0387 or ODB-0149.

Trunk rule in DEF copies
------------------------

The trunk stages, like the ECO's scratch sessions, read DEF copies of the block. ``route.tcl`` made the rule
``clock_trunk`` with layer rules on M1 to M7 only, and the DEF reader rejected it with ``[WARNING ODB-0387] error:
Non-default rule (clock_trunk) has no rule for layer M8`` (and M9), then ``[WARNING ODB-0149] DEF parser returns an
error!``, seven times in build-1's ECO logs. The rule now has a layer rule on every routing layer, M8, M9 and Pad
at their own width and spacing. The layer limits keep the trunk off them, and ``make global_route`` gave the same
log, summary, overflow and setup report as build-1, with only the rule's entries new in ``5_1_grt.odb``. The DEF
copy lists ten layers in its ``NONDEFAULTRULES`` section, and none of the six sessions of trunk-first-1 that read
a DEF copy printed either warning. The four of them that read it through ``read_block_def`` also checked that the
rule has all ten layers and sits on all 1,014 trunk nets after the read:

.. code-block:: text

   clock_trunk: build/vdp/trunk/5_1_grt.def read, rule clock_trunk on 10 routing layers and on 1014 trunk nets

Results
-------

``trunk_prepare`` found 1,014 trunk nets with 3,325 pins, 1,205 of whose windows meet an M5 strap and were widened.
Each batch ended with 0 violations; the last column counts the nets that still had wire below M6 outside their
pin stubs, by the check's rule:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 20 20

   * - batch
     - nets
     - windows
     - obstructions a layer
     - wall time
     - nets below M6
   * - 1
     - 226
     - 740
     - 1,815
     - 6 min 27 s
     - 3
   * - 2
     - 249
     - 819
     - 2,045
     - 5 min 24 s
     - 5
   * - 3
     - 260
     - 904
     - 2,192
     - 5 min 18 s
     - 2
   * - 4
     - 136
     - 427
     - 1,050
     - 3 min 4 s
     - 4
   * - 5
     - 86
     - 252
     - 615
     - 1 min 50 s
     - 1
   * - 6
     - 39
     - 122
     - 303
     - 59 s
     - 0
   * - 7
     - 14
     - 49
     - 135
     - 35 s
     - 0
   * - 8
     - 4
     - 12
     - 32
     - 17 s
     - 0

Batch 1's first pass reported 57 markers, and three more passes cleared them. The low wire is the ECO's pattern:
M4 hops of about 0.45 µm between M5 stubs where an M6 trunk wire crosses an M5 strap under an M8 strap, each lying
inside a window of another net of the same batch. The obstructions are merged across bands (``close_outside``);
the ECO's banding gave 12,823 obstructions a layer for its 1,138 windows where the merged form gives 2,542 with
the same area.

The fix found 15 nets with 38 such wires and routed them in five rounds, each with 0 violations. One net was left,
``clknet_leaf_75_clk``, with 1.0 µm of M3 joining the CLK pins of ``u_seq.age_row[24].u_gate.u_icg`` and
``u_seq.age_row[22].u_gate.u_icg``, 1 µm apart. Both pins meet a strap, so their 0.5 µm windows abutted, and the
link ran 16 nm past each pin's stub. ``trunk_refix`` cut those two windows back to 0.2 µm and routed the net again
in 16 s with 0 violations and no wire below M6. The settling rounds' trunk side cuts windows back in the same way.
The global route with only the trunk laid, an analysis copy judged by the check:

.. code-block:: text

   check_clock_layers: ok 1014 trunk nets and 1299 leaf nets; trunk wire 12217.9 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 720.4 um in stubs within 1.0 um of a pin

The signal route round the held trunk ended clean after 22 passes (4,462 s of routing), against 31 passes and
4,298 s for the plain route of build-1 at twelve threads:

.. code-block:: text

   violations per pass: 56217 31762 34696 7558 2880 1357 797 458 279 224 112 67 42 29 10 10 2 2 2 2 2 0
   plain route, build-1: 53700 30528 33581 7195 ...

``trunk_apply`` laid the 1,014 trunk nets and 69,075 signal nets into ``5_1_grt.odb``. The 226 nets left without
wiring have a single pin each.

The final pass
--------------

The first final pass reported 496 and 497 markers in its first two passes and stopped in its third on
``[ERROR DRT-1231] Pin u_lfst.entry_slot\[431\]_reg/SI does not have access point``, after about 27 minutes. Its net
``net15851`` ends on the pin's M2 strap at x 45.030 µm, 79 gcells of 0.57 µm, which is a tile edge of the third
pass (tiles of seven gcells shifted by five). It is the hazard that the round after routing clears on the first
pass's tile edges (route-6's record, section Round after routing). Since the passes shift their tiles by whole gcells, ``trunk_final`` now
clears every net with a wire end or via on its own standard cell's pin exactly on a gcell edge, 32 signal nets
here, and routes them again from their guides. The second start went through:

.. code-block:: text

   clock_trunk: 32 nets end on a pin at a gcell edge and are routed again: _21630_ _23707_ ... net15851 net16006
   violations per pass: 828 522 505 10 5 5 ... 0
   clock_trunk: final pass routed in 1538 s with 0 violations
   trunk_moved: 436 signal nets and 69 trunk nets rerouted of 70315, build/vdp/trunk/apply.def to build/vdp/trunk/final.def
   check_clock_layers: FAIL 1014 trunk nets and 1299 leaf nets; trunk wire 12219.2 um, of which 4.2 um below M6
   outside pin stubs, 0.0 um above M7, 729.3 um in stubs within 1.0 um of a pin; nets
   {clknet_0_u_verdict.lane\[4\].s4_lane_clk} {clknet_0_u_out.rpl_entry_regs\[2\].lane\[2\].lane_clk}

The held trunk had hidden about 500 markers from the signal route, the kind that the ECO's final pass found (52
there, on its 3,509 rerouted signal nets). Mending them moved two trunk nets below M6, so a settling round followed.

Settling round
--------------

First start
~~~~~~~~~~~

The trunk side routed the two nets alone, with every other net held, and left them on M6 and M7 with one marker,
M5 spacing between ``clknet_0_u_out.rpl_entry_regs[2].lane[2].lane_clk`` and VSS. The signal side found no signal
net named and routed the held block again, clearing 10 markers in four passes. Its DEF changed 192 signal nets:

.. code-block:: text

   clock_trunk: settling round 1, 2 trunk nets routed in 47 s with 1 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: settling round 1, signal side routed in 506 s with 0 violations
   clock_trunk: settling round 1, 2 trunk nets and 192 signal nets laid, 0 violations left by the signal side
   clock_trunk: 10 nets end on a pin at a gcell edge and are routed again: _28900_ _37156_ ... net13083 net15851
   violations per pass: 44 ... 1 0
   clock_trunk: final pass routed in 1420 s with 0 violations
   check_clock_layers: FAIL 1014 trunk nets and 1299 leaf nets; trunk wire 12219.2 um, of which 3.4 um below M6
   outside pin stubs, 0.0 um above M7, 728.1 um in stubs within 1.0 um of a pin; nets
   {clknet_0_u_out.rpl_entry_regs\[2\].lane\[2\].lane_clk}

The round's final pass cleared the VSS marker by moving that net below M6 again, 3.4 µm. Round 2's trunk side
routed it alone once more and left the same marker at the same place:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0_u_out.rpl_entry_regs\[2\].lane\[2\].lane_clk
           bbox = (200.6160, 48.3390) - (200.6760, 48.4270) on Layer M5

The make was stopped during round 2's signal side. The first start's round folders and logs are kept in
``build/vdp/trunk/settle_1.first`` and ``settle_2.first``.

Cause
~~~~~

The net is driven by ``clkbuf_0_u_out.rpl_entry_regs[2].lane[2].lane_clk`` and has four loads, the A pins of
``clkbuf_2_0__f`` to ``clkbuf_2_3__f`` of the same clock. The A pins of ``clkbuf_2_0__f`` and ``clkbuf_2_1__f``
lie one above the other, 0.32 µm apart, and both lie under a VSS strap on M5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - shape
     - x (µm)
     - y (µm)
   * - A pin of ``clkbuf_2_0__f``, M1
     - 200.694 to 200.754
     - 48.087 to 48.303
   * - A pin of ``clkbuf_2_1__f``, M1
     - 200.694 to 200.754
     - 47.547 to 47.763
   * - VSS strap, M5
     - 200.676 to 200.892
     - whole block
   * - both windows, cut back to 0.2 µm
     - 200.494 to 200.954
     - 47.347 to 48.503
   * - marker, M5
     - 200.616 to 200.676
     - 48.339 to 48.427

The settling round gave every pin a 0.5 µm window and then, like the refix, cut back to 0.2 µm both windows of any
two pins of one net that meet. The two A pins' windows meet, so both were cut back, and on M5 the window left
0.18 µm left of the strap and 0.06 µm right of it. The router laid the pins' M3 up to VIA45 and VIA56 at
x 200.604 µm, whose M5 pad ends 60 nm from the strap. In both rounds the router was down to that one marker by its
fifth pass, kept it through the seventh and skipped the last two, and with M2 to M5 obstructed round the window
there was no other place for the via. The final pass, which
routes the net with the layers open, then cleared the marker by running the pins on M4 to x 201.096 µm and on M5 up
to y 52.252 µm, the 3.4 µm below M6, and the next round rebuilt the same windows.

Fix
~~~

Cutting back is needed only where a wire inside two meeting windows could reach past every pin's 1 µm box. The
settling round's trunk side (``flow/scripts/trunk_settle.tcl``) now starts every pin at 0.5 µm, groups the windows
of one net that lie within 0.1 µm of each other, and shrinks each group whose bounding box lies inside no member
pin's 1 µm box by 0.05 µm at a time, down to 0.2 µm. Every wire that the window admits then lies in one pin's box.
The two A pins keep 0.45 µm windows (x 200.244 to 201.204 µm, 0.43 µm of M5 left of the strap), the driver keeps
0.5 µm, and the other two loads, whose windows meet and fit no one box, go to 0.2 µm:

.. code-block:: text

   clock_trunk: settling round 1, clknet_0_u_verdict.lane\[4\].s4_lane_clk pin windows grown by 0.35 0.35 0.35 0.35 0.50 um
   clock_trunk: settling round 1, clknet_0_u_out.rpl_entry_regs\[2\].lane\[2\].lane_clk pin windows grown by 0.20 0.20 0.45 0.45 0.50 um

A trunk side that still leaves a marker naming VDD or VSS now fails the round, since only a low trunk wire in the
final pass can clear such a marker. The trunk side also writes the signal nets that its markers name, and when
there are none the signal side is skipped and ``flow/scripts/trunk_settle_apply.tcl`` lays the trunk nets alone.

The change was first tried on the trunk side alone, in scratch folders, on the inputs of both rounds of the first
start. Both ended with 0 violations and no wire below M6:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - trunk side
     - markers
     - wire below M6
     - routing time
   * - round 1, first start (2 nets)
     - 1 (M5 to VSS)
     - 0.0 µm
     - 47 s
   * - round 2, first start (1 net)
     - 1 (M5 to VSS)
     - 0.0 µm
     - 43 s
   * - trial on round 2's input (1 net)
     - 0
     - 0.0 µm
     - 20 s
   * - trial on round 1's input (2 nets)
     - 0
     - 0.0 µm
     - 23 s
   * - round 1, resumed make (2 nets)
     - 0
     - 0.0 µm
     - 22 s

Resumed make
~~~~~~~~~~~~

The make was resumed as ``make -o trunk_alone detail_route NUM_THREADS=6 ROUTE_THREADS=6``, pinned to six cores.
The trunk stages stamp their command, thread count included, so before the resume each stamp from
``trunk_prepare`` to round 2's trunk side was checked to match the eight-thread command with the same inputs and
was then written again for six threads. Those outputs are therefore the first start's, routed at eight threads.
``-o trunk_alone`` keeps that target and everything before it, since the head of main has changed the
synthesis, placement, clock tree and global route scripts and ``trunk_hide.tcl``'s comments since the first start,
and the make would otherwise have built the block again from synthesis. The gate step of ``trunk_alone`` was
therefore not run again.

Round 1 ran again from the first final pass, since its trunk side's script had changed. It settled, and
``detail_route`` copied its final pass to ``5_route.odb``:

.. code-block:: text

   clock_trunk: settling round 1, 2 trunk nets routed in 22 s with 0 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: settling round 1, 0 signal nets named by the trunk side's markers:
   clock_trunk: settling round 1, 2 trunk nets laid, no signal net to route again
   clock_trunk: 10 nets end on a pin at a gcell edge and are routed again: _28900_ _37156_ ... net13083 net15851
   violations per pass: 39 15 6 0
   clock_trunk: final pass routed in 1590 s with 0 violations
   clock_trunk: after the final pass, 0 trunk nets below M6 outside their pin stubs (0 shapes):
   trunk_moved: 6 signal nets and 2 trunk nets rerouted of 70315, build/vdp/trunk/final.def to build/vdp/trunk/settle_1/final.def
   check_clock_layers: ok 1014 trunk nets and 1299 leaf nets; trunk wire 12219.5 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 727.6 um in stubs within 1.0 um of a pin

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - settling round 1
     - first start
     - resumed make
   * - trunk side markers
     - 1
     - 0
   * - signal side
     - 192 nets changed, 506 s
     - skipped
   * - final pass, passes and routing time
     - 44 ... 0, 1,420 s
     - 39 15 6 0, 1,590 s
   * - nets moved by the final pass
     - not counted
     - 6 signal, 2 trunk
   * - trunk wire below M6 outside pin stubs
     - 3.4 µm
     - 0.0 µm
   * - ``5_route.odb``
     - not written
     - 0 router violations

After routing
~~~~~~~~~~~~~

``make -o trunk_alone finish NUM_THREADS=6 ROUTE_THREADS=6`` then ran the round after routing, the finish and the
GDS on ``5_route.odb``. The round after routing used the head of main's flow constraints, which now also time the
APB ports in shift mode. It buffered ``apb_clk``'s port, which adds a net with the trunk rule, mended 142 hold
endpoints with 147 buffers and routed 496 nets again, ending with 0 markers after six passes:

.. code-block:: text

   eco: before, slow setup 43.8 ps, hold -1.0 ps; fast setup 254.4 ps, hold 0.4 ps
   violations per pass: 1689 90 54 4 4 0
   eco: after, slow setup 44.4 ps, hold 20.5 ps; fast setup 255.1 ps, hold 8.4 ps, 0 router violations

``make route-checks`` on ``6_final.odb`` passed all five of the project's own route checks:

.. code-block:: text

   check_clock_layers: ok 1015 trunk nets and 1299 leaf nets; trunk wire 12220.0 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 729.8 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 216430 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 65.6 ps (299 to 365 ps, ...), fast 42.5 ps (179 to 221 ps, ...); 9831 sinks, 32 of
   them macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.4% of 69111 instances (SLVT 295, LVT 68800, macro 16; limit 28%)

The views and sign-off were not run on it, and its timing was not reported beyond the round's own figures above.

Wall time
---------

The first start ran at eight threads, the resumed make at six, and the plain route and the ECO are build-1's at
twelve (release record, section Wall time).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - trunk-first-1
     - build-1
   * - global route, run again for the trunk rule
     - 10 min 9 s
     - 8 min 35 s
   * - preparation, hidden nets
     - 13 s
     -
   * - eight batches of trunk nets alone
     - 23 min 54 s
     -
   * - fix, finding the nets and five rounds
     - 4 min 17 s
     -
   * - refix
     - 28 s
     -
   * - signal nets round the held trunk
     - 74 min 44 s
     - 72 min 35 s (plain detailed route)
   * - apply
     - 1 min 5 s
     -
   * - final pass, first start stopped on DRT-1231
     - about 27 min, lost
     -
   * - final pass
     - 26 min 1 s
     -
   * - settling round 1 of the first start: trunk side, signal side, apply, final pass
     - 1 min 8 s, 8 min 44 s, 1 min 8 s, 24 min 4 s
     -
   * - settling round 1 of the resumed make, six threads: trunk side, apply, final pass
     - 43 s, 4 s, 26 min 53 s
     -
   * - resumed make, from its start to ``5_route.odb``
     - 28 min 34 s
     -
   * - extraction, round after routing, six threads
     - 46 s, 35 min 0 s
     - 40 s, 21 min 21 s
   * - finish, GDS, picture
     - 34 s
     - 32 s
   * - clock trunk ECO after finishing
     -
     - 1 h 47 min 14 s

Batches, fix and refix, 29 minutes in all, cost less than the ECO's batches alone, since no signal wiring stands
in their way. The signal route took as long as the plain route. The final pass and each settling round cost what
they cost in the ECO. The stages that led to ``5_route.odb``, the first start's up to its final pass (2 h 10 min
42 s, the lost start left out) and the resumed round's (27 min 40 s), took 2 h 38 min 22 s at eight and six
threads, against 2 h 59 min 49 s for build-1's plain route and ECO at twelve. The first start's settling rounds,
35 min 4 s for round 1, are left out of that sum.

Open
----

- ``make eco-trunk`` starts with ``trunk_offenders``, which fails when no trunk net is below M6, so it runs only
  on a database whose trunk the routing stages could not hold. ``make signoff`` no longer runs it. Sign-off was
  not run on this build.
- The stamps of the stages up to round 2's trunk side were written again for six threads, and the outputs that
  they keep were routed at eight. A make from the global route at six threads would route those stages again and
  need not give the same wiring.
- The build's stamps from synthesis to the global route and ``trunk_hide``'s no longer match the head of main,
  whose clock tree scripts have changed, so this build is release 1.1's tree routed with the head's trunk stages.
  ``make -o trunk_alone`` is needed to use it, and the gate step was not run again.
- The fitted windows were seen on the two nets of this round only. ``trunk_refix`` still cuts meeting windows back
  to 0.2 µm, which was enough for its one net here.
- The gcell-edge clearing of the final pass was seen to let two final passes through (32 and 10 nets cleared), not
  proved to cover every such stop.
- When the trunk side's markers name signal nets, the signal side (``eco/trunk_settle_signal.tcl``) still routes
  the whole held block for up to 20 passes.
