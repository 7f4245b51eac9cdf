diff -ruN a/tb/bench_inject.mk b/tb/bench_inject.mk
--- a/tb/bench_inject.mk
+++ b/tb/bench_inject.mk
@@ -0,0 +1,3 @@
+# Faults of the counter checks, added to the list in bench.mk.
+BENCH_INJECT_RUNS += counter_model:csr squashes_off:csr squashes_write_lost:csr waits_write_lost:csr \
+                     waits_wrap:csr waits_over:csr waits_missed:latency workload_waits:workload reset_kept:reset
diff -ruN a/tb/mdp_driver.sv b/tb/mdp_driver.sv
--- a/tb/mdp_driver.sv
+++ b/tb/mdp_driver.sv
@@ -193,6 +193,7 @@
     bit [1:0]  csr_addr;
     bit [31:0] csr_wdata;
     bit [31:0] csr_last_rdata;
+    bit [31:0] csr_seen_rdata;
     longint    csr_done;
 
     // statistics
@@ -260,6 +261,7 @@
       csr_addr = '0;
       csr_wdata = '0;
       csr_last_rdata = '0;
+      csr_seen_rdata = '0;
       csr_done = 0;
       loads_dispatched = 0;
       stores_dispatched = 0;
@@ -399,7 +401,7 @@
         running = 1'b0;
         if (garbage_when_idle) in = garbage();
         in.rst_n = 1'b1;
-        drive_csr(in, expected);
+        drive_csr(in, expected, seen);
         return in;
       end
       running = 1'b1;
@@ -416,7 +418,7 @@
       if (flush_now && dispatch_on_flush) dispatch(in);
       if (flush_now) apply_flush(in);
       else dispatch(in);
-      drive_csr(in, expected);
+      drive_csr(in, expected, seen);
       return in;
     endfunction
 
@@ -794,7 +796,7 @@
     endfunction
 
     // The request stays up until the acknowledge, and drops for one cycle after it.
-    function void drive_csr(ref mdp_inputs_t in, input mdp_outputs_t expected);
+    function void drive_csr(ref mdp_inputs_t in, input mdp_outputs_t expected, input mdp_outputs_t seen);
       case (csr_phase)
         0: if (csr_queue_write.size() > 0) begin
              csr_write = csr_queue_write.pop_front();
@@ -804,6 +806,7 @@
            end
         1: if (expected.csr_ack && expected.disp_ready) begin
              csr_last_rdata = expected.csr_rdata;
+             csr_seen_rdata = seen.csr_rdata;
              csr_done++;
              csr_done_cycle = now;
              csr_phase = 2;
@@ -881,6 +884,15 @@
     bit [23:0] shadow_interval;
     bit        csr_gap_allowed;
 
+    // counters: SQUASHES exactly from squash_valid, WAITS between a floor and a ceiling
+    bit [31:0] shadow_squashes;
+    bit [31:0] csr_held_value;
+    bit [31:0] waits_floor;
+    longint    waits_ceiling;
+    longint    loads_may_wait;   // loads accepted while CTRL.enable or CTRL.force_wait was 1
+    longint    may_wait_at [8];  // loads_may_wait after each of the last eight cycles
+    longint    waits_base_loads;
+
     // statistics
     longint    squashes;
     longint    rdy_rises;
@@ -889,6 +901,7 @@
 
     function new();
       now = 0;
+      loads_may_wait = 0;
       restart();
       csr_prev_req = 1'b0;
       csr_prev_ack = 1'b0;
@@ -941,6 +954,12 @@
       csr_ack_due = -1;
       shadow_ctrl = 2'b01;
       shadow_interval = 24'(SWEEP_RESET);
+      shadow_squashes = '0;
+      csr_held_value = '0;
+      waits_floor = '0;
+      waits_ceiling = 0;
+      waits_base_loads = loads_may_wait;
+      for (int c = 0; c < 8; c++) may_wait_at[c] = loads_may_wait;
     endfunction
 
     function bit load_live(int lin);
@@ -975,6 +994,7 @@
         int slot = int'((now - 3) % 4);
         bit cause = 1'b0;
         squashes++;
