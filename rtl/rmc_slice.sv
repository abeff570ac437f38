// ============================================================================
// rmc_slice.sv : slice of 512 multicast groups
// ============================================================================

module rmc_slice
  import rmc_pkg::*;
#(
  parameter int RECEIVERS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SLICE_SCAN-1:0]    scan_in,
  output logic [SLICE_SCAN-1:0]    scan_out,

  input  logic                     sl_evt_valid,
  input  logic [2:0]               sl_evt_kind,
  input  logic [8:0]               sl_evt_group,
  input  logic [3:0]               sl_evt_receiver,
  input  logic [23:0]              sl_evt_psn,
  input  logic [63:0]              sl_evt_bitmap,
  output logic                     sl_evt_ready,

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

  localparam int PAIRS = MAX_RECEIVERS / 2;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and root clock gate
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic gated_clk;
  logic clock_enable;
  logic busy;

  rmc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // The enable comes from registers alone, since the gate at the clock root is
  // clocked well ahead of the registers. The clock runs in reset as well,
  // because every register resets synchronously.
  assign clock_enable = busy | ~reset_n;

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en | test_mode),
    .gclk        (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Clear sequence
  // ---------------------------------------------------------------------------

  logic       clear_write;
  logic [7:0] clear_row;

  rmc_slice_clear u_clear (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .clear_write (clear_write),
    .clear_row   (clear_row),
    .ready       (sl_evt_ready)
  );

  // ---------------------------------------------------------------------------
  // Issue and read stages
  // ---------------------------------------------------------------------------

  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [8:0]  issue_group;
  logic        read_valid;
  logic        read_same;
  logic [2:0]  read_kind;
  logic [8:0]  read_group;
  logic [3:0]  read_receiver;
  logic [23:0] read_psn;
  logic [23:0] read_argument;
  logic [6:0]  read_config_window;
  logic [63:0] read_slots;

  rmc_slice_issue u_issue (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en | test_mode),
    .sl_evt_valid       (sl_evt_valid),
    .sl_evt_kind        (sl_evt_kind),
    .sl_evt_group       (sl_evt_group),
    .sl_evt_receiver    (sl_evt_receiver),
    .sl_evt_psn         (sl_evt_psn),
    .sl_evt_bitmap      (sl_evt_bitmap),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_group        (issue_group),
    .read_valid         (read_valid),
    .read_same          (read_same),
    .read_kind          (read_kind),
    .read_group         (read_group),
    .read_receiver      (read_receiver),
    .read_psn           (read_psn),
    .read_argument      (read_argument),
    .read_config_window (read_config_window),
    .read_slots         (read_slots)
  );

  // ---------------------------------------------------------------------------
  // Bitmap and sequence macros
  // ---------------------------------------------------------------------------

  logic [127:0]             bitmap_data [2][PAIRS];
  logic [127:0]             sequence_data [2];
  logic [MAX_RECEIVERS*64-1:0] update_bits_all;
  logic                     update_valid;
  logic [8:0]               update_group;
  logic                     update_write_sequence;
  logic [7:0]               update_write_pair;
  logic [127:0]             update_sequence_word;

  // Reads one edge after the issue register, writes one edge after U. An
  // issue stream in one slot phase therefore never puts a read and a write
  // on the same edge.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic read_bank;
    logic write_bank;

    assign read_bank  = issue_valid & (issue_group[0] == 1'(bank));
    assign write_bank = update_valid & (update_group[0] == 1'(bank));

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
      if (2 * pair < RECEIVERS) begin : gen_used
        logic pair_write;

        assign pair_write = write_bank & update_write_pair[pair];

        rmc_sram_256x128 u_bitmap (
          .clk   (gated_clk),
          .ce    ((read_bank & (issue_kind != KIND_CONFIG)) | pair_write),
          .we    (pair_write),
          .addr  (pair_write ? update_group[8:1] : issue_group[8:1]),
          .wdata (update_bits_all[pair*128 +: 128]),
          .rdata (bitmap_data[bank][pair])
        );
      end else begin : gen_unused
        rmc_sram_256x128 u_bitmap (
          .clk   (gated_clk),
          .ce    (1'b0),
          .we    (1'b0),
          .addr  (8'd0),
          .wdata (update_bits_all[pair*128 +: 128]),
          .rdata (bitmap_data[bank][pair])
        );
      end
    end

    logic sequence_write;

    assign sequence_write = write_bank & update_write_sequence;

    rmc_sram_256x128 u_sequence (
      .clk   (gated_clk),
      .ce    (clear_write | read_bank | sequence_write),
      .we    (clear_write | sequence_write),
      .addr  (clear_write ? clear_row : (sequence_write ? update_group[8:1] : issue_group[8:1])),
      .wdata (clear_write ? 128'd0 : update_sequence_word),
      .rdata (sequence_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Receiver lanes
  // ---------------------------------------------------------------------------

  logic                      data_valid;
  logic [RECEIVERS*64-1:0]   merged_bits;
  logic                      fill;
  logic [RECEIVERS-1:0]      clear_lanes;
  logic [63:0]               clear_slots;
  logic [RECEIVERS-1:0]      set_lanes;
  logic [63:0]               set_slots;
  logic [23:0]               update_next;
  logic [RECEIVERS*64-1:0]   relative_bits;
  logic [RECEIVERS*7-1:0]    first_zero;

  for (genvar lane = 0; lane < MAX_RECEIVERS; lane++) begin : gen_lane
    if (lane < RECEIVERS) begin : gen_used
      rmc_slice_lane u_lane (
        .clk              (gated_clk),
        .read_valid       (read_valid),
        .read_same        (read_same),
        .read_bank        (read_group[0]),
        .bank0_bits       (bitmap_data[0][lane/2][(lane%2)*64 +: 64]),
        .bank1_bits       (bitmap_data[1][lane/2][(lane%2)*64 +: 64]),
        .data_valid       (data_valid),
        .merged_bits      (merged_bits[lane*64 +: 64]),
        .fill             (fill),
        .clear_lane       (clear_lanes[lane]),
        .clear_slots      (clear_slots),
        .set_lane         (set_lanes[lane]),
        .set_slots        (set_slots),
        .update_valid     (update_valid),
        .update_next_slot (update_next[5:0]),
        .update_bits      (update_bits_all[lane*64 +: 64]),
        .relative_bits    (relative_bits[lane*64 +: 64]),
        .first_zero       (first_zero[lane*7 +: 7])
      );
    end else begin : gen_unused
      // Slots of a missing receiver read as acknowledged
      assign update_bits_all[lane*64 +: 64] = '1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence update
  // ---------------------------------------------------------------------------

  logic [2:0]  update_kind;
  logic [23:0] update_psn;
  logic [2:0]  update_retry;
  logic [23:0] update_next_old;
  logic [6:0]  update_window;
  logic [63:0] update_column_old;
  logic [63:0] update_lost;
  logic        update_active_old;
  logic        update_granted;
  logic        update_refused;
  logic        update_ignored;
  logic [31:0] update_read_data;

  rmc_slice_update #(
    .RECEIVERS (RECEIVERS)
  ) u_update (
    .clk                   (gated_clk),
    .reset_n               (reset_n),
    .read_valid            (read_valid),
    .read_same             (read_same),
    .read_kind             (read_kind),
    .read_group            (read_group),
    .read_receiver         (read_receiver),
    .read_psn              (read_psn),
    .read_argument         (read_argument),
    .read_config_window    (read_config_window),
    .read_slots            (read_slots),
    .sequence_bank0        (sequence_data[0]),
    .sequence_bank1        (sequence_data[1]),
    .data_valid            (data_valid),
    .lane_bits             (merged_bits),
    .fill                  (fill),
    .clear_lanes           (clear_lanes),
    .clear_slots           (clear_slots),
    .set_lanes             (set_lanes),
    .set_slots             (set_slots),
    .update_valid          (update_valid),
    .update_kind           (update_kind),
    .update_group          (update_group),
    .update_psn            (update_psn),
    .update_retry          (update_retry),
    .update_next           (update_next),
    .update_next_old       (update_next_old),
    .update_window         (update_window),
    .update_column_old     (update_column_old),
    .update_lost           (update_lost),
    .update_active_old     (update_active_old),
    .update_granted        (update_granted),
    .update_refused        (update_refused),
    .update_ignored        (update_ignored),
    .update_read_data      (update_read_data),
    .update_write_sequence (update_write_sequence),
    .update_write_pair     (update_write_pair),
    .update_sequence_word  (update_sequence_word)
  );

  // ---------------------------------------------------------------------------
  // Minimum tree, retransmit request and results
  // ---------------------------------------------------------------------------

  logic                     scan_valid;
  logic                     middle_valid;
  logic [23:0]              middle_start;
  logic                     base_valid;
  logic [6:0]               base_offset;
  logic [23:0]              base;
  logic                     request_any;
  logic [23:0]              request_first;
  logic [RTX_MASK_BITS-1:0] request_mask;
  logic                     result_valid;

  rmc_slice_min_tree #(
    .RECEIVERS (RECEIVERS)
  ) u_min_tree (
    .clk          (gated_clk),
    .scan_valid   (scan_valid),
    .first_zero   (first_zero),
    .middle_valid (middle_valid),
    .middle_start (middle_start),
    .base_offset  (base_offset),
    .base         (base)
  );

  rmc_slice_retransmit #(
    .RECEIVERS (RECEIVERS)
  ) u_retransmit (
    .clk              (gated_clk),
    .update_valid     (update_valid),
    .update_kind      (update_kind),
    .update_next_slot (update_next[5:0]),
    .update_lost      (update_lost),
    .relative_bits    (relative_bits),
    .scan_valid       (scan_valid),
    .middle_valid     (middle_valid),
    .middle_start     (middle_start),
    .request_any      (request_any),
    .request_first    (request_first),
    .request_mask     (request_mask)
  );

  rmc_slice_result u_result (
    .clk               (gated_clk),
    .reset_n           (reset_n),
    .update_valid      (update_valid),
    .update_kind       (update_kind),
    .update_group      (update_group),
    .update_psn        (update_psn),
    .update_retry      (update_retry),
    .update_next       (update_next),
    .update_next_old   (update_next_old),
    .update_window     (update_window),
    .update_column_old (update_column_old),
    .update_active_old (update_active_old),
    .update_granted    (update_granted),
    .update_refused    (update_refused),
    .update_ignored    (update_ignored),
    .update_read_data  (update_read_data),
    .scan_valid        (scan_valid),
    .middle_valid      (middle_valid),
    .middle_start      (middle_start),
    .base_valid        (base_valid),
    .base_offset       (base_offset),
    .base              (base),
    .request_any       (request_any),
    .request_first     (request_first),
    .request_mask      (request_mask),
    .result_valid      (result_valid),
    .sl_crd_valid      (sl_crd_valid),
    .sl_crd_data       (sl_crd_data),
    .sl_crd_status     (sl_crd_status),
    .sl_crd_stat_valid (sl_crd_stat_valid),
    .sl_crd_read_valid (sl_crd_read_valid),
    .sl_crd_read_data  (sl_crd_read_data),
    .sl_rtx_valid      (sl_rtx_valid),
    .sl_rtx_data       (sl_rtx_data),
    .sl_tmr_valid      (sl_tmr_valid),
    .sl_tmr_op         (sl_tmr_op),
    .sl_tmr_group      (sl_tmr_group),
    .sl_tmr_psn        (sl_tmr_psn),
    .sl_tmr_retry      (sl_tmr_retry),
    .sl_tmr_done       (sl_tmr_done)
  );

  // ---------------------------------------------------------------------------
  // Clock enable and issue spacing
  // ---------------------------------------------------------------------------

  assign busy = issue_valid | read_valid | data_valid | update_valid | scan_valid
              | middle_valid | base_valid | result_valid | clear_write;

  // An issue one or three cycles after another would put its SRAM read on
  // the edge of a write or break the bypass timing. The check waits for the
  // slice's reset to have acted once, since registers hold any value at
  // power-up, before the first reset.
`ifndef SYNTHESIS
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_acted <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_n && reset_acted) begin
      assert (!(sl_evt_valid && (issue_valid || data_valid)))
        else $error("rmc_slice: issues closer than one slot or out of phase");
    end
  end

  // A bitmap read whose data the read stage does not take on the next edge
  // costs macro power and serves nothing.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bitmap_check
    for (genvar pair = 0; 2 * pair < RECEIVERS; pair++) begin : g_pair
      bitmap_read_taken: assert property (@(posedge gated_clk) disable iff (!reset_n)
        reset_acted && gen_bank[bank].gen_pair[pair].gen_used.u_bitmap.ce
        && !gen_bank[bank].gen_pair[pair].gen_used.u_bitmap.we |=> read_valid);
    end
  end
`endif

endmodule
