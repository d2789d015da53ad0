Plan
====

``vtx`` is the virtio-net transmit engine of the DPU network-emulation tile, one for each 400 GbE port. It takes doorbells for 256 split virtqueues, prefetches their avail-ring heads, walks each descriptor chain into a shared window and reads the frame data from host memory over a 512-bit AXI4 master. Each transmit lane reorders the read data in its staging buffer, strips the 12-byte virtio-net header, inserts the partial checksum and passes whole frames to the merge, which drives the 512-bit AXI4-Stream to the switch pipeline. For each frame the block writes a used entry for the guest, a packed-format copy into the hypervisor's shadow ring and the used index, and marks the guest pages that it wrote in a dirty bitmap. It is closed flat on ASAP7 cut to seven metal layers (M1 to M7), at 1.4 GHz. Two designs are built from the same RTL: ``vtx`` at three lanes, with 32 SRAM macros and 152,343 cells in its final layout, and ``vtx4`` at the four lanes of the plan, with 38 macros and 168,037 cells in the final layout of its release run (see Size).

The behaviour at the ports and registers is specified in Interface, and the boundaries between units in Unit interfaces. This page gives the structure, the clocking, the floorplan and the budgets behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 714 ps (1.4 GHz)
     - 4 ns (250 MHz)
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, timed as an input
     - 1

The two clocks are asynchronous to each other. Everything runs on ``clk_core`` except the register port and its end of the register handshake, which run on ``clk_reg``. Register accesses cross to the core by a toggle handshake through two-flop synchronizers (``vtx_sync``), with the request and answer words held stable until the toggle has been seen. Setup must be met at SS (0.63 V, 100 C) and hold at both SS and FF, with the uncertainties of the sign-off limits and 5% OCV.

Both clock ports are driven in ``shift``. There are 16 scan chains. Chains 0 to 14 shift on ``clk_core`` and chain 15 on ``clk_reg``. Each chain stays in one clock domain, so no lockup latch is needed. ASAP7 has no scan flop with an asynchronous reset, so no flop outside the three reset synchronizers has one, and the synchronizer flops stay out of the chains. While ``scan_mode`` is high the synchronized resets are held inactive, so the shift clock reaches every flop unhindered. The scan ports are present in the RTL with ``scan_out`` tied low. Flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. ``scan_en`` is driven through a buffer tree to the SE pins of every scan flop and clock gate. In ``shift`` it is timed as an input of both clocks with the 2.5 ns port budget, so that the tree and the turn between shift and capture are checked, while ``scan_mode`` is held at 1.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each is synchronized in its own domain alone, and ``rst_core_n`` has a second synchronizer on ``clk_core`` that drives only the port gates, so there are three (``u_core_reset_sync``, ``u_port_reset_sync``, ``u_reg_reset_sync``). Each is two flops with asynchronous assertion and release after two edges of its clock, except the port copy, which has three. The two copies on ``clk_core`` may resolve the same release a cycle apart, and the third flop keeps a port gate from opening before the units behind it leave reset. The synchronous reset of every unit is taken from them. A synchronized reset falls without a clock, so flops of its own domain may take the fall on different sides of an edge. They are all reset at the next edge, but flops of the other domain are not, so no reset reaches the other domain directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Register domain
   * - ``rst_core_n`` alone
     - every pipeline, the queue enables and error flags, held heads, counters, global registers and coalesced dirty marks are cleared, and SRAM contents are kept
     - the register side sees the reset through the handshake, clears its end, and answers requests at once with ``reg_err`` without forwarding them
   * - ``rst_reg_n`` alone
     - nothing is reset, an access that has crossed runs to its end, and traffic and queue state carry on
     - the port's request flop, state and answer are cleared, the request toggle, request words and synchronizers are kept, and an acknowledge in progress is lost
   * - both
     - as for ``rst_core_n``
     - as for ``rst_reg_n``

The core reset clears both toggles of the handshake, and the register reset neither. If one end alone were cleared, the core could repeat the last access or run one that nobody issued, and the register side could see a false acknowledge.

