Commit and dirty logger
=======================

The commit unit (``vtx_commit``) gives every completion from the lanes its ring slot and wrap counter, writes the used entry for the guest and the packed descriptor for the hypervisor, and writes the guest's used index once both are posted. The dirty logger (``vtx_dirty``) marks the guest pages of those writes in the dirty bitmap. What software sees of both is in the interface specification (Interface, sections Completions, Dirty logging and AXI use). This page gives their pipelines, tables and ordering rules. The ordering rules were model-checked before the RTL was written, and the results are at the end.

Commit unit
-----------

The unit has four parts, each in its own module:

- ``vtx_commit``: lane arbiter, assignment pipeline with the shadow index loop, the shadow state macros (``u_shadow_base``, ``u_shadow_state``), the staging register files (``u_staging_low``, ``u_staging_high``) and the write port.
- ``vtx_commit_batch``: reads the staged records, gathers them into batches and sends their used and shadow writes.
- ``vtx_commit_retire``: batch slots, retirement in order, the used-index table, marks for the dirty logger and the flush barrier.

Shadow state
~~~~~~~~~~~~

Each queue has two words in the shadow state macros. Word 0 (``u_shadow_base``) holds the shadow ring base in bits 47:4. Word 1 (``u_shadow_state``) holds the assignment state.

.. list-table::
   :header-rows: 1

   * - Word 1 bits
     - Field
   * - 15:0
     - n, the number of the next completion
   * - 19:16
     - ring size log2
   * - 20
     - lap parity, the wrap counter inverted
   * - 63:21
     - zero

The parity is stored inverted so that a register write, which always sends bits 63:20 as zero, starts the queue with wrap counter 1. The unit forces bit 20 to zero on every register write of word 1 as well.

Assignment pipeline
~~~~~~~~~~~~~~~~~~~

A round-robin arbiter takes at most one completion a cycle into the stage 0 register. Cycle 0 below is the cycle in which ``done_valid`` and ``done_ready`` are high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - A0
     - word 1 and queue-context word 2 addressed, unless stage 0 waits
   * - 2
     - A1
     - macro outputs registered
   * - 3
     - A2
     - state selected, n and wrap given to the completion, loop updated, record written to staging
   * - 4
     - F0
     - earliest staging read
   * - 5
     - F1
     - record registered in the decode register
   * - 6
     - D
     - shadow base looked up (two more cycles when the queue differs from the last one read), addresses computed and registered
   * - 7
     - M
     - record opens a batch or joins the open one
   * - 8
     - M
     - earliest close of the batch
   * - 9
     - W
     - first write offered on ``cm_aw_*`` and ``cm_w_*``

Stage A2 takes the queue's word 1 from the first of these that holds the queue:

1. the loop register, which holds the word of the last queue assigned,
2. the evicted register, which holds the last word written back,
3. the registered macro data.

It then gives the completion number n and wrap counter (the parity inverted), and loads the loop register with n + 1 and the parity, flipped when (n + 1) mod size is 0. This select, increment and flip is the one-cycle loop, so one queue can take a completion every cycle. When stage A2 takes a queue other than the loop's, the loop is written back to its macro row in the same cycle and copied into the evicted register. A read that stage A0 issued one cycle before that write-back returns the old word, and the evicted register covers exactly that case.

The state macro has one port, so stage A0 waits while:

- stage A2 writes back the loop (known one cycle ahead, from stages A1 and A2),
- a used index with its response is recorded in word 2,
- staging has no room, counting the records in stages A1 and A2 (128 records).

A queue that alternates with another therefore commits at most every second cycle.

