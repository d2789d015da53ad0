Release 1.2
===========

Release 1.2 is ``vtx4`` with ECO 1, built as ``vtx4_eco1``. ECO 1 adds ``BYTE_COUNT`` at 0x02C, the count of bytes sent on the stream for the hypervisor's transmit statistics, and ``ID`` now reads 0x56540002 (Interface, Registers and Event counters). It is a functional ECO on release 1.1's routed layout: the RTL, bench and scripts of release 1.1 stay as they are, and ``make eco1`` rebuilds release 1.1's final layout, checks it against its checksums, and takes it through ECO 1 and the whole sign-off. ``make`` alone still builds release 1.1's ``vtx4``, and ``make DESIGN=vtx ...`` release 1.0.

From release 1.3 on, ECO 1's counter is part of the RTL, and ``make`` no longer builds ``vtx4_eco1``. The commands in this note (``make eco1``, ``make DESIGN=vtx4_eco1 ...``, ``make eco1-trials``) run at commit "Give the two syntheses' latest paths in ECO 1's record as a table of their figures and gates...", whose Makefile still applies eco/ to release 1.1's RTL. eco/, flow/vtx4_eco1.mk and signoff/vtx4_eco1.toml stay in the tree for that commit.

The change
----------

- Each 8-bit group of ``tx_axis_tkeep`` of an accepted beat is counted and registered at the stream's edge, the counts are summed in the next cycle, and the register block registers the sum once more before its counter adds it. A beat shows in ``BYTE_COUNT`` four cycles after it was accepted.
- The count wraps at 2^32, is cleared by any write and by the core reset, and a beat that meets a clear is counted after it, as for ``FRAME_COUNT``.
- Ports, pins, macros, clocks, modes, port budgets and every other behaviour are release 1.1's.

The ECO
-------

eco/ holds the RTL patch, the bench and model patch, the list of the 33 changed registers, the checksums of the start and the ECO script. make applies the patches to a copy in ``build/vtx4_eco1/src`` and synthesizes it with the same script and settings. The ECO copies the 102 new flops and the 863 gates of the new and changed registers' input cones into the start's database, removes the 220 gates of the start that drove only the old inputs, stitches each new flop into the chain nearest it, routes only the touched nets, and runs the base flow's hold and setup passes, fill, the final extraction and the GDS. Every cell of the start keeps its place and size (Runs, ECO 1).

Sign-off
--------

Release 1.2 is not signed off: its verdict is SIGNOFF OPEN, with one check on the pending list. Its figures come from run E6, ``make eco1`` from a clean clone at commit "Try sign-off's two tool-limited checks again: the lane still reads byte 603 as 0x00...", 9,525 s of sign-off at three jobs and a peak of 31.0 GB:

.. code-block:: text

   SIGNOFF OPEN vtx4_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

