// ============================================================================
// rmc_ring_regs.sv : core-side register file and ring handshake
// ============================================================================

module rmc_ring_regs
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    core_ready,

  // Handshake with the ring node, held stable by the sending side
  input  logic                    ring_request,
  input  logic                    request_write,
  input  logic [15:0]             request_address,
  input  logic [31:0]             request_data,
  output logic                    ring_acknowledge,
  output logic                    response_error,
  output logic [31:0]             response_data,

  // Settings
  output logic [10:0]             timeout,

  // Group accesses run as pseudo-events
  output logic                    group_valid,
  output logic [2:0]              group_kind,
  output logic [10:0]             group_id,
  output logic [23:0]             group_psn,
  output logic [23:0]             group_bitmap,
  input  logic                    group_taken,
  input  logic [SLICES-1:0]       read_valid,
  input  logic [SLICES-1:0][31:0] read_data,

  // Counter sources
  input  logic                    event_accepted,
  input  logic                    credit_sent,
  input  logic                    retransmit_sent,
  input  logic                    retransmit_valid,
  input  logic                    expiry_nominated,
  input  logic [SLICES-1:0]       stat_valid,
  input  logic [SLICES-1:0][2:0]  status
);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic              count_event;
  logic              count_credit;
  logic              count_retransmit;
  logic              count_expiry;
  logic [2:0]        count_dropped;
  logic [2:0]        count_refused;
  logic [2:0]        count_ignored;
  logic [31:0]       events;
  logic [31:0]       credits;
  logic [31:0]       retransmits;
  logic [31:0]       expiries;
  logic [31:0]       dropped;
  logic [31:0]       refused;
  logic [31:0]       ignored;

  function automatic logic [2:0] status_count(input logic [SLICES-1:0]      valid,
                                              input logic [SLICES-1:0][2:0] bits,
                                              input logic [1:0]             position);
    status_count = '0;
    for (int i = 0; i < SLICES; i++)
      status_count = status_count + 3'(valid[i] && bits[i][position]);
  endfunction

  // The source registers and the counter gate's enable load only a pulse of
  // a counted source or their own non-zero values, so they sit behind a gate
  // of their own that opens with any source and stays open while the counter
  // gate is open. When it is closed, every source and every source register
  // is low, so no edge that it holds back would change them.
  logic sources;
  logic source_open;
  logic source_clk;
  logic counter_open;
  logic counter_clk;

  assign sources     = event_accepted || credit_sent || retransmit_valid || expiry_nominated || (|stat_valid);
  assign source_open = !rst_n || sources || counter_open;

  rmc_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_open),
    .test_enable (test_enable),
    .gclk        (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (!rst_n) begin
      count_event      <= 1'b0;
      count_credit     <= 1'b0;
      count_retransmit <= 1'b0;
      count_expiry     <= 1'b0;
      count_dropped    <= '0;
      count_refused    <= '0;
      count_ignored    <= '0;
    end else begin
      count_event      <= event_accepted;
      count_credit     <= credit_sent;
      count_retransmit <= retransmit_sent;
      count_expiry     <= expiry_nominated;
      count_dropped    <= status_count(stat_valid, status, 2'(STATUS_DROPPED));
      count_refused    <= status_count(stat_valid, status, 2'(STATUS_REFUSED));
      count_ignored    <= status_count(stat_valid, status, 2'(STATUS_IGNORED));
    end
  end

  // The counter gate opens with any counted source, so the increment
  // registered beside it finds the gate open on the next edge, and it stays
  // open one edge more while the counters settle their carry registers.
  // rtx_valid stands for a sent request, because rtx_ready arrives too late
  // for the enable. The counter gate stays on the free clock: behind the
  // source gate, the scan inputs of the counters' first flops came late
  // against the scan_in budget.
  always_ff @(posedge source_clk) begin
    if (!rst_n)
      counter_open <= 1'b1;
    else
      counter_open <= sources
                      || count_event || count_credit || count_retransmit || count_expiry
                      || (count_dropped != 3'd0) || (count_refused != 3'd0) || (count_ignored != 3'd0);
  end

  rmc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_open),
    .test_enable (test_enable),
    .gclk        (counter_clk)
  );

  rmc_counter u_events (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment ({2'd0, count_event}),
    .count     (events)
  );

  rmc_counter u_credits (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment ({2'd0, count_credit}),
    .count     (credits)
  );

  rmc_counter u_retransmits (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment ({2'd0, count_retransmit}),
    .count     (retransmits)
  );

  rmc_counter u_expiries (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment ({2'd0, count_expiry}),
    .count     (expiries)
  );

  rmc_counter u_dropped (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (count_dropped),
    .count     (dropped)
  );

  rmc_counter u_refused (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (count_refused),
    .count     (refused)
  );

  rmc_counter u_ignored (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (count_ignored),
    .count     (ignored)
  );

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  // The ring side keeps running through a core reset, so the handshake's
  // core side is not reset with the core: the request synchronizer has no
  // reset, and the acknowledge and the response fields follow the request
  // (below).
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    GROUP_ISSUE,
    GROUP_ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        withdrawn;
  logic        answer;
  logic        write_q;
  logic [10:0] group_q;
  logic [31:0] data_q;
  logic [15:0] group_mask;
  logic [1:0]  answer_slice;

  rmc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (request_seen)
  );

  // The request sequence holds still in IDLE until a request is seen, so its
  // registers take the clock only from then until the sequence is back in
  // IDLE with nothing withdrawn and no acknowledge standing.
  logic request_open;
  logic request_clk;

  assign request_open = !rst_n || request_seen || (state != IDLE) || withdrawn || ring_acknowledge;

  rmc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // The address is decoded into one-hot selects as it is captured, so the
  // read multiplexer works from registers.
  localparam int REGISTERS      = 11;
  localparam int SELECT_TIMEOUT = 2;
  localparam int SELECT_MASK    = 3;

  logic [15:0]                  register_address [REGISTERS];
  logic [REGISTERS-1:0]         select;
  logic [REGISTERS-1:0][31:0]   register_value;
  logic                         group_page;
  logic                         counter_page;
  logic                         writable;
  logic                         readable;
  logic                         decode_error;
  logic [31:0]                  decode_data;

  assign register_address[0]  = REG_ID;
  assign register_address[1]  = REG_STATUS;
  assign register_address[2]  = REG_TIMEOUT;
  assign register_address[3]  = REG_GROUP_MASK;
  assign register_address[4]  = REG_EVENTS;
  assign register_address[5]  = REG_CREDITS;
  assign register_address[6]  = REG_RETRANSMITS;
  assign register_address[7]  = REG_EXPIRIES;
  assign register_address[8]  = REG_DROPPED;
  assign register_address[9]  = REG_REFUSED;
  assign register_address[10] = REG_IGNORED;

  assign register_value[0]  = ID_VALUE;
  assign register_value[1]  = {31'd0, core_ready};
  assign register_value[2]  = {21'd0, timeout};
  assign register_value[3]  = {16'd0, group_mask};
  assign register_value[4]  = events;
  assign register_value[5]  = credits;
  assign register_value[6]  = retransmits;
  assign register_value[7]  = expiries;
  assign register_value[8]  = dropped;
  assign register_value[9]  = refused;
  assign register_value[10] = ignored;

  always_ff @(posedge request_clk) begin
    if (state == IDLE && request_seen) begin
      for (int r = 0; r < REGISTERS; r++)
        select[r] <= (request_address == register_address[r]);
      group_page   <= (request_address[15:11] == {REG_GROUP_PAGE, 1'b0});
      counter_page <= (request_address[15:11] == {REG_COUNTER_PAGE, 1'b0});
    end
  end

  always_comb begin
    decode_data = '0;
    for (int r = 0; r < REGISTERS; r++)
      decode_data = decode_data | ({32{select[r]}} & register_value[r]);
  end

  assign readable     = (|select) || group_page || counter_page;
  assign writable     = select[SELECT_TIMEOUT] || select[SELECT_MASK] || group_page;
  assign decode_error = !core_ready || (write_q ? !writable : !readable);

  // ---------------------------------------------------------------------------
  // Withdrawn requests
  // ---------------------------------------------------------------------------
  // A ring reset lowers the request while the core may still execute it. The
  // request stays low for at least three ring cycles, so the core sees it
  // fall. Such a request is executed to its end without an acknowledge, and
  // the next request waits in IDLE for its own execution, instead of taking
  // this one's answer.
  always_ff @(posedge request_clk) begin
    if (!rst_n)
      withdrawn <= 1'b0;
    else if (state == IDLE)
      withdrawn <= 1'b0;
    else if (!request_seen)
      withdrawn <= 1'b1;
  end

  assign answer = request_seen && !withdrawn;

  // ---------------------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------------------
  // Decode and execution take a cycle each, so that the address decode does
  // not reach the register enables. A request is taken only with no
  // acknowledge standing, so one that was answered before a core reset ended
  // is not executed again.
  logic complete;

  assign complete = (state == EXECUTE && (response_error || !(group_page || counter_page)))
                    || (state == GROUP_ANSWER && read_valid[answer_slice]);

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      group_valid <= 1'b0;
      timeout     <= TIMEOUT_RESET;
      group_mask  <= MASK_RESET;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && !ring_acknowledge)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!response_error && (group_page || counter_page)) begin
            group_valid <= 1'b1;
            state       <= GROUP_ISSUE;
          end else begin
            if (!response_error && write_q && select[SELECT_TIMEOUT])
              timeout <= data_q[10:0];
            if (!response_error && write_q && select[SELECT_MASK])
              group_mask <= data_q[15:0];
            state <= IDLE;
          end
        end
        GROUP_ISSUE: begin
          if (group_taken) begin
            group_valid <= 1'b0;
            state       <= GROUP_ANSWER;
          end
        end
        GROUP_ANSWER: begin
          if (read_valid[answer_slice])
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and response fields
  // ---------------------------------------------------------------------------
  // The four-phase handshake ends only when the request falls: a raised
  // acknowledge, and the response fields with it, stay until then, through a
  // core reset too, so that the node reads the fields that belong to the
  // acknowledge it has seen. During a core reset a request without an
  // acknowledge is answered at once with error and data 0, and nothing of it
  // is executed. The fields change only while the acknowledge is low, and at
  // the latest on the edge that raises it, two ring edges before the node
  // reads them.
  always_ff @(posedge request_clk) begin
    if (ring_acknowledge) begin
      if (!request_seen)
        ring_acknowledge <= 1'b0;
    end else if (!rst_n) begin
      ring_acknowledge <= request_seen;
      if (request_seen) begin
        response_error <= 1'b1;
        response_data  <= 32'd0;
      end
    end else begin
      if (state == DECODE) begin
        response_error <= decode_error;
        response_data  <= (write_q || decode_error) ? 32'd0 : decode_data;
      end
      if (state == GROUP_ANSWER && read_valid[answer_slice]) begin
        response_error <= 1'b0;
        response_data  <= write_q ? 32'd0 : read_data[answer_slice];
      end
      if (complete && answer)
        ring_acknowledge <= 1'b1;
    end
  end

  // Request fields are stable while the synchronized request is high.
  always_ff @(posedge request_clk) begin
    if (state == IDLE && request_seen) begin
      write_q   <= request_write;
      group_q   <= request_address[10:0];
      data_q    <= request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Group pseudo-event fields
  // ---------------------------------------------------------------------------
  assign answer_slice = group_q[10:9];
  assign group_id     = group_q;
  assign group_kind   = write_q ? KIND_CONFIG : KIND_READ;
  assign group_psn    = write_q ? data_q[23:0] : 24'd0;

  always_comb begin
    group_bitmap = '0;
    if (write_q) begin
      group_bitmap[CFG_WINDOW_LSB +: 7] = data_q[30:24];
      group_bitmap[CFG_ACTIVE_BIT]      = data_q[31];
      group_bitmap[CFG_MASK_LSB +: 16]  = group_mask;
    end else begin
      group_bitmap[READ_COUNTERS_BIT]   = counter_page;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  answer_only_when_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    |read_valid |-> state == GROUP_ANSWER);

  // A withdrawn request is never acknowledged
  no_answer_when_withdrawn: assert property (@(posedge clk) disable iff (!rst_n)
    withdrawn |=> !$rose(ring_acknowledge));

  // The acknowledge and its response fields stand until the request falls,
  // in a core reset too
  acknowledge_held: assert property (@(posedge clk)
    ring_acknowledge && request_seen |=> ring_acknowledge);
  response_held: assert property (@(posedge clk)
    ring_acknowledge |=> !ring_acknowledge || ($stable(response_error) && $stable(response_data)));

  // A request seen in a core reset is answered with error at once
  reset_answers_error: assert property (@(posedge clk)
    !rst_n && request_seen && !ring_acknowledge |=> ring_acknowledge && response_error && response_data == 32'd0);

endmodule
