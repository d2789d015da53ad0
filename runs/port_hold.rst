Hold buffers on the input ports
===============================

Run M closed with four hold buffers on ``m_axi_bvalid`` to ``u_wrpath.b_id[5]``, about 141 ps at SS, and +25.5 ps of hold from ``m_axi_bvalid`` at FF in sign-off, where the ECO aims at 5 ps above the 8 ps uncertainty. Setup there was met at +43.0 ps. The timing review had already taken the hold margins out of the repairs before routing and loaded the slow corner in the ECO, and had tried leaving input port hold to the ECO, which ended at -2.1 ps. This record finds the causes in figures and removes them.

Every run here is vtx at the commit named in its row, built from an empty build folder with four threads. The rebuild of run M at four threads gave the same netlist and the same slack as run M, so run M stands for it below. Figures are from the flow's timer with the final SPEF, in ``func``, setup at SS and hold at FF, unless a row names sign-off. "Data inputs" are the AXI4, stream, doorbell and register port inputs. A hold buffer is counted behind the inputs if it lies in their fan-out cone before a register.

Causes
------

We timed run M's databases at each stage with the estimate that the stage uses, and its global-route database also with the other estimates, against the extraction of the routed layout (the same netlist, before the ECO).

**The repair pads ends that meet its margin.** With a hold margin of 0 or more the router's repair also adds buffers at ends that already meet it. Run M's three repairs added 7,018, 2,780 and 3,038 hold buffers, for 1,849 ends that missed, 32 ends and one end. Repeated on run M's routed database, the ECO's repair took hold from ``m_axi_bvalid`` from +16.5 to +28.1 ps and added 285 buffers behind the inputs. With its 5 ps put into the hold uncertainty and a margin of -0.1 ps, the same repair added 8 buffers, none behind the inputs.

**Global-route estimates put the write response registers late.** The platform's layer values estimate every clock net slower than extraction does, and the branch to ``u_wrpath`` most of all:

.. code-block:: text

   global-route estimate   41.51  175.59 ^ clkbuf_5_6__f_clk_core/Y
                            5.55  248.18 ^ u_wrpath.b_id[5]$_DFFE_PP_/CLK
   extracted               30.67  145.50 ^ clkbuf_5_6__f_clk_core/Y
                            2.79  212.90 ^ u_wrpath.b_id[5]$_DFFE_PP_/CLK

.. list-table:: Run M's global-route database, fast corner (ps)
   :header-rows: 1

   * - Wires
     - Mean clock arrival
     - ``b_id[5]`` midway, after the mean
     - Hold from ``m_axi_bvalid``
     - Hold error, write response inputs
     - Hold error, AXI4 read data
   * - placement estimate, clock on M5 (tree stage)
     - 207.2
     - 0.0
     - +18.0
     - +1.5
     - -5.0
   * - global-route estimate (global routing)
     - 221.0
     - +10.1
     - +6.3
     - -10.9
     - -0.9
   * - global-route estimate with the extraction rules
     - 195.9
     - +3.8
     - +15.1
     - -2.0
     - -0.1
   * - extracted
     - 195.6
     - +2.2
     - +16.5
     - 0
     - 0

The hold error is the mean of estimated minus extracted hold slack over the endpoints of those inputs, so a negative error buys buffers that extraction does not ask for. The router can make its global-route estimates from the extraction rules, which the third row shows.

**The repairs before routing overshoot.** Each repair before routing ends with its worst end about 5 ps above its aim on its own estimate. Given the input paths in run P, the repair at global routing left the AXI4 read data at a median of 13 ps of hold on vtx and 23 ps on vtx4, against an aim of 0, and the tree stage's repair had the placement estimate 5 ps short on the same data. Most input paths got one buffer more than the ECO's 5 ps asks for.

Changes
-------

- The repairs at the tree and at global routing aim 0.1 ps under the uncertainty (``HOLD_SLACK_MARGIN = -0.1``), and the ECO repairs hold against the uncertainty raised by its 5 ps, aiming 0.1 ps under it. Neither pads ends that already meet their aim.
- Global routing and the ECO read the extraction rules through the router's own hook (Tools, Files), so that their estimates follow extraction.
- Hold from the data inputs is left out of the repairs before routing. The tree stage sets a hold exception on those inputs, which the constraints that it writes carry through global routing, and the ECO reads the mode's own constraints and repairs them on extracted wires.
- The ECO repairs hold in two passes. One pass can't see the routes of its own buffers: in run Q it left +6.3 ps on its estimate and -8.7 ps once its buffers were routed, as the timing review's trial had ended at -2.1 ps. The second pass repairs what the first left on the routed result. On vtx4 the first pass ended at +6.4 ps and the second changed no cell.

Runs
----

Each run adds one change to the one before, apart from R, which adds the second pass to Q.

- N: no padding. Commit "Stop the hold repairs padding ends that already meet their margin".
- O: N with the route estimates from the extraction rules. Commit "Estimate global routes from the extraction rules where the router can".
- P: O with the data inputs left out of the tree stage only, so that global routing repairs them. Commit "Leave hold from the data inputs out of the tree stage's repair".
- Q: P with the data inputs left to the ECO alone, one pass. Failed at -8.7 ps of hold.
- R: Q with the second hold pass. Commit "Repair hold from the data inputs in the routed ECO alone, in two passes".

An input endpoint with spare buffers is one whose worst hold path at FF keeps 5 ps above the uncertainty without its fastest hold buffer. A buffer on an input net that feeds several endpoints counts at each of them, so the figure is an upper bound.

