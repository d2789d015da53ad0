Sizing by the first syntheses
=============================

We counted cells at the first integrated synthesis, as the plan asks, and set ``LANES`` from the counts. Every run below is the project's synthesis script at SS, 714 ps, on the whole design, with four threads. Figures are the synthesis tool's own counts, before placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - LANES
     - Clock gates
     - Cells
     - Registers
     - Area (um2)
     - Estimated miss of 714 ps
   * - trial 1
     - ``abdecad`` with the first commit and dirty units
     - 4
     - none
     - 233,131
     - 58,736
     - 50,483
     - 215 ps
   * - trial 2
     - as trial 1
     - 4
     - 3,566 (sets of 8 bits and more)
     - 160,884
     - 58,931
     - 44,476
     - 130 ps
   * - trial 4
     - ``8135bcf`` (lane queues cut)
     - 4
     - 420 (sets of 64 bits and more)
     - 148,899
     - 41,879
     - 38,948
     - 140 ps
   * - trial 5
     - ``61a254c`` (commit and dirty cut)
     - 3
     - 318
     - 117,463
     - 31,989
     - 32,136
     - 128 ps

Trial 3 (clock gates on sets of 64 bits and more, 155,685 cells) read lane files that were being edited at the time, so it is not a clean point and is left out of the table.

Cause and fix
-------------

The first synthesis was three times the plan's 78,000 cells. By flop count the lanes held 32,056 of the 58,736 registers, most of them in eight-beat write queues of 64-byte beats, and the commit unit and dirty logger held another 10,800, mostly batch slots and the 128 coalescing tags in flops. We made three changes:

- One six-entry skid buffer in the read path now absorbs the beats that are in flight when ``m_axi_rready`` falls, so each lane needs a queue of two beats. Lanes fell from 8,014 to 2,957 flops each.
- The commit unit keeps six batch slots and a four-entry index table, which still covers the 0.035 completions a cycle of the workload, and the dirty logger keeps its tags in the coalescing macro beside a 32-page mask. Together they fell from about 41,000 cells to 14,500.
- Synthesis gates the clocks of register sets of 64 bits or more, about 300 gates, in place of their enable multiplexers. Gating every set of eight bits saved more but put 3,566 gates into the clock tree, so we kept the wide sets only.

At four lanes the design would still be about 126,000 cells, over the 110,000 that the sign-off command fits on this machine. Three lanes come nearest the planned 78,000 placed cells within the accepted range and keep 47 bytes a cycle of output capacity against the 35.8 needed, so we set ``LANES`` to 3. That gives 32 macros rather than the 38 of the four-lane plan. Eight frame slots a lane keep six 1,024-byte frames in flight against the read latency.

What is still open
------------------

- 117,463 cells is 50% above the planned 78,000, and the placed count will be higher again.
- Synthesis estimates a 128 ps miss of 714 ps. A timing run with ideal clocks and no wires found failing endpoints in the read path (worst -43 ps), lanes (-79 ps), merge (-86 ps), walk (-85 ps) and avail fetch (-42 ps), and those are being pipelined.

Four lanes at the frozen RTL
----------------------------

Release 1.0 closed ``vtx`` at three lanes, and the derivative ``vtx4`` builds the same RTL at four. The rows below are the synthesis tool's counts of the frozen RTL at SS, 714 ps, with eight threads, and the floorplan check's counts of the same builds at the floorplan (after the scan swap), the placed layout and the final layout.

.. list-table::
   :header-rows: 1

   * - Design
     - Lanes
     - Macros
     - Synthesized cells
     - Registers
     - Area (um2)
     - Floorplan
     - Placed
     - Final
   * - ``vtx``, run M
     - 3
     - 32
     - 122,944
     - 35,195
     - 33,125
     - 123,308
     - 137,574
     - 152,343
   * - ``vtx4``, first pass
     - 4
     - 38
     - 140,179
     - 40,574
     - 37,504
     - 140,556
     - 156,394
     - 174,637

A fourth lane adds 17,235 synthesized cells (14%) and 22,294 final cells. The cells that do not grow with the lanes (read path, walk, commit, dirty logger, avail fetch, registers) are about 71,000 synthesized cells, and a lane about 17,000.

Run time and memory
~~~~~~~~~~~~~~~~~~~

The three-lane choice above rested on an expected limit of about 110,000 synthesized cells for the sign-off command on this machine (15 cores, 47 GB). That limit was never measured, and run M signed off 122,944 synthesized cells in one whole run, so we measured the whole sign-off of both designs.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Whole sign-off
     - Peak memory of the sign-off command
   * - ``vtx``, run M (8 threads)
     - 122,944
     - 77 min
     - not sampled
   * - ``vtx``, run U (8 jobs, alone on the machine)
     - 122,944
     - 71 min
     - 39.3 GB after 7 min
   * - ``vtx4``, run 4A, first start (7 jobs)
     - 140,179
     - stopped after 10 min by the kernel's out-of-memory killer
     - 35.1 GB after 6 min, with two other layouts being built
   * - ``vtx4``, run 4A (3 jobs)
     - 140,179
     - 141 min
     - 29.7 GB after 49 min
   * - ``vtx4``, run 4B (3 jobs, alone on the machine)
     - 140,179
     - 163 min
     - 28.8 GB after 55 min
   * - ``vtx4``, run 4E (3 jobs, alone on the machine)
     - 140,179
     - 152 min
     - 27.5 GB after 51 min

Four lanes fit the machine, but not at seven jobs beside other work, and the sign-off takes about twice as long at three jobs. The sign-off command itself holds about 15 GB, and each of its timing and power sessions 2 to 4 GB. Three jobs leave about 17 GB of the 47 for the rest, so ``make DESIGN=vtx4 signoff`` runs three jobs at a time and is best run alone. The port audit behind the ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks ended last, after 141 minutes in run 4A, 163 in run 4B and 152 in run 4E, and sets the run time. Run M's memory was not sampled, since the sampler came later.

