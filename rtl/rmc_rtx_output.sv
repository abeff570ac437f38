// ============================================================================
// rmc_rtx_output.sv : retransmit round robin and output register
// ============================================================================

module rmc_rtx_output
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    active,
  input  logic [SLICES-1:0]       queue_valid,
  input  logic [SLICES-1:0]       next_valid,
  input  logic [SLICES-1:0][63:0] queue_head,
  output logic [SLICES-1:0]       queue_pop,
  output logic                    rtx_valid,
  output logic [63:0]             rtx_data,
  input  logic                    rtx_ready
);

  logic              picked;
  logic              skid_valid;
  logic [63:0]       skid_data;
  logic              output_free;
  logic [SLICES-1:0] grant;
  logic [63:0]       granted_data;
  logic              gate_open;
  logic              gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // Open while requests are due or queued and until the output has drained,
  // from a register so that the enable is early at the gate.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_open <= 1'b1;
    else
      gate_open <= active || rtx_valid || skid_valid || (|grant) || (|queue_valid) || (|next_valid);
  end

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------
  // A request is taken only while the skid register is empty, so rtx_ready
  // reaches no more than the enables of the two registers below.
  rmc_round_robin #(
    .WAYS (SLICES)
  ) u_arbiter (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .next_request (next_valid),
    .advance      (picked),
    .grant        (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int i = 0; i < SLICES; i++)
      granted_data = granted_data | ({64{grant[i]}} & queue_head[i]);
  end

  assign picked    = !skid_valid && (|grant);
  assign queue_pop = picked ? grant : '0;

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  assign output_free = !rtx_valid || rtx_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rtx_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        rtx_valid <= skid_valid || picked;
      if (output_free)
        skid_valid <= 1'b0;
      else if (picked)
        skid_valid <= 1'b1;
    end
  end

  // rtx_ready arrives late, so it only enables the output register. The
  // register also loads when nothing is granted, while rtx_valid falls.
  always_ff @(posedge gated_clk) begin
    if (output_free)
      rtx_data <= skid_valid ? skid_data : granted_data;
    if (picked)
      skid_data <= granted_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  grant_has_request: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~queue_valid) == '0);
  held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    rtx_valid && !rtx_ready |=> rtx_valid && $stable(rtx_data));

endmodule