- The register side sends a request only while it sees the core end ready and its synchronized acknowledge toggle equal to its request toggle. It loads the request words in the same edge as it flips the toggle, and no reset clears them.
- The core end keeps a ready flag (``core_alive``), which the core reset clears at its first or second ``clk_core`` edge and which reaches the register side through its own two-flop synchronizer. While the register side sees it low, it refuses every request, answers a waiting one with ``reg_err`` and holds its request toggle at 0.
- The core end holds its acknowledge toggle while the core reset lasts and clears it at the first edge after the reset ends. The flag rises at that edge at the earliest, and only once the synchronized request toggle reads 0, so no request from before the reset is taken. The two cross on separate synchronizers and can arrive a ``clk_reg`` edge apart. The register side then still sees the old acknowledge toggle for one edge after it sees the flag, and the equality rule holds the first request back for that edge, so it is not answered falsely.
- The register reset clears only the port's request flop, state machine and answer. It keeps the request toggle, the request words and both synchronizers, and never reaches the core end. An access that has crossed therefore runs to its end with its own words, so a write takes effect whole, and its acknowledge is dropped. The equality rule holds the next request until that acknowledge toggle has arrived.

A core reset is a device reset, because neither AXI4 nor the stream can abort a transfer in flight. The host-DMA block's AXI port and the switch pipeline's stream input must be reset with it. Indices, bases and shadow state live in SRAM, which no reset reaches, so software programs each queue again before it enables it. The rules as seen at the ports are given in Interface, Resets.

Every ``valid`` and ``ready`` output of the core domain (``db_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``tx_axis_tvalid``) is gated after its port register by the port copy of the synchronized core reset. That reset asserts without a clock, so no port takes or offers a transfer from the first moment of a reset, even though the port register itself is only cleared at the next edge. On the register side ``reg_ack`` is likewise held low while ``rst_reg_n`` is low.

The minimum low time is the same for both resets. Both clocks must run while a reset is low.

