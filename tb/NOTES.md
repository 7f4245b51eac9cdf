# Testbench notes

These are the points where the interface specification (Portage-MDP interface) leaves the bench a choice, and what the bench
and its reference model assume.

## Settled by the specification

The bench first asked about the points below. The interface specification now answers them, and the bench follows it.

- The initial sweep pass issues word 0 in cycle T+2 and writes it at edge T+3 (rst_n first sampled high at edge T). With k
  training writes during the pass its last word is written at edge T+130+k, and reads up to that edge return zero. The
  `train_sweep` run checks the boundary with four loads reading in the cycles around the last write.
- After the last write of a pass at edge E the next pass writes first at edge E + interval + 1. A SWEEP write performed at edge W
  counts as a last write, also when it meets the end of a wait.
- `squash_lq` is 0 whenever `squash_valid` is 0, so the bench judges it in every cycle.
- A load that executes again replaces its CAM entry, and a load that never executes never matches.
- Not every load executes, and a store may retire without having resolved. The `workload` run retires one load in four without
  a load-pipe access (three load pipes for four loads a cycle) and two stores in four unresolved (two store pipes).

## Open questions

- **A replay in the cycle of a store resolve.** When a load executes again on a load pipe in cycle N and a store resolves in
  the same cycle N, the search in N+1 holds the load's old CAM entry and its new address in the load-pipe register. The
  specification does not say which one counts. The bench never replays a load in a cycle with a store resolve.
- **`scan_out`.** The RTL ties it low, but after the scan stitch it carries the last flop of each chain, also in functional
  mode. The bench does not judge it, so that the same bench runs on netlists.

## Assumptions about the core

- Every load reads ready before it retires, in an earlier cycle.
- The core keeps `csr_req` high in the cycle of `csr_ack` and drops it in the next cycle, as a core that registers the
  acknowledge would.
- On a squash the core either flushes from the squashed load (with a probability set per run) and dispatches the flushed loads
  and stores again in program order, or it lets the load retire. Both are legal for the block.
- The two flush positions are independent at the interface, and each only has to lie between the head and the tail of its
  queue. The `flush` run uses this to keep a load while freeing the older stores that it waits on, and expects the load to be
  ready two cycles after the flush. The core then flushes that load as well, because its SQ position lies past the SQ tail and
  it could not retire.
- A reset of the block alone is seen by the core when `disp_ready` falls. The core then restarts both queues empty at
  position 0 and keeps a held register request up. While `disp_ready` is low the `reset` run drives random values on every
  other input.
- The make targets start every variable from a random value. The memories then hold random words until the initial pass has
  cleared them. The reference model holds zero there instead, which gives the same outputs because every read is forced to
  zero until the pass ends.

## Mutants without an effect at the ports

Four control mutants of the sign-off mutant check survive, and we found that none of them can change an output. They are
listed here rather than tested.

- The waiting flag of one matrix row held at 1 (while its row is zero, or during reset) and that row's clock-gate enable held
  at 1. Both only clock the row in more cycles. A row is read only while its load is live and its row has been written, and in
  that state the design already clocks it on every clear that reaches a set bit. An extra clock then loads `row & ~clear`,
  which equals the row, or keeps a zero row at zero. A row of a free or pending load may change, but the next row write
  replaces every bit before it is read.
- The read enable of one table macro held at 1. The extra reads leave the memory unchanged. The read data is used only in
  D+2 of a load whose entry lies in that macro, and for that load the enable was already high in D+1 with the same address.
  In simulation an idle macro drives X, which the macro and half select discard.

The twelve runs of `make bench` also pass on a copy of the RTL with all four changes made in every row and macro at once.

## Limits of the bench

- The `csr` run once keeps `csr_req` up in the cycle after `csr_ack`, which the core's rules forbid, to see the block ignore
  that cycle as specified. The port rule is waived for that one case only.
- A freed store whose column stays set in the matrix is only visible through a flush that keeps a younger load. A core that
  flushes both queues from one instruction never does that, and a freed store's column is next read only after a new store
  has set it again. The `flush` run shows such errors with the split flush described above, at every SQ index.
- The reference model and the bench were written by one person from the specification, so a misreading shared by both would
  not show. The directed checks, which state the expected cycle from the specification, and the port rules in
  `mdp_port_rules` cut this risk but do not remove it.
- The squash check at the port proves that a squash had a cause (an older overlapping store resolved three cycles earlier and
  the load had executed), not that it named the oldest matching load. Only the reference model judges the pick.
