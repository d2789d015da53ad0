module vtx_tb_stream
  import vtx_tb_pkg::*;
  import vtx_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic [2:0]   tid,
  input  logic         tuser
);

  byte unsigned frames [8][$];   // bytes of the frame in progress, per lane
  int burst_left = 0;
  bit burst_level = 1;

  function automatic bit next_ready();
    case (tready_mode)
      0: return 1'b1;
      1: return bench::random_chance(60);
      2: return 1'b0;
      default: begin
        if (burst_left == 0) begin
          burst_left = bench::random_range(1, 24);
          burst_level = !burst_level;
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (frames[lane])
        frames[lane].delete();
      stream_partial = 0;
      tready <= 1'b0;
    end
    else begin
      if (tvalid && tready) begin
        model::stream_beat(tkeep);
        if (tid >= vtx_model::lanes)
          bench::fail($sformatf("stream word on tid %0d, with %0d lanes", tid, vtx_model::lanes));
        else begin
          if (!tlast && tkeep != '1)
            bench::fail($sformatf("lane %0d: tkeep 0x%016h on a word that is not the last", tid, tkeep));
          if (tlast && (tkeep == 0 || (tkeep & (tkeep + 64'd1)) != 0))
            bench::fail($sformatf("lane %0d: last word with tkeep 0x%016h", tid, tkeep));
          for (int i = 0; i < 64; i++)
            if (tkeep[i]) begin
              frames[tid].push_back(tdata[8*i +: 8]);
              stream_bytes++;
              stream_partial++;
            end
          if (frames[tid].size() > MAX_FRAME) begin
            bench::fail($sformatf("lane %0d: frame longer than %0d bytes", tid, MAX_FRAME));
            stream_partial -= frames[tid].size();
            frames[tid].delete();
          end
          if (tlast) begin
            model::stream_frame(tid, frames[tid], tuser);
            stream_partial -= frames[tid].size();
            frames[tid].delete();
            stream_frames++;
          end
        end
      end
      tready <= next_ready();
    end
  end

endmodule
