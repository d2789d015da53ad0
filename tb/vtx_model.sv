package vtx_model;
  import vtx_tb_pkg::*;

  // One chain as the guest published it, and what the block must make of it.
  class chain_record;
    int unsigned head;
    int unsigned slot;
    longint unsigned total;      // chain bytes with the header; 0 when dropped
    bit dropped;
    bit read_error;              // a buffer byte lies on an error line, so the data is not compared
    bit bad;                     // tx_axis_tuser expected with tlast
    byte unsigned frame[$];      // bytes on the stream, checksum inserted
    bit [7:0] used_mask;         // used-entry bytes with their write response
    bit [15:0] shadow_mask;      // packed-descriptor bytes with their write response
    longint posted_cycle = -1;   // cycle of the last of those responses
  endclass

  class queue_model;
    // register values that software wrote and the block accepted
    bit enabled;
    int unsigned size = 1;
    longint unsigned desc_base;
    longint unsigned avail_base;
    longint unsigned used_base;
    longint unsigned shadow_base;
    bit [15:0] avail_index;      // D
    bit [15:0] last_avail;
    bit [15:0] used_index;
    bit indices_known;           // Q_LAST_AVAIL and Q_USED_INDEX as the block holds them
    bit indices_read;            // read back after a core reset, which the idle rule does not hold to

    // current epoch, from the last enable
    bit active;                  // enabled at least once since reset or reprogramming
    bit draining;                // disabled with work that may be cut short
    bit [15:0] start_index;
    bit [15:0] first_slot;
    bit [15:0] next_slot;
    chain_record chains[$];      // completion c of the epoch is chains[c], n = start_index + c
    int next_frame;              // next chain whose frame the stream has not shown
    int posted_prefix;           // completions fully posted
    int index_count_written;
    int index_count_acked;
    bit index_in_flight;
    bit error_flag;
    bit stopped;                 // an avail read failed, so the queue takes no more heads until enabled again
    int frames_seen;
    int completions_total;
  endclass

  queue_model queues [256];
  int lanes = 4;
  int mrrs = 3;
  bit [7:0] queue_select;
  longint unsigned dirty_base;
  localparam longint unsigned BITMAP_BYTES = 64'h1_0000_0000;   // covers guest addresses below 2^47
  bit dirty_enable;
  int drops_expected;
  int frames_on_stream;          // since the last reset or clear of FRAME_COUNT

  // Beats accepted on the stream since the last core reset or clear of BYTE_COUNT, in order. After a clear in
  // mid-traffic the first beat that the counter holds is only known to lie between two of them, until a read
  // narrows it down.
  realtime beat_times[$];
  int beat_bytes[$];
  int byte_first_low;
  int byte_first_high;
  realtime count_delay_ns = 4 * 0.714;     // four clk_core cycles
  realtime access_request_ns;              // reg_req and reg_ack rises of the write being applied
  realtime access_acknowledge_ns;
  realtime clear_window_low;               // window of the last BYTE_COUNT clear
  realtime clear_window_high;

  localparam int KIND_USED   = 1;
  localparam int KIND_SHADOW = 2;
  int line_owner [longint unsigned];   // kind * 1024 + queue, for lines of used and shadow rings

  longint page_marked_cycle [longint unsigned];   // guest pages written while logging, earliest response
  bit page_optional [longint unsigned];           // pages whose marks a core reset may have lost
  longint unsigned guest_pages_written;
  int used_len_faults = 0;


  class model;

    static function void init();
      foreach (queues[q])
        queues[q] = new();
      line_owner.delete();
      page_marked_cycle.delete();
      page_optional.delete();
      mrrs = 3;
      queue_select = 0;
      dirty_base = 0;
      dirty_enable = 0;
      drops_expected = 0;
      frames_on_stream = 0;
      forget_beats();
    endfunction

    // HELPERS
    static function int log2_size(int unsigned size);
      for (int i = 0; i < 16; i++)
        if ((1 << i) == size)
          return i;
      return -1;
    endfunction

    static function bit wrap_flag(queue_model queue, int count);
      longint unsigned first;
      longint unsigned index;
      first = queue.start_index;
      index = first + count;
      return 1'b1 ^ 1'(index / queue.size - first / queue.size);
    endfunction

    // A transmit chain has no device-writable buffer, so the used entry's len is 0.
    static function bit [63:0] used_entry(chain_record chain);
      return {32'h0, 32'(chain.head)};
    endfunction

    // A nonzero used len is reported once a run, and the entry is otherwise taken, so that the other checks
    // go on.
    static function void used_len_wrong(string message);
      used_len_faults++;
      if (used_len_faults == 1)
        bench::fail(message);
    endfunction

    static function bit [127:0] shadow_entry(queue_model queue, int count);
      chain_record chain;
      bit [15:0] flags;
      chain = queue.chains[count];
      flags = wrap_flag(queue, count) ? 16'h8080 : 16'h0000;
      return {flags, 16'(chain.head), 32'(chain.total), 64'h0};
    endfunction

    static function longint unsigned used_entry_address(queue_model queue, int count);
      return queue.used_base + 4 + 8 * ((queue.start_index + count) % queue.size);
    endfunction

    static function longint unsigned shadow_entry_address(queue_model queue, int count);
      return queue.shadow_base + 16 * ((queue.start_index + count) % queue.size);
    endfunction

    // CHECKSUM
    static function bit [15:0] ones_sum(byte unsigned data[$], int first);
      longint unsigned sum = 0;
      for (int i = first; i < data.size(); i += 2) begin
        sum += {data[i], (i + 1 < data.size()) ? data[i + 1] : 8'h00};
        sum = (sum & 16'hFFFF) + (sum >> 16);
      end
      sum = (sum & 16'hFFFF) + (sum >> 16);
      return 16'(sum);
    endfunction

    // CHAIN WALK
    // Reads the chain from host memory as it stands when the doorbell is taken.
    static function chain_record walk_chain(queue_model queue, int unsigned slot);
      chain_record chain;
      byte unsigned bytes[$];
      int unsigned index;
      int count;
      bit drop;
      bit [15:0] csum_start;
      bit [15:0] csum_offset;
      bit [15:0] csum;
      chain = new();
      chain.slot = slot;
      chain.head = bench::read_le(queue.avail_base + 4 + 2 * (slot % queue.size), 2);
      index = chain.head;
      drop = index >= queue.size;
      count = 0;
      while (!drop) begin
        longint unsigned entry;
        longint unsigned address;
        longint unsigned length;
        int unsigned flags;
        int unsigned next;
        count++;
        entry = queue.desc_base + 16 * index;
        if (count > MAX_CHAIN || bench::is_error_line(entry >> 6)) begin
          drop = 1;
          break;
        end
        address = bench::read_le(entry, 8);
        length = bench::read_le(entry + 8, 4);
        flags = bench::read_le(entry + 12, 2);
        next = bench::read_le(entry + 14, 2);
        if (flags & (DESC_WRITE | DESC_INDIRECT)) begin
          drop = 1;
          break;
        end
        chain.total += length;
        if (chain.total <= HEADER_BYTES + MAX_FRAME)
          for (longint unsigned i = 0; i < length; i++) begin
            bytes.push_back(bench::read8(address + i));
            if (bench::is_error_line((address + i) >> 6))
              chain.read_error = 1;
          end
        if (!(flags & DESC_NEXT))
          break;
        if (next >= queue.size)
          drop = 1;
        index = next;
      end

      // Question: a chain shorter than the header is taken as L = 0.
      if (chain.total <= HEADER_BYTES || chain.total > HEADER_BYTES + MAX_FRAME)
        drop = 1;
      if (drop) begin
        chain.dropped = 1;
        chain.total = 0;
        chain.read_error = 0;
        return chain;
      end

      // Header fields at the virtio-net header's offsets: flags at 0, csum_start at 6, csum_offset at 8.
      csum_start = {bytes[7], bytes[6]};
      csum_offset = {bytes[9], bytes[8]};
      for (int i = HEADER_BYTES; i < bytes.size(); i++)
        chain.frame.push_back(bytes[i]);
      if (bytes[0] & 1) begin
        if (int'(csum_start) + int'(csum_offset) + 2 > chain.frame.size())
          chain.bad = 1;
        else begin
          csum = ~ones_sum(chain.frame, csum_start);
          chain.frame[csum_start + csum_offset] = csum[15:8];
          chain.frame[csum_start + csum_offset + 1] = csum[7:0];
        end
      end
      if (chain.read_error)
        chain.bad = 1;
      return chain;
    endfunction

    static function void take_slots(int q, bit [15:0] end_slot);
      queue_model queue;
      chain_record chain;
      queue = queues[q];
      while (queue.next_slot != end_slot) begin
        chain = walk_chain(queue, queue.next_slot);
        if (chain.dropped) begin
          drops_expected++;
          queue.error_flag = 1;
        end
        queue.chains.push_back(chain);
        queue.next_slot++;
      end
    endfunction

    // DOORBELLS
    static function void doorbell(bit [23:0] data);
      int q;
      bit [15:0] index;
      bit [15:0] step;
      queue_model queue;
      q = data[7:0];
      index = data[23:8];
      queue = queues[q];
      if (!queue.enabled)
        return;
      step = index - queue.avail_index;
      if (step == 0 || step > queue.size)
        return;
      queue.avail_index = index;
      if (!queue.stopped)
        take_slots(q, index);
    endfunction

    // An avail read of the queue failed after the block had taken this many chains of the epoch.
    static function void avail_failed(int q, int taken);
      queue_model queue;
      queue = queues[q];
      while (queue.chains.size() > taken) begin
        if (queue.chains[queue.chains.size() - 1].dropped)
          drops_expected--;
        void'(queue.chains.pop_back());
      end
      queue.next_slot = queue.first_slot + taken;
      queue.stopped = 1;
      queue.error_flag = 1;
    endfunction

    // REGISTERS
    static function bit is_mapped(bit [11:0] address);
      case (address)
        REG_ID, REG_CONFIG, REG_CONTROL, REG_DIRTY_BASE_LO, REG_DIRTY_BASE_HI, REG_DIRTY_CONTROL,
        REG_DROP_COUNT, REG_ERROR_COUNT, REG_FRAME_COUNT, REG_BYTE_COUNT, REG_QUEUE_SELECT, REG_Q_CONTROL, REG_Q_SIZE,
        REG_Q_DESC_LO, REG_Q_DESC_HI, REG_Q_AVAIL_LO, REG_Q_AVAIL_HI, REG_Q_USED_LO, REG_Q_USED_HI,
        REG_Q_SHADOW_LO, REG_Q_SHADOW_HI, REG_Q_AVAIL_INDEX, REG_Q_LAST_AVAIL, REG_Q_USED_INDEX,
        REG_Q_SHADOW_INDEX:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // Quiet: every completion that started to post has posted and its index has its response.
    static function bit queue_quiet(int q);
      queue_model queue;
      queue = queues[q];
      if (queue.enabled || queue.index_in_flight)
        return 0;
      if (queue.index_count_acked != queue.posted_prefix)
        return 0;
      for (int c = queue.posted_prefix; c < queue.chains.size(); c++)
        if (queue.chains[c].used_mask != 0 || queue.chains[c].shadow_mask != 0)
          return 0;
      if (!queue.draining && queue.posted_prefix != queue.chains.size())
        return 0;
      if (!queue.active && queue.indices_known && queue.last_avail != queue.used_index)
        return 0;
      return 1;
    endfunction

    static function void close_epoch(int q);
      queue_model queue;
      queue = queues[q];
      if (!queue.active)
        return;
      if (queue.posted_prefix < queue.chains.size()) begin
        if (queue.next_frame > queue.posted_prefix)
          bench::fail($sformatf("queue %0d: a frame was sent for a chain that was never completed", q));
        while (queue.chains.size() > queue.posted_prefix)
          void'(queue.chains.pop_back());
      end
      queue.last_avail = queue.first_slot + queue.chains.size();
      queue.used_index = queue.start_index + queue.chains.size();
      queue.indices_known = 1;
      queue.active = 0;
      queue.draining = 0;
    endfunction

    static function void map_rings(int q);
      queue_model queue;
      queue = queues[q];
      for (longint unsigned a = queue.used_base >> 6; a <= (queue.used_base + 4 + 8 * queue.size - 1) >> 6; a++)
        line_owner[a] = KIND_USED * 1024 + q;
      for (longint unsigned a = queue.shadow_base >> 6; a <= (queue.shadow_base + 16 * queue.size - 1) >> 6; a++)
        line_owner[a] = KIND_SHADOW * 1024 + q;
    endfunction

    // Called for every write that the register port acknowledged. Returns 1 when the answer is allowed.
    static function bit register_write(bit [11:0] address, bit [31:0] data, bit error);
      queue_model queue;
      bit must_refuse;
      bit may_refuse;
      queue = queues[queue_select];
      must_refuse = !is_mapped(address) || address[1:0] != 0;
      may_refuse = 0;
      if (address == REG_CONTROL && data[2:0] > 6)
        must_refuse = 1;
      if (address == REG_Q_SIZE && (data[15:0] == 0 || log2_size(data[15:0]) < 0 || data[15:0] > 32768))
        must_refuse = 1;
      if (address >= REG_Q_SIZE && address <= REG_Q_USED_INDEX) begin
        // A disabled queue may be refused even when the model sees it quiet, since an avail read may be in flight.
        if (queue.enabled)
          must_refuse = 1;
        else
          may_refuse = 1;
      end
      if (address == REG_Q_CONTROL && data[0] && !queue.enabled)
        may_refuse = 1;
      if (error && !must_refuse && !may_refuse) begin
        bench::fail($sformatf("register write 0x%03h = 0x%08h refused", address, data));
        return 0;
      end
      if (!error && must_refuse) begin
        bench::fail($sformatf("register write 0x%03h = 0x%08h accepted, must be refused", address, data));
        return 0;
      end
      if (error)
        return 1;

      // accepted per-queue writes need an idle queue
      if ((address >= REG_Q_SIZE && address <= REG_Q_USED_INDEX) || (address == REG_Q_CONTROL && data[0] && !queue.enabled)) begin
        if (!queue_quiet(queue_select)) begin
          bench::fail($sformatf("register write 0x%03h accepted while queue %0d is busy", address, queue_select));
          return 0;
        end
        close_epoch(queue_select);
      end

      case (address)
        REG_CONTROL:         mrrs = data[2:0];
        REG_DIRTY_BASE_LO:   dirty_base[31:0] = {data[31:3], 3'b000};
        REG_DIRTY_BASE_HI:   dirty_base[47:32] = data[15:0];
        REG_DIRTY_CONTROL:   dirty_enable = data[0];
        REG_DROP_COUNT:      drops_expected = 0;
        REG_FRAME_COUNT:     frames_on_stream = 0;
        REG_BYTE_COUNT:      clear_bytes(access_request_ns, access_acknowledge_ns);
        REG_QUEUE_SELECT:    queue_select = data[7:0];
        REG_Q_SIZE:          queue.size = data[15:0];
        REG_Q_DESC_LO:       queue.desc_base[31:0] = {data[31:4], 4'h0};
        REG_Q_DESC_HI:       queue.desc_base[47:32] = data[15:0];
        REG_Q_AVAIL_LO:      queue.avail_base[31:0] = {data[31:1], 1'b0};
        REG_Q_AVAIL_HI:      queue.avail_base[47:32] = data[15:0];
        REG_Q_USED_LO:       queue.used_base[31:0] = {data[31:2], 2'b00};
        REG_Q_USED_HI:       queue.used_base[47:32] = data[15:0];
        REG_Q_SHADOW_LO:     queue.shadow_base[31:0] = {data[31:4], 4'h0};
        REG_Q_SHADOW_HI:     queue.shadow_base[47:32] = data[15:0];
        REG_Q_AVAIL_INDEX:   queue.avail_index = data[15:0];
        REG_Q_LAST_AVAIL:    queue.last_avail = data[15:0];
        REG_Q_USED_INDEX:    queue.used_index = data[15:0];
        REG_Q_CONTROL: begin
          if (data[2])
            queue.error_flag = 0;
          if (data[0] && !queue.enabled) begin
            queue.enabled = 1;
            queue.active = 1;
            queue.draining = 0;
            queue.start_index = queue.used_index;
            queue.first_slot = queue.last_avail;
            queue.next_slot = queue.last_avail;
            queue.chains.delete();
            queue.next_frame = 0;
            queue.posted_prefix = 0;
            queue.index_count_written = 0;
            queue.index_count_acked = 0;
            queue.index_in_flight = 0;
            queue.stopped = 0;
            map_rings(queue_select);
            take_slots(queue_select, queue.avail_index);
          end
          else if (!data[0] && queue.enabled) begin
            queue.enabled = 0;
            queue.draining = 1;
          end
        end
        default: ;
      endcase
      return 1;
    endfunction

    // STREAM
    static function string describe_chain(int q, chain_record chain);
      string text;
      text = $sformatf("queue %0d slot %0d head %0d length %0d", q, chain.slot, chain.head, chain.frame.size());
      if (chain.bad)
        text = {text, " marked bad"};
      return text;
    endfunction

    static function int next_frame_of(int q);
      queue_model queue;
      queue = queues[q];
      while (queue.next_frame < queue.chains.size() && queue.chains[queue.next_frame].dropped)
        queue.next_frame++;
      return queue.next_frame < queue.chains.size() ? queue.next_frame : -1;
    endfunction

    static function bit frame_matches(chain_record chain, byte unsigned bytes[$], bit bad);
      if (chain.frame.size() != bytes.size() || chain.bad != bad)
        return 0;
      if (chain.read_error)
        return 1;
      foreach (bytes[i])
        if (bytes[i] != chain.frame[i])
          return 0;
      return 1;
    endfunction

    static function void stream_frame(int lane, byte unsigned bytes[$], bit bad);
      string candidates;
      candidates = "";
      frames_on_stream++;
      for (int q = lane; q < 256; q += lanes) begin
        int index;
        index = next_frame_of(q);
        if (index < 0)
          continue;
        if (frame_matches(queues[q].chains[index], bytes, bad)) begin
          queues[q].next_frame++;
          queues[q].frames_seen++;
          return;
        end
        candidates = {candidates, " ", describe_chain(q, queues[q].chains[index]), ";"};
        for (int i = 0; i < bytes.size() && i < queues[q].chains[index].frame.size(); i++)
          if (bytes[i] != queues[q].chains[index].frame[i]) begin
            candidates = {candidates, $sformatf(" (byte %0d is 0x%02h, 0x%02h expected)", i, bytes[i],
                                                queues[q].chains[index].frame[i])};
            break;
          end
      end
      if (candidates == "")
        candidates = " nothing";
      if (bad)
        bench::fail($sformatf("lane %0d sent an unexpected frame of %0d bytes marked bad, expected one of:%s", lane,
                              bytes.size(), candidates));
      else
        bench::fail($sformatf("lane %0d sent an unexpected frame of %0d bytes, expected one of:%s", lane, bytes.size(),
                              candidates));
    endfunction

    // BYTE_COUNT
    static function void forget_beats();
      beat_times.delete();
      beat_bytes.delete();
      byte_first_low = 0;
      byte_first_high = 0;
    endfunction

    static function void stream_beat(bit [63:0] keep);
      beat_times.push_back($realtime);
      beat_bytes.push_back($countones(keep));
    endfunction

    // Beats accepted at or before a time.
    static function int beats_until(realtime limit);
      int count;
      count = 0;
      while (count < beat_times.size() && beat_times[count] <= limit)
        count++;
      return count;
    endfunction

    static function int beats_between(realtime low, realtime high);
      return beats_until(high) - beats_until(low);
    endfunction

    // True when every clk_core edge from low to high accepted a beat.
    static function bit beat_each_cycle(realtime low, realtime high, realtime period);
      realtime previous;
      previous = low;
      foreach (beat_times[i]) begin
        if (beat_times[i] < low)
          continue;
        if (beat_times[i] > high)
          break;
        if (beat_times[i] - previous > period + 0.001)
          return 0;
        previous = beat_times[i];
      end
      return high - previous <= period + 0.001;
    endfunction

    // The counter keeps the beats from one accepted four cycles before the write's reg_req or later, up to
    // its reg_ack. Older beats cannot count any more and are dropped.
    static function void clear_bytes(realtime request_ns, realtime acknowledge_ns);
      int older;
      clear_window_low = request_ns - count_delay_ns;
      clear_window_high = acknowledge_ns;
      older = beats_until(clear_window_low);
      byte_first_low = 0;
      byte_first_high = beats_until(clear_window_high) - older;
      repeat (older) begin
        void'(beat_times.pop_front());
        void'(beat_bytes.pop_front());
      end
    endfunction

    // A read holds the beats from the first counted one up to a cut. Every beat accepted four cycles or more
    // before reg_req rose is in, and none accepted after reg_ack rose.
    static function void check_byte_read(bit [31:0] value, realtime request_ns, realtime acknowledge_ns);
      int cut_low;
      int cut_high;
      int matched_low;
      int matched_high;
      longint lowest;
      longint highest;
      cut_low = beats_until(request_ns - count_delay_ns);
      cut_high = beats_until(acknowledge_ns);
      matched_low = -1;
      matched_high = -1;
      lowest = -1;
      highest = -1;
      for (int first = byte_first_low; first <= byte_first_high; first++) begin
        longint sum;
        int cut;
        sum = 0;
        cut = first > cut_low ? first : cut_low;
        for (int i = first; i < cut; i++)
          sum += beat_bytes[i];
        for (; cut <= cut_high; cut++) begin
          if (cut > first && cut > cut_low)
            sum += beat_bytes[cut - 1];
          if (lowest < 0 || sum < lowest)
            lowest = sum;
          if (sum > highest)
            highest = sum;
          if (32'(sum) == value) begin
            if (matched_low < 0)
              matched_low = first;
            matched_high = first;
          end
        end
      end
      if (matched_low < 0) begin
        if (lowest == highest)
          bench::fail($sformatf("BYTE_COUNT reads %0d, %0d expected", value, lowest));
        else
          bench::fail($sformatf("BYTE_COUNT reads %0d, which is no run of the accepted beats between %0d and %0d bytes",
                                value, lowest, highest));
        return;
      end
      byte_first_low = matched_low;
      byte_first_high = matched_high;
    endfunction

    // HOST WRITES
    // Called for each W beat, with the cycle of its AW handshake.
    static function void write_data(bit [7:0] id, longint unsigned line, bit [511:0] data, bit [63:0] strobe,
                                       longint aw_cycle);
      if (id >= 8'h10 && id <= 8'h17) begin
        check_bitmap_write(line, data, strobe, aw_cycle);
        return;
      end
      if (id > 8'h0F) begin
        bench::fail($sformatf("write ID 0x%02h out of range", id));
        return;
      end
      for (int i = 0; i < 64; i++) begin
        longint unsigned address;
        int owner;
        queue_model queue;
        if (!strobe[i])
          continue;
        address = line * 64 + i;
        if (!line_owner.exists(line)) begin
          bench::fail($sformatf("write to 0x%012h, outside every used ring, shadow ring and bitmap", address));
          return;
        end
        owner = line_owner[line];
        queue = queues[owner % 1024];
        if (owner / 1024 == KIND_USED && address == queue.used_base + 2) begin
          bit [15:0] value;
          if (!strobe[i + 1]) begin
            bench::fail($sformatf("queue %0d: used index written without both bytes", owner % 1024));
            return;
          end
          value = {data[8 * (i + 1) +: 8], data[8 * i +: 8]};
          check_index_write(owner % 1024, value, aw_cycle);
          i++;
        end
      end
    endfunction

    static function void check_index_write(int q, bit [15:0] value, longint aw_cycle);
      queue_model queue;
      int count;
      queue = queues[q];
      count = 16'(value - queue.start_index);
      if (queue.index_in_flight)
        bench::fail($sformatf("queue %0d: a second used-index write while one is in flight", q));
      if (count < queue.index_count_written || count > queue.chains.size()) begin
        bench::fail($sformatf("queue %0d: used index %0d written, last %0d, completions %0d", q, value,
                       16'(queue.start_index + queue.index_count_written), queue.chains.size()));
        return;
      end
      for (int c = 0; c < count; c++)
        if (queue.chains[c].posted_cycle < 0 || queue.chains[c].posted_cycle >= aw_cycle) begin
          bench::fail($sformatf("queue %0d: used index %0d issued before completion %0d was posted", q, value,
                         16'(queue.start_index + c)));
          break;
        end
      queue.index_in_flight = 1;
      queue.index_count_written = count;
    endfunction

    static function void check_bitmap_write(longint unsigned line, bit [511:0] data, bit [63:0] strobe,
                                               longint aw_cycle);
      int first;
      bit [63:0] word;
      bit [63:0] old_word;
      longint unsigned word_index;
      first = -1;
      for (int i = 0; i < 64; i += 8)
        if (strobe[i +: 8] == 8'hFF && first < 0)
          first = i;
        else if (strobe[i +: 8] != 0) begin
          bench::fail($sformatf("bitmap write at line 0x%012h with strobes 0x%016h", line * 64, strobe));
          return;
        end
      if (first < 0 || line * 64 + first < dirty_base || line * 64 + first >= dirty_base + BITMAP_BYTES) begin
        bench::fail($sformatf("bitmap write at line 0x%012h with strobes 0x%016h", line * 64, strobe));
        return;
      end
      word = data[8 * first +: 64];
      old_word = bench::read_line(line) >> (8 * first);
      // A word whose read had an error response is written back as all ones.
      if (bench::is_error_line(line) && word != '1)
        bench::fail($sformatf("bitmap word at 0x%012h written as 0x%016h after a read error", line * 64 + first, word));
      word_index = (line * 64 + first - dirty_base) / 8;
      for (int b = 0; b < 64; b++)
        if (word[b] && !old_word[b]) begin
          longint unsigned page;
          page = word_index * 64 + b;
          if (bench::is_error_line(line))
            page_optional[page] = 1;
          if (page_optional.exists(page))
            continue;
          if (!page_marked_cycle.exists(page) || page_marked_cycle[page] >= aw_cycle)
            bench::fail($sformatf("dirty mark for page 0x%09h issued before any guest write to it had its response", page));
        end
    endfunction

    // Called for each beat of a write when its B response is sent, before the beat reaches memory.
    static function void write_response(bit [7:0] id, longint unsigned line, bit [511:0] data, bit [63:0] strobe,
                                           longint cycle);
      if (id >= 8'h10 && id <= 8'h17) begin
        bit [511:0] old_line;
        old_line = bench::read_line(line);
        for (int i = 0; i < 64; i++)
          if (strobe[i] && ((old_line[8 * i +: 8] & ~data[8 * i +: 8]) != 0))
            bench::fail($sformatf("bitmap write at 0x%012h clears marks", line * 64 + i));
        return;
      end
      for (int i = 0; i < 64; i++) begin
        longint unsigned address;
        int owner;
        int q;
        queue_model queue;
        if (!strobe[i] || !line_owner.exists(line))
          continue;
        address = line * 64 + i;
        owner = line_owner[line];
        q = owner % 1024;
        queue = queues[q];
        if (owner / 1024 == KIND_USED) begin
          longint unsigned offset;
          offset = address - queue.used_base;
          if (address < queue.used_base || offset < 2 || offset >= 4 + 8 * queue.size) begin
            bench::fail($sformatf("queue %0d: write to 0x%012h, outside its used ring", q, address));
            return;
          end
          if (dirty_enable && !page_marked_cycle.exists(address >> 12)) begin
            page_marked_cycle[address >> 12] = cycle;
            guest_pages_written++;
          end
          if (offset < 4) begin
            if (offset == 2) begin
              queue.index_in_flight = 0;
              queue.index_count_acked = queue.index_count_written;
            end
            continue;
          end
          used_byte(q, (offset - 4) / 8, (offset - 4) % 8, data[8 * i +: 8], cycle);
        end
        else begin
          longint unsigned offset;
          offset = address - queue.shadow_base;
          if (address < queue.shadow_base || offset >= 16 * queue.size) begin
            bench::fail($sformatf("queue %0d: write to 0x%012h, outside its shadow ring", q, address));
            return;
          end
          shadow_byte(q, offset / 16, offset % 16, data[8 * i +: 8], cycle);
        end
      end
    endfunction

    // The completion that a ring slot holds next: the oldest one not yet posted there.
    static function int completion_at(queue_model queue, int slot, bit shadow);
      int floor;
      int floor_slot;
      floor = queue.posted_prefix;
      while (floor < queue.chains.size() &&
             (shadow ? queue.chains[floor].shadow_mask == 16'hFFFF : queue.chains[floor].used_mask == 8'hFF))
        floor++;
      floor_slot = (int'(queue.start_index) + floor) % queue.size;
      return floor + (slot - floor_slot + int'(queue.size)) % queue.size;
    endfunction

    static function void used_byte(int q, int slot, int position, byte unsigned value, longint cycle);
      queue_model queue;
      int c;
      bit [63:0] expected;
      queue = queues[q];
      c = completion_at(queue, slot, 0);
      if (c >= queue.chains.size()) begin
        bench::fail($sformatf("queue %0d: used entry %0d written with no completion due there", q, slot));
        return;
      end
      expected = used_entry(queue.chains[c]);
      if (position >= 4 && value != 0)
        used_len_wrong($sformatf("queue %0d: used entry %0d len byte %0d is 0x%02h, 0 expected (chain of %0d bytes)", q, slot,
                                 position - 4, value, queue.chains[c].total));
      else if (expected[8 * position +: 8] != value) begin
        bench::fail($sformatf("queue %0d: used entry %0d byte %0d is 0x%02h, 0x%02h expected (id %0d, chain of %0d bytes)", q,
                       slot, position, value, expected[8 * position +: 8], queue.chains[c].head, queue.chains[c].total));
        return;
      end
      queue.chains[c].used_mask[position] = 1;
      posted_check(q, c, cycle);
    endfunction

    static function void shadow_byte(int q, int slot, int position, byte unsigned value, longint cycle);
      queue_model queue;
      int c;
      bit [127:0] expected;
      queue = queues[q];
      c = completion_at(queue, slot, 1);
      if (c >= queue.chains.size()) begin
        bench::fail($sformatf("queue %0d: shadow entry %0d written with no completion due there", q, slot));
        return;
      end
      expected = shadow_entry(queue, c);
      if (expected[8 * position +: 8] != value) begin
        bench::fail($sformatf("queue %0d: shadow entry %0d byte %0d is 0x%02h, 0x%02h expected", q, slot, position, value,
                       expected[8 * position +: 8]));
        return;
      end
      queue.chains[c].shadow_mask[position] = 1;
      posted_check(q, c, cycle);
    endfunction

    static function void posted_check(int q, int c, longint cycle);
      queue_model queue;
      queue = queues[q];
      if (queue.chains[c].used_mask == 8'hFF && queue.chains[c].shadow_mask == 16'hFFFF &&
          queue.chains[c].posted_cycle < 0)
        queue.chains[c].posted_cycle = cycle;
      while (queue.posted_prefix < queue.chains.size() && queue.chains[queue.posted_prefix].posted_cycle >= 0) begin
        queue.posted_prefix++;
        queue.completions_total++;
      end
    endfunction

    // CORE RESET
    // Coalesced marks are lost, and every queue is disabled. Writes that had their response stay in memory.
    static function void core_reset();
      foreach (queues[q]) begin
        queues[q].enabled = 0;
        queues[q].active = 0;
        queues[q].draining = 0;
        queues[q].chains.delete();
        queues[q].next_frame = 0;
        queues[q].posted_prefix = 0;
        queues[q].index_in_flight = 0;
        queues[q].index_count_acked = 0;
        queues[q].error_flag = 0;
        queues[q].stopped = 0;
        queues[q].indices_known = 0;
      end
      foreach (page_marked_cycle[page])
        page_optional[page] = 1;
      page_marked_cycle.delete();
      line_owner.delete();
      mrrs = 3;
      queue_select = 0;
      dirty_base = 0;
      dirty_enable = 0;
      drops_expected = 0;
      frames_on_stream = 0;
      forget_beats();
    endfunction

    // Ring size of a disabled queue as read back after a write that a register reset cut.
    static function void learn_size(int q, int unsigned size);
      if (!queues[q].enabled)
        queues[q].size = size;
    endfunction

    static function void learn_indices(int q, bit [15:0] last_avail, bit [15:0] used_index);
      if (queues[q].active)
        return;
      // Question: the idle rule asks Q_LAST_AVAIL to equal Q_USED_INDEX, which a core reset in mid-traffic
      // leaves unequal for good. The model takes a reset queue as idle, so that software can program it again.
      queues[q].last_avail = last_avail;
      queues[q].used_index = used_index;
      queues[q].indices_read = 1;
    endfunction

    // FINAL CHECKS
    static function bit queue_done(int q);
      queue_model queue;
      queue = queues[q];
      return next_frame_of(q) < 0 && queue.posted_prefix == queue.chains.size() &&
             queue.index_count_acked == queue.chains.size() && !queue.index_in_flight;
    endfunction

    static function bit all_done();
      foreach (queues[q])
        if (queues[q].active && !queues[q].draining && !queue_done(q))
          return 0;
      return 1;
    endfunction

    static function string pending_summary();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (queues[q])
        if (queues[q].active && !queues[q].draining && !queue_done(q) && shown < 6) begin
          text = {text, $sformatf(" queue %0d: %0d chains, next frame %0d, posted %0d, index %0d;", q,
                                  queues[q].chains.size(), queues[q].next_frame, queues[q].posted_prefix,
                                  queues[q].index_count_acked)};
          shown++;
        end
      return text;
    endfunction

    // Ring contents in memory after the queue is done.
    static function void check_rings(int q);
      queue_model queue;
      int count;
      queue = queues[q];
      count = queue.chains.size();
      if (!queue.active || count == 0)
        return;
      if (bench::read_le(queue.used_base + 2, 2) != 16'(queue.start_index + count))
        bench::fail($sformatf("queue %0d: used index in memory is %0d, %0d expected", q, bench::read_le(queue.used_base + 2, 2),
                       16'(queue.start_index + count)));
      for (int c = (count > queue.size) ? count - queue.size : 0; c < count; c++) begin
        if (bench::read_le(used_entry_address(queue, c) + 4, 4) != 0)
          used_len_wrong($sformatf("queue %0d: used entry of completion %0d has len %0d, 0 expected", q, c,
                                   bench::read_le(used_entry_address(queue, c) + 4, 4)));
        else if (bench::read_le(used_entry_address(queue, c), 8) != used_entry(queue.chains[c]))
          bench::fail($sformatf("queue %0d: used entry of completion %0d is 0x%016h, 0x%016h expected", q, c,
                         bench::read_le(used_entry_address(queue, c), 8), used_entry(queue.chains[c])));
        if ({bench::read_le(shadow_entry_address(queue, c) + 8, 8), bench::read_le(shadow_entry_address(queue, c), 8)} !=
            shadow_entry(queue, c))
          bench::fail($sformatf("queue %0d: shadow entry of completion %0d differs", q, c));
      end
    endfunction

    static function void check_bitmap();
      longint unsigned line;
      foreach (page_marked_cycle[page]) begin
        bit [63:0] word;
        word = bench::read_le(dirty_base + 8 * (page / 64), 8);
        if (!word[page % 64])
          bench::fail($sformatf("page 0x%09h was written but is not marked dirty", page));
      end
      if (memory_lines.first(line))
        do begin
          bit [511:0] value;
          if (line * 64 < dirty_base || line * 64 >= dirty_base + BITMAP_BYTES)
            continue;
          value = bench::read_line(line);
          for (int b = 0; b < 512; b++)
            if (value[b]) begin
              longint unsigned page;
              page = ((line * 64 - dirty_base) * 8) + b;
              if (!page_marked_cycle.exists(page) && !page_optional.exists(page))
                bench::fail($sformatf("page 0x%09h is marked dirty but was never written", page));
            end
        end while (memory_lines.next(line));
    endfunction

  endclass

endpackage
