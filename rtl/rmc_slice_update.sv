// ============================================================================
// rmc_slice_update.sv : sequence entry update and event decisions
// ============================================================================

module rmc_slice_update
  import rmc_pkg::*;
#(
  parameter int RECEIVERS = 16
) (
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      read_valid,
  input  logic                      read_same,
  input  logic [2:0]                read_kind,
  input  logic [8:0]                read_group,
  input  logic [3:0]                read_receiver,
  input  logic [23:0]               read_psn,
  input  logic [23:0]               read_argument,
  input  logic [6:0]                read_config_window,
  input  logic [63:0]               read_slots,
  input  logic [127:0]              sequence_bank0,
  input  logic [127:0]              sequence_bank1,

  output logic                      data_valid,
  input  logic [RECEIVERS*64-1:0]   lane_bits,
  output logic                      fill,
  output logic [RECEIVERS-1:0]      clear_lanes,
  output logic [63:0]               clear_slots,
  output logic [RECEIVERS-1:0]      set_lanes,
  output logic [63:0]               set_slots,

  output logic                      update_valid,
  output logic [2:0]                update_kind,
  output logic [8:0]                update_group,
  output logic [23:0]               update_psn,
  output logic [2:0]                update_retry,
  output logic [23:0]               update_next,
  output logic [23:0]               update_next_old,
  output logic [6:0]                update_window,
  output logic [63:0]               update_column_old,
  output logic [63:0]               update_lost,
  output logic                      update_active_old,
  output logic                      update_granted,
  output logic                      update_refused,
  output logic                      update_ignored,
  output logic [31:0]               update_read_data,
  output logic                      update_write_sequence,
  output logic [7:0]                update_write_pair,
  output logic [127:0]              update_sequence_word
);

  // Read data register
  logic        data_same;
  logic        data_same_window;
  logic [2:0]  data_kind;
  logic [8:0]  data_group;
  logic [3:0]  data_receiver;
  logic [23:0] data_psn;
  logic [23:0] data_argument;
  logic [6:0]  data_config_window;
  logic [63:0] data_slots;
  logic [23:0] data_next;
  logic [6:0]  data_window;
  logic [15:0] data_mask;
  logic        data_active;
  logic [6:0]  data_grants;
  logic [15:0] data_refused;
  logic [15:0] data_ignored;
  logic [63:0] data_window_slots;

  // Update register fields kept inside
  logic [15:0] update_mask;
  logic        update_active;
  logic [6:0]  update_grants;
  logic [15:0] update_refused_count;
  logic [15:0] update_ignored_count;
  logic [63:0] update_window_slots;

  logic [127:0] sequence_word;
  logic [63:0]  read_window_slots;

  // ---------------------------------------------------------------------------
  // Read data register and window slots (edge 4)
  // ---------------------------------------------------------------------------

  assign sequence_word = read_group[0] ? sequence_bank1 : sequence_bank0;

  // The window slots feed the U loop, so they are decoded here from the
  // macro output rather than after the bypass.
  rmc_slice_slot_range u_read_window (
    .first (sequence_word[SEQ_NEXT_LSB +: 6]),
    .last  (sequence_word[SEQ_NEXT_LSB +: 6] - sequence_word[SEQ_WINDOW_LSB +: 6]),
    .slots (read_window_slots)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_same          <= read_same;
      data_same_window   <= read_same;
      data_kind          <= read_kind;
      data_group         <= read_group;
      data_receiver      <= read_receiver;
      data_psn           <= read_psn;
      data_argument      <= read_argument;
      data_config_window <= read_config_window;
      data_slots         <= read_slots;
      data_next          <= sequence_word[SEQ_NEXT_LSB +: 24];
      data_window        <= sequence_word[SEQ_WINDOW_LSB +: 7];
      data_mask          <= sequence_word[SEQ_MASK_LSB +: 16];
      data_active        <= sequence_word[SEQ_ACTIVE_BIT];
      data_grants        <= sequence_word[SEQ_GRANTS_LSB +: 7];
      data_refused       <= sequence_word[SEQ_REFUSED_LSB +: 16];
      data_ignored       <= sequence_word[SEQ_IGNORED_LSB +: 16];
      data_window_slots  <= read_window_slots;
    end
  end

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------

  logic is_transmit;
  logic is_ack;
  logic is_nack;
  logic is_cnp;
  logic is_config;

  assign is_transmit = data_valid & (data_kind == KIND_TRANSMIT);
  assign is_ack      = data_valid & (data_kind == KIND_ACK);
  assign is_nack     = data_valid & (data_kind == KIND_NACK);
  assign is_cnp      = data_valid & (data_kind == KIND_CNP);
  assign is_config   = data_valid & (data_kind == KIND_CONFIG);

  // ---------------------------------------------------------------------------
  // Same-group bypass of the sequence entry
  // ---------------------------------------------------------------------------

  logic [23:0] next;
  logic [23:0] next_plus;
  logic [6:0]  window;
  logic [15:0] mask;
  logic        active;
  logic [6:0]  grants;
  logic [15:0] refused_count;
  logic [15:0] ignored_count;
  logic [63:0] window_slots;

  always_comb begin
    if (data_same) begin
      next          = update_next;
      next_plus     = update_next + 24'd1;
      window        = update_window;
      mask          = update_mask;
      active        = update_active;
      grants        = update_grants;
      refused_count = update_refused_count;
      ignored_count = update_ignored_count;
    end else begin
      next          = data_next;
      next_plus     = data_next + 24'd1;
      window        = data_window;
      mask          = data_mask;
      active        = data_active;
      grants        = data_grants;
      refused_count = data_refused;
      ignored_count = data_ignored;
    end
  end

  // Own copy of the select for the window slots, which lie on the U loop
  assign window_slots = data_same_window ? update_window_slots : data_window_slots;

  // ---------------------------------------------------------------------------
  // Window test on the merged word
  // ---------------------------------------------------------------------------

  logic [63:0] column;
  logic        window_open;
  logic        grant;
  logic        refuse;

  always_comb begin
    column = '1;
    for (int r = 0; r < RECEIVERS; r++) begin
      column = column & lane_bits[r*64 +: 64];
    end
  end

  assign window_open = &(column | ~window_slots);
  assign grant       = is_transmit & active & window_open;
  assign refuse      = is_transmit & active & ~window_open;

  // ---------------------------------------------------------------------------
  // ACK and NACK range
  // ---------------------------------------------------------------------------

  // Both candidates are decoded from registers and the bypass picks one
  logic [23:0] distance_update;
  logic [23:0] distance_data;
  logic        in_window;
  logic [63:0] range_update;
  logic [63:0] range_data;
  logic [63:0] range_slots;
  logic        acknowledge;
  logic        applied;
  logic        ignore;

  assign distance_update = update_next - 24'd1 - data_psn;
  assign distance_data   = data_next - 24'd1 - data_psn;

  rmc_slice_slot_range u_range_update (
    .first (update_next[5:0]),
    .last  (data_psn[5:0]),
    .slots (range_update)
  );

  rmc_slice_slot_range u_range_data (
    .first (data_next[5:0]),
    .last  (data_psn[5:0]),
    .slots (range_data)
  );

  always_comb begin
    if (data_same) begin
      in_window   = distance_update < 24'd64;
      range_slots = range_update;
    end else begin
      in_window   = distance_data < 24'd64;
      range_slots = range_data;
    end
  end

  assign acknowledge = (is_ack | is_nack) & active;
  assign applied     = acknowledge & in_window;
  assign ignore      = acknowledge & ~in_window;

  // ---------------------------------------------------------------------------
  // Lane controls
  // ---------------------------------------------------------------------------

  logic [63:0] slot_update;
  logic [63:0] slot_data;

  always_comb begin
    slot_update = 64'd1 << update_next[5:0];
    slot_data   = 64'd1 << data_next[5:0];
    if (data_same) begin
      clear_slots = slot_update;
    end else begin
      clear_slots = slot_data;
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      clear_lanes[r] = grant & mask[r];
      set_lanes[r]   = applied & (data_receiver == 4'(r));
    end
  end

  assign fill = is_config;

  always_comb begin
    if (data_kind == KIND_NACK) begin
      set_slots = range_slots & ~data_slots;
    end else begin
      set_slots = range_slots;
    end
  end

  // ---------------------------------------------------------------------------
  // CNP window slots
  // ---------------------------------------------------------------------------

  logic [6:0]  half_update;
  logic [6:0]  half_data;
  logic [6:0]  half_window;
  logic [63:0] cnp_slots_update;
  logic [63:0] cnp_slots_data;
  logic [63:0] cnp_slots;

  assign half_update = (update_window < 7'd2) ? 7'd1 : (update_window >> 1);
  assign half_data   = (data_window < 7'd2) ? 7'd1 : (data_window >> 1);
  assign half_window = data_same ? half_update : half_data;

  rmc_slice_slot_range u_cnp_update (
    .first (update_next[5:0]),
    .last  (update_next[5:0] - half_update[5:0]),
    .slots (cnp_slots_update)
  );

  rmc_slice_slot_range u_cnp_data (
    .first (data_next[5:0]),
    .last  (data_next[5:0] - half_data[5:0]),
    .slots (cnp_slots_data)
  );

  assign cnp_slots = data_same ? cnp_slots_update : cnp_slots_data;

  // ---------------------------------------------------------------------------
  // New sequence entry
  // ---------------------------------------------------------------------------

  logic        grow;
  logic        halve;
  logic [63:0] shifted_slots;
  logic [23:0] new_next;
  logic [6:0]  new_window;
  logic [15:0] new_mask;
  logic        new_active;
  logic [6:0]  new_grants;
  logic [15:0] new_refused;
  logic [15:0] new_ignored;
  logic [63:0] new_window_slots;

  assign grow          = (grants + 7'd1 == window) & (window != 7'd64);
  assign halve         = is_cnp & active;
  assign shifted_slots = {window_slots[62:0], window_slots[63]};

  // The successor's window slots are derived from the current ones, so that
  // no range decode follows the grant. A grant moves the range on by one slot.
  // With growth its far end stays, so only the granted slot leaves it.
  always_comb begin
    new_next         = next;
    new_window       = window;
    new_mask         = mask;
    new_active       = active;
    new_grants       = grants;
    new_window_slots = window_slots;
    if (is_config) begin
      new_next         = data_psn;
      new_window       = data_config_window;
      new_mask         = data_argument[CFG_MASK_LSB +: 16];
      new_active       = data_argument[CFG_ACTIVE_BIT];
      new_grants       = 7'd0;
      new_window_slots = data_slots;
    end else if (halve) begin
      new_window       = half_window;
      new_grants       = 7'd0;
      new_window_slots = cnp_slots;
    end else if (grant) begin
      new_next = next_plus;
      if (grow) begin
        new_window       = window + 7'd1;
        new_grants       = 7'd0;
        new_window_slots = window_slots & ~clear_slots;
      end else begin
        new_grants       = grants + 7'd1;
        new_window_slots = shifted_slots;
      end
    end
  end

  always_comb begin
    if (is_config) begin
      new_refused = 16'd0;
      new_ignored = 16'd0;
    end else begin
      new_refused = refuse ? refused_count + 16'd1 : refused_count;
      new_ignored = ignore ? ignored_count + 16'd1 : ignored_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Write enables
  // ---------------------------------------------------------------------------

  logic       write_sequence;
  logic [7:0] write_pair;

  assign write_sequence = is_config | grant | refuse | ignore | halve;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_pair[k] = is_config | (applied & (data_receiver[3:1] == 3'(k)));
      if (2 * k < RECEIVERS) begin
        write_pair[k] = write_pair[k] | (grant & mask[2 * k]);
      end
      if (2 * k + 1 < RECEIVERS) begin
        write_pair[k] = write_pair[k] | (grant & mask[2 * k + 1]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group read answer
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    if (data_kind != KIND_READ) begin
      read_data = 32'd0;
    end else if (data_argument[READ_COUNTERS_BIT]) begin
      read_data = {refused_count, ignored_count};
    end else begin
      read_data = {active, window, next};
    end
  end

  // ---------------------------------------------------------------------------
  // Update register U (edge 5)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      update_kind           <= data_kind;
      update_group          <= data_group;
      update_psn            <= data_psn;
      update_retry          <= data_argument[EXPIRY_RETRY_LSB +: 3];
      update_next           <= new_next;
      update_next_old       <= next;
      update_window         <= new_window;
      update_mask           <= new_mask;
      update_active         <= new_active;
      update_grants         <= new_grants;
      update_refused_count  <= new_refused;
      update_ignored_count  <= new_ignored;
      update_window_slots   <= new_window_slots;
      update_column_old     <= column;
      update_lost           <= (is_nack & applied) ? (range_slots & data_slots) : 64'd0;
      update_active_old     <= active;
      update_granted        <= grant;
      update_refused        <= refuse;
      update_ignored        <= ignore;
      update_read_data      <= read_data;
      update_write_sequence <= write_sequence;
      update_write_pair     <= write_pair;
    end
  end

  always_comb begin
    update_sequence_word = '0;
    update_sequence_word[SEQ_NEXT_LSB +: 24]    = update_next;
    update_sequence_word[SEQ_WINDOW_LSB +: 7]   = update_window;
    update_sequence_word[SEQ_MASK_LSB +: 16]    = update_mask;
    update_sequence_word[SEQ_ACTIVE_BIT]        = update_active;
    update_sequence_word[SEQ_GRANTS_LSB +: 7]   = update_grants;
    update_sequence_word[SEQ_REFUSED_LSB +: 16] = update_refused_count;
    update_sequence_word[SEQ_IGNORED_LSB +: 16] = update_ignored_count;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  data_valid_reset: assert property (@(posedge clk) !reset_n |=> !data_valid);

endmodule
