diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
   "rtl/mdp_clock_gate.sv",
   "rtl/mdp_reset_sync.sv",
   "rtl/mdp_csr.sv",
+  "rtl/mdp_counters.sv",
   "rtl/mdp_sweep.sv",
   "rtl/mdp_predict.sv",
   "rtl/mdp_table.sv",
diff -ruN a/rtl/mdp.sv b/rtl/mdp.sv
--- a/rtl/mdp.sv
+++ b/rtl/mdp.sv
@@ -84,6 +84,12 @@
   logic                                 ctrl_force_wait;
   logic [INTERVAL_BITS-1:0]             sweep_interval;
   logic                                 sweep_written;
+  logic [CSR_BITS-1:0]                  squashes;
+  logic [CSR_BITS-1:0]                  waits;
+  logic                                 squashes_written;
+  logic                                 waits_written;
+  logic [CSR_BITS-1:0]                  csr_write_data;
+  logic [SLOTS-1:0]                     row_set;
   logic                                 sweep_valid;
   logic [WORD_ADDR_BITS-1:0]            sweep_word;
   logic                                 initial_pass;
@@ -184,19 +190,36 @@
 
   // REGISTER PORT AND SWEEP
   mdp_csr u_csr (
-    .clk             (clk),
-    .reset           (reset),
-    .accept          (disp_ready),
-    .csr_req         (csr_req),
-    .csr_write       (csr_write),
-    .csr_addr        (csr_addr),
-    .csr_wdata       (csr_wdata),
-    .csr_ack         (csr_ack),
-    .csr_rdata       (csr_rdata),
-    .ctrl_enable     (ctrl_enable),
-    .ctrl_force_wait (ctrl_force_wait),
-    .sweep_interval  (sweep_interval),
-    .sweep_written   (sweep_written)
+    .clk              (clk),
+    .reset            (reset),
+    .accept           (disp_ready),
+    .csr_req          (csr_req),
+    .csr_write        (csr_write),
+    .csr_addr         (csr_addr),
+    .csr_wdata        (csr_wdata),
+    .csr_ack          (csr_ack),
+    .csr_rdata        (csr_rdata),
+    .ctrl_enable      (ctrl_enable),
+    .ctrl_force_wait  (ctrl_force_wait),
+    .sweep_interval   (sweep_interval),
+    .sweep_written    (sweep_written),
+    .squashes         (squashes),
+    .waits            (waits),
+    .squashes_written (squashes_written),
+    .waits_written    (waits_written),
+    .write_data       (csr_write_data)
+  );
+
+  mdp_counters u_counters (
+    .clk              (clk),
+    .reset            (reset),
+    .squash_valid     (squash_valid),
+    .row_set          (row_set),
+    .squashes_written (squashes_written),
+    .waits_written    (waits_written),
+    .write_data       (csr_write_data),
+    .squashes         (squashes),
+    .waits            (waits)
   );
 
   mdp_sweep u_sweep (
@@ -319,7 +342,8 @@
     .clear        (clear),
     .valid_next   (valid_next),
     .pending_next (pending_next),
-    .rdy_vec      (rdy_vec)
+    .rdy_vec      (rdy_vec),
+    .row_set      (row_set)
   );
 
   // VIOLATION DETECTION
