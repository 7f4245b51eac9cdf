--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -224,12 +224,16 @@
 Training
 ~~~~~~~~
 
-A squash on the port in cycle T trains the load's entry (the index kept since its dispatch) if CTRL.enable is 1 in T. For each store
+A squash on the port in cycle T trains the load's entry (the index kept since its dispatch) if CTRL.enable is 1 and CTRL.train_off
+is 0 in T. For each store
 pipe whose store matched that load in N+1, the bit for its distance d (bit d-1) is set; a distance over 32 is not recorded. The write
 sets one or two bits under the bit mask, in the addressed macro of all four copies, at edge T+1. A load whose table read is in cycle
 T+2 or later sees the new bit; a read in T+1 returns the old word. When no bit remains, nothing is written. Training follows exactly
 the squashes seen on the port: once a squash is out, a later flush does not cancel its training.
 
+CTRL.train_off stops only training. A squash on the port in a cycle in which train_off is 1 writes no copy of the table, so no
+sweep step waits for it. Prediction, both counters and ``squash_valid`` with ``squash_lq`` work as with train_off 0.
+
 Sweep
 ~~~~~
 
@@ -267,7 +271,7 @@
 C+1 and drives ``csr_ack`` and ``csr_rdata`` in cycle C+2. The core keeps ``csr_req``, ``csr_write``, ``csr_addr`` and ``csr_wdata``
 steady until ``csr_ack`` and drops ``csr_req`` in the cycle after it; the block ignores the port in that cycle. ``csr_rdata`` is 0
 whenever ``csr_ack`` is 0. A read returns the register, a write returns the register's new value. A CTRL write applies to loads
-dispatched from cycle C+1 on.
+dispatched from cycle C+1 on, and to squashes on the port from cycle C+2 on (Training).
 
 .. list-table::
    :header-rows: 1
@@ -279,9 +283,10 @@
      - meaning
    * - 0
      - CTRL
-     - [0] enable, [1] force_wait, others read 0
-     - enable 1, force_wait 0
-     - enable: predict and train; force_wait: every load waits for every older unresolved store
+     - [0] enable, [1] force_wait, [2] train_off, others read 0
+     - enable 1, force_wait 0, train_off 0
+     - enable: predict and train; force_wait: every load waits for every older unresolved store; train_off: squashes train
+       nothing (Training)
    * - 1
      - SWEEP
      - [23:0] interval, others read 0
@@ -351,11 +356,14 @@
    * - row write and column clear of the same column
      - the clear wins; the bit is not written
    * - training write and sweep step
-     - training writes, the sweep step waits one cycle
+     - training writes, the sweep step waits one cycle; a squash under CTRL.train_off writes nothing, and the step goes on
    * - table read and write of the same word
      - the read returns the old word
    * - CTRL write and dispatch
      - a load dispatched in cycle C+1 or later uses the new bits (C: the request's capture cycle)
+   * - CTRL write and squash
+     - a squash on the port in cycle C+2 or later trains under the new enable and train_off; one in C+1 or earlier under the
+       old
    * - counter write and counted events in the same cycle
      - the write wins; the events are lost, up to four row writes for WAITS (section Counters gives the cycles)
    * - counter read and counted events
