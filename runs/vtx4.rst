Four-lane first pass
====================

Run 4A is the first pass of ``vtx4``, the same RTL at ``LANES`` = 4 with 38 macros, on the outline derived in Floorplan, Four lanes (412.56 x 206.28 um). It is ``make DESIGN=vtx4 signoff`` from a clean clone at commit "Give vtx4's sign-off the bump feed points of its own outline", at seven threads for the flow, with ``build/`` linked to an empty folder. The flow went from synthesis to GDS with the ECO in about 8 minutes, with the same figures at every stage as the trial build before it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 140,179 cells, 40,574 registers, 37,504 um2
   * - floorplan
     - 61.83% starting utilization of the 66,002 um2 L-shaped core, 38 macros in 18 mirrored pairs and 2 single macros
   * - placement (ideal clocks, estimated wires)
     - setup +12.7 ps at SS
   * - global route
     - 603 tracks over capacity on 581 edges after 30 rounds, no edge short of tracks (run M: 448 on 440)
   * - detailed route and both ECO rounds
     - 0 violations
   * - ECO
     - hold at FF from +3.2 to +7.3 ps, 3,768 cells new, resized or moved; setup at SS +13.7 ps, nothing to repair
   * - final
     - 174,637 cells, 43,915 um2 of cells and macros, SLVT 11.4%

The slack script on the final layout reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +13.7
     - +7.3
   * - ``shift``
     - +356.9
     - +7.3

The worst setup path at SS lies inside lane 2, from ``pick_data[125]`` through a chain of full adders to ``sum_row_prefix[12]``, the same checksum prefix path that limits ``vtx``. The worst hold path at FF runs between two bits of lane 1's arrival register (``input_data[95]`` to ``input_data[110]``), through the scan chain. The read-data fan-out keeps at least +68.6 ps into the lanes and +50.7 ps into the staging macros (Floorplan, Four lanes).

The project's own checks all passed on the final layout: the floorplan check on the floorplan, placed and final layouts (38 macros, 18 pairs, pins on their edges, 16 of 16 chains whole over 40,563 scan flops), the scan shift, the four-state run, the GDS layers, the strap shares (M7 20.2%, M6 10.7%) and the equivalence proof of the final netlist (31 s).

.. image:: layout_vtx4.png

runs/layout_vtx4.png is drawn by ``make floorplan-picture DESIGN=vtx4`` from this run's final DEF, and runs/routed_vtx4.png by the route stage.

Whole sign-off
--------------

The first start of the sign-off ran seven jobs at a time while two other layouts were being built on the machine. After 582 s, with lock, design, bench, size, placement, structure, grid, coverage, equiv and crossings passed, the kernel's out-of-memory killer stopped it. Its processes had peaked at 35.1 GB of the machine's 47 after 372 s (runs/signoff/run_4a_first_start.log). The second start ran three jobs at a time on the same layout.

The second start gave **SIGNOFF FAIL vtx4: 27 passed, failed electrical**, in 8,487 s with a peak of 29.7 GB (runs/signoff/run_4a_whole.log):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1982 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[25]
   PASS  ir           2 of 2 items passed, 4240 s
   PASS  drc          3 of 3 items passed, 7064 s
   PASS  mutants      3 of 3 items passed, 7186 s
   PASS  exceptions   3 of 3 items passed, 8444 s
   PASS  clocks       16 of 16 items passed, 8445 s
   SIGNOFF FAIL vtx4 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vtx4``, run 4A
     - ``vtx``, run M
   * - setup at SS, ``func``
     - +16.8 ps
     - +21.8 ps
   * - hold at FF
     - +7.0 ps
     - +7.4 ps
   * - setup at SS, ``shift``
     - +370.6 ps
     - +466.0 ps
   * - IR drop, VDD and VSS
     - 2.05%, 2.24%
     - 2.00%, 2.42%
   * - power, ``workload`` at TT
     - 151.9 mW, macros 58.8 mW
     - 131.3 mW, macros 49.7 mW
   * - clock skew, port skew
     - 38 ps, 20 ps
     - 39 ps, 14 ps
   * - coverage, lines and branches
     - 99.91%, 99.91%
     - 99.91%, 99.91%
   * - mutants, control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - stream, merge, doorbell to AR
     - 42.3 B/cycle, 62.5 of 62.5, 6 cycles
     - 38.55 B/cycle, 47.44 of 47.26, 6 cycles
   * - die, final cells
     - 85,103 um2, 174,637
     - 75,163 um2, 152,343
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0

The drop is the figure that the review of the plan feared, and it passed: VSS reads 2.24%, lower than in ``vtx``, because the north row now lies under a whole row of VSS pads. The worst VSS point is again in the south-west corner.

The one failure is a port without a buffer. The placement's timing repair removed the input buffer of ``reg_wdata[25]`` (the stage's log counts 5,379 buffers removed), so the port drove an AO32 directly. The ECO now buffers any signal port again whose net reaches a cell other than a buffer, inverter or tie cell, in both of its rounds (commit "Buffer again in the ECO any port that meets logic directly"). On this layout it buffers that one port, and the slack script's figures stay +13.7 ps of setup at SS and +7.3 ps of hold at FF. The row ``vtx4:electrical`` in signoff/pending stays until a whole sign-off reads the repaired layout.

