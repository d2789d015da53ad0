Power, IR drop and strap checks on the first routed layout
==========================================================

We ran the power and drop checks on the routed layout of commit ``d18dd7c`` (``LANES`` = 3, 32 macros, die 374.76 x 187.38 um). The layout was a fixed copy of that run's synthesized netlist, final netlist, DEF, SPEF, SDC and GDS, not a layout rebuilt for this record. Every job ran on two threads on a shared machine, so the run times are only a guide.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Sign-off, power and ir checks only, workload activity over the sustained stretch (142,606 to 149,892 ns)
     - power PASS, ir FAIL
     - 35 min (27 of them for the gate-level build and the two workload runs)
   * - ``scripts/ir_estimate.tcl`` on the final DEF, seven load and grid cases (table below)
     - FAIL on VSS in every case
     - 3 to 4 min each
   * - ``make check-straps`` on the final DEF
     - PASS
     - 31 s
   * - ``make check-gds`` on the final GDS
     - PASS
     - 11 s
   * - ``tests/faults/straps.sh`` and ``tests/faults/gds_layers.sh`` on the final DEF and GDS
     - PASS (both checks fail on the damaged copies)
     - 97 s and 40 s

Power
-----

Sign-off runs the ``workload`` run on the final netlist at the signed-off 714 ps and reads the activity of all 637,813 pins. It reports power at its default corner, the typical one (TT, 0.70 V).

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Total
     - 332.4
   * - Macros
     - 250.1
   * - Sequential
     - 43.5
   * - Clock
     - 22.0
   * - Combinational
     - 16.8
   * - Leakage (included above)
     - 4.4

Cells draw 82.4 mW, close to three times the 30 mW that the plan assumed for logic and clock. The macros draw five times the 49.5 mW of the requirements' model (1.5 mW for each 128x64 and 256x64 macro and 3 mW for the 256x128). Sign-off adds ``macro_mw`` to what each macro's Liberty states, and the kit's ``fakeregfile_128x64`` view gives each clock edge on ``rclk`` and ``wclk`` an energy of 1.345. At 714 ps that comes to 7.5 mW for each of the 20 register files (151 mW), on top of their 1.5 mW. The fake views have no real power data, so the macro figures are estimates either way.

IR drop
-------

The feed points in ``[power.sources]`` are the V6 crossings on the M7 straps under each 20 um pad, on a 50 um grid for each rail. VDD pads start at (12.5, 12.5) um and VSS pads at (37.5, 37.5) um, and only pads that lie wholly on the die and over an M7 strap of their rail are used. That gives 26 VDD pads with 377 points and 18 VSS pads with 249 points. ``scripts/ir_estimate.tcl`` writes the list.

Sign-off's lines::

    FAIL  ir           0 of 2 items passed, 2115 s
            fail drop/VDD: 5.7996 % (at most 2.5), 40.6 mV at macro_clock21545 (91.26, 183.33)
            fail drop/VSS: 16.28 % (at most 2.5), 114 mV at macro_clock21533 (16.092, 183.6)

Both worst points are in the north row of staging macros. VSS is much worse than VDD because its top pad row is centred at y = 137.5 um and its first column at x = 37.5 um. The north 40 um and the west 27.5 um of the die therefore have no VSS pad, and the lane 0 and lane 1 staging macros stand there.

We compared the grid-only estimate with sign-off on the same loads and supply, and then changed one thing at a time. The loads are either the plan's (macros at their limit figures, cells spread by area) or sign-off's own ``power/instances.tsv``. The "requirements' model" rows take that file with the macros' Liberty power set to zero, so that each macro draws only its ``macro_mw``.

