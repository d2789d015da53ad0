Floorplan
=========

The block is a 2:1 box of width W and height H, less the host-DMA notch from 0.6 W to W and from 0.5 H to H, so its core is an L. The flow builds it from the synthesized netlist in four hooks, each a script under ``flow/``:

- ``floorplan.tcl`` sizes the outline before the rows are made.
- ``notch.tcl`` cuts the rows at the notch and blocks it for cells and routing.
- ``macros.tcl`` places the macros (32 at three lanes), and ``pins.tcl`` then places the pins on the edges that the macros leave free.
- ``pdn.tcl`` defines the power grid.

The seven-layer technology (M1 to M7) is made by ``flow/platform/make_platform.tcl`` from the installed ASAP7 platform. It only removes V7, M8, V8 and M9, together with V9 and Pad, which would otherwise sit directly on M7. The layers go from the technology LEF, the track and RC scripts, the extraction rules and the KLayout technology and layer properties. Every other file of the platform is linked, so the kit's decks apply unchanged.

Outline
-------

Margins are in whole rows (0.27 um) and sites (0.054 um). The core keeps 2.16 um (8 rows) from the die edge and 1.08 um (4 rows) from the notch edges. W is a multiple of 1.08 um, so that 0.5 H and 0.6 W fall on rows and sites.

With H = W/2 and margin m, the area of the L-shaped core is

   A(W) = (W - 2m)(W/2 - 2m) - (0.4 W - m)(W/4 - m) = 0.4 W\ :sup:`2` - 2.35 m W + 3 m\ :sup:`2`

The starting utilization is the area of the synthesized cells and the macros over A, without taps. We solve A(W) = (cells + macros) / 0.62 for W. The macros take 16,091 um2 (26 x 280.9, 10 x 702.2, 1 x 1,404.5 and 1 x 361.2 from their LEF outlines). With the plan's estimate of 10,000 um2 of cells, W = 330.7 um.

The macro groups set a second bound, with an 8.0 um channel, a register-file pair 24.72 um wide, a 256x64 pair 41.44 um wide, 0.216 um between pairs that stand back to back, 1.08 um between stacked macros and up to 0.144 um a macro for snapping to the tracks:

.. list-table::
   :header-rows: 1

   * - Group
     - Condition
     - Least W (um)
   * - South row: lanes 2 and 3, then the first queue-context pair
     - 2.16 + 6 x 24.72 + 41.44 + 6 x 0.216 + 1.08 + 2 <= 0.6 W
     - 327.2
   * - Lower right: three 256x64 pairs
     - 1.08 + 3 x 41.44 + 2 x 0.216 + 2.16 + 1 <= 0.4 W
     - 322.5
   * - Lane rows with the avail macro between them
     - 2 x (2.16 + 33.6) + 84 + 2 x 1.08 <= H
     - 315.4
   * - Lower right: 256x64 row, 4.32 um channel mouth, commit pair
     - 2 x (2.16 + 42 + 4.32 + 33.6 + 1.08) <= H
     - 332.6

W is the larger of the two bounds, rounded up. At the plan's estimate the commit pair sets it: the die is 332.64 x 166.32 um, the L-shaped core is 42,585 um2 and the starting utilization is 61.3%. From about 10,300 um2 of cells upward the utilization sets the outline, and it is 62% exactly. The flow prints both bounds at every run and warns when the macros set the outline.

Notch
-----

Rows are cut 1.08 um short of the notch, and a hard placement blockage covers the same area. Routing obstructions on M1 to M6 cover the notch itself, 0.144 um inside its edges, because an obstruction that touches a pin counts as metal beside it. The M7 straps are the supply pins and run up to the nearest obstruction, so on M7, which no notch pin uses, the obstruction covers the rows' keep-out as well. The power grid thus stops short of the notch on every layer.

Macros
------

Every macro has its signal pins on its west edge (M4) and horizontal M4 supply stripes. Macros therefore stand in R0 or MY only, in mirrored pairs, MY on the left and R0 on the right, facing a shared 8 um pin channel. Pairs stand back to back, so no channel is closed by a neighbour. The script finds each macro by its master and its instance path, whatever the separator, takes the lane count from the netlist, and stops if any expected macro is missing or unknown.

