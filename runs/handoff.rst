Hand-off views
==============

The hand-off views of release 1.0 were built by ``make handoff`` (four threads) in the clean clone of the closing run M, at commit "Centre the macro clock buffers on their channel's strap pair", from its final layout, in 100 s for the views and about a minute for the read-back, and every check passed (runs/signoff/run_m_handoff.log). The same scripts passed on run K's layout before. They were first developed on a copy of run G's results folder (``make handoff HANDOFF_RESULTS=COPY``), and the sections below keep the figures of that development where they say run G.

Closing run
-----------

.. code-block:: text

   handoff: clk_core at slow, g_lane[0].u_lane.bank_data[1][83]$_DFFE_PP_/CLK early 285.002 ps, late 338.221 ps
   handoff: clk_core at fast, g_lane[0].u_lane.bank_data[1][72]$_DFFE_PP_/CLK early 180.385 ps, late 210.700 ps
   PASS func:slow: 3938 port slacks equal without the clock path credit
   PASS func:slow: no port slack higher with the stand-alone file; 2680 lower by the credit, at most 24.625 ps setup and 24.626 ps hold
   PASS func:fast: no port slack higher with the stand-alone file; 2681 lower by the credit, at most 14.776 ps setup and 14.776 ps hold
   PASS shift:slow: 3936 port slacks equal without the clock path credit
   PASS pins_slow: 2007 ports in the netlist, 2007 signal pins from the abstract, 2007 pins from vtx_slow.lib
   PASS check_setup_fast: with vtx_func_fast.sdc the same findings as on the layout (2 input ports missing set_input_delay., 37 unconstrained endpoints.; ...)
   PASS lef_VDD: USE POWER, 71 shapes on M7, covering the layout's 71 pin shapes
   PASS lef_notch: notch (232.632, 96.93) to (387.72, 193.86) um open on every layer
   PASS gds_layers_present: 31 layers with shapes, none of M8, M9, V7, V8
   model_slow: setup slack through the model minus the layout's, over 1968 ports: -5.4 ps (m_axi_rdata[369]) to +68.6 ps (rst_core_n)
   model_fast: hold slack through the model minus the layout's, over 1966 ports: -0.4 ps (scan_out[0]) to +6.0 ps (m_axi_rdata[465])
   PASS handoff_files: 0 failed

Run K's layout gave a credit of up to 31.0 ps at SS and 14.8 ps at FF, and model differences of -6.8 to +69.1 ps at SS and -0.4 to +6.5 ps at FF.

The record does not name the two input ports that ``check_setup`` finds without an input delay. It finds the same two on the layout with the same file.

Stand-alone constraints
-----------------------

The mode files take their port delays from the sign-off helper's mean clock arrival, which integration cannot source. The first stand-alone files folded the late arrival into every maximum delay and the early one into every minimum. Inputs then matched the mode file at every port, but 2,680 outputs did not:

.. code-block:: text

   m_axi_wdata    512 ports  setup +33.725 ps  hold +33.725 ps  (stand-alone minus mode file, SS)
   m_axi_arvalid    1 port   setup +12.022 ps  hold +33.724 ps
   reg_rdata       32 ports  setup  +4.214 ps  hold  +4.214 ps

An output's reference register captures, so the timer takes its early arrival for setup and its late one for hold, and also removes the pessimism of the clock path that the reference shares with the launching register. We changed outputs to the early arrival for the maximum and the late one for the minimum. The shared-path credit depends on the launching register, so no plain number can carry it. The check therefore times every port with both files twice, once as sign-off does and once with that credit switched off. Without the credit every slack must be equal to 0.0025 ps, and with it the stand-alone file may be lower but never higher.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Port slacks equal without the credit
     - Lower with the credit
     - Largest gap, setup and hold
   * - func, SS
     - 3,938 of 3,938
     - 2,680
     - 35.838, 35.838 ps
   * - func, FF
     - 3,938 of 3,938
     - 2,681
     - 15.565, 15.564 ps
   * - shift, SS
     - 3,936 of 3,936
     - 2,680
     - 35.839, 35.838 ps
   * - shift, FF
     - 3,936 of 3,936
     - 2,680
     - 15.565, 15.564 ps

