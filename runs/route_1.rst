First clock tree and route
==========================

Run ``route-1`` took the placed database of run ``place-w6`` through the clock tree, global and detailed routing,
a hold repair on the routed database, fill and GDS, with the scripts of commit 30cc2e2 and the SLVT fillers added
in the commit that brought this record. Every stage ran at eight threads.

Clock tree
----------

The tree builder made 1,853 buffers (1,736 BUFx24, 161 BUFx12) for 10,319 sinks below 438 roots, one for the port
and one below each clock gate. The register-file clock pins were taken off the clock before the tree and each
macro was given a BUFx8 beside its pin edge, and the balancing script then hung every clock gate, leaf group and
macro buffer on the register tree net whose latency came nearest the mean:

.. code-block:: text

   cts: balance round 0, 0 of 496 groups moved, worst group 51.9 ps from the mean
   cts: balance round 3, 102 of 496 groups moved, worst group 27.9 ps from the mean
   cts: balance round 5, 0 of 496 groups moved, worst group 32.4 ps from the mean

With placement estimates the project's skew check read 58.3 ps at SS and 38.4 ps at FF over 9,831 sinks (32 of
them macro clock pins), and the registers on port paths lay within 29.9 ps of the mean. Setup after repair was
+2.4 ps at SS, hold +5.0 ps at FF.

Hold repair after the tree inserted 9,852 buffers for 6,310 endpoints, so the design grew from 67,768 placed
instances to 74,711 cells with signal pins. Tracing the buffers to their loads shows where they went:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - load of the buffer
     - buffers
   * - scan input (SI) of a flop
     - 4,671
   * - another hold buffer (chains of two or more)
     - 3,615
   * - data input (D) of a flop
     - 831
   * - logic gates
     - 1,422
   * - register-file inputs
     - 194

Most of them are on shift paths, where one flop's QN drives the next flop's SI directly and the SI hold time at FF
exceeds the clock-to-QN delay. The chains were stitched by location after global placement, before the tree
existed, so neighbours in a chain are often on different leaf nets.

Global route
------------

The first global route needed 48 of its 50 extra iterations and 20 minutes, and ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              574360        321057           55.90%             0 /  0 /  0
   M3              753033        388344           51.57%             0 /  0 /  0
   M4              608805        331257           54.41%             0 /  0 /  0
   M5              590727        223022           37.75%             0 /  0 /  0
   M6              394333        160738           40.76%             0 /  0 /  0
   M7              396679         63936           16.12%             0 /  0 /  0
   Total          3317937       1488354           44.86%             0 /  0 /  0

On global-route parasitics 117 endpoints missed setup by up to 117.7 ps and repair brought the worst to +3.8 ps.
Hold, which had been met on placement estimates, read -63.3 ps at SS and -85.2 ps at FF. The worst path ends on a
register whose leaf buffer drives only two flops, 65 µm apart:

.. code-block:: text

     2   37.4   10.2   32.1  207.5 ^ clkbuf_leaf_24_clk_regs/Y (BUFx12_ASAP7_75t_L)
               315.9  105.1  312.7 ^ u_window.slot_valid[1]_reg/CLK (SDFHx1_ASAP7_75t_L)

The clock tree was built and balanced with the M6 and M7 resistance for every clock net, but leaf nets route as
signals and this one went on the lower layers, where the resistance is three to four times as high. Its 105 ps of
wire delay and 316 ps of slew were not in any estimate that the tree saw. Hold repair on these parasitics had not
finished its first iteration over 2,187 endpoints after 25 minutes, so it was stopped, and hold repair was moved
after detailed routing, on extracted parasitics.

Detailed route
--------------

Detailed routing took 55 minutes and ended with no violation, 888,762 µm of signal wire and 1,209,340 vias. On the
extracted parasitics, before any repair, the routed design read:

.. code-block:: text

   eco: before, slow setup -49.4 ps, hold -58.7 ps; fast setup 217.7 ps, hold -80.9 ps

Sign-off of the routed database
-------------------------------

The hold repair round found 2,244 endpoints to repair and added or resized 9,936 cells, and placing them into the
finished wiring left the router with 221,646 violations after its first pass, 99,509 after its second and 81,201
after its third. That round was stopped after 75 minutes, so the whole sign-off run ``signoff-1`` was made on the routed
database before that round, filled and streamed with the same finish script. It took 26 minutes at six threads and
ended ``SIGNOFF FAIL`` with 23 checks passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, lvs, power, parasitics, corners, constrained, sdc,
exceptions, goals) and these failed:

.. code-block:: text

   fail setup/func/SS: -0.049405 ns (at least 0), u_in.s1_addr[229]_reg/QN to u_verdict.s2_wait[34]_reg/D; 8 of 21445 endpoints miss
   fail hold/func/FF: -0.080875 ns (at least 0), u_window.slot[2].rob[3]_reg/QN to u_window.slot_valid[1]_reg/SI; 877 of 21400 endpoints miss
   fail hold/shift/FF: -0.080875 ns (at least 0), u_window.slot[2].rob[3]_reg/QN to u_window.slot_valid[1]_reg/SI; 882 of 21441 endpoints miss
   fail slew/func/TT: 296.26 ps (at most 60), u_window.slot_valid[1]_reg/CLK; 12 of 9883 pins over
   fail slew/func/SS: 340 pins over; worst _66644_/A1 0.6452 ns (at most 0.32), _51933_/B1 0.6439 ns (at most 0.32)
   fail drop/VDD: 4.8737 % (at most 2.5), 34.1 mV at u_seq.lane[7].u_lane.u_ram (194.902, 51.744)
   fail drop/VSS: 6.1246 % (at most 2.5), 42.9 mV at u_seq.lane[2].u_lane.u_ram (178.054, 68.256)
   fail rule/M8.A.1: 13 of 'Min. area of M8 : 7520nm2' at (1.04, 44.56) in vdp, (1.04, 44.88) in vdp, (1.04, 45.20) in vdp and 10 more
   error run: runs/signoff.csv has no row for noeco: run once with --record, and commit it

