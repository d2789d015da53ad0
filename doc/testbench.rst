Testbench
=========

The top-level testbench (``vtx_tb``) drives ``vtx`` only at its ports and checks it against a reference model written from the interface specification. It plays the guest, which writes descriptor tables, avail rings and buffers into a sparse host memory, the host-DMA block behind the AXI4 port, the switch pipeline behind the stream, the doorbell source and the register requester. Every run is self-checking and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/vtx_tb.sv``
     - top: clocks, resets, the design as ``dut``, the doorbell and register drivers, queue programming and the end-of-run checks
   * - ``tb/vtx_tb_tests.svh``
     - the runs, included by the top
   * - ``tb/vtx_model.sv``
     - reference model: chain walk, doorbell rule, frames, used and shadow entries, used-index rules, dirty pages, register acceptance
   * - ``tb/vtx_tb_pkg.sv``
     - register map, host memory, the random number generator, host model settings and counters
   * - ``tb/vtx_tb_guest.sv``
     - the guest driver: ring layout, descriptors, buffers and frame contents
   * - ``tb/vtx_tb_host.sv``
     - AXI4 slave on the host memory
   * - ``tb/vtx_tb_stream.sv``
     - stream sink with ``tready`` patterns
   * - ``tb/vtx_tb_checks.sv``
     - port assertions and the doorbell latency measurement

The model is told of every doorbell taken at the port and every register write that was acknowledged. When a doorbell moves D, it walks the new slots' chains in host memory as they stand at that moment and predicts, for each chain, the frame bytes with the checksum inserted, ``tx_axis_tuser``, and the used and packed entries. The guest never changes a published chain before its completion, so the moment of the block's own reads does not matter.

Models and checks
-----------------

- Host memory holds one 64-byte line an entry. Writes land when their B response is sent, and lines can be set to answer SLVERR.
- The AXI4 slave answers each read 64 to 256 cycles after its address, in any order across IDs and in order within one, one beat a cycle with beats of different IDs interleaved. Write responses follow after a random delay, in any order across IDs. A chosen line's responses can be held. A core reset drops every outstanding transfer.
- The stream sink gathers the words of each ``tid`` into a frame. At ``tlast`` the frame must equal the next expected frame of one of the lane's queues, so every queue keeps its avail order while the order between queues of a lane stays free. Frames with a read error are checked for length and ``tuser`` only.
- A used entry's ``len`` must be 0, because a transmit chain has no device-writable buffer. A nonzero ``len`` is reported once a run and the entry is otherwise taken, so that the other checks go on.
- Every written byte must belong to a used entry, a packed descriptor or a used index of an enabled queue, or to a bitmap word. Entries are compared when their responses are sent. A used-index write must not step back, must not be issued before the responses of both entries of every completion it covers, and must not start while another of its queue is in flight.
- A bitmap write must carry exactly the 8 strobes of its word, never clear a bit, and set only pages whose guest writes had their responses before its address. A word whose read had an error response must be written as all ones. After a flush the bitmap must hold every page of a guest write that had its response before the flush request was raised, and at the end of a run it must equal the pages written.
- Port assertions: no ``valid`` or ``ready`` output high at any edge while its domain's reset input is low, no unknown control output after reset, requests held stable until their handshake (AR, AW, W, stream), arlen and awlen at most 63, no burst across 4 KB, address bits 63:48 zero, IDs in their ranges, descriptor and bitmap reads of one beat, buffer reads within the max-read-request size, no read ID reused before its last beat, ``wlast`` on the last beat, full ``tkeep`` but on the last word, a last word's ``tkeep`` contiguous from byte 0, and the four-phase order of ``reg_req`` and ``reg_ack``.
- At the end of every run the bench waits until every expected frame and completion has been seen, then compares the rings in memory, ``DROP_COUNT``, ``ERROR_COUNT`` and ``FRAME_COUNT``, and the per-queue registers of up to eight queues, and flushes and compares the bitmap when logging is on.
- After that the block has nothing left to read, write or send, so ``m_axi_arvalid``, ``m_axi_awvalid`` and ``tx_axis_tvalid`` must stay low for 2,000 cycles.
- A core reset leaves every queue disabled and no dirty mark held, so from the reset until the next request that enables a queue, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``tx_axis_tvalid`` must stay low. This covers every run, including the reset at its start.
- Design assertions run with every test. Commit retirement asserts that its head and tail pointers, and its last opened slot whenever a write is marked sent, name one of its twelve batch slots. The sign-off command's design check refuses a bench that reaches inside the design, so this assertion stands in the RTL, as the lane's does. With six slots, letting the tail reach 6 in a local copy made it fail at 2,536 ns of the ``order`` run, 1.1 us before the port checks saw a wrong used index.
- A read of ``Q_SHADOW_INDEX`` of an idle queue must give its last completion count exactly. A read of a busy queue must lie between the completions posted before the request was raised and the chains handed out when it is answered.

