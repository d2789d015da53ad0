ECO 1: the byte counter on vtx4's layout
========================================

ECO 1 adds ``BYTE_COUNT`` to ``vtx4`` as a functional ECO on release 1.1's routed layout (Interface, Registers and Event counters). The frozen RTL and scripts rebuild the start, and ``make eco1`` takes it through the ECO and the whole sign-off of ``vtx4_eco1``. Runs E1 to E4 were worked in the project's own checkout with seven threads. Run E5 is the whole run from a clean clone.

The start
---------

Run 4E's build folder was not kept, so its netlist and DEF could not be compared byte for byte. We rebuilt ``vtx4`` with ``make DESIGN=vtx4 final`` from the locked RTL and the unchanged scripts and compared it twice:

- ``6_final.v``, ``6_final.def`` and ``scan_chains.txt`` equal, byte for byte, those of the test command's dry run at the release 1.1 commit (sha256 ``95151039...``, ``959760b0...`` and ``df96a86d...``). No input of a stage changed between run 4E's commit and the release commit but comments.
- ``make DESIGN=vtx4 trace-hold`` on the rebuilt layout gives run 4E's committed trace (runs/signoff/run_4e_trace_hold.txt) digit for digit: the same 20 endpoints with the same slacks to 0.001 ps, worst 6.158 ps at ``m_axi_rdata[427]``, and the same worst hold for each interface's ports.

eco/start.sha256 holds the three checksums, and the ECO stops before its edit if the rebuilt start differs from them.

The edit
--------

The patched RTL's synthesis names its registers as the start's does, but a small change of the RTL moves the structure of the whole flat synthesis: 77% of the registers' input cones differ gate by gate from the start's synthesis, in every unit. The ECO therefore copies only the cones of the registers that the change adds or alters. The changed registers are the 33 of the register response (``response_rdata`` and ``response_error``), which eco/changed_registers.txt lists. A proof of the start's netlist against the patched RTL, which would have found them, got no answer in 900 s. A missing register would show in sign-off's ``equiv`` check of the final netlist against the patched synthesis, register by register.

.. list-table::
   :header-rows: 1

   * - From the patched synthesis (eco_cones.txt)
     - Count
   * - new flops (group counts 32, sent bytes 7, bytes seen 7, counter 32, its ready upper part 24)
     - 102
   * - gates of the new and changed registers' cones
     - 863
   * - changed registers of the start
     - 33
   * - start gates left driving nothing (forecast)
     - 220

The script (eco/eco.tcl) makes the new flops as their scan twins, places each new cell at the mean of the placed pins on its nets, clocks each new flop from the leaf net of the nearest rising ``clk_core`` flop that no clock gate drives, sizes and buffers the new cells on estimated wires with every start cell and net held, legalizes with every start cell locked, stitches each new flop into the chain ahead of the nearest chained flop, and routes the touched nets. The start's cells then stay dont_touch through the base flow's hold and setup passes.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Found
   * - E1
     - the count summed in one cycle from ``tkeep``, the counter added in one cycle, the synthesis's sizes
     - -1,400.7 placed, -68.5 after the setup pass
     - +6.3
     - the sum ran through 14 adder levels from ``u_merge.tx_axis_tkeep[17]`` at x = 6 um to ``sent_bytes[5]`` at x = 188 um; the counter missed by 505 ps and the read multiplexer by 272 ps; the setup pass then changed 1,304 cells and left lane paths at -68.5 ps
   * - E2
     - group counts registered at the edge, the sum registered next, the counter in a low byte and a ready upper part; new cells sized and buffered before legalization
     - -23.5 routed, +14.7 after the pass
     - -15.7, then +6.3
     - sign-off's ``equiv``: 45 new registers differ from the patched synthesis, because the nearest flop's leaf net came from a clock gate
   * - E3
     - new flops only on leaves that the clock port reaches through buffers and an even number of inverters
     - +13.5 final
     - +6.3
     - sign-off's ``frozen``: the hold pass resized start buffer ``hold42903`` and moved it a row
   * - E4
     - start cells dont_touch through the hold and setup passes
     - -9.1 routed, +6.1 final
     - -15.8, then +6.3 final
     - ``frozen`` 7 of 7: 0 cells moved or resized

Run E5: the whole sign-off
--------------------------

Run E5 is ``make eco1`` from a clean clone at commit "tools: README on the ECO's equivalence proof, which takes both syntheses' hints and still gets no answer in its budget", with ``build/`` linked to an empty folder and an empty HOME, seven threads for the layout and three sign-off jobs. The test command's dry run ran beside it for its first 47 minutes. It rebuilt release 1.1's layout, which matched eco/start.sha256, made the ECO, and ran the sign-off in 10,038 s with a peak of 32.8 GB (runs/signoff/run_e5_whole.log). Its netlist, DEF and scan chain list equal those of run E4 byte for byte.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2971 s
           error registers: 264 of 40676 registers' next states are undecided: g_lane[0].u_lane.sum_partial[0][10], ...
   PASS  frozen       7 of 7 items passed, 485 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 192 s
   SIGNOFF FAIL vtx4_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

