Integration notes
=================

The VDP is delivered as a hard block for the core's floorplan. It is placed next to the LSU with its notch around
the L1 data-TLB macro, which sits in the northeast corner of the block's bounding box.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the routed block with fill; the register-file macros are black boxes and come from the memory team
   * - LEF abstract
     - the 236.52 µm by 157.68 µm box, covered on every layer but for the reserved M6 and M7 tracks, with the notch
       (94.608 µm to 236.52 µm by 78.84 µm to 157.68 µm) obstructed on every layer, 1,248 signal pins on M4, M5
       and M6, and VDD and VSS on the M9 straps
   * - Liberty
     - one file for each corner (SS, TT, FF), written each in a session of its own with only that corner and its
       parasitics loaded, from the functional constraints without the driving cell; setup, hold and
       clock-to-output arcs, without the 5% derates
   * - netlist
     - the final netlist with scan chains and the clock tree
   * - SPEF
     - one extracted file, because the kit has one rule set for every corner
   * - SDC
     - ``vdp.sdc`` and ``vdp_shift.sdc``, written from ``constraints/vdp_func.sdc`` and ``vdp_shift.sdc`` on the
       final database, with the reference pins resolved; the reasons for the exceptions stay in ``constraints/``
   * - pin order
     - ``vdp_pin_order_west.txt`` and ``vdp_pin_order_east.txt``, south to north, each pin with its layer and
       height, read back from the final database

``make views`` builds them into ``build/vdp/views/`` from the final database. The first set was written from the
routed database of run ``route-1``, which is not signed off.

Placement in the core
---------------------

- The notch carries no pins, rows, straps or routing of the block, so the TLB macro and its routing can use every
  layer there.
- Every fifth M6 and M7 track over the whole outline is left free for the core's routing across the block.
- The supply pins are the M9 straps. The drop inside the block is budgeted at 2.5% of the supply at the block's own
  pins, so the core's grid down to those pins has to keep its own share of the processor's drop budget; the two add.
- AGU pins are on the west edge in lane order. LSU pins are on the east edge below the notch. APB, clocks, resets
  and scan are on the south edge.

Clocks and resets
-----------------

``clk`` is the core clock and is balanced inside the block. ``apb_clk`` is asynchronous to it. Port budgets count
from the mean clock arrival at the block's registers, so the core's tree should deliver ``clk`` to the block's pin
with the latency that the block's Liberty shows.

``rst_n`` must be held low for at least 32 ``clk`` cycles and 4 ``apb_clk`` cycles with both clocks running, and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles. Either reset can be asserted alone (chapter Interface, section
Resets).

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted by ``clk`` at 100 MHz with
``scan_en`` and ``test_mode`` high. The chains invert. Their order is written by the flow beside the netlist.
