diff -u -r a/rtl/vtx.sv b/rtl/vtx.sv
--- a/rtl/vtx.sv	2026-12-25 22:30:55.435257675 +0000
+++ b/rtl/vtx.sv	2026-12-25 22:50:56.139355564 +0000
@@ -288,6 +288,7 @@
   logic                   wvalid_q;
   logic                   bready_q;
   logic                   tvalid_q;
+  logic [6:0]             sent_bytes;       // bytes of the beat accepted two cycles before
   logic                   db_ready_q;
   logic                   reg_ack_q;
 
@@ -315,6 +316,7 @@
     .read_error_event  (read_error_event),
     .write_error_event (write_error_event),
     .frame_event       (frame_event),
+    .byte_event        (sent_bytes),
     .ctx_valid         (ctx_valid),
     .ctx_write         (ctx_write),
     .ctx_queue         (ctx_queue),
@@ -698,6 +700,35 @@
     .write_error_event (write_error_event)
   );
 
+  // TRANSMITTED BYTES
+  // Each beat accepted on the stream counts its set tkeep bits. The count of
+  // each 8-bit group is registered at the stream's edge, and the sum in the
+  // next cycle, on its way to the register block.
+  logic [3:0] keep_group_count [8];
+  logic [3:0] accepted_group_count [8];
+
+  always_comb begin
+    for (int group = 0; group < 8; group++) begin
+      keep_group_count[group] = '0;
+      for (int bit_index = 0; bit_index < 8; bit_index++)
+        keep_group_count[group] += 4'(tx_axis_tkeep[8 * group + bit_index]);
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (reset) begin
+      for (int group = 0; group < 8; group++)
+        accepted_group_count[group] <= '0;
+      sent_bytes <= '0;
+    end else begin
+      for (int group = 0; group < 8; group++)
+        accepted_group_count[group] <= tx_axis_tvalid && tx_axis_tready ? keep_group_count[group] : '0;
+      sent_bytes <= 7'(accepted_group_count[0]) + 7'(accepted_group_count[1]) + 7'(accepted_group_count[2])
+                  + 7'(accepted_group_count[3]) + 7'(accepted_group_count[4]) + 7'(accepted_group_count[5])
+                  + 7'(accepted_group_count[6]) + 7'(accepted_group_count[7]);
+    end
+  end
+
   // PORT GATING
   // The synchronized reset asserts without a clock, so these gates close every
   // handshake from the first moment of a core reset, before the port registers clear.
diff -u -r a/rtl/vtx_regs.sv b/rtl/vtx_regs.sv
--- a/rtl/vtx_regs.sv	2026-12-25 22:30:55.435873027 +0000
+++ b/rtl/vtx_regs.sv	2026-12-25 22:50:56.138856700 +0000
@@ -26,6 +26,7 @@
   input  logic                   read_error_event,
   input  logic                   write_error_event,
   input  logic                   frame_event,
+  input  logic [6:0]             byte_event,     // bytes of a beat accepted on the stream
 
   output logic                   ctx_valid,
   output logic                   ctx_write,
@@ -231,9 +232,10 @@
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h024;
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h028;
+  localparam logic [11:0] ADDR_BYTE_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_QUEUE_SELECT = 12'h040;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5654_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5654_0002;
 
   // Per-queue registers 0x080 to 0x0B4, by word index
   localparam logic [4:0] Q_CONTROL = 5'd0;
@@ -284,6 +286,7 @@
       ADDR_DROP_COUNT,
       ADDR_ERROR_COUNT,
       ADDR_FRAME_COUNT,
+      ADDR_BYTE_COUNT,
       ADDR_QUEUE_SELECT: global_known = 1'b1;
       default:           global_known = 1'b0;
     endcase
@@ -390,6 +393,7 @@
   logic        drop_seen;
   logic [1:0]  errors_seen;
   logic        frame_seen;
+  logic [6:0]  bytes_seen;
   logic [31:0] drop_count;
   logic [31:0] error_count;
   logic [31:0] frame_count;
@@ -398,22 +402,26 @@
   logic        clear_drops;
   logic        clear_errors;
   logic        clear_frames;
+  logic        clear_bytes;
 
   always_ff @(posedge clk_core) begin
     if (!core_run) begin
       drop_seen <= 1'b0;
       errors_seen <= '0;
       frame_seen <= 1'b0;
+      bytes_seen <= '0;
     end else begin
       drop_seen <= drop_event;
       errors_seen <= {1'b0, read_error_event} + {1'b0, write_error_event};
       frame_seen <= frame_event;
+      bytes_seen <= byte_event;
     end
   end
 
   assign clear_drops = global_write && access_addr == ADDR_DROP_COUNT;
   assign clear_errors = global_write && access_addr == ADDR_ERROR_COUNT;
   assign clear_frames = global_write && access_addr == ADDR_FRAME_COUNT;
+  assign clear_bytes = global_write && access_addr == ADDR_BYTE_COUNT;
   assign drop_sum = {1'b0, drop_count} + {32'b0, drop_seen};
   assign error_sum = {1'b0, error_count} + {31'b0, errors_seen};
 
@@ -438,6 +446,38 @@
     end
   end
 
+  // BYTE COUNTER
+  // The count wraps at 2^32 and is kept in two parts. The upper part's next
+  // value is held ready, so the carry out of the low byte only selects it and
+  // no carry runs through all 32 bits in one cycle. A beat that meets the
+  // clear is counted after it, as a frame is.
+  logic [7:0]  byte_count_low;
+  logic [23:0] byte_count_high;
+  logic [23:0] byte_count_high_next;  // byte_count_high + 1
+  logic [8:0]  byte_low_sum;
+  logic [31:0] byte_count;
+
+  assign byte_low_sum = {1'b0, byte_count_low} + {2'b0, bytes_seen};
+  assign byte_count = {byte_count_high, byte_count_low};
+
+  always_ff @(posedge clk_core) begin
+    if (!core_run) begin
+      byte_count_low <= '0;
+      byte_count_high <= '0;
+      byte_count_high_next <= 24'd1;
+    end else if (clear_bytes) begin
+      byte_count_low <= {1'b0, bytes_seen};
+      byte_count_high <= '0;
+      byte_count_high_next <= 24'd1;
+    end else begin
+      byte_count_low <= byte_low_sum[7:0];
+      if (byte_low_sum[8]) begin
+        byte_count_high <= byte_count_high_next;
+        byte_count_high_next <= byte_count_high_next + 24'd1;
+      end
+    end
+  end
+
   // GLOBAL READS
   logic [31:0] global_rdata;
 
@@ -452,6 +492,7 @@
       ADDR_DROP_COUNT:    global_rdata = drop_count;
       ADDR_ERROR_COUNT:   global_rdata = error_count;
       ADDR_FRAME_COUNT:   global_rdata = frame_count;
+      ADDR_BYTE_COUNT:    global_rdata = byte_count;
       ADDR_QUEUE_SELECT:  global_rdata = {{(32 - QUEUE_BITS){1'b0}}, queue_select};
       default:            global_rdata = '0;
     endcase
