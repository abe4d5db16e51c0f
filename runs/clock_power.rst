Clock network power at the tree stage
=====================================

The block has 9,883 flops, 436 clock gates (``ICGx1_ASAP7_75t_L``) and 16 register files on ``clk``. In release
1.1 the tree stage builds its clock network from 1,841 tree buffers and 33 delay buffers, and sign-off puts the
clock network at 6.86 mW of the block's 49.18 mW at TT on the sustained workload (signoff-10). The block is
instanced 96 times in the processor, so this record looks for power and instances that the 60 ps clock-pin slew
limit and the 80 ps skew limit leave room to remove.

Measurement
-----------

``scripts/report_clock_power.tcl`` reads a database with the TT libraries, the functional constraints and the
workload's switching activity that sign-off recorded in signoff-10, and sums the internal and switching power of
every clock buffer and clock gate by class. The activity is matched by pin name. Clock buffers are not the same
cells from one build to the next, so every clock buffer takes the activity of the gate, mux or port at the top
of its buffer chain. Leakage is left out. On release 1.1's finished database with sign-off's TT parasitics the
classes add up to 6.845 mW, against the 6.87 mW of sign-off's clock group, which also holds the leakage and the
test clock mux. Every other figure below uses placement estimates with the flow's layer values.

``scripts/report_clock_tree.tcl`` gives the clock buffer count, the buffer stages from the clock port to each
register, the insertion delay at SS, TT and FF, the spread over the registers clocked in each mode, the worst
clock-pin slew and the worst slack at each corner, from placement estimates. Skew is ``check_skew``'s, which
estimates clock wires with the M6 and M7 values and so reads higher than the tree's own estimate. The distance of
the port registers from the mean latency is the tree stage's own ``cts_port_registers.txt``.

The tree of release 1.1
-----------------------

Run ``clock-0`` is the tree stage of commit 51cd717 at four threads on release 1.1's placed database. Its tree
database is release 1.1's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - class (clock-0, tree stage)
     - cells
     - internal
     - switching
     - total
   * - buffers above the clock gates
     - 156
     - 0.564 mW
     - 0.911 mW
     - 1.475 mW
   * - delay buffers
     - 33
     - 0.303 mW
     - 0.272 mW
     - 0.575 mW
   * - register-file clock buffers
     - 16
     - 0.051 mW
     - 0.315 mW
     - 0.366 mW
   * - clock gates
     - 436
     - 0.243 mW
     - 0.076 mW
     - 0.319 mW
   * - buffers below the clock gates
     - 1,669
     - 3.055 mW
     - 1.065 mW
     - 4.120 mW
   * - clock network
     - 2,310
     - 4.215 mW
     - 2.640 mW
     - 6.855 mW

Sixty per cent of the clock network's power is in the buffers below the clock gates, although the gates keep
those subtrees idle for much of the workload. The tree builder treats each gate's output as a clock net of its
own and builds an H-tree for it. It puts the root buffer (``-root_buf``, a ``BUFx24``) at the top of that net and
at the last level of every H-tree, so every one of the 1,669 buffers below a gate is a ``BUFx24``, with 2.45 fF of
input and 2.3 fJ a transition, against 1.25 fF and 1.2 fJ for a ``BUFx12`` and 0.55 fF and 0.4 fJ for a
``BUFx4``. The gates sit within 1.1 µm of the middle of their registers (median), and their nets are small:
129 gates have 4 registers, 86 have 8 or 9, and the largest have 38 to 50. The builder still gives each gate a
root buffer over two leaves (253 gates) or four leaves (182 gates), and 514 of those buffers drive two loads.

Candidates
----------

Each candidate changes the tree stage alone and starts from release 1.1's placed database. Figures are at the
tree stage, from placement estimates. Hold cells are counted by ``scripts/report_hold_buffers.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 10 9 9 8 8

   * - run
     - change to the tree stage
     - clock buffers
     - power (mW)
     - insertion SS / TT / FF (ps)
     - skew SS / FF (ps)
     - shift spread SS (ps)
     - clock-pin slew (ps)
     - hold cells
   * - ``clock-0``
     - none (release 1.1)
     - 1,874
     - 6.855
     - 352 / 267 / 219
     - 72.9 / 40.9
     - 62.7
     - 64.9
     - 2,340
   * - ``clock-1``
     - every gate's subtree rebuilt from one ``BUFx12`` for each 24 registers (``BUFx4`` for 8)
     - 847
     - 4.275
     - 341 / 257 / 209
     - 63.2 / 30.4
     - 55.2
     - 88.3
     - 2,125
   * - ``clock-2``
     - ``clock-1``, root buffer ``BUFx12``, groups that sample input ports hung 8% ahead of the mean
     - 848
     - 3.952
     - 346 / 256 / 206
     - 83.9 / 44.1
     - 85.1
     - 87.9
     - 1,872
   * - ``clock-3``
     - clusters of 16 within 15 µm, a root buffer beside wide gates, root buffer ``BUFx12``
     - 1,431
     - 4.901
     - 355 / 263 / 212
     - 61.1 / 37.4
     - 77.2
     - 27.3
     - 2,346
   * - ``clock-4``
     - ``clock-3`` with clusters of 24 within 20 µm
     - 975
     - 4.180
     - 348 / 258 / 208
     - 85.8 / 48.2
     - 72.8
     - 33.6
     - 2,137
   * - ``clock-5``
     - only gates whose registers lie within 20 µm rebuilt, root buffer ``BUFx12``
     - 1,111
     - 4.459
     - 346 / 257 / 207
     - 83.6 / 40.9
     - 84.4
     - 70.5
     - 1,932
   * - ``clock-6``
     - ``clock-5`` with the root buffer a ``BUFx24`` and the kept subtrees made ``BUFx12``
     - 1,108
     - 4.803
     - 340 / 257 / 210
     - 84.2 / 51.3
     - 64.9
     - 70.5
     - 2,247
   * - ``clock-7``
     - ``clock-6`` with the kept subtrees left as built and eight balancing rounds instead of five
     - 1,108
     - 5.629
     - 340 / 258 / 211
     - 63.9 / 35.5
     - 48.0
     - 64.9
     - 2,053

