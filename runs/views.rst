Hand-off views
==============

The views of ``make views`` were written from the finished database of run ``route-1`` (the database before the
hold repair round, on which ``signoff-1`` and ``signoff-2`` were run) with the scripts of this change:

.. code-block:: text

   FLOW_BUILD=<scratch folder> VIEWS_SOURCE=<route-1's build folder> NUM_THREADS=2 make view-files

``view-files`` is the part of ``views`` that does not rebuild ``finish``, so that the views of an existing
database can be written into another folder. Over three runs the stages took 58 to 64 s (abstract), 51 to
53 s (SPEF), 51 to 57 s (each Liberty model) and 71 to 82 s (each SDC) at two threads. The three Liberty models
and the two SDC files are byte for byte the ones that the scripts of commit 720fb1f wrote from the same database.

Pin order
---------

The order of the pins on each edge is now committed text, ``constraints/pins_west.txt``, ``pins_east.txt`` and
``pins_south.txt``, one port a line, and ``flow/scripts/pins.tcl`` places the pins in that order instead of
sorting the ports itself. The three files were written once from the order that the sorting gave on the floorplan
of the same netlist. The spreading over each edge, the layers (M4 and M6 in turn on the west and east edges, M5 on
the south edge) and the tracks are computed as before; on the south edge the names before ``clk`` go west of it
and the rest east.

The floorplan stage was run with the new ``pins.tcl`` into a folder of its own (``make floorplan``, synthesis
included, 1_synth.v identical to that of ``build/vdp``) and every pin of its ``2_floorplan.odb`` was compared with
``build/vdp/2_floorplan.odb``, written by the previous ``pins.tcl``: name, direction, placement status, layer and
box in database units, one line a pin box, sorted by name.

.. code-block:: text

   dump: 1248 pin boxes of 1248 ports from 2_floorplan.odb (previous pins.tcl)
   dump: 1248 pin boxes of 1248 ports from 2_floorplan.odb (committed order)
   cmp: identical

The floorplan's own order files (``pin_order_west.txt`` and so on in the build folder) are identical too. With
``agu_addr[0]`` and ``agu_addr[1]`` swapped in a copy of ``pins_west.txt``, the same comparison reports exactly
those two pins, each on the other's layer and track. A copy that names ``agu_addr[2]`` twice stops the floorplan
(``the order files hold 1248 names, 1247 of them distinct, for 1248 ports``), and so does one with a misspelt port
(``names agu_adr[1], which is no port of the design``).

The floorplan stage of the Makefile does not yet list the three order files among its inputs, so a change to them
alone does not rerun it.

Abstract
--------

The abstract that commit 720fb1f wrote was read against the hand-off list:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - requirement
     - before
     - finding
   * - the L, with the notch obstructed on every layer
     - partly
     - the notch was obstructed on the 20 routing, device and implant layers that the abstract named, not on
       the ten cut layers V0 to V9; the read-back checked routing layers only
   * - M6 and M7 open on the reserved tracks, obstructed elsewhere over the block
     - yes, unchecked
     - the bands were right, but nothing checked that they are free of the block's shapes or that the arms are
       obstructed everywhere else
   * - signal pins at their routed places and layers
     - yes, unchecked
     - every pin matched the database; nothing compared them
   * - supply pins on M8 and M9
     - no
     - VDD and VSS had only their 22 M9 straps each
   * - pin order
     - partly
     - west and east only, and not compared with any committed order

``views.tcl`` now obstructs the notch on every layer of the technology, cut layers included, adds the M8 straps
of each supply net to its pin, and checks the abstract it has written:

- every layer has an obstruction that holds the whole notch;
- across the tracks of M6 and M7, each arm is obstructed from edge to edge but for exactly one band a reserved
  track (out to the wires of the tracks beside it), and every obstruction runs the arm's whole length;
