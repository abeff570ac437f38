// ============================================================================
// calella_rmc.sv : reliable-multicast tracker top level
// ============================================================================

module calella_rmc
  import rmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [127:0] evt_data,

  output logic         crd_valid,
  output logic [63:0]  crd_data,

  output logic         rtx_valid,
  input  logic         rtx_ready,
  output logic [63:0]  rtx_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and slot phase
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;
  logic phase;
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  rmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rmc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // ---------------------------------------------------------------------------
  // Top chains
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement, so the top's own bits are tied here.
  logic unused_scan;

  assign unused_scan = ^scan_in[TOP_SCAN-1:SLICES*SLICE_SCAN];
  assign scan_out[TOP_SCAN-1:SLICES*SLICE_SCAN] = '0;

  // ---------------------------------------------------------------------------
  // Slice interface
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]       sl_evt_valid;
  logic [SLICES-1:0][2:0]  sl_evt_kind;
  logic [SLICES-1:0][8:0]  sl_evt_group;
  logic [SLICES-1:0][3:0]  sl_evt_receiver;
  logic [SLICES-1:0][23:0] sl_evt_psn;
  logic [SLICES-1:0][63:0] sl_evt_bitmap;
  logic [SLICES-1:0]       sl_evt_ready;
  logic [SLICES-1:0]       sl_crd_valid;
  logic [SLICES-1:0][63:0] sl_crd_data;
  logic [SLICES-1:0][2:0]  sl_crd_status;
  logic [SLICES-1:0]       sl_crd_stat_valid;
  logic [SLICES-1:0]       sl_crd_read_valid;
  logic [SLICES-1:0][31:0] sl_crd_read_data;
  logic [SLICES-1:0]       sl_rtx_valid;
  logic [SLICES-1:0][63:0] sl_rtx_data;
  logic [SLICES-1:0]       sl_tmr_valid;
  logic [SLICES-1:0][1:0]  sl_tmr_op;
  logic [SLICES-1:0][8:0]  sl_tmr_group;
  logic [SLICES-1:0][23:0] sl_tmr_psn;
  logic [SLICES-1:0][2:0]  sl_tmr_retry;
  logic [SLICES-1:0]       sl_tmr_done;

  // ---------------------------------------------------------------------------
  // Core ready
  // ---------------------------------------------------------------------------
  logic timer_clear_done;
  logic core_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      core_ready <= 1'b0;
    else
      core_ready <= timer_clear_done && (&sl_evt_ready);
  end

  // ---------------------------------------------------------------------------
  // Event input and issue
  // ---------------------------------------------------------------------------
  logic                    event_accepted;
  logic [SLICES-1:0][8:0]  queue_used;
  logic                    nominate_valid;
  logic [10:0]             nominate_group;
  logic [23:0]             nominate_psn;
  logic [2:0]              nominate_retry;
  logic                    nominate_pop;
  logic                    expiry_nominated;
  logic                    group_valid;
  logic [2:0]              group_kind;
  logic [10:0]             group_id;
  logic [23:0]             group_psn;
  logic [23:0]             group_bitmap;
  logic                    group_taken;

  rmc_issue u_issue (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .phase           (phase),
    .core_ready      (core_ready),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .accepted        (event_accepted),
    .queue_used      (queue_used),
    .nominate_valid  (nominate_valid),
    .nominate_group  (nominate_group),
    .nominate_psn    (nominate_psn),
    .nominate_retry  (nominate_retry),
    .nominate_pop    (nominate_pop),
    .ring_valid      (group_valid),
    .ring_kind       (group_kind),
    .ring_group      (group_id),
    .ring_psn        (group_psn),
    .ring_bitmap     (group_bitmap),
    .ring_taken      (group_taken),
    .sl_evt_valid    (sl_evt_valid),
    .sl_evt_kind     (sl_evt_kind),
    .sl_evt_group    (sl_evt_group),
    .sl_evt_receiver (sl_evt_receiver),
    .sl_evt_psn      (sl_evt_psn),
    .sl_evt_bitmap   (sl_evt_bitmap)
  );

  // ---------------------------------------------------------------------------
  // Slice trunk gates
  // ---------------------------------------------------------------------------
  // Each slice's clock trunk has a gate of its own at the spine branch. The
  // gate is open through the core reset and the slice's clear, on the edge
  // that captures an issue (the issue register is its enable) and for
  // SLICE_HOLD edges after it, which outlast the slice's pipeline from the
  // issue to its last output. test_enable opens every gate. A closed slice
  // holds no event in flight, so its outputs are idle and stay so, and an
  // issue never reaches it.
  localparam int SLICE_HOLD = 12;

  logic [SLICES-1:0]      slice_clk;
  logic [SLICES-1:0]      slice_open;
  logic [SLICES-1:0][3:0] slice_hold;

  // A hold count runs behind its own slice's gate: while the gate is closed
  // the count is zero and no issue comes, so it would only load zero again.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice_gate
    always_ff @(posedge slice_clk[i]) begin
      if (!core_reset_n)
        slice_hold[i] <= '0;
      else if (sl_evt_valid[i])
        slice_hold[i] <= 4'(SLICE_HOLD);
      else if (slice_hold[i] != 4'd0)
        slice_hold[i] <= slice_hold[i] - 1'b1;
    end

    assign slice_open[i] = !core_reset_n || !sl_evt_ready[i] || sl_evt_valid[i] || (slice_hold[i] != 4'd0);

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_open[i]),
      .test_enable (test_enable),
      .gclk        (slice_clk[i])
    );

    // No issue reaches a slice while its gate is closed, and a closed slice
    // has no result on its way out: every valid output is low and no output
    // changes until the gate opens again. The bench's runs check these and,
    // below, that the slice's own pipeline is empty whenever its gate is
    // closed.
    issue_opens_slice: assert property (@(posedge clk) disable iff (!core_reset_n)
      sl_evt_valid[i] |-> slice_open[i]);
    closed_slice_idle: assert property (@(posedge clk) disable iff (!core_reset_n)
      !slice_open[i] |-> !(sl_crd_valid[i] || sl_crd_stat_valid[i] || sl_crd_read_valid[i]
                           || sl_rtx_valid[i] || sl_tmr_valid[i]));
    closed_slice_still: assert property (@(posedge clk) disable iff (!core_reset_n)
      !slice_open[i] && $past(!slice_open[i])
      |-> $stable({sl_evt_ready[i], sl_crd_data[i], sl_crd_status[i], sl_crd_read_data[i], sl_rtx_data[i],
                   sl_tmr_op[i], sl_tmr_group[i], sl_tmr_psn[i], sl_tmr_retry[i], sl_tmr_done[i]}));
  end

