// Store queue state: head, unresolved set, column clears and the masks for new rows.

module mdp_sq_state
  import mdp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [SLOTS-1:0]              store_valid,
  input  logic [SLOTS*SQ_INDEX-1:0]     store_index,

  input  logic [STORE_PIPES-1:0]        resolve_valid,
  input  logic [STORE_PIPES*SQ_POS-1:0] resolve_sq,

  input  logic [COUNT_BITS-1:0]         retire_count,
  input  logic                          flush_valid,
  input  sq_pos_t                       flush_sq,

  input  logic [SLOTS*SQ_POS-1:0]       row_sq,
  input  logic [SLOTS*SQ_ENTRIES-1:0]   row_columns,

  output sq_columns_t                   clear,
  output logic [SLOTS*SQ_ENTRIES-1:0]   row_data
);

  sq_pos_t               head;
  sq_pos_t               head_next;
  logic [SQ_ENTRIES-2:0] upper_next;
  logic [SQ_ENTRIES-2:0] upper_state;   // the last column is at or above every head index
  sq_columns_t           head_upper;
  sq_columns_t           head_column;
  sq_columns_t           unresolved;
  sq_columns_t           dispatched;
  sq_columns_t           resolved;
  sq_columns_t           retired;
  sq_columns_t           occupant_wrap;
  sq_columns_t           flushed;

  // DISPATCH
  always_comb begin
    dispatched = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (store_valid[s]) begin
        dispatched = dispatched | sq_column(store_index[s*SQ_INDEX +: SQ_INDEX]);
      end
    end
  end

  // RESOLVE
  always_comb begin
    resolved = '0;
    for (int k = 0; k < STORE_PIPES; k++) begin
      if (resolve_valid[k]) begin
        resolved = resolved | sq_column(resolve_sq[k*SQ_POS +: SQ_INDEX]);
      end
    end
  end

  // HEAD
  // The head is also kept as the columns at or above its index, so that the retire and flush clears
  // start from flops.
  assign head_next = sq_advance(head, retire_count);

  always_comb begin
    for (int c = 0; c < SQ_ENTRIES - 1; c++) begin
      upper_next[c] = SQ_INDEX'(c) >= head_next[SQ_INDEX-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      upper_state <= '1;
    end
    else begin
      head <= head_next;
      upper_state <= upper_next;
    end
  end

  assign head_upper = {1'b1, upper_state};
  assign head_column = head_upper & ~{upper_state, 1'b0};

  // RETIRE
  always_comb begin
    for (int c = 0; c < SQ_ENTRIES; c++) begin
      retired[c] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (retire_count > COUNT_BITS'(k)) begin
          retired[c] = retired[c] | head_column[(c - k + SQ_ENTRIES) % SQ_ENTRIES];
        end
      end
    end
  end

  // FLUSH
  // The wrap bit of each live store follows from the head. Columns without a store are clear in every
  // row already, so clearing them again is harmless.
  always_comb begin
    for (int c = 0; c < SQ_ENTRIES; c++) begin
      occupant_wrap[c] = head_upper[c] ? head[SQ_INDEX] : ~head[SQ_INDEX];
      flushed[c] = flush_valid & sq_at_or_after({occupant_wrap[c], SQ_INDEX'(c)}, flush_sq);
    end
  end

  // CLEARS AND UNRESOLVED SET
  assign clear = resolved | retired | flushed;

  always_ff @(posedge clk) begin
    if (reset) begin
      unresolved <= '0;
    end
    else begin
      unresolved <= dispatched | (unresolved & ~clear);
    end
  end

  // ROW MASKS
  // The older window uses the head before this cycle's retire. The stores retired now are cleared in
  // the same cycle, so the result is the same as with the new head.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row_data[s*SQ_ENTRIES +: SQ_ENTRIES] = row_columns[s*SQ_ENTRIES +: SQ_ENTRIES] & unresolved
                                             & sq_window(head_upper, head[SQ_INDEX], row_sq[s*SQ_POS +: SQ_POS]) & ~clear;
    end
  end

endmodule
