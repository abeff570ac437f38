// ============================================================================
// rmc_slice_retransmit.sv : retransmit request from lost or unacknowledged PSNs
// ============================================================================

module rmc_slice_retransmit
  import rmc_pkg::*;
#(
  parameter int RECEIVERS = 16
) (
  input  logic                    clk,

  input  logic                    update_valid,
  input  logic [2:0]              update_kind,
  input  logic [5:0]              update_next_slot,
  input  logic [63:0]             update_lost,
  input  logic [RECEIVERS*64-1:0] relative_bits,

  input  logic                    scan_valid,
  input  logic                    middle_valid,
  input  logic [23:0]             middle_start,

  output logic                    request_any,
  output logic [23:0]             request_first,
  output logic [RTX_MASK_BITS-1:0] request_mask
);

  // ---------------------------------------------------------------------------
  // Candidate PSNs by offset from next - 64 (edge 6)
  // ---------------------------------------------------------------------------

  logic [63:0]  column;
  logic [63:0]  unacknowledged;
  logic [63:0]  at_or_after_base;
  logic [63:0]  lost;
  logic [63:0]  candidates;
  logic [63:0]  scan_candidates;

  // A lost PSN counts only from the base on, and the base is the first offset
  // that some receiver has not acknowledged: a prefix OR of the column zeros.
  always_comb begin
    column = '1;
    for (int r = 0; r < RECEIVERS; r++) begin
      column = column & relative_bits[r*64 +: 64];
    end
    unacknowledged = ~column;
    at_or_after_base = unacknowledged;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      at_or_after_base = at_or_after_base | (at_or_after_base << distance);
    end
    if (update_kind == KIND_EXPIRY) begin
      candidates = unacknowledged;
    end else begin
      candidates = lost & at_or_after_base;
    end
  end

  rmc_slice_rotate u_lost_rotate (
    .bits    (update_lost),
    .amount  (update_next_slot),
    .rotated (lost)
  );

  always_ff @(posedge clk) begin
    if (update_valid) begin
      scan_candidates <= candidates;
    end
  end

  // ---------------------------------------------------------------------------
  // First candidate (edge 7)
  // ---------------------------------------------------------------------------

  logic [6:0]  first_index;
  logic [63:0] middle_candidates;
  logic [6:0]  middle_first;

  rmc_slice_first_zero u_first_candidate (
    .bits  (~scan_candidates),
    .index (first_index)
  );

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      middle_candidates <= scan_candidates;
      middle_first      <= first_index;
    end
  end

  // ---------------------------------------------------------------------------
  // First PSN and mask (edge 8)
  // ---------------------------------------------------------------------------

  logic [63:0] following;
  logic [23:0] first_psn;

  always_comb begin
    following = middle_candidates >> middle_first[5:0];
    first_psn = middle_start + {18'd0, middle_first[5:0]};
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      request_any   <= ~middle_first[6];
      request_first <= first_psn;
      request_mask  <= RTX_MASK_BITS'(following >> 1);
    end
  end

endmodule