`ifndef SYNTHESIS
  // Registers hold any value at power-up, so these checks start once the
  // first core reset has ended. Every slice's sl_evt_ready falls on the first
  // edge of a core reset, and the four clears end on the same edge.
  bit core_reset_ended = 1'b0;

  always @(posedge clk) begin
    if (core_reset_n)
      core_reset_ended <= 1'b1;
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
    slice_ready_falls: assert property (@(posedge clk)
      core_reset_ended && !core_reset_n |=> !sl_evt_ready[i]);
  end

  slices_ready_together: assert property (@(posedge clk) disable iff (!core_reset_n)
    sl_evt_ready == '0 || sl_evt_ready == '1);
`endif

`ifdef RMC_SLICE_RTL_CHECKS
  // The project's own bench runs, which simulate the slice's RTL, define
  // RMC_SLICE_RTL_CHECKS and read each slice's busy flag, which holds from an
  // issue's capture to its last stage and through the clear. The gate must
  // pass every edge on which it is set. Synthesis, the equivalence proof and
  // any run that puts a netlist in the slice's place leave it out, since the
  // flag is not a port of the slice.
  logic [SLICES-1:0] slice_busy;

  assign slice_busy = {u_slice3.busy, u_slice2.busy, u_slice1.busy, u_slice0.busy};

  for (genvar i = 0; i < SLICES; i++) begin : g_slice_busy
    busy_slice_open: assert property (@(posedge clk) disable iff (!core_reset_n)
      slice_busy[i] |-> slice_open[i]);
  end
`endif

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  rmc_slice u_slice0 (
    .clk               (slice_clk[0]),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .sl_evt_valid      (sl_evt_valid[0]),
    .sl_evt_kind       (sl_evt_kind[0]),
    .sl_evt_group      (sl_evt_group[0]),
    .sl_evt_receiver   (sl_evt_receiver[0]),
    .sl_evt_psn        (sl_evt_psn[0]),
    .sl_evt_bitmap     (sl_evt_bitmap[0]),
    .sl_evt_ready      (sl_evt_ready[0]),
    .sl_crd_valid      (sl_crd_valid[0]),
    .sl_crd_data       (sl_crd_data[0]),
    .sl_crd_status     (sl_crd_status[0]),
    .sl_crd_stat_valid (sl_crd_stat_valid[0]),
    .sl_crd_read_valid (sl_crd_read_valid[0]),
    .sl_crd_read_data  (sl_crd_read_data[0]),
    .sl_rtx_valid      (sl_rtx_valid[0]),
    .sl_rtx_data       (sl_rtx_data[0]),
    .sl_tmr_valid      (sl_tmr_valid[0]),
    .sl_tmr_op         (sl_tmr_op[0]),
    .sl_tmr_group      (sl_tmr_group[0]),
    .sl_tmr_psn        (sl_tmr_psn[0]),
    .sl_tmr_retry      (sl_tmr_retry[0]),
    .sl_tmr_done       (sl_tmr_done[0])
  );

  rmc_slice u_slice1 (
    .clk               (slice_clk[1]),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .sl_evt_valid      (sl_evt_valid[1]),
    .sl_evt_kind       (sl_evt_kind[1]),
    .sl_evt_group      (sl_evt_group[1]),
    .sl_evt_receiver   (sl_evt_receiver[1]),
    .sl_evt_psn        (sl_evt_psn[1]),
    .sl_evt_bitmap     (sl_evt_bitmap[1]),
    .sl_evt_ready      (sl_evt_ready[1]),
    .sl_crd_valid      (sl_crd_valid[1]),
    .sl_crd_data       (sl_crd_data[1]),
    .sl_crd_status     (sl_crd_status[1]),
    .sl_crd_stat_valid (sl_crd_stat_valid[1]),
    .sl_crd_read_valid (sl_crd_read_valid[1]),
    .sl_crd_read_data  (sl_crd_read_data[1]),
    .sl_rtx_valid      (sl_rtx_valid[1]),
    .sl_rtx_data       (sl_rtx_data[1]),
    .sl_tmr_valid      (sl_tmr_valid[1]),
    .sl_tmr_op         (sl_tmr_op[1]),
    .sl_tmr_group      (sl_tmr_group[1]),
    .sl_tmr_psn        (sl_tmr_psn[1]),
    .sl_tmr_retry      (sl_tmr_retry[1]),
    .sl_tmr_done       (sl_tmr_done[1])
  );

  rmc_slice u_slice2 (
    .clk               (slice_clk[2]),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .sl_evt_valid      (sl_evt_valid[2]),
    .sl_evt_kind       (sl_evt_kind[2]),
    .sl_evt_group      (sl_evt_group[2]),
    .sl_evt_receiver   (sl_evt_receiver[2]),
    .sl_evt_psn        (sl_evt_psn[2]),
    .sl_evt_bitmap     (sl_evt_bitmap[2]),
    .sl_evt_ready      (sl_evt_ready[2]),
    .sl_crd_valid      (sl_crd_valid[2]),
    .sl_crd_data       (sl_crd_data[2]),
    .sl_crd_status     (sl_crd_status[2]),
    .sl_crd_stat_valid (sl_crd_stat_valid[2]),
    .sl_crd_read_valid (sl_crd_read_valid[2]),
    .sl_crd_read_data  (sl_crd_read_data[2]),
    .sl_rtx_valid      (sl_rtx_valid[2]),
    .sl_rtx_data       (sl_rtx_data[2]),
    .sl_tmr_valid      (sl_tmr_valid[2]),
    .sl_tmr_op         (sl_tmr_op[2]),
    .sl_tmr_group      (sl_tmr_group[2]),
    .sl_tmr_psn        (sl_tmr_psn[2]),
    .sl_tmr_retry      (sl_tmr_retry[2]),
    .sl_tmr_done       (sl_tmr_done[2])
  );

  rmc_slice u_slice3 (
    .clk               (slice_clk[3]),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .sl_evt_valid      (sl_evt_valid[3]),
    .sl_evt_kind       (sl_evt_kind[3]),
    .sl_evt_group      (sl_evt_group[3]),
    .sl_evt_receiver   (sl_evt_receiver[3]),
    .sl_evt_psn        (sl_evt_psn[3]),
    .sl_evt_bitmap     (sl_evt_bitmap[3]),
    .sl_evt_ready      (sl_evt_ready[3]),
    .sl_crd_valid      (sl_crd_valid[3]),
    .sl_crd_data       (sl_crd_data[3]),
    .sl_crd_status     (sl_crd_status[3]),
    .sl_crd_stat_valid (sl_crd_stat_valid[3]),
    .sl_crd_read_valid (sl_crd_read_valid[3]),
    .sl_crd_read_data  (sl_crd_read_data[3]),
    .sl_rtx_valid      (sl_rtx_valid[3]),
    .sl_rtx_data       (sl_rtx_data[3]),
    .sl_tmr_valid      (sl_tmr_valid[3]),
    .sl_tmr_op         (sl_tmr_op[3]),
    .sl_tmr_group      (sl_tmr_group[3]),
    .sl_tmr_psn        (sl_tmr_psn[3]),
    .sl_tmr_retry      (sl_tmr_retry[3]),
    .sl_tmr_done       (sl_tmr_done[3])
  );

  // ---------------------------------------------------------------------------
  // Clock gate control
  // ---------------------------------------------------------------------------
  // Every issue to a slice holds the output units' gates open for long enough
  // that its results, eight cycles later, find the gates open. The units keep
  // their own gates open after that until they have drained. The count runs
  // behind the output units' root gate, which any issue opens.
  localparam int ACTIVE_CYCLES = 16;

  logic [4:0] active_count;
  logic       active;
  logic       output_clk;

  always_ff @(posedge output_clk) begin
    if (!core_reset_n)
      active_count <= '0;
    else if (|sl_evt_valid)
      active_count <= 5'(ACTIVE_CYCLES);
    else if (active)
      active_count <= active_count - 1'b1;
  end

  assign active = (active_count != 5'd0);

  // ---------------------------------------------------------------------------
  // Output units' root gate
  // ---------------------------------------------------------------------------
  // The credit merge and the retransmit queues are quiet together, so their
  // whole clock, their own gates included, hangs on one gate at the spine
  // branch. The retransmit output keeps its own gate on the free clock: its
  // registers take rtx_ready from the port with a zero hold budget, and
  // behind a second gate level their clock came 65 ps after the mean arrival
  // at FF, a hold miss at that port. Each unit's gate register runs on this
  // clock and holds the root gate open as long as it holds its own gate open.
  // A closed unit can only be woken by active, which opens the root gate for
  // the edge on which the units' gate registers load it, and active by an
  // issue, which opens it for the edge on which the count loads. Between
  // those, each register of the group would only load its own value again,
  // so none misses an edge that changes it.
  logic              output_open;
  logic [SLICES-1:0] queue_open;
  logic              merge_open;

  assign output_open = !core_reset_n || (|sl_evt_valid) || active || merge_open || (|queue_open);

  rmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  // The retransmit queues read the slot phase only on edges that the root
  // gate passes, so their copy of it is held low while the gate is closed,
  // and the wire to them no longer toggles in every cycle while idle.
  logic output_phase;

  assign output_phase = phase && output_open;

  // Slice results reach the output units only while the root gate is open
  output_closed_no_result: assert property (@(posedge clk) disable iff (!core_reset_n)
    !output_open |-> !(|sl_crd_valid) && !(|sl_rtx_valid));

  // ---------------------------------------------------------------------------
  // Credit merge
  // ---------------------------------------------------------------------------
  rmc_credit_merge u_credit_merge (
    .clk         (output_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .active      (active),
    .slice_valid (sl_crd_valid),
    .slice_data  (sl_crd_data),
    .crd_valid   (crd_valid),
    .crd_data    (crd_data),
    .gate_open   (merge_open)
  );

  // ---------------------------------------------------------------------------
  // Retransmit queues
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]       queue_valid;
  logic [SLICES-1:0]       queue_next_valid;
  logic [SLICES-1:0][63:0] queue_head;
  logic [SLICES-1:0]       queue_pop;

  for (genvar i = 0; i < SLICES; i++) begin : g_rtx
    logic [63:0] request;

    // Group bits 10:9 are set here, because a slice does not know its position.
    always_comb begin
      request = sl_rtx_data[i];
      request[RTX_GROUP_LSB+SLICE_GROUP_WIDTH +: 2] = 2'(i);
    end

    rmc_rtx_queue u_queue (
      .clk             (output_clk),
      .rst_n           (core_reset_n),
      .test_enable     (test_enable),
      .active          (active),
      .write_phase     (output_phase),
      .push            (sl_rtx_valid[i]),
      .push_data       (request),
      .pop             (queue_pop[i]),
      .head_valid      (queue_valid[i]),
      .next_head_valid (queue_next_valid[i]),
      .head            (queue_head[i]),
      .used            (queue_used[i]),
      .gate_open       (queue_open[i])
    );
  end

  rmc_rtx_output u_rtx_output (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .active      (active),
    .queue_valid (queue_valid),
    .next_valid  (queue_next_valid),
    .queue_head  (queue_head),
    .queue_pop   (queue_pop),
    .rtx_valid   (rtx_valid),
    .rtx_data    (rtx_data),
    .rtx_ready   (rtx_ready)
  );

  // ---------------------------------------------------------------------------
  // Timer walker
  // ---------------------------------------------------------------------------
  logic [10:0] timeout;

  rmc_timer_walker u_timer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .active         (active),
    .phase          (phase),
    .timeout        (timeout),
    .tmr_valid      (sl_tmr_valid),
    .tmr_op         (sl_tmr_op),
    .tmr_group      (sl_tmr_group),
    .tmr_psn        (sl_tmr_psn),
    .tmr_retry      (sl_tmr_retry),
    .tmr_done       (sl_tmr_done),
    .nominate_valid (nominate_valid),
    .nominate_group (nominate_group),
    .nominate_psn   (nominate_psn),
    .nominate_retry (nominate_retry),
    .nominate_pop   (nominate_pop),
    .nominated      (expiry_nominated),
    .clear_done     (timer_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic        ring_request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ring_acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  rmc_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst_n            (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ring_acknowledge (ring_acknowledge),
    .response_error   (response_error),
    .response_data    (response_data)
  );

  rmc_ring_regs u_ring_regs (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .core_ready       (core_ready),
    .ring_request     (ring_request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ring_acknowledge (ring_acknowledge),
    .response_error   (response_error),
    .response_data    (response_data),
    .timeout          (timeout),
    .group_valid      (group_valid),
    .group_kind       (group_kind),
    .group_id         (group_id),
    .group_psn        (group_psn),
    .group_bitmap     (group_bitmap),
    .group_taken      (group_taken),
    .read_valid       (sl_crd_read_valid),
    .read_data        (sl_crd_read_data),
    .event_accepted   (event_accepted),
    .credit_sent      (crd_valid),
    .retransmit_sent  (rtx_valid && rtx_ready),
    .retransmit_valid (rtx_valid),
    .expiry_nominated (expiry_nominated),
    .stat_valid       (sl_crd_stat_valid),
    .status           (sl_crd_status)
  );

endmodule
