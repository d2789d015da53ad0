ECO 1: the byte counter on vtx4's layout
========================================

ECO 1 adds ``BYTE_COUNT`` to ``vtx4`` as a functional ECO on release 1.1's routed layout (Interface, Registers and Event counters). The frozen RTL and scripts rebuild the start, and ``make eco1`` takes it through the ECO and the whole sign-off of ``vtx4_eco1``. Runs E1 to E4 were worked in the project's own checkout with seven threads. Run E5 is the whole run from a clean clone.

From release 1.3 on, ECO 1's counter is part of the RTL, and ``make`` no longer builds ``vtx4_eco1``. The commands in this note (``make eco1``, ``make DESIGN=vtx4_eco1 ...``, ``make eco1-trials``) run at commit "Give the two syntheses' latest paths in ECO 1's record as a table of their figures and gates...", whose Makefile still applies eco/ to release 1.1's RTL. eco/, flow/vtx4_eco1.mk and signoff/vtx4_eco1.toml stay in the tree for that commit.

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

The ECO on the layout
---------------------

runs/layout_vtx4_eco1.png is drawn by ``make DESIGN=vtx4_eco1 floorplan-picture`` from run E6's final DEF against release 1.1's final DEF. It marks the 1,268 cells that the ECO added (fill and decap cells aside, since the fill step places them anew) and the 2,361 nets whose routes differ from the start's, 1,327 of them new. 523 of the added cells lie in the frame of the register block's cells, 125 within 50 um of the stream edge, and 620 elsewhere, most of them on the count's way from the west edge to the register block. Sign-off's ``goals`` counts 2,581 nets routed again by its own reading. No cell of the start moved or changed its master.

The equivalence miss at its cause
---------------------------------

Runs E5 and E6 left 264 lane registers undecided in sign-off's ``equiv`` check, and the project's proof without an answer. The pending row blamed the check's solver and named the patched synthesis's larger miss (136 ps against 120 ps) as the reason why the lanes were built anew. We read both syntheses' reports, compared the two netlists register by register and made three attempts at the cause, each judged on the syntheses before any layout run. None of them can serve release 1.2. The one ECO layout of this work, run E7, served the proof of the first attempt, no whole sign-off ran, and the layout of runs E5 and E6 stands.

The latest paths
~~~~~~~~~~~~~~~~

Both syntheses miss the clock on the same path, from the avail unit's retire stage to the doorbell ready port ``db_ready``, whose output budget is 320 ps. The patch does not touch it. The estimates of the two syntheses, in ps from the clock edge at the registers:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Start register
     - Gates
     - Starts
     - Arrives
     - Needed
     - Slack
   * - start
     - ``u_avail.retire_word1``
     - AOI211, AND3, NOR3, AOI21, INV, INV
     - 41.6
     - 228.4
     - 107.9
     - -120.5
   * - patched
     - ``u_avail.retire_queue[6]``
     - XOR2, AND4, INV, OR3, AND3, AOI21
     - 8.2
     - 236.4
     - 100.9
     - -135.6

Each path is six gates long, built from other gates in each run (tools/logs/eco1_synthesis_paths.txt holds the report lines of both). The latest register-to-register paths lie elsewhere as well, -111.6 ps into ``u_rdpath.lookup_high`` in the start and -105.4 ps into ``u_avail.service_pointer`` in the patched synthesis, and no path through the byte count is among the latest of any kind. The larger miss therefore comes with the new netlist and does not cause it.

Register by register
~~~~~~~~~~~~~~~~~~~~

``make DESIGN=vtx4_eco1 synth-cones`` (scripts/synth_cones.py) sums up each register's input cones by the function of each gate, its pins and what drives them, down to the registers, macros and ports at the edge, and compares the sums of the two syntheses by register name. Against the start's synthesis, ECO 1's patched synthesis changes the cones of 37,979 of the 40,574 registers (93.6%), or 31,296 (77.1%) if the clock's path through its gate is left aside. Every unit moves:

.. list-table::
   :header-rows: 1

   * - Unit
     - Same cones
     - Different cones
   * - each of lanes 0 to 2
     - 27
     - 4,302
   * - lane 3
     - 568
     - 3,761
   * - u_merge
     - 264
     - 4,515
   * - u_rdpath
     - 1,148
     - 5,937
   * - u_avail
     - 179
     - 3,149
   * - u_commit
     - 228
     - 2,411
   * - u_walk, u_wrpath, u_qctx, u_dirty
     - 80
     - 4,598
   * - u_regs
     - 36
     - 702 (and 63 new)

These registers would be the ECO's changed set (``synth_changed_registers.txt`` in the build folder). Copying their cones would replace nearly the whole netlist, so eco/changed_registers.txt keeps the 33 registers that the RTL change reaches, and the ECO's cones, its [frozen] exceptions and its four goals stay those of runs E5 and E6. ``tests/faults/synth_cones.sh`` shows the comparison finding a single rewired lane register in a copy of the start's synthesis, and no difference between that synthesis and itself.

Three attempts
~~~~~~~~~~~~~~

``make eco1-trials`` synthesizes each trial patch of runs/eco1_trials with the release's script and settings and compares it with the start's synthesis (tools/logs/eco1_trials.txt). All ran at seven threads, like the start.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change against ECO 1
     - Miss (ps)
     - Cones differ
     - Data cones differ
   * - ECO 1 (runs E5, E6)
     - none
     - 136
     - 93.60%
     - 77.13%
   * - read_register
     - ``BYTE_COUNT`` read through a register of its own
     - 134
     - 95.49%
     - 74.86%
   * - stage_moved
     - the counter adds the sum as it arrives, one stage earlier
     - 128
     - 95.62%
     - 76.85%
   * - one_counter
     - the counter as one 32-bit sum
     - 117
     - 93.68%
     - 76.84%
   * - id_only
     - only ``ID`` reads 0x56540002, no counter
     - 153
     - 90.36%
     - 71.79%
   * - old_id
     - ECO 1 with ``ID`` left at 0x56540001
     - 138
     - 95.26%
     - 77.08%

1. The mends of the count. Registering the read path, moving a stage and leaving the counter's carry to synthesis are the changes that a late path through the count would call for. The last brought the miss to 117 ps, under the start's 120 ps, and still changed 93.7% of the cones. A miss under the start's does not bring the start's netlist back. To judge it on the proof as well, run E7, a copy of the project with one_counter in place of eco/rtl.patch ran ``make DESIGN=vtx4_eco1 equiv`` with seven threads. It rebuilt release 1.1's layout, which matched eco/start.sha256, and made the ECO with the same 33 changed registers (78 flops and 1,025 gates added, 220 removed, 19 start cells moved, 1,724 nets routed again). The proof ended at 839 s of its 900 with no relation found between the registers, as in run E6.
2. The least patch. Any patch for ECO 1 has to change at least ``ID`` and the read multiplexer. Changing ``ID`` alone moved the miss to 153 ps, let the medium-effort build win over the high-effort one, and changed 90.4% of the cones. No patch of the flat text can keep the unchanged units as the start built them.
3. The netlist structure. With the ten units kept as modules (tools/synth_units.tcl), and the patched run keeping the start's port times, nine of the eleven modules came out byte for byte the same, lanes included. Only ``vtx`` and ``vtx_regs``, which the patch edits, differ. The estimated miss was 30 ps for the start and 52 ps for the patch, whose latest path then runs through the count's sum at the top. This is the fix at the cause, but it needs release 1.1 synthesized by units, which is a new layout of ``vtx4`` and not the released one, so it cannot serve an ECO on release 1.1's layout.

The proof was not run on attempts 2 and 3. Attempt 2 changes more of the netlist than attempt 1, and attempt 3 has no ECO on release 1.1's layout to prove. The rows ``vtx4_eco1:equiv:registers`` and ``equiv-eco1`` stay open with run E6's figures, and they now name the flat netlist as the cause. For the next base release, synthesis with the units kept would let an ECO copy the units that its patch touches and leave the rest as laid out. Release 1.2 is not signed off.
