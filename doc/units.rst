Unit interfaces
===============

The top (``vtx``) connects the units below. Every signal is on ``clk_core`` unless it is named for ``clk_reg``. Every unit takes ``reset``, the synchronous core reset, active high, which is the inverse of the synchronized ``rst_core_n`` and asserts asynchronously. Handshakes are valid and ready, and a transfer happens in a cycle in which both are high. A valid, once raised, is held with its fields stable until the transfer. The one exception is ``frame_valid`` from the walk to a lane, which is withdrawn when the lane does not grant it in time (see `Descriptor walk`_). The top gates each ``valid`` and ``ready`` port output with a second copy of the core reset synchronizer (``u_port_reset_sync``), so units drive their port registers without that gating.

Widths and codes are in ``vtx_pkg``. The instance names of the macros are fixed, because the floorplan script finds them by name (see `Memories`_).

In the cycle tables below, cycle 0 is the cycle of the event named first, and each row gives the work of one cycle. A register named as loaded or registered in cycle k is valid in cycle k + 1. Every figure is for an idle unit, and stalls only add cycles.

Read path
---------

``vtx_rdpath`` owns the AR and R port registers. Its storage is all flops: the arbitration register, the 64-entry tag table, the lookup register and a six-entry skid buffer of rotated beats.

- Requesters, in fixed priority: descriptor reads (``wd_ar_*``, ID 0x10 + tag, one beat at ``wd_ar_addr`` rounded down to 64 bytes), avail reads (``av_ar_*``, ID tag, length given), dirty reads (``dt_ar_*``, ID 0x20, one beat at the address rounded down), buffer reads (``dr_*``). The descriptor request is taken in the cycle that it is raised (``wd_ar_ready`` high when the AR arbitration register is free), because it is on the doorbell latency path.
- A buffer read ``dr_*`` gives lane, slot, ``dr_offset`` (chain offset of the first byte, header included), ``dr_addr`` and ``dr_bytes`` (1 to 4,096, never crossing 4 KB). The read path takes the lowest free of 64 tags, chosen a cycle ahead, records the fields in the tag table a cycle after the request, and issues ID 0xC0 + tag with ``arlen = ceil((addr mod 64 + bytes) / 64) - 1``. A tag is freed when its last beat is in the R port register.
- The AR port register loads only while it is empty, so neither a requester's ready nor its enable depends on ``m_axi_arready``. The port therefore issues at most one read every two cycles.
- The R port register drives ``r_id``, ``r_data``, ``r_resp`` and ``r_last`` to every consumer, with ``av_r_valid`` (ID 0x00 to 0x07), ``wd_r_valid`` (ID 0x10 to 0x1F) or ``dt_r_valid`` (ID 0x20) high in the cycle of the beat. These consumers must take one beat a cycle.
- A buffer beat k of a read is turned into a lane beat. ``beat_base`` is the signed frame offset of beat byte 0, which is ``offset - 12 - (addr mod 64) + 64 k``. Bytes are rotated left by ``beat_base mod 64``, so the byte with frame offset f sits at position ``f mod 64``. ``beat_mask`` marks, at rotated positions, the bytes that lie inside the read's range. ``beat_bytes`` is their count. ``beat_error`` is high if ``rresp`` is not OKAY. Header bytes have frame offsets -12 to -1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - AR side
     - R side (buffer beat)
   * - 0
     - request valid, arbitration register loads
     - beat taken at the port
   * - 1
     - arbitration register, AR port register loads (``arlen`` of a buffer read computed here)
     - R port register, consumer valids, tag table read into the lookup register
   * - 2
     - ``m_axi_arvalid`` high
     - lookup register: beat rotated into the skid, next beat's base written back
   * - 3
     -
     - head beat offered to its lane

Rotated beats wait in the skid in arrival order. The head beat is offered to its lane with ``beat_valid[lane]`` held high, and leaves in a cycle in which that lane's ``almost_full`` is low. A beat for a busy lane therefore holds back the beats of every other lane behind it. ``m_axi_rready`` is a register that stays high only while the skid has room for every beat that can still arrive: those in the skid after this cycle, in the R and lookup registers, the one at the port and one more. An assertion checks that no beat finds the skid full.

``read_error_event`` pulses for each read beat of any ID with an error response, one cycle after the beat, and ``ERROR_COUNT`` counts it.

Avail fetch
-----------

``vtx_avail`` owns the doorbell port register, queue-context words 0 and 1 (read and write) and word 3 (read only), and the prefetch memory (``u_prefetch``, one row of eight heads a queue, slot s at position s mod 8). In flops it keeps a held count for each queue (0 to 8, 14 while a fetch is in flight, 15 after a failed avail read), a pending flag for each queue, eight fetch tags, the pipeline registers, a deferred word write and a fill register.

