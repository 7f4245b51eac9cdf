// Memory dependence predictor and load-wait matrix of one core.

module mdp
  import mdp_pkg::*;
#(
  // The size is set through MDP_LQ_ENTRIES in the package. These mirror it for the port widths.
  /* verilator lint_off VARHIDDEN */
  parameter int LQ_ENTRIES = mdp_pkg::LQ_ENTRIES,
  localparam int LQ_POS = $clog2(LQ_ENTRIES) + 1
  /* verilator lint_on VARHIDDEN */
)
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [SLOTS-1:0]                 disp_ld_valid,
  input  logic [SLOTS*PC_BITS-1:0]         disp_ld_pc,
  input  logic [SLOTS*LQ_POS-1:0]          disp_ld_lq,
  input  logic [SLOTS*SQ_POS-1:0]          disp_ld_sq,
  input  logic [SLOTS-1:0]                 disp_st_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*SQ_POS-1:0]          disp_st_sq,  // wrap bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             disp_ready,

  input  logic                             csr_req,
  input  logic                             csr_write,
  input  logic [1:0]                       csr_addr,
  input  logic [CSR_BITS-1:0]              csr_wdata,
  output logic                             csr_ack,
  output logic [CSR_BITS-1:0]              csr_rdata,

  input  logic [LOAD_PIPES-1:0]            ldp_valid,
  input  logic [LOAD_PIPES*LQ_POS-1:0]     ldp_lq,
  input  logic [LOAD_PIPES*ADDR_BITS-1:0]  ldp_addr,
  input  logic [LOAD_PIPES*MASK_BITS-1:0]  ldp_mask,

  input  logic [STORE_PIPES-1:0]           stp_valid,
  input  logic [STORE_PIPES*SQ_POS-1:0]    stp_sq,
  input  logic [STORE_PIPES*ADDR_BITS-1:0] stp_addr,
  input  logic [STORE_PIPES*MASK_BITS-1:0] stp_mask,

  input  logic [COUNT_BITS-1:0]            ret_ld_count,
  input  logic [COUNT_BITS-1:0]            ret_st_count,
  input  logic                             ret_flush,
  input  logic [LQ_POS-1:0]                ret_flush_lq,
  input  logic [SQ_POS-1:0]                ret_flush_sq,

  output logic                             squash_valid,
  output logic [LQ_POS-1:0]                squash_lq,

  output logic [LQ_ENTRIES-1:0]            rdy_vec,

  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                      scan_in,    // taken by the scan stitch after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                      scan_out
);

  logic                                 reset;

  logic [SLOTS-1:0]                     store_captured;
  logic [SLOTS*SQ_INDEX-1:0]            store_index;     // a store's column is its index
  logic [LOAD_PIPES-1:0]                load_pipe_captured;
  logic [LOAD_PIPES*LQ_POS-1:0]         load_pipe_lq;
  logic [LOAD_PIPES*ADDR_BITS-1:0]      load_pipe_addr;
  logic [LOAD_PIPES*MASK_BITS-1:0]      load_pipe_mask;
  logic [STORE_PIPES-1:0]               store_pipe_valid;
  logic [STORE_PIPES*SQ_POS-1:0]        store_pipe_sq;
  logic [STORE_PIPES*ADDR_BITS-1:0]     store_pipe_addr;
  logic [STORE_PIPES*MASK_BITS-1:0]     store_pipe_mask;
  logic [COUNT_BITS-1:0]                retire_loads;
  logic [COUNT_BITS-1:0]                retire_stores;
  logic                                 flush_valid;
  lq_pos_t                              flush_lq;
  sq_pos_t                              flush_sq;

  logic                                 group_accept;
  logic [SLOTS-1:0]                     store_valid;
  logic [LOAD_PIPES-1:0]                load_pipe_valid;

  logic                                 ctrl_enable;
  logic                                 ctrl_force_wait;
  logic                                 ctrl_train_off;
  logic [INTERVAL_BITS-1:0]             sweep_interval;
  logic                                 sweep_written;
  logic [CSR_BITS-1:0]                  squashes;
  logic [CSR_BITS-1:0]                  waits;
  logic                                 squashes_written;
  logic                                 waits_written;
  logic [CSR_BITS-1:0]                  csr_write_data;
  logic [SLOTS-1:0]                     row_set;
  logic                                 sweep_valid;
  logic [WORD_ADDR_BITS-1:0]            sweep_word;
  logic                                 initial_pass;

  logic [SLOTS-1:0]                     load_valid;
  logic [SLOTS*LQ_POS-1:0]              load_lq;
  logic [SLOTS*SQ_POS-1:0]              load_sq;
  logic [SLOTS*HASH_BITS-1:0]           load_hash;
  logic [SLOTS-1:0]                     row_valid;
  logic [SLOTS*LQ_INDEX-1:0]            row_index;
  logic [SLOTS*SQ_POS-1:0]              row_sq;
  logic [SLOTS*SQ_ENTRIES-1:0]          row_columns;
  logic [SLOTS*SQ_ENTRIES-1:0]          row_data;

  lq_pos_t                              lq_head;
  logic [LQ_ENTRIES-1:0]                lq_head_upper;
  logic [LQ_ENTRIES-1:0]                live;
  logic [LQ_ENTRIES-1:0]                valid_next;
  logic [LQ_ENTRIES-1:0]                pending_next;
  logic [LQ_ENTRIES*HASH_BITS-1:0]      entry_hash;
  logic [LQ_ENTRIES*SQ_POS-1:0]         entry_sq;
  sq_columns_t                          clear;

  logic [STORE_PIPES*LQ_ENTRIES-1:0]    match;
  logic [HASH_BITS-1:0]                 squash_entry;
  logic [STORE_PIPES-1:0]               squash_hit;
  logic [STORE_PIPES*DISTANCE_BITS-1:0] squash_distance;

  logic                                 train_valid;
  logic [HASH_BITS-1:0]                 train_entry;
  logic [VECTOR_BITS-1:0]               train_bits;

  // SIZE CHECKS
  if (mdp_pkg::LQ_ENTRIES < 48 || mdp_pkg::LQ_ENTRIES > 80) begin : g_size_range
    $fatal(1, "MDP_LQ_ENTRIES is %0d, outside the accepted 48 to 80", mdp_pkg::LQ_ENTRIES);
  end

  if (LQ_ENTRIES != mdp_pkg::LQ_ENTRIES) begin : g_size_mirror
    $fatal(1, "LQ_ENTRIES is %0d, but the package size set by MDP_LQ_ENTRIES is %0d", LQ_ENTRIES, mdp_pkg::LQ_ENTRIES);
  end

  // RESET
  mdp_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b0;
    end
    else begin
      disp_ready <= 1'b1;
    end
  end

  assign scan_out = '0;

  // PORT REGISTERS
  // The valid bits of a cycle without disp_ready are cleared like a synchronous reset, so that the
  // acceptance is not on the paths of the following cycle.
  always_ff @(posedge clk) begin
    if (reset || !disp_ready) begin
      store_captured <= '0;
      load_pipe_captured <= '0;
      store_pipe_valid <= '0;
      retire_loads <= '0;
      retire_stores <= '0;
      flush_valid <= 1'b0;
    end
    else begin
      store_captured <= disp_st_valid;
      load_pipe_captured <= ldp_valid;
      store_pipe_valid <= stp_valid;
      retire_loads <= ret_ld_count;
      retire_stores <= ret_st_count;
      flush_valid <= ret_flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      store_index[s*SQ_INDEX +: SQ_INDEX] <= disp_st_sq[s*SQ_POS +: SQ_INDEX];
    end
    load_pipe_lq <= ldp_lq;
    load_pipe_addr <= ldp_addr;
    load_pipe_mask <= ldp_mask;
    store_pipe_sq <= stp_sq;
    store_pipe_addr <= stp_addr;
    store_pipe_mask <= stp_mask;
    flush_lq <= ret_flush_lq;
    flush_sq <= ret_flush_sq;
  end

  // APPLY
  // A dispatch group captured together with a flush is dropped whole, loads and stores alike. A load
  // address is not written for a load that the flush frees.
  assign group_accept = ~flush_valid;
  assign store_valid = store_captured & {SLOTS{group_accept}};

  always_comb begin
    for (int p = 0; p < LOAD_PIPES; p++) begin
      load_pipe_valid[p] = load_pipe_captured[p] & ~(flush_valid & lq_at_or_after(load_pipe_lq[p*LQ_POS +: LQ_POS], flush_lq));
    end
  end

  // REGISTER PORT AND SWEEP
  mdp_csr u_csr (
    .clk              (clk),
    .reset            (reset),
    .accept           (disp_ready),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .ctrl_enable      (ctrl_enable),
    .ctrl_force_wait  (ctrl_force_wait),
    .ctrl_train_off   (ctrl_train_off),
    .sweep_interval   (sweep_interval),
    .sweep_written    (sweep_written),
    .squashes         (squashes),
    .waits            (waits),
    .squashes_written (squashes_written),
    .waits_written    (waits_written),
    .write_data       (csr_write_data)
  );

  mdp_counters u_counters (
    .clk              (clk),
    .reset            (reset),
    .squash_valid     (squash_valid),
    .row_set          (row_set),
    .squashes_written (squashes_written),
    .waits_written    (waits_written),
    .write_data       (csr_write_data),
    .squashes         (squashes),
    .waits            (waits)
  );

  mdp_sweep u_sweep (
    .clk          (clk),
    .reset        (reset),
    .interval     (sweep_interval),
    .restart      (sweep_written),
    .hold         (train_valid),
    .sweep_valid  (sweep_valid),
    .sweep_word   (sweep_word),
    .initial_pass (initial_pass)
  );

  // PREDICTION, ONE TABLE COPY PER SLOT
  for (genvar s = 0; s < SLOTS; s++) begin : g_copy
    logic                        read_enable;
    logic [1:0]                  read_macro;
    logic [WORD_ADDR_BITS-1:0]   read_word;
    logic [MACROS*WORD_BITS-1:0] read_data;

    mdp_predict u_predict (
      .clk             (clk),
      .reset           (reset),
      .disp_valid      (disp_ld_valid[s]),
      .disp_pc         (disp_ld_pc[s*PC_BITS +: PC_BITS]),
      .disp_lq         (disp_ld_lq[s*LQ_POS +: LQ_POS]),
      .disp_sq         (disp_ld_sq[s*SQ_POS +: SQ_POS]),
      .accept          (disp_ready),
      .group_accept    (group_accept),
      .ctrl_enable     (ctrl_enable),
      .ctrl_force_wait (ctrl_force_wait),
      .initial_pass    (initial_pass),
      .flush_valid     (flush_valid),
      .flush_lq        (flush_lq),
      .read_enable     (read_enable),
      .read_macro      (read_macro),
      .read_word       (read_word),
      .read_data       (read_data),
      .load_valid      (load_valid[s]),
      .load_lq         (load_lq[s*LQ_POS +: LQ_POS]),
      .load_sq         (load_sq[s*SQ_POS +: SQ_POS]),
      .load_hash       (load_hash[s*HASH_BITS +: HASH_BITS]),
      .row_valid       (row_valid[s]),
      .row_index       (row_index[s*LQ_INDEX +: LQ_INDEX]),
      .row_sq          (row_sq[s*SQ_POS +: SQ_POS]),
      .row_columns     (row_columns[s*SQ_ENTRIES +: SQ_ENTRIES])
    );

    mdp_table u_table (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .read_enable (read_enable),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .read_data   (read_data),
      .train_valid (train_valid),
      .train_entry (train_entry),
      .train_bits  (train_bits),
      .sweep_valid (sweep_valid),
      .sweep_word  (sweep_word)
    );

    // READ CHECK
    // An extra macro read changes no output, so it is caught only here. A macro reads only in the cycle
    // after its slot carried a load, accepted and not discarded by a flush, whose table entry lies in it.
    for (genvar m = 0; m < MACROS; m++) begin : g_read_check
      macro_reads_for_entry: assert property (@(posedge clk)
        !(disp_ld_valid[s] && disp_ready && !ret_flush
          && (disp_ld_pc[s*PC_BITS+8 +: 2] ^ disp_ld_pc[s*PC_BITS+18 +: 2] ^ disp_ld_pc[s*PC_BITS+28 +: 2]) == 2'(m))
        |=> !u_table.g_macro[m].u_sram.read_enable);
    end
  end

  // QUEUE STATE
  mdp_lq_state u_lq_state (
    .clk          (clk),
    .reset        (reset),
    .load_valid   (load_valid),
    .load_lq      (load_lq),
    .load_sq      (load_sq),
    .load_hash    (load_hash),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .retire_count (retire_loads),
    .flush_valid  (flush_valid),
    .flush_lq     (flush_lq),
    .head         (lq_head),
    .head_upper   (lq_head_upper),
    .live         (live),
    .valid_next   (valid_next),
    .pending_next (pending_next),
    .entry_hash   (entry_hash),
    .entry_sq     (entry_sq)
  );

  mdp_sq_state u_sq_state (
    .clk           (clk),
    .reset         (reset),
    .store_valid   (store_valid),
    .store_index   (store_index),
    .resolve_valid (store_pipe_valid),
    .resolve_sq    (store_pipe_sq),
    .retire_count  (retire_stores),
    .flush_valid   (flush_valid),
    .flush_sq      (flush_sq),
    .row_sq        (row_sq),
    .row_columns   (row_columns),
    .clear         (clear),
    .row_data      (row_data)
  );

  // WAIT MATRIX
  mdp_wait_matrix u_matrix (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (row_data),
    .clear        (clear),
    .valid_next   (valid_next),
    .pending_next (pending_next),
    .rdy_vec      (rdy_vec),
    .row_set      (row_set)
  );

  // VIOLATION DETECTION
  mdp_cam u_cam (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (load_pipe_valid),
    .write_lq     (load_pipe_lq),
    .write_addr   (load_pipe_addr),
    .write_mask   (load_pipe_mask),
    .search_valid (store_pipe_valid),
    .search_sq    (store_pipe_sq),
    .search_addr  (store_pipe_addr),
    .search_mask  (store_pipe_mask),
    .live         (live),
    .entry_sq     (entry_sq),
    .match        (match)
  );

  mdp_squash u_squash (
    .clk             (clk),
    .reset           (reset),
    .match           (match),
    .search_sq       (store_pipe_sq),
    .flush_valid     (flush_valid),
    .flush_lq        (flush_lq),
    .head_wrap       (lq_head[LQ_POS-1]),
    .head_upper      (lq_head_upper),
    .entry_hash      (entry_hash),
    .entry_sq        (entry_sq),
    .accept          (disp_ready),
    .ret_flush       (ret_flush),
    .ret_flush_lq    (ret_flush_lq),
    .squash_valid    (squash_valid),
    .squash_lq       (squash_lq),
    .squash_entry    (squash_entry),
    .squash_hit      (squash_hit),
    .squash_distance (squash_distance)
  );

  // TRAINING
  mdp_train u_train (
    .ctrl_enable     (ctrl_enable),
    .ctrl_train_off  (ctrl_train_off),
    .squash_valid    (squash_valid),
    .squash_entry    (squash_entry),
    .squash_hit      (squash_hit),
    .squash_distance (squash_distance),
    .train_valid     (train_valid),
    .train_entry     (train_entry),
    .train_bits      (train_bits)
  );

endmodule