Every check but ``equiv`` passed. The undecided registers are lane checksum sums whose gates come from the start's synthesis, while the patched synthesis that ``equiv`` compares against builds those sums another way. They are listed as ``vtx4_eco1:equiv:registers`` with a 'tool:' reason, and ``make DESIGN=vtx4_eco1 same-cones``, run in the project's checkout on this layout with the run's points.txt, stands in: all 264 keep the start's input cones gate for gate (71,571 gates). The start's netlist was proved equal to the RTL in run 4E, the RTL patch changes no lane, and sign-off's ``rtl`` check of the final netlist against the patched RTL passed. The row was written after the run, so no whole run has read it yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 4E)
     - ECO 1 (run E5)
   * - Setup at SS, sign-off
     - +18.6 ps
     - +9.8 ps
   * - Hold at FF, sign-off
     - +5.4 ps
     - +6.1 ps
   * - Setup at SS, hold at FF, slack script
     - +15.0, +6.2 ps
     - +6.1, +6.3 ps
   * - Shift setup at SS
     - +370.5 ps
     - +370.4 ps
   * - Static IR drop, worst rail
     - 2.22%
     - 2.25%
   * - Power, ``workload`` at TT
     - 150.6 mW
     - 151.2 mW
   * - Coverage, lines and branches
     - 99.91%, 99.91%
     - 99.92%, 99.91%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the counter in the draw
   * - Placed cells in sign-off's count
     - 139,860
     - 169,085
   * - DRC, LVS, router
     - 0
     - 0

The goals read: 1,268 cells added against at most 1,448, 220 removed against 242, none moved against 0, and 2,581 nets routed again against 3,626. No cell of the start was resized. The worst paths into each stage of the count (runs/signoff/run_e5_counter_paths.txt) are +22.1 ps into the group counts at SS, from ``u_merge.tx_axis_tkeep[40]``, +13.4 ps into the counter's upper part and +37.8 ps into the register response; the worst hold into the count is +19.6 ps at FF. Setup at SS is 9 ps lower than release 1.1's in both timers. Run E3, whose setup pass could still swap the thresholds of start cells, read +13.5 ps in the slack script, and runs E4 and E5, with the start held, read +6.1 ps, so most of the loss is the price of keeping every start cell as it was.

The project's checks on the layout passed in the run: slack in both modes and corners with 41,101 SE pins timed, the floorplan check, the scan shift through all 16 chains (chains 7 to 12 longer by 102 flops), the four-state run, the GDS layers and the straps. The proof of the final netlist against the patched RTL is the listed miss ``equiv-eco1``.

Run E6: the second whole sign-off
---------------------------------

Run E6 is ``make eco1`` from a clean clone at commit "Try sign-off's two tool-limited checks again: the lane still reads byte 603 as 0x00...", with ``build/`` linked to an empty folder and an empty HOME, seven threads for the layout and three sign-off jobs, alone on the machine until its sign-off ended. It is the first whole run that read the row ``vtx4_eco1:equiv:registers``. It rebuilt release 1.1's layout, which matched eco/start.sha256 again, and made the ECO: the final netlist and DEF equal run E5's byte for byte (sha256 e09841e331cb... and 9705797953f5...). The sign-off took 9,525 s with a peak of 31.0 GB, and the whole command 11,841 s (runs/signoff/run_e6_whole.log):

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 3010 s
   PASS  frozen       7 of 7 items passed, 3300 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 221 s
   SIGNOFF OPEN vtx4_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

``equiv`` left the same 264 lane registers undecided as in run E5 (its list of open points is the same file), and the pending row holds it open. Every figure of the table above is the same in run E6: setup +9.8 ps at SS, hold +6.1 ps at FF, shift setup +370.4 ps, IR drop 2.25% (VSS) and 1.98% (VDD), 151.2 mW, coverage 99.92% and 99.91%, mutants 28 of 30 and 19 of 20, and the goals 1,268, 220, 0 and 2,581. The project's checks passed again on the layout, ``make same-cones`` found all 264 registers keeping the start's cones (71,571 gates), and the project's proof ``equiv-eco1`` ended without an answer at 802 s of its 900 (it ran beside two longer trials of the same proof, tools/README.rst), so ``make`` exited 2 on that listed miss.

Before run E6, both 'tool:' rows were tried again. The mutants check with the lane in the draw still failed its workload run with no mutant on, at the same byte 603 of queue 3 (runs/signoff/lane_trial.log). The solver step of the ``equiv`` check, which run E5 gave about four minutes, ran alone on a copy of that run's miter for 30 minutes without an end (runs/signoff/e5_equiv_solver_trial.txt), so a larger patience would not settle the 264 registers either. Their cause is in synthesis: it aims every path at the clock's worst miss, which the patch moved from 120 ps to 136 ps (the two syntheses' reports), so the patched synthesis built the unchanged lanes anew.
