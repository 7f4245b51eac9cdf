// Address CAM of the executed loads, searched by every resolving store.

module mdp_cam
  import mdp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic [LOAD_PIPES-1:0]            write_valid,
  input  logic [LOAD_PIPES*LQ_POS-1:0]     write_lq,
  input  logic [LOAD_PIPES*ADDR_BITS-1:0]  write_addr,
  input  logic [LOAD_PIPES*MASK_BITS-1:0]  write_mask,

  input  logic [STORE_PIPES-1:0]           search_valid,
  input  logic [STORE_PIPES*SQ_POS-1:0]    search_sq,
  input  logic [STORE_PIPES*ADDR_BITS-1:0] search_addr,
  input  logic [STORE_PIPES*MASK_BITS-1:0] search_mask,

  input  logic [LQ_ENTRIES-1:0]            live,
  input  logic [LQ_ENTRIES*SQ_POS-1:0]     entry_sq,

  output logic [STORE_PIPES*LQ_ENTRIES-1:0] match
);

  logic [STORE_PIPES*LOAD_PIPES-1:0] bypass;

  // BYPASS COMPARE
  // A load on a load pipe in the store's own cycle is written only at the search edge, so its
  // register is compared directly.
  always_comb begin
    for (int k = 0; k < STORE_PIPES; k++) begin
      for (int p = 0; p < LOAD_PIPES; p++) begin
        bypass[k*LOAD_PIPES+p] = write_addr[p*ADDR_BITS +: ADDR_BITS] == search_addr[k*ADDR_BITS +: ADDR_BITS]
                                 && |(write_mask[p*MASK_BITS +: MASK_BITS] & search_mask[k*MASK_BITS +: MASK_BITS]);
      end
    end
  end

  for (genvar r = 0; r < LQ_ENTRIES; r++) begin : g_row
    logic [LOAD_PIPES-1:0]  write_pipe;
    logic                   write;
    logic [ADDR_BITS-1:0]   addr;        // no reset: read only through executed
    logic [MASK_BITS-1:0]   mask;
    logic [ADDR_BITS-1:0]   addr_next;
    logic [MASK_BITS-1:0]   mask_next;
    logic                   executed;
    logic [STORE_PIPES-1:0] hit;
    logic [STORE_PIPES-1:0] found;
    logic [STORE_PIPES-1:0] matched;
    logic                   gated_clk;

    // WRITE SELECT
    // Two pipes never carry one load in a cycle. Should they, the higher pipe is written.
    always_comb begin
      for (int p = 0; p < LOAD_PIPES; p++) begin
        write_pipe[p] = write_valid[p] && write_lq[p*LQ_POS +: LQ_INDEX] == LQ_INDEX'(r);
      end
      for (int p = 0; p < LOAD_PIPES - 1; p++) begin
        for (int q = p + 1; q < LOAD_PIPES; q++) begin
          write_pipe[p] = write_pipe[p] & ~(write_valid[q] && write_lq[q*LQ_POS +: LQ_INDEX] == LQ_INDEX'(r));
        end
      end
    end

    assign write = |write_pipe;

    always_comb begin
      addr_next = '0;
      mask_next = '0;
      for (int p = 0; p < LOAD_PIPES; p++) begin
        addr_next = addr_next | ({ADDR_BITS{write_pipe[p]}} & write_addr[p*ADDR_BITS +: ADDR_BITS]);
        mask_next = mask_next | ({MASK_BITS{write_pipe[p]}} & write_mask[p*MASK_BITS +: MASK_BITS]);
      end
    end

    // ENTRY
    mdp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= addr_next;
      mask <= mask_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        executed <= 1'b0;
      end
      else begin
        executed <= write | (executed & live[r]);
      end
    end

    // SEARCH
    // A replayed load is searched with its new address only.
    always_comb begin
      for (int k = 0; k < STORE_PIPES; k++) begin
        hit[k] = executed && !write && addr == search_addr[k*ADDR_BITS +: ADDR_BITS]
                 && |(mask & search_mask[k*MASK_BITS +: MASK_BITS]);
        for (int p = 0; p < LOAD_PIPES; p++) begin
          hit[k] = hit[k] | (write_pipe[p] & bypass[k*LOAD_PIPES+p]);
        end
        found[k] = search_valid[k] && live[r] && hit[k]
                   && sq_younger(entry_sq[r*SQ_POS +: SQ_POS], search_sq[k*SQ_POS +: SQ_POS]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        matched <= '0;
      end
      else begin
        matched <= found;
      end
    end

    for (genvar k = 0; k < STORE_PIPES; k++) begin : g_pipe
      assign match[k*LQ_ENTRIES+r] = matched[k];
    end
  end

endmodule
