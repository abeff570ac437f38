// ============================================================================
// unchained_flop.v : chain with one design flop left off it
// ============================================================================

module shift_top (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1;
  wire n2;
  wire lost_q;
  wire low;

  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
  SDFHx1_ASAP7_75t_R lost (.CLK(clk), .D(n2), .SE(scan_en), .SI(d), .QN(lost_q));
  BUFx2_ASAP7_75t_R drive (.A(n2), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_R spare_case0_tie_0 (.L(low));
  SDFHx1_ASAP7_75t_R spare_case0_flop_0 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
  assign q = lost_q;
endmodule
