Closing run
===========

The closing run is ``make signoff`` from a clean clone with an empty build folder. It rebuilds every stage from synthesis through the routed ECO to the final GDS, runs the whole sign-off with ``--record``, and then runs the project's own checks: slack in both modes at both corners, the floorplan and scan targets on the floorplan, placed and final layouts, the scan shift through all 16 chains, the four-state run, the GDS layers, the strap shares and the equivalence proof of the final netlist. The thread count is pinned to eight (``NUM_CORES=8``).

Run K, at commit "Keep the equivalence checker's sequential job for mutated modules" (six threads), failed one check:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3392 s
           fail drop/VSS: 2.7523 % (at most 2.5), 19.3 mV at macro_clock27671 (16.092, 33.48)

The worst VSS point was a BUFx12f that drives SRAM clock pins, placed 2 um off the pins on the far side of its channel from the channel's one M5 strap pair, so its current reached the grid through the rails. The clock tree hook now stands each such buffer on the nearest M5 VSS/VDD pair on the channel side of its pins, within 8 um and outside the macros, with the old spot as the fallback (commit "Centre the macro clock buffers on their channel's strap pair"). Run L was that change on the working tree, read only by the slack script (+15.4 ps setup at SS, +7.6 ps hold at FF).

Run M
-----

Run M is ``make signoff NUM_CORES=8`` from a clean clone at commit "Centre the macro clock buffers on their channel's strap pair", with ``build/`` linked to a new empty folder. It took 89 minutes: 6 minutes of flow to the final layout, 77 minutes of sign-off and about 5 minutes of own checks, and ``make`` ended with exit 0 (runs/signoff/run_m_whole.log). A first start of the same run on another machine ended with that machine, before any verdict, and is not counted.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 2729 s
   PASS  mutants      3 of 3 items passed, 2796 s
   PASS  sdc          21 of 21 items passed, 4643 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks that followed:

.. code-block:: text

   func slow setup 15.4 0.0
   func fast hold 7.6 0.0
   shift slow setup 454.2 0.0
   shift fast hold 7.6 0.0
   check-floorplan floorplan: exit 0 in 5 s
   check-floorplan placed: exit 0 in 12 s
   check-floorplan final: exit 0 in 63 s
   scan-shift: exit 0 in 69 s
   xprop: exit 0 in 1 s
   check-gds: exit 0 in 6 s
   check-straps: exit 0 in 14 s
   PASS equivalence: .../6_final.v equals the RTL with scan_en and scan_mode at 0, in 33 s

Excerpts of report.json (runs/signoff.csv holds every recorded figure):

.. code-block:: text

   pass setup/func/SS : 0.021753 ns (at least 0), g_lane[2].u_lane.slot_prep[1]$_DFFE_PP_/QN to g_lane[2].u_lane.next_high_row[10]$_DFF_P_/D
   pass hold/func/FF : 0.0074 ns (at least 0), u_avail.deferred_queue[3]$_DFFE_PP_/QN to u_avail.deferred_word1$_DFFE_PP_/SI
   pass setup/shift/SS : 0.46602 ns (at least 0), u_regs.port_wdata[18]$_DFFE_PP_/QN to u_regs.access_wdata[18]$_DFFE_PP_/D
   pass hold/shift/FF : 0.0074 ns (at least 0), u_avail.deferred_queue[3]$_DFFE_PP_/QN to u_avail.deferred_word1$_DFFE_PP_/SI
   pass drop/VDD : 1.9979 % (at most 2.5), 14 mV at rebuffer20369 (141.642, 189.81)
   pass drop/VSS : 2.4233 % (at most 2.5), 17 mV at clkbuf_leaf_0__037606_ (16.092, 34.02)
   pass total : 131.3 mW on the run test=workload, mode func, corner TT
   pass lines : 99.914 % (at least 90), 2332 of 2334 covered
   pass branches : 99.912 % (at least 90), 1134 of 1135 covered
   pass all : 93.333 % (at least 85), 28 of 30 caught
   pass control : 95 % (at least 70), 19 of 20 caught
   pass cells : 1.2263e+05 cells (at most 2.34e+05), buffers and ties aside; 156000 planned
   pass die_area_um2 : 75163 (at most 75164)
   figures: placed_cells 152343, clock_skew_ns 0.039, port_skew_ns 0.014, clock_slew_ps 32.72, router_violations 0, drc_violations 0

