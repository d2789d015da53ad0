Hold on sign-off's extraction
=============================

This record settles the review of run 4B's first finding (Design review, Review of run 4B, B1): the routed ECO kept 5 ps of hold at FF on the router's own extraction, and sign-off read less on the same layout.

Trace
-----

flow/trace_hold.tcl (``make trace-hold``) timed run 4B's final layout, the test command's clean clone at commit "List vtx4's electrical failure of run 4A as pending until a whole run of the repaired layout", at FF in ``func`` with the flow's timer, once on the router's SPEF and once on sign-off's ``parasitics/FF.spef`` of the same layout (runs/signoff/trace_4b_hold_router.txt, trace_4b_hold_signoff.txt, trace_4b_rdata471.rpt).

- On sign-off's SPEF the 20 worst hold endpoints are all paths from input ports, 17 from ``m_axi_rdata`` and 3 from ``db_data``, from +2.92 to +4.62 ps. On the router's SPEF the same endpoints read 2.28 to 3.67 ps more, 2.80 on average, and the worst endpoint is a scan path at +6.35.
- ``m_axi_rdata[471]`` to ``u_rdpath.r_data[471]``: the capture clock reaches the flop at 215.706 ps on the router's SPEF and 217.556 ps on sign-off's (1.85 ps later, through ten tree buffers whose wires carry via resistance only in sign-off's). The port buffer ``input1297`` drives 1.877 fF against 1.570 fF, so its delay is 17.07 against 15.98 ps and the data arrive at 237.89 against 236.10 ps.
- Over the whole layout the router's SPEF holds 15.0% more capacitance (299.9 against 260.8 pF) and 1.7% less resistance. Sign-off's extraction gives the cut layers the platform's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6), which the technology LEF lacks and the router's extraction does not read.
- The rest lies in the timer and the port delays' reference register. On sign-off's SPEF the flow's timer reads +2.92 ps for ``r_data[471]`` with ``u_walk.next_offset[6]`` as reference, at 188.26 ps, and sign-off reads +2.17 with a gearbox register at 187.50 ps. Sign-off's own program on the router's SPEF reads +6.31, the flow's timer +6.35.

Fix
---

flow/extract.tcl extracts as sign-off's parasitics step does: OpenROAD reads the routed DEF with the flow's LEFs into a database, reads that again, gives the cuts the platform's via resistances from its wire settings, and extracts with the platform's rules on one thread. On run 4B's final DEF it reproduces sign-off's SPEF byte for byte after the header; extracted straight after reading the DEF, without the database in between, it gave 1.5% fewer coupling capacitances. Each ECO pass now times its layout on this extraction, a pass reads the SPEF of the pass before it where the layout is the same, and the final stage replaces the router's SPEF with it (the router's stays as 6_final_router.spef), so that the slack script and the hand-off views read sign-off's parasitics. Each extraction takes about two minutes at 150,000 to 175,000 nets.

Runs T and 4C
-------------

Runs T (``vtx``) and 4C (``vtx4``) take the routed layouts of the same clean clone, before their ECO, through the new ECO, the final stage and the slack script at four threads each, at commit "Extract the ECO's and the final parasitics as sign-off does: hold at FF now keeps the ECO's 5 ps margin in sign-off". Sign-off's slack check then ran alone on each final layout (``signoff run signoff/DESIGN.toml -D results=... --only slack``; runs/signoff/run_t_slack.log, run_4c_slack.log).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vtx`` before (the clone's layout; sign-off: run R)
     - Run T
     - ``vtx4`` before (run 4B)
     - Run 4C
   * - ECO, first hold pass: hold at FF before, after
     - on the router's SPEF
     - -40.4, -0.1 ps; 1,483 cells new, resized or moved
     - on the router's SPEF
     - -48.8, +6.3 ps; 1,700 cells, one port buffered again
   * - ECO, second hold pass
     -
     - 26 cells, +6.2 ps
     -
     - nothing to repair
   * - ECO, setup at SS
     -
     - +11.4 ps, nothing to repair
     -
     - +15.0 ps, nothing to repair
   * - slack script: setup at SS, hold at FF (``func``)
     - +10.6, +6.3
     - +11.4, +6.2
     - +6.6, +6.4
     - +15.0, +6.2
   * - slack script: setup at SS, hold at FF (``shift``)
     - +451.6, +6.3
     - +457.2, +6.2
     - +368.9, +6.4
     - +368.0, +6.2
   * - sign-off ``slack``: setup, hold
     - +23.2, +4.7
     - +15.2, +6.2 (39 of 39 items)
     - +18.6, +2.2
     - +18.6, +5.4 (39 of 39 items)

On run T sign-off's worst hold at FF is a scan path into lane 0's arrival register, +6.2 ps, as in the slack script. On run 4C it is ``m_axi_rdata[427]`` to ``u_rdpath.r_data[427]``, +5.4 ps, where the slack script reads +6.16: the flow's timer takes ``u_avail.deferred_queue[1]`` (189.70 ps) as the port delays' reference register and sign-off ``g_lane[3].u_lane.slot_bytes[3][5]`` (188.20 ps). Sign-off's hold at FF keeps the ECO's 5 ps margin on both designs. The setup figures of the slack script now read 3 to 4 ps under sign-off's, where they read 12 to 13 ps under before.

Not run on runs T and 4C: the other sign-off checks and the project's own checks. The release runs carry the fix through the whole sign-off.
