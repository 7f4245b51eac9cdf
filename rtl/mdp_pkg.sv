// Sizes and queue position arithmetic shared by the predictor units.

`ifndef MDP_LQ_ENTRIES
`define MDP_LQ_ENTRIES 62
`endif

package mdp_pkg;

  // SIZES
  localparam int LQ_ENTRIES = `MDP_LQ_ENTRIES;
  localparam int LQ_INDEX = $clog2(LQ_ENTRIES);
  localparam int LQ_POS = LQ_INDEX + 1;
  localparam int SQ_ENTRIES = 48;
  localparam int SQ_INDEX = 6;
  localparam int SQ_POS = SQ_INDEX + 1;

  localparam int SLOTS = 4;
  localparam int LOAD_PIPES = 3;
  localparam int STORE_PIPES = 2;

  localparam int PC_BITS = 32;
  localparam int HASH_BITS = 10;
  localparam int VECTOR_BITS = 32;
  localparam int ADDR_BITS = 37;
  localparam int MASK_BITS = 8;
  localparam int COUNT_BITS = 3;
  localparam int DISTANCE_BITS = 6;

  localparam int MACROS = 4;
  localparam int WORDS = 128;
  localparam int WORD_ADDR_BITS = 7;
  localparam int WORD_BITS = 64;

  localparam int CSR_BITS = 32;
  localparam int INTERVAL_BITS = 24;
  localparam logic [INTERVAL_BITS-1:0] INTERVAL_RESET = 24'd1000000;

  typedef logic [LQ_POS-1:0] lq_pos_t;
  typedef logic [SQ_POS-1:0] sq_pos_t;
  typedef logic [SQ_ENTRIES-1:0] sq_columns_t;

  // LOAD QUEUE POSITIONS

  // Advances by a retire count of 0 to 4 and flips the wrap bit past the last index.
  function automatic lq_pos_t lq_advance(input lq_pos_t pos, input logic [COUNT_BITS-1:0] count);
    logic [LQ_INDEX:0] sum;
    logic [LQ_INDEX-1:0] folded;
    sum = {1'b0, pos[LQ_INDEX-1:0]} + {{(LQ_INDEX+1-COUNT_BITS){1'b0}}, count};
    folded = sum[LQ_INDEX-1:0] - LQ_INDEX'(LQ_ENTRIES);
    if (sum >= (LQ_INDEX+1)'(LQ_ENTRIES)) begin
      return {~pos[LQ_INDEX], folded};
    end
    return {pos[LQ_INDEX], sum[LQ_INDEX-1:0]};
  endfunction

  // Both positions must lie within one queue length after the head, which holds for every live load
  // and every flush position, so the head itself is not needed.
  function automatic logic lq_at_or_after(input lq_pos_t pos, input lq_pos_t from);
    if (pos[LQ_INDEX] == from[LQ_INDEX]) begin
      return pos[LQ_INDEX-1:0] >= from[LQ_INDEX-1:0];
    end
    return pos[LQ_INDEX-1:0] < from[LQ_INDEX-1:0];
  endfunction

  // Entries whose occupant is at or after a flush position, given the wrap bit of every occupant.
  function automatic logic [LQ_ENTRIES-1:0] lq_freed_entries(input logic [LQ_ENTRIES-1:0] wrap, input lq_pos_t from);
    logic [LQ_ENTRIES-1:0] freed;
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      freed[e] = lq_at_or_after({wrap[e], LQ_INDEX'(e)}, from);
    end
    return freed;
  endfunction

  // STORE QUEUE POSITIONS

  function automatic sq_pos_t sq_advance(input sq_pos_t pos, input logic [COUNT_BITS-1:0] count);
    logic [SQ_INDEX:0] sum;
    logic [SQ_INDEX-1:0] folded;
    sum = {1'b0, pos[SQ_INDEX-1:0]} + {{(SQ_INDEX+1-COUNT_BITS){1'b0}}, count};
    folded = sum[SQ_INDEX-1:0] - SQ_INDEX'(SQ_ENTRIES);
    if (sum >= (SQ_INDEX+1)'(SQ_ENTRIES)) begin
      return {~pos[SQ_INDEX], folded};
    end
    return {pos[SQ_INDEX], sum[SQ_INDEX-1:0]};
  endfunction

  function automatic logic sq_at_or_after(input sq_pos_t pos, input sq_pos_t from);
    if (pos[SQ_INDEX] == from[SQ_INDEX]) begin
      return pos[SQ_INDEX-1:0] >= from[SQ_INDEX-1:0];
    end
    return pos[SQ_INDEX-1:0] < from[SQ_INDEX-1:0];
  endfunction

  // A load is younger than a store when its SQ position lies after the store's. The load's SQ
  // position may equal the tail of a full queue, so the difference runs from -47 to 48.
  function automatic logic sq_younger(input sq_pos_t load_sq, input sq_pos_t store_sq);
    if (load_sq[SQ_INDEX] == store_sq[SQ_INDEX]) begin
      return load_sq[SQ_INDEX-1:0] > store_sq[SQ_INDEX-1:0];
    end
    return load_sq[SQ_INDEX-1:0] <= store_sq[SQ_INDEX-1:0];
  endfunction

  // Store distance from the index difference alone, 1 to 48 for a store older than the load.
  function automatic logic [DISTANCE_BITS-1:0] sq_distance(input sq_pos_t load_sq, input sq_pos_t store_sq);
    logic [SQ_INDEX:0] difference;
    logic [DISTANCE_BITS-1:0] folded;
    difference = {1'b0, load_sq[SQ_INDEX-1:0]} - {1'b0, store_sq[SQ_INDEX-1:0]};
    folded = difference[DISTANCE_BITS-1:0] + DISTANCE_BITS'(SQ_ENTRIES);
    if (difference[SQ_INDEX] || (difference == '0 && load_sq[SQ_INDEX] != store_sq[SQ_INDEX])) begin
      return folded;
    end
    return difference[DISTANCE_BITS-1:0];
  endfunction

  // Columns at or above an index.
  function automatic sq_columns_t sq_from(input logic [SQ_INDEX-1:0] index);
    sq_columns_t columns;
    for (int c = 0; c < SQ_ENTRIES; c++) begin
      columns[c] = SQ_INDEX'(c) >= index;
    end
    return columns;
  endfunction

  // Columns of the SQ positions in [first, last), from the columns at or above the first index. Equal
  // indices give an empty window when the wrap bits match and all 48 columns when they differ (a
  // full queue).
  function automatic sq_columns_t sq_window(input sq_columns_t first_upper, input logic first_wrap, input sq_pos_t last);
    sq_columns_t below_last;
    below_last = ~sq_from(last[SQ_INDEX-1:0]);
    if (first_wrap == last[SQ_INDEX]) begin
      return first_upper & below_last;
    end
    return first_upper | below_last;
  endfunction

  function automatic sq_columns_t sq_column(input logic [SQ_INDEX-1:0] index);
    sq_columns_t column;
    for (int c = 0; c < SQ_ENTRIES; c++) begin
      column[c] = index == SQ_INDEX'(c);
    end
    return column;
  endfunction

endpackage