The worst setup path at SS in ``func`` is inside lane 2, from ``slot_prep[1]`` through the checksum row's adders to ``next_high_row[10]``, at +21.8 ps (runs/signoff/run_m_setup_func_ss.rpt). The worst hold path at FF in ``func`` is a scan connection in the avail unit, ``deferred_queue[3]`` to the SI pin of ``deferred_word1``, at +7.4 ps (runs/signoff/run_m_hold_func_ff.rpt). The AXI4 write response path, the worst at SS in run G, now has +43.0 ps from ``m_axi_bvalid`` to ``u_wrpath.b_id[5]``, with four hold buffers on it (about 141 ps at SS), and hold from ``m_axi_bvalid`` at FF is +25.5 ps (runs/signoff/run_m_bvalid_setup_ss.rpt, run_m_bvalid_hold_ff.rpt). These three were read by sign-off's timer on its own extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (copy of its layout)
     - Run K
     - Run M
   * - Whole sign-off
     - SIGNOFF PASS, over two runs on a copy
     - SIGNOFF FAIL, ``ir``
     - SIGNOFF PASS, one clean run
   * - Setup, ``func`` SS, sign-off
     - +16.7 ps
     - +11.2 ps
     - +21.8 ps
   * - Setup, ``func`` SS, slack script
     - +5.7 ps
     - not kept
     - +15.4 ps
   * - Hold, ``func`` FF, sign-off
     - +10.6 ps
     - +7.3 ps
     - +7.4 ps
   * - Setup, ``shift`` SS, sign-off
     - +444.6 ps
     - +467.6 ps
     - +466.0 ps
   * - ``m_axi_bvalid`` to ``u_wrpath.b_id``, setup at SS
     - +16.7 ps, six hold buffers
     - not read
     - +43.0 ps, four hold buffers
   * - IR drop, VDD and VSS
     - 1.86%, 2.29%
     - 2.22%, 2.75%
     - 2.00%, 2.42%
   * - Power, ``workload`` at TT
     - 133.5 mW
     - 131.2 mW
     - 131.3 mW
   * - Synthesized cells (sign-off ``size``)
     - 121,403
     - 122,944
     - 122,944
   * - Placed cells, final
     - 151,105
     - 152,167
     - 152,343
   * - RTL compare points left to random runs
     - 610
     - 355
     - 354
   * - Equivalence of the final netlist
     - proved, unknowns of the reference free
     - proved
     - proved in 33 s, default unknowns

Layout
------

.. image:: routed.png
   :alt: routed layout of run M

The floorplan picture ``layout_vtx.png`` is generated by ``make floorplan-picture`` (``flow/floorplan_picture.py``) from run M's final DEF, at commit "Centre the macro clock buffers on their channel's strap pair" (bbafe37). It shows the macros by group, the notch, the pin strips by interface and the M6 and M7 straps, with no signal wires.

What failed or did not run
--------------------------

- Every sign-off check ran. Six had nothing to judge: ``frozen`` and ``rebuilt`` (nothing frozen or rebuilt is listed), ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block), ``faults`` (no fault is listed) and ``record`` (21 figures written to runs/signoff.csv and not compared).
- The DRC deck ran on 156 of the die's 780 windows, as sign-off draws them, and 108,701 markers in 16 rules that stock blocks also break were not judged. The SRAMs are black boxes in DRC and LVS, and LVS traced metal and vias to the cells' pins with no device extraction, since the kit has no LVS deck.
- Sign-off's RTL check left 354 of 110,827 compare points, all in the lanes' checksum arithmetic, to 20,000 random cycles. The project's equivalence proof of the final netlist covers them.
- Equivalence and the RTL check compare with ``scan_en`` at 0, and the crossings check does not search shift mode. Scan shift is covered by the project's scan shift run.
- Power has no glitch component, and the SRAMs' power and timing rest on their typical views and the specified macro power, so power, IR drop and the paths through the SRAMs are estimates.
- The lane stays out of the mutant draw (``mutants-lane``), and the second draw (``--seed 2``) was not part of this run. It ran afterwards on the same clone with ``--only mutants --seed 2`` and caught 25 of 30, under its bar of 26, and 17 of 20 in control logic (runs/signoff/seed2_run_m.log). Both stay open in signoff/pending, with ``port-hold-buffers``.
- ``signoff run --release`` was not run.