``equiv`` leaves 264 lane registers undecided against the patched synthesis, and proves every other register, output, clock, reset and macro input. The row ``vtx4_eco1:equiv:registers`` holds it open, with ``make same-cones`` standing in. Run E6 read that row with a 'tool:' reason. It now names the cause in the project: ``vtx4`` is synthesized as one flat netlist, and any change of its text redraws nearly all of it, so the reference builds the lanes that the ECO keeps from the start another way (Runs, ECO 1, The equivalence miss at its cause). Run E5, at commit "tools: README on the ECO's equivalence proof, which takes both syntheses' hints and still gets no answer in its budget", built the same netlist and DEF byte for byte, gave the same figures, and ended in SIGNOFF FAIL on the same 264 registers before the row was written (Runs, ECO 1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Runs E5 and E6
   * - Stream throughput, merge efficiency, doorbell to read
     - >= 35.8 B/cycle, >= 0.98, <= 6 cycles
     - 42.3 B/cycle, 1.000, 6
   * - Setup at SS, hold at FF
     - >= 0
     - +9.8 ps, +6.1 ps
   * - Shift setup at SS
     - >= 0
     - +370.4 ps
   * - Die area
     - <= 85,103 um2
     - 85,103 um2, release 1.1's outline
   * - Static IR drop
     - <= 2.5%
     - 2.25% (estimate)
   * - Coverage, mutants
     - >= 90%, 26 of 30 and 14 of 20
     - 99.92% and 99.91%, 28 of 30 and 19 of 20
   * - ``frozen``: ports, pins, pin order, outline, placement, clock tree
     - unchanged but the named exceptions
     - 7 of 7
   * - Cells added, removed, moved; nets routed again
     - <= 1,448, 242, 0; <= 3,626
     - 1,268, 220, 0; 2,581
   * - Faults of the project's checks
     - each caught
     - 5 of 5 (floorplan, straps, GDS layers, scan shift, four-state)
   * - DRC, LVS, router
     - 0
     - 0

The project's checks passed on the layout: slack in both modes and corners, with 41,101 SE pins timed, the floorplan, the scan shift through all 16 chains, the four-state run, the GDS layers and the straps.

What was run and what was not
-----------------------------

- The equivalence miss was traced to its cause on the syntheses, before any layout run. Both syntheses miss the clock on the same unchanged path into ``db_ready``, and 93.6% of the registers' cones differ between them (``make DESIGN=vtx4_eco1 synth-cones``). Five trial patches, synthesized with the release's script (``make eco1-trials``), changed 90.4% to 95.6% of the cones, the one that changes only ``ID`` included, and one of them brought the miss to 117 ps. Synthesis with the units kept left every unchanged unit byte for byte, but needs release 1.1 rebuilt by units. No new ECO layout and no whole sign-off ran, so the figures of runs E5 and E6 stand.

- Run E6, ``make eco1`` from a clean clone with ``build/`` linked to an empty folder and an empty HOME, alone on the machine until its sign-off ended: SIGNOFF OPEN, the same layout and figures as run E5, and the project's checks passed but the listed proof (Runs, ECO 1, Run E6).
- Before run E6, both 'tool:' rows were tried again: the mutants check with the lane in the draw fails as before, and the solver step of ``equiv`` on run E5's miter had no end in 30 minutes. The project's proof was tried with the start's hints alone and with both syntheses' hints under names of their own, 1,800 s each: no answer (tools/README.rst).
- Run E5, ``make eco1`` from a clean clone with ``build/`` linked to an empty folder and an empty HOME, alone on the machine for its flow but for the test command's dry run, which ran beside it for its first 47 minutes. It rebuilt release 1.1's layout, checked it against eco/start.sha256, made the ECO and ran the whole sign-off at three jobs and the project's checks (Runs, ECO 1).
- The start was shown to be release 1.1's: its netlist, DEF and scan chain list equal the test command's dry run at the release 1.1 commit byte for byte, and its hold trace equals run 4E's committed trace digit for digit (Runs, ECO 1, The start).
- ``make DESIGN=vtx4_eco1 handoff`` wrote the views from ECO 1's layout and read each one back, in the project's own build folder, whose netlist, DEF and scan chain list equal run E5's byte for byte (runs/signoff/run_e5_handoff.log).
- The test command's dry run from a clean clone at the same commit passed 19 of its 20 steps in 47 minutes, beside run E5. The ECO's bench check failed there because it ran before the patched copy was made; that order is mended, and the step passed alone from a clean clone at the mended commit.
- The test command's dry run from a clean clone at the commit that recorded run E6, with an empty HOME and ``build/`` on an empty folder: 20 of 20 steps, ECO 1's proof as its listed miss, in 2,964 s.
- The test command's dry run from a clean clone at commit "Record the cause of ECO 1's equivalence miss...", with ECO 1's part started beside ``vtx4``'s layout checks and the listed proof at 300 s: 20 of 20 steps in 1,807 s.
- Not run: a whole sign-off after the pending rows were rewritten, since the layout did not change (run E6 read them with their 'tool:' reason), and ``signoff run --release``, which allows nothing open.

Open
----

- ``vtx4_eco1:equiv:registers``: sign-off's equivalence check leaves 264 lane registers undecided against the patched synthesis, because the flat synthesis of the patched text builds the lanes anew. Three attempts at that cause could not serve an ECO on release 1.1's layout. ``make same-cones`` shows that each of the 264 keeps the start's input cone gate for gate, and sign-off's ``rtl`` check passed. Synthesis with the units kept as modules is the fix for the next base release.
- ``equiv-eco1``: the project's proof of the ECO netlist against the patched RTL gets no answer, for the same cause: after 900 s and 3,600 s with the patched synthesis's hints, and after 1,800 s with the start's hints alone or with both.
- So no checker proves release 1.2's netlist equal to its RTL, and release 1.2 is not signed off.
- The rows of release 1.1 stay open: ``mutants-lane`` (tool, with the statements now named, Design review, V2), ``mutants-seed2``, and the placed cells at about twice the plan's 78,000.
- A design that drops the beat meeting a ``BYTE_COUNT`` clear cannot be told at the ports from one whose clear takes effect a cycle later (Design review, E1).