Staging record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - used ring base, bits 47:2 (from word 2)
   * - 61:46
     - n
   * - 62
     - wrap counter
   * - 71:64
     - queue
   * - 87:72
     - head (the used entry's id)
   * - 100:88
     - length
   * - 104:101
     - ring size log2

The batcher reads a record only after the cycle in which it was written, since a read of a row in the cycle of its write is undefined.

Batching
~~~~~~~~

The batcher reads records in order into its decode register, with one skid register behind it for the read already in flight. It looks up the queue's shadow base (kept for the last queue read, otherwise read from ``u_shadow_base``) and computes the used entry address (used base + 4 + 8 x slot) and the descriptor address (shadow base + 16 x slot), with slot = n mod size.

A batch holds consecutive records of one queue whose used entries start in one 64-byte line and whose descriptors lie in one line. It is closed when the next record does not fit, when no record is on its way, or when its last entry straddles a line. A straddling entry always starts at byte 60 of its line, because the used base is 4-byte aligned. Its id goes in the batch's used write and its zero length in a second write at byte 0 of the next line. A batch is therefore at most four completions, and it sends:

.. list-table::
   :header-rows: 1

   * - Write
     - Address
     - Data
   * - used
     - the used entries' line
     - ``{id, len 0}`` of each entry, strobes on its 8 bytes (4 for a straddling entry)
   * - used tail
     - the next line, only after a straddling entry
     - ``len`` 0 at bytes 0 to 3
   * - shadow
     - the descriptors' line
     - ``{addr 0, len, id, flags}`` of each descriptor with the chain's length, strobes on its 16 bytes

Every write is one beat (``awlen`` 0) on a 64-byte aligned address, so no write crosses 4 KB. The batcher sends one batch at a time. A batch takes about four cycles plus one a record, which is well above the rate of frames from the lanes.

The open batch holds only the fields that vary, and the beats are built from them while the batch is sent:

- the 16-bit id of each 4-byte lane of the used line that holds an id, with a flag for each lane written (every other bit of the line is zero),
- the id, length and wrap counter of each of the four descriptor positions, with a flag for each position written.

Write IDs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ID
     - Use
   * - 0x00 to 0x0B
     - batch slots; slot k sends all its writes on ID k and holds no other batch until it retires
   * - 0x0F
     - used-index writes; responses of one ID return in order, so the response is matched to the oldest index write in flight
   * - 0x10 to 0x13
     - dirty write-back slots, one write each
   * - 0x20 (read)
     - bitmap reads, in order

Index writes have their own ID so that a full set of batch slots never blocks them. Twelve slots bound the unit to twelve batches in flight. A slot is held for its writes, their response latency and the wait for older slots to retire, so with responses after at most L cycles a slot is held for about L + 20 cycles and the unit posts at least 12 / (L + 20) batches a cycle. The port rate of 1,024-byte frames is one frame every 29 cycles, which is one batch each when every frame is for another queue. Twelve slots keep up with that for L up to about 330 cycles, and with the 64 to 256 cycles of the host behaviour in Plan, Throughput they leave room for one frame every 23 cycles. Short frames can complete at one every 2 cycles for a burst, and the 128 staging records absorb such a burst until the slots catch up.

Retirement
~~~~~~~~~~

A slot retires when it is the oldest, its writes are all sent and every one has its response. Slots retire in allocation order, so completions of a queue retire in order even though responses of different IDs return in any order. On retirement the slot:

1. updates the queue's entry in the index table with its retired count (one past its last n), or takes a free entry,
2. sends the page of its used line to the dirty logger, and in the next cycle the page of the tail line when that lies in the next page,
3. is freed.

The head slot's fields are copied into a register in the cycle after the head moves, which keeps the slot arrays off the path into the index table. Slots therefore retire at most every second cycle, still twice the batch rate.

An error response counts as a response. The write path counts it, and nothing else changes.

Index coalescing
~~~~~~~~~~~~~~~~

The index table has 8 entries, one a queue with retired completions that are not yet indexed. An entry is held for about one write response latency after its last retirement, so with frames of many queues interleaved the table must hold every queue that retires within one latency. Eight entries cover one frame every 29 cycles with responses after up to 230 cycles, and when the table is full a retirement of another queue waits for an entry. An entry offers an index write of its retired count when that count has moved past the value last offered and the queue has no index write in flight. Later retirements of the queue only raise the count, so they are coalesced into the next index write. The write is 2 bytes at used base + 2, with data ``{32{index}}`` and strobes on those 2 bytes.

On the index write's response the entry sends the page of the index to the dirty logger and records the index in word 2 bits 63:48 (``Q_USED_INDEX``), with the used base in bits 47:0. The entry is freed when nothing is in flight or waiting and the count equals the index written. A retirement that finds no entry and no free one waits, and entries free without any batch slot, so this cannot deadlock.

``commit_busy`` is high, one cycle after ``busy_queue`` changes, while the queue named by ``busy_queue`` has an entry or a word-2 update waiting.

Register access
~~~~~~~~~~~~~~~

The registers reach the shadow state through ``shadow_*`` in a cycle in which the unit leaves the macro free (``shadow_ready``), and get ``shadow_rvalid`` two cycles later. A register write of word 1 clears the loop and evicted registers if they hold that queue, and a write of word 0 clears the batcher's copy of that base. Both would otherwise keep the old state after a queue is programmed again. A read of word 1 for the queue in the loop returns the loop's copy, because the macro row is behind it.

Dirty logger
------------

Marks
~~~~~

The commit unit sends a page on ``mark_*`` only after the response of the write that touched it. A page p is bit p mod 64 of bitmap word p / 64. Marks are coalesced by half word (32 pages) in a table of 128 lines. The half-word index h = p / 32 maps to the line given by its bits 6:0 XORed with the seven-bit groups of its upper 24 bits (the tag), so rings placed on aligned boundaries do not share a line. The two halves of one word differ in bit 0 of h, so they always take different lines.

Each line is one word of ``u_table``, and no part of it is held in flops:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - mask, bit p mod 32 for page p
   * - 55:32
     - tag, bits 30:7 of h
   * - 56
     - valid
   * - 63:57
     - zero

One operation runs at a time. Every operation reads its line, registers the macro output and decides in the next cycle, so the tag compare costs no extra access:

.. list-table::
   :header-rows: 1

   * - Case
     - Work
     - Cycles
   * - line empty
     - write the valid bit, the tag and the page's bit
     - 4
   * - same half word
     - OR the page's bit into the mask and write it back
     - 4
   * - other half word
     - move the old mask to a write-back slot, write the new tag and bit
     - 4, plus the wait for a slot

Marks are dropped while ``DIRTY_CONTROL.enable`` is clear.

The macro is not reset. After a reset the logger writes every line empty, one a cycle, and takes no mark for those 128 cycles (``mark_ready`` is low). The commit unit holds its marks meanwhile.

Write-back
~~~~~~~~~~

There are four write-back slots. A slot takes the entry's mask into its half of the word, reads the bitmap word (ID 0x20), ORs the returned word in, and writes the whole word with its 8 strobes (ID 0x10 + slot). A read with an error response writes all ones instead, so that no mark is lost. A word is never written back by two slots at once, and this covers its two halves as well. The second read could otherwise return the word before the first write lands, and its write would then clear the first one's bits. An eviction or sweep whose word is already in flight waits for that slot to finish. Each slot is picked for its read or write one cycle before its address is added to the bitmap base.

Flush
~~~~~

``flush_start`` starts a flush in both units, and ``flush_busy`` is high until it is done.

1. Drain. The commit unit raises ``mark_drain`` while a slot, an index entry or its mark register still holds a guest write that was issued before the flush started. The dirty logger keeps taking marks until ``mark_drain`` is low and its last mark is in the table.
2. Sweep. Every valid line is read and moved to a write-back slot, in line order, at four cycles a line. Marks wait.
3. Settle. The flush ends when every slot that was in flight at the end of the sweep has its response.

The flush thus covers every guest write issued before it started. This is more than the interface specification asks, which is every write whose response came before the flush.

Ports beyond the unit interfaces
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Unit
     - Direction
     - Function
   * - ``flush_start``
     - ``vtx_commit``
     - in
     - the same pulse that ``vtx_dirty`` takes
   * - ``mark_drain``
     - ``vtx_commit``
     - out
     - guest writes issued before the flush still have marks to send
   * - ``mark_drain``
     - ``vtx_dirty``
     - in
     - the same signal

Protocol models
---------------

Two Murphi models in ``model/`` check these rules. ``model/run.sh`` turns each into C with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads. Idle fields are undefined so that states which differ only in dead data are one state.

``commit_messages.m`` models the messages. Completions are assigned at once and batched in any legal size, batches and index writes go out as messages, memory lands them in any order and answers in any order across IDs and in order within one, and the dirty logger coalesces marks by half word, then reads, ORs and writes whole bitmap words whose reads can fail. A response, read data or mark that the receiving state does not expect is an error. Its size is 2 queues, a ring of 2, 3 completions, 2 batch slots, 1 index entry, 2 table lines, 2 write-back slots, one straddling entry that crosses a page, two pages in the two halves of one bitmap word (and so in two lines), two half words sharing each line, one flush at any time and one read error.

``commit_pipeline.m`` models the commit unit one clock cycle per rule. It holds stages A0 to A2, the state macro with its one port and two-cycle read, the loop and evicted registers, staging, the fetch register, the open batch, the writer, the batch slots, the index table and word 2. Each cycle chooses a completion, the write-address ready, one response, whether the batch closes and a register write of an idle queue (once). Its size is 2 queues, a ring of 2, 4 completions, 3 staging records, 2 slots and 1 index entry.

.. list-table::
   :header-rows: 1

   * - Property
     - Messages
     - Pipeline
   * - guest index never ahead of the used entries (both parts) or the descriptors it covers
     - holds
     - holds
   * - guest index never steps back, one index write in flight a queue
     - holds
     - holds
   * - each completion gets the right slot, wrap counter and entry data
     - holds
     - holds
   * - no response, read data or mark that its receiver does not expect
     - holds
     - holds
   * - no bitmap bit before its write's response
     - holds
     - not modelled
   * - flush ends only with every mark of earlier guest writes in the bitmap
     - holds
     - not modelled
   * - at most one write-back of a word in flight
     - holds
     - not modelled
   * - state macro and word 2 never read and written in one cycle
     - not modelled
     - holds
   * - a quiet state with every completion indexed stays reachable (deadlock)
     - holds
     - holds

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
   * - ``commit_messages.m``
     - 3,128,880
     - 12,903,144
     - 61 s
   * - ``commit_pipeline.m``
     - 82,310
     - 872,364
     - 7 s

Most of the message model's time goes to the liveness check. With the word check taken out of evictions and sweeps, the message model fails in under a second: the sweep moves both halves of word 0 into two slots, both reads return before either write lands, and the later write clears the other half's mark (case 15).

What the models leave out:

- the register file and macro contents themselves, the line layout beyond one straddling entry and ring sizes other than 2,
- the batcher's decode and skid registers, shadow base lookup and address stages, which the pipeline model replaces by one fetch register and a free choice of when to close,
- the shadow base copy and its clearing on a register write (covered by the unit's own test only),
- separate AW and W handshakes, and index values past 16-bit wrap,
- in the pipeline model, landing apart from the response (a write lands when it answers), the retire unit's head register cycle, the dirty logger and marks,
- in the message model, the assignment pipeline, resets and the table clear after them, a disabled dirty logger, bitmap write errors, more than one flush and more than one page a half word.

Cases for the testbench
-----------------------

The first case came from the message model while its check was being written. The others are what the models report when one rule of the design is taken out, and the bench must show each rule in place.

1. Ring reuse before the index write. Ring of 2, one queue: completions 0 and 1 are posted and indexed to 1, completion 2 is written into slot 0 before index 2 is written. The bench must compare only the entries between the previous index and the new one, since slot 0 legally holds completion 2 by then.
2. Index before the descriptor. Hold the response of a shadow write while its used write answers. No index covering that completion may be written until the shadow response is back.
3. Straddling entry. Used base 0x...FE0 with a ring of 4 puts entry 3 across a page. Hold back the tail write (``awready`` low or a late response). The index must wait for both parts, and both pages must be marked.
4. Two index writes of one queue. Hold an index write's response for long while more completions of that queue retire. No second index write of that queue may start, and the index never steps back.
5. Mark before the response. Hold a used write's response and run a flush meanwhile. The bitmap must not show the page before the response.
6. Flush without drain. Start a flush while guest writes are still waiting for responses. It may end only after their pages are in the bitmap.
7. Flush without settle. Evict a word shortly before a flush and hold its write response. The flush may end only after that response.
8. Same word twice. Two words that share a table line, and two pages in one of them: mark page A, evict its word by the other, hold that write-back's write, then mark page B of the same word and evict it again. Both bits must end up in the bitmap, and the second read must not be issued before the first write's response.
9. Evicted bypass. Completions of queues q, p, q on consecutive cycles (two lanes at once) with fresh state. The third must get n + 1 of the first, not the macro's old value.
10. Register write into the loop. Complete on a queue, leave it idle and program it again (``Q_USED_INDEX`` 13, a new shadow base) while the loop and the batcher still hold it. The next completion must use slot 13 mod size, wrap counter 1 and the new base.
11. Port conflict. Queues alternating every cycle at full rate. ``done_ready`` must fall for the write-back cycles, and no completion may be lost or numbered twice.
12. Retire before all writes are sent. A straddling batch with ``awready`` low after its first write. The index must wait for the tail and shadow writes and their responses.
13. Index response order. Index writes of several queues in flight with responses returning late. Each response must free its own queue's write, so ``Q_USED_INDEX`` of each queue ends equal to its completions.
14. Word-2 updates under load. Completions every cycle while index responses return. ``Q_USED_INDEX`` must follow, and ``commit_busy`` must fall once traffic stops.
15. Two halves of one word. Used base 0x1001FFE0 with a ring of 4 puts entry 3 across pages 0x1001F and 0x10020, the two halves of one bitmap word. After a flush both bits must be set, and no bitmap word may be read again while a write-back of it is in flight.

Size
----

Trial synthesis of each unit on its own (714 ps, slow corner, registers kept), before and after the unit was sized to the throughput above:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Registers before
     - Cells after
     - Registers after
   * - ``vtx_commit`` with its two modules
     - 23,204
     - 6,361
     - 10,560
     - 2,639
   * - ``vtx_dirty``
     - 17,970
     - 4,439
     - 3,992
     - 690

Both meet 714 ps by the synthesis estimate of the layout, with 4 ps and 3 ps to spare. Timing through the macros rests on their typical-only views, so these slacks are estimates. The figures after are for six batch slots and four index entries. The unit was not synthesized on its own again with twelve and eight, which add 1,066 registers to the whole design's synthesis, and its timing is judged in the layout.