diff -ruN a/rtl/mdp_counters.sv b/rtl/mdp_counters.sv
--- a/rtl/mdp_counters.sv
+++ b/rtl/mdp_counters.sv
@@ -0,0 +1,94 @@
+// Squash and row-wait counters read through the register port.
+
+module mdp_counters
+  import mdp_pkg::*;
+(
+  input  logic                clk,
+  input  logic                reset,
+  input  logic                squash_valid,
+  input  logic [SLOTS-1:0]    row_set,
+  input  logic                squashes_written,
+  input  logic                waits_written,
+  input  logic [CSR_BITS-1:0] write_data,
+  output logic [CSR_BITS-1:0] squashes,
+  output logic [CSR_BITS-1:0] waits
+);
+
+  logic [SLOTS-1:0]       wait_events;   // row writes of the previous cycle with a set bit
+  logic [2:0]             wait_count;
+  logic [CSR_BITS-1:0]    squashes_next;
+  logic [CSR_BITS-1:0]    waits_next;
+
+  // SATURATING SUM
+  // The three low bits take the events (0 to 4). The upper bits are incremented by the low bits' carry
+  // through a prefix AND of log depth, which keeps the 32-bit sum within about ten gates; written as a
+  // plain add, it was mapped to a ripple of 30 gates that missed setup by 89 ps once routed. A carry
+  // out of bit 31 stops the counter at all ones.
+  function automatic logic [CSR_BITS-1:0] saturated_sum(logic [CSR_BITS-1:0] count, logic [2:0] events);
+    localparam int UPPER = CSR_BITS - 3;
+    logic [3:0]       low;
+    logic [UPPER-1:0] ones;
+    logic [UPPER-1:0] carry;
+    logic [CSR_BITS-1:0] sum;
+    low = {1'b0, count[2:0]} + {1'b0, events};
+    ones = count[CSR_BITS-1:3];
+    for (int distance = 1; distance < UPPER; distance = distance * 2) begin
+      for (int bit_index = UPPER - 1; bit_index >= distance; bit_index--) begin
+        ones[bit_index] = ones[bit_index] & ones[bit_index - distance];
+      end
+    end
+    carry = {ones[UPPER-2:0], 1'b1} & {UPPER{low[3]}};
+    sum = {count[CSR_BITS-1:3] ^ carry, low[2:0]};
+    if (low[3] && ones[UPPER-1]) begin
+      sum = '1;
+    end
+    return sum;
+  endfunction
+
+  // EVENTS
+  // The row-write events are registered first, so that the 48-bit zero test of each row stays off
+  // the counter's adder.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      wait_events <= '0;
+    end
+    else begin
+      wait_events <= row_set;
+    end
+  end
+
+  always_comb begin
+    wait_count = '0;
+    for (int s = 0; s < SLOTS; s++) begin
+      wait_count = wait_count + 3'(wait_events[s]);
+    end
+  end
+
+  // COUNT
+  // A write wins over the events of its cycle.
+  always_comb begin
+    squashes_next = saturated_sum(squashes, {2'b00, squash_valid});
+    if (squashes_written) begin
+      squashes_next = write_data;
+    end
+  end
+
+  always_comb begin
+    waits_next = saturated_sum(waits, wait_count);
+    if (waits_written) begin
+      waits_next = write_data;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      squashes <= '0;
+      waits <= '0;
+    end
+    else begin
+      squashes <= squashes_next;
+      waits <= waits_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mdp_csr.sv b/rtl/mdp_csr.sv
--- a/rtl/mdp_csr.sv
+++ b/rtl/mdp_csr.sv
@@ -1,4 +1,4 @@
-// Register port with the CTRL and SWEEP registers.
+// Register port with the CTRL, SWEEP, SQUASHES and WAITS registers.
 
 module mdp_csr
   import mdp_pkg::*;
@@ -9,32 +9,38 @@
   input  logic                     csr_req,
   input  logic                     csr_write,
   input  logic [1:0]               csr_addr,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [CSR_BITS-1:0]      csr_wdata,  // bits 31:24 reach no register
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [CSR_BITS-1:0]      csr_wdata,
   output logic                     csr_ack,
   output logic [CSR_BITS-1:0]      csr_rdata,
   output logic                     ctrl_enable,
   output logic                     ctrl_force_wait,
   output logic [INTERVAL_BITS-1:0] sweep_interval,
-  output logic                     sweep_written
+  output logic                     sweep_written,
+  input  logic [CSR_BITS-1:0]      squashes,
+  input  logic [CSR_BITS-1:0]      waits,
+  output logic                     squashes_written,
+  output logic                     waits_written,
+  output logic [CSR_BITS-1:0]      write_data
 );
 
   localparam logic [1:0] ADDR_CTRL = 2'd0;
   localparam logic [1:0] ADDR_SWEEP = 2'd1;
+  localparam logic [1:0] ADDR_SQUASHES = 2'd2;
+  localparam logic [1:0] ADDR_WAITS = 2'd3;
 
   logic                     request;     // captured request, performed this cycle
   logic                     quiet;       // cycle after the acknowledge, port ignored
   logic                     write;
   logic [1:0]               address;
-  logic [INTERVAL_BITS-1:0] write_data;
   logic                     idle;
   logic                     ctrl_selected;
   logic                     sweep_selected;
+  logic                     squashes_selected;
+  logic                     waits_selected;
   logic [1:0]               ctrl_next;
   logic [INTERVAL_BITS-1:0] interval_next;
-  logic [INTERVAL_BITS-1:0] read_value;
-  logic [INTERVAL_BITS-1:0] read_data;   // bits 31:24 of every register read 0
+  logic [CSR_BITS-1:0]      read_value;
+  logic [CSR_BITS-1:0]      read_data;
 
   // CAPTURE
   // Only the request is qualified in front of its register. Write, address and data are taken raw
@@ -55,13 +61,17 @@
   always_ff @(posedge clk) begin
     write <= csr_write;
     address <= csr_addr;
-    write_data <= csr_wdata[INTERVAL_BITS-1:0];
+    write_data <= csr_wdata;
   end
 
   // PERFORM
   assign ctrl_selected = address == ADDR_CTRL;
   assign sweep_selected = address == ADDR_SWEEP;
+  assign squashes_selected = address == ADDR_SQUASHES;
+  assign waits_selected = address == ADDR_WAITS;
   assign sweep_written = request & write & sweep_selected;
+  assign squashes_written = request & write & squashes_selected;
+  assign waits_written = request & write & waits_selected;
 
   always_comb begin
     ctrl_next = {ctrl_force_wait, ctrl_enable};
@@ -73,7 +83,7 @@
   always_comb begin
     interval_next = sweep_interval;
     if (sweep_written) begin
-      interval_next = write_data;
+      interval_next = write_data[INTERVAL_BITS-1:0];
     end
   end
 
@@ -91,7 +101,8 @@
   end
 
   // ACKNOWLEDGE
-  // A write returns the value the register holds after it.
+  // A write returns the value the register holds after it. A counter read returns the count register
+  // itself, which keeps the counters' adders off this path.
   always_comb begin
     read_value = '0;
     if (ctrl_selected) begin
@@ -100,6 +111,12 @@
     if (sweep_selected) begin
       read_value[INTERVAL_BITS-1:0] = interval_next;
     end
+    if (squashes_selected) begin
+      read_value = write ? write_data : squashes;
+    end
+    if (waits_selected) begin
+      read_value = write ? write_data : waits;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -113,6 +130,6 @@
     end
   end
 
-  assign csr_rdata = {{(CSR_BITS-INTERVAL_BITS){1'b0}}, read_data};
+  assign csr_rdata = read_data;
 
 endmodule
diff -ruN a/rtl/mdp_wait_matrix.sv b/rtl/mdp_wait_matrix.sv
--- a/rtl/mdp_wait_matrix.sv
+++ b/rtl/mdp_wait_matrix.sv
@@ -14,7 +14,8 @@
 
   input  logic [LQ_ENTRIES-1:0]         valid_next,
   input  logic [LQ_ENTRIES-1:0]         pending_next,
-  output logic [LQ_ENTRIES-1:0]         rdy_vec
+  output logic [LQ_ENTRIES-1:0]         rdy_vec,
+  output logic [SLOTS-1:0]              row_set      // row written with a set bit, for WAITS
 );
 
   logic             clear_any;
@@ -30,6 +31,8 @@
     end
   end
 
+  assign row_set = row_valid & ~slot_zero;
+
   for (genvar r = 0; r < LQ_ENTRIES; r++) begin : g_row
     logic [SLOTS-1:0] write_slot;
     logic             write;