A watchdog ends a run with ``BENCH FAIL`` after 200 us (600 us for ``workload``), and a run stops after 20 failures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - Run
     - What it covers
     - Review rows
     - Prints
   * - ``workload``
     - all 256 queues programmed, two 1,036-byte chains each, ``tready`` always high, dirty logging on with each used ring in its own bitmap word (more words than the coalescing table holds) and in page q mod 64 of it, so that every bit position is marked; then queues 0, 7, 14 and so on, four a lane, with rings of 256 kept full by the guest (doorbells at least four cycles apart, write responses after 64 to 256 cycles, see Plan, Throughput), measured over 30,000 cycles after 6,000 of warm-up; after the measurements one short chain a queue rung from queue 255 down to 0, 24 cycles apart with a fixed read latency, so that each queue alone waits for the service scheduler; then an avail read error on every queue, with the error flag of each read back
     - R8, R10
     - ``FIGURE spread_bytes_per_cycle`` over the frames of the first phase from one eighth to seven eighths, ``FIGURE full_ring_bytes_per_cycle`` of the second, ``FIGURE stream_bytes_per_cycle`` as the lower of the two (the run fails below 35.8), ``FIGURE sustain_start_ns`` and ``FIGURE sustain_end_ns`` for the power window of the first phase
   * - ``merge``
     - five staged frames a lane before ``tready`` rises, with L = 1,024 and L = 1,000 (partial last row); the window opens when every lane has sent its first frame; then, with ``tready`` low and reads after 16 cycles, lane 0 full with six 1,000-byte frames of one queue and one to four more of its chains waiting, and 1,500 cycles later six such chains of a lane 1 queue, every line of whose buffers must be read within 5,000 cycles; then, with ``tready`` high and reads after 64 to 128 cycles, two lane 0 queues that keep rings of 32 full of 1,024-byte frames (64 rows, so six fill the lane), and a third lane 0 queue with a 1,040-byte frame (65 rows) and three 1,024-byte ones behind it, all four of which must be sent within 4,000 cycles of its doorbell
     - R11
     - ``FIGURE merge_bytes_per_cycle`` and ``FIGURE merge_ideal_bytes_per_cycle`` of the length with the lower ratio
   * - ``latency``
     - four queues whose guest publishes eight chains and rings for one at a time; a hit is a doorbell whose descriptor read comes with no avail read of that queue in between; then pairs of hits whose handshakes are two cycles apart, alone and 2 to 5 cycles after a hit that leaves the service scheduler a held head to issue, each of which must see its descriptor read within 6 cycles; then six chains of 60 to 1,500 frame bytes on a fifth queue from used index 0, whose used entries must read ``len`` 0
     - R5, R9
     - ``FIGURE db_to_ar_cycles``, the worst over hits; fails when no hit happened
   * - ``chains``
     - one to six buffers a chain with empty descriptors, 4 KB crossings, odd alignment, every max-read-request size, checksum at odd and even ``csum_start``, at the frame end and out of range, a header split over three buffers, a 4,096-byte frame, a buffer read error, 4,096-byte frames on every lane but the last at the smallest read size with a fixed read latency of 256 cycles, whose reads wait for free tags while twelve short chains on each of two queues of the last lane are walked and granted behind them, and two queues of one lane with 4,108-byte chains of four 1,027-byte buffers and interleaved descriptors
     - R6, R15
     -
   * - ``loops``
     - a loop of two empty descriptors, 65 and 64 descriptors, 4,097 and 4,096 bytes, WRITE, INDIRECT, ``next`` and head beyond the ring size, a header-only chain, a descriptor read error, each followed by a good chain while eight other queues keep sending; ``DROP_COUNT`` and the error flag; an error on the heads read of queue 68 (its idx read succeeds), after which it takes no head, even for a later doorbell, while the other fifteen queues of its group keep sending, and sends again once it is programmed and enabled
     - R6, R15
     -
   * - ``stale``
     - lap-0 heads left beyond the published index, a guest that publishes ahead, late doorbells with older indices (18 then 17), a step beyond the ring size, a doorbell for a disabled queue, a doorbell ahead of the ring's ``idx`` field, doorbells of two queues with held heads in turn on consecutive cycles, and sixteen queues missing at once under a stream of doorbells for a disabled queue in seven cycles of ten (head beats arrive while the fill register is full, so ``db_ready`` stays low for the fill) while a queue is programmed and two are read back; then doorbells without effect (each with its queue's own D): one every second cycle for an idle queue while queue 62's eight chains must be sent within 10,000 cycles, one every cycle for queues 62 and 64 while their eight chains each must be sent, and one every cycle for an idle queue while 20 reads of another queue's ``Q_AVAIL_INDEX`` and ``Q_LAST_AVAIL`` must be answered
     - R5, R8, R20
     -
   * - ``order``
     - write responses delayed 1 to 400 cycles, ``awready`` and ``wready`` at 70%; wrap flags over six laps of a ring of four, used entries 24 to 31 across 4 KB (base 0x...1F00), avail heads 120 to 127 across 4 KB, an entry across a page with late tails, a held shadow response, a held index response while more completions retire, used-entry and index writes answered with SLVERR, short frames on one queue and on 16, a doorbell for every slot, registers of idle queues read back for as long as those completions are written, then twelve queues started at indices 4,096 apart completing 24 short frames each while ``Q_SHADOW_INDEX`` of a busy and of an idle queue is read and ``Q_SIZE`` and ``Q_USED_INDEX`` of a queue that was never enabled are written and read back, one access after another at random gaps of 0 to 6 cycles
     - R7, R12, R16
     -
   * - ``dirty``
     - ``arready`` at 60%, twelve used rings in one bitmap word, flushes, the same word answering its read and write with SLVERR, a used-entry response held across a flush, an entry across pages 0x1001F and 0x10020, a second flush requested while the first waits for a held bitmap response and the mark of a fresh page waits behind it, a used ring 4 bytes below a page boundary, whose index lies alone in its page, a used ring of 1,024 entries started at index 600, whose first entries lie in its second page, eight used rings 4 bytes below a page boundary completing together with bitmap reads at 25% ``arready`` and the exact bitmap after each of three flushes, then the exact bitmap
     - R18, R19 (specification only)
     -
   * - ``regs``
     - reset values, the two indices of every queue written one after the other before it was ever enabled (the queue stays idle), reserved bits, refused values, unmapped and unaligned addresses, refused writes to an enabled queue, a queue disabled with chains in flight and heads held whose new bases are refused until it is idle and whose old heads are never used, the enable and a ``Q_SIZE`` write of a disabled idle queue with a doorbell for it raised 0 to 29 core cycles after ``reg_req`` rises (every one must be taken), counters cleared by writes
     - R17
     -
   * - ``reset_core``
     - 20 ns core resets in mid-read, mid-write, while a read address and then a write address wait for ``arready`` or ``awready``, in each phase of a write (data offered while its address waits, data waiting after its address was taken, response outstanding) with every request taken at once afterwards, and mid-frame, a doorbell and a register read raised in the first cycle after each, a read during a long core reset (``reg_err``, data 0), each queue programmed again and clean traffic
     - R1, R2, R3, R4
     -
   * - ``reset_reg``
     - 20 ns register resets in each phase of the handshake and during a write, with traffic running; global registers and core state kept; then, while two queues a lane send short frames (reads after 16 to 48 cycles, write responses after 4 to 24), four sweeps of ``Q_USED_INDEX`` writes to a queue that was never enabled and four of ``Q_SIZE`` writes (1 and 2 in turn) to a disabled queue, each write cut by a 20 ns register reset at an offset that steps down through the access by 120 to 220 ps; after each sweep ``Q_USED_INDEX`` must equal ``Q_SHADOW_INDEX``, and two chains from an odd used index must complete at the ``Q_SIZE`` read back. Seed 3, since a half-done write needs a cut that meets the commit unit on one of the two memories, which about half the seeds give in four sweeps
     - R2, R3
     -
   * - ``reset_both``
     - both resets at 20 ns, together, core first and register first, raised at every core cycle of a register write, then traffic
     - R2, R3
     -

