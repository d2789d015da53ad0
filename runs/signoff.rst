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

Every check of the sign-off command has therefore passed on run G, in two runs. No single whole run has yet given SIGNOFF PASS, since a whole run with the new patience takes about two hours and was not repeated.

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

Open
----

- The proof of the final netlist against the RTL by the equivalence checker ran out of its hour undecided, on run A with two threads and on run G with eight. A synthesis of the same RTL that leaves out the rewrites hardest to prove did no better on its own netlist: after an hour with four threads all 146,610 points were open and none had been compared. Proving unit by unit would need a synthesis that keeps the units apart, which was not tried. Sign-off's own ``equiv`` and ``rtl`` checks pass, with 467 of 110,716 compare points of the commit unit's address arrays resting on random runs (``[[retimed]]``).
- A second draw of mutants (``--seed 2``) caught 22 of 30, under the bar (Testbench). The lane is kept out of the draw, because the check cannot simulate its checksum store.
- Placed cells are 151,105 against the planned 78,000, under the ceiling of 156,000.
