  // CHAIN BUILDERS
  // A chain of one to six buffers, some empty, some across a 4 KB boundary, at random alignment.
  function automatic void random_chain(int q, int unsigned frame_max);
    longint unsigned lengths[$];
    longint unsigned addresses[$];
    longint unsigned total;
    longint unsigned frame_bytes;
    int count;
    int unsigned cuts[$];
    int unsigned csum_start;
    int unsigned csum_offset;
    bit needs_csum;
    frame_bytes = bench::random_range(1, frame_max);
    total = frame_bytes + HEADER_BYTES;
    count = bench::random_range(1, 6);
    for (int i = 0; i < count - 1; i++)
      cuts.push_back(bench::random_range(0, total));
    cuts.push_back(0);
    cuts.push_back(total);
    cuts.sort();
    for (int i = 0; i + 1 < cuts.size(); i++)
      lengths.push_back(cuts[i + 1] - cuts[i]);
    foreach (lengths[i])
      if (lengths[i] == 0)
        addresses.push_back(64'h0000_DEAD_0000);
      else if (bench::random_chance(25)) begin
        longint unsigned space;
        space = guest::take_buffer(q, lengths[i] + 4096, 0);
        addresses.push_back(((space + 4095) & ~64'd4095) - bench::random_range(1, 63));
      end
      else
        addresses.push_back(guest::take_buffer(q, lengths[i], -1));
    needs_csum = bench::random_chance(60);
    guest::pick_csum(frame_bytes, bench::random_range(0, 1), csum_start, csum_offset);
    if (needs_csum && bench::random_chance(15)) begin
      csum_start = frame_bytes - bench::random_range(0, frame_bytes < 3 ? frame_bytes : 3);
      csum_offset = bench::random_range(0, 2);
    end
    void'(guest::add_chain_at(q, addresses, lengths, needs_csum, csum_start, csum_offset));
  endfunction

  function automatic void short_frames(int q, int count);
    for (int i = 0; i < count; i++)
      void'(guest::add_frame(q, bench::random_range(1, 64), -1));
    guest::publish(q);
  endfunction

  // Buffers of the given lengths (header included) at random alignment, with a checksum request.
  function automatic int unsigned chain_of(int q, longint unsigned lengths[$], bit needs_csum, int unsigned csum_start,
                                           int unsigned csum_offset);
    longint unsigned addresses[$];
    foreach (lengths[i])
      addresses.push_back(guest::take_buffer(q, lengths[i], -1));
    return guest::add_chain_at(q, addresses, lengths, needs_csum, csum_start, csum_offset);
  endfunction

  // FULL RINGS
  // Four queues a lane with rings of 256 that the guest keeps full. As soon as the used index in memory frees
  // slots, the guest publishes 1,036-byte chains there and rings for them, and doorbells are at least four cycles
  // apart. The rate is taken over 30,000 cycles after 6,000 cycles of warm-up.
  localparam longint unsigned FULL_RING_BUFFERS = 64'h00AB_8000_0000;
  localparam int FULL_RING_SIZE = 256;
  localparam real PORT_BYTES_PER_CYCLE = 35.8;     // the stream goal, one 400 GbE port

  function automatic bit fill_ring(int q);
    guest_queue guest;
    bit [15:0] used;
    int free;
    guest = guests[q];
    used = bench::read_le(guest.used_base + 2, 2);
    free = guest.size - int'(16'(guest.avail_index - used));
    for (int k = 0; k < free; k++)
      void'(guest::add_frame(q, 1024, 0));
    if (free > 0)
      guest::publish(q);
    return free > 0;
  endfunction

  task automatic full_ring_phase(output real rate);
    int queues[$];
    int turn;
    longint first_bytes;
    for (int i = 0; i < 4 * vtx_model::lanes; i++)
      queues.push_back(7 * i);
    foreach (queues[i]) begin
      int q;
      q = queues[i];
      select_queue(q);
      write_reg(REG_Q_CONTROL, 0);
      guest::place_at(q, FULL_RING_SIZE, guest::region(q), guest::region(q) + 'h1000, guest::region(q) + 'h2000,
                      guest::region(q) + 'h3000, FULL_RING_BUFFERS + i * 'h10_0000, 'h10_0000, 0);
      write_queue_reg(REG_Q_SIZE, FULL_RING_SIZE);
      program_queue(q);
      bench::write_le(guests[q].used_base + 2, guests[q].avail_index, 2);
    end
    write_delay_min = 64;
    write_delay_max = 256;
    doorbell_gap = 4;
    foreach (queues[i]) begin
      void'(fill_ring(queues[i]));
      ring_published(queues[i]);
    end

    turn = 0;
    first_bytes = 0;
    for (int cycle = 0; cycle < 36000; cycle++) begin
      @(posedge clk_core);
      if (cycle == 6000)
        first_bytes = stream_bytes;
      if (doorbells.size() == 0)
        for (int k = 0; k < queues.size(); k++) begin
          turn = (turn + 1) % queues.size();
          if (fill_ring(queues[turn])) begin
            ring_published(queues[turn]);
            break;
          end
        end
    end
    rate = real'(stream_bytes - first_bytes) / 30000.0;
    bench::note($sformatf("full rings: %0d queues, %0.2f bytes a cycle", queues.size(), rate));
    write_delay_min = 1;
    write_delay_max = 40;
    doorbell_gap = 1;
    wait_done();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int per_queue;
    int total;
    longint first_cycle;
    longint first_bytes;
    real first_ns;
    real rate;
    real full_rate;
    int taken [256];
    int errors_before;
    int waited;
    per_queue = 2;
    if ($value$plusargs("chains=%d", per_queue))
      ;
    enable_dirty_log();
    // Each used ring lies in page q mod 64 of its region, so every bit position of a bitmap word is marked.
    // The buffers take the larger side of the region beyond the rings.
    for (int q = 0; q < 256; q++) begin
      longint unsigned used_page;
      longint unsigned buffer_first;
      longint unsigned buffer_end;
      used_page = q % 64;
      buffer_first = (used_page < 5 || used_page >= 32) ? 'h5000 : (used_page + 1) * 'h1000;
      buffer_end = used_page >= 32 ? used_page * 'h1000 : REGION_BYTES;
      guest::place_at(q, 16, guest::region(q), guest::region(q) + 'h1000, guest::region(q) + used_page * 'h1000 + 'hC00,
                      guest::region(q) + 'h3000, guest::region(q) + buffer_first, buffer_end - buffer_first, 0);
      program_queue(q);
    end
    for (int q = 0; q < 256; q++) begin
      for (int k = 0; k < per_queue; k++)
        void'(guest::add_frame(q, 1024, 0));
      guest::publish(q);
    end
    total = 256 * per_queue;
    for (int q = 0; q < 256; q++)
      ring_published(q);

    // Steady state: from an eighth of the frames to seven eighths.
    while (stream_frames < total / 8)
      @(posedge clk_core);
    first_cycle = core_cycle;
    first_bytes = stream_bytes;
    first_ns = $realtime;
    while (stream_frames < total * 7 / 8)
      @(posedge clk_core);
    rate = real'(stream_bytes - first_bytes) / real'(core_cycle - first_cycle);
    bench::note($sformatf("all queues: %0.2f bytes a cycle", rate));
    $display("FIGURE sustain_start_ns %0.1f", first_ns);
    $display("FIGURE sustain_end_ns %0.1f", $realtime);
    wait_done();

    // The figure is the lower of the two rates.
    full_ring_phase(full_rate);
    $display("FIGURE spread_bytes_per_cycle %0.2f", rate);
    $display("FIGURE full_ring_bytes_per_cycle %0.2f", full_rate);
    if (full_rate < rate)
      rate = full_rate;
    $display("FIGURE stream_bytes_per_cycle %0.2f", rate);
    if (rate < PORT_BYTES_PER_CYCLE)
      bench::fail($sformatf("stream rate %0.2f bytes a cycle, below the port's %0.1f", rate, PORT_BYTES_PER_CYCLE));

    // One short chain a queue, rung from queue 255 down to 0 with a fixed read latency and far enough apart
    // that each queue's heads arrive while no other queue waits for the service scheduler.
    wait_done();
    read_latency_min = 64;
    read_latency_max = 64;
    for (int q = 255; q >= 0; q--) begin
      void'(guest::add_frame(q, 64, -1));
      guest::publish(q);
      ring_published(q);
      wait_cycles(24);
    end

    // Every queue's next avail read answers with SLVERR, so every queue sets its error flag and takes no
    // more heads. ERROR_COUNT is cleared afterwards, since the loops run checks how it counts them.
    wait_done();
    read_latency_min = 64;
    read_latency_max = 256;
    errors_before = error_responses;
    for (int q = 0; q < 256; q++) begin
      taken[q] = vtx_model::queues[q].chains.size();
      bench::mark_error(guests[q].avail_base);
      void'(guest::add_frame(q, 64, -1));
      guest::publish(q);
      ring_published(q);
    end
    waited = 0;
    while (error_responses < errors_before + 256 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (error_responses != errors_before + 256)
      bench::fail($sformatf("%0d avail reads answered with SLVERR, 256 expected", error_responses - errors_before));
    foreach (taken[q])
      model::avail_failed(q, taken[q]);
    error_lines.delete();
    for (int q = 0; q < 256; q++) begin
      select_queue(q);
      expect_reg(REG_Q_CONTROL, 32'h5);
    end
    write_reg(REG_ERROR_COUNT, 0);
    errors_at_reset = error_responses;
  endtask

  // MERGE
  task automatic merge_phase(int frame_bytes, int per_lane, output real rate, output real ideal);
    int lanes;
    int target;
    int idle;
    int rows;
    int words;
    lanes = vtx_model::lanes;
    tready_mode = 2;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int k = 0; k < per_lane; k++)
        void'(guest::add_frame(lane, frame_bytes, 0));
      guest::publish(lane);
      ring_published(lane);
    end
    target = stream_frames + lanes * per_lane;

    // Staged once the reads have been quiet for a while.
    idle = 0;
    while (idle < 300) begin
      @(posedge clk_core);
      idle = (reads_outstanding == 0 && doorbells.size() == 0) ? idle + 1 : 0;
    end
    measure_first = -1;
    measure_bytes = 0;
    measuring = 1;
    tready_mode = 0;
    // The window opens once every lane has sent its first frame, which leaves out the words that the
    // merge held before tready rose.
    idle = 0;
    while (stream_frames < target - lanes * (per_lane - 1) && idle < 20000) begin
      @(posedge clk_core);
      idle++;
    end
    measure_first = -1;
    measure_bytes = 0;
    while (stream_frames < target && idle < 20000) begin
      @(posedge clk_core);
      idle++;
    end
    measuring = 0;
    rows = (frame_bytes + 15) / 16;
    words = (frame_bytes + 63) / 64;
    ideal = real'(lanes * frame_bytes) / real'(rows + 1);
    if (real'(frame_bytes) / real'(words) < ideal)
      ideal = real'(frame_bytes) / real'(words);
    rate = measure_first < 0 ? 0.0 : real'(measure_bytes) / real'(measure_last - measure_first + 1);
    bench::note($sformatf("merge with %0d-byte frames: %0.2f bytes a cycle, ideal %0.2f", frame_bytes, rate, ideal));
    wait_done();
  endtask

  // BYTE_COUNT is cleared while staged one-word frames of distinct lengths leave back to back, so that a beat
  // meets the clear in the counter whichever cycle the clear takes effect in. Each lane serves three fresh
  // queues, which keeps its eight frame slots full.
  task automatic clear_during_burst();
    int lanes;
    int lengths[$];
    int idle;
    realtime low;
    realtime high;
    lanes = vtx_model::lanes;
    for (int length = 1; length <= 12 * lanes; length++)
      lengths.push_back(length);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      int other;
      int swap;
      other = bench::random_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[other];
      lengths[other] = swap;
    end
    tready_mode = 2;
    for (int q = lanes; q < 4 * lanes; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
      for (int k = 0; k < 4; k++)
        void'(guest::add_frame(q, lengths.pop_front(), 0));
      guest::publish(q);
      ring_published(q);
    end
    idle = 0;
    while (idle < 300) begin
      @(posedge clk_core);
      idle = (reads_outstanding == 0 && doorbells.size() == 0) ? idle + 1 : 0;
    end

    // tready rises at a falling edge of clk_reg and the write is raised at the next one, so the beats run
    // from before the clear's window opens, four cycles ahead of reg_req.
    @(negedge clk_reg);
    tready_mode = 0;
    @(posedge clk_reg);
    write_reg(REG_BYTE_COUNT, bench::random_word());

    // The clear takes effect by reg_ack at the latest, so the beat that meets it was accepted between four
    // cycles before reg_req and four cycles before reg_ack.
    low = vtx_model::clear_window_low;
    high = vtx_model::clear_window_high - vtx_model::count_delay_ns;
    bench::note($sformatf("BYTE_COUNT cleared with %0d beats in the %0d cycles where a beat meets the clear",
                          model::beats_between(low, high), int'($floor((high - low) / core_period_ns))));
    if (!model::beat_each_cycle(low, high, core_period_ns))
      bench::fail("the burst left a cycle without a beat where a beat can meet the clear");
    wait_done();
    check_byte_count();
  endtask

  // BUFFER READS OF ONE QUEUE
  bit watch_reads = 0;
  longint unsigned watch_first = 0;
  longint unsigned watch_end = 0;
  int watch_lines = 0;

  always @(posedge clk_core)
    if (watch_reads && m_axi_arvalid && m_axi_arready && m_axi_arid >= 8'hC0 && m_axi_araddr >= watch_first &&
        m_axi_araddr < watch_end)
      watch_lines += m_axi_arlen + 1;

  // Lane 0 stages six 1,000-byte frames of queue A with tready low, and A's further chains wait for room in it.
  // Queue B of the empty lane 1 must still be granted and have all its buffers read.
  task automatic lane_blocking();
    int a;
    int b;
    int extra;
    int expected;
    int waited;
    a = 4 * vtx_model::lanes;
    b = a + 1;
    guest::place(a, 16, 0);
    program_queue(a);
    guest::place(b, 16, 0);
    program_queue(b);
    read_latency_min = 16;
    read_latency_max = 16;
    tready_mode = 2;
    extra = bench::random_range(1, 4);
    for (int k = 0; k < 6 + extra; k++)
      void'(guest::add_frame(a, 1000, 0));
    guest::publish(a);
    ring_published(a);
    wait_cycles(1500);

    watch_first = guests[b].buffer_next;
    for (int k = 0; k < 6; k++)
      void'(guest::add_frame(b, 1000, 0));
    watch_end = guests[b].buffer_next;
    expected = (watch_end - watch_first) / 64;
    watch_lines = 0;
    watch_reads = 1;
    guest::publish(b);
    ring_published(b);
    waited = 0;
    while (watch_lines < expected && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    watch_reads = 0;
    bench::note($sformatf("lane 0 full with %0d chains of queue %0d: %0d of %0d buffer lines of queue %0d read in %0d cycles",
                          6 + extra, a, watch_lines, expected, b, waited));
    if (watch_lines < expected)
      bench::fail($sformatf("queue %0d of an empty lane had %0d of its %0d buffer lines read in 5,000 cycles while lane 0 was full",
                            b, watch_lines, expected));
    tready_mode = 0;
    read_latency_min = 64;
    read_latency_max = 256;
    wait_done();
  endtask

  // LARGER FRAME IN A FULL LANE
  // Queues A and B of lane 0 keep rings of 32 full of 1,024-byte frames (64 rows each, six fill the lane's
  // 384 rows), so exactly 64 rows come free each time a frame leaves. Queue C of the same lane then gets one
  // 1,040-byte frame (65 rows) and three 1,024-byte ones behind it. The lane sends in grant order and drains a
  // full lane in 390 cycles, so C's first frame is granted within one drain once its chain is walked (about
  // 1,000 cycles to its last word with reads of up to 128 cycles), and each later chain of C within one round of
  // the eight contexts (about 460 cycles). That gives about 2,400 cycles, and 4,000 leaves margin.
  localparam int LARGE_FRAME_LIMIT = 4000;

  task automatic large_frame_in_full_lane();
    int a;
    int b;
    int c;
    int waited;
    int first_sent;
    int busy_frames;
    int turn;
    int others[$];
    a = 12 * vtx_model::lanes;
    b = 13 * vtx_model::lanes;
    c = 14 * vtx_model::lanes;
    others = '{a, b};
    guest::place(a, 32, 0);
    program_queue(a);
    guest::place(b, 32, 0);
    program_queue(b);
    guest::place(c, 16, 0);
    program_queue(c);
    tready_mode = 0;
    read_latency_min = 64;
    read_latency_max = 128;
    foreach (others[i]) begin
      void'(fill_ring(others[i]));
      ring_published(others[i]);
    end

    // Keep A and B full for 1,500 cycles, then start C.
    turn = 0;
    waited = 0;
    first_sent = -1;
    busy_frames = 0;
    for (int cycle = 0; cycle <= 1500 + LARGE_FRAME_LIMIT; cycle++) begin
      @(posedge clk_core);
      if (cycle == 1500) begin
        busy_frames = vtx_model::queues[a].frames_seen + vtx_model::queues[b].frames_seen;
        void'(guest::add_frame(c, 1040, 0));
        for (int k = 0; k < 3; k++)
          void'(guest::add_frame(c, 1024, 0));
        guest::publish(c);
        ring_published(c);
      end
      if (cycle > 1500) begin
        waited++;
        if (first_sent < 0 && vtx_model::queues[c].frames_seen > 0)
          first_sent = waited;
        if (vtx_model::queues[c].frames_seen == 4)
          break;
      end
      if (doorbells.size() == 0) begin
        turn = 1 - turn;
        if (fill_ring(others[turn]))
          ring_published(others[turn]);
      end
    end
    busy_frames = vtx_model::queues[a].frames_seen + vtx_model::queues[b].frames_seen - busy_frames;
    bench::note($sformatf("lane 0 kept full by queues %0d and %0d (%0d frames meanwhile): queue %0d sent its 65-row frame after %0d cycles and %0d of 4 chains in %0d",
                          a, b, busy_frames, c, first_sent, vtx_model::queues[c].frames_seen, waited));
    if (vtx_model::queues[c].frames_seen < 4)
      bench::fail($sformatf("queue %0d sent %0d of its 4 chains (the first of 65 rows) in %0d cycles while queues %0d and %0d kept lane 0 full",
                            c, vtx_model::queues[c].frames_seen, LARGE_FRAME_LIMIT, a, b));
    read_latency_max = 256;
    wait_done();
  endtask

  task automatic test_merge();
    real rate_full;
    real ideal_full;
    real rate_partial;
    real ideal_partial;
    for (int lane = 0; lane < vtx_model::lanes; lane++) begin
      guest::place(lane, 16, 0);
      program_queue(lane);
    end
    merge_phase(1024, 5, rate_full, ideal_full);
    merge_phase(1000, 5, rate_partial, ideal_partial);
    clear_during_burst();
    lane_blocking();
    large_frame_in_full_lane();
    if (rate_full / ideal_full <= rate_partial / ideal_partial) begin
      $display("FIGURE merge_bytes_per_cycle %0.3f", rate_full);
      $display("FIGURE merge_ideal_bytes_per_cycle %0.3f", ideal_full);
    end
    else begin
      $display("FIGURE merge_bytes_per_cycle %0.3f", rate_partial);
      $display("FIGURE merge_ideal_bytes_per_cycle %0.3f", ideal_partial);
    end
  endtask

  // USED LENGTHS
  // Six chains of 60 to 1,500 frame bytes from used index 0. Each used entry's len must read 0.
  task automatic used_lengths();
    int q;
    longint unsigned entry;
    q = 4;
    guest::place(q, 16, 0);
    program_queue(q);
    for (int k = 0; k < 6; k++)
      void'(guest::add_frame(q, bench::random_range(60, 1500), -1));
    guest::publish(q);
    ring_published(q);
    wait_done();
    for (int slot = 0; slot < 6; slot++) begin
      entry = bench::read_le(guests[q].used_base + 4 + 8 * slot, 8);
      if (entry[63:32] != 0)
        bench::fail($sformatf("queue %0d: used entry %0d reads id %0d len %0d, len 0 expected", q, slot, entry[31:0],
                              entry[63:32]));
    end
  endtask

  // TWO PREFETCH HITS
  // Two hit doorbells whose handshakes are two cycles apart, with arready high and no reads but the block's own
  // for these hits. Each must see the first descriptor read of its chain on the AR port at most 6 cycles after
  // its handshake, also when an earlier hit has left the service scheduler a held head to issue.
  bit pair_watch = 0;
  int pair_queue[2];
  longint unsigned pair_line[2];
  longint pair_taken[2];
  longint pair_delay[2];
  int pair_lead = -1;
  longint lead_taken;

  always @(posedge clk_core)
    if (pair_watch)
      for (int i = 0; i < 2; i++) begin
        if (pair_taken[i] >= 0 && pair_delay[i] < 0 && m_axi_arvalid && m_axi_arid >= 8'h10 && m_axi_arid <= 8'h1F &&
            m_axi_araddr[47:6] == pair_line[i])
          pair_delay[i] = core_cycle - pair_taken[i];
        if (pair_taken[i] < 0 && db_valid && db_ready === 1'b1 && db_data[7:0] == pair_queue[i])
          pair_taken[i] = core_cycle;
      end

  always @(posedge clk_core)
    if (pair_watch && db_valid && db_ready === 1'b1 && db_data[7:0] == pair_lead && lead_taken < 0)
      lead_taken = core_cycle;

  // Queues with eight chains published and the first rung for, so that the other seven heads are held.
  task automatic prime_hits(int first, int count);
    for (int q = first; q < first + count; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
      for (int k = 0; k < 8; k++)
        void'(guest::add_frame(q, bench::random_range(40, 300), -1));
      guest::publish(q);
      ring(q, vtx_model::queues[q].avail_index + 1);
    end
    wait_done();
  endtask

  // One pair of hits, the first moving its D by first_step. With lead at 0 or more, a hit for that queue
  // moving its D by 2 is taken gap cycles ahead of the pair, so the scheduler has its second head to issue
  // while the pair is taken.
  task automatic hit_pair(int first, int first_step, int second, int lead, int gap);
    int steps[2];
    pair_queue = '{first, second};
    steps = '{first_step, 1};
    for (int i = 0; i < 2; i++) begin
      int q;
      int unsigned head;
      q = pair_queue[i];
      head = bench::read_le(guests[q].avail_base + 4 + 2 * (vtx_model::queues[q].avail_index % guests[q].size), 2);
      pair_line[i] = (guests[q].desc_base + 16 * head) >> 6;
      pair_taken[i] = -1;
      pair_delay[i] = -1;
    end
    pair_lead = lead;
    lead_taken = -1;
    wait_cycles(20);
    pair_watch = 1;
    if (lead >= 0) begin
      doorbell_gap = gap;
      ring(lead, vtx_model::queues[lead].avail_index + 2);
    end
    for (int i = 0; i < 2; i++)
      ring(pair_queue[i], vtx_model::queues[pair_queue[i]].avail_index + steps[i]);
    if (lead >= 0) begin
      while (doorbells.size() > 2)
        @(posedge clk_core);
      doorbell_gap = 2;
    end
    wait_done();
    pair_watch = 0;
    doorbell_gap = 1;
    bench::note($sformatf("hits %0d cycles apart (queue %0d by %0d, queue %0d by 1%s): descriptor reads after %0d and %0d cycles",
                          pair_taken[1] - pair_taken[0], first, first_step, second,
                          lead >= 0 ? $sformatf(", %0d cycles after a hit moving queue %0d by 2", pair_taken[0] - lead_taken, lead) : "",
                          pair_delay[0], pair_delay[1]));
    for (int i = 0; i < 2; i++)
      if (pair_delay[i] < 0 || pair_delay[i] > 6)
        bench::fail($sformatf("prefetch hit %0d of two, queue %0d: descriptor read %0d cycles after its doorbell, 6 at most",
                              i + 1, pair_queue[i], pair_delay[i]));
  endtask

  task automatic paired_hits();
    prime_hits(5, 2);
    hit_pair(5, 1, 6, -1, 0);
    hit_pair(6, 2, 5, -1, 0);
    hit_pair(5, 3, 6, -1, 0);
    prime_hits(8, 12);
    for (int gap = 2; gap <= 5; gap++)
      hit_pair(8 + 3 * (gap - 2), 1, 9 + 3 * (gap - 2), 10 + 3 * (gap - 2), gap);
  endtask

  // LATENCY
  // The guest publishes eight chains and rings for them one at a time, so that every doorbell after the
  // first finds its head already fetched.
  task automatic test_latency();
    for (int q = 0; q < 4; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end
    for (int q = 0; q < 4; q++) begin
      bit [15:0] first;
      first = guests[q].avail_index;
      for (int k = 0; k < 8; k++)
        void'(guest::add_frame(q, bench::random_range(40, 300), -1));
      guest::publish(q);
      ring(q, first + 1);
      wait_done();
      for (int k = 2; k <= 8; k++) begin
        int unsigned head;
        wait_cycles(20);
        head = bench::read_le(guests[q].avail_base + 4 + 2 * ((first + k - 1) % guests[q].size), 2);
        latency_queue = q;
        latency_desc_line = (guests[q].desc_base + 16 * head) >> 6;
        latency_ring_first = guests[q].avail_base;
        latency_ring_last = guests[q].avail_base + 4 + 2 * guests[q].size - 1;
        latency_armed = 1;
        ring(q, first + k);
        wait_done();
      end
    end
    paired_hits();
    used_lengths();
    bench::note($sformatf("%0d prefetch hits, %0d misses", latency_hits, latency_misses));
    if (latency_hits == 0)
      bench::fail("no doorbell was a prefetch hit");
    else
      $display("FIGURE db_to_ar_cycles %0d", latency_worst);
  endtask

  // CHAINS
  task automatic test_chains();
    longint unsigned lengths[$];
    longint unsigned addresses[$];
    int a;
    int b;
    enable_dirty_log();
    arready_percent = 80;
    wready_percent = 80;
    tready_mode = 1;
    for (int q = 0; q < 8; q++) begin
      guest::place(q, 64, 0);
      program_queue(q);
    end

    // every max-read-request size, with 4 KB crossings and empty descriptors
    for (int size_code = 0; size_code <= 6; size_code++) begin
      write_reg(REG_CONTROL, size_code);
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 2; k++)
          random_chain(q, size_code == 6 ? 4096 : 1500);
        guest::publish(q);
        ring_published(q);
      end
      wait_done();
    end
    write_reg(REG_CONTROL, 3);

    // header split over three buffers, checksum at odd and even starts, out of range, at the frame end
    lengths = '{5, 7, 300};
    void'(chain_of(0, lengths, 1, 21, 6));
    lengths = '{12, 333};
    void'(chain_of(1, lengths, 1, 40, 16));
    lengths = '{112};
    void'(chain_of(2, lengths, 1, 90, 9));
    lengths = '{112};
    void'(chain_of(3, lengths, 1, 90, 8));
    lengths = '{13};
    void'(chain_of(4, lengths, 1, 0, 0));
    lengths = '{4108};
    void'(chain_of(5, lengths, 1, 1, 7));

    // a buffer beat with an error response
    addresses.push_back(guest::take_buffer(6, 700, 0));
    lengths = '{700};
    void'(guest::add_chain_at(6, addresses, lengths, 0, 0, 0));
    bench::mark_error(addresses[0] + 192);
    for (int q = 0; q < 7; q++) begin
      guest::publish(q);
      ring_published(q);
    end
    wait_done();
    error_lines.delete();

    // At the smallest read size a 4,096-byte frame takes 64 buffer reads, so with a fixed read latency of 256
    // cycles its reads wait for free tags. Short chains of the last lane keep being walked and granted meanwhile,
    // until every chain context waits for its buffer reads.
    write_reg(REG_CONTROL, 0);
    read_latency_min = 256;
    read_latency_max = 256;
    lengths = '{4108};
    for (int k = 0; k < 4; k++)
      for (int q = 0; q < vtx_model::lanes - 1; q++)
        void'(chain_of(q, lengths, 0, 0, 0));
    short_frames(vtx_model::lanes - 1, 12);
    short_frames(2 * vtx_model::lanes - 1, 12);
    for (int q = 0; q < 2 * vtx_model::lanes; q++) begin
      guest::publish(q);
      ring_published(q);
    end
    wait_done();
    write_reg(REG_CONTROL, 3);
    read_latency_min = 64;
    read_latency_max = 256;

    // Two queues on one lane, each with a 4,108-byte chain of four 1,027-byte buffers, their descriptors
    // interleaved in one table, so that neither frame fits the lane while the other is staged.
    a = 8;
    b = 8 + vtx_model::lanes;
    guest::place(a, 16, 0);
    guest::place(b, 16, 0);
    guests[b].desc_base = guests[a].desc_base;
    guests[a].desc_step = 2;
    guests[b].next_desc = 1;
    guests[b].desc_step = 2;
    program_queue(a);
    program_queue(b);
    lengths = '{1027, 1027, 1027, 1027};
    for (int k = 0; k < 2; k++) begin
      void'(chain_of(a, lengths, bench::random_chance(50), 100, 10));
      void'(chain_of(b, lengths, bench::random_chance(50), 3000, 1000));
    end
    guest::publish(a);
    guest::publish(b);
    ring_published(a);
    ring_published(b);
  endtask

  // LOOPS AND DROPPED CHAINS
  task automatic background_traffic();
    for (int q = 20; q < 28; q++) begin
      for (int k = 0; k < 3; k++)
        void'(guest::add_frame(q, bench::random_range(100, 1500), -1));
      guest::publish(q);
      ring_published(q);
    end
  endtask

  task automatic test_loops();
    longint unsigned lengths[$];
    int unsigned first;
    int unsigned second;
    int q;
    longint unsigned region_base;
    int errors_before;
    int waited;
    enable_dirty_log();
    q = 16;
    guest::place(q, 256, 0);
    program_queue(q);
    for (int other = 20; other < 28; other++) begin
      guest::place(other, 16, 0);
      program_queue(other);
    end

    // descriptor loop of two empty descriptors, then a good chain
    background_traffic();
    first = guest::take_desc(q);
    second = guest::take_desc(q);
    guest::write_desc(q, first, 64'h0000_DEAD_0000, 0, DESC_NEXT, second);
    guest::write_desc(q, second, 64'h0000_DEAD_0000, 0, DESC_NEXT, first);
    guest::push_head(q, first);
    void'(guest::add_frame(q, 200, -1));
    guest::publish(q);
    ring_published(q);
    wait_done();

    // 65 descriptors, then 64
    background_traffic();
    lengths.delete();
    for (int i = 0; i < 65; i++)
      lengths.push_back(16);
    void'(chain_of(q, lengths, 0, 0, 0));
    void'(lengths.pop_back());
    void'(chain_of(q, lengths, 1, 7, 20));
    guest::publish(q);
    ring_published(q);
    wait_done();

    // frame over 4,096 bytes, then exactly 4,096
    background_traffic();
    lengths = '{4109};
    void'(chain_of(q, lengths, 0, 0, 0));
    lengths = '{2000, 2108};
    void'(chain_of(q, lengths, 0, 0, 0));
    // WRITE on the second descriptor, INDIRECT on the head
    first = guest::take_desc(q);
    second = guest::take_desc(q);
    guest::write_desc(q, first, guest::take_buffer(q, 100, -1), 100, DESC_NEXT, second);
    guest::write_desc(q, second, guest::take_buffer(q, 100, -1), 100, DESC_WRITE, 0);
    guest::push_head(q, first);
    first = guest::take_desc(q);
    guest::write_desc(q, first, guest::take_buffer(q, 100, -1), 100, DESC_INDIRECT, 0);
    guest::push_head(q, first);
    // next and head beyond the ring size
    first = guest::take_desc(q);
    guest::write_desc(q, first, guest::take_buffer(q, 100, -1), 100, DESC_NEXT, 400);
    guest::push_head(q, first);
    guest::push_head(q, 300);
    // a chain of the header alone
    lengths = '{12};
    void'(chain_of(q, lengths, 0, 0, 0));
    void'(guest::add_frame(q, 64, -1));
    guest::publish(q);
    ring_published(q);
    wait_done();

    // descriptor read with an error response, its descriptors alone on their line
    background_traffic();
    guests[q].next_desc = (guests[q].next_desc + 3) & ~3;
    lengths = '{200, 300, 400};
    void'(chain_of(q, lengths, 0, 0, 0));
    bench::mark_error(guests[q].desc_base + 16 * ((guests[q].next_desc - 2) % guests[q].size));
    guests[q].next_desc = (guests[q].next_desc + 3) & ~3;
    void'(guest::add_frame(q, 500, -1));
    guest::publish(q);
    ring_published(q);
    wait_done();
    error_lines.delete();

    // error flag: set on the dropping queue alone, cleared by writing 1
    select_queue(20);
    expect_reg(REG_Q_CONTROL, 32'h1);
    select_queue(q);
    expect_reg(REG_Q_CONTROL, 32'h5);
    write_reg(REG_Q_CONTROL, 0);
    wait_done();
    write_reg(REG_Q_CONTROL, 4);
    vtx_model::queues[q].error_flag = 0;
    expect_reg(REG_Q_CONTROL, 32'h2);
    expect_reg(REG_DROP_COUNT, vtx_model::drops_expected);
    write_reg(REG_DROP_COUNT, 0);
    expect_reg(REG_DROP_COUNT, 0);

    // An error on an avail read sets the error flag, and the queue takes no head until it is enabled again,
    // while the other queues of its group of sixteen keep sending. The ring starts 4 bytes below a line, so
    // its idx read succeeds and the heads' read fails.
    q = 68;
    region_base = guest::region(q);
    guest::place_at(q, 16, region_base, region_base + 'h103C, region_base + 'h2000, region_base + 'h3000,
                    region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(q);
    for (int other = 64; other < 80; other++)
      if (other != q) begin
        guest::place(other, 16, 0);
        program_queue(other);
      end
    for (int k = 0; k < 3; k++)
      void'(guest::add_frame(q, bench::random_range(100, 600), -1));
    guest::publish(q);
    bench::mark_error(guests[q].avail_base + 4);
    errors_before = error_responses;
    ring_published(q);
    waited = 0;
    while (error_responses == errors_before && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (error_responses == errors_before)
      bench::fail("the avail read of queue 68 was never answered with its error");
    model::avail_failed(q, 0);
    error_lines.delete();
    for (int k = 0; k < 2; k++)
      void'(guest::add_frame(q, bench::random_range(100, 600), -1));
    guest::publish(q);
    ring_published(q);
    for (int round = 0; round < 2; round++) begin
      for (int other = 64; other < 80; other++)
        if (other != q) begin
          for (int k = 0; k < 2; k++)
            void'(guest::add_frame(other, bench::random_range(20, 400), -1));
          guest::publish(other);
          ring_published(other);
        end
      wait_done();
    end
    check_queue_registers(q);

    // programmed and enabled again, it sends from the same slot
    write_reg(REG_Q_CONTROL, 0);
    wait_done();
    program_queue(q);
    write_reg(REG_Q_CONTROL, 5);
    for (int k = 0; k < 3; k++)
      void'(guest::add_frame(q, bench::random_range(100, 600), -1));
    guest::publish(q);
    ring_published(q);
    wait_done();
  endtask

  // STALE HEADS AND LATE DOORBELLS
  bit flooding = 0;

  // Doorbells for the disabled queue 41 in about seven cycles of ten, each taken with no effect.
  task automatic flood_disabled_queue();
    while (flooding) begin
      if (bench::random_chance(70))
        ring(41, guests[41].avail_index);
      @(posedge clk_core);
    end
  endtask

  // DOORBELL FLOODS
  // Doorbells without effect, each with its queue's own index D, one every gap cycles in turn over the queues.
  int flood_queues[$];

  task automatic flood_doorbells(int gap);
    int turn;
    turn = 0;
    doorbell_gap = gap;
    while (flooding) begin
      if (doorbells.size() < 2) begin
        ring(flood_queues[turn], vtx_model::queues[flood_queues[turn]].avail_index);
        turn = (turn + 1) % flood_queues.size();
      end
      @(posedge clk_core);
    end
    while (doorbells.size() > 0)
      @(posedge clk_core);
    doorbell_gap = 1;
  endtask

  // Waits for every chain of the queues, and fails when they are not sent in time.
  task automatic wait_sent(int queues[$], int limit, string what);
    bit done;
    int waited;
    waited = 0;
    do begin
      done = 1;
      foreach (queues[i])
        done &= model::queue_done(queues[i]);
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done)
      foreach (queues[i])
        bench::fail($sformatf("%s: queue %0d sent %0d of %0d chains in %0d cycles", what, queues[i],
                              vtx_model::queues[queues[i]].frames_seen, vtx_model::queues[queues[i]].chains.size(), limit));
  endtask

  task automatic doorbell_floods();
    int busy[$];
    guest::place(62, 16, 0);
    program_queue(62);
    guest::place(63, 16, 0);
    program_queue(63);
    guest::place(64, 16, 0);
    program_queue(64);

    // a doorbell every second cycle for an idle queue while queue 62 waits for the service scheduler
    for (int k = 0; k < 8; k++)
      void'(guest::add_frame(62, bench::random_range(20, 300), -1));
    guest::publish(62);
    ring_published(62);
    while (doorbells.size() > 0)
      @(posedge clk_core);
    flood_queues = '{63};
    flooding = 1;
    fork
      flood_doorbells(2);
    join_none
    busy = '{62};
    wait_sent(busy, 10000, "doorbells every second cycle for queue 63");
    flooding = 0;
    wait_done();

    // a doorbell every cycle for the busy queues themselves
    for (int k = 0; k < 8; k++) begin
      void'(guest::add_frame(62, bench::random_range(20, 300), -1));
      void'(guest::add_frame(64, bench::random_range(20, 300), -1));
    end
    guest::publish(62);
    guest::publish(64);
    ring_published(62);
    ring_published(64);
    while (doorbells.size() > 0)
      @(posedge clk_core);
    flood_queues = '{62, 64};
    flooding = 1;
    fork
      flood_doorbells(1);
    join_none
    busy = '{62, 64};
    wait_sent(busy, 10000, "doorbells every cycle for the busy queues");
    flooding = 0;
    wait_done();

    // a doorbell every cycle for an idle queue while another queue's indices are read
    select_queue(40);
    flood_queues = '{63};
    flooding = 1;
    fork
      flood_doorbells(1);
    join_none
    for (int i = 0; i < 20; i++) begin
      int failures;
      failures = fail_count;
      if (i % 2 == 0)
        expect_reg(REG_Q_AVAIL_INDEX, vtx_model::queues[40].avail_index, 32'h0000_FFFF);
      else
        expect_reg(REG_Q_LAST_AVAIL, vtx_model::queues[40].next_slot, 32'h0000_FFFF);
      if (fail_count > failures) begin
        bench::fail($sformatf("register read %0d of 20 failed under a doorbell every cycle", i + 1));
        break;
      end
    end
    flooding = 0;
    wait_done();
  endtask

  task automatic test_stale();
    int q;
    bit [15:0] first;
    bit [15:0] firsts [2];
    q = 40;
    guest::place(q, 16, 0);
    program_queue(q);
    guest::place(41, 16, 0);
    program_queue(41, 0);
    first = guests[q].avail_index;

    // lap 0, published ahead of two doorbells
    for (int k = 0; k < 16; k++)
      void'(guest::add_frame(q, bench::random_range(20, 300), -1));
    guest::publish(q);
    ring(q, first + 8);
    wait_done();
    ring(q, first + 16);
    wait_done();

    // Lap 1 takes its descriptors in another order, so a lap-0 head left in the ring names the wrong chain.
    guests[q].next_desc = 5;
    guests[q].desc_step = 3;
    for (int k = 0; k < 2; k++)
      void'(guest::add_frame(q, bench::random_range(20, 300), -1));
    guest::publish(q);
    ring(q, first + 18);
    ring(q, first + 17);
    wait_done();
    for (int k = 0; k < 4; k++)
      void'(guest::add_frame(q, bench::random_range(20, 300), -1));
    guest::publish(q);
    ring(q, first + 20);
    wait_done();
    ring(q, first + 22);
    ring(q, first + 19);
    wait_done();
    for (int k = 0; k < 10; k++)
      void'(guest::add_frame(q, bench::random_range(20, 300), -1));
    guest::publish(q);
    ring(q, first + 32);
    wait_done();

    // a step beyond the ring size, then the right one
    for (int k = 0; k < 2; k++)
      void'(guest::add_frame(q, bench::random_range(20, 300), -1));
    guest::publish(q);
    ring(q, first + 34 + 16);
    wait_cycles(300);
    ring(q, first + 34);
    wait_done();

    // a disabled queue ignores its doorbell
    short_frames(41, 2);
    ring(41, guests[41].avail_index);
    wait_cycles(800);

    // Heads written and rung for while the ring's idx still lags. The doorbell alone makes them valid.
    guest::place(42, 16, 0);
    program_queue(42);
    first = guests[42].avail_index;
    for (int k = 0; k < 4; k++)
      void'(guest::add_frame(42, bench::random_range(20, 300), -1));
    ring(42, first + 4);
    wait_done();
    guest::publish(42);

    // Two queues with held heads, rung back to back in turn.
    for (int k = 0; k < 2; k++) begin
      guest::place(43 + k, 16, 0);
      program_queue(43 + k);
      firsts[k] = guests[43 + k].avail_index;
      for (int frame = 0; frame < 8; frame++)
        void'(guest::add_frame(43 + k, bench::random_range(20, 300), -1));
      guest::publish(43 + k);
      ring(43 + k, firsts[k] + 1);
    end
    wait_done();
    wait_cycles(50);
    for (int step = 2; step <= 8; step++)
      for (int k = 0; k < 2; k++)
        ring(43 + k, firsts[k] + step);
    wait_done();

    // Sixteen queues miss at once while doorbells of the disabled queue keep coming, so that head beats
    // meet doorbell issues in consecutive cycles. Meanwhile a queue is programmed and two are read back,
    // so that register accesses wait for the context words.
    for (int other = 45; other < 61; other++) begin
      guest::place(other, 16, 0);
      program_queue(other);
      for (int frame = 0; frame < 8; frame++)
        void'(guest::add_frame(other, bench::random_range(20, 300), -1));
      guest::publish(other);
    end
    read_latency_min = 64;
    read_latency_max = 72;
    for (int other = 45; other < 61; other++)
      ring(other, guests[other].avail_index - 7);
    flooding = 1;
    fork
      flood_disabled_queue();
    join_none
    guest::place(61, 16, 0);
    program_queue(61);
    check_queue_registers(q);
    check_queue_registers(42);
    flooding = 0;
    read_latency_min = 64;
    read_latency_max = 256;
    for (int other = 45; other < 61; other++)
      ring_published(other);
    wait_done();

    doorbell_floods();
  endtask

  // COMPLETION ORDER
  task automatic test_order();
    longint unsigned region_base;
    enable_dirty_log();
    write_delay_min = 1;
    write_delay_max = 400;
    awready_percent = 70;
    wready_percent = 70;

    // wrap flags over six laps of a ring of four
    guest::place(48, 4, 0);
    program_queue(48);
    for (int lap = 0; lap < 6; lap++) begin
      short_frames(48, 4);
      ring_published(48);
      wait_done();
    end

    // used entries 24 to 31 at 0x1FC4 to 0x2003, across a 4 KB boundary
    region_base = guest::region(49);
    guest::place_at(49, 32, region_base, region_base + 'h1000, region_base + 'h1F00, region_base + 'h3000,
             region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(49);
    for (int round = 0; round < 2; round++) begin
      short_frames(49, 20);
      ring_published(49);
      wait_done();
    end

    // avail heads 120 to 127 at 0x1FF4 to 0x2003, across a 4 KB boundary
    region_base = guest::region(50);
    guest::place_at(50, 128, region_base, region_base + 'h1F00, region_base + 'h2400, region_base + 'h3000,
             region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(50);
    short_frames(50, 100);
    ring_published(50);
    wait_done();
    short_frames(50, 36);
    ring_published(50);

    // Entry 3 of a ring of four at 0x...FFC crosses a page. Then a shadow response is held, so no index may
    // cover that completion, and an index response is held while more completions retire.
    region_base = guest::region(85);
    guest::place_at(85, 4, region_base, region_base + 'h1000, region_base + 'h1FE0, region_base + 'h3000,
                    region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(85);
    for (int round = 0; round < 3; round++) begin
      short_frames(85, 4);
      ring_published(85);
      wait_done();
    end
    held_line = (region_base + 'h3000) >> 6;
    hold_responses = 1;
    short_frames(85, 2);
    ring_published(85);
    wait_cycles(1200);
    hold_responses = 0;
    wait_done();
    region_base = guest::region(86);
    guest::place_at(86, 8, region_base, region_base + 'h1000, region_base + 'h203C, region_base + 'h3000,
                    region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(86);
    held_line = (region_base + 'h203C) >> 6;
    hold_responses = 1;
    for (int round = 0; round < 3; round++) begin
      short_frames(86, 2);
      ring_published(86);
      wait_cycles(500);
    end
    hold_responses = 0;
    wait_done();

    // Used-entry and index writes answered with SLVERR are counted and otherwise taken as responses.
    guest::place(87, 8, 0);
    program_queue(87);
    bench::mark_error(guests[87].used_base);
    short_frames(87, 5);
    ring_published(87);
    wait_done();
    error_lines.delete();

    // short frames on many queues at once, and a doorbell for every slot of one queue
    for (int q = 52; q < 68; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end
    guest::place(84, 64, 0);
    program_queue(84);
    for (int q = 52; q < 68; q++) begin
      short_frames(q, 4);
      ring_published(q);
    end
    short_frames(84, 40);
    for (int k = 1; k <= 40; k++)
      ring(84, guests[84].avail_index - 40 + k);

    // registers of idle queues read back for as long as the commit unit writes completions
    for (int round = 0; round < 4 || (round < 40 && !(model::all_done() && bus_quiet())); round++) begin
      check_queue_registers(48);
      check_queue_registers(87);
    end

    shadow_registers_under_load();
  endtask

  // The shadow state of busy, idle and never-enabled queues is read and written through the registers while
  // the commit unit assigns completions of twelve queues. Each busy queue starts at its own index, 4,096 apart,
  // so that a read answered with another queue's state falls out of range. A read of a busy queue must lie
  // between the completions posted before the request and the chains handed out when it is answered.
  task automatic shadow_registers_under_load();
    int busy_first = 88;
    int busy_count = 12;
    int spare = 100;
    vtx_model::queue_model queue;
    bit [15:0] first_index;
    bit [15:0] spare_index;
    bit [31:0] value;
    int posted;
    int count;
    int q;

    for (q = busy_first; q < busy_first + busy_count; q++) begin
      first_index = 16'((q - busy_first) * 4096 + q);
      model::learn_indices(q, first_index, first_index);
      guest::place(q, 64, first_index);
      program_queue(q);
    end
    guest::place(spare, 16, 0);
    program_queue(spare, 0);
    for (q = busy_first; q < busy_first + busy_count; q++) begin
      short_frames(q, 24);
      ring_published(q);
    end

    for (int turn = 0; turn < 600 && (turn < 30 || !(model::all_done() && bus_quiet())); turn++) begin
      wait_cycles(bench::random_range(0, 6));
      case (turn % 3)
        0: begin
          q = busy_first + (turn / 3) % busy_count;
          queue = vtx_model::queues[q];
          select_queue(q);
          posted = queue.posted_prefix;
          read_reg(REG_Q_SHADOW_INDEX, value);
          count = 16'(value[15:0] - queue.start_index);
          if (count < posted || count > queue.chains.size())
            bench::fail($sformatf("queue %0d: Q_SHADOW_INDEX reads %0d with %0d completions posted of %0d, from %0d", q,
                                  value[15:0], posted, queue.chains.size(), queue.start_index));
        end
        1: begin
          select_queue(48);
          expect_reg(REG_Q_SHADOW_INDEX, 16'(vtx_model::queues[48].start_index + vtx_model::queues[48].chains.size()),
                     32'h0000_FFFF);
        end
        default: begin
          select_queue(spare);
          spare_index = 16'(bench::random_word());
          if (turn % 2)
            write_reg(REG_Q_SIZE, 32);
          write_reg(REG_Q_USED_INDEX, spare_index);
          expect_reg(REG_Q_SHADOW_INDEX, spare_index);
        end
      endcase
    end
  endtask

  // DIRTY LOGGING
  task automatic test_dirty();
    longint unsigned window;
    longint unsigned held_used;
    longint unsigned held_page;
    bit [63:0] word;
    bit [31:0] control;
    longint unsigned fresh_used;
    longint second_flush_cycle;
    int waited;
    enable_dirty_log();
    write_delay_min = 1;
    write_delay_max = 200;
    arready_percent = 60;

    // Twelve used rings in twelve pages of one 256 KB window share one bitmap word.
    window = 64'h00AC_0000_0000;
    for (int q = 60; q < 72; q++) begin
      guest::place_at(q, 8, guest::region(q), guest::region(q) + 'h1000, window + (q - 60) * 'h1000 + 'h800, guest::region(q) + 'h3000,
               guest::region(q) + 'h5000, REGION_BYTES - 'h5000, 0);
      program_queue(q);
    end
    for (int round = 0; round < 2; round++) begin
      for (int q = 60; q < 72; q++) begin
        short_frames(q, 3);
        ring_published(q);
      end
      wait_done();
      flush_dirty_log();
    end
    model::check_bitmap();

    // The same word answers its read and write with SLVERR. The errors are only counted, so the word is still
    // written back with every mark.
    bench::mark_error(vtx_model::dirty_base + 8 * ((window >> 12) / 64));
    for (int q = 60; q < 72; q++) begin
      short_frames(q, 2);
      ring_published(q);
    end
    wait_done();
    flush_dirty_log();
    model::check_bitmap();
    error_lines.delete();

    // A mark waits for the response of the write it covers. The flush that starts while that response is held
    // covers the write, so it stays busy until the response and the mark have landed.
    held_used = 64'h00AD_0000_0000;
    held_page = held_used >> 12;
    guest::place_at(72, 8, guest::region(72), guest::region(72) + 'h1000, held_used, guest::region(72) + 'h3000,
                    guest::region(72) + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(72);
    held_line = (held_used + 4) >> 6;
    hold_responses = 1;
    short_frames(72, 1);
    ring_published(72);
    wait_cycles(1500);
    write_reg(REG_DIRTY_CONTROL, 3);
    for (int poll = 0; poll < 10; poll++) begin
      read_reg(REG_DIRTY_CONTROL, control);
      if (!control[1])
        bench::fail("flush ended while a guest write issued before it waits for its response");
    end
    word = bench::read_le(vtx_model::dirty_base + 8 * (held_page / 64), 8);
    if (word[held_page % 64])
      bench::fail("page marked dirty before the response of its used-entry write");
    hold_responses = 0;
    flush_dirty_log();
    word = bench::read_le(vtx_model::dirty_base + 8 * (held_page / 64), 8);
    if (!word[held_page % 64])
      bench::fail("page not marked dirty after the flush that covered its used-entry write");
    wait_done();

    // An entry across pages 0x1001F and 0x10020, bits 31 and 32 of one bitmap word.
    guest::place_at(73, 4, guest::region(73), guest::region(73) + 'h1000, 64'h1001_FFE0, guest::region(73) + 'h3000,
                    guest::region(73) + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(73);
    short_frames(73, 4);
    ring_published(73);
    wait_done();
    flush_dirty_log();

    // A flush requested while another is busy covers the guest writes before it. The first flush waits in
    // its last step for a held bitmap response, while the used entry of a fresh page gets its response.
    for (int q = 60; q < 72; q++) begin
      short_frames(q, 1);
      ring_published(q);
    end
    wait_done();
    fresh_used = 64'h00AF_0000_0800;
    guest::place_at(74, 8, guest::region(74), guest::region(74) + 'h1000, fresh_used, guest::region(74) + 'h3000,
                    guest::region(74) + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(74);
    held_line = (vtx_model::dirty_base + 8 * ((window >> 12) / 64)) >> 6;
    hold_responses = 1;
    write_reg(REG_DIRTY_CONTROL, 3);
    short_frames(74, 1);
    ring_published(74);
    waited = 0;
    while (!vtx_model::page_marked_cycle.exists(fresh_used >> 12) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    read_reg(REG_DIRTY_CONTROL, control);
    if (!control[1])
      bench::fail("flush ended while its bitmap write waits for its response");
    wait_cycles(400);
    second_flush_cycle = core_cycle;
    write_reg(REG_DIRTY_CONTROL, 3);
    hold_responses = 0;
    waited = 0;
    do begin
      read_reg(REG_DIRTY_CONTROL, control);
      waited++;
    end while (control[1] && waited < 400);
    word = bench::read_le(vtx_model::dirty_base + 8 * ((fresh_used >> 12) / 64), 8);
    if (vtx_model::page_marked_cycle.exists(fresh_used >> 12) &&
        vtx_model::page_marked_cycle[fresh_used >> 12] < second_flush_cycle && !word[(fresh_used >> 12) % 64])
      bench::fail("a flush requested while another was busy ended without the mark of a write before it");
    wait_done();

    // A used ring 4 bytes below a page boundary has its index alone in the first page.
    guest::place_at(75, 8, guest::region(75), guest::region(75) + 'h1000, 64'h00B0_0000_0FFC, guest::region(75) + 'h3000,
                    guest::region(75) + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(75);
    for (int round = 0; round < 3; round++) begin
      short_frames(75, 3);
      ring_published(75);
      wait_done();
      flush_dirty_log();
    end

    // A used ring of 1,024 entries over three pages, started at index 600, so that the first completions'
    // entries lie in its second page and only the index writes touch the first.
    guest::place_at(76, 1024, guest::region(76), guest::region(76) + 'h4000, guest::region(76) + 'h5000,
                    guest::region(76) + 'h8000, guest::region(76) + 'hC000, REGION_BYTES - 'hC000, 600);
    model::learn_indices(76, 600, 600);
    program_queue(76);
    short_frames(76, 3);
    ring_published(76);
    wait_done();
    flush_dirty_log();

    // Eight used rings 4 bytes below a page boundary complete at once, so that the index writes of several
    // queues wait for their responses together and each index page is marked by its index write alone.
    // Bitmap reads see arready at 25%, so the flushed words queue for their reads.
    for (int q = 77; q < 85; q++) begin
      guest::place_at(q, 8, guest::region(q), guest::region(q) + 'h1000, guest::region(q) + 'h1FFC,
                      guest::region(q) + 'h3000, guest::region(q) + 'h5000, REGION_BYTES - 'h5000, 0);
      program_queue(q);
    end
    arready_percent = 25;
    for (int round = 0; round < 3; round++) begin
      for (int q = 77; q < 85; q++) begin
        short_frames(q, 2);
        ring_published(q);
      end
      wait_done();
      flush_dirty_log();
      model::check_bitmap();
    end
    arready_percent = 60;

    // more traffic while logging, then the exact bitmap
    for (int q = 60; q < 75; q++) begin
      short_frames(q, q == 73 ? 2 : 3);
      ring_published(q);
    end
  endtask

  // DOORBELLS DURING SETUP
  // A doorbell for a disabled, idle queue has no effect, so it must not make that queue's enable or Q_SIZE write
  // fail. The doorbell is raised k core cycles after reg_req rises and taken in the next cycle.
  task automatic write_with_doorbell(bit [11:0] address, bit [31:0] data, int q, bit [15:0] index, int k,
                                     inout string refused);
    bit [31:0] rdata;
    bit error;
    bit done;
    fork
      begin
        reg_access(1, address, data, rdata, error, done);
        if (done && error)
          refused = {refused, $sformatf(" %0d", k)};
      end
      begin
        @(posedge reg_req);
        repeat (k) @(posedge clk_core);
        ring(q, index);
      end
    join
    while (doorbells.size() > 0)
      @(posedge clk_core);
  endtask

  task automatic setup_doorbells();
    int q;
    string enable_refused;
    string size_refused;
    q = 12;
    enable_refused = "";
    size_refused = "";
    guest::place(q, 16, 0);
    program_queue(q, 0);
    for (int k = 0; k < 30; k++) begin
      write_with_doorbell(REG_Q_CONTROL, 1, q, vtx_model::queues[q].avail_index, k, enable_refused);
      if (vtx_model::queues[q].enabled)
        write_reg(REG_Q_CONTROL, 0);
      wait_cycles(50);
      write_with_doorbell(REG_Q_SIZE, 16, q, 16'(bench::random_word()), k, size_refused);
    end
    if (enable_refused != "")
      bench::fail($sformatf("enable of the disabled idle queue %0d refused with a doorbell k cycles after reg_req, k =%s", q,
                            enable_refused));
    if (size_refused != "")
      bench::fail($sformatf("Q_SIZE write of the disabled idle queue %0d refused with a doorbell k cycles after reg_req, k =%s",
                            q, size_refused));
  endtask

  // REGISTERS
  task automatic test_regs();
    bit [11:0] unmapped[$];
    bit [11:0] queue_registers[$];
    bit [31:0] value;
    longint unsigned new_region;
    bit [15:0] first;
    int accepted_after;
    bit [31:0] rdata;
    bit error;
    bit done;

    // reset values
    expect_reg(REG_CONTROL, 3);
    expect_reg(REG_DIRTY_BASE_LO, 0);
    expect_reg(REG_DIRTY_BASE_HI, 0);
    expect_reg(REG_DIRTY_CONTROL, 0);
    expect_reg(REG_DROP_COUNT, 0);
    expect_reg(REG_ERROR_COUNT, 0);
    expect_reg(REG_FRAME_COUNT, 0);
    expect_reg(REG_BYTE_COUNT, 0);
    expect_reg(REG_QUEUE_SELECT, 0);

    // global registers, their reserved bits and refused values
    write_reg(REG_CONTROL, 5);
    write_refused(REG_CONTROL, 7);
    expect_reg(REG_CONTROL, 5);
    write_reg(REG_CONTROL, 3);
    write_reg(REG_DIRTY_BASE_LO, 32'hFFFF_FFFF);
    expect_reg(REG_DIRTY_BASE_LO, 32'hFFFF_FFF8);
    write_reg(REG_DIRTY_BASE_HI, 32'hFFFF_FFFF);
    expect_reg(REG_DIRTY_BASE_HI, 32'h0000_FFFF);
    write_reg(REG_DIRTY_BASE_LO, 0);
    write_reg(REG_DIRTY_BASE_HI, 0);
    write_reg(REG_QUEUE_SELECT, 32'h0000_01FF);
    expect_reg(REG_QUEUE_SELECT, 32'h0000_00FF);

    // unmapped and unaligned addresses
    unmapped = '{12'h00C, 12'h01C, 12'h030, 12'h038, 12'h044, 12'h07C, 12'h0B8, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
                 12'h001, 12'h002, 12'h003, 12'h085, 12'h0AA};
    foreach (unmapped[i]) begin
      read_refused(unmapped[i]);
      write_refused(unmapped[i], 0);
    end

    // Software may write the two indices one after the other on every queue that was never enabled.
    for (int q = 0; q < 256; q++) begin
      write_reg(REG_QUEUE_SELECT, q);
      write_reg(REG_Q_LAST_AVAIL, 16'(q + 1));
      write_reg(REG_Q_USED_INDEX, 16'(q + 3));
      expect_reg(REG_Q_CONTROL, 32'h2);
      write_reg(REG_Q_LAST_AVAIL, 0);
      write_reg(REG_Q_USED_INDEX, 0);
    end

    // per-queue registers of an idle queue
    select_queue(5);
    write_refused(REG_Q_SIZE, 0);
    write_refused(REG_Q_SIZE, 3);
    write_refused(REG_Q_SIZE, 48);
    write_refused(REG_Q_SIZE, 32'h0001_0000);
    write_queue_reg(REG_Q_SIZE, 32768);
    expect_reg(REG_Q_SIZE, 32768);
    queue_registers = '{REG_Q_DESC_LO, REG_Q_DESC_HI, REG_Q_AVAIL_LO, REG_Q_AVAIL_HI, REG_Q_USED_LO, REG_Q_USED_HI,
                        REG_Q_SHADOW_LO, REG_Q_SHADOW_HI};
    foreach (queue_registers[i])
      write_queue_reg(queue_registers[i], 32'hFFFF_FFFF);
    expect_reg(REG_Q_DESC_LO, 32'hFFFF_FFF0);
    expect_reg(REG_Q_DESC_HI, 32'h0000_FFFF);
    expect_reg(REG_Q_AVAIL_LO, 32'hFFFF_FFFE);
    expect_reg(REG_Q_AVAIL_HI, 32'h0000_FFFF);
    expect_reg(REG_Q_USED_LO, 32'hFFFF_FFFC);
    expect_reg(REG_Q_USED_HI, 32'h0000_FFFF);
    expect_reg(REG_Q_SHADOW_LO, 32'hFFFF_FFF0);
    expect_reg(REG_Q_SHADOW_HI, 32'h0000_FFFF);

    // programmed values read back, then every write to the enabled queue is refused
    guest::place(5, 64, 0);
    program_queue(5, 0);
    expect_reg(REG_Q_SIZE, 64);
    expect_reg(REG_Q_DESC_LO, guests[5].desc_base[31:0]);
    expect_reg(REG_Q_DESC_HI, guests[5].desc_base[47:32]);
    expect_reg(REG_Q_AVAIL_LO, guests[5].avail_base[31:0]);
    expect_reg(REG_Q_USED_LO, guests[5].used_base[31:0]);
    expect_reg(REG_Q_SHADOW_LO, guests[5].shadow_base[31:0]);
    expect_reg(REG_Q_CONTROL, 32'h2);
    write_reg(REG_Q_CONTROL, 1);
    expect_reg(REG_Q_CONTROL, 32'h1);
    write_refused(REG_Q_SIZE, 64);
    write_refused(REG_Q_DESC_LO, guests[5].desc_base[31:0]);
    write_refused(REG_Q_USED_HI, guests[5].used_base[47:32]);
    write_refused(REG_Q_AVAIL_INDEX, guests[5].avail_index);
    write_refused(REG_Q_USED_INDEX, guests[5].avail_index);

    // Disabled with chains in flight and heads held: new bases are refused until the queue is idle, and the
    // old ring's held heads are never used after it is programmed again.
    read_latency_min = 200;
    read_latency_max = 256;
    first = guests[5].avail_index;
    for (int k = 0; k < 8; k++)
      void'(guest::add_frame(5, bench::random_range(100, 900), -1));
    guest::publish(5);
    ring(5, first + 2);
    wait_cycles(150);
    write_reg(REG_Q_CONTROL, 0);
    new_region = guest::region(200);
    write_refused(REG_Q_DESC_LO, new_region[31:0]);
    accepted_after = 0;
    do begin
      wait_cycles(40);
      reg_access(1, REG_Q_DESC_LO, new_region[31:0], rdata, error, done);
      accepted_after++;
    end while (error && accepted_after < 100);
    if (error)
      bench::fail("queue 5 never became idle after it was disabled");
    read_latency_min = 64;
    read_latency_max = 256;
    guest::place_at(5, 64, new_region, new_region + 'h1000, new_region + 'h2000, new_region + 'h3000, new_region + 'h5000,
             REGION_BYTES - 'h5000, 0);
    program_queue(5);
    short_frames(5, 6);
    ring_published(5);
    wait_done();

    setup_doorbells();

    // accesses back to back and with gaps
    for (int i = 0; i < 12; i++) begin
      expect_reg(REG_ID, ID_VALUE);
      repeat (bench::random_range(0, 3)) @(posedge clk_reg);
    end

    // counters clear on write
    expect_reg(REG_FRAME_COUNT, vtx_model::frames_on_stream);
    write_reg(REG_FRAME_COUNT, 0);
    expect_reg(REG_FRAME_COUNT, 0);
    write_reg(REG_ERROR_COUNT, 0);
    expect_reg(REG_ERROR_COUNT, 0);
    errors_at_reset = error_responses;
    check_byte_count();
    write_reg(REG_BYTE_COUNT, 32'hFFFF_FFFF);
    expect_reg(REG_BYTE_COUNT, 0);

    // BYTE_COUNT read and cleared in mid-traffic, with tready at random
    for (int q = 6; q < 10; q++) begin
      guest::place(q, 64, 0);
      program_queue(q);
    end
    tready_mode = 1;
    for (int q = 5; q < 10; q++) begin
      for (int k = 0; k < 6; k++)
        random_chain(q, 2000);
      guest::publish(q);
      ring_published(q);
    end
    while (vtx_model::beat_times.size() < 20)
      @(posedge clk_core);
    for (int i = 0; i < 6; i++) begin
      check_byte_count();
      if (i == 2)
        write_reg(REG_BYTE_COUNT, bench::random_word());
      repeat (bench::random_range(0, 3)) @(posedge clk_reg);
    end
    wait_done();
    tready_mode = 0;
    check_byte_count();
  endtask

  // RESETS
  // Reprograms a queue after a core reset, from the indices that the block kept in its memories.
  task automatic reprogram(int q, int unsigned size, longint unsigned region_base);
    bit [31:0] last_avail;
    bit [31:0] used_index;
    select_queue(q);
    read_reg(REG_Q_LAST_AVAIL, last_avail);
    read_reg(REG_Q_USED_INDEX, used_index);
    model::learn_indices(q, last_avail[15:0], used_index[15:0]);
    guest::place_at(q, size, region_base, region_base + 'h1000, region_base + 'h2000, region_base + 'h3000,
             region_base + 'h5000, REGION_BYTES - 'h5000, 0);
    program_queue(q);
  endtask

  // Until the register side has seen the core's reset end, up to three clk_reg cycles, a request is
  // refused with reg_err and zero data (Interface, Resets). A refused request is raised again after that.
  task automatic read_after_reset(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit done;
    reg_access(0, address, 0, value, error, done);
    if (done && error && value == 0) begin
      repeat (4) @(posedge clk_reg);
      reg_access(0, address, 0, value, error, done);
    end
    if (!done || error)
      bench::fail($sformatf("read of 0x%03h raised in the first cycle after a reset: done %0d, reg_err %0d", address, done,
                            error));
  endtask

  // BYTE_COUNT read in the first cycle after a reset. A core reset clears it, and a register reset keeps it.
  task automatic count_after_reset();
    bit [31:0] value;
    read_after_reset(REG_BYTE_COUNT, value);
    model::check_byte_read(value, answer_request_ns, answer_acknowledge_ns);
  endtask

  // A doorbell and a register read raised in the first cycle of each clock after the reset ends.
  task automatic first_cycle_access(int q);
    bit [31:0] value;
    int waited;
    ring(q, 0);
    count_after_reset();
    read_after_reset(REG_ID, value);
    if (value != ID_VALUE)
      bench::fail($sformatf("ID reads 0x%08h after the reset", value));
    waited = 0;
    while (doorbells.size() > 0 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (doorbells.size() > 0)
      bench::fail("doorbell raised after the reset was never taken");
  endtask

  task automatic traffic(int first_queue, int count, int frames, int frame_max);
    for (int q = first_queue; q < first_queue + count; q++) begin
      for (int k = 0; k < frames; k++)
        random_chain(q, frame_max);
      guest::publish(q);
      ring_published(q);
    end
  endtask

  task automatic test_reset_core();
    int waited;
    bit [31:0] value;
    bit error;
    bit done;
    enable_dirty_log();
    read_latency_min = 100;
    for (int q = 0; q < 6; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end

    // mid-read
    traffic(0, 6, 3, 2000);
    waited = 0;
    while (reads_outstanding < 4 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    #(bench::random_range(0, 700) / 1000.0);
    reset_core();
    first_cycle_access(0);
    for (int q = 0; q < 6; q++)
      reprogram(q, 16, guest::region(q + 100));
    enable_dirty_log();

    // mid-write
    traffic(0, 6, 3, 600);
    waited = 0;
    while (writes_outstanding == 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    reset_core();
    first_cycle_access(1);
    for (int q = 0; q < 6; q++)
      reprogram(q, 16, guest::region(q + 110));

    // A read address and then a write address offered and still waiting for ready when the reset comes
    for (int channel = 0; channel < 2; channel++) begin
      if (channel == 0)
        arready_percent = 0;
      else
        awready_percent = 0;
      traffic(0, 6, 2, 600);
      waited = 0;
      while (!(channel == 0 ? m_axi_arvalid : m_axi_awvalid) && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 4000)
        bench::fail($sformatf("no %s address offered before the reset", channel == 0 ? "read" : "write"));
      wait_cycles(3);
      reset_core();
      count_after_reset();
      wait_cycles(40);
      arready_percent = 100;
      awready_percent = 100;
      for (int q = 0; q < 6; q++)
        reprogram(q, 16, guest::region(q + 130 + 6 * channel));
      enable_dirty_log();
    end

    // A core reset in each phase of a write: data offered while the address waits, data waiting after the
    // address was taken, and the response outstanding after both. The host takes every request afterwards.
    for (int phase = 0; phase < 3; phase++) begin
      awready_percent = phase == 0 ? 0 : 100;
      wready_percent = phase == 1 ? 0 : 100;
      if (phase == 2) begin
        write_delay_min = 300;
        write_delay_max = 400;
      end
      traffic(0, 6, 2, 600);
      waited = 0;
      while (waited < 4000) begin
        @(posedge clk_core);
        waited++;
        if (phase == 0 && m_axi_awvalid && !m_axi_awready && m_axi_wvalid)
          break;
        if (phase == 1 && m_axi_wvalid && !m_axi_wready && writes_outstanding > 0)
          break;
        if (phase == 2 && writes_outstanding > 0 && !m_axi_awvalid && !m_axi_wvalid)
          break;
      end
      if (waited >= 4000)
        bench::fail($sformatf("write phase %0d never reached before the reset", phase));
      #(bench::random_range(0, 700) / 1000.0);
      reset_core();
      count_after_reset();
      awready_percent = 100;
      wready_percent = 100;
      write_delay_min = 1;
      write_delay_max = 40;
      wait_cycles(60);
      for (int q = 0; q < 6; q++)
        reprogram(q, 16, guest::region(q + 150 + 6 * phase));
      enable_dirty_log();
    end

    // mid-frame, with the stream slowed down
    tready_mode = 3;
    traffic(0, 6, 3, 3000);
    waited = 0;
    while (stream_partial == 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    reset_core();
    first_cycle_access(2);

    // a long core reset: the register port answers at once with reg_err and zero data
    assert_core_reset();
    #(60.0);
    reg_access(0, REG_ID, 0, value, error, done);
    if (!done || !error || value != 0)
      bench::fail($sformatf("read during the core reset: done %0d, reg_err %0d, data 0x%08h", done, error, value));
    #(20.0);
    rst_core_n = 1'b1;
    first_cycle_access(3);

    // clean traffic afterwards
    tready_mode = 0;
    for (int q = 0; q < 6; q++)
      reprogram(q, 16, guest::region(q + 120));
    enable_dirty_log();
    traffic(0, 6, 3, 1500);
  endtask

  // Raises a register reset in one phase of the four-phase handshake: 0 request only, 1 request and
  // acknowledge, 2 acknowledge only, 3 idle.
  task automatic reset_reg_in_phase(int phase);
    bit [31:0] value;
    bit error;
    bit done;
    fork
      reg_access(0, REG_CONTROL, 0, value, error, done);
      begin
        bit found;
        found = 0;
        // Both edges are looked at, because the request and the acknowledge are high together only
        // between a rising edge and the requester's next falling edge.
        for (int edges = 0; !found && edges < 400; edges++) begin
          @(clk_reg);
          #(0.5);
          case (phase)
            0: found = reg_req && !reg_ack;
            1: found = reg_req && reg_ack;
            2: found = !reg_req && reg_ack;
            default: found = !reg_req && !reg_ack;
          endcase
        end
        #(bench::random_range(0, 1900) / 1000.0);
        reset_reg();
      end
    join
    count_after_reset();
    reg_access(0, REG_CONTROL, 0, value, error, done);
    if (!done || error || value != 4)
      bench::fail($sformatf("first read after a register reset in phase %0d: done %0d, reg_err %0d, CONTROL 0x%08h", phase,
                     done, error, value));
  endtask

  // REGISTER RESET IN A TWO-PART WRITE
  // A Q_USED_INDEX write sets the queue context and the shadow state, and so does a Q_SIZE write. A register
  // reset during the access may cut it, but both parts must then take the new value or neither. Two queues a
  // lane send short frames meanwhile, so that the commit unit keeps the shadow state and context word 2 busy.
  bit commit_traffic = 0;
  localparam int CUT_SWEEPS = 4;

  task automatic keep_commit_busy(int first, int count);
    while (commit_traffic) begin
      for (int q = first; q < first + count; q++)
        if (model::queue_done(q)) begin
          short_frames(q, 8);
          ring_published(q);
        end
      wait_cycles(8);
    end
  endtask

  task automatic wait_queue_done(int q);
    int waited;
    while (doorbells.size() > 0)
      @(posedge clk_core);
    waited = 0;
    while (!model::queue_done(q) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!model::queue_done(q))
      bench::fail($sformatf("queue %0d did not finish in 20,000 cycles:%s", q, model::pending_summary()));
  endtask

  // The write is raised, and rst_reg_n falls for 20 ns at the given time after reg_req rises.
  task automatic cut_write(bit [11:0] address, bit [31:0] data, real offset_ns, output bit done);
    bit [31:0] rdata;
    bit error;
    fork
      reg_access(1, address, data, rdata, error, done);
      begin
        @(posedge reg_req);
        #(offset_ns);
        rst_reg_n = 1'b0;
        #(20.0);
        rst_reg_n = 1'b1;
      end
    join
    repeat (2) @(posedge clk_reg);
  endtask

  task automatic cut_two_part_writes();
    int first;
    int count;
    int t;
    bit [31:0] used;
    bit [31:0] shadow;
    bit [31:0] size;
    real length_ns;
    int cuts;
    bit done;
    vtx_model::queue_model queue;
    first = 20;
    count = 2 * vtx_model::lanes;
    read_latency_min = 16;
    read_latency_max = 48;
    write_delay_min = 4;
    write_delay_max = 24;
    for (int q = first; q < first + count; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end
    commit_traffic = 1;
    fork
      keep_commit_busy(first, count);
    join_none

    // Each sweep cuts the write at offsets that step down through the access, by 120 to 220 ps, with a new value
    // each time. A cut before either part has landed changes nothing, so a half-done write left by one cut stays
    // in view until the end of its sweep, where both parts are compared.

    // Q_USED_INDEX of a queue that was never enabled
    t = 30;
    select_queue(t);
    write_queue_reg(REG_Q_SIZE, 64);
    write_reg(REG_Q_USED_INDEX, 16'(bench::random_word()));
    length_ns = answer_acknowledge_ns - answer_request_ns;
    cuts = 0;
    for (int sweep = 0; sweep < CUT_SWEEPS; sweep++) begin
      for (real offset = length_ns; offset > 0.0; offset -= bench::random_range(120, 220) / 1000.0) begin
        cut_write(REG_Q_USED_INDEX, 16'(bench::random_word()), offset, done);
        cuts++;
      end
      read_after_reset(REG_Q_USED_INDEX, used);
      read_after_reset(REG_Q_SHADOW_INDEX, shadow);
      if (used[15:0] != shadow[15:0]) begin
        bench::fail($sformatf("Q_USED_INDEX writes cut by register resets, sweep %0d: Q_USED_INDEX reads %0d, Q_SHADOW_INDEX %0d",
                              sweep, used[15:0], shadow[15:0]));
        write_reg(REG_Q_USED_INDEX, used);
      end
    end
    bench::note($sformatf("%0d Q_USED_INDEX writes cut over %0.1f ns", cuts, length_ns));

    // Q_SIZE of a disabled queue, alternately 1 and 2. After each sweep the queue sends two chains from an odd
    // used index at the size read back, so that a shadow ring of the other size puts the first packed
    // descriptor in another slot.
    t = 31;
    model::learn_indices(t, 1, 1);
    guest::place(t, 2, 0);
    program_queue(t, 0);
    cuts = 0;
    for (int sweep = 0; sweep < CUT_SWEEPS; sweep++) begin
      int failures;
      failures = fail_count;
      for (real offset = length_ns; offset > 0.0; offset -= bench::random_range(120, 220) / 1000.0) begin
        cut_write(REG_Q_SIZE, cuts % 2 ? 2 : 1, offset, done);
        cuts++;
      end
      read_after_reset(REG_Q_SIZE, size);
      model::learn_size(t, size);
      guests[t].size = size;
      guests[t].next_desc = 0;
      queue = vtx_model::queues[t];
      write_queue_reg(REG_Q_USED_INDEX, queue.active ? 16'(queue.start_index + queue.chains.size()) : queue.used_index);
      write_queue_reg(REG_Q_CONTROL, 1);
      for (int sent = 0; sent < 2; sent += size) begin
        short_frames(t, size);
        ring_published(t);
        wait_queue_done(t);
      end
      write_reg(REG_Q_CONTROL, 0);
      if (fail_count > failures) begin
        bench::fail($sformatf("Q_SIZE writes cut by register resets, sweep %0d: Q_SIZE reads %0d, and the completions that followed did not match that size",
                              sweep, size));
        break;
      end
    end
    bench::note($sformatf("%0d Q_SIZE writes cut", cuts));
    commit_traffic = 0;
    wait_done();
    read_latency_min = 64;
    read_latency_max = 256;
    write_delay_min = 1;
    write_delay_max = 40;
  endtask

  task automatic test_reset_reg();
    enable_dirty_log();
    write_reg(REG_CONTROL, 4);
    tready_mode = 3;
    for (int q = 0; q < 4; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end
    traffic(0, 4, 4, 2500);
    // The resets come once frames are on the stream, so that the count they keep is not zero.
    while (vtx_model::beat_times.size() < 8)
      @(posedge clk_core);
    for (int phase = 0; phase < 4; phase++)
      reset_reg_in_phase(phase);

    // a write cut by the reset may or may not land, so it is repeated
    fork
      write_reg(REG_QUEUE_SELECT, 3);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #(1.0);
        reset_reg();
      end
    join
    count_after_reset();
    write_reg(REG_QUEUE_SELECT, 3);
    expect_reg(REG_QUEUE_SELECT, 3);
    expect_reg(REG_DIRTY_BASE_HI, 32'h0000_7F00);
    tready_mode = 0;

    cut_two_part_writes();
  endtask

  task automatic test_reset_both();
    longint start;
    int length;
    bit [31:0] value;
    bit error;
    bit done;
    // Bytes on the stream before the first reset, so that its clear shows.
    for (int q = 4; q < 8; q++) begin
      guest::place(q, 16, 0);
      program_queue(q);
    end
    traffic(4, 4, 2, 600);
    wait_done();
    check_byte_count();

    start = core_cycle;
    expect_reg(REG_ID, ID_VALUE);
    length = int'(core_cycle - start) + 4;
    bench::note($sformatf("a register read takes %0d core cycles", length - 4));

    // Every cycle of a register write, with the resets together, core first or register first.
    for (int step = 0; step < length && step < 48; step++) begin
      fork
        reg_access(1, REG_QUEUE_SELECT, step, value, error, done);
        begin
          wait_cycles(step);
          case (step % 3)
            0: reset_both();
            1: begin
              assert_core_reset();
              #(7.0);
              rst_reg_n = 1'b0;
              #(13.0);
              rst_core_n = 1'b1;
              #(7.0);
              rst_reg_n = 1'b1;
            end
            default: begin
              rst_reg_n = 1'b0;
              #(5.0);
              assert_core_reset();
              #(15.0);
              rst_reg_n = 1'b1;
              #(5.0);
              rst_core_n = 1'b1;
            end
          endcase
        end
      join
      count_after_reset();
      read_after_reset(REG_QUEUE_SELECT, value);
      if (value != 0)
        bench::fail($sformatf("after resets at cycle %0d of a write: QUEUE_SELECT 0x%08h", step, value));
    end

    // clean traffic afterwards
    for (int q = 0; q < 4; q++)
      reprogram(q, 16, guest::region(q));
    traffic(0, 4, 3, 1500);
  endtask