Every run prints ``FIGURE cycles`` and a line with the frames, completions, drops, error responses and dirty pages that it checked. The runs take ``+seed=N`` (default 1, and 3 for ``reset_reg``), ``+timeout_ns=N``, and ``workload`` takes ``+chains=N``. ``reset_core`` can be given ``+verilator+rand+reset+2`` for a random start state.

Byte counter
------------

Release 1.2 adds ``BYTE_COUNT``. The stream sink tells the model of every beat accepted on the stream (``tx_axis_tvalid`` and ``tx_axis_tready`` high) with its time and the number of its set ``tx_axis_tkeep`` bits, whatever its ``tid`` or ``tlast``. A core reset empties this log. A clear drops the beats accepted more than four ``clk_core`` cycles before the write's ``reg_req`` rose, and the first beat that the counter still holds is then known only to lie between that point and the write's ``reg_ack``. Every read of ``BYTE_COUNT`` must equal the bytes of a run of logged beats that starts at one of those beats and ends at a cut. The cut takes in every beat accepted four cycles or more before the read's ``reg_req`` rose and no beat accepted after its ``reg_ack`` rose. A read while the stream is idle therefore has exactly one right value. After each read the model keeps only the starting beats that agree with it, so a later read cannot take another. The bench times ``reg_req`` and ``reg_ack`` at their rising edges.

