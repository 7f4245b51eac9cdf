# RTL notes

These notes record the choices we made where the interface rules leave the behaviour open, and the
implementation facts that verification and the layout need. They are meant to move into the
specification.

## Files and sizes

The compile order is `mdp_pkg`, `mdp_sram`, `mdp_clock_gate`, `mdp_reset_sync`, `mdp_csr`,
`mdp_sweep`, `mdp_predict`, `mdp_table`, `mdp_train`, `mdp_wait_matrix`, `mdp_cam`, `mdp_squash`,
`mdp_lq_state`, `mdp_sq_state` and `mdp`. Simulation adds the models in tb/models.

The size is set with `+define+MDP_LQ_ENTRIES=N` (48 to 80, default 62). Every unit takes its sizes
from `mdp_pkg`. The top parameter `LQ_ENTRIES` only mirrors the package value for the port widths and
must not be set to anything else. Elaboration stops with `$fatal` on a size outside 48 to 80 and on a
top parameter that differs from the package.

## Port acceptance

- The valid bits and retire counts of every port are cleared at capture in a cycle with `disp_ready`
  low, in the same way as the synchronous reset. Since `disp_ready` is low exactly from the first
  reset cycle to one cycle after the last, this is the internal reset held one cycle longer. The
  acceptance is then off the paths of the cycle that applies the event.
- `csr_req` is qualified by `disp_ready` in front of its register (a held request waits).
- The raw `ret_flush` that qualifies the squash register is qualified by `disp_ready` too.

## Register port

- `csr_write`, `csr_addr` and `csr_wdata[23:0]` are registered raw every cycle. Only the request is
  qualified in front of its register (by `disp_ready` and by the port being idle). `csr_wdata[31:24]`
  reaches no register.
- The port is idle when no request is captured or acknowledged and it is not the cycle after an
  acknowledge. A request seen in that cycle is ignored, and a request still held in the next cycle is
  taken as a new one.
- A read of CTRL returns `{30'b0, force_wait, enable}` and a read of SWEEP returns `{8'b0, interval}`.
  `csr_rdata[31:24]` is tied to 0, because no register has these bits. Every other output bit comes
  from a flop, and `scan_out` is tied to 0 until the scan stitch.

## Sweep

- The sweep issues a word in cycle X, the tables register it, and the macros write it at edge X+1.
  All timing below is given at the write edges.
- A pass writes words 0 to 127 in order. A cycle with a training write defers the whole sweep step
  (all sixteen macros), although training writes only one macro of each copy.
- After the last write of a pass at edge E, the first write of the next pass is at edge
  E + interval + 1. A SWEEP write performed at edge W counts as such a last write, so the next pass
  writes first at edge W + interval + 1 with the new interval. A SWEEP write in the cycle in which the
  wait would end wins. Only a write to address 1 restarts the count, and it does so even when the
  value is unchanged.
- A SWEEP write during a pass does not stop or restart the pass. The wait after the pass counts from
  its own last write.
- With interval 0 no pass starts. Writing a non-zero interval later starts the count at that write.
- The initial pass issues word 0 in the first cycle after the internal reset ends (T+2), so word 0 is
  written at edge T+3 and word 127 at edge T+130 when no training write intervenes. Its flag clears at
  the edge of its last write.

## Prediction tables

- Each copy has one write register set: four write enables, the word address, one data bit driven to
  all 64 data pins (ones for training, zeros for the sweep) and the 64-bit mask. Training places its
  32 bits in the half chosen by entry bit 0, under the mask.
- The four register sets always hold the same values. We keep one per copy on purpose, so that each
  sits beside its own macros and a hold delay goes in once per net. Synthesis finds them to be twins
  and must be told to keep them (225 flops).
- Only the addressed macro of a copy reads. The others have `ren_in` low and, since release 2.1, no
  read clock edge, so they keep their last word (X before their first read), and the select stage picks the word with a mux on the registered macro number and forces the vector
  to zero unless the read was enabled with CTRL.enable set and the initial pass over.
- Since release 2.2 the PC is registered raw at the port and hashed in the read cycle (D+1), so that
  no input passes an adder cell before its first register. The hash drives the read word, the read
  enable of the selected macro, the select registers and `load_hash` in that cycle.
- force_wait is carried to the rotate stage and sets all 48 columns after the rotation.
- The rotation reverses the 32-bit vector into 48 columns and rotates it left by the load's SQ index
  in six binary steps, which places bit i at column (index - 1 - i) mod 48.

## Queue positions without the heads

Every live load lies within one LQ length after the LQ head, and every live store and every load's SQ
position within one SQ length after the SQ head. Two such positions can be ordered from their wrap
bits and indices alone (equal wraps compare the indices, different wraps reverse the compare), so the
RTL does not subtract the heads:

- "at or after a flush position" for the dispatch stages, the load-pipe register and the squash pick,
- "younger than the store" in the CAM (a load's SQ position may equal the tail of a full SQ, so the
  difference runs from -47 to 48),
- the store distance, which is the index difference modulo 48 and 48 for equal indices with
  different wraps.

Positions outside that window (a retired load still in a dispatch stage, an empty column) can get a
wrong answer, and in each case the result is not used.

