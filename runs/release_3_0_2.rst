Release 3.0.2, the main line within 56% utilization
===================================================

The locked limits of both products gained the goal ``utilisation_pct`` of at most 56.0%: cells, taps and macros over the die,
spare cells counted. The main line of release 3.0.1 (commit cea349e) read 57.84% in sign-off, 13,224.7 um2 in the frozen
22,864 um2 outline, and the derivative 55.79%. Our own checks had passed the main line, because both held the figure to a band
of 3 points around 56%. Release 3.0.2 tightens the checks, corrects the row rule and lays the main line out again in its frozen
outline. The RTL, the bench and the derivative's layout stay as in release 3.0.1. Every run used 8 threads (own checks, power
and the bench 4).

Checks on the release 3.0.1 layout
----------------------------------

``make check-shares`` now holds utilization to at most 56.0% with the spares counted, and still reports it without them. The
floorplan check holds the placed and the routed layout to the same figure. Both fail on the release 3.0.1 main line (its
``final.def``, rebuilt at commit 7dd2f25, whose RTL and flow are those of release 3.0.1; checks at d2285c1), and the placed design of that release passes:

.. code-block:: text

   FAIL utilization: cells 8730.4 um2 and macros 4494.3 um2 over a core of 22863.8 um2 = 57.84% (limit 56.0%), 0 unplaced; 57.39% without the 816 spare cells (103.6 um2)
   check-shares: FAIL on build/mdp/final.def (log build/mdp/checks/shares.log)
   FAIL utilization: 57.84% (limit 56.0%), 0 unplaced                  (check-floorplan-final)
   PASS utilization: 55.91% (limit 56.0%), 0 unplaced                  (check-floorplan, 5_place.def)

``check-faults`` now also plants a layout whose cells are grown in place and expects ``FAIL utilization``. The first case swapped
every INVx1 to INVx8, which took the release 3.0.1 layout to 61.70%. On the new layout it passed: with the xp cells freed
almost every inverter is INVxp33 (4,174 of them after synthesis, 792 INVx1), and the case added too little. The case now grows
every scan flop to SDFHx4 and every single-stage inverter to INVx8, and reads 59.88% on the new layout.

The row rule of ``flow/floorplan.tcl`` rounded the row count down when it was 5 to 7 modulo 8. At the main line's freeze the
first routed design needed 397.3 rows at 56% and 2:1, and the rule gave 396, so the frozen outline held that design at 56.4%
from the start. The rule now rounds up to the next count of 4 modulo 8 (404 at that freeze) and the sites up. The frozen
outlines of both products stay, the main line's because it is a drop-in for the release 1.1 tile.

Cause and fix
-------------

The standard cells of the release 3.0.1 main line took 8,730.4 um2, of which synthesis gave 6,975 um2 (2,628 um2 of registers).
Under the kit's bar on the smallest drive strengths (xp and x1p), synthesis built the CAM's compare and match logic and the
matrix rows' next state from x1 AND-OR gates. The largest changes between the two synthesized netlists (synthesis reports of
7dd2f25 and 7c9edb2, count and area):

.. code-block:: text

   cell          bars kept          xp freed
   AO32x1        6,515   759.9 um2    293    34.2 um2
   AO332x1       3,948   633.2          6     1.0
   AO221x1       3,460   504.5        491    71.6
   OA332x1       2,527   405.3         21     3.4
   OA331x1       2,550   371.8          2     0.3
   OR2x2         2,789   244.0        385    33.7
   OAI22xp33         0     0.0      6,384   558.5
   OAI322xp33        0     0.0      3,094   406.0
   AOI22xp33         0     0.0      4,165   364.4
   OAI221xp5         0     0.0      3,291   335.9
   NOR2xp33          0     0.0      3,535   206.2
   all cells    48,628 6,974.8     49,279 6,107.8

