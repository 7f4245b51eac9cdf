// Load-wait matrix: one row of store columns per LQ entry and the ready register.

module mdp_wait_matrix
  import mdp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [SLOTS-1:0]              row_valid,
  input  logic [SLOTS*LQ_INDEX-1:0]     row_index,
  input  logic [SLOTS*SQ_ENTRIES-1:0]   row_data,
  input  sq_columns_t                   clear,

  input  logic [LQ_ENTRIES-1:0]         valid_next,
  input  logic [LQ_ENTRIES-1:0]         pending_next,
  output logic [LQ_ENTRIES-1:0]         rdy_vec,
  output logic [SLOTS-1:0]              row_set      // row written with a set bit, for WAITS
);

  logic             clear_any;
  logic [SLOTS-1:0] slot_zero;

  assign clear_any = |clear;

  // The zero test of a written row is shared per slot, which keeps the row write mux off the path
  // from the column clears to the ready register.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_zero[s] = ~|row_data[s*SQ_ENTRIES +: SQ_ENTRIES];
    end
  end

  assign row_set = row_valid & ~slot_zero;

  for (genvar r = 0; r < LQ_ENTRIES; r++) begin : g_row
    logic [SLOTS-1:0] write_slot;
    logic             write;
    sq_columns_t      write_data;
    sq_columns_t      row;         // no reset: read only through pending and valid
    sq_columns_t      kept;
    sq_columns_t      row_next;
    logic             zero_next;
    logic             waiting;     // live, written and not yet zero
    logic             ready;
    logic             gated_clk;

    // WRITE SELECT
    always_comb begin
      write_data = '0;
      for (int s = 0; s < SLOTS; s++) begin
        write_slot[s] = row_valid[s] && row_index[s*LQ_INDEX +: LQ_INDEX] == LQ_INDEX'(r);
        write_data = write_data | ({SQ_ENTRIES{write_slot[s]}} & row_data[s*SQ_ENTRIES +: SQ_ENTRIES]);
      end
    end

    assign write = |write_slot;

    // ROW
    // The row is clocked only when it is written or when a clear can reach a set bit of a live load.
    // Rows of free or pending loads may hold stale bits, because a row write replaces them all.
    assign kept = row & ~clear;
    assign row_next = write ? write_data : kept;
    assign zero_next = write ? |(write_slot & slot_zero) : ~|kept;

    mdp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write | (clear_any & waiting)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= row_next;
    end

    // READY
    always_ff @(posedge clk) begin
      if (reset) begin
        ready <= 1'b0;
        waiting <= 1'b0;
      end
      else begin
        ready <= valid_next[r] & ~pending_next[r] & zero_next;
        waiting <= valid_next[r] & ~pending_next[r] & ~zero_next;
      end
    end

    assign rdy_vec[r] = ready;

    // GATE CHECKS
    // An extra opening of the gate changes no output, so it is caught only here. The gate opens for a
    // row write, or for a column clear while the row holds a set bit of a live load with a written row.
    gate_opens_for_change: assert property (@(posedge clk)
      u_clock_gate.enable |-> write || (clear_any && |row));
    gate_closed_for_free_row: assert property (@(posedge clk)
      reset || !valid_next[r] || pending_next[r] |=> !waiting && (write || !u_clock_gate.enable));
  end

endmodule
