Second sign-off of vtx
======================

Run U signs ``vtx`` off again after the input changes since release 1.0 (Release 1.0, "Changes after the release", lists them): ``make DESIGN=vtx signoff`` from a clean clone at the release 1.1 commit, "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", with ``build/`` linked to an empty folder, an empty HOME, eight threads and eight sign-off jobs, started once the test command's dry run had ended, and nothing else running on the machine.

Flow
----

The flow rebuilt every stage from synthesis to the GDS in about 10 minutes, with the figures of run T at each stage from the ECO on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 122,944 cells
   * - placement (ideal clocks, estimated wires)
     - setup +12.3 ps at SS, hold +11.6 ps
   * - global route
     - 426 tracks over capacity on 417 edges, no edge short of tracks (370 on 365 after the repairs)
   * - detailed route
     - 0 violations
   * - ECO, on sign-off's extraction
     - first hold pass from -40.4 to -0.1 ps at FF, 1,483 cells new, resized or moved, 2,075 nets routed again; second pass 26 cells, +6.2 ps; setup at SS +11.4 ps, nothing to repair
   * - final
     - 146,569 cells, SLVT 11.5%, 65.59% of the core with the macros

The slack script on the final layout reads +11.4 ps of setup at SS and +6.2 ps of hold at FF in ``func``, +457.2 and +6.2 ps in ``shift``, and ``scan_en`` +4,897.3 ps setup at SS and +42.2 ps hold at FF into all 35,556 SE pins.

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 4,247 s (71 minutes) at eight jobs, with a peak of 39.3 GB after 7 minutes (runs/signoff/run_u_whole.log). The ``goals`` check read all four goals, the die area at 75,163 against at most 75,164. The project's own checks all passed after it: slack as above, the floorplan check on the floorplan, placed and final layouts (32 macros, 15 mirrored pairs, 0 wire shapes off M2 to M7 in 151,331 routed nets, 16 of 16 chains whole), scan shift through all 16 chains, 19 of 19 control outputs known after reset, no M8, M9, V7 or V8, strap shares within their limits, and the equivalence proof of the final netlist against the RTL in 26 s. ``--record`` wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - run U
     - run M (release 1.0)
   * - setup at SS, ``func``
     - +15.2 ps, lane 2 ``sum_partial[2][1]`` to ``total[17]``
     - +21.8 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.2 ps, a scan path in lane 0 (``input_data[176]`` to ``head[64]``)
     - +7.4 ps
   * - hold at SS
     - +17.1 ps
     - +20.4 ps
   * - setup at SS, ``shift``
     - +469.3 ps
     - +466.0 ps
   * - output setup at SS, output hold at FF
     - +58.0 ps, +44.5 ps
     - +76.5 ps, not recorded
   * - IR drop, VDD and VSS
     - 2.00%, 2.40%
     - 2.00%, 2.42%
   * - power, ``workload`` at TT
     - 130.0 mW
     - 131.3 mW
   * - port skew at SS
     - 13.0 ps
     - 14.2 ps
   * - coverage, mutants, control
     - 99.91% and 99.91%; 28 of 30 and 19 of 20
     - the same
   * - cells, sign-off's count and final
     - 122,630, 146,569
     - 122,634, 152,343
   * - run time, peak memory
     - 71 min at eight jobs, 39.3 GB
     - 77 min, not sampled

Setup at SS is 6.6 ps lower than run M's and hold at FF 1.2 ps lower. Since release 1.0 the hold repairs pad less (run R counted 7,241 hold buffers against 13,146 on run M's flow; Runs, Hold buffers on the input ports), and the ECO keeps 5 ps of hold above the uncertainty on sign-off's own extraction, which sign-off reads as +6.2 ps. Every figure stays within its limit, and ``vtx`` is signed off again with every input change since release 1.0.

Not run on run U: the hand-off views (release 1.0's were written from run M), ``signoff run --release`` and a second mutant draw.
