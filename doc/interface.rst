Interface
=========

``vtx`` takes transmit doorbells for 256 split virtqueues, reads their descriptor chains and frame data from host memory over a 512-bit AXI4 master, and sends the frames on a 512-bit AXI4-Stream. For every frame it writes a used-ring entry for the guest, a packed-format descriptor into the hypervisor's shadow ring, the guest's used index, and dirty marks for the guest pages that it wrote. This page gives what is seen at the ports and registers. It is the reference for the testbench.

Ports
-----

All ports but the register port and the resets are synchronous to ``clk_core``. The register port is synchronous to ``clk_reg``. Both clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock, 714 ps
   * - ``clk_reg``
     - in
     - 1
     - register clock, 4 ns
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``rst_reg_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assertion
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - AXI4 read address handshake
   * - ``m_axi_arid``
     - out
     - 8
     - read ID (see `AXI use`_)
   * - ``m_axi_araddr``
     - out
     - 64
     - byte address; bits 63:48 are always 0
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, at most 63
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 8, 512, 2, 1
     - read data
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``
     - out
     - 8, 64, 8
     - write ID, address (bits 63:48 zero), beats minus one
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 512, 64, 1
     - write data
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 8, 2
     - write response
   * - ``tx_axis_tvalid``, ``tx_axis_tready``
     - out, in
     - 1
     - stream handshake
   * - ``tx_axis_tdata``, ``tx_axis_tkeep``
     - out
     - 512, 64
     - frame bytes, byte 0 in bits 7:0
   * - ``tx_axis_tlast``
     - out
     - 1
     - last word of a frame
   * - ``tx_axis_tid``
     - out
     - 3
     - lane number
   * - ``tx_axis_tuser``
     - out
     - 1
     - frame is bad, valid with ``tx_axis_tlast``
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1
     - doorbell handshake
   * - ``db_data``
     - in
     - 24
     - ``{avail_idx[15:0], queue[7:0]}``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - register request
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - out
     - 1, 32, 1
     - register acknowledge
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - scan; ``scan_mode`` and ``scan_en`` are 0 in functional mode

Every AXI burst has size 64 bytes and type INCR, so the size and burst signals are not ports and chip integration ties them. No burst crosses a 4 KB boundary.

Resets
------

Both resets assert asynchronously, and each is released through a synchronizer in its own clock domain. Every ``valid`` and ``ready`` output of a domain is low from the first moment that its reset is asserted until the synchronized reset is released, so no port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 20 ns
     - every core pipeline, queue enables, held avail heads, counters, global registers, coalesced dirty marks, both ends of the register handshake
     - the contents of every SRAM (queue context, shadow state, window, staging)
   * - ``rst_reg_n``
     - 20 ns
     - the register port's request, state and answer (``reg_ack``, ``reg_err``, ``reg_rdata``)
     - all core state, the global registers, and the words and request toggle of an access that has already crossed to the core

A core reset must last until a request sent just before the register side saw it, and the register side's cleared request toggle after it, have reached the core end. That takes four ``clk_core`` periods and four ``clk_reg`` periods (18.9 ns), and Plan, Resets gives the sum. 20 ns covers it and at least one clock edge for every synchronous reset, and the register reset takes the same minimum. Either clock may run slower than its listed period. Each reset then stays low for at least four ``clk_core`` periods plus four ``clk_reg`` periods, and never less than 20 ns.

``rst_core_n`` is a device reset. The host-DMA block's AXI port and the switch pipeline's stream input must be reset with it, because neither AXI4 nor the stream can abort a transfer in flight (W carries no ID, a read ID is reused, a cut frame has no ``tlast``). After a core reset every queue is disabled, and software must program each queue again before it enables it, because indices and bases in SRAM are not reset. Dirty marks still held in the coalescing table are lost, so the hypervisor must treat every page of each used ring as dirty.

The register side learns of a core reset through the register handshake. It sees the reset begin up to two ``clk_core`` cycles and three ``clk_reg`` cycles after ``rst_core_n`` falls (13.4 ns), and end up to four ``clk_core`` cycles and three ``clk_reg`` cycles after it rises (14.9 ns), so within four ``clk_reg`` cycles at the listed periods. The end is seen no later when both resets are released together, because the register reset leaves the handshake alone and its own release, two or three ``clk_reg`` cycles, runs inside that time. While the register side sees the core in reset, a register request is answered at once with ``reg_err`` high and ``reg_rdata`` zero, and nothing is forwarded. A request that is waiting for the core when the register side sees the reset is answered in the same way. If it was sent after ``rst_core_n`` fell, the core never runs it.

