// ============================================================================
// unknown_credit.sv : top whose credit valid is never reset
// ============================================================================

module calella_rmc (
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

  logic [63:0] table_word;

  // Ready after reset, but the credit valid follows a word that nothing writes
  always_ff @(posedge clk) begin
    evt_ready <= rst_n;
    rtx_valid <= 1'b0;
    crd_valid <= table_word[0];
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= 1'b0;
  end

  assign crd_data = '0;
  assign rtx_data = '0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
