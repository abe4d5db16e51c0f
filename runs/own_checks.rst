Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to fail it. The runs below were made on the
placed database of run ``place-w6``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - ``tests/cases/floorplan_macro_r90.tcl`` turns lane bank 0 to R90
     - ``check: macro orientation FAIL``, ``u_seq.lane[0].u_lane.u_ram is R90``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - ``tests/cases/scan_chains_unequal.tcl`` cuts chain 7 from 1,235 to 1,112 flops
     - ``check: scan chains FAIL (lengths 1234 1235 1236 1236 1234 1235 1234 1112)``, exit 1
   * - ``scripts/check_flow_log.sh``
     - a misspelt port in a trial copy of the flow's constraints
     - the STA warnings for objects not found are reported and the stage fails
   * - the end-of-placement checks in ``flow/scripts/place.tcl``
     - trial copies without the AGU input delays, with two predictor banks overlapping, and without the supply
       connections
     - ``check_setup`` reports 368 unconstrained endpoints; ``check_placement`` fails on the overlap; the supply
       check fails on the unconnected VDD pin
   * - ``murphi/run.sh``
     - a model with a planted fault (a stalled scatter writing the window every cycle; a sequencer entry
       selectable at reservation), a syntax error, a missing tool and a time-out
     - each makes the script exit non-zero with one line naming the model

The last three rows were run on trial copies that are not kept; the first two can be repeated from
``tests/cases/``.

The checks of the routed database and of the netlist were run on their cases with the routed database and netlist
of run ``route-1`` (``make route-check-cases`` and ``make own-check-cases``, which fail unless the check fails):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - bad input
     - result
   * - ``scripts/check_clock_layers.tcl``
     - ``tests/cases/clock_trunk_low.tcl`` adds a 20 µm M4 run to ``clknet_0_clk``
     - trunk wire below M6 rises from 3,174.9 µm to 3,194.9 µm, exit 1; the check fails on the routed database as
       well, so this case shows only that the added wire is counted
   * - ``scripts/check_padding.tcl``
     - ``tests/cases/padding_abutted.tcl`` moves a cell against a padded flop
     - ``FAIL 1 cells within one site of a padded cell``, exit 1 (the routed database passes)
   * - ``scripts/check_reserved_tracks.tcl``
     - ``tests/cases/reserved_track_wire.tcl`` adds a signal wire on a reserved M6 track
     - ``on a reserved track: signal 1``, exit 1 (the routed database passes)
   * - ``scripts/check_skew.tcl``
     - ``tests/cases/skew_late_leaf.tcl`` delays one leaf
     - the routed database fails the check too (116.8 ps), so the case was also run on the database after the
       clock tree, which passes at 58.3 ps: its copy reads ``FAIL clk skew slow 130.4 ps``, exit 1
   * - ``scripts/check_vt.tcl``
     - ``tests/cases/vt_slvt_heavy.tcl`` swaps a third of the cells to SLVT
     - ``FAIL SLVT 33.3% of 74830 instances``, exit 1 (the routed database passes at 0.03%)
   * - ``scripts/scan_sim.py``
     - ``tests/cases/scan_link_skipped.py`` reconnects one flop's SI past its neighbour on chain 3
     - ``chain 3 FAIL ... 124 of 256 bits wrong``, exit 1; the routed netlist passes on all eight chains
   * - ``scripts/xcheck.sh``
     - ``tests/cases/xcheck_reset_removed.sh`` removes the reset of ``iss_live`` in a copy of ``vdp_out.v``
     - ``FAIL 3363 unknown output values in 640 cycles after reset``, exit 1; the RTL passes
