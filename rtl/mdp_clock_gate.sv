// Integrated clock gate for a matrix or CAM row, or for one SRAM clock pin.

module mdp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x5 cell drives a row of about 48 flops with a slew near 100 ps at the slow corner.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
