// ============================================================================
// rmc_rtx_queue.sv : retransmit request queue of one slice
// ============================================================================

module rmc_rtx_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        active,
  input  logic        write_phase,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        next_head_valid,
  output logic [63:0] head,
  output logic [8:0]  used,
  output logic        gate_open
);

  localparam int OUTPUT_DEPTH = 2;

  logic        stage_valid;
  logic [63:0] stage_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        sram_write;
  logic        sram_read;
  logic        read_pending;
  logic [63:0] sram_rdata;
  logic [1:0]  output_count;
  logic        output_full;
  logic        gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // Open while a request may still come from the slice and until the queue
  // is empty, from a register so that the enable is early at the gate.
  // clk is the output units' root-gated clock, and gate_open also holds that
  // root gate open.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_open <= 1'b1;
    else
      gate_open <= active || stage_valid || (stored != 9'd0) || read_pending || (output_count != 2'd0);
  end

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (push)
      stage_valid <= 1'b1;
    else if (sram_write)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (push)
      stage_data <= push_data;
  end

  // ---------------------------------------------------------------------------
  // Macro schedule
  // ---------------------------------------------------------------------------
  // Writes use the write phase and reads the other one, so a request read
  // back never meets its own write in the same cycle.
  assign sram_write = write_phase && stage_valid;
  assign sram_read  = !write_phase && (stored != 9'd0)
                      && ({1'b0, output_count} + {1'b0, read_pending} < 3'(OUTPUT_DEPTH));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (sram_write)
        write_pointer <= write_pointer + 1'b1;
      if (sram_read)
        read_pointer <= read_pointer + 1'b1;
      if (sram_write && !sram_read)
        stored <= stored + 1'b1;
      else if (sram_read && !sram_write)
        stored <= stored - 1'b1;
      read_pending <= sram_read;
    end
  end

  rmc_sram_256x64 u_sram (
    .clk   (gated_clk),
    .ce    (sram_write || sram_read),
    .we    (sram_write),
    .addr  (sram_write ? write_pointer : read_pointer),
    .wdata (stage_data),
    .rdata (sram_rdata)
  );

  assign used = stored + {8'd0, stage_valid};

  // ---------------------------------------------------------------------------
  // Output register FIFO
  // ---------------------------------------------------------------------------
  rmc_fifo #(
    .WIDTH (64),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (read_pending),
    .push_data (sram_rdata),
    .pop       (pop),
    .valid     (head_valid),
    .head      (head),
    .full      (output_full),
    .count     (output_count)
  );

  assign next_head_valid = (output_count > 2'd1) || (output_count == 2'd1 && !pop) || read_pending;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  stage_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && stage_valid && !sram_write));
  sram_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(sram_write && stored == 9'd256));
  output_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(read_pending && output_full && !pop));

endmodule
