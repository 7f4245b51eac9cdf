// Wrapper of one 128x64 two-port SRAM macro with a per-bit write mask.

module mdp_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // The macro's view charges energy on every edge of each clock pin, with or without an enable, so
  // each port is clocked only in a cycle that reads or writes. A port left unclocked keeps its last
  // read word, which nothing selects.
  mdp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  mdp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
