`define SAME(name) same_``name: assert (gold.u_dirty.name == gate.u_dirty.name);
`define SAME_SLOTS(name) for (genvar slot = 0; slot < 4; slot++) begin : same_``name always_comb assert (gold.u_dirty.name[slot] == gate.u_dirty.name[slot]); end

localparam logic [2:0] READ_REQUEST = 3'd1;
localparam logic [2:0] READ_WAIT = 3'd2;

// SHARED STATE
always_comb begin
  same_reads_in_flight: assert (gold.reads_in_flight == gate.reads_in_flight);
  `SAME(slot_settle)
  `SAME(table_state)
  `SAME(flush_state)
  `SAME(flush_again)
  `SAME(op_line)
  `SAME(op_tag)
  `SAME(op_bit)
  `SAME(op_from_mark)
  `SAME(entry)
  `SAME(sweep_line)
  `SAME(sweep_done)
  `SAME(ar_armed)
  `SAME(ar_busy)
  `SAME(ar_slot)
  `SAME(ar_word_addr)
  `SAME(read_head)
  `SAME(read_tail)
  `SAME(r_taken)
  `SAME(r_taken_slot)
  `SAME(r_taken_word)
  `SAME(w_armed)
  `SAME(w_busy)
  `SAME(w_slot)
  `SAME(w_word_addr)
  `SAME(aw_sent)
  `SAME(w_sent)
end

`SAME_SLOTS(slot_half)
`SAME_SLOTS(slot_lane)
`SAME_SLOTS(slot_data)
`SAME_SLOTS(read_order)

always_comb begin
  same_slot_state_0: assert (gold.u_dirty.slot_state[0] == gate.u_dirty.slot_state[0]);
  same_slot_state_2: assert (gold.u_dirty.slot_state[2] == gate.u_dirty.slot_state[2]);
  same_slot_state_3: assert (gold.u_dirty.slot_state[3] == gate.u_dirty.slot_state[3]);
end

// SLOT 1 AHEAD
// The mutated slot 1 leaves the read-request state while its read is armed,
// so it waits for data while the original still offers the address. The two
// differ only in those cycles.
logic slot_1_offered;

assign slot_1_offered = gold.u_dirty.ar_busy && gold.u_dirty.ar_slot == 2'd1;

always_comb begin
  slot_1_offered_early: assert (!slot_1_offered || gate.u_dirty.slot_state[1] == READ_WAIT);
  slot_1_same_otherwise: assert (slot_1_offered || gate.u_dirty.slot_state[1] == gold.u_dirty.slot_state[1]);
end

// READ ARBITER
// The slot being read is in the read-request state, and a finished read's
// slot number stays in ar_slot only once its slot has left that state.
always_comb begin
  armed_or_busy: assert (!(gold.u_dirty.ar_armed && gold.u_dirty.ar_busy));
  read_slot_requests: assert (!(gold.u_dirty.ar_armed || gold.u_dirty.ar_busy)
                              || gold.u_dirty.slot_state[gold.u_dirty.ar_slot] == READ_REQUEST);
  stale_slot_1: assert (gold.u_dirty.ar_armed || gold.u_dirty.ar_busy || gold.u_dirty.ar_slot != 2'd1
                        || gold.u_dirty.slot_state[1] != READ_REQUEST);
end

// READS IN FLIGHT
// The read order queue holds one entry per read in flight, each for a
// different slot in the read-wait state, and the data just taken belongs to
// another such slot.
logic [1:0] in_flight_slot [4];

for (genvar position = 0; position < 4; position++) begin : in_flight
  assign in_flight_slot[position] = gold.u_dirty.read_order[2'(gold.u_dirty.read_head + position)];

  always_comb begin
    waits: assert (position >= gold.reads_in_flight
                   || gold.u_dirty.slot_state[in_flight_slot[position]] == READ_WAIT);
    not_taken: assert (position >= gold.reads_in_flight || !gold.u_dirty.r_taken
                       || in_flight_slot[position] != gold.u_dirty.r_taken_slot);
  end

  for (genvar other = 0; other < position; other++) begin : distinct
    always_comb assert (position >= gold.reads_in_flight || in_flight_slot[position] != in_flight_slot[other]);
  end
end

// The read path's own proof takes this as the dirty logger's promise.
always_comb begin
  no_fifth_read: assert (!(gold.u_dirty.dt_ar_valid && gold.reads_in_flight >= 3'd4));
  in_flight_count: assert (gold.reads_in_flight <= 3'd4
                           && 2'(gold.u_dirty.read_tail - gold.u_dirty.read_head) == gold.reads_in_flight[1:0]);
  taken_waits: assert (!gold.u_dirty.r_taken || gold.u_dirty.slot_state[gold.u_dirty.r_taken_slot] == READ_WAIT);
end

`undef SAME
`undef SAME_SLOTS