The tree's levels change only below the gates. In clock-0, 7,630 registers sit behind eight buffers and a gate
and 1,632 behind seven. A rebuilt gate takes one buffer level away from its registers. In clock-7, 6,726 sit
behind seven buffers and a gate, 1,429 behind six and 1,072 behind eight.

What the candidates showed:

- Rebuilding a gate's subtree from one small buffer for each cluster of registers removes most of the power
  below the gates (clock-1: 1.29 mW against 4.12 mW) and the skew inside each gate, but gates whose registers
  spread over 40 to 113 µm (``u_in.u_skid_gate``, ``u_in.u_s1_gate``) then drive long leaf nets, and the clock-pin
  slew reached 88.3 ps.
- Splitting wide gates into compact clusters keeps the slew low (clock-3: 27.3 ps), but a cluster driven over a
  long wire from the gate, or from one buffer beside it, arrives early: 79 ps of skew inside one gate in clock-4.
  Only the tree builder's H-tree balances those wires.
- With ``BUFx12`` as the root buffer, three of four runs missed the 80 ps skew limit. The balancing that hangs the
  gates on the register tree ends each run with its worst group 35 to 54 ps from the mean, and with the weaker
  trunk its extremes fell further apart.
- Hanging the groups that sample input ports ahead of the mean (clock-2) cut the tree stage's hold cells from
  2,125 to 1,872, but put ``u_pred.u_train.queue_scatter[51]`` 72 ps ahead of the mean and the skew at 83.9 ps.

The best candidate
------------------

Run ``clock-7`` rebuilds the 341 gates whose registers lie within 20 µm (1,229 ``BUFx24`` out, 445 ``BUFx12``
and ``BUFx4`` in), keeps the builder's subtrees below the 94 wider gates and its ``BUFx24`` root buffer, and
balances in eight rounds. Against release 1.1 at the tree stage, from placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``clock-0`` (release 1.1)
     - ``clock-7``
   * - clock buffers
     - 1,874
     - 1,108
   * - clock network power, TT, workload
     - 6.855 mW
     - 5.629 mW
   * - of which buffers below the gates
     - 4.120 mW (1,669 cells)
     - 2.664 mW (885 cells)
   * - insertion delay, mean, SS / TT / FF
     - 352.2 / 266.8 / 218.7 ps
     - 340.0 / 257.5 / 211.2 ps
   * - skew, ``check_skew``, SS / FF
     - 72.9 / 40.9 ps
     - 63.9 / 35.5 ps
   * - spread in shift mode, SS
     - 62.7 ps
     - 48.0 ps
   * - worst register clock-pin slew
     - 64.9 ps
     - 64.9 ps
   * - port registers from the mean latency
     - 27.3 ps
     - 21.3 ps
   * - hold cells
     - 2,340
     - 2,053
   * - worst hold slack, func, SS / FF
     - +21.1 / +3.7 ps
     - -0.7 / -1.6 ps
   * - worst hold slack, shift, SS / FF
     - +27.9 / +9.5 ps
     - +2.7 / -0.6 ps

It holds the skew, the slew and the port-register targets with more room than release 1.1, and saves 1.2 mW
(18%) of clock power and 766 buffers per instance, 117 mW and about 73,500 cells over the processor's 96
instances. It missed hold in both modes on paths that the tree stage's hold repair did not see as sign-off does:

- In shift mode the APB registers take ``clk`` through the test clock mux, and ``apb_penable`` to
  ``u_apb.request_reg`` missed by 0.5 ps at FF. The flow's constraints cut the APB ports from ``clk``, so no
  stage repaired these paths. In release 1.1 the tree builder had left the mux's registers 24 ps ahead of the
  mean at FF, and shift mode kept 9.5 ps at FF; in clock-7 they are 9 ps behind it.
