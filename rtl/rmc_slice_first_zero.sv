// ============================================================================
// rmc_slice_first_zero.sv : index of the lowest zero bit
// ============================================================================

module rmc_slice_first_zero (
  input  logic [63:0] bits,
  output logic [6:0]  index
);

  logic [63:0] zeros;
  logic [63:0] seen;
  logic [63:0] lowest;

  // Log-depth prefix OR, so that the scan stays within six gate levels
  always_comb begin
    zeros = ~bits;
    seen = zeros;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      seen = seen | (seen << distance);
    end
    lowest = zeros & ~(seen << 1);
  end

  // One-hot to binary, 64 when every bit is set
  always_comb begin
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index[5:0] = index[5:0] | ({6{lowest[i]}} & 6'(i));
    end
    index[6] = ~seen[63];
  end

endmodule
