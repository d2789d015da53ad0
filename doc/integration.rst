Integration
===========

Each design is handed to chip integration as a hard block with the top cell ``vtx``. Release 1.3, ``vtx4`` built anew with the mends of that release, is described in its own section below, after releases 1.1 and 1.2, which it replaces. ``make handoff`` writes the views of the default design, ``vtx4`` (release 1.3, four lanes, 38 macros), into ``build/vtx4/handoff``, and ``make DESIGN=vtx handoff`` those of ``vtx`` (three lanes, from the same RTL) into ``build/vtx/handoff``, each from its final layout, and then reads every view back (``make handoff-check`` repeats the read-back alone). ``make handoff HANDOFF_RESULTS=DIR`` takes the views from a copy of a results folder instead, without running the flow. The folder must hold ``6_final.odb``, ``.def``, ``.gds``, ``.v``, ``.spef`` and ``scan_chains.txt``.

The views, the clocks and budgets, the way the stand-alone constraints and the models are made, the power grid and the scan procedure are the same for both designs, and the sections below give them with ``vtx``'s figures from run M. Section vtx4, release 1.1 gives every figure of ``vtx4`` from its release run, run 4E, and what the chip must check in its flat timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Technology
     - ``technology/make_platform.tcl``, the script that derives the seven-layer stack from the installed kit, ``technology/asap7_tech_1x_201209.lef``, the technology LEF that it writes, and ``technology/removed.txt``, which lists what was removed
   * - Layout
     - ``vtx.gds``, merged from the seven-layer views, no shape on M8, M9, V7 or V8
   * - Abstract
     - ``vtx.lef``, 387.72 x 193.86 um, the notch open, obstructions over the L only
   * - Timing models
     - ``vtx_slow.lib`` and ``vtx_fast.lib``, functional mode, each written in a session of its own corner
   * - Netlist and parasitics
     - ``vtx.v`` and ``vtx.spef``, extracted as sign-off extracts (one set of extraction rules serves both corners)
   * - Constraints
     - ``vtx_func_slow.sdc``, ``vtx_func_fast.sdc``, ``vtx_shift_slow.sdc`` and ``vtx_shift_fast.sdc``, stand-alone
   * - Scan
     - ``scan_chains.txt``, the order of every chain

The seven-layer script only removes. It drops the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9 from the technology LEF, and the same layers from the track, RC, extraction and KLayout files. V9 and Pad go with M9 because they would otherwise sit directly on M7. The read-back confirms that every other line of the LEF is the kit's own.

Outline and pins
----------------

The die is 387.72 x 193.86 um with its origin at the lower left. The notch takes the top-right corner from (232.632, 96.93) to (387.72, 193.86) um, which is 40% of the width and 50% of the height, and belongs to the host-DMA block. It holds no row, cell, strap or wire of ``vtx``. The abstract leaves it open on every layer, and the GDS has no shape inside it apart from the outline and placement-blockage markers.

The abstract carries every pin with the layer and shape of the layout. It blocks M1 to M7 and V0 to V6 over the L. On each pin layer a slot is cut from every pin to the edge, widened by the layer's spacing, and M7 is also left open where the supply straps are. Pins alternate between two layers along each edge and run in the order below, each bus in bit order. The notch pins stand 0.144 um back from the notch edges because the block's own routing obstruction starts at the edge and counts as wide metal. The slot in the abstract reaches each of these pins across that strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order, from the first position
   * - West, y = 36.912 to 156.864 um
     - M4, M6
     - 583
     - ``tx_axis_tvalid``, ``tx_axis_tready``, ``tx_axis_tid``, ``tx_axis_tuser``, ``tx_axis_tlast``, ``tx_axis_tkeep``, ``tx_axis_tdata``, from south to north
   * - South, x = 78.816 to 230.976 um
     - M5, M7
     - 144
     - ``clk_core``, ``rst_core_n``, ``db_valid``, ``db_ready``, ``db_data``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``, ``clk_reg``, ``rst_reg_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, from west to east
   * - Notch vertical edge, x = 232.632 um, y = 98.064 to 191.616 um
     - M4, M6
     - 607
     - R channel (``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rdata``), then AR (``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid``, ``m_axi_arlen``, ``m_axi_araddr``), from the notch corner up
   * - Notch horizontal edge, y = 96.93 um, x = 233.784 to 385.452 um
     - M3, M5
     - 673
     - AW (``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid``, ``m_axi_awlen``, ``m_axi_awaddr``), W (``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wlast``, ``m_axi_wstrb``, ``m_axi_wdata``), then B (``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid``, ``m_axi_bresp``), from the notch corner east