A clear in the cycle of an accepted beat needs a beat in every core cycle where the clear can take effect. The ``merge`` run stages one-word frames of 1 to 48 bytes (each length once, in random order, four to a queue and three queues a lane) with ``tready`` low, raises ``tready`` at a falling edge of ``clk_reg`` and requests the clear at the next one. The run fails unless every ``clk_core`` edge from four cycles before the write's ``reg_req`` to four cycles before its ``reg_ack`` carries a beat. At seed 1 that was 25 beats in 25 cycles, and seeds 2 to 7 gave the same. The twelve runs took 11.0 s of simulation together in one sign-off bench check (``workload`` 3.8 s, ``merge`` 0.3 s), against the limit of 40 s.

The checks found no fault in the design. With the model one byte off, every run failed at its first ``BYTE_COUNT`` check. A design that drops the beat meeting a clear instead of counting it after the clear passed every run, because at the ports it cannot be told from a clear that took effect a cycle later. Interface, "Event counters", places the clear anywhere between the write's ``reg_req`` and its ``reg_ack``, so no bench at the ports can catch that fault.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - ``BYTE_COUNT`` checks
   * - every run
     - ``ID`` reads 0x56540003 at the start, and ``BYTE_COUNT`` is read next to ``FRAME_COUNT`` once the traffic has ended
   * - ``workload``
     - the end-of-run read against the bytes of every accepted beat (540,672 at seed 1), exactly
   * - ``merge``
     - a clear during a burst of 48 one-word frames of distinct lengths, with a beat in every cycle where the clear can take effect, then the idle read
   * - ``regs``
     - reset value 0, 0x02C no longer refused, a clear with the stream idle, then six reads with a clear after the third while five queues send at random ``tready``, and the idle read
   * - ``reset_core``
     - a read in the first cycle after each of the nine core resets must give 0
   * - ``reset_reg``
     - the resets wait until frames are on the stream, and a read in the first cycle after each of the five register resets must follow the read rule against the log, which no register reset empties
   * - ``reset_both``
     - traffic on four queues before the first reset, then a read in the first cycle after each pair of resets must give 0