The main line now frees the xp and x1p cells in synthesis and in every repair step (``flow/mdp.tcl``; synthesis reads the
flow's list for the level). The derivative keeps the bar.

The first trial (commit 7dd2f25 with the bars removed, working tree) stopped in placement, at the spare cells:

.. code-block:: text

   Error: place.tcl, 77 SPARES: no window used at most 65% within 10 bins of 154296 61681; the least used free window is at 65%, and 79 windows under the limit are next to other clusters

Global placement had packed each unit at its density of 0.70 into less room (7,262 um2 after its timing-driven repair, against
8,129 um2), and 28 of the 48 clusters had been placed when a CAM cluster at (77.1, 30.8) um found every window near it at 65%
or more. The main line now places at 0.62, under the spare windows' 65%. In the second trial every cluster found its window,
the fullest at 63%, and the placed design read 52.14%. Routing demand rose from 27.8% to 28.2% of the tracks, the tightest
gcell stayed at 98% of what detailed routing can fill, no gcell edge was short of tracks, and detailed routing ended with 0
violations. The working build of commit 7c9edb2 rebuilt that trial's final DEF byte for byte.

.. list-table:: Main line, release 3.0.1 against release 3.0.2
   :header-rows: 1

   * - figure
     - release 3.0.1 (layout rebuilt at 7dd2f25; sign-off figures of its clean run, cea349e)
     - release 3.0.2 (working build, 35aec4f)
   * - cells, taps, spares and macros over the die (``utilisation_pct``)
     - 57.84%, 13,224.7 um2
     - 53.74%, 12,287.5 um2
   * - the same without spares (``make check-shares``)
     - 57.39%
     - 53.29%
   * - synthesized cells (sign-off ``size``)
     - 48,612
     - 49,263
   * - setup at SS, worst
     - +72.6 ps
     - +92.6 ps (``g_copy[1].u_table.write_ones`` to an SRAM's ``wdata_in[2]``)
   * - hold at FF, worst, both modes
     - +11.2 ps
     - +5.0 ps (scan hop ``u_matrix.g_row[5].row[23]`` to ``u_matrix.g_row[21].row[8]``)
   * - hold buffers, SLVT (spares left out)
     - 4.23%, 0.95%
     - 3.58%, 0.72%
   * - power on the workload at TT, IR drop (estimates)
     - 50.88 mW, 0.64%
     - 50.14 mW, 0.55%
   * - skew and insertion at SS (``make check-clock``, estimates)
     - 56.8 / 240.1 ps
     - 51.5 / 221.8 ps
   * - least input hold at FF, ideal and driven inputs (``make port-hold``)
     - +20.6 / +24.2 ps
     - +10.0 / +10.1 ps (``ldp_lq``)

The hold figures fell to the flow's hold margin of 5 ps: the hold stage and the patch stage repair to it, and the old layout
had ended further above it. Each still meets its limit of 0 ps with the 8 ps uncertainty counted.

Sign-off and own checks of the working build
--------------------------------------------

``signoff run signoff/mdp.toml --record`` on the working build (commit 35aec4f) passed its 28 checks, with the record written,
and every own check passed and refused its bad input:

.. code-block:: text

   SIGNOFF PASS mdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals/utilisation_pct: 53.742 (at most 56)
   PASS utilization: cells 7793.2 um2 and macros 4494.3 um2 over a core of 22863.8 um2 = 53.74% (limit 56.0%), 0 unplaced; 53.29% without the 816 spare cells (103.6 um2)
   check-faults: check-shares refused its bad input: FAIL utilization: ... = 59.88% (limit 56.0%), ...
   DROPIN: PASS build/mdp/final.def matches tests/cases/abstract_release_1_1.txt: 213.84 x 106.92 um, 681 signal pins, 2 supply pins

Views and measurements of the working build
-------------------------------------------

``make handoff`` built and checked every view of the new layout, and ``make check-models`` held each model within 1 ps of
flat timing. On the same build, ``make hazards`` passed every budgeted path class, ``make power-sweep-rule`` measured the SWEEP
rule and ``make repair-chains`` listed the repair series:

.. code-block:: text

   HANDOFF-MODEL: PASS ss mdp_ss.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest +0.61 ps at scan_out[1] late fall at 0 ps, 5 fF
   HANDOFF-MODEL: PASS tt mdp_tt.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest -0.83 ps at scan_out[9] early fall at 40 ps, 20 fF
   HANDOFF-MODEL: PASS ff mdp_ff.lib, 5404 arcs at 2 points, 0 failing at a tolerance of 1.0 ps, largest -0.68 ps at scan_out[9] early fall at 40 ps, 20 fF
   HAZARDS: PASS CAM search, store address to match     119.5 ps, store_pipe_addr[59]$_DFF_P_/QN to u_cam.g_row[36].matched[1]$_DFF_P_/D, 32 pins
   HAZARDS: PASS, every hazard path meets setup at SS
   power total 59.64 mW on the run +test=workload +seed=1 +sweep=380, mode func, corner TT
   power total 58.85 mW on the run +test=workload +seed=1 +sweep=420, mode func, corner TT
   CHAINS: chains over 8 cells: 7, 75 cells, 4.96 um2, 0.06% of the logic cell area, 22.1 uW by sign-off's table

The worst hazard path keeps +119.5 ps (the CAM search), where release 3.0.1 kept +104.3 ps (the oldest-match pick), and the
longest repair series fell from 16 to 12 cells. The SWEEP rule of 420 cycles stays, with 1.15 mW of margin where it had 0.42 mW, and 380 cycles would now also hold.
These power figures are estimates, since the SRAM view is typical only.

Release run
-----------

A clean checkout of 12a438a with an empty build folder: ``make signoff`` built both products to GDS and gave SIGNOFF PASS for
``signoff/mdp.toml`` and ``signoff/mdp_lq80.toml`` (29 passed each, the record included; frozen, antenna, rebuilt, levels and
faults not applicable), and every own check passed and refused its bad input, in 141 minutes beside CI and the working
build's runs. The main line's synthesized netlist, placed and final DEFs, final netlist and SPEF are byte for byte those of the
working build, and the derivative's those of release 3.0.1 (built at 7dd2f25). ``make handoff`` and ``make check-models`` of the
main line then passed in 12 minutes, with every view byte for byte that of the working build. ``signoff run --release`` gave
SIGNOFF PASS for both (29 passed each, in 20 and 27 minutes). CI in a fresh clone with an empty HOME passed its 20 steps at 12a438a in 28.0 minutes, at a lower priority
beside the clean run.

.. code-block:: text

   SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdp_lq80: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mdp goals/utilisation_pct: 53.742 (at most 56)
   mdp_lq80 goals/utilisation_pct: 55.792 (at most 56)
   mdp mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mdp_lq80 mutants/all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   own-checks: every check passed and every bad input was refused
   signoff: both products signed off, and every own check passed

Sign-off's decision on mutant 2 varied again: proved equivalent at 62 entries, undecided at 80, where it counts as a survivor.
``make proof-distance`` passed in both own-check runs and stands for it.

Not run or not checked
----------------------

- The derivative's views were not rebuilt: its layout is byte for byte that of release 3.0.1, so ``make lq80-handoff`` and
  ``make lq80-check-models`` stand from the release 3.0 clean run. ``make lq80-hazards`` and the derivative's SWEEP rule stand
  from release 3.0.1 on the same layout.
- ``make hazards``, ``make power-sweep-rule`` and ``make repair-chains`` of the main line ran on the working build only, whose
  layout the clean run rebuilt byte for byte.
- The hold figures of the main line are now at the flow's hold margin (+5.0 ps inside, +10.0 ps at the inputs); no run
  widened that margin.
- The first utilization bad case (INVx1 to INVx8) was replaced by the stronger one, since it no longer takes the new layout
  over 56%; the check itself did not change.