The pins lie on M4 tracks in y. In x, each macro's pin edge stands 6 nm outside an M5 track and 3 to 9 nm outside an M3 track, which meet every 0.144 um. Where a track runs over the pin itself, the router drops its via there, and the via's M4 enclosure comes within 24 nm of the macro's own M4 supply stripes, which start 48 nm inside the edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Reason
   * - Staging of the first half of the lanes, rounded up (lanes 0 and 1, 12 macros), three pairs a lane
     - along the north edge of the upper leg, from the west edge
     - Lane logic lies below the row, between read data from the hub and the merge at the west edge.
   * - Staging of the other lanes (lane 2, 6 macros)
     - along the south edge of the lower left, from the west edge
     - The same, with the lane logic above the row.
   * - Queue context (4), two stacked pairs
     - at the end of the south row, on a 6.48 um pin strip
     - Doorbell, registers, walk and commit all reach it, next to the south pins.
   * - Avail prefetch (1), MY
     - between the lane rows, across 0.5 H, over the backs of the last lower lane's second and third pairs (lane 2 at three lanes)
     - At 84 um it needs the full height, and there it closes no channel. Its pins face the doorbell logic and the queue context.
   * - Window (4) and shadow state (2), three pairs
     - along the south edge of the lower right, ending at the east edge
     - Under the notch's horizontal edge. The window is nearer the hub that writes it, the shadow state nearer the commit logic.
   * - Commit staging (2), one pair
     - hanging from the notch margin over the window and shadow junction
     - Its channel opens downward through a 4.32 um mouth into the commit logic.
   * - Dirty table (1), R0
     - low over the junction of the two window pairs
     - Its pins face west into the band of walk, commit and write path logic.

The leftover width of the south row opens as a corridor beside the notch corner, which is the only way between the upper leg and the lower right under M5. Soft placement blockages cover every pin channel, so that global placement leaves room for the pin wires while repair buffers may still go there.

Pins
----

Pins are placed after the macros. A macro within 4.32 um of an edge closes that stretch of the edge, because port registers could not stand beside the pins, and stretches under 12 um are dropped. Each group is spread evenly over the free stretches of its edge, every bus in bit order, and the pins alternate between two layers, each on its own tracks. Pins are 0.4 um long and reach from the edge into the core margin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layers
   * - notch, vertical (x = 0.6 W), from the corner up
     - R channel, then AR
     - 607
     - M4, M6
   * - notch, horizontal (y = 0.5 H), from the corner east
     - AW, W, then B
     - 673
     - M3, M5
   * - west, between the lane rows, from south to north
     - ``tx_axis_*``
     - 583
     - M4, M6
   * - south, under the queue context, from west to east
     - ``clk_core``, ``rst_core_n``, doorbell, register port, ``clk_reg``, ``rst_reg_n``, scan
     - 144
     - M5, M7

``clk_core`` is the first pin of the south strip. The strip's pins are spread evenly in port order, so ``clk_core`` stands at the strip's west end, x = 78.8 um (0.20 W) in ``vtx``, and not at the centroid of the L (0.43 W) that the plan names. The notch pins keep off M7, whose obstruction covers the notch margin (see Notch).

Power grid
----------

Each layer carries VDD and VSS as a pair of straps that repeats every 5.4 um (20 rows). M1 rails follow the rows, with M2 rails over them on the track that the rail already takes. The M5 straps run over the macros too and drop onto their M4 stripes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing in the pair (um)
     - Pitch (um)
     - Tracks taken
     - Limit
   * - M1, M2
     - 0.018
     - rails
     - 0.54
     -
     -
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 8.8%
     -
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 16.0%
     - 20%
   * - M7
     - 0.544
     - 0.096
     - 5.4
     - 25.2%
     - 30%

A strap takes every track whose wire would come closer than the 72 nm spacing to wide metal. A pair of width 2w + s therefore takes (2w + s + 2 x 0.088) / 0.064 tracks of the 84.4 in 5.4 um, which is 13.25 on M6 and 21.25 on M7, the figures in the table. The technology allows strap widths of 0.288, 0.416 and 0.544 um on both layers, and 0.416 um on M6 would take 20.4%. The strap check counts on the final layout across the core, with the notch left out.

The drop is taken from the plan's bumps, 50 um apart on each rail with VSS half a pitch from VDD in both directions, with the M7 strap points under each 20 um pad as sources. The chip's bump array runs on across the block's edges, so a pad that overhangs the die feeds the straps under its overlap. The first grid had 0.288 um on M6 and 0.416 um on M7, and we had estimated 1.6% on the mesh for the worst bump cell with the macros at the specification's power. Sign-off read 5.8% on VDD and 16.3% on VSS on that grid (Power, IR drop and strap checks), with the kit's macro energy tables counted on top of the specification's macro power, the cells at 82 mW rather than the 30 mW we had assumed, and no VSS pad within 40 um of the north edge. The M7 straps are therefore widened to 0.544 um, the widest that the technology allows, M6 keeps 0.288 um, the widest within its limit, sign-off reads the macros without the kit's energy tables, and the overhanging pads are counted. The figures of the present grid are in Runs.

The V6 cuts between M6 and M7 are given a 0.078 um pitch, because pdngen's own pitch leaves 34 nm between cuts, under the 45 nm of the kit's deck.

Placement
---------