- no shape of the block on M6 or M7 (signal and clock wires and vias, supply wires and via stacks, pins, and cell
  or macro geometry, which the kit's masters do not have) reaches into an open band;
- every pin of the abstract equals the database's: signal pins shape for shape, supply pins as their M9 pins and
  their M8 straps;
- the pins of each edge, sorted south to north or west to east, are in the committed order; the west, east and
  south order files of the views are written from the database with each pin's layer and position.

.. code-block:: text

   views: M6 open on 493 reserved tracks, none of 158929 block shapes in them
   views: M7 open on 740 reserved tracks, none of 65469 block shapes in them
   views: abstract 236.520 x 157.680 um, notch 94.608 78.84 236.52 157.68 um obstructed on all 30 layers
   views: 1250 pins as in the database, by layer M4 573, M6 572, M5 103, M8 2, M9 2
   views: west edge 370 pins in the committed order
   views: east edge 775 pins in the committed order
   views: south edge 103 pins in the committed order

The 224,398 shapes on M6 and M7 are the ones that ``check_reserved_tracks`` counts on the same database. The new
abstract differs from the old one only by the M8 shapes of the two supply pins and the cut layers of the notch.

Each check was run once on a bad input, the first five by their procedures on doctored copies of the abstract:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result
   * - the notch rectangle taken off V3
     - notch open on ``V3``
   * - one M6 obstruction strip removed
     - ``M6 in the arm 0 0 236520 78840 is open on 246 bands, expected 247``
   * - a rectangle over the first two reserved M7 tracks
     - ``M7 in the arm 0 0 236520 78840 is open on 738 bands, expected 740``
   * - the open bands widened by 1 nm on each side
     - 83,249 of 158,929 M6 shapes and 35,305 of 65,469 M7 shapes reach into them, the first
       ``_00061_ on M6 at (101.132 2.944 101.308 2.976) um``
   * - ``agu_addr[0]`` moved by 1 nm; the M8 straps left out of the supply pins
     - ``agu_addr[0] differs from the database``; ``VDD differs``, ``VSS differs``
   * - ``agu_addr[0]`` and ``agu_addr[1]`` swapped in a copy of ``pins_west.txt``, the abstract step run
     - ``the west edge of the database is not in the order of constraints/pins_west.txt``, exit 1

The widened bands show that the block's wires on the tracks next to a reserved one come right up to the band's
edge, so the bands cannot be made wider.

Liberty against the block's own timing
--------------------------------------

Each Liberty model was compared, port by port, with the block's own timing at the same corner. The block was timed
in OpenROAD, one session a corner, with that corner's libraries only, the database of ``route-1``, the views' SPEF
and the views' copy of the functional constraints (``vdp_func.sdc`` without ``set_driving_cell``), with on-chip
variation analysis and propagated clocks, in three settings one after the other:

- model: derates set to 1 and no external load, which is what ``write_timing_model`` sees;
- OCV: the 5% derates (10% on the register files) and 4 fF on every output, as signed off;
- sign-off: as OCV, with ``BUFx4_ASAP7_75t_L`` driving every input, the clock included, as signed off.

For each input the value is that of the model's own arc, taken over every path from the port to a register or
clock gate: the port-to-register delay less the capture clock's latency plus the setup time, or the latency less
the delay plus the hold time, the largest over the paths. For each output it is the latest arrival at the port
after the launching clock edge. The Liberty values are the scalar setup and hold constraints (the larger of
rise and fall) and the clock-to-output tables at 4 fF plus the pin's own capacitance, which is the load that
OpenSTA gives a model's output pin: a wrapper netlist around the slow model, with 4 fF on ``lsu_vio_ready``,
reported 36.149 fF and 654.0 ps, the table's value there.

With the model settings, every setup, hold and clock-to-output value equals the Liberty's within 0.01 ps at all
three corners. The differences below are therefore what the views leave out. Times are in ps from the rising edge
at the block's ``clk`` pin; a larger setup or hold value is a harder requirement.

SS, 0.63 V, 100 C (``vdp_slow.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 77.6 (``agu_valid``), 101.2, 95.2, +18 to +28, -4 to +29
   ``agu_*`` in, hold, 369, 256.9 (``agu_rob[3]``), 275.2, 286.4, +18 to +26, +24 to +57
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -122.3 (``lsu_rpl_ready``), -100.8, -127.8, +21, -6 to -1
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 190.9 (``lsu_iss_ready``), 212.3, 241.0, +21 to +22, +50 to +55
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 140.4 (``lsu_vio_valid``), 176.1, 166.2, +17 to +36, -7 to +27
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 247.1 (``lsu_cmt_rob[2]``), 268.3, 302.0, +18 to +28, +28 to +61
   ``lsu_sqh_*`` in, setup, 15, 29.9 (``lsu_sqh_first[0]``), 55.5, 46.5, +19 to +27, -8 to +29
   ``lsu_sqh_*`` in, hold, 15, 233.2 (``lsu_sqh_first[5]``), 249.8, 272.0, +17 to +24, +31 to +55
   ``apb_*`` in, setup, 45, 268.1 (``apb_psel``), 288.8, 289.6, +8 to +21, +9 to +22
   ``apb_*`` in, hold, 45, 30.3 (``apb_pwdata[1]``), 38.1, 37.0, +8 to +9, +1 to +10
   ``scan_in``, setup, 7, -143.1 (``scan_in[5]``), -122.9, -145.9, +17 to +21, -6 to +11
   ``scan_in``, hold, 7, 241.5 (``scan_in[0]``), 262.2, 288.0, +18 to +22, +34 to +53
   ``apb_*`` out, clock to output, 34, 314.5 (``apb_pready``), 309.6, 314.7, -9 to -3, -4 to +2
   ``agu_ready``, clock to output, 1, 729.1 (``agu_ready``), 760.8, 798.2, +32, +69
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 915.0 (``lsu_iss_addr[263]``), 942.4, 979.4, +16 to +40, +53 to +77
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 654.0 (``lsu_vio_ready``), 681.3, 720.2, +24 to +27, +61 to +66
   ``lsu_sqh_ready``, clock to output, 1, 557.8 (``lsu_sqh_ready``), 581.4, 618.9, +24, +61
   ``scan_out``, clock to output, 7, 490.5 (``scan_out[7]``), 513.8, 550.8, +0 to +23, +37 to +60

TT, 0.70 V, 25 C (``vdp_typical.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 44.9 (``agu_valid``), 63.0, 60.4, +14 to +21, +1 to +19
   ``agu_*`` in, hold, 369, 193.7 (``agu_rob[3]``), 208.1, 213.2, +14 to +20, +16 to +37
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -104.7 (``lsu_rpl_ready``), -88.5, -104.0, +16, +1 to +3
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 152.3 (``lsu_iss_ready``), 168.2, 184.2, +16, +32 to +35
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 93.1 (``lsu_vio_valid``), 120.0, 113.9, +13 to +27, +0 to +24
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 204.3 (``lsu_cmt_rob[2]``), 220.6, 240.5, +14 to +23, +22 to +42
   ``lsu_sqh_*`` in, setup, 15, 13.6 (``lsu_sqh_first[0]``), 33.1, 28.3, +14 to +20, -1 to +22
   ``lsu_sqh_*`` in, hold, 15, 178.5 (``lsu_sqh_first[5]``), 191.2, 203.0, +13 to +18, +21 to +36
   ``apb_*`` in, setup, 45, 200.5 (``apb_psel``), 216.1, 216.8, +5 to +16, +6 to +17
   ``apb_*`` in, hold, 45, 26.1 (``apb_pwdata[0]``), 31.9, 30.8, +6, +1 to +7
   ``scan_in``, setup, 7, -120.6 (``scan_in[5]``), -105.4, -118.5, +13 to +16, +0 to +10
   ``scan_in``, hold, 7, 196.0 (``scan_in[0]``), 211.7, 225.8, +14 to +16, +22 to +34
   ``apb_*`` out, clock to output, 34, 222.8 (``apb_pready``), 222.5, 225.9, -6 to +0, -2 to +3
   ``agu_ready``, clock to output, 1, 573.1 (``agu_ready``), 598.3, 620.3, +25, +47
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 681.9 (``lsu_iss_addr[263]``), 703.1, 724.8, +13 to +31, +35 to +52
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 501.0 (``lsu_vio_ready``), 523.1, 546.6, +18 to +22, +40 to +46
   ``lsu_sqh_ready``, clock to output, 1, 427.2 (``lsu_sqh_ready``), 445.5, 467.5, +18, +40
   ``scan_out``, clock to output, 7, 384.8 (``scan_out[7]``), 403.0, 424.6, +2 to +18, +24 to +40

FF, 0.77 V, 0 C (``vdp_fast.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 30.5 (``agu_valid``), 45.6, 44.5, +12 to +17, +3 to +15
   ``agu_*`` in, hold, 369, 164.6 (``agu_addr[63]``), 178.8, 189.8, +12 to +16, +12 to +27
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -93.1 (``lsu_rpl_ready``), -80.1, -90.2, +13, +3 to +5
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 133.2 (``lsu_iss_ready``), 146.0, 156.0, +13, +23 to +25
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 95.2 (``lsu_vio_gather_pc[4]``), 118.8, 109.6, +11 to +24, +2 to +22
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 179.9 (``lsu_cmt_rob[2]``), 193.4, 205.8, +11 to +19, +17 to +31
   ``lsu_sqh_*`` in, setup, 15, 9.3 (``lsu_sqh_first[0]``), 25.4, 22.4, +11 to +16, +2 to +19
   ``lsu_sqh_*`` in, hold, 15, 157.7 (``lsu_sqh_last[0]``), 172.6, 183.4, +10 to +16, +15 to +27
   ``apb_*`` in, setup, 45, 165.3 (``apb_psel``), 178.2, 178.6, +4 to +13, +5 to +13
   ``apb_*`` in, hold, 45, 25.9 (``apb_pwdata[0]``), 30.4, 29.4, +4 to +5, +1 to +5
   ``scan_in``, setup, 7, -105.7 (``scan_in[5]``), -93.4, -101.6, +11 to +13, +3 to +9
   ``scan_in``, hold, 7, 167.3 (``scan_in[0]``), 180.2, 189.1, +11 to +13, +16 to +25
   ``apb_*`` out, clock to output, 34, 171.8 (``apb_pready``), 171.7, 174.0, -3 to +0, -1 to +2
   ``agu_ready``, clock to output, 1, 482.7 (``agu_ready``), 504.1, 518.5, +21, +36
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 548.3 (``lsu_iss_go[6]``), 565.4, 579.5, +11 to +25, +25 to +39
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 415.9 (``lsu_vio_ready``), 434.5, 449.5, +15 to +19, +30 to +34
   ``lsu_sqh_ready``, clock to output, 1, 351.1 (``lsu_sqh_ready``), 366.4, 380.8, +15, +30
   ``scan_out``, clock to output, 7, 324.1 (``scan_out[7]``), 339.5, 353.6, +3 to +15, +17 to +29

A path from the SS session, in the sign-off setting, shows the modelled drivers that the views leave out:

.. code-block:: text

     34.65   34.65 ^ clk (in)
    500.00  868.04 v input external delay
      3.96  872.00 v agu_addr[229] (in)
      0.22 1088.55 v u_in.s1_addr[229]_reg/D (SDFHx1_ASAP7_75t_L)
    -19.24 1522.94   library setup time

and the Liberty's hold arc of the worst commit input at SS, which the block's own timing gives as 247.15 ps with
the model settings and 302.01 ps as signed off:

.. code-block:: text

    pin("lsu_cmt_rob[2]") {
        timing_type : hold_rising;
          values("226.20706");
          values("247.14772");

What the comparison shows:

- The views carry no on-chip variation. The block's 5% derates make its requirements harder than the Liberty's by
  up to 36 ps for setup, 28 ps for hold and 40 ps for clock to output at SS (27, 23 and 31 ps at TT; 24, 19 and
  25 ps at FF). A core that times the block from its views has to add that margin or derate the model's arcs.
- The modelled ``BUFx4_ASAP7_75t_L`` on ``clk`` adds 34.5 ps at SS (20.3 at TT, 13.2 at FF) to every register's
  clock, and the one on each data input about 4 ps to 36 ps to the data. The views leave both out, as they
  should: the core's own drivers take their place.
- The clock-to-output arcs hold only the latest arrival. The earliest arrival at the same port (model settings)
  is up to 492 ps earlier at SS and 287 ps at FF on the issue and replay outputs (306 and 219 ps on
  ``agu_ready``, 131 and 84 ps on ``lsu_cmt_ready`` and ``lsu_sqh_ready``, 98 and 51 ps on the APB outputs),
  because a select from the output stage's control is the late path and the data register alone the early one.
  A hold check in the core that reads the views takes the late value and is that much too optimistic; the
  outputs' hold is what the block's own sign-off checks against a minimum output delay of 0 (see the chapter
  Integration notes).
- ``scan_in[3]`` and ``scan_out[2]`` meet APB registers at the ends of chains 3 and 2, which run on ``apb_clk``
  in functional mode, so their paths are crossings under the 1.25 ns bound; they were left out of the comparison,
  as were ``rst_n`` and ``apb_rst_n``, whose paths are bounded by the same maximum delay rather than by a budget.
- With an ideal clock in the core, OpenSTA takes the model's clock tree path out of its arcs (``macro clock tree
  delay -261.664`` against the setup arc, 269.1 ps instead of 654.0 ps for ``lsu_vio_ready`` at SS); with a
  propagated clock the arcs are used whole.

Clock insertion
---------------

The models carry the insertion of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` on its pin.
The block's own register clock pins (flops, without clock gates and register files, as sign-off's mean) were
measured in the same sessions:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - Liberty ``clk``, min to max (rise)
     - registers, min, mean and max, model settings
     - mean as signed off (``BUFx4`` on ``clk``)
     - ``apb_clk``: Liberty min to max; registers' mean
   * - SS
     - 261.7 to 384.9
     - 265.3, 307.8, 380.3
     - 342.7
     - 82.5 to 92.2; 86.9
   * - TT
     - 200.3 to 315.7
     - 203.1, 238.2, 311.8
     - 258.8
     - 62.1 to 69.8; 65.6
   * - FF
     - 164.3 to 276.8
     - 166.8, 198.2, 273.4
     - 211.6
     - 50.6 to 56.5; 53.1

The mean as signed off is sign-off's ``clock_arrival_clk_func`` figure of ``signoff-2`` to 0.01 ps. The models
do not carry the mean, from which the port budgets count; it lies 77 ps (SS), 78 ps (TT) and 79 ps (FF) below
their ``max_clock_tree_path``.

Views of route-5
----------------

The views of route-5's finished database (``runs/release.rst``) were compared with the block's own timing by
``scripts/compare_views.tcl``, one session a corner with the method and the three settings above, as
``make views-compare`` runs it; the three sessions were started by hand side by side. The script fails when a model-setting value differs from the
Liberty by more than 0.01 ps, when an input is missing or when a value cannot be computed. On views written from
route-5's ``5_route.odb`` while the script was written, with a copy of the slow model in which the rise setup of ``agu_scatter`` was raised by 1 ps (``tests/cases/views_arc_changed.sh``,
``make views-compare-case``), it reported

.. code-block:: text

   compare_views: slow setup of agu_scatter, rise from clk: block -119.746 ps, Liberty -118.746 ps
   compare_views: FAIL slow model settings differ from the Liberty by more than 0.01 ps on 1 of 3436 arcs

On route-5 every one of the 3,436 arcs of each model equals the block's timing at model settings within 0.01 ps.
``scan_in[3]`` starts chain 3 on an APB register and was left out, with ``rst_n`` and ``apb_rst_n``. Chain 2 now
ends on a core register, so ``scan_out[2]`` is compared (eight ``scan_out`` ports against seven in route-1). Each
session took 21 to 23 minutes on one thread. These views must not be handed over, because route-5's netlist is not
equivalent to the RTL.

SS, 0.63 V, 100 C (``vdp_slow.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 82.6 (``agu_valid``), 103.9, 98.3, +19 to +30, -2 to +23
   ``agu_*`` in, hold, 369, 258.4 (``agu_rob[1]``), 276.6, 289.0, +18 to +24, +28 to +54
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -136.6 (``lsu_iss_ready``), -111.4, -134.5, +25, -1 to +2
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 186.1 (``lsu_rpl_ready``), 209.9, 242.0, +24 to +26, +55 to +56
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 77.5 (``lsu_vio_valid``), 111.8, 103.9, +19 to +34, -4 to +33
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 243.7 (``lsu_vio_scatter_pc[10]``), 264.3, 279.4, +19 to +27, +24 to +56
   ``lsu_sqh_*`` in, setup, 15, 138.1 (``lsu_sqh_first[0]``), 177.2, 153.5, +24 to +39, +0 to +18
   ``lsu_sqh_*`` in, hold, 15, 235.0 (``lsu_sqh_last[4]``), 253.7, 282.1, +19 to +27, +38 to +58
   ``apb_*`` in, setup, 45, 326.5 (``apb_psel``), 350.0, 349.8, +9 to +24, +9 to +23
   ``apb_*`` in, hold, 45, 14.7 (``apb_penable``), 23.2, 23.6, +8 to +11, +5 to +11
   ``scan_in``, setup, 7, -82.4 (``scan_in[4]``), -56.6, -79.1, +22 to +26, +0 to +11
   ``scan_in``, hold, 7, 196.9 (``scan_in[1]``), 219.2, 245.7, +22 to +25, +40 to +53
   ``apb_*`` out, clock to output, 34, 307.6 (``apb_pready``), 303.1, 308.4, -9 to -4, -5 to +1
   ``agu_ready``, clock to output, 1, 652.5 (``agu_ready``), 681.5, 715.8, +29, +63
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 863.4 (``lsu_rpl_addr[234]``), 889.0, 925.1, +16 to +39, +52 to +75
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 591.4 (``lsu_vio_ready``), 618.4, 654.5, +25 to +27, +59 to +63
   ``lsu_sqh_ready``, clock to output, 1, 554.5 (``lsu_sqh_ready``), 579.6, 614.0, +25, +59
   ``scan_out``, clock to output, 8, 472.7 (``scan_out[7]``), 494.7, 529.1, +0 to +22, +34 to +56

TT, 0.70 V, 25 C (``vdp_typical.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 55.0 (``agu_valid``), 71.4, 67.0, +14 to +22, +2 to +15
   ``agu_*`` in, hold, 369, 192.6 (``agu_rob[1]``), 206.7, 213.5, +14 to +18, +19 to +36
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -121.0 (``lsu_iss_ready``), -102.1, -116.1, +18 to +19, +2 to +5
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 154.6 (``lsu_rpl_ready``), 172.5, 192.4, +18 to +19, +37 to +38
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 47.6 (``lsu_vio_valid``), 73.4, 67.9, +14 to +26, +1 to +24
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 182.1 (``lsu_vio_scatter_pc[10]``), 197.7, 207.6, +14 to +20, +18 to +38
   ``lsu_sqh_*`` in, setup, 15, 77.6 (``lsu_sqh_first[0]``), 106.5, 92.0, +17 to +29, +3 to +16
   ``lsu_sqh_*`` in, hold, 15, 180.8 (``lsu_sqh_last[4]``), 194.9, 211.8, +14 to +20, +26 to +40
   ``apb_*`` in, setup, 45, 224.2 (``apb_psel``), 240.9, 241.5, +6 to +17, +6 to +17
   ``apb_*`` in, hold, 45, 14.4 (``apb_penable``), 20.6, 21.1, +6 to +8, +4 to +8
   ``scan_in``, setup, 7, -83.3 (``scan_in[4]``), -64.3, -76.3, +16 to +19, +3 to +11
   ``scan_in``, hold, 7, 160.0 (``scan_in[1]``), 176.6, 192.1, +17 to +19, +26 to +35
   ``apb_*`` out, clock to output, 34, 218.5 (``apb_pready``), 218.0, 221.6, -6 to -1, -2 to +3
   ``agu_ready``, clock to output, 1, 499.1 (``agu_ready``), 521.3, 542.2, +22, +43
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 665.7 (``lsu_rpl_addr[196]``), 686.1, 708.8, +13 to +30, +36 to +53
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 444.3 (``lsu_vio_ready``), 464.6, 487.3, +20, +40 to +43
   ``lsu_sqh_ready``, clock to output, 1, 429.6 (``lsu_sqh_ready``), 449.1, 470.0, +20, +40
   ``scan_out``, clock to output, 8, 356.9 (``scan_out[7]``), 373.7, 394.5, +2 to +17, +23 to +38

FF, 0.77 V, 0 C (``vdp_fast.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 44.2 (``agu_valid``), 57.8, 55.4, +12 to +17, +4 to +12
   ``agu_*`` in, hold, 369, 156.3 (``agu_rob[3]``), 168.1, 175.5, +12 to +14, +15 to +26
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -111.8 (``lsu_iss_ready``), -96.6, -105.2, +15, +5 to +7
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 140.1 (``lsu_rpl_ready``), 155.1, 167.6, +15, +27
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 30.6 (``lsu_vio_valid``), 51.6, 48.4, +11 to +21, +3 to +20
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 148.8 (``lsu_vio_scatter_pc[10]``), 161.9, 169.9, +12 to +16, +14 to +27
   ``lsu_sqh_*`` in, setup, 15, 47.0 (``lsu_sqh_first[0]``), 70.2, 61.2, +14 to +23, +6 to +15
   ``lsu_sqh_*`` in, hold, 15, 149.4 (``lsu_sqh_last[4]``), 162.6, 171.8, +12 to +16, +21 to +29
   ``apb_*`` in, setup, 45, 177.1 (``apb_psel``), 190.5, 191.0, +5 to +13, +5 to +14
   ``apb_*`` in, hold, 45, 17.0 (``apb_penable``), 21.8, 22.4, +5 to +6, +4 to +7
   ``scan_in``, setup, 7, -80.3 (``scan_in[7]``), -66.1, -70.4, +13 to +15, +5 to +10
   ``scan_in``, hold, 7, 139.9 (``scan_in[1]``), 153.3, 163.2, +13 to +15, +19 to +26
   ``apb_*`` out, clock to output, 34, 168.7 (``apb_pready``), 168.5, 170.9, -3 to +0, -1 to +2
   ``agu_ready``, clock to output, 1, 411.8 (``agu_ready``), 430.3, 444.0, +19, +32
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 556.9 (``lsu_rpl_addr[196]``), 573.7, 588.3, +12 to +25, +27 to +40
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 360.3 (``lsu_vio_ready``), 376.9, 391.6, +16 to +17, +30 to +31
   ``lsu_sqh_ready``, clock to output, 1, 358.6 (``lsu_sqh_ready``), 375.1, 388.8, +16, +30
   ``scan_out``, clock to output, 8, 290.9 (``scan_out[7]``), 304.6, 318.3, +3 to +14, +17 to +27

Clock insertion on route-5, in the same sessions (9,799 register clock pins of ``clk``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - Liberty ``clk``, min to max (rise)
     - registers, min, mean and max, model settings
     - mean as signed off (``BUFx4`` on ``clk``)
     - ``apb_clk``: Liberty min to max; registers' mean
   * - SS
     - 275.0 to 357.9
     - 281.3, 317.0, 350.1
     - 349.4
     - 81.4 to 91.6; 86.2
   * - TT
     - 210.8 to 272.6
     - 213.9, 241.5, 267.1
     - 261.3
     - 61.3 to 69.4; 65.1
   * - FF
     - 171.6 to 224.3
     - 174.1, 198.2, 220.2
     - 211.2
     - 50.0 to 56.2; 52.9

The differences are those of route-1 within a few picoseconds: up to 39 ps for setup, 27 ps for hold and 39 ps for
clock to output between the OCV setting and the models at SS. The mean as signed off equals sign-off's
``clock_arrival_clk_func`` of ``signoff-3`` (349.4, 261.3 and 211.2 ps).

Views of route-6
----------------

The views of release 1.0 were written by ``make views`` from route-6's finished database (``runs/route_6.rst``)
and compared with the block's own timing by ``make views-compare`` in the same folder, one session a corner on
one thread, while the sign-off runs went on beside it. Each session took 21 to 28 minutes.

.. code-block:: text

   compare_views: ok slow model settings equal the Liberty within 0.01 ps on 3436 arcs
   compare_views: ok typical model settings equal the Liberty within 0.01 ps on 3436 arcs
   compare_views: ok fast model settings equal the Liberty within 0.01 ps on 3436 arcs

``scan_in[3]`` still starts chain 3 on an APB register and was left out, with ``rst_n`` and ``apb_rst_n``. No
chain ends on an APB register, so all eight ``scan_out`` ports are compared.

SS, 0.63 V, 100 C (``vdp_slow.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 153.2 (``agu_valid``), 177.6, 153.6, +21 to +30, -5 to +5
   ``agu_*`` in, hold, 369, 215.6 (``agu_addr[203]``), 237.3, 266.9, +19 to +25, +49 to +55
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -134.5 (``lsu_iss_ready``), -111.8, -136.7, +22 to +23, -3 to -2
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 175.4 (``lsu_rpl_ready``), 197.4, 227.9, +22 to +23, +52 to +53
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 100.4 (``lsu_vio_valid``), 135.2, 132.4, +20 to +35, -5 to +32
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 238.8 (``lsu_vio_scatter_pc[6]``), 260.0, 273.5, +20 to +25, +27 to +55
   ``lsu_sqh_*`` in, setup, 15, 141.0 (``lsu_sqh_first[0]``), 176.6, 152.0, +26 to +36, +1 to +11
   ``lsu_sqh_*`` in, hold, 15, 199.5 (``lsu_sqh_last[3]``), 220.5, 250.6, +21 to +25, +50 to +55
   ``apb_*`` in, setup, 45, 248.3 (``apb_psel``), 270.3, 271.2, +11 to +22, +11 to +23
   ``apb_*`` in, hold, 45, 47.9 (``apb_penable``), 57.0, 57.6, +9 to +12, +9 to +13
   ``scan_in``, setup, 7, -86.2 (``scan_in[2]``), -60.8, -85.9, +19 to +25, -6 to +0
   ``scan_in``, hold, 7, 193.9 (``scan_in[0]``), 216.3, 245.7, +20 to +24, +50 to +54
   ``apb_*`` out, clock to output, 34, 367.3 (``apb_pslverr``), 374.5, 378.9, +2 to +7, +6 to +12
   ``agu_ready``, clock to output, 1, 655.0 (``agu_ready``), 686.0, 719.5, +31, +65
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 855.6 (``lsu_iss_addr[289]``), 887.7, 921.3, +24 to +32, +58 to +66
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 619.4 (``lsu_vio_ready``), 646.8, 682.0, +24 to +27, +58 to +63
   ``lsu_sqh_ready``, clock to output, 1, 602.5 (``lsu_sqh_ready``), 622.4, 655.9, +20, +53
   ``scan_out``, clock to output, 8, 551.2 (``scan_out[6]``), 567.8, 601.4, +10 to +17, +44 to +50

TT, 0.70 V, 25 C (``vdp_typical.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 100.1 (``agu_valid``), 118.3, 103.8, +15 to +22, +0 to +7
   ``agu_*`` in, hold, 369, 169.8 (``agu_addr[203]``), 186.0, 203.8, +14 to +19, +32 to +38
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -114.7 (``lsu_rpl_ready``), -98.2, -113.3, +17, +1 to +2
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 142.0 (``lsu_rpl_ready``), 158.8, 177.2, +17, +35
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 64.1 (``lsu_vio_valid``), 90.6, 88.7, +15 to +26, +0 to +25
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 179.6 (``lsu_vio_scatter_pc[6]``), 196.2, 204.4, +15 to +19, +20 to +37
   ``lsu_sqh_*`` in, setup, 15, 75.8 (``lsu_sqh_first[0]``), 101.5, 86.5, +19 to +26, +4 to +11
   ``lsu_sqh_*`` in, hold, 15, 161.6 (``lsu_sqh_first[5]``), 178.0, 196.4, +16 to +19, +33 to +37
   ``apb_*`` in, setup, 45, 177.9 (``apb_psel``), 194.1, 194.5, +8 to +16, +8 to +17
   ``apb_*`` in, hold, 45, 37.3 (``apb_penable``), 44.0, 44.4, +7 to +9, +7 to +10
   ``scan_in``, setup, 7, -86.4 (``scan_in[2]``), -67.8, -83.0, +14 to +19, -1 to +3
   ``scan_in``, hold, 7, 157.0 (``scan_in[0]``), 174.0, 191.5, +15 to +18, +33 to +36
   ``apb_*`` out, clock to output, 34, 263.5 (``apb_pslverr``), 268.9, 272.1, +2 to +5, +5 to +9
   ``agu_ready``, clock to output, 1, 507.6 (``agu_ready``), 531.6, 552.1, +24, +45
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 642.5 (``lsu_rpl_addr[234]``), 666.9, 687.4, +18 to +25, +39 to +45
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 464.6 (``lsu_vio_ready``), 485.3, 507.5, +19 to +21, +39 to +43
   ``lsu_sqh_ready``, clock to output, 1, 459.1 (``lsu_sqh_ready``), 474.9, 495.3, +16, +36
   ``scan_out``, clock to output, 8, 406.0 (``scan_out[6]``), 419.0, 439.5, +8 to +13, +29 to +34

FF, 0.77 V, 0 C (``vdp_fast.lib``):

.. csv-table::
   :header: "ports", "arc", "ports compared", "Liberty, worst port", "block, OCV", "block, sign-off",
            "OCV minus Liberty", "sign-off minus Liberty"
   :widths: 22, 10, 8, 20, 8, 8, 12, 12

   ``agu_*`` in, setup, 369, 75.7 (``agu_valid``), 90.4, 81.3, +12 to +17, +2 to +8
   ``agu_*`` in, hold, 369, 145.0 (``agu_addr[314]``), 158.5, 170.2, +12 to +15, +24 to +27
   "``lsu_iss_ready``, ``lsu_rpl_ready``", setup, 2, -102.0 (``lsu_iss_ready``), -88.6, -98.1, +13, +4
   "``lsu_iss_ready``, ``lsu_rpl_ready``", hold, 2, 125.9 (``lsu_rpl_ready``), 139.3, 151.2, +13 to +14, +25
   "``lsu_cmt_*``, ``lsu_vio_*`` in", setup, 41, 44.3 (``lsu_vio_valid``), 66.0, 65.0, +12 to +22, +3 to +21
   "``lsu_cmt_*``, ``lsu_vio_*`` in", hold, 41, 148.4 (``lsu_vio_scatter_pc[6]``), 162.3, 166.4, +12 to +16, +16 to +27
   ``lsu_sqh_*`` in, setup, 15, 41.7 (``lsu_sqh_first[0]``), 61.8, 52.4, +15 to +20, +6 to +11
   ``lsu_sqh_*`` in, hold, 15, 140.3 (``lsu_sqh_first[5]``), 153.6, 165.5, +13 to +15, +24 to +27
   ``apb_*`` in, setup, 45, 140.7 (``apb_psel``), 153.7, 153.9, +6 to +13, +6 to +13
   ``apb_*`` in, hold, 45, 33.8 (``apb_penable``), 39.1, 39.5, +5 to +7, +6 to +8
   ``scan_in``, setup, 7, -82.5 (``scan_in[2]``), -67.7, -77.3, +12 to +15, +2 to +5
   ``scan_in``, hold, 7, 135.9 (``scan_in[0]``), 150.0, 161.3, +12 to +15, +24 to +26
   ``apb_*`` out, clock to output, 34, 202.2 (``apb_pslverr``), 206.6, 208.9, +2 to +4, +4 to +7
   ``agu_ready``, clock to output, 1, 424.2 (``agu_ready``), 444.4, 457.9, +20, +34
   "``lsu_iss_*``, ``lsu_rpl_*`` out", clock to output, 714, 533.5 (``lsu_rpl_addr[234]``), 554.7, 568.2, +15 to +21, +28 to +35
   "``lsu_cmt_ready``, ``lsu_vio_ready``", clock to output, 2, 376.4 (``lsu_vio_ready``), 393.3, 407.7, +16 to +17, +29 to +31
   ``lsu_sqh_ready``, clock to output, 1, 377.1 (``lsu_sqh_ready``), 390.5, 404.0, +13, +27
   ``scan_out``, clock to output, 8, 326.2 (``scan_out[7]``), 337.0, 350.5, +7 to +11, +21 to +24

Clock insertion on route-6, in the same sessions (9,799 register clock pins of ``clk``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - Liberty ``clk``, min to max (rise)
     - registers, min, mean and max, model settings
     - mean as signed off (``BUFx4`` on ``clk``)
     - ``apb_clk``: Liberty min to max; registers' mean
   * - SS
     - 265.2 to 344.4
     - 272.1, 307.9, 336.2
     - 339.4
     - 105.6 to 116.0; 110.5
   * - TT
     - 203.0 to 261.1
     - 207.8, 234.9, 255.2
     - 254.4
     - 79.0 to 87.1; 82.8
   * - FF
     - 166.7 to 215.0
     - 170.3, 193.0, 210.3
     - 205.8
     - 63.8 to 69.9; 66.6

Between the OCV setting and the models the block differs by up to 36 ps for setup, 25 ps for hold and 32 ps for
clock to output at SS, 26, 19 and 25 ps at TT, and 22, 16 and 21 ps at FF. The mean as signed off equals
sign-off's ``clock_arrival_clk_func`` of ``signoff-5`` (339.4, 254.4 and 205.8 ps). The insertion is about 10 ps
shorter than route-5's at SS, and ``apb_clk`` about 24 ps longer, since the round after routing put a buffer
between its port and the test clock mux.

Views of release 1.1 (build-1)
------------------------------

``make signoff`` of commit c7aaf2b (``build-1``, ``runs/release.rst``) wrote the views from the ECO's finished
database, in 6 min 6 s, each Liberty model in a session with only its corner loaded. ``make views-compare`` then
ran on them in the same folder, one session a corner, and printed for each corner ``compare_views: ok ... model
settings equal the Liberty within 0.01 ps on 3436 arcs``. Their sizes: ``vdp.gds`` 166.8 MB, ``vdp.spef``
208.5 MB, ``vdp.v`` 8.8 MB, ``vdp.lef`` 267 kB, each Liberty model 1.1 MB, ``vdp.sdc`` 511 kB and
``vdp_shift.sdc`` 493 kB. The clock insertion that the three sessions printed:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - Liberty ``clk``, min to max (rise)
     - registers, min, mean and max, model settings
     - mean as signed off (``BUFx4`` on ``clk``)
     - ``apb_clk``: Liberty min to max; registers' mean
   * - SS
     - 269.4 to 346.9
     - 276.3, 310.7, 338.4
     - 342.3
     - 105.9 to 116.8; 111.0
   * - TT
     - 205.9 to 263.7
     - 210.7, 237.2, 257.7
     - 256.6
     - 79.4 to 87.8; 83.3
   * - FF
     - 168.8 to 217.3
     - 172.4, 195.0, 212.6
     - 207.7
     - 64.2 to 70.7; 67.2

The mean as signed off equals sign-off's ``clock_arrival_clk_func`` of ``signoff-10`` (342.3, 256.6 and 207.7 ps).
Against route-6 the registers' mean is 2.8 ps (SS), 2.3 ps (TT) and 2.0 ps (FF) later, and the Liberty range
moved by 2 to 4 ps at each end.

Not done
--------

- The views of route-1 and route-5 are unfit for hand-over: route-1's database is the one before its hold repair
  round, and route-5's netlist is not equivalent to the RTL. Route-6's views are those of release 1.0, build-1's those of
  release 1.1.
- One SPEF is written, which every corner reads, because the kit has one extraction rule set; sign-off's own
  SS, TT and FF files of the same database are the same extraction.
- No Liberty model of the shift mode is written; the scan ports in shift are covered by ``vdp_shift.sdc``.