A register access in flight when either reset asserts may or may not take effect in the core (the order is free). The register reset does not reach the core end, and keeps the words and request toggle of an access that has crossed, so the core runs that access once and whole. After ``rst_reg_n`` alone, a write has therefore taken effect whole or not at all, so a write of ``Q_USED_INDEX`` has set both ``Q_USED_INDEX`` and ``Q_SHADOW_INDEX`` or neither. The acknowledge of an access in flight is lost if ``rst_reg_n`` asserted, and the next request is served once the core has finished that access. A request raised in the first cycle after ``rst_reg_n`` rises is held by the requester until the synchronized reset releases and is then served.

Doorbells and queue processing
------------------------------

A doorbell is taken when ``db_valid`` and ``db_ready`` are both high, and it is never lost once taken. A doorbell taken in cycle n always goes into effect in cycle n + 1. ``db_ready`` comes from a register, and after the core reset it is low in a cycle c exactly when one of the following holds:

- a doorbell was taken in cycle c - 1, so doorbells are taken at most one every two cycles;
- the block started to serve a queue without a doorbell in cycle c - 1 (a held head handed to the walk, or an avail fetch started, for a queue with work), or gives such a queue cycle c to start. It does the latter when, in cycle c - 1, a queue could be served at once and no doorbell or queue was started in cycles c - 3 and c - 2;
- a heads beat waits to be written into the prefetch memory in cycle c and an avail read beat (IDs 0x00 to 0x07) was taken on the R channel in cycle c - 2, which happens only while avail read beats arrive in consecutive cycles;
- a busy hold: each of the 15 cycles up to c - 1, and every cycle since, had a doorbell or queue started or a word 0 or 1 of a queue context written, so the register port found those words busy. The hold ends after the first cycle with none of these, and lasts at most eight cycles;
- a service hold: in each of the 15 cycles up to c - 1, and every cycle since, a queue could be served at once and was not. The hold ends after a queue is served, or after a cycle in which none can be served, and lasts at most eight cycles plus one for each heads beat taken in that time.

A queue can be served at once when it is enabled and has work, and either holds a head while the hand-off to the descriptor walk is free, or holds no head while one of the eight avail read tags is free. This is judged one cycle late. A queue that waits for a walk context or an avail read tag therefore does not count. Only a run of doorbells with effect, about one every two or three cycles, keeps the block busy enough for either hold.

Each queue keeps a doorbell index D (``Q_AVAIL_INDEX``) and the index of the next avail slot to consume, ``last_avail`` (``Q_LAST_AVAIL``). A doorbell with index X for an enabled queue sets D to X only when ``(X - D) mod 65536`` lies between 1 and the ring size. Any other doorbell, and every doorbell for a disabled queue, is taken and has no effect on D. Doorbells for one queue are applied in the order taken. The block sends the chains of ring slots ``last_avail`` up to D - 1, in slot order.

Avail heads are held in a prefetch memory, up to eight for each queue. A head is held only for a slot below an avail index that the block has seen, either D or the ring's ``idx`` field read from memory. When a queue has work and no held head, the block reads the ring's ``idx`` field (2 bytes at avail base + 2), then the heads from ``last_avail`` to the end of that slot's aligned group of eight (slots 8k to 8k + 7), the end of the ring or the end of the 64-byte line, whichever comes first, in one beat that never crosses 4 KB, and drops the heads at or beyond the larger of D and the ``idx`` read, measured from ``last_avail``. A head read ahead of its publication would belong to the previous lap, so it is never used.

A doorbell is a prefetch hit when its queue's next head is already held. This happens when a guest publishes entries ahead of its doorbells. A hit doorbell taken in cycle n has ``m_axi_arvalid`` high with the first descriptor read of its chain in cycle n + 6, when ``m_axi_arready`` is high, a descriptor walk context is free, and the AR channel carries no other read in cycles n + 1 to n + 6 than the first descriptor reads of earlier hit doorbells. Hit doorbells taken two cycles apart each meet this bound, and the first read for a queue served without a doorbell never delays a hit doorbell. Every other read (an avail read, a read for a queue served without a doorbell, a later descriptor of a chain, a buffer or bitmap read) takes an AR cycle of its own, and the AR port presents at most one read every two cycles.

Frames
------

