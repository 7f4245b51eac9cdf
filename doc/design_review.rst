Design review
=============

The plan was reviewed before design work by reading and arithmetic, on the requirements and the plan alone. A second round on the
plan added S1 to S3. The release 1.1 counters were reviewed the same way, on the requirements, the specification and the change's
plan, before their RTL was written (C1 to C6). No functional fault was found in the counters' definition. The release 2.0 grade
at 1,000 ps was reviewed on the requirements, the specification with the grade's plan and the interface, before any RTL or
layout change was judged (G1 to G9); the reviewer estimated a logic stage at 33.1 ps at SS from the plan's own figures. The
release 2.1 SRAM clock gates were reviewed on the requirements, the specification with the power plan and the interface, before
the RTL change was committed (P1 to P3); the reviewer found the first read after reset and after shift, a read and a write of one
macro in one cycle, training in all four copies, training against a sweep step, the unused read data, the gate's latch and the
shift mode sound. The release 2.2 plan (clock gating rules as bench checks, and the PC registered ahead of its hash) was
reviewed on the requirements, the specification with both plans and the interface, before the RTL change was committed (Q1 to
Q6); the reviewer found the first load after reset, a flush in D and D+1, training and a read of one entry, the five-cycle row,
the read gate's setup, the hold at the new registers, mutant 94's claim and the attribution of gate openings on a flat netlist
sound. The release 2.3 spare plan and the release 2.3.1 ECO plan were reviewed on the requirements, the specification with both
plans and the interface with the ECO's patch, before the release 2.3 layout was signed off (E1 to E8); the reviewer found a CTRL
write against a squash in C+1 and C+2, train_off against a sweep step, the reset and the first read after it, the spare flop's
reset, scan and hold, the density at the channel mouths, the gate mapping gate by gate, and the counts and layers sound. The
release 3.0 derivative at 80 entries was reviewed on the requirements, the specification with the derivative's section and the
interface at both sizes, after its first full pass and before its closure (L1 to L7); the reviewer found ready by N+2 for
rows 0 and 79, the five-cycle row into row 79, the oldest match across the wrap, a flush across the wrap with every in-flight
stage, the widths at 80 entries, the tree's extremes with room for 32 ps of macro latency, the drop at the far corner, hold on
the matrix self-loops, power against 60 mW, train_off against a squash at either size, the pin counts and the outline sound,
and no serious fault. Release 3.0.1 adds V1 to V4, which the sign-off reports of a rebuild of release 3.0 from a clean
checkout showed against the README and the specification. Each finding below was shown with a concrete case, and the plan was fixed. The last column names the bench run
(``+test=NAME`` of ``mdp_tb``), model or layout run that covers it, and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - R1
     - serious
     - A core released by the same reset dispatches while the block's synchronous reset still holds; the load is never tracked.
       A reset of the block alone in mid-traffic leaves the core's loads untracked.
     - ``disp_ready`` output; every port ignores its inputs until it rises; a reset of the block alone requires the core to
       restart its queues empty.
     - bench ``reset``: minimum length alone and in mid-traffic, from a random start, access in the first cycle with
       ``disp_ready`` high, inputs ignored while it is low
   * - R2
     - serious
     - A load retires from position p in R and a new load is dispatched into p in R+1; the ready register still shows the old
       load's bit, or the old load's valid clear lands on the new load's set.
     - All port events applied at one depth; ``rdy_vec[p]`` is 0 from D+1 until the new row allows it.
     - bench ``flush`` and ``retire``: reuse one cycle after retire and after flush, with the reference model checking
       ``rdy_vec`` every cycle
   * - R3
     - serious
     - Store at SQ {0,47}, load SQ position {1,0}: true distance 1, but subtracting positions gives 17. Training and rotation are
       off by 16 across every wrap.
     - Index arithmetic modulo 48; wrap bits only for full, empty and age; distance 48 legal with a full SQ.
     - bench ``alias``: every distance 1 to 48 across the SQ wrap; the reference model checks the trained bit through later
       predictions
   * - R4
     - serious
     - A flush frees load p while its match, squash or training write is in flight, which then hits the new occupant of p.
     - Every in-flight stage drops freed positions; the training index is read with the match.
     - bench ``flush``: a flush in every cycle of each pipeline with immediate reuse; pipeline model
   * - R5
     - serious
     - The platform's model of ``fakeregfile_128x64`` has other ports and ORs writes: the sweep can't clear, masked training can't
       be expressed, the final netlist can't be simulated.
     - Own two-port, bit-masked model from the Liberty pins.
     - bench ``train_sweep``: same-word read and write, sweep clears a trained word; gate-level runs use the same model
   * - R6
     - serious
     - A store at the ROB head resolves in N; it and a younger violating load retire in N+1; the squash comes in N+3, too late.
     - Interface rule: a store resolved in N is not retired before N+4.
     - bench ``retire``: driver keeps the rule and an assertion checks it; a directed violation with the store at the head
   * - R7
     - serious
     - A row written in N+1 is made zero by that cycle's clear, but pending is still set, so ready comes in N+3.
     - Ready registered from next-state valid, pending and row.
     - bench ``latency``: resolve in N to ready by N+2 for rows written in N-1, N and N+1
   * - R8
     - serious
     - A deliberate early SRAM clock uses most of the 80 ps skew and adds to an insertion delay near its limit.
     - SRAM clock pins balanced with the flops; SRAM hold met with delay cells on nets shared per copy; HB cells allowed.
     - own clock check (``make check-clock``) at SS, TT and FF over flops and SRAM clock pins: 59.0, 46.7 and 41.8 ps of skew,
       228.4, 174.0 and 144.9 ps of insertion on the frozen outline (commit 62ef56a); hold-buffer share in ``make check-shares``
   * - R9
     - minor
     - Holding ``scan_en`` at 1 in the flow's constraints leaves shift paths through the row gates untimed.
     - The flow's constraints leave ``scan_en`` free; only the sign-off shift mode holds it.
     - sign-off shift-mode setup and hold at SS and FF; scan shift and capture through all 16 chains of the final netlist
       (``make check-scan``)
   * - R10
     - minor
     - A slot freed by retire in R is reused in R; the next row write sees the new store as older.
     - Reuse from R+1; heads move on the same edge that dispatch sets the unresolved bit.
     - bench ``retire``: full SQ with retire and immediate reuse; pipeline model
   * - R11
     - minor
     - The hold budget missed scan-shift buffers and assumed a delay cell the platform bars.
     - Budget SRAM inputs and scan explicitly; HB cells allowed; self-loops measured.
     - hold-buffer share in ``make check-shares``: 3.49% of standard-cell area on the frozen outline (commit 62ef56a)
   * - R12
     - minor
     - 48,000 cells at 0.069 um2 each is below the smallest cells; the outline was too small.
     - Outline frozen from the measured area after the scan swap plus measured tree and repair.
     - size sweep and first routed area (run records Size sweep at first synthesis and First routed run); outline frozen from them; floorplan check
       in CI and utilisation in ``make check-shares``
   * - R13
     - minor
     - Cells in the macro channels sit in rows with no taps.
     - Hard placement blockage over channels and end gaps under 14 um.
     - ``signoff run --early`` tap rule on the placed design; floorplan check in CI
   * - S1
     - serious
     - An older store resolves in N and matches wrong-path load p; a flush freeing p is on the port in N+2, the cycle in which
       p is loaded into the squash register. The flush acts only in N+3, when the squash for p is already on the port.
     - The squash register's input is qualified with the unregistered flush range of the port, after the pick.
     - bench ``flush``: flush on the port in N, N+1, N+2 and N+3 of a store resolve that matches the freed load
   * - S2
     - serious
     - A flush in R frees LQ 10 onward while rename dispatches wrong-path load 14 in R. "Dispatch wins" lets the dead load
       write row 14 in R+4 and make the correct load 14 ready too early.
     - A dispatch group in the flush cycle is discarded entirely, in the queue state and in the dispatch pipeline. "Dispatch
       wins" no longer applies: no other same-edge case exists.
     - bench ``flush``: dispatch in the flush cycle, then the correct group in R+1 and R+2; pipeline model
   * - S3
     - serious
     - The skew limit counts the macros' internal clock latency, but the plan aligned the clock pins and gave no figure for it.
     - The latency is taken from the macro's timing model, passed to the tree builder as sink insertion delay and added to pin
       arrivals in the skew report. The ``fakeregfile_128x64`` model has no internal latency term (its clock-to-output and
       checks refer to the pin), so the figure is 0 ps and pin arrival is the latency that counts.
     - own clock check reads the latency from the macro's Liberty (0 ps) and adds it to every SRAM clock pin
   * - C1
     - serious
     - The 84 new flops sit together, so all would join the same nearest clock leaf (49 sinks, 29.5 fF): about 68 to 88 fF,
       +26 ps of arrival at SS (skew near the 80 ps limit) and 67 ps of clock slew at TT.
     - A new flop joins an ungated register leaf within 20 um. A leaf takes at most six new flops, and the leaf whose
       arrival at SS lies nearest the mean of all leaves is taken, with 1 ps charged for each um of distance. The first
       rule of the plan (at most four a leaf, the latest leaf within 30 um) made the new flops the latest of the block
       (skew 83.7 ps at SS) and was dropped (run record Release 1.1 counters ECO).
     - own clock check on the ECO layout (``make eco-own-checks`` at commit daf1a47); sign-off clocks and slack of the ECO configuration
   * - C2
     - minor
     - The plan timed the new logic over 120 um, but ``csr_wdata[31:24]`` enter at x 9 to 10 um inside copy 0's blocked
       channel, about 225 um from the register port, and need hold cells like the other ``csr_`` inputs.
     - Both port paths listed in the plan with their budgets; repair on the ECO's own nets.
     - sign-off slack and port budgets of the ECO configuration; ``report_checks`` through the new nets in the ECO stage
   * - C3
     - minor
     - 604 cells before repair and about 125 repair, hold and scan-detour cells leave no margin under 700.
     - Cells-added goal raised to 800 with this tally as its basis.
     - ``cells_added`` goal of the ECO configuration
   * - C4
     - minor
     - Five or six flops a chain inserted where each vertical strip passes nearest the new flops give about 3.6 mm of new scan
       wire, and a six on a 553-flop chain makes a 559-flop chain.
     - The shortest chains take the sixes (six of 558, ten of 557); the detours are accepted and stated.
     - own scan shift through all 16 chains of the ECO netlist (``make eco-own-checks`` at commit daf1a47)
   * - C5
     - minor
     - Repair upsizes a 1.0 driver of a new load, and legalization then moves it, against "cells moved 0".
     - 1.0 cells are locked and kept from sizing through every repair round; the stage fails if one moves or changes master.
     - ``cells_moved`` and ``cells_resized`` goals and ``[frozen]`` placement of the ECO configuration
   * - C6
     - minor
     - The 1.0 allowances for constant ``csr_rdata[31:24]`` and unread ``csr_wdata[31:24]``, the flop count, chain table and
       ``scan_out`` polarity of the integration notes, and the timing models become wrong with the ECO.
     - The ECO's configuration drops both allowances; the notes and the hand-off views are updated for release 1.1.
     - sign-off structure check of the ECO configuration; ``make eco-handoff`` at commit daf1a47
   * - G1
     - serious
     - The same-cycle flush qualification of the squash register (``ret_flush_lq`` on the port, 520 ps budget) was given no
       figure. Built with the head after retire, it needs 15 to 16 stages (500 to 530 ps) against about 426 ps of logic time.
     - None needed: the routed grade times the path at +210.7 ps at SS. The reviewer's fix (flush decode against the
       registered head, ``squash_valid`` apart from the pick) stays in reserve, since no timing report names the path.
     - routed ``report_checks`` from the ``ret_flush`` ports (specification, Release 2.0, Classes); bench ``flush`` for
       the behaviour
   * - G2
     - minor
     - The oldest-match pick held +96.2 ps at placement, and the plan's own losses to routing (37.7 ps) and clock spread
       (59.0 ps) leave -0.5 ps in the worst case.
     - Judged on the routed grade: +132.8 ps (from ``u_lq_state``) and +131.1 ps (from ``u_cam``).
     - routed classes to ``u_squash`` at SS
   * - G3
     - minor
     - The 919 ps and the port budgets count no clock spread between launch and capture (up to 59 ps at SS).
     - The specification says that its budgets are nominal and that measured slacks include the spread.
     - sign-off slack and port budgets with propagated clocks
   * - G4
     - minor
     - The retire and flush clears into the ready register are deeper than the store decode and were not named; with a head
       adder they leave no time for wire.
     - Named in the specification with their routed figures: +126.5 ps from the port registers and +131.3 ps from
       ``u_sq_state`` to ``u_matrix``.
     - routed classes to ``u_matrix``; bench ``retire`` and ``flush`` (release at R+2)
   * - G5
     - minor
     - The SRAM read budget of about 780 ps was the 1,111 ps figure; at 1,000 ps it is about 680 ps.
     - Row corrected; the path is timed at +509.6 ps.
     - routed report from the macros to ``u_predict`` at SS
   * - G6
     - minor
     - The interface gave ``clk`` at 1,111 ps; the budget table had no ``disp_ready`` or ``csr_`` output rows, and the
       ``csr_wdata[31:24]`` budget was quoted at 686 ps.
     - Both documents updated; the ``csr_`` inputs are timed at +303.5 ps.
     - sign-off sdc check against the specification's port budgets; routed class ``csr`` to ``u_csr``
   * - G7
     - minor
     - The plan did not say which RTL the grade synthesizes, next to a frozen RTL and a release 1.1 kept as patches.
     - The specification says it: the main line carries the 1.1 patches as signed off, and releases 1.0 and 1.1 rebuild
       from their commits (README).
     - sign-off rtl and equiv checks of the grade; lock check of the bench
   * - G8
     - minor
     - The flow times ``scan_en`` at 1,000 ps, its worst class at placement, and the tree could turn it negative.
     - The specification says how the flow treats it; it does not set the worst slack after the tree.
     - flow slack after the tree (+121.6 ps) and after the patch stage (+62.0 ps, another class)
   * - G9
     - minor
     - No utilisation or hold-buffer figure for the grade on the frozen outline.
     - Added from the routed grade: 57.0% and 3.77%.
     - ``make check-shares``; sign-off ``utilisation_pct``
   * - P1
     - minor
     - The plan took the gate's delay as about 20 ps at SS. ICGx5 driving a macro pin (25 fF) takes about 53 ps at SS and 29 ps
       at FF, and its setup at ENA about 50 ps, so the enable has about 850 ps, not 900. If the leaf choice does not absorb the
       gate, the macro pins land about 25 ps late and the skew at SS reaches about 93 ps.
     - Figures corrected in the specification. The tree stage stops when a pair's best leaf misses its aim by more than 15 ps
       (refused once at a 1 ps tolerance). The gate enables keep over 500 ps of setup slack.
     - ``make check-clock`` at SS, TT and FF on the release 2.1 layout; sign-off setup to the 32 gate enables
   * - P2
     - minor
     - The 60 mW figure rests on the workload's sweep interval. A sweep pass opens all 16 write clocks (43.04 mW), so with SWEEP
       under about 380 cycles the block exceeds 60 mW, and at 1 cycle it reaches about 92 mW.
     - The specification and the integration notes give the bound and its dependence on SWEEP and the training rate. The IR drop
       limit holds at the bound.
     - sign-off power on the workload, and on the ``train_sweep`` run (SWEEP at 6 and 20 cycles, ``make power-sweep``): 50.3 and
       69.5 mW (run record Release 2.1 power recovery)
   * - P3
     - minor
     - Sections Clocking, reset and modes and Clock tree still described ungated SRAM clocks and a leaf driving 100 fF, and the
       plan did not list the release 2.0 statements that change.
     - Both sections rewritten; the plan lists the statements that change.
     - the specification as committed before the RTL change
   * - Q1
     - serious
     - The gating rules were said to hold in every functional cycle. From a random start, at power-up with X, or after a scan
       shift with no reset, a stale write enable, capture valid or waiting flop opens a gate at the first edges for traffic that
       never crossed the port, and the RTL and the netlists hold different state after shift.
     - The rules hold from edge A+3 of a reset, and their check is armed there; functional traffic after shift needs a reset of
       the minimum length first (specification, Clock gating rules).
     - bench gate checks armed at A+3 in every run; sign-off gatesim on both netlists from three random starts and all ones;
       ``reset`` run
   * - Q2
     - minor
     - In the first reset cycle (A+2) ``disp_ready`` and ``squash_valid`` are still 1, so the table predicted a read at A+3 for a
       load in A+2 and the interface a training write for a squash in A+2, while the reset clears both registers at edge A+2.
     - The interface's Reset section and the gating rules say that the inputs of A+2 are discarded and a squash in A+2 trains
       nothing; the closed edges are named.
     - bench ``reset`` run (mid-traffic reset) with the gate checks
   * - Q3
     - minor
     - The clear term said "a store resolved in C", which in the interface's sense is the port cycle, one cycle before the clear.
     - Written as a resolve or retire applied in C (on the port in C-1).
     - bench matrix row gate check, every run that resolves or retires a store
   * - Q4
     - minor
     - The interface left the next pass open after a SWEEP write performed during a pass (first write at T+131 or T+136 in one
       case), which the write gate check now sees at every sweep edge.
     - The interface says that such a write sets the interval only and the wait counts from the pass's own last write.
     - bench ``csr`` and ``train_sweep`` runs with the write gate check
   * - Q5
     - minor
     - A fixed count of 124 row gates fails a correct build at 48 or 80 LQ entries.
     - Two row gates per LQ entry; 32 SRAM gates and 16 macros stay fixed counts.
     - ``make bench-sizes`` (48, 64 and 80 entries)
   * - Q6
     - minor
     - Hold at the new PC registers was judged against a minimum input delay that the interface did not state.
     - The interface gives 0 ps of minimum delay at every input and output, as the constraints and integration notes use.
     - sign-off hold at FF with the port budgets; ``make check-models``
   * - E1
     - serious
     - The ECO patched the RTL and the interface but not the bench: the reference model reads CTRL bit 2 as 0, so ``reset`` and
       ``csr`` fail on the patched RTL once a random or directed CTRL write sets it, and no run trains under train_off.
     - A bench patch in the ECO's patch set: the reference model implements train_off, directed cases in ``csr`` (a write
       captured in C against a squash in C+1 and C+2, set and cleared, read-back after reset), random CTRL writes in ``random``,
       injected faults for each new check.
     - ``make eco-bench`` and ``make eco-function`` (bench, coverage and mutants of the patched design)
   * - E2
     - serious
     - The requirements ask that every cell serves the function. 816 spare cells serve none until an ECO uses them, 800 still
       after release 2.3.1, and the flow warns of their 48 tie cells' constant outputs.
     - None in the design: the reserve is what release 2.3 is for. The deviation is written down in the specification and the
       README, the spare cells are named and counted apart in every report, and no spare is counted toward a size target.
     - ``make check-shares`` (utilization with and without spares); ``make power-groups`` (spare row)
   * - E3
     - minor
     - A cluster whose windows within reach were all over 65% or next to another cluster fell back to a window over a macro
       (``spare_sweep_0`` at 100%), and legalization put it at a channel mouth.
     - A window that touches a macro, a blockage or the core's edge is never taken; the reach doubles once, and a cluster with
       no window at or under 65% stops the stage.
     - placement log, every cluster at 65% or less (release 2.3 layout)
   * - E4
     - minor
     - The ECO stage took the nearest spare of a kind anywhere in the block (a read-back inverter 35 um away), could take the
       reset from a net that also drives ``scan_out[1]``, and printed a negative slack or router violations without stopping.
     - A spare must lie within 30 um of its logic; an inverter may be a NAND2 or NOR2 with joined inputs; nets on a port are
       never taken; negative slack or a router violation stops the stage, since the change then needs new cells.
     - ECO stage log on the release 2.3 layout; ``make eco-signoff``
   * - E5
     - minor
     - One register bit took 11 cells of the register port's cluster and an inverter from another unit, so a second bit would
       reach further.
     - The register port and counters get three clusters (51 cells).
     - placement log (``spare_csr_0`` to ``spare_csr_2``)
   * - E6
     - minor
     - The plan listed no hand-off statement that changes: 94 more flops change the chain lengths and which chains present the
       complement at ``scan_out``.
     - The integration notes' Release 2.3 section gives the new chains, flop count and polarity; clock and scan reports are
       rerun on the release 2.3 layout.
     - ``make check-scan``, ``make check-clock`` on the release 2.3 final netlist
   * - E7
     - minor
     - The interface patch said both that no sweep step waits under train_off and that the sweep goes on as with train_off 0;
       with a squash in a sweep cycle the two differ by one edge.
     - Reworded: no squash writes under train_off, so no sweep step waits; the same-cycle table says so.
     - bench ``train_sweep``-style case under train_off in the ECO's bench patch
   * - E8
     - minor
     - The plan quoted 48,860 cells, which no run of release 2.3 gives, and its allocation rule gave 45 clusters without the
       floor of one a unit that the flow applies.
     - The figures name their run, and the floor is stated.
     - specification, section Release 2.3, spare cells
   * - L1
     - minor
     - The derivative's budget table took the SRAM read (over +250 ps) and the flush range into the squash register from a
       class report that keeps one path per endpoint; both endpoint groups have worse paths from elsewhere, so neither
       figure was known.
     - Each hazard is now timed from its own starting registers or ports to its own ending registers.
     - ``make hazards``, ``make lq80-hazards`` with the bad case ``make hazards-bad`` (SRAM read +518.1 ps, flush range
       +177.8 ps at 80 entries)
   * - L2
     - minor
     - The interface put a flush position between the head and the tail "before that cycle's dispatch group", so a flush
       naming the load retired in the same cycle (head {0,79}, one load retired, ``ret_flush_lq`` = {0,79}) frees nothing by
       the interface and every live load by the RTL, which judges the range from the head before the retire.
     - The core's rule now says after that cycle's retire; the bench's port rules already judge it so.
     - ``make bench-inject`` faults ``flush_retired`` and ``flush_retired_sq``, each refused by the rule check at both sizes
   * - L3
     - minor
     - The SWEEP rule of release 2.1 (380 cycles or more for 60 mW) does not carry to 80 entries: at SWEEP = 400 the
       derivative reads about 62.6 mW.
     - The derivative's section gives its own rule, 580 cycles or more, and about 95 mW at SWEEP = 1.
     - ``make lq80-power-sweep`` (71.1 mW on ``train_sweep``); arithmetic in the specification
   * - L4
     - minor
     - The spare section named one departure from the release 2.3 rule, but the 49 shared clusters (57 in all, 969 cells)
       are a second one: the rule as written gives 49 in all.
     - Both departures are stated with their reasons.
     - placement log of the derivative
   * - L5
     - minor
     - The hold-buffer and SLVT shares counted the 969 spare cells in their base, against the rule that spares are counted
       apart (3.86% against 3.91% without them).
     - The shares leave the spares out at both sizes.
     - ``make check-shares``, ``make lq80-check-shares``
   * - L6
     - minor
     - The channel was said to be the widest on the M5 pitch up to 8 um, but 8.0 um is no whole number of pitches; the cap
       sets it at both sizes.
     - Reworded: the 8 um cap sets the channel; the pins are reached on M4.
     - ``make check-floorplan``
   * - L7
     - minor
     - The derivative's outline was called frozen, but nothing held it: a rebuild at 444 rows would still pass sign-off.
     - The locked limits carry the goal ``die_area_um2`` at most 27,716 (its configuration held it until they did).
     - sign-off ``goals`` of ``signoff/mdp_lq80.toml``
   * - V1
     - minor
     - Sign-off's coverage at 80 entries read 97.5% of lines and 95.5% of branches, every wrap-bit arm of the package's queue
       position functions unreached, where the README gave 100% for both sizes.
     - The simulator never counts an ``if`` arm that ends in ``return`` (no increment in its generated code), and the runs'
       own counts show each arm taken; the bench counts the wrap cases itself and fails a run that misses a listed one.
     - bench ``REACHED`` counts of every run at both sizes; ``make bench-inject`` faults ``reach_across``,
       ``reach_distance`` and ``reach_short``
   * - V2
     - minor
     - Mutant 2 (the equal-index term of ``sq_distance`` inverted) survived one sign-off draw at both sizes (29 of 30), its
       proof undecided, where the README gave 30 of 30.
     - Proved to leave every training write unchanged; the README states the figure of each run.
     - ``make proof-distance``, refusing ``distance_fold_dropped`` in ``make proof-distance-bad``
   * - V3
     - minor
     - The SWEEP rules of release 3.0 (420 and 580 cycles) rested on arithmetic, and the release 2.1 rule of 380 cycles was
       still quoted: measured, the main line reads 60.38 mW at 380.
     - Both rules measured over whole sweep periods: 59.58 mW at 420 and 59.53 mW at 580.
     - ``make power-sweep-rule``, ``make lq80-power-sweep-rule``
   * - V4
     - minor
     - Figures in the README's release table named no run, and two of them (coverage and mutants at 80 entries) were not
       those of the sign-off reports.
     - Every figure of the release 3.0.1 table names its run and commit.
     - run record Release 3.0.1
