package mdp_bench_pkg;

  import mdp_ref_pkg::*;

  localparam int OP_WAITING = 0;
  localparam int OP_LIVE = 1;
  localparam int OP_RETIRED = 2;
  localparam int OP_FLUSHED = 3;
  localparam int OP_DISCARDED = 4;

  // ERROR COUNT
  class bench_log;
    static int errors = 0;
    static longint cycle = 0;
    static function void fail(string text);
      errors++;
      $error("cycle %0d: %s", cycle, text);
    endfunction
  endclass

  function automatic int urand(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int lq_lin_wrap(int lin);
    return ((lin % (2 * LQ_ENTRIES)) + 2 * LQ_ENTRIES) % (2 * LQ_ENTRIES);
  endfunction

  function automatic int sq_lin_wrap(int lin);
    return ((lin % (2 * SQ_ENTRIES)) + 2 * SQ_ENTRIES) % (2 * SQ_ENTRIES);
  endfunction

  function automatic int lq_span(int lin, int ref_lin);
    return lq_lin_wrap(lin - ref_lin);
  endfunction

  function automatic int sq_span(int lin, int ref_lin);
    return sq_lin_wrap(lin - ref_lin);
  endfunction

  // wrap bit of a linear position
  function automatic bit lq_pass(int lin);
    return lin >= LQ_ENTRIES;
  endfunction

  function automatic bit sq_pass(int lin);
    return lin >= SQ_ENTRIES;
  endfunction

  // ONE LOAD OR STORE OF THE PROGRAM
  class mdp_op;
    static int next_id = 0;

    int        id;
    bit        is_load;
    bit [31:0] pc;
    bit [36:0] addr;
    bit [7:0]  mask;
    bit        split;           // resolved as two halves on both store pipes
    bit [36:0] addr_high;
    bit [7:0]  mask_high;
    int        exec_delay;      // earliest execution after dispatch, -1 never executed
    int        replay_delay;    // second execution this many cycles after the first, -1 none
    bit [36:0] replay_addr;
    bit [7:0]  replay_mask;
    longint    replay_at;       // directed second execution, -1 none
    int        pipe;            // load pipe of a directed replay, store pipe of a directed resolve, -1 any
    bit        exec_on_ready;
    int        resolve_delay;   // -1 retired unresolved, -2 resolved only at resolve_at
    longint    exec_at;
    longint    resolve_at;
    int        slot;            // -1 any dispatch slot
    bit        group_end;
    bit        hold_retire;

    int        lq;              // linear positions
    int        sq;
    int        state;
    longint    disp_cycle;
    longint    exec_cycle;
    longint    replay_cycle;
    int        replay_pipe;
    longint    resolve_cycle;
    int        resolve_pipe;
    longint    retire_cycle;
    longint    ready_cycle;
    longint    squash_cycle;
    longint    end_cycle;

    function new(bit load);
      id = next_id++;
      is_load = load;
      pc = '0;
      addr = '0;
      mask = 8'hff;
      split = 1'b0;
      addr_high = '0;
      mask_high = '0;
      exec_delay = 0;
      replay_delay = -1;
      replay_addr = '0;
      replay_mask = '0;
      replay_at = -1;
      pipe = -1;
      exec_on_ready = 1'b1;
      resolve_delay = 1;
      exec_at = -1;
      resolve_at = -1;
      slot = -1;
      group_end = 1'b0;
      hold_retire = 1'b0;
      lq = 0;
      sq = 0;
      clear_results();
    endfunction

    function void clear_results();
      state = OP_WAITING;
      disp_cycle = -1;
      exec_cycle = -1;
      replay_cycle = -1;
      replay_pipe = -1;
      resolve_cycle = -1;
      resolve_pipe = -1;
      retire_cycle = -1;
      ready_cycle = -1;
      squash_cycle = -1;
      end_cycle = -1;
    endfunction

    function mdp_op copy();
      mdp_op twin = new(is_load);
      twin.pc = pc;
      twin.addr = addr;
      twin.mask = mask;
      twin.split = split;
      twin.addr_high = addr_high;
      twin.mask_high = mask_high;
      twin.exec_delay = exec_delay;
      twin.replay_delay = replay_delay;
      twin.replay_addr = replay_addr;
      twin.replay_mask = replay_mask;
      twin.exec_on_ready = exec_on_ready;
      twin.resolve_delay = (resolve_delay == -2) ? 1 : resolve_delay;
      twin.hold_retire = 1'b0;
      return twin;
    endfunction
  endclass

  // CORE MODEL
  // Plays the core: rename, the load and store pipes, the ROB and the register port, keeping the interface rules.
  class mdp_driver;

    mdp_op     program_queue [$];
    mdp_op     lq_slot [LQ_ENTRIES];
    mdp_op     sq_slot [SQ_ENTRIES];
    int        lq_head;
    int        lq_tail;
    int        sq_head;
    int        sq_tail;
    longint    now;
    bit        running;

    // knobs
    bit        dispatch_hold;
    bit        retire_hold;
    int        retire_loads_max;
    int        retire_stores_max;
    int        retire_percent;
    int        load_pipes;
    int        store_pipes;
    int        min_load_age;
    bit        random_slots;
    bit        random_pipes;
    int        squash_flush_percent;
    int        random_flush_percent;
    bit        refetch;
    bit        dispatch_on_flush;
    bit        garbage_when_idle;
    int        resolve_skip_percent;
    string     inject;

    // directed flush for the next planned cycle
    bit        flush_request;
    int        flush_request_lq;
    int        flush_request_sq;

    // register port
    bit        csr_queue_write [$];
    bit [1:0]  csr_queue_addr [$];
    bit [31:0] csr_queue_wdata [$];
    int        csr_phase;       // 0 idle, 1 request held, 2 low after ack
    int        csr_held;
    bit        csr_no_gap;      // next request in the cycle after csr_ack, against the core's rule
    longint    csr_done_cycle;
    bit        csr_write;
    bit [1:0]  csr_addr;
    bit [31:0] csr_wdata;
    bit [31:0] csr_last_rdata;
    bit [31:0] csr_seen_rdata;
    longint    csr_done;

    // statistics
    longint    loads_dispatched;
    longint    stores_dispatched;
    longint    flushes;
    longint    squash_flushes;
    longint    discarded_groups;
    longint    resets_seen;
    longint    replays;
    longint    replays_at_resolve;
    longint    replays_old_overlap;
    longint    replays_new_overlap;
    longint    lq_full_cycles;
    longint    sq_full_cycles;
    longint    reuse_after_retire;
    longint    reuse_after_flush;
    longint    lq_freed_at [LQ_ENTRIES];
    longint    sq_freed_at [SQ_ENTRIES];
    bit        lq_freed_by_flush [LQ_ENTRIES];
    bit        sq_freed_by_flush [SQ_ENTRIES];

    // planning state of one cycle
    int        lq_head_start;
    int        sq_head_start;
    bit        flush_now;
    int        flush_lq;
    int        flush_sq;
    mdp_op     discarded [$];

    function new();
      for (int i = 0; i < LQ_ENTRIES; i++) lq_slot[i] = null;
      for (int i = 0; i < SQ_ENTRIES; i++) sq_slot[i] = null;
      lq_head = 0;
      lq_tail = 0;
      sq_head = 0;
      sq_tail = 0;
      now = 0;
      running = 1'b0;
      dispatch_hold = 1'b0;
      retire_hold = 1'b0;
      retire_loads_max = 4;
      retire_stores_max = 4;
      retire_percent = 100;
      load_pipes = 3;
      store_pipes = 2;
      min_load_age = 5;
      random_slots = 1'b0;
      random_pipes = 1'b0;
      squash_flush_percent = 0;
      random_flush_percent = 0;
      refetch = 1'b1;
      dispatch_on_flush = 1'b0;
      garbage_when_idle = 1'b0;
      resolve_skip_percent = 0;
      inject = "";
      flush_request = 1'b0;
      flush_request_lq = 0;
      flush_request_sq = 0;
      csr_phase = 0;
      csr_held = 0;
      csr_no_gap = 1'b0;
      csr_done_cycle = -1;
      csr_write = 1'b0;
      csr_addr = '0;
      csr_wdata = '0;
      csr_last_rdata = '0;
      csr_seen_rdata = '0;
      csr_done = 0;
      loads_dispatched = 0;
      stores_dispatched = 0;
      flushes = 0;
      squash_flushes = 0;
      discarded_groups = 0;
      resets_seen = 0;
      replays = 0;
      replays_at_resolve = 0;
      replays_old_overlap = 0;
      replays_new_overlap = 0;
      lq_full_cycles = 0;
      sq_full_cycles = 0;
      reuse_after_retire = 0;
      reuse_after_flush = 0;
      for (int i = 0; i < LQ_ENTRIES; i++) begin
        lq_freed_at[i] = -1;
        lq_freed_by_flush[i] = 1'b0;
      end
      for (int i = 0; i < SQ_ENTRIES; i++) begin
        sq_freed_at[i] = -1;
        sq_freed_by_flush[i] = 1'b0;
      end
      flush_now = 1'b0;
      flush_lq = 0;
      flush_sq = 0;
    endfunction

    // QUERIES
    function int lq_count();
      return lq_span(lq_tail, lq_head);
    endfunction

    function int sq_count();
      return sq_span(sq_tail, sq_head);
    endfunction

    function bit idle();
      return (lq_count() == 0) && (sq_count() == 0) && (program_queue.size() == 0);
    endfunction

    function bit csr_idle();
      return (csr_phase == 0) && (csr_queue_write.size() == 0);
    endfunction

    // load older than store in program order
    function bit load_before_store(mdp_op load, mdp_op store);
      return sq_span(load.sq, sq_head) <= sq_span(store.sq, sq_head);
    endfunction

    function mdp_op program_head();
      mdp_op load = null;
      mdp_op store = null;
      if (lq_count() > 0) load = lq_slot[lq_head % LQ_ENTRIES];
      if (sq_count() > 0) store = sq_slot[sq_head % SQ_ENTRIES];
      if (load == null) return store;
      if (store == null) return load;
      return load_before_store(load, store) ? load : store;
    endfunction

    function void push(mdp_op op);
      program_queue.push_back(op);
    endfunction

    function void csr_request(bit write, bit [1:0] addr, bit [31:0] wdata);
      csr_queue_write.push_back(write);
      csr_queue_addr.push_back(addr);
      csr_queue_wdata.push_back(wdata);
    endfunction

    function void request_flush_at_load(mdp_op load);
      flush_request = 1'b1;
      flush_request_lq = load.lq;
      flush_request_sq = load.sq;
    endfunction

    // Flush from a store: the loads older than it stay.
    function void request_flush_at_store(mdp_op store);
      int first_load = lq_tail;
      for (int k = 0; k < lq_count(); k++) begin
        mdp_op load = lq_slot[(lq_head + k) % LQ_ENTRIES];
        if (load != null)
          if (!load_before_store(load, store)) begin
            first_load = load.lq;
            break;
          end
      end
      flush_request = 1'b1;
      flush_request_lq = first_load;
      flush_request_sq = store.sq;
    endfunction

    // The block was reset alone, so the core restarts both queues empty at position 0.
    function void restart();
      for (int k = 0; k < lq_count(); k++) begin
        mdp_op load = lq_slot[(lq_head + k) % LQ_ENTRIES];
        if (load != null) begin
          load.state = OP_DISCARDED;
          load.end_cycle = now;
        end
      end
      for (int k = 0; k < sq_count(); k++) begin
        mdp_op store = sq_slot[(sq_head + k) % SQ_ENTRIES];
        if (store != null) begin
          store.state = OP_DISCARDED;
          store.end_cycle = now;
        end
      end
      for (int i = 0; i < LQ_ENTRIES; i++) lq_slot[i] = null;
      for (int i = 0; i < SQ_ENTRIES; i++) sq_slot[i] = null;
      lq_head = 0;
      lq_tail = 0;
      sq_head = 0;
      sq_tail = 0;
      flush_request = 1'b0;
      resets_seen++;
    endfunction

    function string describe();
      mdp_op head = program_head();
      string text = $sformatf("queue %0d, LQ %0d held, SQ %0d held, hold %0d", program_queue.size(), lq_count(), sq_count(),
                              dispatch_hold);
      if (head != null)
        text = {text, $sformatf(", head %s %0d (LQ %0d SQ %0d) dispatched %0d executed %0d ready %0d resolved %0d",
                                head.is_load ? "load" : "store", head.id, head.lq, head.sq, head.disp_cycle,
                                head.exec_cycle, head.ready_cycle, head.resolve_cycle)};
      return text;
    endfunction

    // PLANNING OF ONE CYCLE
    function mdp_inputs_t plan(mdp_outputs_t expected, mdp_outputs_t seen);
      mdp_inputs_t in = '0;
      in.rst_n = 1'b1;

      if (!expected.disp_ready) begin
        if (running) restart();
        running = 1'b0;
        if (garbage_when_idle) in = garbage();
        in.rst_n = 1'b1;
        drive_csr(in, expected, seen);
        return in;
      end
      running = 1'b1;

      lq_head_start = lq_head;
      sq_head_start = sq_head;
      if (lq_count() == LQ_ENTRIES) lq_full_cycles++;
      if (sq_count() == SQ_ENTRIES) sq_full_cycles++;
      observe(expected, seen);
      choose_flush(expected);
      retire(in);
      resolve(in);
      execute(in, expected);
      if (flush_now && dispatch_on_flush) dispatch(in);
      if (flush_now) apply_flush(in);
      else dispatch(in);
      drive_csr(in, expected, seen);
      return in;
    endfunction

    function mdp_inputs_t garbage();
      mdp_inputs_t in;
      bit [31:0] words [40];
      for (int i = 0; i < 40; i++) words[i] = $urandom;
      in = mdp_inputs_t'({words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                          words[8], words[9], words[10], words[11], words[12], words[13], words[14], words[15],
                          words[16], words[17], words[18], words[19], words[20], words[21], words[22], words[23],
                          words[24], words[25], words[26], words[27], words[28], words[29], words[30], words[31],
                          words[32], words[33], words[34], words[35], words[36], words[37], words[38], words[39]});
      return in;
    endfunction

    function void observe(mdp_outputs_t expected, mdp_outputs_t seen);
      for (int k = 0; k < lq_count(); k++) begin
        mdp_op load = lq_slot[(lq_head + k) % LQ_ENTRIES];
        if (load != null)
          if (load.ready_cycle < 0 && load.disp_cycle < now && seen.rdy_vec[load.lq % LQ_ENTRIES])
            load.ready_cycle = now;
      end
      if (seen.squash_valid) begin
        mdp_op load = lq_slot[lq_index(seen.squash_lq)];
        if (load != null)
          if (load.lq == lq_lin(seen.squash_lq) && load.squash_cycle < 0)
            load.squash_cycle = now;
      end
    endfunction

    function void choose_flush(mdp_outputs_t expected);
      flush_now = 1'b0;
      if (flush_request) begin
        flush_now = 1'b1;
        flush_lq = flush_request_lq;
        flush_sq = flush_request_sq;
        flush_request = 1'b0;
      end else if (expected.squash_valid && chance(squash_flush_percent)) begin
        mdp_op load = lq_slot[lq_index(expected.squash_lq)];
        if (load != null)
          if (load.lq == lq_lin(expected.squash_lq)) begin
            flush_now = 1'b1;
            flush_lq = load.lq;
            flush_sq = load.sq;
            squash_flushes++;
          end
      end else if (random_flush_percent > 0 && chance(random_flush_percent) && (lq_count() + sq_count()) > 0) begin
        int pick = urand(0, lq_count() + sq_count() - 1);
        if (pick < lq_count()) begin
          mdp_op load = lq_slot[(lq_head + pick) % LQ_ENTRIES];
          flush_lq = load.lq;
          flush_sq = load.sq;
        end else begin
          mdp_op store = sq_slot[(sq_head + pick - lq_count()) % SQ_ENTRIES];
          request_flush_at_store(store);
          flush_request = 1'b0;
          flush_lq = flush_request_lq;
          flush_sq = flush_request_sq;
        end
        flush_now = 1'b1;
      end
    endfunction

    function bit before_flush(mdp_op op);
      if (!flush_now) return 1'b1;
      if (op.is_load) return lq_span(op.lq, lq_head) < lq_span(flush_lq, lq_head);
      return sq_span(op.sq, sq_head) < sq_span(flush_sq, sq_head);
    endfunction

    function bit may_retire(mdp_op op);
      if (op.hold_retire) return 1'b0;
      if (op.is_load) begin
        if (inject == "retire_unready" && now > 300 && op.ready_cycle < 0 && bench_log::errors == 0) return 1'b1;
        if (now < op.disp_cycle + min_load_age) return 1'b0;
        if (op.ready_cycle < 0 || op.ready_cycle >= now) return 1'b0;
        if (op.replay_delay >= 0 && op.exec_cycle >= 0 && op.replay_cycle < 0) return 1'b0;
        if (op.replay_cycle >= 0) return op.replay_cycle < now;
        if (op.exec_cycle >= 0) return op.exec_cycle < now;
        return op.exec_delay < 0 && op.exec_at < 0;
      end
      if (op.resolve_cycle >= 0) begin
        if (inject == "retire_early") return now >= op.resolve_cycle + 3;
        return now >= op.resolve_cycle + 4;
      end
      return op.resolve_delay == -1 && now > op.disp_cycle;
    endfunction

    function void retire(ref mdp_inputs_t in);
      int loads = 0;
      int stores = 0;
      if (retire_hold || !chance(retire_percent)) return;
      forever begin
        mdp_op op = program_head();
        if (now > 300 && bench_log::errors == 0) begin
          if (inject == "retire_order_load" && lq_count() > 0 && op != null) op = lq_slot[lq_head % LQ_ENTRIES];
          if (inject == "retire_order_store" && sq_count() > 0 && op != null) op = sq_slot[sq_head % SQ_ENTRIES];
        end
        if (op == null) break;
        if (!before_flush(op)) break;
        if (!may_retire(op)) break;
        if (op.is_load) begin
          if (loads == retire_loads_max) break;
          loads++;
          lq_freed_at[lq_head % LQ_ENTRIES] = now;
          lq_freed_by_flush[lq_head % LQ_ENTRIES] = 1'b0;
          lq_slot[lq_head % LQ_ENTRIES] = null;
          lq_head = lq_lin_wrap(lq_head + 1);
        end else begin
          if (stores == retire_stores_max) break;
          stores++;
          sq_freed_at[sq_head % SQ_ENTRIES] = now;
          sq_freed_by_flush[sq_head % SQ_ENTRIES] = 1'b0;
          sq_slot[sq_head % SQ_ENTRIES] = null;
          sq_head = sq_lin_wrap(sq_head + 1);
        end
        op.state = OP_RETIRED;
        op.retire_cycle = now;
      end
      in.ret_ld_count = 3'(loads);
      in.ret_st_count = 3'(stores);
    endfunction

    function void execute(ref mdp_inputs_t in, input mdp_outputs_t expected);
      int pipes [3];
      int used = 0;
      for (int p = 0; p < 3; p++) pipes[p] = p;
      if (random_pipes)
        for (int p = 2; p > 0; p--) begin
          int other = urand(0, p);
          int keep = pipes[p];
          pipes[p] = pipes[other];
          pipes[other] = keep;
        end
      // directed executions first, then the oldest eligible loads
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < lq_count() && used < load_pipes; k++) begin
          mdp_op load = lq_slot[(lq_head + k) % LQ_ENTRIES];
          bit go;
          if (load == null) continue;
          if (load.exec_cycle >= 0 || load.disp_cycle >= now) continue;
          if (pass == 0) go = (load.exec_at >= 0) && (load.exec_at <= now);
          else go = (load.exec_at < 0) && (load.exec_delay >= 0) && (now >= load.disp_cycle + load.exec_delay) &&
                    (!load.exec_on_ready || expected.rdy_vec[load.lq % LQ_ENTRIES]);
          if (!go) continue;
          in.ldp_valid[pipes[used]] = 1'b1;
          in.ldp_lq[pipes[used]] = lq_from_lin(load.lq);
          in.ldp_addr[pipes[used]] = load.addr;
          in.ldp_mask[pipes[used]] = load.mask;
          load.exec_cycle = now;
          used++;
        end

      // replays, a directed one on its own pipe
      for (int k = 0; k < lq_count() && used < load_pipes; k++) begin
        mdp_op load = lq_slot[(lq_head + k) % LQ_ENTRIES];
        int pipe = -1;
        bit old_overlaps;
        bit new_overlaps;
        if (load == null) continue;
        if (load.exec_cycle < 0 || load.exec_cycle >= now || load.replay_delay < 0 || load.replay_cycle >= 0) continue;
        if ((load.replay_at >= 0) ? (now < load.replay_at) : (now < load.exec_cycle + load.replay_delay)) continue;
        if (load.pipe >= 0) begin
          if (!in.ldp_valid[load.pipe]) pipe = load.pipe;
        end else begin
          for (int p = 2; p >= 0; p--)
            if (!in.ldp_valid[pipes[p]]) pipe = pipes[p];
        end
        if (pipe < 0) continue;
        old_overlaps = older_store_overlaps(in, load, load.addr, load.mask);
        new_overlaps = older_store_overlaps(in, load, load.replay_addr, load.replay_mask);
        in.ldp_valid[pipe] = 1'b1;
        in.ldp_lq[pipe] = lq_from_lin(load.lq);
        in.ldp_addr[pipe] = load.replay_addr;
        in.ldp_mask[pipe] = load.replay_mask;
        load.addr = load.replay_addr;
        load.mask = load.replay_mask;
        load.replay_cycle = now;
        load.replay_pipe = pipe;
        replays++;
        if (in.stp_valid != 0) replays_at_resolve++;
        if (old_overlaps && !new_overlaps) replays_old_overlap++;
        if (new_overlaps) replays_new_overlap++;
        used++;
      end
    endfunction

    // Does a store older than the load resolve in this cycle with an overlapping address?
    function bit older_store_overlaps(mdp_inputs_t in, mdp_op load, bit [36:0] addr, bit [7:0] mask);
      for (int p = 0; p < 2; p++)
        if (in.stp_valid[p] && in.stp_addr[p] == addr && (in.stp_mask[p] & mask) != 0 &&
            sq_span(load.sq, sq_head) > sq_span(sq_lin(in.stp_sq[p]), sq_head))
          return 1'b1;
      return 1'b0;
    endfunction

    function void resolve(ref mdp_inputs_t in);
      int used = 0;
      int first = 0;
      if (random_pipes) first = urand(0, 1);
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < sq_count() && used < store_pipes; k++) begin
          mdp_op store = sq_slot[(sq_head + k) % SQ_ENTRIES];
          bit go;
          if (store == null) continue;
          if (store.resolve_cycle >= 0 || store.disp_cycle >= now) continue;
          if (pass == 0) go = (store.resolve_at >= 0) && (store.resolve_at <= now);
          else go = (store.resolve_at < 0) && (store.resolve_delay >= 0) &&
                    (now >= store.disp_cycle + store.resolve_delay) && !chance(resolve_skip_percent);
          if (!go) continue;
          if (store.split) begin
            if (used != 0) continue;
            for (int p = 0; p < 2; p++) begin
              in.stp_valid[p] = 1'b1;
              in.stp_sq[p] = sq_from_lin(store.sq);
            end
            in.stp_addr[0] = store.addr;
            in.stp_mask[0] = store.mask;
            in.stp_addr[1] = store.addr_high;
            in.stp_mask[1] = store.mask_high;
            used = 2;
          end else begin
            int pipe = (store.pipe >= 0) ? store.pipe : (first + used) % 2;
            if (in.stp_valid[pipe]) begin
              if (store.pipe >= 0) continue;
              pipe = 1 - pipe;
            end
            store.resolve_pipe = pipe;
            in.stp_valid[pipe] = 1'b1;
            in.stp_sq[pipe] = sq_from_lin(store.sq);
            in.stp_addr[pipe] = store.addr;
            in.stp_mask[pipe] = store.mask;
            used++;
          end
          store.resolve_cycle = now;
        end
    endfunction

    // Flushed ops go back to the front of the queue in program order, ahead of a discarded group.
    function void apply_flush(ref mdp_inputs_t in);
      mdp_op loads [$];
      mdp_op stores [$];
      mdp_op order [$];
      in.ret_flush = 1'b1;
      in.ret_flush_lq = lq_from_lin(flush_lq);
      in.ret_flush_sq = sq_from_lin(flush_sq);
      flushes++;
      while (lq_tail != flush_lq && lq_count() > 0) begin
        lq_tail = lq_lin_wrap(lq_tail - 1);
        lq_freed_at[lq_tail % LQ_ENTRIES] = now;
        lq_freed_by_flush[lq_tail % LQ_ENTRIES] = 1'b1;
        loads.push_front(lq_slot[lq_tail % LQ_ENTRIES]);
        lq_slot[lq_tail % LQ_ENTRIES] = null;
      end
      while (sq_tail != flush_sq && sq_count() > 0) begin
        sq_tail = sq_lin_wrap(sq_tail - 1);
        sq_freed_at[sq_tail % SQ_ENTRIES] = now;
        sq_freed_by_flush[sq_tail % SQ_ENTRIES] = 1'b1;
        stores.push_front(sq_slot[sq_tail % SQ_ENTRIES]);
        sq_slot[sq_tail % SQ_ENTRIES] = null;
      end
      while (loads.size() > 0 || stores.size() > 0) begin
        if (stores.size() == 0 || (loads.size() > 0 && sq_span(loads[0].sq, flush_sq) <= sq_span(stores[0].sq, flush_sq)))
          order.push_back(loads.pop_front());
        else
          order.push_back(stores.pop_front());
      end
      foreach (order[i]) begin
        order[i].state = OP_FLUSHED;
        order[i].end_cycle = now;
      end
      for (int i = discarded.size() - 1; i >= 0; i--) program_queue.push_front(discarded[i]);
      discarded.delete();
      if (refetch)
        for (int i = order.size() - 1; i >= 0; i--) program_queue.push_front(order[i].copy());
    endfunction

    function void dispatch(ref mdp_inputs_t in);
      int lq_space = LQ_ENTRIES - lq_span(lq_tail, lq_head_start);
      int sq_space = SQ_ENTRIES - sq_span(sq_tail, sq_head_start);
      int loads = 0;
      int stores = 0;
      int taken = 0;
      int load_slots [4];
      int next_slot = 0;
      mdp_op group [$];
      if (dispatch_hold) return;
      if (inject == "reuse_early") begin
        lq_space = LQ_ENTRIES - lq_span(lq_tail, lq_head);
        sq_space = SQ_ENTRIES - sq_span(sq_tail, sq_head);
      end
      while (taken < program_queue.size()) begin
        mdp_op op = program_queue[taken];
        if (op.is_load && (loads == 4 || lq_space == 0)) break;
        if (!op.is_load && (stores == 4 || sq_space == 0)) break;
        if (op.is_load) begin
          loads++;
          lq_space--;
        end else begin
          stores++;
          sq_space--;
        end
        group.push_back(op);
        taken++;
        if (op.group_end) break;
      end
      if (taken == 0) return;
      repeat (taken) void'(program_queue.pop_front());

      // load slots: any increasing subset, directed slots kept
      for (int i = 0, n = 0; i < group.size(); i++)
        if (group[i].is_load) begin
          int lowest = next_slot;
          int highest = 4 - (loads - n);
          int slot = lowest;
          if (group[i].slot >= lowest && group[i].slot <= highest) slot = group[i].slot;
          else if (random_slots) slot = urand(lowest, highest);
          load_slots[n] = slot;
          next_slot = slot + 1;
          n++;
        end

      for (int i = 0, n = 0, m = 0; i < group.size(); i++) begin
        mdp_op op = group[i];
        op.state = OP_LIVE;
        op.disp_cycle = now;
        if (op.is_load) begin
          int slot = load_slots[n];
          op.lq = lq_tail;
          op.sq = sq_tail;
          in.disp_ld_valid[slot] = 1'b1;
          in.disp_ld_pc[slot] = op.pc;
          in.disp_ld_lq[slot] = lq_from_lin(op.lq);
          in.disp_ld_sq[slot] = sq_from_lin(op.sq);
          if (!flush_now && lq_freed_at[lq_tail % LQ_ENTRIES] == now - 1) begin
            if (lq_freed_by_flush[lq_tail % LQ_ENTRIES]) reuse_after_flush++;
            else reuse_after_retire++;
          end
          lq_slot[lq_tail % LQ_ENTRIES] = op;
          lq_tail = lq_lin_wrap(lq_tail + 1);
          loads_dispatched++;
          n++;
        end else begin
          op.sq = sq_tail;
          in.disp_st_valid[m] = 1'b1;
          in.disp_st_sq[m] = sq_from_lin(op.sq);
          if (!flush_now && sq_freed_at[sq_tail % SQ_ENTRIES] == now - 1) begin
            if (sq_freed_by_flush[sq_tail % SQ_ENTRIES]) reuse_after_flush++;
            else reuse_after_retire++;
          end
          sq_slot[sq_tail % SQ_ENTRIES] = op;
          sq_tail = sq_lin_wrap(sq_tail + 1);
          stores_dispatched++;
          m++;
        end
      end

      // A group on the port in a flush cycle is dropped by the block and dispatched again.
      if (flush_now) begin
        for (int i = 0; i < group.size(); i++) begin
          mdp_op op = group[i];
          if (op.is_load) begin
            lq_tail = lq_lin_wrap(lq_tail - 1);
            lq_slot[lq_tail % LQ_ENTRIES] = null;
            loads_dispatched--;
          end else begin
            sq_tail = sq_lin_wrap(sq_tail - 1);
            sq_slot[sq_tail % SQ_ENTRIES] = null;
            stores_dispatched--;
          end
          op.clear_results();
          discarded.push_back(op);
        end
        discarded_groups++;
      end
    endfunction

    // The request stays up until the acknowledge, and drops for one cycle after it.
    function void drive_csr(ref mdp_inputs_t in, input mdp_outputs_t expected, input mdp_outputs_t seen);
      case (csr_phase)
        0: if (csr_queue_write.size() > 0) begin
             csr_write = csr_queue_write.pop_front();
             csr_addr = csr_queue_addr.pop_front();
             csr_wdata = csr_queue_wdata.pop_front();
             csr_phase = 1;
           end
        1: if (expected.csr_ack && expected.disp_ready) begin
             csr_last_rdata = expected.csr_rdata;
             csr_seen_rdata = seen.csr_rdata;
             csr_done++;
             csr_done_cycle = now;
             csr_phase = 2;
           end
        default: begin
          csr_phase = 0;
          if (csr_no_gap && csr_queue_write.size() > 0) begin
            csr_write = csr_queue_write.pop_front();
            csr_addr = csr_queue_addr.pop_front();
            csr_wdata = csr_queue_wdata.pop_front();
            csr_phase = 1;
          end
        end
      endcase
      if (csr_phase == 1 || (csr_phase == 2 && expected.csr_ack)) begin
        in.csr_req = 1'b1;
        in.csr_write = csr_write;
        in.csr_addr = csr_addr;
        in.csr_wdata = csr_wdata;
      end else if (csr_phase == 2) begin
        in.csr_req = 1'b0;
        csr_phase = 0;
      end
      if (csr_phase == 1) csr_held++;
      else csr_held = 0;
      if (inject == "csr_drop" && csr_held == 2 && bench_log::errors == 0) in.csr_req = 1'b0;
      if (inject == "csr_hold" && csr_phase == 0 && expected.disp_ready && bench_log::errors == 0 && now > 300)
        in.csr_req = 1'b1;
    endfunction

  endclass

  // INTERFACE RULES AND PORT-LEVEL CHECKS
  // Tracks the queues from the ports alone, independently of the core model and of the reference model.
  class mdp_port_rules;

    longint    now;
    int        lq_head;
    int        lq_tail;
    int        sq_head;
    int        sq_tail;
    longint    load_disp [LQ_ENTRIES];
    longint    load_exec [LQ_ENTRIES];
    longint    load_first_exec [LQ_ENTRIES];
    bit [36:0] load_first_addr [LQ_ENTRIES];
    bit [7:0]  load_first_mask [LQ_ENTRIES];
    longint    load_freed [LQ_ENTRIES];
    longint    load_flushed [LQ_ENTRIES];
    bit        load_ready_seen [LQ_ENTRIES];
    int        load_sq [LQ_ENTRIES];
    bit [36:0] load_addr [LQ_ENTRIES];
    bit [7:0]  load_mask [LQ_ENTRIES];
    longint    store_disp [SQ_ENTRIES];
    longint    store_resolve [SQ_ENTRIES];
    bit        resolve_valid [4][2];
    int        resolve_sq [4][2];
    bit [36:0] resolve_addr [4][2];
    bit [7:0]  resolve_mask [4][2];
    longint    head_load_since;
    int        head_load_lq;

    // register port
    bit        csr_prev_req;
    bit        csr_prev_ack;
    bit        csr_ack_now;
    bit        csr_prev_write;
    bit [1:0]  csr_prev_addr;
    bit [31:0] csr_prev_wdata;
    int        csr_state;       // 0 idle, 1 captured, 2 acknowledged, 3 ignored
    longint    csr_ack_due;
    bit        csr_held_write;
    bit [1:0]  csr_held_addr;
    bit [31:0] csr_held_wdata;
    bit [2:0]  shadow_ctrl;
    bit [23:0] shadow_interval;
    bit        csr_gap_allowed;

    // counters: SQUASHES exactly from squash_valid, WAITS between a floor and a ceiling
    bit [31:0] shadow_squashes;
    bit [31:0] csr_held_value;
    bit [31:0] waits_floor;
    longint    waits_ceiling;
    longint    loads_may_wait;   // loads accepted while CTRL.enable or CTRL.force_wait was 1
    longint    may_wait_at [8];  // loads_may_wait after each of the last eight cycles
    longint    waits_base_loads;

    // statistics
    longint    squashes;
    longint    rdy_rises;
    longint    rule_checks;
    longint    csr_checked_count;

    // reach of the wrap cases, kept through resets
    string     reach_cases [$];
    longint    reached [string];
    longint    alias_same [SQ_ENTRIES+1];    // squashes by store distance, store and load in one pass
    longint    alias_across [SQ_ENTRIES+1];  // the same across the SQ wrap

    function new();
      now = 0;
      loads_may_wait = 0;
      restart();
      csr_prev_req = 1'b0;
      csr_prev_ack = 1'b0;
      csr_ack_now = 1'b0;
      csr_prev_write = 1'b0;
      csr_prev_addr = '0;
      csr_prev_wdata = '0;
      csr_held_write = 1'b0;
      csr_held_addr = '0;
      csr_held_wdata = '0;
      csr_gap_allowed = 1'b0;
      squashes = 0;
      rdy_rises = 0;
      rule_checks = 0;
      csr_checked_count = 0;
      reach_cases = '{"lq_wrap", "sq_wrap", "lq_flush_wrap", "sq_flush_wrap", "search_wrap", "squash_wrap",
                      "alias_distances_same", "alias_distances_across", "window_wrap", "full_window"};
      foreach (reach_cases[i]) reached[reach_cases[i]] = 0;
      for (int d = 0; d <= SQ_ENTRIES; d++) begin
        alias_same[d] = 0;
        alias_across[d] = 0;
      end
    endfunction

    function void restart();
      lq_head = 0;
      lq_tail = 0;
      sq_head = 0;
      sq_tail = 0;
      for (int i = 0; i < LQ_ENTRIES; i++) begin
        load_disp[i] = -100;
        load_exec[i] = -1;
        load_first_exec[i] = -1;
        load_first_addr[i] = '0;
        load_first_mask[i] = '0;
        load_freed[i] = -100;
        load_flushed[i] = -100;
        load_ready_seen[i] = 1'b0;
        load_sq[i] = 0;
        load_addr[i] = '0;
        load_mask[i] = '0;
      end
      for (int i = 0; i < SQ_ENTRIES; i++) begin
        store_disp[i] = -100;
        store_resolve[i] = -1;
      end
      for (int c = 0; c < 4; c++)
        for (int p = 0; p < 2; p++) begin
          resolve_valid[c][p] = 1'b0;
          resolve_sq[c][p] = 0;
          resolve_addr[c][p] = '0;
          resolve_mask[c][p] = '0;
        end
      head_load_since = -1;
      head_load_lq = -1;
      csr_state = 0;
      csr_ack_due = -1;
      shadow_ctrl = 3'b001;
      shadow_interval = 24'(SWEEP_RESET);
      shadow_squashes = '0;
      csr_held_value = '0;
      waits_floor = '0;
      waits_ceiling = 0;
      waits_base_loads = loads_may_wait;
      for (int c = 0; c < 8; c++) may_wait_at[c] = loads_may_wait;
    endfunction

    function bit load_live(int lin);
      return lq_span(lin, lq_head) < lq_span(lq_tail, lq_head);
    endfunction

    function bit store_live(int lin);
      return sq_span(lin, sq_head) < sq_span(sq_tail, sq_head);
    endfunction

    // REACH
    function void reach(string name);
      reached[name]++;
    endfunction

    // Distances 1 to 47 can lie in one pass, 1 to 48 across the wrap.
    function int distances_covered(bit across);
      int covered = 0;
      for (int d = 1; d <= SQ_ENTRIES; d++)
        if (across ? alias_across[d] > 0 : (d < SQ_ENTRIES && alias_same[d] > 0)) covered++;
      return covered;
    endfunction

    function string distances_missing(bit across);
      string text = "";
      for (int d = 1; d <= SQ_ENTRIES; d++)
        if (across ? alias_across[d] == 0 : (d < SQ_ENTRIES && alias_same[d] == 0)) text = {text, $sformatf(" %0d", d)};
      return text;
    endfunction

    function longint reach_count(string name);
      if (name == "alias_distances_same") return distances_covered(1'b0);
      if (name == "alias_distances_across") return distances_covered(1'b1);
      return reached[name];
    endfunction

    // A store resolved in this cycle that finds a load in the other SQ pass, among the loads still live after
    // this cycle's retire and flush.
    function void reach_search(mdp_inputs_t in);
      for (int p = 0; p < 2; p++)
        if (in.stp_valid[p]) begin
          int store_lin = sq_lin(in.stp_sq[p]);
          for (int k = 0; k < lq_count(); k++) begin
            int r = (lq_head + k) % LQ_ENTRIES;
            if (load_exec[r] >= 0 && load_addr[r] == in.stp_addr[p] && (load_mask[r] & in.stp_mask[p]) != 0 &&
                sq_span(load_sq[r], sq_head) > sq_span(store_lin, sq_head) &&
                sq_pass(load_sq[r]) != sq_pass(store_lin)) begin
              reach("search_wrap");
              break;
            end
          end
        end
    endfunction

    // OUTPUTS OF THIS CYCLE
    function void check_outputs(mdp_outputs_t seen, bit ready);
      csr_ack_now = ready && seen.csr_ack;
      if (!ready) return;

      // ready bits only for loads dispatched at least five cycles ago and not freed since
      for (int r = 0; r < LQ_ENTRIES; r++)
        if (seen.rdy_vec[r]) begin
          load_ready_seen[r] = 1'b1;
          if (load_disp[r] < 0)
            bench_log::fail($sformatf("rdy_vec[%0d] is 1 for a position never dispatched since reset", r));
          else if (now <= load_disp[r] + 4)
            bench_log::fail($sformatf("rdy_vec[%0d] is 1 in cycle D+%0d of its load", r, now - load_disp[r]));
          else if (load_freed[r] > load_disp[r] && load_freed[r] <= now - 2)
            bench_log::fail($sformatf("rdy_vec[%0d] is 1 for a position freed in cycle %0d", r, load_freed[r]));
        end

      // squash names a live load that executed no later than a store resolved three cycles ago
      if (seen.squash_valid) begin
        int lin = lq_lin(seen.squash_lq);
        int r = lq_index(seen.squash_lq);
        int slot = int'((now - 3) % 4);
        bit cause = 1'b0;
        squashes++;
        if (shadow_squashes != '1) shadow_squashes++;
        if (now - load_flushed[r] >= 1 && now - load_flushed[r] <= 4)
          bench_log::fail($sformatf("squash names LQ %0d, freed by the flush of cycle %0d", lin, load_flushed[r]));
        else if (!load_live(lin))
          bench_log::fail($sformatf("squash names LQ %0d, which the core does not hold", lin));
        else if (load_first_exec[r] < 0 || load_first_exec[r] > now - 3)
          bench_log::fail($sformatf("squash names LQ %0d, which had not executed by cycle %0d", lin, now - 3));
        else begin
          // The address searched: a replay in the store's cycle counts with its new address, a later one not at all.
          bit [36:0] addr = (load_exec[r] <= now - 3) ? load_addr[r] : load_first_addr[r];
          bit [7:0] mask = (load_exec[r] <= now - 3) ? load_mask[r] : load_first_mask[r];
          bit across = 1'b0;
          for (int p = 0; p < 2; p++)
            if (resolve_valid[slot][p] && (resolve_addr[slot][p] == addr) &&
                ((resolve_mask[slot][p] & mask) != 0) &&
                (sq_span(load_sq[r], sq_head) > sq_span(resolve_sq[slot][p], sq_head))) begin
              int distance = sq_span(load_sq[r], resolve_sq[slot][p]);
              cause = 1'b1;
              if (sq_pass(load_sq[r]) != sq_pass(resolve_sq[slot][p])) begin
                across = 1'b1;
                alias_across[distance]++;
              end else begin
                alias_same[distance]++;
              end
            end
          if (!cause)
            bench_log::fail($sformatf("squash names LQ %0d, but no older overlapping store resolved in cycle %0d", lin, now - 3));
          if (across) reach("squash_wrap");
        end
      end

      // the load at the head of the program waits for nothing once its own row is written
      if (lq_count() > 0 && sq_span(load_sq[lq_head % LQ_ENTRIES], sq_head) == 0) begin
        int r = lq_head % LQ_ENTRIES;
        if (head_load_lq != lq_head) begin
          head_load_lq = lq_head;
          head_load_since = now;
        end else if (now >= head_load_since + 1 && now >= load_disp[r] + 5 && !seen.rdy_vec[r]) begin
          bench_log::fail($sformatf("LQ %0d heads the program since cycle %0d but is not ready", lq_head, head_load_since));
          head_load_since = now + 1000000;
        end
      end else begin
        head_load_lq = -1;
      end

      // register port: acknowledge two cycles after capture, with the register's value
      if (seen.csr_ack) begin
        if (csr_state != 2 || now != csr_ack_due)
          bench_log::fail("csr_ack without a request captured two cycles earlier");
        else if (csr_held_addr == 2 && seen.csr_rdata != csr_held_value)
          bench_log::fail($sformatf("SQUASHES reads %h, expected %h", seen.csr_rdata, csr_held_value));
        else if (csr_held_addr == 3 && csr_held_write && seen.csr_rdata != csr_held_wdata)
          bench_log::fail($sformatf("WAITS write of %h returns %h", csr_held_wdata, seen.csr_rdata));
        else if (csr_held_addr == 3 && !csr_held_write && seen.csr_rdata < waits_floor)
          bench_log::fail($sformatf("WAITS reads %h, below the %h read or written before", seen.csr_rdata, waits_floor));
        else if (csr_held_addr == 3 && !csr_held_write && longint'(seen.csr_rdata) > waits_ceiling)
          bench_log::fail($sformatf("WAITS reads %h, above %h, the last value plus the loads that could wait since",
                                    seen.csr_rdata, 32'(waits_ceiling)));
        else if (csr_held_addr == 0 && seen.csr_rdata != {29'b0, shadow_ctrl})
          bench_log::fail($sformatf("CTRL reads %h, expected %h", seen.csr_rdata, shadow_ctrl));
        else if (csr_held_addr == 1 && seen.csr_rdata != {8'b0, shadow_interval})
          bench_log::fail($sformatf("SWEEP reads %h, expected %h", seen.csr_rdata, shadow_interval));
        if (csr_held_addr == 3 && !csr_held_write && seen.csr_rdata >= waits_floor) waits_floor = seen.csr_rdata;
        csr_checked_count++;
      end else if (csr_state == 2 && now == csr_ack_due) begin
        bench_log::fail("csr_ack missing two cycles after the request was captured");
      end
      if (!seen.csr_ack && seen.csr_rdata != 0)
        bench_log::fail($sformatf("csr_rdata %h while csr_ack is low", seen.csr_rdata));
    endfunction

    function int lq_count();
      return lq_span(lq_tail, lq_head);
    endfunction

    // INPUTS OF THIS CYCLE
    function void check_inputs(mdp_inputs_t in, bit ready);
      int lq_head_start = lq_head;
      int sq_head_start = sq_head;
      int lq_tail_start = lq_tail;
      int sq_tail_start = sq_tail;
      int expect_lq;
      int expect_sq;
      int last_load_sq;

      advance_csr(in, ready);
      if (!ready) begin
        restart();
        return;
      end
      rule_checks++;

      // retire
      if (in.ret_ld_count > 4 || int'(in.ret_ld_count) > lq_span(lq_tail, lq_head))
        bench_log::fail($sformatf("ret_ld_count %0d with %0d loads held", in.ret_ld_count, lq_span(lq_tail, lq_head)));
      if (in.ret_st_count > 4 || int'(in.ret_st_count) > sq_span(sq_tail, sq_head))
        bench_log::fail($sformatf("ret_st_count %0d with %0d stores held", in.ret_st_count, sq_span(sq_tail, sq_head)));
      for (int k = 0; k < int'(in.ret_st_count); k++) begin
        int c = (sq_head + k) % SQ_ENTRIES;
        if (store_resolve[c] >= 0 && now < store_resolve[c] + 4)
          bench_log::fail($sformatf("store SQ %0d resolved in cycle %0d is retired in cycle %0d, before N+4",
                                    sq_lin_wrap(sq_head + k), store_resolve[c], now));
      end
      if (sq_pass(sq_lin_wrap(sq_head + int'(in.ret_st_count))) != sq_pass(sq_head)) reach("sq_wrap");
      sq_head = sq_lin_wrap(sq_head + int'(in.ret_st_count));
      for (int k = 0; k < int'(in.ret_ld_count); k++) begin
        int r = (lq_head + k) % LQ_ENTRIES;
        if (!load_ready_seen[r])
          bench_log::fail($sformatf("load LQ %0d retired before it read ready", lq_lin_wrap(lq_head + k)));
        if (sq_span(sq_head, load_sq[r]) > SQ_ENTRIES)
          bench_log::fail($sformatf("load LQ %0d retired ahead of an older store", lq_lin_wrap(lq_head + k)));
        load_freed[r] = now;
      end
      if (lq_pass(lq_lin_wrap(lq_head + int'(in.ret_ld_count))) != lq_pass(lq_head)) reach("lq_wrap");
      lq_head = lq_lin_wrap(lq_head + int'(in.ret_ld_count));
      if (in.ret_st_count > 0 && lq_count() > 0 &&
          sq_span(load_sq[lq_head % LQ_ENTRIES], sq_head_start) < sq_span(sq_head, sq_head_start))
        bench_log::fail("store retired ahead of an older load");

      // flush range
      if (in.ret_flush) begin
        int flush_lq = lq_lin(in.ret_flush_lq);
        int flush_sq = sq_lin(in.ret_flush_sq);
        if (lq_span(flush_lq, lq_head) > lq_span(lq_tail, lq_head))
          bench_log::fail($sformatf("ret_flush_lq %0d outside head %0d to tail %0d", flush_lq, lq_head, lq_tail));
        if (sq_span(flush_sq, sq_head) > sq_span(sq_tail, sq_head))
          bench_log::fail($sformatf("ret_flush_sq %0d outside head %0d to tail %0d", flush_sq, sq_head, sq_tail));
        if (lq_pass(flush_lq) != lq_pass(lq_head) ||
            (flush_lq != lq_tail && lq_pass(flush_lq) != lq_pass(lq_lin_wrap(lq_tail - 1))))
          reach("lq_flush_wrap");
        if (sq_pass(flush_sq) != sq_pass(sq_head) ||
            (flush_sq != sq_tail && sq_pass(flush_sq) != sq_pass(sq_lin_wrap(sq_tail - 1))))
          reach("sq_flush_wrap");
      end

      // load pipes: live loads dispatched in an earlier cycle and not retired
      for (int q = 0; q < 3; q++)
        if (in.ldp_valid[q]) begin
          int lin = lq_lin(in.ldp_lq[q]);
          int r = lq_index(in.ldp_lq[q]);
          if (!load_live(lin))
            bench_log::fail($sformatf("ldp %0d names LQ %0d, which is not live", q, lin));
          for (int other = 0; other < q; other++)
            if (in.ldp_valid[other] && in.ldp_lq[other] == in.ldp_lq[q])
              bench_log::fail($sformatf("ldp %0d and %0d name the same load", other, q));
          if (load_exec[r] < 0) begin
            load_first_exec[r] = now;
            load_first_addr[r] = in.ldp_addr[q];
            load_first_mask[r] = in.ldp_mask[q];
          end
          load_exec[r] = now;
          load_addr[r] = in.ldp_addr[q];
          load_mask[r] = in.ldp_mask[q];
        end

      // store pipes
      for (int p = 0; p < 2; p++) begin
        int slot = int'(now % 4);
        resolve_valid[slot][p] = in.stp_valid[p];
        resolve_sq[slot][p] = sq_lin(in.stp_sq[p]);
        resolve_addr[slot][p] = in.stp_addr[p];
        resolve_mask[slot][p] = in.stp_mask[p];
        if (in.stp_valid[p]) begin
          int lin = sq_lin(in.stp_sq[p]);
          if (!store_live(lin))
            bench_log::fail($sformatf("stp %0d names SQ %0d, which is not live", p, lin));
          store_resolve[sq_index(in.stp_sq[p])] = now;
        end
      end

      // dispatch: consecutive positions in slot order, into slots freed before this cycle
      expect_lq = lq_tail;
      expect_sq = sq_tail;
      for (int s = 0; s < 4; s++)
        if (in.disp_st_valid[s]) begin
          if (sq_lin(in.disp_st_sq[s]) != expect_sq)
            bench_log::fail($sformatf("disp_st_sq[%0d] is %0d, expected %0d", s, sq_lin(in.disp_st_sq[s]), expect_sq));
          expect_sq = sq_lin_wrap(expect_sq + 1);
        end
      if (sq_span(expect_sq, sq_head_start) > SQ_ENTRIES)
        bench_log::fail("store dispatched into a slot that is not free before this cycle");
      last_load_sq = sq_tail;
      for (int s = 0; s < 4; s++)
        if (in.disp_ld_valid[s]) begin
          int load_sq_lin = sq_lin(in.disp_ld_sq[s]);
          if (lq_lin(in.disp_ld_lq[s]) != expect_lq)
            bench_log::fail($sformatf("disp_ld_lq[%0d] is %0d, expected %0d", s, lq_lin(in.disp_ld_lq[s]), expect_lq));
          if (sq_span(load_sq_lin, last_load_sq) > sq_span(expect_sq, last_load_sq))
            bench_log::fail($sformatf("disp_ld_sq[%0d] is %0d, outside the stores of its group", s, load_sq_lin));
          last_load_sq = load_sq_lin;
          expect_lq = lq_lin_wrap(expect_lq + 1);
        end
      if (lq_span(expect_lq, lq_head_start) > LQ_ENTRIES)
        bench_log::fail("load dispatched into a slot that is not free before this cycle");

      if (in.ret_flush) begin
        int flush_lq = lq_lin(in.ret_flush_lq);
        for (int lin = flush_lq; lin != lq_tail; lin = lq_lin_wrap(lin + 1)) begin
          load_freed[lin % LQ_ENTRIES] = now;
          load_flushed[lin % LQ_ENTRIES] = now;
        end
        lq_tail = flush_lq;
        sq_tail = sq_lin(in.ret_flush_sq);
      end else begin
        for (int s = 0; s < 4; s++)
          if (in.disp_ld_valid[s]) begin
            int r = lq_index(in.disp_ld_lq[s]);
            if (shadow_ctrl[1:0] != 2'b00) loads_may_wait++;
            if (sq_pass(sq_lin(in.disp_ld_sq[s])) != sq_pass(sq_head)) reach("window_wrap");
            if (sq_span(sq_lin(in.disp_ld_sq[s]), sq_head) == SQ_ENTRIES) reach("full_window");
            load_disp[r] = now;
            load_exec[r] = -1;
            load_first_exec[r] = -1;
            load_ready_seen[r] = 1'b0;
            load_sq[r] = sq_lin(in.disp_ld_sq[s]);
          end
        for (int s = 0; s < 4; s++)
          if (in.disp_st_valid[s]) begin
            store_disp[sq_index(in.disp_st_sq[s])] = now;
            store_resolve[sq_index(in.disp_st_sq[s])] = -1;
          end
        lq_tail = expect_lq;
        sq_tail = expect_sq;
      end
      reach_search(in);
      may_wait_at[now % 8] = loads_may_wait;
    endfunction

    function void advance_csr(mdp_inputs_t in, bit ready);
      if (ready) begin
        if (csr_prev_req && !csr_prev_ack && !(in.csr_req && in.csr_write == csr_prev_write &&
            in.csr_addr == csr_prev_addr && in.csr_wdata == csr_prev_wdata))
          bench_log::fail("csr_req dropped or changed before csr_ack");
        if (csr_prev_ack && in.csr_req && !csr_gap_allowed)
          bench_log::fail("csr_req high in the cycle after csr_ack");
      end
      // A read captured in C returns the squash cycles up to C and the rows of loads dispatched up to C-5.
      case (csr_state)
        0: if (ready && in.csr_req) begin
             csr_state = 1;
             csr_ack_due = now + 2;
             csr_held_write = in.csr_write;
             csr_held_addr = in.csr_addr;
             csr_held_wdata = in.csr_wdata;
             csr_held_value = shadow_squashes;
             if (in.csr_addr == 2'd3 && !in.csr_write) begin
               waits_ceiling = longint'(waits_floor) + may_wait_at[(now - 5) % 8] - waits_base_loads;
               if (waits_ceiling > longint'(32'hffff_ffff)) waits_ceiling = longint'(32'hffff_ffff);
               waits_base_loads = may_wait_at[(now - 5) % 8];
             end
           end
        // A write performed at edge C+1 loses the squash of C+1 and the rows of loads dispatched in C-4.
        1: begin
             csr_state = 2;
             if (csr_held_write && csr_held_addr == 2'd0) shadow_ctrl = csr_held_wdata[2:0];
             if (csr_held_write && csr_held_addr == 2'd1) shadow_interval = csr_held_wdata[23:0];
             if (csr_held_write && csr_held_addr == 2'd2) begin
               shadow_squashes = csr_held_wdata;
               csr_held_value = csr_held_wdata;
             end
             if (csr_held_write && csr_held_addr == 2'd3) begin
               waits_floor = csr_held_wdata;
               waits_base_loads = may_wait_at[(now - 5) % 8];
             end
           end
        2: csr_state = 3;
        default: csr_state = 0;
      endcase
      csr_prev_req = ready && in.csr_req;
      csr_prev_ack = csr_ack_now;
      csr_prev_write = in.csr_write;
      csr_prev_addr = in.csr_addr;
      csr_prev_wdata = in.csr_wdata;
    endfunction

  endclass

  // TRAFFIC
  // Fills the program with groups of loads and stores. A load's PC fixes the store distance it aliases,
  // so that training learns something that later loads of the same PC use.
  class mdp_traffic;

    mdp_driver core;
    bit [36:0] store_addr [$];
    bit [7:0]  store_mask [$];
    longint    address_counter;
    longint    groups;

    int        pc_count;
    bit [31:0] pc_base;
    int        pc_distance [256];
    int        alias_percent;
    int        pool_percent;
    int        pool_size;
    int        eager_percent;
    int        never_exec_percent;
    int        exec_delay_max;
    int        resolve_min;
    int        resolve_max;
    int        never_resolve_percent;
    int        split_percent;
    int        replay_percent;
    int        loads_min;
    int        loads_max;
    int        stores_min;
    int        stores_max;
    int        period;          // groups of a fixed program loop, 0 random
    int        template_distance [64][4];
    int        template_resolve [64][4];
    bit        template_exec [64][4];

    function new(mdp_driver driver);
      core = driver;
      address_counter = 0;
      groups = 0;
      pc_count = 64;
      pc_base = 32'h0000_2000;
      alias_percent = 30;
      pool_percent = 10;
      pool_size = 8;
      eager_percent = 10;
      never_exec_percent = 0;
      exec_delay_max = 2;
      resolve_min = 1;
      resolve_max = 6;
      never_resolve_percent = 0;
      split_percent = 0;
      replay_percent = 0;
      loads_min = 0;
      loads_max = 4;
      stores_min = 0;
      stores_max = 4;
      period = 0;
      for (int i = 0; i < 256; i++) pc_distance[i] = urand(1, 24);
      for (int g = 0; g < 64; g++)
        for (int s = 0; s < 4; s++) begin
          template_distance[g][s] = chance(50) ? urand(1, 4) : 0;
          template_resolve[g][s] = (s < 2) ? -1 : urand(3, 6);
          template_exec[g][s] = (s != 3);
        end
    endfunction

    // Entry bits [9:8] pick the macro. PC number n goes to macro (n + n / 4) mod 4, so every slot of
    // the loop cycles through the four macros. The bits are flipped, not added, which keeps the
    // entries of different PCs apart as they were: the runs alias and train exactly as before.
    function bit [31:0] spread_pc(int number);
      bit [1:0] macro = 2'((number + number / 4) % 4);
      return (pc_base + 32'(number * 4)) ^ {22'b0, macro, 8'b0};
    endfunction

    function bit [36:0] fresh_addr();
      address_counter++;
      return 37'h10_0000_0000 + 37'(address_counter);
    endfunction

    function bit [36:0] pool_addr();
      return 37'h00_0000_0100 + 37'(urand(0, pool_size - 1));
    endfunction

    function bit [7:0] random_mask();
      int width = 1 << urand(0, 3);
      int start = urand(0, 8 / width - 1) * width;
      return 8'(((1 << width) - 1) << start);
    endfunction

    // A mask that shares at least one byte with the given one.
    function bit [7:0] overlapping_mask(bit [7:0] other);
      bit [7:0] mask;
      int tries = 0;
      do begin
        mask = random_mask();
        tries++;
      end while ((mask & other) == 0 && tries < 20);
      if ((mask & other) == 0) mask = other;
      return mask;
    endfunction

    function void remember_store(bit [36:0] addr, bit [7:0] mask);
      store_addr.push_back(addr);
      store_mask.push_back(mask);
      if (store_addr.size() > 64) begin
        void'(store_addr.pop_front());
        void'(store_mask.pop_front());
      end
    endfunction

    function mdp_op make_store(int resolve_delay);
      mdp_op store = new(1'b0);
      store.addr = chance(pool_percent) ? pool_addr() : fresh_addr();
      store.mask = random_mask();
      store.resolve_delay = resolve_delay;
      if (chance(split_percent) && resolve_delay >= 0) begin
        store.split = 1'b1;
        store.addr_high = store.addr + 1;
        store.mask_high = random_mask();
      end
      remember_store(store.addr, store.mask);
      return store;
    endfunction

    function mdp_op make_load(bit [31:0] pc, int distance, bit executes);
      mdp_op load = new(1'b1);
      load.pc = pc;
      if (distance > 0 && distance <= store_addr.size()) begin
        load.addr = store_addr[store_addr.size() - distance];
        load.mask = overlapping_mask(store_mask[store_mask.size() - distance]);
      end else if (chance(pool_percent)) begin
        load.addr = pool_addr();
        load.mask = random_mask();
      end else begin
        load.addr = fresh_addr();
        load.mask = random_mask();
      end
      if (executes && chance(replay_percent)) begin
        load.replay_delay = urand(1, 4);
        if (store_addr.size() > 0 && chance(50)) begin
          int back = urand(1, store_addr.size() < 8 ? store_addr.size() : 8);
          load.replay_addr = store_addr[store_addr.size() - back];
          load.replay_mask = overlapping_mask(store_mask[store_mask.size() - back]);
        end else begin
          load.replay_addr = pool_addr();
          load.replay_mask = random_mask();
        end
      end
      if (!executes) begin
        load.exec_delay = -1;
      end else if (chance(eager_percent)) begin
        load.exec_on_ready = 1'b0;
        load.exec_delay = urand(1, 3);
      end else begin
        load.exec_delay = urand(0, exec_delay_max);
      end
      return load;
    endfunction

    // One dispatch group in a random program order.
    function void add_group();
      int loads;
      int stores;
      int kinds [8];
      int count = 0;
      int template_index = (period > 0) ? int'(groups % period) : 0;
      if (period > 0) begin
        loads = 4;
        stores = 4;
      end else begin
        loads = urand(loads_min, loads_max);
        stores = urand(stores_min, stores_max);
      end
      for (int i = 0; i < loads; i++) kinds[count++] = 1;
      for (int i = 0; i < stores; i++) kinds[count++] = 0;
      if (period == 0)
        for (int i = count - 1; i > 0; i--) begin
          int other = urand(0, i);
          int keep = kinds[i];
          kinds[i] = kinds[other];
          kinds[other] = keep;
        end
      else
        for (int i = 0; i < 8; i++) kinds[i] = (i % 2);

      for (int i = 0, load_number = 0, store_number = 0; i < count; i++) begin
        mdp_op op;
        if (kinds[i] == 1) begin
          if (period > 0) begin
            bit [31:0] pc = spread_pc(template_index * 4 + load_number);
            op = make_load(pc, template_distance[template_index][load_number], template_exec[template_index][load_number]);
          end else begin
            int pick = urand(0, pc_count - 1);
            bit [31:0] pc = spread_pc(pick);
            int distance = chance(alias_percent) ? pc_distance[pick % 256] : 0;
            op = make_load(pc, distance, !chance(never_exec_percent));
          end
          load_number++;
        end else begin
          if (period > 0) op = make_store(template_resolve[template_index][store_number]);
          else op = make_store(chance(never_resolve_percent) ? -1 : urand(resolve_min, resolve_max));
          store_number++;
        end
        if (i == count - 1) op.group_end = 1'b1;
        core.push(op);
      end
      groups++;
    endfunction

    function void fill(int depth);
      while (core.program_queue.size() < depth) add_group();
    endfunction

  endclass

endpackage
