// ============================================================================
// rmc_counter.sv : wrapping 32-bit event counter
// ============================================================================

module rmc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  // The counter is kept as four bytes so that no carry runs through all 32
  // bits in one cycle. An upper byte moves only when the lowest byte wraps,
  // and both its incremented value and the tests that the bytes below it are
  // all ones come from registers. These are one cycle old, which is safe
  // because the lowest byte cannot wrap in two cycles running.
  logic [8:0]       low_sum;
  logic             carry;
  logic [3:1][7:0]  byte_next;
  logic [2:1]       byte_full;

  assign low_sum = {1'b0, count[7:0]} + {6'd0, increment};
  assign carry   = low_sum[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      byte_next <= '0;
      byte_full <= '0;
    end else begin
      count[7:0] <= low_sum[7:0];
      for (int k = 1; k <= 3; k++)
        byte_next[k] <= count[8*k +: 8] + 1'b1;
      byte_full[1] <= &count[15:8];
      byte_full[2] <= &count[23:16];
      if (carry)
        count[15:8] <= byte_next[1];
      if (carry && byte_full[1])
        count[23:16] <= byte_next[2];
      if (carry && byte_full[1] && byte_full[2])
        count[31:24] <= byte_next[3];
    end
  end

endmodule
