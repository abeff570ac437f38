// ============================================================================
// rmc_round_robin.sv : registered round-robin grant
// ============================================================================

module rmc_round_robin #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [WAYS-1:0] next_request,
  input  logic            advance,
  output logic [WAYS-1:0] grant
);

  localparam int INDEX = $clog2(WAYS);

  // The grant is chosen a cycle ahead from the requests of the next cycle,
  // so that it reaches the data multiplexer straight from a register.
  logic [INDEX-1:0] last_served;
  logic [INDEX-1:0] granted_index;
  logic [INDEX-1:0] pointer;
  logic [WAYS-1:0]  next_grant;

  always_comb begin
    granted_index = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (grant[i])
        granted_index = INDEX'(i);
    end
  end

  assign pointer = advance ? granted_index : last_served;

  always_comb begin
    next_grant = '0;
    for (int step = WAYS; step >= 1; step--) begin
      if (next_request[INDEX'(pointer + INDEX'(step))]) begin
        next_grant = '0;
        next_grant[INDEX'(pointer + INDEX'(step))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant       <= '0;
      last_served <= INDEX'(WAYS - 1);
    end else begin
      grant <= next_grant;
      if (advance)
        last_served <= granted_index;
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));

endmodule