``clk_core`` stands first on the south edge, at the free point nearest the centroid of the L (about 0.43 of the width). The supply pins ``VDD`` and ``VSS`` are the M7 straps, 71 each.

Clocks, resets and budgets
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Drives
   * - ``clk_core``
     - 714 ps
     - 10 ns
     - every unit, scan chains 0 to 14
   * - ``clk_reg``
     - 4 ns
     - 10 ns
     - the register unit, its synchronizers, scan chain 15

The two clocks are asynchronous. Every crossing is bounded to one core period (714 ps) without clock latency, and has no hold relation.

``rst_core_n`` and ``rst_reg_n`` are active low, assert asynchronously and are each released through synchronizers in its own domain. Each must stay low for at least 20 ns, with both clocks running (Plan, Resets). ``rst_core_n`` is a device reset, so the host-DMA block's AXI port and the switch pipeline's stream input must be reset with it. The path from each reset port to its synchronizers is bounded to 714 ps, and the top must keep that bound from its own reset source.

Every port budget counts from the mean clock arrival at the block's registers (Plan, Pipeline budgets). The budgets are as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay, max
   * - AXI4, both notch edges
     - ``clk_core``
     - 285 ps
   * - AXI4-Stream
     - ``clk_core``
     - 357 ps
   * - Doorbell
     - ``clk_core``
     - 320 ps
   * - Register port
     - ``clk_reg``
     - 1.8 ns
   * - Scan, functional mode
     - ``clk_core`` (chains 0 to 14), ``clk_reg`` (chain 15)
     - 179 ps and 1 ns
   * - ``scan_en``, shift mode
     - ``clk_core`` and ``clk_reg``
     - 2.5 ns
   * - Every other port, shift mode
     - its clock
     - 2.5 ns

Every minimum delay is 0.

Constraints
-----------

The project's mode files (``constraints/vtx_func.sdc`` and ``vtx_shift.sdc``) measure the mean arrival on the layout when they are read, through a helper of the sign-off installation that integration does not have. The hand-off therefore carries a stand-alone SDC for each mode and corner, in which the helper is gone and each port delay is a plain number counted from the clock edge at the clock port. The mean arrival is folded into that number. An input's maximum delay gets the late arrival and its minimum the early one, and an output's maximum gets the early arrival and its minimum the late one, because the outside register captures what the block launches. Everything else is the mode file line for line, with clocks propagated and the scan switch of the flow fixed to functional.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` early, late
     - ``clk_reg`` early, late
   * - SS (``*_slow.sdc``)
     - 285.002, 338.221 ps
     - 69.649, 83.334 ps
   * - FF (``*_fast.sdc``)
     - 180.385, 210.700 ps
     - 38.319, 45.068 ps

For example, the AXI4 read inputs carry ``-max 623.221`` (285 + 338.221) and ``-min 285.002`` in ``vtx_func_slow.sdc``, and the AXI4 outputs ``-max -0.002`` (285 - 285.002) and ``-min -338.221``. Use the file of the corner that is timed. A figure from one corner applied at the other is wrong by up to 127 ps.

Each stand-alone file is checked against its mode file on the final layout. Timed without common path pessimism removal, every port gives the same setup and hold slack with both files. With it, the mode file earns a credit that a plain number cannot carry, because its reference register shares clock tree with the register behind each output. The stand-alone file is therefore lower at some outputs and never higher. The gap is at most 24.6 ps at SS and 14.8 ps at FF (run M).