Results
-------

The figures below come from the runs at seed 1 on a 714 ps core clock, with three lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Limit
   * - ``stream_bytes_per_cycle``
     - ``workload``
     - 24.55 (38.55 in the first phase, 24.55 with full rings)
     - at least 35.8
   * - ``merge_bytes_per_cycle`` against ``merge_ideal_bytes_per_cycle``
     - ``merge``
     - 47.444 against 47.262 (1.004)
     - at least 0.98 of the ideal
   * - ``db_to_ar_cycles``
     - ``latency``
     - 6
     - at most 6
   * - ``cycles``
     - ``workload``
     - 436,908
     -

The twelve runs took 20.7 s of simulation together at four lanes, run one after another on the current design, on which ``merge`` and ``latency`` fail (``workload`` 8.0 s, ``reset_reg`` 2.7 s, ``regs`` 1.8 s, ``order`` 1.4 s, ``loops`` 1.3 s, ``reset_core`` 1.2 s, each of the others 1.0 s or less, ``merge`` 0.7 s and ``latency`` 0.8 s among them), against the limit of 40 s. A sign-off bench check, which also builds the bench, took 39 s at four lanes. The time grows with the load of the machine.

The ``loops`` and ``dirty`` runs found two faults of the design against Interface, which are now mended. ``ERROR_COUNT`` missed error beats of avail and bitmap reads, and a flush requested while another was busy was ignored, so the flush bit could read 0 before the mark of a guest write that had its response before the second request reached memory.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before these runs were extended
     - Now
   * - Lines covered
     - 99.48% (2,295 of 2,307)
     - 99.91% (2,319 of 2,321)
   * - Branches covered
     - 98.75% (1,110 of 1,124)
     - 99.91% (1,128 of 1,129)
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20

The counters' saturation (``DROP_COUNT`` and ``ERROR_COUNT`` at 2^32 events) is excluded from coverage, with its reason in the sign-off configuration. The only code left uncovered is the default arm of the register sequencer's state case in ``vtx_regs``, which no input reaches because the sequencer uses ten of the sixteen codes. It is not excluded, because an exclusion by its text would also take out the reachable default arms of that module.

The mutants check simulates ``vtx_lane`` as written, with no mutant inside it. The check's front end writes the lane's two checksum stores, ``inserted[8 * check_position +: 8] = checksum[15:8]`` and the same at ``low_position`` (lines 951 and 954), as a 128-bit part-select of the checksum byte with a base of minus eight times the position. Its simulator reads that partly out-of-range select as if the base were 0, so the byte is stored as 0x00 at every position but 0, and with the lane in the draw every run fails with no mutant on. Icarus and the four-state simulator read the same Verilog as the language asks (``tests/lane_reader/select_test.sh``), and a copy of the lane as the check reads it, run beside the RTL lanes on the workload, first differs in ``inserted`` (``tests/lane_reader/compare.sh``). The lane is therefore tested by the runs but not measured by mutants.

Three mutants of the first draw survive, before and after the additions below:

