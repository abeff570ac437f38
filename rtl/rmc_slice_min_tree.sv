// ============================================================================
// rmc_slice_min_tree.sv : minimum offset over receivers and window base
// ============================================================================

module rmc_slice_min_tree #(
  parameter int RECEIVERS = 16
) (
  input  logic                   clk,

  input  logic                   scan_valid,
  input  logic [RECEIVERS*7-1:0] first_zero,

  input  logic                   middle_valid,
  input  logic [23:0]            middle_start,

  output logic [6:0]             base_offset,
  output logic [23:0]            base
);

  localparam int QUARTERS = 4;

  // ---------------------------------------------------------------------------
  // Sixteen offsets to four (edge 7)
  // ---------------------------------------------------------------------------

  logic [6:0] lane_offset [QUARTERS*4];
  logic [6:0] quarter_min [QUARTERS];
  logic [6:0] middle_min  [QUARTERS];
  logic [6:0] offset;

  function automatic logic [6:0] smaller(input logic [6:0] a, input logic [6:0] b);
    return (b < a) ? b : a;
  endfunction

  // Missing lanes read as 64, nothing outstanding
  always_comb begin
    for (int r = 0; r < QUARTERS * 4; r++) begin
      if (r < RECEIVERS) begin
        lane_offset[r] = first_zero[r*7 +: 7];
      end else begin
        lane_offset[r] = 7'd64;
      end
    end
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_min[q] = smaller(smaller(lane_offset[4*q], lane_offset[4*q+1]),
                               smaller(lane_offset[4*q+2], lane_offset[4*q+3]));
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      for (int q = 0; q < QUARTERS; q++) begin
        middle_min[q] <= quarter_min[q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Four to one and base (edge 8)
  // ---------------------------------------------------------------------------

  assign offset = smaller(smaller(middle_min[0], middle_min[1]), smaller(middle_min[2], middle_min[3]));

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      base_offset <= offset;
      base        <= middle_start + {17'd0, offset};
    end
  end

endmodule
