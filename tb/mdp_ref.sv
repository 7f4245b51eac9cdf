package mdp_ref_pkg;

  // SIZES
  localparam int LQ_ENTRIES = mdp_pkg::LQ_ENTRIES;
  localparam int LQ_POS = $clog2(LQ_ENTRIES) + 1;
  localparam int SQ_ENTRIES = 48;
  localparam int SQ_POS = 7;
  localparam int TABLE_ENTRIES = 1024;
  localparam int SWEEP_WORDS = 128;
  localparam int SWEEP_RESET = 1000000;

  typedef bit [LQ_POS-1:0] lq_pos_t;
  typedef bit [SQ_POS-1:0] sq_pos_t;
  typedef bit [SQ_ENTRIES-1:0] columns_t;
  typedef bit [LQ_ENTRIES-1:0] rows_t;

  // PORT BUNDLES
  typedef struct packed {
    bit                          rst_n;
    bit [3:0]                    disp_ld_valid;
    bit [3:0][31:0]              disp_ld_pc;
    bit [3:0][LQ_POS-1:0]        disp_ld_lq;
    bit [3:0][SQ_POS-1:0]        disp_ld_sq;
    bit [3:0]                    disp_st_valid;
    bit [3:0][SQ_POS-1:0]        disp_st_sq;
    bit                          csr_req;
    bit                          csr_write;
    bit [1:0]                    csr_addr;
    bit [31:0]                   csr_wdata;
    bit [2:0]                    ldp_valid;
    bit [2:0][LQ_POS-1:0]        ldp_lq;
    bit [2:0][36:0]              ldp_addr;
    bit [2:0][7:0]               ldp_mask;
    bit [1:0]                    stp_valid;
    bit [1:0][SQ_POS-1:0]        stp_sq;
    bit [1:0][36:0]              stp_addr;
    bit [1:0][7:0]               stp_mask;
    bit [2:0]                    ret_ld_count;
    bit [2:0]                    ret_st_count;
    bit                          ret_flush;
    bit [LQ_POS-1:0]             ret_flush_lq;
    bit [SQ_POS-1:0]             ret_flush_sq;
  } mdp_inputs_t;

  typedef struct packed {
    bit                          disp_ready;
    bit                          csr_ack;
    bit [31:0]                   csr_rdata;
    bit                          squash_valid;
    bit [LQ_POS-1:0]             squash_lq;
    bit [LQ_ENTRIES-1:0]         rdy_vec;
  } mdp_outputs_t;

  // POSITION ARITHMETIC
  function automatic int lq_index(lq_pos_t pos);
    return int'(pos[LQ_POS-2:0]);
  endfunction

  function automatic int lq_lin(lq_pos_t pos);
    return int'(pos[LQ_POS-1]) * LQ_ENTRIES + lq_index(pos);
  endfunction

  function automatic lq_pos_t lq_from_lin(int lin);
    lq_pos_t pos;
    lin = lin % (2 * LQ_ENTRIES);
    if (lin < 0) lin += 2 * LQ_ENTRIES;
    pos[LQ_POS-1] = (lin >= LQ_ENTRIES);
    pos[LQ_POS-2:0] = (LQ_POS-1)'(lin % LQ_ENTRIES);
    return pos;
  endfunction

  function automatic lq_pos_t lq_add(lq_pos_t pos, int count);
    return lq_from_lin(lq_lin(pos) + count);
  endfunction

  function automatic int lq_dist(lq_pos_t pos, lq_pos_t ref_pos);
    return (lq_lin(pos) - lq_lin(ref_pos) + 2 * LQ_ENTRIES) % (2 * LQ_ENTRIES);
  endfunction

  function automatic int sq_index(sq_pos_t pos);
    return int'(pos[5:0]);
  endfunction

  function automatic int sq_lin(sq_pos_t pos);
    return int'(pos[6]) * SQ_ENTRIES + sq_index(pos);
  endfunction

  function automatic sq_pos_t sq_from_lin(int lin);
    sq_pos_t pos;
    lin = lin % (2 * SQ_ENTRIES);
    if (lin < 0) lin += 2 * SQ_ENTRIES;
    pos[6] = (lin >= SQ_ENTRIES);
    pos[5:0] = 6'(lin % SQ_ENTRIES);
    return pos;
  endfunction

  function automatic sq_pos_t sq_add(sq_pos_t pos, int count);
    return sq_from_lin(sq_lin(pos) + count);
  endfunction

  function automatic int sq_dist(sq_pos_t pos, sq_pos_t ref_pos);
    return (sq_lin(pos) - sq_lin(ref_pos) + 2 * SQ_ENTRIES) % (2 * SQ_ENTRIES);
  endfunction

  function automatic bit [9:0] pc_hash(bit [31:0] pc);
    return pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ {8'b0, pc[31:30]};
  endfunction

  // Bit i of a stored vector names the store i+1 positions older than the load.
  function automatic columns_t rotate(bit [31:0] vector, sq_pos_t load_sq);
    columns_t columns = '0;
    for (int i = 0; i < 32; i++)
      if (vector[i]) columns[(sq_index(load_sq) - 1 - i + 2 * SQ_ENTRIES) % SQ_ENTRIES] = 1'b1;
    return columns;
  endfunction

  // Columns of the positions from head up to, not including, limit.
  function automatic columns_t sq_window(sq_pos_t head, sq_pos_t limit);
    columns_t columns = '0;
    int span = sq_dist(limit, head);
    if (span > SQ_ENTRIES) span = SQ_ENTRIES;
    for (int k = 0; k < span; k++)
      columns[(sq_index(head) + k) % SQ_ENTRIES] = 1'b1;
    return columns;
  endfunction

  // Columns at or after first, for a queue whose oldest entry is head.
  function automatic columns_t sq_at_or_after(sq_pos_t head, sq_pos_t first);
    columns_t columns = '0;
    int start = sq_dist(first, head);
    for (int k = start; k < SQ_ENTRIES; k++)
      columns[(sq_index(head) + k) % SQ_ENTRIES] = 1'b1;
    return columns;
  endfunction

  function automatic rows_t lq_window(lq_pos_t head, int count);
    rows_t rows = '0;
    for (int k = 0; k < count && k < LQ_ENTRIES; k++)
      rows[(lq_index(head) + k) % LQ_ENTRIES] = 1'b1;
    return rows;
  endfunction

  function automatic rows_t lq_at_or_after(lq_pos_t head, lq_pos_t first);
    rows_t rows = '0;
    int start = lq_dist(first, head);
    for (int k = start; k < LQ_ENTRIES; k++)
      rows[(lq_index(head) + k) % LQ_ENTRIES] = 1'b1;
    return rows;
  endfunction

  function automatic int popcount32(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) count += int'(value[i]);
    return count;
  endfunction

  // A counter stops at all ones.
  function automatic bit [31:0] saturating_add(bit [31:0] value, int count);
    longint sum = longint'(value) + longint'(count);
    if (sum > longint'(32'hffff_ffff)) return 32'hffff_ffff;
    return 32'(sum);
  endfunction

  // REFERENCE MODEL
  // One call of step() per rising edge, with the port inputs of the cycle that the edge ends.
  // After the call, out holds the outputs of the next cycle.
  class mdp_ref;

    // reset synchroniser
    bit           sync_first;
    bit           sync_second;
    int           known_edges;
    bit           judged;

    mdp_outputs_t out;
    mdp_inputs_t  captured;

    // queue state
    lq_pos_t      lq_head;
    sq_pos_t      sq_head;
    rows_t        load_valid;
    rows_t        load_pending;
    rows_t        load_executed;
    bit           load_wrap [LQ_ENTRIES];
    sq_pos_t      load_sq [LQ_ENTRIES];
    bit [9:0]     load_hash [LQ_ENTRIES];
    bit [36:0]    load_addr [LQ_ENTRIES];
    bit [7:0]     load_mask [LQ_ENTRIES];
    columns_t     row [LQ_ENTRIES];
    columns_t     unresolved;

    // dispatch pipeline, stage k holds loads applied k+1 edges ago
    bit           pipe_valid [3][4];
    int           pipe_index [3][4];
    columns_t     pipe_wait [3][4];
    sq_pos_t      pipe_sq [3][4];

    // violation path
    rows_t        match [2];
    sq_pos_t      match_sq [2];
    bit [9:0]     squash_hash;
    bit [31:0]    squash_bits;
    bit           train_valid;
    bit           train_stopped;  // a squash that would train, stopped by CTRL.train_off
    bit [9:0]     train_hash;
    bit [31:0]    train_bits;

    // registers and sweep
    bit           ctrl_enable;
    bit           ctrl_force_wait;
    bit           ctrl_train_off;
    bit [23:0]    sweep_interval;
    bit           sweep_active;
    bit           sweep_initial;
    int           sweep_word;
    int           sweep_count;
    int           csr_state;
    bit           csr_write_q;
    bit [1:0]     csr_addr_q;
    bit [31:0]    csr_wdata_q;
    bit           csr_training_changed;  // the CTRL write under way changes enable or train_off

    // counters, with the rows written last cycle that the next edge counts
    bit [31:0]    squash_count;
    bit [31:0]    wait_count;
    int           rows_to_count;

    bit [31:0]    table_word [TABLE_ENTRIES];

    // +inject name of a fault planted in the model itself, to show that the compare sees it
    string        fault;

    // clock gates that open at the edge of the last step, by row or by copy and macro
    bit           in_reset;
    rows_t        matrix_gate;
    rows_t        cam_gate;
    bit [3:0]     read_gate [4];
    bit [3:0]     write_gate [4];

    // event counters for the bench
    longint       cycle;
    longint       row_writes;
    longint       squashes;
    longint       train_writes;
    longint       trainings_stopped;
    longint       trainings_stopped_in_pass;
    longint       train_sweep_collisions;
    longint       train_sweep_same_word;
    longint       sweep_steps;
    longint       sweep_passes;
    longint       trained_bits_swept;
    longint       read_train_same_word;
    longint       read_sweep_same_word;
    longint       loads_read_during_initial;
    longint       last_initial_write_cycle;
    longint       csr_reads [4];
    longint       csr_writes [4];
    longint       rows_counted;
    longint       rows_counted_then_flushed;
    longint       macro_reads [4][4];
    longint       macro_writes [4][4];
    longint       openings_in_reset;

    // meetings of two events in one port cycle
    longint       retire_with_flush;
    longint       resolve_with_flush;
    longint       execute_with_flush;
    longint       bypass_matches;
    longint       split_resolves;
    longint       split_matches;
    longint       pipes_matching_apart;
    longint       squashes_flushed;
    longint       rows_cleared_at_write;
    longint       ctrl_writes_at_dispatch;
    longint       ctrl_writes_at_squash;
    longint       full_groups;
    longint       counter_writes_at_event;
    longint       counter_reads_at_event;
    longint       counter_events_saturated;

    function new();
      sync_first = 1'b0;
      sync_second = 1'b0;
      known_edges = 0;
      judged = 1'b0;
      in_reset = 1'b0;
      cycle = 0;
      fault = "";
      for (int i = 0; i < TABLE_ENTRIES; i++) table_word[i] = '0;
      clear_counters();
      reset_state();
    endfunction

    function void clear_counters();
      row_writes = 0;
      squashes = 0;
      train_writes = 0;
      trainings_stopped = 0;
      trainings_stopped_in_pass = 0;
      train_sweep_collisions = 0;
      train_sweep_same_word = 0;
      sweep_steps = 0;
      sweep_passes = 0;
      trained_bits_swept = 0;
      read_train_same_word = 0;
      read_sweep_same_word = 0;
      loads_read_during_initial = 0;
      last_initial_write_cycle = -1;
      retire_with_flush = 0;
      resolve_with_flush = 0;
      execute_with_flush = 0;
      bypass_matches = 0;
      split_resolves = 0;
      split_matches = 0;
      pipes_matching_apart = 0;
      squashes_flushed = 0;
      rows_cleared_at_write = 0;
      ctrl_writes_at_dispatch = 0;
      ctrl_writes_at_squash = 0;
      full_groups = 0;
      rows_counted = 0;
      rows_counted_then_flushed = 0;
      counter_writes_at_event = 0;
      counter_reads_at_event = 0;
      counter_events_saturated = 0;
      for (int a = 0; a < 4; a++) begin
        csr_reads[a] = 0;
        csr_writes[a] = 0;
      end
      openings_in_reset = 0;
      for (int s = 0; s < 4; s++)
        for (int m = 0; m < 4; m++) begin
          macro_reads[s][m] = 0;
          macro_writes[s][m] = 0;
        end
    endfunction

    // The tables are not reset. The initial pass clears every word before a read is used, so zero stands in.
    function void reset_state();
      out = '0;
      captured = '0;
      lq_head = '0;
      sq_head = '0;
      load_valid = '0;
      load_pending = '0;
      load_executed = '0;
      for (int r = 0; r < LQ_ENTRIES; r++) begin
        load_wrap[r] = 1'b0;
        load_sq[r] = '0;
        load_hash[r] = '0;
        load_addr[r] = '0;
        load_mask[r] = '0;
        row[r] = '0;
      end
      unresolved = '0;
      for (int k = 0; k < 3; k++)
        for (int s = 0; s < 4; s++) begin
          pipe_valid[k][s] = 1'b0;
          pipe_index[k][s] = 0;
          pipe_wait[k][s] = '0;
          pipe_sq[k][s] = '0;
        end
      match[0] = '0;
      match[1] = '0;
      match_sq[0] = '0;
      match_sq[1] = '0;
      squash_hash = '0;
      squash_bits = '0;
      train_valid = 1'b0;
      train_stopped = 1'b0;
      train_hash = '0;
      train_bits = '0;
      ctrl_enable = 1'b1;
      ctrl_force_wait = 1'b0;
      if (fault != "train_off_reset_model") ctrl_train_off = 1'b0;
      sweep_interval = 24'(SWEEP_RESET);
      sweep_active = 1'b0;
      sweep_initial = 1'b1;
      sweep_word = 0;
      sweep_count = 0;
      csr_state = 0;
      csr_write_q = 1'b0;
      csr_addr_q = '0;
      csr_wdata_q = '0;
      csr_training_changed = 1'b0;
      squash_count = '0;
      wait_count = '0;
      rows_to_count = 0;
      for (int i = 0; i < TABLE_ENTRIES; i++) table_word[i] = '0;
    endfunction

    function bit [31:0] csr_value(bit [1:0] addr);
      case (addr)
        2'd0: return {29'b0, ctrl_train_off && fault != "ctrl_bit2_model", ctrl_force_wait, ctrl_enable};
        2'd1: return {8'b0, sweep_interval};
        2'd2: return squash_count;
        default: return wait_count;
      endcase
    endfunction

    // GATE OPENINGS
    // The openings at this edge follow from the state and the inputs captured before it, so they are
    // taken before the state moves. The first edge of an internal reset still applies that capture.
    function void predict_gates();
      lq_pos_t  lq_head_next = lq_add(lq_head, int'(captured.ret_ld_count));
      sq_pos_t  sq_head_next = sq_add(sq_head, int'(captured.ret_st_count));
      rows_t    freed = '0;
      bit       clear_any = (captured.stp_valid != 0) || (captured.ret_st_count != 0);
      bit [9:0] entry;

      if (captured.ret_flush) begin
        freed = lq_at_or_after(lq_head_next, captured.ret_flush_lq);
        if (sq_at_or_after(sq_head_next, captured.ret_flush_sq) != 0) clear_any = 1'b1;
      end

      // matrix rows: a row write, or a clear while the row is waiting
      for (int r = 0; r < LQ_ENTRIES; r++)
        matrix_gate[r] = clear_any && load_valid[r] && !load_pending[r] && (row[r] != '0);
      for (int s = 0; s < 4; s++)
        if (pipe_valid[2][s]) matrix_gate[pipe_index[2][s]] = 1'b1;

      // CAM rows: a load-pipe access that the same flush does not free
      cam_gate = '0;
      for (int q = 0; q < 3; q++)
        if (captured.ldp_valid[q] && lq_index(captured.ldp_lq[q]) < LQ_ENTRIES && !freed[lq_index(captured.ldp_lq[q])])
          cam_gate[lq_index(captured.ldp_lq[q])] = 1'b1;

      // SRAM ports: one read per load, the training write in one macro, a sweep step in all
      for (int s = 0; s < 4; s++) begin
        read_gate[s] = '0;
        write_gate[s] = '0;
        if (captured.disp_ld_valid[s]) begin
          entry = pc_hash(captured.disp_ld_pc[s]);
          read_gate[s][entry[9:8]] = 1'b1;
        end
        if (train_valid) write_gate[s][train_hash[9:8]] = 1'b1;
        else if (sweep_active) write_gate[s] = '1;
        for (int m = 0; m < 4; m++) begin
          macro_reads[s][m] += longint'(read_gate[s][m]);
          macro_writes[s][m] += longint'(write_gate[s][m]);
        end
      end
    endfunction

    function int gate_count();
      int count = $countones(matrix_gate) + $countones(cam_gate);
      for (int s = 0; s < 4; s++) count += $countones(read_gate[s]) + $countones(write_gate[s]);
      return count;
    endfunction

    function void close_gates();
      matrix_gate = '0;
      cam_gate = '0;
      for (int s = 0; s < 4; s++) begin
        read_gate[s] = '0;
        write_gate[s] = '0;
      end
    endfunction

    function void step(mdp_inputs_t in);
      bit reset_edge = !sync_second;
      if (reset_edge) begin
        if (in_reset) begin
          close_gates();
        end else begin
          predict_gates();
          if (judged) openings_in_reset += gate_count();
        end
        reset_state();
        if (known_edges >= 2) judged = 1'b1;
      end else begin
        predict_gates();
        advance(in);
      end
      in_reset = reset_edge;
      sync_second = sync_first;
      sync_first = in.rst_n;
      if (known_edges < 2) known_edges++;
      cycle++;
    endfunction

    function void advance(mdp_inputs_t in);
      bit          ready_now = out.disp_ready;
      lq_pos_t     lq_head_next;
      sq_pos_t     sq_head_next;
      rows_t       retired_loads;
      rows_t       freed_loads;
      rows_t       gone;
      columns_t    clears;
      columns_t    new_stores;
      columns_t    group_wait [4];
      rows_t       match_next [2];
      rows_t       candidates;
      bit          squash_next;
      lq_pos_t     squash_pos_next;
      bit [9:0]    squash_hash_next;
      bit [31:0]   squash_bits_next;
      bit          train_now;
      bit          sweep_held;
      bit          train_off_now;
      bit          sweep_write_now;
      rows_t       zero_rows;
      bit          squash_on_port = out.squash_valid;
      int          rows_counted_now = rows_to_count;
      int          rows_set = 0;
      bit [31:0]   squash_count_next;
      bit [31:0]   wait_count_next;

      // retire, then flush, of last cycle's port
      lq_head_next = lq_add(lq_head, int'(captured.ret_ld_count));
      sq_head_next = sq_add(sq_head, int'(captured.ret_st_count));
      retired_loads = lq_window(lq_head, int'(captured.ret_ld_count));
      clears = '0;
      for (int k = 0; k < int'(captured.ret_st_count); k++)
        clears[(sq_index(sq_head) + k) % SQ_ENTRIES] = 1'b1;
      freed_loads = '0;
      if (captured.ret_flush) begin
        freed_loads = lq_at_or_after(lq_head_next, captured.ret_flush_lq);
        clears |= sq_at_or_after(sq_head_next, captured.ret_flush_sq);
      end
      for (int p = 0; p < 2; p++)
        if (captured.stp_valid[p]) clears[sq_index(captured.stp_sq[p])] = 1'b1;
      gone = retired_loads | freed_loads;
      if (captured.ret_flush && (captured.ret_ld_count != 0 || captured.ret_st_count != 0)) retire_with_flush++;
      for (int p = 0; p < 2; p++)
        if (captured.stp_valid[p] && captured.ret_flush &&
            sq_dist(captured.stp_sq[p], sq_head_next) >= sq_dist(captured.ret_flush_sq, sq_head_next))
          resolve_with_flush++;
      for (int q = 0; q < 3; q++)
        if (captured.ldp_valid[q] && freed_loads[lq_index(captured.ldp_lq[q])]) execute_with_flush++;
      if (captured.disp_ld_valid == 4'hf) full_groups++;

      // table reads of the group applied now, ahead of this edge's writes
      for (int s = 0; s < 4; s++) begin
        group_wait[s] = '0;
        if (captured.disp_ld_valid[s]) begin
          bit [9:0] entry = pc_hash(captured.disp_ld_pc[s]);
          bit [31:0] vector = table_word[entry];
          if (sweep_initial) begin
            vector = '0;
            loads_read_during_initial++;
          end
          if (train_valid && (train_hash[9:1] == entry[9:1])) read_train_same_word++;
          if (sweep_active && !train_valid && (int'(entry[7:1]) == sweep_word)) read_sweep_same_word++;
          if (ctrl_force_wait) group_wait[s] = '1;
          else if (ctrl_enable) group_wait[s] = rotate(vector, captured.disp_ld_sq[s]);
        end
      end

      // training write
      train_now = train_valid;
      if (train_now) begin
        table_word[train_hash] |= train_bits;
        train_writes++;
        if (sweep_active) train_sweep_collisions++;
        if (sweep_active && (int'(train_hash[7:1]) == sweep_word)) train_sweep_same_word++;
      end
      if (train_stopped) begin
        trainings_stopped++;
        if (sweep_active) trainings_stopped_in_pass++;
      end
      sweep_held = train_now || (fault == "sweep_held_model" && train_stopped);

      // sweep step
      sweep_write_now = (csr_state == 1) && csr_write_q && (csr_addr_q == 2'd1);
      if (sweep_active) begin
        if (!sweep_held) begin
          for (int i = 0; i < TABLE_ENTRIES; i++)
            if (((i >> 1) & 127) == sweep_word) begin
              trained_bits_swept += popcount32(table_word[i]);
              table_word[i] = '0;
            end
          sweep_steps++;
          if (sweep_word == SWEEP_WORDS - 1) begin
            if (sweep_initial) last_initial_write_cycle = cycle;
            sweep_active = 1'b0;
            sweep_initial = 1'b0;
            sweep_word = 0;
            sweep_count = 0;
            sweep_passes++;
          end else begin
            sweep_word++;
          end
        end
      end else if (sweep_initial) begin
        // issued in the first cycle after reset, so the first write is one edge later
        sweep_active = 1'b1;
        sweep_word = 0;
      end else if (sweep_write_now) begin
        sweep_count = 0;
      end else if (sweep_interval != 0) begin
        if (sweep_count >= int'(sweep_interval) - 1) begin
          sweep_active = 1'b1;
          sweep_word = 0;
          sweep_count = 0;
        end else begin
          sweep_count++;
        end
      end

      // CAM search of the stores captured last cycle, with the load-pipe bypass.
      // A load on a load pipe in the store's cycle is compared with its new address only, also when it replays.
      for (int p = 0; p < 2; p++) begin
        match_next[p] = '0;
        if (captured.stp_valid[p]) begin
          int store_dist = sq_dist(captured.stp_sq[p], sq_head);
          for (int r = 0; r < LQ_ENTRIES; r++) begin
            bit on_pipe = 1'b0;
            bit hit = 1'b0;
            for (int q = 0; q < 3; q++)
              if (captured.ldp_valid[q] && (lq_index(captured.ldp_lq[q]) == r)) begin
                on_pipe = 1'b1;
                if ((captured.ldp_addr[q] == captured.stp_addr[p]) && ((captured.ldp_mask[q] & captured.stp_mask[p]) != 0))
                  hit = 1'b1;
              end
            if (!on_pipe && load_executed[r] && (load_addr[r] == captured.stp_addr[p]) &&
                ((load_mask[r] & captured.stp_mask[p]) != 0))
              hit = 1'b1;
            if (hit && load_valid[r] && !gone[r] && (sq_dist(load_sq[r], sq_head) > store_dist)) begin
              match_next[p][r] = 1'b1;
              if (on_pipe) bypass_matches++;
            end
          end
        end
      end
      if (captured.stp_valid == 2'b11 && captured.stp_sq[0] == captured.stp_sq[1]) begin
        split_resolves++;
        if ((match_next[0] | match_next[1]) != 0) split_matches++;
      end
      if (match_next[0] != 0 && match_next[1] != 0 && match_next[0] != match_next[1]) pipes_matching_apart++;

      // squash pick from last cycle's matches
      candidates = (match[0] | match[1]) & ~freed_loads;
      if (ready_now && in.ret_flush)
        candidates &= ~lq_at_or_after(lq_add(lq_head_next, int'(in.ret_ld_count)), in.ret_flush_lq);
      squash_next = 1'b0;
      squash_pos_next = '0;
      squash_hash_next = '0;
      squash_bits_next = '0;
      // oldest match dropped by a flush
      for (int k = 0; k < LQ_ENTRIES; k++) begin
        int r = (lq_index(lq_head) + k) % LQ_ENTRIES;
        if (match[0][r] || match[1][r]) begin
          if (!candidates[r]) squashes_flushed++;
          break;
        end
      end
      for (int k = 0; k < LQ_ENTRIES && !squash_next; k++) begin
        int r = (lq_index(lq_head) + k) % LQ_ENTRIES;
        if (candidates[r]) begin
          squash_next = 1'b1;
          squash_pos_next = {load_wrap[r], (LQ_POS-1)'(r)};
          squash_hash_next = load_hash[r];
          for (int p = 0; p < 2; p++)
            if (match[p][r]) begin
              int distance = sq_dist(load_sq[r], match_sq[p]);
              if (distance >= 1 && distance <= 32) squash_bits_next[distance-1] = 1'b1;
            end
        end
      end

      // row writes at D+4, then every column clear.
      // A load freed by a flush on the port in D+3 loses its row, but its row write is still counted.
      for (int s = 0; s < 4; s++)
        if (pipe_valid[2][s]) begin
          int r = pipe_index[2][s];
          columns_t written = pipe_wait[2][s] & unresolved & sq_window(sq_head, pipe_sq[2][s]);
          if ((written & ~clears) != 0) begin
            rows_set++;
            if (freed_loads[r]) rows_counted_then_flushed++;
          end
          if (!freed_loads[r]) begin
            if ((written & clears) != 0) rows_cleared_at_write++;
            row[r] = written & ~clears;
            load_pending[r] = 1'b0;
            row_writes++;
          end
        end
      rows_counted += rows_set;
      for (int r = 0; r < LQ_ENTRIES; r++) row[r] &= ~clears;

      // store state
      new_stores = '0;
      for (int s = 0; s < 4; s++)
        if (captured.disp_st_valid[s]) new_stores[sq_index(captured.disp_st_sq[s])] = 1'b1;
      unresolved = (unresolved & ~clears) | new_stores;
      sq_head = sq_head_next;

      // load state: clears first, then CAM writes, then dispatch
      load_valid &= ~gone;
      load_pending &= ~gone;
      load_executed &= ~gone;
      for (int q = 0; q < 3; q++)
        if (captured.ldp_valid[q]) begin
          int r = lq_index(captured.ldp_lq[q]);
          if (!gone[r]) begin
            load_executed[r] = 1'b1;
            load_addr[r] = captured.ldp_addr[q];
            load_mask[r] = captured.ldp_mask[q];
          end
        end
      for (int s = 0; s < 4; s++)
        if (captured.disp_ld_valid[s]) begin
          int r = lq_index(captured.disp_ld_lq[s]);
          load_valid[r] = 1'b1;
          load_pending[r] = 1'b1;
          load_executed[r] = 1'b0;
          load_wrap[r] = captured.disp_ld_lq[s][LQ_POS-1];
          load_sq[r] = captured.disp_ld_sq[s];
          load_hash[r] = pc_hash(captured.disp_ld_pc[s]);
        end
      lq_head = lq_head_next;

      // dispatch pipeline advance, dropping freed loads
      for (int s = 0; s < 4; s++) begin
        pipe_valid[2][s] = pipe_valid[1][s] && !freed_loads[pipe_index[1][s]];
        pipe_index[2][s] = pipe_index[1][s];
        pipe_wait[2][s] = pipe_wait[1][s];
        pipe_sq[2][s] = pipe_sq[1][s];
        pipe_valid[1][s] = pipe_valid[0][s] && !freed_loads[pipe_index[0][s]];
        pipe_index[1][s] = pipe_index[0][s];
        pipe_wait[1][s] = pipe_wait[0][s];
        pipe_sq[1][s] = pipe_sq[0][s];
        pipe_valid[0][s] = captured.disp_ld_valid[s];
        pipe_index[0][s] = lq_index(captured.disp_ld_lq[s]);
        pipe_wait[0][s] = group_wait[s];
        pipe_sq[0][s] = captured.disp_ld_sq[s];
      end

      // training register from the squash on the port now, under the CTRL bits of this cycle
      train_off_now = ctrl_train_off;
      if (fault == "train_off_model") train_off_now = 1'b0;
      if (fault == "train_off_early_model" && csr_state == 1 && csr_write_q && csr_addr_q == 2'd0)
        train_off_now = csr_wdata_q[2];
      train_valid = out.squash_valid && ctrl_enable && !train_off_now && (squash_bits != 0);
      train_stopped = out.squash_valid && ctrl_enable && train_off_now && (squash_bits != 0);
      train_hash = squash_hash;
      train_bits = squash_bits;

      // squash and match registers
      out.squash_valid = squash_next;
      out.squash_lq = squash_pos_next;
      squash_hash = squash_hash_next;
      squash_bits = squash_bits_next;
      if (squash_next) squashes++;
      for (int p = 0; p < 2; p++) begin
        match[p] = match_next[p];
        match_sq[p] = captured.stp_sq[p];
      end

      // counters: the squash on the port now and the rows written in the last cycle
      squash_count_next = saturating_add(squash_count, int'(squash_on_port));
      wait_count_next = saturating_add(wait_count, rows_counted_now);
      if (longint'(squash_count) + longint'(squash_on_port) > longint'(32'hffff_ffff)) counter_events_saturated++;
      if (longint'(wait_count) + longint'(rows_counted_now) > longint'(32'hffff_ffff)) counter_events_saturated++;

      // register port
      out.csr_ack = 1'b0;
      out.csr_rdata = '0;
      case (csr_state)
        0: if (in.csr_req && ready_now) begin
             csr_write_q = in.csr_write;
             csr_addr_q = in.csr_addr;
             csr_wdata_q = in.csr_wdata;
             csr_state = 1;
           end
        1: begin
             if (csr_write_q && csr_addr_q == 2'd0 &&
                 (captured.disp_ld_valid != 0 || (ready_now && !in.ret_flush && in.disp_ld_valid != 0)))
               ctrl_writes_at_dispatch++;
             csr_training_changed = csr_write_q && csr_addr_q == 2'd0 &&
                                    (csr_wdata_q[0] != ctrl_enable || csr_wdata_q[2] != ctrl_train_off);
             if (csr_training_changed && squash_on_port) ctrl_writes_at_squash++;
             if (csr_addr_q == 2'd2 && squash_on_port) begin
               if (csr_write_q) counter_writes_at_event++;
               else counter_reads_at_event++;
             end
             if (csr_addr_q == 2'd3 && rows_counted_now != 0) begin
               if (csr_write_q) counter_writes_at_event++;
               else counter_reads_at_event++;
             end
             out.csr_ack = 1'b1;
             if (csr_write_q) begin
               csr_writes[csr_addr_q]++;
               case (csr_addr_q)
                 2'd0: begin
                   ctrl_enable = csr_wdata_q[0];
                   ctrl_force_wait = csr_wdata_q[1];
                   ctrl_train_off = csr_wdata_q[2];
                 end
                 2'd1: sweep_interval = csr_wdata_q[23:0];
                 2'd2: squash_count_next = csr_wdata_q;
                 default: wait_count_next = csr_wdata_q;
               endcase
               out.csr_rdata = (csr_addr_q >= 2'd2) ? csr_wdata_q : csr_value(csr_addr_q);
             end else begin
               csr_reads[csr_addr_q]++;
               out.csr_rdata = csr_value(csr_addr_q);
             end
             csr_state = 2;
           end
        2: begin
             if (csr_training_changed && squash_on_port) ctrl_writes_at_squash++;
             csr_state = 3;
           end
        default: csr_state = 0;
      endcase
      squash_count = squash_count_next;
      wait_count = wait_count_next;
      rows_to_count = rows_set;

      // ready vector from the state after this edge
      zero_rows = '0;
      for (int r = 0; r < LQ_ENTRIES; r++) zero_rows[r] = (row[r] == '0);
      out.rdy_vec = load_valid & ~load_pending & zero_rows;
      out.disp_ready = 1'b1;

      // capture this cycle's port
      captured = '0;
      if (ready_now) begin
        captured.ldp_valid = in.ldp_valid;
        captured.ldp_lq = in.ldp_lq;
        captured.ldp_addr = in.ldp_addr;
        captured.ldp_mask = in.ldp_mask;
        captured.stp_valid = in.stp_valid;
        captured.stp_sq = in.stp_sq;
        captured.stp_addr = in.stp_addr;
        captured.stp_mask = in.stp_mask;
        captured.ret_ld_count = in.ret_ld_count;
        captured.ret_st_count = in.ret_st_count;
        captured.ret_flush = in.ret_flush;
        captured.ret_flush_lq = in.ret_flush_lq;
        captured.ret_flush_sq = in.ret_flush_sq;
        if (!in.ret_flush) begin
          captured.disp_ld_valid = in.disp_ld_valid;
          captured.disp_ld_pc = in.disp_ld_pc;
          captured.disp_ld_lq = in.disp_ld_lq;
          captured.disp_ld_sq = in.disp_ld_sq;
          captured.disp_st_valid = in.disp_st_valid;
          captured.disp_st_sq = in.disp_st_sq;
        end
      end
    endfunction

  endclass

endpackage
