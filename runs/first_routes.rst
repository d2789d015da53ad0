First routes
============

Runs A to C took the design at three lanes through detailed routing. Each routed with no violation left by the router, and the sign-off timing of run A came within 3 ps of closing.

Run A
-----

Run A is the layout of commit "Add the README and run the floorplan check as a listed miss in CI". Sign-off ran its timing and electrical checks on it (``--only slack,clocks,electrical,sdc,constrained,exceptions,parasitics,corners``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[15], scan_out[6] and 2 more
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.002504 ns (at least 0), db_data[23] to u_avail.doorbell_index[15]$_DFFE_PP_/D; 1 of 74333 endpoints miss, by 0.002504 ns in all

Hold was met in both modes at both corners. We found three causes:

- The flow's constraints leave ``scan_en`` free so that shift paths get hold repair, but they also timed its buffer tree to every flop at 714 ps. At global routing the worst paths ran from ``scan_en`` to ``SE`` pins (-49.9 ps before repair, -10.0 after), and the repair spent its effort there. Sign-off holds ``scan_en`` constant in both modes, so those paths have no setup requirement. The flow's variant of the functional constraints now drops their setup check and keeps their hold check.
- Where synthesis had tied a scan output low, the stitched chain drove the port straight from its last flop. The stitching script now puts a buffer in front of such a port.
- The outline was sized from the synthesized area before the scan flops were swapped in, so the rows started at 66.6% rather than 62%. The outline script now counts every flop at its scan twin's area.

Runs B and C
------------

Run B carried the three fixes. At global routing the flow's repair reached +14.7 ps, and the project's slack script (one corner a session, extracted parasitics) read +6.8 ps setup at SS and -2.7 ps hold at FF. The hold miss was on ``m_axi_rdata[462]`` into its port register, whose clock arrives 29 ps after the mean arrival that the port budget counts from. The flow repairs hold with both corners in one session, and there the port budgets count from a reference register chosen over both corners, so the same path read +3.9 ps.

Run C added an ECO stage on the routed database. It extracts the wires, repairs hold with the fast corner alone and setup with the slow corner alone, each in its own session, and routes only the nets whose cells were added, resized or moved. Run C also had the port reset synchronizer's third flop and the scan output buffers.

.. list-table::
   :header-rows: 1

   * - Run C, ECO
     - Before
     - After
     - Cells changed
   * - hold at FF
     - +7.0 ps
     - +11.2 ps
     - 4,521
   * - setup at SS
     - +3.4 ps
     - +6.1 ps
     - 6

Both ECO sessions took 56 s together, and the router left no violation. Run C was not taken to GDS, since the next RTL change followed at once.

The other four checks of that run passed, after 65 minutes, most of it in the port audit of both modes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3875 s
   PASS  constrained  19 of 19 items passed, 3876 s
   PASS  clocks       16 of 16 items passed, 3876 s
   PASS  sdc          21 of 21 items passed, 3878 s

Not checked
-----------

Runs B and C were judged by the project's own slack script, not by sign-off.
