// ============================================================================
// broken_enable.v : stitched chain with one scan enable tied low
// ============================================================================

module shift_block (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire gated;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(gated), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  INVx1_ASAP7_75t_R invert (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(n2), .SE(scan_en), .SI(n2), .QN(n3));
  BUFx2_ASAP7_75t_R drive (.A(n3), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(n3), .SE(low), .SI(scan_in[1]), .QN(n4));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(d), .SE(scan_en), .SI(n4), .QN(q));
  assign scan_out[1] = q;
endmodule

module shift_top (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire inner;
  wire top_q;

  shift_block u_block (.clk(clk), .scan_en(scan_en), .d(d), .q(inner), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
  SDFHx1_ASAP7_75t_R top_flop (.CLK(clk), .D(inner), .SE(scan_en), .SI(scan_in[2]), .QN(top_q));
  INVx1_ASAP7_75t_R top_invert (.A(top_q), .Y(scan_out[2]));
  assign q = top_q;
endmodule
