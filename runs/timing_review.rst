Timing review of run G
======================

Two findings of a review of run G's routed layout are settled here. Both are read in ``func`` on the final layout, setup at SS and hold at FF, one corner a session. Slack is in ps.

Slack script against sign-off
-----------------------------

The slack script read +5.7 ps of setup at SS and sign-off read +16.7 ps, both on ``m_axi_bvalid`` to ``u_wrpath.b_resp[1]`` and ``b_id[6]``. We compared the 20 worst endpoints path by path. Both sides read the same constraints, so uncertainty (21 and 8 ps), the 5% derates and the 10% on the macros agree. The libraries are the same apart from sign-off's copy of the clock gates' conditions, and neither timer gives these input paths a reconvergence credit. Two things differ: the register that the port delays count from, and the parasitics.

The script read the constraints before the SPEF. The constraints pick the register nearest the mean clock arrival from the arrivals that the timer has at that moment, which had no wires yet. The register picked that way is clocked 6 ps after the mean once the SPEF is in, so every input started 6 ps late:

.. code-block:: text

   script, constraints first     1.36  340.57 ^ g_lane[2].u_lane.head[124]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               285.00  625.57 ^ input external delay
   script, SPEF first            1.43  333.72 ^ u_avail.deferred_queue[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                               285.00  618.72 ^ input external delay
   sign-off                      0.0014    0.3346 ^ u_regs.queue_active[92]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.2850    0.6196 ^ input external delay

The specification counts port budgets from the mean clock arrival at the registers of the layout, so the script was wrong. It now reads the SPEF first. The routed ECO picked its reference the same way and reads the extracted wires first too.

The rest of the gap is the parasitics. The script reads the flow's SPEF and sign-off extracts its own from the same rules. Given sign-off's SPEF, the script reads 16.5 ps, and the 20 worst endpoints agree with sign-off within 0.6 ps. The flow's extraction is 4 to 11 ps pessimistic on these paths at SS and 0.4 ps at FF, which we leave as it is.

.. list-table::
   :header-rows: 1

   * - Order in the script
     - Parasitics
     - Setup at SS
     - Hold at FF
   * - constraints, then SPEF (as committed)
     - flow
     - 5.7
     - 11.0
   * - SPEF, then constraints
     - flow
     - 12.6
     - 11.0
   * - constraints, then SPEF
     - sign-off
     - 10.2
     - not read
   * - SPEF, then constraints
     - sign-off
     - 16.5
     - not read
   * - sign-off
     - sign-off
     - 16.7
     - 10.6

Hold buffers on input ports
---------------------------

On run G, ``m_axi_bvalid`` reaches ``u_wrpath.b_id[6]`` through the input buffer, an inverter, an AO32 of its own and six hold buffers, which take 184 ps at SS. Four of them (``hold35859`` to ``hold35862``) were added by the repair after the clock tree and two (``hold38965``, ``hold38966``) by the repair at global routing. The routed hold ECO added none on these paths.

At FF on the final layout the path needs 23.5 ps of the 73.5 ps that the six buffers give:

.. code-block:: text

     0.68  172.10 ^ g_lane[1].u_lane.head[170]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.00  172.10 v input external delay
    13.81  204.13 v _161202_/Y (AO32x1_ASAP7_75t_R)
    16.21  277.67 v hold38966/Y (BUFx4_ASAP7_75t_R)
     2.78  212.37 ^ u_wrpath.b_id[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.00  220.37   clock uncertainty
     7.32  227.69   library hold time
           50.03   slack (MET)

The input is launched at the early arrival of the reference register, with the minimum input delay of 0 that the specification allows, and captured at the late arrival of ``b_id[6]``. That register is clocked 12 ps after the mean, within the 20 ps that port registers may stand from it, and the early and late arrivals at the two ends take another 28 ps. The driving cell and the reference are those of sign-off, so they stay.

The buffers came from the two repairs before routing, each with a hold margin of 10 ps on top of the 8 ps of uncertainty, and each timing the clock with estimated wires. The estimate at global routing put ``b_id[6]`` twice as far after the mean as extraction does:

.. list-table::
   :header-rows: 1

   * - Clock wires of ``b_id[6]``
     - Mean at FF
     - ``b_id[6]`` midway at FF
     - After the mean
     - Hold repair
   * - placement estimate (tree stage)
     - 200.4
     - 213.2
     - 12.8
     - 4 buffers, to reach 10 ps
   * - global-route estimate
     - 229.6
     - 254.9
     - 25.3
     - 2 more, from 3.9 ps
   * - extracted (final)
     - 185.8
     - 198.1
     - 12.3
     - none

A hold buffer takes 11.4 ps at FF and 28 ps at SS, so every picosecond repaired at FF beyond the need costs 2.5 ps of setup at SS. We rebuilt run G from the same RTL with each change and judged it by the final layout. Two changes are kept:

- Hold margin as the specification sets it. ``HOLD_SLACK_MARGIN`` is now 0, because the constraints already carry the 8 ps. The two repairs before routing add 3,453 and 2,931 buffers instead of 5,340 and 3,585, and the routed ECO still ends at 11.0 ps at FF. This alone gave 18.8 ps of setup at SS.
- The routed hold ECO now loads the slow corner beside the fast one, reads the SPEF for each, and keeps the flow's list of barred cells. On run G it saw only the fast corner, with over 160 ps of setup, and put 3,970 delay cells of the barred ``*xp*`` family on the design, 3,892 of them in front of scan inputs. In a trial on run G in which it had to repair the input ports itself, the fast corner alone let it take setup at SS down to -89 ps, and with both corners loaded it ended at +17.1 ps. With the margin change as well, the rebuild reads 20.5 ps.

Two were rejected:

- Input port hold left to the routed ECO, by a hold exception on the inputs in the tree stage. The ECO started from -44.7 ps and left -2.1 ps at FF.
- Port registers held within 5 ps of the mean instead of 20. The tree stage moved 723 registers, some of which then stood 74 ps from the mean, and the final layout read 6.6 ps at SS and 9.6 ps at FF.

Where the buffers go is left to the repair. With the margin at 0 it put two on the input net of ``m_axi_bvalid``, ahead of its input buffer and so shared by all its loads, and up to four more on each branch.

Before and after, from the slack script with the SPEF read first and from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G, script
     - Rebuilt, script
     - Run G, sign-off
     - Rebuilt, sign-off
   * - Worst setup at SS, input ports
     - 12.6
     - 20.5
     - 16.7
     - 23.1
   * - Worst setup at SS, output ports
     - 59.6
     - 50.5
     - 71.2
     - 87.5
   * - Worst hold at FF, input ports
     - 17.2
     - 13.1
     - 15.5
     - 10.9
   * - Worst hold at FF, output ports
     - 28.7
     - 29.6
     - 46.8
     - 48.8
   * - WNS setup at SS
     - 12.6
     - 20.5
     - 16.7
     - 23.1
   * - WNS hold at FF
     - 11.0
     - 11.0
     - 10.6
     - 10.7

The repairs added 5,340, 3,585 and 3,970 hold buffers on run G (tree, global routing, ECO) and 3,453, 2,931 and 3,673 on the rebuild.

Sign-off's slack check passed on the rebuild, 39 of 39 items in both modes at all three corners, with 23.1 ps of setup and 10.7 ps of hold. Paths through the macros are estimates, since their timing views are typical only.

With the new RTL
----------------

The rebuild above used run G's RTL. On the RTL whose commit retirement reads its slot arrays by comparison, the same settings gave run I, and run J added two more changes:

- The clock tree hook read the constraints before estimating any wire, so its port delays counted from a register picked on arrivals without wires, the cause of the script's error above. It now estimates the wires first, and reads the constraints again before its timing repair and after the last move of the port registers, so that the constraints that the flow carries on name a register picked on the moved tree.
- The routed ECO repairs hold to 5 ps instead of 10 ps above the 8 ps uncertainty, since flat timing at a top reads hold inside a block 4 to 6 ps worse than the block alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Hold buffers, ECO
     - Worst path at SS
   * - H, run G's settings
     - +6.5 (constraints first)
     - +11.5
     - 5,450 cells changed
     - ``m_axi_bvalid`` to ``u_wrpath.b_id``
   * - I, the settings above, ECO margin 5 ps
     - +6.1
     - +8.1
     - 3,377 cells changed
     - ``m_axi_bvalid`` to ``u_wrpath.b_id[1]``, five hold buffers
   * - J, I with the tree hook's constraints read on wires
     - +7.1
     - +7.4
     - 3,365 cells changed
     - ``m_axi_bvalid`` to ``u_wrpath.b_id[7]``, five hold buffers

On run J the tree stage still found 1,801 hold misses, worst -44.6 ps at ``u_rdpath.r_data[233]``, and inserted 6,955 hold buffers. On the final layout these port paths keep more hold slack than they need, read by the flow's timer with the final SPEF:

.. code-block:: text

   endpoint                    hold buffers  hold at FF  hold at SS
   u_rdpath.r_data[233]/D      5             +29.7       +101.1
   u_rdpath.r_last/D           4             +31.8        +97.1
   u_wrpath.b_id[7]/D          5             +39.1       +125.8
   u_wrpath.b_id[1]/D          5             +35.6       +122.0

Each of these buffers takes about 12 ps at FF and 28 ps at SS, so two or three per path are more than the final layout needs, and setup at SS pays for them. The need itself is real: the input delay's minimum of 0 counts from the reference register's early arrival, the capture register's late arrival lies up to 13 ps after the mean, and the 5% derate parts early from late by about 30 ps at FF. The excess comes from the estimates before routing, which place these registers later than extraction does, and stays listed in signoff/pending (``port-hold-buffers``).

What was not checked
--------------------

- The rebuild went through the flow's own router checks and sign-off's slack check only. DRC, LVS, the power grid, the clock checks and the rest of sign-off were not run on it.
- The global-route estimate of the clock wires, which doubles the lateness of some port registers, is not corrected here. The worst input ports still carry five or six hold buffers on the rebuild, so more setup at SS is there for a repair that times hold with extracted clock arrivals.
- Input port hold at FF in sign-off fell from 15.5 to 10.9 ps. It stays above zero, with the 8 ps of uncertainty inside it.
- Output ports read 12 to 37 ps better in sign-off than in the slack script, because the two pick different reference registers and so get different reconvergence credit. Both sides are positive by more than 28 ps.