A chain is read into the descriptor window and walked to its end before its first buffer read is issued. The block then reserves the frame's whole space in its lane and reads the buffers. Each buffer read is split so that no read crosses a boundary of the max-read-request size (``CONTROL.mrrs``), which also keeps it within a 4 KB page. After a write of ``CONTROL.mrrs``, buffer reads may use the old or the new size until every queue is idle. Descriptors with length 0 are skipped.

The first 12 bytes of the chain are the virtio-net header and are not sent. The frame is the remaining L bytes. When the header's ``flags`` bit 0 (NEEDS_CSUM) is set, the block computes the 16-bit ones' complement sum of the frame bytes from ``csum_start`` to the end, taken as big-endian 16-bit words counted from ``csum_start`` (an odd last byte is padded with zero), and writes its complement, big-endian, at ``csum_start + csum_offset``. If ``csum_start + csum_offset + 2`` exceeds L, the frame is sent unchanged with ``tx_axis_tuser`` set. The other header fields are ignored.

A chain is dropped when it has more than 64 descriptors, when L is above 4,096 or below 1 (a chain of 12 bytes or fewer), when a descriptor has the WRITE (2) or INDIRECT (4) flag, when a head or ``next`` index is not below the ring size, or when a descriptor read returns an error response. A dropped chain sends nothing, is completed with length 0, increments ``DROP_COUNT`` and sets the queue's error flag. A buffer read with an error response sets ``tx_axis_tuser`` on the frame. ``ERROR_COUNT`` counts every read beat and every write response, of any ID, whose response is SLVERR or DECERR. An error on an avail read sets the queue's error flag, and the queue takes no more heads until it is disabled, programmed and enabled again. A dirty bitmap read that returns an error is counted, and its word is written back as all ones, so that no page written by the guest can be lost from the bitmap. An error on a bitmap write is only counted.

Queue q uses lane ``q mod LANES``. Frames of one lane leave in the order that their chains were walked, which keeps the avail order of each queue. Each lane sends its frame as 64-byte stream words with ``tx_axis_tid`` equal to the lane number. Every word but the last of a frame is full. The last has ``tx_axis_tkeep`` set for bytes 0 to ``((L - 1) mod 64)`` and ``tx_axis_tlast`` high. Words of different lanes interleave, and their order is free. A stream word is held stable while ``tx_axis_tvalid`` is high and ``tx_axis_tready`` is low.

Completions
-----------

Every chain, sent or dropped, is completed in avail order within its queue. For completion number n of a queue (n counts from ``Q_USED_INDEX`` at enable, modulo 65536), with ring size S:

- The used entry ``{id = head, len = 0}`` (two little-endian 32-bit fields) is written at used base + 4 + 8 * (n mod S). ``len`` is 0 because a transmit chain has no device-writable buffer.
- The packed descriptor ``{addr = 0, len, id = head, flags}`` (8, 4, 2 and 2 bytes, little-endian) is written at shadow base + 16 * (n mod S). Its ``len`` is the chain's total byte count for a sent frame and 0 for a dropped one. ``flags`` has AVAIL (bit 7) and USED (bit 15) both equal to the wrap counter, which is set to 1 when ``Q_USED_INDEX`` is written and flips each time n mod S returns to 0. ``Q_SHADOW_INDEX`` reads n.
- The guest's used index (2 bytes at used base + 2) is written with n + 1, or a later value, only after the write responses of the used entry and the packed descriptor of completion n, and of every earlier completion of that queue, have returned. A queue has at most one used-index write in flight, and the index written never steps back. ``Q_USED_INDEX`` reads the last index whose write has its response.

Writes are gathered a queue at a time by 64-byte line, so one write beat can carry up to eight used entries or four packed descriptors. A used entry that straddles a 64-byte line or a 4 KB page is written in two parts, and counts as posted only once both have their responses. The order of writes to different addresses is free. A completion may be written before its frame has left the stream.

Dirty logging
-------------

While ``DIRTY_CONTROL.enable`` is set, every guest write (used entries and used index) marks the 4 KB page or pages it touched, after its write response has returned. Whether a guest write is marked is decided when its mark reaches the logger, a few cycles after its response, so a write answered near a change of ``DIRTY_CONTROL.enable`` may or may not be marked. Page p is bit ``p mod 64`` of the 64-bit little-endian word at dirty base + 8 * (p / 64). The base is written only while logging is off and no flush is busy, after a flush. Marks are coalesced in a table of 128 entries, each covering 32 pages (half a word), and a word is written back by reading it, OR-ing the marks in, and writing it with the 8 strobes of that word. The block is the only writer of its bitmap: each tile has a bitmap of its own, and software reads and clears a word by an atomic exchange and ORs the tiles' bitmaps together. Writing 1 to ``DIRTY_CONTROL.flush`` writes back every held word. The bit reads 1 until every mark of a guest write whose response came before the flush was written back and has its response. A flush requested while the bit reads 1 is a flush of its own, so the bit stays 1 until the marks of every guest write whose response came before that request are written back too.

