// ============================================================================
// rmc_slice_rotate.sv : rotate a slot vector toward bit 0
// ============================================================================

module rmc_slice_rotate (
  input  logic [63:0] bits,
  input  logic [5:0]  amount,
  output logic [63:0] rotated
);

  always_comb begin
    rotated = bits;
    for (int stage = 0; stage < 6; stage++) begin
      if (amount[stage]) begin
        rotated = (rotated >> (1 << stage)) | (rotated << (64 - (1 << stage)));
      end
    end
  end

endmodule
