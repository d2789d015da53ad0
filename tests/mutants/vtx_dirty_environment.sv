// Dirty logger whose bitmap read data, as on AXI, only follows an address handshake.
module vtx_dirty_environment
  import vtx_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       cfg_dirty_enable,
  input  logic [ADDR_BITS-1:3]       cfg_dirty_base,
  input  logic                       flush_start,
  output logic                       flush_busy,

  input  logic                       mark_drain,
  input  logic                       mark_valid,
  output logic                       mark_ready,
  input  logic [PAGE_BITS-1:0]       mark_page,

  output logic                       dt_ar_valid,
  input  logic                       dt_ar_ready,
  output logic [ADDR_BITS-1:0]       dt_ar_addr,
  input  logic                       dt_r_valid,
  input  logic [511:0]               r_data,
  input  logic [1:0]                 r_resp,

  output logic                       dt_aw_valid,
  input  logic                       dt_aw_ready,
  output logic [2:0]                 dt_aw_tag,
  output logic [ADDR_BITS-1:0]       dt_aw_addr,
  output logic                       dt_w_valid,
  input  logic                       dt_w_ready,
  output logic [511:0]               dt_w_data,
  output logic [63:0]                dt_w_strb,
  input  logic                       dt_b_valid,
  input  logic [7:0]                 b_id,
  input  logic [1:0]                 b_resp
);

  // READS IN FLIGHT
  // A read beat offered with no read in flight is not passed on.
  logic [2:0]                 reads_in_flight;
  logic                       read_beat;

  assign read_beat = dt_r_valid && reads_in_flight != 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      reads_in_flight <= '0;
    else
      reads_in_flight <= reads_in_flight + 3'(dt_ar_valid && dt_ar_ready) - 3'(read_beat);
  end

  vtx_dirty u_dirty (
    .clk              (clk),
    .reset            (reset),
    .cfg_dirty_enable (cfg_dirty_enable),
    .cfg_dirty_base   (cfg_dirty_base),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .mark_drain       (mark_drain),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_page        (mark_page),
    .dt_ar_valid      (dt_ar_valid),
    .dt_ar_ready      (dt_ar_ready),
    .dt_ar_addr       (dt_ar_addr),
    .dt_r_valid       (read_beat),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .dt_aw_valid      (dt_aw_valid),
    .dt_aw_ready      (dt_aw_ready),
    .dt_aw_tag        (dt_aw_tag),
    .dt_aw_addr       (dt_aw_addr),
    .dt_w_valid       (dt_w_valid),
    .dt_w_ready       (dt_w_ready),
    .dt_w_data        (dt_w_data),
    .dt_w_strb        (dt_w_strb),
    .dt_b_valid       (dt_b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp)
  );

endmodule