- Word 0 holds the descriptor table base in bits 47:0 and ``last_avail`` in bits 63:48. Word 1 holds the avail ring base in bits 47:0 and the doorbell index D in bits 63:48. Word 3 holds the ring size's log2 in bits 3:0.
- It hands heads to the walk on ``head_*``: queue, descriptor index, ``head_desc_addr`` (table base + 16 x index), table base and size log2. ``head_*`` comes from a register.
- ``db_ready`` is a flop, set for the next cycle only when no doorbell is taken, no scheduler issue happens or is given the next cycle (``service_slot``: a candidate with the read and decide stages empty), no fill could need the prefetch port in the cycle after, and neither hold counter is about to read 15. A doorbell taken therefore always issues in the next cycle, and the scheduler issues only while ``db_ready`` is low, so its descriptor or ``idx`` read reaches the AR port before the next doorbell's.
- Two 4-bit counters hold doorbells back: ``busy_run`` counts cycles in a row with an issue or a word write and ``service_wait`` cycles in which the scheduler's candidate waited. While either reads 15, ``db_ready`` is low. ``busy_run`` clears in a cycle that leaves words 0 and 1 free, which the register port can then take, and ``service_wait`` when the scheduler issues or has no candidate.
- It issues avail reads on ``av_ar_*`` with tags 0 to 7 (one queue a tag, so at most eight queues fetch at once), one beat each at a 64-byte aligned address, and takes their beats on ``av_r_valid``.

Every operation, a doorbell or a queue chosen by the service scheduler, runs through one pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - words 0, 1 and 3 and the prefetch row are addressed. A doorbell issues in the cycle after its handshake and takes the ports ahead of any write. The scheduler issues while ``db_ready`` is low, with no doorbell in the port register, no write or fill waiting, no operation in the decide stage and none of its own in the read stage.
   * - read
     - macro read. The held count and the queue's enable are sampled, and the newest ``last_avail``, D and held count of the same queue are taken from the decide and retire stages and the deferred write. An ``enable_set`` in this cycle marks the operation as one for a disabled queue, because the enable rises a cycle later and the count is cleared after it was sampled.
   * - decide
     - the D rule, head select and the carry-select add of table base + 16 x head. A held head is taken into ``head_*``, or with no head held a fetch is started.
   * - retire
     - words 0 and 1, the held count and the pending flag are written, and only for an operation that found its queue enabled. The held count is written only when a head was taken or a fetch started, and the pending flag only with a held count of 0 to 8. An operation that sampled 14 (fetch in flight) or 15 writes neither, so a fill or a failed beat written meanwhile stands. A word write that loses the port to a doorbell waits in the deferred register, and two writes for one queue merge there. The scheduler's rule keeps another queue's write out of the deferred register whenever a doorbell issues with a write due, and an assertion checks it.

Doorbell cycle table on a prefetch hit (cycle 0 is the doorbell handshake):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - ``db_valid`` and ``db_ready`` high
   * - 1
     - doorbell port register, issue: word and prefetch addresses driven
   * - 2
     - read: SRAM read and held count sampled, outputs registered at the end of the cycle
   * - 3
     - decide: index check, head select, carry-select add, ``head_*`` registered
   * - 4
     - walk allocates a context and raises the descriptor read, read path arbitration register loads
   * - 5
     - AR port register loads
   * - 6
     - ``m_axi_arvalid`` high at the port

This holds with the AR channel otherwise idle. A scheduler issue in the read stage's free cycle, or any cycle with ``db_ready`` low, sends its read to the AR port at least two cycles ahead of the next doorbell's.

On a miss the decide stage starts a fetch, which reads the ring's ``idx`` and then the heads. The ``idx`` beat passes a beat register, an index register that picks up its tag's fields, and a count register that computes the heads to hold before the heads read is requested. A heads beat is written to the prefetch row, with its held count, from the beat register, or waits in the fill register while an operation takes the port. A waiting fill is written in the next cycle, or a cycle later when a failed read's beat takes the held-count write, because no doorbell issues in the cycle after another and the scheduler waits for fills. ``db_ready`` is low in a cycle after one in which the fill register would be full with an avail beat in the R port register, so a doorbell never issues while the fill register is full and a heads beat is in the beat register, no beat is lost, and an assertion checks it. The queue is then served by the scheduler.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - doorbell handshake
     - ``idx`` read at the AR port
     - 7
   * - ``idx`` beat at the R port
     - heads read at the AR port
     - 8
   * - heads beat at the R port
     - first descriptor read at the AR port
     - 11

