// Pending flags that the mutated avail unit keeps set while a fetch is in flight.
module vtx_mutant_invariants
  import vtx_pkg::*;
(
  input  logic [QUEUES-1:0]      pending_gold,
  input  logic [QUEUES-1:0]      pending_gate,
  input  logic [4*QUEUES-1:0]    held,
  input  logic                   retire_pending_gold,
  input  logic                   retire_pending_gate,
  input  logic                   retire_held_write,
  input  logic [3:0]             retire_held
);

  // PENDING FLAGS
  // The mutant keeps a queue pending when it starts a fetch. The flags differ
  // only while the held count reads 14 (fetch in flight), which keeps the
  // queue out of the scheduler, and every write that ends the fetch writes
  // the flag on both sides. In the retire stage the difference comes with
  // the write of 14 to the held count.
  for (genvar queue = 0; queue < QUEUES; queue++) begin : pending_in_fetch
    always_comb assert (pending_gate[queue] == pending_gold[queue]
                        || (held[4*queue +: 4] == 4'd14 && pending_gate[queue] && !pending_gold[queue]));
  end

  always_comb begin
    retire_pending_in_fetch: assert (retire_pending_gate == retire_pending_gold
                                     || (retire_held_write && retire_held == 4'd14
                                         && retire_pending_gate && !retire_pending_gold));
  end

endmodule
