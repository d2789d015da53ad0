Avail macro trial
=================

Run 4D tries one other place for the avail macro of ``vtx4``, to free the pocket above it that the design review's F3 found crowded (Design review, Review of run 4B, B2). It is judged at global route against the layout of run 4B, the test command's clean clone at commit "List vtx4's electrical failure of run 4A as pending until a whole run of the repaired layout".

Run 4D starts from that clone's synthesized netlist, with ``AVAIL_PLACE = context`` in flow/vtx4.mk and the macro and outline scripts of commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout", and goes through placement, the clock tree and global routing at six threads. The avail macro then stands back to back with the lower queue-context pair, over the south pin strip, with its pins east towards its own logic; the other 37 macros and the outline are unchanged (412.56 x 206.28 um, 61.8% starting utilization).

.. image:: avail_trial_vtx4.png

The picture is drawn by flow/floorplan_picture.py from run 4D's placed DEF.

Figures
-------

Placed figures have ideal clocks and wires estimated from the placement. The congestion counts are scripts/congestion_count.py on the router's last congestion report (after timing repair); the pocket is x 119 to 136.5 um, y 145 to 170.5 um, between the lane rows is x 0 to 247.5 um, y 40 to 170.5 um, and the lower right is x 300 um to the east edge, y 0 to 103.14 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4B's layout (avail between the rows)
     - Run 4D (avail next to the queue context)
   * - placed setup at SS
     - +12.7 ps
     - +12.7 ps
   * - placed hold
     - +11.6 ps
     - +11.0 ps
   * - global route: edges over the adjusted capacity, tracks over
     - 356, 362
     - 418, 424
   * - edges short of tracks
     - 0
     - 0
   * - gcells over capacity, all
     - 300
     - 364
   * - in the pocket above the avail macro's old place
     - 117
     - 9
   * - between the lane rows
     - 137
     - 26
   * - in the lower right (window banks, commit logic)
     - 155
     - 320
   * - worst fan-out hop, placed (``make fanout-placed``)
     - +35.5 ps, skid to lane 0
     - +34.7 ps, skid to lane 3

The fan-out hops at placement, slack at SS in ps:

.. list-table::
   :header-rows: 1

   * - Hop
     - 4B's layout
     - 4D
   * - skid to lane 0, 1, 2, 3 arrival
     - 35.5, 79.7, 36.6, 39.7
     - 65.7, 85.9, 51.0, 34.7
   * - lane 0, 1, 2, 3 head to staging
     - 65.7, 42.9, 67.5, 70.6
     - 77.7, 39.9, 50.3, 42.1
   * - lane 0, 1, 2, 3 any to macros
     - 88.0, 185.3, 156.8, 196.6
     - 115.2, 138.1, 137.8, 137.9
   * - lane 0, 1, 2, 3 to the merge
     - 206.3, 86.3, 171.3, 166.2
     - 256.9, 206.2, 177.0, 156.3

Verdict
-------

The pocket and the band between the lane rows are nearly free, but the macro's 1,400 um2 in the lower leg push the doorbell, walk and register logic east, and the crowding in the lower right doubles, so the whole count rises by a fifth. Setup at placement is the same and the fan-out's worst hop is 0.8 ps worse. The trial does not gain, so ``vtx4`` keeps the avail macro between the rows (``AVAIL_PLACE`` stays at its default, ``middle``), and ``vtx``'s floorplan is unchanged. Detailed routing was not run on run 4D.
