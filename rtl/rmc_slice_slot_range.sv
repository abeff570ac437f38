// ============================================================================
// rmc_slice_slot_range.sv : circular range of bitmap slots
// ============================================================================

module rmc_slice_slot_range (
  input  logic [5:0]  first,
  input  logic [5:0]  last,
  output logic [63:0] slots
);

  logic        wrap;
  logic [63:0] from_first;
  logic [63:0] up_to_last;

  always_comb begin
    wrap = last < first;
    for (int s = 0; s < 64; s++) begin
      from_first[s] = 6'(s) >= first;
      up_to_last[s] = 6'(s) <= last;
    end
    if (wrap) begin
      slots = from_first | up_to_last;
    end else begin
      slots = from_first & up_to_last;
    end
  end

endmodule
