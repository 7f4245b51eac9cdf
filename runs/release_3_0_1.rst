Release 3.0.1, bench evidence and measured SWEEP rules
======================================================

Release 3.0 (commit 87c92ba) was rebuilt from a clean checkout with an empty build folder, and ``make signoff`` passed for both
products. Its sign-off reports differed from the README in the function checks: coverage at 80 entries read 97.5% of lines
and 95.5% of branches, not 100%, and mutant 2 survived one draw at both sizes (29 of 30), not 30 of 30. The README's SWEEP
rules had not been measured. Release 3.0.1 settles the three and keeps the RTL and both layouts. Every run used 8 threads
(own checks, power and the bench 4).

Coverage at 80 entries
----------------------

The derivative's ``coverage/uncovered.txt`` of release 3.0 lists six items, all in the package:

.. code-block:: text

   rtl/mdp_pkg.sv:59    mdp_pkg  if  if (pos[LQ_INDEX] == from[LQ_INDEX]) begin
   rtl/mdp_pkg.sv:81    mdp_pkg  if  if (sum >= (SQ_INDEX+1)'(SQ_ENTRIES)) begin
   rtl/mdp_pkg.sv:88    mdp_pkg  if  if (pos[SQ_INDEX] == from[SQ_INDEX]) begin
   rtl/mdp_pkg.sv:97    mdp_pkg  if  if (load_sq[SQ_INDEX] == store_sq[SQ_INDEX]) begin
   rtl/mdp_pkg.sv:109   mdp_pkg  if  if (difference[SQ_INDEX] || (difference == '0 && load_sq[SQ_INDEX] != ...
   rtl/mdp_pkg.sv:130   mdp_pkg  if  if (first_wrap == last[SQ_INDEX]) begin

Line 59 is the equal-wrap arm of ``lq_at_or_after``, which every run takes from its first cycle, so the bench could not be the
cause. The coverage data of the same run give each function's entries and its ``else`` arm, and the difference is the arm that
reads 0. Summed over the twelve runs:

.. code-block:: text

   function          entries     else arm    if arm (difference)   if arm as counted
   lq_at_or_after    9,164,393   4,290,570   4,873,823             0
   sq_advance           88,991      87,360       1,631             0
   sq_at_or_after    4,271,568   2,058,947   2,212,621             0
   sq_younger           23,909      10,097      13,812             0
   sq_distance         177,982     108,411      69,571             0
   sq_window           355,964     159,178     196,786             0

Each ``if`` arm ends in ``return``. In the C++ that Verilator generates for sign-off's coverage build, the ``return`` is a jump
to the end of the function, and the arm's counter is registered but never incremented: the build holds no increment for any of
the seven ``if`` arms of the package, against 2 to 320 for each ``else`` arm. At 62 entries the same build gives the package
no points at all, and the 27 points of the package (13 line blocks, 14 branch arms) are the whole difference between the two
sizes' coverage data. They appear at 80 entries only with the unique X options that sign-off uses. The 100% at 62 therefore
leaves these lines out, and the 97.5% at 80 counts them as missed. This is the simulator's counting, not a fault of the
sign-off command, so no pending row is written.

The bench now counts the cases itself (Testbench, Wrap reach): the port rules count, from the ports, the LQ and SQ head
wraps, flushes across each wrap, searches and squashes across the SQ wrap, each store distance of a squash in one pass and
across the wrap, and wait windows across the wrap or over a full SQ. Each run lists the cases it must reach and fails on one it
misses. Only two runs needed steering: ``latency`` starts its slot 2 and 3 cases and its group cases on the last index of both
queues, and ``retire`` runs its violation cases a second time with the head store on the last SQ index. The ``workload`` run
is unchanged (4.000 loads a cycle, 128 squashes, 2,889 waits at both sizes). From the ``alias`` run of sign-off's bench at 62
entries (clean run, commit cea349e), the same at 80:

.. code-block:: text

   REACHED lq_wrap 4
   REACHED sq_wrap 231
   REACHED search_wrap 49
   REACHED squash_wrap 49
   REACHED alias_distances_same 47
   REACHED alias_distances_across 48
   REACHED window_wrap 146
   REACHED full_window 4

``make bench-inject`` refuses three faults of the new check, at both sizes, and CI now runs it:

.. code-block:: text

   inject reach_across       on alias      caught: cycle 3779: reach: alias_distances_across 2 of 48, missing 1 3 4 5 6 7 9 10 11 12 13 14 15
   inject reach_distance     on alias      caught: cycle 7463: reach: alias_distances_same 46 of 47, missing 17
   inject reach_short        on workload   caught: cycle 18: reach: lq_wrap not reached

Mutant 2
--------

Mutant 2 inverts ``load_sq[SQ_INDEX] != store_sq[SQ_INDEX]`` in the equal-index term of ``sq_distance``. Sign-off's own
proof marked it equivalent in the release 3.0 run of 87c92ba and in this release's runs, and left it undecided in the rebuild
that found the difference, where it counted as a survivor. By reading it moves a distance only between 0 and 48, and training
writes bits for 1 to 32, so no case can make an output differ. ``make proof-distance`` shows it with SBY on the training write
(``tb/proof/train_distance.sv``), for every value of the squash registers, and ``make proof-distance-bad`` refuses a change
that moves distances 1 to 32:

.. code-block:: text

   SBY [train_distance_differ] reached cover statement train_distance_check._witness_.check_476 at train_distance.sv:64.5-64.42
   SBY [train_distance_prove] summary: successful proof by k-induction.
   proof-distance: PASS, distance_mutant_2 moves a distance and leaves every training write as the RTL's
   proof-distance-bad: refused as expected, distance_fold_dropped changes a training write: Assert failed in train_distance_check: train_distance.sv:61.5-61.43 (_witness_.check_463)

SWEEP rules
-----------

``make power-sweep-rule`` runs sign-off's power and drop checks on the workload with ``+sweep=N``, which writes SWEEP before the
traffic starts. The first measurement took the whole run as the window, and the figures did not follow the interval: 60.73 mW
at 380 and 60.69 at 400, then 59.81 at 420 in the main line; 60.21 mW at 580 and 60.05 at 600 in the derivative. A run of
6,019 cycles holds a whole number of passes that depends on where the last one falls: twelve at both 380 and 400 (25.5% of the
cycles, against 25.2% and 24.2% steady), nine at 580 (19.1% against 18.1%). The run now prints the first and the last pass
start after cycle 1,000 as figures, and the window runs between them over whole periods:

.. list-table::
   :header-rows: 1

   * - product
     - SWEEP
     - periods, window
     - power at TT
     - drop
     - run
   * - main line
     - 380
     - 9, 4,572 ns
     - 60.38 mW
     - 0.64%
     - ``make power-sweep-rule SWEEP_RULE=380``
   * - main line
     - 420
     - 8, 4,384 ns
     - 59.58 mW
     - 0.64%
     - ``make power-sweep-rule``
   * - derivative
     - 580
     - 6, 4,248 ns
     - 59.53 mW
     - 0.75%
     - ``make lq80-power-sweep-rule``
   * - derivative
     - 640
     - 5, 3,840 ns
     - 58.92 mW
     - 0.75%
     - ``make lq80-power-sweep-rule SWEEP_RULE=640``

The runs are of commit a9a847e on the working builds, whose synthesized netlists and final DEFs are byte for byte those of
87c92ba. Both stated rules hold, with 0.4 and 0.5 mW to spare, and the two points of each product give 43.3 and 43.4 mW for a
running pass and the 60 mW crossing at about 398 and 540 cycles. The release 2.1 rule of 380 cycles no longer holds for the
main line. All are estimates, since the SRAM view is typical only.

Release run
-----------

A clean checkout of cea349e with an empty build folder: ``make signoff`` built both products to GDS and gave SIGNOFF PASS for
``signoff/mdp.toml`` and ``signoff/mdp_lq80.toml`` (29 passed each; frozen, antenna, rebuilt, levels and faults not applicable),
and every own check passed and refused its bad input, the training write proof among them, in 78.5 minutes. The synthesized
netlists, final DEFs, SPEF and final netlists of both products are byte for byte those of the release 3.0 clean run. The GDS
files differ in their time stamps alone (1,080 bytes of the main line's, all in the library and structure dates), and
``strmcmp`` finds no difference in either. ``signoff run --release`` then gave SIGNOFF PASS for both (29 passed each, in 11.9 and 15.8 minutes), mutant 2 again proved equivalent by sign-off. ``make hazards`` and ``make
lq80-hazards`` on the clean run's layouts passed (worst +104.3 and +99.4 ps, the oldest-match pick). CI in a fresh clone
with an empty HOME passed its 20 steps in 13.9 minutes at cea349e, at a lower priority beside the clean run.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdp_lq80: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mdp coverage/lines: 100 % (at least 90), 421 of 421 covered
   mdp coverage/branches: 100 % (at least 90), 119 of 119 covered
   mdp mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mdp_lq80 coverage/lines: 97.479 % (at least 90), 464 of 476 covered; not rtl/mdp_pkg.sv:109, rtl/mdp_pkg.sv:110, ...
   mdp_lq80 coverage/branches: 95.455 % (at least 90), 126 of 132 covered; not rtl/mdp_pkg.sv:109 (if), ...
   mdp_lq80 mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   proof-distance: PASS, distance_mutant_2 moves a distance and leaves every training write as the RTL's
   own-checks: every check passed and every bad input was refused

Coverage and mutants before and after, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 clean run, 87c92ba
     - rebuild of 26b81c7
     - release 3.0.1 clean run, cea349e
   * - lines and branches, 62 entries
     - 421 of 421, 119 of 119
     - 421 of 421, 119 of 119
     - 421 of 421, 119 of 119
   * - lines and branches, 80 entries
     - 464 of 476, 126 of 132
     - 464 of 476, 126 of 132
     - 464 of 476, 126 of 132 (the missed items are counted by the bench's reach counts)
   * - mutants, both sizes
     - 30 of 30, mutant 2 proved equivalent; 20 of 20
     - 29 of 30 at both sizes, mutant 2 undecided
     - 30 of 30, mutant 2 proved equivalent; 20 of 20; and the project's proof
   * - wrap cases reached by the bench
     - not counted
     - not counted
     - every listed case in every run at both sizes

Not run or not checked
----------------------

- The views were not rebuilt: the layouts are release 3.0's, and ``make handoff``, ``make lq80-handoff`` and both model
  checks stand from the release 3.0 clean run (run record Release 3.0).
- The reach counts follow the bench's own reading of the interface; they show which position pairs the ports see, not which
  RTL lines run (Testbench notes, Wrap reach). A case counts as reached after one event.
- The simulator's counting fault was read from its generated code and coverage data; it was not reported upstream and is not
  worked round, so sign-off's coverage at 80 entries stays at 97.5% and 95.5%.
- Sign-off's decision on mutant 2 can still vary between runs; the proof stands for it whichever way the draw ends.
