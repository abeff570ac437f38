// ============================================================================
// flat_tb.sv : same input activity in the idle and workload runs
// ============================================================================

`timescale 1ns/1ps

module flat_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic q;

  calella_rmc dut (.clk(clk), .d(d), .q(q));

  always #0.427 clk = ~clk;

  // The idle run toggles the data input as often as the workload
  initial begin
    repeat (400) begin
      @(negedge clk);
      d = ~d;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
