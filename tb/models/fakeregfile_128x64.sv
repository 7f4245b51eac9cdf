// Behavioural model of the 128x64 two-port register file macro, written from its Liberty pins.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // READ
  // Nonblocking updates on both ports make a read of the word written at the same edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // REPORTS TO THE BENCH
  // Clock edges and enables go to the bench's gate checks, which find the macro from this instance's path.
  int index = -1;

  initial begin
    index = mdp_gate_pkg::enlist_macro($sformatf("%m"));
    mdp_gate_pkg::macro_levels(index, ren_in, wen_in);
  end

  always @(ren_in or wen_in) mdp_gate_pkg::macro_levels(index, ren_in, wen_in);

  always @(posedge rclk) mdp_gate_pkg::macro_read_clock(index, ren_in);

  always @(posedge wclk) mdp_gate_pkg::macro_write_clock(index, wen_in);

endmodule
