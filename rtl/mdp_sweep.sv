// Sequencer that clears every word of the prediction tables, once after reset and then periodically.

module mdp_sweep
  import mdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [INTERVAL_BITS-1:0]  interval,
  input  logic                      restart,
  input  logic                      hold,
  output logic                      sweep_valid,
  output logic [WORD_ADDR_BITS-1:0] sweep_word,
  output logic                      initial_pass
);

  logic                      active;     // pass under way, a word is issued every cycle not held
  logic [WORD_ADDR_BITS-1:0] word;
  logic [INTERVAL_BITS-1:0]  count;
  logic                      finishing;  // last word of the initial pass is being written
  logic                      start;
  logic                      running;
  logic                      step;
  logic                      last_word;

  // ISSUE
  // A word issued in cycle X is registered by the tables and written at edge X+1. The count is kept
  // one cycle ahead of the wait it measures, so that a pass may start in the cycle it reaches the
  // interval and still write exactly interval cycles after the previous write.
  assign start = ~active & ~restart & (interval != '0) & (count == interval);
  assign running = active | start;
  assign step = running & ~hold;
  assign last_word = word == WORD_ADDR_BITS'(WORDS - 1);

  assign sweep_valid = step;
  assign sweep_word = word;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      word <= '0;
      count <= '0;
    end
    else begin
      if (step) begin
        word <= word + 1'b1;
      end

      if (step && last_word) begin
        active <= 1'b0;
      end
      else if (start) begin
        active <= 1'b1;
      end

      // A SWEEP write restarts the wait from its own edge, like the last write of a pass.
      if (step && last_word) begin
        count <= '0;
      end
      else if (!running && restart) begin
        count <= INTERVAL_BITS'(1);
      end
      else if (!running) begin
        count <= count + 1'b1;
      end
    end
  end

  // INITIAL PASS FLAG
  // The flag drops at the edge that writes the last word, one edge after the word was issued.
  always_ff @(posedge clk) begin
    if (reset) begin
      initial_pass <= 1'b1;
      finishing <= 1'b0;
    end
    else begin
      finishing <= step & last_word & initial_pass;
      if (finishing) begin
        initial_pass <= 1'b0;
      end
    end
  end

endmodule
