Release 1.5
===========

Release 1.5 repairs the decay walk's turn-taking with violation reports, which could close the AGU port for ten
cycles after one report, and is laid out afresh from commit e1afe19 by one ``make signoff`` from a fresh clone (run
``build-5``). Constraints, floorplan and flow are release 1.4's.

One report closed the AGU port
------------------------------

With ``TUNE.decay`` = 1, gathers on bank 5 in every cycle and one report with both PCs on bank 5, release 1.4's
``vdp_train`` stopped every visit from the report's 12th cycle of waiting until it left the queue (``head_urgent``),
although the report could read only at its lookup cycles at 16 and 19. ``vdp_pred`` closed the port as soon as three
visits were due (``walk_behind``), so the walk, a visit every two cycles, closed it for about ten cycles. The report
cost 15 to 17 AGU cycles in the 100 after it against 6 or 7 without it, against the Interface's two more (section
Throughput and latency), and 4 more at ``N`` = 2.

Commit d373d96 lets visits read whenever the report cannot:

- A visit captures its word into the scatter register, which a report fills only at its last read, so visits read
  between a report's two reads. A visit to one of the report's sets still waits there, because the report would miss
  its write to the gather set.
- The report keeps the read port only in a cycle in which it may ask for its lookup cycle after 16 cycles of waiting
  (``head_hold``), and in the cycle that it is given.
- A visit asks for no lookup cycle from the report's 13th cycle of waiting, so the three-cycle spacing never pushes
  the report's own back.
- A visit to one of the report's sets waits while the report is between its reads or has waited 12 cycles, and the
  report then takes its lookup cycle at once (``visit_held``).
- The port closes once the oldest due visit is 16 cycles late: 9 visits due at ``N`` = 1, 5 at ``N`` = 2.

A cycle-by-cycle reading of d373d96 with a scratch bench that runs a report stream and its control from one reset
(design review, rows 22 and 23) then showed two more faults:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - seen, and the repair
   * - ``N`` = 3, gathers on bank 5 in every cycle, a report with gather PC 0x6805 and scatter PC 0x9345 at some
       phases (4 of 256 phases and PC pairs)
     - the control lost one cycle to a late visit, the report stream four, because a third visit fell due while the
       late visit waited for the report and the port closed for two cycles; four due visits now close it at
       ``N`` = 3 (e3289fb)
   * - ``TUNE.decay`` changed at random between 0 and 6, reports on the walk's next sets, back-pressure and flushes
     - a visit 17 cycles late when the walk was stopped waited another 16 cycles once it started again, 33 cycles
       late without the stopped cycles, as in release 1.4; its wait now stands still while the walk is stopped
       (e1afe19)

The bench's latency run gained the cases that show these faults (``doc/verification.rst``, design review rows 21 to
23). Each counts every lost AGU cycle against the same stream without the report, from a core reset of its own. On
release 1.4's RTL:

.. code-block:: text

   BENCH FAIL 25113000 cycle 20090: gathers on bank 5 around a report with both PCs on bank 5 at N = 1 lost 15 AGU cycles in the 100 from its acceptance, 10 of them in a row, against 6 in the same stream without it, ...
   BENCH FAIL 42996000 cycle 34396: ... at N = 2 lost 9 AGU cycles in the 100 from its acceptance, 7 of them in a row, against 3 in the same stream without it, ...

On d373d96 the case at ``N`` = 3 fails at one of its 16 offsets (5 lost against 2, two in a row), and the case of a
visit's wait across a stop fails in 15 of 16 rounds (first lookup cycle 25 cycles after the due time, not counting
the stop, against 17). On e1afe19 every run passes, and the report costs exactly two cycles over its control in every
round at ``N`` = 1 and 2. The three latency-run cases written for release 1.4's closure at three due visits now use
traffic that reaches the new counts: the stream that follows the walk's banks reaches nine due visits at ``N`` = 1,
and the port closes about every 100 cycles.

