Hold cells by cause
===================

Release 1.1 carries 2,520 hold cells after global route, 2,340 of them from the tree stage and 180 from the repair
after global route (route-6, rebuilt by build-1). All but one are ``HB4xp67_ASAP7_75t_L`` delay cells, and only 11
drive another hold cell, so there are no chains of buffers to shorten and nearly every cell stands alone on a
path. Both stages repair hold against the flow's constraints, which leave ``scan_en`` and ``test_mode`` free, with
a 10 ps margin over the 10 ps hold uncertainty.

Method
------

``scripts/report_hold_causes.tcl`` reads a database with the flow's constraints at SS and FF and placement
estimates. For every endpoint behind a hold cell it takes the worst hold path at each corner, the clock skew
from launch to capture (for a port, from the register that the input delay refers to) and the slack that the path
would have without its hold cells. Each cell is charged to the endpoint whose worst path runs through it and
would have the least slack without hold cells, and is counted as needed at a corner where that slack is under
the 10 ps margin. The scan flop checks ``SI`` only with ``SE`` high and ``D`` only with ``SE`` low, so the pin at
the end of the path gives the mode. A cell charged to no worst path was placed for a path that is no endpoint's
worst any more. The report also writes every path to ``reports/hold_causes.tsv``.

Causes in release 1.1
---------------------

On release 1.1's database after global route (build-1):

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 12 20

   * - cause
     - FF only
     - SS and FF
     - neither
     - cells
     - mean skew, FF (ps)
   * - shift, ``QN`` to ``SI``
     - 634
     - 150
     - 14
     - 798
     - +0.6 and +10.1
   * - shift, ``scan_in`` to ``SI``
     - 2
     - 6
     - 0
     - 8
     - +34.4
   * - func, input port to ``D``
     - 23
     - 727
     - 5
     - 755
     - +31.2
   * - func, register-file input
     - 268
     - 165
     - 0
     - 433
     - -8.2 and +12.8
   * - func, flop to ``D``
     - 224
     - 96
     - 94
     - 414
     - +2.1 and +11.9
   * - no worst path
     -
     -
     -
     - 112
     -

The causes, largest first:

- Shift paths. A scan flop's ``QN`` drives the next flop's ``SI`` directly. At FF its clock-to-output delay is
  shorter than the 10 ps uncertainty and the 10 ps margin less the ``SI`` hold time (about -4 ps), so a hop with
  no skew still misses by about 1.5 ps (median over these paths) and takes a whole ``HB4xp67``. The 150 cells that
  are needed at SS too sit on hops with about 10 ps of skew. The chains are restitched by leaf net, and each
  gate's registers were spread over two or four leaf nets of its own subtree, so a chain hops from leaf to leaf
  inside a gate.
- Input ports. An input's minimum delay of 0 counts from the mean arrival, through a register near the mean
  that the delay refers to. At hold the launch takes that register's early arrival and the capture the late
  arrival of its own register, each with 5% of derate on an insertion delay of about 220 ps at FF, and the port
  path gets no credit for the common part of the two clock paths. That is about 31 ps at FF, so nearly every
  cell here is needed at both corners.
- Register-file inputs. The macros need about 50 ps of hold at every corner and carry a 10% derate. The cells
  sit on the logic in front of the inputs, so only 65 of the 433 drive a macro pin directly.
- Flop to ``D``. Short functional paths, most of them at FF alone with about 2 ps of skew, where the margin and
  the uncertainty exceed the flop's delay as on the shift paths.

What the candidates recovered
-----------------------------

