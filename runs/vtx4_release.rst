Release sign-off of vtx4
========================

Run 4E is the release run of ``vtx4``: ``make DESIGN=vtx4 signoff`` from a clean clone at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout", with ``build/`` linked to an empty folder, an empty HOME, seven threads for the flow and three sign-off jobs, and nothing else running on the machine during the sign-off. That commit carries the locked limits with the outline goal ``die_area_um2`` and both settled findings of the review of run 4B (Design review, B1 and B2): the ECO and the final SPEF on sign-off's extraction, and the avail macro kept between the lane rows. The commits after it until the release change documents, records, the default design and the hold trace's report, and no input of ``vtx4``'s flow or sign-off.

Flow
----

The flow rebuilt every stage from synthesis to the GDS in about 12 minutes. Up to detailed routing each stage gave run 4B's figures, and the ECO and the final layout are those of run 4C.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 140,179 cells
   * - floorplan
     - 61.83% starting utilization of the 66,002 um2 L-shaped core, 38 macros in 18 mirrored pairs and 2 single macros
   * - placement (ideal clocks, estimated wires)
     - setup +12.7 ps at SS, hold +11.6 ps
   * - global route
     - 368 tracks over capacity on 360 edges, no edge short of tracks (362 on 356 after the repairs)
   * - detailed route
     - 0 violations
   * - ECO, on sign-off's extraction
     - hold at FF from -48.8 to +6.3 ps, one port buffered again, 1,700 cells new, resized or moved, 2,386 nets routed again; the second hold pass and the setup pass (+15.0 ps at SS) changed nothing
   * - final
     - 168,037 cells, SLVT 10.0%, 65.61% of the core with the macros

The slack script on the final layout, on the final SPEF, reads in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - ``scan_en``, setup at SS and hold at FF
   * - ``func``
     - +15.0
     - +6.2
     -
   * - ``shift``
     - +368.0
     - +6.2
     - +4,674.6 and +25.2, all 40,999 SE pins timed

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS vtx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 9,105 s (152 minutes) with a peak of 27.5 GB after 51 minutes (runs/signoff/run_4e_whole.log). The ``goals`` check read all four goals, the outline among them: ``die_area_um2`` 85,103 against at most 85,103 (412.56 x 206.28 um is 85,102.9 um2). The project's own checks all passed after it: slack as above, the floorplan check on the floorplan, placed and final layouts (38 macros, 18 mirrored pairs, 2,007 pins on their edges, 0 wire shapes off M2 to M7 in 173,871 routed nets, 16 of 16 chains whole over 40,563 scan flops), scan shift through all 16 chains, 19 of 19 control outputs known after reset, no M8, M9, V7 or V8, strap shares M7 20.2% and M6 10.8%, and the equivalence proof of the final netlist against the RTL in 32 s. ``--record`` wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 4E
     - run 4B
   * - setup at SS, ``func``
     - +18.6 ps
     - +18.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.4 ps, ``m_axi_rdata[427]`` to ``u_rdpath.r_data[427]``
     - +2.2 ps, ``m_axi_rdata[471]`` to ``u_rdpath.r_data[471]``
   * - hold at SS
     - +15.6 ps
     - +15.6 ps
   * - setup at SS, ``shift``
     - +370.5 ps
     - +370.5 ps
   * - output setup at SS, output hold at FF
     - +102.5 ps, +47.9 ps
     - not recorded
   * - IR drop, VDD and VSS
     - 1.98%, 2.22%
     - 1.96%, 2.22%
   * - power, ``workload`` at TT
     - 150.6 mW
     - 150.5 mW
   * - port skew at SS, clock slew at TT
     - 11.2 ps, 32.6 ps
     - 11.2 ps, not recorded
   * - coverage, mutants, control
     - 99.91% and 99.91%; 28 of 30 and 19 of 20
     - the same
   * - cells, sign-off's count and final
     - 139,860 (buffers and ties aside), 168,037
     - 167,890 final
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - goals
     - 4 of 4, the outline among them
     - 3 of 3, no outline goal
   * - run time, peak memory
     - 152 min, 27.5 GB
     - 163 min, 28.8 GB

The worst setup path at SS runs inside lane 1, from ``input_base[10]`` to ``sum_header[17]``, +18.6 ps (runs/signoff/run_4e_setup_func_ss.rpt). The worst hold path at FF runs from ``m_axi_rdata[427]`` through its port buffer and three hold buffers to ``u_rdpath.r_data[427]``, +5.4 ps (runs/signoff/run_4e_hold_func_ff.rpt), where run 4B had +2.2 ps: the ECO now times hold on sign-off's extraction and keeps 5 ps above the uncertainty, and the flow's timer reads +6.2 ps on the same path, since it picks a port reference register 1.5 ps later (Runs, Hold on sign-off's extraction). The worst hold at SS is a scan path inside the avail unit.

Hold through the ports at FF, by the flow's timer on the final SPEF (runs/signoff/run_4e_trace_hold.txt; sign-off's worst port figure is 0.8 ps lower):

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
   * - AXI4 read data and response, ``arready``
     - +6.2 ps (``m_axi_rdata[427]``)
     -
   * - AXI4 read address, ``rready``
     -
     - +50.0 ps
   * - AXI4 write response, ``awready``, ``wready``
     - +7.3 ps (``m_axi_bresp[0]``)
     -
   * - AXI4 write address and data, ``bready``
     -
     - +24.6 ps
   * - AXI4-Stream
     - +13.3 ps (``tx_axis_tready``)
     - +19.4 ps
   * - doorbell
     - +8.7 ps (``db_valid``)
     - +63.3 ps
   * - register port
     - +6.5 ps (``reg_addr[9]``)
     - +76.9 ps
   * - scan
     - +7.9 ps (``scan_in[15]``)
     - +40.6 ps

Hand-off
--------

``make DESIGN=vtx4 NUM_CORES=4 handoff`` in the same clone wrote the views from run 4E's final layout in 73 s and read every one back, and every check passed (runs/signoff/run_4e_handoff.log; figures in Integration, vtx4). The floorplan picture (``make floorplan-picture``) and the route stage's picture of run 4E are byte for byte run 4B's, so runs/layout_vtx4.png and runs/routed_vtx4.png stand for both.

Not run on run 4E: ``signoff run --release``, whose release bars allow no open item, and a second mutant draw.
