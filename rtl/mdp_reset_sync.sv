// Two-flop synchronizer that turns the core reset into the block's synchronous reset.

module mdp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] sample;  // no reset: these flops make the reset

  always_ff @(posedge clk) begin
    sample <= {sample[0], rst_n};
  end

  assign reset = ~sample[1];

endmodule