The candidates of the clock power record change only the tree stage. The best of them, ``clock-7``, which the flow
takes from commit 9eec182, rebuilds the subtree of each clock gate whose registers lie within 20 µm from one
buffer for each cluster of at most 24, so that a gate's registers share a leaf net and the chains, restitched by
leaf net, hop between leaves far less often. At the tree stage, from placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cause, tree stage
     - ``clock-0`` (release 1.1)
     - ``clock-7``
     - change
   * - shift, ``QN`` to ``SI``
     - 755
     - 519
     - -236
   * - shift, ``scan_in`` to ``SI``
     - 8
     - 7
     - -1
   * - func, input port to ``D``
     - 752
     - 522
     - -230
   * - func, register-file input
     - 417
     - 446
     - +29
   * - func, flop to ``D``
     - 332
     - 465
     - +133
   * - no worst path
     - 76
     - 94
     - +18
   * - hold cells
     - 2,340
     - 2,053
     - -287

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst hold slack, tree stage
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - ``clock-0`` (release 1.1)
     - +21.1 ps
     - +3.7 ps
     - +27.9 ps
     - +9.5 ps
   * - ``clock-7``
     - -0.7 ps
     - -1.6 ps
     - +2.7 ps
     - -0.6 ps

The shift cells needed at FF alone fell from 614 to 382, the hops with skew from 140 to 133. The port cells
fell with the port registers' distance from the mean (27.3 to 21.3 ps, FF skew on those paths 31.1 to 29.0 ps).
The short functional paths needed 161 more cells at FF alone, with the same 2 ps of skew; their cause was not
found.

The candidate was not kept, because its hold misses in both modes lie on paths that the flow's constraints do not
time as sign-off does, the APB ports in shift mode and one port whose reference register differs between the modes
(clock power record, section The best candidate). After global route, release 1.1 keeps +20.0 ps (SS) and +0.3 ps
(FF) in functional mode and +34.8 ps and +12.0 ps in shift mode, by the same estimate.

After global route, with the repair of that stage (placement estimates, as above):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cause, after global route
     - release 1.1 (build-1)
     - ``clock-7``
     - change
   * - shift, ``QN`` to ``SI``
     - 798
     - 580
     - -218
   * - shift, ``scan_in`` to ``SI``
     - 8
     - 7
     - -1
   * - func, input port to ``D``
     - 755
     - 652
     - -103
   * - func, register-file input
     - 433
     - 478
     - +45
   * - func, flop to ``D``
     - 414
     - 521
     - +107
   * - no worst path
     - 112
     - 171
     - +59
   * - hold cells
     - 2,520
     - 2,409
     - -111

The repair after global route added 356 cells to clock-7 against 180 to release 1.1, and took the functional
misses to +2.4 ps (SS) and +0.3 ps (FF). Shift mode stayed at -0.7 ps at FF on the APB ports, whose paths the
flow's constraints did not time against ``clk``; they do from commit 9eec182 on.

On the new netlist of release 2.0 with clock-7 (run ``area-4``) the tree stage placed 2,352 hold cells and the
repair after global route 364 more, 2,716 in all, against release 1.1's 2,520: the APB inputs' shift paths and
the functional paths of the flattened synthesis take more cells than the shorter shift hops save, and the tree
stage placed 169 cells that drive another hold cell. ``report_hold_buffers.tcl`` on the tree stage's database:

.. code-block:: text

   report_hold_buffers: 2352 hold buffers in build/s14syn/5_cts.odb
     scan input (SI) of a flop       434
     data input (D) of a flop        962
     register-file input               5
     another hold buffer             169
     logic gate                      782
     port                              0

The hold cells are therefore not recovered in release 2.0 so far.

Not recovered
-------------

- The input-port cells follow from the derates on the whole insertion delay. Hanging the gates whose registers
  sample input ports 8% ahead of the mean (``clock-2``) took the tree stage from 2,125 to 1,872 hold cells, most
  of them at flops' ``D`` inputs, but put ``u_pred.u_train.queue_scatter[51]`` 72 ps ahead of the mean and the
  skew at 83.9 ps, so it was not kept. A shorter tree, or reconvergence credit on the port paths, would recover
  them.
- The register-file cells follow from the macros' own hold time.
- The shift hops with no skew need a cell as long as the margin and the uncertainty together exceed the scan
  flop's delay at FF.

Not run
-------

The causes come from placement estimates, while the repair after global route works on the global route's
estimates, so a few cells counted as not needed may be needed there. Hold after detailed routing and sign-off's
hold in each mode were not taken on any candidate.