Global placement aims at a density of 0.60, timing-driven and routability-driven, with the ports buffered. Flops are swapped for their scan twins after the floorplan, and the chains are stitched after global placement. Resizing and repair follow, then detailed placement. The placed layout is written as DEF (``placed.def``) with a picture (``placed.png``) beside the flow's databases in ``build/vtx``.

Each ``make`` stage (``synth``, ``floorplan``, ``place``) runs again only when the content of its inputs changes or its result is missing. The inputs are the previous stage's result, the scripts and settings that the stage reads, and the rewritten platform files.

Routing and ECO
---------------

Signals and the clock route on M2 to M7. Global routing keeps more of M2 and M3 free for the detailed router's pin access (adjustments of 0.45 and 0.35, 0.20 above), repairs timing and antennas, and detailed routing must end with no violation. Hold is repaired to a margin of 10 ps after the tree and at global routing, and the ECO repairs setup to a margin of 5 ps.

An ECO stage then works on the routed database with parasitics extracted from its wires as sign-off extracts them: OpenROAD reads the routed DEF, gives the cut layers the platform's via resistances and extracts with the platform's rules (``flow/extract.tcl``), since the router's own extraction read hold at FF up to 4 ps better than sign-off (Runs, Hold on sign-off's extraction). It repairs hold with the fast corner alone and setup with the slow corner alone, each in a session of its own, because the ports' reference register for the port budgets is picked from the corners loaded. Cells that were there before are locked during legalization, and only the nets of added, resized or moved cells are routed again. The router must again end with no violation. The final stage fills the rows, writes the netlist and DEF, extracts the SPEF from the DEF in the same way, and merges the GDS from the seven-layer views. ``make slack`` times the final layout in both modes at both corners, one session each. In shift mode it also reads the slack from ``scan_en`` and fails unless every SE pin of the scan flops and clock gates has a setup slack at SS and a hold slack at FF.

Four lanes
----------

The four-lane derivative ``vtx4`` is the same RTL with ``LANES`` = 4 and 38 macros. It uses the scripts above unchanged, because they take the lane count from the netlist. Only its outline differs (``flow/vtx4.mk``). The avail macro stands between the lane rows in both designs. ``AVAIL_PLACE = context`` in a design's settings puts it back to back with the lower queue-context pair instead; tried on ``vtx4``, that freed the pocket above the macro but doubled the crowding in the lower right at global route, so it is not used (Runs, Avail macro trial).

Outline
~~~~~~~

The first four-lane synthesis gives 140,179 cells. Counted at their scan twins' size they take 24,706 um2, and the 38 macros take 16,091 um2. At 62% the L-shaped core needs 65,824 um2, which gives W = 411.95 um and, rounded up to 1.08 um, W = 412.56 um.

.. list-table::
   :header-rows: 1

   * - Design
     - Lanes
     - Macros
     - W x H (um)
     - Die (um2)
     - L-shaped core (um2)
     - Starting utilization
   * - ``vtx``
     - 3
     - 32
     - 387.72 x 193.86
     - 75,163
     - 58,177
     - 61.8%
   * - ``vtx4``
     - 4
     - 38
     - 412.56 x 206.28
     - 85,103
     - 66,002
     - 61.8%

The macro groups need at most 332.6 um (see Outline), so the utilization sets the width. The south row now holds six lane pairs and the first context pair, 2.16 + 6 x 24.72 + 41.44 + 6 x 0.216 + 1.08 + 2 = 196.1 um against 0.6 W = 247.5 um, which leaves a 51 um corridor beside the notch corner.

Macros
~~~~~~

The lanes stand as the plan puts them. Lanes 0 and 1 line the north edge of the upper leg from the west edge, and lanes 2 and 3 the south edge of the lower left, each lane three pairs of 25.06 um. Both rows end at x = 152.4 um. The other 14 macros stand as in ``vtx``.

We kept the rows of two lanes on each leg, because read data must reach every staging macro from the notch corner, and the two rows then sit at equal distances from it. Four lanes in one row along the north edge would need 300.7 um, more than the upper leg's 247.5 um. With lanes 0 and 1 in the upper leg and lanes 2 and 3 in the lower left, the merge on the west edge is equally far from both rows, and each lane's logic lies between its own macros and the middle band.

Read-data fan-out
~~~~~~~~~~~~~~~~~

Read data enters at the R pins, which run up the notch's vertical edge from y = 104 to 191 um. The R port registers, the tag lookup and the byte rotator stand near them, and the placer puts the six-entry skid buffer about 76 um west of the corner, at about (171, 127) um, between the port and the lanes. From the skid, a beat takes three register stages to the macros:

- The skid's head beat, picked by a one-hot head pointer from 3,639 skid flops, goes unregistered to every lane and is registered in the lane's arrival register. This stage carries the select's fan-out, the 512-bit multiplexer and the distance to the lane.
- The arrival and head registers form the lane's queue of two beats, and the head steers the staging address, data and mask registers next to the macros.
- The staging registers drive the macro pins.

