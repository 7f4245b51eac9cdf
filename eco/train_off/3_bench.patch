--- a/tb/NOTES.md
+++ b/tb/NOTES.md
@@ -162,7 +162,8 @@
 - The expected openings come from the reference model, which shares the bench's reading of the specification. No directed
   case states a gate opening of its own.
 - Openings before edge A+3 of the first reset are counted and dropped. Openings at the first edge of a later reset (A+2) are
-  judged. The `reset` run has 237 of them, `random` seeds 1 and 2 have 66 and 31 (`make bench`, Verilator).
+  judged. With the release 2.3.1 bench the `reset` run has 274 of them, `random` seeds 1 and 2 have 4 and 64 (`make bench`,
+  Verilator).
 - A run stops after 20 errors, so a gate held open reports its first openings only.
 
 ## Workload PCs
@@ -189,7 +190,8 @@
 | 2 | 6,006, 0, 0, 0 | 1,501, 1,501, 1,502, 1,502 |
 | 3 | 6,006, 0, 0, 0 | 1,502, 1,501, 1,501, 1,502 |
 
-The `random` runs of seeds 1 and 2 read every macro of every copy 490 to 922 times.
+With the release 2.3.1 bench the `random` runs of seeds 1 and 2 read every macro of every copy 421 to 941 times (`make bench`,
+Verilator).
 
 ## Counters of release 1.1
 
@@ -236,8 +238,42 @@
   cut this risk but do not remove it.
 - The squash check at the port proves that a squash had a cause (an older overlapping store resolved three cycles earlier and
   the load had executed), not that it named the oldest matching load. Only the reference model judges the pick.
-- In `make bench` the `random` runs draw no split stores and put no dispatch group on the port in a flush cycle, and none of
-  their replays meets an older overlapping store with the old entry alone. Those cases rest on the directed cases of `alias`,
-  `flush` and `ordering` (the in-house simulator draws other knobs from the same seeds, and its first `random` run has all
-  three). No run lets both halves of a split store match one load, and no run
+- In `make bench` the `random` runs draw no split stores and put no dispatch group on the port in a flush cycle, and only one
+  and three of their replays meet an older overlapping store with the old entry alone. Those cases rest on the directed cases
+  of `alias`, `flush` and `ordering` (the in-house simulator draws other knobs from the same seeds, and its first `random` run
+  has all three). No run lets both halves of a split store match one load, and no run
   probes the distance bit trained from a split store's match.
+
+## CTRL.train_off of release 2.3.1
+
+The train_off part of the bench follows the interface specification (Portage-MDP interface, Training, Registers and Requests
+meeting on one resource). We read it as follows where a sentence leaves room.
+
+- A squash on the port in cycle T trains under CTRL.enable and CTRL.train_off as they stand in T. A CTRL write captured in C
+  holds its new bits from C+2, so a squash in C+1 trains under the old train_off and one in C+2 under the new. Section
+  Training says only "in T", and the table of same-cycle events pins the cycles. The `csr` run checks C, C+1 and C+2 in both
+  directions.
+- "No sweep step waits for a training write" is read as: a squash stopped by train_off makes no training write, so the sweep
+  steps in that edge as if no squash had come. The next sentence says that the sweep goes on "as with train_off 0". Taken word
+  for word it contradicts the first, because with train_off 0 the same squash would hold a step. The bench follows the first
+  sentence, and the `train_sweep` run checks it.
+- In the same sentence, prediction and both counters going on "as with train_off 0" is read as working by their own rules.
+  The table then holds fewer bits, so later predictions and the WAITS count do differ from a run with train_off 0.
+- train_off resets to 0 with the other CTRL bits at every internal reset, and a CTRL read held through a reset returns 1.
+- A CTRL write keeps bits 2 to 0 and drops the bits above them, so 0xFFFFFFFC reads back 4.
+
+Limits of the train_off checks:
+
+- A stopped squash changes no output in its own cycle. A model that trains anyway is seen by the write gate check at the next
+  edge, and the directed cases see a block that trains anyway only through the ready cycle of a later load.
+- With train_off set by half the CTRL writes, the `random` runs train less: 39 and 63 training writes for seeds 1 and 2,
+  against 112 and 151 with the release 2.2 bench (`make bench`, Verilator). No load of theirs now reads a word in the edge of
+  its training write (once in each before), so that meeting rests on `train_sweep` and the traffic of `workload`, `reset`,
+  `flush` and `csr`.
+- The `reset` run sets train_off in its directed case and in random CTRL writes shortly before a reset, and it stops no
+  squash. After a reset the training under train_off 0 is judged by the model compare alone.
+- A change of CTRL.enable against a squash in C+1 or C+2 has no directed case. The model compare judges it where the traffic
+  of `reset`, `csr` and `random` meets it.
+- No directed case stops a squash whose stores matched on both store pipes.
+- The `csr` cases of train_off stop the periodic sweep first, so that no pass clears an entry between a squash and the loads
+  that read it.
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,7 +86,8 @@
    * - ``reset``
      - minimum-length reset alone and twelve times in mid-traffic (once nine cycles long), a held register write and a load in
        the first cycle with ``disp_ready`` high, random inputs while it is low, reset during the initial pass and in a register
