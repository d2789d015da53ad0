Runs
====

Every run below is the whole design at ``LANES`` = 3 on the seven-layer platform, with eight threads. Slack is in ps at 714 ps. Setup is read at SS and hold at FF, in ``func``, one corner a session, by the project's slack script on the final layout unless the row says otherwise. A placed figure has ideal clocks and wires estimated from the placement. Overflow is global routing's count of edges short of tracks (the router also reports edges over its adjusted capacity, which still have free tracks). Area is the placed cell area with macros, from the router's report. The syntheses that set ``LANES`` are in Sizing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - A
     - commit "Add the README and run the floorplan check as a listed miss in CI"
     - GDS, sign-off timing
     - -2.5 (sign-off, one endpoint)
     - -2.5
     - met (sign-off)
     - 0
     - 0
     - 39,229
     - First routes
   * - B
     - A, with ``scan_en`` setup left to shift and the outline sized for the scan flops
     - detailed route
     - +6.8
     - 0
     - -2.7
     - 0
     - 0
     - 38,631
     - First routes
   * - C
     - B, with the three-flop port reset synchronizer, buffered scan outputs and the ECO stage
     - ECO
     - +6.1
     - 0
     - +11.2
     - 0
     - 0
     - not read
     - First routes
   * - D
     - commit "Keep the port gates closed until the units leave reset...", notch obstruction at the notch edge
     - detailed route, failed
     - +0.9 (global route, the flow's estimate)
     - 0
     - not read
     - 0
     - 2,225
     - 38,993
     - Notch edge
   * - E
     - D, with a timing repair at the end of placement and the notch pins 0.048 um back from the edge
     - detailed route, failed
     - -150.4 (placed)
     - -23,670 (placed)
     - not read
     - 0
     - 949
     - not read
     - Notch edge
   * - F
     - E, with the notch pins 0.144 um back
     - GDS, slack script
     - +5.2 (placed +12.3)
     - 0
     - +11.1
     - 0
     - 0
     - 38,950
     - Notch edge
   * - G
     - commit "Widen the M7 straps to 0.544 um...", with the read error count and the second flush
     - GDS, whole sign-off (SIGNOFF PASS), equivalence proved
     - +5.7, sign-off +16.7 (placed +12.8)
     - 0
     - +11.0, sign-off +10.6
     - 0
     - 0
     - 38,696
     - Sign-off
   * - H
     - commit "Read commit retirement's slot arrays only at slots that exist...", with run G's flow
     - GDS, slack script, equivalence proved, sign-off ``rtl`` and ``equiv``
     - +6.5 (placed +12.3)
     - 0
     - +11.5
     - 0
     - 0
     - 38,792
     - Timing review
   * - I
     - H, with the SPEF read before the constraints, no hold margin before routing and a 5 ps ECO margin
     - GDS, slack script
     - +6.1
     - 0
     - +8.1
     - not read
     - 0
     - not read
     - Timing review
   * - J
     - I, with the clock tree hook's constraints read on estimated wires (commit "Pick the port delays' reference register...")
     - GDS, slack script
     - +7.1
     - 0
     - +7.4
     - 0
     - 0
     - not read
     - Timing review
   * - K
     - commit "Keep the equivalence checker's sequential job for mutated modules", the first clean-clone ``make signoff``, six threads
     - GDS, whole sign-off (SIGNOFF FAIL on ``ir``), own checks passed
     - sign-off +11.2
     - 0
     - sign-off +7.3
     - not read
     - 0
     - not read
     - Closing run
   * - L
     - K, with the macro clock buffers centred on their channel's strap pair
     - GDS, slack script
     - +15.4
     - 0
     - +7.6
     - not read
     - not read
     - not read
     - Closing run
   * - M
     - commit "Centre the macro clock buffers on their channel's strap pair", clean-clone ``make signoff``
     - GDS, whole sign-off (SIGNOFF PASS, 28 checks), own checks passed
     - +15.4, sign-off +21.8 (placed +12.3)
     - 0
     - +7.6, sign-off +7.4
     - 0
     - 0
     - 38,661
     - Closing run
   * - N
     - M, with no padding by the hold repairs (commit "Stop the hold repairs padding ends that already meet their margin"), four threads
     - GDS, slack script
     - +7.8
     - 0
     - +5.5
     - 0
     - 0
     - 38,573
     - Hold buffers on the input ports
   * - O
     - N, with global routing and the ECO estimating from the extraction rules
     - GDS, slack script
     - +11.6
     - 0
     - +6.3
     - 0
     - 0
     - 38,418
     - Hold buffers on the input ports
   * - P
     - O, with hold from the data inputs left out of the tree stage's repair
     - GDS, slack script, sign-off ``slack``
     - +15.7, sign-off +27.4
     - 0
     - +5.7, sign-off +5.0
     - 0
     - 0
     - 38,453
     - Hold buffers on the input ports
   * - Q
     - P, with hold from the data inputs left to one ECO pass
     - ECO, failed
     - +10.6 (the ECO's setup pass)
     - 0
     - -8.7
     - 0
     - 0
     - 38,312
     - Hold buffers on the input ports
   * - R
     - Q, with a second hold pass in the ECO (commit "Repair hold from the data inputs in the routed ECO alone, in two passes")
     - GDS, slack script, sign-off ``slack``
     - +10.6, sign-off +23.2
     - 0
     - +6.3, sign-off +4.7
     - 0
     - 0
     - 38,312
     - Hold buffers on the input ports
   * - S
     - commit "Keep the flow's setup cut on scan_en...", four threads, with ``scan_en`` timed in shift mode
     - GDS, slack script, hand-off
     - +15.4
     - 0
     - +7.6
     - not read
     - 0
     - not read
     - Shift timing of scan_en
   * - S trial
     - S, with the shift budget on ``scan_en`` in the flow's constraints instead of its setup cut
     - GDS, slack script, hand-off
     - +5.8
     - 0
     - +7.3
     - not read
     - 0
     - not read
     - Shift timing of scan_en
   * - T
     - the routed layout of the test command's clean clone at commit "List vtx4's electrical failure of run 4A...", with the ECO and the final SPEF on sign-off's extraction (commit "Extract the ECO's and the final parasitics as sign-off does..."), four threads
     - GDS, slack script, sign-off ``slack``
     - +11.4, sign-off +15.2
     - 0
     - +6.2, sign-off +6.2
     - 0
     - 0
     - not read
     - Hold on sign-off's extraction
   * - U
     - clean clone at the release 1.1 commit ("Release 1.1: vtx4 signed off by run 4E..."), ``make DESIGN=vtx signoff``
     - GDS, whole sign-off (SIGNOFF PASS, 28 checks), own checks passed
     - +11.4, sign-off +15.2 (placed +12.3)
     - 0
     - +6.2, sign-off +6.2
     - 0
     - 0
     - not read
     - Second sign-off of vtx

Four lanes
----------

The runs of ``vtx4`` (``LANES`` = 4, 38 macros) on its own outline, 412.56 x 206.28 um, with seven threads for the flow unless the row says otherwise. The columns are those above. Their records are in Four-lane first pass, Hold on sign-off's extraction, Avail macro trial and Release sign-off of vtx4.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 4A
     - clean clone at commit "Give vtx4's sign-off the bump feed points of its own outline"
     - GDS, whole sign-off (SIGNOFF FAIL, ``electrical``)
     - +13.7, sign-off +16.8
     - 0
     - +7.3, sign-off +7.0
     - 0
     - 0
     - 43,915 (final)
     - Four-lane first pass
   * - 4B
     - the test command's clean clone at commit "List vtx4's electrical failure of run 4A as pending until a whole run of the repaired layout", with the port buffers, the input-port hold repair and the shift timing of ``scan_en``
     - GDS, hand-off, whole sign-off (SIGNOFF PASS)
     - +6.6, sign-off +18.6
     - 0
     - +6.4, sign-off +2.2
     - 0
     - 0
     - 43,475 (route)
     - Four-lane first pass, run 4B
   * - 4C
     - run 4B's routed layout before its ECO, with the ECO and the final SPEF on sign-off's extraction (commit "Extract the ECO's and the final parasitics as sign-off does..."), four threads
     - GDS, slack script, sign-off ``slack``
     - +15.0, sign-off +18.6
     - 0
     - +6.2, sign-off +5.4
     - 0
     - 0
     - not read
     - Hold on sign-off's extraction
   * - 4D
     - run 4B's synthesized netlist, with the avail macro next to the queue context (``AVAIL_PLACE = context``), six threads
     - global route
     - placed +12.7
     - 0
     - placed +11.0
     - 0 (424 tracks over the adjusted capacity on 418 edges, against 362 on 356)
     - not run
     - not read
     - Avail macro trial
   * - 4E
     - clean clone at commit "Offer a second place for the avail macro (AVAIL_PLACE = context)...", ``make DESIGN=vtx4 signoff``, the release run
     - GDS, whole sign-off (SIGNOFF PASS, 28 checks, the outline goal read), own checks passed, hand-off
     - +15.0, sign-off +18.6 (placed +12.7)
     - 0
     - +6.2, sign-off +5.4
     - 0
     - 0
     - 43,302 (final, from sign-off's cell area 27,211 and macros 16,091)
     - Release sign-off of vtx4

ECO 1
-----

The runs of ``vtx4_eco1``, ECO 1 on the start that ``make DESIGN=vtx4 final`` rebuilds, with seven threads. Setup and hold are the slack script's on the final layout unless the row says otherwise. The record is ECO 1.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - E1
     - the count summed in one cycle, the cone copy with the synthesis's sizes
     - routed ECO, setup pass
     - -1,400.7 before the pass, -68.5 after it
     - -2,577.7
     - +6.3 (the pass's own extraction)
     - not read
     - 0
     - not read
     - ECO 1
   * - E2
     - group counts registered at the edge, the split counter, new cells sized before legalization
     - GDS, slack script, sign-off ``equiv`` and ``frozen``
     - +14.7
     - 0
     - +4.2
     - not read
     - 0
     - not read
     - ECO 1
   * - E3
     - new flops on ungated clock leaves
     - GDS, slack script, sign-off ``frozen``
     - +13.5
     - 0
     - +6.3
     - not read
     - 0
     - not read
     - ECO 1
   * - E4
     - start cells dont_touch through the hold and setup passes
     - GDS, slack script, sign-off ``frozen`` (7 of 7)
     - +6.1
     - 0
     - +6.3
     - not read
     - 0
     - not read
     - ECO 1
   * - E5
     - clean clone at commit "tools: README on the ECO's equivalence proof...", ``make eco1``, the release 1.2 run
     - GDS, whole sign-off (SIGNOFF FAIL, ``equiv`` alone: 264 lane registers undecided), own checks passed but the listed proof, hand-off
     - +6.1, sign-off +9.8
     - 0
     - +6.3, sign-off +6.1
     - 0
     - 0
     - 43,423 (final, from sign-off's cell area 27,332 and macros 16,091)
     - ECO 1
   * - E6
     - clean clone at commit "Try sign-off's two tool-limited checks again...", ``make eco1``, the second release 1.2 run
     - GDS equal to run E5's netlist and DEF, whole sign-off (SIGNOFF OPEN, ``equiv`` on the pending list), own checks passed but the listed proof
     - +6.1, sign-off +9.8
     - 0
     - +6.3, sign-off +6.1
     - 0
     - 0
     - 43,423 (final, as run E5)
     - ECO 1
   * - E7
     - project copy at commit "Record the cause of ECO 1's equivalence miss...", with the trial patch one_counter in place of eco/rtl.patch, ``make DESIGN=vtx4_eco1 equiv``
     - GDS, the project's proof (no answer after 839 s)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ECO 1

Release 1.3
-----------

The runs of ``vtx4`` at release 1.3's RTL, on the fixed outline, with seven threads for the flow. The columns are those above. The record is Release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 4F trial
     - project copy with the seven mends and before the review's, ``make DESIGN=vtx4 final``, the floorplan kept in the fixed outline
     - GDS, slack script, floorplan check
     - +21.1 (placed +12.9)
     - 0
     - +6.1
     - 0
     - 0
     - not read (63.40% starting utilization)
     - Release 1.3
   * - 4F
     - clean clone at commit "Merge remote-tracking branch 'walk2/trial' into trial", ``make signoff``, the release run
     - GDS, whole sign-off (SIGNOFF PASS, 28 checks), own checks passed, hand-off
     - +16.1, sign-off +21.7 (placed +15.3)
     - 0
     - +6.2, sign-off +6.0
     - 0
     - 0
     - 44,543 (final, from sign-off's cell area 28,451 and macros 16,091)
     - Release 1.3