.. list-table::
   :header-rows: 1

   * - Case
     - Loads
     - Supply (V)
     - VDD drop
     - VSS drop
   * - Plan estimate (Floorplan, Power grid)
     - one bump cell of a lane row, 16 mA
     - 0.70
     - 1.6%
     - 1.6%
   * - Estimate, plan's loads
     - 49.5 mW macros, 30 mW cells
     - 0.63
     - 1.16%
     - 2.92%
   * - Estimate, measured cell total
     - 49.5 mW macros, 82.4 mW cells
     - 0.63
     - 1.32%
     - 3.77%
   * - Estimate, sign-off's loads
     - 332.4 mW
     - 0.70
     - 5.75%
     - 14.21%
   * - Sign-off
     - 332.4 mW
     - 0.70
     - 5.80%
     - 16.28%
   * - Estimate, requirements' model
     - 131.9 mW
     - 0.70
     - 2.06%
     - 4.04%
   * - As above, M6 straps 0.40 um, M7 straps 0.64 um
     - 131.9 mW
     - 0.70
     - 1.82%
     - 3.36%
   * - As above (original straps), pads that overhang the die counted too
     - 131.9 mW
     - 0.70
     - 2.06%
     - 3.12%

The estimate agrees with sign-off within 0.1 points on VDD and reads VSS 13% low, so it can be used to rank grid changes. With the plan's widths and the 30 mW cell figure, widening only M7 to 0.64 um took VSS from 2.92% to 2.50% (VDD 1.16% to 1.08%).

The plan's 1.6% rested on one bump cell of 16 mA with a pad at its centre. The layout's worst VSS points lie outside any such cell, in the corner that no VSS pad covers, and the measured cell power is almost three times the plan's figure.

Strap split
-----------

``scripts/check_straps.tcl`` counts the share of each layer's tracks in the core that supply straps cover. On the final DEF it first read 8.5% of M6 and 12.3% of M7, below the 10.7% and 15.4% that 5.4 um pairs of 0.288 um and 0.416 um straps give. The final DEF no longer carries the notch's routing obstructions, so the notch's tracks, a fifth of the bounding box, were counted as free. The check now also takes out hard placement blockages, and the notch keeps one in every stage.

.. list-table::
   :header-rows: 1

   * - Layer (limit)
     - Final DEF, before the fix
     - Final DEF, after
     - Placed DEF
     - With spacing, after
   * - M6 (20%)
     - 8.5%
     - 10.7%
     - 10.7%
     - 14.3%
   * - M7 (30%)
     - 12.3%
     - 15.5%
     - 15.5%
     - 19.0%

The split holds, with 9.3 points of M6 and 14.5 points of M7 still free. The widest straps tried above (0.40 um on M6 and 0.64 um on M7) stay within both limits.

GDS layers
----------

``scripts/check_gds_layers.py`` found no shape on M8, M9, V7 or V8 (GDS layers 80, 90, 75 and 85, on any datatype) in the 217 MB GDS, and the seven-layer map lists none of them. Its fault test now also puts two of the shapes into a cell below the top, on a datatype that the flow's map does not list, and the check finds all four.

What the grid needs
-------------------

- No strap width within the track limits brings VSS under 2.5%. The best case above is 3.36%, and pads that overhang the die edge give 3.12%. A VSS feed is needed nearer the north-west corner (for example, a bump grid placed so that each rail has a pad within about 25 um of every edge of the L), or the chip must state where its bumps fall on this block.
- The M7 straps can widen to 0.64 um and the M6 straps to 0.40 um within the limits. That takes about 0.7 points off VSS.
- The macro power in sign-off is set by the fake views' clock energy as well as by ``macro_mw``. Meeting 2.5% at sign-off's present 332 mW is out of reach. Whether the power check should use a macro view without internal power, so that each macro draws exactly its ``macro_mw``, must be decided before the grid is sized.

Not checked
-----------

- Power and drop at the SS corner, where leakage is about seven times higher. Both figures are at TT.
- Other alignments of the bump grid to the die, apart from the overhanging pads above.
- Current density. ASAP7 states no limits for it.
- Glitch power, because the activity comes from a run without cell delays.
