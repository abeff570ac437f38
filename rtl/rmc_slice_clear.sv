// ============================================================================
// rmc_slice_clear.sv : sequence table clear after reset
// ============================================================================

module rmc_slice_clear (
  input  logic       clk,
  input  logic       reset_n,
  output logic       clear_write,
  output logic [7:0] clear_row,
  output logic       ready
);

  logic clearing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
      ready     <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  assign clear_write = clearing & reset_n;

endmodule
