Design review
=============

The plan was reviewed before any design work by working concrete cases through it, and every fault below was shown with its failing case. Rows R1 to R14 are the findings of that review, and rows R15 to R20 came from a second reading of the plan. Each fix is now part of the specification. The last column names the testbench run, model or flow check that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset alone in mid-traffic. After release, the next W beat completes an AW taken before the reset (W has no ID), a reused read ID first returns the old burst's beats, and a frame cut short never gets ``tlast``.
     - high
     - ``rst_core_n`` is a device reset, shared with the host-DMA block's AXI port and the switch pipeline's stream input. The testbench models drop their outstanding transfers on it.
     - ``reset_core``
   * - R2
     - Port flops with a synchronous reset keep ``db_ready``, ``m_axi_rready`` or ``tx_axis_tvalid`` high until the first edge after a reset asserts, so one transfer is taken and lost.
     - high
     - Each ``valid`` and ``ready`` output is gated after its port register by the synchronized reset, which asserts without a clock.
     - testbench assertion in ``reset_core``, ``reset_reg``, ``reset_both``
   * - R3
     - A reset of one domain breaks the register toggle handshake. A core reset alone makes the last write run again and gives the register side a false acknowledge. A register reset alone makes the core run an access that nobody issued. A request made during a core reset waits forever.
     - high
     - Each reset is synchronized in its own domain. The core end clears its acknowledge toggle in a core reset and tells the register side through a flag that crosses on a synchronizer, and the register reset leaves the core end alone, so an access that has crossed runs once and whole. Requests while the register side sees the core in reset get ``reg_err`` at once. The minimum reset length covers the handshake's round trip (Review of release 1.3).
     - ``reset_core``, ``reset_reg``, ``reset_both``, in each phase of the handshake
   * - R4
     - Queue 9 has used index 100, shadow index 103 and walk position 112 in SRAM when a core reset comes. After it, heads leak, used and shadow slots pair wrongly, and enables come up at random from a random start state.
     - high
     - Enables are flops cleared by the core reset. Software programs each queue again before enabling it. Coalesced dirty marks are lost, so the hypervisor treats used-ring pages as dirty.
     - ``reset_core`` from a random start state, then reprogramming and traffic
   * - R5
     - Queue 5 (size 256) reads a head group at index 256 and gets last lap's heads in slots 260 to 263. A doorbell for 261 then hits head 17, sends chain 17 again and never completes head 41. Holding heads only below the doorbell's own index instead means that no doorbell ever hits, and the latency target cannot be shown.
     - high
     - A head is held only below an avail index the block has seen, either D or the ring's ``idx`` read before the heads. Hits come from a guest that publishes ahead of its doorbells.
     - ``stale``, ``latency`` (fails when no hit occurs)
   * - R6
     - A loop of zero-length descriptors (3, 4, 3, and so on) never reaches the 4,096-byte limit, so the walk reads forever and holds its context and lane. A chain of 600 descriptors does not fit a 512-entry window.
     - high
     - At most 64 descriptors a chain, a context's window share. A longer chain, or one over 4,096 bytes, is dropped, completed with length 0, counted and its queue flagged.
     - ``loops``, ``chains``
   * - R7
     - Queue 9 completes A then B. B's write responses return at cycle 170 and used index 42 is written, while A's entries are posted only at cycle 300. The guest sees entry 40 before it exists, and the index then steps back to 41.
     - high
     - Completions of a queue retire in order. The index is one past the last completion whose entries, and all earlier ones, have their responses. One index write is in flight a queue, and later completions coalesce into the next.
     - ``order``, commit message model
   * - R8
     - The walk reads ``last_avail`` 4 of queue 3 at cycle t and writes 5 at t + 3. A doorbell reads the same word at t + 1 and writes D 9 with ``last_avail`` 4 at t + 4, so slot 4 is sent twice or the index is lost. The macros have no write mask.
     - high
     - Each context word has a single writer. The avail fetch owns words 0 and 1, the commit unit word 2, and the registers write a queue's words only while it is idle.
     - ``stale``, ``workload``
   * - R9
     - Counting one register for each step (input, SRAM address, SRAM output, add, arbitration, AR output) puts ``arvalid`` in cycle 6 with no slack, and one more stage for the distance from the south edge to the notch makes it 7.
     - high
     - The index check, head select and add share one cycle, and the walk allocation and arbitration the next, which also carry the distance. The cycle table is in Unit interfaces.
     - ``latency``
   * - R10
     - Two lanes give at most 31.5 bytes a cycle against the port's 35.7. Sizing by synthesized cells leaves out about 23,500 hold buffers on about 4,700 macro inputs.
     - medium
     - ``LANES`` is set between 3 and 5 from the placed cell count, and macro clock pins are tapped early by about their hold time.
     - ``workload``, first synthesis and placement in the run records
   * - R11
     - Four lanes with 1,040-byte frames (N = 65 rows) offer 68 stream words in 66 cycles and reach 61.2 bytes a cycle, which the old ideal of 63.0 scores as 0.971, under 0.98. At five lanes the old ideal fell short of the 64 that can be reached.
     - medium
     - The ideal is ``min(LANES x L / (N + 1), L / ceil(L / 64))``. The run uses L = 1,024 and a length with a partial last row.
     - ``merge``
   * - R12
     - Three single writes for each completion on one AW channel allow one commit every three cycles. With short frames the 128 commit records fill in about 274 cycles.
     - medium
     - Writes are gathered a queue at a time by 64-byte line (eight used entries or four packed descriptors a beat), with one index write for each batch.
     - ``order``, commit message model
   * - R13
     - 58.5 mW of macros and about 30 mW of clock over 0.044 mm2 is about 2 W/mm2. One feed point for each 50 um bump gives a median drop near 3.1%, and twelve staging macros in one row crowd their 18 mW into a few bump cells.
     - high
     - Bumps land on 20 um pads, and every M7 strap point under a pad is a source. The drop is derived before the M6 and M7 split is fixed, with wide M7 under the pads and the staging macros spread over several bump cells.
     - sign-off static IR check at 2.5%, grid-only analysis in the run records
   * - R14
     - ``fakeregfile_128x64`` has all its pins on its west edge, so pins facing south need a quarter turn (33.6 um wide, supply stripes parallel to M5). Unturned, twelve take 100 um of the lower left's 115 um. The 84 um avail macro is taller than a half-height region.
     - high
     - Macros in R0 and MY only, in mirrored pairs sharing an 8 to 10 um pin channel, three pairs a lane. The avail macro stands where the full height is, and the outline height is set to fit.
     - floorplan check (orientation, channels), placement with no overflow
   * - R15
     - Two partly read frames fill a lane's staging buffer, each waiting for space that the other holds, and the lane hangs.
     - high
     - Each chain is walked to its end, and a whole frame's rows are reserved before any buffer read. Each context has a fixed share of 64 window entries, so the window cannot hang either.
     - ``chains``, ``loops``
   * - R16
     - A group of used entries, or a group of avail heads, crosses a 4 KB page, so one burst would cross the boundary.
     - high
     - Writes are gathered by 64-byte line and split at 4 KB. An entry that straddles is posted only after both parts have their responses, and both pages are marked. Avail group reads are split at 4 KB.
     - ``order``
   * - R17
     - Software reprograms a queue while its frames are still in flight, and the late completions use the new bases and indices.
     - high
     - ``Q_CONTROL.idle`` shows when a queue is idle. Context writes and enabling are refused until then, and held heads are discarded when the queue is enabled again.
     - ``regs``
   * - R18
     - A dirty mark reaches the bitmap before the guest write that it covers, so a migration copies the page before the write lands.
     - high
     - Marks are made only after the write's B response, and a flush waits for the marks of every earlier write.
     - ``dirty``
   * - R19
     - Two tiles log into one bitmap, and their read, OR and write of the same word overlap, so one tile's marks are lost.
     - high
     - Each tile has a bitmap of its own, and software exchanges and ORs them.
     - specification only, since a single-tile testbench cannot show the case
   * - R20
     - A late doorbell carrying an older index moves D backwards, and slots already sent are sent again.
     - high
     - D moves to the new index X only when ``(X - D) mod 65536`` is between 1 and the ring size.
     - ``stale``

