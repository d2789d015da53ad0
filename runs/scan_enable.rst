Shift timing of scan_en
=======================

``scan_en`` was timed in no mode. Functional mode holds it at 0, shift mode held it at 1, and the flow's variant of the functional constraints cuts its setup. Its buffer tree to 35,556 SE pins (the scan flops and the test enables of the clock gates) and its turn between shift and capture under the 10 ns test clock were therefore never checked. Holding SE at 1 also had a side effect in OpenSTA, which passes no rising edge through a clock gate whose SE is held at 1. Timed in OpenSTA on run M's netlist and SPEF with the old shift file, 21,156 of the 35,227 registers had no rising clock edge. The flow's timer and sign-off clock them either way.

Fix
---

Shift mode now holds only ``scan_mode`` and the two resets. ``scan_en`` is an input of both clocks with the shift budget of the specification, 2.5 ns maximum and 0 minimum from each clock's mean arrival, so each domain's SE pins are timed against their own clock. Its launch on the other clock would otherwise fall under the crossing bound of 714 ps, which the port budget alone exceeds. Every path from ``scan_en`` is therefore bounded by the 10 ns test period from the port, its input delay included and clock latency left out, and the launch on the other clock has no hold check. A first version wrote that bound from each clock through the port, which sign-off's exceptions check found to match no path, since the port is where the paths start (commit "Bound scan_en's paths from the port, not through it"). The flow's timer times the D and SI pins of the scan flops at 10 ns with either file, so no other shift figure moved.

``make slack`` writes a ``scan_en`` line for each shift session and check, with the worst slack through the port, the SE pins that have a slack and those that have none. It fails unless setup at SS and hold at FF time every SE pin, and when the lines are missing. The hand-off comparison of the stand-alone shift SDCs requires ``scan_en`` to have a setup and a hold slack with both files.

.. code-block:: text

   slack: shift fast scan_en:hold worst 40.1 ps, 35556 SE pins timed, 0 unconstrained
   slack: shift slow scan_en:setup worst 5078.6 ps, 35556 SE pins timed, 0 unconstrained
   PASS shift:slow: scan_en timed, setup 5078.582 ps and hold 101.745 ps stand-alone
   PASS shift:fast: scan_en timed, setup 6307.910 ps and hold 40.059 ps stand-alone

The worst setup path at SS runs through 22 buffers and inverters to the SE pin of ``clockgate$_174``, 2.24 ns from the port. The worst hold path at FF reaches ``g_lane[0].u_lane.slot_received[0][10]`` through the input buffer and two inverters, 83 ps after the port, and its register is clocked 31 ps after the reference register.

Run S rebuilt run M's layout exactly, with the same final netlist and DEF, since the flow's own constraints changed only in a comment. The figures below are the slack script's on that layout with each shift file, at four threads. ``make handoff`` on it passed every comparison and read-back check, and its stand-alone shift files carry the four delays of ``scan_en`` with the reference arrivals folded in (``-max 2838.221`` on ``clk_core`` at SS, 2500 ps and the late arrival of 338.221 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old shift file
     - New shift file
   * - Shift setup at SS, worst
     - +454.2
     - +454.2
   * - Shift hold at FF, worst
     - +7.6
     - +7.6
   * - Setup at SS from ``scan_en``
     - not timed
     - +5078.6
   * - Hold at FF from ``scan_en``
     - not timed
     - +40.1
   * - SE pins timed, setup and hold
     - 0 of 35,556
     - 35,556 of 35,556
   * - Registers without a rising clock edge, OpenSTA at SS
     - 21,156 of 35,227
     - 0

Shift budget in the flow
------------------------

We also tried the flow's constraints with the shift budget on ``scan_en`` in place of its setup cut, 2.5 ns at the port and a bound of 10 ns from it, so that the repair would see the tree. The tree kept over 5 ns of setup slack, so there was nothing to mend, but the repairs differed from placement on. Resizing after global placement changed 142 cells instead of 146, the timing repair at the end of placement removed 3,719 buffers instead of 3,955, and the ``scan_en`` tree came out with another shape. The final layout lost 9.6 ps of core setup at SS, on a doorbell input path with three hold buffers (``db_valid`` to ``u_avail.doorbell_index[5]``), where run M's worst doorbell path keeps +25.3 ps.

.. list-table::
   :header-rows: 1

   * - Flow constraints for ``scan_en``
     - Functional setup at SS
     - Functional hold at FF
     - Shift setup at SS from ``scan_en``
     - Shift hold at FF from ``scan_en``
   * - setup cut (run S, as run M)
     - +15.4
     - +7.6
     - +5078.6
     - +40.1
   * - shift budget (trial)
     - +5.8
     - +7.3
     - +5311.5
     - +60.3

The setup cut stays, and shift mode carries the check.

Fault test
----------

``tests/faults/scan_enable.sh`` runs the two shift sessions of ``make slack`` on the committed constraints and on a copy of the shift file without the four input delays of ``scan_en``. The first passes and the second fails with all 35,556 SE pins unconstrained at both corners, in about 20 s. ``make slack`` with only the functional sessions also fails, on the missing lines. ``make test`` does not run the fault tests.

What was not checked
--------------------

- The whole sign-off was not run on this change. Its ``slack`` check passed on run S with the new shift file, 39 of 39 items, with shift setup +466.0 ps at SS and hold +7.4 ps at FF as on run M. Its reports show ``scan_en`` to ``clockgate$_174`` at +5174.6 ps of setup at SS.
- Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks did not finish. Their port audit of shift mode at SS was killed by the kernel's out-of-memory killer after 59 minutes, at 3.8 GB, while other jobs filled the machine. That audit now lists ``scan_en`` as a crossing start point for every one of the 35,556 SE pins (35,471 from ``clk_reg`` into ``clk_core`` and 85 the other way), because of the launch on the other clock. On run M it took 57 minutes without them, so it is likely to take longer now.
- The four-lane derivative reads the same constraint files. Its layout was not built on this branch. On the final layout of it in the main checkout's build folder, made before this change, the slack script with the new shift file reads 40,999 SE pins timed and none unconstrained, +4831.6 ps of setup at SS and +20.1 ps of hold at FF from ``scan_en``, and the same worst shift figures as with the old file (+356.9 ps setup at SS, +7.3 ps hold at FF).
