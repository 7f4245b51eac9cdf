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
- A store resolve and a replay of a load in the same cycle compare the load's new address only, not its old CAM entry. The
  reference model does the same, and the port rules explain a squash from the new address. The `alias` run drives the case on
  each load pipe with both store pipes, with the old entry, the new address or both overlapping the store, for a load younger
  and older than the store, and expects a squash in N+3 only for a younger load whose new address overlaps. The traffic
  generator replays loads in resolve cycles as well.
- Not every load executes, and a store may retire without having resolved. The `workload` run retires one load in four without
  a load-pipe access (three load pipes for four loads a cycle) and two stores in four unresolved (two store pipes).
- In functional mode `scan_out[i]` carries the last flop of chain i after the scan stitch, or its complement, and changes with
  the block's state. The core ignores it, and the RTL drives 0. Neither the bench nor the equivalence steps compare it, so the
  same bench runs on the netlists.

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

## Row gates and macro reads

The row clock gates of the wait matrix and the CAM and the SRAM clock gates are there to save power. An extra row clock or
macro read changes no output, so the bench cannot see one at the ports. Two layers judge them. Assertions in the RTL check the
matrix row gates and the macro reads in every run of the RTL, and a failed assertion fails the run. Since release 2.2 the
bench's gate checks judge every gate at the pins of its cell (Testbench, Gate checks), also where the assertions are absent:
in sign-off's mutant runs and on a netlist.

Since release 2.1 the read enable of a macro is also the enable of its read clock gate, so `macro_reads_for_entry` holds the
gate to the same rule. A write gate takes the copy's registered write enable, and an extra write changes the table, which a later
prediction can show at the ports.

| assertion | placed in | rule |
|---|---|---|
| `gate_opens_for_change` | `mdp_wait_matrix`, every row | the gate opens only for a row write, or for a column clear while the row holds a set bit |
| `gate_closed_for_free_row` | `mdp_wait_matrix`, every row | after a reset cycle, or a cycle in which the row's load is free or its row not yet written, `waiting` is low and the gate opens only for a row write |
| `macro_reads_for_entry` | `mdp`, every copy and macro | a macro reads only in the cycle after its slot carried a load with `disp_ready` high and no flush, whose entry bits [9:8] select that macro |

The interface specification (Portage-MDP interface, Dispatch, Ready, Retire and flush) changes a row only by its row write in
D+4 and by column clears, and the specification (Portage-MDP specification, Sizes and Pipelines) reads one macro of the copy
in D+1. Neither says that a free, pending or zero row must stay unclocked on a clear, or that a macro must stay idle when no
load needs it. The assertions were written from the RTL notes (Wait matrix, Prediction tables). Since release 2.2 the
specification states the rules for every gate (Portage-MDP specification, Clock gating rules), and the gate checks follow it.
The reset of `waiting` follows the specification's rule that every control flop is reset synchronously (Portage-MDP
specification, Clocking, reset and modes). Note that the gate still opens on a clear that misses every set bit of a waiting
row. The RTL does this, and both the rules and `gate_opens_for_change` allow it.

Each surviving control mutant of the sign-off mutant check was made by hand in a copy of the RTL, at the row or macro of the
draw, and the twelve runs of `make bench` were repeated on that copy with the assertions in place, before the gate checks
existed.

| mutant | change | runs failed | failing assertion |
|---|---|---|---|
| 90 | `~zero_next` held at 1 in `waiting` of row 11 | 11 of 12, all but `ordering` | `gate_opens_for_change` |
| 94 | reset value of `waiting` of row 9 held at 1 | 12 of 12 | `gate_closed_for_free_row` |
| 99 | read enable of macro 2 of copy 3 held at 1 | 12 of 12 | `macro_reads_for_entry` |
| 102 | gate enable of row 11 held at 1 | 12 of 12 | `gate_opens_for_change`, `gate_closed_for_free_row` |

Mutant 98 (`valid_next[r] & ~pending_next[r]` held at 1 in `waiting` of row 12), which the mutant check proves to change
no output, fails all twelve runs on `gate_closed_for_free_row`.

