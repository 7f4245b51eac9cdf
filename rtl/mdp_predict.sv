// Dispatch pipeline of one load slot, from the PC hash to the rotated wait row.

module mdp_predict
  import mdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        disp_valid,
  input  logic [PC_BITS-1:0]          disp_pc,
  input  lq_pos_t                     disp_lq,
  input  sq_pos_t                     disp_sq,

  input  logic                        accept,
  input  logic                        group_accept,
  input  logic                        ctrl_enable,
  input  logic                        ctrl_force_wait,
  input  logic                        initial_pass,
  input  logic                        flush_valid,
  input  lq_pos_t                     flush_lq,

  output logic                        read_enable,
  output logic [1:0]                  read_macro,
  output logic [WORD_ADDR_BITS-1:0]   read_word,
  input  logic [MACROS*WORD_BITS-1:0] read_data,

  output logic                        load_valid,
  output lq_pos_t                     load_lq,
  output sq_pos_t                     load_sq,
  output logic [HASH_BITS-1:0]        load_hash,

  output logic                        row_valid,
  output logic [LQ_INDEX-1:0]         row_index,
  output sq_pos_t                     row_sq,
  output sq_columns_t                 row_columns
);

  logic                   capture_valid;
  logic [PC_BITS-1:0]     capture_pc;
  logic [HASH_BITS-1:0]   hash;
  lq_pos_t                capture_lq;
  sq_pos_t                capture_sq;

  logic                   select_valid;
  lq_pos_t                select_lq;
  sq_pos_t                select_sq;
  logic [1:0]             select_macro;
  logic                   select_half;
  logic                   select_use;     // vector is taken from the table
  logic                   select_force;
  logic [WORD_BITS-1:0]   select_word;
  logic [VECTOR_BITS-1:0] select_vector;

  logic                   rotate_valid;
  lq_pos_t                rotate_lq;
  sq_pos_t                rotate_sq;
  logic                   rotate_force;
  logic [VECTOR_BITS-1:0] rotate_vector;
  sq_columns_t            rotate_reversed;
  sq_columns_t            rotate_columns;

  logic                   write_valid;
  logic [LQ_INDEX-1:0]    write_index;
  sq_pos_t                write_sq;
  sq_columns_t            write_columns;

  function automatic sq_columns_t rotate_left(input sq_columns_t value, input int amount);
    return (value << amount) | (value >> (SQ_ENTRIES - amount));
  endfunction

  // CAPTURE (cycle D)
  // The PC is registered raw. With the hash in front of this register, the timing models' hold arcs
  // of disp_ld_pc missed the full adders' CON path that flat timing takes.
  always_ff @(posedge clk) begin
    if (reset || !accept) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_pc <= disp_pc;
    capture_lq <= disp_lq;
    capture_sq <= disp_sq;
  end

  // HASH AND TABLE READ (cycle D+1)
  assign hash = capture_pc[9:0] ^ capture_pc[19:10] ^ capture_pc[29:20] ^ {8'b0, capture_pc[31:30]};

  assign load_valid = capture_valid & group_accept;
  assign load_lq = capture_lq;
  assign load_sq = capture_sq;
  assign load_hash = hash;

  assign read_enable = load_valid;
  assign read_macro = hash[9:8];
  assign read_word = hash[7:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end
    else begin
      select_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_lq <= capture_lq;
    select_sq <= capture_sq;
    select_macro <= hash[9:8];
    select_half <= hash[0];
    select_use <= load_valid & ctrl_enable & ~initial_pass;
    select_force <= load_valid & ctrl_force_wait;
  end

  // MACRO AND HALF SELECT (cycle D+2)
  // Macros that did not read drive X in simulation, so the word is picked by a mux on the
  // registered macro number and the half is zeroed unless the table was read.
  always_comb begin
    case (select_macro)
      2'd0: select_word = read_data[0*WORD_BITS +: WORD_BITS];
      2'd1: select_word = read_data[1*WORD_BITS +: WORD_BITS];
      2'd2: select_word = read_data[2*WORD_BITS +: WORD_BITS];
      default: select_word = read_data[3*WORD_BITS +: WORD_BITS];
    endcase
  end

  always_comb begin
    select_vector = '0;
    if (select_use && select_half) begin
      select_vector = select_word[WORD_BITS-1:VECTOR_BITS];
    end
    else if (select_use) begin
      select_vector = select_word[VECTOR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end
    else begin
      rotate_valid <= select_valid & ~(flush_valid & lq_at_or_after(select_lq, flush_lq));
    end
  end

  always_ff @(posedge clk) begin
    rotate_lq <= select_lq;
    rotate_sq <= select_sq;
    rotate_force <= select_force;
    rotate_vector <= select_vector;
  end

  // ROTATE (cycle D+3)
  // Vector bit i goes to column (load SQ index - 1 - i) mod 48. Reversing the zero-padded vector
  // turns this into a left rotation by the load's SQ index, done in six binary steps.
  always_comb begin
    rotate_reversed = '0;
    for (int i = 0; i < VECTOR_BITS; i++) begin
      rotate_reversed[SQ_ENTRIES-1-i] = rotate_vector[i];
    end
  end

  always_comb begin
    rotate_columns = rotate_reversed;
    for (int b = 0; b < SQ_INDEX; b++) begin
      if (rotate_sq[b]) begin
        rotate_columns = rotate_left(rotate_columns, 1 << b);
      end
    end
    rotate_columns = rotate_columns | {SQ_ENTRIES{rotate_force}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= rotate_valid & ~(flush_valid & lq_at_or_after(rotate_lq, flush_lq));
    end
  end

  always_ff @(posedge clk) begin
    write_index <= rotate_lq[LQ_INDEX-1:0];
    write_sq <= rotate_sq;
    write_columns <= rotate_columns;
  end

  // ROW WRITE (cycle D+4)
  // A load freed in this cycle still writes its row. The LQ state clears its valid and pending bits
  // in the same cycle and the entry can't be dispatched again before the next, so the row is never read.
  assign row_valid = write_valid;
  assign row_index = write_index;
  assign row_sq = write_sq;
  assign row_columns = write_columns;

endmodule