- A stuck bit 60 in the data of one of the dirty logger's four write-back slots. It shows only when a fresh mark of a page at bit 60 passes through that slot. The workload marks every bit position, but no run steers each bit through each slot.
- The service scheduler taking queue 16k of the pointer's group as at or after the pointer. This changes only the order in which queues with held heads are served, which the specification leaves free.
- The write path's round-robin pointer coming out of reset pointing at the other source. This changes only the order of writes to different addresses, which is free.

Before the runs were extended, the mutants check could run only with the lane kept as written, which is how the figures of the first column were taken.

A second draw (``--seed 2``) is harder. We added these checks and stimuli for its survivors, each written from Interface and aimed at the class of fault rather than at one mutant:

- The two indices of every queue are written one after the other before it is enabled, and the queue must stay idle. This covers the per-queue active flags of all 256 queues.
- Nothing may move at the ports after the last completion. This catches retirement logic that writes the same used index again and again.
- Core resets arrive while a read address and then a write address wait for their ready.
- Bitmap reads see ``arready`` at 60%. One used ring lies 4 bytes below a page boundary, and one of 1,024 entries starts at index 600.
- 4 KB frames at the smallest read size wait for read tags while short chains of another lane are walked and granted.
- Registers of idle queues are read for the whole of the order run's last burst of completions.

Four survivors were left after that with no reason beyond a missing test. We read the RTL around each only to find which behaviour at the ports its class of fault changes, and added these checks and stimuli:

- Index pages. The commit unit's index table holds up to eight queues whose used-index writes are in flight, and each entry marks the page of its own index write. A single ring 4 bytes below a page only ever used the first entry. The ``dirty`` run now completes eight such rings together, so several entries are busy at once and each index page is marked by its index write alone, and compares the exact bitmap after each of three flushes. With the mark of one entry lost, the flush ends without the mark of that queue's index page.
- Shadow-state registers under load. ``Q_SHADOW_INDEX`` reads and the shadow writes of ``Q_SIZE`` and ``Q_USED_INDEX`` share a memory with the commit pipeline, which has priority. The ``order`` run now reads and writes them, one access after another, while twelve queues started 4,096 indices apart complete 288 chains, and checks each read against the model (see Models and checks). With the register access allowed in a cycle of the pipeline's own access, reads return another queue's count and writes to the spare queue are lost.
- Quiet after a core reset. A write address that waits for ``awready`` when the core reset asserts must not be offered again afterwards. The bench now fails any request or stream word between a core reset and the next enable, and the ``reset_core`` run resets the core in each phase of a write and then takes every request at once. A write address register left out of the reset is caught at the first cycle after the port gates open.
- Bitmap reads under back-pressure. The eight flushed words of the new ``dirty`` step wait for their reads at 25% ``arready``. This did not show the fault in the write-back slot's read-request state, and the table below gives the reason that none can.

Before the draw was run again, each addition was tried on its own mutant, with the draw's mutated design built against the new bench from the commands that the check records. The index-page and shadow-register checks fail on their mutants at bench seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After the first additions
     - After the second additions
     - Slot arrays read by comparison
   * - Default, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Default, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - ``--seed 2``, all modules
     - 22 of 30
     - 24 of 30
     - 25 of 30
     - 25 of 30
   * - ``--seed 2``, control logic
     - 14 of 20
     - 14 of 20
     - 16 of 20
     - 17 of 20

The last column was taken after commit retirement began to read its six slot arrays by comparing the head with each slot, with the same bench. The draw over all modules is unchanged, and one more control mutant is caught in the second draw.