The scratch benches ran the report stream and its control from one reset around the real ``vdp_in`` and
``vdp_pred`` and checked every predictor write against a model. On e1afe19: 3,000 runs of 8,000 cycles with reports,
back-pressure, flushes, threshold changes and ``TUNE.decay`` changed at random found no lost or doubled update, no
visit more than 26 cycles late and no report past 24(k+1). Of 23,040 single-report cases, 8 cost more than two
cycles over their control in the 48 cycles after the report, all at ``N`` = 1 with an AGU stream on pseudo-random
banks or with idle cycles; the Interface now says that a report's reads can move later visits' lookup cycles in
such traffic. A second reading found that a write of ``TUNE.decay`` from 1 or 2 to 4 or above counts the visits due
at the old ``N`` at the new one and can close the port, which the Interface now states, and that a stop of the walk
in the cycle after a visit asks for its lookup cycle leaves that cycle unused, so the visit takes two (listed in the
verification notes, not repaired).

The release make
----------------

A first make of d373d96 in a fresh clone was stopped by hand at global route once the reading above had shown the
case at ``N`` = 3 (run ``build-5a``), and a make of e3289fb was stopped in placement once the scratch bench had
shown the visit across a stop (run ``build-5b``). The make of e1afe19 ran in a new fresh clone under ``/var/cache``
at the Makefile's defaults (eight threads, twelve for every stage that runs the detailed router), with ``make
signoff SIGNOFF="signoff run signoff/vdp.toml -j 8 --record"``, on a machine with 15 cores and 48 GiB, from
21:54:39 on 2026-12-27 to 00:52:58 UTC on 2026-12-28 (run ``build-5``). Its clone was moved during the trunk stages
to 78c39dd, which changes only the bench and documents, so that its sign-off run used the bench above.

.. code-block:: text

   slow setup_wns_ps 41.2 hold_wns_ps 21.6                                        (global_route_summary.txt)
   fast setup_wns_ps 262.9 hold_wns_ps 9.9
   route: after slew repair, fast setup 262.9 ps, hold -1.2 ps                    (repaired by the second hold repair)
   clock_trunk: signal nets routed in 1858 s with 0 violations
   clock_trunk: settling round 1, 5 trunk nets routed in 23 s with 0 violations, 0 of them below M6 outside their pin stubs
   clock_trunk: after the final pass, 1 trunk nets below M6 outside their pin stubs (1 shapes): clknet_leaf_43_clk
   clock_trunk: settling round 2, 1 trunk nets routed in 11 s with 0 violations, 0 of them below M6 outside their pin stubs
   eco: before, slow setup 50.4 ps, hold -19.8 ps; fast setup 248.9 ps, hold -17.9 ps
   eco: after, slow setup 50.4 ps, hold 16.2 ps; fast setup 248.9 ps, hold 9.7 ps, 0 router violations
   check_skew: FAIL clk skew slow 84.9 ps (257 to 342 ps, u_pred.s2_tag[4]_reg/CLK to u_seq.entry[25].rob[6]_reg/CLK),
   fast 54.1 ps (159 to 213 ps, ...); 9838 sinks, 32 of them macro clock pins, extracted parasitics (limit 80 ps)

Every other own check passed, and the make's sign-off run on that database (``signoff-16``) ended ``SIGNOFF PASS``
with 27 checks passed, but the make ended with exit status 2 on ``check_skew``. The tree builder's result had moved
with the new netlist: the six ``s2_tag`` flops on ``clknet_leaf_3_clk_regs`` were clocked at 256.6 ps, while the
subtree of the sequencer's entry 25, leaves 30 to 32 and the LFST group 10 subtrees reached 336 to 341.6 ps. Release
1.4's tree read 65.5 ps on the same check.

Skew after routing
------------------