What did not run on run 4A's layout: a whole sign-off after the changes that followed it (the port buffers, the hold repair of the input ports and the shift timing of ``scan_en``), and the hand-off views. Run 4B below did both.

Run 4B
------

Run 4B is the ``vtx4`` half of the test command from a clean clone at commit "List vtx4's electrical failure of run 4A as pending until a whole run of the repaired layout", run by ``.ci/run`` with an empty HOME and ``build/`` linked to an empty folder, seven threads for ``vtx4`` beside eight for ``vtx``. It carries the changes made after run 4A: the ECO buffers ports again, hold from the data inputs is repaired in the routed ECO alone, and shift mode times ``scan_en``. The hand-off views and the whole sign-off were then run on its final layout in the same clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (ideal clocks, estimated wires)
     - setup +12.7 ps at SS
   * - global route
     - 368 tracks over capacity on 360 edges, no edge short of tracks; 43,475 um2 of cells and macros
   * - detailed route
     - 0 violations
   * - ECO
     - hold at FF from -46.0 to +6.4 ps, one port buffered again, 1,552 cells new, resized or moved, 2,194 nets routed again; the second hold pass and the setup round changed nothing
   * - final
     - 167,890 cells, SLVT 10.0%

The slack script on the final layout reads, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - ``scan_en``, setup at SS and hold at FF
   * - ``func``
     - +6.6
     - +6.4
     -
   * - ``shift``
     - +368.9
     - +6.4
     - +4,603.3 and +28.9, all 40,999 SE pins timed

The worst setup path at SS runs inside lane 1, from ``slot_prep[1]`` to ``next_insert``; the worst hold path at FF again runs between two bits of lane 1's arrival register through the scan chain. Every step of the test command passed on this layout, for both designs.

The hand-off views were written by ``make DESIGN=vtx4 handoff`` (four threads) and read back, and every check passed (runs/signoff/run_4b_handoff.log; figures in Integration, Four-lane derivative).

The floorplan picture drawn from this run's final DEF (``make DESIGN=vtx4 floorplan-picture``) is byte for byte run 4A's, and runs/routed_vtx4.png is now this run's route stage picture.

Whole sign-off of run 4B
~~~~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=vtx4 NUM_CORES=7 signoff`` in the same clone, three jobs at a time and nothing else on the machine, gave **SIGNOFF PASS vtx4: 28 passed** in 9,797 s with a peak of 28.8 GB after 55 minutes (runs/signoff/run_4b_whole.log), at commit "Take vtx4:electrical off the pending list: the repaired layout passes electrical, and sign-off fails a row with nothing under it", whose changes after the layout's commit are records only. The project's own checks all passed after it: slack as above, the floorplan check (38 macros, 18 mirrored pairs, SLVT 10.0% of 167,890 final cells), scan shift through all 16 chains, 19 of 19 control outputs known, no M8, M9, V7 or V8, strap shares M7 20.2% and M6 10.8%, and the equivalence proof of the final netlist in 34 s.

Its first start carried the row ``vtx4:electrical`` in signoff/pending, written for run 4A's failure. After 62 minutes ``electrical`` had passed every item and failed only that row, because sign-off fails a pending row with nothing under it, so the run was stopped, the row was removed and the sign-off started again (runs/signoff/run_4b_first_start.log).

.. list-table::
   :header-rows: 1

   * - Figure
     - run 4B
     - run 4A
   * - setup at SS, ``func``
     - +18.6 ps
     - +16.8 ps
   * - hold at FF
     - +2.2 ps, ``m_axi_rdata[471]`` to ``u_rdpath.r_data[471]``
     - +7.0 ps
   * - setup at SS, ``shift``
     - +370.5 ps
     - +370.6 ps
   * - IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 2.05%, 2.24%
   * - power, ``workload`` at TT
     - 150.5 mW, macros 58.8 mW
     - 151.9 mW, macros 58.8 mW
   * - clock skew, port skew
     - 36 ps, 11 ps
     - 38 ps, 20 ps
   * - coverage, mutants, control
     - 99.91% and 99.91%; 28 of 30 and 19 of 20
     - 99.91% and 99.91%; 28 of 30 and 19 of 20
   * - final cells, cell area
     - 167,890, 27,201 um2
     - 174,637, 27,771 um2
   * - timed endpoints
     - 215,737, the SE pins now among them
     - 174,738
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0

Hold at FF is met by 2.2 ps, on an AXI4 read-data input, where run 4A kept 7.0 ps. Hold from the data inputs is now repaired in the routed ECO alone, on extracted wires, which adds fewer buffers on those ports; the slack script reads +6.4 ps on the same layout, 4.2 ps above sign-off. This is met, but thin: the sign-off command's notes on closing (asap7) found hold inside a block 4 to 6 ps worse in flat timing at a top than alone, so the read-data ports' hold must be checked again in the chip's timing (Integration, Four-lane derivative). The worst SS hold path runs along the scan chain inside the avail unit, +15.6 ps.