The sign-off mutant check of release 1.1 (its patched copy, commit daf1a47) drew the same four survivors, and so does the
merged RTL of the main line, which carries the counters. The four hand
runs, repeated on the patched RTL with the patched bench, fail the same runs on the same assertions as in the table above.

The sign-off mutant check reads the RTL with the assertions removed and simulates the mutated design that it writes, so no
mutant run contains them. Up to release 2.1 it caught 30 of 30 and 16 of 20 in control logic, with 90, 94, 99 and 102 as
survivors. The gate checks now catch them in the mutant runs themselves (next section).

The assertions do not change synthesis. The synthesis step writes the same netlist byte for byte with and without them, and
the equivalence step proves the RTL with them against that netlist. Yosys `read_slang` accepts them only with
`--ignore-assertions`, which the sign-off command passes. `make bench-sizes`, `make bench-inject`, the bench in the
in-house simulator and `make check-xprop` also pass with them.

## Survivors and the gate checks

`make bench-gates-bad` makes each survivor by hand in a copy of the RTL, with the scripts `tests/cases/gate_*.sed`, builds
the copy with the assertions switched off (Verilator `--no-assert`), as sign-off simulates its mutants, and runs the twelve
runs of `make bench`. A run catches a copy when it fails on a `gate check:` message. Two more copies are made: mutant 94 in
the form that sign-off's flat design gives it, and the write enable of one macro held at 1.

| copy | change | runs failed on a gate check | first message |
|---|---|---|---|
| `gate_mutant_90` | `~zero_next` held at 1 in `waiting` of matrix row 11 | 11 of 12, all but `ordering` | matrix row gate 11 opened outside its rule (load live, row written, 0 bits set) |
| `gate_mutant_94` | reset value of `waiting` of matrix row 9 held at 1 | none, an expected survivor | |
| `gate_mutant_94_held` | `waiting` of matrix row 9 held at 1 in every cycle | 12 of 12 | matrix row gate 9 opened outside its rule (load free, row written, 0 bits set) |
| `gate_mutant_99` | read enable of macro 2 of copy 3 held at 1 | 12 of 12 | read gate of copy 3 macro 2 opened outside its rule |
| `gate_mutant_102` | enable of the clock gate of matrix row 11 held at 1 | 12 of 12 | matrix row gate 11 opened outside its rule (load free, row written, 0 bits set) |
| `gate_write_held` | write enable of macro 1 of copy 2 held at 1 | 12 of 12 | write gate of copy 2 macro 1 opened outside its rule |

No copy failed a run on another check alone. The table is the output of `make bench-gates-bad` on the RTL of commit c6fa0a5.
Mutant 90 shows only when a column is cleared while a live load holds a written row that is zero, which the `ordering` run
never does.

Mutant 94 as the draw describes it passes every run, as the specification predicts. `waiting` of row 9 is then 1 in cycles
A+3 to T+2, the reset cycles after the first and the first cycle after the reset, and no column is cleared in those cycles, so
the enable of the gate, and every other pin, keeps its value. The premise was checked with a probe outside the project: a copy of the RTL with an assertion
that no column is cleared in a cycle after a reset edge passed all twelve runs, and the same assertion with the condition
inverted failed the `workload` run in cycle 1,000. That is a simulation over the twelve runs, not a proof. The target lists
`gate_mutant_94` as an expected survivor with its reason, and fails if any run fails on it.

Sign-off's mutant 94 is not the change its description gives. Synthesis folds the reset into the D input of `waiting` as the
AND of the synchroniser output and the next value, and the mutant ORs a 1 onto that input, so `waiting` of row 9 is 1 in every
cycle (in its mutated design, `_04332_ = _02840_ | on[94]` drives the flop). The gate check catches that at the first clear while
row 9 is free, and `gate_mutant_94_held` is this form made by hand.

Sign-off's function checks on the RTL of commit c6fa0a5 with this bench, the cell models reporting to it
(`signoff run signoff/mdp.toml --only design,bench` and `--only coverage,mutants,gatesim`, the netlists of the first release
2.2 layout), give:

| check | result |
|---|---|
| mutants | 30 of 30 caught, 1 proved equivalent (2); 20 of 20 in control logic |
| 90, 94, 99, 102 | caught, each first by `latency` |
| 98 | caught by `latency`; until release 2.1 it was proved equivalent, since it changes no output |
| coverage | 417 of 417 lines, 117 of 117 branches |
| bench | 15 of 15 items, the twelve runs pass |
| design | 14 of 14 items |
| gatesim | 24 of 24 items, each run from three random starts and all ones on both netlists; the row gates unchecked there |

## Limits of the gate checks

- Sign-off's design check counts a `bind` as reaching inside the design, so the bench binds nothing: the project's models of
  the clock gate cell and the macro report their own pins.
- Sign-off's gate-level simulation turns every standard cell into logic, the ICG included, and keeps the macros as instances
  under renamed paths (`\u_g_copy[0].u_table.g_macro[0].u_sram.u_ram`). There no gate reports, the census expects none, the
  log says that the row gates go unchecked, and the SRAM gates are judged at the macro pins alone (their clock edges and
  enables). `make check-gates` runs the twelve runs on the synthesized and the final netlist with the project's clock gate
  model and requires every gate's reports, so the row gates of both netlists are judged there.
- The levels of `ren_in`, `wen_in` and `ENA` are compared once a cycle, at the falling edge. A difference that lasts less than
  half a cycle is not seen. In a simulation without delays none can occur.
- `SE` is not read. `scan_en` is 0 in every run, so the rule of shift mode (every gate opens at every edge) is not checked by
  the bench. A test enable held at 1 opens its gate at every edge and fails the opening checks. For the row gates the shift
  rule is seen by `make check-scan` instead, since every row flop lies on a chain and a gate that stayed closed in shift would
  break its chain. The macros are on no chain, so `make check-shift-gates` holds `scan_en` at 1 on the final netlist and
  requires every SRAM clock pin to rise at every edge.
- The expected openings come from the reference model, which shares the bench's reading of the specification. No directed
  case states a gate opening of its own.
- Openings before edge A+3 of the first reset are counted and dropped. Openings at the first edge of a later reset (A+2) are
  judged. The `reset` run has 274 of them, and `random` seeds 1 and 2 have 4 and 64 (`make bench`, Verilator, with the
  train_off traffic that the bench has carried since release 2.3.1).
- A run stops after 20 errors, so a gate held open reports its first openings only.

## Workload PCs

Up to release 2.1 the `workload` loop and the `random` runs took their PCs as 0x2000 + 4n for n = 0 to 63, which hash into
entries 0 to 255, so every copy read only its macro 0. The traffic now inverts PC bits [9:8] by (n + n / 4) mod 4. Entry bits
[9:8] then take every value in every dispatch slot, and a load of the loop reads macro (template + slot) mod 4. An inversion
keeps different PCs on different entries, so the traffic aliases, trains and predicts as before: every run of `make bench` has
the same cycle count, statistics and figures as before the change. The `alias` run, which trains every distance 1 to 48,
uses PCs of its own and is unchanged.

| figure of the `workload` run (`make bench`, Verilator, seed 1) | before | after |
|---|---|---|
| `loads_per_cycle` | 4.000 | 4.000 |
| `squashes` | 128 | 128 |
| `waits` | 2,889 | 2,889 |

Reads of each macro in the `workload` run, as the model predicts them from reset to the end of the run:

| copy | before: macros 0, 1, 2, 3 | after: macros 0, 1, 2, 3 |
|---|---|---|
| 0 | 6,006, 0, 0, 0 | 1,502, 1,502, 1,501, 1,501 |
| 1 | 6,006, 0, 0, 0 | 1,501, 1,502, 1,502, 1,501 |
| 2 | 6,006, 0, 0, 0 | 1,501, 1,501, 1,502, 1,502 |
| 3 | 6,006, 0, 0, 0 | 1,502, 1,501, 1,501, 1,502 |

Since release 2.3.1, with train_off in their CTRL traffic, the `random` runs of seeds 1 and 2 read every macro of every copy
421 to 941 times (`make bench`, Verilator).

## Counters of release 1.1

The counters' part of the bench follows the interface specification (Portage-MDP interface, Counters) and assumes the
following where it leaves a reading open.