A new stage, ``clock_skew`` (``flow/route.mk``, ``flow/scripts/clock_skew.tcl``, commit 6b666d4), runs between the
trunk repair after the round after routing and ``finish``. On the routed database's own extraction it measures each
sink's latency as ``check_skew`` does. While the skew at either corner is over 74 ps, it walks up the tree from the
latest sink, through clock gates by their clock pin, and gives the highest LVT buffer whose sinks all stay 12 ps
later than the earliest sink the SLVT master of the same footprint and pins. No wire moves and no cell is placed
again, and a database already within 74 ps is left as it is. The clone was moved to 6b666d4 and ``make signoff``
started again in it at 00:53:00. Every stage up to the trunk repair found its inputs unchanged and was kept, and
the new stage, ``finish``, the views, the own checks and the sign-off run ran, ending at 01:30:56 with exit status 0.

.. code-block:: text

   clock_skew: slow 84.9 ps, fast 54.1 ps after 0 swaps
   clock_skew: clkbuf_2_3_0_clk takes BUFx12_ASAP7_75t_SL, for u_seq.entry[25].rob[6]_reg/CLK
   clock_skew: delaybuf_24_clk takes BUFx24_ASAP7_75t_SL, for u_seq.entry[31].valid_reg/CLK
   ...
   clock_skew: slow 73.8 ps, fast 48.5 ps after 9 swaps
   check_clock_layers: ok 1023 trunk nets and 1300 leaf nets; trunk wire 11545.8 um, of which 0.0 um below M6
   outside pin stubs, 0.0 um above M7, 727.0 um in stubs within 1.0 um of a pin
   check_padding: ok 25660 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 169352 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0,
   supply 0, pin 0, cell 0
   check_skew: ok clk skew slow 73.8 ps (257 to 331 ps, ...), fast 48.5 ps (159 to 207 ps, ...); 9838 sinks,
   32 of them macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.8% of 66615 instances (LVT 66060, SLVT 539, macro 16; limit 28%)
   scan_sim: all 8 chains shift and load, 9886 flops in chains of 1235 to 1236, every load polarity as listed
   xcheck: ok, no unknown output in 640 cycles after reset
   check: all 6 checks pass     (floorplan check on the placed database; 5 of 5 on the routed one)

The nine buffers are seven of the trunk (``clkbuf_2_3_0_clk``, ``delaybuf_3_clk``, ``delaybuf_24_clk`` to
``delaybuf_26_clk``, ``clkbuf_3_0__f_clk``) and the leaf buffers 15, 69 and 103. Each own check also failed on its
bad input in the same make. The clock-pin slew rose to 59.0 ps against the limit of 60 ps (``u_in.skid_pc[4]_reg``),
and the port registers now lie within 39.1 ps of the mean arrival at SS, against 62.5 ps.

Sign-off
--------

