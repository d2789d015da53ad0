Release 1.1
===========

Release 1.1 makes ``vtx4`` the released design: the virtio-net transmit engine at the requirements' planned size, four lanes and 38 SRAM macros, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, on a 412.56 x 206.28 um outline with the host-DMA notch at the top right. It is the same RTL as ``vtx`` at ``LANES`` = 4, on the outline derived from its first synthesis: a 66,002 um2 L-shaped core at 61.83% starting utilization, with the notch over the top right 40% of the width and 50% of the height (Floorplan, Four lanes). It is the default design (``make`` with no ``DESIGN``). ``vtx``, release 1.0 at three lanes and 32 macros, stays buildable with ``make DESIGN=vtx ...`` (Release 1.0).

Contents
--------

- The RTL at ``LANES`` = 4 (config/vtx4), its description, flow settings and sign-off configuration, with the locked limits, which now hold the outline goal ``die_area_um2`` <= 85,103 um2.
- The layout of run 4E and its hand-off views from ``make DESIGN=vtx4 handoff``: the seven-layer technology script, the routed GDS, the abstract with its notch, timing models at SS and FF, the netlist, the SPEF and the stand-alone constraints of both modes at both corners, and the scan chain order (Integration).
- The records of the runs behind it (Runs: Four-lane first pass, Hold on sign-off's extraction, Avail macro trial, Release sign-off of vtx4), and the review of run 4B (Design review, Review of run 4B).

Sign-off
--------

Release 1.1 carries the figures of run 4E, ``make DESIGN=vtx4 signoff`` from a clean clone with ``build/`` linked to an empty folder at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout". It rebuilt every stage from synthesis through the routed ECO to the GDS at seven threads and gave, in one whole run of 152 minutes at three sign-off jobs and a peak of 27.5 GB:

.. code-block:: text

   SIGNOFF PASS vtx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``goals`` check read the outline goal: 85,103 um2 against at most 85,103. Every project check passed after it, and ``make DESIGN=vtx4 handoff`` wrote the views from that layout and read each one back (Runs, Release sign-off of vtx4).

The whole sign-off of ``vtx4`` needs about 28 GB and runs three jobs at a time, alone on the machine (Runs, Sizing by the first syntheses). ``make signoff`` takes about 2.5 hours for it.

Targets and results
-------------------

Every figure is from run 4E unless the row says otherwise. The slack script is ``make slack`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Stream throughput
     - >= 35.8 B/cycle
     - 42.3
     - sign-off ``goals``, bench ``workload``
   * - Merge efficiency
     - >= 0.98
     - 62.5 / 62.5 = 1.000
     - sign-off ``goals``, bench ``merge``
   * - Doorbell to first descriptor read
     - <= 6 cycles
     - 6
     - sign-off ``goals``, bench ``latency``
   * - Core clock, setup at SS, 714 ps, 21 ps uncertainty
     - >= 0
     - +18.6 ps (sign-off), +15.0 ps (slack script)
     - sign-off ``slack``, ``make slack``
   * - Hold at FF and SS, 8 ps uncertainty
     - >= 0
     - +5.4 ps at FF at ``m_axi_rdata[427]``, +15.6 ps at SS (sign-off); +6.2 and +16.2 ps (slack script). The ECO keeps 5 ps at FF on sign-off's extraction for the chip's flat timing.
     - sign-off ``slack``, ``make slack``
   * - Register clock
     - 250 MHz, asynchronous
     - timed at 4.0 ns, the crossings check passed
     - sign-off ``slack``, ``crossings``
   * - Scan shift mode
     - 100 MHz
     - setup +370.5 ps at SS, hold +5.4 ps at FF (sign-off); ``scan_en`` timed into all 40,999 SE pins, +4,674.6 ps setup at SS and +25.2 ps hold at FF (slack script); 16 of 16 chains shift
     - sign-off ``slack``, ``make slack``, ``make scan-shift``
   * - Port budgets
     - AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns
     - every port timed against the mean clock arrival with its budget, port skew 11.2 ps, output setup +102.5 ps at SS, output hold +47.9 ps at FF
     - sign-off port audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``), ``slack``
   * - Placed setup at SS, ideal clocks
     - >= -36 ps
     - +12.7 ps
     - placement stage
   * - Outline
     - 2:1 box, notch of 40% x 50% at top right
     - 412.56 x 206.28 um, ratio 2.000, notch from (247.536, 103.14) um
     - ``make check-floorplan``, hand-off abstract
   * - Die area
     - <= 85,103 um2
     - 85,102.9 um2
     - sign-off ``goals``
   * - Starting utilization
     - 62%
     - 61.83% of the 66,002 um2 L-shaped core
     - ``make check-floorplan``
   * - SLVT share
     - <= 28% of cells
     - 10.0% of 168,037 final cells (12.6% placed)
     - ``make check-floorplan``
   * - Signal layers
     - M2 to M7
     - 0 wire shapes off M2 to M7 in 173,871 routed nets, 0 nets above M7
     - ``make check-floorplan``, sign-off ``routing``
   * - Strap shares
     - M7 <= 30%, M6 <= 20% of tracks
     - M7 20.2%, M6 10.8%
     - ``make check-straps``
   * - GDS layers
     - no M8, M9, V7 or V8 shape
     - none
     - ``make check-gds``
   * - Static IR drop, macros at 1.5 and 3 mW
     - <= 2.5% a rail
     - VDD 1.98%, VSS 2.22% (estimates, since the macros' power is the specified figure)
     - sign-off ``ir``
   * - Macro count
     - 38
     - 38, R0 or MY, 18 mirrored pairs and 2 single
     - ``make check-floorplan``
   * - Placed cells
     - about 78,000 (ceiling 156,000)
     - 139,860 in sign-off's count (buffers and ties aside, under its bar of 234,000), 140,179 synthesized, 168,037 final
     - sign-off ``size``, ``placement``
   * - Coverage
     - >= 90% of lines and branches
     - 99.91%, 99.91%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20. The second draw (seed 2, on ``vtx``) gives 25 of 30 and 17 of 20 and is listed.
     - sign-off ``mutants``
   * - DRC, LVS, router
     - 0
     - 0
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Port buffers
     - every port buffered
     - 0 ports meet logic unbuffered
     - sign-off ``electrical``
   * - Equivalence, final netlist against RTL
     - proved
     - proved in 32 s
     - ``make equiv``
   * - Four-state run after reset
     - no unknown control output
     - 19 of 19 known
     - ``make xprop``
   * - Power, ``workload`` at TT
     - none specified
     - 150.6 mW, of which macros 58.8 mW (estimate)
     - sign-off ``power``
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed in one run, 152 min at three jobs, 27.5 GB peak
     - run 4E

Closed for ``vtx4``: sizing, the outline and its locked goal, the floorplan with 38 macros, placement within the period, routing to GDS with no violation, setup and hold in both modes at both corners with the ECO's hold margin read by sign-off, the port budgets, IR drop, DRC and LVS, the whole sign-off from a clean clone, the proof of the final netlist against the RTL, every project check, and the hand-off views. The review of run 4B is settled (Design review, Review of run 4B): the ECO and the final SPEF now use sign-off's extraction (Runs, Hold on sign-off's extraction), and the avail macro stays between the lane rows after a trial of another place (Runs, Avail macro trial).

``vtx`` is signed off again at the release commit by run U (Release 1.0, Changes after the release).

What changed since 1.0
----------------------

For ``vtx4``, new in this release:

- The design itself: ``LANES`` = 4, 38 macros, on the outline derived from its first synthesis, with its own description, flow settings, sign-off configuration and locked limits, whose outline goal is now read.
- It is the default design; ``vtx`` takes ``DESIGN=vtx``.

For both designs, in the flow that builds them:

- Hold from the data inputs is repaired in the routed ECO alone, in two passes. The repairs before routing aim just under the uncertainty, and the estimates on global routes load the extraction rules (Runs, Hold buffers on the input ports).
- The ECO times each pass, and the final stage writes the SPEF, on parasitics extracted as sign-off extracts them, so that sign-off reads the ECO's 5 ps of hold at FF (Runs, Hold on sign-off's extraction). The router's own SPEF stays as 6_final_router.spef.
- The ECO buffers again any port that meets logic directly.
- Shift mode times ``scan_en`` with its 2.5 ns budget into every SE pin, and ``make slack`` fails unless every SE pin is timed; the hand-off's shift SDCs carry it.
- ``make trace-hold`` lists the worst hold endpoints at FF and the worst hold through each interface's ports, and ``make fanout-placed`` reads the read-data fan-out on the placed layout. ``AVAIL_PLACE`` offers a second place for the avail macro, which neither design uses.

What these changes do on ``vtx`` is given in Release 1.0, Changes after the release.

What was run and what was not
-----------------------------

Run for ``vtx4``: the whole sign-off from a clean clone (run 4E), every project check after it, and the hand-off with its read-back. Run for ``vtx``: the whole sign-off from a clean clone at the release commit (run U) and every project check after it. Before the release: sign-off's ``slack`` check on both designs' layouts with the new ECO (runs T and 4C), and the avail macro trial to global routing (run 4D).

The test command, ``make test``, ran from a clean clone at the release commit, "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", with an empty HOME and ``build/`` linked to an empty folder. ``.ci/run`` passed all 18 steps, nine for each design, in 23 minutes, with ``vtx`` at eight threads and ``vtx4`` at seven side by side. Its slack script read the same figures as runs T and 4E: ``vtx`` +11.4 ps setup at SS and +6.2 ps hold at FF, ``vtx4`` +15.0 and +6.2. For each design it runs the flow through detailed routing, the ECO and the final layout, slack in both modes and corners (with every SE pin timed from ``scan_en`` in shift mode), the equivalence proof, early sign-off on the placed layout, and the floorplan, scan shift, four-state, GDS layer and strap checks. Sign-off's lock, design and bench checks run for both designs, and its coverage and mutants checks for ``vtx``.

Not run: ``signoff run --release``, whose release bars allow no open item; a second mutant draw on ``vtx4``; detailed routing of the avail macro trial; the hand-off views of ``vtx`` from run U's layout (release 1.0's views stand, from run M). The chip's flat timing with the block is not the block's to run.

Open
----

These items are open for ``vtx`` too, since both designs share the RTL and the bench. The first two stand in signoff/pending with their figures.

- ``mutants-lane`` (tool): sign-off's mutants check reads the lane's variable-position byte store as zero and then fails the ``workload`` run with no mutant on, so the lane stays out of the draw. This was seen again with sign-off 1.6d on three machines (runs/signoff/lane_trial.log). The bench's ``chains`` run stands in, with checksums at odd and even ``csum_start`` and buffers at odd alignment.
- ``mutants-seed2``: a second mutant draw catches 25 of 30 against its bar of 26. Of its two survivors that no bench test can reach, the avail one is proved to change no output and the dirty logger's to change none under AXI4 read order (tests/mutants), but the check's own proof still counts both.
- Hold at FF of ``vtx4`` is met by 5.4 ps at an AXI4 read-data input in the block alone. The chip must check the read-data, write-response, register and doorbell inputs in its flat timing (Integration, vtx4, release 1.1).
- Placed cells are about twice the plan's 78,000: 168,037 final cells, 139,860 in sign-off's count (Runs, Sizing by the first syntheses; Plan, Size).