So on a miss the first descriptor read reaches the AR port 26 cycles after the doorbell, plus two read latencies (AR handshake to R handshake).

- ``avail_busy`` is high, one cycle after ``busy_queue`` changes, while the queue named by ``busy_queue`` has an avail read in flight, a heads row in the fill register, or a word write in the retire stage or the deferred register. An operation of a disabled queue writes nothing, so a doorbell for it does not count.
- ``avail_error_valid`` flags a queue whose avail read returned an error. Its held count goes to 15, and the queue takes no more heads until ``enable_set`` clears the count, that is until it is enabled again.

Queue context
-------------

``vtx_qctx`` holds four ``vtx_sram_256x64`` (``u_word0`` to ``u_word3``), the queue enables and the error flags. For each word the owner drives ``ce``, ``we``, ``addr`` and ``wdata`` straight to the macro. Read data is registered, so ``wordN_rdata`` is valid two cycles after the cycle with ``ce`` high. The owners are the avail fetch for words 0 and 1, the commit unit for word 2, and the avail fetch reads word 3. The registers reach a word through ``ctx_*`` only in a cycle in which its owner's ``ce`` is low. ``ctx_ready`` is high in that cycle, and ``ctx_rvalid`` two cycles later. ``queue_enable`` and ``queue_error`` are flop vectors. ``enable_set``, ``enable_clear`` and ``error_clear`` act on ``enable_queue``. The error flags are set by ``avail_error_*`` and ``walk_error_*``, and a new error wins over a clear in the same cycle.

Descriptor walk
---------------

``vtx_walk`` holds eight chain contexts in flops and the descriptor window (``u_window_b0_low``, ``u_window_b0_high``, ``u_window_b1_low``, ``u_window_b1_high``, each ``vtx_sram_256x64``). Context c owns window entries 64c to 64c + 63. Even entries are in bank 0 and odd entries in bank 1, both at address ``{c, entry[5:1]}``. A queue of the contexts in grant order (eight entries, flops) sets the order of the buffer reads.