The second draw still misses the bar of 26 over all modules by one mutant. Every survivor left is listed below with the reason that no test at the ports shows it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - Walk: bit 3 of the order counter stuck at 0
     - The counter never reaches 8. It counts granted chains waiting for their buffer reads, and the chain being issued still holds one of the eight contexts, so at most seven wait.
   * - Service scheduler: queue 16k + 10 taken as at or after the pointer, and group 13 taken as after it
     - Only the order in which eligible queues are served changes. Interface states no order between queues.
   * - Dirty logger: the read-request handshake term inverted in a write-back slot's state
     - The slot leaves the read-request state in the cycle after its read is armed instead of at the address handshake. In between, only the read arbiter's pick looks at that state, and the pick is taken only while no read is armed or waiting for ``arready``. The slot number and address are latched when the read is armed, and its data returns in issue order by the slot recorded at the handshake. The read, its data and the write-back are therefore the same under every ``arready`` pattern, provided that read data only follows its address handshake. Our proof shows this under that rule, and a second proof shows that the read path gives the rule (see Survivor proofs). At the dirty logger's own ports, without the rule, the mutant differs, so the check still counts it.
   * - Avail: a queue left pending after it starts a fetch
     - The held count marks the fetch, so the queue is not offered while its fetch is in flight, and the fetch's beat sets the pending flag again. Our proof shows that no output of the avail unit changes, with no assumption (see Survivor proofs).
   * - Merge: the priority mask updated only when no lane has a word
     - Only the order of words between lanes changes, which Interface leaves free.
   * - Reset synchronizer: the scan bypass stuck at 0
     - It shows only with ``scan_mode`` high. Interface defines only ``scan_mode`` at 0.
   * - Dirty logger: ``w_sent`` never set by the data handshake
     - The write path takes the logger's data only after its address, and in that cycle the write ends, so ``w_sent`` is never needed.
   * - Avail: held counts not cleared by the core reset
     - Enabling a queue clears its held count, and after a core reset no queue takes a head before it is programmed and enabled.

Survivor proofs
---------------

The mutants check replaces a mutant only when its own proof, of about a minute, shows that no output changes. The two survivors above whose reasons rest on a reading of the RTL are also given to a longer proof of our own. ``tests/mutants/`` holds each as a patch of one RTL file that makes the change the check reports, and ``tests/mutants/prove.sh PATCH WORK`` runs it:

- The original and the mutated module are read by the SystemVerilog front end that the mutants check uses (Yosys with read_slang).
- A miter compares every output of the two modules in every cycle, valid or not.
- The SRAM wrappers are cut out. Their inputs become outputs that must agree, and their read data is one free input shared by both sides.
- Every register starts at zero, as in the check's own proofs. The reset and every other input stay free, so a reset in mid-traffic is covered.
- SymbiYosys proves the miter with ABC's PDR engine, which passes only on an inductive proof.

A patch may name an environment in its header. ``tests/mutants/vtx_dirty_environment.sv`` passes a bitmap read beat to the dirty logger only while one of its reads is in flight, as AXI4 guarantees for ID 0x20. Without it the dirty logger's mutant differs at once, because a beat that arrives before the address handshake reaches the mutated slot, which already waits for its data.

The miter was first checked on two faulty changes of the dirty logger. With ``flush_busy`` high only during the sweep it fails at step 1 in 5 s, and with read data taken by every waiting slot it fails at step 144 in 159 s, after the 128 cycles in which the coalescing table is cleared.

The first proofs of the two survivors, on the plain miter, gave no answer:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Survivor
     - Patch
     - Result
   * - Dirty logger, slot 1's read-request handshake term inverted (draw 2, mutant 32)
     - ``dirty_read_request_exit.patch``
     - no proof in 2,400 s (PDR at frame 129)
   * - Avail, a queue left pending after it starts a fetch (draw 2, mutant 33)
     - ``avail_pending_after_fetch.patch``
     - no proof in 1,800 s (PDR at frame 14)

The equivalence checker's sequential mode (``tools/mutant_proof.sh`` holds the job) gave no answer either, after 735 s of a 900 s budget on the avail mutant and 1,199 s of 1,800 s on the dirty logger's, because the registers of the two designs do not pair one to one. The mutated register holds another value than the original for many cycles without reaching an output, so a proof needs the invariant that hides the difference. We therefore wrote those invariants down and proved them together with the outputs. Every invariant is an assertion, and none is assumed.

