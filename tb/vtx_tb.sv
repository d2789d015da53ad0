module vtx_tb;
  import vtx_tb_pkg::*;
  import vtx_model::*;
  import vtx_tb_guest::*;

  // CLOCKS
  real core_period_ns = 0.714;
  real reg_period_ns = 4.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    forever #(core_period_ns / 2.0) clk_core = !clk_core;
  end

  // The register clock starts out of phase with the core clock and keeps its own period.
  initial begin
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns))
      ;
    #(1.3);
    forever #(reg_period_ns / 2.0) clk_reg = !clk_reg;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // DEVICE PORTS
  // Both resets start high and fall at the first run step, so that their assertion is an edge.
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [7:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [7:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         tx_axis_tvalid;
  logic         tx_axis_tready;
  logic [511:0] tx_axis_tdata;
  logic [63:0]  tx_axis_tkeep;
  logic         tx_axis_tlast;
  logic [2:0]   tx_axis_tid;
  logic         tx_axis_tuser;
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [23:0]  db_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  vtx dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tready (tx_axis_tready),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tid    (tx_axis_tid),
    .tx_axis_tuser  (tx_axis_tuser),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // HOST, STREAM SINK AND CHECKERS
  vtx_tb_host u_host (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  vtx_tb_stream u_stream (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tvalid (tx_axis_tvalid),
    .tready (tx_axis_tready),
    .tdata  (tx_axis_tdata),
    .tkeep  (tx_axis_tkeep),
    .tlast  (tx_axis_tlast),
    .tid    (tx_axis_tid),
    .tuser  (tx_axis_tuser)
  );

  vtx_tb_checks u_checks (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .rready     (m_axi_rready),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .bready     (m_axi_bready),
    .tvalid     (tx_axis_tvalid),
    .tready     (tx_axis_tready),
    .tdata      (tx_axis_tdata),
    .tkeep      (tx_axis_tkeep),
    .tlast      (tx_axis_tlast),
    .tid        (tx_axis_tid),
    .tuser      (tx_axis_tuser),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .db_data    (db_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  // DOORBELL DRIVER
  // doorbell_gap is the least number of cycles from one doorbell handshake to the next.
  bit [23:0] doorbells [$];
  int doorbell_gap = 1;
  int doorbell_wait = 0;

  always @(posedge clk_core) begin
    if (db_valid && db_ready === 1'b1) begin
      void'(doorbells.pop_front());
      doorbell_wait = doorbell_gap - 1;
    end
    else if (doorbell_wait > 0)
      doorbell_wait--;
    if (doorbells.size() > 0 && doorbell_wait == 0) begin
      db_valid <= 1'b1;
      db_data <= doorbells[0];
    end
    else
      db_valid <= 1'b0;
  end

  function automatic void ring(int q, bit [15:0] index);
    doorbells.push_back({index, 8'(q)});
  endfunction

  function automatic void ring_published(int q);
    ring(q, guests[q].avail_index);
  endfunction

  realtime core_release_ns = 0.0;

  // QUIET AFTER A CORE RESET
  // A core reset disables every queue and drops the held dirty marks, so the block has nothing to read, write or
  // send until software enables a queue again. A request that outlived the reset would show here.
  bit quiet_since_reset = 0;

  always @(posedge clk_core)
    if (quiet_since_reset && rst_core_n && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || tx_axis_tvalid)) begin
      bench::fail($sformatf("%s offered after a core reset, before any queue was enabled",
                            m_axi_arvalid ? "a read address" : m_axi_awvalid ? "a write address" :
                            m_axi_wvalid ? "write data" : "a stream word"));
      quiet_since_reset = 0;
    end

  always @(posedge rst_core_n)
    core_release_ns = $realtime;

  // REGISTER DRIVER
  // One process runs the four-phase handshake for every caller, in order of request. It samples and drives at
  // the falling edge of clk_reg, so the port is stable around every rising edge.
  // An access cut by a register reset ends with done low.
  bit         request_we [$];
  bit [11:0]  request_address [$];
  bit [31:0]  request_data [$];
  int         requests_issued = 0;
  int         requests_completed = 0;
  bit [31:0]  answer_data;
  bit         answer_error;
  bit         answer_done;
  realtime    answer_request_ns;
  realtime    answer_acknowledge_ns;
  realtime    acknowledge_rise_ns = 0.0;

  always @(posedge reg_ack)
    acknowledge_rise_ns = $realtime;

  initial begin
    forever begin
      bit we;
      bit [11:0] address;
      bit [31:0] data;
      int waited;
      realtime started_ns;
      @(negedge clk_reg);
      if (request_we.size() == 0)
        continue;
      we = request_we.pop_front();
      address = request_address.pop_front();
      data = request_data.pop_front();
      started_ns = $realtime;
      if (we && address == REG_Q_CONTROL && data[0])
        quiet_since_reset = 0;
      answer_done = 0;
      answer_error = 0;
      answer_data = 0;
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (rst_reg_n && reg_ack !== 1'b1 && waited < 500);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        requests_completed++;
        continue;
      end
      if (reg_ack !== 1'b1) begin
        bench::fail($sformatf("no reg_ack for %s at 0x%03h", we ? "write" : "read", address));
        reg_req = 1'b0;
        requests_completed++;
        continue;
      end
      answer_data = reg_rdata;
      answer_error = reg_err;
      answer_request_ns = started_ns;
      answer_acknowledge_ns = acknowledge_rise_ns;
      reg_req = 1'b0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (rst_reg_n && reg_ack !== 1'b0 && waited < 1000);
      answer_done = rst_reg_n;
      // The register port answers reg_err while it still sees the core in reset.
      if (answer_done && we && !(answer_error && (started_ns < core_release_ns + 100.0 || !rst_core_n))) begin
        vtx_model::access_request_ns = answer_request_ns;
        vtx_model::access_acknowledge_ns = answer_acknowledge_ns;
        void'(model::register_write(address, data, answer_error));
      end
      requests_completed++;
    end
  end

  task automatic reg_access(input bit we, input bit [11:0] address, input bit [31:0] data, output bit [31:0] rdata,
                            output bit error, output bit done);
    int ticket;
    request_we.push_back(we);
    request_address.push_back(address);
    request_data.push_back(data);
    requests_issued++;
    ticket = requests_issued;
    while (requests_completed < ticket)
      @(negedge clk_reg);
    rdata = answer_data;
    error = answer_error;
    done = answer_done;
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit done;
    reg_access(0, address, 0, data, error, done);
    if (done && error)
      bench::fail($sformatf("read of 0x%03h answered with reg_err", address));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      bench::fail($sformatf("register 0x%03h reads 0x%08h, 0x%08h expected (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic check_byte_count();
    bit [31:0] value;
    read_reg(REG_BYTE_COUNT, value);
    model::check_byte_read(value, answer_request_ns, answer_acknowledge_ns);
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    reg_access(1, address, data, rdata, error, done);
    if (done && error)
      bench::fail($sformatf("write of 0x%08h to 0x%03h answered with reg_err", data, address));
  endtask

  task automatic write_refused(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    reg_access(1, address, data, rdata, error, done);
    if (done && !error)
      bench::fail($sformatf("write of 0x%08h to 0x%03h accepted, reg_err expected", data, address));
  endtask

  task automatic read_refused(input bit [11:0] address);
    bit [31:0] rdata;
    bit error;
    bit done;
    reg_access(0, address, 0, rdata, error, done);
    if (done && !error)
      bench::fail($sformatf("read of 0x%03h answered without reg_err", address));
  endtask

  // A per-queue write to a disabled queue may be refused while an avail read is still in flight.
  task automatic write_queue_reg(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_access(1, address, data, rdata, error, done);
      if (done && !error)
        return;
      repeat (50) @(posedge clk_core);
    end
    bench::fail($sformatf("write of 0x%08h to 0x%03h refused for queue %0d", data, address, vtx_model::queue_select));
  endtask

  // QUEUE SETUP
  // Every per-queue register is written. The indices stay where the block holds them, which the model knows
  // after a run of the queue, and which are zero after the first reset.
  task automatic program_queue(int q, bit enable = 1, bit write_size = 1);
    guest_queue guest;
    bit [15:0] first;
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    guest = guests[q];
    first = (vtx_model::queues[q].indices_known || vtx_model::queues[q].indices_read) ?
            vtx_model::queues[q].last_avail : 16'h0000;
    guest.avail_index = first;
    guest::publish(q);
    addresses = '{REG_Q_SIZE, REG_Q_DESC_LO, REG_Q_DESC_HI, REG_Q_AVAIL_LO, REG_Q_AVAIL_HI, REG_Q_USED_LO,
                  REG_Q_USED_HI, REG_Q_SHADOW_LO, REG_Q_SHADOW_HI, REG_Q_USED_INDEX, REG_Q_LAST_AVAIL,
                  REG_Q_AVAIL_INDEX, REG_Q_CONTROL};
    values = '{guest.size, guest.desc_base[31:0], guest.desc_base[47:32], guest.avail_base[31:0],
               guest.avail_base[47:32], guest.used_base[31:0], guest.used_base[47:32], guest.shadow_base[31:0],
               guest.shadow_base[47:32], first, first, first, 1};
    write_reg(REG_QUEUE_SELECT, q);
    for (int i = write_size ? 0 : 1; i < addresses.size() - (enable ? 0 : 1); i++)
      write_queue_reg(addresses[i], values[i]);
  endtask

  task automatic select_queue(int q);
    if (vtx_model::queue_select != q)
      write_reg(REG_QUEUE_SELECT, q);
  endtask

  // WAITING
  function automatic bit bus_quiet();
    return reads_outstanding == 0 && writes_outstanding == 0 && doorbells.size() == 0 && !db_valid;
  endfunction

  task automatic wait_done(int limit = 200000);
    int waited;
    waited = 0;
    while (!(model::all_done() && bus_quiet()) && waited < limit) begin
      repeat (8) @(posedge clk_core);
      waited += 8;
    end
    if (waited >= limit)
      bench::fail($sformatf("traffic did not finish in %0d cycles:%s", limit, model::pending_summary()));
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // RESETS
  int errors_at_reset = 0;

  // Resets are raised away from the clock edges, so that the first edge after them is unambiguous.
  task automatic assert_core_reset();
    #(0.1);
    rst_core_n = 1'b0;
    quiet_since_reset = 1;
    model::core_reset();
    doorbells.delete();
    errors_at_reset = error_responses;
  endtask

  task automatic reset_core(real length_ns = 20.0);
    assert_core_reset();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_reg(real length_ns = 20.0);
    #(0.1);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic reset_both(real length_ns = 20.0);
    assert_core_reset();
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // RUN START AND END
  task automatic start_run();
    bit [31:0] config_value;
    model::init();
    guest::init();
    vtx_model::count_delay_ns = 4 * core_period_ns;
    reset_both(40.0);
    wait_cycles(20);
    expect_reg(REG_ID, ID_VALUE);
    read_reg(REG_CONFIG, config_value);
    if (config_value[2:0] < 2 || config_value[2:0] > 5 || config_value[15:8] != 255 || config_value[31:16] != 0 ||
        config_value[7:3] != 0)
      bench::fail($sformatf("CONFIG reads 0x%08h", config_value));
    vtx_model::lanes = config_value[2:0] >= 2 ? config_value[2:0] : 4;
    bench::note($sformatf("%0d lanes", vtx_model::lanes));
  endtask

  task automatic enable_dirty_log();
    write_reg(REG_DIRTY_BASE_LO, 32'h0000_0000);
    write_reg(REG_DIRTY_BASE_HI, 32'h0000_7F00);
    write_reg(REG_DIRTY_CONTROL, 1);
  endtask

  task automatic flush_dirty_log();
    bit [31:0] value;
    longint flush_cycle;
    int polls;
    // Counted from the request, so that the check holds while guest writes go on.
    flush_cycle = core_cycle;
    write_reg(REG_DIRTY_CONTROL, 3);
    polls = 0;
    do begin
      read_reg(REG_DIRTY_CONTROL, value);
      polls++;
    end while (value[1] && polls < 400);
    if (value[1])
      bench::fail("DIRTY_CONTROL.flush stays busy");
    foreach (vtx_model::page_marked_cycle[page])
      if (vtx_model::page_marked_cycle[page] < flush_cycle) begin
        bit [63:0] word;
        word = bench::read_le(vtx_model::dirty_base + 8 * (page / 64), 8);
        if (!word[page % 64])
          bench::fail($sformatf("flush finished without the mark of page 0x%09h", page));
      end
  endtask

  task automatic check_queue_registers(int q);
    vtx_model::queue_model queue;
    queue = vtx_model::queues[q];
    select_queue(q);
    expect_reg(REG_Q_LAST_AVAIL, queue.next_slot, 32'h0000_FFFF);
    expect_reg(REG_Q_USED_INDEX, 16'(queue.start_index + queue.chains.size()), 32'h0000_FFFF);
    expect_reg(REG_Q_SHADOW_INDEX, 16'(queue.start_index + queue.chains.size()), 32'h0000_FFFF);
    expect_reg(REG_Q_AVAIL_INDEX, queue.avail_index, 32'h0000_FFFF);
    expect_reg(REG_Q_CONTROL, {29'h0, queue.error_flag, !queue.enabled, queue.enabled});
  endtask

  task automatic finish_run(int register_checks = 8);
    int checked;
    int completions;
    wait_done();
    foreach (vtx_model::queues[q])
      model::check_rings(q);
    checked = 0;
    foreach (vtx_model::queues[q])
      if (vtx_model::queues[q].active && checked < register_checks) begin
        check_queue_registers(q);
        checked++;
      end
    expect_reg(REG_DROP_COUNT, vtx_model::drops_expected);
    expect_reg(REG_ERROR_COUNT, error_responses - errors_at_reset);
    expect_reg(REG_FRAME_COUNT, vtx_model::frames_on_stream);
    check_byte_count();
    if (vtx_model::dirty_enable) begin
      flush_dirty_log();
      model::check_bitmap();
    end
    if (stream_partial != 0)
      bench::fail("a frame on the stream was left without tlast");

    // NOTHING LEFT TO MOVE
    // Every chain is completed and the bitmap is flushed, so any further read, write or stream word is spurious.
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk_core);
      if (m_axi_arvalid || m_axi_awvalid || tx_axis_tvalid) begin
        bench::fail($sformatf("%s after the last completion", m_axi_arvalid ? "a read" : m_axi_awvalid ? "a write" :
                                                                "a stream word"));
        break;
      end
    end
    completions = 0;
    foreach (vtx_model::queues[q])
      completions += vtx_model::queues[q].completions_total;
    bench::note($sformatf("checked %0d frames, %0d completions, %0d drops, %0d error responses, %0d dirty pages",
                          stream_frames, completions, vtx_model::drops_expected, error_responses,
                          vtx_model::page_marked_cycle.size()));
  endtask

  // STREAM MEASUREMENT
  bit measuring = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_bytes = 0;

  always @(posedge clk_core)
    if (measuring && tx_axis_tvalid && tx_axis_tready) begin
      if (measure_first < 0)
        measure_first = core_cycle;
      measure_last = core_cycle;
      measure_bytes += $countones(tx_axis_tkeep);
    end

  `include "vtx_tb_tests.svh"

  // RUN SELECTION
  string test_name = "workload";
  int unsigned seed = 1;
  longint unsigned timeout_ns = 0;

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("timeout_ns=%d", timeout_ns))
      ;
    if (timeout_ns == 0)
      timeout_ns = test_name == "workload" ? 600000 : 200000;
    bench::random_seed(seed);
    bench::note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period_ns,
                   reg_period_ns));
    fork
      begin
        #(timeout_ns * 1.0);
        bench::fail($sformatf("watchdog: run %s still going after %0d ns", test_name, timeout_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload":   test_workload();
      "merge":      test_merge();
      "latency":    test_latency();
      "chains":     test_chains();
      "loops":      test_loops();
      "stale":      test_stale();
      "order":      test_order();
      "dirty":      test_dirty();
      "regs":       test_regs();
      "reset_core": test_reset_core();
      "reset_reg":  test_reset_reg();
      "reset_both": test_reset_both();
      default:      bench::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();

    $display("FIGURE cycles %0d", core_cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", fail_count);
    $finish;
  end

  // Stop early once the cause is clear.
  always @(posedge clk_core)
    if (fail_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", fail_count);
      $finish;
    end

endmodule
