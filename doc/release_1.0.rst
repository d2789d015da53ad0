Release 1.0
===========

Release 1.0 of ``vtx`` is the virtio-net transmit engine at ``LANES`` = 3, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz. It holds 32 SRAM macros: 18 two-clock staging memories (six a lane), four each for the descriptor window and the queue context, two for the shadow ring state, two for commit staging, one for avail prefetch and one for dirty coalescing. Three lanes give 47 bytes a cycle of output capacity against the 35.8 that the port needs. The plan's four lanes and 38 macros became three lanes because four would have come to about 126,000 cells, over the 110,000 that sign-off fits on this machine (Sizing).

Since release 1.1 the default design is ``vtx4`` (Release 1.1), so ``vtx`` is built, signed off and handed off with ``DESIGN=vtx``: ``make DESIGN=vtx signoff`` and ``make DESIGN=vtx handoff``, the commands that stood as ``make signoff`` and ``make handoff`` at release 1.0. Release 1.0's own layout is that of its commit below; ``vtx`` at later commits carries the changed inputs that Changes after the release lists, which run U signed off at the release 1.1 commit.

Sign-off
--------

Release 1.0 is the layout of commit "Centre the macro clock buffers on their channel's strap pair". At that commit ``make signoff``, run from a clean clone with an empty build folder and eight threads, rebuilt every stage from synthesis through the routed ECO to the GDS, and the whole sign-off gave in one whole run:

.. code-block:: text

   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed after it: slack in both modes at both corners, the floorplan and scan targets on the floorplan, placed and final layouts, the scan shift through all 16 chains, the four-state run, the GDS layers, the strap shares and the equivalence proof of the final netlist. This is run M (Runs, Closing run). ``make DESIGN=vtx floorplan-picture`` draws the floorplan (runs/layout_vtx.png) from run M's final DEF, and runs/routed.png shows the routing.

Targets and results
-------------------