- In functional mode ``lsu_sqh_first[2]`` to ``u_window.sq_first[2]_reg`` missed by 1.2 ps at FF (1.6 ps in
  the three-corner session of the table). The input delays refer to a register near the mean, which the
  constraints choose among the registers clocked in the mode, so the reference in functional mode
  (``u_out.iss_addr[548]_reg``, 193.8 ps at FF) lies 1.3 ps ahead of the one that the repair used
  (``u_seq.free_available_reg``).

Two runs hung the test clock mux on the register tree like a group, 5% ahead of the mean. With the groups' 8 ps
tolerance it did not move (``clock-8``, still 0.5 ps short in shift mode). Allowed to move for any gain and to
reach 100 µm (``clock-9``), it came 2 ps earlier and shift mode met hold by 0.4 ps, but the balancing of the
other groups came out worse, with a spread in shift mode of 64.7 ps against release 1.1's 62.7 ps and 2,418
hold cells. The balancing's result changes from run to run with any change to the tree, by up to 20 ps of skew, and
that decides more than the rebuild does.

Global route
~~~~~~~~~~~~

Clock-7's tree database was taken through the global route stage of the same commit (``route.tcl``, its
repairs included). The trunk shrinks from 1,014 to 685 nets, the overflow stays at 0, and the clock network's
figures do not move:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after global route, placement estimates
     - release 1.1 (build-1)
     - ``clock-7``
   * - clock network power
     - 6.857 mW
     - 5.630 mW
   * - skew, ``check_skew``, SS / FF
     - 72.8 / 40.9 ps
     - 64.0 / 35.5 ps
   * - spread in shift mode, SS
     - 62.7 ps
     - 48.0 ps
   * - worst register clock-pin slew
     - 64.9 ps
     - 64.9 ps
   * - hold cells
     - 2,520
     - 2,409
   * - worst setup slack, SS, the stage's own estimate
     - +9.5 ps
     - +27.0 ps
   * - worst hold slack, func, SS / FF
     - +20.0 / +0.3 ps
     - +2.4 / +0.3 ps
   * - worst hold slack, shift, SS / FF
     - +34.8 / +12.0 ps
     - +5.9 / -0.7 ps

The repair after global route mended the functional port path, but not the APB ports' shift paths, which it
does not time.

The flow takes clock-7
~~~~~~~~~~~~~~~~~~~~~~

Commit 9eec182 puts clock-7 into ``cts.tcl``, and the flow's constraints give the APB inputs ``clk``'s delay
from its mean arrival for hold, with only their setup to ``clk`` cut, so that the tree stage and the repair after
global route mend the shift paths that sign-off times there. Run ``area-4`` took the new netlist through global
route with it (``runs/area_power.rst``). On its database after global route, from placement estimates and with
signoff-10's activity, which the new netlist matches only in part:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - after global route
     - release 1.1 (build-1)
     - ``area-4``
   * - clock tree buffers, ``report_cells.tcl``
     - 1,841
     - 1,024
   * - clock tree buffer area
     - 767 µm²
     - 290 µm²
   * - clock network power, ``report_clock_power.tcl``
     - 6.857 mW
     - 5.072 mW
   * - skew, ``check_skew``, SS / FF
     - 72.8 / 40.9 ps
     - 69.0 / 43.3 ps
   * - mean insertion, SS / TT / FF
     - 352 / 267 / 219 ps
     - 328 / 248 / 204 ps
   * - worst register clock-pin slew
     - 64.9 ps
     - 64.4 ps
   * - worst hold slack, shift, SS / FF, ``report_clock_tree.tcl``
     - +34.8 / +12.0 ps
     - +35.7 / +10.7 ps
   * - worst hold slack, func, SS / FF, ``report_clock_tree.tcl``
     - +20.0 / +0.3 ps
     - +23.1 / -2.1 ps
   * - worst hold slack at FF, the stage's own report
     - +7.2 ps
     - +6.9 ps

The functional miss of 2.1 ps at FF in the report is the input-delay reference described above, which the
stage's own repair does not see; the round after routing repairs on extracted parasitics, and sign-off decides.
The 80.0 ps spread that ``report_clock_tree.tcl`` reads over every sink runs from a register to a register
file's read clock; ``check_skew``, which the target is held to, reads 69.0 ps.

Not run
-------

Detailed routing, extraction and sign-off were not run on any candidate, so the skew, the slew and the power here
are estimates, and sign-off's own figures (the 79.9 ps spread over every flop in shift mode, where the APB
registers join ``clk``, and the 48.9 ps clock-pin slew) were not taken again. The shift-mode spread above is the
tree's own estimate over the 502 clock pins that the timer clocks in shift mode, none of them behind a clock gate.
It read 62.7 ps on release 1.1 where sign-off read 79.9 ps, so a candidate must not read more than release 1.1
there. Power outside the clock network was not compared, because the hold and repair cells are named differently
in every build and take no activity from the workload.
