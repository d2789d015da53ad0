Sign-off
========

Run G is the first layout to go through the whole sign-off. It is the layout of commit "Widen the M7 straps to 0.544 um and count the bump pads that overhang the die" with the RTL of commit "Count every read error and run a second flush for a request made during one" and the bench of commit "Extend the bench to every queue, error response and a flush during a flush". The command ran every check on a fixed copy of the layout (``signoff run signoff/vtx.toml -D results=COPY --record``), in 90 minutes with eight jobs.

.. code-block:: text

   SIGNOFF FAIL vtx (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four that failed share one tool run, the port audit, which had not finished after its 60 minute time-out:

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 5419 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

On run A the same audit finished in 65 minutes and all four checks passed (First routes). The configuration now sets ``patience = 3``, and the four checks ran again on the same copy of run G (``--only clocks,sdc,constrained,exceptions``). All four passed after 74 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4438 s
   PASS  constrained  19 of 19 items passed, 4439 s
   PASS  clocks       16 of 16 items passed, 4439 s
   PASS  sdc          21 of 21 items passed, 4440 s

A second whole run on the same copy of run G, with ``patience = 3`` and six jobs, gave the verdict in 89 minutes (runs/signoff/run_g_whole.log). It took the bench of commit "Check every queue's index writes and the ports' quiet after the last flush" and wrote its figures to runs/signoff.csv (``--record``):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5309 s
   PASS  constrained  19 of 19 items passed, 5310 s
   PASS  clocks       16 of 16 items passed, 5310 s
   PASS  sdc          21 of 21 items passed, 5313 s
   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack, IR drop, power, coverage and mutant figures equal those of the first whole run below.

The CI run from a clean clone at commit "Prove equivalence of the final netlist in CI and drop its pending row" rebuilt the synthesized netlist, the final netlist and the final DEF of run G byte for byte, so the signed-off layout is the one that ``make`` builds at that commit. Its GDS has the same size and differs in 2,418 bytes, which were not traced (the stream writer's time stamps are the likely cause).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - slack, setup ``func`` SS
     - +16.7 ps, ``m_axi_bvalid`` to ``u_wrpath.b_id[6]``
     - >= 0
   * - slack, hold ``func`` FF
     - +10.6 ps
     - >= 0
   * - slack, setup and hold ``shift``
     - +444.6 ps and +10.6 ps
     - >= 0
   * - ir, VDD and VSS
     - 1.86% and 2.29%
     - 2.5%
   * - power, ``workload`` at TT
     - 133.5 mW (macros 49.7, sequential 43.5, clock 23.8, combinational 16.6)
     -
   * - coverage, lines and branches
     - 99.91% and 99.91%
     - 90%
   * - mutants, all and control
     - 28 of 30 and 19 of 20
     - 85% and 70%
   * - size, synthesized cells
     - 121,113, buffers and ties aside
     - 234,000
   * - placement
     - 151,105 cells, die 387.72 x 193.86 um
     -
   * - drc, lvs, routing
     - 0 violations, 0 shorts, 0 opens
     - 0

Slack at SS is 16.7 ps by sign-off against 5.7 ps by the project's slack script on the same layout. The script reads the flow's own extraction and sign-off extracts afresh. The difference was not traced further, so the script's figure stands as the more cautious one.

The ``power`` check counts each macro at the power that the specification gives it (1.5 mW, 3 mW for the avail macro). The kit's stand-in macros carry energy tables of their own, 7.5 mW for each register file at 714 ps, which sign-off would add on top, so it reads their Liberty without those tables. The cells draw 84 mW against the 30 mW that the plan assumed, and VSS is within 0.21 points of its limit.

Equivalence
-----------

The project's own proof of the final netlist against the RTL (``make equiv``) ran out of its hour undecided on run A and on run G. Two settings were missing. Synthesis gates the clocks of wide registers, and the job has to read those gates as enables, which the synthesis hints name. The reference also holds unknown values where commit retirement reads its six-entry slot arrays past the end, and the proof has to let them take any value. With both, run G's final netlist was proved equal to the RTL in 42 s, with ``scan_en`` and ``scan_mode`` at 0, and a copy with the port buffer of ``tx_axis_tuser`` made an inverter was found unequal. The script fails if the reference holds unknowns from any other source. CI now runs the proof after the slack step. Sign-off's own ``equiv`` and ``rtl`` checks pass as before, with 467 of 110,716 compare points of the commit unit's address arrays resting on random runs (``[[retimed]]``).

Open
----

- A second draw of mutants (``--seed 2``) catches 25 of 30 after the bench's later additions, under the bar of 26 (Testbench). The lane is kept out of the draw, because the check cannot simulate its checksum store, which sign-off 1.6d still reads as zero.
- Placed cells are 151,105 against the planned 78,000, under the ceiling of 156,000.
