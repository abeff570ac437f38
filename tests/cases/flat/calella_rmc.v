// ============================================================================
// calella_rmc.v : top stand-in that clocks four slices late
// ============================================================================

module calella_rmc (clk, d, q);
  input clk;
  input d;
  output q;
  wire tclk;
  wire t0;
  wire s0;
  wire s1;
  wire s2;
  wire s3;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(tclk));
  DFFHQNx1_ASAP7_75t_R t_in (.CLK(tclk), .D(d), .QN(t0));
  rmc_slice u_slice0 (.clk(tclk), .d(t0), .q(s0));
  rmc_slice u_slice1 (.clk(tclk), .d(s0), .q(s1));
  rmc_slice u_slice2 (.clk(tclk), .d(s1), .q(s2));
  rmc_slice u_slice3 (.clk(tclk), .d(s2), .q(s3));
  DFFHQNx1_ASAP7_75t_R t_out (.CLK(tclk), .D(s3), .QN(q));
endmodule