A context is allocated to each head and reads its chain one descriptor a read (tag = context, one 64-byte beat, of which it keeps the 16 bytes at the descriptor's address). It stores each descriptor and follows ``next`` until a descriptor without NEXT, or until a drop condition. The first read is raised from the head fields in the cycle of the allocation. Each later one takes this path:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - descriptor beat at the R port
   * - 1
     - R port register, 16-byte descriptor selected
   * - 2
     - descriptor register: checks, carry-select add of table base + 16 x ``next``, window write, context updated
   * - 3
     - next read raised, arbitration register loads
   * - 5
     - next descriptor read at the AR port

When the chain ends, the context asks the queue's lane (``q mod LANES``) for a frame with ``frame_*``. A context may ask only after every older context of the same queue has been granted, which keeps avail order within a lane. Ready contexts are picked round-robin, and the request is registered. ``frame_ready[lane]`` and ``frame_slot[lane]`` come from the lane in the same cycle. ``frame_rows`` is ``ceil(L / 16)``, ``frame_bytes`` the chain's byte count, and ``frame_drop`` asks for a completion without data (rows 0). The lane grants a request in the next cycle at the earliest, and the walk raises its next request two cycles after a grant, so it gets at most one frame every third cycle. A request that is not granted in its second cycle is withdrawn, so a context waiting for room in a full lane holds back only the later contexts of its own queue. The next request is raised two cycles after the last cycle of a withdrawn one at the earliest. A lane therefore sees ``frame_valid`` low for at least one cycle between two requests, and never grants on the fit that it registered for the previous one.

The first context withdrawn from a lane holds that lane (``lane_held``, ``ask_holder``) until it is granted. No other context of a held lane is picked (``ask_barred``), so the holder waits at most for the frames already in the lane to leave, while the contexts of other lanes go on being picked and granted. ``ask_barred`` is registered from the next hold state, and a context takes its lane's bar from its allocation on. When a hold ends the pick resumes after the holder, so the next holder of the lane lies between the last one and any context left waiting, in context order. A ready context of a held lane therefore waits for at most seven holds before its own.

After the grant the context's descriptors are read back from the window, at most one every third cycle, and each buffer is issued on ``dr_*`` in chain order, split at max-read-request boundaries (``64 << cfg_mrrs``). The first read of a buffer runs to the next boundary, and every later one but the last is a whole block.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage, single-descriptor chain
   * - 0
     - last descriptor beat at the R port
   * - 3
     - context done, picked, ``frame_*`` registered
   * - 4
     - ``frame_valid`` to the lane
   * - 5
     - ``frame_ready``, grant, context into the grant-order queue
   * - 6
     - grant-order queue read
   * - 7
     - window read
   * - 8
     - window macro outputs registered
   * - 9
     - bank selected, first split computed, context freed
   * - 10
     - split registered
   * - 11
     - ``dr_valid``, arbitration register loads
   * - 13
     - buffer read at the AR port

The context is freed once its last descriptor has been read back from the window, ahead of its last buffer reads, which carry their own lane, slot and offset to the read path. ``drop_event`` and ``walk_error_valid`` pulse once for each dropped chain, when the lane grants its completion.

Transmit lane
-------------

``vtx_lane`` holds 8 frame slots in flops, a beat queue of two entries (the arrival register and the head register, 512 bits each) and the staging memory: three banks ``g_bank[0..2]``, each of two ``vtx_sram_rf_128x64`` (``u_low`` for bytes 0 to 7 of a row, ``u_high`` for bytes 8 to 15). Staging row r of the lane is bank ``r mod 3``, address ``r / 3``. Space is allocated to frames in whole rows, in a ring of 384 rows, in the order of the frame grants. A slot is granted when a slot is free and the frame's rows fit. The fit is decided a cycle ahead, so ``frame_ready`` comes from registers and a request is granted in the cycle after it is raised at the earliest. Rows return to the ring a cycle after the last row read of their frame is issued.

Beats are written at their frame offsets. A beat covers up to five rows of the lane (five when it is not row aligned). The head register writes rows 0 to 2 of the beat in one cycle and rows 3 and 4 in the next, one row a bank, and skips a half with nothing to write. A full 64-byte beat therefore takes two cycles, and the lane takes at most 32 bytes a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write side
   * - 0
     - beat leaves the read path's skid (``almost_full`` low)
   * - 1
     - arrival register: rows decoded, ring row divided by 3, header bytes captured into the slot, partial sums of the beat's bytes
   * - 2
     - head register: rows 0 to 2 registered for the macros, received count updated with the beat's last write
   * - 3
     - rows 0 to 2 written, rows 3 and 4 registered, beat sum added to the slot's sum
   * - 4
     - rows 3 and 4 written

- Header bytes (offsets -12 to -1) are captured into the slot's header fields (``flags``, ``csum_start``, ``csum_offset``). The ones' complement sum of every frame byte written is accumulated in the slot, with even frame offsets as the high byte.
- ``almost_full`` is registered. It is high in a cycle in which the lane takes no beat, that is when both entries will be full and the head will not finish.
- A frame is complete a cycle after the bytes received equal ``frame_bytes``. The oldest slot's read context is prepared in registers every cycle, and the oldest slot, once complete, is read one row a cycle. A dropped slot is passed over at once.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read side
   * - 0
     - head register makes the frame's last write, received count updated
   * - 1
     - received count equals ``frame_bytes``, slot marked complete
   * - 2
     - read context prepared from the oldest slot
   * - 3
     - read context loaded
   * - 4
     - first row read issued (row i of the frame in cycle 4 + i)
   * - 5
     - macro output registered in its bank register
   * - 6
     - bank register due next copied to the pick register
   * - 7
     - the row's bytes below ``csum_start`` summed into the sum register
   * - 8
     - remaining sum updated, row moves to the row delay register
   * - 9
     - remaining sum folded, checksum registered with the row
   * - 10
     - checksum inserted, row output register loads
   * - 11
     - ``row_valid`` of the first row

The checksum is the complement of the folded remaining sum, inserted at ``csum_start + csum_offset`` and byte-swapped when ``csum_start`` is odd. A read is held while the bank register it needs is still full, and the output stages advance only while ``row_ready`` is high or the output register is empty.

- ``row_*`` gives one 16-byte row a cycle: ``row_bytes`` (1 to 16, 16 but in the last row), ``row_last``, and ``row_bad`` with the last row. After a frame's last row read the lane issues nothing for one cycle, so a frame of N rows takes N + 1 cycles.
- When a frame's last row has been taken (or at once for a dropped frame, in order with the other slots), ``done_*`` offers its completion from a register: queue, head, and length (``frame_bytes``, or 0 when dropped).

Output merge
------------

``vtx_merge`` gathers each lane's rows into 64-byte words in a gearbox of two words (``vtx_merge_gearbox``, flops), grants whole words round-robin among lanes that have one ready, and drives the stream port registers at the west edge. A gearbox takes one row a cycle while its filling word is free, and offers a word once it holds four rows or a last row. The grant comes from the registered word flags alone. The port registers load when the port is empty or ``tx_axis_tready`` is high, with zeros when no lane offers a word.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - a word's last row taken into the gearbox
   * - 1
     - word offered, granted, stream port registers load
   * - 2
     - ``tx_axis_tvalid`` high with the word

``tx_axis_tkeep`` covers the word's bytes from byte 0. Bytes above it in a last word are left from earlier words. ``tx_axis_tid`` is the lane. ``frame_event`` pulses a cycle after each frame's last word is taken.

Commit and dirty logger
-----------------------

``vtx_commit`` takes completions from the lanes (round-robin, one a cycle), owns word 2 of the queue context, the shadow state (``u_shadow_base``, ``u_shadow_state``, each ``vtx_sram_256x64``) and the commit staging (``u_staging_low``, ``u_staging_high``, ``vtx_sram_rf_128x64``, 128 records), and writes through ``cm_aw_*``, ``cm_w_*`` and ``cm_b_valid``. In flops it keeps the assignment stages with the loop and evicted registers, twelve batch slots (write IDs 0x00 to 0x0B) and a used-index table of eight entries (write ID 0x0F). A completion's first write is offered 9 cycles after its ``done`` handshake at the earliest.

Word 2 holds the used ring base in bits 47:0 and the used index last written in bits 63:48. ``shadow_*`` gives the registers word 0 (shadow base) and word 1 (completion count n in bits 15:0, ring size log2 in bits 19:16, lap parity in bit 20) under the same rule as ``ctx_*``. The lap parity is the wrap counter inverted. A register write of word 1 always writes bit 20 as 0, so a write of ``Q_USED_INDEX`` starts the queue with wrap counter 1. ``commit_busy`` answers ``busy_queue`` like ``avail_busy``, for an index-table entry or a word-2 update of that queue. ``mark_*`` sends each guest page to mark, after its write response. The commit unit also sees ``flush_start``, and holds ``mark_drain`` high while marks of writes issued before the flush are still to come, so the dirty logger ends a flush only after them.

``vtx_dirty`` holds the coalescing table (``u_table``, ``vtx_sram_128x64``). Each of its 128 lines holds the valid bit, the tag and a 32-page mask of one half bitmap word, so no tag is kept in flops. While logging is on, one mark takes four cycles. It keeps four write-back slots in flops, reads bitmap words through ``dt_ar_*`` and ``dt_r_valid`` and writes them through ``dt_aw_*``, ``dt_w_*`` and ``dt_b_valid``. A bitmap read with an error response writes the word as all ones. After a reset the table is written empty, one line a cycle, and ``mark_ready`` stays low for those 128 cycles. ``flush_busy`` stays high from ``flush_start`` until the flush is done. The details of both units are in Commit and dirty logger.

Write path
----------

``vtx_wrpath`` owns the AW, W and B port registers. It grants whole bursts between commit and dirty, alternating when both ask, with a hold register behind each port register so that the sources' readies come from registers. A granted address reaches ``m_axi_awvalid`` in the next cycle. W beats follow the order of the granted addresses, kept in a queue of four bursts. B is registered and routed by ID (0x00 to 0x0F to commit, 0x10 to 0x17 to dirty) with ``cm_b_valid`` or ``dt_b_valid`` and the shared ``b_id`` and ``b_resp`` in the next cycle. ``m_axi_bready`` is a register, cleared by reset, so it is high from the second cycle after a reset ends. ``write_error_event`` pulses for each error response.

Registers
---------

``vtx_regs`` runs the register port on ``clk_reg`` and forwards each access to the core through a toggle handshake with two-flop synchronizers (``vtx_sync``). Global registers live in the core domain. Per-queue registers are reached through ``ctx_*`` and ``shadow_*``, read-modify-write for the 32-bit halves of a word. Before a per-queue write it reads words 0 and 2 and checks the idle rule with ``busy_queue``, ``avail_busy`` and ``commit_busy``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``vtx_sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``vtx_sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``vtx_sram_128x64``
     - ``fakeram7_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``vtx_sram_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``read``, ``raddr[6:0]``, ``rdata[63:0]``, ``write``, ``waddr[6:0]``, ``wdata[63:0]``, ``wmask[63:0]``

Each wrapper's macro instance is ``u_macro``. A read returns data in the cycle after the one with ``ce`` (or ``read``) high, straight from the macro, and the caller registers it before any logic. A read and a write in the same cycle on a single-port macro are not allowed. The contents seen by a read in the cycle of a write to the same row of a two-port macro are undefined. ``wmask`` bit i enables ``wdata`` bit i. Both clocks of the two-port macro are ``clk_core``.

The block holds 14 + 6 x ``LANES`` macros, 32 at the three lanes set in ``vtx_pkg``.