.. list-table:: vtx (ps)
   :header-rows: 1

   * - Figure
     - M
     - N
     - O
     - P
     - R
   * - Hold buffers, ``m_axi_bvalid`` to ``b_id[5]``
     - 4
     - 4
     - 3
     - 2
     - 2
   * - Setup at SS there
     - +38.9
     - +62.6
     - +86.1
     - +88.5
     - +92.5
   * - Hold at FF from ``m_axi_bvalid``
     - +28.1
     - +18.2
     - +11.5
     - +12.3
     - +12.6
   * - Worst hold at FF from AXI4 read, write inputs
     - +16.6, +20.4
     - +7.7, +14.2
     - +8.0, +9.0
     - +6.6, +8.8
     - +7.6, +8.3
   * - Worst setup at SS from AXI4 read, write inputs
     - +59.4, +33.2
     - +84.8, +60.1
     - +86.6, +53.9
     - +76.8, +54.0
     - +81.4, +42.2
   * - Hold buffers behind data and scan inputs
     - 1,991
     - 1,679
     - 1,676
     - 1,489
     - 1,431
   * - Input endpoints with spare buffers
     - 626 of 680
     - 311 of 539
     - 325 of 609
     - 148 of 603
     - 89 of 603
   * - Hold buffers added at the tree, global routing, ECO
     - 7,018, 2,780, 3,038
     - 6,957, 1,420, 0
     - 6,957, 604, 14
     - 4,353, 2,551, 43
     - 4,353, 1,152, 1,417 and 12
   * - All hold buffers
     - 13,146
     - 8,686
     - 7,887
     - 7,259
     - 7,241
   * - Setup at SS, hold at FF (``make slack``)
     - +15.4, +7.6
     - +7.8, +5.5
     - +11.6, +6.3
     - +15.7, +5.7
     - +10.6, +6.3
   * - Router violations after every pass
     - 0
     - 0
     - 0
     - 0
     - 0

Of R's 89 endpoints with spare buffers, 61 are ``u_wrpath.aw_hold_*`` registers behind one buffer on the ``m_axi_awready`` branch (``hold42909``), which other paths through it need. Counted by buffer instead, 47 of R's 1,400 hold buffers behind the data inputs could each go alone with every path through them keeping 5 ps, against 1,832 of 1,951 in run M.

The worst setup path at SS moved between lane paths from run to run (+7.8 to +15.7 ps), and none of them carries a hold buffer.

The same scripts on vtx4, against a build of vtx4 at the commit before these changes:

.. list-table:: vtx4 (ps)
   :header-rows: 1

   * - Figure
     - before
     - P
     - R
   * - Hold buffers, ``m_axi_bvalid`` to ``b_id[5]``
     - 3
     - 3
     - 3
   * - Worst setup at SS, ``m_axi_bvalid`` to ``b_id``
     - +20.6
     - +61.5
     - +93.3
   * - Hold at FF from ``m_axi_bvalid``
     - +21.8
     - +23.4
     - +10.3
   * - Hold buffers behind data and scan inputs
     - 2,357
     - 2,055
     - 1,487
   * - Input endpoints with spare buffers
     - 574 of 593
     - 481 of 564
     - 10 of 551
   * - All hold buffers
     - 16,531
     - 10,436
     - 9,958
   * - Setup at SS, hold at FF (``make slack``)
     - +13.7, +7.3
     - +7.1, +6.2
     - +6.6, +6.4

Sign-off's slack check
----------------------

Sign-off's slack check (``--only slack``) passed on runs P and R, 39 of 39 items each:

.. code-block:: text

   run P   PASS  slack        39 of 39 items passed, 798 s
   run R   PASS  slack        39 of 39 items passed, 742 s
           figures: period_ns=0.714 setup_slack_ns=0.023221 hold_slack_ns=0.004685

In run R the worst setup path at SS is inside lane 0, ``input_base[7]`` to ``sum_header[14]``, at +23.2 ps (run M +21.8 ps), and the worst hold path at FF is ``u_wrpath.aw_hold_addr[47]`` to ``u_dirty.slot_half[2][8]``, at +4.7 ps (run M +7.4 ps). That is 0.3 ps under the 5 ps that the ECO keeps for flat timing at a top, on a path between registers that the flow's extraction reads at +6.3 ps. Run P read +27.4 and +5.0 ps.

Timed by the project's script with sign-off's SPEF, the input paths read as follows (run M's sign-off report gave +43.0 and +25.5 ps for the first two):

.. list-table:: Sign-off's parasitics (ps)
   :header-rows: 1

   * - Figure
     - M
     - P
     - R
   * - Setup at SS, ``m_axi_bvalid`` to ``b_id[5]``
     - +46.2
     - +91.3
     - +96.6
   * - Hold at FF from ``m_axi_bvalid``
     - +26.2
     - +10.0
     - +10.2
   * - Worst hold at FF from AXI4 read, write inputs
     - +16.5, +18.0
     - +4.8, +7.0
     - +6.0, +6.5
   * - Input endpoints with spare buffers
     - 603 of 680
     - 106 of 603
     - 85 of 603

What was not checked
--------------------

- The whole sign-off was not run on any of these layouts, only its slack check. Its ``clocks`` check was started on run P and stopped by us before a verdict, to free memory on the machine. DRC, LVS and IR drop were not checked.
- On run R the project's own checks passed: ``make equiv`` (proved in 31 s), ``make scan-shift`` (16 of 16 chains), ``make xprop`` (19 of 19 control outputs known) and ``make check-floorplan`` (17 checks). They were not run on runs N to Q.
- The vtx4 figures are from the flow's timer alone, and vtx4 had no sign-off check. Its build before these changes was made here at commit "Build the four-lane derivative vtx4 from the same RTL".
- Hold at FF in sign-off fell from +7.4 to +4.7 ps on run R, on a path that no input feeds.
- The counts of buffers behind the inputs come from a script kept outside the project, on the flow's timer.