- A load freed by a flush on the port in D+3 is counted when its row write in D+4 has a set bit. The specification states this
  as one rule (Portage-MDP interface, Retire and flush): a row write already under way is not stopped, and the written row
  belongs to a free position. The row is judged like any other, from the clears of D+4, so a flush in D+3 that also frees the
  store the load waits on leaves no set bit and no count. The `flush` run checks both, and the model counts such rows in every
  run.
- SQUASHES counts every cycle with `squash_valid` 1, also a squash that names a load freed by a flush in the same cycle,
  which the core ignores.
- The port rules bound WAITS by the loads dispatched while CTRL.enable or CTRL.force_wait was 1, with the CTRL bits that the
  port rules hold for the cycle after dispatch. This rests on the rule that every row is zero with both bits 0.
- Events in the cycles from A to A+2 of a reset (rst_n first sampled low at edge A) are not pinned by a directed case. The
  `reset` run checks that both counters read 0 from T+3 on, after a squash in A+1 and four rows written in A. Any earlier
  read is judged by the model compare, which resets the counters at the edge where the internal reset acts.

Limits of the counter checks:

- Row bits are not visible at the ports, so the port rules hold WAITS only between a floor and a ceiling. A miscount inside
  those bounds is seen by the model compare and the directed cases alone. The `waits_missed` fault of `bench-inject` is such
  a miscount.
- No run reaches all ones by events alone. Saturation is reached by writes of values a few counts below it.
- The `random` runs read the counters but do not write them. Counter writes under traffic come from the `csr` run.
- The sign-off function checks of the release 1.1 copy (commit daf1a47, `--only lock,design,bench,coverage,mutants`) cover 417 of 417 lines and 117 of 117 branches and catch 30 of 30 mutants and 16 of
  20 in control logic. Their draw holds a single mutant of the counter module (caught by `csr`). Text mutants of the counter
  module and of the counter lines of the register port were therefore also made, one at a time, in copies of the patched
  RTL and run through the twelve runs. Of the 20 counter-module mutants that compile, 19 fail one to seven runs. The one
  that fails `csr` alone stops the count at 0 instead of all ones, and only `csr` saturates. The twentieth changes the
  bound of the doubling loop in the saturating add from `<` to `<=`, which unrolls to the same steps (1 to 16, all below 29)
  and changes nothing. All 12 register-port mutants fail four to nine runs.

## Limits of the bench

- The `csr` run once keeps `csr_req` up in the cycle after `csr_ack`, which the core's rules forbid, to see the block ignore
  that cycle as specified. The port rule is waived for that one case only.
- A freed store whose column stays set in the matrix is only visible through a flush that keeps a younger load. A core that
  flushes both queues from one instruction never does that, and a freed store's column is next read only after a new store
  has set it again. The `flush` run shows such errors with the split flush described above, at every SQ index.
- The reference model and the bench rest on one reading of the specification, so a misreading shared by both would not
  show. The directed checks, which state the expected cycle from the specification, and the port rules in `mdp_port_rules`
  cut this risk but do not remove it.
- The squash check at the port proves that a squash had a cause (an older overlapping store resolved three cycles earlier and
  the load had executed), not that it named the oldest matching load. Only the reference model judges the pick.
- In `make bench` the `random` runs draw no split stores and put no dispatch group on the port in a flush cycle, and only one
  and three of their replays meet an older overlapping store with the old entry alone. Those cases rest on the directed cases
  of `alias`, `flush` and `ordering` (the in-house simulator draws other knobs from the same seeds, and its first `random` run
  has all three). No run lets both halves of a split store match one load, and no run
  probes the distance bit trained from a split store's match.

## CTRL.train_off

The train_off part of the bench follows the interface specification (Portage-MDP interface, Training, Registers and Requests
meeting on one resource). We read it as follows where a sentence leaves room.

- A squash on the port in cycle T trains under CTRL.enable and CTRL.train_off as they stand in T. A CTRL write captured in C
  holds its new bits from C+2, so a squash in C+1 trains under the old train_off and one in C+2 under the new. Section
  Training says only "in T", and the table of same-cycle events pins the cycles. The `csr` run checks C, C+1 and C+2 in both
  directions.
- A squash stopped by train_off makes no training write, so the sweep steps in that edge as if no squash had come (section
  Training and the table of same-cycle events). The `train_sweep` run checks it.