- Avail (``tests/mutants/prove_merged.sh``, invariants in ``avail_pending_after_fetch.sv``). Every signal that has the same name on both sides is merged into one, and each merge carries an assertion that the mutant's own value agrees, 6,072 in all. The script fails when an output port or an SRAM pin is not among them. The pending flags stay apart, with the invariant that a queue's two flags differ only while its held count reads 14 (fetch in flight) and the mutant's is set, and the same rule for the retire stage's flag. PDR proves every assertion from a start of zeros with the reset and every input free, in about 30 s.
- Dirty logger (``tests/mutants/prove_invariants.sh``, invariants in ``dirty_read_request_exit.svh``). The two copies hold the same state except that the mutant's slot 1 may already wait for its data while its read address is offered, and the read arbiter and the count of reads in flight keep that safe. The logger also never offers a fifth read. k-induction at depth 1 proves the miter and the invariants in about 30 s, inside the environment that passes read data to the logger only while one of its reads has passed the address handshake.
- Read path (``tests/mutants/prove_environment.sh vtx_rdpath_dirty_reads.sv``). The read path, as wired in ``vtx``, gives the dirty logger that environment, with a host that answers ID 0x20 only while such a read is outstanding, as AXI4 requires. PDR proves it in about 10 s. It assumes that the logger offers no fifth read, which the logger's own proof asserts. The two proofs are joined by that argument and not by one proof of the whole.

Each script reports FAIL on a change that is visible at the ports. ``visible_avail_size_enable.patch`` fails in 22 s and ``visible_avail_head_release.patch`` at step 20, ``visible_dirty_read_valid.patch`` fails in 2 s, and a proof that runs out of time reports FAIL. Without the environment, PDR finds a trace in 661 s in which read beats arrive with no read outstanding and the mutant raises ``dt_aw_valid`` and ``dt_w_valid`` at step 180. Such a trace breaks AXI4 at ``vtx``'s ports, so no bench test can show this mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Survivor
     - Command
     - Result
   * - Avail, a queue left pending after it starts a fetch
     - ``prove_merged.sh avail_pending_after_fetch.patch avail_pending_after_fetch.sv WORK``
     - PASS, no output of the unit changes
   * - Dirty logger, slot 1's read-request handshake term inverted
     - ``prove_invariants.sh dirty_read_request_exit.patch dirty_read_request_exit.svh WORK``
     - PASS under the AXI4 read-order environment
   * - Read path gives that environment
     - ``prove_environment.sh vtx_rdpath_dirty_reads.sv WORK``
     - PASS, with an AXI4 host

The mutants check counts both as survivors, since its own proof is about a minute long and has no environment. The draw with ``--seed 2`` therefore still catches 25 of 30, under the bar of 26, and the row stays open.

Assumptions
-----------

The interface specification leaves these points open, and the model takes the reading given here:

- The virtio-net header carries ``flags`` at byte 0, ``csum_start`` at bytes 6 and 7 and ``csum_offset`` at bytes 8 and 9, little-endian. The checksum is the usual folded sum, so all-zero data gives 0xFFFF.
- A chain of at most 12 bytes counts as L = 0 and is dropped.
- A queue whose chain was dropped keeps taking heads.
- ``len`` of a packed descriptor counts the header.
- The wrap counter is 1 from enable until n mod S next returns to 0.
- ``ERROR_COUNT`` counts every R beat and every B response with an error.
- After a core reset, a disabled queue with nothing in flight accepts its registers even when ``Q_LAST_AVAIL`` and ``Q_USED_INDEX`` differ, since software must program it again.
- A register request raised in the first cycle after ``rst_reg_n`` rises is served without ``reg_err``.
- A flush requested while another is busy is a flush of its own, so the bit reads 1 until the marks of every guest write with a response before the second request are written back.
