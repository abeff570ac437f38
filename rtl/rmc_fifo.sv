// ============================================================================
// rmc_fifo.sv : small register FIFO
// ============================================================================

module rmc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       valid,
  output logic [WIDTH-1:0]           head,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;

  // ---------------------------------------------------------------------------
  // Pointers and fill level
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

  assign head  = storage[read_pointer];
  assign valid = (count != '0);
  assign full  = (count == DEPTH[$clog2(DEPTH+1)-1:0]);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  fifo_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !valid));

endmodule
