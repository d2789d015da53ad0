diff -ru a/tb/vtx_model.sv b/tb/vtx_model.sv
--- a/tb/vtx_model.sv	2026-12-25 22:36:23.156859959 +0000
+++ b/tb/vtx_model.sv	2026-12-25 22:43:58.415181699 +0000
@@ -57,6 +57,19 @@
   int drops_expected;
   int frames_on_stream;          // since the last reset or clear of FRAME_COUNT
 
+  // Beats accepted on the stream since the last core reset or clear of BYTE_COUNT, in order. After a clear in
+  // mid-traffic the first beat that the counter holds is only known to lie between two of them, until a read
+  // narrows it down.
+  realtime beat_times[$];
+  int beat_bytes[$];
+  int byte_first_low;
+  int byte_first_high;
+  realtime count_delay_ns = 4 * 0.714;     // four clk_core cycles
+  realtime access_request_ns;              // reg_req and reg_ack rises of the write being applied
+  realtime access_acknowledge_ns;
+  realtime clear_window_low;               // window of the last BYTE_COUNT clear
+  realtime clear_window_high;
+
   localparam int KIND_USED   = 1;
   localparam int KIND_SHADOW = 2;
   int line_owner [longint unsigned];   // kind * 1024 + queue, for lines of used and shadow rings
@@ -80,6 +93,7 @@
       dirty_enable = 0;
       drops_expected = 0;
       frames_on_stream = 0;
+      forget_beats();
     endfunction
 
     // HELPERS
@@ -261,7 +275,7 @@
     static function bit is_mapped(bit [11:0] address);
       case (address)
         REG_ID, REG_CONFIG, REG_CONTROL, REG_DIRTY_BASE_LO, REG_DIRTY_BASE_HI, REG_DIRTY_CONTROL,
-        REG_DROP_COUNT, REG_ERROR_COUNT, REG_FRAME_COUNT, REG_QUEUE_SELECT, REG_Q_CONTROL, REG_Q_SIZE,
+        REG_DROP_COUNT, REG_ERROR_COUNT, REG_FRAME_COUNT, REG_BYTE_COUNT, REG_QUEUE_SELECT, REG_Q_CONTROL, REG_Q_SIZE,
         REG_Q_DESC_LO, REG_Q_DESC_HI, REG_Q_AVAIL_LO, REG_Q_AVAIL_HI, REG_Q_USED_LO, REG_Q_USED_HI,
         REG_Q_SHADOW_LO, REG_Q_SHADOW_HI, REG_Q_AVAIL_INDEX, REG_Q_LAST_AVAIL, REG_Q_USED_INDEX,
         REG_Q_SHADOW_INDEX:
@@ -364,6 +378,7 @@
         REG_DIRTY_CONTROL:   dirty_enable = data[0];
         REG_DROP_COUNT:      drops_expected = 0;
         REG_FRAME_COUNT:     frames_on_stream = 0;
+        REG_BYTE_COUNT:      clear_bytes(access_request_ns, access_acknowledge_ns);
         REG_QUEUE_SELECT:    queue_select = data[7:0];
         REG_Q_SIZE:          queue.size = data[15:0];
         REG_Q_DESC_LO:       queue.desc_base[31:0] = {data[31:4], 4'h0};
@@ -467,6 +482,111 @@
                               candidates));
     endfunction
 