The check was run once on a bad file, ``vtx_func_slow.sdc`` with the AXI4 read inputs' maximum cut from 618.717 to 608.717 ps, and failed:

.. code-block:: text

   FAIL func:slow: 525 port slacks differ without the clock path credit, first m_axi_arready setup 136.494 against 146.493
   FAIL func:slow: 525 port slacks higher with the stand-alone file, first m_axi_arready setup 136.494 against 146.493

The slacks were read in the place-and-route tool on the final database with its own SPEF, read before and after the constraints as sign-off reads them. Sign-off extracts its own parasitics, so its reference register and offsets can differ slightly from these.

Read-back
---------

.. code-block:: text

   PASS pins_slow: 2007 ports in the netlist, 2007 signal pins from the abstract, 2007 pins from vtx_slow.lib
   PASS supplies_slow: VDD POWER on M7, VSS GROUND on M7
   PASS check_setup_slow: with vtx_func_slow.sdc the same findings as on the layout (2 input ports missing set_input_delay., 37 unconstrained endpoints.; ...)
   PASS path_slow_m_axi_rvalid: setup slack through m_axi_rvalid 59.160011 ps
   PASS lef_pin_shapes: every pin has the layout's layer, shape and direction
   PASS lef_notch: notch (232.632, 96.93) to (387.72, 193.86) um open on every layer
   PASS lef_pin_access: every signal pin open on its layer and reachable from the outline's edge
   PASS gds_outline: bounding box (0, 0) to (387.72, 193.86) um
   PASS gds_notch: no shape inside the notch but the outline and blockage markers on 235/0, 26/0
   PASS gds_layers: build/vtx/handoff/vtx.gds (top vtx)

What was read, and with what:

- OpenROAD read the technology LEF and the abstract, the kit's LVT, RVT and SLVT Liberty and the macros' Liberty of each corner, and that corner's model, in a session a corner. It linked a top with one instance of ``vtx``, counted 2,007 signal pins from the abstract and from the model against 2,007 ports of the netlist, found both supply pins on M7, ran ``check_setup`` with the functional stand-alone SDC and timed three port paths.
- KLayout read the GDS: one top cell ``vtx``, its bounding box equal to the outline, 31 layers with shapes, nothing on M8, M9, V7 or V8 (the project's GDS layer check, on the copy) and nothing inside the notch but the outline rectangle (235/0) and the placement blockage marker (26/0).
- A script compared the abstract with the layout's DEF: size, every pin's layer, shape and direction, 71 strap shapes a supply covering the layout's supply pins, obstructions on M1 to M7 and V0 to V6, none in the notch, and a free path from every signal pin to the edge. It also compared the technology LEF with the kit's and found only whole blocks removed.

``check_setup`` through the models finds what the layout finds with the same file, plus two kinds of unconstrained endpoint. The first is 37 outputs that the layout drives from constants. The second is the reset pins, whose only bound is a maximum delay without a clock, which a model cannot hold. The check accepts these two because the layout shows the same ports without slack and without input delay. On run G, port slacks through the models, against the layout's with the same file, were 10.1 ps lower to 0.4 ps higher at SS setup and 0.6 ps lower to 8.5 ps higher at FF hold, except at the reset pins (171.6 and 70.8 ps higher at SS). These are figures and not a check.

Not read:

- No DRC or LVS was run on ``vtx.gds`` here. It is the final layout's GDS, which sign-off checks.
- The abstract was not placed or routed to in a real top, so access to pins by a router is shown only geometrically.
- The shift-mode files were compared on the layout, but not read through a model, since the models hold functional mode only.
- ``vtx.v`` and ``vtx.spef`` are copies of the final files and were not simulated or re-timed beyond the SDC comparison.
