Portage-MDP interface
=====================

The block sits between rename, the load issue queue, the load and store address pipes and the ROB of one core. Rename tells it
which loads and stores enter the queues, the address pipes tell it which addresses have executed, and the ROB tells it what retires
or is flushed. In return it raises a ready bit per load-queue position and asks the ROB to squash loads that executed too early.
This note gives everything that is visible at the ports and registers. Internal structure is in the specification.

Sizes and positions
-------------------

The load queue has ``LQ_ENTRIES`` positions, set by the define ``MDP_LQ_ENTRIES`` (package ``mdp_pkg``). It is 62 in the main
line, as the specification's size section derives, and 80 in the 80-entry derivative (release 3.0). The RTL accepts 48 to 80.
The store queue has 48 slots at both sizes. Elsewhere this note gives every size-dependent figure in terms of ``LQ_ENTRIES``.

A queue position is ``{wrap, index}``. The index runs from 0 to N-1 (N = ``LQ_ENTRIES`` or 48) and the wrap bit toggles each
time the index wraps to 0. ``LQ_POS`` is ``$clog2(LQ_ENTRIES) + 1`` bits, with the wrap bit on top, and ``SQ_POS`` is 7 bits.
Index values from N up to the top of the index field are never used. We write
``lin(x) = wrap * N + index`` and ``dist(x, r) = (lin(x) - lin(r)) mod 2N``. Position x is at or after position f, seen from
head h, when ``dist(x, h) >= dist(f, h)``.

A load carries two positions: its LQ position and its SQ position, which is the position that the next younger store will take.
Store s is older than the load when ``dist(s, SQ head) < dist(load SQ position, SQ head)``. The distance between the load and an
older store is ``dist(load SQ position, s)``, from 1 to 48 (48 only with a full SQ). Matrix columns are SQ indices.

Ports
-----