Review of run G
---------------

Run G passed a whole sign-off on a copy of its layout, and a review of that run found the faults below. Each is fixed at its cause or stays open in signoff/pending with its figure. The closing run is the whole ``make signoff`` from a clean clone (Runs, run M).

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Commit retirement read its six-entry slot arrays with a 3-bit head, which can name 6 or 7, so the RTL held x there. The equivalence job needed the reference's unknowns treated as free, and an x-optimistic read can hide a difference between simulation and gates.
     - medium
     - The arrays are read by comparing the head with each slot. An assertion in the RTL, run by every bench test, checks that the pointers name a slot. The equivalence job runs with the checker's default treatment of x and fails on any read past an end.
     - ``make equiv`` (proved in 33 s in run M), the bench, the assertion's failing run in Testbench
   * - G2
     - Sign-off's RTL check paired ``entry_base`` and ``slot_bases``, numbered 47:2, two bits off, and a ``[[retimed]]`` entry whose premise was false left 610 compare points to random runs.
     - low
     - The fields hold the dword address numbered from 0, and the entry is gone. In run M 354 of 110,827 points still rest on random runs, all in the lanes' checksum arithmetic, which the project's equivalence proof covers.
     - sign-off ``rtl`` in run M
   * - G3
     - The project's slack script read +5.7 ps of setup at SS where sign-off read +16.7 ps on the same layout.
     - medium
     - The script read the constraints before the SPEF, so the port delays counted from a register picked without wires, 6 ps after the mean. It now reads the SPEF first, as do the routed ECO and the clock tree hook. The rest is the flow's own extraction, 4 to 11 ps pessimistic on those paths at SS. In run M the script reads +15.4 ps and sign-off +21.8 ps.
     - runs/timing_review.rst, run M
   * - G4
     - The worst setup path at SS, ``m_axi_bvalid`` to ``u_wrpath.b_id[6]``, carried six hold buffers (about 170 ps at SS).
     - medium
     - The hold margins at the tree and at global routing are gone and the ECO repairs to 5 ps with the slow corner loaded. Run M still had four hold buffers on the path (about 141 ps at SS) and +25.5 ps of hold from ``m_axi_bvalid`` at FF. Three causes remained: the repair padded ends that already met its margin (3,038 buffers in run M's ECO for one end that missed), the global-route estimate put the write response registers 8 ps later than extraction, and the repairs before routing left input paths up to 20 ps above their aim. The repairs now aim just under their margin, global routing estimates from the extraction rules, and hold from the data inputs is repaired only in the ECO, on extracted wires, in two passes. Read with sign-off's parasitics, run R has two hold buffers on the path and +96.6 ps of setup at SS there, hold from ``m_axi_bvalid`` at FF is +10.2 ps, and 85 of 603 input endpoints with hold buffers keep 5 ps without their fastest one (603 of 680 in run M), most of them behind one buffer that other paths need. On vtx4 that count fell from 574 of 593 to 10 of 551 on the flow's timer. Sign-off's slack check passed on run R at +23.2 ps of setup and +4.7 ps of hold. The row ``port-hold-buffers`` is closed.
     - run record Hold buffers on the input ports, runs P to R
   * - G5
     - The README's target table left out specified targets that the project measures.
     - low
     - Every specified target has a row with its figure and the run that gave it.
     - README
   * - G6
     - Two survivors of the second mutant draw were argued invisible at the ports with no proof.
     - medium
     - Settled by proof, and the design and the draw are unchanged. The avail mutant is proved to change no output of its unit, with no assumption. The dirty logger's is proved to change none while read data follows its address handshake, and a second proof shows that the read path gives that order with an AXI4 host. The check's own one-minute proof has no environment and still counts both, so the second draw stays at 25 of 30. Open as ``mutants-seed2``.
     - ``tests/mutants/prove_merged.sh``, ``prove_invariants.sh``, ``prove_environment.sh`` (Testbench, Survivor proofs)
   * - G7
     - The ``mutants-lane`` row must stay only while it is true.
     - low
     - Tried again with sign-off 1.6d and the lane in the draw, on the closing RTL, on a second machine, and on release 1.1's RTL at the start of ECO 1's second whole run. The workload run still fails with no mutant on, so the row stays. Its cause is named in Review of release 1.1, row V2. The bench's ``chains`` run stands in, with checksums at odd and even ``csum_start`` and buffers at odd alignment.
     - runs/signoff/lane_trial.log, ``chains``

Review of the four-lane floorplan
---------------------------------

Before the four-lane layout work, the Floorplan document's section on four lanes and the requirements were reviewed by concrete cases: macro rows against the outline, pins against each edge, the read-data fan-out, the merge's reach, IR drop with six more macros and the clock tree. The review read the first four-lane layout as it was built. Each finding is fixed in the plan, or in the flow where a run showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The section expected VSS within 0.1 points of run M's 2.42%. Run M left only 0.08 points of margin, so that range includes a failing 2.52%, and the project's estimate cannot see the clock buffers that set run M's worst point.
     - medium
     - The section states no four-lane drop until sign-off's ``ir`` check has read one. The fallback, moving the leaf clock buffers of the two western corners onto strap pairs, is named.
     - sign-off ``ir`` on ``vtx4`` (Runs, run 4A)
   * - F2
     - The fan-out budget took buffered wire at 0.25 ps a micron and two register stages from the notch corner. A route at SS costs about 0.45 ps a micron (the routed clock trunk reads 0.43), the R pins span 104 to 191 um so the longest route is 404 um, the RTL has three stages from the skid, and the skid's one-hot head select was not budgeted.
     - medium
     - The section now gives the stages from the RTL and the worst path of each, measured on the routed layout. The worst stage into the lanes has +68.6 ps at SS and is mostly the head select and the multiplexer, so no stage is added.
     - ``make fanout`` on the four-lane layout (Floorplan, Four lanes)
   * - F3
     - The avail macro's reason, that its 84 um need the full height, is stale: the lower half holds 94.8 um in ``vtx`` and 101 um in ``vtx4``. Between the lane rows it sits across the skid-to-lane routes, and 196 of the 495 global-route cells over capacity lie in the 25 um pocket above it.
     - low
     - The plan's reason is corrected. Detailed routing ends clean, so the macro stays between the rows in both designs. One placement of the avail macro in ``vtx4`` next to the queue context was tried at global route (run 4D, row B2 below): it cleared the pocket but moved more congestion into the lower right, so the macro stays between the rows.
     - global route's congestion report, the router's violation count (Runs, runs 4A and 4D)
   * - F4
     - The text put ``clk_core`` at 0.46 W. It stands at 0.37 W in ``vtx4`` and at 0.20 W in ``vtx``, at the south strip's west end.
     - low
     - Text corrected in Floorplan and Plan, and the pin script's comment. The pin stays, since in ``vtx4`` it is near the point of least reach (356 um north-west, 358 um to the lower right), and the tree's skew is 15 ps.
     - sign-off ``clocks``, clock skew (Runs, run 4A)
   * - F5
     - The stream's control bits have their pins at the strip's south end, while their registers sit near the merge's grant logic, up to 102 um away. The west edge's free stretch is 134.7 um, not 126.1.
     - low
     - Stated in Floorplan. The port budgets still hold, with +93.4 ps for the worst stream output at SS, so the pin order stays.
     - sign-off port audit, ``slack``
   * - F6
     - At 140,217 synthesized cells, ``vtx4`` is above the 110,000 that sign-off was once expected to fit on this machine, and its final cells (174,637) exceed the 156,000 that the limits' comment names.
     - low
     - Sign-off's ``size`` and ``placement`` checks pass. The whole sign-off's time and memory are measured and recorded in Sizing. The first start, at seven jobs, was stopped by the kernel at 35.1 GB, so ``vtx4`` signs off three jobs at a time.
     - Sizing, run 4A

Review of release 1.0
---------------------

A review of release 1.0 found the four faults below. Each fix applies to both designs, and each changed input of ``vtx`` is listed in the README until ``vtx`` is signed off again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - ``scan_en`` was timed in no mode. ``func`` held it at 0, ``shift`` at 1, and the flow cut its setup, so its tree to 35,556 SE pins and the turn between shift and capture under the 10 ns test clock were never checked. Held at 1, it also stopped OpenSTA from passing a rising edge through the clock gates, and 21,156 of 35,227 registers had no clock there.
     - medium
     - Shift mode times ``scan_en`` as an input of both clocks with the 2.5 ns shift budget, and bounds every path from it by the 10 ns test period. ``make slack`` fails unless every SE pin is timed at SS and FF. The hand-off's stand-alone shift SDCs carry it, and their comparison requires it.
     - ``make slack`` (all 35,556 SE pins of ``vtx`` and 40,999 of ``vtx4`` timed), ``tests/faults/scan_enable.sh``, runs/scan_enable.rst
   * - V2
     - ``port-hold-buffers``: the AXI4 input ports got about two hold buffers more than extraction needs. The hold repair also padded ends that already met its margin, 3,037 buffers on run M's ECO alone.
     - medium
     - The repairs before routing aim just under the uncertainty, the route estimates load the extraction rules, and hold from the data inputs is repaired in the routed ECO alone, in two passes. On ``vtx`` ``m_axi_bvalid`` to ``b_id[5]`` has two hold buffers and +92.5 ps of setup at SS, and hold buffers fall from 13,146 to 7,241. Sign-off's hold at FF reads +4.7 ps, 0.3 ps under the 5 ps that the ECO keeps for flat timing at the top, on a register path that no input feeds.
     - runs/port_hold.rst (runs N to R), sign-off ``slack`` on run R
   * - V3
     - The README's picture showed the signal routing over everything, so the macros, the notch and the pin strips could not be read.
     - low
     - ``make floorplan-picture`` draws each design from its final DEF with the macros named, the notch, the pin strips by interface and the M6 and M7 straps, and no signal wires. The routed pictures stay in runs/.
     - runs/layout_vtx.png, runs/layout_vtx4.png
   * - V4
     - The plan still gave about 78,000 placed cells.
     - low
     - The plan's size gives both designs' lanes, macros and synthesized, placed and final cells, and Sizing records both designs' counts with the whole sign-off's time and memory.
     - doc/plan.rst (Size), runs/sizing.rst

Review of run 4B
----------------

A review of run 4B, the first SIGNOFF PASS of ``vtx4``, found the two faults below. Both were settled before the release sign-offs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The routed ECO keeps 5 ps of hold at FF for flat timing at the top, but it measured that margin on the router's own extraction, and sign-off read less on the same layout: ``vtx4`` ``m_axi_rdata[471]`` to ``u_rdpath.r_data[471]`` +2.2 ps in sign-off against +6.4 ps in the slack script (run 4B), ``vtx`` +4.7 against +6.3 (run R). The 20 worst hold endpoints at FF of run 4B's layout in sign-off's parasitics, all paths from input ports, traced with the flow's timer on the router's SPEF and on sign-off's SPEF of the same layout, differ by 2.3 to 3.7 ps (2.8 on average). On ``r_data[471]`` the capture clock reaches the flop at 215.71 ps on the router's SPEF and 217.56 ps on sign-off's, and the port buffer ``input1297`` drives 1.88 fF against 1.57 fF, so the data arrives at 237.89 against 236.10 ps. Over the whole layout the router's SPEF holds 15% more capacitance and 1.7% less resistance than sign-off's, whose extraction gives the cut layers the platform's via resistances. The reference register of the port delays and the timer make the rest: with sign-off's SPEF the flow's timer reads +2.9 ps and picks ``u_walk.next_offset[6]`` at 188.26 ps, where sign-off picks a gearbox register at 187.5 ps and reads +2.2.
     - medium
     - The ECO and the final SPEF are extracted as sign-off extracts them (flow/extract.tcl: OpenROAD reads the routed DEF into a database, gives the cuts the platform's via resistances and extracts on one thread), so the repair aims at the figure that sign-off reads. On run 4B's layout it gives sign-off's SPEF byte for byte. The router's own SPEF stays as 6_final_router.spef. With it, both designs' ECOs end at +6.2 ps of hold at FF in the slack script, and sign-off's slack check reads +6.2 on ``vtx`` (run T) and +5.4 on ``vtx4`` (run 4C), against +4.7 and +2.2 before. The 0.8 ps left on ``vtx4`` is the port delays' reference register, which each timer picks from its own clock arrivals.
     - ``make trace-hold``, Runs: Hold on sign-off's extraction (runs T and 4C), sign-off ``slack``
   * - B2
     - The design review's F3: 117 of the 300 global-route cells over capacity in run 4B's layout lie in the pocket above the avail macro, across the skid-to-lane routes.
     - low
     - One placement was tried (run 4D): the avail macro back to back with the lower queue-context pair, pins east to its own logic. The pocket fell from 117 cells over capacity to 9, but the lower right, between the window banks and the commit logic, rose from 155 to 320, and the whole count from 300 to 364 (362 to 424 tracks over). Placed setup at SS stayed at +12.7 ps, and the fan-out's worst hop moved from +35.5 to +34.7 ps. It does not gain, so ``vtx4`` keeps the avail macro between the rows. The trial stays reproducible with ``AVAIL_PLACE = context`` in flow/vtx4.mk.
     - Runs: Avail macro trial (run 4D), ``make fanout-placed``, scripts/congestion_count.py

Review of release 1.1
---------------------

A review of release 1.1 found the three faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The README held 17,500 characters, two pictures, two target tables and two change lists, where a short README with one picture and one table is asked for.
     - medium
     - The README now holds the released design's picture and target table, what is closed and open, the commits and runs behind the figures and the test command, in about 6,000 characters. ``vtx``'s release 1.0 table, its changed inputs and the run details moved to Release 1.0 and Release 1.1.
     - README
   * - V2
     - The ``mutants-lane`` row named a symptom (the check reads the lane's byte store as zero) and no statement. In the workload run with the lane in the draw, frame byte 603 of queue 3, the checksum's high byte at row position 11, reads 0x00 where 0x1e is expected.
     - medium
     - No RTL change, because the statements are legal and stay in range. The check's front end writes the stores ``inserted[8 * check_position +: 8] = checksum[15:8]`` and ``inserted[8 * low_position +: 8] = checksum[7:0]`` (``vtx_lane`` lines 951 and 954) as a 128-bit part-select of the checksum byte with a base of minus eight times the position. Its simulator reads that partly out-of-range select as if the base were 0, while Icarus and the four-state simulator keep the in-range bits, as the language asks. ``inserted`` is written before either store in the same block, and both positions are 4 bits wide, so no store leaves the 128-bit row. The row stays as 'tool:' with the statements named. A store at each of the 16 constant positions in a loop reads alike in all three simulators and would let the lane join the draw in a later RTL release.
     - ``tests/lane_reader/compare.sh`` (first difference in ``inserted`` at cycle 197,705 of the workload run, lane 0), ``tests/lane_reader/select_test.sh`` (15 of 16 positions differ in the check's simulator, none in the other two)
   * - V3
     - Every whole run read ``not applicable: faults``, while tests/faults held a bad input for each own check and no make target or record ran them together.
     - low
     - ``vtx4_eco1``'s configuration has a ``[[fault]]`` for each own check that judges the layout or the netlist, so its whole run shows each failing on its damaged copy.
     - ``make eco1`` (faults)

ECO 1
-----

ECO 1 adds ``BYTE_COUNT`` to ``vtx4`` on release 1.1's routed layout. Its hazards were worked through with the layout that the ECO builds (Runs, ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A clear of ``BYTE_COUNT`` in the cycle in which a beat's bytes reach the counter. Cleared to 0, the beat would be lost, and a read after the stream stops would be short by its bytes.
     - medium
     - The clear loads the bytes that arrive with it, as ``FRAME_COUNT`` does (Interface, Event counters). A design that drops that beat cannot be told at the ports from one whose clear takes effect a cycle later, which the interface allows, so no bench at the ports catches that fault.
     - ``merge`` (a clear with a beat in every cycle in which one can meet it), ``regs``
   * - E2
     - The count's path from the stream edge. Counted in one cycle from the merge's ``tkeep`` register at the west edge, the sum ran through 14 adder levels placed across 180 um, and missed setup at SS by 1,400 ps on the first ECO layout.
     - high
     - Each 8-bit group of ``tkeep`` is counted and registered at the edge, the eight counts are summed and registered in the next cycle, and the register block registers the sum once more before its counter adds it. ``BYTE_COUNT`` shows a beat four cycles after it was accepted.
     - ECO layout setup at SS (Runs, ECO 1), ``workload``
   * - E3
     - The 32-bit counter's carry. Added in one cycle, its path ran through 15 levels and missed setup by 505 ps on the first ECO layout.
     - medium
     - The count is kept as a low byte and a 24-bit upper part whose next value is held ready, so the low byte's carry only selects it.
     - ECO layout setup at SS, ``regs``, ``workload``
   * - E4
     - New cells in full rows. The legalizer found no free site near 118 of the new cells and moved them up to 11.4 um over 12 rows, which lengthens their wires.
     - low
     - The new gates are sized and buffered on estimated wires before they are legalized, and the base flow's hold and setup passes time the routed result on sign-off's extraction. Every cell of the start stays where it was.
     - ECO layout slack, sign-off ``frozen`` and ``slack``
   * - E5
     - Scan stitching of the new flops. A new flop placed in a chain behind a synchronizer's first stage would make that stage feed two flops, and a new scan connection without hold buffers can miss hold in shift.
     - medium
     - Each new flop goes into the chain ahead of the nearest chained flop whose scan input is not also its data input, and takes over that flop's scan input with its hold buffers. The hold passes repair the new scan connections, and the hand-off lists the new chain order.
     - ``scan-shift`` through all 16 chains, shift-mode hold, sign-off ``crossings``


Review of release 1.2
---------------------

A review of release 1.2 found the three faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - ECO 1 is not proved equal to its RTL. In run E6 sign-off's ``equiv`` leaves 264 of 40,676 registers undecided, all lane checksum sums, and ``make DESIGN=vtx4_eco1 equiv`` gets no answer. The pending row called this a tool limit.
     - high
     - Not fixed for release 1.2, and the row now names the project's netlist structure as the cause. ``vtx4`` is synthesized as one flat netlist, and any change of its text redraws nearly all of it: against the start's synthesis, 93.6% of the registers' cones differ in ECO 1's patched synthesis, and 90.4% when the patch changes only ``ID``. The latest path of both syntheses is the same unchanged path into ``db_ready``, so the worst miss (120 ps against 136 ps) was a symptom. Three attempts were judged on the syntheses before any layout run (Runs, ECO 1, The equivalence miss at its cause). The mends of the count brought the miss to 117 ps but left 93.7% of the cones changed. No patch of the flat text can do better than the one that changes ``ID`` alone. With the units kept as modules, every unchanged unit came out byte for byte the same, but that needs release 1.1 synthesized by units, which is a new layout and cannot serve an ECO on release 1.1's. That structure is the fix for the next base release.
     - ``make eco1-trials``, ``make DESIGN=vtx4_eco1 synth-cones``, ``tests/faults/synth_cones.sh``
   * - W2
     - The test command ran for 49 minutes against its aim of 30. 15 minutes of that was the listed ECO proof, which ends without an answer, and ECO 1 waited for every check of ``vtx4`` although it needs only its routed layout.
     - medium
     - ECO 1's part starts as soon as ``vtx4``'s layout is routed, beside ``vtx4``'s checks of that layout. The listed proof gets 300 s in CI, since it gave no answer in 900 s or 3,600 s, and the whole sign-off keeps its 900 s. The README gives the time of the command and the step that stands outside the aim.
     - ``make test`` dry run from a clean clone: 20 of 20 steps in 1,807 s (README)
   * - W3
     - runs/layout_vtx4_eco1.png showed only the macros, straps and pin strips, which the ECO does not change, so it looked the same as release 1.1's picture.
     - low
     - The floorplan picture marks, for an ECO design, the cells that the final layout adds to the start's (1,268) and the nets whose routes differ from the start's (2,361), with the register block framed and a band 50 um wide along the stream edge. Fill and decap cells are left out, since the fill step places them anew.
     - ``make DESIGN=vtx4_eco1 floorplan-picture`` (runs/layout_vtx4_eco1.png, from run E6's final DEF)

Review of release 1.3
---------------------

Release 1.3 mends faults found at the ports by simulation: a chain waiting for a full lane held back every lane, the commit unit and the avail scheduler limited the rate with a few queues a lane, doorbell floods stopped the queues and the register port, a doorbell for a disabled queue made its set-up writes fail, a core reset could leave the register port stuck, a register reset could leave a ``Q_USED_INDEX`` write half done, and the used entry carried the chain length. The changed plan (Plan, Interface, Units, Commit and dirty logger) was then reviewed by working cases through it, with the findings below. Each was traced in the RTL before it was mended or answered.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 35 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - A frame request that its lane does not grant is withdrawn, so on a lane kept full by 64-row frames of two queues, a 65-row frame of a third queue never fits when room frees, and it and every later chain of its queue wait as long as the others stay busy.
     - high
     - The first context withdrawn from a lane holds that lane until it is granted, and every other context of that lane is left out of the pick meantime, while the other lanes go on. A holder waits at most for the frames already in its lane to leave (127 to 130 cycles from its first request in the case above, where two 64-row frames had to leave), and a ready context waits for at most seven holds ahead of it.
     - ``merge`` (a 65-row frame and three more on a lane kept full, all sent within 4,000 cycles)
   * - X2
     - The throughput figure rests on a host that interleaves the beats of different IDs. A host that returns each burst whole, oldest first, feeds one lane at a time, and a lane takes one full beat every second cycle, so the stream gets about 30 to 34 bytes a cycle.
     - high
     - Not fixed in release 1.3. Plan, Throughput states the host behaviour that the figure assumes, and the lower rate with whole bursts. A lane write queue that writes up to six words a cycle into the six staging macros would give 48 bytes a cycle a lane, and is an architecture change for a later release.
     - none
   * - X3
     - Eight used-index entries cover index-write responses up to about 230 cycles at one frame every 29 cycles, and the plan claimed 256. With every write response at 256 cycles, retirement is held to about one frame every 34 cycles.
     - medium
     - The plan and the commit specification now give the reach of twelve slots (about 330 cycles) and eight entries (about 230 cycles). Ten entries would cover 256 cycles but add cells to a design that is already over its starting utilization. The workload's responses, drawn from 64 to 256 cycles, stay inside on average.
     - ``workload`` (full-ring phase)
   * - X4
     - Two prefetch-hit doorbells two cycles apart. The avail scheduler issues in the cycle of the second handshake, its read reaches the AR port first, and the second doorbell's descriptor read comes 8 cycles after its handshake.
     - medium
     - ``db_ready`` is registered and set only when a doorbell taken in the next cycle can issue at once: no scheduler issue or reserved cycle, no fill that could need the prefetch memory and no hold about to start. The scheduler issues only while ``db_ready`` is low, so its read reaches the AR port ahead of the next doorbell's. Interface, Doorbells gives the 6-cycle bound at the ports.
     - ``latency`` (pairs of hits two cycles apart after a third queue's hit)
   * - X5
     - Interface, Resets said that the register reset clears its end of the handshake. Cleared toggles or request words would make the core run an access twice or with zeroed words, or take a stale acknowledge for the next request.
     - medium
     - Not a fault of the RTL. The register reset clears the port state, acknowledge and read data only, keeps the request toggle, the request words and both synchronizers, and never reaches the core end. A request is sent only when the synchronized acknowledge equals the request toggle. Interface and Plan, Resets now say so.
     - ``reset_reg``, ``reset_both``
   * - X6
     - At the end of a core reset the flag that tells the register side and the cleared acknowledge toggle cross on separate synchronizers, so the register side could see the core up while its acknowledge copy is stale, and acknowledge a new request falsely.
     - medium
     - Not a fault of the RTL. The flag rises on the edge that clears the toggle or later, and a request is sent only when the synchronized acknowledge equals the request toggle, so the first request waits for the cleared toggle. Working it through showed that the minimum reset length must cover a request sent just before the register side sees the reset and its cleared toggle after it, four ``clk_core`` and four ``clk_reg`` periods (18.9 ns), which 20 ns covers. Interface, Resets states the rule for slower clocks.
     - ``reset_core``, ``reset_both``
   * - X7
     - A doorbell for a queue whose enable is being written reads a stale held count, and its retire writes the count back after the enable cleared it, leaving the queue enabled with no heads.
     - medium
     - Not a fault of the RTL. The queue's enable rises a cycle after the enable write, and the read stage marks an operation whose queue meets the enable write as one for a disabled queue, so it writes nothing. Units, Avail fetch says so. No bench run makes the two meet.
     - cycle trace only
   * - X8
     - A heads beat written from the fill register in a doorbell's read cycle is overwritten by the doorbell's retire with the stale count 14, so the queue waits for a fetch that is not in flight.
     - medium
     - Not a fault of the RTL. An operation that reads a held count of 14 or 15 is not active, takes no head, starts no fetch and writes no count, so the fill stands. A private run with an assertion on it met the case four times without a failure.
     - ``stale``, ``workload``
   * - X9
     - The hold of ``db_ready`` after a scheduler candidate waited 15 cycles named no candidate, so the hold could last a read latency or the interface text was wrong.
     - medium
     - Interface, Doorbells lists every condition that holds ``db_ready`` low and when each ends. A candidate is a queue that the scheduler could serve in that cycle, so queues that wait for a walk context or an avail read tag do not count.
     - ``stale``, ``latency``
   * - X10
     - The used entry's ``len`` is 0 while the packed shadow descriptor keeps the chain length, so the two copies of a completion differ.
     - low
     - Intended. ``len`` is 0 in the used ring because a transmit chain has no device-writable buffer. The packed descriptor is the hypervisor's own record, and Interface, Completions states that it keeps the chain length.
     - every run (the model checks both)
   * - X11
     - The frame request breaks the rule that a valid, once raised, is held until its transfer.
     - low
     - Units, Descriptor walk states the exception and the gap before the next request.
     - ``merge``
   * - X12
     - The commit unit's trial synthesis predates twelve slots and eight entries, and the entry search is wider.
     - low
     - Commit and dirty logger, Size says so. The unit's timing is judged on the layout.
     - layout slack (Runs, Release 1.3)
