Area and power recovery for release 2.0
=======================================

Release 1.1 has 73,955 instances after the round after routing, 10,378 µm² of cell area and 49.18 mW on the
sustained workload at TT (``signoff-10``). The block is instanced 96 times per processor, so each class of cell
was taken to its cause on release 1.1's databases and changed where the cause allowed. Power by class comes from
``scripts/report_cells.tcl`` with sign-off's per-instance power table (``POWER_TABLE``); counts and areas from the
same script.

.. list-table:: Release 1.1 by class, finished database of ``build-1`` with ``signoff-10``'s power table
   :header-rows: 1
   :widths: 34 14 14 14

   * - class
     - count
     - area (µm²)
     - power (mW)
   * - scan flops
     - 9,879
     - 3,600.9
     - 4.654
   * - inverters
     - 11,179
     - 518.4
     - 2.332
   * - repair buffers, one on each signal port included
     - 6,648
     - 757.5
     - 8.783
   * - clock tree buffers
     - 1,841
     - 766.6
     - 5.978
   * - hold buffers and delay cells
     - 2,689
     - 269.5
     - 0.348
   * - clock gates
     - 436
     - 114.4
     - 0.315
   * - other logic, tie cells included
     - 36,441
     - 4,349.3
     - 4.311
   * - tap cells
     - 4,822
     - 140.6
     - 0.000

Tap cells are counted as instances but not in sign-off's ``cell_area_um2``.

Inverters behind the scan flops
-------------------------------

ASAP7's scan flop has only an inverted output, so every register whose true value is read needs an inverter
behind it. ``scripts/report_qn_inverters.py`` on release 1.1's synthesis found 8,421 of the 9,883 flops with an
inverter behind QN. Two causes dominate. A register copied from another register, as along the pipeline from
S2 to the issue entries, takes the true value at D and so needs the inverter of the register before it; these
copies cost 2,240 inverters on the S2, S3, S4 and issue address registers alone. The other cause was the
synthesis hierarchy: each unit was mapped on its own, so an inverter at a unit's output port could not be
taken into the logic of the unit that reads it.

.. code-block:: text

   report_qn_inverters: 9883 flops, 8421 with an inverter behind QN, in .../1_synth.v
             flops inverted only          both   D from copy  ...  register
               640           640             0           640  ...  u_out.iss_addr[]_reg
               960           640             0             0  ...  u_out.rpl_addr[]_reg
               320           320             0           320  ...  u_verdict.lane[].s2_lane_addr[]_reg
               320           320             0           320  ...  u_verdict.lane[].s3_lane_addr[]_reg
               320           320             0           320  ...  u_verdict.s4_addr[]_reg

Three changes were tried on the first synthesis, each judged on synthesis and placement and the last two with
sign-off's ``equiv`` and ``rtl`` checks (``signoff run ... --only equiv,rtl`` with its own ``--out``, reading
``points.txt``):

1. A polarity choice in synthesis. After ``dfflibmap`` a script chose for each register whether it stores the
   complement, solving the copy graph as a forest, and inverted D and QN of the chosen ones (the script was not
   kept). Synthesis fell
   from 57,378 to 54,984 cells and from 11,173 to 5,859 inverters. Sign-off's ``rtl`` check failed: 9,821
   of 9,846 registers differed when the changed registers kept their names, and when they were renamed
   7,923 registers of each side had no partner. The proof is not given up, so the inversion was moved to the
   RTL.
2. The units flattened ahead of mapping, with no polarity change: 56,663 cells and 8,928 inverters.
3. The units flattened ahead of mapping, and the RTL registers whose copies cost the inverters store the
   complement: S3's lane address and size (``s3_lane_addr_n``, ``s3_lane_size_n``), and the issue and replay
   entries' address, size, go and hold bits (``addr_n`` and the others), so that QN gives the port its value.
   The Sizing report is the reason for the RTL change. This is kept.

.. list-table:: Synthesis (slow corner Liberty areas)
   :header-rows: 1
   :widths: 34 16 16 16

   * - synthesis
     - cells
     - inverters
     - area (µm²)
   * - release 1.1
     - 57,378
     - 11,173
     - 7,808
   * - 1, polarity chosen in synthesis (not proved)
     - 54,984
     - 5,859
     - 7,821
   * - 2, flattened before mapping
     - 56,663
     - 8,928
     - 7,871
   * - 3, flattened, and the RTL copies stored inverted
     - 54,631
     - 7,037
     - 7,767

