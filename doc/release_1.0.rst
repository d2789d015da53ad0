Release 1.0
===========

Release 1.0 of ``vtx`` is the virtio-net transmit engine at ``LANES`` = 3, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz. It holds 32 SRAM macros: 18 two-clock staging memories (six a lane), four each for the descriptor window and the queue context, two for the shadow ring state, two for commit staging, one for avail prefetch and one for dirty coalescing. Three lanes give 47 bytes a cycle of output capacity against the 35.8 that the port needs. The plan's four lanes and 38 macros became three lanes because four would have come to about 126,000 cells, over the 110,000 that sign-off fits on this machine (Sizing).

Since release 1.1 the default design is ``vtx4`` (Release 1.1), so ``vtx`` is built, signed off and handed off with ``DESIGN=vtx``: ``make DESIGN=vtx signoff`` and ``make DESIGN=vtx handoff``, the commands that stood as ``make signoff`` and ``make handoff`` at release 1.0. Release 1.0's own layout is that of its commit below; ``vtx`` at later commits carries the changed inputs that the README lists, which run U signed off at the release 1.1 commit (Runs, Second sign-off of vtx).

Sign-off
--------

Release 1.0 is the layout of commit "Centre the macro clock buffers on their channel's strap pair". At that commit ``make signoff``, run from a clean clone with an empty build folder and eight threads, rebuilt every stage from synthesis through the routed ECO to the GDS, and the whole sign-off gave:

.. code-block:: text

   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed after it: slack in both modes at both corners, the floorplan and scan targets on the floorplan, placed and final layouts, the scan shift through all 16 chains, the four-state run, the GDS layers, the strap shares and the equivalence proof of the final netlist. This is run M (Runs, Closing run). Its main figures are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Limit
   * - Setup, ``func``, SS
     - +21.8 ps
     - >= 0
   * - Hold, ``func``, FF
     - +7.4 ps
     - >= 0
   * - Setup and hold, ``shift``
     - +466.0 ps at SS, +7.4 ps at FF
     - >= 0
   * - Static IR drop, VDD and VSS
     - 2.00%, 2.42% (estimates)
     - 2.5%
   * - Die area
     - 387.72 x 193.86 um, 75,163.4 um2
     - 75,164 um2
   * - Coverage, lines and branches
     - 99.91%, 99.91%
     - 90%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 26, 14
   * - Power, ``workload`` at TT
     - 131.3 mW (estimate)
     -
   * - Cells, synthesized and final
     - 122,634 and 152,343
     - 156,000

Open items
----------

These rows stand in signoff/pending. None of them fails a check of the whole sign-off, which keeps the lane out of its mutant draw and draws with its default seed.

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

Placed cells are also about twice the plan's 78,000, below the ceiling of 156,000 (see the README's target table).

Hand-off
--------

``make handoff`` (now ``make DESIGN=vtx handoff``) writes the views into ``build/vtx/handoff`` and reads each one back. It passed in run M's clean clone, from run M's final layout (Runs, Hand-off views). Integration describes the views (Integration).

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
