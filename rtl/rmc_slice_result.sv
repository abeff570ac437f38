// ============================================================================
// rmc_slice_result.sv : credit, status, retransmit and timer results
// ============================================================================

module rmc_slice_result
  import rmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     update_valid,
  input  logic [2:0]               update_kind,
  input  logic [8:0]               update_group,
  input  logic [23:0]              update_psn,
  input  logic [2:0]               update_retry,
  input  logic [23:0]              update_next,
  input  logic [23:0]              update_next_old,
  input  logic [6:0]               update_window,
  input  logic [63:0]              update_column_old,
  input  logic                     update_active_old,
  input  logic                     update_granted,
  input  logic                     update_refused,
  input  logic                     update_ignored,
  input  logic [31:0]              update_read_data,

  output logic                     scan_valid,
  output logic                     middle_valid,
  output logic [23:0]              middle_start,
  output logic                     base_valid,

  input  logic [6:0]               base_offset,
  input  logic [23:0]              base,
  input  logic                     request_any,
  input  logic [23:0]              request_first,
  input  logic [RTX_MASK_BITS-1:0] request_mask,

  output logic                     result_valid,
  output logic                     sl_crd_valid,
  output logic [63:0]              sl_crd_data,
  output logic [2:0]               sl_crd_status,
  output logic                     sl_crd_stat_valid,
  output logic                     sl_crd_read_valid,
  output logic [31:0]              sl_crd_read_data,
  output logic                     sl_rtx_valid,
  output logic [63:0]              sl_rtx_data,
  output logic                     sl_tmr_valid,
  output logic [1:0]               sl_tmr_op,
  output logic [8:0]               sl_tmr_group,
  output logic [23:0]              sl_tmr_psn,
  output logic [2:0]               sl_tmr_retry,
  output logic                     sl_tmr_done
);

  // ---------------------------------------------------------------------------
  // Column before the update, by offset from the old window start (edge 6)
  // ---------------------------------------------------------------------------

  logic [63:0] old_relative;

  rmc_slice_rotate u_old_rotate (
    .bits    (update_column_old),
    .amount  (update_next_old[5:0]),
    .rotated (old_relative)
  );

  // ---------------------------------------------------------------------------
  // Event fields through the scan stages (edges 6 to 8)
  // ---------------------------------------------------------------------------

  logic [2:0]  scan_kind;
  logic [8:0]  scan_group;
  logic [23:0] scan_psn;
  logic [2:0]  scan_retry;
  logic [23:0] scan_next;
  logic [23:0] scan_next_old;
  logic [6:0]  scan_window;
  logic [63:0] scan_column_old;
  logic        scan_active_old;
  logic        scan_granted;
  logic        scan_refused;
  logic        scan_ignored;
  logic [31:0] scan_read_data;

  logic [2:0]  middle_kind;
  logic [8:0]  middle_group;
  logic [23:0] middle_psn;
  logic [2:0]  middle_retry;
  logic [6:0]  middle_window;
  logic [23:0] middle_start_old;
  logic [6:0]  middle_offset_old;
  logic        middle_active_old;
  logic        middle_granted;
  logic        middle_refused;
  logic        middle_ignored;
  logic [31:0] middle_read_data;

  logic [2:0]  base_kind;
  logic [8:0]  base_group;
  logic [23:0] base_psn;
  logic [2:0]  base_retry;
  logic [6:0]  base_window;
  logic [23:0] base_old;
  logic        base_empty_old;
  logic        base_active_old;
  logic        base_granted;
  logic        base_refused;
  logic        base_ignored;
  logic [31:0] base_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_valid   <= 1'b0;
      middle_valid <= 1'b0;
      base_valid   <= 1'b0;
    end else begin
      scan_valid   <= update_valid;
      middle_valid <= scan_valid;
      base_valid   <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      scan_kind       <= update_kind;
      scan_group      <= update_group;
      scan_psn        <= update_psn;
      scan_retry      <= update_retry;
      scan_next       <= update_next;
      scan_next_old   <= update_next_old;
      scan_window     <= update_window;
      scan_column_old <= old_relative;
      scan_active_old <= update_active_old;
      scan_granted    <= update_granted;
      scan_refused    <= update_refused;
      scan_ignored    <= update_ignored;
      scan_read_data  <= update_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Old base (edges 7 and 8)
  // ---------------------------------------------------------------------------

  logic [6:0] old_index;

  rmc_slice_first_zero u_old_base (
    .bits  (scan_column_old),
    .index (old_index)
  );

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      middle_kind       <= scan_kind;
      middle_group      <= scan_group;
      middle_psn        <= scan_psn;
      middle_retry      <= scan_retry;
      middle_start      <= scan_next - 24'd64;
      middle_window     <= scan_window;
      middle_start_old  <= scan_next_old - 24'd64;
      middle_offset_old <= old_index;
      middle_active_old <= scan_active_old;
      middle_granted    <= scan_granted;
      middle_refused    <= scan_refused;
      middle_ignored    <= scan_ignored;
      middle_read_data  <= scan_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      base_kind       <= middle_kind;
      base_group      <= middle_group;
      base_psn        <= middle_psn;
      base_retry      <= middle_retry;
      base_window     <= middle_window;
      base_old        <= middle_start_old + {17'd0, middle_offset_old};
      base_empty_old  <= middle_offset_old[6];
      base_active_old <= middle_active_old;
      base_granted    <= middle_granted;
      base_refused    <= middle_refused;
      base_ignored    <= middle_ignored;
      base_read_data  <= middle_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic       is_event;
  logic       is_expiry;
  logic       is_config;
  logic       is_read;
  logic       empty;
  logic       progress;
  logic       guards_base;
  logic       credit;
  logic       retransmit;
  logic       timer_write;
  logic [1:0] timer_op;
  logic [2:0] timer_retry;
  logic [6:0] outstanding;
  logic [7:0] credits_left;

  assign is_event    = base_valid & (base_kind <= KIND_CNP);
  assign is_expiry   = base_valid & (base_kind == KIND_EXPIRY);
  assign is_config   = base_valid & (base_kind == KIND_CONFIG);
  assign is_read     = base_valid & (base_kind == KIND_READ);
  assign empty       = base_offset[6];
  assign progress    = (base != base_old) | (base_granted & base_empty_old);
  assign guards_base = base_psn == base;
  assign credit      = (is_event | is_expiry) & base_active_old;
  assign outstanding = 7'd64 - base_offset;
  assign credits_left = {1'b0, base_window} + {1'b0, base_offset} - 8'd64;

  always_comb begin
    retransmit = 1'b0;
    if (credit) begin
      if (is_expiry) begin
        retransmit = ~empty & guards_base;
      end else begin
        retransmit = (base_kind == KIND_NACK) & request_any;
      end
    end
  end

  always_comb begin
    timer_write = 1'b0;
    timer_op    = TMR_DISARM;
    timer_retry = 3'd0;
    if (is_config) begin
      timer_write = 1'b1;
    end else if (credit & empty) begin
      timer_write = 1'b1;
    end else if (credit & is_event & progress) begin
      timer_write = 1'b1;
      timer_op    = TMR_ARM;
    end else if (credit & is_expiry & guards_base) begin
      timer_write = 1'b1;
      timer_op    = TMR_BACKOFF;
      timer_retry = (base_retry == 3'd7) ? 3'd7 : base_retry + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice results (edge 9)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid      <= 1'b0;
      sl_crd_valid      <= 1'b0;
      sl_crd_stat_valid <= 1'b0;
      sl_crd_read_valid <= 1'b0;
      sl_rtx_valid      <= 1'b0;
      sl_tmr_valid      <= 1'b0;
      sl_tmr_done       <= 1'b0;
    end else begin
      result_valid      <= base_valid;
      sl_crd_valid      <= credit;
      sl_crd_stat_valid <= base_valid;
      sl_crd_read_valid <= is_config | is_read;
      sl_rtx_valid      <= retransmit;
      sl_tmr_valid      <= timer_write;
      sl_tmr_done       <= is_expiry;
    end
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      sl_crd_data                                   <= '0;
      sl_crd_data[CRD_GROUP_LSB +: 9]               <= base_group;
      sl_crd_data[CRD_BASE_LSB +: 24]               <= base;
      sl_crd_data[CRD_OUTSTANDING_LSB +: 7]         <= outstanding;
      sl_crd_data[CRD_CREDITS_LSB +: 8]             <= credits_left;
      sl_crd_data[CRD_REFUSED_BIT]                  <= base_refused;
      sl_crd_status[STATUS_DROPPED]                 <= is_event & ~base_active_old;
      sl_crd_status[STATUS_REFUSED]                 <= base_refused;
      sl_crd_status[STATUS_IGNORED]                 <= base_ignored;
      sl_crd_read_data                              <= base_read_data;
      sl_rtx_data                                   <= '0;
      sl_rtx_data[RTX_GROUP_LSB +: 9]               <= base_group;
      sl_rtx_data[RTX_FIRST_LSB +: 24]              <= request_first;
      sl_rtx_data[RTX_MASK_LSB +: RTX_MASK_BITS]    <= request_mask;
      sl_tmr_op                                     <= timer_op;
      sl_tmr_group                                  <= base_group;
      sl_tmr_psn                                    <= base;
      sl_tmr_retry                                  <= timer_retry;
    end
  end

endmodule