The flow's own slack on the extracted parasitics had read the same -49.4 ps and -80.9 ps. The causes, as read from
the reports:

- Setup: the S1 compare path from a lane address bit crosses the array through two INVx4 stages and a BUFx3 that
  takes 332 ps at a 190 ps input slew. The slew misses are the same nets, which no repair saw after routing.

  .. code-block:: text

     Fanout       Cap      Slew     Delay      Time   Description
                        0.0137    0.0005    0.3873 ^ u_in.s1_addr[229]_reg/CLK (SDFHx1_ASAP7_75t_L)
         2    3.2602    0.0477    0.0761    0.4635 v u_in.s1_addr[229]_reg/QN (SDFHx1_ASAP7_75t_L)
        10   49.8503    0.1702    0.0545    0.5180 ^ _74470_/Y (INVx4_ASAP7_75t_L)
        11   62.4122    0.1900    0.1627    0.6807 v _51932_/Y (INVx4_ASAP7_75t_L)
        10   30.4936    0.1147    0.3321    1.0128 v place8639/Y (BUFx3_ASAP7_75t_L)
         1    0.6683    0.0182    0.0756    1.0883 v _68742_/Y (AO22x1_ASAP7_75t_L)
         1   24.2095    0.2407    0.1361    1.2685 v _68745_/Y (OR5x1_ASAP7_75t_L)
                        0.0198    0.0000    1.5448 ^ u_verdict.s2_wait[34]_reg/D (SDFHx1_ASAP7_75t_L)
                                            1.4954   data required time
                                           -0.0494   slack (VIOLATED)

- Hold: the worst path is a shift path from one window flop's QN to the next flop's SI through one hold buffer,
  into the flop on the long leaf net:

  .. code-block:: text

         4    3.9674    0.0276    0.0357    0.2328 v u_window.slot[2].rob[3]_reg/QN (SDFHx1_ASAP7_75t_L)
         1    1.6894    0.0079    0.0163    0.2491 v hold15850/Y (BUFx2_ASAP7_75t_L)
                        0.0080    0.0004    0.2495 v u_window.slot_valid[1]_reg/SI (SDFHx1_ASAP7_75t_L)
                                  0.0148    0.3304   library hold time
                                           -0.0809   slack (VIOLATED)

  The other hold misses are shift and data paths that were repaired on placement estimates only.
- Clock slew: the 65 µm leaf net above, 12 pins in all.
- IR drop: 122 mW in all, of which 71 mW is the register files' own Liberty power (4.3 mW internal and 0.13 mW
  leakage each, from 1.345 pJ on each clock edge) on top of the 22.4 mW that the specification gives them for the
  analysis. The drop peaks at the lane banks. The sign-off configuration now names a run-time copy of each macro's
  view without its power tables (``make macro-libs``), so the next run counts 2.0 and 0.8 mW alone.
- DRC: the power grid's single-cut M5 to M8 stacks on the westmost M5 strap stand 0.04 µm west of the end of the M8
  straps, so their M8 pads are separate shapes below the minimum area. pdn.tcl must keep each stack inside the M8
  strap's extent.
- Record: no ``--record`` run had been made.

Run ``signoff-2`` repeated the whole run on the same database with the macros' power left out and ``--record``, which
wrote ``runs/signoff.csv``. Power fell from 122.0 to 51.1 mW (22.5 mW of it the register files), IR drop then
passed at 1.10% on VDD and 1.16% on VSS, and every other result was as in
``signoff-1``.

The project's own checks on the same database:

.. code-block:: text

   check_clock_layers: FAIL 29 trunk nets have no routing; 1049 trunk nets and 1303 leaf nets; trunk wire 13164.8 um, of which 3174.9 um below M6 outside pin stubs, 0.0 um above M7, 1510.4 um in stubs within 1.0 um of a pin
   check_padding: ok 29914 padded cells; closest neighbour with signal pins 0.054 um (one site 0.054 um)
   check_reserved_tracks: ok 224398 shapes on M6 M7, reserved every 5 tracks; on a reserved track: signal 0, supply 0, pin 0, cell 0
   check_skew: FAIL clk skew slow 116.8 ps (300 to 417 ps, u_seq.entry[22].valid_reg/CLK to u_window.slot_valid[1]_reg/CLK), fast 107.5 ps (180 to 288 ps, ...); 9831 sinks, 32 of them macro clock pins, extracted parasitics (limit 80 ps)
   check_vt: ok SLVT 0.0% of 74830 instances (LVT 74795, SLVT 19, macro 16; limit 28%)

A quarter of the trunk wire lies below M6, so the router's clock layer range did not hold the trunk on M6 and M7.
The 29 trunk nets with no wire are not understood yet. The skew is set by the same long leaf net.

Next run
--------

- Build the tree with the clock wire RC of the layers that leaf nets use, and split or re-cluster leaf nets whose
  sinks lie far apart, so that the tree's own estimate sees what routing gives.
- Restitch each chain after the tree so that neighbours share a leaf net, which removes most of the shift-path hold
  buffers.
- Hold the trunk nets to M6 and M7 in the detailed router as well as in the global router, and find why 29 trunk
  nets carry no wire.
- Repair design rules and hold on global-route parasitics once the estimate and the route agree, so that the hold
  round after routing stays small. As it stands, ``make finish`` runs that round on 2,244 endpoints, which the
  router could not bring back to a clean route in 75 minutes.
- Keep the grid's stacks inside the M8 straps.
