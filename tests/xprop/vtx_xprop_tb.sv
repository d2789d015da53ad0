`timescale 1ns/1ps

module vtx_xprop_tb;

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real RESET_NS = 20.0;
  localparam int CYCLES = 200;

  // PORTS
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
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
  logic         db_valid;
  logic         db_ready;
  logic [23:0]  db_data;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vtx dut (.*);

  // CLOCKS AND RESETS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #RESET_NS;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // IDLE INPUTS
  // Every request stays low and every sink stays ready.
  initial begin
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    tx_axis_tready = 1'b1;
    db_valid = 1'b0;
    db_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // CONTROL OUTPUTS
  localparam int WATCHED = 19;
  string watched_name [WATCHED] = '{
    "m_axi_arvalid", "m_axi_arid", "m_axi_arlen", "m_axi_rready",
    "m_axi_awvalid", "m_axi_awid", "m_axi_awlen", "m_axi_wvalid", "m_axi_wstrb", "m_axi_wlast", "m_axi_bready",
    "tx_axis_tvalid", "tx_axis_tkeep", "tx_axis_tlast", "tx_axis_tid", "tx_axis_tuser",
    "db_ready", "reg_ack", "reg_err"
  };
  logic [WATCHED-1:0] unknown;

  assign unknown[0] = $isunknown(m_axi_arvalid);
  assign unknown[1] = $isunknown(m_axi_arid);
  assign unknown[2] = $isunknown(m_axi_arlen);
  assign unknown[3] = $isunknown(m_axi_rready);
  assign unknown[4] = $isunknown(m_axi_awvalid);
  assign unknown[5] = $isunknown(m_axi_awid);
  assign unknown[6] = $isunknown(m_axi_awlen);
  assign unknown[7] = $isunknown(m_axi_wvalid);
  assign unknown[8] = $isunknown(m_axi_wstrb);
  assign unknown[9] = $isunknown(m_axi_wlast);
  assign unknown[10] = $isunknown(m_axi_bready);
  assign unknown[11] = $isunknown(tx_axis_tvalid);
  assign unknown[12] = $isunknown(tx_axis_tkeep);
  assign unknown[13] = $isunknown(tx_axis_tlast);
  assign unknown[14] = $isunknown(tx_axis_tid);
  assign unknown[15] = $isunknown(tx_axis_tuser);
  assign unknown[16] = $isunknown(db_ready);
  assign unknown[17] = $isunknown(reg_ack);
  assign unknown[18] = $isunknown(reg_err);

  // SAMPLING
  // Outputs are sampled at every falling edge of clk_core from the release of
  // the resets on, which also covers the clk_reg outputs several times a cycle.
  int unknown_cycles [WATCHED];
  int first_cycle [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown_cycles[index] = 0;
      first_cycle[index] = -1;
    end

    wait (rst_core_n && rst_reg_n);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0)
            first_cycle[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end

    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] == 0)
        $display("PASS %s: known in all %0d cycles after reset", watched_name[index], CYCLES);
      else
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 watched_name[index], unknown_cycles[index], CYCLES, first_cycle[index]);
    end
    $display("WATCHED %0d control outputs", WATCHED);
    $finish;
  end

endmodule
