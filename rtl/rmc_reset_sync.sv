// ============================================================================
// rmc_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module rmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // The only asynchronously reset flops of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test bypass
  // The pin drives the reset directly in test so that scan controls it. The
  // select is built from kit cells: synthesis wrote it with a consensus term
  // that case analysis cannot cut, which left the raw reset a path into the
  // synchronously reset logic in the functional modes.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OA22x2_ASAP7_75t_R u_bypass (
    .A1 (held),
    .A2 (test_mode),
    .B1 (rst_n_in),
    .B2 (test_mode_n),
    .Y  (rst_n_out)
  );

endmodule
