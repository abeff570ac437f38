// ============================================================================
// rmc_ring_node.sv : register ring node
// ============================================================================

module rmc_ring_node
  import rmc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Handshake with the core, fields held stable while ring_request is high
  output logic        ring_request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        ring_acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // ---------------------------------------------------------------------------
  // Incoming frames
  // ---------------------------------------------------------------------------
  logic [1:0]  in_index;
  logic        first_word;
  logic        take_now;
  logic        taking;
  logic        taken_word;
  logic        forward_word;
  logic [15:0] forward_data;
  logic        frame_taken;

  assign first_word   = ring_in_valid && in_index == 2'd0;
  assign take_now     = first_word && (ring_in_data[15:14] == RING_READ || ring_in_data[15:14] == RING_WRITE)
                        && ring_in_data[13:8] == 6'd0;
  assign taken_word   = ring_in_valid && (first_word ? take_now : taking);
  assign forward_word = ring_in_valid && !taken_word;
  assign frame_taken  = taken_word && in_index == 2'd3;

  // Requests passing through lose one hop; responses pass unchanged.
  always_comb begin
    forward_data = ring_in_data;
    if (first_word && !ring_in_data[15])
      forward_data[13:8] = ring_in_data[13:8] - 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_index <= '0;
      taking   <= 1'b0;
    end else begin
      in_index <= ring_in_valid ? in_index + 1'b1 : 2'd0;
      if (first_word)
        taking <= take_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Taken request
  // ---------------------------------------------------------------------------
  logic        capture_write;
  logic [7:0]  capture_tag;
  logic [15:0] capture_address;
  logic [15:0] capture_high;

  always_ff @(posedge ring_clk) begin
    if (taken_word && in_index == 2'd0) begin
      capture_write <= (ring_in_data[15:14] == RING_WRITE);
      capture_tag   <= ring_in_data[7:0];
    end
    if (taken_word && in_index == 2'd1)
      capture_address <= ring_in_data;
    if (taken_word && in_index == 2'd2)
      capture_high <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Execution in the core
  // ---------------------------------------------------------------------------
  // The request is raised only after the acknowledge of the previous one has
  // fallen, which also covers an acknowledge left over from a ring reset.
  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_WAIT,
    EXEC_REQUEST
  } exec_t;

  exec_t       exec_state;
  logic        acknowledge_seen;
  logic        busy;
  logic        execute;
  logic [7:0]  request_tag;
  logic        response_pending;
  logic [1:0]  response_kind;
  logic [7:0]  response_tag;
  logic [15:0] response_address;
  logic [31:0] response_word;
  logic        refuse;
  logic        error_pending;
  logic [23:0] error_head;
  logic        error_full;
  logic [2:0]  unused_error_count;
  logic        response_done;
  logic        error_done;

  rmc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ring_acknowledge),
    .q     (acknowledge_seen)
  );

  assign busy    = (exec_state != EXEC_IDLE) || response_pending;
  assign execute = frame_taken && !busy;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      exec_state       <= EXEC_IDLE;
      ring_request     <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      case (exec_state)
        EXEC_IDLE: begin
          if (execute)
            exec_state <= EXEC_WAIT;
        end
        EXEC_WAIT: begin
          if (!acknowledge_seen) begin
            ring_request <= 1'b1;
            exec_state   <= EXEC_REQUEST;
          end
        end
        EXEC_REQUEST: begin
          if (acknowledge_seen) begin
            ring_request     <= 1'b0;
            response_pending <= 1'b1;
            exec_state       <= EXEC_IDLE;
          end
        end
        default: exec_state <= EXEC_IDLE;
      endcase

      if (response_done)
        response_pending <= 1'b0;
    end
  end

  // Error answers to requests that find the node busy. A refused frame is not forwarded, and the four-word gap
  // it leaves lets an earlier answer out, so four entries cover the response
  // and two answers waiting behind it.
  assign refuse = frame_taken && !execute;

  rmc_fifo #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_errors (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .push      (refuse),
    .push_data ({capture_tag, capture_address}),
    .pop       (error_done),
    .valid     (error_pending),
    .head      (error_head),
    .full      (error_full),
    .count     (unused_error_count)
  );

  always_ff @(posedge ring_clk) begin
    if (execute) begin
      request_write   <= capture_write;
      request_address <= capture_address;
      request_data    <= {capture_high, ring_in_data};
      request_tag     <= capture_tag;
    end
    if (exec_state == EXEC_REQUEST && acknowledge_seen) begin
      response_kind    <= response_error ? RING_ERROR : RING_OK;
      response_tag     <= request_tag;
      response_address <= request_address;
      response_word    <= response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outgoing frames
  // ---------------------------------------------------------------------------
  // A frame that arrives while a response is sent waits in the buffer and
  // follows it. A response starts only with the buffer empty, so the buffer
  // never holds more than one frame.
  typedef enum logic [1:0] {
    SOURCE_FORWARD,
    SOURCE_RESPONSE,
    SOURCE_ERROR
  } source_t;

  source_t     out_source;
  source_t     next_source;
  logic [1:0]  out_index;
  logic        buffer_valid;
  logic [15:0] buffer_head;
  logic        unused_buffer_full;
  logic [3:0]  buffer_count;
  logic        buffer_pop;
  logic        bypass;
  logic        send;
  logic [15:0] send_data;
  logic [15:0] response_frame [4];
  logic [15:0] error_frame [4];

  assign response_frame[0] = {response_kind, 6'd0, response_tag};
  assign response_frame[1] = response_address;
  assign response_frame[2] = response_word[31:16];
  assign response_frame[3] = response_word[15:0];
  assign error_frame[0]    = {RING_ERROR, 6'd0, error_head[23:16]};
  assign error_frame[1]    = error_head[15:0];
  assign error_frame[2]    = 16'd0;
  assign error_frame[3]    = 16'd0;

  always_comb begin
    next_source = out_source;
    buffer_pop  = 1'b0;
    bypass      = 1'b0;
    send        = 1'b0;
    send_data   = '0;
    if (out_index != 2'd0 && out_source == SOURCE_RESPONSE) begin
      send      = 1'b1;
      send_data = response_frame[out_index];
    end else if (out_index != 2'd0 && out_source == SOURCE_ERROR) begin
      send      = 1'b1;
      send_data = error_frame[out_index];
    end else if (buffer_valid) begin
      next_source = SOURCE_FORWARD;
      buffer_pop  = 1'b1;
      send        = 1'b1;
      send_data   = buffer_head;
    end else if (out_index == 2'd0 && response_pending) begin
      next_source = SOURCE_RESPONSE;
      send        = 1'b1;
      send_data   = response_frame[0];
    end else if (out_index == 2'd0 && error_pending) begin
      next_source = SOURCE_ERROR;
      send        = 1'b1;
      send_data   = error_frame[0];
    end else if (forward_word) begin
      next_source = SOURCE_FORWARD;
      bypass      = 1'b1;
      send        = 1'b1;
      send_data   = forward_data;
    end
  end

  assign response_done = send && out_index == 2'd3 && next_source == SOURCE_RESPONSE;
  assign error_done    = send && out_index == 2'd3 && next_source == SOURCE_ERROR;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      out_index      <= '0;
      out_source     <= SOURCE_FORWARD;
    end else begin
      ring_out_valid <= send;
      out_index      <= send ? out_index + 1'b1 : 2'd0;
      out_source     <= next_source;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send)
      ring_out_data <= send_data;
  end

  rmc_fifo #(
    .WIDTH (16),
    .DEPTH (8)
  ) u_buffer (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .push      (forward_word && !bypass),
    .push_data (forward_data),
    .pop       (buffer_pop),
    .valid     (buffer_valid),
    .head      (buffer_head),
    .full      (unused_buffer_full),
    .count     (buffer_count)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  buffer_one_frame: assert property (@(posedge ring_clk) disable iff (!rst_n) buffer_count <= 4'd5);
  error_room: assert property (@(posedge ring_clk) disable iff (!rst_n) !(refuse && error_full));
  stable_request: assert property (@(posedge ring_clk) disable iff (!rst_n)
    ring_request |=> !ring_request || ($stable(request_address) && $stable(request_data)));

endmodule