On the third, ``equiv`` and ``rtl`` pass (``rtl`` with the same 135 points of ``u_csr`` resting on random runs as
release 1.1), and ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` pass on the changed RTL with the
same single survivor as before (``doc/verification.rst``). The inverters that remain stand mostly where both
polarities are read: the comparison array maps each bit compare to an AO22 that takes the true and the
complement of both operands, so the window's granules and the S1 address keep theirs.

Mapping the synchronisers with the flattened units (run ``area-1``) took the reset synchroniser's test bypass
into the logic of the readies, and the bound from ``rst_n`` to ``lsu_vio_ready`` missed by 15.6 ps at global
route. The synchronisers now stay whole until after mapping (run ``area-2``: 55,053 cells, 7,143 inverters,
7,803 µm²), which keeps their cells and names as in release 1.1, but the bound still missed, by 25.6 ps, because
the bypass gate drives the reset of every unit as well as the four ready gates. Release 1.1 had met it by
9.5 ps at global route only after the timing repair happened to isolate the readies' branch. Placement now puts
that reset tree behind a buffer of its own, so that the bypass gate drives only the ready gates (run
``area-3``).

A fourth attempt allowed the kit's ``XNOR2xp5`` and ``XOR2xp5``, which the platform bars with every other cell of
less than unit strength. Synthesis gave 54,519 cells and 7,578 µm², but the placed design only 70 instances and
71 µm² fewer, because repair then sized larger buffers. The pin access of those cells was never checked by a
routed run, so they stay barred. A fifth attempt mapped the comparison array on its own without the AO22 family,
to force one XNOR per bit: 60,219 cells and 8,108 µm², so it was dropped.

Tie cells on the register files
-------------------------------

``repair_tie_fanout`` gives each constant input a tie cell of its own. 736 of them tied the register files'
unused write mask and data bits, which lie together on each macro's pin edge. The placement stage now lets one
tie cell per macro and level drive all of them, beside the pin edge: 743 tie cells became 31.

Repair buffers
--------------

Of release 1.1's 6,648 repair buffers, 1,211 are the buffers on the signal ports that sign-off asks for. The
rest come almost all from the repair that timing-driven global placement runs and keeps (named ``place*``): in
the first synthesis of the flattened units it found 947 slew and 451 capacitance violations and 65 long wires on
979 nets, inserted 6,890 buffers and kept 4,763 after removing and rebuffering. Final ``repair_design`` then has
little left (26 buffers on 12 nets). Traced back through the buffers to the first cell that is not one, 2,789 of
release 1.1's repair buffers and 6.08 of their 8.78 mW stand behind ``INVx4`` inverters: the complements of the
window's granules and the S1 address that fan out across the comparison array. Their power is the switching of
the array's operand wires, which the buffers drive.

Two changes were tried at placement on the first synthesis of the flattened units:

- ``-keep_resize_below_overflow 0``, so that global placement reverts its repair and the final ``repair_design``
  buffers the finished placement: 8,213 buffers on 1,114 nets and 2,729 endpoints short of setup before timing
  repair, against 4,763 kept. Dropped.
- ``repair_design -buffer_gain 4``: the option is deprecated in the installed OpenROAD and stops with
  ``[ERROR EST-0104] inconsistent parasitics state``. Dropped.

The array's operand nets are the cause, and they stay as long as each bit compare reads both polarities of both
operands. Mapping the compare to one XNOR gate a bit would halve those nets, and was tried under inverters above
(the fourth and fifth attempts), without a result that kept area and timing.

Run area-4 routed and signed off
--------------------------------

Run ``area-4`` (commit 9eec182 through global route) was taken on through detailed routing (one pass of the
router over every net, ten threads, 61.6 min, 0 violations), the round after routing and finishing from commit
0220a13, and sign-off ran on its finished database with a configuration that differs from ``signoff/vdp.toml``
only in naming that build (run ``signoff-area4``). It ended ``SIGNOFF FAIL`` with 28 checks passed and
``record`` failing because ``runs/signoff.csv`` has no row for that name. This detailed routing predates the
trunk-first stages, so the trunk is not held on M6 and M7: ``check_clock_layers`` reads 299.6 µm of trunk wire
below M6 on its route (release 1.0's plain route had 525.4 µm).

.. list-table:: Release 1.1 (``signoff-10``, ``build-1``) against run area-4 (``signoff-area4``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - area-4
     - release 2.0 target
   * - instances after the round after routing
     - 73,955
     - 70,659
     - at most 66,500
   * - cell area (sign-off's ``cell_area_um2``)
     - 10,378
     - 9,892.5
     - at most 10,000
   * - power on the sustained workload, TT
     - 49.18 mW
     - 46.83 mW
     - at most 48.0 mW
   * - power without the register files' estimate
     - 26.73 mW
     - 24.36 mW
     - at most 25.55 mW
   * - clock network power (sign-off's group)
     - 6.86 mW
     - 5.05 mW
     -
   * - setup at SS; hold at SS, TT and FF, both modes
     - +68.0; +25.9, +15.0, +8.1 ps
     - +75.1; +27.4, +16.7, +6.1 ps
     - at least 0
   * - core-clock skew, ``check_skew``, SS / FF
     - 64.0 / 41.3 ps
     - 102.2 / 82.9 ps
     - at most 80 ps
   * - port registers against the mean arrival (sign-off's ``port_skew_ns``)
     - 51.8 ps
     - 42.8 ps
     - at most 62.5 ps
   * - clock-pin slew
     - 48.9 ps
     - 45.3 ps
     - at most 60 ps
   * - mean clock arrival at SS
     - 342.3 ps
     - 310.9 ps
     -
   * - static IR drop, VDD
     - 1.12%
     - 0.94%
     - at most 2.5%
   * - wire length
     - 820,631 µm
     - 770,117 µm
     -

By class, with ``report_cells.tcl`` and ``signoff-area4``'s power table:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - class
     - count, 1.1
     - count, area-4
     - power, 1.1 (mW)
     - power, area-4 (mW)
   * - scan flops
     - 9,879
     - 9,879
     - 4.654
     - 5.034
   * - inverters
     - 11,179
     - 7,151
     - 2.332
     - 1.075
   * - repair buffers
     - 6,648
     - 6,909
     - 8.783
     - 8.680
   * - clock tree buffers
     - 1,841
     - 1,024
     - 5.978
     - 4.285
   * - hold buffers and delay cells
     - 2,689
     - 2,819
     - 0.348
     - 0.410
   * - clock gates
     - 436
     - 436
     - 0.315
     - 0.332
   * - other logic, tie cells included
     - 36,441
     - 37,599
     - 4.311
     - 4.537
   * - tap cells
     - 4,822
     - 4,822
     - 0.000
     - 0.000

Area and power meet release 2.0's targets on this database, and every other check of sign-off passed, the gate-level
bench on the new netlist among them, and shift-mode hold is met at every corner (+27.4, +16.7 and +6.1 ps).
Sign-off's spread of the clock arrivals (``clock_skew_ns``) is 102.2 ps, against 79.9 ps in signoff-10. Three
targets are not met:

- Core-clock skew. ``check_skew`` reads 102.2 ps at SS on the routed database, with sign-off's parasitics as with
  its own extraction, against 69.0 ps on the global route's estimates; sign-off's ``clock_skew_ns`` agrees. Sorted
  by the buffer that drives each register's clock pin, the registers below the rebuilt gates' cluster buffers
  arrive between 278.6 and 357.1 ps and those below the tree builder's buffers between 268.2 and 370.4 ps, against
  265.5 to 317.1 ps and 256.2 to 325.2 ps on the estimates: both late tails grew by about 45 ps once routed, the
  early ends by about 12 ps. The latest register, ``u_verdict.s4_addr[109]_reg``, sits below a clock gate that the
  balancing had hung on ``delaybuf_2_clk``; in area-4 the balancing's eight rounds left delay buffers driving up to
  20 gates (release 1.1: 12 at most), and that gate's clock-to-output took 82.8 ps behind such a net. The
  balancing has to hold once routed, with fewer groups on a delay buffer or on routed parasitics, before release
  2.0 can be built. This reading is from one routed run; no change was tried.
- Trunk layers, as above, until the trunk-first stages converge (``runs/trunk_first.rst``).
- Instances: 70,659 against at most 66,500. The inverters, the register-file ties and the clock tree gave 4,028,
  712 and 817 fewer cells; the hold cells rose by 130 and the repair buffers by 261. Three attempts are recorded
  above; what remains is mostly taps and end cells (4,822), repair buffers on the comparison array's operand
  nets and hold cells.
