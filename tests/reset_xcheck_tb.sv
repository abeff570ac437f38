// ============================================================================
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_HALF    = 0.427ns;
  localparam realtime RING_HALF    = 5ns;
  localparam int      RESET_RING_CYCLES = 4;
  // Longer than the 2,048-cycle timer clear and the 256-cycle sequence clear
  localparam int      RUN_CYCLES   = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [127:0] evt_data = '0;
  logic         crd_valid;
  logic [63:0]  crd_data;
  logic         rtx_valid;
  logic         rtx_ready = 1'b1;
  logic [63:0]  rtx_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  calella_rmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .crd_valid      (crd_valid),
    .crd_data       (crd_data),
    .rtx_valid      (rtx_valid),
    .rtx_ready      (rtx_ready),
    .rtx_data       (rtx_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Sampling
  // Checks start at the second edge of each reset, once the synchronous
  // resets behind the synchronisers have acted.
  int core_edges;
  int ring_edges;
  int unknown_samples;
  int ready_cycle = -1;
  bit checking_core;
  bit checking_ring;

  always @(negedge clk) begin
    if (checking_core) begin
      core_edges++;
      if (core_edges >= 2 && $isunknown({evt_ready, crd_valid, rtx_valid})) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("core cycle %0d: evt_ready %b crd_valid %b rtx_valid %b", core_edges, evt_ready, crd_valid, rtx_valid);
      end
      if (rst_n && ready_cycle < 0 && evt_ready === 1'b1)
        ready_cycle = core_edges;
    end
  end

  always @(negedge ring_clk) begin
    if (checking_ring) begin
      ring_edges++;
      if (ring_edges >= 2 && $isunknown(ring_out_valid)) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("ring cycle %0d: ring_out_valid %b", ring_edges, ring_out_valid);
      end
    end
  end

  // Reset, clear and verdict
  initial begin
    checking_core = 1'b1;
    checking_ring = 1'b1;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    $display("FIGURE reset_ready_cycle %0d", ready_cycle);
    if (unknown_samples != 0)
      $error("FAIL reset_xcheck: control outputs unknown in %0d samples", unknown_samples);
    else if (ready_cycle < 0)
      $error("FAIL reset_xcheck: evt_ready never rose, so the clear sequence did not end");
    else
      $display("PASS reset_xcheck: control outputs known through reset and clear");
    $finish;
  end

endmodule