+    // BYTE_COUNT
+    static function void forget_beats();
+      beat_times.delete();
+      beat_bytes.delete();
+      byte_first_low = 0;
+      byte_first_high = 0;
+    endfunction
+
+    static function void stream_beat(bit [63:0] keep);
+      beat_times.push_back($realtime);
+      beat_bytes.push_back($countones(keep));
+    endfunction
+
+    // Beats accepted at or before a time.
+    static function int beats_until(realtime limit);
+      int count;
+      count = 0;
+      while (count < beat_times.size() && beat_times[count] <= limit)
+        count++;
+      return count;
+    endfunction
+
+    static function int beats_between(realtime low, realtime high);
+      return beats_until(high) - beats_until(low);
+    endfunction
+
+    // True when every clk_core edge from low to high accepted a beat.
+    static function bit beat_each_cycle(realtime low, realtime high, realtime period);
+      realtime previous;
+      previous = low;
+      foreach (beat_times[i]) begin
+        if (beat_times[i] < low)
+          continue;
+        if (beat_times[i] > high)
+          break;
+        if (beat_times[i] - previous > period + 0.001)
+          return 0;
+        previous = beat_times[i];
+      end
+      return high - previous <= period + 0.001;
+    endfunction
+
+    // The counter keeps the beats from one accepted four cycles before the write's reg_req or later, up to
+    // its reg_ack. Older beats cannot count any more and are dropped.
+    static function void clear_bytes(realtime request_ns, realtime acknowledge_ns);
+      int older;
+      clear_window_low = request_ns - count_delay_ns;
+      clear_window_high = acknowledge_ns;
+      older = beats_until(clear_window_low);
+      byte_first_low = 0;
+      byte_first_high = beats_until(clear_window_high) - older;
+      repeat (older) begin
+        void'(beat_times.pop_front());
+        void'(beat_bytes.pop_front());
+      end
+    endfunction
+
+    // A read holds the beats from the first counted one up to a cut. Every beat accepted four cycles or more
+    // before reg_req rose is in, and none accepted after reg_ack rose.
+    static function void check_byte_read(bit [31:0] value, realtime request_ns, realtime acknowledge_ns);
+      int cut_low;
+      int cut_high;
+      int matched_low;
+      int matched_high;
+      longint lowest;
+      longint highest;
+      cut_low = beats_until(request_ns - count_delay_ns);
+      cut_high = beats_until(acknowledge_ns);
+      matched_low = -1;
+      matched_high = -1;
+      lowest = -1;
+      highest = -1;
+      for (int first = byte_first_low; first <= byte_first_high; first++) begin
+        longint sum;
+        int cut;
+        sum = 0;
+        cut = first > cut_low ? first : cut_low;
+        for (int i = first; i < cut; i++)
+          sum += beat_bytes[i];
+        for (; cut <= cut_high; cut++) begin
+          if (cut > first && cut > cut_low)
+            sum += beat_bytes[cut - 1];
+          if (lowest < 0 || sum < lowest)
+            lowest = sum;
+          if (sum > highest)
+            highest = sum;
+          if (32'(sum) == value) begin
+            if (matched_low < 0)
+              matched_low = first;
+            matched_high = first;
+          end
+        end
+      end
+      if (matched_low < 0) begin
+        if (lowest == highest)
+          bench::fail($sformatf("BYTE_COUNT reads %0d, %0d expected", value, lowest));
+        else
+          bench::fail($sformatf("BYTE_COUNT reads %0d, which is no run of the accepted beats between %0d and %0d bytes",
+                                value, lowest, highest));
+        return;
+      end
+      byte_first_low = matched_low;
+      byte_first_high = matched_high;
+    endfunction
+
     // HOST WRITES
     // Called for each W beat, with the cycle of its AW handshake.
     static function void write_data(bit [7:0] id, longint unsigned line, bit [511:0] data, bit [63:0] strobe,
@@ -708,6 +828,7 @@
       dirty_enable = 0;
       drops_expected = 0;
       frames_on_stream = 0;
+      forget_beats();
     endfunction
 
     static function void learn_indices(int q, bit [15:0] last_avail, bit [15:0] used_index);
diff -ru a/tb/vtx_tb.sv b/tb/vtx_tb.sv
--- a/tb/vtx_tb.sv	2026-12-25 22:36:23.156945599 +0000
+++ b/tb/vtx_tb.sv	2026-12-25 22:39:04.435401067 +0000
@@ -261,6 +261,12 @@
   bit [31:0]  answer_data;
   bit         answer_error;
   bit         answer_done;
+  realtime    answer_request_ns;
+  realtime    answer_acknowledge_ns;
+  realtime    acknowledge_rise_ns = 0.0;
+
+  always @(posedge reg_ack)
+    acknowledge_rise_ns = $realtime;
 
   initial begin
     forever begin
@@ -303,6 +309,8 @@
       end
       answer_data = reg_rdata;
       answer_error = reg_err;
+      answer_request_ns = started_ns;
+      answer_acknowledge_ns = acknowledge_rise_ns;
       reg_req = 1'b0;
       do begin
         @(negedge clk_reg);
@@ -310,8 +318,11 @@
       end while (rst_reg_n && reg_ack !== 1'b0 && waited < 1000);
       answer_done = rst_reg_n;
       // The register port answers reg_err while it still sees the core in reset.
-      if (answer_done && we && !(answer_error && (started_ns < core_release_ns + 100.0 || !rst_core_n)))
+      if (answer_done && we && !(answer_error && (started_ns < core_release_ns + 100.0 || !rst_core_n))) begin
+        vtx_model::access_request_ns = answer_request_ns;
+        vtx_model::access_acknowledge_ns = answer_acknowledge_ns;
         void'(model::register_write(address, data, answer_error));
+      end
       requests_completed++;
     end
   end
@@ -346,6 +357,12 @@
       bench::fail($sformatf("register 0x%03h reads 0x%08h, 0x%08h expected (mask 0x%08h)", address, data, expected, mask));
   endtask
 
+  task automatic check_byte_count();
+    bit [31:0] value;
+    read_reg(REG_BYTE_COUNT, value);
+    model::check_byte_read(value, answer_request_ns, answer_acknowledge_ns);
+  endtask
+
   task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
     bit [31:0] rdata;
     bit error;
@@ -476,6 +493,7 @@
     bit [31:0] config_value;
     model::init();
     guest::init();
+    vtx_model::count_delay_ns = 4 * core_period_ns;
     reset_both(40.0);
     wait_cycles(20);
     expect_reg(REG_ID, ID_VALUE);
@@ -542,6 +560,7 @@
     expect_reg(REG_DROP_COUNT, vtx_model::drops_expected);
     expect_reg(REG_ERROR_COUNT, error_responses - errors_at_reset);
     expect_reg(REG_FRAME_COUNT, vtx_model::frames_on_stream);
+    check_byte_count();
     if (vtx_model::dirty_enable) begin
       flush_dirty_log();
       model::check_bitmap();
diff -ru a/tb/vtx_tb_pkg.sv b/tb/vtx_tb_pkg.sv
--- a/tb/vtx_tb_pkg.sv	2026-12-25 22:36:23.157155101 +0000
+++ b/tb/vtx_tb_pkg.sv	2026-12-25 22:38:41.042048345 +0000
@@ -10,6 +10,7 @@
   localparam logic [11:0] REG_DROP_COUNT      = 12'h020;
   localparam logic [11:0] REG_ERROR_COUNT     = 12'h024;
   localparam logic [11:0] REG_FRAME_COUNT     = 12'h028;
+  localparam logic [11:0] REG_BYTE_COUNT      = 12'h02C;
   localparam logic [11:0] REG_QUEUE_SELECT    = 12'h040;
   localparam logic [11:0] REG_Q_CONTROL       = 12'h080;
   localparam logic [11:0] REG_Q_SIZE          = 12'h084;
@@ -26,7 +27,7 @@
   localparam logic [11:0] REG_Q_USED_INDEX    = 12'h0B0;
   localparam logic [11:0] REG_Q_SHADOW_INDEX  = 12'h0B4;
 
-  localparam logic [31:0] ID_VALUE = 32'h5654_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5654_0002;
 
   // DESCRIPTOR AND HEADER FORMATS
   localparam int DESC_NEXT     = 1;
diff -ru a/tb/vtx_tb_stream.sv b/tb/vtx_tb_stream.sv
--- a/tb/vtx_tb_stream.sv	2026-12-25 22:36:23.157191059 +0000
+++ b/tb/vtx_tb_stream.sv	2026-12-25 22:38:41.042383032 +0000
@@ -42,6 +42,7 @@
     end
     else begin
       if (tvalid && tready) begin
+        model::stream_beat(tkeep);
         if (tid >= vtx_model::lanes)
           bench::fail($sformatf("stream word on tid %0d, with %0d lanes", tid, vtx_model::lanes));
         else begin
diff -ru a/tb/vtx_tb_tests.svh b/tb/vtx_tb_tests.svh
--- a/tb/vtx_tb_tests.svh	2026-12-25 22:36:23.157234560 +0000
+++ b/tb/vtx_tb_tests.svh	2026-12-25 22:49:48.886368328 +0000
@@ -198,6 +198,60 @@
     wait_done();
   endtask
 
+  // BYTE_COUNT is cleared while staged one-word frames of distinct lengths leave back to back, so that a beat
+  // meets the clear in the counter whichever cycle the clear takes effect in. Each lane serves three fresh
+  // queues, which keeps its eight frame slots full.
+  task automatic clear_during_burst();
+    int lanes;
+    int lengths[$];
+    int idle;
+    realtime low;
+    realtime high;
+    lanes = vtx_model::lanes;
+    for (int length = 1; length <= 12 * lanes; length++)
+      lengths.push_back(length);
+    for (int i = lengths.size() - 1; i > 0; i--) begin
+      int other;
+      int swap;
+      other = bench::random_range(0, i);
+      swap = lengths[i];
+      lengths[i] = lengths[other];
+      lengths[other] = swap;
+    end
+    tready_mode = 2;
+    for (int q = lanes; q < 4 * lanes; q++) begin
+      guest::place(q, 16, 0);
+      program_queue(q);
+      for (int k = 0; k < 4; k++)
+        void'(guest::add_frame(q, lengths.pop_front(), 0));
+      guest::publish(q);
+      ring_published(q);
+    end
+    idle = 0;
+    while (idle < 300) begin
+      @(posedge clk_core);
+      idle = (reads_outstanding == 0 && doorbells.size() == 0) ? idle + 1 : 0;
+    end
+
+    // tready rises at a falling edge of clk_reg and the write is raised at the next one, so the beats run
+    // from before the clear's window opens, four cycles ahead of reg_req.
+    @(negedge clk_reg);
+    tready_mode = 0;
+    @(posedge clk_reg);
+    write_reg(REG_BYTE_COUNT, bench::random_word());
+
+    // The clear takes effect by reg_ack at the latest, so the beat that meets it was accepted between four
+    // cycles before reg_req and four cycles before reg_ack.
+    low = vtx_model::clear_window_low;
+    high = vtx_model::clear_window_high - vtx_model::count_delay_ns;
+    bench::note($sformatf("BYTE_COUNT cleared with %0d beats in the %0d cycles where a beat meets the clear",
+                          model::beats_between(low, high), int'($floor((high - low) / core_period_ns))));
+    if (!model::beat_each_cycle(low, high, core_period_ns))
+      bench::fail("the burst left a cycle without a beat where a beat can meet the clear");
+    wait_done();
+    check_byte_count();
+  endtask
+
   task automatic test_merge();
     real rate_full;
     real ideal_full;
@@ -209,6 +263,7 @@
     end
     merge_phase(1024, 5, rate_full, ideal_full);
     merge_phase(1000, 5, rate_partial, ideal_partial);
+    clear_during_burst();
     if (rate_full / ideal_full <= rate_partial / ideal_partial) begin
       $display("FIGURE merge_bytes_per_cycle %0.3f", rate_full);
       $display("FIGURE merge_ideal_bytes_per_cycle %0.3f", ideal_full);
@@ -995,6 +1050,7 @@
     expect_reg(REG_DROP_COUNT, 0);
     expect_reg(REG_ERROR_COUNT, 0);
     expect_reg(REG_FRAME_COUNT, 0);
+    expect_reg(REG_BYTE_COUNT, 0);
     expect_reg(REG_QUEUE_SELECT, 0);
 
     // global registers, their reserved bits and refused values
@@ -1012,7 +1068,7 @@
     expect_reg(REG_QUEUE_SELECT, 32'h0000_00FF);
 
     // unmapped and unaligned addresses
-    unmapped = '{12'h00C, 12'h01C, 12'h02C, 12'h030, 12'h044, 12'h07C, 12'h0B8, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
+    unmapped = '{12'h00C, 12'h01C, 12'h030, 12'h038, 12'h044, 12'h07C, 12'h0B8, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
                  12'h001, 12'h002, 12'h003, 12'h085, 12'h0AA};
     foreach (unmapped[i]) begin
       read_refused(unmapped[i]);
@@ -1111,6 +1167,33 @@
     write_reg(REG_ERROR_COUNT, 0);
     expect_reg(REG_ERROR_COUNT, 0);
     errors_at_reset = error_responses;
+    check_byte_count();
+    write_reg(REG_BYTE_COUNT, 32'hFFFF_FFFF);
+    expect_reg(REG_BYTE_COUNT, 0);
+
+    // BYTE_COUNT read and cleared in mid-traffic, with tready at random
+    for (int q = 6; q < 10; q++) begin
+      guest::place(q, 64, 0);
+      program_queue(q);
+    end
+    tready_mode = 1;
+    for (int q = 5; q < 10; q++) begin
+      for (int k = 0; k < 6; k++)
+        random_chain(q, 2000);
+      guest::publish(q);
+      ring_published(q);
+    end
+    while (vtx_model::beat_times.size() < 20)
+      @(posedge clk_core);
+    for (int i = 0; i < 6; i++) begin
+      check_byte_count();
+      if (i == 2)
+        write_reg(REG_BYTE_COUNT, bench::random_word());
+      repeat (bench::random_range(0, 3)) @(posedge clk_reg);
+    end
+    wait_done();
+    tready_mode = 0;
+    check_byte_count();
   endtask
 
   // RESETS
@@ -1127,27 +1210,37 @@
     program_queue(q);
   endtask
 
+  // Until the register side has seen the core's reset end, up to three clk_reg cycles, a request is
+  // refused with reg_err and zero data (Interface, Resets). A refused request is raised again after that.
+  task automatic read_after_reset(input bit [11:0] address, output bit [31:0] value);
+    bit error;
+    bit done;
+    reg_access(0, address, 0, value, error, done);
+    if (done && error && value == 0) begin
+      repeat (4) @(posedge clk_reg);
+      reg_access(0, address, 0, value, error, done);
+    end
+    if (!done || error)
+      bench::fail($sformatf("read of 0x%03h raised in the first cycle after a reset: done %0d, reg_err %0d", address, done,
+                            error));
+  endtask
+
+  // BYTE_COUNT read in the first cycle after a reset. A core reset clears it, and a register reset keeps it.
+  task automatic count_after_reset();
+    bit [31:0] value;
+    read_after_reset(REG_BYTE_COUNT, value);
+    model::check_byte_read(value, answer_request_ns, answer_acknowledge_ns);
+  endtask
+
   // A doorbell and a register read raised in the first cycle of each clock after the reset ends.
   task automatic first_cycle_access(int q);
     bit [31:0] value;
-    bit error;
-    bit done;
     int waited;
     ring(q, 0);
-    fork
-      begin
-        reg_access(0, REG_ID, 0, value, error, done);
-        // Until the register side has seen the core's reset end, up to three clk_reg cycles, a request is
-        // refused with reg_err and zero data (Interface, Resets). A refused request is raised again after that.
-        if (done && error && value == 0) begin
-          repeat (4) @(posedge clk_reg);
-          reg_access(0, REG_ID, 0, value, error, done);
-        end
-        if (!done || error || value != ID_VALUE)
-          bench::fail($sformatf("ID read raised in the first cycle after the reset: done %0d, reg_err %0d, data 0x%08h",
-                                done, error, value));
-      end
-    join
+    count_after_reset();
+    read_after_reset(REG_ID, value);
+    if (value != ID_VALUE)
+      bench::fail($sformatf("ID reads 0x%08h after the reset", value));
     waited = 0;
     while (doorbells.size() > 0 && waited < 400) begin
       @(posedge clk_core);
@@ -1220,6 +1313,7 @@
         bench::fail($sformatf("no %s address offered before the reset", channel == 0 ? "read" : "write"));
       wait_cycles(3);
       reset_core();
+      count_after_reset();
       wait_cycles(40);
       arready_percent = 100;
       awready_percent = 100;
@@ -1253,6 +1347,7 @@
         bench::fail($sformatf("write phase %0d never reached before the reset", phase));
       #(bench::random_range(0, 700) / 1000.0);
       reset_core();
+      count_after_reset();
       awready_percent = 100;
       wready_percent = 100;
       write_delay_min = 1;
@@ -1319,6 +1414,7 @@
         reset_reg();
       end
     join
+    count_after_reset();
     reg_access(0, REG_CONTROL, 0, value, error, done);
     if (!done || error || value != 4)
       bench::fail($sformatf("first read after a register reset in phase %0d: done %0d, reg_err %0d, CONTROL 0x%08h", phase,
@@ -1334,6 +1430,9 @@
       program_queue(q);
     end
     traffic(0, 4, 4, 2500);
+    // The resets come once frames are on the stream, so that the count they keep is not zero.
+    while (vtx_model::beat_times.size() < 8)
+      @(posedge clk_core);
     for (int phase = 0; phase < 4; phase++)
       reset_reg_in_phase(phase);
 
@@ -1347,6 +1446,7 @@
         reset_reg();
       end
     join
+    count_after_reset();
     write_reg(REG_QUEUE_SELECT, 3);
     expect_reg(REG_QUEUE_SELECT, 3);
     expect_reg(REG_DIRTY_BASE_HI, 32'h0000_7F00);
@@ -1359,6 +1459,15 @@
     bit [31:0] value;
     bit error;
     bit done;
+    // Bytes on the stream before the first reset, so that its clear shows.
+    for (int q = 4; q < 8; q++) begin
+      guest::place(q, 16, 0);
+      program_queue(q);
+    end
+    traffic(4, 4, 2, 600);
+    wait_done();
+    check_byte_count();
+
     start = core_cycle;
     expect_reg(REG_ID, ID_VALUE);
     length = int'(core_cycle - start) + 4;
@@ -1393,14 +1502,10 @@
           endcase
         end
       join
-      reg_access(0, REG_QUEUE_SELECT, 0, value, error, done);
-      if (done && error && value == 0) begin
-        repeat (4) @(posedge clk_reg);
-        reg_access(0, REG_QUEUE_SELECT, 0, value, error, done);
-      end
-      if (!done || error || value != 0)
-        bench::fail($sformatf("after resets at cycle %0d of a write: done %0d, reg_err %0d, QUEUE_SELECT 0x%08h", step, done,
-                       error, value));
+      count_after_reset();
+      read_after_reset(REG_QUEUE_SELECT, value);
+      if (value != 0)
+        bench::fail($sformatf("after resets at cycle %0d of a write: QUEUE_SELECT 0x%08h", step, value));
     end
 
     // clean traffic afterwards