- Prediction and both counters working "as with train_off 0" (section Training) is read as working by their own rules.
  The table then holds fewer bits, so later predictions and the WAITS count do differ from a run with train_off 0.
- train_off resets to 0 with the other CTRL bits at every internal reset, and a CTRL read held through a reset returns 1.
- A CTRL write keeps bits 2 to 0 and drops the bits above them, so 0xFFFFFFFC reads back 4.

Limits of the train_off checks:

- A stopped squash changes no output in its own cycle. A model that trains anyway is seen by the write gate check at the next
  edge, and the directed cases see a block that trains anyway only through the ready cycle of a later load.
- With train_off set by half the CTRL writes, the `random` runs train less: 39 and 63 training writes for seeds 1 and 2,
  against 112 and 151 with the release 2.2 bench (`make bench`, Verilator). No load of theirs now reads a word in the edge of
  its training write (once in each before), so that meeting rests on `train_sweep` and the traffic of `workload`, `reset`,
  `flush` and `csr`.
- The `reset` run sets train_off in its directed case and in random CTRL writes shortly before a reset, and it stops no
  squash. After a reset the training under train_off 0 is judged by the model compare alone.
- A change of CTRL.enable against a squash in C+1 or C+2 has no directed case. The model compare judges it where the traffic
  of `reset`, `csr` and `random` meets it.
- No directed case stops a squash whose stores matched on both store pipes.
- The `csr` cases of train_off stop the periodic sweep first, so that no pass clears an entry between a squash and the loads
  that read it.

## Wrap reach

The reach counts (Testbench, Wrap reach) are taken by `mdp_port_rules` from the ports, with the port rules' own heads and
tails, and not from the reference model or the RTL. We read the interface as follows where it leaves room.

- The SQ head of a dispatch, a flush and a search is the head after the same cycle's retire, the head from which the block
  judges a flush range (Portage-MDP interface, Retire and flush).
- A flush counts for `lq_flush_wrap` when its LQ position lies in the other pass from the LQ head, also when it frees no load,
  since the block then still compares every live position with it. The SQ case is counted the same way.
- `search_wrap` repeats the search that the interface gives for a store resolved in N: loads whose address arrived in N or
  earlier, with a replay in N compared by its new address, younger than the store, overlapping it and still live after the
  retire and flush of N. A split store searches once on each pipe and counts once for each.
- The distance of a squash is taken from every store resolved three cycles earlier that explains it at the port. When both
  pipes match the squashed load, both distances count.
- `full_window` follows the interface's statement that a load's distance to an older store reaches 48 only with a full SQ. A
  load dispatched in a cycle that also retires a store is not counted, because the head after that retire lies less than 48
  positions behind the load's SQ position.

Limits of the reach check:

- A case counts as reached after one event. The check does not say that the outcome at the wrap was right. That rests on the
  model compare in every cycle, and on the directed cases that run at the wrap: every distance of `alias`, the cases of
  slots 2 and 3 and the group cases of `latency`, the second round of `retire` and the full-SQ flushes of `flush`.
- The counts follow the bench's reading of the interface, as the port rules and the model do. They show which position pairs
  the traffic presents at the ports, and not which lines of the RTL run. No probe into the RTL backs them, since the bench
  names nothing inside the design.
- The directed cases of `flush` ahead of the full-SQ flushes reach `lq_flush_wrap` three times at 62 entries and twice at
  80. The full-SQ flushes add none at 62 and 288 at 80, where they sit across the LQ wrap, and the random traffic adds the
  rest (53 and 51).
- The lists of runs with random traffic rest on the draws of their seeds. The thinnest margins in `make bench` are 5
  (`workload`, `search_wrap` and `squash_wrap`; `retire`, of which 3 come from its directed round), and 7 and 8 for `random`
  seed 1 at 80 entries. In the in-house simulator the draws differ, and every run still reaches its list at both sizes
  (`workload` 7, `retire` 3).
- Only `alias` reaches every distance, and only `alias` lists them. The `workload` run never fills the SQ, so its
  `full_window` is 0, and it has no flush.
- `bench-gates-bad` and the runs in the in-house simulator judge a run by its last line and do not require `REACHED` lines.
  The check itself runs in every run, so a missed case still fails there.