AXI use
-------

.. list-table::
   :header-rows: 1

   * - Channel
     - IDs
     - Use
   * - read
     - 0x00 to 0x07
     - avail ring ``idx`` and head reads
   * - read
     - 0x10 to 0x1F
     - descriptor reads, one 64-byte beat each
   * - read
     - 0x20
     - dirty bitmap word reads
   * - read
     - 0xC0 to 0xFF
     - buffer reads; an ID is reused only after its last beat
   * - write
     - 0x00 to 0x0F
     - used entries, packed descriptors and used indices
   * - write
     - 0x10 to 0x17
     - dirty bitmap words

Read data of different IDs may interleave and return in any order. ``m_axi_rready`` and ``m_axi_bready`` are high whenever the core domain is out of reset, with two exceptions. ``m_axi_bready`` is low in the first cycle after the core reset is released. ``m_axi_rready`` is low while the read path's shared six-beat skid buffer cannot take a beat, which happens when a lane's two-beat staging queue is full. Every lane then waits behind the beat at the head of the skid, so a long run of full beats for one lane returns at about half the port's rate. Write data follows its address in order. An error response on a used, packed or index write is counted and otherwise treated as a response.

Register port
-------------

A register access is a four-phase handshake on ``clk_reg``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid, and holds them until the requester lowers ``reg_req``. The block then lowers ``reg_ack``, and the next request may start once ``reg_ack`` is low. An address that is not in the map, or not 4-byte aligned, gives ``reg_err``. A write that the table below refuses gives ``reg_err`` and changes nothing. ``reg_rdata`` is 0 whenever ``reg_err`` is high. Reads of write-only fields and reserved bits return 0. Reserved bits of a write are ignored.

Per-queue registers act on the queue named by ``QUEUE_SELECT``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56540003
     - block identifier and version (0x56540001 in releases 1.0 and 1.1, 0x56540002 in release 1.2)
   * - 0x004
     - ``CONFIG``
     - RO
     - LANES
     - [2:0] lanes, [15:8] queues minus one (255)
   * - 0x008
     - ``CONTROL``
     - RW
     - 3
     - [2:0] ``mrrs``: max read request is 64 << mrrs bytes; values above 6 are refused
   * - 0x010
     - ``DIRTY_BASE_LO``
     - RW
     - 0
     - bitmap base bits 31:3; bits 2:0 read 0
   * - 0x014
     - ``DIRTY_BASE_HI``
     - RW
     - 0
     - [15:0] bitmap base bits 47:32
   * - 0x018
     - ``DIRTY_CONTROL``
     - RW
     - 0
     - [0] ``enable``, [1] ``flush`` (write 1 to start, reads 1 while busy)
   * - 0x020
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - dropped chains, saturating
   * - 0x024
     - ``ERROR_COUNT``
     - RO, write clears
     - 0
     - AXI error responses, saturating
   * - 0x028
     - ``FRAME_COUNT``
     - RO, write clears
     - 0
     - frames sent on the stream, wrapping
   * - 0x02C
     - ``BYTE_COUNT``
     - RO, write clears
     - 0
     - bytes sent on the stream, wrapping (release 1.2 on)
   * - 0x040
     - ``QUEUE_SELECT``
     - RW
     - 0
     - [7:0] queue for the registers below
   * - 0x080
     - ``Q_CONTROL``
     - RW
     - 0
     - [0] ``enable``, [1] ``idle`` (RO), [2] ``error`` (write 1 clears)
   * - 0x084
     - ``Q_SIZE``
     - RW
     - none
     - [15:0] ring size, a power of two from 1 to 32768; others are refused
   * - 0x088
     - ``Q_DESC_LO``
     - RW
     - none
     - descriptor table base bits 31:4; bits 3:0 read 0
   * - 0x08C
     - ``Q_DESC_HI``
     - RW
     - none
     - [15:0] base bits 47:32
   * - 0x090
     - ``Q_AVAIL_LO``
     - RW
     - none
     - avail ring base bits 31:1
   * - 0x094
     - ``Q_AVAIL_HI``
     - RW
     - none
     - [15:0] base bits 47:32
   * - 0x098
     - ``Q_USED_LO``
     - RW
     - none
     - used ring base bits 31:2
   * - 0x09C
     - ``Q_USED_HI``
     - RW
     - none
     - [15:0] base bits 47:32
   * - 0x0A0
     - ``Q_SHADOW_LO``
     - RW
     - none
     - shadow ring base bits 31:4
   * - 0x0A4
     - ``Q_SHADOW_HI``
     - RW
     - none
     - [15:0] base bits 47:32
   * - 0x0A8
     - ``Q_AVAIL_INDEX``
     - RW
     - none
     - [15:0] doorbell index D
   * - 0x0AC
     - ``Q_LAST_AVAIL``
     - RW
     - none
     - [15:0] next avail slot to consume
   * - 0x0B0
     - ``Q_USED_INDEX``
     - RW
     - none
     - [15:0] used index; a write also sets ``Q_SHADOW_INDEX``
   * - 0x0B4
     - ``Q_SHADOW_INDEX``
     - RO
     - none
     - [15:0] completions posted, n