Every figure is from run M unless the row says otherwise. The slack script is ``make slack`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Stream throughput
     - >= 35.8 B/cycle
     - 38.55
     - sign-off ``goals``, bench ``workload``
   * - Merge efficiency
     - >= 0.98
     - 47.444 / 47.262 = 1.004
     - sign-off ``goals``, bench ``merge``
   * - Doorbell to first descriptor read
     - <= 6 cycles
     - 6
     - sign-off ``goals``, bench ``latency``
   * - Core clock, setup at SS, 714 ps, 21 ps uncertainty
     - >= 0
     - +21.8 ps (sign-off), +15.4 ps (slack script)
     - sign-off ``slack``, ``make slack``
   * - Hold at FF and SS, 8 ps uncertainty
     - >= 0
     - +7.4 ps at FF, +20.4 ps at SS (sign-off); +7.6 and +20.6 ps (slack script)
     - sign-off ``slack``, ``make slack``
   * - Register clock
     - 250 MHz, asynchronous
     - timed at 4.0 ns, worst ``clk_reg`` setup at SS +1,818 ps; the crossings check passed on all 91 crossings
     - sign-off ``slack``, ``crossings``
   * - Scan shift mode
     - 100 MHz
     - setup +466.0 ps at SS, hold +7.4 ps at FF (sign-off); ``scan_en`` timed into all 35,556 SE pins, +4833.2 ps setup at SS and +45.8 ps hold at FF (slack script on the test command's layout after the release, see Changes after the release); 16 of 16 chains shift
     - sign-off ``slack``, ``make slack``, ``make scan-shift``
   * - Port budgets
     - AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns
     - every port timed against the mean clock arrival with its budget, port skew 14.2 ps, output setup +76.5 ps at SS
     - sign-off port audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
   * - Placed setup at SS, ideal clocks
     - >= -36 ps
     - +12.3 ps
     - placement stage
   * - Outline
     - 2:1 box, notch of 40% x 50% at top right
     - 387.72 x 193.86 um, ratio 2.000, notch from (232.632, 96.93) um
     - ``make check-floorplan``, hand-off abstract
   * - Die area
     - <= 75,164 um2
     - 75,163.4 um2
     - sign-off ``goals``
   * - Starting utilization
     - 62%
     - 61.89% of the 58,177 um2 L-shaped core
     - ``make check-floorplan``
   * - SLVT share
     - <= 28% of cells
     - 11.9% of 152,343 final cells (12.3% placed)
     - ``make check-floorplan``
   * - Signal layers
     - M2 to M7
     - 0 wire shapes off M2 to M7 in 157,101 nets, 0 nets above M7
     - ``make check-floorplan``, sign-off ``routing``
   * - Strap shares
     - M7 <= 30%, M6 <= 20% of tracks
     - M7 20.2%, M6 10.7%
     - ``make check-straps``
   * - GDS layers
     - no M8, M9, V7 or V8 shape
     - none
     - ``make check-gds``
   * - Static IR drop, macros at 1.5 and 3 mW
     - <= 2.5% a rail
     - VDD 2.00%, VSS 2.42% (estimates, since the macros' power is the specified figure)
     - sign-off ``ir``
   * - Macro count
     - 38 in the plan
     - 32 at three lanes (38 in ``vtx4``)
     - ``make check-floorplan``
   * - Placed cells
     - about 78,000 (ceiling 156,000)
     - 152,343 final, 122,634 synthesized without buffers and ties
     - sign-off ``placement``, ``size``
   * - Coverage
     - >= 90% of lines and branches
     - 99.91%, 99.91%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20. The second draw (seed 2) gives 25 of 30 and 17 of 20 and is listed.
     - sign-off ``mutants``; seed 2 by ``--only mutants --seed 2`` at the closing commit (runs/signoff/seed2_run_m.log)
   * - DRC, LVS, router
     - 0
     - 0 (DRC on 156 of 780 windows, as sign-off draws them)
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Equivalence, final netlist against RTL
     - proved
     - proved in 33 s, with the checker's default treatment of unknowns
     - ``make equiv``
   * - Four-state run after reset
     - no unknown control output
     - 19 of 19 known
     - ``make xprop``
   * - Power, ``workload`` at TT
     - none specified
     - 131.3 mW, of which macros 49.7 mW (estimate)
     - sign-off ``power``
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed in one run
     - run M

Closed at release 1.0: every unit at three lanes, the bench, setup and hold in both modes at both corners, the port budgets, IR drop, DRC and LVS, the outline goal, the whole sign-off from a clean clone, the proof of the final netlist against the RTL, the project's floorplan, scan shift, four-state, GDS layer and strap checks, and the hand-off views (Hand-off, below).

Open items
----------

At the release these rows stood in signoff/pending. None of them fails a check of the whole sign-off, which keeps the lane out of its mutant draw and draws with its default seed. The first two are still open (Release 1.1, Open), and ``port-hold-buffers`` was closed after the release (Changes after the release).

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Reason
   * - ``mutants-lane``
     - the lane is out of the mutant draw
     - Sign-off's mutant check reads the lane's byte store at a variable position as zero, so with the lane in the draw the ``workload`` run fails with no mutant applied. This is a tool limit, seen again with sign-off 1.6d on the release RTL on two machines. The bench's ``chains`` run stands in, with checksums at odd and even ``csum_start`` and buffers at odd alignment.
   * - ``mutants-seed2``
     - a second draw catches 25 of 30 (bar 26), control 17 of 20 (bar 14)
     - Three survivors are unreachable or change only an order that the interface leaves free. The avail pending flag after a fetch is proved to change no output of its unit, and the dirty logger's read-request term to change none while read data follows its address handshake, which the read path gives with an AXI4 host (Testbench, Survivor proofs). The check's own proof is about a minute long and has no environment, so it still counts both.
   * - ``port-hold-buffers``
     - four hold buffers on ``m_axi_bvalid`` to ``u_wrpath.b_id[5]``, +25.5 ps of hold at FF beyond the need
     - The estimates before routing place the AXI4 input registers later than extraction does, so hold repair before routing over-fixes these paths. Setup is met there with +43.0 ps at SS.

Placed cells are also about twice the plan's 78,000, below the ceiling of 156,000 (Targets and results).

Hand-off
--------

``make handoff`` (now ``make DESIGN=vtx handoff``) writes the views into ``build/vtx/handoff`` and reads each one back. It passed in run M's clean clone, from run M's final layout (Runs, Hand-off views). The views were not written again from run U's layout. Integration describes the views (Integration).

.. list-table::
   :header-rows: 1

   * - Item
     - Files
   * - Seven-layer technology
     - ``technology/make_platform.tcl``, ``technology/asap7_tech_1x_201209.lef``, ``technology/removed.txt``
   * - Routed layout
     - ``vtx.gds``
   * - Abstract with the notch
     - ``vtx.lef``
   * - Timing models, SS and FF, functional mode
     - ``vtx_slow.lib``, ``vtx_fast.lib``
   * - Netlist and parasitics
     - ``vtx.v``, ``vtx.spef``
   * - Constraints, stand-alone, for each mode and corner
     - ``vtx_func_slow.sdc``, ``vtx_func_fast.sdc``, ``vtx_shift_slow.sdc``, ``vtx_shift_fast.sdc``
   * - Scan chain order
     - ``scan_chains.txt``

Known limits of the views:

- The stand-alone SDC is up to 24.6 ps pessimistic at SS outputs (run M), since a plain port delay cannot carry the clock path credit of the mode files.
- The timing models hold no shift mode and no bound on the reset inputs.
- Macro timing and the macros' power rest on typical views, so the figures that depend on them are estimates.

Changes after the release
-------------------------

The flow changes of release 1.1 (Release 1.1, What changed since 1.0) changed these build inputs of ``vtx`` after run M:

- The package reads ``LANES`` (still 3) from config/vtx, and the flow and sign-off settings that both designs share moved to flow/common.mk and signoff/common.toml. At commit "Build the four-lane derivative vtx4 from the same RTL" the rebuilt netlist and placed layout were byte for byte run M's, and the floorplan is release 1.0's.
- Hold from the data inputs is repaired in the routed ECO alone. On ``vtx`` this takes ``m_axi_bvalid`` to ``u_wrpath.b_id[5]`` from four hold buffers to two and the hold buffers from 13,146 to 7,241 (Runs, Hold buffers on the input ports, run R). The ``port-hold-buffers`` row is closed.
- The ECO and the final SPEF are extracted as sign-off extracts them. On the test command's layout (run T) the slack script reads +11.4 ps of setup at SS and +6.2 ps of hold at FF, and sign-off's ``slack`` check alone +15.2 and +6.2 ps, where it read +4.7 ps of hold before (Runs, Hold on sign-off's extraction).
- Shift mode times ``scan_en`` as an input of both clocks with its 2.5 ns budget, and ``make slack`` fails unless all 35,556 SE pins are timed at SS and FF (Runs, Shift timing of scan_en).
- The ECO buffers again any port that meets logic directly. It buffers none on ``vtx``.
- The pin script's comment on ``clk_core`` was corrected. The pin stays.

Run U signs these inputs off. ``make DESIGN=vtx signoff`` from a clean clone with ``build/`` linked to an empty folder at the release 1.1 commit, "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", gave ``SIGNOFF PASS vtx: 28 passed`` in one whole run, 71 minutes at eight jobs with a peak of 39.3 GB, and every project check passed after it (Runs, Second sign-off of vtx). At that commit the test command's slack script read the figures of run T. The whole ``make DESIGN=vtx signoff`` takes about 90 minutes at eight jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run U
     - Run M
   * - Setup at SS, ``func``
     - +15.2 ps
     - +21.8 ps
   * - Hold at FF
     - +6.2 ps
     - +7.4 ps
   * - Setup at SS, ``shift``
     - +469.3 ps
     - +466.0 ps
   * - IR drop, VDD and VSS
     - 2.00%, 2.40%
     - 2.00%, 2.42%
   * - Power, ``workload`` at TT
     - 130.0 mW
     - 131.3 mW
   * - Die area
     - 75,163 um2
     - 75,163.4 um2
   * - Coverage, lines and branches
     - 99.91%, 99.91%
     - 99.91%, 99.91%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Final cells
     - 146,569
     - 152,343

The target table above keeps run M's figures, those of release 1.0's own layout.
