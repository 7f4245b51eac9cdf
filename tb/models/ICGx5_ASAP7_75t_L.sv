// Behavioural model of the latch-based integrated clock gate cell.

module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // LATCH
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // REPORTS TO THE BENCH
  // Every opening and the enable level go to the bench's gate checks, which find the gate from this
  // instance's path.
  int slot = -1;

  initial begin
    slot = mdp_gate_pkg::enlist_gate($sformatf("%m"));
    mdp_gate_pkg::gate_level(slot, ENA);
  end

  always @(ENA) mdp_gate_pkg::gate_level(slot, ENA);

  always @(posedge GCLK) mdp_gate_pkg::gate_opened(slot);

endmodule
