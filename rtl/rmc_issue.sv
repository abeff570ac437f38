// ============================================================================
// rmc_issue.sv : event input register, admission and slice issue
// ============================================================================

module rmc_issue
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    phase,
  input  logic                    core_ready,

  // Event port
  input  logic                    evt_valid,
  output logic                    evt_ready,
  input  logic [127:0]            evt_data,
  output logic                    accepted,

  // Retransmit queue fill levels
  input  logic [SLICES-1:0][8:0]  queue_used,

  // Expiry nominations
  input  logic                    nominate_valid,
  input  logic [10:0]             nominate_group,
  input  logic [23:0]             nominate_psn,
  input  logic [2:0]              nominate_retry,
  output logic                    nominate_pop,

  // Register ring group accesses
  input  logic                    ring_valid,
  input  logic [2:0]              ring_kind,
  input  logic [10:0]             ring_group,
  input  logic [23:0]             ring_psn,
  input  logic [23:0]             ring_bitmap,
  output logic                    ring_taken,

  // Slice issue
  output logic [SLICES-1:0]       sl_evt_valid,
  output logic [SLICES-1:0][2:0]  sl_evt_kind,
  output logic [SLICES-1:0][8:0]  sl_evt_group,
  output logic [SLICES-1:0][3:0]  sl_evt_receiver,
  output logic [SLICES-1:0][23:0] sl_evt_psn,
  output logic [SLICES-1:0][63:0] sl_evt_bitmap
);

  // Requests that may land in a queue before its fill level is seen here:
  // the issues of two slots and the one-cycle lag of the room flags.
  localparam int RESERVE      = 4;
  localparam int QUEUE_DEPTH  = 256;
  localparam int STARVE_SLOTS = 256;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        accept;
  logic [1:0]  event_opcode;
  logic [8:0]  event_group;
  logic [3:0]  event_receiver;
  logic [23:0] event_psn;
  logic [63:0] event_bitmap;
  logic [1:0]  incoming_slice;

  logic        unused_reserved;

  assign unused_reserved = ^{evt_data[39:36], evt_data[31:27], evt_data[15:2]};
  assign accept          = evt_valid && evt_ready;
  assign incoming_slice  = evt_data[EVT_GROUP_LSB+SLICE_GROUP_WIDTH +: 2];

  // The gate opens on the event's own capture edge. It is placed beside the
  // input register, so it sees the clock only a few buffers ahead of the
  // register, and evt_valid meets it within the input budget.
  logic input_clk;

  rmc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    event_opcode   <= evt_data[EVT_OPCODE_LSB +: 2];
    event_group    <= evt_data[EVT_GROUP_LSB +: SLICE_GROUP_WIDTH];
    event_receiver <= evt_data[EVT_RECEIVER_LSB +: 4];
    event_psn      <= evt_data[EVT_PSN_LSB +: PSN_WIDTH];
    event_bitmap   <= evt_data[EVT_BITMAP_LSB +: 64];
  end

  // ---------------------------------------------------------------------------
  // Pseudo-event choice
  // ---------------------------------------------------------------------------
  // Decided in the accepting cycle, so that a pseudo-event goes beside an
  // event for another slice or into a slot without an event.
  logic [SLICES-1:0] room;
  logic [1:0]        ring_slice;
  logic [1:0]        expiry_slice;
  logic              ring_ok;
  logic              expiry_ok;
  logic              pick_ring;
  logic              pick_expiry;
  logic              ring_turn;
  logic              candidate;
  logic [8:0]        wait_slots;
  logic              steal;
  logic [SLICES-1:0] issue_event;
  logic [SLICES-1:0] issue_pseudo;
  logic              pseudo_ring;

  assign ring_slice   = ring_group[10:9];
  assign expiry_slice = nominate_group[10:9];
  assign ring_ok      = core_ready && ring_valid && !(accept && incoming_slice == ring_slice);
  assign expiry_ok    = core_ready && nominate_valid && room[expiry_slice]
                        && !(accept && incoming_slice == expiry_slice);
  assign pick_ring    = phase && ring_ok && (ring_turn || !expiry_ok);
  assign pick_expiry  = phase && expiry_ok && !(ring_turn && ring_ok);
  assign candidate    = core_ready && (ring_valid || (nominate_valid && room[expiry_slice]));

  // The count of lost slots is kept one cycle behind the choice, so that
  // evt_valid does not reach it.
  logic       waiting;
  logic       pseudo_issued;
  logic [8:0] wait_next;

  // Ring requests and expiries take turns when both can issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_turn <= 1'b1;
    else if (pick_ring || pick_expiry)
      ring_turn <= pick_expiry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else if (phase)
      waiting <= candidate;
  end

  assign pseudo_issued = |issue_pseudo;
  assign wait_next     = (pseudo_issued || !waiting) ? 9'd0 : wait_slots + 1'b1;
  assign steal         = !phase && (wait_next == 9'(STARVE_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_slots <= '0;
    else if (!phase && !steal)
      wait_slots <= wait_next;
  end

  // ---------------------------------------------------------------------------
  // Issue selects
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_event  <= '0;
      issue_pseudo <= '0;
      pseudo_ring  <= 1'b0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        issue_event[i]  <= accept && incoming_slice == 2'(i);
        issue_pseudo[i] <= (pick_ring && ring_slice == 2'(i))
                        || (pick_expiry && expiry_slice == 2'(i));
      end
      pseudo_ring <= pick_ring;
    end
  end

  assign accepted     = |issue_event;
  assign nominate_pop = |issue_pseudo && !pseudo_ring;
  assign ring_taken   = |issue_pseudo && pseudo_ring;

  // ---------------------------------------------------------------------------
  // Slice issue buses
  // ---------------------------------------------------------------------------
  logic [2:0]  pseudo_kind;
  logic [8:0]  pseudo_group;
  logic [23:0] pseudo_psn;
  logic [63:0] pseudo_bitmap;

  always_comb begin
    if (pseudo_ring) begin
      pseudo_kind   = ring_kind;
      pseudo_group  = ring_group[8:0];
      pseudo_psn    = ring_psn;
      pseudo_bitmap = {40'd0, ring_bitmap};
    end else begin
      pseudo_kind   = KIND_EXPIRY;
      pseudo_group  = nominate_group[8:0];
      pseudo_psn    = nominate_psn;
      pseudo_bitmap = '0;
      pseudo_bitmap[EXPIRY_RETRY_LSB +: 3] = nominate_retry;
    end
  end

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      sl_evt_valid[i] = issue_event[i] || issue_pseudo[i];
      if (issue_event[i]) begin
        sl_evt_kind[i]     = {1'b0, event_opcode};
        sl_evt_group[i]    = event_group;
        sl_evt_receiver[i] = event_receiver;
        sl_evt_psn[i]      = event_psn;
        sl_evt_bitmap[i]   = event_bitmap;
      end else begin
        sl_evt_kind[i]     = pseudo_kind;
        sl_evt_group[i]    = pseudo_group;
        sl_evt_receiver[i] = 4'd0;
        sl_evt_psn[i]      = pseudo_psn;
        sl_evt_bitmap[i]   = pseudo_bitmap;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retransmit reservations
  // ---------------------------------------------------------------------------
  // An issue that can make a request (NACK or expiry) is counted until its
  // result reaches the queue eight cycles later.
  logic [SLICES-1:0] in_flight_any;
  logic              reserve_open;
  logic              reserve_clk;

  // The counts change only with an issue or while one is in flight
  assign reserve_open = !rst_n || (|issue_event) || (|issue_pseudo) || (|in_flight_any);

  rmc_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (reserve_open),
    .test_enable (test_enable),
    .gclk        (reserve_clk)
  );

  for (genvar i = 0; i < SLICES; i++) begin : g_reserve
    logic       may_request;
    logic [7:0] in_flight;
    logic [2:0] in_flight_count;

    assign may_request      = (issue_event[i] && event_opcode == OP_NACK)
                           || (issue_pseudo[i] && !pseudo_ring);
    assign in_flight_any[i] = |in_flight;

    always_ff @(posedge reserve_clk) begin
      if (!rst_n) begin
        in_flight       <= '0;
        in_flight_count <= '0;
      end else begin
        in_flight <= {in_flight[6:0], may_request};
        if (may_request && !in_flight[7])
          in_flight_count <= in_flight_count + 1'b1;
        else if (!may_request && in_flight[7])
          in_flight_count <= in_flight_count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        room[i] <= 1'b0;
      else
        room[i] <= ({1'b0, queue_used[i]} + 10'(in_flight_count)) <= 10'(QUEUE_DEPTH - RESERVE);
    end
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // evt_ready rises only in the second cycle of a slot, so an accepted event
  // is issued in the first cycle of the next slot.
  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_ready <= 1'b0;
    else
      evt_ready <= !phase && core_ready && (&room) && !steal;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  ready_not_consecutive: assert property (@(posedge clk) disable iff (!rst_n) evt_ready |=> !evt_ready);
  one_issue_per_slice: assert property (@(posedge clk) disable iff (!rst_n) (issue_event & issue_pseudo) == '0);
  issue_in_first_cycle: assert property (@(posedge clk) disable iff (!rst_n) |sl_evt_valid |-> !phase);

endmodule
