Release 1.3: faults at the ports and run 4F
===========================================

Simulation at the ports of both designs showed seven faults in release 1.2's RTL. We mended each at its cause, added a bench test for each that failed before its mend, had the changed plan reviewed, and built ``vtx4`` anew from synthesis to the GDS in run 4F, with ECO 1's byte counter now in the RTL.

The faults and their tests
--------------------------

Each test was run on the RTL before its mend, where it failed with the line given, and passes on the release (sign-off's bench check, both designs, seed 1 unless the row says otherwise).

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Fault
     - Run
     - Before the mend
     - Mend
   * - Stream rate with four queues a lane and rings kept full, reads and write responses after 64 to 256 cycles
     - ``workload``
     - 26.25 bytes a cycle at four lanes, 24.55 at three
     - the three mends below, then 43.0 and 40.05
   * - A chain waiting for a full lane holds back every lane
     - ``merge``
     - "queue 17 of an empty lane had 0 of its 96 buffer lines read in 5,000 cycles while lane 0 was full"
     - a frame request that its lane does not grant in its second cycle is withdrawn, and the first context withdrawn from a lane holds that lane until it is granted
   * - Doorbells one to three cycles apart stop the queues and the register port
     - ``stale``
     - "queue 62 sent 0 of 8 chains in 10000 cycles", "no reg_ack for read at 0x0a8"
     - a doorbell is taken only when it can issue in the next cycle, the scheduler and the register port get their cycles while ``db_ready`` is low, and no heads beat is dropped
   * - A doorbell for a disabled idle queue makes its set-up writes fail
     - ``regs``
     - enable refused for k = 8 to 16, ``Q_SIZE`` for k = 8 to 19
     - the busy flag counts only writes that can change the queue's words, fills and avail reads in flight
   * - A core reset just before a ``clk_reg`` edge can leave the register port stuck
     - sign-off's ``crossings``
     - with the reset entry narrowed to each reset's own synchronizers, 4 crossings unlisted (``rst_core_n`` into the register domain's copy, ``rst_reg_n`` into the core's)
     - each reset is synchronized in its own domain, and the register side learns of a core reset through the handshake
   * - A ``Q_USED_INDEX`` or ``Q_SIZE`` write cut by ``rst_reg_n`` is left half done
     - ``reset_reg``, seed 3
     - "``Q_USED_INDEX`` reads 64762, ``Q_SHADOW_INDEX`` 2946"
     - the register reset leaves the core end of the handshake alone, so an access that has crossed runs whole
   * - The used entry carries the chain length
     - every run
     - "used entry 0 reads id 0 len 79, len 0 expected"
     - ``len`` is written as 0, and the packed shadow descriptor keeps the chain length

The review of the changed plan (Design review, Review of release 1.3) added two tests that failed before their mends: a 65-row frame on a lane kept full of 64-row frames ("queue 56 sent 0 of its 4 chains ... in 4000 cycles", ``merge``) and a pair of prefetch hits two cycles apart behind a third queue's hit ("descriptor read 8 cycles after its doorbell, 6 at most", ``latency``).

Throughput
----------

The rate of the full-ring traffic was measured with a private copy of the workload's second phase before the bench had it, over four seeds at each step, before the doorbell mends and the review's. The mends were made in this order (one three-lane seed of the first row, measured over a longer window, is left out):

.. list-table::
   :header-rows: 1

   * - Step
     - Four lanes (bytes a cycle)
     - Three lanes
   * - release 1.2's RTL
     - 27.2 to 28.8
     - 25.0 to 26.4
   * - withdraw a request that its lane does not grant
     - 31.9 to 33.1
     - 29.3 to 30.6
   * - twelve batch slots and eight index entries in the commit unit
     - 31.0 to 33.2
     - 30.0 to 30.9
   * - avail scheduler keeps its place while no queue is eligible
     - 42.8 to 44.2
     - 40.1 to 40.7

The last two only work together. The scheduler's pointer went back to queue 0 whenever no queue was eligible, which is most cycles while the walk is full, so freed walk contexts went to the lowest queues (399, 85, 169 and 313 grants on the four lanes). With fair grants every frame of interleaved queues becomes a batch of its own, and six batch slots held for a write latency of up to 256 cycles posted a batch only every 43 cycles or so. Fair grants alone gave 21.6 bytes a cycle.

Read tags and the AR rate are not limits here: 25 of 64 read tags are busy on average, and about 0.18 reads a cycle are issued. A host that returns each burst whole, the oldest ready burst first, gets 32.0 bytes a cycle at four lanes and at three, because a lane takes one full beat every second cycle and the shared skid holds every lane behind a busy one. This is open (Design review, X2), and Plan, Throughput states the host behaviour behind the figure.

Outline and utilization
-----------------------

The mends add about 1,000 um2 of cells to ``vtx4``, most of it the commit unit's twelve batch slots and eight index entries. At 62% the cells would need a width of 416.88 um, but the outline is frozen at 412.56 um by the die-area goal, so the floorplan now keeps the fixed outline and the starting utilization is 63.38% in run 4F (``vtx``: 63.53% in its fixed 387.72 um outline). The floorplan check fails on it unless signoff/pending lists it, and it is listed (``utilization-vtx4``, ``utilization-vtx``). A trial layout of the RTL before the review's mends met setup at SS by +21.1 ps and hold at FF by +6.1 ps at that utilization.

Run 4F
------

Run 4F is ``make signoff`` from a clean clone at commit "Merge remote-tracking branch 'walk2/trial' into trial", the release 1.3 RTL, with ``build/`` linked to an empty folder, an empty HOME, seven threads for the flow and three sign-off jobs. The test command's ``vtx`` part, the hand-off views and early sign-off ran beside it for its first hour. The commits after it change documents, records, the pending list and the slack recipe's order of folder and runs, and no input of the flow or of sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 149,086 cells, 41,757 registers
   * - floorplan
     - 63.38% starting utilization of the 66,002 um2 L-shaped core in the fixed outline, 38 macros
   * - placement (ideal clocks, estimated wires)
     - setup +15.3 ps at SS, hold +11.0 ps
   * - global route
     - 407 tracks over capacity on 402 edges, no edge short of tracks
   * - detailed route
     - 0 violations
   * - ECO, on sign-off's extraction
     - hold at FF +6.2 ps after the first pass, setup +16.1 ps at SS after the setup pass

The whole sign-off gave

.. code-block:: text

   SIGNOFF PASS vtx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 13,541 s with a peak of 28.9 GB after 6,146 s (runs/signoff/run_4f_whole.log), about 1.5 times run 4E's time: the workload run now carries the full-ring phase (401,104 cycles against 260,550), and gate-level simulation and mutants repeat it. Then every project check passed, and ``make signoff`` ended with exit 0 after 15,129 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4E (release 1.1)
     - Run 4F
   * - setup at SS, sign-off
     - +18.6 ps
     - +21.7 ps (``u_dirty.ar_slot[0]`` to ``u_dirty.ar_word_addr[47]``)
   * - hold at FF, sign-off
     - +5.4 ps (``m_axi_rdata[427]``)
     - +6.0 ps (``u_commit.u_retire.slot_early[1]`` to a scan input)
   * - slack script, setup at SS and hold at FF
     - +15.0 ps, +6.2 ps
     - +16.1 ps, +6.2 ps
   * - stream figure
     - 42.3 B/cycle
     - 43.0 B/cycle, the lower of 43.54 (spread) and 43.0 (full rings)
   * - IR drop, VDD and VSS
     - 1.98%, 2.22%
     - 2.02%, 2.29%
   * - power at TT
     - 150.6 mW
     - 157.3 mW
   * - cells, sign-off's count and final
     - 139,860, 168,037
     - 148,656, 175,613
   * - starting utilization
     - 61.83%
     - 63.38%
   * - coverage, lines and branches
     - 99.91%, 99.91%
     - 99.71%, 99.83%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20

The mutant draw met its bar of 26 exactly. Its four survivors are ``fill_ahead`` stuck at 1 in the avail unit's doorbell gate, a bit of the avail unit's queue compare, ``ask_withdrawn`` stuck at 1 in the walk's holder state and a bit of a dirty-logger slot, and none of them has a better test yet. The seven uncovered lines and two branches are in ``vtx_regs``. Among them is the refusal of a request that waits for the core when the register side sees a core reset (rtl/vtx_regs.sv, lines 144 to 147), which is the path of the stuck register port that release 1.3 mends, and which no run reaches, and the core end's default state.

The project's checks on the layout: slack in both modes and corners (shift setup +363.3 ps, ``scan_en`` into 42,198 SE pins), the floorplan check on the floorplan, placed and final layouts with the listed utilization miss (38 macros in 18 mirrored pairs, 2,007 pins on their edges, 16 of 16 chains over 41,750 scan flops, SLVT 11.4%), the scan shift through all 16 chains, 19 of 19 control outputs known after reset, the GDS layers, the strap shares (M7 20.2%, M6 10.8%) and the equivalence proof of the final netlist in 36 s. Early sign-off on the placed layout passed, and the hand-off views were written from a copy of the final layout and read back (runs/signoff/run_4f_handoff.log).

What was not run
----------------

- ``signoff run --release``, and a second mutant draw (``--seed 2``).
- A whole sign-off of ``vtx`` at this RTL. Its steps of the test command ran at the release commit beside run 4F and passed, the slack step after the fix of its recipe (setup +21.1 ps at SS, hold +6.1 ps at FF).
- The test command from a clean clone at the release commit, as one run.
- A bench test for the starvation of the walk's holder beyond the one 65-row case, and for the mutants that survived.
