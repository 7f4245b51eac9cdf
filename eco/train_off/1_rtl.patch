--- a/rtl/mdp.sv
+++ b/rtl/mdp.sv
@@ -82,6 +82,7 @@
 
   logic                                 ctrl_enable;
   logic                                 ctrl_force_wait;
+  logic                                 ctrl_train_off;
   logic [INTERVAL_BITS-1:0]             sweep_interval;
   logic                                 sweep_written;
   logic [CSR_BITS-1:0]                  squashes;
@@ -201,6 +202,7 @@
     .csr_rdata        (csr_rdata),
     .ctrl_enable      (ctrl_enable),
     .ctrl_force_wait  (ctrl_force_wait),
+    .ctrl_train_off   (ctrl_train_off),
     .sweep_interval   (sweep_interval),
     .sweep_written    (sweep_written),
     .squashes         (squashes),
@@ -389,6 +391,7 @@
   // TRAINING
   mdp_train u_train (
     .ctrl_enable     (ctrl_enable),
+    .ctrl_train_off  (ctrl_train_off),
     .squash_valid    (squash_valid),
     .squash_entry    (squash_entry),
     .squash_hit      (squash_hit),
--- a/rtl/mdp_csr.sv
+++ b/rtl/mdp_csr.sv
@@ -14,6 +14,7 @@
   output logic [CSR_BITS-1:0]      csr_rdata,
   output logic                     ctrl_enable,
   output logic                     ctrl_force_wait,
+  output logic                     ctrl_train_off,
   output logic [INTERVAL_BITS-1:0] sweep_interval,
   output logic                     sweep_written,
   input  logic [CSR_BITS-1:0]      squashes,
@@ -37,7 +38,7 @@
   logic                     sweep_selected;
   logic                     squashes_selected;
   logic                     waits_selected;
-  logic [1:0]               ctrl_next;
+  logic [2:0]               ctrl_next;
   logic [INTERVAL_BITS-1:0] interval_next;
   logic [CSR_BITS-1:0]      read_value;
   logic [CSR_BITS-1:0]      read_data;
@@ -74,9 +75,9 @@
   assign waits_written = request & write & waits_selected;
 
   always_comb begin
-    ctrl_next = {ctrl_force_wait, ctrl_enable};
+    ctrl_next = {ctrl_train_off, ctrl_force_wait, ctrl_enable};
     if (request && write && ctrl_selected) begin
-      ctrl_next = write_data[1:0];
+      ctrl_next = write_data[2:0];
     end
   end
 
@@ -91,11 +92,13 @@
     if (reset) begin
       ctrl_enable <= 1'b1;
       ctrl_force_wait <= 1'b0;
+      ctrl_train_off <= 1'b0;
       sweep_interval <= INTERVAL_RESET;
     end
     else begin
       ctrl_enable <= ctrl_next[0];
       ctrl_force_wait <= ctrl_next[1];
+      ctrl_train_off <= ctrl_next[2];
       sweep_interval <= interval_next;
     end
   end
@@ -106,7 +109,7 @@
   always_comb begin
     read_value = '0;
     if (ctrl_selected) begin
-      read_value[1:0] = ctrl_next;
+      read_value[2:0] = ctrl_next;
     end
     if (sweep_selected) begin
       read_value[INTERVAL_BITS-1:0] = interval_next;
--- a/rtl/mdp_train.sv
+++ b/rtl/mdp_train.sv
@@ -4,6 +4,7 @@
   import mdp_pkg::*;
 (
   input  logic                                 ctrl_enable,
+  input  logic                                 ctrl_train_off,
   input  logic                                 squash_valid,
   input  logic [HASH_BITS-1:0]                 squash_entry,
   input  logic [STORE_PIPES-1:0]               squash_hit,
@@ -14,6 +15,10 @@
 );
 
   logic [DISTANCE_BITS-1:0] distance;
+  logic [STORE_PIPES-1:0]   hit;
+
+  // A store match trains nothing while CTRL.train_off is set.
+  assign hit = squash_hit & ~{STORE_PIPES{ctrl_train_off}};
 
   // DISTANCE BITS
   // Distances 33 to 48 have no vector bit, so such a squash may leave nothing to write.
@@ -22,7 +27,7 @@
     for (int p = 0; p < STORE_PIPES; p++) begin
       distance = squash_distance[p*DISTANCE_BITS +: DISTANCE_BITS];
       for (int i = 0; i < VECTOR_BITS; i++) begin
-        if (squash_hit[p] && distance == DISTANCE_BITS'(i + 1)) begin
+        if (hit[p] && distance == DISTANCE_BITS'(i + 1)) begin
           train_bits[i] = 1'b1;
         end
       end