The make's own sign-off run on the new database (``signoff-17``) ended ``SIGNOFF PASS vdp: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``, committed as
fe4c92d. The release run ``release-8`` (``signoff run signoff/vdp.toml --release`` in a second clone at fe4c92d
whose ``build`` is the make's, eight threads, 18 min 53 s) ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   real    18m52.885s

``lock`` was not applicable in the clone, which has no locked limits beside it; ``signoff run signoff/vdp.toml
--only lock`` in the project's own checkout passed after the documents of this record were committed. Every check of the command and every own check
passes on release 1.5's database, nothing is open in ``signoff/pending``, and the block is signed off.

The worst setup path at SS is the issue channel's ``lsu_iss_go[0]`` from ``u_out.iss_taken_reg``, +70.9 ps, and the
worst hold is +8.6 ps at FF, from one window flop to the scan input of another. The reset paths (slack in ns):

.. code-block:: text

   SS  rst_n -> lsu_iss_valid  0.1927   rst_n -> lsu_cmt_ready  0.2423   rst_n -> lsu_vio_ready  0.2440
   TT  rst_n -> lsu_iss_valid  0.3002   rst_n -> lsu_vio_ready  0.3462
   FF  rst_n -> lsu_iss_valid  0.3616   rst_n -> lsu_vio_ready  0.4038

Before and after
----------------

Sign-off's figures on release 1.4 (``signoff-15``) and release 1.5 (``signoff-17``), and the own checks of
``build-4`` and ``build-5``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, TT and FF, worst
     - +79.8 ps, +223.8 ps, +292.8 ps
     - +70.9 ps, +193.1 ps, +254.5 ps
   * - hold at SS, TT and FF, worst, both modes
     - +6.2 ps, +4.2 ps, +1.3 ps
     - +27.6 ps, +15.8 ps, +8.6 ps
   * - functional path from ``rst_n`` to the readies and valids, SS
     - 474.3 ps to ``lsu_cmt_ready``, +150.7 ps
     - 497.3 ps to ``lsu_iss_valid``, +192.7 ps
   * - mean clock arrival of the port registers on ``clk``, SS, TT and FF
     - 327.1 ps, 244.1 ps, 197.0 ps
     - 301.6 ps, 227.8 ps, 186.5 ps
   * - ``check_skew``, SS and FF
     - 65.5 ps, 50.4 ps
     - 73.8 ps, 48.5 ps (84.9 ps and 54.1 ps before the new stage)
   * - port registers against the mean arrival of ``clk``, SS and FF
     - 29.4 ps, 17.1 ps
     - 39.1 ps, 24.0 ps
   * - slew, worst pin; clock-pin slew
     - 268 ps; 53.5 ps
     - 284 ps; 59.0 ps
   * - static IR drop, VDD and VSS
     - 0.94%, 0.94%
     - 0.91%, 0.94%
   * - power, sustained workload, TT
     - 48.25 mW (clock network 6.65 mW)
     - 48.36 mW (clock network 6.71 mW)
   * - synthesised cells; instances by ``check_vt``
     - 54,961; 66,134
     - 55,385; 66,615
   * - cell area (``cell_area_um2``)
     - 10,342 µm²
     - 10,367 µm²
   * - SLVT share
     - 0.9%
     - 0.8% (539 cells)
   * - wire length
     - 756,729 µm
     - 755,600 µm
   * - line and branch coverage
     - 565 of 565, 293 of 293
     - 569 of 569, 296 of 296
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Wall time by stage of ``build-5``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - wall time
   * - synthesis, floorplan, power grid
     - 1 min 45 s
   * - global and detailed placement, picture
     - 3 min 36 s
   * - clock tree with hold repair
     - 4 min 45 s
   * - global route with repairs, congestion picture
     - 8 min 49 s
   * - trunk preparation and nine batches routed alone, 12 threads
     - 16 min 55 s
   * - trunk fix rounds, 12 threads
     - 3 min 18 s
   * - signal route round the held trunk, apply, 12 threads
     - 32 min 7 s
   * - final pass, 12 threads
     - 17 min 33 s
   * - settling rounds 1 and 2, 12 threads
     - 27 min 40 s
   * - extraction
     - 31 s
   * - round after routing, 12 threads
     - 19 min 11 s
   * - trunk nets after the round (none to route)
     - 16 s
   * - clock skew stage with its extraction (second start)
     - 1 min 48 s
   * - finish, GDS, picture
     - 24 s
   * - views
     - 4 min 44 s
   * - own checks and the sign-off run (second start)
     - 30 min

Not checked or left open: the two-cycle cost of a visit whose lookup cycle is taken as the walk stops, and a
report's cost in traffic other than lookups on one bank, are listed in the verification notes. ``make
views-compare`` on release 1.5's views fails on the same two ``apb_clk`` arcs as on releases 1.3 and 1.4 and agrees
on the other 3,434 at each corner:

.. code-block:: text

   compare_views: slow output of apb_pslverr, fall from apb_clk: block 862.692 ps, Liberty 328.823 ps
   compare_views: slow output of apb_pready, fall from apb_clk: block 859.790 ps, Liberty 325.922 ps
   compare_views: FAIL slow model settings differ from the Liberty by more than 0.01 ps on 2 of 3436 arcs