The wrap bit of the occupant of each LQ entry and SQ column follows from the head: entries at or
above the head index carry the head's wrap bit, the others its complement. The LQ and SQ state keep
the head also as a register of the entries (columns) at or above its index, so that the retire and
flush masks start from flops. The last entry is always at or above the head, so that bit has no flop.

## Dispatch, flush and retire

- A dispatch group captured with a flush is dropped whole in the read cycle (D+1): no LQ state is set,
  no table read is made and no store enters the unresolved set.
- The select and rotate stages drop a load that the flush applied in their cycle frees. In the row
  write cycle (D+4) the load is not dropped from the row write itself. The LQ state clears its valid
  and pending bits in that cycle and the entry can't be dispatched again before the next, so the row
  written for it is never read. This keeps the flush compare off the row write select.
- Retire does not drop loads from the dispatch stages. A retired load's late row write can only meet
  the next occupant's dispatch on the same edge, where the dispatch wins.
- The older window of a row write uses the SQ head before that cycle's retire. The stores retired in
  that cycle are cleared in the same cycle, so the row is the same as with the new head.
- A flush clears every column whose occupant would be at or after `ret_flush_sq`. Columns without a
  store are already zero in every row and in the unresolved set, so they may be cleared too.

## Wait matrix

- A row is clocked through its gate when it is written, or when any column is cleared while its load
  is live, written and not yet ready (`waiting`, a flop). Rows of free or pending loads may keep stale
  bits, because their next row write replaces every bit before pending clears.
- The zero test of a written row is done once per slot on the row data and selected per row, which
  keeps the row write mux off the path from the column clear to the ready register.

## CAM and squash

- CAM rows are clocked only when written. The executed bit is a plain flop, set by the write and
  cleared when the load is retired or flushed.
- A load that executes again replaces its entry. In the search cycle of such a write only the new
  address is compared (through the bypass), not the old entry.
- Two load pipes never carry one load in the same cycle. Should they, the higher-numbered pipe is
  written and compared.
- The squash pick drops freed loads after the pick, not before. A flush frees every load at or after
  its position, so when the oldest match is freed every younger match is freed too, and a matched load
  is younger than an unretired store and so can't be retired before the squash. Both the flush
  applied in the pick cycle and the raw flush on the port in that cycle are checked this way.
- The oldest match is found with one priority search over a doubled vector (the matches at or above
  the head index, then all matches).
- Distances are computed in the squash output cycle from the registered SQ positions of the load and
  of both stores, and `mdp_train` turns them into vector bits.

## Clock gate and macro cells

- The row clock gates instantiate `ICGx5_ASAP7_75t_L`. At the slow corner an x1 gate gives about
  270 ps of slew into 23 fF, and a row is about 48 flops (near 35 fF with wire). The x5 cell gives
  about 115 ps into 46 fF.
- The platform lists `ICG*` as don't-use. That only stops synthesis from inferring gates, and the
  instantiated ones (the row gates and the 32 SRAM gates) must be kept.
- Since release 2.1 each clock pin of every macro has its own gate in `mdp_sram`, enabled by the
  port's `ren_in` or `wen_in`, with `scan_en` on the test enable. The macro view charges its clock
  pins on every edge, so ungated they took 86 mW of the block's 125 mW. The x5 cell is used there too,
  since the bench models only that gate.
- Simulation uses the project's own models in tb/models (`fakeregfile_128x64`, `ICGx5_ASAP7_75t_L`).

## Flops

Counts at 64 LQ entries, by construction.

| unit | flops | content |
|---|---|---|
| `mdp_wait_matrix` | 3,200 | 3,072 row bits, 64 ready, 64 waiting |
| `mdp_cam` | 3,072 | 2,880 address and mask bits, 64 executed, 128 match |
| `mdp_lq_state` | 1,286 | valid, pending, head (7 + 63), 640 table index bits, 448 SQ position bits |
| `mdp_predict` x4 | 708 | 177 per slot, the raw PC among them |
| `mdp_table` x4 | 304 | 76 per copy |
| `mdp` port registers | 315 | dispatch stores, load and store pipes, retire, flush, `disp_ready` |
| `mdp_sq_state` | 102 | head (7 + 47), unresolved set |
| `mdp_csr` | 80 | |
| `mdp_squash` | 55 | |
| `mdp_sweep` | 34 | |
| `mdp_reset_sync` | 2 | |
| total | 9,158 | |

## Flops without reset

Every other flop is reset synchronously by the internal reset. These hold data only, and every use
is qualified by a flop that is reset:

| module | flops | qualified by |
|---|---|---|
| `mdp_reset_sync` | the two synchronizer stages | (they make the reset) |
| `mdp` | dispatched store indices, load and store pipe positions, addresses and masks, flush positions | the captured valid bits |
| `mdp_csr` | write, address and data capture | captured request |
| `mdp_predict` | PC, LQ and SQ positions, macro and half number, mode bits, vector, columns | stage valid bits |
| `mdp_table` | write address, data bit and mask | write enables |
| `mdp_lq_state` | table index and SQ position of each load | valid |
| `mdp_wait_matrix` | row bits | valid and pending |
| `mdp_cam` | address and mask | executed |
| `mdp_squash` | SQ positions, table index and pipe hits of the pick | squash valid |