The longest route runs from the top R pin to lane 2's bank 0 channel, 404 um along the axes (run M, three lanes: 383 um). At the speed of a buffered route on M4 to M6 at SS, about 0.45 ps a micron (estimate), that alone would take 180 ps, so the skid's position between the pins and the lanes matters more than the corner's. Each lane's stages measured on the first four-lane layout (``make fanout``, worst setup path of each stage at SS on the final layout) are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps), lanes 0 to 3
     - Span of the worst path (um)
   * - skid to the arrival registers
     - 87.6, 92.1, 68.6, 84.9
     - 31 to 153
   * - arrival and head to the staging registers
     - 99.9, 71.1, 91.5, 75.6
     - 7 to 45
   * - staging registers to the macros
     - 187.7, 140.4, 172.1, 133.6
     - 67 to 107
   * - any lane register to the macros
     - 50.7, 119.4, 94.0, 93.3
     - 44 to 83
   * - lane to the merge's gearbox
     - 126.3, 72.2, 113.3, 115.7
     - 11 to 69

The worst stage into the lanes is the skid to lane 2, +68.6 ps over 153 um, and its path is mostly the head select and the multiplexer. The tightest path to the macros is a lane's write control, not its data. No stage needs to be added at four lanes.

Merge
~~~~~

The merge stands along the west edge with the ``tx_axis`` pins, in the middle band between the two lane rows, and takes one 16-byte row a cycle from each lane. A lane's read side lies between its macros and the middle band, so its rows travel at most the row's length, 152 um, plus half the band to the merge. The merge's gearboxes hold two 64-byte words a lane, and its grant and output registers stand at the west pins. With four lanes the merge can send up to 63 bytes a cycle for 1,024-byte frames against 64 at the port, so the stream register is busy nearly every cycle, but its logic per word is the same as at three lanes.

Pins
~~~~

The pins keep their edges, order and layers (see Pins). Every edge is longer at four lanes, and the pin count does not change, since ``tx_axis_tid`` stays three bits wide. The stream's port registers stand 3 to 40 um in from the west edge, but spread along it, so a register lies a median 40 um and at most 102 um from its own pin (``tx_axis_tuser``; run M 35 and 88 um). The control bits' pins are at the south end of the strip while the merge's grant logic is at its middle. Their budgets still hold, with +93.4 ps for the worst ``tx_axis`` output at SS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Edge length at vtx4 (um)
     - Stretch used on one layer (um)
   * - notch, vertical
     - 607
     - 103.1
     - 19.4 on M6 (304 pins at 0.064 um)
   * - notch, horizontal
     - 673
     - 165.0
     - 16.2 on M5 (337 pins at 0.048 um)
   * - west, between the lane rows
     - 583
     - 134.7 free
     - 18.7 on M6 (292 pins at 0.064 um)
   * - south, under the queue context
     - 144
     - 41.4 under the context pairs, 51 in the corridor
     - 3.5 on M7

Power
~~~~~

The grid and the bump pattern are those of ``vtx``. The six more staging macros add 9 mW, which brings the macros to 58.5 mW. Scaling the cells of run M by the cell count gives about 93 mW of cells, so the block draws about 152 mW on a 66,002 um2 core, 2.3 W/mm2 (estimate), against 2.26 W/mm2 for ``vtx``. The worst points of ``vtx`` lay next to the staging macros' clock buffers in the south-west corner, where the nearest VSS pad, centred at (37.5, 37.5) um, is about 21 um away. That corner is the same in ``vtx4``, because the die and the bump grid share their origin, and the north-west corner, under lane 0's bank 0, now comes within 8% of it. Run M left only 0.08 points of VSS margin, so no estimate settles the four-lane drop: only sign-off's ``ir`` check on the routed layout does (Runs, run 4A). The project's estimate on the first four-lane layout reads VDD 1.29% and VSS 1.91%, the same ranking as in ``vtx``, where it read VSS 13% low. If sign-off reads VSS over 2.5%, the leaf clock buffers in the two western corners move onto strap pairs as the macro clock buffers did. The bump feed points are written again from the four-lane layout (``make ir-estimate``), since the outline moved.

Clock tree
~~~~~~~~~~

``clk_core`` keeps the first pin of the south strip, which now starts further east, at x = 153.8 um (0.37 W), because the south row holds two lanes. The farthest sinks then lie about 356 um away in the north-west and 358 um in the lower right, so the pin stands near the point of least reach. The 24 staging macros hang on the register tree like the other macros, each tapped early by its hold time, and the macro clock buffers stand on their channel's strap pair. The tree has 40,485 sinks against about 36,000 in ``vtx``.
