`timescale 1ns/1ps

package shift_gates_pkg;

  // ONE ENTRY A MACRO CLOCK PIN
  string   owner [$];
  int      pin_index [$];
  int      rises [$];                 // rising edges since the last check
  int      unknown_rises [$];         // rising edges that end at X or Z
  realtime last_rise [$];
  int      macros = 0;

  function automatic int enlist(string path, int pins);
    int first = rises.size();
    macros++;
    for (int pin = 0; pin < pins; pin++) begin
      owner.push_back(path);
      pin_index.push_back(pin);
      rises.push_back(0);
      unknown_rises.push_back(0);
      last_rise.push_back(0.0);
    end
    return first;
  endfunction

  function automatic void rise(int first, int pin, logic level);
    if (first < 0) return;
    if (level === 1'b1) rises[first + pin]++;
    else unknown_rises[first + pin]++;
    last_rise[first + pin] = $realtime;
  endfunction

  function automatic void clear();
    foreach (rises[entry]) begin
      rises[entry] = 0;
      unknown_rises[entry] = 0;
    end
  endfunction

endpackage

// Bound to every instance of the macro cell, so the macros are found by cell and not by name.
module shift_gates_probe #(parameter int PINS = 2) (
  input logic [PINS-1:0] clocks
);

  int first = -1;

  initial first = shift_gates_pkg::enlist($sformatf("%m"), PINS);

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge clocks[pin]) shift_gates_pkg::rise(first, pin, clocks[pin]);
  end

endmodule

module shift_gates_tb;

  `include "shift_gates_plan.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 600;          // more than the longest chain
  localparam int RESET_EDGES = 4;             // the specification's minimum
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic scan_en;

  mdp dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  realtime clock_edge = 0.0;
  always @(posedge clk) clock_edge = $realtime;

  string start;
  int    cycle = 0;
  int    misses [$];
  int    first_miss [$];
  int    reported = 0;
  int    failures = 0;
  logic [32*((INPUT_BITS + 31) / 32)-1:0] noise;

  task automatic random_inputs();
    for (int word = 0; word < (INPUT_BITS + 31) / 32; word++) begin
      noise[32*word +: 32] = $urandom;
    end
    `SHIFT_INPUTS = noise[INPUT_BITS-1:0];
  endtask

  function automatic string macro_of(int entry);
    string path = shift_gates_pkg::owner[entry];
    string head = "shift_gates_tb.dut.";
    string tail = ".u_shift_probe";
    if (path.len() > head.len() + tail.len() && path.substr(0, head.len() - 1) == head) begin
      path = path.substr(head.len(), path.len() - tail.len() - 1);
    end
    return path;
  endfunction

  function automatic string edge_fault(int entry);
    int count = shift_gates_pkg::rises[entry];
    if (shift_gates_pkg::unknown_rises[entry] != 0) return "rose to an unknown level";
    if (count == 0) return "did not rise";
    if (count > 1) return $sformatf("rose %0d times", count);
    return $sformatf("rose at %0.3f ns, the clock at %0.3f ns", shift_gates_pkg::last_rise[entry], clock_edge);
  endfunction

  // CHECK OF ONE EDGE
  // Each macro clock pin must rise exactly once in the cycle, at the clock's own edge.
  task automatic check_edge();
    for (int entry = 0; entry < shift_gates_pkg::rises.size(); entry++) begin
      int count = shift_gates_pkg::rises[entry];
      if (count != 1 || shift_gates_pkg::unknown_rises[entry] != 0 || shift_gates_pkg::last_rise[entry] != clock_edge) begin
        if (misses[entry] == 0) first_miss[entry] = cycle;
        misses[entry]++;
        if (reported < REPORTED) begin
          reported++;
          $display("SHIFT FAIL %s cycle %0d: %s %s %s", start, cycle, macro_of(entry),
                   PIN_NAMES[shift_gates_pkg::pin_index[entry]], edge_fault(entry));
        end
      end
    end
    shift_gates_pkg::clear();
  endtask

  initial begin
    if (!$value$plusargs("start=%s", start) || !(start == "reset" || start == "random")) begin
      $display("SHIFT FAIL no +start=reset or +start=random");
      $finish;
    end
    rst_n = 1'b1;
    scan_en = start == "random";
    random_inputs();

    // RESET
    if (start == "reset") begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_EDGES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      for (int wait_cycles = 0; disp_ready !== 1'b1; wait_cycles++) begin
        if (wait_cycles == 10) begin
          $display("SHIFT FAIL reset: disp_ready did not rise within 10 cycles of the reset");
          $finish;
        end
        @(negedge clk);
      end
      scan_en = 1'b1;
    end
    else begin
      #(PERIOD_NS / 4);
    end

    // SHIFT
    if (shift_gates_pkg::macros != MACROS) begin
      $display("SHIFT FAIL %s: %0d macros report, the netlist holds %0d", start, shift_gates_pkg::macros, MACROS);
      $finish;
    end
    misses.delete();
    first_miss.delete();
    foreach (shift_gates_pkg::rises[entry]) begin
      misses.push_back(0);
      first_miss.push_back(-1);
    end
    shift_gates_pkg::clear();
    for (cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      check_edge();
      random_inputs();
    end

    // SUMMARY
    foreach (misses[entry]) begin
      if (misses[entry] != 0) begin
        failures += misses[entry];
        $display("SHIFT FAIL %s: %s %s missed %0d of %0d edges, the first in cycle %0d", start, macro_of(entry),
                 PIN_NAMES[shift_gates_pkg::pin_index[entry]], misses[entry], SHIFT_CYCLES, first_miss[entry]);
      end
    end
    $display("SHIFT %s: %0d macros, %0d clock pins, %0d shift cycles, %0d missed edges", start,
             shift_gates_pkg::macros, misses.size(), SHIFT_CYCLES, failures);
    if (failures == 0) begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
