// Load queue state: head, valid and pending bits, and what each load keeps from its dispatch.

module mdp_lq_state
  import mdp_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic [SLOTS-1:0]               load_valid,
  input  logic [SLOTS*LQ_POS-1:0]        load_lq,
  input  logic [SLOTS*SQ_POS-1:0]        load_sq,
  input  logic [SLOTS*HASH_BITS-1:0]     load_hash,

  input  logic [SLOTS-1:0]               row_valid,
  input  logic [SLOTS*LQ_INDEX-1:0]      row_index,

  input  logic [COUNT_BITS-1:0]          retire_count,
  input  logic                           flush_valid,
  input  lq_pos_t                        flush_lq,

  output lq_pos_t                        head,
  output logic [LQ_ENTRIES-1:0]          head_upper,
  output logic [LQ_ENTRIES-1:0]          live,
  output logic [LQ_ENTRIES-1:0]          valid_next,
  output logic [LQ_ENTRIES-1:0]          pending_next,
  output logic [LQ_ENTRIES*HASH_BITS-1:0] entry_hash,
  output logic [LQ_ENTRIES*SQ_POS-1:0]   entry_sq
);

  logic [LQ_ENTRIES-1:0]           valid;
  logic [LQ_ENTRIES-1:0]           pending;
  lq_pos_t                         head_next;
  logic [LQ_ENTRIES-2:0]           upper_next;
  logic [LQ_ENTRIES-2:0]           upper_state;   // the last entry is at or above every head index
  logic [LQ_ENTRIES-1:0]           head_first;
  logic [LQ_ENTRIES-1:0]           retired;
  logic [LQ_ENTRIES-1:0]           occupant_wrap;
  logic [LQ_ENTRIES-1:0]           flushed;
  logic [LQ_ENTRIES-1:0]           dispatched;
  logic [LQ_ENTRIES-1:0]           written;
  logic [LQ_ENTRIES*SLOTS-1:0]     dispatch_slot;
  logic [LQ_ENTRIES*HASH_BITS-1:0] hash_next;
  logic [LQ_ENTRIES*SQ_POS-1:0]    sq_next;

  // DECODE
  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      dispatched[e] = 1'b0;
      written[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        dispatch_slot[e*SLOTS+s] = load_valid[s] && load_lq[s*LQ_POS +: LQ_INDEX] == LQ_INDEX'(e);
        dispatched[e] = dispatched[e] | dispatch_slot[e*SLOTS+s];
        written[e] = written[e] | (row_valid[s] && row_index[s*LQ_INDEX +: LQ_INDEX] == LQ_INDEX'(e));
      end
    end
  end

  // HEAD
  // The head is also kept as the entries at or above its index, so that the retire and flush masks
  // start from flops.
  assign head_next = lq_advance(head, retire_count);

  always_comb begin
    for (int e = 0; e < LQ_ENTRIES - 1; e++) begin
      upper_next[e] = LQ_INDEX'(e) >= head_next[LQ_INDEX-1:0];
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
  assign head_first = head_upper & ~{upper_state, 1'b0};

  // RETIRE
  // Up to four entries from the head, counted round the queue.
  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      retired[e] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (retire_count > COUNT_BITS'(k)) begin
          retired[e] = retired[e] | head_first[(e - k + LQ_ENTRIES) % LQ_ENTRIES];
        end
      end
    end
  end

  // FLUSH
  // The wrap bit of each live load follows from the head, so the freed range needs no stored wraps.
  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      occupant_wrap[e] = head_upper[e] ? head[LQ_INDEX] : ~head[LQ_INDEX];
    end
  end

  assign flushed = flush_valid ? lq_freed_entries(occupant_wrap, flush_lq) : '0;

  // NEXT STATE
  // A dispatch wins over a retire or flush of the same entry. The stale row write of a retired load
  // can only meet the next occupant's dispatch on the same edge, and the dispatch wins there too.
  assign live = valid & ~retired & ~flushed;
  assign valid_next = dispatched | live;
  assign pending_next = dispatched | (pending & ~written & ~retired & ~flushed);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      pending <= '0;
    end
    else begin
      valid <= valid_next;
      pending <= pending_next;
    end
  end

  // DISPATCH RECORD
  // Table index and SQ position of every load, kept for the age compare and for training.
  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      hash_next[e*HASH_BITS +: HASH_BITS] = '0;
      sq_next[e*SQ_POS +: SQ_POS] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        hash_next[e*HASH_BITS +: HASH_BITS] |= {HASH_BITS{dispatch_slot[e*SLOTS+s]}} & load_hash[s*HASH_BITS +: HASH_BITS];
        sq_next[e*SQ_POS +: SQ_POS] |= {SQ_POS{dispatch_slot[e*SLOTS+s]}} & load_sq[s*SQ_POS +: SQ_POS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      if (dispatched[e]) begin
        entry_hash[e*HASH_BITS +: HASH_BITS] <= hash_next[e*HASH_BITS +: HASH_BITS];
        entry_sq[e*SQ_POS +: SQ_POS] <= sq_next[e*SQ_POS +: SQ_POS];
      end
    end
  end

endmodule
