Runs
====

One row per run that decided something. Setup figures are at the slow corner (SS, 5% derates, 35 ps uncertainty, port budgets),
hold at the stage's own corner. Area is the placed cell area plus macros. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement, 64 entries
     - 84e0973
     - placement, trial global route
     - 0 (slack +115.2)
     - 0
     - -9.3, ideal clocks, before repair
     - 0 (trial global route, 21.8% of tracks)
     - -
     - 12,235 (55.8%)
     - place_lq64.rst
   * - size sweep, 48 to 64 entries
     - 84e0973
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - size_sweep.rst
   * - placement, 62 entries
     - 2fb0dab
     - placement
     - 0 (slack +91.5)
     - 0
     - -9.2, ideal clocks, before repair
     - -
     - -
     - 12,514 (57%)
     - place_lq62.rst
   * - first routed run, 62 entries
     - 08bc009
     - GDS, full sign-off (all but record passed)
     - 0 (slack +56.9)
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 12,820 (58.4%)
     - route_first.rst
   * - RTL freeze, frozen outline
     - 51cbc3c
     - GDS, full sign-off: SIGNOFF PASS
     - 0 (slack +101.5)
     - 0
     - +1.0 at FF
     - 0
     - 0
     - 12,808 (56.3%)
     - signoff_freeze.rst
   * - rerun with the views constraints
     - a4352bd
     - GDS, full sign-off: SIGNOFF PASS, record passed
     - 0 (slack +101.5)
     - 0
     - +1.0 at FF
     - 0
     - 0
     - 12,808 (56.3%)
     - signoff_freeze.rst
   * - clock tree and hold trials 1 to 5 (SRAM pair leaves, SPEF read back, repair margin)
     - 984d52d with flow changes
     - GDS, own clock check
     - 0 (slack +44.0 to +148.2)
     - 0
     - +6.4 to +12.1 at FF
     - 0
     - 0 (router)
     - 12,886 (56.6%, trial 5)
     - closure_hold_clock.rst
   * - closure of hold and skew, fresh clone
     - 62ef56a
     - GDS, full sign-off: SIGNOFF PASS, record written
     - 0 (slack +154.3)
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 12,886 (56.6%)
     - closure_hold_clock.rst
   * - release 1.0, clean checkout
     - 52fdfa0
     - GDS, hand-off views, full sign-off with ``--release``: SIGNOFF PASS
     - 0 (slack +154.3)
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 12,886 (56.6%)
     - release_1_0.rst
   * - release 1.1 counters ECO, trials (scan enable, ripple adder, unproved cut, gated and late clock leaves)
     - 42c1503 to 4c92255 with flow changes
     - ECO stage, GDS, ECO sign-off
     - -89.3 to 0 (slack up to +144.7)
     - -4,767 to 0
     - +7.1 to +12.1 at FF
     - 0
     - 0 (router)
     - -
     - eco_counters.rst
   * - release 1.1 counters ECO
     - 4c92255
     - ECO stage, GDS, ECO sign-off: all passed but the nets-rerouted goal (1,078 against 1,000) and the record
     - 0 (slack +59.6)
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 13,012 (56.9%)
     - eco_counters.rst
   * - release 1.1 layout timed at 1,000 ps
     - daf1a47
     - timing of the routed 1.1 layout only
     - -86.1
     - -784.5
     - +9.4 at FF
     - -
     - -
     - -
     - grade_1ghz.rst
   * - grade at 1,000 ps, pins from the pin placer
     - 58aaaf6 with the 1,000 ps constraints
     - global route stopped (GRT-0080, two pins on one spot)
     - 0 (slack +111.3 after the tree)
     - 0
     - +5.2 at FF
     - -
     - -
     - -
     - grade_1ghz.rst
   * - grade at 1,000 ps, pins from release 1.1
     - 9227fef
     - GDS, full sign-off: all but structure and record passed; own clock check failed (skew 86.8 ps at SS)
     - 0 (slack +86.5)
     - 0
     - +11.3 at FF
     - 0
     - 0
     - 13,001 (57.1%)
     - grade_1ghz.rst
   * - grade at 1,000 ps, closure
     - 11abe08
     - GDS, full sign-off: all but record passed; own checks pass
     - 0 (slack +68.7)
     - 0
     - +5.5 at FF
     - 0
     - 0
     - 12,975 (57.0%)
     - grade_1ghz.rst
   * - release 2.0, clean checkout
     - 76a5733 (``make signoff``), cfe7e56 (hand-off, ``--release``)
     - GDS, hand-off views, full sign-off with ``--release``: SIGNOFF PASS
     - 0 (slack +68.7)
     - 0
     - +5.5 at FF
     - 0
     - 0
     - 12,975 (57.0%)
     - release_2_0.rst
   * - release 2.0 rebuilt for release 2.1, clean checkout
     - 6a8d390
     - GDS, full sign-off: SIGNOFF PASS (29 passed, record included); own checks pass
     - 0 (slack +68.7)
     - 0
     - +5.5 at FF
     - 0
     - 0
     - 12,975 (57.0%)
     - release_2_1_power.rst
   * - release 2.1, SRAM clock gates, first build
     - working tree of 9042226 and f67992f
     - GDS, full sign-off: all but record passed; power 50.31 mW
     - 0 (slack +25.6)
     - 0
     - +11.0 at FF
     - 0 (7 edges over the adjusted capacity, all with free tracks)
     - 0
     - 13,000 (57.1%)
     - release_2_1_power.rst
   * - release 2.1, tree tolerance, recorded
     - e8213c5 (layout f67992f)
     - GDS, full sign-off with ``--record``: SIGNOFF PASS; own checks pass; hand-off views built and checked
     - 0 (slack +25.6)
     - 0
     - +11.0 at FF
     - 0 (as above)
     - 0
     - 13,000 (57.1%)
     - release_2_1_power.rst
   * - release 2.1 layout, power on the ``train_sweep`` run
     - e8213c5 and f47bfa3
     - sign-off power and IR only: 69.49 mW, 0.80% drop
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1_power.rst
   * - release 2.1, patch stage aimed at 60 ps of setup
     - f47bfa3
     - GDS, full sign-off with ``--record``: SIGNOFF PASS; own checks pass; hand-off views built and checked
     - 0 (slack +96.0)
     - 0
     - +11.0 at FF
     - 0 (as above)
     - 0
     - 13,000 (57.1%)
     - release_2_1_power.rst
   * - release 2.1, clean checkout
     - e5f66e8
     - GDS, hand-off views, full sign-off with ``--release``: SIGNOFF PASS
     - 0 (slack +96.0)
     - 0
     - +11.0 at FF
     - 0 (as above)
     - 0
     - 13,000 (57.1%)
     - release_2_1.rst
   * - release 2.2, PC registered ahead of its hash, gate checks in the bench
     - a79aecc (RTL c6fa0a5)
     - GDS, full sign-off with ``--record``: SIGNOFF PASS; own checks pass; hand-off views built and checked; ``make
       check-models`` passes
     - 0 (slack +75.2)
     - 0
     - +11.4 at FF
     - 0 (as above)
     - 0
     - 13,064 (57.4%)
     - release_2_2.rst
   * - release 2.2, clean checkout
     - e9709fd
     - GDS, hand-off views, ``make check-models``, full sign-off with ``--release``: SIGNOFF PASS
     - 0 (slack +75.2)
     - 0
     - +11.4 at FF
     - 0 (as above)
     - 0
     - 13,064 (57.4%)
     - release_2_2.rst
   * - release 2.3, spare cells in the base layout
     - bfdfdbd
     - GDS, full sign-off: SIGNOFF PASS; own checks pass (with ``check-shift-gates``)
     - 0 (slack +74.2)
     - 0
     - +11.4 at FF
     - 0 (as above)
     - 0
     - 13,243 (57.9%), 103.6 of it spares
     - release_2_3.rst
   * - release 2.3.1, metal-only ECO (train_off) on 16 spares
     - bfdfdbd
     - ECO stage, GDS, sign-off of its own configuration: 29 passed, ``record`` failed for want of a row; 0 cells changed, 29 nets
       routed again, 12 layers differ (M2 to M7, V1 to V6)
     - 0 (slack +74.2)
     - 0
     - +11.4 at FF
     - 0 (as above)
     - 0
     - 13,243 (57.9%)
     - release_2_3.rst
   * - releases 2.3 and 2.3.1, clean checkout
     - 9bc833a
     - ``make signoff`` of both configurations with every own check, hand-off views of both, model checks, ``--release`` of
       both: SIGNOFF PASS
     - 0 (slack +74.2)
     - 0
     - +11.4 at FF
     - 0 (as above)
     - 0
     - 13,243 (57.9%)
     - release_2_3.rst
   * - release 3.0 main line, train_off in the RTL
     - fd8915e
     - GDS, full sign-off: SIGNOFF PASS (28 passed, recorded); own checks pass (drop-in included)
     - 0 (slack +78.1)
     - 0
     - +11.5 at FF
     - 0 (27 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 13,218.7 (57.8%)
     - release_3_0_main.rst
   * - 80-entry derivative, trial synthesis and placement
     - 26dda5d
     - placement, 436 rows sized from synthesis
     - 0 (slack +38.7, the squash counter's carry)
     - 0
     - -
     - -
     - -
     - 14,921 (54%, placed)
     - lq80_first_pass.rst
   * - 80-entry derivative, first full pass
     - fd8915e
     - GDS, full sign-off: ``record`` failed for want of a row, then SIGNOFF PASS on the ``--record`` run (28 passed); own
       checks pass; outline derived from it and frozen
     - 0 (slack +88.2)
     - 0
     - +10.5 at FF
     - 0 (57 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 15,416.0 (55.6%)
     - lq80_first_pass.rst
   * - release 3.0 so far, clean checkout of both levels
     - 41dc438
     - ``make signoff`` and ``make lq80-signoff``: SIGNOFF PASS (29 passed each, record included); own checks pass; both
       layouts byte-identical to the working build
     - 0 (slack +78.1; +88.2)
     - 0
     - +11.5; +10.5 at FF
     - 0 (as above)
     - 0
     - 13,218.7; 15,416.0
     - release_3_0_main.rst, lq80_first_pass.rst
   * - repair buffer chains, listing of both release 3.0 layouts and two placement tries on the derivative
     - c6d8645 with ``scripts/repair_chains.tcl``
     - global route (tries); listing of every stage and of the final layouts
     - 0 (slack +81.1 base, +61.1 and +57.0 tries, at global route)
     - 0
     - +7.3, +7.0, +7.9 at FF (global route)
     - -
     - -
     - 15,310; 15,321; 15,355 (global route)
     - repair_chains.rst
   * - release 3.0, both products after the hold and clock tree changes
     - 87c92ba
     - GDS, full sign-off of both configurations: SIGNOFF PASS (28 passed each, record written); own checks and views pass
     - 0 (slack +72.6; +87.2)
     - 0
     - +11.2; +10.6 at FF
     - 0
     - 0
     - 13,224.7 (57.8%); 15,463.4 (55.8%)
     - release_3_0.rst
   * - release 3.0, clean checkout of both products
     - 87c92ba
     - ``make signoff`` (both products): SIGNOFF PASS (29 passed each, record included), own checks pass; both views built
       and checked; ``signoff run --release`` SIGNOFF PASS for both; layouts byte-identical to the working build
     - 0 (slack +72.6; +87.2)
     - 0
     - +11.2; +10.6 at FF
     - 0
     - 0
     - 13,224.7 (57.8%); 15,463.4 (55.8%)
     - release_3_0.rst
   * - release 3.0.1, SWEEP rule power on the release 3.0 layouts (380 and 420 main line, 580 and 640 derivative; whole-run
       windows first)
     - a9a847e (layouts of 87c92ba)
     - sign-off ``power`` and ``ir`` on the workload with SWEEP written: 60.38, 59.58, 59.53, 58.92 mW over whole sweep periods
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0_1.rst
   * - release 3.0.1, clean checkout of both products
     - cea349e
     - ``make signoff`` (both products): SIGNOFF PASS (29 passed each), own checks pass with the training write proof;
       synthesized netlists, DEFs, SPEF and netlists byte-identical to release 3.0, GDS equal in ``strmcmp``; ``signoff run
       --release`` SIGNOFF PASS for both
     - 0 (slack +72.6; +87.2)
     - 0
     - +11.2; +10.6 at FF
     - 0
     - 0
     - 13,224.7 (57.8%); 15,463.4 (55.8%)
     - release_3_0_1.rst
   * - release 3.0.2, utilization checks at most 56.0% on the release 3.0.1 main line
     - d2285c1 (layout of 7dd2f25, that of release 3.0.1)
     - ``make check-shares`` and ``make check-floorplan-final`` FAIL at 57.84% (57.39% without spares); the placed design
       passes at 55.91%
     - -
     - -
     - -
     - -
     - -
     - 13,224.7 (57.8%)
     - release_3_0_2.rst
   * - release 3.0.2, main line with the xp and x1p cells freed, placement density 0.70
     - 7dd2f25 with the bars removed (working tree)
     - synthesis 10,511 um2 with macros; stopped in placement, a CAM spare cluster found no window under 65%
     - -
     - -
     - -
     - -
     - -
     - -
     - release_3_0_2.rst
   * - release 3.0.2, main line with the xp and x1p cells freed, placement density 0.62
     - 7c9edb2, record at 35aec4f
     - GDS, ``signoff run --record``: SIGNOFF PASS (28 passed, record written); own checks pass, views built and checked
     - 0 (slack +92.6)
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 12,287.5 (53.7%)
     - release_3_0_2.rst
   * - release 3.0.2, clean checkout of both products
     - 12a438a
     - ``make signoff`` (both products): SIGNOFF PASS (29 passed each), own checks pass; main line byte-identical to the
       working build and its views rebuilt and checked; derivative byte-identical to release 3.0.1; ``signoff run --release``
       SIGNOFF PASS for both
     - 0 (slack +92.6; +87.2)
     - 0
     - +5.0; +10.6 at FF
     - 0
     - 0
     - 12,287.5 (53.7%); 15,463.4 (55.8%)
     - release_3_0_2.rst
