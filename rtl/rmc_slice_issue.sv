// ============================================================================
// rmc_slice_issue.sv : issue and SRAM read stages
// ============================================================================

module rmc_slice_issue
  import rmc_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        sl_evt_valid,
  input  logic [2:0]  sl_evt_kind,
  input  logic [8:0]  sl_evt_group,
  input  logic [3:0]  sl_evt_receiver,
  input  logic [23:0] sl_evt_psn,
  input  logic [63:0] sl_evt_bitmap,

  output logic        issue_valid,
  output logic [2:0]  issue_kind,
  output logic [8:0]  issue_group,

  output logic        read_valid,
  output logic        read_same,
  output logic [2:0]  read_kind,
  output logic [8:0]  read_group,
  output logic [3:0]  read_receiver,
  output logic [23:0] read_psn,
  output logic [23:0] read_argument,
  output logic [6:0]  read_config_window,
  output logic [63:0] read_slots
);

  logic        issue_same;
  logic [3:0]  issue_receiver;
  logic [23:0] issue_psn;
  logic [63:0] issue_bitmap;

  logic        same_group;
  logic [63:0] loss_rotated;
  logic [63:0] loss_slots;
  logic [6:0]  config_request;
  logic [6:0]  config_window;
  logic [5:0]  config_last;
  logic [63:0] config_slots;

  // ---------------------------------------------------------------------------
  // Issue register (edge 2)
  // ---------------------------------------------------------------------------

  // An issue one slot behind the one now in the read stage takes the bypass
  assign same_group = sl_evt_valid & read_valid & (sl_evt_group == read_group);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= sl_evt_valid;
    end
  end

  // The issue register stays ahead of the root gate, because that gate opens
  // only from registered state. Its fields sit behind a gate of their own,
  // placed beside them, which opens on sl_evt_valid for the issue's capture
  // edge. The fields are read only while issue_valid is high.
  logic issue_clk;

  rmc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (sl_evt_valid),
    .test_enable (test_enable),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_same     <= same_group;
    issue_kind     <= sl_evt_kind;
    issue_group    <= sl_evt_group;
    issue_receiver <= sl_evt_receiver;
    issue_psn      <= sl_evt_psn;
    issue_bitmap   <= sl_evt_bitmap;
  end

  // ---------------------------------------------------------------------------
  // NACK loss bits by slot
  // ---------------------------------------------------------------------------

  // Bit i names PSN - i, whose slot is (psn - i) mod 64. After a rotation by
  // the PSN slot, slot s reads the rotated bit (64 - s) mod 64.
  rmc_slice_rotate u_loss_rotate (
    .bits    (issue_bitmap),
    .amount  (issue_psn[5:0]),
    .rotated (loss_rotated)
  );

  always_comb begin
    loss_slots[0] = loss_rotated[0];
    for (int s = 1; s < 64; s++) begin
      loss_slots[s] = loss_rotated[64 - s];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration window
  // ---------------------------------------------------------------------------

  always_comb begin
    config_request = issue_bitmap[CFG_WINDOW_LSB +: 7];
    if (config_request == 7'd0) begin
      config_window = 7'd1;
    end else if (config_request > 7'd64) begin
      config_window = 7'd64;
    end else begin
      config_window = config_request;
    end
    config_last = issue_psn[5:0] - config_window[5:0];
  end

  rmc_slice_slot_range u_config_range (
    .first (issue_psn[5:0]),
    .last  (config_last),
    .slots (config_slots)
  );

  // ---------------------------------------------------------------------------
  // Read stage register (edge 3)
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      read_same          <= issue_same;
      read_kind          <= issue_kind;
      read_group         <= issue_group;
      read_receiver      <= issue_receiver;
      read_psn           <= issue_psn;
      read_argument      <= issue_bitmap[23:0];
      read_config_window <= config_window;
      if (issue_kind == KIND_CONFIG) begin
        read_slots <= config_slots;
      end else begin
        read_slots <= loss_slots;
      end
    end
  end

endmodule
