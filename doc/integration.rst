Integration
===========

``vtx`` is handed to chip integration as a hard block. ``make handoff`` writes its views into ``build/vtx/handoff`` from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vtx.gds``, merged from the seven-layer views, no shape above M7
   * - Abstract
     - ``vtx.lef``, 387.72 x 193.86 um, blockages over the L-shaped core only
   * - Timing models
     - ``vtx_slow.lib`` and ``vtx_fast.lib``, each written in a session of its own corner
   * - Netlist and parasitics
     - ``vtx.v``, ``vtx_slow.spef`` and ``vtx_fast.spef`` (one set of extraction rules serves both corners)
   * - Constraints
     - ``vtx_func.sdc`` and ``vtx_shift.sdc``, the block's own modes

The timing models are written from the functional constraints without their ``set_driving_cell`` lines, since the model would otherwise count the port driver into every arc. Macro paths in them rest on the macros' typical views and are estimates.

Outline and pins
----------------

The top-right notch, 40% of the width and 50% of the height, belongs to the host-DMA block. It holds no row, cell, strap or wire of ``vtx``, and the abstract leaves it open on every layer. The AXI4 read channels sit on the notch's vertical edge and the write channels on its horizontal edge. Those pins stand 0.144 um back from the notch edges, because the block's own routing obstruction starts at the edge and counts as wide metal, so a wire at the top reaches each pin across that strip. The stream leaves on the west edge. Clocks, resets, the doorbell, register and scan ports are on the south edge, west of the notch line, with ``clk_core`` first, at the free point nearest the centroid of the L (about 0.43 of the width).

Clocks, resets and budgets
--------------------------

``clk_core`` (714 ps) and ``clk_reg`` (4 ns) are asynchronous. Every port budget counts from the mean clock arrival at the block's registers (Plan, Pipeline budgets), so the top must deliver its port timing against that arrival, not against the clock pin. ``rst_core_n`` is a device reset: the host-DMA block's AXI port and the switch pipeline's stream input must be reset with it (Plan, Resets). Both resets must stay low for the minimum length given there, with both clocks running.

Power
-----

The block takes VDD and VSS on M7 straps, 0.544 um wide in pairs every 5.4 um, with M6 below them. The drop of 1.86% on VDD and 2.29% on VSS (run G) assumes the chip's bumps on a 50 um grid a rail, with VDD pads centred at (12.5 + 50 i, 12.5 + 50 j) um from the block's origin and VSS half a pitch away in both directions, each on a 20 um pad, pads that overhang the block included. A block placed at another offset to the bump grid must have its drop checked again. The macros are counted at the power that the specification gives them.

Scan
----

There are 16 chains, 0 to 14 on ``clk_core`` and 15 on ``clk_reg``, each in one clock domain. ``scan_en`` selects shift and ``scan_mode`` holds the synchronized resets inactive. Every SDFH flop stores the complement of its scan input, so a chain of odd length inverts between ``scan_in`` and ``scan_out``. The flow writes the chain order to ``scan_chains.txt`` beside the final layout.
