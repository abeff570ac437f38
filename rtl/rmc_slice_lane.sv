// ============================================================================
// rmc_slice_lane.sv : bitmap datapath of one receiver
// ============================================================================

module rmc_slice_lane (
  input  logic        clk,

  input  logic        read_valid,
  input  logic        read_same,
  input  logic        read_bank,
  input  logic [63:0] bank0_bits,
  input  logic [63:0] bank1_bits,

  input  logic        data_valid,
  output logic [63:0] merged_bits,
  input  logic        fill,
  input  logic        clear_lane,
  input  logic [63:0] clear_slots,
  input  logic        set_lane,
  input  logic [63:0] set_slots,

  input  logic        update_valid,
  input  logic [5:0]  update_next_slot,
  output logic [63:0] update_bits,
  output logic [63:0] relative_bits,

  output logic [6:0]  first_zero
);

  localparam int COPIES = 4;
  localparam int SPAN   = 64 / COPIES;

  logic [63:0]       data_bits;
  logic [COPIES-1:0] bypass;
  logic [63:0]       next_bits;
  logic [6:0]        zero_index;

  // ---------------------------------------------------------------------------
  // Read data and bank select (edge 4)
  // ---------------------------------------------------------------------------

  // The bypass select is copied four times in every lane, so that no copy
  // drives more than 16 muxes of the U loop.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      bypass <= {COPIES{read_same}};
      if (read_bank) begin
        data_bits <= bank1_bits;
      end else begin
        data_bits <= bank0_bits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bypass and update (edge 5)
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (bypass[copy]) begin
        merged_bits[copy*SPAN +: SPAN] = update_bits[copy*SPAN +: SPAN];
      end else begin
        merged_bits[copy*SPAN +: SPAN] = data_bits[copy*SPAN +: SPAN];
      end
    end
  end

  always_comb begin
    if (fill) begin
      next_bits = '1;
    end else begin
      next_bits = (merged_bits & ~({64{clear_lane}} & clear_slots)) | ({64{set_lane}} & set_slots);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      update_bits <= next_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // First unacknowledged packet (edge 6)
  // ---------------------------------------------------------------------------

  rmc_slice_rotate u_rotate (
    .bits    (update_bits),
    .amount  (update_next_slot),
    .rotated (relative_bits)
  );

  rmc_slice_first_zero u_first_zero (
    .bits  (relative_bits),
    .index (zero_index)
  );

  always_ff @(posedge clk) begin
    if (update_valid) begin
      first_zero <= zero_index;
    end
  end

endmodule
