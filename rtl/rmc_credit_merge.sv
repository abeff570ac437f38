// ============================================================================
// rmc_credit_merge.sv : four-way credit merge and output register
// ============================================================================

module rmc_credit_merge
  import rmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         active,
  input  logic [SLICES-1:0]            slice_valid,
  input  logic [SLICES-1:0][63:0]      slice_data,
  output logic                         crd_valid,
  output logic [63:0]                  crd_data,
  output logic                         gate_open
);

  localparam int DEPTH = 4;

  logic [SLICES-1:0]       queue_valid;
  logic [SLICES-1:0][63:0] queue_head;
  logic [SLICES-1:0]       next_valid;
  logic [SLICES-1:0]       grant;
  logic [63:0]             granted_data;
  logic                    gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The gate opens while the slices hold issues that will return a credit and
  // stays open until every queue and the output register have drained. Its
  // enable is a register of its own, because the gate sits near the clock
  // root and sees the clock early. clk is the output units' root-gated
  // clock, and gate_open also holds that root gate open.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_open <= 1'b1;
    else
      gate_open <= active || crd_valid || (|grant) || (|queue_valid);
  end

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Queue per slice
  // ---------------------------------------------------------------------------
  // Group bits 10:9 are set here, because a slice does not know its position.
  for (genvar i = 0; i < SLICES; i++) begin : g_queue
    logic [63:0]                credit;
    logic                       unused_full;
    logic [$clog2(DEPTH+1)-1:0] count;

    always_comb begin
      credit = slice_data[i];
      credit[CRD_GROUP_LSB+SLICE_GROUP_WIDTH +: 2] = 2'(i);
    end

    rmc_fifo #(
      .WIDTH (64),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .push      (slice_valid[i]),
      .push_data (credit),
      .pop       (grant[i]),
      .valid     (queue_valid[i]),
      .head      (queue_head[i]),
      .full      (unused_full),
      .count     (count)
    );

    assign next_valid[i] = (count > 3'd1) || (count == 3'd1 && !grant[i]) || slice_valid[i];
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------
  rmc_round_robin #(
    .WAYS (SLICES)
  ) u_arbiter (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .next_request (next_valid),
    .advance      (|grant),
    .grant        (grant)
  );

  always_comb begin
    granted_data = '0;
    for (int i = 0; i < SLICES; i++)
      granted_data = granted_data | ({64{grant[i]}} & queue_head[i]);
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      crd_valid <= 1'b0;
    else
      crd_valid <= |grant;
  end

  always_ff @(posedge gated_clk) begin
    if (|grant)
      crd_data <= granted_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  grant_has_credit: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~queue_valid) == '0);

endmodule