+        if (shadow_squashes != '1) shadow_squashes++;
         if (now - load_flushed[r] >= 1 && now - load_flushed[r] <= 4)
           bench_log::fail($sformatf("squash names LQ %0d, freed by the flush of cycle %0d", lin, load_flushed[r]));
         else if (!load_live(lin))
@@ -1013,12 +1033,20 @@
       if (seen.csr_ack) begin
         if (csr_state != 2 || now != csr_ack_due)
           bench_log::fail("csr_ack without a request captured two cycles earlier");
-        else if (csr_held_addr >= 2 && seen.csr_rdata != 0)
-          bench_log::fail($sformatf("csr_rdata %h from address %0d, expected zero", seen.csr_rdata, csr_held_addr));
+        else if (csr_held_addr == 2 && seen.csr_rdata != csr_held_value)
+          bench_log::fail($sformatf("SQUASHES reads %h, expected %h", seen.csr_rdata, csr_held_value));
+        else if (csr_held_addr == 3 && csr_held_write && seen.csr_rdata != csr_held_wdata)
+          bench_log::fail($sformatf("WAITS write of %h returns %h", csr_held_wdata, seen.csr_rdata));
+        else if (csr_held_addr == 3 && !csr_held_write && seen.csr_rdata < waits_floor)
+          bench_log::fail($sformatf("WAITS reads %h, below the %h read or written before", seen.csr_rdata, waits_floor));
+        else if (csr_held_addr == 3 && !csr_held_write && longint'(seen.csr_rdata) > waits_ceiling)
+          bench_log::fail($sformatf("WAITS reads %h, above %h, the last value plus the loads that could wait since",
+                                    seen.csr_rdata, 32'(waits_ceiling)));
         else if (csr_held_addr == 0 && seen.csr_rdata != {30'b0, shadow_ctrl})
           bench_log::fail($sformatf("CTRL reads %h, expected %h", seen.csr_rdata, shadow_ctrl));
         else if (csr_held_addr == 1 && seen.csr_rdata != {8'b0, shadow_interval})
           bench_log::fail($sformatf("SWEEP reads %h, expected %h", seen.csr_rdata, shadow_interval));
+        if (csr_held_addr == 3 && !csr_held_write && seen.csr_rdata >= waits_floor) waits_floor = seen.csr_rdata;
         csr_checked_count++;
       end else if (csr_state == 2 && now == csr_ack_due) begin
         bench_log::fail("csr_ack missing two cycles after the request was captured");
@@ -1155,6 +1183,7 @@
         for (int s = 0; s < 4; s++)
           if (in.disp_ld_valid[s]) begin
             int r = lq_index(in.disp_ld_lq[s]);
+            if (shadow_ctrl != 2'b00) loads_may_wait++;
             load_disp[r] = now;
             load_exec[r] = -1;
             load_first_exec[r] = -1;
@@ -1169,6 +1198,7 @@
         lq_tail = expect_lq;
         sq_tail = expect_sq;
       end
+      may_wait_at[now % 8] = loads_may_wait;
     endfunction
 
     function void advance_csr(mdp_inputs_t in, bit ready);
@@ -1179,6 +1209,7 @@
         if (csr_prev_ack && in.csr_req && !csr_gap_allowed)
           bench_log::fail("csr_req high in the cycle after csr_ack");
       end
+      // A read captured in C returns the squash cycles up to C and the rows of loads dispatched up to C-5.
       case (csr_state)
         0: if (ready && in.csr_req) begin
              csr_state = 1;
@@ -1186,11 +1217,26 @@
              csr_held_write = in.csr_write;
              csr_held_addr = in.csr_addr;
              csr_held_wdata = in.csr_wdata;
+             csr_held_value = shadow_squashes;
+             if (in.csr_addr == 2'd3 && !in.csr_write) begin
+               waits_ceiling = longint'(waits_floor) + may_wait_at[(now - 5) % 8] - waits_base_loads;
+               if (waits_ceiling > longint'(32'hffff_ffff)) waits_ceiling = longint'(32'hffff_ffff);
+               waits_base_loads = may_wait_at[(now - 5) % 8];
+             end
            end
+        // A write performed at edge C+1 loses the squash of C+1 and the rows of loads dispatched in C-4.
         1: begin
              csr_state = 2;
              if (csr_held_write && csr_held_addr == 2'd0) shadow_ctrl = csr_held_wdata[1:0];
              if (csr_held_write && csr_held_addr == 2'd1) shadow_interval = csr_held_wdata[23:0];
+             if (csr_held_write && csr_held_addr == 2'd2) begin
+               shadow_squashes = csr_held_wdata;
+               csr_held_value = csr_held_wdata;
+             end
+             if (csr_held_write && csr_held_addr == 2'd3) begin
+               waits_floor = csr_held_wdata;
+               waits_base_loads = may_wait_at[(now - 5) % 8];
+             end
            end
         2: csr_state = 3;
         default: csr_state = 0;
diff -ruN a/tb/mdp_ref.sv b/tb/mdp_ref.sv
--- a/tb/mdp_ref.sv
+++ b/tb/mdp_ref.sv
@@ -154,6 +154,13 @@
     return count;
   endfunction
 
+  // A counter stops at all ones.
+  function automatic bit [31:0] saturating_add(bit [31:0] value, int count);
+    longint sum = longint'(value) + longint'(count);
+    if (sum > longint'(32'hffff_ffff)) return 32'hffff_ffff;
+    return 32'(sum);
+  endfunction
+
   // REFERENCE MODEL
   // One call of step() per rising edge, with the port inputs of the cycle that the edge ends.
   // After the call, out holds the outputs of the next cycle.
@@ -210,6 +217,11 @@
     bit [1:0]     csr_addr_q;
     bit [31:0]    csr_wdata_q;
 
+    // counters, with the rows written last cycle that the next edge counts
+    bit [31:0]    squash_count;
+    bit [31:0]    wait_count;
+    int           rows_to_count;
+
     bit [31:0]    table_word [TABLE_ENTRIES];
 
     // event counters for the bench
@@ -228,6 +240,8 @@
     longint       last_initial_write_cycle;
     longint       csr_reads [4];
     longint       csr_writes [4];
+    longint       rows_counted;
+    longint       rows_counted_then_flushed;
 
     // meetings of two events in one port cycle
     longint       retire_with_flush;
@@ -241,6 +255,9 @@
     longint       rows_cleared_at_write;
     longint       ctrl_writes_at_dispatch;
     longint       full_groups;
+    longint       counter_writes_at_event;
+    longint       counter_reads_at_event;
+    longint       counter_events_saturated;
 
     function new();
       sync_first = 1'b0;
@@ -277,6 +294,11 @@
       rows_cleared_at_write = 0;
       ctrl_writes_at_dispatch = 0;
       full_groups = 0;
+      rows_counted = 0;
+      rows_counted_then_flushed = 0;
+      counter_writes_at_event = 0;
+      counter_reads_at_event = 0;
+      counter_events_saturated = 0;
       for (int a = 0; a < 4; a++) begin
         csr_reads[a] = 0;
         csr_writes[a] = 0;
@@ -328,6 +350,9 @@
       csr_write_q = 1'b0;
       csr_addr_q = '0;
       csr_wdata_q = '0;
+      squash_count = '0;
+      wait_count = '0;
+      rows_to_count = 0;
       for (int i = 0; i < TABLE_ENTRIES; i++) table_word[i] = '0;
     endfunction
 
@@ -335,7 +360,8 @@
       case (addr)
         2'd0: return {30'b0, ctrl_force_wait, ctrl_enable};
         2'd1: return {8'b0, sweep_interval};
-        default: return '0;
+        2'd2: return squash_count;
+        default: return wait_count;
       endcase
     endfunction
 
@@ -372,6 +398,11 @@
       bit          train_now;
       bit          sweep_write_now;
       rows_t       zero_rows;
+      bit          squash_on_port = out.squash_valid;
+      int          rows_counted_now = rows_to_count;
+      int          rows_set = 0;
+      bit [31:0]   squash_count_next;
+      bit [31:0]   wait_count_next;
 
       // retire, then flush, of last cycle's port
       lq_head_next = lq_add(lq_head, int'(captured.ret_ld_count));
@@ -521,16 +552,24 @@
         end
       end
 
-      // row writes at D+4, then every column clear
+      // row writes at D+4, then every column clear.
+      // A load freed by a flush on the port in D+3 loses its row, but its row write is still counted.
       for (int s = 0; s < 4; s++)
-        if (pipe_valid[2][s] && !freed_loads[pipe_index[2][s]]) begin
+        if (pipe_valid[2][s]) begin
           int r = pipe_index[2][s];
           columns_t written = pipe_wait[2][s] & unresolved & sq_window(sq_head, pipe_sq[2][s]);
-          if ((written & clears) != 0) rows_cleared_at_write++;
-          row[r] = written & ~clears;
-          load_pending[r] = 1'b0;
-          row_writes++;
+          if ((written & ~clears) != 0) begin
+            rows_set++;
+            if (freed_loads[r]) rows_counted_then_flushed++;
+          end
+          if (!freed_loads[r]) begin
+            if ((written & clears) != 0) rows_cleared_at_write++;
+            row[r] = written & ~clears;
+            load_pending[r] = 1'b0;
+            row_writes++;
+          end
         end
+      rows_counted += rows_set;
       for (int r = 0; r < LQ_ENTRIES; r++) row[r] &= ~clears;
 
       // store state
@@ -597,6 +636,12 @@
         match_sq[p] = captured.stp_sq[p];
       end
 
+      // counters: the squash on the port now and the rows written in the last cycle
+      squash_count_next = saturating_add(squash_count, int'(squash_on_port));
+      wait_count_next = saturating_add(wait_count, rows_counted_now);
+      if (longint'(squash_count) + longint'(squash_on_port) > longint'(32'hffff_ffff)) counter_events_saturated++;
+      if (longint'(wait_count) + longint'(rows_counted_now) > longint'(32'hffff_ffff)) counter_events_saturated++;
+
       // register port
       out.csr_ack = 1'b0;
       out.csr_rdata = '0;
@@ -611,24 +656,39 @@
              if (csr_write_q && csr_addr_q == 2'd0 &&
                  (captured.disp_ld_valid != 0 || (ready_now && !in.ret_flush && in.disp_ld_valid != 0)))
                ctrl_writes_at_dispatch++;
+             if (csr_addr_q == 2'd2 && squash_on_port) begin
+               if (csr_write_q) counter_writes_at_event++;
+               else counter_reads_at_event++;
+             end
+             if (csr_addr_q == 2'd3 && rows_counted_now != 0) begin
+               if (csr_write_q) counter_writes_at_event++;
+               else counter_reads_at_event++;
+             end
+             out.csr_ack = 1'b1;
              if (csr_write_q) begin
                csr_writes[csr_addr_q]++;
-               if (csr_addr_q == 2'd0) begin
-                 ctrl_enable = csr_wdata_q[0];
-                 ctrl_force_wait = csr_wdata_q[1];
-               end else if (csr_addr_q == 2'd1) begin
-                 sweep_interval = csr_wdata_q[23:0];
-               end
+               case (csr_addr_q)
+                 2'd0: begin
+                   ctrl_enable = csr_wdata_q[0];
+                   ctrl_force_wait = csr_wdata_q[1];
+                 end
+                 2'd1: sweep_interval = csr_wdata_q[23:0];
+                 2'd2: squash_count_next = csr_wdata_q;
+                 default: wait_count_next = csr_wdata_q;
+               endcase
+               out.csr_rdata = (csr_addr_q >= 2'd2) ? csr_wdata_q : csr_value(csr_addr_q);
              end else begin
                csr_reads[csr_addr_q]++;
+               out.csr_rdata = csr_value(csr_addr_q);
              end
-             out.csr_ack = 1'b1;
-             out.csr_rdata = csr_value(csr_addr_q);
              csr_state = 2;
            end
         2: csr_state = 3;
         default: csr_state = 0;
       endcase
+      squash_count = squash_count_next;
+      wait_count = wait_count_next;
+      rows_to_count = rows_set;
 
       // ready vector from the state after this edge
       zero_rows = '0;
diff -ruN a/tb/mdp_tb.sv b/tb/mdp_tb.sv
--- a/tb/mdp_tb.sv
+++ b/tb/mdp_tb.sv
@@ -110,6 +110,10 @@
   longint        replay_squash_cycle;
   longint        old_entry_cycle;
   lq_pos_t       old_entry_lq;
+  bit [31:0]     marked_squashes;
+  bit [31:0]     marked_waits;
+  bit            read_after_lost_events;
+  bit            read_after_reset;
 
   assign rst_n         = drive.rst_n;
   assign disp_ld_valid = drive.disp_ld_valid;
@@ -157,6 +161,8 @@
     mdp_outputs_t want = model.out;
     if (inject == "model" && cycle == 400) want.rdy_vec[0] = !want.rdy_vec[0];
     if (inject == "reset_timing" && cycle > 300) want.disp_ready = disp_ready;
+    if (inject == "counter_model" && cycle > 300 && bench_log::errors == 0 && want.csr_ack && rules.csr_held_addr >= 2)
+      want.csr_rdata = want.csr_rdata + 32'd1;
     checks++;
     if (disp_ready !== want.disp_ready) mismatch("disp_ready", {31'b0, disp_ready}, {31'b0, want.disp_ready});
     if (csr_ack !== want.csr_ack) mismatch("csr_ack", {31'b0, csr_ack}, {31'b0, want.csr_ack});
@@ -243,10 +249,30 @@
           seen.squash_valid = 1'b1;
           seen.squash_lq = old_entry_lq;
         end
+      "squashes_off":
+        if (cycle > 300 && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata + 32'd1;
+      "squashes_write_lost":
+        if (read_after_lost_events && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata + 32'd1;
+      "waits_write_lost":
+        if (read_after_lost_events && counter_read_acked(2'd3)) seen.csr_rdata = seen.csr_rdata + 32'd4;
+      "waits_wrap":
+        if (counter_read_acked(2'd3) && seen.csr_rdata == '1) seen.csr_rdata = 32'h1;
+      "waits_over":
+        if (counter_read_acked(2'd3)) seen.csr_rdata = seen.csr_rdata + 32'd1;
+      "waits_missed":
+        if (counter_read_acked(2'd3) && seen.csr_rdata > rules.waits_floor) seen.csr_rdata = seen.csr_rdata - 32'd1;
+      "workload_waits":
+        if (counter_read_acked(2'd3)) seen.csr_rdata = '0;
+      "reset_kept":
+        if (read_after_reset && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata | 32'h500;
       default: ;
     endcase
   endfunction
 
+  function automatic bit counter_read_acked(bit [1:0] addr);
+    return seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == addr && !rules.csr_held_write;
+  endfunction
+
   function automatic void inject_inputs(ref mdp_inputs_t next);
     if (inject == "" || bench_log::errors > 0 || cycle < 300 || !model.out.disp_ready) return;
     case (inject)
@@ -407,6 +433,62 @@
     if (!condition) bench_log::fail($sformatf("case %0d: %s", case_number, what));
   endfunction
 
+  function automatic void expect_value(string what, bit [31:0] got, bit [31:0] want);
+    directed_checks++;
+    if (got != want) bench_log::fail($sformatf("case %0d: %s reads %h, expected %h", case_number, what, got, want));
+  endfunction
+
+  // A register access, with csr_rdata as seen at the port and the cycle in which the block captured it.
+  task automatic csr_access(bit write, bit [1:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output longint capture);
+    csr(write, addr, wdata);
+    rdata = core.csr_seen_rdata;
+    capture = core.csr_done_cycle - 2;
+  endtask
+
+  // The request is on the port from cycle target, so an idle block captures it there.
+  task automatic csr_at(longint target, bit write, bit [1:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
+    longint capture;
+    wait_until(target - 1);
+    csr_access(write, addr, wdata, rdata, capture);
+    expect_cycle($sformatf("capture of the %s of address %0d", write ? "write" : "read", addr), capture, target);
+  endtask
+
+  task automatic read_counter(bit [1:0] addr, output bit [31:0] value);
+    longint capture;
+    csr_access(1'b0, addr, 32'h0, value, capture);
+  endtask
+
+  task automatic write_counter(bit [1:0] addr, bit [31:0] value);
+    bit [31:0] rdata;
+    longint capture;
+    csr_access(1'b1, addr, value, rdata, capture);
+    expect_value($sformatf("write of %h to address %0d", value, addr), rdata, value);
+  endtask
+
+  task automatic counters_mark();
+    read_counter(2'd2, marked_squashes);
+    read_counter(2'd3, marked_waits);
+  endtask
+
+  // Both counters against the marked values plus the events that the case counts.
+  task automatic counters_expect(string what, int squashes, int waits);
+    bit [31:0] value;
+    read_counter(2'd2, value);
+    expect_value({"SQUASHES ", what}, value, marked_squashes + 32'(squashes));
+    read_counter(2'd3, value);
+    expect_value({"WAITS ", what}, value, marked_waits + 32'(waits));
+  endtask
+
+  task automatic waits_mark();
+    read_counter(2'd3, marked_waits);
+  endtask
+
+  task automatic waits_expect(string what, int rows);
+    bit [31:0] value;
+    read_counter(2'd3, value);
+    expect_value({"WAITS ", what}, value, marked_waits + 32'(rows));
+  endtask
+
   function automatic mdp_op new_load(bit [31:0] pc, bit [36:0] addr, bit [7:0] mask);
     mdp_op load = new(1'b1);
     load.pc = pc;
@@ -456,6 +538,32 @@
     wait_dispatched(load);
   endtask
 
+  // A violation at distance 2 whose squash is on the port in cycle squash (D+6). Returns in the load's dispatch cycle.
+  task automatic violation(bit [31:0] pc, output mdp_op load, output longint squash);
+    mdp_op store;
+    bit [36:0] addr = traffic.fresh_addr();
+    store_then_load(2, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
+    load.exec_delay = -1;
+    load.exec_at = cycle + 2;
+    store.resolve_at = cycle + 3;
+    squash = cycle + 6;
+  endtask
+
+  // A store held unresolved and count loads behind it in one group, returning in their dispatch cycle D. Under
+  // force_wait the rows are written together in D+4, each with the store's bit.
+  task automatic waiting_group(int count, output mdp_op store, output mdp_op loads [4]);
+    wait_idle();
+    store = new_store(traffic.fresh_addr(), 8'hff, -2);
+    core.push(store);
+    for (int i = 0; i < count; i++) begin
+      loads[i] = new_load(pc_for_entry(470 + i), traffic.fresh_addr(), 8'hff);
+      core.push(loads[i]);
+    end
+    loads[count - 1].group_end = 1'b1;
+    wait_dispatched(loads[count - 1]);
+    for (int i = 0; i < count; i++) expect_cycle("load of the waiting group", loads[i].disp_cycle, store.disp_cycle);
+  endtask
+
   // Training of one PC at one distance: violation, squash at N+3, then a later load of the PC waits for its store.
   task automatic alias_case(int distance, bit cross_wrap, bit [7:0] store_mask, bit [7:0] load_mask, int gap);
     mdp_op store;
@@ -499,6 +607,8 @@
   // TESTS
   task automatic test_workload();
     longint rows;
+    bit [31:0] squash_count;
+    bit [31:0] wait_count;
     traffic.period = 16;
     traffic.eager_percent = 5;
     traffic.pool_percent = 5;
@@ -523,6 +633,13 @@
     expect_true("four loads per cycle", rows >= 4 * (cycle - window_start_cycle));
     expect_true("workload squashes seen", model.squashes > 10);
     expect_true("workload training writes seen", model.train_writes > 10);
+    read_counter(2'd2, squash_count);
+    read_counter(2'd3, wait_count);
+    $display("COUNTERS squashes %0d waits %0d", squash_count, wait_count);
+    $display("FIGURE squashes %0d", squash_count);
+    $display("FIGURE waits %0d", wait_count);
+    expect_true("workload squashes counted", squash_count > 10);
+    expect_true("workload rows with a set bit counted", wait_count > 1000);
     test_done = 1'b1;
   endtask
 
@@ -720,6 +837,7 @@
     mdp_op load;
     mdp_op other;
     wait_idle();
+    waits_mark();
     if (pipe_first) begin
       other = filler_store();
       other.resolve_delay = -2;
@@ -736,6 +854,9 @@
     while (store.resolve_cycle < 0) @(posedge clk);
     wait_until(store.resolve_cycle + 3);
     expect_cycle($sformatf("ready after resolve, row written at N%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset), load.ready_cycle, store.resolve_cycle + 2);
+    // The row holds its set bit in D+4 unless the store's column is cleared there, after a resolve in D+3.
+    waits_expect($sformatf("with the row written at N%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset),
+                 (offset <= 0) ? 1 : 0);
     case_number++;
   endtask
 
@@ -744,6 +865,7 @@
     mdp_op store;
     mdp_op load;
     wait_idle();
+    waits_mark();
     store = new_store(traffic.fresh_addr(), 8'hff, -1);
     store.hold_retire = 1'b1;
     core.push(store);
@@ -756,6 +878,8 @@
     wait_retired(store);
     wait_until(store.retire_cycle + 3);
     expect_cycle("ready after the store retired", load.ready_cycle, store.retire_cycle + 2);
+    expect_cycle("store retired after the row write", store.retire_cycle, load.disp_cycle + 4 + slot);
+    waits_expect("with the store retired after the row write", 1);
     case_number++;
   endtask
 
@@ -764,6 +888,7 @@
     mdp_op stores [3];
     mdp_op load;
     wait_idle();
+    waits_mark();
     for (int i = 0; i < 3; i++) begin
       stores[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
       core.push(stores[i]);
@@ -777,6 +902,7 @@
     while (stores[2].resolve_cycle < 0) @(posedge clk);
     wait_until(stores[2].resolve_cycle + 3);
     expect_cycle("ready after the last of three stores", load.ready_cycle, stores[2].resolve_cycle + 2);
+    waits_expect("with a row of three set bits", 1);
     case_number++;
   endtask
 
@@ -785,6 +911,7 @@
     mdp_op stores [4];
     mdp_op loads [4];
     wait_idle();
+    waits_mark();
     for (int i = 0; i < 4; i++) begin
       stores[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
       core.push(stores[i]);
@@ -798,6 +925,8 @@
     wait_until(stores[3].resolve_cycle + 3);
     for (int i = 0; i < 4; i++)
       expect_cycle($sformatf("slot %0d ready after its last older store", i), loads[i].ready_cycle, stores[i].resolve_cycle + 2);
+    // Slot 0 waits on store 0 alone, whose column the resolve in D+3 clears in D+4. Slots 1 to 3 keep store 1.
+    waits_expect("with four rows written in one cycle, three of them set", 3);
     case_number++;
   endtask
 
@@ -806,6 +935,7 @@
     mdp_op load;
     mdp_op store;
     wait_idle();
+    waits_mark();
     store = filler_store();
     core.push(store);
     load = new_load(pc_for_entry(50 + slot), traffic.fresh_addr(), 8'hff);
@@ -815,6 +945,7 @@
     wait_retired(store);
     wait_until(load.disp_cycle + 6);
     expect_cycle("ready in D+5", load.ready_cycle, load.disp_cycle + 5);
+    waits_expect("with a zero row", 0);
     case_number++;
   endtask
 
@@ -840,6 +971,7 @@
     expect_cycle("ready of the first load after reset", load.ready_cycle, load.disp_cycle + 5);
     csr(1'b0, 2'd1, 32'h0);
     expect_true("held SWEEP write performed after reset", core.csr_last_rdata == 32'h00ab_cdef);
+    reset_counters();
 
     // mid-traffic resets at different phases
     traffic.alias_percent = 40;
@@ -872,6 +1004,60 @@
     stop_traffic();
   endtask
 
+  // Both counters in mid-count, with a squash in A+1 and four rows written in A, where A is the first edge that
+  // samples rst_n low. They read 0 after the reset, also through a read held across it, and count from 0 again.
+  task automatic reset_counters();
+    mdp_op load;
+    mdp_op store;
+    mdp_op loads [4];
+    longint squash;
+    longint first_edge;
+    longint released;
+    bit [31:0] value;
+    wait_idle();
+    csr(1'b1, 2'd0, 32'h3);
+    write_counter(2'd2, 32'h0000_0500);
+    write_counter(2'd3, 32'h0000_0700);
+    violation(pc_for_entry(62), load, squash);
+    store = new_store(traffic.fresh_addr(), 8'hff, -2);
+    core.push(store);
+    for (int i = 0; i < 4; i++) begin
+      loads[i] = new_load(pc_for_entry(64 + i), traffic.fresh_addr(), 8'hff);
+      core.push(loads[i]);
+    end
+    loads[3].group_end = 1'b1;
+    wait_dispatched(loads[3]);
+    first_edge = loads[0].disp_cycle + 4;
+    expect_cycle("squash one cycle after the rows", squash, first_edge + 1);
+    wait_until(first_edge - 2);
+    apply_reset(4);
+    released = reset_high_cycle;
+    expect_cycle("first edge with rst_n low", reset_low_cycle, first_edge);
+    expect_cycle("squash before the reset acts", load.squash_cycle, squash);
+    read_after_reset = 1'b1;
+    read_counter(2'd2, value);
+    read_after_reset = 1'b0;
+    expect_cycle("read held through the reset captured in T+3", core.csr_done_cycle - 2, released + 3);
+    expect_value("SQUASHES after a reset in mid-count", value, 32'h0);
+    read_counter(2'd3, value);
+    expect_value("WAITS after a reset in mid-count", value, 32'h0);
+
+    // CTRL is back at its reset value, so only the group written under force_wait counts
+    csr(1'b1, 2'd0, 32'h3);
+    waiting_group(4, store, loads);
+    wait_until(loads[0].disp_cycle + 6);
+    store.resolve_at = cycle + 1;
+    csr(1'b1, 2'd0, 32'h1);
+    violation(pc_for_entry(63), load, squash);
+    wait_until(squash + 1);
+    wait_idle();
+    read_counter(2'd2, value);
+    expect_value("SQUASHES counting from 0 after the reset", value, 32'h1);
+    read_counter(2'd3, value);
+    expect_value("WAITS counting from 0 after the reset", value, 32'h4);
+    case_number++;
+  endtask
+
   task automatic test_flush();
     max_cycles = 20000;
     wait_initial_pass();
@@ -885,6 +1071,8 @@
     // Freed ops are not dispatched again here, or the freed stores would take their columns back at once.
     core.refetch = 1'b0;
     for (int round = 0; round < 2 * SQ_ENTRIES; round++) flush_full_sq(round % SQ_ENTRIES);
+    for (int delay = 0; delay <= 5; delay++) flush_counted(delay, 1'b0);
+    flush_counted(3, 1'b1);
     core.refetch = 1'b1;
     csr(1'b1, 2'd0, 32'h1);
     for (int delay = 0; delay <= 4; delay++) begin
@@ -1081,6 +1269,52 @@
     case_number++;
   endtask
 
+  // With force_wait, a load behind an unresolved store is flushed in D+delay, from the load or from the store. A
+  // flush in D, D+1 or D+2 leaves no row write to count, one from D+3 on leaves the count, and a flush in D+3 that
+  // frees the store as well clears its column in D+4, so the row is written without a set bit.
+  task automatic flush_counted(int delay, bit at_store);
+    mdp_op store;
+    mdp_op load;
+    bit counted = (delay >= 3) && !at_store;
+    wait_idle();
+    waits_mark();
+    store = new_store(traffic.fresh_addr(), 8'hff, -2);
+    load = new_load(pc_for_entry(120), traffic.fresh_addr(), 8'hff);
+    if (delay == 0) begin
+      // the discarded load is held back until WAITS has been read
+      store.group_end = 1'b1;
+      core.push(store);
+      wait_dispatched(store);
+      core.dispatch_hold = 1'b1;
+      core.push(load);
+      core.flush_request = 1'b1;
+      core.flush_request_lq = core.lq_tail;
+      core.flush_request_sq = core.sq_tail;
+      core.dispatch_on_flush = 1'b1;
+      core.dispatch_hold = 1'b0;
+      wait_cycles(1);
+      core.dispatch_on_flush = 1'b0;
+      core.dispatch_hold = 1'b1;
+      expect_true("group in the flush cycle discarded", load.disp_cycle < 0);
+      wait_cycles(8);
+    end else begin
+      core.push(store);
+      load.group_end = 1'b1;
+      core.push(load);
+      wait_dispatched(load);
+      wait_until(load.disp_cycle + delay - 1);
+      if (at_store) core.request_flush_at_store(store);
+      else core.request_flush_at_load(load);
+      wait_cycles(1);
+      expect_cycle("flush of the waiting load", load.end_cycle, load.disp_cycle + delay);
+      wait_until(load.disp_cycle + 8);
+    end
+    waits_expect($sformatf("after a flush %sin D+%0d", at_store ? "from the store " : "", delay), counted ? 1 : 0);
+    core.dispatch_hold = 1'b0;
+    if (!at_store) store.resolve_at = cycle + 1;
+    case_number++;
+  endtask
+
   // A flush from the LQ tail, which frees only stores.
   task automatic flush_stores_from(int sq, output longint flushed);
     core.flush_request = 1'b1;
@@ -1160,20 +1394,37 @@
 
   task automatic test_csr();
     bit [31:0] values [$];
+    bit [31:0] value;
     max_cycles = 12000;
     wait_ready();
-    for (int addr = 0; addr < 4; addr++) csr(1'b0, 2'(addr), 32'h0);
+    for (int addr = 0; addr < 4; addr++) begin
+      csr(1'b0, 2'(addr), 32'h0);
+      if (addr >= 2) expect_value($sformatf("address %0d after reset", addr), core.csr_seen_rdata, 32'h0);
+    end
     wait_initial_pass();
 
-    // every address written and read back, upper bits ignored
-    csr(1'b1, 2'd2, 32'hffff_ffff);
-    csr(1'b1, 2'd3, 32'h1234_5678);
+    // every address written and read back, upper bits of CTRL and SWEEP ignored, all 32 bits of the counters kept
+    write_counter(2'd2, 32'hffff_ffff);
+    write_counter(2'd3, 32'h1234_5678);
     for (int addr = 0; addr < 4; addr++) csr(1'b0, 2'(addr), 32'h0);
+    read_counter(2'd2, value);
+    expect_value("SQUASHES written with all ones", value, 32'hffff_ffff);
+    read_counter(2'd3, value);
+    expect_value("WAITS written", value, 32'h1234_5678);
     csr(1'b1, 2'd1, 32'hff00_0040);
     csr(1'b0, 2'd1, 32'h0);
     csr(1'b1, 2'd0, 32'hffff_fffc);
     csr(1'b0, 2'd0, 32'h0);
 
+    // counters: the cycles that a read and a write take, saturation
+    for (int offset = -1; offset <= 0; offset++) counter_squash_read(offset);
+    for (int offset = 0; offset <= 2; offset++) counter_squash_write(offset);
+    csr(1'b1, 2'd0, 32'h3);
+    for (int offset = 0; offset <= 1; offset++) counter_wait_read(offset);
+    for (int offset = -1; offset <= 1; offset++) counter_wait_write(offset);
+    counter_saturation();
+    csr(1'b1, 2'd0, 32'h1);
+
     // a CTRL write applies to loads dispatched from the cycle after its capture
     csr_mode_edge(2'b10, 2'b11);
     csr_mode_edge(2'b11, 2'b01);
@@ -1200,7 +1451,7 @@
         int pick = urand(0, 9);
         if (pick < 3) core.csr_request(1'b1, 2'd0, {$urandom} & 32'hffff_fff3 | 32'(urand(0, 3)));
         else if (pick < 5) core.csr_request(1'b1, 2'd1, (urand(0, 3) == 0) ? 32'h0 : 32'(urand(1, 60)) | ($urandom & 32'hff00_0000));
-        else if (pick < 6) core.csr_request(1'b1, 2'(urand(2, 3)), $urandom);
+        else if (pick < 6) core.csr_request(1'b1, 2'(urand(2, 3)), near_all_ones($urandom));
         else core.csr_request(1'b0, 2'(urand(0, 3)), $urandom);
       end
       wait_csr_idle();
@@ -1217,6 +1468,121 @@
     expect_true("sweep passes under traffic", model.sweep_passes > 3);
   endtask
 
+  // One value in sixteen is moved to the last sixteen below all ones, where the traffic makes a counter stop.
+  function automatic bit [31:0] near_all_ones(bit [31:0] value);
+    if (value[31:28] == 4'hf) return {28'hfff_ffff, value[3:0]};
+    return value;
+  endfunction
+
+  // A squash on the port in cycle S counts for a read captured in S, not for one captured in S-1.
+  task automatic counter_squash_read(int offset);
+    mdp_op load;
+    longint squash;
+    bit [31:0] base = 32'h0000_1000 + 32'(case_number);
+    bit [31:0] value;
+    wait_idle();
+    write_counter(2'd2, base);
+    violation(pc_for_entry(440 + case_number % 32), load, squash);
+    csr_at(squash + offset, 1'b0, 2'd2, 32'h0, value);
+    expect_cycle("squash", load.squash_cycle, squash);
+    expect_value($sformatf("SQUASHES read captured in S%s", (offset < 0) ? "-1" : ""), value, base + ((offset >= 0) ? 1 : 0));
+    read_counter(2'd2, value);
+    expect_value("SQUASHES read after the squash", value, base + 1);
+    case_number++;
+  endtask
+
+  // A SQUASHES write captured in C loses a squash in C (counted, then overwritten) and in C+1, and counts one in C+2.
+  task automatic counter_squash_write(int offset);
+    mdp_op load;
+    longint squash;
+    bit [31:0] written = 32'h0000_2000 + 32'(case_number);
+    bit [31:0] value;
+    wait_idle();
+    violation(pc_for_entry(440 + case_number % 32), load, squash);
+    csr_at(squash - offset, 1'b1, 2'd2, written, value);
+    expect_cycle("squash", load.squash_cycle, squash);
+    expect_value("SQUASHES write", value, written);
+    read_after_lost_events = (offset == 1);
+    read_counter(2'd2, value);
+    read_after_lost_events = 1'b0;
+    expect_value($sformatf("SQUASHES written in C with the squash in C+%0d", offset), value, written + ((offset == 2) ? 1 : 0));
+    case_number++;
+  endtask
+
+  // With force_wait, a row written in D+4 counts for a read captured in D+5, not for one captured in D+4.
+  task automatic counter_wait_read(int offset);
+    mdp_op store;
+    mdp_op loads [4];
+    bit [31:0] base = 32'h0000_3000 + 32'(case_number);
+    bit [31:0] value;
+    wait_idle();
+    write_counter(2'd3, base);
+    waiting_group(1, store, loads);
+    csr_at(loads[0].disp_cycle + 4 + offset, 1'b0, 2'd3, 32'h0, value);
+    expect_value($sformatf("WAITS read captured in D+%0d", 4 + offset), value, base + 32'(offset));
+    read_counter(2'd3, value);
+    expect_value("WAITS read after the row write", value, base + 1);
+    store.resolve_at = cycle + 1;
+    case_number++;
+  endtask
+
+  // Four rows written in one cycle W, against a WAITS write captured in W-offset: rows written in the capture cycle
+  // or the one before are lost, rows written in the cycle after count on top of the written value.
+  task automatic counter_wait_write(int offset);
+    mdp_op store;
+    mdp_op loads [4];
+    bit [31:0] written = 32'h0000_4000 + 32'(case_number);
+    bit [31:0] value;
+    waiting_group(4, store, loads);
+    csr_at(loads[0].disp_cycle + 4 - offset, 1'b1, 2'd3, written, value);
+    expect_value("WAITS write", value, written);
+    read_after_lost_events = (offset == 0);
+    read_counter(2'd3, value);
+    read_after_lost_events = 1'b0;
+    expect_value($sformatf("WAITS written in C with four rows written in C%s", (offset > 0) ? "+1" : (offset < 0) ? "-1" : ""),
+                 value, written + ((offset > 0) ? 4 : 0));
+    store.resolve_at = cycle + 1;
+    case_number++;
+  endtask
+
+  // Both counters stop at all ones and count again after a write.
+  task automatic counter_saturation();
+    mdp_op store;
+    mdp_op loads [4];
+    mdp_op load;
+    longint squash;
+    bit [31:0] value;
+    bit [31:0] squash_steps [4] = '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
+    bit [31:0] wait_starts [5] = '{32'hffff_fffd, 32'hffff_fffa, 32'hffff_fffe, 32'hffff_ffff, 32'h7fff_fffe};
+    bit [31:0] wait_ends [5] = '{32'hffff_ffff, 32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, 32'h8000_0002};
+    wait_idle();
+    write_counter(2'd2, 32'hffff_fffd);
+    for (int i = 0; i < 4; i++) begin
+      if (i == 3) write_counter(2'd2, 32'hffff_ffff);
+      violation(pc_for_entry(480 + i), load, squash);
+      wait_until(squash + 1);
+      read_counter(2'd2, value);
+      expect_value($sformatf("SQUASHES after squash %0d from ffff_fffd", i + 1), value, squash_steps[i]);
+      wait_idle();
+    end
+    write_counter(2'd2, 32'h00ff_ffff);
+    violation(pc_for_entry(484), load, squash);
+    wait_until(squash + 1);
+    read_counter(2'd2, value);
+    expect_value("SQUASHES counting again after a write", value, 32'h0100_0000);
+
+    // four rows in one cycle on ffff_fffd give all ones
+    for (int i = 0; i < 5; i++) begin
+      if (i != 2) write_counter(2'd3, wait_starts[i]);
+      waiting_group(4, store, loads);
+      wait_until(loads[0].disp_cycle + 6);
+      read_counter(2'd3, value);
+      expect_value($sformatf("WAITS from %h after four rows in one cycle", wait_starts[i]), value, wait_ends[i]);
+      store.resolve_at = cycle + 1;
+    end
+    case_number++;
+  endtask
+
   // A load in the capture cycle sees the old mode and a load one cycle later the new one.
   task automatic csr_mode_edge(bit [1:0] old_mode, bit [1:0] new_mode);
     mdp_op store;
@@ -1224,6 +1590,7 @@
     mdp_op late_load;
     longint capture;
     wait_idle();
+    counters_mark();
     csr(1'b1, 2'd0, {30'b0, old_mode});
     store = new_store(traffic.fresh_addr(), 8'hff, -2);
     core.push(store);
@@ -1244,6 +1611,8 @@
     expect_cycle("new mode", late_load.ready_cycle, new_mode[1] ? -1 : late_load.disp_cycle + 5);
     store.resolve_at = cycle + 1;
     wait_csr_idle();
+    // untrained PCs: only a row written under force_wait has a set bit
+    counters_expect($sformatf("after loads in modes %b and %b", old_mode, new_mode), 0, int'(old_mode[1]) + int'(new_mode[1]));
     case_number++;
   endtask
 
@@ -1274,6 +1643,7 @@
     bit [36:0] addr;
     bit [31:0] pc = pc_for_entry(400);
     wait_idle();
+    counters_mark();
     csr(1'b1, 2'd0, 32'h0);
     addr = traffic.fresh_addr();
     store_then_load(3, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
@@ -1289,6 +1659,7 @@
     expect_cycle("no training with enable low", load.ready_cycle, load.disp_cycle + 5);
     store.resolve_at = cycle + 1;
     wait_idle();
+    counters_expect("after a squash with CTRL 0 and a load of an untrained PC", 1, 0);
 
     // train with enable high, then predictions off
     addr = traffic.fresh_addr();
@@ -1303,11 +1674,14 @@
     expect_cycle("no prediction with enable low", load.ready_cycle, load.disp_cycle + 5);
     store.resolve_at = cycle + 1;
     wait_idle();
+    counters_expect("after a load of a trained PC with CTRL 0", 2, 0);
     csr(1'b1, 2'd0, 32'h1);
     store_then_load(3, 1'b0, traffic.fresh_addr(), 8'hff, traffic.fresh_addr(), 8'hff, pc, store, load);
     wait_until(load.disp_cycle + 8);
     expect_cycle("prediction back with enable high", load.ready_cycle, -1);
     store.resolve_at = cycle + 1;
+    wait_idle();
+    counters_expect("after a predicted wait", 2, 1);
     case_number++;
   endtask
 
@@ -1968,6 +2342,9 @@
     $display("row writes met by a clear %0d, reads of a word being trained %0d or swept %0d, CTRL writes at dispatch %0d, full groups %0d",
              model.rows_cleared_at_write, model.read_train_same_word, model.read_sweep_same_word, model.ctrl_writes_at_dispatch,
              model.full_groups);
+    $display("rows counted by WAITS %0d (freed by a flush in D+3 %0d), counter writes meeting an event %0d, reads meeting one %0d, events at all ones %0d",
+             model.rows_counted, model.rows_counted_then_flushed, model.counter_writes_at_event, model.counter_reads_at_event,
+             model.counter_events_saturated);
     if (bench_log::errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
   endtask
@@ -1993,6 +2370,10 @@
     replay_squash_cycle = -1;
     old_entry_cycle = -1;
     old_entry_lq = '0;
+    marked_squashes = '0;
+    marked_waits = '0;
+    read_after_lost_events = 1'b0;
+    read_after_reset = 1'b0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("inject=%s", inject)) inject = "";
