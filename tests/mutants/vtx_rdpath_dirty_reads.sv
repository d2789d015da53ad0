// Read path whose host keeps AXI4 read order, checked to pass a dirty-logger beat only after its address handshake.
module vtx_rdpath_dirty_reads
  import vtx_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       m_axi_arready,
  input  logic                       m_axi_rvalid,
  input  logic [7:0]                 m_axi_rid,
  input  logic [511:0]               m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  input  logic                       m_axi_rlast,

  input  logic                       av_ar_valid,
  input  logic [2:0]                 av_ar_tag,
  input  logic [ADDR_BITS-1:0]       av_ar_addr,
  input  logic [7:0]                 av_ar_len,
  input  logic                       wd_ar_valid,
  input  logic [3:0]                 wd_ar_tag,
  input  logic [ADDR_BITS-1:0]       wd_ar_addr,
  input  logic                       dt_ar_valid,
  input  logic [ADDR_BITS-1:0]       dt_ar_addr,

  input  logic                       dr_valid,
  input  logic [LANE_BITS-1:0]       dr_lane,
  input  logic [SLOT_BITS-1:0]       dr_slot,
  input  logic [CHAIN_BYTE_BITS-1:0] dr_offset,
  input  logic [ADDR_BITS-1:0]       dr_addr,
  input  logic [CHAIN_BYTE_BITS-1:0] dr_bytes,
  input  logic [LANES-1:0]           lane_almost_full
);

  logic                       m_axi_arvalid;
  logic [7:0]                 m_axi_arid;
  logic [63:0]                m_axi_araddr;
  logic [7:0]                 m_axi_arlen;
  logic                       m_axi_rready;
  logic                       av_ar_ready;
  logic                       wd_ar_ready;
  logic                       dt_ar_ready;
  logic                       dr_ready;
  logic                       av_r_valid;
  logic                       wd_r_valid;
  logic                       dt_r_valid;
  logic [7:0]                 r_id;
  logic [511:0]               r_data;
  logic [1:0]                 r_resp;
  logic                       r_last;
  logic [LANES-1:0]           beat_valid;
  logic [SLOT_BITS-1:0]       beat_slot;
  logic [OFFSET_BITS-1:0]     beat_base;
  logic [511:0]               beat_data;
  logic [63:0]                beat_mask;
  logic [6:0]                 beat_bytes;
  logic                       beat_error;
  logic                       read_error_event;

  vtx_rdpath u_rdpath (.*);

  // HOST
  // The host is reset with the core, answers a dirty-logger read (ID 0x20,
  // one beat) only while one of them is outstanding, and never holds more
  // than the dirty logger's four.
  logic [2:0]                 host_dirty_reads;
  logic                       host_address;
  logic                       host_beat;

  assign host_address = m_axi_arvalid && m_axi_arready && m_axi_arid == ID_DIRTY_READ;
  assign host_beat = m_axi_rvalid && m_axi_rready && m_axi_rid == ID_DIRTY_READ;

  always_ff @(posedge clk) begin
    if (reset)
      host_dirty_reads <= '0;
    else
      host_dirty_reads <= host_dirty_reads + 3'(host_address) - 3'(host_beat);
  end

  always_comb begin
    assume (!(m_axi_rvalid && m_axi_rid == ID_DIRTY_READ) || host_dirty_reads != 3'd0);
  end

  // DIRTY-LOGGER READS
  // Counted as the dirty logger's environment in the mutant proofs counts
  // them, where a beat with none in flight would be dropped. The dirty
  // logger's own proof shows that it never has more than four in flight.
  logic [2:0]                 reads_in_flight;
  logic                       read_beat;

  assign read_beat = dt_r_valid && reads_in_flight != 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      reads_in_flight <= '0;
    else
      reads_in_flight <= reads_in_flight + 3'(dt_ar_valid && dt_ar_ready) - 3'(read_beat);
  end

  always_comb begin
    assume (!(dt_ar_valid && reads_in_flight >= 3'd4));
  end

  // CHECKS
  // Every dirty-logger read sits in exactly one place: the arbiter register,
  // the AR port register, the host, or the beat register towards the logger.
  logic [2:0]                 reads_placed;

  assign reads_placed = 3'(u_rdpath.arb_valid && u_rdpath.arb_id == ID_DIRTY_READ)
                      + 3'(m_axi_arvalid && m_axi_arid == ID_DIRTY_READ)
                      + host_dirty_reads
                      + 3'(dt_r_valid);

  always_comb begin
    beat_after_address: assert (!dt_r_valid || reads_in_flight != 3'd0);
    reads_accounted: assert (reads_in_flight == reads_placed);
    one_beat: assert (!(m_axi_arvalid && m_axi_arid == ID_DIRTY_READ) || m_axi_arlen == 8'd0);
  end

endmodule