-       access. Checks ``disp_ready`` and the outputs at A+2, A+3 and T+3.
+       access, a CTRL read held through a reset after train_off was set. Checks ``disp_ready`` and the outputs at A+2, A+3 and
+       T+3.
      - R1
    * - ``flush``
      - a flush in every cycle of the dispatch pipeline (D to D+5), of the load pipe (X to X+2) and of a violation (N to N+4,
@@ -98,13 +99,15 @@
      - R2, R4, S1, S2
    * - ``csr``
      - reads of every address, writes with upper bits set, addresses 2 and 3; CTRL changes with a load in the capture cycle and
-       one a cycle later; training and prediction with enable low; a request held through the cycle after ``csr_ack`` (against
-       the core's rule), which the block must ignore for that cycle; back-to-back requests of every kind under traffic, with
-       short sweep intervals.
+       one a cycle later; training and prediction with enable low; squashes with train_off set and cleared, seen through every
+       copy, and a CTRL write that turns train_off on or off with a squash in C, C+1 or C+2; a request held through the cycle
+       after ``csr_ack`` (against the core's rule), which the block must ignore for that cycle; back-to-back requests of every
+       kind under traffic, train_off set by half the CTRL writes, with short sweep intervals.
      -
    * - ``train_sweep``
      - training during the initial pass (predictions zero, word 0 keeps its bit, word 127 loses it, the exact end of the pass);
-       the sweep stopped and one pass; a load reading the word being trained and the word being swept in the same edge;
+       the sweep stopped and one pass; a squash with train_off set during a pass, which neither trains nor holds the pass; a
+       load reading the word being trained and the word being swept in the same edge;
        training writes timed onto the sweep's current word; traffic with an interval of 20.
      - R5
    * - ``retire``
@@ -129,7 +132,8 @@
      - R4, S2
    * - ``random`` (seeds 1 and 2)
      - random knobs per seed: slots and pipes, aliasing, eager loads, replays (also in store resolve cycles), split stores,
-       flushes and squash responses, register writes, retire throttling and occasional resets.
+       flushes and squash responses, register writes (train_off set by half the CTRL writes), retire throttling and
+       occasional resets.
      -
 
 R8, R9 and R11 to R13 concern the clock tree, scan and layout and are not covered by the bench.
@@ -365,15 +369,22 @@
    * - training write and sweep step
      - ``train_sweep``; random traffic of ``workload``, ``reset``, ``csr``, ``random``
      - directed: the initial pass ends one edge later for each training write, and a pass whose last step waited for a training
-       write still clears that word (``train_sweep``), with the meeting counted; model compare
+       write still clears that word (``train_sweep``), with the meeting counted. A squash with train_off set during a pass
+       holds no step, so a word trained before the pass is cleared at the edge that the pass gives without the squash
+       (``train_sweep``); model compare
    * - table read and write of the same word
-     - ``train_sweep``; random traffic of ``workload``, ``reset``, ``flush``, ``csr``, ``random``
+     - ``train_sweep``; random traffic of ``workload``, ``reset``, ``flush``, ``csr``
      - directed: a load reading in the edge of a training write or a sweep write sees the old word, one edge later the new
        (``train_sweep``); model compare
    * - CTRL write and dispatch
      - ``csr``, ``ordering``; random traffic of ``reset``, ``random``
      - directed: a load in the capture cycle uses the old bits and one a cycle later the new, for four mode changes (``csr``),
        and force_wait turned on while a flushed position is taken again (``ordering``); model compare
+   * - CTRL write and squash
+     - ``csr``; random traffic of ``reset``, ``csr``, ``random``
+     - directed: a CTRL write captured in C turns train_off on or off, and a squash of a fresh PC in C or C+1 trains under the
+       old value, one in C+2 under the new, seen through the next load of the PC (``csr``); model compare. A change of
+       enable against a squash is judged by the model compare alone.
    * - counter write and counted events
      - ``csr``; random traffic of ``csr``
      - release 1.1 bench. Directed: a SQUASHES write captured in C with the squash in C, C+1 or C+2 reads back the
@@ -402,8 +413,8 @@
        no two load pipes name the same load (``bench-inject`` faults ``slot_gap`` and ``ldp_twice``).
 
 The ``random`` runs replay loads in store resolve cycles, and each log counts the replays that meet an older overlapping store
-with the old entry alone and with the new address. In ``make bench`` no replay meets one with the old entry alone, so there only
-``alias`` tells the two readings of that meeting apart.
+with the old entry alone and with the new address. In ``make bench`` the two seeds have one and three replays that meet one with
+the old entry alone, which the model compare judges. ``alias`` alone states the outcome of that meeting in a directed case.
 
 ``make bench-inject`` runs each check of the bench once with a wrong output or a rule-breaking input and passes only if every
 such run fails.
@@ -523,3 +534,111 @@
      - ``reset``
      - SQUASHES keeping its count through a reset
      - port rules, SQUASHES
+
+Release 2.3.1 bench
+-------------------
+
+Release 2.3.1 adds CTRL bit 2, train_off (Portage-MDP interface, Training and Registers). While it is 1 a squash trains no
+copy of the prediction table, and the training write that it stops holds no sweep step. The run list and the run names are
+those of release 2.2, and the new checks extend existing runs:
+
+- In ``mdp_ref``, train_off as the interface gives it. The bit is written and read back with the other CTRL bits, and every
+  reset clears it. The training register takes the CTRL bits of the squash's own cycle T, which a CTRL write captured in C
+  changes from C+2 on, and a squash stopped by train_off leaves the sweep step of its edge in place. The model counts the
+  stopped squashes, those that came during a pass, and the CTRL writes of enable or train_off that meet a squash in C+1 or
+  C+2. Every log prints the three counts.
+- In ``mdp_port_rules``, bit 2 in the CTRL value that every CTRL access must return, 0 after a reset.
+- Directed cases in ``csr``, ``reset`` and ``train_sweep``, listed below, each stating its expected cycle from the interface.
+- In the traffic of ``csr`` and of the ``random`` runs, train_off set by half the CTRL writes and judged by the model compare.
+  ``random`` requires at least one stopped squash and one training write, and ``csr`` one stopped squash under traffic. The
+  ``workload`` run keeps train_off at 0, so its log and figures are those of the release 2.2 bench (``loads_per_cycle``
+  4.000, ``squashes`` 128, ``waits`` 2,889 in ``make bench``, Verilator).
+- Eleven faults in ``bench_inject.mk``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 12 66
+
+   * - train_off rule
+     - run
+     - directed cases
+   * - reset value
+     - ``csr``, ``reset``
+     - the first access of ``csr``, a CTRL read, returns 1. After a write of 7, which reads back 7, a CTRL read held through a
+       reset is captured in T+3 and returns 1 (``reset``)
+   * - read-back
+     - ``csr``
+     - writes of 5, 1, 7, 3, 4, 0 and 1 each return the written value, and so does the read after each. A write of
+       0xFFFFFFFC returns 4 and reads back 4
+   * - training stopped
+     - ``csr``
+     - a PC trained at distance 2 is squashed at distance 3 with train_off set. A load of the PC on each slot, behind stores at
+       distances 3 and 2 resolved four cycles apart, reads ready two cycles after the nearer store, as before the squash. With
+       train_off cleared the same squash trains every copy, and the loads read ready two cycles after the farther store. The
+       squash with train_off set counts in SQUASHES, and the four probes' rows count in WAITS
+   * - CTRL write and squash
+     - ``csr``
+     - a write captured in C turns train_off on or off, with the squash of a fresh PC on the port in C, C+1 or C+2 (six
+       cases). The next load of the PC waits for its store at distance 2 when the squash trained, under the old value up to
+       C+1 and the new one in C+2, and reads ready in D+5 otherwise
+   * - sweep
+     - ``train_sweep``
+     - a PC is trained on word 120 before a single pass, started by SWEEP writes of 1 and then 0. With train_off set, another
+       PC is squashed during the pass on a word that the pass has already cleared. Loads of the trained PC that read in the
+       edge where the pass writes word 120 without the squash see the bit, and loads one edge later see it cleared. The
+       squashed PC is untrained after the pass
+
+The faults of ``bench_inject.mk`` for train_off, each caught by the check named:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 12 36 28
+
+   * - fault
+     - run
+     - wrong model, input or output
+     - check that fails
+   * - ``train_off_model``
+     - ``random``
+     - the model trains while train_off is 1
+     - gate check, write gates
+   * - ``train_off_early_model``
+     - ``csr``
+     - the model applies a CTRL write's train_off to the squash of C+1
+     - gate check, write gates
+   * - ``sweep_held_model``
+     - ``train_sweep``
+     - the model holds a sweep step for a training write that train_off stopped
+     - model compare of ``rdy_vec``
+   * - ``ctrl_bit2_model``
+     - ``csr``
+     - the model reads CTRL without bit 2
+     - model compare of ``csr_rdata``
+   * - ``train_off_reset_model``
+     - ``reset``
+     - the model keeps train_off through a reset
+     - model compare of ``csr_rdata``
+   * - ``ctrl_bit2_read``
+     - ``csr``
+     - bit 2 dropped from every CTRL access at the port
+     - port rules, CTRL value; directed read-back
+   * - ``ctrl_bit2_reset``
+     - ``reset``
+     - bit 2 set in the CTRL read held through the reset
+     - port rules, CTRL value; directed reset value
+   * - ``train_off_lost``
+     - ``csr``
+     - CTRL writes driven without bit 2, so the squash trains
+     - directed case, training stopped
+   * - ``train_off_lost_sweep``
+     - ``train_sweep``
+     - the same in ``train_sweep``, so the squash trains and holds a sweep step
+     - directed case, sweep
+   * - ``train_off_meeting``
+     - ``csr``
+     - the load after a squash in C+1 of a write that turns train_off on reads ready in D+5
+     - directed case, C+1
+   * - ``train_off_meeting_late``
+     - ``csr``
+     - the load after a squash in C+2 of such a write reads as waiting for its store
+     - directed case, C+2
--- a/tb/bench_inject.mk
+++ b/tb/bench_inject.mk
@@ -1,3 +1,8 @@
 # Faults of the counter checks, added to the list in bench.mk.
 BENCH_INJECT_RUNS += counter_model:csr squashes_off:csr squashes_write_lost:csr waits_write_lost:csr \
                      waits_wrap:csr waits_over:csr waits_missed:latency workload_waits:workload reset_kept:reset
+# Faults of the CTRL.train_off checks.
+BENCH_INJECT_RUNS += train_off_model:random train_off_early_model:csr sweep_held_model:train_sweep \
+                     ctrl_bit2_model:csr train_off_reset_model:reset ctrl_bit2_read:csr ctrl_bit2_reset:reset \
+                     train_off_lost:csr train_off_lost_sweep:train_sweep train_off_meeting:csr \
+                     train_off_meeting_late:csr
--- a/tb/mdp_driver.sv
+++ b/tb/mdp_driver.sv
@@ -880,7 +880,7 @@
     bit        csr_held_write;
     bit [1:0]  csr_held_addr;
     bit [31:0] csr_held_wdata;
-    bit [1:0]  shadow_ctrl;
+    bit [2:0]  shadow_ctrl;
     bit [23:0] shadow_interval;
     bit        csr_gap_allowed;
 
@@ -952,7 +952,7 @@
       head_load_lq = -1;
       csr_state = 0;
       csr_ack_due = -1;
-      shadow_ctrl = 2'b01;
+      shadow_ctrl = 3'b001;
       shadow_interval = 24'(SWEEP_RESET);
       shadow_squashes = '0;
       csr_held_value = '0;
@@ -1042,7 +1042,7 @@
         else if (csr_held_addr == 3 && !csr_held_write && longint'(seen.csr_rdata) > waits_ceiling)
           bench_log::fail($sformatf("WAITS reads %h, above %h, the last value plus the loads that could wait since",
                                     seen.csr_rdata, 32'(waits_ceiling)));
-        else if (csr_held_addr == 0 && seen.csr_rdata != {30'b0, shadow_ctrl})
+        else if (csr_held_addr == 0 && seen.csr_rdata != {29'b0, shadow_ctrl})
           bench_log::fail($sformatf("CTRL reads %h, expected %h", seen.csr_rdata, shadow_ctrl));
         else if (csr_held_addr == 1 && seen.csr_rdata != {8'b0, shadow_interval})
           bench_log::fail($sformatf("SWEEP reads %h, expected %h", seen.csr_rdata, shadow_interval));
@@ -1183,7 +1183,7 @@
         for (int s = 0; s < 4; s++)
           if (in.disp_ld_valid[s]) begin
             int r = lq_index(in.disp_ld_lq[s]);
-            if (shadow_ctrl != 2'b00) loads_may_wait++;
+            if (shadow_ctrl[1:0] != 2'b00) loads_may_wait++;
             load_disp[r] = now;
             load_exec[r] = -1;
             load_first_exec[r] = -1;
@@ -1227,7 +1227,7 @@
         // A write performed at edge C+1 loses the squash of C+1 and the rows of loads dispatched in C-4.
         1: begin
              csr_state = 2;
-             if (csr_held_write && csr_held_addr == 2'd0) shadow_ctrl = csr_held_wdata[1:0];
+             if (csr_held_write && csr_held_addr == 2'd0) shadow_ctrl = csr_held_wdata[2:0];
              if (csr_held_write && csr_held_addr == 2'd1) shadow_interval = csr_held_wdata[23:0];
              if (csr_held_write && csr_held_addr == 2'd2) begin
                shadow_squashes = csr_held_wdata;
--- a/tb/mdp_ref.sv
+++ b/tb/mdp_ref.sv
@@ -201,12 +201,14 @@
     bit [9:0]     squash_hash;
     bit [31:0]    squash_bits;
     bit           train_valid;
+    bit           train_stopped;  // a squash that would train, stopped by CTRL.train_off
     bit [9:0]     train_hash;
     bit [31:0]    train_bits;
 
     // registers and sweep
     bit           ctrl_enable;
     bit           ctrl_force_wait;
+    bit           ctrl_train_off;
     bit [23:0]    sweep_interval;
     bit           sweep_active;
     bit           sweep_initial;
@@ -216,6 +218,7 @@
     bit           csr_write_q;
     bit [1:0]     csr_addr_q;
     bit [31:0]    csr_wdata_q;
+    bit           csr_training_changed;  // the CTRL write under way changes enable or train_off
 
     // counters, with the rows written last cycle that the next edge counts
     bit [31:0]    squash_count;
@@ -224,6 +227,9 @@
 
     bit [31:0]    table_word [TABLE_ENTRIES];
 
+    // +inject name of a fault planted in the model itself, to show that the compare sees it
+    string        fault;
+
     // clock gates that open at the edge of the last step, by row or by copy and macro
     bit           in_reset;
     rows_t        matrix_gate;
@@ -236,6 +242,8 @@
     longint       row_writes;
     longint       squashes;
     longint       train_writes;
+    longint       trainings_stopped;
+    longint       trainings_stopped_in_pass;
     longint       train_sweep_collisions;
     longint       train_sweep_same_word;
     longint       sweep_steps;
@@ -264,6 +272,7 @@
     longint       squashes_flushed;
     longint       rows_cleared_at_write;
     longint       ctrl_writes_at_dispatch;
+    longint       ctrl_writes_at_squash;
     longint       full_groups;
     longint       counter_writes_at_event;
     longint       counter_reads_at_event;
@@ -276,6 +285,7 @@
       judged = 1'b0;
       in_reset = 1'b0;
       cycle = 0;
+      fault = "";
       for (int i = 0; i < TABLE_ENTRIES; i++) table_word[i] = '0;
       clear_counters();
       reset_state();
@@ -285,6 +295,8 @@
       row_writes = 0;
       squashes = 0;
       train_writes = 0;
+      trainings_stopped = 0;
+      trainings_stopped_in_pass = 0;
       train_sweep_collisions = 0;
       train_sweep_same_word = 0;
       sweep_steps = 0;
@@ -304,6 +316,7 @@
       squashes_flushed = 0;
       rows_cleared_at_write = 0;
       ctrl_writes_at_dispatch = 0;
+      ctrl_writes_at_squash = 0;
       full_groups = 0;
       rows_counted = 0;
       rows_counted_then_flushed = 0;
@@ -354,10 +367,12 @@
       squash_hash = '0;
       squash_bits = '0;
       train_valid = 1'b0;
+      train_stopped = 1'b0;
       train_hash = '0;
       train_bits = '0;
       ctrl_enable = 1'b1;
       ctrl_force_wait = 1'b0;
+      if (fault != "train_off_reset_model") ctrl_train_off = 1'b0;
       sweep_interval = 24'(SWEEP_RESET);
       sweep_active = 1'b0;
       sweep_initial = 1'b1;
@@ -367,6 +382,7 @@
       csr_write_q = 1'b0;
       csr_addr_q = '0;
       csr_wdata_q = '0;
+      csr_training_changed = 1'b0;
       squash_count = '0;
       wait_count = '0;
       rows_to_count = 0;
@@ -375,7 +391,7 @@
 
     function bit [31:0] csr_value(bit [1:0] addr);
       case (addr)
-        2'd0: return {30'b0, ctrl_force_wait, ctrl_enable};
+        2'd0: return {29'b0, ctrl_train_off && fault != "ctrl_bit2_model", ctrl_force_wait, ctrl_enable};
         2'd1: return {8'b0, sweep_interval};
         2'd2: return squash_count;
         default: return wait_count;
@@ -480,6 +496,8 @@
       bit [9:0]    squash_hash_next;
       bit [31:0]   squash_bits_next;
       bit          train_now;
+      bit          sweep_held;
+      bit          train_off_now;
       bit          sweep_write_now;
       rows_t       zero_rows;
       bit          squash_on_port = out.squash_valid;
@@ -537,11 +555,16 @@
         if (sweep_active) train_sweep_collisions++;
         if (sweep_active && (int'(train_hash[7:1]) == sweep_word)) train_sweep_same_word++;
       end
+      if (train_stopped) begin
+        trainings_stopped++;
+        if (sweep_active) trainings_stopped_in_pass++;
+      end
+      sweep_held = train_now || (fault == "sweep_held_model" && train_stopped);
 
       // sweep step
       sweep_write_now = (csr_state == 1) && csr_write_q && (csr_addr_q == 2'd1);
       if (sweep_active) begin
-        if (!train_now) begin
+        if (!sweep_held) begin
           for (int i = 0; i < TABLE_ENTRIES; i++)
             if (((i >> 1) & 127) == sweep_word) begin
               trained_bits_swept += popcount32(table_word[i]);
@@ -704,8 +727,13 @@
         pipe_sq[0][s] = captured.disp_ld_sq[s];
       end
 
-      // training register from the squash on the port now
-      train_valid = out.squash_valid && ctrl_enable && (squash_bits != 0);
+      // training register from the squash on the port now, under the CTRL bits of this cycle
+      train_off_now = ctrl_train_off;
+      if (fault == "train_off_model") train_off_now = 1'b0;
+      if (fault == "train_off_early_model" && csr_state == 1 && csr_write_q && csr_addr_q == 2'd0)
+        train_off_now = csr_wdata_q[2];
+      train_valid = out.squash_valid && ctrl_enable && !train_off_now && (squash_bits != 0);
+      train_stopped = out.squash_valid && ctrl_enable && train_off_now && (squash_bits != 0);
       train_hash = squash_hash;
       train_bits = squash_bits;
 
@@ -740,6 +768,9 @@
              if (csr_write_q && csr_addr_q == 2'd0 &&
                  (captured.disp_ld_valid != 0 || (ready_now && !in.ret_flush && in.disp_ld_valid != 0)))
                ctrl_writes_at_dispatch++;
+             csr_training_changed = csr_write_q && csr_addr_q == 2'd0 &&
+                                    (csr_wdata_q[0] != ctrl_enable || csr_wdata_q[2] != ctrl_train_off);
+             if (csr_training_changed && squash_on_port) ctrl_writes_at_squash++;
              if (csr_addr_q == 2'd2 && squash_on_port) begin
                if (csr_write_q) counter_writes_at_event++;
                else counter_reads_at_event++;
@@ -755,6 +786,7 @@
                  2'd0: begin
                    ctrl_enable = csr_wdata_q[0];
                    ctrl_force_wait = csr_wdata_q[1];
+                   ctrl_train_off = csr_wdata_q[2];
                  end
                  2'd1: sweep_interval = csr_wdata_q[23:0];
                  2'd2: squash_count_next = csr_wdata_q;
@@ -767,7 +799,10 @@
              end
              csr_state = 2;
            end
-        2: csr_state = 3;
+        2: begin
+             if (csr_training_changed && squash_on_port) ctrl_writes_at_squash++;
+             csr_state = 3;
+           end
         default: csr_state = 0;
       endcase
       squash_count = squash_count_next;
--- a/tb/mdp_tb.sv
+++ b/tb/mdp_tb.sv
@@ -115,6 +115,7 @@
   bit [31:0]     marked_waits;
   bit            read_after_lost_events;
   bit            read_after_reset;
+  bit [31:0]     fault_pc;        // PC whose loads read a forced ready bit from D+5 under +inject=train_off_meeting
   longint        gate_compares;
   bit            gate_cells;      // the clock gate cells report, so every gate is judged at its own pins
   bit            gates_required;
@@ -395,6 +396,16 @@
         if (counter_read_acked(2'd3)) seen.csr_rdata = '0;
       "reset_kept":
         if (read_after_reset && counter_read_acked(2'd2)) seen.csr_rdata = seen.csr_rdata | 32'h500;
+      "ctrl_bit2_read":
+        if (seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == 2'd0) seen.csr_rdata[2] = 1'b0;
+      "ctrl_bit2_reset":
+        if (read_after_reset && seen.csr_ack && rules.csr_state == 2 && rules.csr_held_addr == 2'd0)
+          seen.csr_rdata[2] = 1'b1;
+      "train_off_meeting", "train_off_meeting_late":
+        for (int r = 0; r < LQ_ENTRIES; r++)
+          if (core.lq_slot[r] != null)
+            if (core.lq_slot[r].pc == fault_pc && cycle >= core.lq_slot[r].disp_cycle + 5)
+              seen.rdy_vec[r] = (inject == "train_off_meeting");
       default: ;
     endcase
   endfunction
@@ -433,6 +444,8 @@
           next.disp_ld_lq[3] = lq_from_lin(lq_lin(next.disp_ld_lq[3]) + 1);
           next.disp_st_sq[3] = sq_from_lin(sq_lin(next.disp_st_sq[3]) + 1);
         end
+      "train_off_lost", "train_off_lost_sweep":
+        if (next.csr_req && next.csr_write && next.csr_addr == 2'd0) next.csr_wdata[2] = 1'b0;
       default: ;
     endcase
   endfunction
@@ -670,11 +683,12 @@
     wait_dispatched(load);
   endtask
 
-  // A violation at distance 2 whose squash is on the port in cycle squash (D+6). Returns in the load's dispatch cycle.
-  task automatic violation(bit [31:0] pc, output mdp_op load, output longint squash);
+  // A violation, at distance 2 unless given, whose squash is on the port in cycle squash (D+6). Returns in the
+  // load's dispatch cycle.
+  task automatic violation(bit [31:0] pc, output mdp_op load, output longint squash, input int distance = 2);
     mdp_op store;
     bit [36:0] addr = traffic.fresh_addr();
-    store_then_load(2, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
+    store_then_load(distance, 1'b0, addr, 8'hff, addr, 8'hff, pc, store, load);
     load.exec_delay = -1;
     load.exec_at = cycle + 2;
     store.resolve_at = cycle + 3;
@@ -1104,6 +1118,7 @@
     csr(1'b0, 2'd1, 32'h0);
     expect_true("held SWEEP write performed after reset", core.csr_last_rdata == 32'h00ab_cdef);
     reset_counters();
+    reset_ctrl();
 
     // mid-traffic resets at different phases
     traffic.alias_percent = 40;
@@ -1190,6 +1205,27 @@
     case_number++;
   endtask
 
+  // CTRL written with train_off and force_wait reads back 7. A CTRL read held through a reset is captured in T+3
+  // and returns the reset value 1.
+  task automatic reset_ctrl();
+    longint capture;
+    longint released;
+    bit [31:0] value;
+    wait_idle();
+    csr_access(1'b1, 2'd0, 32'h7, value, capture);
+    expect_value("CTRL write before the reset", value, 32'h7);
+    csr_access(1'b0, 2'd0, 32'h0, value, capture);
+    expect_value("CTRL read before the reset", value, 32'h7);
+    apply_reset(4);
+    released = reset_high_cycle;
+    read_after_reset = 1'b1;
+    csr_access(1'b0, 2'd0, 32'h0, value, capture);
+    read_after_reset = 1'b0;
+    expect_cycle("CTRL read held through the reset captured in T+3", capture, released + 3);
+    expect_value("first CTRL read after a reset", value, 32'h1);
+    case_number++;
+  endtask
+
   task automatic test_flush();
     max_cycles = 20000;
     wait_initial_pass();
@@ -1527,10 +1563,12 @@
   task automatic test_csr();
     bit [31:0] values [$];
     bit [31:0] value;
+    longint stopped;
     max_cycles = 12000;
     wait_ready();
     for (int addr = 0; addr < 4; addr++) begin
       csr(1'b0, 2'(addr), 32'h0);
+      if (addr == 0) expect_value("CTRL after reset", core.csr_seen_rdata, 32'h1);
       if (addr >= 2) expect_value($sformatf("address %0d after reset", addr), core.csr_seen_rdata, 32'h0);
     end
     wait_initial_pass();
@@ -1546,7 +1584,9 @@
     csr(1'b1, 2'd1, 32'hff00_0040);
     csr(1'b0, 2'd1, 32'h0);
     csr(1'b1, 2'd0, 32'hffff_fffc);
+    expect_value("CTRL written with upper bits set", core.csr_seen_rdata, 32'h4);
     csr(1'b0, 2'd0, 32'h0);
+    expect_value("CTRL read after a write with upper bits set", core.csr_seen_rdata, 32'h4);
 
     // counters: the cycles that a read and a write take, saturation
     for (int offset = -1; offset <= 0; offset++) counter_squash_read(offset);
@@ -1563,9 +1603,16 @@
     csr_mode_edge(2'b01, 2'b00);
     csr_mode_edge(2'b00, 2'b01);
     csr_training_off();
+    csr_train_off();
+    for (int offset = 0; offset <= 2; offset++) begin
+      csr_train_off_edge(1'b1, offset);
+      csr_train_off_edge(1'b0, offset);
+    end
+    csr_train_off_read();
     csr_request_held_through();
 
     // back-to-back requests and writes under traffic
+    stopped = model.trainings_stopped;
     traffic.alias_percent = 40;
     traffic.eager_percent = 20;
     core.squash_flush_percent = 30;
@@ -1581,7 +1628,7 @@
       int burst = urand(1, 4);
       for (int i = 0; i < burst; i++) begin
         int pick = urand(0, 9);
-        if (pick < 3) core.csr_request(1'b1, 2'd0, {$urandom} & 32'hffff_fff3 | 32'(urand(0, 3)));
+        if (pick < 3) core.csr_request(1'b1, 2'd0, {$urandom} & 32'hffff_fff7 | 32'(urand(0, 3)));
         else if (pick < 5) core.csr_request(1'b1, 2'd1, (urand(0, 3) == 0) ? 32'h0 : 32'(urand(1, 60)) | ($urandom & 32'hff00_0000));
         else if (pick < 6) core.csr_request(1'b1, 2'(urand(2, 3)), near_all_ones($urandom));
         else core.csr_request(1'b0, 2'(urand(0, 3)), $urandom);
@@ -1598,6 +1645,7 @@
     expect_true("CTRL written", model.csr_writes[0] > 10);
     expect_true("SWEEP written", model.csr_writes[1] > 5);
     expect_true("sweep passes under traffic", model.sweep_passes > 3);
+    expect_true("squashes stopped by train_off under traffic", model.trainings_stopped > stopped);
   endtask
 
   // One value in sixteen is moved to the last sixteen below all ones, where the traffic makes a counter stop.
@@ -1817,6 +1865,107 @@
     case_number++;
   endtask
 
+  // A squash at distance 3 on a PC trained at distance 2 trains no copy while train_off is set, and trains every copy
+  // again once it is cleared. The sweep is stopped so that no pass clears the entry between the cases.
+  task automatic csr_train_off();
+    mdp_op load;
+    longint squash;
+    bit [31:0] squash_count;
+    bit [31:0] pc = pc_for_entry(520);
+    wait_idle();
+    csr(1'b1, 2'd1, 32'h0);
+    while (model.sweep_active) @(posedge clk);
+    csr(1'b1, 2'd0, 32'h1);
+    violation(pc, load, squash);
+    wait_until(squash + 1);
+    expect_cycle("squash at distance 2", load.squash_cycle, squash);
+    for (int slot = 0; slot < 4; slot++) probe_distances(pc, slot, 1'b0, "entry trained at distance 2");
+
+    // the squash and the probes' rows count while train_off is set
+    csr(1'b1, 2'd0, 32'h5);
+    read_counter(2'd2, squash_count);
+    violation(pc, load, squash, 3);
+    wait_until(squash + 1);
+    expect_cycle("squash at distance 3 with train_off set", load.squash_cycle, squash);
+    wait_idle();
+    counters_mark();
+    expect_value("SQUASHES after a squash with train_off set", marked_squashes, squash_count + 32'd1);
+    for (int slot = 0; slot < 4; slot++)
+      probe_distances(pc, slot, 1'b0, "entry kept by a squash at distance 3 with train_off set");
+    counters_expect("after four predicted waits with train_off set", 0, 4);
+
+    csr(1'b1, 2'd0, 32'h1);
+    violation(pc, load, squash, 3);
+    wait_until(squash + 1);
+    expect_cycle("squash at distance 3 with train_off clear", load.squash_cycle, squash);
+    for (int slot = 0; slot < 4; slot++)
+      probe_distances(pc, slot, 1'b1, "entry trained at distance 3 after train_off is cleared");
+    case_number++;
+  endtask
+
+  // A load of pc on the given slot behind held stores at distances 3 and 2, resolved in X and X+4 nearest first.
+  // It reads ready in X+2 when its entry records distance 2 alone and in X+6 when it records distance 3 as well.
+  task automatic probe_distances(bit [31:0] pc, int slot, bit both, string what);
+    mdp_op far;
+    mdp_op near;
+    mdp_op load;
+    longint first;
+    wait_idle();
+    far = new_store(traffic.fresh_addr(), 8'hff, -2);
+    near = new_store(traffic.fresh_addr(), 8'hff, -2);
+    core.push(far);
+    core.push(near);
+    core.push(filler_store());
+    load = new_load(pc, traffic.fresh_addr(), 8'hff);
+    load.slot = slot;
+    load.group_end = 1'b1;
+    core.push(load);
+    wait_dispatched(load);
+    first = load.disp_cycle + 6;
+    near.resolve_at = first;
+    far.resolve_at = first + 4;
+    wait_until(first + 8);
+    expect_cycle($sformatf("%s, slot %0d", what, slot), load.ready_cycle, both ? first + 6 : first + 2);
+  endtask
+
+  // A CTRL write captured in C turns train_off on or off, and the squash of a fresh PC is on the port in C+offset.
+  // A squash in C+1 or earlier trains under the old value, one in C+2 under the new.
+  task automatic csr_train_off_edge(bit turn_on, int offset);
+    mdp_op load;
+    longint squash;
+    bit [31:0] value;
+    bit [31:0] pc = pc_for_entry(530 + 2 * offset + int'(turn_on));
+    bit trained = (offset >= 2) != turn_on;
+    string change = "off";
+    if (turn_on) change = "on";
+    wait_idle();
+    csr(1'b1, 2'd0, turn_on ? 32'h1 : 32'h5);
+    violation(pc, load, squash);
+    csr_at(squash - longint'(offset), 1'b1, 2'd0, turn_on ? 32'h5 : 32'h1, value);
+    expect_cycle("squash", load.squash_cycle, squash);
+    wait_idle();
+    // the two meeting faults show the probe after C+1 or C+2 the other outcome
+    if (turn_on && ((inject == "train_off_meeting" && offset == 1) || (inject == "train_off_meeting_late" && offset == 2)))
+      fault_pc = pc;
+    probe_pc(pc, trained, $sformatf("squash in C+%0d of a CTRL write that turns train_off %s", offset, change));
+    fault_pc = '1;
+  endtask
+
+  // Bit 2 of CTRL after writes of 1 and of 0, with the other two bits in several states
+  task automatic csr_train_off_read();
+    bit [31:0] written [7] = '{32'h5, 32'h1, 32'h7, 32'h3, 32'h4, 32'h0, 32'h1};
+    bit [31:0] value;
+    longint capture;
+    wait_idle();
+    foreach (written[i]) begin
+      csr_access(1'b1, 2'd0, written[i], value, capture);
+      expect_value($sformatf("CTRL write of %h", written[i]), value, written[i]);
+      csr_access(1'b0, 2'd0, 32'h0, value, capture);
+      expect_value($sformatf("CTRL read after a write of %h", written[i]), value, written[i]);
+    end
+    case_number++;
+  endtask
+
   // Train one PC: violation at distance 2.
   task automatic train_pc(bit [31:0] pc, output longint write_cycle);
     mdp_op store;
@@ -1873,6 +2022,7 @@
     while (model.sweep_active) @(posedge clk);
     probe_pc(late_pc, 1'b0, "trained bit removed by a pass whose last step waited for a training write");
     probe_pc(early_pc, 1'b0, "every word swept by the pass");
+    sweep_untrained_squash();
 
     // same-word read and write: the load reading in the training edge sees the old word
     same_word_read(pc_for_entry(500));
@@ -1890,6 +2040,7 @@
     expect_true("trained bits lost to the sweep", model.trained_bits_swept > 0);
     expect_true("load read the word being swept", model.read_sweep_same_word > 0);
     expect_true("load read the word being trained", model.read_train_same_word > 0);
+    expect_true("squash stopped by train_off during a pass", model.trainings_stopped_in_pass > 0);
 
     // traffic with a short interval
     csr(1'b1, 2'd1, 32'd20);
@@ -1908,6 +2059,53 @@
     stop_traffic();
   endtask
 
+  // With train_off set, a squash during a pass writes nothing and holds no sweep step. A word trained before the pass
+  // is cleared at the edge that the pass gives without the squash, and the squashed PC, whose word the pass has
+  // already cleared, stays untrained. The pass is the only one, started by a SWEEP write of 1 and then 0.
+  task automatic sweep_untrained_squash();
+    mdp_op readers [2];
+    mdp_op waited [2];
+    mdp_op load;
+    longint squash;
+    longint written;
+    longint read_edge;
+    int word = 120;
+    bit [31:0] kept_pc = pc_for_entry(word * 2 + 1);
+    bit [31:0] squashed_pc = pc_for_entry(40);
+    wait_idle();
+    train_pc(kept_pc, written);
+    csr(1'b1, 2'd0, 32'h5);
+    csr(1'b1, 2'd1, 32'h1);
+    while (!model.sweep_active) @(posedge clk);
+    csr(1'b1, 2'd1, 32'h0);
+    while (model.sweep_word <= 20) @(posedge clk);
+    violation(squashed_pc, load, squash);
+    core.dispatch_hold = 1'b1;
+    for (int i = 0; i < 2; i++) begin
+      waited[i] = new_store(traffic.fresh_addr(), 8'hff, -2);
+      core.push(waited[i]);
+      core.push(filler_store());
+      readers[i] = new_load(kept_pc, traffic.fresh_addr(), 8'hff);
+      readers[i].group_end = 1'b1;
+      core.push(readers[i]);
+    end
+    read_edge = cycle + longint'(word) - longint'(model.sweep_word);
+    expect_true("squash ahead of the trained word's sweep edge", squash + 4 < read_edge);
+    wait_until(read_edge - 2);
+    core.dispatch_hold = 1'b0;
+    wait_dispatched(readers[1]);
+    wait_until(readers[1].disp_cycle + 8);
+    expect_cycle("squash with train_off set during the pass", load.squash_cycle, squash);
+    expect_cycle("reader in the sweep edge sees the old word", readers[0].ready_cycle, -1);
+    expect_cycle("reader after the sweep edge sees the word cleared, the pass not held by the squash",
+                 readers[1].ready_cycle, readers[1].disp_cycle + 5);
+    for (int i = 0; i < 2; i++) waited[i].resolve_at = cycle + 1;
+    case_number++;
+    wait_idle();
+    csr(1'b1, 2'd0, 32'h1);
+    probe_pc(squashed_pc, 1'b0, "no training from a squash with train_off set during a pass");
+  endtask
+
   // Store resolves in N, so the training write is at edge N+4; loads dispatched in N+3 and N+4 read in N+4 and N+5.
   task automatic same_word_read(bit [31:0] pc);
     mdp_op store;
@@ -2184,7 +2382,7 @@
           traffic.fill(24);
           if (chance(2)) core.retire_percent = urand(30, 100);
           if (chance(1)) core.dispatch_hold = chance(20);
-          if (chance(1)) core.csr_request(1'b1, 2'd0, 32'(urand(0, 3)));
+          if (chance(1)) core.csr_request(1'b1, 2'd0, 32'(urand(0, 7)));
           if (chance(1)) core.csr_request(1'b1, 2'd1, 32'(urand(0, 200)));
           if (chance(1)) core.csr_request(1'b0, 2'(urand(0, 3)), 32'h0);
           @(posedge clk);
@@ -2203,6 +2401,8 @@
     core.retire_percent = 100;
     core.random_flush_percent = 0;
     stop_traffic();
+    expect_true("squashes stopped by train_off", model.trainings_stopped > 0);
+    expect_true("squashes trained with train_off clear", model.train_writes > 0);
   endtask
 
   // Every copy, macro and half of the prediction table, and every CAM row and byte.
@@ -2504,6 +2704,8 @@
     $display("rows counted by WAITS %0d (freed by a flush in D+3 %0d), counter writes meeting an event %0d, reads meeting one %0d, events at all ones %0d",
              model.rows_counted, model.rows_counted_then_flushed, model.counter_writes_at_event, model.counter_reads_at_event,
              model.counter_events_saturated);
+    $display("squashes stopped by train_off %0d (during a pass %0d), CTRL writes of enable or train_off meeting a squash in C+1 or C+2 %0d",
+             model.trainings_stopped, model.trainings_stopped_in_pass, model.ctrl_writes_at_squash);
     $display("gate openings in the first cycle of a reset %0d", model.openings_in_reset);
     for (int copy = 0; copy < COPIES; copy++)
       $display("copy %0d: macro reads %0d %0d %0d %0d, macro writes %0d %0d %0d %0d", copy,
@@ -2539,6 +2741,7 @@
     marked_waits = '0;
     read_after_lost_events = 1'b0;
     read_after_reset = 1'b0;
+    fault_pc = '1;
     gate_compares = 0;
     gate_cells = 1'b0;
     gates_required = $test$plusargs("gates=cells");
@@ -2549,6 +2752,7 @@
     bench_log::errors = 0;
     mdp_op::next_id = 0;
     model = new();
+    model.fault = inject;
     core = new();
     rules = new();
     traffic = new(core);
