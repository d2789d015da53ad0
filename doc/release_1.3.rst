Release 1.3
===========

Release 1.3 is ``vtx4`` built anew from synthesis to the GDS with the mends of seven faults found at the ports and of the review that followed, and with ECO 1's ``BYTE_COUNT`` now part of the RTL. It keeps release 1.1's outline, macros, pins, clocks, modes and port budgets. ``ID`` reads 0x56540003. It is the default design, and ``vtx`` at three lanes builds from the same RTL with ``DESIGN=vtx``.

Changes at the ports
--------------------

- The used entry's ``len`` is 0, since a transmit chain has no device-writable buffer. The packed shadow descriptor keeps the chain length (Interface, Completions).
- ``db_ready`` is a register. It is high only when a doorbell taken in the next cycle can issue at once, so doorbells are taken at most every second cycle, and it is held low for the cycles that Interface, Doorbells lists. A prefetch hit keeps its 6-cycle bound under the conditions given there.
- A doorbell for a disabled queue no longer makes an enable or context write of that queue fail.
- The register side learns of a core reset through the register handshake, up to four ``clk_reg`` cycles after ``rst_core_n`` falls or rises. The register reset no longer reaches the core, so a write that has crossed takes effect whole. Each reset stays low for at least four ``clk_core`` and four ``clk_reg`` periods, and at least 20 ns (Interface, Resets).
- ``BYTE_COUNT`` at 0x02C counts the bytes sent on the stream, as in release 1.2.

Inside, the walk withdraws a frame request that its lane does not grant and lets the first withdrawn context hold that lane, the avail scheduler keeps its place while no queue is eligible, and the commit unit has twelve batch slots (write IDs 0x00 to 0x0B) and eight used-index entries (Plan, Descriptor walk and Commit, Units). Runs, Release 1.3 gives each fault with its test and the rates before and after.

Sign-off
--------

Release 1.3 is signed off. Its figures come from run 4F, ``make signoff`` from a clean clone at commit "Merge remote-tracking branch 'walk2/trial' into trial", which rebuilt every stage from synthesis through the routed ECO to the GDS and gave, in 13,541 s of sign-off at three jobs and a peak of 28.9 GB:

.. code-block:: text

   SIGNOFF PASS vtx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed after it, and ``make handoff`` wrote the views from that layout and read each one back (Runs, Release 1.3).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 4F
   * - Stream throughput, merge efficiency, doorbell to read
     - >= 35.8 B/cycle, >= 0.98, <= 6 cycles
     - 43.0 B/cycle (spread 43.54, full rings 43.0), 1.000, 6
   * - Setup at SS, hold at FF
     - >= 0
     - +21.7 ps, +6.0 ps (slack script +16.1 ps and +6.2 ps)
   * - Shift setup at SS, ``scan_en``
     - >= 0
     - +380.8 ps, ``scan_en`` +5,029.5 ps setup and +41.8 ps hold into 42,198 SE pins
   * - Port budgets
     - every port timed
     - output setup +91.3 ps at SS, output hold +47.9 ps at FF
   * - Die area, starting utilization
     - <= 85,103 um2, 62%
     - 85,102.9 um2, 63.38% (listed as open)
   * - Static IR drop
     - <= 2.5%
     - VDD 2.02%, VSS 2.29% (estimate)
   * - Coverage, mutants
     - >= 90%, 26 of 30 and 14 of 20
     - 99.71% and 99.83%, 26 of 30 and 19 of 20
   * - Cells
     - 156,000 in sign-off's count
     - 148,656, 175,613 placed in the final layout
   * - DRC, LVS, router
     - 0
     - 0
   * - Final netlist against RTL
     - proved
     - sign-off's ``equiv`` 41,757 of 41,757 registers, the project's proof in 36 s
   * - Project checks
     - pass
     - floorplan check on the floorplan, placed and final layouts, scan shift 16 of 16 chains, 19 of 19 control outputs known, no M8, M9, V7 or V8, straps M7 20.2% and M6 10.8%

Open
----

- ``utilization-vtx4`` and ``utilization-vtx``: the starting utilization is 63.38% (``vtx``: 63.53%) against the specified 62%, because the outlines are frozen by their die-area goals and the mends added about 1,000 um2 of cells (Runs, Release 1.3, Outline and utilization).
- The throughput figure assumes a host that interleaves the read beats of different IDs. A host that returns each burst whole, the oldest ready burst first, gets 32.0 bytes a cycle at four lanes and at three (Design review, X2). Eight used-index entries cover write responses up to about 230 cycles at the port rate (X3).
- ``vtx`` at three lanes has no whole sign-off at this RTL. Its steps of the test command passed at the release commit.
- The ``reset_core`` run fails with ``+seed=2``, because the bench can lower the core reset on a ``clk_core`` edge, which its check of the port gates does not allow for.
- ``mutants-lane`` (tool) and ``mutants-seed2`` carry over from release 1.1, and the placed cells stay at about twice the plan's 78,000.
- ``signoff run --release`` was not run.
