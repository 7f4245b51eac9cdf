`timescale 1ns/1ps

module scan_tb;

  `include "scan_plan.svh"

  localparam real PERIOD_NS = 10.0;  // shift mode

  logic                clk = 1'b0;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  mdp dut (.*);

  logic [WORD_BITS-1:0] vectors [CYCLES];
  int shift_compared [CHAINS];
  int capture_compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // VECTORS
  // Each word holds, from bit 0: scan_en, scan_in, the expected scan_out, which of those bits are known,
  // and the functional inputs. Outputs are compared at the falling edge, before the next word is applied.
  initial begin
    string path;
    logic [WORD_BITS-1:0] word;
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] care;
    string phase;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("SCAN FAIL no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[CYCLES-1])) begin
      $display("SCAN FAIL %s holds fewer than %0d words", path, CYCLES);
      $finish;
    end

    scan_en = 1'b1;
    scan_in = '0;
    `FUNCTIONAL_INPUTS = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      word = vectors[cycle];
      expected = word[2*CHAINS:CHAINS+1];
      care = word[3*CHAINS:2*CHAINS+1];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (care[chain]) begin
          if (cycle > CAPTURE_CYCLE && cycle <= CAPTURE_CYCLE + LENGTHS[chain]) begin
            capture_compared[chain]++;
          end
          else begin
            shift_compared[chain]++;
          end
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              phase = cycle <= CAPTURE_CYCLE ? "load" : "unload";
              $display("SCAN FAIL chain %0d cycle %0d (%s): scan_out %b, expected %b", chain, cycle, phase,
                       scan_out[chain], expected[chain]);
            end
          end
        end
      end
      scan_en = word[0];
      scan_in = word[CHAINS:1];
      `FUNCTIONAL_INPUTS = word[WORD_BITS-1:3*CHAINS+1];
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d shifted bits and %0d captured bits compared, %0d mismatches",
               chain, LENGTHS[chain], shift_compared[chain], capture_compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || shift_compared[chain] <= LENGTHS[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