Timing models
-------------

The models are written from the functional stand-alone file of their corner without its ``set_driving_cell`` lines, since the model would otherwise count the port driver into every arc. They carry the tree's latency inside their arcs, setup and hold at every input, and clock to output at every output. Macro paths in them rest on the macros' typical views and are estimates.

The models leave out the following:

- shift mode, whose ports are timed with ``vtx_shift_*.sdc`` on the netlist and SPEF;
- the 714 ps bound on ``rst_core_n`` and ``rst_reg_n``, which has no clock. Their pins show as unconstrained endpoints, and the top must keep the bound itself;
- 37 outputs that the layout drives from constants (the upper address bits among them), which have no arc;
- the crossing bounds inside the block, which stay with the block.

Read into a one-instance top with the stand-alone SDC, the models give setup slacks at SS from 5.4 ps below to 68.6 ps above the layout's, the upper end at ``rst_core_n``, and hold slacks at FF from 0.4 ps below to 6.0 ps above (run M).

Power
-----

The block takes VDD and VSS on M7 straps, 0.544 um wide in pairs every 5.4 um, with M6 below them. The straps are its supply pins. The drop of 2.00% on VDD and 2.42% on VSS (run M, an estimate, since the macros' power is the specified figure) assumes the chip's bumps on a 50 um grid a rail, with VDD pads centred at (12.5 + 50 i, 12.5 + 50 j) um from the block's origin and VSS half a pitch away in both directions, each on a 20 um pad, pads that overhang the block included. A block placed at another offset to the bump grid must have its drop checked again. The drop limit of 2.5% a rail is the block's own, so a chip that adds its own drop above the block must share the limit between the levels. Each 128x64 and 256x64 macro is counted at 1.5 mW and the 256x128 one at 3 mW, 49.5 mW for the 32 macros, in place of the energy tables of their typical views.

Scan
----

There are 16 chains, each in one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``clk_core``
     - 2,340
     - as shifted in
   * - 14
     - ``clk_core``
     - 2,339
     - inverted
   * - 15
     - ``clk_reg``
     - 85
     - inverted

Every SDFH flop stores the complement of its scan input, so a chain of odd length inverts between ``scan_in`` and ``scan_out``. To shift, the tester holds ``scan_mode`` at 1 and both resets high, sets ``scan_en`` to 1 and drives both clocks at 10 ns. ``scan_mode`` holds the synchronized resets inactive. Unloading the longest chain takes 2,340 shifts. ``scan_chains.txt`` gives the order of every chain, position 0 taking ``scan_in``. In functional mode ``scan_mode`` and ``scan_en`` must be 0.

``scan_en`` drives the SE pin of every scan flop and clock gate (35,556 pins) through a buffer tree. Shift mode times it as an input of both clocks with the 2.5 ns budget, so the tester may turn it between shift and capture as it drives any other input. Each domain's SE pins are timed against their own clock. Every path from ``scan_en`` is also bounded by 10 ns from the port, without clock latency, and the launch on the other clock has no hold check. The stand-alone ``vtx_shift_*.sdc`` files keep both delays on ``scan_en``, the second with ``-add_delay``, and a top that times shift mode must keep both.

vtx4, release 1.1
-----------------

``make handoff`` (``DESIGN=vtx4``) writes the views of ``vtx4`` into ``build/vtx4/handoff``, under the same file names and with the same top cell, ``vtx``, and reads them back with the same checks. The figures here are from run 4E, the release run at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout" (Runs, Release sign-off of vtx4; runs/signoff/run_4e_handoff.log). Every read-back check passed.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 412.56 x 206.28 um, 85,102.9 um2, with its origin at the lower left. The notch takes the top-right corner from (247.536, 103.14) to (412.56, 206.28) um, 40% of the width and 50% of the height, and belongs to the host-DMA block. As for ``vtx``, it holds no row, cell, strap or wire of the block, the abstract leaves it open on every layer, and the notch pins stand 0.144 um back from its edges. The pins keep ``vtx``'s names, layers, edges and order; their places are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Pin centres
   * - West
     - M4, M6
     - 583
     - y = 36.972 to 169.308 um
   * - South
     - M5, M7
     - 144
     - x = 153.804 to 246.160 um
   * - Notch vertical edge, x = 247.536 um
     - M4, M6
     - 607
     - y = 104.316 to 204.060 um
   * - Notch horizontal edge, y = 103.14 um
     - M3, M5
     - 673
     - x = 248.733 to 410.301 um

``clk_core`` stands first on the south edge, at x = 153.804 um (0.37 of the width). The supply pins ``VDD`` and ``VSS`` are the M7 straps, 76 shapes each.

Clock arrivals and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers is later than in ``vtx``, so ``vtx``'s stand-alone SDC files do not serve ``vtx4``. Its own fold these arrivals into the port delays:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` early, late
     - ``clk_reg`` early, late
   * - SS (``*_slow.sdc``)
     - 297.089, 350.543 ps
     - 113.597, 133.305 ps
   * - FF (``*_fast.sdc``)
     - 189.699, 220.638 ps
     - 64.063, 73.785 ps

For example, the AXI4 read inputs carry ``-max 635.543`` (285 + 350.543) and ``-min 297.089`` in ``vtx_func_slow.sdc``. Timed without common path pessimism removal, every port gives the same slack with the stand-alone file as with the mode file. With it, the stand-alone file lacks up to 31.0 ps of the mode file's clock path credit at SS and up to 30.3 ps of setup and 24.9 ps of hold at FF, and is never higher. Both shift files time ``scan_en``: setup +4,674.6 ps at SS and hold +25.2 ps at FF stand-alone.

Read into a one-instance top with the stand-alone SDC, the timing models give setup slacks at SS from 8.3 ps below (``reg_wdata[22]``) to 106.7 ps above (``rst_core_n``) the layout's, and hold slacks at FF from 1.0 ps below (``reg_addr[11]``) to 7.9 ps above (``scan_in[7]``).

Port hold margins
~~~~~~~~~~~~~~~~~

Sign-off reads hold at FF +5.4 ps at its worst, at ``m_axi_rdata[427]``, and setup at SS +18.6 ps, on the block alone. The worst hold slack through each interface's ports at FF, by the flow's timer on the final SPEF (runs/signoff/run_4e_trace_hold.txt), is below; that timer reads the worst port 0.8 ps above sign-off, because it picks the port delays' reference register from its own clock arrivals.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
   * - AXI4 read data and response, ``m_axi_arready``
     - +6.2 ps (sign-off +5.4 ps)
     -
   * - AXI4 read address, ``m_axi_rready``
     -
     - +50.0 ps
   * - AXI4 write response, ``m_axi_awready``, ``m_axi_wready``
     - +7.3 ps
     -
   * - AXI4 write address and data, ``m_axi_bready``
     -
     - +24.6 ps
   * - AXI4-Stream
     - +13.3 ps
     - +19.4 ps
   * - Doorbell
     - +8.7 ps
     - +63.3 ps
   * - Register port
     - +6.5 ps
     - +76.9 ps
   * - Scan
     - +7.9 ps
     - +40.6 ps

The routed ECO keeps 5 ps of hold at FF above the 8 ps uncertainty on the parasitics that sign-off extracts, for the flat timing of the chip.

What the chip must check in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF at the AXI4 read-data, AXI4 write-response, register and doorbell inputs, whose margins in the block alone are 5.4 to 8.7 ps. The sign-off command's notes on closing (asap7) found hold inside a block 4 to 6 ps worse in flat timing at a top than alone. Time them with the netlist and SPEF of the block, both corners one session each, against the host-DMA block's and the register master's registers.
- The clock arrivals above: the top's tree must deliver ``clk_core`` and ``clk_reg`` so that the registers that talk to the block are balanced to its mean arrival, or the budgets shift by the difference.
- The 714 ps bound on ``rst_core_n`` and ``rst_reg_n`` from the top's reset source, which the models do not carry.
- Shift mode, with ``vtx_shift_*.sdc`` on the netlist and SPEF, since the models hold functional mode only.
- IR drop, if the block does not sit on the bump grid assumed below.

Power and scan
~~~~~~~~~~~~~~

For the drop, the 38 macros are counted at the specified 58.5 mW; sign-off's ``workload`` power at TT is 150.6 mW, 58.8 mW of it in the macros. The drop of 1.98% on VDD and 2.22% on VSS (an estimate) assumes the same bump grid from the same origin as for ``vtx``, with the bump feed points written from the four-lane layout.

On ``clk_core``, chains 0, 1, 3, 5, 7, 9, 11 and 13 hold 2,699 flops each and invert, and chains 2, 4, 6, 8, 10, 12 and 14 hold 2,698 and do not. Chain 15 on ``clk_reg`` holds 85 flops and inverts. Unloading the longest chain takes 2,699 shifts, and ``scan_en`` reaches 40,999 SE pins.

vtx4 with ECO 1, release 1.2
----------------------------

Release 1.2 is ``vtx4`` with ECO 1, built as ``vtx4_eco1`` at the last commit that builds ECO 1 (Release 1.2). There ``make DESIGN=vtx4_eco1 handoff`` writes its views into ``build/vtx4_eco1/handoff`` under the same file names and top cell, and reads them back with the same checks, which all passed (runs/signoff/run_e5_handoff.log). For the chip:

- Nothing changed at the ports, pins or outline: the same 2,007 signal pins on the same layers, edges and places, the same supply straps, the same die and notch. Sign-off's ``frozen`` check holds ports, pins, pin order, outline, placement and clock tree to release 1.1's layout, and only the new flops join the clock tree.
- ``ID`` reads 0x56540002, and ``BYTE_COUNT`` at 0x02C is new (Interface, Registers and Event counters). Software that matches release 1.1's ID must accept the new value.
- The timing models, netlist, SPEF and GDS are new and replace release 1.1's. The clock arrivals that the stand-alone SDC files fold into the port delays moved by 2.1 ps at most:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` early, late
     - ``clk_reg`` early, late
   * - SS (``*_slow.sdc``)
     - 295.745, 352.640 ps
     - 113.794, 133.553 ps
   * - FF (``*_fast.sdc``)
     - 189.524, 221.283 ps
     - 63.964, 74.105 ps

- The models give setup slacks at SS from 8.3 ps below (``reg_wdata[22]``) to 107.2 ps above (``rst_core_n``) the layout's, and hold slacks at FF from 1.0 ps below (``reg_addr[11]``) to 7.9 ps above (``scan_in[7]``). The stand-alone files lack up to 40.8 ps of the mode files' clock path credit at SS and 17.1 ps at FF, and are never higher.
- The scan order changed. The 102 new flops sit in chains 7 to 12, each ahead of the chained flop nearest it, so those chains are longer and four of them changed their inversion. ``scan_chains.txt`` in the hand-off gives the new order:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.1
     - Release 1.2
   * - 7
     - 2,699, inverts
     - 2,711, inverts
   * - 8
     - 2,698
     - 2,723, inverts
   * - 9
     - 2,699, inverts
     - 2,729, inverts
   * - 10
     - 2,698
     - 2,705, inverts
   * - 11
     - 2,699, inverts
     - 2,700
   * - 12
     - 2,698
     - 2,725, inverts

  The longest chain takes 2,729 shifts, and ``scan_en`` reaches 41,101 SE pins.
- Hold at FF through each interface's ports, by the flow's timer on the final SPEF, is at least 6.4 ps (register inputs) on the inputs and 18.9 ps on the outputs (runs/signoff/run_e5_trace_hold.txt). The checks that the chip must make in flat timing are those of release 1.1.

vtx4, release 1.3
-----------------

Release 1.3 is ``vtx4`` built anew from synthesis with the mends of Release 1.3. ``make handoff`` writes its views, and those of run 4F's layout were written and read back with every check passed (runs/signoff/run_4f_handoff.log). For the chip:

- The outline and notch are release 1.1's, and the 38 macros, the 2,007 signal pins and the supply straps (76 shapes a rail on M7) are placed by the same scripts on it. The pins run on the west edge (583), the south strip (144) and the notch's vertical (607) and horizontal (673) edges, in the order of Outline and pins.
- At the ports, the used entry's ``len`` is 0, ``db_ready`` is a register that is high only when a doorbell can issue in the next cycle, the register side learns of a core reset up to four ``clk_reg`` cycles late, a register reset no longer reaches the core, and each reset stays low for at least four ``clk_core`` and four ``clk_reg`` periods and 20 ns (Release 1.3, Changes at the ports). ``ID`` reads 0x56540003.
- The timing models, netlist, SPEF, GDS and scan order are new and replace release 1.1's and 1.2's. The clock arrivals that the stand-alone SDC files fold into the port delays are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` early, late
     - ``clk_reg`` early, late
   * - SS (``*_slow.sdc``)
     - 276.386, 327.313 ps
     - 83.807, 99.417 ps
   * - FF (``*_fast.sdc``)
     - 173.183, 201.329 ps
     - 47.566, 55.734 ps

- Timed without common path pessimism removal, every port gives the same slack with the stand-alone file as with the mode file. With it, the stand-alone file lacks up to 21.6 ps of the mode file's clock path credit at SS and 10.0 ps at FF, and is never higher. Both shift files time ``scan_en``: setup +5,029.5 ps at SS and hold +41.8 ps at FF stand-alone.
- Read into a one-instance top with the stand-alone SDC, the timing models give setup slacks at SS from 14.9 ps below (``m_axi_arready``) to 267.6 ps above (``rst_core_n``) the layout's, and hold slacks at FF from 0.5 ps below (``reg_addr[2]``) to 10.8 ps above (``m_axi_arready``).
- Sign-off reads setup at SS +21.7 ps and hold at FF +6.0 ps on the block alone, output setup +91.3 ps and output hold +47.9 ps. The workload's power at TT is 157.3 mW, 58.8 mW of it in the macros, and the drop is 2.02% on VDD and 2.29% on VSS (an estimate) on the bump grid of vtx4, release 1.1.
- On ``clk_core`` the 15 chains hold 2,777 or 2,778 flops each, and chain 15 on ``clk_reg`` holds 87 and inverts. Unloading the longest chain takes 2,778 shifts, and ``scan_en`` reaches 42,198 SE pins. ``scan_chains.txt`` gives the order.
- The chip must check in its flat timing what section vtx4, release 1.1 lists, with this release's figures.

Open items
----------

- The figures of ``vtx`` are from run M, the closing run of release 1.0, at commit "Centre the macro clock buffers on their channel's strap pair", and those of ``vtx4`` from run 4E, the release run of release 1.1.
- Macro timing and power rest on the macros' typical views, and every figure that depends on them is an estimate.
- The stand-alone SDC lacks the clock path credit of the mode files, up to 24.6 ps at SS, on the pessimistic side.
- The timing models hold no reset bound and no shift mode.
- signoff/pending lists two items: the lane kept out of the mutant draw (a tool limit) and the second mutant draw at 25 of 30 against its bar of 26. Run M's layout also carries hold buffers beyond the need on the AXI4 input ports, with setup met (+43.0 ps at SS on the worst of them). The flow now repairs hold from the data inputs on extracted wires alone (Runs, Hold buffers on the input ports) and times the ECO on sign-off's extraction; run U signed ``vtx``'s layout from this flow off at the release 1.1 commit (Runs, Second sign-off of vtx), and its hand-off views were not written again.
