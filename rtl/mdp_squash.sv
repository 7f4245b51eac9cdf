// Oldest violating load of both store pipes, the squash register and the store distances.

module mdp_squash
  import mdp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic [STORE_PIPES*LQ_ENTRIES-1:0]    match,
  input  logic [STORE_PIPES*SQ_POS-1:0]        search_sq,

  input  logic                                 flush_valid,
  input  lq_pos_t                              flush_lq,
  input  logic                                 head_wrap,
  input  logic [LQ_ENTRIES-1:0]                head_upper,
  input  logic [LQ_ENTRIES*HASH_BITS-1:0]      entry_hash,
  input  logic [LQ_ENTRIES*SQ_POS-1:0]         entry_sq,

  input  logic                                 accept,
  input  logic                                 ret_flush,
  input  lq_pos_t                              ret_flush_lq,

  output logic                                 squash_valid,
  output lq_pos_t                              squash_lq,
  output logic [HASH_BITS-1:0]                 squash_entry,
  output logic [STORE_PIPES-1:0]               squash_hit,
  output logic [STORE_PIPES*DISTANCE_BITS-1:0] squash_distance
);

  logic [STORE_PIPES*SQ_POS-1:0] match_sq;   // store positions of the match vectors
  logic [LQ_ENTRIES-1:0]         candidates;
  logic [LQ_ENTRIES-1:0]         upper;
  logic [2*LQ_ENTRIES-1:0]       order;      // upper candidates first, then all of them
  logic [2*LQ_ENTRIES-1:0]       prefix;
  logic [2*LQ_ENTRIES-1:0]       order_first;
  logic                          use_upper;
  logic [LQ_ENTRIES-1:0]         first;
  logic                          found;
  logic [LQ_INDEX-1:0]           index;
  lq_pos_t                       pick;
  logic [HASH_BITS-1:0]          pick_hash;
  sq_pos_t                       pick_sq;
  logic [STORE_PIPES-1:0]        pick_hit;
  logic                          pick_freed;
  logic                          squash_next;
  sq_pos_t                       squash_load_sq;
  logic [STORE_PIPES*SQ_POS-1:0] squash_store_sq;

  always_ff @(posedge clk) begin
    match_sq <= search_sq;
  end

  // OLDEST MATCH
  // Every candidate was live at the search, so the first one at or after the head index is the oldest,
  // and failing that the first from index 0. One priority search over both halves of a doubled vector
  // does this without a mux in front of it.
  always_comb begin
    candidates = '0;
    for (int k = 0; k < STORE_PIPES; k++) begin
      candidates = candidates | match[k*LQ_ENTRIES +: LQ_ENTRIES];
    end
  end

  assign upper = candidates & head_upper;
  assign order = {candidates, upper};
  assign found = |candidates;

  always_comb begin
    prefix = order;
    for (int step = 1; step < 2 * LQ_ENTRIES; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    order_first = order & ~(prefix << 1);
  end

  assign first = order_first[LQ_ENTRIES-1:0] | order_first[2*LQ_ENTRIES-1:LQ_ENTRIES];
  assign use_upper = |upper;

  // PICKED LOAD
  always_comb begin
    index = '0;
    pick_hash = '0;
    pick_sq = '0;
    pick_hit = '0;
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      index = index | ({LQ_INDEX{first[e]}} & LQ_INDEX'(e));
      pick_hash = pick_hash | ({HASH_BITS{first[e]}} & entry_hash[e*HASH_BITS +: HASH_BITS]);
      pick_sq = pick_sq | ({SQ_POS{first[e]}} & entry_sq[e*SQ_POS +: SQ_POS]);
      for (int k = 0; k < STORE_PIPES; k++) begin
        pick_hit[k] = pick_hit[k] | (first[e] & match[k*LQ_ENTRIES+e]);
      end
    end
  end

  assign pick = {use_upper ? head_wrap : ~head_wrap, index};

  // SQUASH REGISTER
  // Freed loads are dropped after the pick. A flush frees everything at or after its position, so when
  // the oldest match is freed every younger one is too. A matched load is younger than an unretired
  // store and can't be retired here. The flush on the port in this same cycle is checked without a
  // register, so that no squash for a load it frees reaches the port after the flush cycle.
  assign pick_freed = (flush_valid & lq_at_or_after(pick, flush_lq)) | (accept & ret_flush & lq_at_or_after(pick, ret_flush_lq));
  assign squash_next = found & ~pick_freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      squash_valid <= 1'b0;
      squash_lq <= '0;
    end
    else begin
      squash_valid <= squash_next;
      squash_lq <= squash_next ? pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    squash_entry <= pick_hash;
    squash_load_sq <= pick_sq;
    squash_hit <= pick_hit;
    squash_store_sq <= match_sq;
  end

  // DISTANCES
  always_comb begin
    for (int k = 0; k < STORE_PIPES; k++) begin
      squash_distance[k*DISTANCE_BITS +: DISTANCE_BITS] = sq_distance(squash_load_sq, squash_store_sq[k*SQ_POS +: SQ_POS]);
    end
  end

endmodule
