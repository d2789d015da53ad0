Release 1.1
===========

Release 1.1 makes ``vtx4`` the released design: the virtio-net transmit engine at the requirements' planned size, four lanes and 38 SRAM macros, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, on a 412.56 x 206.28 um outline with the host-DMA notch at the top right. It is the default design (``make`` with no ``DESIGN``). ``vtx``, release 1.0 at three lanes and 32 macros, stays buildable with ``make DESIGN=vtx ...`` (Release 1.0).

Contents
--------

- The RTL at ``LANES`` = 4 (config/vtx4), its description, flow settings and sign-off configuration, with the locked limits, which now hold the outline goal ``die_area_um2`` <= 85,103 um2.
- The layout of run 4E and its hand-off views from ``make DESIGN=vtx4 handoff``: the seven-layer technology script, the routed GDS, the abstract with its notch, timing models at SS and FF, the netlist, the SPEF and the stand-alone constraints of both modes at both corners, and the scan chain order (Integration).
- The records of the runs behind it (Runs: Four-lane first pass, Hold on sign-off's extraction, Avail macro trial, Release sign-off of vtx4), and the review of run 4B (Design review, Review of run 4B)..

Sign-off
--------

Release 1.1 carries the figures of run 4E, ``make DESIGN=vtx4 signoff`` from a clean clone with an empty build folder at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout". It rebuilt every stage from synthesis through the routed ECO to the GDS and gave, in 152 minutes at three sign-off jobs and a peak of 27.5 GB:

.. code-block:: text

   SIGNOFF PASS vtx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``goals`` check read the outline goal: 85,103 um2 against at most 85,103. Every project check passed after it, and ``make DESIGN=vtx4 handoff`` wrote the views from that layout and read each one back. Setup at SS is +18.6 ps and hold at FF +5.4 ps in sign-off, IR drop 1.98% on VDD and 2.22% on VSS, the ``workload`` power 150.6 mW at TT, coverage 99.91% of lines and branches and mutants 28 of 30 (Runs, Release sign-off of vtx4; the README's target table).

``vtx`` is signed off again at the release commit: run U, ``make DESIGN=vtx signoff`` from a clean clone with an empty build folder at commit "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", gave ``SIGNOFF PASS vtx: 28 passed`` in 71 minutes at eight jobs (39.3 GB), with setup +15.2 ps at SS and hold +6.2 ps at FF, and every project check passed after it (Runs, Second sign-off of vtx).

What changed since 1.0
----------------------

For ``vtx4``, new in this release:

- The design itself: ``LANES`` = 4, 38 macros, on the outline derived from its first synthesis (412.56 x 206.28 um, a 66,002 um2 L-shaped core at 61.83%), with its own description, flow settings, sign-off configuration and locked limits, whose outline goal is now read.
- It is the default design; ``vtx`` takes ``DESIGN=vtx``.

For both designs, in the flow that builds them:

- Hold from the data inputs is repaired in the routed ECO alone, in two passes, and the repairs before routing aim just under the uncertainty (Runs, Hold buffers on the input ports).
- The ECO times each pass, and the final stage writes the SPEF, on parasitics extracted as sign-off extracts them, so that sign-off reads the ECO's 5 ps of hold at FF (Runs, Hold on sign-off's extraction). The router's own SPEF stays as 6_final_router.spef.
- The ECO buffers again any port that meets logic directly.
- Shift mode times ``scan_en`` with its 2.5 ns budget into every SE pin, and ``make slack`` fails unless every SE pin is timed; the hand-off's shift SDCs carry it.
- ``make trace-hold`` lists the worst hold endpoints at FF and the worst hold through each interface's ports, and ``make fanout-placed`` reads the read-data fan-out on the placed layout. ``AVAIL_PLACE`` offers a second place for the avail macro, which neither design uses.

For ``vtx``: the changes above. Its RTL reads its lane count, still 3, from config/vtx, and gave run M's netlist byte for byte; its floorplan is release 1.0's. The README lists these changed inputs.

What was run and what was not
-----------------------------

Run for ``vtx4``: the whole sign-off from a clean clone (run 4E), every project check after it, and the hand-off with its read-back. Run for ``vtx``: the whole sign-off from a clean clone at the release commit (run U) and every project check after it. For both: the test command from a clean clone at the release commit (README, Test command). Before the release: sign-off's ``slack`` check on both designs' layouts with the new ECO (runs T and 4C), and the avail macro trial to global routing (run 4D).

Not run: ``signoff run --release``, whose release bars allow no open item; a second mutant draw on ``vtx4``; detailed routing of the avail macro trial; the hand-off views of ``vtx`` from run U's layout (release 1.0's views stand, from run M). The chip's flat timing with the block is not the block's to run.

Open
----

- ``mutants-lane`` (tool): sign-off's mutants check cannot simulate the lane's variable-position byte store, so the lane stays out of the draw; the bench's ``chains`` run stands in.
- ``mutants-seed2``: a second mutant draw catches 25 of 30 against its bar of 26.
- Hold at FF of ``vtx4`` is met by 5.4 ps at an AXI4 read-data input in the block alone; the chip must check the read-data, write-response, register and doorbell inputs in its flat timing (Integration, vtx4, release 1.1).
- Placed cells are about twice the plan's 78,000: 168,037 final cells, 139,860 in sign-off's count.
