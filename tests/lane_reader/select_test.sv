// Byte store at a variable position, as the lane writes it and as the mutants check's reader writes it back.
module select_test;
  logic [127:0] row;
  logic [7:0]   value;
  logic [3:0]   position;
  logic [33:0]  base;
  logic [127:0] mask;
  logic [127:0] shifted;
  logic [127:0] written;
  logic [127:0] read_back;
  int           errors;

  initial begin
    errors = 0;
    row = {8{16'hA5C3}};
    value = 8'h9E;
    for (int step = 0; step < 16; step++) begin
      position = 4'(step);

      // RTL
      written = row;
      written[8 * position +: 8] = value;

      // Reader output
      base = -{position, 3'h0};
      mask = $signed(base) < 0 ? 8'hff << -base : 8'hff >> base;
      shifted = value[$signed(base) +: 128];
      read_back = (~mask & row) | (mask & shifted);

      $display("position %2d base %0d shifted %h read %h rtl %h %s", position, $signed(base), shifted, read_back, written,
               read_back === written ? "same" : "DIFFERENT");
      if (read_back !== written) begin
        errors++;
      end
    end
    $display("%0d of 16 positions differ", errors);
    $finish;
  end
endmodule