Vectors are packed, slot or pipe k in bits ``[W*k + W-1 : W*k]`` where W is the field width.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1,000 ps in both products (1,111 ps in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to the block (synchronised inside)
   * - ``disp_ld_valid``
     - in
     - 4
     - load dispatched in slot k
   * - ``disp_ld_pc``
     - in
     - 4 x 32
     - PC[32:1] of the load
   * - ``disp_ld_lq``
     - in
     - 4 x LQ_POS
     - LQ position of the load
   * - ``disp_ld_sq``
     - in
     - 4 x 7
     - SQ position that the next younger store takes
   * - ``disp_st_valid``
     - in
     - 4
     - store dispatched in slot k
   * - ``disp_st_sq``
     - in
     - 4 x 7
     - SQ position of the store
   * - ``disp_ready``
     - out
     - 1
     - the block accepts transfers on every port
   * - ``csr_req``, ``csr_write``
     - in
     - 1, 1
     - register request, held until ``csr_ack``; write when 1
   * - ``csr_addr``
     - in
     - 2
     - register address
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - read data with ``csr_ack``, else 0
   * - ``ldp_valid``
     - in
     - 3
     - load address executed on pipe k
   * - ``ldp_lq``
     - in
     - 3 x LQ_POS
     - LQ position of that load
   * - ``ldp_addr``
     - in
     - 3 x 37
     - PA[39:3], the doubleword
   * - ``ldp_mask``
     - in
     - 3 x 8
     - bytes read within the doubleword
   * - ``stp_valid``
     - in
     - 2
     - store address resolved on pipe k
   * - ``stp_sq``
     - in
     - 2 x 7
     - SQ position of that store
   * - ``stp_addr``
     - in
     - 2 x 37
     - PA[39:3]
   * - ``stp_mask``
     - in
     - 2 x 8
     - bytes written
   * - ``ret_ld_count``
     - in
     - 3
     - loads retired at the LQ head, 0 to 4
   * - ``ret_st_count``
     - in
     - 3
     - stores retired at the SQ head, 0 to 4
   * - ``ret_flush``
     - in
     - 1
     - flush
   * - ``ret_flush_lq``
     - in
     - LQ_POS
     - first LQ position freed by the flush
   * - ``ret_flush_sq``
     - in
     - 7
     - first SQ position freed by the flush
   * - ``squash_valid``
     - out
     - 1
     - squash request to the ROB
   * - ``squash_lq``
     - out
     - LQ_POS
     - LQ position (wrap and index) of the load to squash
   * - ``rdy_vec``
     - out
     - LQ_ENTRIES
     - bit r (0 to ``LQ_ENTRIES`` - 1): the load at LQ index r may issue
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and 16 chains; ``scan_en`` 0 in functional mode

In functional mode ``scan_out[i]`` shows the last flop of chain i, or its complement, and changes with the block's state; the core
ignores it. The RTL drives ``scan_out`` to 0, and the chains are stitched in the layout, so neither the bench nor the equivalence
steps compare it.

Every output is driven by a flip-flop. Budgets at the port, counted from the mean clock arrival at the block's registers: inputs
``disp_`` and ``ret_`` 445 ps, ``ldp_`` and ``stp_`` 500 ps, ``csr_`` 390 ps; outputs ``disp_ready`` 445 ps, ``csr_`` 390 ps,
``rdy_vec`` 555 ps, ``squash_`` 610 ps. The minimum delay is 0 ps at every input and output, from the same reference, so the
block holds its own inputs and the core holds the outputs. In scan shift (10 ns) every port has 2 ns.

Timing convention
-----------------

Cycle C is one clock period and edge C is the rising edge that ends it. Every port input of cycle C is captured at edge C, and the
event is applied in cycle C+1: the state that it changes has its new value from cycle C+2. Dispatch, load execute, store resolve,
retire and flush all take effect at this same depth, so a later port event always acts after an earlier one. An input of cycle C is
accepted only if ``disp_ready`` is 1 in cycle C.

Normal operation
----------------

Dispatch
~~~~~~~~

A load in dispatch slot k at cycle D is predicted with table copy k. Its PC is hashed to a 10-bit entry index::

   index = pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ {8'b0, pc[31:30]}

The entry holds a 32-bit store-distance vector. Bit i asks the load to wait for the store i+1 positions older. The vector is read in
cycle D+1 and rotated into the 48 columns (bit i goes to column ``(index(load SQ position) - 1 - i) mod 48``). In cycle D+4 the
load's row is written as::

   row = V & unresolved & older & ~cleared

Here V is all ones when CTRL.force_wait is 1, the rotated vector when CTRL.enable is 1, and zero otherwise (force_wait wins).
``unresolved`` is the set of store columns that are dispatched and not yet resolved, retired or flushed, ``older`` is the set of
columns of SQ positions from the SQ head up to but not including the load's SQ position, and ``cleared`` is the set of columns cleared
in D+4. All three are taken in cycle D+4. The CTRL bits that a load uses are those in effect in cycle D+1.

A dispatched store sets its column in ``unresolved``. Valid dispatch slots may be any subset of the four, each slot carries its own
positions, and positions are consecutive in slot order among the valid slots.

Ready
~~~~~

``rdy_vec[r]`` is 1 in cycle C+1 exactly when, after cycle C, the LQ position with index r holds a load, its row has been written,
and its row is all zero. The register is computed from next-state terms, so a row written in cycle C and cleared in the same cycle
counts. A load dispatched in cycle D has ``rdy_vec`` 0 in D+1 to D+4 at least, and 1 from D+5 if its row is written as zero.

A store resolved on the port in cycle N clears its column in N+1. Every load that waited only on it reads ready in N+2, also when its
row is written in N-1, N or N+1. A store retired in cycle R clears its column in R+1 and releases its loads in R+2.

Load execute and violation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A load address on a load pipe in cycle L is written into the address CAM in L+1. A load that executes again (a replay) replaces its
entry. A load that never executes never matches. A store resolved in cycle N is compared in N+1 with
every load whose address arrived in cycle N or earlier (the CAM and, for cycle N, the load-pipe registers) and that is still live
after N+1's retire and flush. A load matches when it is younger than the store, its PA[39:3] equals the store's, and the byte masks
share a byte. In N+2 the oldest matching load of both pipes, counted from the LQ head, is picked. ``squash_valid`` and
``squash_lq`` are on the port in N+3 for one cycle. ``squash_lq`` is 0 whenever ``squash_valid`` is 0. At most one squash goes out per cycle, and the younger matches of that cycle are
dropped. Violation detection never depends on CTRL.

The ROB must not retire a store before cycle N+4 if it resolved in cycle N. No younger load can then retire before its squash is seen.

Training
~~~~~~~~

A squash on the port in cycle T trains the load's entry (the index kept since its dispatch) if CTRL.enable is 1 and CTRL.train_off
is 0 in T. For each store pipe whose store matched that load in N+1, the bit for its distance d (bit d-1) is set; a distance over
32 is not recorded. The write sets one or two bits under the bit mask, in the addressed macro of all four copies, at edge T+1. A
load whose table read is in cycle T+2 or later sees the new bit; a read in T+1 returns the old word. When no bit remains, nothing
is written. Training follows exactly the squashes seen on the port: once a squash is out, a later flush does not cancel its
training.

CTRL.train_off stops only training. A squash on the port in a cycle in which train_off is 1 writes no copy of the table, so no
sweep step waits for it. Prediction, both counters and ``squash_valid`` with ``squash_lq`` work as with train_off 0.

Sweep
~~~~~

A sweep pass writes zero under a full mask to one word address of all sixteen macros per cycle, words 0 to 127. A training write
takes the write ports first, and the sweep step waits one cycle. After the last word of a pass, the block waits exactly
SWEEP.interval cycles and then starts the next pass. Writing SWEEP restarts that wait. An interval of 0 stops the periodic sweep. A
pass already under way always completes.

The sweep issues a word in one cycle and the macros write it at the edge that ends the next cycle, as for training. With the last
write of a pass at edge E, the next pass writes its first word at edge E + interval + 1. A SWEEP write performed at edge W counts
as a last write: the next pass then writes first at edge W + interval + 1. A SWEEP write captured in the last cycle of a wait,
and so performed at the edge that ends the cycle in which word 0 would issue, wins: that pass does not start. A SWEEP write
performed while a pass issues its words only sets the interval, and the wait after that pass counts from the pass's own last
write.

After reset one pass runs at once. The sweep issues word 0 in the first cycle after the internal reset (T+2), so word 0 is written
at edge T+3 and, without training writes, word 127 at edge T+130. While it runs, every table read gives a zero vector: a read at
an edge up to and including the pass's last write returns zero, and the first read that can see the table is at the next edge.
Periodic passes do not hide the table: a read returns the word as it stands, and the old word at the edge that sweeps it.

Retire and flush
~~~~~~~~~~~~~~~~

``ret_ld_count`` and ``ret_st_count`` retire loads and stores at the heads. Retired stores clear their columns. A flush frees every
LQ position at or after ``ret_flush_lq`` and every SQ position at or after ``ret_flush_sq``, seen from the heads after the same
cycle's retire. Freed stores clear their columns. Freed loads lose their row, their address and their place in every pipeline. A
freed position may be dispatched again from the next cycle.

A row write that is already under way is not stopped. A load dispatched in cycle D and freed by a flush on the port in D+3 still
has its row written in D+4, and WAITS counts that write when the row has a set bit (Counters). The row then belongs to a free
position, so ``rdy_vec`` stays 0 for it, and the next load dispatched into the position writes a row of its own.

Registers
---------

A request is on the port while ``csr_req`` is 1. The block captures it in the first cycle C in which it is idle, performs it at edge
C+1 and drives ``csr_ack`` and ``csr_rdata`` in cycle C+2. The core keeps ``csr_req``, ``csr_write``, ``csr_addr`` and ``csr_wdata``
steady until ``csr_ack`` and drops ``csr_req`` in the cycle after it; the block ignores the port in that cycle. ``csr_rdata`` is 0
whenever ``csr_ack`` is 0. A read returns the register, a write returns the register's new value. A CTRL write applies to loads
dispatched from cycle C+1 on, and to squashes on the port from cycle C+2 on (Training).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0
     - CTRL
     - [0] enable, [1] force_wait, [2] train_off, others read 0
     - enable 1, force_wait 0, train_off 0
     - enable: predict and train; force_wait: every load waits for every older unresolved store; train_off: squashes train
       nothing (Training)
   * - 1
     - SWEEP
     - [23:0] interval, others read 0
     - 1,000,000
     - idle cycles between sweep passes; 0 stops the periodic sweep
   * - 2
     - SQUASHES
     - [31:0] count
     - 0
     - cycles with ``squash_valid`` 1
   * - 3
     - WAITS
     - [31:0] count
     - 0
     - dispatched loads whose row was written with at least one bit set

Release 1.0 has no register at addresses 2 and 3: they read 0 and ignore writes, and bits 31 to 24 of ``csr_wdata`` reach no
register. The counters come with release 1.1, and CTRL.train_off with release 2.3.1. Earlier releases read CTRL bit 2 as 0.

Counters
~~~~~~~~

SQUASHES counts the cycles in which ``squash_valid`` is 1 on the port. WAITS counts the loads whose row is written in D+4 with at
least one bit set, by prediction or by CTRL.force_wait alike, up to four in one cycle. A load that the flush of its dispatch cycle
discards, or that a flush on the port in D+1 or D+2 frees, has no row write and is not counted. A load freed by a flush on the
port in D+3 or later still has its row written in D+4, and counts if that row has a set bit. Neither counter looks at CTRL, but with CTRL.enable and CTRL.force_wait both 0 every row is zero, so WAITS stands still.

Both counters are 32 bits, reset to 0 and stop at all ones (0xFFFFFFFF) until a write or a reset. A write sets the counter to
``csr_wdata``. A row write is counted one cycle after it, so for a request captured in cycle C:

- a read returns the squash cycles up to and including cycle C, and the rows written up to cycle C-1 (loads dispatched up to
  cycle C-5);
- a write sets the counter to ``csr_wdata`` at edge C+1. The count up to that edge is replaced, and the events that the edge
  would add (a squash on the port in cycle C+1, rows written in cycle C) are lost. Counting goes on from the next cycle's events,
  on top of the written value, which the write returns.

Requests meeting on one resource
--------------------------------

Each row gives the outcome where two events meet in one cycle, or says that the order is free.

.. list-table::
   :header-rows: 1

   * - events in one port cycle
     - outcome
   * - dispatch and flush
     - the whole dispatch group is discarded, loads and stores; its positions stay free and ``rdy_vec`` of them stays 0
   * - dispatch into a position freed by retire or flush in the previous cycle
     - allowed; the new load owns the position from D+1, and no stage of the old load acts on it afterwards
   * - retire and flush
     - retire first, then the flush range is taken from the new heads
   * - store resolve and flush of that store
     - the column is cleared either way; a freed store's search finds only freed loads, which are dropped
   * - load execute and flush of that load
     - the address is not written
   * - store resolve and load execute, same doubleword
     - compared (load-pipe bypass): the load counts as executed before the store
   * - store resolve and a replay of a load (second execute) in the same cycle
     - only the replayed load's new address is compared; the old CAM entry is not
   * - two store pipes, same store (an access split in halves)
     - both compare; a match sets the distance bit once
   * - two store pipes matching different loads
     - only the oldest load is squashed; the other match is dropped
   * - squash pick and a flush of that load in the same cycle (N+2)
     - the squash is dropped; ``squash_valid`` from the cycle after a flush never names a load that the flush freed
   * - row write and column clear of the same column
     - the clear wins; the bit is not written
   * - training write and sweep step
     - training writes, the sweep step waits one cycle; a squash under CTRL.train_off writes nothing, and the step goes on
   * - table read and write of the same word
     - the read returns the old word
   * - CTRL write and dispatch
     - a load dispatched in cycle C+1 or later uses the new bits (C: the request's capture cycle)
   * - CTRL write and squash
     - a squash on the port in cycle C+2 or later trains under the new enable and train_off; one in C+1 or earlier under the
       old
   * - counter write and counted events in the same cycle
     - the write wins; the events are lost, up to four row writes for WAITS (section Counters gives the cycles)
   * - counter read and counted events
     - the read returns the events before the cycles given in section Counters; later events count after the read
   * - counter at or near all ones and new events
     - the counter stops at all ones; four row writes on a count of 0xFFFFFFFD give 0xFFFFFFFF
   * - four loads of one group
     - independent: each slot has its own table copy and row-write port
   * - two loads on the same LQ position
     - not allowed by the interface

Reset
-----

``rst_n`` passes a two-flop synchroniser, after which every flop resets synchronously. If ``rst_n`` is first sampled low at edge A,
the internal reset acts from cycle A+2. If it is first sampled high again at edge T, the internal reset ends with cycle T+1. The
minimum length is four rising edges with ``rst_n`` low, which gives the internal reset four cycles.

``disp_ready``, ``rdy_vec``, ``squash_valid`` and ``csr_ack`` are 0 from cycle A+3. ``disp_ready`` is 1 again from cycle T+3. Until
then every port ignores its inputs, and a held ``csr_req`` waits. The first accepted transfer may come in cycle T+3. The inputs of
cycle A+2 are discarded too, although ``disp_ready`` is still 1 in that cycle, and a squash on the port in A+2 trains nothing.

A reset of the block alone discards all its state: loads, rows, addresses, unresolved stores, registers and pipelines. The core must
restart its LQ and SQ empty at position ``{0, 0}``, as after its own reset. The tables are not reset; the initial sweep pass clears
them and predictions read zero until it ends.

Rules for the core
------------------

- A store resolved in cycle N is not retired before N+4.
- A position freed by retire or flush in cycle R is dispatched again from R+1, never in R.
- ``ret_flush_lq`` and ``ret_flush_sq`` lie between the head and the tail of their queues as they stand after that cycle's retire
  and before that cycle's dispatch group, which the flush discards. Both mark one program point: the first load and the first
  store after the instruction at which the flush starts. A position retired in the same cycle is never a flush
  position: the block judges a flush range from the head before the retire, so such a flush would free every live load or
  store.
- A load is executed on a load pipe after its dispatch cycle and before it retires; a store resolves after its dispatch cycle.
- A load is not retired before it has read ready.
- The issue queue ignores ``rdy_vec[p]`` in the cycle in which position p is dispatched; it may still show the previous occupant.
- A load on a load pipe in the same cycle as an older overlapping store resolves counts as executed before the store, and is
  squashed.
- A squash in the same cycle as a flush that frees its load may still name that load; the core ignores it.
- On a squash the core discards the named load and every younger instruction and executes them again. The younger matches that
  the block drops rely on this.
- At most four loads and four stores retire per cycle.