- Every synchronizer asserts without a clock, and holds its reset for at least two more edges of its own clock after the input rises. Every flop with a reset clears at one edge, so the pipelines need no time beyond that. The dirty table, which no reset reaches, is written empty in 128 cycles after the release.
- The handshake sets the length. Until the register side sees the flag low it may still send a request, which the core end, being in reset, does not take. That request and then the cleared request toggle must reach the core end before the flag can rise again. Otherwise the core end would run a request that was refused, or raise the flag late. The flag can first rise at the third ``clk_core`` edge after ``rst_core_n`` rises, from the request toggle synchronized at the second, so the chain below may end one ``clk_core`` period after the reset input rises.
- The register side sees the reset begin at most 13.4 ns after ``rst_core_n`` falls (flag cleared and synchronized). It sees the end at most 14.9 ns after ``rst_core_n`` rises (two or three edges of the core's synchronizer, one for the flag, three ``clk_reg`` periods), also when both resets are released together, since the register reset leaves the handshake alone.
- A register reset needs only one ``clk_reg`` edge, and takes the same minimum.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - ready flag cleared (two ``clk_core`` cycles)
     - 1.4 ns
   * - its synchronizer on ``clk_reg`` (up to three periods)
     - 12 ns
   * - request toggle cleared (one ``clk_reg`` period)
     - 4 ns
   * - its synchronizer on ``clk_core`` (up to three periods), less the period after the reset input rises
     - 1.4 ns
   * - margin
     - 1.2 ns
   * - one edge for each synchronous reset
     - inside the above
   * - minimum low time, either reset
     - 20 ns

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module (instance)
     - Job
   * - Registers
     - ``vtx_regs`` (``u_regs``)
     - register port on ``clk_reg``, toggle handshake to the core, global registers, idle check before a per-queue write
   * - Queue context
     - ``vtx_qctx`` (``u_qctx``)
     - four context words a queue in four macros, queue enables and error flags in flops
   * - Doorbell and avail fetch
     - ``vtx_avail`` (``u_avail``)
     - doorbell port, index rule, avail ``idx`` and head reads, up to eight held heads a queue, heads handed to the walk
   * - Descriptor walk
     - ``vtx_walk`` (``u_walk``)
     - eight chain contexts, descriptor window, chain checks and drops, frame requests to the lanes, buffer reads split at max-read-request boundaries
   * - Read path
     - ``vtx_rdpath`` (``u_rdpath``)
     - AR arbitration and port register, 64 buffer-read tags, R routing by ID, byte rotator, a six-entry skid buffer shared by the lanes
   * - Transmit lane
     - ``vtx_lane`` (``g_lane[l].u_lane``, ``LANES`` of them)
     - eight frame slots, staging by frame offset, checksum, header strip, one row a cycle out, completions in order
   * - Output merge
     - ``vtx_merge`` (``u_merge``)
     - gearbox a lane, round-robin grant of whole 64-byte words, stream port registers
   * - Commit
     - ``vtx_commit`` (``u_commit``)
     - used entries, packed shadow descriptors and used index, batched by queue, retired in order, shadow state
   * - Dirty logger
     - ``vtx_dirty`` (``u_dirty``)
     - coalescing table, bitmap word write-back by read, OR and write, flush
   * - Write path
     - ``vtx_wrpath`` (``u_wrpath``)
     - AW and W arbitration between commit and dirty, B routing by ID
   * - Wrappers
     - ``vtx_sram_*``, ``vtx_sync``, ``vtx_reset_sync``
     - every macro and synchronizer (the RTL has no clock gate, and synthesis gates wide registers)

Queue context
-------------

Each queue has four 64-bit context words, one in each ``u_wordN`` macro of the queue context. Every word has one owner that writes it during operation.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
     - Written by
   * - 0
     - 63:48, 47:0
     - ``last_avail``, descriptor table base
     - avail fetch
   * - 1
     - 63:48, 47:0
     - doorbell index D, avail ring base
     - avail fetch
   * - 2
     - 63:48, 47:0
     - used index last written, used ring base
     - commit
   * - 3
     - 3:0
     - log2 of the ring size
     - registers

The registers reach a word only in a cycle in which its owner does not access the macro, and they write bases and indices only while the queue is idle (see Interface, Register port). The macros have no write mask, so a word is always written whole, and this rule is what keeps a read-modify-write from losing an update. The doorbell index D and ``last_avail`` sit in words of the same unit, because the doorbell check and the hand-off of a head both read them. The shadow state (shadow base, completion count n, ring size and wrap counter) is held by the commit unit in ``u_shadow_base`` and ``u_shadow_state`` under the same access rule.

Doorbells and prefetch
----------------------

A doorbell moves D forward only when ``(X - D) mod 65536`` lies between 1 and the ring size, so a late doorbell carrying an older index has no effect. A head is held only for a slot below an avail index that the block has seen, either D or the ring's ``idx`` field read ahead of the heads. A head read before its publication would belong to the previous lap and must not be used. Both rules are stated in full in Interface, Doorbells and queue processing.

A prefetch hit happens when the guest publishes entries ahead of its doorbells, so that the queue's next head is already held when the doorbell arrives. On a hit the first descriptor read must be at the AR port within 6 cycles of the doorbell handshake. Four of those cycles are fixed registers (the doorbell port register, the SRAM address, the SRAM output register and the AR port register). The index check, head select and the carry-select add of table base + 16 x head therefore share one cycle, and the walk's context allocation and the read path's arbitration register share the next. Those two cycles also carry the distance from the south-edge doorbell pins to the AR pins on the notch. The cycle table is in Unit interfaces, Avail fetch.

On a miss the avail fetch reads ``idx`` and then the group of eight heads, which costs two memory round trips. With the AR channel idle, the ``idx`` read reaches the AR port 7 cycles after the doorbell, the heads read 8 cycles after the ``idx`` beat, and the first descriptor read 11 cycles after the heads beat. The ``idx`` beat waits one cycle in an index register for its tag's fields, which keeps the tag select off the count adders. A miss therefore takes 26 cycles plus two read latencies. The stages are listed in Unit interfaces, Avail fetch.

Descriptor walk
---------------

The walk has eight chain contexts. Context c owns window entries 64c to 64c + 63 of the 512-entry window (two banks of 128-bit entries, four macros). A context is allocated to each head and reads the chain one descriptor a read, each a 64-byte beat with read ID 0x10 + c, of which it keeps the descriptor's 16 bytes. The next read reaches the AR port 5 cycles after a descriptor's beat. It follows ``NEXT`` until a descriptor without it, or until a drop condition. Only after the whole chain is in the window does it ask the queue's lane (``q mod LANES``) for a frame, and a context may ask only once every older context of the same queue has been granted. This keeps avail order within a queue, because a lane sends its frames in grant order. A request that its lane cannot grant at once is withdrawn and tried again after the other ready contexts, so a chain never waits for another lane. The first context withdrawn from a lane then holds the lane until it is granted, and no other context asks that lane meanwhile. Without the hold, smaller frames of other queues could take every row that comes free and pass a larger frame over for as long as they keep coming. A holder waits at most for the frames already in its lane to leave. The hold passes in round-robin order, so a ready context of a held lane waits for at most seven holds before its own.

Once the lane has granted the frame, the context's descriptors are read back from the window and the buffer reads issued in chain order, split so that none crosses a multiple of the max-read-request size (``64 << CONTROL.mrrs``, at most 4 KB, so no read crosses a page either). The context is freed when its last descriptor has been read back, ahead of its last buffer reads. A single-descriptor chain's buffer read reaches the AR port 13 cycles after its descriptor's beat. The read path gives each buffer read one of 64 tags (IDs 0xC0 to 0xFF). Because a window share is static and a longer chain is dropped, a context never waits for window space held by another.

A chain is dropped when it has more than 64 descriptors, when its frame is empty or over 4,096 bytes after the header, or when it holds a malformed descriptor or an error response (the full list is in Interface, Frames). The 64-descriptor limit is a context's window share, and it also ends a descriptor loop of zero-length buffers, which the byte limit alone would never catch. A dropped chain is completed with length 0, counted in ``DROP_COUNT`` and flags its queue.

Lane staging and merge
----------------------

Each lane stages frames in three banks of 128-bit rows, each bank two ``fakeregfile_128x64`` macros wide (``u_low`` for bytes 0 to 7 of a row, ``u_high`` for bytes 8 to 15). Row r of the lane is in bank ``r mod 3`` at address ``r / 3``, which gives 384 rows (6 KB). The lane has eight frame slots.

- A frame is granted a slot only when a slot is free and all its ``ceil(L / 16)`` rows can be reserved. Space is taken from a ring of rows in grant order and given back in the same order as frames leave. The largest frame (256 rows) always fits an empty lane, and two partly read frames cannot fill a lane and wait on each other.
- Read beats arrive rotated to their frame offset and are written there, in any order. A beat covers up to five rows. Rows 0 to 2 of a beat are written in one cycle and rows 3 and 4 in the next, one row a bank, so a lane takes a full beat every second cycle (32 bytes a cycle). Header bytes go to the slot's header fields. The ones' complement sum of every byte written is accumulated in the slot, which is independent of arrival order.
- The oldest slot is read once all its bytes are in, one row a cycle, followed by one idle cycle. As the rows stream out, the sum of the bytes below ``csum_start`` is subtracted from the total, and the complement is inserted at ``csum_start + csum_offset``. Read, bank, pick, sum, delay, checksum and output registers put a frame's first row at the merge 11 cycles after the lane's last write of the frame, and the merge puts a word on the stream 2 cycles after it takes the word's last row.

The merge has a two-word gearbox for each lane and grants whole 64-byte words round-robin among the lanes that have one ready. ``tx_axis_tid`` carries the lane number. Words of different lanes interleave at word boundaries, while the words of one lane form whole frames in order, so the switch pipeline reassembles frames by ``tid``. The stream port registers sit at the west pins.

Commit and dirty logging
------------------------

Completions of a queue retire in avail order. The used index written is one past the last completion whose used entry and packed descriptor, and those of every earlier completion, have their write responses. A queue has at most one used-index write in flight, and later completions coalesce into the next one, so the guest's index never runs ahead of the shadow ring and never steps back. Writes are gathered a queue at a time into batches whose used entries start in one 64-byte line and whose descriptors lie in one line, so a batch is at most four completions. Every write is one beat on a 64-byte aligned address, so none crosses 4 KB, and a used entry that straddles a line gets a second write for its length. Twelve batch slots keep up with the port rate when every frame is for another queue and write responses take up to about 330 cycles, and an eight-entry used-index table up to about 230 cycles. The workload's responses after 64 to 256 cycles, drawn uniformly, stay well inside both on average, but a host that answers every write after 256 cycles holds retirement to about one frame every 34 cycles. The shadow index and wrap-counter update is a one-cycle loop in flops with a bypass ahead of the macro read, so one queue can commit every cycle. The commit specification gives the details.

The dirty logger marks each 4 KB page of a guest write only after the write's B response, so a mark cannot reach the bitmap before the data that it covers. Marks are coalesced by half bitmap word, 32 pages an entry, in a 128-entry table that holds each entry's valid bit, tag and mask in its macro. A word is written back by reading it, OR-ing the marks in and writing it, from one of four write-back slots. Each tile has a bitmap of its own, because two tiles doing a read, OR and write on one word would lose each other's marks. Software exchanges and ORs the tiles' bitmaps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Macro
     - Wrapper
     - Instances
   * - Lane staging
     - 6 a lane (18 at three lanes)
     - ``fakeregfile_128x64``
     - ``vtx_sram_rf_128x64``
     - ``g_lane[l].u_lane.g_bank[b].u_low``, ``u_high``
   * - Descriptor window
     - 4
     - ``fakeram_256x64``
     - ``vtx_sram_256x64``
     - ``u_walk.u_window_b0_low``, ``_b0_high``, ``_b1_low``, ``_b1_high``
   * - Queue context
     - 4
     - ``fakeram_256x64``
     - ``vtx_sram_256x64``
     - ``u_qctx.u_word0`` to ``u_word3``
   * - Shadow ring state
     - 2
     - ``fakeram_256x64``
     - ``vtx_sram_256x64``
     - ``u_commit.u_shadow_base``, ``u_shadow_state``
   * - Avail prefetch
     - 1
     - ``fakeram_256x128``
     - ``vtx_sram_256x128``
     - ``u_avail.u_prefetch``
   * - Commit staging
     - 2
     - ``fakeregfile_128x64``
     - ``vtx_sram_rf_128x64``
     - ``u_commit.u_staging_low``, ``u_staging_high``
   * - Dirty coalescing
     - 1
     - ``fakeram7_128x64``
     - ``vtx_sram_128x64``
     - ``u_dirty.u_table``

Each wrapper holds its macro as ``u_macro``. The count is 14 + 6 x ``LANES``, which is 32 at the three lanes set in ``vtx_pkg`` (38 at four). Both clocks of the two-port register files are ``clk_core``. The kit's model of ``fakeregfile_128x64`` has the wrong ports and ``fakeram7_128x64`` has only a stub, so we model every macro from its LEF and Liberty pins.

Pipeline budgets
----------------

Every port is registered next to its pins, and every macro output is registered before any logic. The table gives the time left inside one cycle before cell and wire delays, setup, skew and derates. The macro figures rest on the kit's typical-only view (218 ps clock-to-output, 50 ps setup and hold, derated by 10%), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Period (ps)
     - Taken (ps)
     - Left (ps)
   * - AXI4 port to or from its register
     - 714
     - 285 outside, 21 uncertainty
     - 408
   * - doorbell port
     - 714
     - 320, 21
     - 373
   * - stream port
     - 714
     - 357, 21
     - 336
   * - register port
     - 4,000
     - 1,800, 21
     - 2,179
   * - macro output to its register
     - 714
     - 240 clock-to-output, 21
     - 453
   * - register to macro input
     - 714
     - 55 setup, 50 early macro clock, 21
     - 588

Port budgets count from the mean clock arrival at the port registers, so the spread of those registers (see `Clock tree`_) comes out of the time left.

- Read data crosses the block in stages. The R port registers sit at the notch pins, and the tag table is read into a lookup register before one byte rotator, which serves all lanes because a beat belongs to one lane. Rotated beats wait in a six-entry skid shared by the lanes, whose head beat goes unregistered to its lane. Each lane registers it on arrival, so the arrival register and the head register form its queue of two beats, and the staging address, data and mask are registered again before the macro pins. The window is written from the walk's descriptor register, the stage after the R port register, and does not pass the rotator.
- A lane takes a full beat every second cycle (32 bytes a cycle) against the 16 bytes a cycle that it sends. ``m_axi_rready`` falls when the skid could not hold every beat still on its way, and a beat for a busy lane holds back the beats behind it.
- The merge pulls the rows of every lane to the west edge, which is why it sits in the middle band between the two lane groups.

Throughput
----------

A 400 GbE port carries 50 GB/s, which is 35.7 bytes a cycle at 1.4 GHz. The sign-off goal on the ``workload`` figure is 35.8 bytes a cycle.

A lane sends N rows of a frame in N + 1 cycles, so it gives 16 x N / (N + 1) bytes a cycle. The workload's chains are 1,036 bytes, which leaves L = 1,024 frame bytes after the header, N = 64 rows and 15.75 bytes a cycle a lane. The merge sends at most one 64-byte word a cycle.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Lane output (bytes a cycle)
     - Stream (bytes a cycle)
   * - 2
     - 31.5
     - 31.5
   * - 3
     - 47.3
     - 47.3
   * - 4
     - 63.0
     - 63.0
   * - 5
     - 78.8
     - 64

Two lanes, which the requirements accept, fall below the port rate and are not used. A queue always uses lane ``q mod LANES``, so a single queue of 1,024-byte frames is held to 15.75 bytes a cycle, and the port rate needs traffic spread over at least three lanes' queues.

The ``workload`` figure is the lower of two rates, both measured with ``tx_axis_tready`` always high, ``CONTROL.mrrs`` at its reset value and one 1,036-byte descriptor a chain in a 64-byte aligned buffer. The host returns read data 64 to 256 cycles after the AR handshake, drawn uniformly for each burst, and interleaves the beats of different IDs at random, in order within an ID. The two phases differ in the guest and in the write responses:

- All 256 queues get two chains each, rung back to back. A write response comes 1 to 40 cycles after the last beat of its write. The rate is taken from the eighth to the seventh eighth of the frames.
- Four queues a lane (4 x ``LANES`` queues) have rings of 256 that the guest keeps full. As soon as a used index frees slots, the guest publishes new chains there and rings with the new avail index, and doorbells are at least four cycles apart. A write response comes 64 to 256 cycles after the last beat of its write. The rate is taken over 30,000 cycles after 6,000 cycles of warm-up.

When the last row of a frame is partial, a lane can offer more words than the merge can send. The reachable rate for frames of L bytes is then ``min(LANES x L / (N + 1), L / ceil(L / 64))``, which is the ideal that the ``merge`` figure is compared with.

The walk must also keep up. A context holds a single-descriptor chain for about one read latency (about 160 cycles on average) plus a few cycles to request the frame and issue its reads, so eight contexts finish a chain about every 20 cycles, or about 51 bytes a cycle for 1,024-byte frames. Each further descriptor of a chain costs another read latency, because the walk reads one descriptor a read. If every read took 256 cycles, eight contexts would give one chain every 32 cycles, or 32 bytes a cycle, so the result depends on the host's latency spread as well as on ``LANES``.

A context that waits for room in a full lane is lost to the walk for that time, so the rate needs the heads of every lane's queues in turn. The avail scheduler serves the queues round-robin and keeps its place while the walk has no free context, and a frame request that its lane cannot grant is withdrawn, so a full lane holds back only its own queues. When a few queues a lane keep their rings full, consecutive frames belong to different queues and every completion is a batch of its own, so the commit unit must post a batch a frame while the write responses are outstanding (see Commit and dirty logging).

A host that returns each burst whole, oldest first, gets less, and the figure does not cover it. A lane takes a full beat every second cycle, and the shared skid holds every lane behind a beat for a busy lane, so back-to-back bursts of one lane pass at about 32 bytes a cycle, below the port rate.

Size
----

``LANES`` is set for each design in its configuration header, 3 for ``vtx`` (``config/vtx``) and 4 for ``vtx4`` (``config/vtx4``). The plan asked for about 78,000 placed cells, with a sign-off ceiling of twice that. The first syntheses gave about 126,000 cells at four lanes, more than the 110,000 that sign-off was then expected to fit on this machine, so ``vtx`` was built at three lanes (run record Sizing by the first syntheses). Both designs are now about twice the planned size:

.. list-table::
   :header-rows: 1

   * - Design
     - Lanes
     - Macros
     - Synthesized cells
     - Placed cells
     - Final cells
   * - ``vtx``
     - 3
     - 32
     - 122,944
     - 137,574
     - 152,343
   * - ``vtx4``
     - 4
     - 38
     - 140,179
     - 156,394
     - 168,037

Placed cells include the scan flops, taps, port buffers and the repairs after placement, and final cells also the clock tree, hold buffers and the ECO. The counts for ``vtx`` come from run M and those for ``vtx4`` from its release run, run 4E; its first pass, whose hold repair added more buffers, had 174,637 final cells (Runs). The plan's first estimate of 10,000 um2 of standard cells compares with 33,125 um2 synthesized at three lanes and 37,504 um2 at four, of which registers are 35,195 and 40,574 cells.

The Floorplan document derives each outline from the first synthesis of its design and the heights of the macro groups.

Floorplan
---------

The outline is a 2:1 box, W wide and H tall. The host-DMA block sits in a notch from 0.6 W to W and from 0.5 H to H, which has no rows, cells, straps or routing. Data enters at the notch corner (0.6 W, 0.5 H) and leaves at the west edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - AXI4 AR and R
     - notch, vertical edge
   * - AXI4 AW, W and B
     - notch, horizontal edge
   * - AXI4-Stream
     - west
   * - doorbell, register port, scan, clocks and resets
     - south

Every macro has its signal pins on its west edge (M4) and horizontal M4 supply stripes, so macros are placed in R0 or MY only. They stand in mirrored pairs facing a shared pin channel of 8 to 10 um, and a lane's six staging macros are three such pairs in a row.

- Upper leg (left of 0.6 W, above 0.5 H): the first half of the lanes, rounded up (lanes 0 and 1), macros along the north edge and lane logic below them.
- Lower left (left of about 0.4 W, below 0.5 H): the remaining lanes (lane 2 at three lanes), macros along the south edge and lane logic above them.
- Middle band (near 0.5 H, from the west edge to 0.6 W): the read path hub at the notch corner with its skid buffer, and the merge along the west edge beside the stream pins.
- Lower middle: doorbell, avail fetch, queue context and registers, next to their south pins. The avail prefetch macro is 84 um tall and does not fit a half-height region, so it stands where the full height is available.
- Lower right (right of 0.6 W, below 0.5 H): walk and window, commit, shadow state, dirty logger and write path, under the AW, W and B pins.

The power grid uses M1 rails and M5 straps, which also run over the macros to cross their M4 stripes. M6 straps take at most 20% of the M6 tracks and M7 straps at most 30% of the M7 tracks, because signals share both layers. Each rail is fed through bumps on a 50 um grid, the two rails offset by half a pitch, and each bump lands on a 20 um square pad above M7. The IR sources are the M7 strap points under each pad. Macros alone draw 58.5 mW in the sign-off model, so the power density is about 2 W/mm2 (estimate), and the static drop is derived before the M6 and M7 split is fixed. M7 straps are wide under the pads, and the staging macros are spread over several bump cells. Block sizes, channels, strap widths and pitches are given in Floorplan.

Clock tree
----------

``clk_core`` enters on the south edge. The plan put it below the centroid of the L (x = (0.5 - 0.2 x 0.8) / 0.8 W = 0.425 W), so that the tree reaches both legs and the lower right with similar insertion delay. That stretch of the edge lies under the queue context, so the pin stands at the west end of the south strip beside it, 0.20 W in ``vtx`` and 0.37 W in ``vtx4`` (see Floorplan). ``clk_reg`` enters on the south edge as well and only drives the register unit, its synchronizers and scan chain 15.

- Macro clock pins hang on the register tree but are tapped early by about their hold time (about 50 ps). This gives each macro input its hold margin without a string of hold buffers on each of the roughly 4,700 inputs, at the cost of the same time on the register-to-macro paths.
- Port registers at the three pin edges must see their clock within 30 ps of the mean, which is the sign-off bar on ASAP7. They are balanced on purpose.

Verification
------------

The specification and a reference model come before the RTL. The model predicts the stream frames in the order of each lane, the used and shadow ring contents, the used index writes and the dirty bitmap. Two Murphi models check the commit and dirty units before their RTL is written: one of the messages of commit ordering and dirty write-back with out-of-order B responses, and one of the commit pipeline cycle by cycle with its shadow index loop and bypass. They run with ``make model``, outside CI.

The self-checking top-level testbench is written from this specification by another author than the RTL's. Its host model answers reads after 64 to 256 cycles, in any order across IDs and with interleaved beats. The runs are ``workload``, ``merge``, ``latency``, ``chains``, ``loops``, ``stale``, ``order``, ``dirty``, ``regs``, ``reset_core``, ``reset_reg`` and ``reset_both``. The ``workload`` run gives the throughput figure and the activity for power, ``merge`` the merge efficiency, and ``latency`` the worst doorbell-to-AR count over prefetch hits. The Testbench document describes each run and its checks. Design review findings and the runs that cover them are listed in Design review.

Estimates
---------

The following figures are estimates until a run measures them:

- timing through the macros, which rests on typical-only views
- the cell count, the area and the first outline
- the power density and every IR figure before the layout's own analysis
- the throughput and walk rates above, until the ``workload`` and ``merge`` runs report them