"none" means the field lives in SRAM and is not reset. Software must write every per-queue register before it enables a queue.

A queue is idle when it is disabled, no avail read or used-index write of it is in flight, and every chain handed out since it was last enabled has been completed, that is ``Q_LAST_AVAIL`` equals ``Q_USED_INDEX``. The last condition is dropped for a queue that has not been enabled since reset or since it was last found idle, so software can write the two indices one after the other. Software writes ``Q_LAST_AVAIL`` and ``Q_USED_INDEX`` to the same value before it enables a queue. Clearing ``enable`` stops the queue from taking new heads. Chains already handed to the walk are sent and completed, and held heads are discarded. Writes to ``Q_SIZE`` through ``Q_USED_INDEX`` are refused unless the queue is idle, and setting ``enable`` on a disabled queue is refused unless it is idle, so no queue-context word ever has two writers. The ``error`` bit may be cleared at any time. Writes to ``ID``, ``CONFIG`` and ``Q_SHADOW_INDEX`` are ignored and answered without ``reg_err``.

Event counters
--------------

``DROP_COUNT`` and ``ERROR_COUNT`` saturate at 0xFFFFFFFF, and ``FRAME_COUNT`` and ``BYTE_COUNT`` wrap at 2^32. ``FRAME_COUNT`` counts every beat with ``tx_axis_tlast`` that is accepted on the stream (``tx_axis_tvalid`` and ``tx_axis_tready`` high). ``BYTE_COUNT`` adds the number of set ``tx_axis_tkeep`` bits of every accepted beat, whatever its ``tlast``, so it counts the frame bytes sent, header excluded. A write of any value clears a counter. The core reset clears all four, and the register reset clears none.

A beat accepted in ``clk_core`` cycle n is in ``FRAME_COUNT`` from cycle n + 3 on and in ``BYTE_COUNT`` from cycle n + 4 on. A read samples its counter in one core cycle between its request and its acknowledge, so the value returned includes every beat accepted at least four ``clk_core`` cycles before ``reg_req`` rose, and no beat accepted after ``reg_ack`` rose. A beat that meets a clear in the counter (accepted three cycles before the clear takes effect for ``FRAME_COUNT``, four for ``BYTE_COUNT``) is counted after the clear. The value after a clear therefore holds exactly the beats from one beat on, and that beat lies between four cycles before the write's ``reg_req`` and its ``reg_ack``.

Where requests meet
-------------------

- Two doorbells for one queue are applied in the order taken, each under the rule for D. A late doorbell with an older index has no effect.
- A register write to an enabled or busy queue is refused with ``reg_err``.
- A doorbell for a disabled queue never causes a register write to be refused. A write that sets the queue's ``enable`` and a doorbell for that queue taken while the write is in flight, or still held in the doorbell input register when ``reg_req`` rises: the doorbell may find the queue disabled or enabled (the order is free).
- Two completions of one queue are posted and indexed in avail order. Completions of different queues are posted in any order.
- Two dirty marks in one bitmap word are both set. Marks may reach memory in any order relative to later guest writes, but never before the response of the write that they cover.
- A buffer-read ID is reused only after the last beat of its previous burst. Descriptor and avail IDs are reused only after their last beat.
- Frames of different lanes interleave on the stream at 64-byte word boundaries in any order. Frames of one lane never interleave.
- A clear of ``FRAME_COUNT`` or ``BYTE_COUNT`` and a beat that reaches the counter in the same cycle: the beat is counted after the clear.
